module search_core
  import skn_pkg::*, search_pkg::*;
(
  input  logic clk, rst,
  input  logic rst_lookup,

  input  logic lookup_valid, output logic lookup_ready,
  input  logic [8:0] lookup_tag,
  input  logic [1:0] lookup_dict,
  input  logic [127:0] lookup_value,

  output logic result_valid, input logic result_ready,
  output logic [8:0] result_tag,
  output logic [13:0] result_position,
  output logic result_found, result_uncorrectable, result_invalid,

  input  logic load_start,
  input  logic load_mapping,
  input  logic load_done,
  input  logic write_valid, output logic write_ready,
  input  logic [13:0] write_address,
  input  logic [127:0] write_data,

  input  logic [15:0] scrub_interval,
  input  logic inject_request,
  input  logic inject_table, input logic [13:0] inject_address,
  input  logic [7:0] inject_bit0, inject_bit1, input logic inject_two,
  output logic inject_answer, inject_refused,

  output logic [3:0] event_replays, output logic event_corrected, event_uncorrectable,
  output logic [31:0] bank_read_strobe,
  output logic store_valid, output skn_pkg::descriptor_t descriptor
);

  localparam int FIFO_DEPTH = 32;

  // Loader and injection inputs are registered on entry, all by the same stage, so that the write
  // unit and the scrubber see load_start, the writes, load_done and an injection request in their
  // order at the port. A write waits in its register only while an internal write holds the write
  // unit, which never happens inside a load, so load_done cannot pass a write.
  logic         start_copies [2];
  logic         entry_start;
  logic         entry_scrub_start;
  logic         entry_mapping;
  logic         entry_done;
  logic         entry_write_valid;
  logic         entry_write_ready;
  logic [13:0]  entry_write_address;
  logic [127:0] entry_write_data;
  logic [15:0]  entry_interval;
  logic         entry_inject_request = 1'b0;
  logic         entry_inject_table;
  logic [13:0]  entry_inject_address;
  logic [7:0]   entry_inject_bit0;
  logic [7:0]   entry_inject_bit1;
  logic         entry_inject_two;

  search_copies #(.WIDTH(1), .COPIES(2)) start_register (
    .clk,
    .d   (load_start),
    .q   (start_copies)
  );

  assign entry_start       = start_copies[0];
  assign entry_scrub_start = start_copies[1];
  assign write_ready       = !rst && (!entry_write_valid || entry_write_ready);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_done        <= 1'b0;
      entry_write_valid <= 1'b0;
    end else begin
      entry_done      <= load_done;
      if (write_ready)
        entry_write_valid <= write_valid;
    end

  always_ff @(posedge clk) begin
    if (load_start)
      entry_mapping <= load_mapping;
    if (write_ready) begin
      entry_write_address <= write_address;
      entry_write_data    <= write_data;
    end
    entry_interval       <= scrub_interval;
    entry_inject_request <= inject_request;
    entry_inject_table   <= inject_table;
    entry_inject_address <= inject_address;
    entry_inject_bit0    <= inject_bit0;
    entry_inject_bit1    <= inject_bit1;
    entry_inject_two     <= inject_two;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && entry_write_valid && !entry_write_ready)
      $error("load write held behind an internal write");
`endif

  // write port, descriptor and store state
  logic         internal_valid;
  logic         internal_ready;
  write_op_t    internal_op;
  logic [13:0]  internal_address;
  logic [136:0] internal_word;
  logic [31:0]  bank_write_enable;
  logic [8:0]   bank_write_row [GROUPS];
  logic [136:0] bank_write_word [GROUPS];
  logic         table_write_enable;
  slot_t        table_write_slot;
  logic [136:0] table_write_word;
  logic         table_mark_enable;
  logic         table_mark_value;
  logic         table_marks_clear;
  logic         block_mapping;
  logic         loading;
  logic         settling, settling_next;

  search_write write (
    .clk,
    .rst,
    .load_start    (entry_start),
    .load_mapping  (entry_mapping),
    .load_done     (entry_done),
    .write_valid   (entry_write_valid),
    .write_ready   (entry_write_ready),
    .write_address (entry_write_address),
    .write_data    (entry_write_data),
    .internal_valid,
    .internal_ready,
    .internal_op,
    .internal_address,
    .internal_word,
    .bank_write_enable,
    .bank_write_row,
    .bank_write_word,
    .table_write_enable,
    .table_write_slot,
    .table_write_word,
    .table_mark_enable,
    .table_mark_value,
    .table_marks_clear,
    .descriptor,
    .block_mapping,
    .store_valid,
    .loading,
    .settling,
    .settling_next
  );

  // scrubber and error injection
  logic         scrub_valid;
  logic         scrub_force;
  logic         scrub_raw;
  logic [13:0]  scrub_address;
  logic         scrub_issued;
  logic         scrub_granted;
  logic         scrub_lost;
  logic         scrub_result_valid;
  logic [136:0] scrub_result_word;
  read_status_t scrub_result_status;
  logic         table_read, table_read_soon;
  slot_t        table_slot;
  logic         table_taken;
  logic         table_word_valid;
  logic [136:0] table_word;

  search_scrub scrub (
    .clk,
    .rst,
    .scrub_interval   (entry_interval),
    .store_valid,
    .loading,
    .load_start       (entry_scrub_start),
    .descriptor,
    .inject_request   (entry_inject_request),
    .inject_table     (entry_inject_table),
    .inject_address   (entry_inject_address),
    .inject_bit0      (entry_inject_bit0),
    .inject_bit1      (entry_inject_bit1),
    .inject_two       (entry_inject_two),
    .inject_answer,
    .inject_refused,
    .read_valid       (scrub_valid),
    .read_force       (scrub_force),
    .read_raw         (scrub_raw),
    .read_address     (scrub_address),
    .read_issued      (scrub_issued),
    .read_granted     (scrub_granted),
    .read_lost        (scrub_lost),
    .result_valid     (scrub_result_valid),
    .result_word      (scrub_result_word),
    .result_status    (scrub_result_status),
    .table_read,
    .table_read_soon,
    .table_slot,
    .table_taken,
    .table_word_valid,
    .table_word,
    .internal_valid,
    .internal_op,
    .internal_address,
    .internal_word,
    .internal_ready
  );

  // admission: every lookup in the table holds a lane credit and a result fifo place
  logic [LANES-1:0] lane_credit_free;
  logic [LANES-1:0] lane_credit_spare;
  logic [7:0]       credits;
  logic [7:0]       reserved;
  logic [5:0]       fifo_count;
  logic             room, room_next;
  logic             admit;
  logic             placed;
  logic             dispatched;
  logic             fifo_pop;
  logic [LANES-1:0] freed_seen;
  logic [3:0]       freed_count;

  // The ready is a flop, since it gates the parser's queue across the die. It is made from the
  // next room and settling flags, and from the cycle before a table read, which always follows
  // it, so it is never set when the ready in logic would be clear. The reset closes the port
  // through its own copy of the reset, which has no other load.
  logic lookup_open;

  assign table_taken  = table_read;
  assign lookup_ready = lookup_open && !rst_lookup;
  assign admit        = lookup_valid && lookup_ready;
  assign room_next   = {1'b0, credits} >= {1'b0, reserved} + 9'd3
                       && 8'(FIFO_DEPTH) - 8'(fifo_count) >= reserved + 8'd3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reserved     <= '0;
      credits      <= 8'(LANES * CONTEXTS);
      fifo_count   <= '0;
      room         <= 1'b1;
      lookup_open  <= 1'b1;
    end else begin
      reserved     <= reserved + 8'(admit) - 8'(placed) - 8'(dispatched);
      credits      <= credits + 8'(freed_count) - 8'(dispatched);
      fifo_count   <= fifo_count + 6'(placed) - 6'(fifo_pop);
      room         <= room_next;
      lookup_open  <= room_next && !table_read_soon && !settling_next;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && lookup_ready && !(room && !table_read && !settling))
      $error("lookup ready while room %b, table read %b, settling %b", room, table_read, settling);
`endif

  // top table
  table_stage_t table_result;
  logic [2:0]   table_corrected;
  logic [2:0]   table_uncorrectable;

  search_table top_table (
    .clk,
    .rst,
    .descriptor,
    .lookup_valid        (admit),
    .lookup_tag,
    .lookup_dict,
    .lookup_value,
    .lookup_invalid      (!store_valid),
    .inject_read         (table_read),
    .inject_slot         (table_slot),
    .inject_valid        (table_word_valid),
    .inject_word         (table_word),
    .write_enable        (table_write_enable),
    .write_slot          (table_write_slot),
    .write_word          (table_write_word),
    .mark_enable         (table_mark_enable),
    .mark_value          (table_mark_value),
    .marks_clear         (table_marks_clear),
    .result              (table_result),
    .corrected_count     (table_corrected),
    .uncorrectable_count (table_uncorrectable)
  );

  // first bank probe, or the end of the lookup in the table
  table_stage_t start_lookup;
  step_t        start_step;
  logic [13:0]  start_origin;
  logic [13:0]  start_base;
  logic         start_finished;
  table_stage_t launch_lookup;
  logic [13:0]  launch_base;
  step_t        launch_step;
  target_t      launch_target;
  logic         launch_finished;

  always_ff @(posedge clk) begin
    start_lookup   <= table_result;
    start_step     <= plan_step(table_result.position, table_result.height - 4'd6,
                                table_result.height > 4'd5, table_result.size);
    start_origin   <= descriptor[table_result.dict].base + table_result.position - 14'd1;
    start_base     <= descriptor[table_result.dict].base;
    start_finished <= table_result.done || table_result.height <= 4'd5;

    launch_lookup   <= start_lookup;
    launch_base     <= start_base;
    launch_step     <= start_step;
    launch_finished <= start_finished || !start_step.valid;
    launch_target   <= plan_address(start_step, start_origin, block_mapping);
    if (rst) begin
      start_lookup.valid  <= 1'b0;
      launch_lookup.valid <= 1'b0;
    end
  end

  assign placed     = launch_lookup.valid && launch_finished;
  assign dispatched = launch_lookup.valid && !launch_finished;

  // results that ended in the table
  typedef struct packed {
    logic [8:0]  tag;
    logic [13:0] position;
    logic        found;
    logic        uncorrectable;
    logic        invalid;
  } result_t;

  result_t          fifo [FIFO_DEPTH];
  logic [4:0]       fifo_head;
  logic [4:0]       fifo_tail;

  always_ff @(posedge clk) begin
    if (placed)
      fifo[fifo_tail] <= '{launch_lookup.tag, launch_lookup.position, launch_lookup.found,
                           launch_lookup.uncorrectable, launch_lookup.invalid};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      fifo_tail <= fifo_tail + 5'(placed);
      fifo_head <= fifo_head + 5'(fifo_pop);
    end

  // Dispatch to lanes in round-robin order over those with a free context. The lanes' credit flags
  // are registered here, so they are a cycle old and do not count the dispatch of the cycle before.
  // The lane sent that dispatch is open again only if it had a second free context.
  logic [LANES-1:0] credit_seen;
  logic [LANES-1:0] spare_seen;
  logic [LANES-1:0] dispatch_open;
  logic [LANES-1:0] dispatch_mask;
  logic [2*LANES-1:0] dispatch_pool;
  logic [2*LANES-1:0] dispatch_first;
  logic [LANES-1:0] dispatch_choice;
  logic [LANES-1:0] dispatch_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      credit_seen <= '0;
      spare_seen  <= '0;
    end else begin
      credit_seen <= lane_credit_free;
      spare_seen  <= lane_credit_spare;
    end

  // the pool is doubled, so that the first lane past the mask needs a single carry chain
  always_comb begin
    dispatch_open   = spare_seen | credit_seen & ~dispatch_valid;
    dispatch_pool   = {dispatch_open, dispatch_open & dispatch_mask};
    dispatch_first  = dispatch_pool & (~dispatch_pool + (2*LANES)'(1));
    dispatch_choice = dispatched ? dispatch_first[2*LANES-1:LANES] | dispatch_first[LANES-1:0] : '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      dispatch_mask <= '1;
    else if (dispatched)
      dispatch_mask <= ~((dispatch_choice << 1) - LANES'(1));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && dispatched && !(|dispatch_open))
      $error("lookup dispatched with no lane open");
`endif

  typedef struct packed {
    logic [8:0]   tag;
    logic [13:0]  base;
    logic [13:0]  size;
    logic [127:0] value;
    logic [13:0]  position;
    logic [3:0]   exponent;
    logic [13:0]  probe;
    logic [4:0]   bank;
    logic [8:0]   row;
  } dispatch_t;

  dispatch_t        dispatch;

  always_ff @(posedge clk) begin
    dispatch_valid <= rst ? '0 : dispatch_choice;
    dispatch       <= '{launch_lookup.tag, launch_base, launch_lookup.size, launch_lookup.value,
                        launch_lookup.position, launch_step.exponent, launch_target.probe,
                        launch_target.bank, launch_target.row};
  end

  // lanes
  logic [LANES-1:0] request_valid;
  logic [4:0]       request_bank [LANES];
  logic [GROUPS-1:0] request_group [LANES];
  logic [GROUP_BANKS-1:0] request_member [LANES];
  logic [8:0]       request_row [LANES];
  logic [LANES-1:0] granted;
  logic [BANKS-1:0] bank_read;
  logic [136:0]     bus_word [GROUPS][PORTS];
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] scrub_take;
  logic [LANES-1:0] lane_scrub_issued;
  logic [LANES-1:0] lane_scrub_granted;
  logic [LANES-1:0] lane_scrub_lost;
  logic [LANES-1:0] lane_scrub_valid;
  logic [136:0]     lane_scrub_word [LANES];
  read_status_t     lane_scrub_status [LANES];
  logic [LANES-1:0] lane_result_valid;
  result_t          lane_result [LANES];
  logic [LANES-1:0] lane_result_take;
  logic [LANES-1:0] lane_freed;
  logic [LANES-1:0] lane_replay;
  logic [LANES-1:0] lane_corrected;
  logic [LANES-1:0] lane_uncorrectable;

  // scrub reads go through lane 0 alone, in the issue slot after a choice that found nothing
  // there, or by force
  logic [LANES-1:0] scrub_choice;

  always_comb begin
    scrub_choice    = '0;
    scrub_choice[0] = scrub_valid && !scrub_take[0] && (scrub_force || !lane_ready[0]);
  end

  // a forced read stays urgent through the lane's issue register
  logic scrub_urgent_take;
  logic scrub_urgent;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scrub_take        <= '0;
      scrub_urgent_take <= 1'b0;
      scrub_urgent      <= 1'b0;
    end else begin
      scrub_take        <= scrub_choice;
      scrub_urgent_take <= scrub_choice[0] && scrub_force;
      scrub_urgent      <= scrub_urgent_take;
    end

  for (genvar l = 0; l < LANES; l++) begin : lanes
    search_lane lane (
      .clk,
      .rst,
      .block_mapping,
      .dispatch_valid  (dispatch_valid[l]),
      .dispatch_tag    (dispatch.tag),
      .dispatch_base   (dispatch.base),
      .dispatch_size   (dispatch.size),
      .dispatch_value  (dispatch.value),
      .dispatch_position (dispatch.position),
      .dispatch_exponent (dispatch.exponent),
      .dispatch_probe  (dispatch.probe),
      .dispatch_bank   (dispatch.bank),
      .dispatch_row    (dispatch.row),
      .ready           (lane_ready[l]),
      .request_valid   (request_valid[l]),
      .request_bank    (request_bank[l]),
      .request_group   (request_group[l]),
      .request_member  (request_member[l]),
      .request_row     (request_row[l]),
      .granted         (granted[l]),
      .bus_word        ('{bus_word[0][l / SHARE], bus_word[1][l / SHARE],
                          bus_word[2][l / SHARE], bus_word[3][l / SHARE]}),
      .scrub_take      (scrub_take[l]),
      .scrub_raw,
      .scrub_bank      (bank_of(scrub_address, block_mapping)),
      .scrub_row       (row_of(scrub_address, block_mapping)),
      .scrub_issued    (lane_scrub_issued[l]),
      .scrub_granted   (lane_scrub_granted[l]),
      .scrub_lost      (lane_scrub_lost[l]),
      .scrub_valid     (lane_scrub_valid[l]),
      .scrub_word      (lane_scrub_word[l]),
      .scrub_status    (lane_scrub_status[l]),
      .result_valid    (lane_result_valid[l]),
      .result_tag      (lane_result[l].tag),
      .result_position (lane_result[l].position),
      .result_found    (lane_result[l].found),
      .result_uncorrectable (lane_result[l].uncorrectable),
      .result_take     (lane_result_take[l]),
      .freed           (lane_freed[l]),
      .credit_free     (lane_credit_free[l]),
      .credit_spare    (lane_credit_spare[l]),
      .replay          (lane_replay[l]),
      .corrected       (lane_corrected[l]),
      .uncorrectable   (lane_uncorrectable[l])
    );
    assign lane_result[l].invalid = 1'b0;
  end

  // freed contexts are counted a cycle after they are seen here, so credits come back two
  // cycles late, which only delays admission
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      freed_seen  <= '0;
      freed_count <= '0;
    end else begin
      freed_seen  <= lane_freed;
      freed_count <= 4'($countones(freed_seen));
    end

  assign scrub_issued        = lane_scrub_issued[0];
  assign scrub_granted       = lane_scrub_granted[0];
  assign scrub_lost          = lane_scrub_lost[0];
  assign scrub_result_valid  = lane_scrub_valid[0];
  assign scrub_result_word   = lane_scrub_word[0];
  assign scrub_result_status = lane_scrub_status[0];

  // banks, arbiters and the first return stage
  search_store store (
    .clk,
    .rst,
    .request_group,
    .request_member,
    .request_bank,
    .request_row,
    .request_urgent (scrub_urgent),
    .granted,
    .bank_read,
    .write_enable (bank_write_enable),
    .write_row    (bank_write_row),
    .write_word   (bank_write_word),
    .bus_word
  );

  // Result port in round-robin order over the lanes and the table fifo. Each lane's result is
  // first copied into a slot beside the port, so the choice starts from registers of its own. A
  // lane sees the copy a cycle later, so it is not copied again in that cycle.
  localparam int SOURCES = LANES + 1;

  result_t            slot [LANES];
  logic [LANES-1:0]   slot_valid;
  logic [LANES-1:0]   slot_load;
  logic [LANES-1:0]   copied;
  logic               fifo_filled;
  logic [SOURCES-1:0] offer;
  logic [SOURCES-1:0] offer_mask;
  logic [2*SOURCES-1:0] offer_pool;
  logic [2*SOURCES-1:0] offer_first;
  logic [SOURCES-1:0] offer_choice;
  logic               output_load;
  logic [SOURCES-1:0] taken;
  result_t            chosen;

  assign slot_load = lane_result_valid & ~copied & ~slot_valid;

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (slot_load[l])
        slot[l] <= lane_result[l];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      copied <= '0;
    else
      copied <= slot_load;

  assign lane_result_take = copied;

  // The choice is made whether or not the output register can load, and that only gates what
  // the choice takes, so the consumer's ready stays off the pick and the mux.
  assign offer       = {fifo_filled, slot_valid};
  assign output_load = !result_valid || result_ready;
  assign offer_pool  = {offer, offer & offer_mask};
  assign offer_first = offer_pool & (~offer_pool + (2*SOURCES)'(1));

  // the choice is one-hot, so the mux is an OR of masked sources without priority
  always_comb begin
    offer_choice = offer_first[2*SOURCES-1:SOURCES] | offer_first[SOURCES-1:0];
    chosen       = fifo[fifo_head] & {$bits(result_t){offer_choice[LANES]}};
    for (int s = 0; s < LANES; s++)
      chosen |= slot[s] & {$bits(result_t){offer_choice[s]}};
  end

  assign taken    = output_load ? offer_choice : '0;
  assign fifo_pop = taken[LANES];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_valid  <= '0;
      fifo_filled <= 1'b0;
    end else begin
      slot_valid  <= slot_valid & ~taken[LANES-1:0] | slot_load;
      fifo_filled <= placed || fifo_count > 6'd1 || fifo_count == 6'd1 && !fifo_pop;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      offer_mask           <= '1;
      result_valid         <= 1'b0;
      result_tag           <= '0;
      result_position      <= '0;
      result_found         <= 1'b0;
      result_uncorrectable <= 1'b0;
      result_invalid       <= 1'b0;
    end else begin
      if (|taken)
        offer_mask <= ~((offer_choice << 1) - SOURCES'(1));
      if (output_load) begin
        result_valid         <= |offer;
        result_tag           <= chosen.tag;
        result_position      <= chosen.position;
        result_found         <= chosen.found;
        result_uncorrectable <= chosen.uncorrectable;
        result_invalid       <= chosen.invalid || !store_valid;
      end
    end

  // events, spread over later cycles when several land at once
  logic [15:0] corrected_pending;
  logic [15:0] uncorrectable_pending;
  logic [4:0]  corrected_now;
  logic [4:0]  uncorrectable_now;

  assign corrected_now     = 5'($countones(lane_corrected)) + 5'(table_corrected);
  assign uncorrectable_now = 5'($countones(lane_uncorrectable)) + 5'(table_uncorrectable);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      corrected_pending     <= '0;
      uncorrectable_pending <= '0;
      event_corrected       <= 1'b0;
      event_uncorrectable   <= 1'b0;
      event_replays         <= '0;
      bank_read_strobe      <= '0;
    end else begin
      corrected_pending     <= corrected_pending + 16'(corrected_now) - 16'(corrected_pending != 0);
      uncorrectable_pending <= uncorrectable_pending + 16'(uncorrectable_now)
                               - 16'(uncorrectable_pending != 0);
      event_corrected       <= corrected_pending != 0;
      event_uncorrectable   <= uncorrectable_pending != 0;
      event_replays         <= 4'($countones(lane_replay));
      bank_read_strobe      <= bank_read;
    end

endmodule

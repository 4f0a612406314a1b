module skn_core
  import skn_pkg::*;
  import core_pkg::*;
#(
  parameter int WINDOW_BASE = 315,
  parameter int HOT_BASE = 108,
  parameter bit ROW_LOOKAHEAD = 1'b1
)
(
  input  logic         clk,
  input  logic         rst,

  // row fifo
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [143:0] row_data,
  input  logic [143:0] row_data_next,

  // key fifo
  output logic         key_valid,
  input  logic         key_ready,
  output logic [143:0] key_data,
  output logic [15:0]  key_row,

  // credits
  output logic [15:0]  credit_total,
  output logic [3:0]   credit_epoch,
  input  logic [3:0]   epoch,
  input  logic [15:0]  resume_row,
  input  logic         credit_hold,
  output logic         core_empty,

  // staged configuration, copied with the core empty
  input  logic         config_request,
  output logic         config_ack,
  input  schema_t      schema_staged,
  input  logic [6:0]   admission_cap_staged,
  input  logic [11:0]  link_rtt_staged,

  // store writes from the loader
  input  logic         load_start,
  input  logic         load_mapping,
  input  logic         load_done,
  input  logic [2:0]   load_flags_copy,
  input  logic         load_hold,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [13:0]  write_address,
  input  logic [127:0] write_data,

  // scrub and injection
  input  logic [15:0]  scrub_interval,
  input  logic         inject_request,
  input  logic         inject_table,
  input  logic [13:0]  inject_address,
  input  logic [7:0]   inject_bit0,
  input  logic [7:0]   inject_bit1,
  input  logic         inject_two,
  output logic         inject_answer,
  output logic         inject_refused,

  // counter events
  output logic         event_row,
  output logic         event_key,
  output logic         event_lookup,
  output logic [2:0]   event_misses,
  output logic [2:0]   event_longs,
  output logic         event_dropped,
  output logic [3:0]   event_replays,
  output logic         event_corrected,
  output logic         event_uncorrectable,
  output logic [31:0]  bank_read_strobe,
  output logic [15:0]  max_latency,
  output logic         store_valid,
  output descriptor_t  descriptor
);

  // reset copies, one for each unit so that each can be placed beside its own loads
  // the copies are kept apart in synthesis, since a merged one would fan out over the die again
  logic rst_local = 1'b1, rst_admission = 1'b1, rst_parser = 1'b1;
  logic rst_search = 1'b1, rst_lookup = 1'b1, rst_reorder = 1'b1, rst_packer = 1'b1;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      {rst_local, rst_admission, rst_parser, rst_search, rst_lookup, rst_reorder, rst_packer} <= '1;
    else
      {rst_local, rst_admission, rst_parser, rst_search, rst_lookup, rst_reorder, rst_packer} <= '0;

  // configuration copy, kept through a core reset
  schema_t     schema = '0;
  logic [6:0]  admission_cap = 7'(CREDIT_CAP);
  logic [11:0] link_rtt = 12'd108;
  logic [12:0] window_length = 13'(WINDOW_BASE + 108);

  logic        request_meta, request_sync;
  logic        hold_sync;
  logic        config_wait, config_held, rows_held;
  logic        core_idle;

  always_ff @(posedge clk) begin
    request_meta <= config_request;
    request_sync <= request_meta;
  end

  skn_sync #(.WIDTH(1)) credit_hold_sync (.clk, .d(credit_hold), .q(hold_sync));

  assign config_wait = request_sync && !config_ack;
  assign rows_held   = config_wait && core_idle;

  // The copy is a flop set from the idle flag, which is itself a cycle old. While a request
  // waits and the core looks idle, the parser's ready is cleared in the next cycle. The copy
  // needs the idle flag and that hold in the cycle before, so no word is taken from the cycle the
  // flag was sampled up to the copy. The layout's ready falls in the copy cycle itself and holds the
  // parser until the new layout is ready. Rows admitted before the request still drain, because the hold lasts only
  // while the core looks idle.
  // three copies of the enable, for the schema, the limits and the layout
  (* keep *) logic [2:0] config_copy = '0;

  (* keep *)
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      config_held <= 1'b0;
      config_copy <= '0;
    end else begin
      config_held <= rows_held;
      config_copy <= {3{rows_held && config_held && !config_copy[0]}};
    end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)
      config_ack <= 1'b0;
    else if (config_copy[0])
      config_ack <= 1'b1;
    else if (!request_sync)
      config_ack <= 1'b0;

  always_ff @(posedge clk)
    if (config_copy[0])
      schema <= schema_staged;

  always_ff @(posedge clk)
    if (config_copy[1]) begin
      admission_cap <= admission_cap_staged;
      link_rtt      <= link_rtt_staged;
      window_length <= 13'(WINDOW_BASE) + 13'(link_rtt_staged);
    end

  // The credit window length is loaded with LINK_RTT from the staged copy, so that no adder sits in
  // front of the credit decision. It must equal the sum of the live copy in every cycle.
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (window_length != 13'(WINDOW_BASE) + 13'(link_rtt))
      $error("window length %0d differs from LINK_RTT %0d and the base", window_length, link_rtt);
`endif

  // No credits while a load runs. An aborted load leaves the store invalid, and rows are keyed
  // with the flag set. The sdram unit sends the load flag of the next cycle as a flop, which
  // must equal the flag decoded here from its copy of the start, done and abort flags.
`ifndef SYNTHESIS
  logic loading, hold_start, hold_done, hold_abort;

  assign {hold_start, hold_done, hold_abort} = load_flags_copy;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)
      loading <= 1'b0;
    else if (hold_start)
      loading <= 1'b1;
    else if (hold_done || hold_abort)
      loading <= 1'b0;

  always_ff @(posedge clk)
    if (!rst_local && load_hold != (hold_start || loading && !hold_done && !hold_abort))
      $error("load hold %0d differs from the load flags %b", load_hold, load_flags_copy);
`endif

  // free-running time stamp
  logic [15:0] now;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)
      now <= '0;
    else
      now <= now + 16'd1;

  // key layout
  logic            layout_ready;
  logic [7:0]      column_active, column_string, column_fits;
  logic [7:0][6:0] value_width, field_shift;
  logic [3:0]      string_active, string_fits, string_descending, string_nullable;
  logic [3:0]      string_nulls_first;
  logic [3:0][2:0] string_column;
  logic [3:0][6:0] string_width, string_shift;

  key_layout layout (
    .clk, .schema,
    .load(config_copy[2]),
    .ready(layout_ready),
    .column_active, .column_string, .column_fits, .value_width, .field_shift,
    .string_active, .string_column, .string_width, .string_shift, .string_fits,
    .string_descending, .string_nullable, .string_nulls_first
  );

  // admission
  logic        epoch_live, epoch_change, epoch_start, epoch_live_next;
  logic [3:0]  credit_epoch_next;
  logic [15:0] epoch_row;
  logic        key_taken, key_counted;
  logic        keys_drained;
  logic        hold_next;

  assign key_taken = key_valid;

  admission #(.HOT_BASE(HOT_BASE)) admission_unit (
    .clk, .rst(rst_admission),
    .admission_cap, .window_length,
    .key_released(key_taken), .key_counted, .bank_reads(bank_read_strobe),
    .hold_now(hold_sync || config_wait), .hold_next(hold_next),
    .epoch, .resume_row,
    .epoch_live, .epoch_change, .epoch_start, .epoch_row,
    .credit_total, .credit_epoch, .credit_epoch_next, .epoch_live_next,
    .outstanding(), .window_keys(), .limit()
  );

  // epoch check
  // a row is taken only in its own epoch, which is checked on word 0. the words after a
  // dropped word 0 reach the parser with no row open, and it drops them. before the first
  // epoch after a reset every row is stale. stale words wait for the parser's ready as well,
  // which keeps the fifo read data off the ready path.
  // The compare is a flop, made from the fifo's next word and the admission unit's next epoch,
  // because the decision fans out to the parser, the dropped count and the held count.
  logic parser_valid, parser_ready;
  logic row_first, row_current, row_pass;

  // A source without the next word (the core's own testbench) gets the compare in logic.
  if (ROW_LOOKAHEAD) begin : lookahead
    always_ff @(posedge clk or posedge rst_admission)
      if (rst_admission)
        row_current <= 1'b0;
      else
        row_current <= epoch_live_next && row_data_next[139:136] == credit_epoch_next;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst_admission && row_valid
          && row_current != (epoch_live && row_data[139:136] == credit_epoch))
        $error("row epoch flag %b differs from the epoch compare", row_current);
`endif
  end else begin : compare
    assign row_current = epoch_live && row_data[139:136] == credit_epoch;
  end

  assign row_first    = row_data[143];
  assign row_pass     = !row_first || row_current;
  assign parser_valid = row_valid && row_pass;
  assign row_ready    = parser_ready;

  // parser
  logic         allocate_valid, allocate_ready;
  logic [6:0]   allocate_slot;
  logic [3:0]   allocate_pending;
  logic         record_valid;
  logic [6:0]   record_slot;
  logic [127:0] record_key;
  logic [7:0]   record_range;
  logic [3:0]   record_long, record_pending;
  logic [15:0]  record_arrival;
  logic         lookup_valid, lookup_ready;
  logic [8:0]   lookup_tag;
  logic [1:0]   lookup_dict;
  logic [127:0] lookup_value;
  logic         parser_busy, parser_dropped, row_started;

  row_parser parser (
    .clk, .rst(rst_parser), .rst_ahead(rst), .now,
    .schema, .layout_ready, .column_active, .column_string, .column_fits, .value_width,
    .field_shift, .string_active, .string_column, .hold(rows_held),
    .row_valid(parser_valid), .row_ready(parser_ready), .row_data,
    .allocate_valid, .allocate_ready, .allocate_slot, .allocate_pending,
    .record_valid, .record_slot, .record_key, .record_range, .record_long, .record_pending,
    .record_arrival,
    .lookup_valid, .lookup_ready, .lookup_tag, .lookup_dict, .lookup_value,
    .busy(parser_busy), .event_row(row_started), .event_dropped(parser_dropped)
  );

  // dropped rows, one count a row: a stale row at its word 0, an open row cut off by the next
  // word 0, and a run of words with no row open that does not follow a stale word 0
  logic row_dropped, orphan_run;

  assign row_dropped = row_valid && row_ready && row_first && !row_pass
                       || parser_dropped && (row_first || !orphan_run);

  always_ff @(posedge clk or posedge rst_parser)
    if (rst_parser)
      orphan_run <= 1'b0;
    else if (row_valid && row_ready)
      orphan_run <= row_first ? !row_pass : orphan_run || parser_dropped;

  // rows of an earlier epoch
  // rows taken before a switch epoch starts are still keyed, and their keys are not charged
  // to the new epoch's credits. held counts rows from word 0 to key, and carried the keys
  // still owed to the old epoch
  logic [7:0] held, held_next, carried;
  logic       carried_none;

  assign held_next = held + 8'(row_valid && row_ready && row_first && row_pass)
                     - 8'(parser_dropped && row_first) - 8'(key_taken);
  assign key_counted = key_taken && carried_none;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      held         <= '0;
      carried      <= '0;
      carried_none <= 1'b1;
    end else begin
      held <= held_next;
      if (epoch_change) begin
        carried      <= held_next;
        carried_none <= held_next == 8'd0;
      end else if (key_taken && !carried_none) begin
        carried      <= carried - 8'd1;
        carried_none <= carried == 8'd1;
      end
    end

  // first credit after the old epoch's keys
  // The transmitter reports the first credit of an epoch only once its key fifo is empty, so the
  // last key of the old epoch must be seen there before the credit. The grant waits four cycles
  // after that key, because the fifo's write pointer crosses on a synchronizer of its own and
  // would otherwise race the credit total into the tx domain.
  // The count also restarts at an epoch change with no key carried, because the old epoch's last
  // key can be written in that cycle.
  logic [2:0] drained_count;

  assign keys_drained = carried_none && drained_count == 3'd4;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      drained_count <= '0;
    else if (!carried_none || epoch_change)
      drained_count <= '0;
    else if (drained_count != 3'd4)
      drained_count <= drained_count + 3'd1;

  // the core's own holds as they will stand in the next cycle, a load, the old epoch's keys and
  // two cycles after each copy, while the admission unit's limits and window take the new cap
  // and window length
  logic copy_settling;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)
      copy_settling <= 1'b0;
    else
      copy_settling <= config_copy[1];

  assign hold_next = load_hold || epoch_change || !carried_none || drained_count < 3'd3
                     || config_copy[1] || copy_settling;

  // lookups
  logic        result_valid, result_ready;
  logic [8:0]  result_tag;
  logic [13:0] result_position;
  logic        result_found, result_uncorrectable, result_invalid;

  logic [3:0]  search_replays;
  logic        search_corrected, search_uncorrectable;
  logic [31:0] search_bank_reads;

  search_core search (
    .clk, .rst(rst_search), .rst_lookup,
    .lookup_valid, .lookup_ready, .lookup_tag, .lookup_dict, .lookup_value,
    .result_valid, .result_ready, .result_tag, .result_position, .result_found,
    .result_uncorrectable, .result_invalid,
    .load_start, .load_mapping, .load_done, .write_valid, .write_ready, .write_address,
    .write_data,
    .scrub_interval, .inject_request, .inject_table, .inject_address, .inject_bit0, .inject_bit1,
    .inject_two, .inject_answer, .inject_refused,
    .event_replays(search_replays), .event_corrected(search_corrected),
    .event_uncorrectable(search_uncorrectable), .bank_read_strobe(search_bank_reads),
    .store_valid, .descriptor
  );

  // reorder buffer
  logic      release_valid, release_ready;
  released_t released;
  logic      reorder_empty;

  reorder_buffer reorder (
    .clk, .rst(rst_reorder),
    .allocate_valid, .allocate_ready, .allocate_slot, .allocate_pending,
    .record_valid, .record_slot, .record_key, .record_range, .record_long, .record_pending,
    .record_arrival,
    .result_valid, .result_ready, .result_tag, .result_position, .result_found,
    .result_uncorrectable, .result_invalid,
    .epoch_start, .epoch_row,
    .release_valid, .release_ready, .released,
    .empty(reorder_empty)
  );

  // key fifo room
  // The transmitter's ready is a pointer compare across the die, so it is registered here. It
  // still holds a cycle later if no key was written in between, so a key is offered only then and
  // is always taken. The packer gives a key every 2 cycles at most, so no rate is lost.
  logic        key_room, packer_valid;

  always_ff @(posedge clk or posedge rst_packer)
    if (rst_packer)
      key_room <= 1'b0;
    else
      key_room <= key_ready && !key_valid;

  assign key_valid = packer_valid && key_room;

  // key packer
  logic        packer_idle;
  logic [15:0] key_arrival;

  key_packer packer (
    .clk, .rst(rst_packer),
    .string_active, .string_column, .string_width, .string_shift, .string_fits,
    .string_descending, .string_nullable, .string_nulls_first,
    .store_valid,
    .job_valid(release_valid),
    .job_ready(release_ready),
    .job(released),
    .out_valid(packer_valid),
    .out_ready(key_room),
    .out_data(key_data),
    .out_row(key_row),
    .out_arrival(key_arrival),
    .idle(packer_idle)
  );

  // counter events
  // every strobe leaves the core from a flop, since the counters sit across the die. a count
  // then lags by a cycle, and no pulse is lost
  logic [7:0] string_flags;

  always_comb begin
    string_flags = '0;
    for (int s = 0; s < STRING_COLUMNS; s++)
      if (string_active[s])
        string_flags[string_column[s]] = 1'b1;
  end

  initial begin
    event_row           = 1'b0;
    event_dropped       = 1'b0;
    event_key           = 1'b0;
    event_lookup        = 1'b0;
    event_misses        = '0;
    event_longs         = '0;
    event_replays       = '0;
    event_corrected     = 1'b0;
    event_uncorrectable = 1'b0;
    bank_read_strobe    = '0;
  end

  always_ff @(posedge clk) begin
    event_row           <= row_started;
    event_dropped       <= row_dropped;
    event_key           <= key_taken;
    event_lookup        <= lookup_valid && lookup_ready;
    event_misses        <= key_taken ? 3'($countones(key_data[15:8] & string_flags)) : 3'd0;
    event_longs         <= key_taken ? 3'($countones(key_data[3:0])) : 3'd0;
    event_replays       <= search_replays;
    event_corrected     <= search_corrected;
    event_uncorrectable <= search_uncorrectable;
    bank_read_strobe    <= search_bank_reads;
  end

  // latency

  logic [15:0] latency;

  assign latency = now - key_arrival;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)
      max_latency <= '0;
    else if (key_taken && latency > max_latency)
      max_latency <= latency;

  // idle flag
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)
      core_idle <= 1'b0;
    else
      core_idle <= !row_valid && !parser_busy && reorder_empty && packer_idle;

  assign core_empty = core_idle;

endmodule

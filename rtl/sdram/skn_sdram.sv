module skn_sdram #(
  parameter int POWER_UP = 25000,
  parameter bit PADS = 1'b1
) (
  input  logic         clk,
  input  logic         clk_shifted,
  input  logic         rst,

  // pins
  output logic [1:0]   sdram_clock,
  output logic         sdram_cke,
  output logic         sdram_cs_n,
  output logic         sdram_ras_n,
  output logic         sdram_cas_n,
  output logic         sdram_we_n,
  output logic [1:0]   sdram_ba,
  output logic [12:0]  sdram_a,
  output logic [3:0]   sdram_dqm,
  output logic [31:0]  sdram_dq_out,
  output logic         sdram_dq_oe,
  input  logic [31:0]  sdram_dq_in,

  // image uploads from the link, sdram domain
  input  logic         upload_valid,
  output logic         upload_ready,
  input  logic [149:0] upload_data,

  // switch command and status, ctrl domain
  input  logic         ctrl_clk,
  input  logic         switch_toggle,
  input  logic [7:0]   switch_image,
  input  logic         switch_mapping,
  input  logic [3:0][13:0] switch_limit,
  output logic         switch_done,
  output logic         switch_refused,
  output logic         switch_aborted,
  output logic         switch_started,
  output logic [7:0]   active_image,
  output logic [3:0][13:0] active_sizes,
  output logic         load_busy,
  output logic         upload_busy,
  output logic [7:0]   upload_image,
  output logic [31:0]  load_cycles,

  // store writes, core domain
  input  logic         core_clk,
  input  logic         rst_core,
  output logic         load_start,
  output logic         load_mapping,
  output logic         load_done,
  output logic         load_abort,
  output logic [2:0]   load_flags_copy,
  output logic         load_hold,
  output logic         write_valid,
  input  logic         write_ready,
  output logic [13:0]  write_address,
  output logic [127:0] write_data,
  input  logic         core_empty,
  input  logic [3:0]   core_epoch,
  input  logic         store_valid,
  output logic         credit_hold
);

  // forwarded clocks, one per device
  // without pads (out of context) there is nowhere to put the output DDR cells
  if (PADS) begin : forward
    for (genvar device = 0; device < 2; device++) begin : device_clock
      ODDRX1F clock_out (.SCLK(clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clock[device]));
    end
  end else begin : no_forward
    assign sdram_clock = '0;
  end

  // local reset copies
  // The domain reset arrives from across the die, so each unit takes its own copy. A copy is
  // asserted with the reset and released one cycle after it.
  // The copies are kept apart, or yosys would merge them into one.
  logic rst_controller = 1'b1;
  logic rst_upload = 1'b1;
  logic rst_loader = 1'b1;
  logic rst_status = 1'b1;
  logic rst_entries = 1'b1;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) rst_controller <= 1'b1;
    else     rst_controller <= 1'b0;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) rst_upload <= 1'b1;
    else     rst_upload <= 1'b0;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) rst_loader <= 1'b1;
    else     rst_loader <= 1'b0;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) rst_status <= 1'b1;
    else     rst_status <= 1'b0;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) rst_entries <= 1'b1;
    else     rst_entries <= 1'b0;

  // switch command from ctrl
  logic [65:0] command;

  skn_handshake #(.WIDTH(66), .INITIAL({1'b0, 8'd0, 1'b0, {4{14'h3FFF}}}), .ALWAYS(1'b1), .SLICES(2)) command_copy (
    .source_clk(ctrl_clk), .source_data({switch_toggle, switch_image, switch_mapping, switch_limit}),
    .destination_clk(clk), .destination_data(command), .destination_update()
  );

  // core state
  logic core_empty_held = 1'b0;
  logic core_valid_held = 1'b0;
  logic core_empty_synced, core_reset_synced, core_valid_synced;
  logic [3:0] core_epoch_synced;

  always_ff @(posedge core_clk) begin
    core_empty_held <= core_empty && !rst_core;
    core_valid_held <= store_valid;
  end

  skn_sync #(.WIDTH(1)) empty_sync (.clk, .d(core_empty_held), .q(core_empty_synced));
  skn_sync #(.WIDTH(1)) valid_sync (.clk, .d(core_valid_held), .q(core_valid_synced));
  skn_sync #(.WIDTH(1)) reset_sync (.clk, .d(rst_core), .q(core_reset_synced));

  skn_handshake #(.WIDTH(4)) epoch_copy (
    .source_clk(core_clk), .source_data(core_epoch), .destination_clk(clk),
    .destination_data(core_epoch_synced), .destination_update()
  );

  // controller
  logic        initialized;
  logic        page_valid, page_ready, page_write, page_done;
  logic [14:0] page_address;
  logic [5:0]  page_last;
  logic        read_allow, read_burst, read_valid;
  logic [31:0] read_data;
  logic        write_fetch, write_mask;
  logic [31:0] write_word;

  sdram_controller #(.POWER_UP(POWER_UP), .PADS(PADS)) controller (
    .clk, .rst(rst_controller), .initialized,
    .page_valid, .page_ready, .page_write, .page_address, .page_last, .page_done,
    .read_allow, .read_burst, .read_valid, .read_data,
    .write_fetch, .write_column(), .write_data(write_word), .write_mask,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  // uploads
  logic        upload_page_valid, upload_settled, upload_writing;
  logic [14:0] upload_page_address;
  logic        switch_hold, switch_flush;
  logic        upload_busy_local;
  logic [7:0]  upload_image_local;

  sdram_upload upload (
    .clk, .rst(rst_upload), .rst_ahead(rst), .upload_valid, .upload_ready, .upload_data,
    .page_valid(upload_page_valid), .page_ready(page_ready && upload_writing),
    .page_address(upload_page_address), .page_done, .write_fetch,
    .write_data(write_word), .write_mask, .switch_hold, .switch_flush, .settled(upload_settled),
    .writing(upload_writing), .busy(upload_busy_local), .image(upload_image_local)
  );

  // loader
  logic         loader_page_valid;
  logic [14:0]  loader_page_address;
  logic [5:0]   loader_page_last;
  logic         fifo_valid, fifo_ready;
  logic [143:0] fifo_data;
  logic [4:0]   fifo_free;
  logic         done_toggle, refused, aborted, busy, started_toggle;
  logic [7:0]   image;
  logic [3:0][13:0] sizes;
  logic [31:0]  cycles;

  sdram_loader loader (
    .clk, .rst(rst_loader), .rst_status, .initialized,
    .command_toggle(command[65]), .command_image(command[64:57]), .command_mapping(command[56]),
    .command_limit(command[55:0]),
    .done_toggle, .refused, .aborted, .active_image(image), .load_busy(busy), .load_cycles(cycles),
    .started_toggle, .credit_hold, .active_sizes(sizes),
    .core_reset_synced, .core_empty_synced, .core_valid_synced, .core_epoch(core_epoch_synced),
    .switch_hold, .switch_flush, .upload_settled,
    .page_valid(loader_page_valid), .page_ready(page_ready && !upload_writing),
    .page_address(loader_page_address), .page_last(loader_page_last), .page_done,
    .read_allow, .read_burst, .read_valid, .read_data,
    .fifo_valid, .fifo_ready, .fifo_data, .fifo_free
  );

  // the upload buffer has the controller only between loads
  assign page_valid   = upload_writing ? upload_page_valid : loader_page_valid;
  assign page_write   = upload_writing;
  assign page_address = upload_writing ? upload_page_address : loader_page_address;
  assign page_last    = upload_writing ? 6'd63 : loader_page_last;

  // status to ctrl
  logic [109:0] status;

  skn_handshake #(.WIDTH(110), .ALWAYS(1'b1), .SLICES(3)) status_copy (
    .source_clk(clk),
    .source_data({sizes, done_toggle, refused, aborted, image, busy, upload_busy_local,
                  upload_image_local, cycles, started_toggle}),
    .destination_clk(ctrl_clk), .destination_data(status), .destination_update()
  );

  logic started_seen = 1'b0;

  always_ff @(posedge ctrl_clk)
    started_seen <= status[0];

  assign switch_started = status[0] != started_seen;
  assign active_sizes   = status[109:54];
  assign switch_done    = status[53];
  assign switch_refused = status[52];
  assign switch_aborted = status[51];
  assign active_image   = status[50:43];
  assign load_busy      = status[42];
  assign upload_busy    = status[41];
  assign upload_image   = status[40:33];
  assign load_cycles    = status[32:1];

  // entries into the core
  // the load markers travel in the fifo with the entries, so the core sees them in order
  logic [143:0] entry_word;
  logic         entry_valid, entry_present;
  logic [3:0]   entry_ready;
  logic         loading;

  sdram_entry_fifo #(.WIDTH(144), .ADDRESS_BITS(4)) entry_fifo (
    .write_clk(clk), .write_reset(rst_entries), .write_valid(fifo_valid), .write_ready(fifo_ready),
    .write_data(fifo_data), .write_free(fifo_free),
    .read_clk(core_clk), .read_reset(rst_core), .read_valid(entry_valid),
    .read_present(entry_present), .read_ready(entry_ready), .read_data(entry_word)
  );

  wire [1:0] entry_kind = entry_word[143:142];

  // output stage
  // Markers and entries leave through one register stage with a spare, so every output to the
  // core is a flop and their order is kept. Each is decoded on entry, and a write that no load
  // will take is dropped there. Only a write waits for the core, and a marker leaves in one cycle.
  // The decode takes the word as held without the core reset, because every flop that it reaches
  // is reset with the core.
  localparam int SLICES = 4;

  logic [3:0]   in_flags, spare_flags;
  logic [141:0] out_word, spare_word;
  logic         advance;
  logic         loading_next;

  // Power-up values as well as the reset: the core's reset copies reach this stage and the search
  // unit's entry register in the same first cycle, and a marker that is unknown then would reach
  // the store's valid flag, which a core reset keeps.
  logic [3:0]   out_flags = '0;
  logic         spare_full = 1'b0;

  // Copies of the write flag and of the spare's full flag, one pair for each slice of the word and
  // one full flag for each bank of the fifo's ready, so that no enable or select of the word fans
  // out to more than a slice.
  (* keep *) logic [SLICES-1:0] valid_copy = '0;
  (* keep *) logic [SLICES-1:0] spare_copy = '0;
  (* keep *) logic [3:0]        spare_fifo = '0;

  // start, done, abort and write
  assign in_flags = {entry_present && entry_kind == 2'd1,
                     entry_present && entry_kind == 2'd2 && loading,
                     entry_present && entry_kind == 2'd3 && loading,
                     entry_present && entry_kind == 2'd0 && loading};

  assign entry_ready = ~spare_fifo;
  assign advance     = !out_flags[0] || write_ready;

  always_comb begin
    loading_next = loading;
    if (entry_present && !spare_fifo[0])
      if (entry_kind == 2'd1)
        loading_next = 1'b1;
      else if (entry_kind[1])
        loading_next = 1'b0;
  end

  always_ff @(posedge core_clk or posedge rst_core)
    if (rst_core)
      loading <= 1'b0;
    else
      loading <= loading_next;

  (* keep *)
  always_ff @(posedge core_clk or posedge rst_core)
    if (rst_core) begin
      out_flags  <= '0;
      spare_full <= 1'b0;
      spare_fifo <= '0;
    end else if (advance) begin
      out_flags  <= spare_full ? spare_flags : in_flags;
      spare_full <= 1'b0;
      spare_fifo <= '0;
    end else if (entry_present) begin
      spare_full <= 1'b1;
      spare_fifo <= '1;
    end

  // the spare takes the word whenever it is empty, which is harmless when the word moves on
  always_ff @(posedge core_clk)
    if (!spare_full)
      spare_flags <= in_flags;

  for (genvar slice = 0; slice < SLICES; slice++) begin : slices
    localparam int LOW  = slice * 142 / SLICES;
    localparam int HIGH = (slice + 1) * 142 / SLICES - 1;

    wire slice_advance = !valid_copy[slice] || write_ready;

    (* keep *)
    always_ff @(posedge core_clk or posedge rst_core)
      if (rst_core) begin
        valid_copy[slice] <= 1'b0;
        spare_copy[slice] <= 1'b0;
      end else if (slice_advance) begin
        valid_copy[slice] <= spare_copy[slice] ? spare_flags[0] : in_flags[0];
        spare_copy[slice] <= 1'b0;
      end else if (entry_present)
        spare_copy[slice] <= 1'b1;

    always_ff @(posedge core_clk) begin
      if (slice_advance)
        out_word[HIGH:LOW] <= spare_copy[slice] ? spare_word[HIGH:LOW] : entry_word[HIGH:LOW];
      if (!spare_copy[slice])
        spare_word[HIGH:LOW] <= entry_word[HIGH:LOW];
    end
  end

  assign {load_start, load_done, load_abort, write_valid} = out_flags;

  // A copy of the start, done and abort flags, and the core's load hold worked out from them a
  // cycle ahead. The hold is the core's running-load flag as it will stand after these flags, so
  // the core's credit hold takes it straight from this flop instead of decoding flags that arrive
  // across the die. While the spare is empty the hold equals the loading state of the stage's
  // input, and while it is full the hold waits for it, so the hold takes the next loading state
  // whenever the stage advances.
  logic [2:0] hold_flags = '0;
  logic [2:0] hold_flags_next;

  (* keep *) logic load_hold_flop = 1'b0;

  assign hold_flags_next = !advance ? hold_flags : spare_full ? spare_flags[3:1] : in_flags[3:1];

  always_ff @(posedge core_clk or posedge rst_core)
    if (rst_core) begin
      hold_flags     <= '0;
      load_hold_flop <= 1'b0;
    end else begin
      hold_flags     <= hold_flags_next;
      load_hold_flop <= advance ? loading_next : load_hold_flop;
    end

  assign load_flags_copy = hold_flags;
  assign load_hold       = load_hold_flop;

`ifndef SYNTHESIS
  // the copies against the flags they stand for, and the hold against the flags it follows
  logic hold_reference = 1'b0;

  always_ff @(posedge core_clk or posedge rst_core)
    if (rst_core)
      hold_reference <= 1'b0;
    else
      hold_reference <= hold_flags_next[2] || hold_reference && !hold_flags_next[1] && !hold_flags_next[0];

  always_ff @(posedge core_clk)
    if (!rst_core) begin
      if (hold_flags != out_flags[3:1])
        $error("load flag copy %b differs from %b", hold_flags, out_flags[3:1]);
      if (valid_copy != {SLICES{out_flags[0]}} || spare_copy != {SLICES{spare_full}}
          || spare_fifo != {4{spare_full}})
        $error("ERROR: output stage copies %b %b %b differ from %b %b", valid_copy, spare_copy, spare_fifo,
               out_flags[0], spare_full);
      if (load_hold_flop != hold_reference)
        $error("ERROR: load hold %b differs from its flags' %b", load_hold_flop, hold_reference);
    end
`endif
  assign load_mapping  = out_word[0];
  assign write_address = out_word[141:128];
  assign write_data    = out_word[127:0];

endmodule

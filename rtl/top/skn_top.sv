module skn_top
  import skn_pkg::*;
#(
  parameter int CORE_CLKI_DIV = 5,
  parameter int CORE_CLKFB_DIV = 18,
  parameter int CORE_CLKOP_DIV = 5,
  parameter int SDRAM_POWER_UP = 25000,
  parameter int WINDOW_NS = 1600,
  parameter int WINDOW_CYCLES = 146,
  parameter int HOT_NS = 2315,
  parameter int HOT_CYCLES = 100
) (
  input  logic        osc_clk,

  // link
  input  logic        link_rx_clk,
  input  logic [15:0] link_rx_data,
  output logic        link_tx_clk,
  output logic [7:0]  link_tx_data,

  // sdram
  output logic [1:0]  sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // flash and reboot
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reboot_n
);

  // clocks and resets
  logic rx_eclk, rx_clk, tx_eclk, tx_clk, ctrl_clk, sdram_clock, sdram_clock_shifted, core_clk;
  logic rst_rx, rst_tx, rst_core, rst_sdram, rst_ctrl;
  logic rx_pll_locked, tx_pll_locked;
  logic [4:0] soft_reset;
  logic rx_relock, rx_soft_reset;

  skn_clocks #(
    .CORE_CLKI_DIV(CORE_CLKI_DIV), .CORE_CLKFB_DIV(CORE_CLKFB_DIV), .CORE_CLKOP_DIV(CORE_CLKOP_DIV)
  ) clocks (
    .osc_clk, .link_rx_clk,
    .rx_eclk, .rx_clk, .tx_eclk, .tx_clk, .ctrl_clk,
    .sdram_clk(sdram_clock), .sdram_clk_shifted(sdram_clock_shifted), .core_clk,
    .soft_reset, .rx_relock,
    .rst_rx, .rx_soft_reset, .rst_tx, .rst_core, .rst_sdram, .rst_ctrl,
    .rx_pll_locked, .tx_pll_locked
  );

  // core reset copies for the units outside the core, one register from the synchronizer like
  // the copies inside the core, so that every core-domain unit leaves reset at the same edge
  logic rst_core_receiver = 1'b1, rst_core_transmitter = 1'b1, rst_core_memory = 1'b1;
  logic rst_core_credit = 1'b1;

  (* keep *)
  always_ff @(posedge core_clk or posedge rst_core)
    if (rst_core)
      {rst_core_receiver, rst_core_transmitter, rst_core_memory, rst_core_credit} <= '1;
    else
      {rst_core_receiver, rst_core_transmitter, rst_core_memory, rst_core_credit} <= '0;

  // receiver
  logic         row_valid, row_ready;
  logic [143:0] row_data, row_data_next;
  logic         request_valid, request_ready;
  logic [63:0]  request_data;
  logic         upload_valid, upload_ready;
  logic [149:0] upload_data;
  logic [3:0]   tx_epoch;
  logic [15:0]  tx_resume_row;
  logic         rx_locked;
  logic [15:0]  rx_expected_seq, host_ack;
  logic [7:0]   rx_errors, rx_duplicates, host_retransmits;
  logic [31:0]  crc_error_count, relock_count, protocol_error_count;
  logic         status_rx_locked;

  link_rx receiver (
    .rx_eclk, .rx_clk, .rst_rx, .link_rx_data, .rx_relock, .rx_soft_reset,
    .core_clk, .rst_core(rst_core_receiver), .row_valid, .row_ready, .row_data, .row_data_next,
    .ctrl_clk, .rst_ctrl, .request_valid, .request_ready, .request_data,
    .sdram_clk(sdram_clock), .rst_sdram, .upload_valid, .upload_ready, .upload_data,
    .tx_clk, .tx_epoch, .tx_resume_row,
    .rx_locked, .rx_expected_seq, .rx_errors, .rx_duplicates, .host_ack, .host_retransmits,
    .crc_error_count, .relock_count, .protocol_error_count, .status_rx_locked
  );

  // transmitter
  logic         key_valid, key_ready;
  logic [143:0] key_data;
  logic [15:0]  key_row;
  logic [15:0]  credit_total, credit_total_gray;
  logic [3:0]   credit_epoch, credit_epoch_settled;
  logic         core_flush_done = 1'b0;
  logic [3:0]   core_epoch;
  logic [15:0]  core_resume_row;
  logic         response_valid, response_ready;
  logic [63:0]  response_data;
  logic         switch_start;
  logic         status_tx_locked;
  logic [3:0]   status_epoch;
  logic [31:0]  replay_count;

  link_tx transmitter (
    .tx_eclk, .tx_clk, .rst_tx, .tx_pll_locked, .link_tx_clk, .link_tx_data,
    .core_clk, .rst_core(rst_core_transmitter), .key_valid, .key_ready, .key_data, .key_row,
    .credit_total_gray, .credit_epoch(credit_epoch_settled), .core_flush_done, .core_epoch, .core_resume_row,
    .ctrl_clk, .rst_ctrl, .response_valid, .response_ready, .response_data, .switch_start,
    .rx_clk, .rx_locked, .rx_expected_seq, .rx_errors, .rx_duplicates, .host_ack, .host_retransmits,
    .tx_epoch, .tx_resume_row,
    .status_tx_locked, .status_epoch, .replay_count
  );

  // credit total and flush into the tx domain
  // The total steps by at most one a cycle, so its gray code changes one bit at a time, except when
  // it restarts at zero for a new epoch. The epoch that tells the transmitter to trust the total is
  // therefore passed on four cycles after the restart, once the torn value is out of its synchronizer.
  logic       core_in_reset;
  logic [3:0] credit_epoch_delay [4] = '{default: '0};

  always_ff @(posedge core_clk or posedge rst_core_credit) begin
    if (rst_core_credit) begin
      credit_total_gray <= '0;
      core_in_reset     <= 1'b1;
      core_flush_done   <= 1'b0;
    end else begin
      credit_total_gray <= credit_total ^ (credit_total >> 1);
      core_in_reset     <= 1'b0;
      core_flush_done   <= core_in_reset;
    end
  end

  always_ff @(posedge core_clk) begin
    credit_epoch_delay[0] <= credit_epoch;
    for (int stage = 1; stage < 4; stage++)
      credit_epoch_delay[stage] <= credit_epoch_delay[stage - 1];
  end

  assign credit_epoch_settled = credit_epoch_delay[3];

  // core
  logic         config_request, config_ack;
  schema_t      schema_staged;
  logic [6:0]   admission_cap_staged;
  logic [11:0]  link_rtt_staged;
  logic         credit_hold, core_empty;
  logic         load_start, load_mapping, load_done;
  logic [2:0]   load_flags_copy;
  logic         load_hold;
  logic         write_valid, write_ready;
  logic [13:0]  write_address;
  logic [127:0] write_data;
  logic [15:0]  scrub_interval;
  logic         inject_request, inject_table, inject_two, inject_answer, inject_refused;
  logic [13:0]  inject_address;
  logic [7:0]   inject_bit0, inject_bit1;
  logic         event_row, event_key, event_lookup, event_dropped;
  logic [2:0]   event_misses, event_longs;
  logic [3:0]   event_replays;
  logic         event_corrected, event_uncorrectable;
  logic [31:0]  bank_read_strobe;
  logic [15:0]  max_latency;
  logic         store_valid;
  descriptor_t  descriptor;

  // the completion window and the hot budget in core cycles at the core PLL's setting
  localparam int WINDOW_BASE = (WINDOW_NS * 25 * CORE_CLKFB_DIV) / (1000 * CORE_CLKI_DIV) + WINDOW_CYCLES;
  localparam int HOT_BASE = (HOT_NS * 25 * CORE_CLKFB_DIV) / (1000 * CORE_CLKI_DIV) - HOT_CYCLES;

  skn_core #(.WINDOW_BASE(WINDOW_BASE), .HOT_BASE(HOT_BASE)) core (
    .clk(core_clk), .rst(rst_core),
    .row_valid, .row_ready, .row_data, .row_data_next,
    .key_valid, .key_ready, .key_data, .key_row,
    .credit_total, .credit_epoch, .epoch(core_epoch), .resume_row(core_resume_row),
    .credit_hold, .core_empty,
    .config_request, .config_ack, .schema_staged, .admission_cap_staged, .link_rtt_staged,
    .load_start, .load_mapping, .load_done, .load_flags_copy, .load_hold,
    .write_valid, .write_ready, .write_address, .write_data,
    .scrub_interval, .inject_request, .inject_table, .inject_address, .inject_bit0, .inject_bit1, .inject_two,
    .inject_answer, .inject_refused,
    .event_row, .event_key, .event_lookup, .event_misses, .event_longs, .event_dropped,
    .event_replays, .event_corrected, .event_uncorrectable, .bank_read_strobe, .max_latency,
    .store_valid, .descriptor
  );

  // counter events, registered again beside the counters
  logic        counted_row = 1'b0, counted_key = 1'b0, counted_lookup = 1'b0, counted_dropped = 1'b0;
  logic [2:0]  counted_misses = '0, counted_longs = '0;
  logic [3:0]  counted_replays = '0;
  logic        counted_corrected = 1'b0, counted_uncorrectable = 1'b0;
  logic [31:0] counted_bank_reads = '0;

  always_ff @(posedge core_clk) begin
    counted_row           <= event_row;
    counted_key           <= event_key;
    counted_lookup        <= event_lookup;
    counted_dropped       <= event_dropped;
    counted_misses        <= event_misses;
    counted_longs         <= event_longs;
    counted_replays       <= event_replays;
    counted_corrected     <= event_corrected;
    counted_uncorrectable <= event_uncorrectable;
    counted_bank_reads    <= bank_read_strobe;
  end

  // control
  logic              switch_toggle, switch_mapping;
  logic [7:0]        switch_image;
  logic [3:0][13:0]  switch_limit;
  logic              switch_done, switch_refused, switch_aborted, switch_started;
  logic [7:0]        active_image, upload_image;
  logic [3:0][13:0]  active_sizes;
  logic              load_busy, upload_busy;
  logic [31:0]       load_cycles;

  skn_ctrl control (
    .ctrl_clk, .rst_ctrl,
    .request_valid, .request_ready, .request_data,
    .response_valid, .response_ready, .response_data,
    .status_rx_locked, .status_tx_locked, .status_epoch,
    .crc_error_count, .relock_count, .protocol_error_count, .replay_count,
    .soft_reset,
    .core_clk, .config_request, .config_ack, .schema_staged, .admission_cap_staged, .link_rtt_staged,
    .scrub_interval, .inject_request, .inject_table, .inject_address, .inject_bit0, .inject_bit1, .inject_two,
    .inject_answer, .inject_refused,
    .event_row(counted_row), .event_key(counted_key), .event_lookup(counted_lookup),
    .event_misses(counted_misses), .event_longs(counted_longs), .event_dropped(counted_dropped),
    .event_replays(counted_replays), .event_corrected(counted_corrected),
    .event_uncorrectable(counted_uncorrectable), .bank_read_strobe(counted_bank_reads), .max_latency,
    .store_valid, .switch_toggle, .switch_image, .switch_mapping, .switch_limit,
    .switch_done, .switch_refused, .switch_aborted, .switch_started,
    .active_image, .active_sizes, .load_busy, .upload_busy, .upload_image, .load_cycles,
    .switch_start,
    .flash_cs_n, .flash_mosi, .flash_miso, .reboot_n
  );

  // sdram and loader
  logic [31:0] sdram_dq_out, sdram_dq_in;
  logic        sdram_dq_oe;

  skn_sdram #(.POWER_UP(SDRAM_POWER_UP)) memory (
    .clk(sdram_clock), .clk_shifted(sdram_clock_shifted), .rst(rst_sdram),
    .sdram_clock(sdram_clk), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .upload_valid, .upload_ready, .upload_data,
    .ctrl_clk, .switch_toggle, .switch_image, .switch_mapping, .switch_limit,
    .switch_done, .switch_refused, .switch_aborted, .switch_started,
    .active_image, .active_sizes, .load_busy, .upload_busy, .upload_image, .load_cycles,
    .core_clk, .rst_core(rst_core_memory), .load_start, .load_mapping, .load_done, .load_abort(),
    .load_flags_copy, .load_hold,
    .write_valid, .write_ready, .write_address, .write_data,
    .core_empty, .core_epoch(credit_epoch), .store_valid, .credit_hold
  );

  assign sdram_dq    = sdram_dq_oe ? sdram_dq_out : 'z;
  assign sdram_dq_in = sdram_dq;

endmodule

module link_pnr_check (
  input  logic        osc_clk,
  input  logic        link_rx_clk,
  input  logic [15:0] link_rx_data,
  output logic        link_tx_clk,
  output logic [7:0]  link_tx_data
);

  logic rx_eclk, rx_clk, tx_eclk, tx_clk, ctrl_clk, sdram_clk, sdram_clk_shifted, core_clk;
  logic rst_rx, rst_tx, rst_core, rst_sdram, rst_ctrl, rx_pll_locked, tx_pll_locked, rx_relock, rx_soft_reset;

  skn_clocks clocks (
    .osc_clk, .link_rx_clk,
    .rx_eclk, .rx_clk, .tx_eclk, .tx_clk, .ctrl_clk, .sdram_clk, .sdram_clk_shifted, .core_clk,
    .soft_reset(5'b0), .rx_relock,
    .rst_rx, .rx_soft_reset, .rst_tx, .rst_core, .rst_sdram, .rst_ctrl, .rx_pll_locked, .tx_pll_locked
  );

  logic         row_valid, row_ready, request_valid, request_ready, upload_valid;
  logic [143:0] row_data;
  logic [63:0]  request_data;
  logic [149:0] upload_data;
  logic [3:0]   tx_epoch;
  logic [15:0]  tx_resume_row, rx_expected_seq, host_ack;
  logic         rx_locked;
  logic [7:0]   rx_errors, rx_duplicates, host_retransmits;

  link_rx receiver (
    .rx_eclk, .rx_clk, .rst_rx, .link_rx_data, .rx_relock, .rx_soft_reset,
    .core_clk, .rst_core, .row_valid, .row_ready, .row_data,
    .ctrl_clk, .rst_ctrl, .request_valid, .request_ready, .request_data,
    .sdram_clk, .rst_sdram, .upload_valid, .upload_ready(1'b1), .upload_data,
    .tx_clk, .tx_epoch, .tx_resume_row,
    .rx_locked, .rx_expected_seq, .rx_errors, .rx_duplicates, .host_ack, .host_retransmits,
    .crc_error_count(), .relock_count(), .protocol_error_count(), .status_rx_locked()
  );

  // rows come back as keys, mixed with the upload data so that no receiver output is left unused
  logic [15:0] row_count;

  always_ff @(posedge core_clk)
    if (row_valid && row_ready)
      row_count <= row_count + 1'b1;

  link_tx transmitter (
    .tx_eclk, .tx_clk, .rst_tx, .tx_pll_locked, .link_tx_clk, .link_tx_data,
    .core_clk, .rst_core, .key_valid(row_valid), .key_ready(row_ready), .key_data(row_data ^ upload_data[143:0]),
    .key_row(row_count), .credit_total_gray(row_count), .credit_epoch(tx_epoch),
    .core_flush_done(rst_core), .core_epoch(), .core_resume_row(),
    .ctrl_clk, .rst_ctrl, .response_valid(request_valid), .response_ready(request_ready),
    .response_data(request_data), .switch_start(1'b0),
    .rx_clk, .rx_locked, .rx_expected_seq, .rx_errors, .rx_duplicates, .host_ack, .host_retransmits,
    .tx_epoch, .tx_resume_row, .status_tx_locked(), .status_epoch(), .replay_count()
  );

endmodule

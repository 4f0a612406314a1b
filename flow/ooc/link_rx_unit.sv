module link_rx_unit (
  input  logic         rx_eclk,
  input  logic         rx_clk,
  input  logic         rst_rx,
  input  logic [15:0]  link_rx_data,
  output logic         rx_relock,
  input  logic         rx_soft_reset,

  input  logic         core_clk,
  input  logic         rst_core,
  input  logic         row_ready_in,
  output logic [144:0] row_outputs,

  input  logic         ctrl_clk,
  input  logic         rst_ctrl,
  input  logic         request_ready_in,
  output logic [64:0]  request_outputs,

  input  logic         sdram_clk,
  input  logic         rst_sdram,
  input  logic         upload_ready_in,
  output logic [150:0] upload_outputs,

  input  logic         tx_clk,
  input  logic [19:0]  tx_state_in,

  output logic [64:0]  rx_outputs,
  output logic [96:0]  counter_outputs
);

  logic         row_valid, row_ready, request_valid, request_ready, upload_valid, upload_ready;
  logic [143:0] row_data;
  logic [63:0]  request_data;
  logic [149:0] upload_data;
  logic [19:0]  tx_state;
  logic         rx_locked, status_rx_locked;
  logic [15:0]  rx_expected_seq, host_ack;
  logic [7:0]   rx_errors, rx_duplicates, host_retransmits;
  logic [31:0]  crc_error_count, relock_count, protocol_error_count;

  // each side in its own clock
  always_ff @(posedge core_clk) begin
    row_ready   <= row_ready_in;
    row_outputs <= {row_valid, row_data};
  end

  always_ff @(posedge ctrl_clk) begin
    request_ready   <= request_ready_in;
    request_outputs <= {request_valid, request_data};
    counter_outputs <= {status_rx_locked, crc_error_count, relock_count, protocol_error_count};
  end

  always_ff @(posedge sdram_clk) begin
    upload_ready   <= upload_ready_in;
    upload_outputs <= {upload_valid, upload_data};
  end

  always_ff @(posedge tx_clk)
    tx_state <= tx_state_in;

  always_ff @(posedge rx_clk)
    rx_outputs <= {rx_locked, rx_expected_seq, rx_errors, rx_duplicates, host_ack, host_retransmits};

  link_rx receiver (
    .rx_eclk, .rx_clk, .rst_rx, .link_rx_data, .rx_relock, .rx_soft_reset,
    .core_clk, .rst_core, .row_valid, .row_ready, .row_data,
    .ctrl_clk, .rst_ctrl, .request_valid, .request_ready, .request_data,
    .sdram_clk, .rst_sdram, .upload_valid, .upload_ready, .upload_data,
    .tx_clk, .tx_epoch(tx_state[19:16]), .tx_resume_row(tx_state[15:0]),
    .rx_locked, .rx_expected_seq, .rx_errors, .rx_duplicates, .host_ack, .host_retransmits,
    .crc_error_count, .relock_count, .protocol_error_count, .status_rx_locked
  );

endmodule

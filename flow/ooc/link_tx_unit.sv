module link_tx_unit (
  input  logic         tx_eclk,
  input  logic         tx_clk,
  input  logic         rst_tx,
  input  logic         tx_pll_locked,
  output logic         link_tx_clk,
  output logic [7:0]   link_tx_data,

  input  logic         core_clk,
  input  logic         rst_core,
  input  logic [181:0] core_inputs,
  output logic [20:0]  core_outputs,

  input  logic         ctrl_clk,
  input  logic         rst_ctrl,
  input  logic [65:0]  ctrl_inputs,
  output logic [37:0]  ctrl_outputs,

  input  logic         rx_clk,
  input  logic [56:0]  rx_inputs,

  output logic [19:0]  tx_outputs
);

  logic [181:0] core_in;
  logic [65:0]  ctrl_in;
  logic [56:0]  rx_in;
  logic         key_ready, response_ready, status_tx_locked;
  logic [3:0]   core_epoch, tx_epoch, status_epoch;
  logic [15:0]  core_resume_row, tx_resume_row;
  logic [31:0]  replay_count;

  // each side in its own clock
  always_ff @(posedge core_clk) begin
    core_in      <= core_inputs;
    core_outputs <= {key_ready, core_epoch, core_resume_row};
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_in      <= ctrl_inputs;
    ctrl_outputs <= {response_ready, status_tx_locked, status_epoch, replay_count};
  end

  always_ff @(posedge rx_clk)
    rx_in <= rx_inputs;

  always_ff @(posedge tx_clk)
    tx_outputs <= {tx_epoch, tx_resume_row};

  link_tx transmitter (
    .tx_eclk, .tx_clk, .rst_tx, .tx_pll_locked, .link_tx_clk, .link_tx_data,
    .core_clk, .rst_core,
    .key_valid(core_in[181]), .key_ready, .key_data(core_in[180:37]), .key_row(core_in[36:21]),
    .credit_total_gray(core_in[20:5]), .credit_epoch(core_in[4:1]), .core_flush_done(core_in[0]),
    .core_epoch, .core_resume_row,
    .ctrl_clk, .rst_ctrl,
    .response_valid(ctrl_in[65]), .response_ready, .response_data(ctrl_in[64:1]),
    .switch_start(ctrl_in[0]),
    .rx_clk, .rx_locked(rx_in[56]), .rx_expected_seq(rx_in[55:40]), .rx_errors(rx_in[39:32]),
    .rx_duplicates(rx_in[31:24]), .host_ack(rx_in[23:8]), .host_retransmits(rx_in[7:0]),
    .tx_epoch, .tx_resume_row,
    .status_tx_locked, .status_epoch, .replay_count
  );

endmodule

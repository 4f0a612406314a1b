module ooc_sdram_credit (
  input  logic         clk,
  input  logic         clk_shifted,
  input  logic         rst,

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

  input  logic         upload_valid,
  output logic         upload_ready,
  input  logic [149:0] upload_data,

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

  input  logic         core_clk,
  input  logic         rst_core,
  output logic         load_start,
  output logic         load_mapping,
  output logic         load_done,
  output logic         load_abort,
  output logic         write_valid,
  input  logic         write_ready,
  output logic [13:0]  write_address,
  output logic [127:0] write_data,
  input  logic         core_empty,
  input  logic [3:0]   core_epoch,
  input  logic         store_valid,
  output logic         hold_synced
);


  // the core's synchronizer of the credit hold, as in skn_core
  logic credit_hold;

  ooc_sdram memory_unit (
    .clk, .clk_shifted, .rst,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .upload_valid, .upload_ready, .upload_data,
    .ctrl_clk, .switch_toggle, .switch_image, .switch_mapping, .switch_limit,
    .switch_done, .switch_refused, .switch_aborted, .switch_started, .active_image, .active_sizes,
    .load_busy, .upload_busy, .upload_image, .load_cycles,
    .core_clk, .rst_core, .load_start, .load_mapping, .load_done, .load_abort,
    .write_valid, .write_ready, .write_address, .write_data, .core_empty, .core_epoch, .store_valid, .credit_hold
  );

  skn_sync #(.WIDTH(1)) credit_hold_sync (.clk(core_clk), .d(credit_hold), .q(hold_synced));

endmodule

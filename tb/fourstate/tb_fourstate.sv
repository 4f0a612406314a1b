`timescale 1ps/1ps

module tb_fourstate #(
  parameter int SETTLE_NS = 200,
  parameter int WINDOW_NS = 5000,
  parameter int DEADLINE_US = 60
);

  // idle card: the oscillator and the forwarded link clock run, every data input is low
  logic        osc_clk = 1'b0, link_rx_clk = 1'b0;
  logic [15:0] link_rx_data = '0;
  wire         link_tx_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [7:0]  link_tx_data;
  wire  [1:0]  sdram_clk, sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  tri0  [31:0] sdram_dq;
  wire         flash_cs_n, flash_mosi, reboot_n;

  skn_top dut (
    .osc_clk, .link_rx_clk, .link_rx_data, .link_tx_clk, .link_tx_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .flash_cs_n, .flash_mosi, .flash_miso(1'b0), .reboot_n
  );

  // 25 MHz oscillator, and the 85.71 MHz link clock high for four bits of seven
  always #20000 osc_clk = !osc_clk;

  always begin
    #6667 link_rx_clk = 1'b0;
    #5000 link_rx_clk = 1'b1;
  end

  wire [4:0] resets = {dut.rst_ctrl, dut.rst_sdram, dut.rst_core, dut.rst_tx, dut.rst_rx};

  // Configuration leaves every flop at its reset value while the domain resets are asserted. The
  // reset flops start at 1 with no edge for the flops behind them to see, so each gets one at 1 ps.
  initial begin
    force dut.\clocks.rx_reset.held  = 1'b0;
    force dut.\clocks.tx_reset.held  = 1'b0;
    force dut.\clocks.core_reset.held  = 1'b0;
    force dut.\clocks.sdram_reset.held  = 1'b0;
    force dut.\clocks.ctrl_reset.held  = 1'b0;
    #1;
    force dut.\clocks.rx_reset.held  = 1'b1;
    force dut.\clocks.tx_reset.held  = 1'b1;
    force dut.\clocks.core_reset.held  = 1'b1;
    force dut.\clocks.sdram_reset.held  = 1'b1;
    force dut.\clocks.ctrl_reset.held  = 1'b1;
    #1;
    release dut.\clocks.rx_reset.held ;
    release dut.\clocks.tx_reset.held ;
    release dut.\clocks.core_reset.held ;
    release dut.\clocks.sdram_reset.held ;
    release dut.\clocks.ctrl_reset.held ;
  end

  // every output port, and the handshake, enable and status lines that one unit drives into
  // another inside skn_top
  int unknown = 0;
  bit listing = 1'b1;

`define WATCH(name) \
  if ($isunknown(dut.name)) begin \
    unknown++; \
    if (listing) $display("  %0t ps: %s is %b", $time, `"name`", dut.name); \
  end

  task automatic sample;
    int previous;
    previous = unknown;
    `WATCH(link_tx_clk) `WATCH(link_tx_data) `WATCH(sdram_clk) `WATCH(sdram_cke) `WATCH(sdram_cs_n)
    `WATCH(sdram_ras_n) `WATCH(sdram_cas_n) `WATCH(sdram_we_n) `WATCH(sdram_ba) `WATCH(sdram_a)
    `WATCH(sdram_dqm) `WATCH(sdram_dq) `WATCH(flash_cs_n) `WATCH(flash_mosi) `WATCH(reboot_n)

    `WATCH(rst_rx) `WATCH(rst_tx) `WATCH(rst_core) `WATCH(rst_sdram) `WATCH(rst_ctrl)
    `WATCH(rx_pll_locked) `WATCH(tx_pll_locked) `WATCH(soft_reset) `WATCH(rx_relock)
    `WATCH(row_valid) `WATCH(row_ready) `WATCH(request_valid) `WATCH(request_ready)
    `WATCH(upload_valid) `WATCH(upload_ready) `WATCH(key_valid) `WATCH(key_ready)
    `WATCH(response_valid) `WATCH(response_ready) `WATCH(switch_start) `WATCH(rx_locked)
    `WATCH(status_rx_locked) `WATCH(status_tx_locked) `WATCH(core_flush_done) `WATCH(credit_hold)
    `WATCH(core_empty) `WATCH(config_request) `WATCH(config_ack) `WATCH(load_start) `WATCH(load_done)
    `WATCH(load_hold) `WATCH(write_valid) `WATCH(write_ready) `WATCH(inject_request) `WATCH(store_valid)
    `WATCH(switch_toggle) `WATCH(switch_done) `WATCH(switch_refused) `WATCH(switch_aborted)
    `WATCH(switch_started) `WATCH(load_busy) `WATCH(upload_busy) `WATCH(event_row) `WATCH(event_key)
    `WATCH(event_lookup) `WATCH(event_corrected) `WATCH(event_uncorrectable)
    `WATCH(bank_read_strobe) `WATCH(sdram_dq_oe)
    if (unknown > previous)
      listing = 1'b0;
  endtask

  // every 10 ns over the window that starts once the last domain has left reset
  initial begin
    time released;
    int samples, reentries;

    {samples, reentries} = '0;

    #2;
    fork
      wait (resets === '0);
      #(DEADLINE_US * 1000000);
    join_any
    if (resets !== '0) begin
      $display("FAIL fourstate: resets %b at %0d us, never all released", resets, DEADLINE_US);
      $finish;
    end
    released = $time;
    $display("every domain out of reset at %0t ps", released);

    #(SETTLE_NS * 1000);
    repeat (WINDOW_NS / 10) begin
      if (resets !== '0)
        reentries++;
      sample();
      samples++;
      #10000;
    end

    $display("%0d samples from %0d to %0d ns after the release, %0d with a domain back in reset",
             samples, SETTLE_NS, SETTLE_NS + WINDOW_NS, reentries);
    if (unknown != 0)
      $display("FAIL fourstate: %0d unknown values, the first sample with any listed above", unknown);
    else
      $display("PASS fourstate");
    $finish;
  end

endmodule

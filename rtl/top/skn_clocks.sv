module skn_clocks #(
  parameter int CORE_CLKI_DIV = 5,
  parameter int CORE_CLKFB_DIV = 18,
  parameter int CORE_CLKOP_DIV = 5
) (
  input  logic       osc_clk,
  input  logic       link_rx_clk,

  output logic       rx_eclk,
  output logic       rx_clk,
  output logic       tx_eclk,
  output logic       tx_clk,
  output logic       ctrl_clk,
  output logic       sdram_clk,
  output logic       sdram_clk_shifted,
  output logic       core_clk,

  input  logic [4:0] soft_reset,
  input  logic       rx_relock,

  output logic       rst_rx,
  output logic       rx_soft_reset,
  output logic       rst_tx,
  output logic       rst_core,
  output logic       rst_sdram,
  output logic       rst_ctrl,
  output logic       rx_pll_locked,
  output logic       tx_pll_locked
);

  logic rx_pll_edge, rx_pll_feedback;
  logic tx_pll_edge;
  logic sdram_pll_locked, core_pll_locked;

  // rx edge clock from the forwarded clock
  // CLKOP closes the loop at 0 degrees and CLKOS is the edge clock, half a VCO cycle (90 degrees of
  // 300 MHz) later, which puts both of its edges in the middle of the data bits.
  EHXPLLL #(
    .CLKI_DIV(2),
    .CLKFB_DIV(7),
    .CLKOP_DIV(2),
    .CLKOS_DIV(2),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(4),
    .FEEDBK_PATH("CLKOP")
  ) rx_pll (
    .CLKI(link_rx_clk), .CLKFB(rx_pll_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(rx_pll_feedback), .CLKOS(rx_pll_edge), .CLKOS2(), .CLKOS3(),
    .LOCK(rx_pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB rx_edge_sync (.ECLKI(rx_pll_edge), .STOP(1'b0), .ECLKO(rx_eclk));

  CLKDIVF #(.DIV("3.5")) rx_divider (.CLKI(rx_eclk), .RST(!rx_pll_locked), .ALIGNWD(1'b0), .CDIVX(rx_clk));

  // tx edge clock and ctrl from the oscillator
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(12),
    .CLKOP_DIV(2),
    .CLKOS_DIV(12),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOP_CPHASE(1),
    .CLKOS_CPHASE(11),
    .FEEDBK_PATH("CLKOP")
  ) tx_pll (
    .CLKI(osc_clk), .CLKFB(tx_pll_edge),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_pll_edge), .CLKOS(ctrl_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(tx_pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB tx_edge_sync (.ECLKI(tx_pll_edge), .STOP(1'b0), .ECLKO(tx_eclk));

  CLKDIVF #(.DIV("3.5")) tx_divider (.CLKI(tx_eclk), .RST(!tx_pll_locked), .ALIGNWD(1'b0), .CDIVX(tx_clk));

  // sdram, with a copy for the pin clock
  // CLKOS runs 1 5/8 VCO cycles (3.25 ns, 146.25 degrees) after CLKOP. The read capture on the fourth
  // CLKOP edge and the write setup at the SDRAM both depend on this phase at grade 7.
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .CLKOP_DIV(4),
    .CLKOS_DIV(4),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOP_CPHASE(3),
    .CLKOS_CPHASE(4),
    .CLKOS_FPHASE(5),
    .FEEDBK_PATH("CLKOP")
  ) sdram_pll (
    .CLKI(osc_clk), .CLKFB(sdram_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sdram_clk), .CLKOS(sdram_clk_shifted), .CLKOS2(), .CLKOS3(),
    .LOCK(sdram_pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // core, 5 MHz at the phase detector so that 90 MHz and the grade-7 settings are reachable
  EHXPLLL #(
    .CLKI_DIV(CORE_CLKI_DIV),
    .CLKFB_DIV(CORE_CLKFB_DIV),
    .CLKOP_DIV(CORE_CLKOP_DIV),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_CPHASE(CORE_CLKOP_DIV - 1),
    .FEEDBK_PATH("CLKOP")
  ) core_pll (
    .CLKI(osc_clk), .CLKFB(core_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(core_pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // soft resets into their domains
  // each synchronized pulse is registered before it reaches an asynchronous reset input, because
  // the pulse itself is the XOR of two flops and may glitch.
  logic soft_rx_pulse, soft_tx_pulse, soft_core_pulse, soft_sdram_pulse;
  logic soft_rx = 1'b0, soft_tx = 1'b0, soft_core = 1'b0, soft_sdram = 1'b0, soft_ctrl = 1'b0;

  skn_pulse_sync soft_rx_sync (.source_clk(ctrl_clk), .source_pulse(soft_reset[0]),
                               .destination_clk(rx_clk), .destination_pulse(soft_rx_pulse));
  skn_pulse_sync soft_tx_sync (.source_clk(ctrl_clk), .source_pulse(soft_reset[1]),
                               .destination_clk(tx_clk), .destination_pulse(soft_tx_pulse));
  skn_pulse_sync soft_core_sync (.source_clk(ctrl_clk), .source_pulse(soft_reset[2]),
                                 .destination_clk(core_clk), .destination_pulse(soft_core_pulse));
  skn_pulse_sync soft_sdram_sync (.source_clk(ctrl_clk), .source_pulse(soft_reset[3]),
                                  .destination_clk(sdram_clk), .destination_pulse(soft_sdram_pulse));

  always_ff @(posedge rx_clk) soft_rx <= soft_rx_pulse;
  assign rx_soft_reset = soft_rx;
  always_ff @(posedge tx_clk) soft_tx <= soft_tx_pulse;
  always_ff @(posedge core_clk) soft_core <= soft_core_pulse;
  always_ff @(posedge sdram_clk) soft_sdram <= soft_sdram_pulse;
  always_ff @(posedge ctrl_clk) soft_ctrl <= soft_reset[4];

  // domain resets
  // a tx reset also resets the core, since the keys it would produce have nowhere to go.
  skn_reset_sync rx_reset (.clk(rx_clk), .source(!rx_pll_locked || soft_rx || rx_relock), .rst(rst_rx));
  skn_reset_sync tx_reset (.clk(tx_clk), .source(!tx_pll_locked || soft_tx), .rst(rst_tx));
  skn_reset_sync core_reset (.clk(core_clk), .source(!core_pll_locked || soft_core || rst_tx), .rst(rst_core));
  skn_reset_sync sdram_reset (.clk(sdram_clk), .source(!sdram_pll_locked || soft_sdram), .rst(rst_sdram));
  skn_reset_sync ctrl_reset (.clk(ctrl_clk), .source(!tx_pll_locked || soft_ctrl), .rst(rst_ctrl));

endmodule

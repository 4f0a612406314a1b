module hold_pair #(
  parameter int DelayStages = 8,
  parameter bit LateLaunch = 1
) (
  input  logic osc_clk,
  input  logic flash_miso,
  output logic flash_cs_n,
  output logic flash_mosi
);

  // late clock through fabric luts
  logic [DelayStages:0] clock_chain;
  assign clock_chain[0] = osc_clk;

  for (genvar stage = 0; stage < DelayStages; stage++) begin : delay
    (* keep *) LUT4 #(.INIT(16'haaaa)) buffer (
      .A(clock_chain[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clock_chain[stage + 1])
    );
  end

  logic late_clk;
  assign late_clk = clock_chain[DelayStages];

  // early launch, late capture
  logic launch, capture;
  always_ff @(posedge osc_clk) launch <= flash_miso;
  always_ff @(posedge late_clk) capture <= launch;

  assign flash_cs_n = capture;

  // late launch, early capture
  if (LateLaunch) begin : late_launch
    logic back_launch, back_capture;
    always_ff @(posedge late_clk) back_launch <= ~back_launch;
    always_ff @(posedge osc_clk) back_capture <= back_launch;
    assign flash_mosi = back_capture;
  end else begin : no_late_launch
    assign flash_mosi = 1'b0;
  end

endmodule

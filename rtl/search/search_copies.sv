module search_copies #(
  parameter int WIDTH  = 1,
  parameter int COPIES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q [COPIES]
);

`ifdef SYNTHESIS
  // flops placed by hand, because synthesis merges registers that share their input, with or
  // without a keep attribute
  for (genvar c = 0; c < COPIES; c++) begin : copies
    for (genvar i = 0; i < WIDTH; i++) begin : bits
      TRELLIS_FF #(
        .GSR    ("DISABLED"),
        .CEMUX  ("1"),
        .CLKMUX ("CLK"),
        .LSRMUX ("LSR"),
        .SRMODE ("LSR_OVER_CE"),
        .REGSET ("RESET")
      ) flop (
        .CLK (clk),
        .LSR (1'b0),
        .CE  (1'b1),
        .DI  (d[i]),
        .Q   (q[c][i])
      );
    end
  end
`else
  always_ff @(posedge clk)
    for (int c = 0; c < COPIES; c++)
      q[c] <= d;
`endif

endmodule

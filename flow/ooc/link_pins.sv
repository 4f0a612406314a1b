// Out of context the link primitives have no pads, so they are replaced by flops on the word
// clock. Only the fabric logic behind them is timed.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A, LOADN, MOVE, DIRECTION,
  output Z, CFLAG
);
  assign Z = A;
  assign CFLAG = 1'b0;
endmodule

module IDDR71B #(
  parameter GSR = "ENABLED"
) (
  input  D, SCLK, ECLK, RST, ALIGNWD,
  output logic Q6, Q5, Q4, Q3, Q2, Q1, Q0
);
  always_ff @(posedge SCLK)
    {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= {Q5, Q4, Q3, Q2, Q1, Q0, D};
endmodule

module ODDR71B #(
  parameter GSR = "ENABLED"
) (
  input  SCLK, ECLK, RST, D6, D5, D4, D3, D2, D1, D0,
  output Q
);
  logic [6:0] word;

  always_ff @(posedge SCLK)
    word <= {D6, D5, D4, D3, D2, D1, D0};

  assign Q = ^word;
endmodule

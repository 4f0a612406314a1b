module TRELLIS_RAMW (
  input  A0,
  input  B0,
  input  C0,
  input  D0,
  input  A1,
  input  B1,
  input  C1,
  input  D1,
  output WADO0,
  output WADO1,
  output WADO2,
  output WADO3,
  output WDO0,
  output WDO1,
  output WDO2,
  output WDO3
);

  // write address and data of a TRELLIS_DPR16X4, passed to the four RAM halves of its slices
  assign {WADO3, WADO2, WADO1, WADO0} = {A0, C0, B0, D0};
  assign {WDO3, WDO2, WDO1, WDO0} = {B1, D1, A1, C1};

endmodule

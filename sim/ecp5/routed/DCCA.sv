module DCCA (
  input  CLKI,
  // the global buffers that the placer inserts leave CE open, which leaves the buffer enabled
  input  CE = 1'b1,
  output CLKO
);

  // enable taken while the clock is low, so that a stop never cuts a pulse
  reg enabled = 1'b1;

  always @(negedge CLKI)
    enabled <= CE;

  assign CLKO = CLKI & enabled;

endmodule

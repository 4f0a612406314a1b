module TRELLIS_ECLKBUF (
  input  ECLKI,
  output ECLKO
);

  assign ECLKO = ECLKI;

endmodule

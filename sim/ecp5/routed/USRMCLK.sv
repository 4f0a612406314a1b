module USRMCLK (
  input PADDO,
  input PADDT
);

  // the packer renames USRMCLKI and USRMCLKTS to the pad pins PADDO and PADDT
  wire pin = PADDT ? 1'bz : PADDO;

endmodule

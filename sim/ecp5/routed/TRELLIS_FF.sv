module TRELLIS_FF #(
  parameter GSR = "DISABLED",
  parameter CEMUX = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET",
  parameter LSRMODE = "LSR",
  parameter SD = "1"
) (
  input  CLK,
  // an open LSR is the inactive constant that the packer removed
  input  LSR = LSRMUX == "INV",
  input  CE,
  input  DI,
  input  M,
  output reg Q
);

  localparam bit SET_VALUE = REGSET == "SET";

  if (LSRMODE != "LSR") begin : preload
    $fatal(1, "TRELLIS_FF %m: LSRMODE %s is not modelled", LSRMODE);
  end

  wire clock = CLKMUX == "INV" ? !CLK : CLK;
  wire reset = LSRMUX == "INV" ? !LSR : LSR;
  wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? !CE : CE;

  // SD "1" takes the LUT output of the same slice half on DI, SD "0" the routed M input
  wire data = SD == "0" ? M : DI;

  initial Q = SET_VALUE;

  if (SRMODE == "ASYNC") begin : async
    always @(posedge clock or posedge reset)
      if (reset)
        Q <= SET_VALUE;
      else if (enable)
        Q <= data;
  end else begin : sync
    always @(posedge clock)
      if (reset)
        Q <= SET_VALUE;
      else if (enable)
        Q <= data;
  end

endmodule

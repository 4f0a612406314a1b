module TRELLIS_IO #(
  parameter DIR = "INPUT",
  parameter DATAMUX_OREG = "PADDO",
  parameter DATAMUX_ODDR = "PADDO",
  parameter DATAMUX_MDDR = "PADDO",
  parameter TRIMUX_TSREG = "PADDT"
) (
  inout  B,
  input  I,
  input  T,
  input  IOLDO,
  input  IOLTO,
  output O
);

  // output data and enable from the fabric or from the I/O logic
  localparam bit FROM_IOLOGIC = DATAMUX_OREG == "IOLDO" || DATAMUX_ODDR == "IOLDO" || DATAMUX_MDDR == "IOLDO";

  wire data = FROM_IOLOGIC ? IOLDO : I;
  wire off = TRIMUX_TSREG == "IOLTO" ? IOLTO : T;

  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = off ? 1'bz : data;
    assign O = 1'b0;
  end else if (DIR == "BIDIR") begin : bidirectional_pad
    assign B = off ? 1'bz : data;
    assign O = B;
  end else begin : unknown_direction
    $fatal(1, "TRELLIS_IO %m: DIR %s is not modelled", DIR);
  end

endmodule

module SIOLOGIC #(
  parameter MODE = "NONE",
  parameter GSR = "DISABLED",
  parameter CLKIMUX = "CLK",
  parameter CLKOMUX = "CLK",
  parameter LSRIMUX = "0",
  parameter LSROMUX = "0",
  parameter LSRMUX = "LSR",
  parameter CEIMUX = "1",
  parameter CEOMUX = "1",
  parameter CEMUX = "CE",
  parameter SRMODE = "ASYNC",
  parameter \FF.INREGMODE = "BYPASS",
  parameter \FF.REGSET = "RESET",
  parameter \OUTREG.OUTREGMODE = "BYPASS",
  parameter \OUTREG.REGSET = "RESET",
  parameter \TSREG.OUTREGMODE = "BYPASS",
  parameter \TSREG.REGSET = "RESET",
  parameter \DELAY.OUTDEL = "DISABLED",
  parameter [6:0] \DELAY.DEL_VALUE = 0,
  parameter \DELAY.WAIT_FOR_EDGE = "DISABLED"
) (
  input  CLK,
  input  LSR,
  input  CE,
  input  PADDI,
  input  TXDATA0,
  input  TXDATA1,
  input  TSDATA0,
  output reg INFF,
  output IOLDO,
  output reg IOLTO
);

  // clocks, resets and enables of the input and output sides
  wire lsr = LSRMUX == "INV" ? !LSR : LSR;
  wire enable = CEMUX == "INV" ? !CE : CE;
  wire clock_in = CLKIMUX == "INV" ? !CLK : CLKIMUX == "0" ? 1'b0 : CLK;
  wire clock_out = CLKOMUX == "INV" ? !CLK : CLKOMUX == "0" ? 1'b0 : CLK;
  wire reset_in = LSRIMUX == "LSRMUX" ? lsr : 1'b0;
  wire reset_out = LSROMUX == "LSRMUX" ? lsr : 1'b0;
  wire enable_in = CEIMUX == "CEMUX" ? enable : 1'b1;
  wire enable_out = CEOMUX == "CEMUX" ? enable : 1'b1;

  localparam bit IN_SET = \FF.REGSET == "SET";
  localparam bit OUT_SET = \OUTREG.REGSET == "SET";
  localparam bit TRISTATE_SET = \TSREG.REGSET == "SET";

  if (\DELAY.OUTDEL != "DISABLED" || \DELAY.DEL_VALUE != 0) begin : delay
    $fatal(1, "SIOLOGIC %m: the delay line is not modelled");
  end

  // input, output and tristate flops, as the TRELLIS_FF that each replaces
  if (MODE == "IREG_OREG") begin : registers
    reg out = OUT_SET;

    initial begin
      INFF = IN_SET;
      IOLTO = TRISTATE_SET;
    end

    if (SRMODE == "ASYNC") begin : async
      always @(posedge clock_in or posedge reset_in)
        if (reset_in)
          INFF <= IN_SET;
        else if (enable_in)
          INFF <= PADDI;

      always @(posedge clock_out or posedge reset_out)
        if (reset_out) begin
          out <= OUT_SET;
          IOLTO <= TRISTATE_SET;
        end else if (enable_out) begin
          out <= TXDATA0;
          IOLTO <= TSDATA0;
        end
    end else begin : sync
      always @(posedge clock_in)
        if (reset_in)
          INFF <= IN_SET;
        else if (enable_in)
          INFF <= PADDI;

      always @(posedge clock_out)
        if (reset_out) begin
          out <= OUT_SET;
          IOLTO <= TRISTATE_SET;
        end else if (enable_out) begin
          out <= TXDATA0;
          IOLTO <= TSDATA0;
        end
    end

    assign IOLDO = \OUTREG.OUTREGMODE == "FF" ? out : 1'b0;

    if (\FF.INREGMODE != "FF" && \FF.INREGMODE != "BYPASS" || \OUTREG.OUTREGMODE != "FF" && \OUTREG.OUTREGMODE != "BYPASS") begin : latch
      $fatal(1, "SIOLOGIC %m: register modes other than FF are not modelled");
    end

  // an ODDRX1F, D0 in the high half of the SCLK period and D1 in the low half
  end else if (MODE == "IDDRX1_ODDRX1") begin : gearing
    ODDRX1F #(.GSR(GSR)) serializer (
      .SCLK(clock_out), .RST(reset_out), .D0(TXDATA0), .D1(TXDATA1), .Q(IOLDO)
    );

    initial begin
      INFF = 1'b0;
      IOLTO = 1'b0;
    end

  end else begin : unknown_mode
    $fatal(1, "SIOLOGIC %m: mode %s is not modelled", MODE);
  end

endmodule

module IOLOGIC #(
  parameter MODE = "NONE",
  parameter GSR = "DISABLED",
  parameter CLKIMUX = "CLK",
  parameter CLKOMUX = "CLK",
  parameter LSRIMUX = "0",
  parameter LSROMUX = "0",
  parameter LSRMUX = "LSR",
  parameter \IDDRXN.MODE = "NONE",
  parameter \ODDRXN.MODE = "NONE",
  parameter \MIDDRX.MODE = "NONE",
  parameter \MODDRX.MODE = "NONE",
  parameter \MTDDRX.MODE = "NONE",
  parameter \MTDDRX.DQSW_INVERT = "DISABLED",
  parameter \MTDDRX.REGSET = "RESET",
  parameter \MIDDRX_MODDRX.WRCLKMUX = "NONE",
  parameter IOLTOMUX = "NONE",
  parameter \DELAY.OUTDEL = "DISABLED",
  parameter integer \DELAY.DEL_VALUE = 0,
  parameter \DELAY.WAIT_FOR_EDGE = "DISABLED"
) (
  input  CLK,
  input  ECLK,
  input  LSR,
  input  PADDI,
  input  DI,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  input  SLIP,
  input  TXDATA0,
  input  TXDATA1,
  input  TXDATA2,
  input  TXDATA3,
  input  TXDATA4,
  input  TXDATA5,
  input  TXDATA6,
  output INDD,
  output CFLAG,
  output RXDATA0,
  output RXDATA1,
  output RXDATA2,
  output RXDATA3,
  output RXDATA4,
  output RXDATA5,
  output RXDATA6,
  output IOLDO
);

  // The packed IDDR71B, ODDR71B and DELAYF keep the models that the RTL simulation uses, so that
  // both runs see the same gearing. Their pins map as the packer moves them: D to PADDI, SCLK to
  // CLK, RST to LSR, ALIGNWD to SLIP, Q0..Q6 to RXDATA0..6 and D0..D6 to TXDATA0..6.
  wire lsr = LSRMUX == "INV" ? !LSR : LSR;
  wire clock_in = CLKIMUX == "INV" ? !CLK : CLKIMUX == "0" ? 1'b0 : CLK;
  wire clock_out = CLKOMUX == "INV" ? !CLK : CLKOMUX == "0" ? 1'b0 : CLK;
  wire reset_in = LSRIMUX == "LSRMUX" ? lsr : 1'b0;
  wire reset_out = LSROMUX == "LSRMUX" ? lsr : 1'b0;

  // input delay, whose output the packer also routes out on INDD
  wire delayed;

  if (\DELAY.OUTDEL != "DISABLED" || \DELAY.WAIT_FOR_EDGE != "DISABLED") begin : output_delay
    $fatal(1, "IOLOGIC %m: output delay and WAIT_FOR_EDGE are not modelled");
  end

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(\DELAY.DEL_VALUE )) delay (
    .A(PADDI), .LOADN(LOADN), .MOVE(MOVE), .DIRECTION(DIRECTION), .Z(delayed), .CFLAG(CFLAG)
  );

  assign INDD = delayed;

  if (MODE == "IDDRXN" && \IDDRXN.MODE == "IDDR71" && \ODDRXN.MODE == "NONE") begin : deserializer
    IDDR71B #(.GSR(GSR)) gearing (
      .D(delayed), .SCLK(clock_in), .ECLK(ECLK), .RST(reset_in), .ALIGNWD(SLIP),
      .Q6(RXDATA6), .Q5(RXDATA5), .Q4(RXDATA4), .Q3(RXDATA3), .Q2(RXDATA2), .Q1(RXDATA1), .Q0(RXDATA0)
    );

    assign IOLDO = 1'b0;

  end else if (MODE == "ODDRXN" && \ODDRXN.MODE == "ODDR71" && \IDDRXN.MODE == "NONE") begin : serializer
    ODDR71B #(.GSR(GSR)) gearing (
      .SCLK(clock_out), .ECLK(ECLK), .RST(reset_out),
      .D6(TXDATA6), .D5(TXDATA5), .D4(TXDATA4), .D3(TXDATA3), .D2(TXDATA2), .D1(TXDATA1), .D0(TXDATA0),
      .Q(IOLDO)
    );

    assign {RXDATA6, RXDATA5, RXDATA4, RXDATA3, RXDATA2, RXDATA1, RXDATA0} = 7'd0;

  end else begin : unknown_mode
    $fatal(1, "IOLOGIC %m: mode %s with IDDRXN.MODE %s and ODDRXN.MODE %s is not established",
           MODE, \IDDRXN.MODE , \ODDRXN.MODE );
  end

  if (\MIDDRX.MODE != "NONE" || \MODDRX.MODE != "NONE" || \MTDDRX.MODE != "NONE" || IOLTOMUX != "NONE") begin : memory_gearing
    $fatal(1, "IOLOGIC %m: the DQS memory gearing is not modelled");
  end

endmodule

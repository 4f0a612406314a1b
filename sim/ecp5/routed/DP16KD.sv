module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0,
  parameter CLKAMUX = "CLKA", CEAMUX = "CEA", OCEAMUX = "OCEA", WEAMUX = "WEA", RSTAMUX = "RSTA", CSA0MUX = "CSA0",
  parameter CSA1MUX = "CSA1", CSA2MUX = "CSA2", CLKBMUX = "CLKB", CEBMUX = "CEB", OCEBMUX = "OCEB", WEBMUX = "WEB",
  parameter RSTBMUX = "RSTB", CSB0MUX = "CSB0", CSB1MUX = "CSB1", CSB2MUX = "CSB2",
  parameter DIA0MUX = "DIA0", DIA1MUX = "DIA1", DIA2MUX = "DIA2", DIA3MUX = "DIA3", DIA4MUX = "DIA4", DIA5MUX = "DIA5",
  parameter DIA6MUX = "DIA6", DIA7MUX = "DIA7", DIA8MUX = "DIA8", DIA9MUX = "DIA9", DIA10MUX = "DIA10", DIA11MUX = "DIA11",
  parameter DIA12MUX = "DIA12", DIA13MUX = "DIA13", DIA14MUX = "DIA14", DIA15MUX = "DIA15", DIA16MUX = "DIA16", DIA17MUX = "DIA17",
  parameter ADA0MUX = "ADA0", ADA1MUX = "ADA1", ADA2MUX = "ADA2", ADA3MUX = "ADA3", ADA4MUX = "ADA4", ADA5MUX = "ADA5",
  parameter ADA6MUX = "ADA6", ADA7MUX = "ADA7", ADA8MUX = "ADA8", ADA9MUX = "ADA9", ADA10MUX = "ADA10", ADA11MUX = "ADA11",
  parameter ADA12MUX = "ADA12", ADA13MUX = "ADA13",
  parameter DIB0MUX = "DIB0", DIB1MUX = "DIB1", DIB2MUX = "DIB2", DIB3MUX = "DIB3", DIB4MUX = "DIB4", DIB5MUX = "DIB5",
  parameter DIB6MUX = "DIB6", DIB7MUX = "DIB7", DIB8MUX = "DIB8", DIB9MUX = "DIB9", DIB10MUX = "DIB10", DIB11MUX = "DIB11",
  parameter DIB12MUX = "DIB12", DIB13MUX = "DIB13", DIB14MUX = "DIB14", DIB15MUX = "DIB15", DIB16MUX = "DIB16", DIB17MUX = "DIB17",
  parameter ADB0MUX = "ADB0", ADB1MUX = "ADB1", ADB2MUX = "ADB2", ADB3MUX = "ADB3", ADB4MUX = "ADB4", ADB5MUX = "ADB5",
  parameter ADB6MUX = "ADB6", ADB7MUX = "ADB7", ADB8MUX = "ADB8", ADB9MUX = "ADB9", ADB10MUX = "ADB10", ADB11MUX = "ADB11",
  parameter ADB12MUX = "ADB12", ADB13MUX = "ADB13"
) (
  // an open clock, enable, reset or select pin reads high, as the CIB ties it, and the packer
  // gives a pin that it has tied low the INV setting
  input  CLKA = 1'b1, CEA = 1'b1, OCEA = 1'b1, WEA = 1'b1, RSTA = 1'b1, CSA0 = 1'b1, CSA1 = 1'b1, CSA2 = 1'b1, CLKB = 1'b1,
  input  CEB = 1'b1, OCEB = 1'b1, WEB = 1'b1, RSTB = 1'b1, CSB0 = 1'b1, CSB1 = 1'b1, CSB2 = 1'b1,
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8,
  input  ADA9, ADA10, ADA11, ADA12, ADA13,
  input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8,
  input  ADB9, ADB10, ADB11, ADB12, ADB13,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // modes outside those that synth_ecp5 and the packer produce stop the build
  localparam integer WIDTH = DATA_WIDTH_A;
  localparam integer LOW = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
  localparam integer BYTES = WIDTH == 36 ? 4 : WIDTH == 18 ? 2 : 1;
  localparam integer LANE = BYTES == 1 ? WIDTH : 9;
  localparam [319:0] CONTENTS =
    INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
    INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
    INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
    INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
    INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
    INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
    INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
    INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F;

  if (DATA_WIDTH_A != DATA_WIDTH_B || LOW == 0 && WIDTH != 1) begin : unknown_width
    $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
  end
  if (WIDTH == 36 && (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")) begin : output_registers
    $fatal(1, "DP16KD %m: output registers in 36-bit mode are not modelled");
  end
  if (CONTENTS != 0) begin : initial_contents
    $fatal(1, "DP16KD %m: initial contents are not modelled");
  end

  // pins as configured, INV on a clock, enable, reset or select pin and 0 or 1 on a tied data or
  // address pin
`define DP16KD_PIN(NAME) (NAME``MUX == "INV" ? !NAME : NAME``MUX == "1" ? 1'b1 : NAME``MUX == "0" ? 1'b0 : NAME)

  wire clock_a = `DP16KD_PIN(CLKA), enable_a = `DP16KD_PIN(CEA), write_a = `DP16KD_PIN(WEA), reset_a = `DP16KD_PIN(RSTA);
  wire clock_b = `DP16KD_PIN(CLKB), enable_b = `DP16KD_PIN(CEB), write_b = `DP16KD_PIN(WEB), reset_b = `DP16KD_PIN(RSTB);
  wire output_enable_a = `DP16KD_PIN(OCEA), output_enable_b = `DP16KD_PIN(OCEB);
  wire [2:0] select_pins_a = {`DP16KD_PIN(CSA2), `DP16KD_PIN(CSA1), `DP16KD_PIN(CSA0)};
  wire [2:0] select_pins_b = {`DP16KD_PIN(CSB2), `DP16KD_PIN(CSB1), `DP16KD_PIN(CSB0)};
  wire [35:0] data = {`DP16KD_PIN(DIB17), `DP16KD_PIN(DIB16), `DP16KD_PIN(DIB15), `DP16KD_PIN(DIB14),
                      `DP16KD_PIN(DIB13), `DP16KD_PIN(DIB12), `DP16KD_PIN(DIB11), `DP16KD_PIN(DIB10),
                      `DP16KD_PIN(DIB9), `DP16KD_PIN(DIB8), `DP16KD_PIN(DIB7), `DP16KD_PIN(DIB6),
                      `DP16KD_PIN(DIB5), `DP16KD_PIN(DIB4), `DP16KD_PIN(DIB3), `DP16KD_PIN(DIB2),
                      `DP16KD_PIN(DIB1), `DP16KD_PIN(DIB0), `DP16KD_PIN(DIA17), `DP16KD_PIN(DIA16),
                      `DP16KD_PIN(DIA15), `DP16KD_PIN(DIA14), `DP16KD_PIN(DIA13), `DP16KD_PIN(DIA12),
                      `DP16KD_PIN(DIA11), `DP16KD_PIN(DIA10), `DP16KD_PIN(DIA9), `DP16KD_PIN(DIA8),
                      `DP16KD_PIN(DIA7), `DP16KD_PIN(DIA6), `DP16KD_PIN(DIA5), `DP16KD_PIN(DIA4),
                      `DP16KD_PIN(DIA3), `DP16KD_PIN(DIA2), `DP16KD_PIN(DIA1), `DP16KD_PIN(DIA0)};
  wire [13:0] address_a = {`DP16KD_PIN(ADA13), `DP16KD_PIN(ADA12), `DP16KD_PIN(ADA11), `DP16KD_PIN(ADA10),
                           `DP16KD_PIN(ADA9), `DP16KD_PIN(ADA8), `DP16KD_PIN(ADA7), `DP16KD_PIN(ADA6),
                           `DP16KD_PIN(ADA5), `DP16KD_PIN(ADA4), `DP16KD_PIN(ADA3), `DP16KD_PIN(ADA2),
                           `DP16KD_PIN(ADA1), `DP16KD_PIN(ADA0)};
  wire [13:0] address_b = {`DP16KD_PIN(ADB13), `DP16KD_PIN(ADB12), `DP16KD_PIN(ADB11), `DP16KD_PIN(ADB10),
                           `DP16KD_PIN(ADB9), `DP16KD_PIN(ADB8), `DP16KD_PIN(ADB7), `DP16KD_PIN(ADB6),
                           `DP16KD_PIN(ADB5), `DP16KD_PIN(ADB4), `DP16KD_PIN(ADB3), `DP16KD_PIN(ADB2),
                           `DP16KD_PIN(ADB1), `DP16KD_PIN(ADB0)};

`undef DP16KD_PIN

  wire [17:0] out_a, out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // a port takes part while CS2..CS0 equal the XYZ of its CSDECODE "0bXYZ"
  wire select_a = select_pins_a == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  wire select_b = select_pins_b == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};

  reg [WIDTH-1:0] words [0:(1 << (14 - LOW)) - 1];

  initial
    for (int i = 0; i < 1 << (14 - LOW); i++)
      words[i] = '0;

  // In 36-bit mode port A writes {DIB, DIA} with AD3..AD0 enabling its four 9-bit bytes, and port B
  // reads {DOB, DOA}. When port B reads the word that port A writes on the same edge, the model
  // returns the old contents.
  if (WIDTH == 36) begin : pseudo_dual
    wire [8:0]  write_word = address_a[13:5];
    wire [8:0]  read_word = address_b[13:5];
    wire        reset_event = RESETMODE == "ASYNC" && reset_b;
    reg  [35:0] out = '0;

    assign {out_b, out_a} = out;

    always @(posedge clock_a)
      if (enable_a && write_a && select_a)
        for (int k = 0; k < 4; k++)
          if (address_a[k])
            words[write_word][9*k +: 9] <= data[9*k +: 9];

    always @(posedge clock_b or posedge reset_event)
      if (reset_b)
        out <= '0;
      else if (enable_b && select_b)
        out <= words[read_word];

  // Narrower modes are true dual port, with AD1..AD0 enabling the two bytes in 18-bit mode. During a
  // write the output holds (NORMAL), shows the new data (WRITETHROUGH) or the old (READBEFOREWRITE).
  end else begin : true_dual
    for (genvar p = 0; p < 2; p++) begin : port
      localparam bit THROUGH = (p == 0 ? WRITEMODE_A : WRITEMODE_B) == "WRITETHROUGH";
      localparam bit BEFORE = (p == 0 ? WRITEMODE_A : WRITEMODE_B) == "READBEFOREWRITE";

      wire             clock = p == 0 ? clock_a : clock_b;
      wire             enable = p == 0 ? enable_a && select_a : enable_b && select_b;
      wire             write = p == 0 ? write_a : write_b;
      wire             reset = p == 0 ? reset_a : reset_b;
      wire             reset_event = RESETMODE == "ASYNC" && reset;
      wire [13:0]      address = p == 0 ? address_a : address_b;
      wire [17:0]      port_data = data[18*p +: 18];
      wire [13-LOW:0]  word = address[13:LOW];
      wire [1:0]       byte_enable = BYTES == 2 ? address[1:0] : 2'b01;
      wire [WIDTH-1:0] stored = words[word];
      reg  [17:0]      out = '0;

      always @(posedge clock)
        if (enable && write)
          for (int k = 0; k < BYTES; k++)
            if (byte_enable[k])
              words[word][LANE*k +: LANE] <= port_data[LANE*k +: LANE];

      always @(posedge clock or posedge reset_event)
        if (reset)
          out <= '0;
        else if (enable && (!write || BEFORE))
          out <= stored;
        else if (enable && THROUGH)
          out <= port_data[WIDTH-1:0];
    end

    // OUTREG adds a register behind the read, with its own enable OCE, reset by RST as well
    wire       held_reset_a = RESETMODE == "ASYNC" && reset_a;
    wire       held_reset_b = RESETMODE == "ASYNC" && reset_b;
    reg [17:0] held_a = '0, held_b = '0;

    always @(posedge clock_a or posedge held_reset_a)
      if (reset_a)
        held_a <= '0;
      else if (output_enable_a)
        held_a <= port[0].out;

    always @(posedge clock_b or posedge held_reset_b)
      if (reset_b)
        held_b <= '0;
      else if (output_enable_b)
        held_b <= port[1].out;

    assign out_a = REGMODE_A == "OUTREG" ? held_a : port[0].out;
    assign out_b = REGMODE_B == "OUTREG" ? held_b : port[1].out;
  end

endmodule

module search_correct
  import skn_pkg::*, search_pkg::*;
(
  input  logic [136:0] word,
  input  syndrome_t    check,
  output decoded_t     fixed
);

`ifdef SYNTHESIS
  // placed by hand: the syndrome is decoded once into two one-hot nibbles, and each data bit is
  // then one LUT4 (data, high nibble line, low nibble line, parity); abc9 merged the nibble
  // decode into every bit and built the 128 bits from about 415 LUT4s
  (* keep *)
  logic [15:0] high;
  (* keep *)
  logic [15:0] low;

  always_comb begin
    high = 16'(1) << check.syndrome[7:4];
    low  = 16'(1) << check.syndrome[3:0];
  end

  for (genvar j = 0; j < ENTRY_BITS; j++) begin : bits
    localparam logic [7:0] POSITION = data_position(j);

    // Z = A ^ (B & C & D)
    LUT4 #(.INIT(16'h6AAA)) lut (
      .A (word[j]),
      .B (high[POSITION[7:4]]),
      .C (low[POSITION[3:0]]),
      .D (check.parity),
      .Z (fixed.data[j])
    );
  end

  assign fixed.corrected     = check.parity && check.syndrome <= 8'd136;
  assign fixed.uncorrectable = check.parity ? check.syndrome > 8'd136 : check.syndrome != 0;
`else
  assign fixed = correct(word, check);
`endif

endmodule

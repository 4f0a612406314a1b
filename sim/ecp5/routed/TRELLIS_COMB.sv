module TRELLIS_COMB #(
  parameter MODE = "LOGIC",
  parameter [15:0] INITVAL = 16'h0000,
  parameter CCU2_INJECT1 = "NO",
  parameter WCKMUX = "WCK",
  parameter WREMUX = "WRE",
  parameter integer LC = 0
) (
  // a LUT input that the packer left open is tied high, which its carry equations rely on
  input  A = 1'b1,
  input  B = 1'b1,
  input  C = 1'b1,
  input  D = 1'b1,
  input  M,
  input  F1,
  input  FCI,
  input  FXA,
  input  FXB,
  input  WD,
  input  WAD0,
  input  WAD1,
  input  WAD2,
  input  WAD3,
  input  WRE,
  input  WCK,
  output F,
  output FCO,
  output OFX
);

  // function of the slice half
  if (MODE == "LOGIC") begin : logic_mode
    assign F = INITVAL[{D, C, B, A}];
    assign FCO = 1'b0;

  // Each half of a CCU2 adds its LUT4 to the carry. With CCU2_INJECT1 "YES" the half neither adds
  // the carry in nor generates a carry, so that it only passes the carry on where its LUT4 is high.
  end else if (MODE == "CCU2") begin : carry_mode
    localparam bit INJECT = CCU2_INJECT1 == "YES";

    wire propagate = INITVAL[{D, C, B, A}];
    wire generate_carry = INJECT ? 1'b0 : INITVAL[{B, A}];

    assign F = propagate ^ (INJECT ? 1'b0 : FCI);
    assign FCO = propagate ? FCI : generate_carry;

  // The LUT holds 16 bits of a TRELLIS_DPR16X4 and reads them as a logic LUT does. The packer wires
  // read address bits 0 to 3 to D, B, C and A, and orders INITVAL to match, so that a write to
  // address WAD3..WAD0 lands on LUT bit {WAD0, WAD2, WAD1, WAD3}.
  end else if (MODE == "DPRAM") begin : ram_mode
    reg [15:0] bits = INITVAL;

    wire clock = WCKMUX == "INV" ? !WCK : WCK;
    wire enable = WREMUX == "1" ? 1'b1 : WREMUX == "0" ? 1'b0 : WREMUX == "INV" ? !WRE : WRE;

    always @(posedge clock)
      if (enable)
        bits[{WAD0, WAD2, WAD1, WAD3}] <= WD;

    assign F = bits[{D, C, B, A}];
    assign FCO = 1'b0;

  // marks the half of a RAMW slice that holds no logic
  end else if (MODE == "RAMW_BLOCK") begin : blocked
    assign F = 1'b0;
    assign FCO = 1'b0;

  end else begin : unknown_mode
    $fatal(1, "TRELLIS_COMB %m: mode %s is not modelled", MODE);
  end

  if (MODE == "DPRAM" && !(WCKMUX == "WCK" || WCKMUX == "INV")) begin : unknown_clock
    $fatal(1, "TRELLIS_COMB %m: WCKMUX %s is not modelled", WCKMUX);
  end

  // wide function muxes, the F5 mux in the first half and the FX mux in the second
  if (LC == 0) begin : f5_mux
    assign OFX = M ? F1 : F;
  end else begin : fx_mux
    assign OFX = M ? FXB : FXA;
  end

endmodule

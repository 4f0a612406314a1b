module search_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] request,
  input  logic       blocked,
  output logic [3:0] grant,
  output logic [1:0] chosen
);

  // Requesters from the pointer on come first, the rest wrap around. The choice drives the EBR's
  // read port in the cycle of its registered requests, so each bit of it is one 6-input function
  // of the requests and the pointer.
  logic [1:0] next;

  function automatic logic [1:0] pick(input logic [3:0] requests, input logic [1:0] start);
    for (int i = 3; i >= 0; i--)
      if (requests[(int'(start) + i) % 4])
        pick = 2'((int'(start) + i) % 4);
    if (requests == '0)
      pick = '0;
  endfunction

`ifdef SYNTHESIS
  // placed by hand as four LUT4s, two PFUMX and an L6MUX21 a bit, one LUT4 for each pointer
  // value, because abc9 builds each bit from three levels of LUT4s
  function automatic logic [15:0] table_of(input int start, input int bit_index);
    logic [15:0] result;
    logic [1:0]  choice;
    for (int i = 0; i < 16; i++) begin
      choice    = pick(4'(i), 2'(start));
      result[i] = choice[bit_index];
    end
    return result;
  endfunction

  for (genvar c = 0; c < 2; c++) begin : bits
    logic [3:0] by_start;
    logic [1:0] half;

    for (genvar s = 0; s < 4; s++) begin : starts
      LUT4 #(.INIT(table_of(s, c))) lut (
        .A (request[0]),
        .B (request[1]),
        .C (request[2]),
        .D (request[3]),
        .Z (by_start[s])
      );
    end

    PFUMX low  (.ALUT(by_start[1]), .BLUT(by_start[0]), .C0(next[0]), .Z(half[0]));
    PFUMX high (.ALUT(by_start[3]), .BLUT(by_start[2]), .C0(next[0]), .Z(half[1]));
    L6MUX21 top (.D0(half[0]), .D1(half[1]), .SD(next[1]), .Z(chosen[c]));
  end
`else
  assign chosen = pick(request, next);
`endif

  // the grant also waits for a free slot
  assign grant = blocked || !(|request) ? '0 : 4'(1) << chosen;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      next <= '0;
    else if (|grant)
      next <= chosen + 2'd1;

endmodule

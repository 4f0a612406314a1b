module search_arbiter #(
  parameter int REQUESTERS = 12
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  blocked,
  output logic [REQUESTERS-1:0] grant,
  output logic [$clog2(REQUESTERS)-1:0] chosen
);

  // Requesters from the pointer on come first, the rest wrap around. The pointer is kept as a
  // number and the priority written as plain logic, so that synthesis maps it without a carry
  // chain in few levels, because the choice drives the EBR's read port in the same cycle.
  localparam int BITS = $clog2(REQUESTERS);

  logic [BITS-1:0] next;

  // the number is valid whenever any request is present, and the grant also waits for a free slot
  always_comb begin
    logic found;
    chosen = '0;
    found  = 1'b0;
    for (int i = 0; i < REQUESTERS; i++)
      if (!found && request[i] && BITS'(i) >= next) begin
        chosen = BITS'(i);
        found  = 1'b1;
      end
    for (int i = 0; i < REQUESTERS; i++)
      if (!found && request[i]) begin
        chosen = BITS'(i);
        found  = 1'b1;
      end
  end

  assign grant = blocked || !(|request) ? '0 : REQUESTERS'(1) << chosen;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      next <= '0;
    else if (|grant)
      next <= chosen == BITS'(REQUESTERS - 1) ? '0 : chosen + BITS'(1);

endmodule

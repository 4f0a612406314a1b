module search_return_group
  import skn_pkg::*, search_pkg::*;
(
  input  logic         clk,
  input  logic [136:0] bank_word [GROUP_BANKS],
  input  logic [2:0]   select [PORTS][BUS_SELECT_COPIES],
  output logic [136:0] bus_word [PORTS]
);

  // one registered 8:1 bus per port, placed beside the group's banks
  for (genvar p = 0; p < PORTS; p++) begin : ports
    logic [136:0] chosen;

    for (genvar i = 0; i < 137; i++) begin : bits
      search_mux8 mux (
        .data   ({bank_word[7][i], bank_word[6][i], bank_word[5][i], bank_word[4][i],
                  bank_word[3][i], bank_word[2][i], bank_word[1][i], bank_word[0][i]}),
        .select (select[p][i / BUS_SELECT_BITS]),
        .out    (chosen[i])
      );
    end

    always_ff @(posedge clk)
      bus_word[p] <= chosen;
  end

endmodule

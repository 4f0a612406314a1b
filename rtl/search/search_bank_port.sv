module search_bank_port
  import skn_pkg::*, search_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [PORTS-1:0] request,
  input  logic [8:0]   request_row [PORTS],
  output logic [PORTS-1:0] grant,

  input  logic         write_enable,
  input  logic [8:0]   write_row,
  input  logic [136:0] write_word,

  output logic         read_enable,
  output logic [136:0] read_word
);

  // port stage result, registered beside the bank
  logic [PORTS-1:0] requested;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      requested <= '0;
    else
      requested <= request;

  // A write takes the read slot of its own cycle, so a read never meets a write to the same word.
  // The winner drives the EBR address directly, because the EBR's address register is the stage
  // register.
  logic [PORTS-1:0] winner;
  logic [1:0]       chosen;

  search_arbiter arbiter (
    .clk,
    .rst,
    .request (requested),
    .blocked (write_enable),
    .grant   (winner),
    .chosen
  );

  // the row needs no grant, because the read enable alone holds a read back
  logic [8:0] read_row;

  for (genvar i = 0; i < 9; i++) begin : rows
    search_mux4 mux (
      .data   ({request_row[3][i], request_row[2][i], request_row[1][i], request_row[0][i]}),
      .select (chosen),
      .out    (read_row[i])
    );
  end

  assign read_enable = |requested && !write_enable;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      grant <= '0;
    else
      grant <= winner;

  search_bank bank (
    .clk,
    .write_enable,
    .write_row,
    .write_word,
    .read_enable,
    .read_row,
    .read_word
  );

endmodule

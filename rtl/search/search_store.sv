module search_store
  import skn_pkg::*, search_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [LANES-1:0] request_valid,
  input  logic [4:0]   request_bank [LANES],
  input  logic [8:0]   request_row [LANES],
  input  logic         request_urgent,
  output logic [LANES-1:0] granted,
  output logic [BANKS-1:0] bank_read,

  input  logic [BANKS-1:0] write_enable,
  input  logic [8:0]   write_row [GROUPS],
  input  logic [136:0] write_word [GROUPS],

  output logic [136:0] bus_word [GROUPS][PORTS]
);

  // Port stage: the SHARE lanes of a port share one return bus per group of eight banks, so of
  // those lanes that address the same group in a cycle only one goes on to the bank arbiters.
  // Priority starts at the lane that the bus's pointer names, and the pointer moves past a lane
  // once the lane has been granted a bank of that group. Moving it on every conflict instead lets
  // the bank arbiter's period lock onto one lane, and one pointer for all groups of a port lets a
  // lane busy in another group keep moving it past the lane that waits.
  // A forced scrub read, always from lane 0, comes first at both levels, because a read that is
  // offered only in some cycles can lose to the round robins for ever.
  logic [LANES-1:0] port_win;
  logic [$clog2(SHARE+1)-1:0] first [GROUPS][PORTS];

  function automatic int rank(input int lane, input int start);
    return (lane - start + SHARE) % SHARE;
  endfunction

  always_comb
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < SHARE; k++) begin
        port_win[p*SHARE + k] = request_valid[p*SHARE + k];
        for (int j = 0; j < SHARE; j++)
          if (j != k && request_valid[p*SHARE + j] && request_valid[p*SHARE + k]
              && request_bank[p*SHARE + j][4:3] == request_bank[p*SHARE + k][4:3]
              && (p == 0 && j == 0 && request_urgent
                  || !(p == 0 && k == 0 && request_urgent)
                     && rank(j, int'(first[request_bank[p*SHARE + k][4:3]][p]))
                        < rank(k, int'(first[request_bank[p*SHARE + k][4:3]][p]))))
            port_win[p*SHARE + k] = 1'b0;
      end

  // the requests of each port's winners, one per group at most, and the row of each; the rows
  // are registered beside their group for the bank stage, the requests beside each bank
  logic [BANKS-1:0] port_request [PORTS];
  logic [8:0]       port_row_next [GROUPS][PORTS];
  logic [8:0]       port_row [GROUPS][PORTS];

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      port_request[p] = '0;
      for (int k = 0; k < SHARE; k++)
        if (port_win[p*SHARE + k])
          port_request[p] |= BANKS'(1) << request_bank[p*SHARE + k];
      for (int g = 0; g < GROUPS; g++) begin
        port_row_next[g][p] = '0;
        for (int k = 0; k < SHARE; k++)
          if (port_win[p*SHARE + k] && request_bank[p*SHARE + k][4:3] == 2'(g))
            port_row_next[g][p] = request_row[p*SHARE + k];
      end
    end

  always_ff @(posedge clk)
    port_row <= port_row_next;

  // the bus of each group and port carries the bank that the port's winner in that group
  // addressed; the choice is made in the port stage and used two cycles later, with the bank's word
  // the select of a bus is held in one register for the muxes of the bits of each EBR
  logic [2:0] bus_choice [GROUPS][PORTS];
  logic [2:0] bus_select_next [GROUPS][PORTS];
  logic [2:0] bus_select [GROUPS][PORTS][BUS_SELECT_COPIES];

  always_comb
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++) begin
        bus_choice[g][p] = '0;
        for (int k = 0; k < SHARE; k++)
          if (port_win[p*SHARE + k] && request_bank[p*SHARE + k][4:3] == 2'(g))
            bus_choice[g][p] = request_bank[p*SHARE + k][2:0];
      end

  always_ff @(posedge clk)
    bus_select_next <= bus_choice;

  for (genvar g = 0; g < GROUPS; g++) begin : selects
    for (genvar p = 0; p < PORTS; p++) begin : ports
      search_copies #(.WIDTH(3), .COPIES(BUS_SELECT_COPIES)) copies (
        .clk,
        .d   (bus_select_next[g][p]),
        .q   (bus_select[g][p])
      );
    end
  end

  // port stage winners and their banks, kept for the bank stage and the outcome
  logic [LANES-1:0] port_won [2];
  logic [4:0]       granted_bank [2][LANES];

  always_ff @(posedge clk) begin
    granted_bank[0] <= request_bank;
    granted_bank[1] <= granted_bank[0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      port_won <= '{default: '0};
    else begin
      port_won[0] <= port_win;
      port_won[1] <= port_won[0];
    end

  // banks and their arbiters over the ports
  logic [136:0]     read_word [BANKS];
  logic [PORTS-1:0] bank_grant [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : banks
    logic [PORTS-1:0] bank_request;

    for (genvar p = 0; p < PORTS; p++) begin : ports
      assign bank_request[p] = port_request[p][b];
    end

    search_bank_port port (
      .clk,
      .rst,
      .request      (bank_request),
      .request_row  (port_row[b / GROUP_BANKS]),
      .urgent       (request_urgent && request_bank[0] == 5'(b)),
      .grant        (bank_grant[b]),
      .write_enable (write_enable[b]),
      .write_row    (write_row[b / GROUP_BANKS]),
      .write_word   (write_word[b / GROUP_BANKS]),
      .read_enable  (bank_read[b]),
      .read_word    (read_word[b])
    );
  end

  // a lane is granted its bank when its port won the bank and the lane won its port, from the
  // grant registered beside the bank; the bus pointer moves at the same edge, so the port stages
  // of the two cycles after a win still see the pointer as it was
  always_comb
    for (int l = 0; l < LANES; l++)
      granted[l] = port_won[1][l] && bank_grant[granted_bank[1][l]][l / SHARE];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int g = 0; g < GROUPS; g++)
        for (int p = 0; p < PORTS; p++)
          first[g][p] <= '0;
    end else
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < SHARE; k++)
          if (granted[p*SHARE + k])
            first[granted_bank[1][p*SHARE + k][4:3]][p] <= ($bits(first[0][0]))'((k + 1) % SHARE);

  for (genvar g = 0; g < GROUPS; g++) begin : groups
    search_return_group group (
      .clk,
      .bank_word (read_word[g*GROUP_BANKS +: GROUP_BANKS]),
      .select    (bus_select[g]),
      .bus_word  (bus_word[g])
    );
  end

endmodule

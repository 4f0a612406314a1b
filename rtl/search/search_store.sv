module search_store
  import skn_pkg::*, search_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [GROUPS-1:0] request_group [LANES],
  input  logic [GROUP_BANKS-1:0] request_member [LANES],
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
  logic [$clog2(SHARE+1)-1:0] first [GROUPS][PORTS];

  function automatic int rank(input int lane, input int start);
    return (lane - start + SHARE) % SHARE;
  endfunction

  // The stage runs from the lanes' request registers straight to each bank and bus. A lane
  // registers its group one-hot, zero without a request, and its bank within the group one-hot,
  // so that a request crosses one long net and then three levels of LUTs to a bank. The lane
  // order of each bus depends on registers alone. The kept nets and the LUT4s placed by hand
  // below hold that structure, because abc9 otherwise forms a bank's request from the bus
  // winners' terms, a level deeper.
  logic [GROUPS-1:0] in_group [LANES];
  (* keep *)
  logic              ahead [GROUPS][PORTS][SHARE][SHARE];
  (* keep *)
  logic [SHARE-1:0]  beaten [GROUPS][PORTS];

  assign in_group = request_group;

  always_comb
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < SHARE; k++)
          for (int j = 0; j < SHARE; j++)
            ahead[g][p][j][k] = p == 0 && j == 0 && request_urgent
                                || !(p == 0 && k == 0 && request_urgent)
                                   && rank(j, int'(first[g][p])) < rank(k, int'(first[g][p]));

  // a lane loses its bus to a lane of its port that addresses the same group and comes first
  always_comb
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < SHARE; k++) begin
          beaten[g][p][k] = 1'b0;
          for (int j = 0; j < SHARE; j++)
            if (j != k && in_group[p*SHARE + j][g] && ahead[g][p][j][k])
              beaten[g][p][k] = 1'b1;
        end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      for (int l = 0; l < LANES; l++)
        if (request_group[l] != '0
            && (request_group[l] != GROUPS'(1) << request_bank[l][4:3]
                || request_member[l] != GROUP_BANKS'(1) << request_bank[l][2:0]))
          $error("lane %0d: one-hot request %b %b differs from bank %0d", l, request_group[l],
                 request_member[l], request_bank[l]);
`endif

  // winners, one per bus at most
  logic [SHARE-1:0] bus_win [GROUPS][PORTS];
  logic [LANES-1:0] port_win;

  always_comb begin
    port_win = '0;
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < SHARE; k++) begin
          bus_win[g][p][k] = in_group[p*SHARE + k][g] && !beaten[g][p][k];
          port_win[p*SHARE + k] |= bus_win[g][p][k];
        end
  end

  // the requests of each bank, registered beside it, and the row and bank of each bus's winner,
  // registered beside the group
  (* keep *)
  logic [LANES-1:0] bank_hit [BANKS];
  (* keep *)
  logic             bank_urgent [BANKS];
  logic [PORTS-1:0] bank_pair [BANKS];
  logic [PORTS-1:0] bank_request [BANKS];
  logic [8:0]       port_row_next [GROUPS][PORTS];
  logic [8:0]       port_row [GROUPS][PORTS];
  logic [2:0]       bus_choice [GROUPS][PORTS];

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++)
        bank_hit[b][l] = in_group[l][b / GROUP_BANKS] && request_member[l][b % GROUP_BANKS];
      bank_urgent[b] = request_urgent && in_group[0][b / GROUP_BANKS]
                       && request_member[0][b % GROUP_BANKS];
    end

  // A port requests a bank when one of its lanes hits the bank and keeps its bus. An urgent read
  // is registered as port 0's only request, which grants it ahead of the bank's round robin.
  function automatic logic pair_of(input logic [3:0] in);
    return in[0] && !in[1] || in[2] && !in[3];
  endfunction

  function automatic logic request_of(input logic [3:0] in, input int port);
    logic wanted;
    wanted = in[0] || in[1] && !in[2];
    return port == 0 ? in[3] || wanted : !in[3] && wanted;
  endfunction

`ifdef SYNTHESIS
  // two LUT4s a bank and port
  function automatic logic [15:0] table_of(input int port, input bit whole);
    logic [15:0] result;
    for (int i = 0; i < 16; i++)
      result[i] = whole ? request_of(4'(i), port) : pair_of(4'(i));
    return result;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : requests
    for (genvar p = 0; p < PORTS; p++) begin : ports
      LUT4 #(.INIT(table_of(p, 1'b0))) pair (
        .A (bank_hit[b][p*SHARE]),
        .B (beaten[b / GROUP_BANKS][p][0]),
        .C (bank_hit[b][p*SHARE + 1]),
        .D (beaten[b / GROUP_BANKS][p][1]),
        .Z (bank_pair[b][p])
      );
      LUT4 #(.INIT(table_of(p, 1'b1))) request (
        .A (bank_pair[b][p]),
        .B (bank_hit[b][p*SHARE + 2]),
        .C (beaten[b / GROUP_BANKS][p][2]),
        .D (bank_urgent[b]),
        .Z (bank_request[b][p])
      );
    end
  end
`else
  always_comb
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++) begin
        bank_pair[b][p]    = pair_of({beaten[b / GROUP_BANKS][p][1], bank_hit[b][p*SHARE + 1],
                                      beaten[b / GROUP_BANKS][p][0], bank_hit[b][p*SHARE]});
        bank_request[b][p] = request_of({bank_urgent[b], beaten[b / GROUP_BANKS][p][2],
                                         bank_hit[b][p*SHARE + 2], bank_pair[b][p]}, p);
      end
`endif

  // The winner's bank and row are taken lane by lane: the first lane's if it won the bus, else the
  // second's, then the third's if it won. Without a winner they are a lane's, which no bank or
  // lane uses.
  function automatic logic take_of(input logic [3:0] in);
    return in[2] && !in[3] ? in[1] : in[0];
  endfunction

  logic [11:0] lane_field [LANES];
  logic [11:0] port_first [GROUPS][PORTS];
  logic [11:0] port_field [GROUPS][PORTS];

  always_comb
    for (int l = 0; l < LANES; l++)
      lane_field[l] = {request_bank[l][2:0], request_row[l]};

`ifdef SYNTHESIS
  // two LUT4s a bit, from the lanes' registers and the loss to a lane that comes first
  function automatic logic [15:0] take_table();
    logic [15:0] result;
    for (int i = 0; i < 16; i++)
      result[i] = take_of(4'(i));
    return result;
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : fields
    for (genvar p = 0; p < PORTS; p++) begin : ports
      for (genvar i = 0; i < 12; i++) begin : bits
        LUT4 #(.INIT(take_table())) first (
          .A (lane_field[p*SHARE + 1][i]),
          .B (lane_field[p*SHARE][i]),
          .C (in_group[p*SHARE][g]),
          .D (beaten[g][p][0]),
          .Z (port_first[g][p][i])
        );
        LUT4 #(.INIT(take_table())) last (
          .A (port_first[g][p][i]),
          .B (lane_field[p*SHARE + 2][i]),
          .C (in_group[p*SHARE + 2][g]),
          .D (beaten[g][p][2]),
          .Z (port_field[g][p][i])
        );
      end
    end
  end
`else
  always_comb
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 12; i++) begin
          port_first[g][p][i] = take_of({beaten[g][p][0], in_group[p*SHARE][g],
                                         lane_field[p*SHARE][i], lane_field[p*SHARE + 1][i]});
          port_field[g][p][i] = take_of({beaten[g][p][2], in_group[p*SHARE + 2][g],
                                         lane_field[p*SHARE + 2][i], port_first[g][p][i]});
        end
`endif

  always_comb
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++)
        {bus_choice[g][p], port_row_next[g][p]} = port_field[g][p];

  always_ff @(posedge clk)
    port_row <= port_row_next;

  // the bus carries the bank that its winner addressed two cycles later, with the bank's word;
  // the select of a bus is held in one register for the muxes of the bits of each EBR
  logic [2:0] bus_select_next [GROUPS][PORTS];
  logic [2:0] bus_select [GROUPS][PORTS][BUS_SELECT_COPIES];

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
    search_bank_port port (
      .clk,
      .rst,
      .request      (bank_request[b]),
      .request_row  (port_row[b / GROUP_BANKS]),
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

  // The pointers take the grant from a one-hot copy of each request and the grants of the
  // group's own banks, so that this logic stays beside the store. Sharing the lanes' granted
  // flags let the placer put their last LUT in a lane, which made the loop cross the die twice.
  logic [GROUPS-1:0]      granted_group [2][LANES];
  logic [GROUP_BANKS-1:0] granted_member [2][LANES];
  logic [GROUP_BANKS-1:0] group_grant [GROUPS][PORTS];
  logic [SHARE-1:0]       pointer_won [GROUPS][PORTS];

  always_ff @(posedge clk) begin
    granted_group[0]  <= request_group;
    granted_group[1]  <= granted_group[0];
    granted_member[0] <= request_member;
    granted_member[1] <= granted_member[0];
  end

  always_comb
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++) begin
        for (int m = 0; m < GROUP_BANKS; m++)
          group_grant[g][p][m] = bank_grant[g*GROUP_BANKS + m][p];
        for (int k = 0; k < SHARE; k++)
          pointer_won[g][p][k] = port_won[1][p*SHARE + k] && granted_group[1][p*SHARE + k][g]
                                 && |(granted_member[1][p*SHARE + k] & group_grant[g][p]);
      end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      for (int g = 0; g < GROUPS; g++)
        for (int p = 0; p < PORTS; p++)
          for (int k = 0; k < SHARE; k++)
            if (pointer_won[g][p][k] != (granted[p*SHARE + k]
                                         && granted_bank[1][p*SHARE + k][4:3] == 2'(g)))
              $error("lane %0d: pointer grant %0d in group %0d differs from its grant", p*SHARE + k,
                     pointer_won[g][p][k], g);
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int g = 0; g < GROUPS; g++)
        for (int p = 0; p < PORTS; p++)
          first[g][p] <= '0;
    end else
      for (int g = 0; g < GROUPS; g++)
        for (int p = 0; p < PORTS; p++)
          for (int k = 0; k < SHARE; k++)
            if (pointer_won[g][p][k])
              first[g][p] <= ($bits(first[0][0]))'((k + 1) % SHARE);

  for (genvar g = 0; g < GROUPS; g++) begin : groups
    search_return_group group (
      .clk,
      .bank_word (read_word[g*GROUP_BANKS +: GROUP_BANKS]),
      .select    (bus_select[g]),
      .bus_word  (bus_word[g])
    );
  end

endmodule

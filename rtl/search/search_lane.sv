module search_lane
  import skn_pkg::*, search_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          block_mapping,

  input  logic          dispatch_valid,
  input  logic [8:0]    dispatch_tag,
  input  logic [13:0]   dispatch_base,
  input  logic [13:0]   dispatch_size,
  input  logic [127:0]  dispatch_value,
  input  logic [13:0]   dispatch_position,
  input  logic [3:0]    dispatch_exponent,
  input  logic [13:0]   dispatch_probe,
  input  logic [4:0]    dispatch_bank,
  input  logic [8:0]    dispatch_row,
  output logic          credit_free,
  output logic          credit_spare,

  output logic          ready,
  output logic          request_valid,
  output logic [4:0]    request_bank,
  output logic [GROUPS-1:0] request_group,
  output logic [GROUP_BANKS-1:0] request_member,
  output logic [8:0]    request_row,
  input  logic          granted,
  input  logic [136:0]  bus_word [GROUPS],

  input  logic          scrub_take,
  input  logic          scrub_raw,
  input  logic [4:0]    scrub_bank,
  input  logic [8:0]    scrub_row,
  output logic          scrub_issued,
  output logic          scrub_granted,
  output logic          scrub_lost,
  output logic          scrub_valid,
  output logic [136:0]  scrub_word,
  output read_status_t  scrub_status,

  output logic          result_valid,
  output logic [8:0]    result_tag,
  output logic [13:0]   result_position,
  output logic          result_found,
  output logic          result_uncorrectable,
  input  logic          result_take,
  output logic          freed,

  output logic          replay,
  output logic          corrected,
  output logic          uncorrectable
);

  typedef enum logic [2:0] {
    FREE,
    READY,
    REQUEST,
    FLIGHT,
    FINISHED
  } state_t;

  // fields written at dispatch and at each decision sit in two RAMs, and a bit per context
  // says which one holds the newer copy
  typedef struct packed {
    logic [4:0]  bank;
    logic [8:0]  row;
  } address_t;

  typedef struct packed {
    logic [13:0] position;
    logic [3:0]  exponent;
    logic [13:0] probe;
  } search_t;

  typedef struct packed {
    logic [13:0] position;
    logic        found;
    logic        uncorrectable;
  } result_t;

  // base and size of the lookup's dictionary, which come with the dispatch
  typedef struct packed {
    logic [13:0] base;
    logic [13:0] size;
  } extent_t;

  typedef struct packed {
    logic       valid;
    logic       scrub;
    logic       raw;
    logic [3:0] number;
  } flight_t;

  state_t                state [CONTEXTS];
  logic [CONTEXTS-1:0]   older [CONTEXTS];
  logic [CONTEXTS-1:0]   decided_last;
  // values go to block RAM, whose read needs no bypass because a context is written only
  // while free and read only while in flight
  (* syn_ramstyle = "block_ram", no_rw_check *)
  logic [127:0]          values [CONTEXTS];
  logic [8:0]            tags [CONTEXTS];
  extent_t               extents [CONTEXTS];
  address_t              dispatch_addresses [CONTEXTS];
  address_t              decided_addresses [CONTEXTS];
  search_t               dispatch_searches [CONTEXTS];
  search_t               decided_searches [CONTEXTS];
  result_t               results [CONTEXTS];

  // the ready and finished flags are kept in registers of their own, beside the states, because
  // the choice of the next probe and the pick of the next result start from them
  logic [CONTEXTS-1:0]   ready_set;
  logic [CONTEXTS-1:0]   finished_set;
  logic [CONTEXTS-1:0]   free_set;

  always_comb
    for (int c = 0; c < CONTEXTS; c++)
      free_set[c] = state[c] == FREE;

  // probe in its decision cycle, its context one-hot, and whether it is a candidate
  flight_t             ordering;
  step_t               next_greater;
  step_t               next_less;
  logic [CONTEXTS-1:0] ordering_set;
  logic [CONTEXTS-1:0] ordering_below;
  logic [CONTEXTS-1:0] speculative;

  // Choice of the oldest candidate, a cycle ahead of the issue. A probe in its decision cycle is a
  // candidate when a further level exists, and the issue drops it if the decision ends the lookup.
  logic [CONTEXTS-1:0] candidates;
  logic [CONTEXTS-1:0] choice_set;
  logic [CONTEXTS-1:0] oldest;
  logic [3:0]          pick;

  // the choice of the cycle before is still ready until its issue, so it is masked here
  assign candidates = ready_set & ~choice_set | speculative;
  assign ready      = |candidates;

  // age order kept only above the diagonal
  function automatic logic is_older(input int i, input int j);
    return i < j ? older[i][j] : !older[j][i];
  endfunction

  // the choice is one-hot, so its number is an OR of its bits and needs no priority
  always_comb begin
    pick = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      oldest[c] = candidates[c];
      for (int j = 0; j < CONTEXTS; j++)
        if (j != c && candidates[j] && !is_older(c, j))
          oldest[c] = 1'b0;
      if (oldest[c])
        pick |= 4'(c);
    end
  end

  logic                choice_valid;
  logic [3:0]          choice_number;

  always_ff @(posedge clk) begin
    choice_valid  <= ready;
    choice_number <= pick;
    choice_set    <= oldest;
    if (rst) begin
      choice_valid <= 1'b0;
      choice_set   <= '0;
    end
  end

  // Issue, unless the scrub read takes the slot or the chosen context is no longer ready, as
  // after a speculative choice whose decision ended the lookup. Any state but ready drops it.
  address_t choice_address;
  logic     choice_dropped;
  flight_t  issue;
  logic [4:0] issue_bank;
  logic     issue_probe;
  logic [4:0] issue_bank_next;

  assign choice_address  = decided_last[choice_number] ? decided_addresses[choice_number]
                                                       : dispatch_addresses[choice_number];
  assign choice_dropped  = !(|(choice_set & ready_set));
  assign issue_probe     = choice_valid && !choice_dropped && !scrub_take;
  assign issue_bank_next = scrub_take ? scrub_bank : choice_address.bank;

  // The bank is also registered decoded, as a group that is zero without a request and a bank
  // within the group, so that the store forms each bank's request in few LUT levels after the
  // long net from the lane.
  always_ff @(posedge clk) begin
    issue.valid    <= issue_probe || scrub_take;
    issue.scrub    <= scrub_take;
    issue.raw      <= scrub_raw;
    issue.number   <= choice_number;
    issue_bank     <= issue_bank_next;
    request_group  <= issue_probe || scrub_take ? GROUPS'(1) << issue_bank_next[4:3] : '0;
    request_member <= GROUP_BANKS'(1) << issue_bank_next[2:0];
    request_row    <= scrub_take ? scrub_row : choice_address.row;
    if (rst) begin
      issue.valid <= 1'b0;
      request_group <= '0;
    end
  end

  assign request_valid = issue.valid;
  assign request_bank  = issue_bank;
  assign scrub_issued  = scrub_take;

  // port stage, then bank stage
  flight_t    requested;
  logic [4:0] requested_bank;
  flight_t    arbitrated;
  logic [4:0] arbitrated_bank;

  always_ff @(posedge clk) begin
    requested       <= issue;
    requested_bank  <= issue_bank;
    arbitrated      <= requested;
    arbitrated_bank <= requested_bank;
    if (rst) begin
      requested.valid  <= 1'b0;
      arbitrated.valid <= 1'b0;
    end
  end

  // grant, or replay of the loser
  logic won;

  assign won           = granted;
  assign scrub_granted = arbitrated.valid && arbitrated.scrub && won;
  assign scrub_lost    = arbitrated.valid && arbitrated.scrub && !won;

  // The loss is registered twice for the event count. One register fed from the grant went beside
  // the count, far from the lane, with the grant's long net in front of it.
  logic lost;

  always_ff @(posedge clk) begin
    lost   <= arbitrated.valid && !won;
    replay <= lost;
    if (rst) begin
      lost   <= 1'b0;
      replay <= 1'b0;
    end
  end

  // return path: the store registers the word on the bus of this lane's port in each group,
  // and the lane takes the bus of the group it addressed; the group is held in one copy for the
  // bits of each EBR of the word, so that no one register drives all 137 muxes
  flight_t      reading;
  logic [4:0]   reading_bank;
  logic [1:0]   returned_group [SLICES];
  flight_t      gathered;
  logic [136:0] word_next;
  logic [136:0] word;

  search_copies #(.WIDTH(2), .COPIES(SLICES)) group_copies (
    .clk,
    .d   (arbitrated_bank[4:3]),
    .q   (returned_group)
  );

  for (genvar i = 0; i < 137; i++) begin : bits
    search_mux4 mux (
      .data   ({bus_word[3][i], bus_word[2][i], bus_word[1][i], bus_word[0][i]}),
      .select (returned_group[i / SLICE_BITS]),
      .out    (word_next[i])
    );
  end

  always_ff @(posedge clk) begin
    reading       <= arbitrated;
    reading.valid <= arbitrated.valid && won;
    reading_bank  <= arbitrated_bank;
    gathered      <= reading;
    word          <= word_next;
    if (rst) begin
      reading.valid  <= 1'b0;
      gathered.valid <= 1'b0;
    end
  end

  // syndrome
  flight_t      checking;
  logic [136:0] checking_word;
  syndrome_t    check;

  search_t    checking_search;
  extent_t    checking_extent;
  search_t    gathered_search;
  logic [14:0] checking_remaining;
  logic [127:0] checking_value;

  // the syndrome is summed from one part for the bits of each EBR, each kept apart so that it can
  // be placed beside those bits
  (* keep *)
  syndrome_t check_part [SLICES];

  always_comb
    for (int k = 0; k < SLICES; k++)
      check_part[k] = slice_syndrome(word, k);

  // the context number addresses the search fields and the extents through copies of its own,
  // because one register placed for both RAMs left a long net in front of the size adder
  logic [3:0] gathered_number [2];

  search_copies #(.WIDTH(4), .COPIES(2)) gathered_copies (
    .clk,
    .d   (reading.number),
    .q   (gathered_number)
  );

  assign gathered_search = decided_last[gathered_number[0]] ? decided_searches[gathered_number[0]]
                                                            : dispatch_searches[gathered_number[0]];

  always_ff @(posedge clk) begin
    checking        <= gathered;
    checking_word   <= word;
    check           <= syndrome_t'(check_part[0] ^ check_part[1] ^ check_part[2] ^ check_part[3]);
    checking_search <= gathered_search;
    checking_extent <= extents[gathered_number[1]];
    // size less the probe less one, taken a stage ahead of the right step
    checking_remaining <= {1'b0, extents[gathered_number[1]].size} + {1'b1, ~gathered_search.probe};
    checking_value  <= values[gathered.number];
    if (rst)
      checking.valid <= 1'b0;
  end

  // correction, and the two ways the search can go on
  flight_t      fixing;
  logic [136:0] fixing_word;
  decoded_t     fixed;
  logic [8:0]   fixed_check;
  logic [127:0] value;
  search_t      current;
  step_t        step_greater;
  step_t        step_less;
  step_t        step_greater_next;
  logic [13:0]  origin;
  decoded_t     fixed_next;

  // the right step from the remaining size, as step_right takes it
  logic [3:0] right_reach;
  logic [3:0] right_limit;

  assign right_reach = height_of(checking_remaining[13:0]) - 4'd1;
  assign right_limit = checking_search.exponent - 4'd1;
  assign step_greater_next = '{checking_search.exponent != 0 && checking_remaining != 0
                                 && !checking_remaining[14],
                               right_reach < right_limit ? right_reach : right_limit,
                               checking_search.probe + 14'd1};

  search_correct corrector (
    .word  (checking_word),
    .check,
    .fixed (fixed_next)
  );

  always_ff @(posedge clk) begin
    fixing       <= checking;
    fixing_word  <= checking_word;
    fixed        <= fixed_next;
    fixed_check  <= checking_word[136:128];
    if (check.parity)
      for (int i = 0; i < 8; i++)
        if (check.syndrome == 8'(1 << i))
          fixed_check[i] <= !checking_word[128 + i];
    if (check.parity && check.syndrome == 0)
      fixed_check[8] <= !checking_word[136];
    // the value is read from block RAM a stage early and registered here, because the EBR's
    // clock-to-output leaves too little of the cycle for the compare
    value          <= checking_value;
    current        <= checking_search;
    step_greater   <= step_greater_next;
    // the exponent of a probe is already within the remaining size at its position, so the
    // step to the left is the next smaller exponent and needs no plan of its own
    step_less      <= '{checking_search.exponent != 0, checking_search.exponent - 4'd1,
                        checking_search.position};
    origin         <= checking_extent.base + checking_search.probe;
    if (rst)
      fixing.valid <= 1'b0;
  end

  // compare in pieces, address the next probe, hand scrub reads back
  logic [PIECES-1:0] piece_greater;
  logic [PIECES-1:0] piece_equal;
  logic       ordering_uncorrectable;
  logic [CONTEXTS-1:0] decided_set;
  logic       continue_greater;
  logic       continue_less;
  search_t    ordering_search;
  target_t    target_greater;
  target_t    target_less;

  always_ff @(posedge clk) begin
    ordering               <= fixing;
    ordering_set           <= CONTEXTS'(1) << fixing.number;
    for (int c = 0; c < CONTEXTS; c++)
      ordering_below[c] <= 4'(c) < fixing.number;
    speculative            <= '0;
    if (fixing.valid && !fixing.scrub && (step_greater.valid || step_less.valid))
      speculative <= CONTEXTS'(1) << fixing.number;
    decided_set            <= '0;
    if (fixing.valid && !fixing.scrub)
      decided_set <= CONTEXTS'(1) << fixing.number;
    continue_greater       <= !fixed.uncorrectable && step_greater.valid;
    continue_less          <= !fixed.uncorrectable && step_less.valid;
    ordering_uncorrectable <= fixed.uncorrectable;
    ordering_search        <= current;
    next_greater   <= step_greater;
    next_less      <= step_less;
    target_greater <= plan_right(step_greater, current.probe, origin, block_mapping);
    target_less    <= plan_left(step_less, current.probe, origin, block_mapping);

    scrub_valid   <= fixing.valid && fixing.scrub;
    scrub_word    <= fixing.raw ? fixing_word : {fixed_check, fixed.data};
    scrub_status  <= fixed.uncorrectable ? READ_UNCORRECTABLE
                     : fixed.corrected ? READ_CORRECTED : READ_CLEAN;
    corrected     <= fixing.valid && fixed.corrected;
    uncorrectable <= fixing.valid && fixed.uncorrectable;
    if (rst) begin
      ordering.valid <= 1'b0;
      speculative    <= '0;
      decided_set    <= '0;
      scrub_valid    <= 1'b0;
      corrected      <= 1'b0;
      uncorrectable  <= 1'b0;
    end
  end

  for (genvar c = 0; c < PIECES; c++) begin : pieces
    localparam int LOW   = piece_low(c);
    localparam int WIDTH = piece_width(c);

    assign piece_greater[c] = value[LOW +: WIDTH] > fixed.data[LOW +: WIDTH];
    assign piece_equal[c]   = value[LOW +: WIDTH] == fixed.data[LOW +: WIDTH];
  end

  // the two pieces of a slice are joined before the register, so the decision starts from four
  logic [SLICES-1:0] slice_greater;
  logic [SLICES-1:0] slice_equal;

  always_ff @(posedge clk)
    for (int k = 0; k < SLICES; k++) begin
      slice_greater[k] <= piece_greater[2*k + 1] || piece_equal[2*k + 1] && piece_greater[2*k];
      slice_equal[k]   <= piece_equal[2*k + 1] && piece_equal[2*k];
    end

  // decision
  logic greater;
  logic equal;

  always_comb begin
    logic higher_equal;
    greater      = 1'b0;
    higher_equal = 1'b1;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (higher_equal && slice_greater[k])
        greater = 1'b1;
      higher_equal &= slice_equal[k];
    end
    equal = &slice_equal;
  end

  logic     decided;
  logic     decided_finished;
  logic     decided_ready;
  search_t  decided_search;
  address_t decided_address;
  result_t  decided_result;

  always_comb begin
    decided          = ordering.valid && !ordering.scrub;
    decided_search   = ordering_search;
    decided_address  = '0;
    decided_result   = '{ordering_search.position, 1'b0, 1'b0};
    decided_finished = 1'b1;
    if (ordering_uncorrectable)
      decided_result.uncorrectable = 1'b1;
    else if (equal)
      decided_result = '{ordering_search.probe, 1'b1, 1'b0};
    else if (greater) begin
      decided_result.position = ordering_search.probe + 14'd1;
      if (next_greater.valid) begin
        decided_finished = 1'b0;
        decided_search   = '{ordering_search.probe + 14'd1, next_greater.exponent, target_greater.probe};
        decided_address  = '{target_greater.bank, target_greater.row};
      end
    end else if (next_less.valid) begin
      decided_finished = 1'b0;
      decided_search   = '{ordering_search.position, next_less.exponent, target_less.probe};
      decided_address  = '{target_less.bank, target_less.row};
    end
  end

  // the same outcome for the context flags, from two flags registered with the steps
  assign decided_ready = greater ? continue_greater : !equal && continue_less;

  // Allocation of a dispatched lookup to the lowest free context, chosen in the cycle before from
  // the contexts that stay free. A context freed in that cycle waits one more, which the credit
  // count already allows for, because its credit comes back a cycle after it is freed.
  logic [CONTEXTS-1:0] free_left;
  logic [CONTEXTS-1:0] free_first;
  logic [3:0]          free_pick;

  assign free_left = dispatch_valid ? free_set & ~free_first : free_set;

  always_ff @(posedge clk) begin
    free_first <= free_left & (~free_left + CONTEXTS'(1));
    free_pick  <= '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (free_left[c])
        free_pick <= 4'(c);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && syndrome_t'(check_part[0] ^ check_part[1] ^ check_part[2] ^ check_part[3])
                != syndrome_of(word))
      $error("syndrome parts do not add up to the syndrome");

  always_ff @(posedge clk)
    if (!rst)
      for (int c = 0; c < CONTEXTS; c++) begin
        if (ready_set[c] != (state[c] == READY))
          $error("context %0d: ready flag %0d in state %s", c, ready_set[c], state[c].name());
        if (finished_set[c] != (state[c] == FINISHED))
          $error("context %0d: finished flag %0d in state %s", c, finished_set[c], state[c].name());
      end

  // the registered pick must be the lowest finished context in every cycle of a move
  logic [3:0] lowest_finished;

  always_comb begin
    lowest_finished = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (state[c] == FINISHED)
        lowest_finished = 4'(c);
  end

  always_ff @(posedge clk)
    if (!rst && move && (state[finished_pick] != FINISHED || finished_pick != lowest_finished
                         || finished_first != CONTEXTS'(1) << lowest_finished))
      $error("context %0d moved to the result register instead of context %0d", finished_pick,
             lowest_finished);

  // only a probe chosen in its decision cycle can be dropped, and only a probe in flight is chosen
  // there
  logic choice_speculative;

  always_ff @(posedge clk)
    choice_speculative <= |(oldest & speculative);

  always_ff @(posedge clk)
    if (!rst && choice_valid && choice_dropped && !choice_speculative)
      $error("context %0d: choice dropped without a decision", choice_number);

  always_ff @(posedge clk)
    if (!rst && (|speculative) && (speculative != ordering_set || state[ordering.number] != FLIGHT))
      $error("context %0d: chosen in its decision cycle in state %s", ordering.number,
             state[ordering.number].name());

  // the steps taken without the general plan must be the ones that it would give
  step_t right_step;

  assign right_step = step_right(checking_search.probe, checking_search.exponent - 4'd1,
                                 checking_search.exponent != 0, checking_extent.size);

  always_ff @(posedge clk)
    if (!rst && checking.valid && !checking.scrub
        && (plan_step(checking_search.probe + 14'd1, checking_search.exponent - 4'd1,
                      checking_search.exponent != 0, checking_extent.size) != right_step
            || step_greater_next != right_step))
      $error("context %0d: right step differs from its plan", checking.number);

  step_t left_plan;

  assign left_plan = plan_step(checking_search.position, checking_search.exponent - 4'd1,
                               checking_search.exponent != 0, checking_extent.size);

  always_ff @(posedge clk)
    if (!rst && checking.valid && !checking.scrub
        && (left_plan.valid != (checking_search.exponent != 0)
            || left_plan.valid && left_plan != step_t'{1'b1, checking_search.exponent - 4'd1,
                                                       checking_search.position}))
      $error("context %0d: left step differs from its plan", checking.number);

  always_ff @(posedge clk)
    if (!rst && dispatch_valid && gathered.valid && !gathered.scrub && free_pick == gathered.number)
      $error("context %0d written while its value is read", free_pick);

  always_ff @(posedge clk)
    if (!rst && dispatch_valid && (free_first != CONTEXTS'(1) << free_pick || !free_set[free_pick]))
      $error("context %0d allocated while not free", free_pick);
`endif

  always_ff @(posedge clk)
    if (dispatch_valid) begin
      values[free_pick]             <= dispatch_value;
      tags[free_pick]               <= dispatch_tag;
      extents[free_pick]            <= '{dispatch_base, dispatch_size};
      dispatch_addresses[free_pick] <= '{dispatch_bank, dispatch_row};
      dispatch_searches[free_pick]  <= '{dispatch_position, dispatch_exponent, dispatch_probe};
    end

  always_ff @(posedge clk)
    if (decided) begin
      decided_addresses[ordering.number] <= decided_address;
      decided_searches[ordering.number]  <= decided_search;
      results[ordering.number]           <= decided_result;
    end

  // Lowest finished context, which moves to the result register. It is prepared a cycle ahead:
  // the lowest of the finished flags, one-hot and as a number, the context in its decision cycle,
  // and whether that context ends its lookup with no finished context numbered below it, in which
  // case it takes the pick. The registers written in the cycle of a move can still count the
  // context just moved. They are never used, because the result register is full in the cycle
  // after a move.
  logic [CONTEXTS-1:0] finished_lowest;
  logic [3:0]          finished_lowest_number;
  logic [CONTEXTS-1:0] pick_lowest_set;
  logic [3:0]          pick_lowest_number;
  logic [CONTEXTS-1:0] pick_ended_set;
  logic [3:0]          pick_ended_number;
  logic                pick_ended;
  logic [CONTEXTS-1:0] finished_first;
  logic [3:0]          finished_pick;
  logic                finished_any;
  logic                move;

  // the number is searched in groups of four flags, not from the one-hot form, which would put
  // the two levels of its encoder behind the search
  logic [3:0] group_any;
  logic [1:0] group_lowest [4];
  logic [1:0] group_first;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      finished_lowest[c] = finished_set[c] && !(|(finished_set & CONTEXTS'((1 << c) - 1)));

    for (int g = 0; g < 4; g++) begin
      group_any[g]    = |finished_set[4*g +: 4];
      group_lowest[g] = finished_set[4*g] ? 2'd0 : finished_set[4*g + 1] ? 2'd1
                        : finished_set[4*g + 2] ? 2'd2 : 2'd3;
    end
    group_first = group_any[0] ? 2'd0 : group_any[1] ? 2'd1 : group_any[2] ? 2'd2 : 2'd3;
    finished_lowest_number = {group_first, group_lowest[group_first]};
  end

  assign finished_first = pick_ended ? pick_ended_set : pick_lowest_set;
  assign finished_pick  = pick_ended ? pick_ended_number : pick_lowest_number;
  assign move           = finished_any && !result_valid;

  // Context table. Every event but the decision is applied first, and the decision then replaces
  // the flags of its own context, so that it enters only the last LUT of each flag. No other event
  // can reach a context in its decision cycle, because the context is in flight.
  state_t              state_kept [CONTEXTS];
  state_t              state_next [CONTEXTS];
  logic [CONTEXTS-1:0] ready_kept, ready_next;
  logic [CONTEXTS-1:0] finished_kept, finished_next;

  always_comb begin
    ready_kept    = ready_set;
    finished_kept = finished_set;
    for (int c = 0; c < CONTEXTS; c++)
      state_kept[c] = state[c];

    // A choice displaced by the scrub read keeps its state, so it is a candidate again in the
    // next cycle only if it is still ready. A finished one must not get its flag back, because
    // the context can be freed and the stale address issued for the next lookup.
    for (int c = 0; c < CONTEXTS; c++)
      if (choice_set[c] && ready_set[c] && !scrub_take) begin
        state_kept[c] = REQUEST;
        ready_kept[c] = 1'b0;
      end

    if (arbitrated.valid && !arbitrated.scrub) begin
      state_kept[arbitrated.number] = won ? FLIGHT : READY;
      ready_kept[arbitrated.number] = !won;
    end

    for (int c = 0; c < CONTEXTS; c++)
      if (move && finished_first[c]) begin
        state_kept[c]    = FREE;
        finished_kept[c] = 1'b0;
      end

    if (dispatch_valid)
      for (int c = 0; c < CONTEXTS; c++)
        if (free_first[c]) begin
          state_kept[c] = READY;
          ready_kept[c] = 1'b1;
        end

    for (int c = 0; c < CONTEXTS; c++) begin
      state_next[c]    = decided_set[c] ? decided_ready ? READY : FINISHED : state_kept[c];
      ready_next[c]    = decided_set[c] ? decided_ready : ready_kept[c];
      finished_next[c] = decided_set[c] ? !decided_ready : finished_kept[c];
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        state[c] <= FREE;
        older[c] <= '0;
      end
      decided_last       <= '0;
      ready_set          <= '0;
      finished_set       <= '0;
      pick_lowest_set    <= '0;
      pick_lowest_number <= '0;
      pick_ended_set     <= '0;
      pick_ended_number  <= '0;
      pick_ended         <= 1'b0;
      finished_any       <= 1'b0;
    end else begin
      state        <= state_next;
      ready_set    <= ready_next;
      finished_set <= finished_next;

      for (int c = 0; c < CONTEXTS; c++)
        if (decided_set[c])
          decided_last[c] <= 1'b1;

      pick_lowest_set    <= finished_lowest;
      pick_lowest_number <= finished_lowest_number;
      pick_ended_set     <= ordering_set;
      pick_ended_number  <= ordering.number;
      pick_ended         <= decided && decided_finished && !(|(finished_set & ordering_below));
      finished_any       <= |finished_set || decided && decided_finished;

      if (dispatch_valid) begin
        for (int c = 0; c < CONTEXTS; c++)
          if (free_first[c])
            decided_last[c] <= 1'b0;
        for (int c = 0; c < CONTEXTS; c++)
          for (int j = c + 1; j < CONTEXTS; j++) begin
            if (free_first[j])
              older[c][j] <= 1'b1;
            if (free_first[c])
              older[c][j] <= 1'b0;
          end
      end
    end

`ifndef SYNTHESIS
  // the flags as the events would leave them in their own order, with the decision among them
  state_t              reference_state [CONTEXTS];
  logic [CONTEXTS-1:0] reference_ready, reference_finished;

  always_comb begin
    reference_ready    = ready_set;
    reference_finished = finished_set;
    for (int k = 0; k < CONTEXTS; k++)
      reference_state[k] = state[k];

    for (int k = 0; k < CONTEXTS; k++)
      if (choice_set[k] && ready_set[k] && !scrub_take) begin
        reference_state[k] = REQUEST;
        reference_ready[k] = 1'b0;
      end

    if (arbitrated.valid && !arbitrated.scrub) begin
      reference_state[arbitrated.number] = won ? FLIGHT : READY;
      reference_ready[arbitrated.number] = !won;
    end

    for (int k = 0; k < CONTEXTS; k++)
      if (decided && ordering_set[k]) begin
        reference_state[k]    = decided_finished ? FINISHED : READY;
        reference_ready[k]    = !decided_finished;
        reference_finished[k] = decided_finished;
      end

    for (int k = 0; k < CONTEXTS; k++)
      if (move && finished_first[k]) begin
        reference_state[k]    = FREE;
        reference_finished[k] = 1'b0;
      end

    if (dispatch_valid)
      for (int k = 0; k < CONTEXTS; k++)
        if (free_first[k]) begin
          reference_state[k] = READY;
          reference_ready[k] = 1'b1;
        end
  end

  always_ff @(posedge clk)
    if (!rst && (state_next != reference_state || ready_next != reference_ready
                 || finished_next != reference_finished))
      $error("context flags %b, %b differ from the events in order, %b, %b", ready_next,
             finished_next, reference_ready, reference_finished);
`endif

  // result register and credits for the dispatcher
  logic [4:0] credits;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      result_valid         <= 1'b0;
      result_tag           <= '0;
      result_position      <= '0;
      result_found         <= 1'b0;
      result_uncorrectable <= 1'b0;
      freed                <= 1'b0;
      credits              <= 5'(CONTEXTS);
    end else begin
      if (move) begin
        result_valid         <= 1'b1;
        result_tag           <= tags[finished_pick];
        result_position      <= results[finished_pick].position;
        result_found         <= results[finished_pick].found;
        result_uncorrectable <= results[finished_pick].uncorrectable;
      end else if (result_take)
        result_valid <= 1'b0;
      freed   <= move;
      credits <= credits + 5'(freed) - 5'(dispatch_valid);
    end

  // The dispatch arriving now was chosen against the count before it, so it is held back here.
  // The dispatcher sees these flags a cycle late and may pick this lane again only on the spare
  // flag, which leaves room for the dispatch it has just sent.
  assign credit_free  = credits > 5'(dispatch_valid);
  assign credit_spare = credits > 5'(dispatch_valid) + 5'd1;

endmodule

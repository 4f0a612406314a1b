`timescale 1ns / 1ps

module search_store_tb;
  import skn_pkg::*, search_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  // dut
  logic [LANES-1:0] request_valid = '0;
  logic [4:0]       request_bank [LANES];
  logic [GROUPS-1:0] request_group [LANES];
  logic [GROUP_BANKS-1:0] request_member [LANES];
  logic [8:0]       request_row [LANES];
  logic             request_urgent = 1'b0;
  logic [LANES-1:0] granted;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] write_next = '0;
  logic [BANKS-1:0] write_enable = '0;
  logic [8:0]       write_row = '0;
  logic [136:0]     write_word = '0;
  logic [136:0]     bus_word [GROUPS][PORTS];

  search_store dut (.*, .write_row('{GROUPS{write_row}}), .write_word('{GROUPS{write_word}}));

  // failures by check, the first few of each printed
  longint cycle = 0;
  int     failures = 0;
  int     failed [string];

  task automatic fail(input string check, input string message);
    failures++;
    if (!failed.exists(check))
      failed[check] = 0;
    failed[check]++;
    if (failed[check] <= 8)
      $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // stimulus settings, changed by the sequence below just after a rising edge
  typedef enum int {
    IDLE, RANDOM, ONE_BANK, ONE_GROUP, BUSY_MATE, POINTER_LOSS, MEET
  } mode_t;

  mode_t mode = IDLE;
  int    valid_percent = 0;
  int    urgent_percent = 0;
  int    write_percent = 0;
  int    focus = 0;
  int    spread = 0;
  int    reset_hold = 3;
  bit    first_after_reset = 0;
  int    preload = 0;
  int    write_bank_plan = 0;
  int    write_row_plan = 0;
  logic [136:0] write_word_plan = '0;

  // one read of a word whose write falls a cycle before, in or after the read's bank stage
  int           meet_lane = 4;
  int           meet_bank = 9;
  int           meet_row = 100;
  int           meet_offset = 0;
  bit           meet_urgent = 0;
  int           meet_time = 0;
  bit           meet_replay = 0;
  longint       meet_stage = -1;
  longint       meet_write = -1;
  logic [136:0] meet_old;
  logic [136:0] meet_new;

  function automatic logic [136:0] random_word();
    return 137'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic int pick_bank(input int lane);
    int port;
    port = lane / SHARE;
    case (spread)
      // uniform over the store
      0: return $urandom_range(BANKS - 1, 0);
      // one group for every lane
      1: return GROUP_BANKS * focus + $urandom_range(GROUP_BANKS - 1, 0);
      // three hot banks
      2: return (focus + 5 * $urandom_range(2, 0)) % BANKS;
      // one group per port, so only the port stage decides
      3: return GROUP_BANKS * ((port + focus) % GROUPS) + $urandom_range(GROUP_BANKS - 1, 0);
      default: return 0;
    endcase
  endfunction

  function automatic int pick_write_bank();
    if (spread == 0 || $urandom_range(3, 0) == 0)
      return $urandom_range(BANKS - 1, 0);
    return pick_bank($urandom_range(LANES - 1, 0));
  endfunction

  // lane requests for directed contention, -1 for none
  function automatic int directed_bank(input int lane);
    int port;
    int slot;
    port = lane / SHARE;
    slot = lane % SHARE;
    case (mode)
      ONE_BANK:  return 5;
      ONE_GROUP: return GROUP_BANKS * port + slot;
      // the third lane of each port is granted in another group every cycle
      BUSY_MATE: return slot < 2 ? GROUP_BANKS * port + slot
                                 : GROUP_BANKS * ((port + 1) % GROUPS) + 5;
      // port 0 fights over group 0 while port 1 takes bank 0 from it now and then
      POINTER_LOSS: begin
        if (port == 0 && slot < 2)
          return slot;
        if (lane == 3)
          return $urandom_range(1, 0) == 0 ? 0 : -1;
        if (lane == 6)
          return $urandom_range(3, 0) == 0 ? 1 : -1;
        return -1;
      end
      default: return -1;
    endcase
  endfunction

  // Longest wait of each lane under continuous contention, -1 for none. A bus pointer moves two
  // cycles after the port stage that its lane won, so the lane that it names wins three port
  // stages in a row. One bank: the four ports take it in turn and each turn of a port goes to its
  // next lane, so 11. One group: three lanes share a bus and the banks are free, so each waits two
  // turns of three, 6. Busy mate: lanes 0 and 1 share a bus, so 3, and lane 2 has its bus and bank
  // to itself, so 0. Pointer loss: lanes 0 and 1 share a bus, and a lane that comes first can lose
  // its bank once before its grant, so the other waits the four port stages until the pointer
  // moves and may lose its bank once after, 5. Lanes 3 and 6 are alone on their buses and never
  // lose their bank twice in a row, so 1.
  function automatic int wait_bound(input mode_t which, input int lane);
    case (which)
      ONE_BANK:  return PORTS * SHARE - 1;
      ONE_GROUP: return 3 * (SHARE - 1);
      BUSY_MATE: return lane % SHARE < 2 ? 3 : 0;
      POINTER_LOSS: begin
        if (lane < 2)
          return 5;
        if (lane == 3 || lane == 6)
          return 1;
        return -1;
      end
      default: return -1;
    endcase
  endfunction

  // drive between edges, never on the edge the dut samples
  always @(negedge clk) begin
    int bank;

    if (reset_hold > 0) begin
      rst = 1'b1;
      reset_hold--;
    end else if (rst) begin
      rst = 1'b0;
      first_after_reset = 1;
    end else begin
      first_after_reset = 0;
    end

    // bank writes: announced, then written in the next cycle, the bank stage of the requests of
    // the announcing cycle
    write_enable = write_next;
    if (|write_next) begin
      write_row  = 9'(write_row_plan);
      write_word = write_word_plan;
    end else begin
      write_row  = 9'($urandom);
      write_word = random_word();
    end
    write_next = '0;
    if (preload < BANKS * BANK_ROWS) begin
      write_bank_plan = preload % BANKS;
      write_row_plan  = preload / BANKS;
      write_next[write_bank_plan] = 1'b1;
      preload++;
    end else if (mode == RANDOM && $urandom_range(99, 0) < write_percent) begin
      write_bank_plan = pick_write_bank();
      write_row_plan  = $urandom_range(BANK_ROWS - 1, 0);
      write_next[write_bank_plan] = 1'b1;
    end else if (mode == MEET && meet_time == 4 + meet_offset) begin
      write_bank_plan = meet_bank;
      write_row_plan  = meet_row;
      write_next[write_bank_plan] = 1'b1;
      meet_write = cycle + 2;
    end
    write_word_plan = random_word();
    if (mode == MEET && meet_time == 4 + meet_offset)
      meet_new = write_word_plan;

    // lanes
    for (int l = 0; l < LANES; l++) begin
      bank = -1;
      if (mode == RANDOM && (first_after_reset || $urandom_range(99, 0) < valid_percent))
        bank = pick_bank(l);
      else if (mode == MEET && l == meet_lane && (meet_time == 4 || meet_replay)) begin
        bank       = meet_bank;
        meet_stage = cycle + 2;
      end else if (mode != RANDOM)
        bank = directed_bank(l);
      if (bank >= 0) begin
        request_valid[l]  = 1'b1;
        request_bank[l]   = 5'(bank);
        request_group[l]  = GROUPS'(1) << bank / GROUP_BANKS;
        request_member[l] = GROUP_BANKS'(1) << bank % GROUP_BANKS;
        request_row[l]    = mode == MEET ? 9'(meet_row) : 9'($urandom);
      end else begin
        // an idle lane drives noise, which the store must ignore
        request_valid[l]  = 1'b0;
        request_bank[l]   = 5'($urandom);
        request_group[l]  = '0;
        request_member[l] = GROUP_BANKS'($urandom);
        request_row[l]    = 9'($urandom);
      end
    end

    // a forced scrub read, which only lane 0 issues
    request_urgent = request_valid[0] && mode == RANDOM && $urandom_range(99, 0) < urgent_percent
                     || request_valid[0] && mode == MEET && meet_urgent;
    meet_replay = 0;
    if (mode == MEET)
      meet_time++;
  end

  // The read of the meeting word is checked on its own terms: no bank read in the cycle of the
  // write, a grant in the cycles either side, the old word before the write and the new one
  // after it, and a replay of the read that the write held back.
  longint meet_reads [3] = '{0, 0, 0};
  longint meet_replays = 0;
  bit     meet_granted = 0;

  function automatic string from_write(input longint stage, input longint write);
    if (stage == write)
      return "in the cycle of its write";
    return $sformatf("%0d cycle%s %s its write", stage > write ? stage - write : write - stage,
                     stage - write == 1 || write - stage == 1 ? "" : "s", stage > write ? "after" : "before");
  endfunction

  task automatic check_meet();
    if (mode == MEET && cycle == meet_stage && meet_stage == meet_write && bank_read[meet_bank])
      fail("meet", $sformatf("bank %0d read in the cycle of its write to row %0d", meet_bank, meet_row));

    if (mode == MEET && cycle == meet_stage + 1) begin
      meet_granted = granted[meet_lane];
      if (meet_stage >= meet_write - 1 && meet_stage <= meet_write + 1)
        meet_reads[meet_stage - meet_write + 1]++;
      if (meet_stage == meet_write && meet_granted)
        fail("meet", $sformatf("lane %0d granted bank %0d row %0d in the cycle of its write", meet_lane,
                               meet_bank, meet_row));
      if (meet_stage != meet_write && !meet_granted)
        fail("meet", $sformatf("lane %0d refused bank %0d row %0d with its bank stage %s", meet_lane,
                               meet_bank, meet_row, from_write(meet_stage, meet_write)));
      if (!meet_granted) begin
        meet_replays++;
        meet_replay = 1;
      end
    end

    if (mode == MEET && cycle == meet_stage + 2 && meet_granted
        && bus_word[meet_bank / GROUP_BANKS][meet_lane / SHARE] !== (meet_stage < meet_write ? meet_old : meet_new))
      fail("meet", $sformatf("lane %0d read bank %0d row %0d with its bank stage %s and got %h, expected the %s word",
                             meet_lane, meet_bank, meet_row, from_write(meet_stage, meet_write),
                             bus_word[meet_bank / GROUP_BANKS][meet_lane / SHARE],
                             meet_stage < meet_write ? "old" : "new"));
  endtask

  // reference state, with one pointer per port beside it to show where that rule would differ
  int           bus_first [GROUPS][PORTS];
  int           port_first [PORTS];
  int           bank_next [BANKS];
  logic [136:0] memory [BANKS][BANK_ROWS];
  bit           known [BANKS][BANK_ROWS];

  // why the model granted a lane or not, for the messages
  typedef enum int {WON, BEHIND, OUTBID, WRITTEN} cause_t;

  typedef struct {
    cause_t kind;
    int     other;
    int     pointer;
    bit     again;
    bit     urgent;
  } reason_t;

  // A request is in the port stage in its own cycle, in the bank stage in the next, and its
  // outcome is at the lanes in the cycle after that. Each stage of the reference holds the
  // requests that the dut holds there.
  typedef struct {
    logic [LANES-1:0] valid;
    int               bank [LANES];
    int               row [LANES];
    logic [LANES-1:0] passed;
    logic [LANES-1:0] chosen;
    bit               urgent;
    bit               after_reset;
    reason_t          reason [LANES];
  } stage_t;

  stage_t ported;
  stage_t banked;
  stage_t entering;

  // lanes whose grant moves their bus pointer at this edge, and those of the edge before
  logic [LANES-1:0] moved = '0;
  logic [LANES-1:0] moved_before = '0;
  int               moved_bank [LANES];

  // words due on the buses one and two cycles from now
  typedef struct {
    bit           valid;
    logic [136:0] word;
    int           lane;
    int           bank;
    int           row;
  } due_t;

  due_t soon [GROUPS][PORTS];
  due_t late [GROUPS][PORTS];

  // starvation watch of the directed runs
  bit    watch = 0;
  int    bound [LANES];
  string scenario = "";
  int    waiting [LANES];
  int    longest [LANES];
  bit    starved [LANES];

  // totals and events the traffic must have produced
  longint lane_checks = 0;
  longint grants = 0;
  longint words = 0;
  longint unchecked_words = 0;
  longint port_conflicts = 0;
  longint same_bank_conflicts = 0;
  longint bank_conflicts = 0;
  longint lost_bank = 0;
  longint blocked_reads = 0;
  longint double_grants = 0;
  longint passed_after_grant = 0;
  longint port_pointer_differs = 0;
  longint urgent_reads = 0;
  longint urgent_ahead_of_bus = 0;
  longint urgent_ahead_of_bank = 0;
  longint reset_grants = 0;
  longint written = 0;

  logic [LANES-1:0] effective;
  logic [BANKS-1:0] written_last = '0;
  int               owner [BANKS];
  string            urgency;
  int               first_lane;
  int               group;

  initial begin
    ported.valid = '0;
    ported.passed = '0;
    ported.chosen = '0;
    ported.urgent = 0;
    ported.after_reset = 0;
    banked = ported;
  end

  always @(posedge clk) begin
    cycle++;
    check_meet();

    // outcome at the lanes, for the requests of two cycles before
    effective = '0;
    for (int l = 0; l < LANES; l++) begin
      if (granted[l] && !banked.valid[l])
        fail("idle grant", $sformatf("lane %0d granted while idle", l));
      effective[l] = banked.valid[l] && granted[l] === 1'b1;
      if (banked.valid[l] && !rst) begin
        lane_checks++;
        urgency = banked.reason[l].urgent ? "urgent " : "";
        if (effective[l] != banked.chosen[l])
          case (banked.reason[l].kind)
            WON:
              if (banked.reason[l].urgent)
                fail("urgent", $sformatf("lane %0d bank %0d granted 0, expected 1 (urgent read, first on bus %0d of group %0d and at the bank)",
                                         l, banked.bank[l], l / SHARE, banked.bank[l] / GROUP_BANKS));
              else
                fail("missed grant", $sformatf("lane %0d bank %0d granted 0, expected 1 (first on bus %0d of group %0d, bank free)",
                                               l, banked.bank[l], l / SHARE, banked.bank[l] / GROUP_BANKS));
            BEHIND:
              if (banked.reason[l].again)
                fail("repeat grant", $sformatf("lane %0d bank %0d granted 1, expected 0 (granted in the cycle before, now behind lane %0d on bus %0d of group %0d, bus pointer %0d)",
                                               l, banked.bank[l], banked.reason[l].other, l / SHARE,
                                               banked.bank[l] / GROUP_BANKS, banked.reason[l].pointer));
              else
                fail("port stage", $sformatf("lane %0d bank %0d granted 1, expected 0 (behind %slane %0d on bus %0d of group %0d, bus pointer %0d)",
                                             l, banked.bank[l], urgency,
                                             banked.reason[l].other, l / SHARE, banked.bank[l] / GROUP_BANKS,
                                             banked.reason[l].pointer));
            OUTBID:
              fail("bank stage", $sformatf("lane %0d bank %0d granted 1, expected 0 (bank went to %sport %0d, bank pointer %0d)",
                                           l, banked.bank[l], urgency,
                                           banked.reason[l].other, banked.reason[l].pointer));
            default:
              fail("written", $sformatf("lane %0d bank %0d granted 1, expected 0 (bank written)", l, banked.bank[l]));
          endcase
      end
    end
    grants += $countones(effective);
    if (banked.after_reset)
      reset_grants += $countones(effective);

    for (int b = 0; b < BANKS; b++) begin
      int holders;
      holders = 0;
      for (int l = 0; l < LANES; l++)
        if (effective[l] && banked.bank[l] == b) begin
          holders++;
          if (holders == 1)
            first_lane = l;
          else
            fail("bank", $sformatf("bank %0d granted to lanes %0d and %0d in one cycle", b, first_lane, l));
          if (written_last[b])
            fail("write slot", $sformatf("read of bank %0d granted to lane %0d in the write slot", b, l));
        end
    end

    for (int a = 0; a < LANES; a++)
      for (int c = a + 1; c < LANES; c++)
        if (a / SHARE == c / SHARE && effective[a] && effective[c]
            && banked.bank[a] / GROUP_BANKS == banked.bank[c] / GROUP_BANKS)
          fail("port", $sformatf("lanes %0d and %0d of port %0d granted banks %0d and %0d of group %0d, two words on one bus",
                                 a, c, a / SHARE, banked.bank[a], banked.bank[c], banked.bank[a] / GROUP_BANKS));

    // starvation under continuous contention
    if (watch)
      for (int l = 0; l < LANES; l++)
        if (banked.valid[l]) begin
          waiting[l] = effective[l] ? 0 : waiting[l] + 1;
          if (waiting[l] > longest[l])
            longest[l] = waiting[l];
          if (bound[l] >= 0 && waiting[l] > bound[l] && !starved[l]) begin
            starved[l] = 1;
            fail({"starvation in ", scenario}, $sformatf("lane %0d waited %0d cycles for bank %0d in %s, bound %0d",
                                         l, waiting[l], banked.bank[l], scenario, bound[l]));
          end
        end

    // words on the buses, two cycles after their bank stage
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++) begin
        if (late[g][p].valid) begin
          words++;
          if (bus_word[g][p] !== late[g][p].word)
            fail("data", $sformatf("bus %0d of group %0d carries %h, expected %h from bank %0d row %0d for lane %0d",
                                   p, g, bus_word[g][p], late[g][p].word, late[g][p].bank, late[g][p].row,
                                   late[g][p].lane));
        end
        late[g][p] = soon[g][p];
        soon[g][p].valid = 0;
      end

    // grants of this cycle move the bus pointers after this cycle's port stage, below
    moved_before = moved;
    moved = '0;
    if (!rst)
      moved = banked.chosen & banked.valid;

    // Bank stage of the requests of the cycle before: round robin over ports, and no read in the
    // cycle of a write. The dut clears the stage at a reset.
    if (rst) begin
      ported.valid  = '0;
      ported.passed = '0;
      ported.urgent = 0;
    end
    ported.chosen = '0;
    for (int b = 0; b < BANKS; b++) begin
      int contenders;
      owner[b]   = -1;
      contenders = 0;
      for (int i = 0; i < PORTS; i++) begin
        int p;
        p = (bank_next[b] + i) % PORTS;
        for (int k = 0; k < SHARE; k++)
          if (ported.passed[p * SHARE + k] && ported.bank[p * SHARE + k] == b) begin
            contenders++;
            if (owner[b] < 0)
              owner[b] = p;
          end
      end
      if (contenders > 1)
        bank_conflicts++;
      if (ported.urgent && ported.bank[0] == b) begin
        if (owner[b] != 0 && !write_enable[b])
          urgent_ahead_of_bank++;
        owner[b] = 0;
      end
      for (int l = 0; l < LANES; l++)
        if (ported.passed[l] && ported.bank[l] == b)
          if (write_enable[b])
            ported.reason[l] = '{WRITTEN, -1, bank_next[b], 0, 0};
          else if (owner[b] == l / SHARE)
            ported.reason[l] = '{WON, -1, bank_next[b], 0, ported.urgent && l == 0};
          else
            ported.reason[l] = '{OUTBID, owner[b], bank_next[b], 0, ported.urgent && ported.bank[0] == b};
      if (write_enable[b]) begin
        if (contenders > 0)
          blocked_reads++;
        owner[b] = -1;
      end else if (owner[b] >= 0) begin
        bank_next[b] = (owner[b] + 1) % PORTS;
      end
      if (bank_read[b] !== (owner[b] >= 0))
        fail("bank_read", $sformatf("bank_read %0d is %0b with %0d lanes granted", b, bank_read[b], owner[b] >= 0));
      if (bank_read[b] === 1'b1 && write_enable[b])
        fail("write slot", $sformatf("bank_read %0d in the write slot", b));
    end

    for (int l = 0; l < LANES; l++)
      if (ported.passed[l]) begin
        ported.chosen[l] = owner[ported.bank[l]] == l / SHARE;
        if (!ported.chosen[l])
          lost_bank++;
      end

    for (int p = 0; p < PORTS; p++)
      if ($countones(ported.chosen[p * SHARE +: SHARE]) > 1)
        double_grants++;

    // a granted bank is read on this edge, after the writes of earlier cycles
    for (int l = 0; l < LANES; l++)
      if (ported.chosen[l]) begin
        group = ported.bank[l] / GROUP_BANKS;
        if (!known[ported.bank[l]][ported.row[l]])
          unchecked_words++;
        else if (!soon[group][l / SHARE].valid) begin
          soon[group][l / SHARE].valid = 1;
          soon[group][l / SHARE].word  = memory[ported.bank[l]][ported.row[l]];
          soon[group][l / SHARE].lane  = l;
          soon[group][l / SHARE].bank  = ported.bank[l];
          soon[group][l / SHARE].row   = ported.row[l];
        end
      end

    for (int b = 0; b < BANKS; b++)
      if (write_enable[b]) begin
        memory[b][write_row] = write_word;
        known[b][write_row]  = 1;
        written++;
      end
    written_last = write_enable;

    // port stage of this cycle's requests, against the pointers as they were before this
    // cycle's grants
    entering.passed = '0;
    entering.chosen = '0;
    entering.urgent = 0;
    if (rst) begin
      for (int p = 0; p < PORTS; p++) begin
        port_first[p] = 0;
        for (int g = 0; g < GROUPS; g++)
          bus_first[g][p] = 0;
      end
      for (int b = 0; b < BANKS; b++)
        bank_next[b] = 0;
      moved = '0;
    end else begin
      // per bus, the first requester from the bus pointer on, or an urgent lane 0
      entering.urgent = request_urgent && request_valid[0];
      if (entering.urgent)
        urgent_reads++;
      for (int p = 0; p < PORTS; p++)
        for (int g = 0; g < GROUPS; g++) begin
          int requesters;
          int leader;
          int alternative;
          bit forced;
          requesters  = 0;
          leader      = -1;
          alternative = -1;
          for (int i = 0; i < SHARE; i++) begin
            int l;
            l = p * SHARE + (bus_first[g][p] + i) % SHARE;
            if (request_valid[l] && request_bank[l] / GROUP_BANKS == g) begin
              requesters++;
              if (requesters == 1)
                leader = l;
            end
          end
          forced = p == 0 && entering.urgent && request_bank[0] / GROUP_BANKS == g;
          if (forced) begin
            if (leader != 0)
              urgent_ahead_of_bus++;
            leader = 0;
          end
          if (leader >= 0)
            entering.passed[leader] = 1;
          for (int i = 0; i < SHARE; i++) begin
            int l;
            bit again;
            l     = p * SHARE + (bus_first[g][p] + i) % SHARE;
            again = moved_before[l] && moved_bank[l] / GROUP_BANKS == g;
            if (request_valid[l] && request_bank[l] / GROUP_BANKS == g && l != leader) begin
              entering.reason[l] = '{BEHIND, leader, bus_first[g][p], again, forced};
              if (again)
                passed_after_grant++;
            end
          end
          if (requesters > 1) begin
            port_conflicts++;
            for (int i = 0; i < SHARE; i++) begin
              int l;
              l = p * SHARE + (port_first[p] + i) % SHARE;
              if (alternative < 0 && request_valid[l] && request_bank[l] / GROUP_BANKS == g)
                alternative = l;
            end
            if (alternative != leader)
              port_pointer_differs++;
          end
        end

      for (int a = 0; a < LANES; a++)
        for (int c = a + 1; c < LANES; c++)
          if (a / SHARE == c / SHARE && request_valid[a] && request_valid[c]
              && request_bank[a] == request_bank[c])
            same_bank_conflicts++;

      // a grant moves its bus pointer at the edge of its outcome; the port pointer only feeds a
      // count
      for (int l = 0; l < LANES; l++)
        if (moved[l]) begin
          moved_bank[l] = banked.bank[l];
          bus_first[banked.bank[l] / GROUP_BANKS][l / SHARE] = (l % SHARE + 1) % SHARE;
          port_first[l / SHARE] = (l % SHARE + 1) % SHARE;
        end
    end

    for (int l = 0; l < LANES; l++) begin
      entering.valid[l] = !rst && request_valid[l];
      entering.bank[l]  = request_bank[l];
      entering.row[l]   = request_row[l];
    end
    entering.after_reset = first_after_reset;

    banked = ported;
    if (rst) begin
      banked.valid  = '0;
      banked.chosen = '0;
    end
    ported = entering;
  end

  // sequence
  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic contend(input mode_t which, input string name, input int length);
    mode = IDLE;
    step(6);
    mode = which;
    step(4);
    scenario = name;
    for (int l = 0; l < LANES; l++) begin
      bound[l]   = wait_bound(which, l);
      waiting[l] = 0;
      longest[l] = 0;
      starved[l] = 0;
    end
    watch = 1;
    step(length);
    watch = 0;
    $write("%s: longest wait by lane", name);
    for (int l = 0; l < LANES; l++)
      $write(" %0d", longest[l]);
    $write(", bound");
    for (int l = 0; l < LANES; l++)
      if (bound[l] < 0)
        $write(" -");
      else
        $write(" %0d", bound[l]);
    $display("");
  endtask

  task automatic meet(input int lane, input int bank, input int offset);
    mode        = IDLE;
    step(6);
    meet_lane   = lane;
    meet_bank   = bank;
    meet_row    = $urandom_range(BANK_ROWS - 1, 0);
    meet_offset = offset;
    meet_urgent = lane == 0;
    meet_time   = 0;
    meet_stage  = -1;
    meet_write  = -1;
    meet_old    = memory[bank][meet_row];
    mode        = MEET;
    step(16);
    mode        = IDLE;
    if (meet_write < 0 || meet_stage < 0)
      fail("meet", $sformatf("lane %0d: no read or write of bank %0d row %0d", lane, bank, meet_row));
  endtask

  task automatic require(input string name, input longint count);
    $display("%s %0d", name, count);
    if (count == 0)
      fail("coverage", $sformatf("no %s in the run", name));
  endtask

  initial begin
    int cycles;
    int segment;
    longint start;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200000;
    for (int l = 0; l < LANES; l++) begin
      request_bank[l]   = '0;
      request_group[l]  = '0;
      request_member[l] = '0;
      request_row[l]    = '0;
    end
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < PORTS; p++) begin
        soon[g][p].valid = 0;
        late[g][p].valid = 0;
      end

    // every word written once, under uniform traffic
    mode          = RANDOM;
    valid_percent = 70;
    spread        = 0;
    step(BANKS * BANK_ROWS + 8);

    // random traffic in segments, with a reset now and then
    urgent_percent = 3;
    segment = 0;
    start   = cycle;
    while (cycle - start < cycles) begin
      case ($urandom_range(5, 0))
        0: begin valid_percent = 60; write_percent = 5;  spread = 0; end
        1: begin valid_percent = 95; write_percent = 10; spread = 0; end
        2: begin valid_percent = 90; write_percent = 10; spread = 1; end
        3: begin valid_percent = 90; write_percent = 25; spread = 2; end
        4: begin valid_percent = 20; write_percent = 2;  spread = 0; end
        default: begin valid_percent = 85; write_percent = 10; spread = 3; end
      endcase
      focus = $urandom_range(BANKS - 1, 0) % (spread == 2 ? BANKS : GROUPS);
      step(500);
      segment++;
      if (segment % 20 == 0)
        reset_hold = $urandom_range(3, 1);
    end

    // a read and a write of one word, the write a cycle before, in and after the read's bank
    // stage, from an ordinary lane and from a forced scrub read in lane 0
    for (int offset = -1; offset <= 1; offset++) begin
      meet(4, 9, offset);
      meet(0, 22, offset);
    end

    // continuous contention
    contend(ONE_BANK, "one_bank", 400);
    contend(ONE_GROUP, "one_group", 400);
    contend(BUSY_MATE, "busy_mate", 400);
    contend(POINTER_LOSS, "pointer_loss", 400);
    mode = IDLE;
    step(8);

    $display("cycles %0d", cycle);
    $display("lane checks %0d", lane_checks);
    $display("grants %0d", grants);
    require("words checked", words);
    $display("words not checked (row not yet written) %0d", unchecked_words);
    require("bank writes", written);
    require("port conflicts", port_conflicts);
    require("same-bank conflicts in a port", same_bank_conflicts);
    require("bank conflicts between ports", bank_conflicts);
    require("port winners losing their bank", lost_bank);
    require("requests blocked by a write", blocked_reads);
    require("ports with two grants in a cycle", double_grants);
    require("lanes passed over in the cycle after their grant", passed_after_grant);
    require("port conflicts that one pointer per port would decide otherwise", port_pointer_differs);
    require("urgent reads", urgent_reads);
    require("urgent reads ahead of their bus pointer", urgent_ahead_of_bus);
    require("urgent reads ahead of their bank pointer", urgent_ahead_of_bank);
    require("grants in the first cycle after a reset", reset_grants);
    require("reads with their bank stage a cycle before their write", meet_reads[0]);
    require("reads with their bank stage in the cycle of their write", meet_reads[1]);
    require("reads with their bank stage a cycle after their write", meet_reads[2]);
    require("reads replayed after their write", meet_replays);
    foreach (failed[check])
      $display("check %s failed %0d times", check, failed[check]);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAILED %0d", failures);
      $fatal(1, "testbench failed");
    end
  end

endmodule

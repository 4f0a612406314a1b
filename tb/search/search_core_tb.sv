`timescale 1ns / 1ps

module search_core_tb;
  import skn_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_lookup;

  assign rst_lookup = rst;

  always #5 clk = !clk;

  // dut
  logic         lookup_valid = 1'b0;
  logic         lookup_ready;
  logic [8:0]   lookup_tag = '0;
  logic [1:0]   lookup_dict = '0;
  logic [127:0] lookup_value = '0;
  logic         result_valid;
  logic         result_ready = 1'b1;
  logic [8:0]   result_tag;
  logic [13:0]  result_position;
  logic         result_found;
  logic         result_uncorrectable;
  logic         result_invalid;
  logic         load_start = 1'b0;
  logic         load_mapping = 1'b0;
  logic         load_done = 1'b0;
  logic         write_valid = 1'b0;
  logic         write_ready;
  logic [13:0]  write_address = '0;
  logic [127:0] write_data = '0;
  logic [15:0]  scrub_interval = '0;
  logic         inject_request = 1'b0;
  logic         inject_answer;
  logic         inject_refused;
  logic         inject_table = 1'b0;
  logic [13:0]  inject_address = '0;
  logic [7:0]   inject_bit0 = '0;
  logic [7:0]   inject_bit1 = '0;
  logic         inject_two = 1'b0;
  logic [3:0]   event_replays;
  logic         event_corrected;
  logic         event_uncorrectable;
  logic [31:0]  bank_read_strobe;
  logic         store_valid;
  descriptor_t  descriptor;

  search_core dut (.*);

  // image and known damage
  logic [127:0] image [16384];
  logic [1:0]   bank_damage [16384];
  logic [1:0]   table_damage [16384];
  int           bases [4];
  int           sizes [4];
  logic         block_mapping;
  string        case_name;
  int           failures = 0;

  // counters
  longint cycle = 0;
  longint corrected_events = 0;
  longint uncorrectable_events = 0;
  longint replay_events = 0;
  longint bank_reads [32];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      corrected_events     <= corrected_events + longint'(event_corrected);
      uncorrectable_events <= uncorrectable_events + longint'(event_uncorrectable);
      replay_events        <= replay_events + longint'(event_replays);
      for (int b = 0; b < 32; b++)
        bank_reads[b] <= bank_reads[b] + longint'(bank_read_strobe[b]);
    end
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // lanes of one port share one return bus per group of banks, so two of them must never be
  // reading the same group in one cycle
  logic [1:0] reading_group [12];
  logic [11:0] reading_valid;

  for (genvar l = 0; l < 12; l++) begin : lane_probes
    assign reading_valid[l] = dut.lanes[l].lane.reading.valid;
    assign reading_group[l] = dut.lanes[l].lane.reading_bank[4:3];
  end

  always @(posedge clk)
    if (!rst)
      for (int a = 0; a < 12; a++)
        for (int b = a + 1; b < 12; b++)
          if (a / search_pkg::SHARE == b / search_pkg::SHARE && reading_valid[a] && reading_valid[b]
              && reading_group[a] == reading_group[b])
            fail($sformatf("lanes %0d and %0d read group %0d on one bus", a, b, reading_group[a]));

  // a forced scrub read is granted at its first offer unless a write holds its bank in the bank
  // stage, the cycle after the offer; the lane learns the outcome a cycle later
  longint urgent_offers = 0;
  logic   urgent_last = 1'b0;
  logic [4:0] urgent_bank = '0;
  logic   urgent_outcome = 1'b0;
  logic   urgent_blocked = 1'b0;

  always @(posedge clk) begin
    urgent_last    <= !rst && dut.scrub_urgent && dut.request_valid[0];
    urgent_bank    <= dut.request_bank[0];
    urgent_outcome <= !rst && urgent_last;
    urgent_blocked <= dut.bank_write_enable[urgent_bank];
    if (!rst && dut.scrub_urgent && dut.request_valid[0])
      urgent_offers <= urgent_offers + 1;
    if (!rst && urgent_outcome && !urgent_blocked && !dut.granted[0])
      fail("forced scrub read lost its bank");
  end

  // Forced scrub read in lane 0 in the cycle after a choice whose decision ended its lookup,
  // with the lane's result register free so that the context is freed at once. The context is
  // watched until a new lookup is dispatched into it, inside the window in which a stale probe
  // of the old lookup would still be in flight.
  longint displaced_finished = 0;
  longint displaced_redispatched = 0;
  int     displaced_context = -1;
  int     displaced_age = 0;

  always @(posedge clk)
    if (rst) begin
      displaced_context <= -1;
    end else begin
      if (dut.lanes[0].lane.scrub_take && dut.lanes[0].lane.choice_valid
          && dut.lanes[0].lane.choice_dropped && dut.lanes[0].lane.move
          && dut.lanes[0].lane.finished_pick == dut.lanes[0].lane.choice_number) begin
        displaced_finished <= displaced_finished + 1;
        displaced_context  <= int'(dut.lanes[0].lane.choice_number);
        displaced_age      <= 0;
      end else if (displaced_context >= 0) begin
        displaced_age <= displaced_age + 1;
        if (dut.dispatch_valid[0] && int'(dut.lanes[0].lane.free_pick) == displaced_context) begin
          displaced_redispatched <= displaced_redispatched + 1;
          displaced_context      <= -1;
        end else if (displaced_age >= 12)
          displaced_context <= -1;
      end
    end

  // After a core reset the lanes hold no lookup, so no bank is read and no result leaves until a
  // lookup taken after the reset has passed the top table. The window is shorter than the table.
  int after_reset = -1;

  always @(posedge clk)
    if (rst)
      after_reset <= 0;
    else if (after_reset >= 0) begin
      after_reset <= after_reset < 12 ? after_reset + 1 : -1;
      if (after_reset > 0 && scrub_interval == 0 && bank_read_strobe != '0)
        fail($sformatf("bank read in cycle %0d after a core reset, banks %h", after_reset - 1,
                       bank_read_strobe));
      if (result_valid)
        fail($sformatf("result for tag %0d in cycle %0d after a core reset", result_tag, after_reset));
    end

  // reference lookup
  typedef struct {
    bit found;
    int position;
    bit uncorrectable;
    int corrected;
  } answer_t;

  function automatic answer_t reference(input int dict, input logic [127:0] value);
    answer_t answer;
    int      base;
    int      size;
    int      height;
    int      position;
    int      step;
    int      index;
    logic [1:0] damage;
    answer   = '{0, 0, 0, 0};
    base     = bases[dict];
    size     = sizes[dict];
    height   = $clog2(size + 1);
    position = 0;
    for (int level = 0; level < height; level++) begin
      step  = 1 << (height - 1 - level);
      index = position + step - 1;
      if (index >= size)
        continue;
      damage = level < 5 ? table_damage[base + index] : bank_damage[base + index];
      if (damage >= 2) begin
        answer.uncorrectable = 1;
        answer.position      = position;
        return answer;
      end
      if (damage == 1)
        answer.corrected++;
      if (value == image[base + index]) begin
        answer.found    = 1;
        answer.position = index;
        return answer;
      end
      if (value > image[base + index])
        position += step;
    end
    answer.position = position;
    return answer;
  endfunction

  function automatic int level_of(input int dict, input int address);
    int index;
    int height;
    int level;
    index  = address - bases[dict];
    height = $clog2(sizes[dict] + 1);
    level  = height - 1;
    if (index < 0 || index >= sizes[dict])
      return 99;
    while (((index + 1) & ((1 << (height - 1 - level)) - 1)) != 0 || ((index + 1) >> (height - 1 - level)) % 2 == 0)
      level--;
    return level;
  endfunction

  // image building
  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic build_image(input int dict_sizes [4]);
    int next;
    logic [127:0] value;
    for (int a = 0; a < 16384; a++) begin
      image[a]        = '0;
      bank_damage[a]  = '0;
      table_damage[a] = '0;
    end
    next = 1;
    for (int d = 0; d < 4; d++) begin
      bases[d] = dict_sizes[d] == 0 ? 0 : next;
      sizes[d] = dict_sizes[d];
      value    = {$urandom_range(3, 0), 124'b0} | 128'($urandom);
      for (int i = 0; i < dict_sizes[d]; i++) begin
        image[next + i] = value;
        value += 128'(1 + $urandom_range(3, 0)) + (random_wide() >> (15 + $urandom_range(3, 0)));
      end
      next += dict_sizes[d];
    end
    image[0] = '0;
    for (int d = 0; d < 4; d++)
      image[0] |= {96'b0, 2'b0, 14'(sizes[d]), 2'b0, 14'(bases[d])} << (32 * d);
  endtask

  task automatic read_image(input string path);
    logic [127:0] descriptor_word;
    $readmemh(path, image);
    descriptor_word = image[0];
    for (int d = 0; d < 4; d++) begin
      bases[d] = int'(descriptor_word[32*d +: 14]);
      sizes[d] = int'(descriptor_word[32*d + 16 +: 14]);
    end
    for (int a = 0; a < 16384; a++) begin
      bank_damage[a]  = '0;
      table_damage[a] = '0;
    end
  endtask

  // load_done follows the last write at once, as the loader fifo can deliver it; a load that
  // stops at cut_at gets a core reset instead and the rest of its writes and load_done after it
  // with inject_at set, an injection request for that entry comes in the cycle before load_start
  task automatic load_image(input logic mapping, input int cut_at = -1, input int inject_at = -1);
    int a;
    block_mapping = mapping;
    @(negedge clk);
    if (inject_at >= 0) begin
      inject_request = !inject_request;
      inject_table   = 1'b0;
      inject_address = 14'(inject_at);
      inject_bit0    = 8'd9;
      inject_two     = 1'b0;
      @(negedge clk);
    end
    load_start   = 1'b1;
    load_mapping = mapping;
    @(negedge clk);
    load_start = 1'b0;
    a = 0;
    while (a < 16384) begin
      @(negedge clk);
      if (a == cut_at) begin
        write_valid = 1'b0;
        pulse_reset(3);
        cut_at = -1;
      end
      write_valid   = 1'b1;
      write_address = 14'(a);
      write_data    = image[a];
      if (write_ready)
        a++;
    end
    @(negedge clk);
    write_valid = 1'b0;
    load_done   = 1'b1;
    @(negedge clk);
    load_done = 1'b0;
    for (int a2 = 0; a2 < 16384; a2++) begin
      bank_damage[a2]  = '0;
      table_damage[a2] = '0;
    end
  endtask

  // Reset is asserted and released between edges. Releasing it on a rising edge would race the
  // flops here, because Verilator runs a delayed assignment in an initial block as a blocking one.
  // No port may accept during the reset, and both must accept in the first cycle after it.
  task automatic pulse_reset(input int cycles);
    rst = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (lookup_ready || write_ready || result_valid)
        fail($sformatf("port open in reset: lookup_ready %0b write_ready %0b result_valid %0b",
                       lookup_ready, write_ready, result_valid));
    end
    rst = 1'b0;
    #1;
    if (!lookup_ready || !write_ready)
      fail($sformatf("port closed in the first cycle after the reset: lookup_ready %0b write_ready %0b",
                     lookup_ready, write_ready));
    for (int t = 0; t < 512; t++)
      pending[t] = 0;
  endtask

  // lookups
  int           query_dict [$];
  logic [127:0] query_value [$];
  int           query_found [$];
  int           query_position [$];
  answer_t      expected [512];
  bit           pending [512];
  int           outstanding = 0;
  int           received = 0;
  int           corrected_expected = 0;
  int           uncorrectable_expected = 0;
  int           flagged = 0;
  bit           expect_invalid = 0;
  bit           start_now = 0;
  int           ready_percent = 100;

  function automatic logic [127:0] pick_value(input int dict);
    int choice;
    int index;
    choice = $urandom_range(99, 0);
    if (sizes[dict] == 0 || choice < 15)
      return choice < 5 ? '0 : choice < 10 ? '1 : random_wide();
    index = $urandom_range(sizes[dict] - 1, 0);
    if (choice < 60)
      return image[bases[dict] + index];
    if (choice < 80)
      return image[bases[dict] + index] + 128'd1;
    return image[bases[dict] + index] - 128'd1;
  endfunction

  task automatic queue_random(input int count, input int dict_mask);
    int dict;
    for (int q = 0; q < count; q++) begin
      do dict = $urandom_range(3, 0); while (!dict_mask[dict]);
      query_dict.push_back(dict);
      query_value.push_back(pick_value(dict));
      query_found.push_back(-1);
      query_position.push_back(-1);
    end
  endtask

  // the last entries of every dictionary and the values around them
  task automatic queue_ends();
    int address;
    for (int d = 0; d < 4; d++)
      for (int i = 1; i <= 3 && i <= sizes[d]; i++) begin
        address = bases[d] + sizes[d] - i;
        for (int q = 0; q < 3; q++) begin
          query_dict.push_back(d);
          query_found.push_back(-1);
          query_position.push_back(-1);
          query_value.push_back(q == 0 ? image[address] : q == 1 ? image[address] + 128'd1
                                                                 : image[address] - 128'd1);
        end
      end
  endtask

  // traffic that a reset cuts off, results unchecked
  task automatic traffic_into_reset(input int cycles, input int length = 4);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      lookup_valid = 1'b1;
      lookup_dict  = 2'($urandom_range(3, 0));
      lookup_value = pick_value(int'(lookup_dict));
      lookup_tag   = 9'(c);
      result_ready = $urandom_range(1, 0) == 1;
    end
    lookup_valid = 1'b0;
    result_ready = 1'b1;
    pulse_reset(length);
  endtask

  // lines of "ROW COLUMN DICT VALUE FOUND POSITION PROBE_ADDRESSES..."
  task automatic queue_vectors(input string path, input int limit);
    int           file;
    string        line;
    int           row;
    int           column;
    int           dict;
    logic [127:0] value;
    int           found;
    int           position;
    int           count;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while (count < limit && $fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %h %d %d", row, column, dict, value, found, position) != 6) begin
        fail($sformatf("unparsed vector line: %s", line));
        continue;
      end
      query_dict.push_back(dict);
      query_value.push_back(value);
      query_found.push_back(found);
      query_position.push_back(position);
      count++;
    end
    $fclose(file);
    if (count == 0)
      fail($sformatf("no vectors in %s", path));
    $display("%0d lookups read from %s", count, path);
  endtask

  task automatic run_queries(input string label);
    int     tag;
    int     total;
    longint first;
    longint last;
    total      = query_dict.size();
    received   = 0;
    tag        = 0;
    first      = cycle;
    fork
      begin
        // inputs change at the falling edge, and a transfer is counted for the next rising edge
        while (query_dict.size() > 0) begin
          if (!start_now)
            @(negedge clk);
          start_now = 0;
          if (pending[tag]) begin
            lookup_valid = 1'b0;
            continue;
          end
          lookup_valid = 1'b1;
          lookup_tag   = 9'(tag);
          lookup_dict  = 2'(query_dict[0]);
          lookup_value = query_value[0];
          if (!lookup_ready)
            continue;
          expected[tag] = reference(query_dict[0], query_value[0]);
          if (query_found[0] >= 0 && (int'(expected[tag].found) != query_found[0]
                                      || expected[tag].position != query_position[0]))
            fail($sformatf("vector for dict %0d value %h says %0d %0d, the reference %0b %0d",
                           query_dict[0], query_value[0], query_found[0], query_position[0],
                           expected[tag].found, expected[tag].position));
          corrected_expected += expected[tag].corrected;
          uncorrectable_expected += int'(expected[tag].uncorrectable);
          pending[tag] = 1;
          void'(query_dict.pop_front());
          void'(query_value.pop_front());
          void'(query_found.pop_front());
          void'(query_position.pop_front());
          tag = (tag + 1) % 512;
        end
        @(negedge clk);
        lookup_valid = 1'b0;
      end
      begin
        while (received < total) begin
          @(negedge clk);
          result_ready = $urandom_range(99, 0) < ready_percent;
          if (result_valid && result_ready)
            check_result();
        end
        @(negedge clk);
        result_ready = 1'b1;
      end
    join
    last = cycle;
    $display("%s: %0d lookups in %0d cycles, %0.3f lookups per cycle", label, total, last - first,
             real'(total) / real'(last - first));
  endtask

  task automatic check_result();
    int tag;
    tag = int'(result_tag);
    received++;
    if (!pending[tag]) begin
      fail($sformatf("result for tag %0d that is not outstanding", tag));
      return;
    end
    pending[tag] = 0;
    if (result_invalid != expect_invalid)
      fail($sformatf("tag %0d invalid %0b", tag, result_invalid));
    if (expect_invalid) begin
      if (result_found || result_position != 0)
        fail($sformatf("tag %0d on an invalid store gave found %0b position %0d", tag, result_found,
                       result_position));
      return;
    end
    if (result_uncorrectable)
      flagged++;
    if (result_found != expected[tag].found || int'(result_position) != expected[tag].position
        || result_uncorrectable != expected[tag].uncorrectable)
      fail($sformatf("tag %0d got found %0b position %0d uncorrectable %0b, expected %0b %0d %0b", tag,
                     result_found, result_position, result_uncorrectable, expected[tag].found,
                     expected[tag].position, expected[tag].uncorrectable));
  endtask

  // error injection
  task automatic wait_answer(input string label, input bit refusal);
    int waited = 0;
    while (inject_answer != inject_request && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (inject_answer != inject_request)
      fail($sformatf("%s: injection not answered in %0d cycles", label, waited));
    else if (inject_refused != refusal)
      fail($sformatf("%s: injection answered %s", label, inject_refused ? "refused" : "done"));
  endtask

  task automatic inject(input bit to_table, input int address, input int bit0, input int bit1, input bit two);
    @(posedge clk);
    inject_request <= !inject_request;
    inject_table   <= to_table;
    inject_address <= 14'(address);
    inject_bit0    <= 8'(bit0);
    inject_bit1    <= 8'(bit1);
    inject_two     <= two;
    @(posedge clk);
    wait_answer($sformatf("injection into entry %0d", address), 1'b0);
    repeat (8) @(posedge clk);
    if (to_table)
      table_damage[address] = table_damage[address] + (two ? 2'd2 : 2'd1);
    else
      bank_damage[address] = bank_damage[address] + (two ? 2'd2 : 2'd1);
  endtask

  task automatic check_events(input string label);
    repeat (40) @(posedge clk);
    if (corrected_events != longint'(corrected_expected))
      fail($sformatf("%s: %0d corrected events, expected %0d", label, corrected_events, corrected_expected));
    if (uncorrectable_events != longint'(uncorrectable_expected))
      fail($sformatf("%s: %0d uncorrectable events, expected %0d", label, uncorrectable_events,
                     uncorrectable_expected));
    $display("%s: %0d corrected and %0d uncorrectable events, %0d flagged results", label,
             corrected_events, uncorrectable_events, flagged);
  endtask

  task automatic clear_events();
    repeat (40) @(posedge clk);
    corrected_events       = 0;
    uncorrectable_events   = 0;
    corrected_expected     = 0;
    uncorrectable_expected = 0;
    flagged                = 0;
  endtask

  // address in dictionary d at level l, found by walking down a random path
  function automatic int address_at(input int dict, input int level);
    int height;
    int position;
    int step;
    height   = $clog2(sizes[dict] + 1);
    position = 0;
    for (int l = 0; l < level; l++) begin
      step = 1 << (height - 1 - l);
      if ($urandom_range(1, 0) == 1 && position + 2 * step - 1 < sizes[dict])
        position += step;
    end
    return bases[dict] + position + (1 << (height - 1 - level)) - 1;
  endfunction

  task automatic queue_through(input int dict, input int address, input int count);
    for (int q = 0; q < count; q++) begin
      query_dict.push_back(dict);
      query_found.push_back(-1);
      query_position.push_back(-1);
      case (q % 4)
        0: query_value.push_back(image[address]);
        1: query_value.push_back(image[address] + 128'd1);
        2: query_value.push_back(image[address] - 128'd1);
        default: query_value.push_back(pick_value(dict));
      endcase
    end
  endtask

  // a reset into full lanes, then a lookup in the first cycle after it
  task automatic reset_and_lookup(input int length);
    traffic_into_reset(200, length);
    if (!store_valid)
      fail("store invalid after a core reset");
    queue_random(lookups / 16, sizes[1] + sizes[2] + sizes[3] == 0 ? 4'h1 : 4'hF);
    start_now = 1;
    run_queries($sformatf("after a reset of %0d cycles", length));
  endtask

  // every scrub read forced, against lookups that end on an equal entry above the last level
  task automatic forced_scrub_against_ends();
    int target;
    force dut.scrub.waited = 13'd4096;
    scrub_interval <= 16'd1;
    for (int q = 0; q < 3000; q++) begin
      target = address_at(0, $urandom_range(10, 5));
      query_dict.push_back(0);
      query_value.push_back(image[target]);
      query_found.push_back(-1);
      query_position.push_back(-1);
    end
    run_queries("forced scrub against ended choices");
    scrub_interval <= 16'd0;
    release dut.scrub.waited;
    $display("forced scrub reads after a choice that ended its lookup: %0d, context dispatched again: %0d",
             displaced_finished, displaced_redispatched);
    if (displaced_redispatched == 0)
      fail("no context dispatched again after a forced scrub read displaced its ended choice");
  endtask

  int lookups;
  string image_path;
  string lookups_path;

  initial begin
    int dict_sizes [4];
    int target;
    int level;
    int seed;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "uniform";
    if (!$value$plusargs("lookups=%d", lookups))
      lookups = 4000;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int b = 0; b < 32; b++)
      bank_reads[b] = 0;

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // lookups before any load
    expect_invalid = 1;
    for (int d = 0; d < 4; d++) begin
      bases[d] = 0;
      sizes[d] = 0;
    end
    queue_random(20, 4'hF);
    run_queries("invalid store");
    expect_invalid = 0;

    case (case_name)
      "single_bank": dict_sizes = '{511, 0, 0, 0};
      "full":        dict_sizes = '{16383, 0, 0, 0};
      "edge":        dict_sizes = '{0, 1, 31, 600};
      "filled":      dict_sizes = '{4095, 4096, 4096, 4096};
      // sizes far from powers of two, so that lanes shorten steps at the end of a dictionary
      "ragged":      dict_sizes = '{600, 2113, 9000, 4600};
      default:       dict_sizes = '{4095, 4095, 4095, 4095};
    endcase
    if ($value$plusargs("image=%s", image_path)) begin
      read_image(image_path);
      $display("image read from %s", image_path);
    end else
      build_image(dict_sizes);
    load_image(case_name == "single_bank");

    // clean traffic, offered from the cycle after load_done
    queue_ends();
    if ($value$plusargs("vectors=%s", lookups_path))
      queue_vectors(lookups_path, lookups);
    else
      queue_random(lookups, sizes[1] + sizes[2] + sizes[3] == 0 ? 4'h1 : 4'hF);
    run_queries(case_name == "single_bank" ? "single bank" : "uniform");
    if (!store_valid)
      fail("store not valid after the load");
    for (int d = 0; d < 4; d++)
      if (descriptor[d].base != 14'(bases[d]) || descriptor[d].size != 14'(sizes[d]))
        fail($sformatf("descriptor %0d is %0d/%0d", d, descriptor[d].base, descriptor[d].size));
    check_events("clean");
    for (int b = 0; b < 32; b++)
      if (bank_reads[b] != 0 && case_name == "single_bank" && b != 0)
        fail($sformatf("bank %0d read in the single-bank case", b));

    // resets of one, two and four cycles into full lanes, each followed by a lookup in the
    // first cycle after it
    for (int length = 1; length <= 4; length *= 2)
      reset_and_lookup(length);

    // core reset in mid-traffic with the scrubber running keeps the store
    clear_events();
    scrub_interval <= 16'd1;
    traffic_into_reset(300);
    if (!store_valid)
      fail("store invalid after a core reset");
    for (int d = 0; d < 4; d++)
      if (descriptor[d].base != 14'(bases[d]) || descriptor[d].size != 14'(sizes[d]))
        fail($sformatf("descriptor %0d is %0d/%0d after a core reset", d, descriptor[d].base,
                       descriptor[d].size));
    queue_ends();
    queue_random(lookups / 4, sizes[1] + sizes[2] + sizes[3] == 0 ? 4'h1 : 4'hF);
    start_now = 1;
    run_queries("after reset");
    scrub_interval <= 16'd0;
    check_events("after reset");

    if (case_name == "uniform" || case_name == "full")
      forced_scrub_against_ends();

    // a further reset puts the scrubber back at entry 0 for the scrub pass below
    pulse_reset(2);

    // results held while the consumer stalls
    ready_percent = 30;
    queue_random(lookups / 4, sizes[1] + sizes[2] + sizes[3] == 0 ? 4'h1 : 4'hF);
    run_queries("stalled consumer");
    ready_percent = 100;

    if (case_name == "uniform" || case_name == "full") begin
      clear_events();

      // single-bit bank error
      target = address_at(0, 7);
      inject(0, target, $urandom_range(136, 0), 0, 0);
      queue_through(0, target, 200);
      run_queries("bank single");
      check_events("bank single");
      if (corrected_expected == 0)
        fail("bank single: no lookup read the damaged word");

      // double-bit bank error
      clear_events();
      target = address_at(0, 9);
      inject(0, target, 3, 130, 1);
      queue_through(0, target, 200);
      run_queries("bank double");
      check_events("bank double");
      if (flagged == 0)
        fail("bank double: no result flagged");

      // single-bit error in a top-table copy
      clear_events();
      target = address_at(0, 0);
      inject(1, target, 77, 0, 0);
      queue_through(0, target, 200);
      run_queries("table single");
      check_events("table single");

      // double-bit error in a top-table copy
      clear_events();
      target = address_at(0, 3);
      inject(1, target, 136, 0, 1);
      queue_through(0, target, 200);
      run_queries("table double");
      check_events("table double");
      if (flagged == 0)
        fail("table double: no result flagged");

      // scrub pass: bank words repaired, copies refreshed, copy of an uncorrectable source marked
      target = address_at(0, 4);
      inject(0, target, 10, 20, 1);
      clear_events();
      scrub_interval <= 16'd1;
      while (dut.scrub.scrub_address != 14'd100) @(posedge clk);
      while (dut.scrub.scrub_address != 14'd0) @(posedge clk);
      scrub_interval <= 16'd0;
      repeat (40) @(posedge clk);
      $display("scrub pass: %0d corrected and %0d uncorrectable events", corrected_events,
               uncorrectable_events);
      for (int a = 0; a < 16384; a++) begin
        if (bank_damage[a] == 1) begin
          corrected_expected++;
          bank_damage[a] = 0;
        end
        if (bank_damage[a] >= 2)
          uncorrectable_expected++;
        for (int d = 0; d < 4; d++)
          if (sizes[d] > 0 && a >= bases[d] && a < bases[d] + sizes[d] && level_of(d, a) < 5)
            table_damage[a] = bank_damage[a] >= 2 ? 2'd2 : 2'd0;
      end
      check_events("scrub pass");

      // the mark outlives a core reset
      clear_events();
      pulse_reset(3);
      queue_through(0, target, 200);
      queue_random(lookups / 4, 4'hF);
      run_queries("after scrub");
      check_events("after scrub");
      if (flagged == 0)
        fail("after scrub: no result flagged by the marked copy");

      // a root copy refreshed by the scrubber, injected in the cycle of that write: the
      // injection must read the refreshed copy, leaving one flipped bit, not two; the request
      // passes the core's entry register, so it is offered in the cycle before the write
      clear_events();
      target = address_at(0, 0);
      inject(1, target, 5, 0, 0);
      scrub_interval <= 16'd1;
      do @(negedge clk);
      while (!(dut.scrub.state.name() == "WAIT_READ" && dut.scrub.result_valid
               && !dut.scrub.injecting && int'(dut.scrub.internal_address) == target));
      inject_request = !inject_request;
      inject_table   = 1'b1;
      inject_address = 14'(target);
      inject_bit0    = 8'd100;
      inject_two     = 1'b0;
      @(negedge clk);
      scrub_interval <= 16'd0;
      wait_answer("injection against a refresh", 1'b0);
      repeat (8) @(posedge clk);
      table_damage[target] = 2'd1;
      clear_events();
      queue_through(0, target, 200);
      run_queries("injection against a refresh");
      check_events("injection against a refresh");
      if (corrected_expected == 0)
        fail("injection against a refresh: no lookup read the injected copy");
    end

    if (case_name == "single_bank") begin
      scrub_interval <= 16'd1;
      queue_random(lookups, 4'h1);
      target = int'(dut.scrub.scrub_address);
      run_queries("single bank with scrub");
      scrub_interval <= 16'd0;

      // every scrub read forced, so that each is offered urgent against the single-bank probes
      force dut.scrub.waited = 13'd4096;
      scrub_interval <= 16'd1;
      queue_random(lookups, 4'h1);
      run_queries("single bank with forced scrub");
      scrub_interval <= 16'd0;
      release dut.scrub.waited;
      $display("scrub advanced %0d words under single-bank traffic", int'(dut.scrub.scrub_address) - target);
      $display("forced scrub reads offered: %0d", urgent_offers);
      if (urgent_offers == 0)
        fail("no forced scrub read under single-bank traffic");
      if (int'(dut.scrub.scrub_address) == target)
        fail("scrub made no progress under single-bank traffic");
    end

    // a load cut by a core reset leaves the store invalid even when its load_done follows
    load_image(case_name == "single_bank", 700);
    repeat (8) @(posedge clk);
    if (store_valid)
      fail("store valid after a load cut by a core reset");
    expect_invalid = 1;
    queue_random(40, 4'hF);
    run_queries("after a cut load");
    expect_invalid = 0;
    load_image(case_name == "single_bank");
    queue_ends();
    queue_random(lookups / 4, sizes[1] + sizes[2] + sizes[3] == 0 ? 4'h1 : 4'hF);
    run_queries("after the next load");
    if (!store_valid)
      fail("store not valid after the load that followed a cut one");

    // an injection that meets a load is dropped, so the first entry reads clean after it
    if (sizes[0] > 31) begin
      clear_events();
      load_image(case_name == "single_bank", -1, bases[0]);
      wait_answer("injection against a load", 1'b1);
      queue_through(0, bases[0], 40);
      run_queries("injection against a load");
      check_events("injection against a load");
    end

    $display("replays %0d", replay_events);
    if (failures == 0) begin
      $display("PASS %s", case_name);
      $finish;
    end else begin
      $display("FAILED %s with %0d errors", case_name, failures);
      $fatal(1, "testbench failed");
    end
  end

  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit))
      limit = 2000000;
    while (cycle < limit) @(posedge clk);
    $display("FAIL timeout after %0d cycles", limit);
    $fatal(1, "testbench timed out");
  end

endmodule

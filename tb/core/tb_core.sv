`timescale 1ns / 1ps

module tb_core;
  import skn_pkg::*;

  localparam int WINDOW_BASE = 315;
  localparam int HOT_BASE = 108;
  localparam int MAX_ROWS = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.5 clk = !clk;

  // settings
  string       vectors;
  int unsigned seed = 1;
  int unsigned row_percent = 90;
  int unsigned key_percent = 80;
  int unsigned reset_after = 0;
  int unsigned reset_cycles = 7;
  int unsigned config_after = 0;
  int unsigned idle_check = 1;
  int unsigned cap_setting = CREDIT_CAP;
  int unsigned rtt_setting = 108;
  int unsigned timeout = 2000000;
  int unsigned load = 1;
  int unsigned abort_at = 0;
  int unsigned ignore_credits = 0;
  int unsigned epoch_delay = 200;
  int unsigned switch_after = 0;
  real         max_cycles_per_key = 0.0;
  int          errors = 0;
  int          injected = 0;

  // dut
  logic         row_valid = 1'b0, row_ready;
  logic [143:0] row_data = '0;
  logic         key_valid, key_ready = 1'b0;
  logic [143:0] key_data;
  logic [15:0]  key_row;
  logic [15:0]  credit_total;
  logic [3:0]   credit_epoch;
  logic [3:0]   epoch = 4'd0;
  logic [15:0]  resume_row = '0;
  logic         credit_hold = 1'b0;
  logic         core_empty;
  logic         config_request = 1'b0, config_ack;
  schema_t      schema_staged = '0;
  logic         load_start = 1'b0, load_mapping = 1'b0, load_done = 1'b0, load_abort = 1'b0;
  logic         load_running = 1'b0;
  logic         load_hold;

  // the sdram unit's look-ahead load flag, here decoded in the same cycle
  assign load_hold = load_start || load_running && !load_done && !load_abort;

  always_ff @(posedge clk)
    load_running <= rst ? 1'b0 : load_hold;
  logic         write_valid = 1'b0, write_ready;
  logic [13:0]  write_address = '0;
  logic [127:0] write_data = '0;
  logic         inject_request = 1'b0, inject_table = 1'b0, inject_two = 1'b0;
  logic         inject_answer, inject_refused;
  logic [13:0]  inject_address = '0;
  logic [7:0]   inject_bit0 = '0, inject_bit1 = '0;
  logic         event_row, event_key, event_lookup, event_dropped;
  logic [2:0]   event_misses, event_longs;
  logic [3:0]   event_replays;
  logic         event_corrected, event_uncorrectable, store_valid;
  logic [31:0]  bank_read_strobe;
  logic [15:0]  max_latency;
  descriptor_t  descriptor;

  skn_core #(.WINDOW_BASE(WINDOW_BASE), .HOT_BASE(HOT_BASE), .ROW_LOOKAHEAD(1'b0)) dut (
    .clk, .rst,
    .row_valid, .row_ready, .row_data, .row_data_next(144'd0),
    .key_valid, .key_ready, .key_data, .key_row,
    .credit_total, .credit_epoch, .epoch, .resume_row, .credit_hold, .core_empty,
    .config_request, .config_ack, .schema_staged,
    .admission_cap_staged(7'(cap_setting)), .link_rtt_staged(12'(rtt_setting)),
    .load_start, .load_mapping, .load_done,
    .load_flags_copy({load_start, load_done, load_abort}), .load_hold, .write_valid, .write_ready,
    .write_address, .write_data,
    .scrub_interval(16'd0), .inject_request, .inject_table, .inject_address,
    .inject_bit0, .inject_bit1, .inject_two, .inject_answer, .inject_refused,
    .event_row, .event_key, .event_lookup, .event_misses, .event_longs, .event_dropped,
    .event_replays, .event_corrected, .event_uncorrectable, .bank_read_strobe,
    .max_latency, .store_valid, .descriptor
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  // vectors
  logic [543:0] rows [MAX_ROWS];
  logic [143:0] keys [MAX_ROWS];
  logic [127:0] image [16384];
  int           row_count, key_count;

  task automatic read_vectors();
    int          fd, code;
    logic [15:0] address;
    logic [31:0] value;
    int          strings;
    logic [13:0] maxima [4];

    fd = $fopen({vectors, "/schema.hex"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s/schema.hex", vectors);
    strings = 0;
    while ($fscanf(fd, "%h %h", address, value) == 2) begin
      if (address >= 16'h0100 && address < 16'h0120) begin
        automatic int i = int'(address - 16'h0100) / 4;
        schema_staged[i].kind        = column_kind_t'(value[1:0]);
        schema_staged[i].descending  = value[2];
        schema_staged[i].nullable    = value[3];
        schema_staged[i].nulls_first = value[4];
        schema_staged[i].width       = value[11:5];
        schema_staged[i].offset      = value[17:12];
        schema_staged[i].dictionary  = value[19:18];
      end else if (address >= 16'h0120 && address < 16'h0130)
        maxima[int'(address - 16'h0120) / 4] = value[13:0];
      else if (address == 16'h000C)
        load_mapping = value[0];
    end
    $fclose(fd);
    for (int i = 0; i < KEY_COLUMNS; i++)
      if (schema_staged[i].kind == KIND_STRING) begin
        schema_staged[i].max_size = maxima[strings];
        strings++;
      end

    fd = $fopen({vectors, "/rows.hex"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s/rows.hex", vectors);
    row_count = 0;
    while (row_count < MAX_ROWS && $fscanf(fd, "%h", rows[row_count]) == 1)
      row_count++;
    $fclose(fd);

    fd = $fopen({vectors, "/keys.hex"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s/keys.hex", vectors);
    key_count = 0;
    while (key_count < MAX_ROWS && $fscanf(fd, "%h", keys[key_count]) == 1)
      key_count++;
    $fclose(fd);

    $readmemh({vectors, "/image.hex"}, image);
    if (row_count == 0 || row_count != key_count)
      $fatal(1, "%0d rows and %0d keys in %s", row_count, key_count, vectors);
  endtask

  function automatic logic [143:0] word_of(input int row, input int index, input logic [3:0] row_epoch);
    logic [543:0] record;
    record = rows[row];
    case (index)
      0:       return {1'b1, 3'd0, row_epoch, record[543:512], record[511:408]};
      1:       return {8'd0, record[407:272]};
      2:       return {8'd0, record[271:136]};
      default: return {8'd0, record[135:0]};
    endcase
  endfunction

  // driver: core resets, the epoch that follows each of them, and the host rows
  int unsigned cycle = 0;
  int unsigned next_key = 0;
  int unsigned next_row = 0;
  int unsigned word_index = 0;
  int unsigned rows_started = 0;
  int unsigned rows_in_core = 0;
  int unsigned first_cycle [MAX_ROWS];
  logic [3:0]  taken_epoch [MAX_ROWS];
  int unsigned reset_countdown = 0;
  int unsigned epoch_countdown = 0;
  int unsigned resets_done = 0;
  int unsigned stale_dropped = 0;
  int unsigned dropped_events = 0;

  // a word discarded by the core, whose counter event comes once a row and a cycle later
  wire word_dropped = dut.row_valid && dut.row_ready && !dut.row_pass || dut.parser_dropped;

  always @(posedge clk)
    if (event_dropped)
      dropped_events <= dropped_events + 1;
  logic        reset_request = 1'b0;
  logic        hosting = 1'b0;
  int unsigned stale_words = 0;
  int unsigned stale_left = 0;
  int          stale_row = 0;
  logic [3:0]  stale_epoch = '0;
  logic [3:0]  host_epoch = '0;
  logic        host_epoch_ok;
  logic        row_dropping = 1'b0;
  int unsigned rows_dropped = 0;
  int unsigned switch_phase = 0;
  int unsigned switch_live = 0;
  int unsigned switch_stale = 6;
  int unsigned switch_dropped = 0;
  int          switch_in_flight = -1;
  int unsigned switches_done = 0;
  int unsigned reload_delay = 0;
  int unsigned idle_before_reload = 0;
  logic        load_go = 1'b0;
  int          load_phase = 0;

  assign host_epoch_ok = credit_epoch == epoch && dut.admission_unit.epoch_live;

  always @(posedge clk) begin
    automatic logic present = 1'b0;
    automatic logic current;
    cycle <= cycle + 1;

    // a row is expected to be taken only in the core's own epoch
    current = dut.admission_unit.epoch_live && row_data[139:136] == dut.credit_epoch;

    if (row_valid && row_ready) begin
      if (stale_words != 0) begin
        stale_words--;
        if (!word_dropped)
          fail("stale row word was not dropped");
        else if (switch_phase != 0)
          switch_dropped++;
        else
          stale_dropped++;
        // stale rows keep coming until shortly before the new epoch, or for a set count
        if (stale_words == 0 && (epoch_countdown > 12 || stale_left != 0)) begin
          stale_words = 4;
          stale_row   = (stale_row + 1) % row_count;
          if (stale_left != 0)
            stale_left--;
        end
        if (stale_words != 0) begin
          present = 1'b1;
          row_data <= word_of(stale_row, 4 - int'(stale_words), stale_epoch);
        end
      end else begin
        if (word_index == 0) begin
          rows_started++;
          row_dropping = !current;
          if (current) begin
            first_cycle[next_row] = cycle;
            taken_epoch[next_row] = dut.credit_epoch;
          end
        end
        if (row_dropping != word_dropped)
          fail($sformatf("row %0d word %0d %s", next_row, word_index,
                         row_dropping ? "taken outside its epoch" : "dropped in its epoch"));
        if (word_index == 3) begin
          word_index = 0;
          next_row++;
          if (row_dropping)
            rows_dropped++;
          else
            rows_in_core++;
        end else
          word_index++;
      end
    end

    // reset in mid-traffic, then a stale row from the first cycle after it
    if (reset_request && reset_countdown == 0) begin
      reset_request   = 1'b0;
      reset_countdown = reset_cycles;
      rst <= 1'b1;
    end else if (reset_countdown != 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        rst <= 1'b0;
        resets_done++;
        epoch_countdown = epoch_delay;
        next_row        = next_key;
        word_index      = 0;
        rows_started    = 0;
        rows_in_core    = 0;
        if (hosting) begin
          stale_words = 4;
          stale_epoch = epoch;
          stale_row   = int'(next_row) + 5 < row_count ? int'(next_row) + 5 : 0;
          present     = 1'b1;
          row_data <= word_of(stale_row, 0, stale_epoch);
        end
      end
    end

    // an image switch: the host keeps its unused credits, the core empties, and then a new
    // epoch and a reload follow. in a live switch the epoch starts at once, rows still in the
    // row fifo carry the old one, and credits are let through before the core is empty
    if (switch_phase == 1 && (switch_live != 0 || core_empty && word_index == 0)) begin
      switch_phase    = 2;
      epoch_countdown = 8;
    end
    if (switch_phase == 2 && dut.admission_unit.epoch_change) begin
      switch_in_flight = int'(next_row) - int'(next_key) + (word_index != 0 ? 1 : 0);
      if (switch_live != 0)
        credit_hold <= 1'b0;
    end
    if (switch_phase == 2 && switch_live != 0 && dut.credit_epoch != host_epoch && stale_words == 0
        && switch_dropped == 0 && word_index == 0 && !present) begin
      stale_words = 4;
      stale_left  = switch_stale - 1;
      stale_epoch = host_epoch;
      stale_row   = int'(next_row) % row_count;
      present     = 1'b1;
      row_data <= word_of(stale_row, 0, stale_epoch);
    end
    if (switch_phase == 2 && epoch_countdown == 0 && host_epoch_ok && core_empty && stale_words == 0
        && word_index == 0 && (switch_live == 0 || switch_dropped != 0) && idle_before_reload >= reload_delay) begin
      switch_phase = 3;
      next_row     = next_key;
      rows_started = 0;
      load_go      = 1'b1;
      credit_hold <= 1'b1;
    end
    if (switch_phase == 3 && !load_go && load_phase == 0 && store_valid) begin
      switch_phase = 0;
      credit_hold <= 1'b0;
      switches_done++;
    end

    // the tx side starts a new epoch a few cycles after a reset or a switch, from the next row
    // to key
    if (epoch_countdown != 0) begin
      epoch_countdown--;
      if (epoch_countdown == 2)
        resume_row <= 16'(next_key);
      if (epoch_countdown == 0)
        epoch <= epoch + 4'd1;
    end

    // host rows carry the epoch of the host's credits, which in a live switch stays the old one
    // until the reload
    if (switch_phase == 0 && host_epoch_ok)
      host_epoch = epoch;
    if (!present && stale_words == 0 && hosting && !rst && reset_countdown == 0 && next_row < row_count
        && (switch_phase == 0 || word_index != 0
            || switch_phase <= 2 && switch_live != 0 && dut.credit_epoch == host_epoch)
        && $urandom_range(99) < row_percent)
      if (word_index != 0 || (host_epoch_ok || switch_phase != 0) && (ignore_credits != 0
                                               || 16'(credit_total - 16'(rows_started)) != 16'd0)) begin
        present = 1'b1;
        row_data <= word_of(int'(next_row), int'(word_index), host_epoch);
      end
    if (stale_words == 0 || present)
      row_valid <= present;
  end

  // key sink: every key against the model, in row order
  logic        sinking = 1'b0;
  int unsigned worst_latency = 0;
  int unsigned first_key_cycle = 0, last_key_cycle = 0;
  real         cycles_per_key;

  always @(posedge clk) begin
    if (rst)
      worst_latency = 0;
    if (key_valid && key_ready) begin
      if (next_key >= row_count)
        fail($sformatf("key beyond the last row (row %0d)", key_row));
      else begin
        if (key_row != 16'(next_key))
          fail($sformatf("key row %0d, expected %0d", key_row, next_key));
        if (key_data != keys[next_key])
          fail($sformatf("row %0d key %036x, model %036x", next_key, key_data, keys[next_key]));
        if (cycle - first_cycle[next_key] > worst_latency)
          worst_latency = cycle - first_cycle[next_key];
      end
      if (next_key == 0)
        first_key_cycle = cycle;
      last_key_cycle = cycle;
      next_key <= next_key + 1;
    end
    // like the key FIFO, a ready stays until a key is written, and the core relies on that
    if (key_valid && !key_ready)
      fail("key offered without room");
    key_ready <= sinking && !rst && (key_ready && !key_valid || $urandom_range(99) < key_percent);
  end

  // every lookup tag is owned by one lookup until its result comes back
  logic        tag_busy [512];
  int unsigned lookups_seen = 0;

  always @(posedge clk)
    if (rst) begin
      foreach (tag_busy[i])
        tag_busy[i] = 1'b0;
    end else begin
      if (dut.result_valid && dut.result_ready) begin
        if (!tag_busy[dut.result_tag])
          fail($sformatf("result for tag %0d with no lookup", dut.result_tag));
        tag_busy[dut.result_tag] = 1'b0;
      end
      if (dut.lookup_valid && dut.lookup_ready) begin
        if (tag_busy[dut.lookup_tag])
          fail($sformatf("lookup for tag %0d that is still busy", dut.lookup_tag));
        tag_busy[dut.lookup_tag] = 1'b1;
        lookups_seen++;
      end
    end

  // rows by the number of lookups they issue
  int unsigned rows_by_lookups [5] = '{default: 0};

  always @(posedge clk)
    if (!rst && dut.allocate_valid && dut.allocate_ready)
      rows_by_lookups[$countones(dut.allocate_pending)]++;

  // stage time stamps of each row, in allocation order, for runs without a reset
  int unsigned stage_report = 0;
  int unsigned allocated = 0, issued = 0, accepted = 0, emitted = 0;
  int unsigned slot_order [128];
  int unsigned start_at [MAX_ROWS], done_at [MAX_ROWS], issue_at [MAX_ROWS];
  int unsigned accept_at [MAX_ROWS], out_at [MAX_ROWS];
  logic        out_last = 1'b0;

  always @(posedge clk)
    if (!rst) begin
      if (dut.allocate_valid && dut.allocate_ready) begin
        slot_order[dut.allocate_slot] = allocated;
        start_at[allocated % MAX_ROWS] = cycle;
        done_at[allocated % MAX_ROWS]  = cycle;
        allocated++;
      end
      if (dut.record_valid && cycle > done_at[slot_order[dut.record_slot] % MAX_ROWS])
        done_at[slot_order[dut.record_slot] % MAX_ROWS] = cycle;
      if (dut.result_valid && dut.result_ready
          && cycle > done_at[slot_order[dut.result_tag[8:2]] % MAX_ROWS])
        done_at[slot_order[dut.result_tag[8:2]] % MAX_ROWS] = cycle;
      if (dut.reorder.issue)
        issue_at[issued++ % MAX_ROWS] = cycle;
      if (dut.release_valid && dut.release_ready)
        accept_at[accepted++ % MAX_ROWS] = cycle;
      if (key_valid && !out_last)
        out_at[emitted++ % MAX_ROWS] = cycle;
      out_last <= key_valid && !key_ready;
    end

  // a row could leave once it is done and the row before it could leave, so the packer's own
  // backlog is the rest of the wait
  task automatic report_stages();
    string       names [6] = '{"first word to start", "start to last result", "order wait",
                               "packer backlog", "packer", "total"};
    int unsigned worst [6] = '{default: 0};
    real         total [6] = '{default: 0.0};
    int unsigned span [6];
    int unsigned ready, ready_last, worst_row;
    int unsigned worst_span [6];
    for (int r = 0; r < int'(emitted) && r < int'(next_key); r++) begin
      ready = r == 0 || done_at[r] > ready_last ? done_at[r] : ready_last + 1;
      ready_last = ready;
      span[0] = start_at[r] - first_cycle[r];
      span[1] = done_at[r] - start_at[r];
      span[2] = ready - done_at[r];
      span[3] = issue_at[r] - ready;
      span[4] = out_at[r] - issue_at[r];
      span[5] = out_at[r] - first_cycle[r];
      if (span[5] > worst[5]) begin
        worst_row  = r;
        worst_span = span;
      end
      for (int k = 0; k < 6; k++) begin
        total[k] += real'(span[k]);
        if (span[k] > worst[k])
          worst[k] = span[k];
      end
    end
    for (int k = 0; k < 6; k++)
      $display("stage %-22s mean %6.2f worst %4d cycles", names[k], total[k] / real'(emitted), worst[k]);
    $display("worst row %0d: %0d %0d %0d %0d %0d, %0d cycles", worst_row, worst_span[0], worst_span[1],
             worst_span[2], worst_span[3], worst_span[4], worst_span[5]);
  endtask

  // no transfer is offered or taken in reset
  always @(posedge clk)
    if (rst) begin
      if (row_ready)
        fail("row_ready in reset");
      if (key_valid)
        fail("key_valid in reset");
    end

  // admission reference: W counts releases over the last window including this cycle,
  // C is granted minus released in the epoch, and one credit is granted while C < limit
  int unsigned released_window [$];
  int          window_sum = 0;
  int          outstanding_ref = 0;
  int          window_length;
  int          expected_grant = 0;
  int unsigned grants_seen = 0, limit_stops = 0, largest_limit = 0;
  logic [15:0] total_last = '0;
  logic        grant_checked = 1'b0;
  logic        restarting = 1'b0;
  int unsigned epoch_restarts = 0;
  logic        ack_last = 1'b0;
  logic        copy_last = 1'b0;
  int          pace_ref = 8191;
  int          pace_sum_ref;

  // the pacing rule itself: the steps 2 max(8, W) summed since the last grant reach N at every
  // grant made with C at 8 or more after the cycle's release
  int          spacing_sum = 1 << 20;
  int unsigned paced_grants = 0;

  // busiest-bank gate: reads and keys count a cycle after their strobes, over 256-cycle periods
  // from the admission reset. a period's busiest reads M and keys K apply from cycle 21 of the
  // next period, and above the floor C x max(0, M - 2K) <= B x K must hold for the last two
  // periods with keys

  // The reads are taken from the search core, the bank ports' read enables under the search RTL
  // and the stand-in's strobe otherwise, and delayed to the cycle of the core's strobe, which must
  // match them. The admission's own input is then never its reference.
`ifdef SEARCH_RTL
  logic [31:0] search_reads = '0;

  always @(posedge clk)
    search_reads <= dut.rst_search ? '0 : dut.search.store.bank_read;
`else
  wire  [31:0] search_reads = dut.search.bank_read_strobe;
`endif
  logic [31:0] bank_reads_ref = '0;

  always @(posedge clk) begin
    if (!rst && !dut.admission_unit.rst && bank_read_strobe != bank_reads_ref)
      fail($sformatf("bank read strobe %08x, search core reads %08x", bank_read_strobe,
                     bank_reads_ref));
    bank_reads_ref <= search_reads;
  end

  int          period_cycle = 0;
  int          period_reads [32];
  int          period_keys = 0;
  int          hot_reads_ref [2];
  int          hot_keys_ref [2];
  int          pending_reads = -1, pending_keys = 0;
  logic [31:0] reads_seen = '0;
  int          keys_seen = 0;
  int unsigned hot_stops = 0, hot_periods = 0, hot_stops_min = 0;

  function automatic logic hot_allows(input int count);
    if (count < CREDIT_FLOOR)
      return 1'b1;
    for (int p = 0; p < 2; p++)
      if (count * (hot_reads_ref[p] > 2 * hot_keys_ref[p] ? hot_reads_ref[p] - 2 * hot_keys_ref[p] : 0)
          > HOT_BASE * hot_keys_ref[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // called once a cycle, after the grant of the cycle is worked out
  task automatic count_period();
    automatic int busiest_ref = 0;
    if (dut.admission_unit.rst) begin
      period_cycle  = 0;
      period_reads  = '{default: 0};
      period_keys   = 0;
      hot_reads_ref = '{0, 0};
      hot_keys_ref  = '{0, 0};
      pending_reads = -1;
      reads_seen    = '0;
      keys_seen     = 0;
    end else begin
      for (int b = 0; b < 32; b++)
        period_reads[b] += int'(reads_seen[b]);
      period_keys += keys_seen;
      if (period_cycle == 255) begin
        foreach (period_reads[b])
          if (period_reads[b] > busiest_ref)
            busiest_ref = period_reads[b];
        pending_reads = busiest_ref;
        pending_keys  = period_keys;
        period_reads  = '{default: 0};
        period_keys   = 0;
      end
      period_cycle = (period_cycle + 1) % 256;
      reads_seen   = bank_reads_ref;
      keys_seen    = (key_valid && key_ready) ? 1 : 0;
    end
  endtask

  always @(posedge clk) begin
    automatic int   released = (key_valid && key_ready) ? 1 : 0;
    automatic int   counted = released != 0 && next_key < MAX_ROWS
                              && taken_epoch[next_key % MAX_ROWS] == dut.credit_epoch ? 1 : 0;
    automatic int   limit;
    automatic logic live = dut.admission_unit.epoch_live;
    automatic logic change = dut.admission_unit.epoch_change;
    automatic logic hold = dut.admission_unit.hold;
    automatic logic clear = dut.admission_unit.clear;

    if (grant_checked && !rst && !restarting
        && int'(16'(credit_total - total_last)) != expected_grant)
      fail($sformatf("credit total moved by %0d, expected %0d",
                     16'(credit_total - total_last), expected_grant));
    if (restarting && !rst && credit_total != 16'd0)
      fail($sformatf("credit total %0d after a new epoch", credit_total));
    if (!rst && int'(dut.admission_unit.outstanding) != outstanding_ref)
      fail($sformatf("outstanding %0d, expected %0d", dut.admission_unit.outstanding,
                     outstanding_ref));

    window_length = WINDOW_BASE + int'(dut.link_rtt);
    pace_sum_ref = pace_ref + 2 * (window_sum < CREDIT_FLOOR ? CREDIT_FLOOR : window_sum);
    if (spacing_sum < 1 << 20)
      spacing_sum += 2 * (window_sum < CREDIT_FLOOR ? CREDIT_FLOOR : window_sum);
    if (rst || clear) begin
      released_window.delete();
      window_sum = 0;
    end
    if (rst) begin
      outstanding_ref = 0;
      pace_ref        = 8191;
      spacing_sum     = 1 << 20;
      grant_checked   = 1'b0;
    end else begin
      if (!clear) begin
        released_window.push_back(released);
        window_sum += released;
        while (released_window.size() > window_length)
          window_sum -= released_window.pop_front();
      end

      limit = window_sum < CREDIT_FLOOR ? CREDIT_FLOOR : window_sum;
      if (int'(dut.admission_cap) < limit)
        limit = int'(dut.admission_cap);
      if (CREDIT_CAP < limit)
        limit = CREDIT_CAP;
      if (clear)
        limit = int'(dut.admission_unit.limit);
      else if (int'(dut.admission_unit.limit) != limit)
        fail($sformatf("credit limit %0d, expected %0d", dut.admission_unit.limit, limit));
      if (limit > int'(largest_limit))
        largest_limit = limit;

      outstanding_ref -= counted;
      if (outstanding_ref < 0)
        outstanding_ref = 0;
      if (dut.admission_unit.grant) begin
        if (outstanding_ref >= CREDIT_FLOOR) begin
          paced_grants++;
          if (spacing_sum < window_length)
            fail($sformatf("paced grant after steps summing to %0d, window %0d", spacing_sum,
                           window_length));
        end
        spacing_sum = 0;
      end
      if (period_cycle == 21 && pending_reads >= 0 && pending_keys == 0)
        pending_reads = -1;
      if (period_cycle == 21 && pending_reads >= 0 && !dut.admission_unit.rst) begin
        hot_reads_ref[1] = hot_reads_ref[0];
        hot_keys_ref[1]  = hot_keys_ref[0];
        hot_reads_ref[0] = pending_reads;
        hot_keys_ref[0]  = pending_keys;
        pending_reads    = -1;
        hot_periods++;
      end
      expected_grant = (live && !change && !hold && outstanding_ref < limit && hot_allows(outstanding_ref)
                        && (pace_sum_ref >= window_length || outstanding_ref < CREDIT_FLOOR)) ? 1 : 0;
      if (live && !change && !hold && outstanding_ref < limit && !hot_allows(outstanding_ref))
        hot_stops++;
      pace_ref = expected_grant ? 0 : pace_sum_ref >= window_length ? window_length : pace_sum_ref;
      if (live && !change && !hold && outstanding_ref >= limit)
        limit_stops++;
      outstanding_ref = change ? 0 : outstanding_ref + expected_grant;
      epoch_restarts += change ? 1 : 0;
      grants_seen += expected_grant;
      grant_checked = 1'b1;
    end
    count_period();
    total_last <= credit_total;
    restarting <= !rst && change;

    // the copy is taken only with every accepted row keyed and no word waiting
    ack_last <= config_ack;
    if (config_ack && !ack_last && (next_key != next_row || word_index != 0))
      fail("configuration copied with rows in flight");

    // the copy comes from a flop, so check that no word is taken in its cycle or the cycle after
    copy_last <= dut.config_copy[0];
    if ((dut.config_copy[0] || copy_last) && row_valid && row_ready)
      fail("row word taken at the configuration copy");
  end

  task automatic copy_config();
    config_request <= 1'b1;
    wait (config_ack);
    @(posedge clk);
    config_request <= 1'b0;
    wait (!config_ack);
    @(posedge clk);
  endtask

  // image load through the store write port, the first one cut short when abort_at is set
  int unsigned loads_aborted = 0;

  always @(posedge clk) begin
    load_start <= 1'b0;
    load_done  <= 1'b0;
    load_abort <= 1'b0;
    case (load_phase)
      0:
        if (load_go) begin
          load_go     = 1'b0;
          load_start <= 1'b1;
          load_phase  = 1;
        end
      1: begin
        write_valid   <= 1'b1;
        write_address <= '0;
        write_data    <= image[0];
        load_phase     = 2;
      end
      2:
        if (write_valid && write_ready) begin
          if (abort_at != 0 && loads_aborted == 0 && int'(write_address) + 1 == int'(abort_at)) begin
            write_valid <= 1'b0;
            load_abort  <= 1'b1;
            load_phase   = 0;
            loads_aborted++;
          end else if (write_address == 14'h3fff) begin
            write_valid <= 1'b0;
            load_done   <= 1'b1;
            load_phase   = 0;
          end else begin
            write_address <= write_address + 14'd1;
            write_data    <= image[write_address + 14'd1];
          end
        end
      default:
        load_phase = 0;
    endcase
  end

  // errors planted after the load, as listed beside the vectors, and spaced as register
  // writes would be
  task automatic inject_errors();
    int fd;
    int address, table_copy, first, second, two;
    fd = $fopen({vectors, "/inject.txt"}, "r");
    if (fd == 0)
      return;
    while ($fscanf(fd, "%d %d %d %d %d", address, table_copy, first, second, two) == 5) begin
      @(posedge clk);
      inject_table   <= table_copy != 0;
      inject_address <= 14'(address);
      inject_bit0    <= 8'(first);
      inject_bit1    <= 8'(second);
      inject_two     <= two != 0;
      @(posedge clk);
      inject_request <= !inject_request;
      @(posedge clk);
      wait (inject_answer == inject_request);
      if (inject_refused)
        fail($sformatf("injection into entry %0d refused", address));
      injected++;
      repeat (64) @(posedge clk);
    end
    $fclose(fd);
  endtask

  // old-epoch keys against the new epoch's credits
  // Rows taken before an epoch change are still keyed after it, and no credit of the new epoch may
  // be written at or before the edge that writes the last of their keys, nor fewer than four edges
  // after it, the margin for the key fifo's pointer synchronizer. A wait cycle has old keys
  // in the core and no other hold: no credit hold, copy request, copy, load or epoch change.
  // The monitor samples on the falling edge, once the driver's blocking updates of the rising
  // edge have settled.
  int unsigned keys_wait_min = 0;
  int unsigned keys_wait_cycles = 0;
  int unsigned old_key_grants = 0;
  int unsigned old_keys_most = 0;
  int unsigned old_end = 0;
  int unsigned last_old_key = 0;
  int unsigned closest_grant = 0;
  int unsigned old_left_last = 0;
  logic        old_keys_last = 1'b0, waiting_grant = 1'b0, change_last = 1'b0, rst_last = 1'b1;
  logic [3:0]  epoch_seen = '0;
  logic [15:0] credits_last = '0;

  initial begin
    void'($value$plusargs("keys_wait_min=%d", keys_wait_min));
    void'($value$plusargs("reload_delay=%d", reload_delay));
  end

  always @(negedge clk) begin
    automatic int unsigned taken_end = next_row + (word_index != 0 && !row_dropping ? 1 : 0);
    automatic logic        old_keys;
    automatic logic        moved = !rst && !rst_last && !change_last && credit_total != credits_last;

    if (rst)
      old_end = 0;
    else if (dut.credit_epoch != epoch_seen) begin
      old_end = taken_end;
      if (taken_end > next_key && taken_end - next_key > old_keys_most)
        old_keys_most = taken_end - next_key;
    end
    old_keys = next_key < old_end;

    if (moved && old_keys_last) begin
      old_key_grants++;
      fail($sformatf("credit granted while %0d old-epoch keys were in the core", old_left_last));
    end
    if (old_keys_last && !old_keys) begin
      last_old_key  = cycle;
      waiting_grant = 1'b1;
    end
    if (moved && waiting_grant) begin
      waiting_grant = 1'b0;
      if (cycle - last_old_key < 4)
        fail($sformatf("first credit %0d cycles after the old epoch's last key, fewer than 4",
                       cycle - last_old_key));
      if (closest_grant == 0 || cycle - last_old_key < closest_grant)
        closest_grant = cycle - last_old_key;
    end

    if (old_keys && dut.admission_unit.epoch_live && !dut.admission_unit.epoch_change && !dut.hold_sync
        && !dut.config_wait && !load_hold && dut.config_copy == '0 && !dut.copy_settling)
      keys_wait_cycles++;

    // reload_delay keeps a switch's credit hold off for that many cycles of an empty core, so
    // that credits of the new epoch follow the wait
    idle_before_reload = switch_phase == 2 && core_empty ? idle_before_reload + 1 : 0;

    epoch_seen    = dut.credit_epoch;
    old_keys_last = old_keys;
    old_left_last = old_keys ? old_end - next_key : 0;
    change_last   = dut.admission_unit.epoch_change;
    rst_last      = rst;
    credits_last  = credit_total;
  end

  task automatic check_keys_wait();
    if (keys_wait_cycles < keys_wait_min)
      fail($sformatf("%0d cycles held only by the wait for old-epoch keys, expected %0d or more",
                     keys_wait_cycles, keys_wait_min));
    if (keys_wait_min != 0 || old_keys_most != 0)
      $display("old-epoch keys: at most %0d at an epoch change, %0d cycles held by their wait alone, %0d credits granted with them in the core, closest first grant %0d cycles after the last",
               old_keys_most, keys_wait_cycles, old_key_grants, closest_grant);
  endtask

  // scenario
  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "+vectors=DIR is required");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("row_percent=%d", row_percent));
    void'($value$plusargs("key_percent=%d", key_percent));
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("config_after=%d", config_after));
    void'($value$plusargs("idle_check=%d", idle_check));
    void'($value$plusargs("cap=%d", cap_setting));
    void'($value$plusargs("rtt=%d", rtt_setting));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("load=%d", load));
    void'($value$plusargs("abort_at=%d", abort_at));
    void'($value$plusargs("stage_report=%d", stage_report));
    void'($value$plusargs("ignore_credits=%d", ignore_credits));
    void'($value$plusargs("epoch_delay=%d", epoch_delay));
    void'($value$plusargs("switch_after=%d", switch_after));
    void'($value$plusargs("switch_live=%d", switch_live));
    void'($value$plusargs("switch_stale=%d", switch_stale));
    void'($value$plusargs("max_cycles_per_key=%f", max_cycles_per_key));
    void'($value$plusargs("hot_stops_min=%d", hot_stops_min));
    void'($urandom(seed));
    read_vectors();

    repeat (5) @(posedge clk);
    reset_request = 1'b1;
    wait (resets_done == 1);
    copy_config();
    if (load != 0 && abort_at != 0) begin
      load_go = 1'b1;
      wait (loads_aborted == 1);
      repeat (64) @(posedge clk);
      if (store_valid)
        fail("store valid after an aborted load");
    end else if (load != 0) begin
      load_go = 1'b1;
      wait (store_valid);
      repeat (64) @(posedge clk);
      inject_errors();
    end
    wait (host_epoch_ok);

    // with no rows sent, credits stop at the floor or the cap
    if (idle_check != 0) begin
      automatic int expected = cap_setting < CREDIT_FLOOR ? cap_setting : CREDIT_FLOOR;
      repeat (WINDOW_BASE) @(posedge clk);
      if (int'(credit_total) != expected)
        fail($sformatf("idle credit total %0d, expected %0d", credit_total, expected));
    end

    hosting = 1'b1;
    sinking = 1'b1;

    fork
      begin
        while (next_key < row_count) begin
          @(posedge clk);
          if (reset_after != 0 && resets_done == 1 && !reset_request && reset_countdown == 0
              && next_key >= reset_after) begin
            $display("core reset after key %0d", next_key);
            reset_request = 1'b1;
            wait (resets_done == 2);
          end
          if (switch_after != 0 && switches_done == 0 && switch_phase == 0 && next_key >= switch_after) begin
            $display("image switch after key %0d", next_key);
            credit_hold  <= 1'b1;
            switch_phase = 1;
          end
          if (config_after != 0 && next_key >= config_after && !config_request && !config_ack) begin
            config_after = 0;
            fork copy_config(); join_none
          end
        end
      end
      begin
        wait (cycle > timeout);
        fail($sformatf("time-out with %0d of %0d keys", next_key, row_count));
      end
    join_any

    repeat (20) @(posedge clk);
    if (key_valid)
      fail("key after the last row");
    if (int'(max_latency) != worst_latency)
      fail($sformatf("max latency %0d, testbench measured %0d", max_latency, worst_latency));
    if (limit_stops == 0)
      fail("credits never stopped at the limit");
    if (hot_stops < hot_stops_min)
      fail($sformatf("the busiest-bank gate stopped credits in %0d cycles, expected %0d or more",
                     hot_stops, hot_stops_min));
    // at more than one key in 30 cycles the window holds more keys than the floor
    if (row_count >= 200 && cap_setting > CREDIT_FLOOR && largest_limit <= CREDIT_FLOOR
        && last_key_cycle - first_key_cycle < 30 * next_key)
      fail("the credit limit never grew above the floor");
    if (reset_after != 0 && (resets_done != 2 || stale_dropped < 4 || stale_dropped % 4 != 0))
      fail("the reset in mid-traffic did not take place as planned");
    if (switch_after != 0 && switches_done != 1)
      fail("the image switch did not take place as planned");
    if (switch_live != 0 && switch_in_flight <= 0)
      fail("no row was in flight when the switch epoch started");
    if (switch_live != 0 && switch_dropped < 4 * switch_stale)
      fail($sformatf("%0d old-epoch row words dropped after the switch, expected %0d", switch_dropped,
                     4 * switch_stale));
    if (dropped_events != (stale_dropped + switch_dropped) / 4 + rows_dropped)
      fail($sformatf("%0d dropped-row events, expected %0d", dropped_events,
                     (stale_dropped + switch_dropped) / 4 + rows_dropped));
    if (epoch_restarts != 1 + (reset_after != 0 ? 1 : 0) + (switch_after != 0 ? 1 : 0))
      fail($sformatf("%0d epochs started", epoch_restarts));

    cycles_per_key = real'(last_key_cycle - first_key_cycle) / real'(next_key > 1 ? next_key - 1 : 1);
    if (max_cycles_per_key > 0.0 && cycles_per_key > max_cycles_per_key)
      fail($sformatf("%0.2f cycles per key, more than %0.2f", cycles_per_key, max_cycles_per_key));
    $display("rows %0d, keys %0d, cycles per key %0.2f, worst latency %0d cycles",
             row_count, next_key, cycles_per_key, worst_latency);
    if (stale_dropped != 0)
      $display("%0d stale row words dropped after the reset", stale_dropped);
    if (switch_live != 0)
      $display("%0d rows in flight at the switch epoch, %0d old-epoch row words dropped, %0d host rows dropped",
               switch_in_flight, switch_dropped, rows_dropped);
    if (injected != 0)
      $display("%0d errors injected into the store", injected);
    $display("lookups %0d, rows with 0 to 4 lookups: %0d %0d %0d %0d %0d", lookups_seen,
             rows_by_lookups[0], rows_by_lookups[1], rows_by_lookups[2], rows_by_lookups[3],
             rows_by_lookups[4]);
    $display("credits granted %0d, %0d of them paced, cycles at the limit %0d, largest limit %0d",
             grants_seen, paced_grants, limit_stops, largest_limit);
    $display("busiest-bank gate: %0d periods applied, %0d cycles stopped", hot_periods, hot_stops);
    if (stage_report != 0)
      report_stages();
    check_keys_wait();
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL with %0d errors", errors);
    $finish;
  end

endmodule

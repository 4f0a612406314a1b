#pragma once

// Rounds of a schema commit and an image switch written in one request frame, with rows in frames
// of one row at 11M rows/s. A header then starts every 7 or 8 words, mostly with an idle word
// before it. In a stream with no gap every header arrives in the deciding cycle of the frame
// before, and a new epoch there drops that frame, so the next one fails its row check in any case.
// Each switch is aborted by an sdram reset once the core has started its epoch. The switch is
// written only with 16 rows or more sent and not keyed, and the host holds back its
// acknowledgements from the write to the reset, so that the card is still busy and the load cannot
// start before the reset. The store then stays valid and the rounds are short. The rounds go on
// until a new epoch has met the header of a row frame taken in sequence three times (probes in
// tb_top), or 150 rounds. No row of such a frame may reach the row fifo.
static bool epoch_at_header(Bench& bench, const VectorSet& set, uint32_t rtt, double limit_us) {
  Host<Vtb_top>& host = bench.host;
  Vtb_top& top = bench.top;
  host.settings.frame_rows = 1;
  host.settings.row_rate = 11e6;
  bool up = bench.bring_up(set, 0, 112, rtt, 64);
  host.check_first_credit = true;
  host.row_limit = host.rows.size();
  uint32_t meets_before = top.epoch_header_meets, updates_before = top.epoch_row_updates;
  uint32_t commits_before = top.epoch_header_commits;
  int rounds = 0, aborted = 0;
  while (up && rounds < 150 && top.epoch_header_meets - meets_before < 3) {
    if (!bench.wait([&] { return !host.awaiting_first_credit; }, limit_us, "rows before a switch"))
      break;
    bench.idle(3 + 5 * host.uniform());
    if (!bench.wait([&] { return host.next_row >= host.key_row + 16; }, 50, "16 rows in flight"))
      break;
    if (host.next_row + 500 > host.row_limit)
      break;

    // both writes go in one request frame
    int epoch_before = host.epoch;
    uint32_t changes_before = top.epoch_changes, meets = top.epoch_header_meets;
    host.held_ack = host.ack_value();
    host.ack_held = true;
    host.write(REG_SCHEMA_COMMIT, 1);
    host.write(REG_IMAGE_SWITCH, 0);
    bool changed = bench.wait([&] { return top.epoch_changes != changes_before; }, 50, "the epoch of the switch");
    if (changed)
      bench.soft_reset(3);
    host.ack_held = false;
    if (!changed)
      break;
    if (!bench.wait([&] { return host.epoch != epoch_before && !host.awaiting_first_credit; }, 200,
                    "the first credit after the aborted switch"))
      break;
    uint32_t value = bench.read_now(REG_IMAGE_SWITCH), status = bench.read_now(REG_STATUS);
    rounds++;
    aborted += (value & 0x400) != 0;
    if (!(status & 2)) {
      host.fail("store invalid after round " + std::to_string(rounds) + ", so the load began before the sdram reset");
      break;
    }
    if (top.epoch_header_meets != meets)
      printf("round %d: the new epoch met a row frame header, rows keyed %lu, IMAGE_SWITCH 0x%03x\n", rounds,
             (unsigned long)host.key_row, value);
  }

  host.row_limit = std::min<uint64_t>(host.rows.size(), std::max(host.high_row, host.next_row) + 200);
  bench.finish(limit_us);
  uint32_t meets = top.epoch_header_meets - meets_before, updates = top.epoch_row_updates - updates_before;
  uint32_t commits = top.epoch_header_commits - commits_before;
  uint32_t protocol = bench.read_now(REG_PROTOCOL_ERRORS);
  printf("%d rounds, %d switches aborted, new epochs during row frames %u, at a row frame header %u, rows of "
         "those frames committed %u times, protocol errors %u\n",
         rounds, aborted, updates, meets, commits, protocol);
  need(meets > 0, bench, "no new epoch met a row frame header");
  need(commits == 0, bench, "rows of a frame whose header met a new epoch were committed");
  need(protocol == 0, bench, "protocol errors counted");
  bench.counters(false);
  return up;
}

// A SOFT_RESET write of the ctrl bit, followed by a read of ID, a write of SCRUB_INTERVAL or both,
// in the same request frame or in a frame started 2 to 24 words (23 to 280 ns) later. Rows are held
// back so that nothing else moves the frames apart.
static bool ctrl_reset_queue(Bench& bench, const VectorSet& set, uint32_t rtt, double limit_us) {
  Host<Vtb_top>& host = bench.host;
  Vtb_top& top = bench.top;
  bool up = bench.bring_up(set, 0, 112, rtt, 64);
  int trials = 0, unanswered = 0, not_written = 0;
  uint32_t ctrl_resets_seen = 0;
  bool ctrl_was_reset = false;
  static const char* kinds[3] = {"read of ID", "write of SCRUB_INTERVAL", "read of ID and write of SCRUB_INTERVAL"};
  for (int kind = 0; kind < 3 && up; kind++)
    for (int spacing = 0; spacing <= 24 && up; spacing += spacing == 0 ? 2 : 1) {
      if (kind == 2 && spacing > 0)
        break;
      uint32_t scrub = 100 + uint32_t(trials);
      int answered = 0, expected = kind == 2 ? 2 : 1;
      bool wrong = false;
      auto queue_later = [&] {
        if (kind != 1)
          host.request(1, REG_ID, 0, [&](int status, uint32_t data) {
            answered++;
            wrong = wrong || status != 0 || data != 0x534B4E31;
          });
        if (kind != 0)
          host.request(2, REG_SCRUB_INTERVAL, scrub, [&](int status, uint32_t) {
            answered++;
            wrong = wrong || status != 0;
          });
      };

      // the reset write's own response may be lost
      host.request(2, REG_SOFT_RESET, 0x10);
      host.request_queue.back().may_be_lost = true;
      uint64_t first_word = 0, second_word = 0;
      bool queued = false;
      if (spacing == 0) {
        queue_later();
        queued = true;
      }
      host.on_word = [&] {
        bool resetting = (top.domain_reset >> 4) & 1;
        if (resetting && !ctrl_was_reset)
          ctrl_resets_seen++;
        ctrl_was_reset = resetting;
        if (!first_word && host.request_queue.empty())
          first_word = host.words_sent - 1;
        else if (queued && !second_word && host.request_queue.empty())
          second_word = host.words_sent - 1;
        if (first_word && !queued && host.words_sent >= first_word + uint64_t(spacing)) {
          queue_later();
          queued = true;
        }
      };
      bool done = host.run_until([&] { return answered == expected; }, host.now_us() + 60);
      host.on_word = nullptr;
      trials++;
      double apart_ns = spacing == 0 ? 0.0 : (second_word - first_word) * 1e3 / 85.714;
      if (!done) {
        unanswered++;
        char text[160];
        snprintf(text, sizeof text, "%s %.0f ns behind the SOFT_RESET write of the ctrl bit answered %d of %d",
                 kinds[kind], apart_ns, answered, expected);
        host.fail(text);
        host.requests_open.clear();
        host.request_queue.clear();
        bench.idle(2);
        continue;
      }
      if (wrong)
        host.fail(std::string(kinds[kind]) + " behind the SOFT_RESET write answered wrongly");
      if (kind != 0) {
        uint32_t value = bench.read_now(REG_SCRUB_INTERVAL);
        if (value != scrub) {
          not_written++;
          host.fail("SCRUB_INTERVAL reads " + std::to_string(value) + " after a write of " + std::to_string(scrub) +
                    " behind the reset");
        }
      }
      printf("%s %s: answered at %.3f us\n", kinds[kind],
             spacing == 0 ? "in the reset's frame" : (std::to_string(int(apart_ns + 0.5)) + " ns behind it").c_str(),
             host.now_us());
    }

  printf("%d trials, %u ctrl resets, %d with a request unanswered, %d writes lost\n", trials, ctrl_resets_seen,
         unanswered, not_written);
  need(ctrl_resets_seen == uint32_t(trials), bench, "a ctrl reset per trial");
  host.row_limit = host.rows.size();
  bench.finish(limit_us);
  bench.check_ports();
  return up;
}

// Rows in bursts of 1 to 30, in frames of 1 to 8 rows, 0.3 to 2.8 us apart, with a read of ID
// after every fourth burst. Key frames of 1 to 8 records then start at any point between status
// frames. The spacing of the status frames is checked by the host in every scenario.
static bool status_spacing(Bench& bench, const VectorSet& set, uint32_t rtt, double limit_us) {
  Host<Vtb_top>& host = bench.host;
  host.settings.random_frame_size = true;
  bool up = bench.bring_up(set, 0, 112, rtt, 64);
  uint64_t bursts = 0, status_before = host.status_frames, keys_before = host.key_row;
  uint64_t frames_before = host.key_frames;
  while (up && host.row_limit < host.rows.size() && host.now_us() < limit_us) {
    host.row_limit = std::min<uint64_t>(host.rows.size(), host.row_limit + 1 + host.random() % 30);
    if (bursts++ % 4 == 0)
      host.read(REG_ID, [&](uint32_t id) {
        if (id != 0x534B4E31)
          host.fail("ID reads " + std::to_string(id));
      });
    bench.idle(0.3 + 2.5 * host.uniform());
  }
  bench.finish(limit_us);
  uint64_t frames = host.key_frames - frames_before;
  printf("%lu bursts: %lu key frames of %.2f records on average, %lu status frames, at most %lu words apart\n",
         (unsigned long)bursts, (unsigned long)frames, frames ? double(host.key_row - keys_before) / frames : 0.0,
         (unsigned long)(host.status_frames - status_before), (unsigned long)host.status_gap_worst);
  need(host.status_gap_worst > 0, bench, "no status frame spacing measured");
  bench.counters(true);
  return up;
}

// The forwarded clock stopped for 2, 11 and 5 us, each an rx PLL unlock, then the lanes corrupted
// for 2 us with the clock running, so that four bad frames end the lock. Counter 0x424 must
// advance by exactly one for each.
static bool relock_count(Bench& bench, const VectorSet& set, uint32_t rtt, double limit_us) {
  Host<Vtb_top>& host = bench.host;
  bool up = bench.bring_up(set, 0, 112, rtt, 64);
  host.row_limit = host.rows.size();
  // a SOFT_RESET of rx also ends the lock but is no loss of lock, so it counts nothing
  enum Kind { CLOCK_STOP, NOISE, SOFT_RESET_RX };
  struct Event {
    Kind kind;
    double us;
  };
  static const Event events[5] = {{CLOCK_STOP, 2}, {CLOCK_STOP, 11}, {CLOCK_STOP, 5}, {NOISE, 2}, {SOFT_RESET_RX, 0}};
  static const char* names[3] = {"forwarded clock stopped", "lanes corrupted with the clock running",
                                 "SOFT_RESET of rx"};
  for (int e = 0; e < 5 && up; e++) {
    if (!bench.wait([&] { return host.key_row >= host.row_limit * (e + 1) / 7; }, 3000, "traffic before a loss of lock"))
      break;
    uint32_t before = bench.read_now(REG_RELOCKS);
    bool relocked = false;
    host.locked_hook = [&] { relocked = true; };
    if (events[e].kind == CLOCK_STOP)
      host.clock_stopped = true;
    else if (events[e].kind == NOISE)
      host.noise = true;
    else
      bench.soft_reset(0);
    bench.idle(events[e].us);
    host.clock_stopped = false;
    host.noise = false;
    uint64_t keyed = host.key_row;
    bool resumed = bench.wait([&] { return relocked && host.key_row > keyed + 50; }, 300, "traffic after the relock");
    host.locked_hook = nullptr;
    uint32_t after = bench.read_now(REG_RELOCKS);
    uint32_t expected = events[e].kind == SOFT_RESET_RX ? 0 : 1;
    printf("%s for %.0f us: relocked %s, counter 0x424 %u before and %u after\n", names[events[e].kind],
           events[e].us, relocked ? "yes" : "no", before, after);
    if (resumed && after - before != expected)
      host.fail("counter 0x424 advanced by " + std::to_string(after - before) + " for " + names[events[e].kind] +
                ", expected " + std::to_string(expected));
  }
  bench.finish(limit_us);
  bench.counters(false);
  return up;
}

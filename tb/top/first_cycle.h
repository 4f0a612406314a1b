// ports probed by the access block of tb_top, in its order
static const int ACCESS_PORTS = 12;
static const char* const ACCESS_NAMES[ACCESS_PORTS] = {
    "rx row fifo write",  "rx request fifo write", "rx upload fifo write", "core row read",
    "core key write",     "core entry read",       "sdram upload read",    "sdram entry write",
    "ctrl request read",  "ctrl response write",   "tx response read",     "tx key read"};

// The transmitter pops keys only into a key frame, never in the first cycle after a tx reset,
// because training blocks come first. Its key read is checked for transfers in reset only.
static const int ACCESS_KEY_READ = 11;

enum {
  PORT_ROW_WRITE = 1 << 0, PORT_REQUEST_WRITE = 1 << 1, PORT_UPLOAD_WRITE = 1 << 2, PORT_ROW_READ = 1 << 3,
  PORT_KEY_WRITE = 1 << 4, PORT_ENTRY_READ = 1 << 5, PORT_UPLOAD_READ = 1 << 6, PORT_ENTRY_WRITE = 1 << 7,
  PORT_REQUEST_READ = 1 << 8, PORT_RESPONSE_WRITE = 1 << 9, PORT_RESPONSE_READ = 1 << 10, PORT_KEY_READ = 1 << 11
};

// ports behind each domain's reset, those of fifos whose other side is in that domain included
static const unsigned PORTS_RX = PORT_ROW_WRITE | PORT_REQUEST_WRITE | PORT_UPLOAD_WRITE;
static const unsigned PORTS_CORE = PORT_ROW_WRITE | PORT_ROW_READ | PORT_KEY_WRITE | PORT_ENTRY_READ | PORT_ENTRY_WRITE;
static const unsigned PORTS_TX = PORTS_CORE | PORT_RESPONSE_WRITE | PORT_RESPONSE_READ | PORT_KEY_READ;
static const unsigned PORTS_SDRAM = PORT_UPLOAD_WRITE | PORT_UPLOAD_READ | PORT_ENTRY_WRITE;
static const unsigned PORTS_CTRL = PORT_REQUEST_WRITE | PORT_REQUEST_READ | PORT_RESPONSE_WRITE;

struct AccessCounts {
  uint32_t releases[ACCESS_PORTS], ready_first[ACCESS_PORTS], offered[ACCESS_PORTS], taken[ACCESS_PORTS];
  uint32_t in_reset[ACCESS_PORTS], full[ACCESS_PORTS];
};

static AccessCounts access_counts(Vtb_top& top) {
  AccessCounts counts;
  for (int p = 0; p < ACCESS_PORTS; p++) {
    counts.releases[p] = top.access_releases[p];
    counts.ready_first[p] = top.access_ready_first[p];
    counts.offered[p] = top.access_offered[p];
    counts.taken[p] = top.access_taken[p];
    counts.in_reset[p] = top.access_in_reset[p];
    counts.full[p] = top.access_full[p];
  }
  return counts;
}

struct FirstCycle {
  Bench& bench;
  Host<Vtb_top>& host;
  AccessCounts total{};
  int steps = 0;

  explicit FirstCycle(Bench& b) : bench(b), host(b.host) {}

  // one reset of the scenario: its action, then the checks on the ports it released
  void step(const char* label, unsigned expected, std::function<void()> action) {
    AccessCounts before = access_counts(bench.top);
    action();
    bench.idle(2);
    AccessCounts after = access_counts(bench.top);
    steps++;
    printf("%s at %.3f us:\n", label, host.now_us());
    for (int p = 0; p < ACCESS_PORTS; p++) {
      uint32_t releases = after.releases[p] - before.releases[p];
      uint32_t ready = after.ready_first[p] - before.ready_first[p];
      uint32_t offered = after.offered[p] - before.offered[p];
      uint32_t taken = after.taken[p] - before.taken[p];
      uint32_t in_reset = after.in_reset[p] - before.in_reset[p];
      uint32_t full = after.full[p] - before.full[p];
      total.releases[p] += releases;
      total.ready_first[p] += ready;
      total.offered[p] += offered;
      total.taken[p] += taken;
      total.in_reset[p] += in_reset;
      total.full[p] += full;
      if (!releases && !in_reset && !((expected >> p) & 1))
        continue;
      printf("  %-22s releases %u, without room %u, ready in the first cycle %u, offered %u, taken %u, "
             "transfers in reset %u\n",
             ACCESS_NAMES[p], releases, full, ready, offered, taken, in_reset);
      std::string where = std::string(" at the ") + ACCESS_NAMES[p] + " (" + label + ")";
      if (((expected >> p) & 1) && !releases)
        host.fail("reset not seen" + where);
      if (in_reset)
        host.fail(std::to_string(in_reset) + " transfers in reset" + where);
      if (p != ACCESS_KEY_READ && ready + full < releases)
        host.fail("not ready in the first cycle after " + std::to_string(releases - full - ready) + " of " +
                  std::to_string(releases) + " releases" + where);
      if (taken < offered)
        host.fail(std::to_string(offered - taken) + " transfers offered in the first cycle and not taken" + where);
    }
  }

  void report(unsigned must_offer) {
    printf("first-cycle access over %d resets:\n", steps);
    for (int p = 0; p < ACCESS_PORTS; p++) {
      printf("  %-22s releases %u, without room %u, ready in the first cycle %u, offered %u, taken %u, "
             "transfers in reset %u, latest ready %u cycles after a release\n",
             ACCESS_NAMES[p], total.releases[p], total.full[p], total.ready_first[p], total.offered[p],
             total.taken[p], total.in_reset[p], bench.top.access_late_most[p]);
      if (((must_offer >> p) & 1) && !total.offered[p])
        host.fail(std::string("no transfer offered in a first cycle at the ") + ACCESS_NAMES[p]);
    }
  }
};

// Each domain reset alone in mid-traffic, with register reads kept in flight and an upload running,
// then an rx reset from a stopped forwarded clock and one from lanes corrupted with the clock
// running, and a core and an sdram reset in the middle of a load once every row is keyed.
static bool first_cycle(Bench& bench, const VectorSet& set, uint32_t rtt, const std::string& domains,
                        double limit_us) {
  Host<Vtb_top>& host = bench.host;
  FirstCycle check(bench);
  bool up = bench.bring_up(set, 0, 112, rtt, 64);
  host.row_limit = host.rows.size();
  host.duplicates_allowed = true;

  // reads kept open, so that responses meet every reset
  bool polling = true;
  host.on_word = [&] {
    if (polling && host.request_queue.empty() && host.requests_open.size() < 6)
      host.read(REG_STATUS, [](uint32_t) {});
  };

  static const char* names[5] = {"rx", "tx", "core", "sdram", "ctrl"};
  static const unsigned ports[5] = {PORTS_RX, PORTS_TX, PORTS_CORE, PORTS_SDRAM, PORTS_CTRL};
  uint64_t share = host.row_limit / 8;
  for (int bit = 0; bit < 5 && up; bit++) {
    if (domains.find(char('0' + bit)) == std::string::npos)
      continue;
    bench.wait([&] { return host.key_row >= share * (bit + 1); }, 2000, "traffic before a reset");
    if (bit == 3)
      host.upload(5, std::vector<Bytes>(set.image.begin(), set.image.begin() + 256));
    // a burst of reads behind the tx reset's write, so that responses wait at both sides of the
    // response fifo as the reset ends
    std::string label = std::string(names[bit]) + " soft reset in mid-traffic";
    check.step(label.c_str(), ports[bit], [&] {
      bench.soft_reset(bit, [&] {
        for (int k = 0; k < (bit == 1 ? 12 : 0); k++)
          host.read(REG_STATUS, [](uint32_t) {});
      });
    });
  }

  if (up && domains.find('r') != std::string::npos) {
    bench.wait([&] { return host.key_row >= share * 6; }, 2000, "traffic before the rx clock stop");
    check.step("rx PLL unlock, forwarded clock stopped for 3 us", PORTS_RX, [&] {
      host.clock_stopped = true;
      bench.idle(3);
      host.clock_stopped = false;
      bench.wait([&] { return host.card_locked && !host.training; }, 400, "lock after the clock stop");
    });
    bench.wait([&] { return host.key_row >= share * 7; }, 2000, "traffic before the lane corruption");
    check.step("rx link state machine, lanes corrupted for 10 us", PORTS_RX, [&] {
      host.noise = true;
      bench.idle(10);
      host.noise = false;
      host.choose_skews();
      bench.wait([&] { return host.card_locked && !host.training; }, 400, "lock after the corruption");
    });
  }
  polling = false;
  host.on_word = nullptr;
  bench.finish(limit_us);

  // loads cut by a core and by an sdram reset, with no rows left to key
  for (int bit : {2, 3}) {
    if (!up || domains.find(char('0' + bit)) == std::string::npos || domains.find('l') == std::string::npos)
      continue;
    std::string label = std::string(names[bit]) + " soft reset 150 us into a load";
    check.step(label.c_str(), ports[bit], [&] {
      uint64_t start = host.now();
      host.write(REG_IMAGE_SWITCH, 1);
      bench.idle(150);
      bench.soft_reset(bit);
      uint32_t value = bench.read_now(REG_IMAGE_SWITCH);
      while ((value & 0x100) && host.now() - start < 3000 * PS_PER_US && !bench.read_lost) {
        bench.idle(5);
        value = bench.read_now(REG_IMAGE_SWITCH);
      }
      if (!(value & 0x400))
        host.fail(std::string("load not aborted by the ") + names[bit] + " reset");
    });
  }

  check.report(PORT_RESPONSE_WRITE | PORT_ENTRY_WRITE);
  bench.counters(false);
  return up;
}

#include "Vtb_top.h"
#include "host.h"

#include <ctime>
#include <set>

static std::string plusarg(int argc, char** argv, const char* name, const char* otherwise) {
  std::string prefix = std::string("+") + name + "=";
  for (int i = 1; i < argc; i++)
    if (!strncmp(argv[i], prefix.c_str(), prefix.size()))
      return argv[i] + prefix.size();
  return otherwise;
}

static std::vector<Bytes> read_hex(const std::string& path, size_t bytes) {
  std::vector<Bytes> lines;
  FILE* file = fopen(path.c_str(), "r");
  if (!file)
    return lines;
  char text[512];
  while (fgets(text, sizeof text, file)) {
    if (strlen(text) < 2 * bytes)
      continue;
    Bytes line(bytes);
    for (size_t i = 0; i < bytes; i++) {
      unsigned value;
      sscanf(text + 2 * i, "%2x", &value);
      line[i] = uint8_t(value);
    }
    lines.push_back(line);
  }
  fclose(file);
  return lines;
}

static std::vector<std::pair<uint16_t, uint32_t>> read_registers(const std::string& path) {
  std::vector<std::pair<uint16_t, uint32_t>> registers;
  FILE* file = fopen(path.c_str(), "r");
  if (!file)
    return registers;
  unsigned address, value;
  while (fscanf(file, "%x %x", &address, &value) == 2)
    registers.push_back({uint16_t(address), value});
  fclose(file);
  return registers;
}

struct Injection {
  unsigned address, table, first, second, two;
};

struct VectorSet {
  std::string folder;
  std::vector<Bytes> rows, keys, image;
  std::vector<std::pair<uint16_t, uint32_t>> registers;
  std::vector<Injection> injections;

  bool load(const std::string& path) {
    folder = path;
    rows = read_hex(path + "/rows.hex", 68);
    keys = read_hex(path + "/keys.hex", 18);
    image = read_hex(path + "/image.hex", 16);
    FILE* file = fopen((path + "/schema.hex").c_str(), "r");
    if (file) {
      unsigned address, value;
      while (fscanf(file, "%x %x", &address, &value) == 2)
        registers.push_back({uint16_t(address), value});
      fclose(file);
    }
    file = fopen((path + "/inject.txt").c_str(), "r");
    if (file) {
      Injection item;
      while (fscanf(file, "%u %u %u %u %u", &item.address, &item.table, &item.first, &item.second, &item.two) == 5)
        injections.push_back(item);
      fclose(file);
    }
    return !rows.empty() && rows.size() == keys.size() && image.size() == 16384 && !registers.empty();
  }
};

// LINK_RTT is T_out less 0.5 us, with the card's share of T_out taken at its 0.38 us budget
static uint32_t link_rtt_cycles(double turnaround_us, double core_mhz) {
  double t_out = 0.38 + turnaround_us;
  return uint32_t(std::max<long>(0, std::lround((t_out - 0.5) * core_mhz)));
}

// ADMISSION_CAP under block mapping for the one 511-entry dictionary of the single-bank image, 12 at
// 90 MHz and 8 at 70 MHz. Between the two the 70 MHz cap is kept, because the transient bound only
// grows as the core clock falls.
static uint32_t block_cap(double core_mhz) {
  if (core_mhz < 70.0 - 1e-6)
    return 0;
  return core_mhz >= 90.0 - 1e-6 ? 12 : 8;
}

// the card's worst acknowledgement delay in transmit words, from the interface document's
// derivation, and a word of 11.667 ns
static const double ACK_BOUND_WORDS = 51;

struct Bench {
  Settings settings;
  std::string plant;
  double latency_bound_us = 4.0;
  VerilatedContext context;
  Vtb_top top{&context};
  Host<Vtb_top> host;
  std::string scenario;
  std::vector<std::string> notes;

  explicit Bench(const Settings& s) : settings(s), host(s) {}

  // core clock of the build, from the core PLL setting of tb_top on the 25 MHz oscillator
  double core_mhz() {
    top.eval();
    return top.core_clki_div ? 25.0 * top.core_clkfb_div / top.core_clki_div : 0.0;
  }

  void append(const VectorSet& set, size_t count = SIZE_MAX) {
    count = std::min(count, set.rows.size());
    host.rows.insert(host.rows.end(), set.rows.begin(), set.rows.begin() + count);
    host.keys.insert(host.keys.end(), set.keys.begin(), set.keys.begin() + count);
    host.row_state.resize(host.rows.size());
  }

  bool wait(std::function<bool()> done, double limit_us, const char* what) {
    if (host.run_until(done, host.now_us() + limit_us))
      return true;
    host.fail(std::string("timed out waiting for ") + what);
    return false;
  }

  void idle(double us) { host.run_until([] { return false; }, host.now_us() + us); }

  bool drained() { return host.key_row >= host.row_limit && host.idle_requests() && host.base == host.next_seq; }

  // a read can wait behind upload frames that the card refuses while a load holds the SDRAM
  bool read_lost = false;
  uint32_t read_now(uint16_t address) {
    uint32_t value = 0;
    bool answered = false;
    host.read(address, [&](uint32_t data) {
      value = data;
      answered = true;
    });
    read_lost = !wait([&] { return answered; }, 1500, "a register read");
    return value;
  }

  void write_now(uint16_t address, uint32_t value) {
    host.write(address, value);
    wait([&] { return host.idle_requests(); }, 200, "a register write");
  }

  bool locked() { return wait([&] { return host.epoch >= 0 && host.card_locked && !host.training; }, 400, "lock"); }

  // schema, admission settings and the first image
  bool bring_up(const VectorSet& set, int image, uint32_t cap, uint32_t rtt, uint32_t scrub) {
    if (!locked())
      return false;
    printf("locked at %.3f us\n", host.now_us());
    uint64_t clock_from = host.now();
    uint32_t cycles_from = top.core_cycles;
    uint32_t id = read_now(REG_ID);
    if (id != 0x534B4E31)
      host.fail("ID reads " + std::to_string(id));
    for (auto& item : set.registers)
      host.write(item.first, item.second);
    host.write(REG_ADMISSION_CAP, cap);
    host.write(REG_LINK_RTT, rtt);
    host.write(REG_SCRUB_INTERVAL, scrub);
    host.write(REG_SCHEMA_COMMIT, 1);
    uint32_t commit = read_now(REG_SCHEMA_COMMIT);
    if (commit & 3)
      host.fail("schema commit refused with status " + std::to_string(commit & 3));
    double load_us = 0;
    bool loaded = switch_image(image, false, &load_us);

    // the core clock counted against the one the host sets its registers for
    double measured = (top.core_cycles - cycles_from) / ((host.now() - clock_from) / 1e6);
    double expected = host.settings.core_mhz * (plant == "core_clock" ? 1.01 : 1.0);
    printf("core clock %.3f MHz over %.1f us, registers set for %.3f MHz\n", measured,
           (host.now() - clock_from) / 1e6, host.settings.core_mhz);
    if (std::fabs(measured / expected - 1.0) > 0.002)
      host.fail("core clock " + std::to_string(measured) + " MHz, not the " + std::to_string(expected) + " MHz assumed");
    return loaded;
  }

  // an image switch, polled every 2 us; false when it did not end as expected
  bool switch_image(int image, bool refusal, double* took_us) {
    uint64_t start = host.now();
    host.write(REG_IMAGE_SWITCH, uint32_t(image));
    uint32_t value = 0;
    while (true) {
      value = read_now(REG_IMAGE_SWITCH);
      if (!(value & 0x100) || read_lost)
        break;
      if (host.now() - start > 3000 * PS_PER_US) {
        host.fail("image switch still busy after 3 ms");
        return false;
      }
      idle(2);
    }
    *took_us = (host.now() - start) / 1e6;
    if (read_lost)
      return false;
    uint32_t cycles = read_now(REG_LOAD_CYCLES);
    uint32_t status = read_now(REG_STATUS);
    printf("switch to image %d: IMAGE_SWITCH 0x%08x after %.1f us, LOAD_CYCLES %u, STATUS 0x%08x\n", image, value,
           *took_us, cycles, status);
    bool refused = value & 0x200, aborted = value & 0x400;
    if (aborted)
      host.fail("image switch aborted");
    if (refusal != refused)
      host.fail(refusal ? "switch to an oversized dictionary was not refused" : "image switch refused");
    if (!refusal && (value & 0xFF) != uint32_t(image))
      host.fail("active image " + std::to_string(value & 0xFF) + " after a switch to " + std::to_string(image));
    if (!(status & 2))
      host.fail("store not valid after the switch");
    return !refused && !aborted;
  }

  // every row keyed, in order and exactly
  void finish(double limit_us) {
    wait([&] { return drained(); }, limit_us, "every key");
    idle(3);
    if (host.key_row < host.row_limit)
      host.fail("rows keyed " + std::to_string(host.key_row) + " of " + std::to_string(host.row_limit));
  }

  // keys per second from the key of row first to the key of row last
  double rate(uint64_t first, uint64_t last) {
    if (last <= first + 1 || last > host.key_row)
      return 0;
    double span = double(host.row_state[last - 1].keyed_ps) - double(host.row_state[first].keyed_ps);
    return (last - 1 - first) / span * 1e12;
  }

  void check_latency(uint64_t first, uint64_t last, const char* label) {
    Host<Vtb_top>::Latency latency = host.latency(first, last, latency_bound_us);
    printf("%s: worst latency %.3f us at row %lu over %lu rows, %lu over %.1f us\n", label, latency.worst_us,
           (unsigned long)latency.worst_row, (unsigned long)latency.counted, (unsigned long)latency.over,
           latency_bound_us);
    if (latency.over)
      host.fail(std::string(label) + ": " + std::to_string(latency.over) + " rows over the latency bound");
  }

  void check_ports() {
    static const char* names[6] = {"rx row fifo write", "core row read", "core key write", "sdram upload read",
                                   "ctrl request read", "tx key and response read"};
    for (int p = 0; p < 6; p++) {
      std::string first = top.first_fire_cycles[p] == 0xFFFFFFFFu
                              ? std::string("none")
                              : std::to_string(top.first_fire_cycles[p]) + " cycles after the last release";
      printf("port %s: %u releases, %u transfers during reset, first transfer %s\n", names[p], top.releases[p],
             top.fires_in_reset[p], first.c_str());
      if (top.fires_in_reset[p])
        host.fail(std::string("transfers at the ") + names[p] + " while its domain was in reset");
    }
  }

  // soft reset of one domain, seen rising and falling at the probe
  void soft_reset(int bit, std::function<void()> after_write = nullptr) {
    static const int probe[5] = {0, 1, 2, 3, 4};
    uint64_t asked = host.now();
    if (bit == 1 || bit == 2)
      host.flush_announced = true;
    host.write(REG_SOFT_RESET, 1u << bit);
    if (after_write)
      after_write();
    if (bit == 4)
      for (auto& request : host.requests_open)
        request.may_be_lost = true;
    bool rose = host.run_until([&] { return (top.domain_reset >> probe[bit]) & 1; }, host.now_us() + 50);
    if (bit == 4)
      for (auto& request : host.requests_open)
        request.may_be_lost = true;
    bool fell = rose && host.run_until([&] { return !((top.domain_reset >> probe[bit]) & 1); }, host.now_us() + 50);
    if (!rose || !fell)
      host.fail("soft reset bit " + std::to_string(bit) + " not seen at the domain");
    else
      printf("soft reset %d: asserted %.3f us after the request, released %.3f us, rows keyed %lu\n", bit,
             0.0 + (host.now() - asked) / 1e6, host.now_us(), (unsigned long)host.key_row);
  }

  void counters(bool expect_clean) {
    uint32_t rows = read_now(REG_ROWS), keys = read_now(REG_KEYS), crc = read_now(REG_RX_CRC_ERRORS);
    uint32_t protocol = read_now(REG_PROTOCOL_ERRORS), replays = read_now(REG_TX_REPLAYS);
    uint32_t relocks = read_now(REG_RELOCKS), latency = read_now(REG_MAX_LATENCY);
    uint32_t corrected = read_now(REG_CORRECTED), uncorrectable = read_now(REG_UNCORRECTABLE);
    printf("counters: rows %u keys %u rx crc errors %u protocol errors %u tx replays %u relocks %u max latency %u "
           "cycles corrected %u uncorrectable %u\n",
           rows, keys, crc, protocol, replays, relocks, latency, corrected, uncorrectable);
    if (expect_clean && (crc || protocol || relocks))
      host.fail("link errors counted on a clean link");
    if (expect_clean && keys != host.key_row + (plant == "counters"))
      host.fail("keys counter " + std::to_string(keys) + " against " + std::to_string(host.key_row) + " keys seen");
    last_corrected = corrected;
    last_uncorrectable = uncorrectable;
    last_crc = crc;
    last_replays = replays;
  }
  uint32_t last_corrected = 0, last_uncorrectable = 0, last_crc = 0, last_replays = 0;

  uint64_t bank_reads() {
    uint64_t total = 0;
    for (int b = 0; b < 32; b++)
      total += read_now(uint16_t(0x0480 + 4 * b));
    return total;
  }
};

static bool need(bool ok, Bench& bench, const std::string& what) {
  if (!ok)
    bench.host.fail(what);
  return ok;
}

// rows between a change and 10 us after it may wait up to the transient bound of 13.1 us
static void check_transient(Bench& bench, uint64_t half, uint64_t settled) {
  Host<Vtb_top>::Latency transient = bench.host.latency(half, settled, 13.1);
  printf("rows %lu to %lu after the change: worst latency %.3f us at row %lu, %lu over 13.1 us\n",
         (unsigned long)half, (unsigned long)settled, transient.worst_us, (unsigned long)transient.worst_row,
         (unsigned long)transient.over);
  if (transient.over)
    bench.host.fail("latency after the change over the transient bound");
}

// rows over the bound among first to last, with their send and key times
static void list_over(Bench& bench, uint64_t first, uint64_t last, double bound_us) {
  for (uint64_t r = first; r < last && r < bench.host.row_state.size(); r++) {
    const RowState& state = bench.host.row_state[r];
    double latency = (double(state.keyed_ps) - double(state.sent_ps)) / 1e6;
    if (state.keyed && latency > bound_us)
      printf("  row %lu sent %.3f us keyed %.3f us: %.3f us\n", (unsigned long)r, state.sent_ps / 1e6,
             state.keyed_ps / 1e6, latency);
  }
}

// Steady rows are those sent 10 us or more after the first row of the second half, as in
// one_bank_change. Rows between may wait up to the transient bound of 13.1 us.
static void check_steady_half(Bench& bench, const char* label) {
  Host<Vtb_top>& host = bench.host;
  uint64_t half = host.row_limit / 2, settled = half;
  while (settled < host.row_limit && host.row_state[settled].sent_ps < host.row_state[half].sent_ps + 10 * PS_PER_US)
    settled++;
  printf("%.2fM rows/s on uniform rows, %.2fM rows/s on %s rows\n", bench.rate(half / 5, half) / 1e6,
         bench.rate(settled, host.row_limit) / 1e6, label);
  bench.check_latency(0, half, "uniform rows");
  check_transient(bench, half, settled);
  bench.check_latency(settled, host.row_limit, "steady one-bank rows");
  list_over(bench, settled, host.row_limit, bench.latency_bound_us);
}

// Register reads at a share of the transmit link's words through the uniform then one-bank stream of
// one_bank_change, every response checked. A batch of eight reads is queued whenever the response
// words seen fall behind the share of all words seen since the rows started.
static bool polling(Bench& bench, const VectorSet& set, uint32_t rtt, double share, double limit_us) {
  Host<Vtb_top>& host = bench.host;
  bool up = bench.bring_up(set, 0, 112, rtt, 64);

  // registers with a known value, the staged schema among them
  std::vector<std::pair<uint16_t, uint32_t>> known = {
      {REG_ID, 0x534B4E31}, {REG_ADMISSION_CAP, 112}, {REG_LINK_RTT, rtt}, {REG_SCRUB_INTERVAL, 64}};
  known.insert(known.end(), set.registers.begin(), set.registers.end());
  uint32_t keys_before = bench.read_now(REG_KEYS);

  uint64_t reads = 0, wrong = 0, pick = 0;
  auto check = [&](bool ok, uint16_t address, int status, uint32_t data, const char* what) {
    reads++;
    if (!ok && wrong++ < 10) {
      char text[120];
      snprintf(text, sizeof text, "read of 0x%04x answered with status %d data 0x%08x, %s", address, status, data, what);
      host.fail(text);
    }
  };
  auto queue_read = [&]() {
    uint64_t kind = pick++ % (known.size() + 2);
    if (kind < known.size()) {
      uint16_t address = known[kind].first;
      uint32_t expected = known[kind].second;
      host.request(1, address, 0, [&, address, expected](int status, uint32_t data) {
        check(status == 0 && data == expected, address, status, data, "not the value written");
      });
    } else if (kind == known.size()) {
      uint64_t keyed = host.key_row;
      host.request(1, REG_KEYS, 0, [&, keyed](int status, uint32_t data) {
        uint64_t counted = uint32_t(data - keys_before);
        check(status == 0 && counted >= keyed && counted <= host.high_row, REG_KEYS, status, data,
              "outside the keys received and the rows sent");
      });
    } else
      host.request(1, REG_STATUS, 0, [&](int status, uint32_t data) {
        check(status == 0 && (data & 0xFF33) == 0x33, REG_STATUS, status, data, "not locked, valid and image 0");
      });
  };

  // transmit words by frame type, sampled every 64 receive words
  struct Sample {
    uint64_t ps, words, responses, keys, rx_words, requests;
  };
  std::vector<Sample> samples;
  uint64_t words_from = host.tx_words, responses_from = host.tx_type_words[9];
  host.row_limit = host.rows.size();
  host.on_word = [&] {
    if (host.words_sent % 64 == 0)
      samples.push_back({host.now(), host.tx_words, host.tx_type_words[9], host.tx_type_words[8], host.words_sent,
                         host.rx_type_words[2]});
    double behind = share * double(host.tx_words - words_from) - double(host.tx_type_words[9] - responses_from);
    if (host.key_row < host.row_limit && behind > 0 && host.request_queue.empty() &&
        host.requests_open.size() + 8 <= size_t(host.settings.request_window))
      for (int k = 0; k < 8; k++)
        queue_read();
  };
  bench.finish(limit_us);
  host.on_word = nullptr;
  if (host.key_row < host.row_limit)
    return up;

  // the steady one-bank rows are those sent 10 us after the change
  uint64_t half = host.row_limit / 2, settled = half;
  while (settled < host.row_limit && host.row_state[settled].sent_ps < host.row_state[half].sent_ps + 10 * PS_PER_US)
    settled++;
  auto share_between = [&](uint64_t from_ps, uint64_t to_ps, double* keys_share, double* requests_share) {
    const Sample *first = nullptr, *last = nullptr;
    for (const Sample& item : samples) {
      if (!first && item.ps >= from_ps)
        first = &item;
      if (item.ps <= to_ps)
        last = &item;
    }
    if (!first || !last || last->words <= first->words)
      return 0.0;
    *keys_share = double(last->keys - first->keys) / double(last->words - first->words);
    *requests_share = double(last->requests - first->requests) / double(last->rx_words - first->rx_words);
    return double(last->responses - first->responses) / double(last->words - first->words);
  };
  double uniform_keys = 0, steady_keys = 0, uniform_requests = 0, steady_requests = 0;
  double uniform_share =
      share_between(host.row_state[0].sent_ps, host.row_state[half - 1].keyed_ps, &uniform_keys, &uniform_requests);
  double steady_share = share_between(host.row_state[settled].sent_ps, host.row_state[host.row_limit - 1].keyed_ps,
                                      &steady_keys, &steady_requests);
  double steady_us = (host.row_state[host.row_limit - 1].keyed_ps - host.row_state[settled].sent_ps) / 1e6;
  printf("polling at %.0f%% of the transmit words: %lu reads answered, %lu wrong\n", share * 100,
         (unsigned long)reads, (unsigned long)wrong);
  printf("uniform rows: %.2fM rows/s, responses %.1f%% and keys %.1f%% of the transmit words, requests %.1f%% of "
         "the receive words\n",
         bench.rate(half / 5, half) / 1e6, uniform_share * 100, uniform_keys * 100, uniform_requests * 100);
  printf("steady one-bank rows %lu to %lu: %.2fM rows/s, responses %.1f%% and keys %.1f%% of the transmit words, "
         "requests %.1f%% of the receive words, over %.1f us\n",
         (unsigned long)settled, (unsigned long)host.row_limit, bench.rate(settled, host.row_limit) / 1e6,
         steady_share * 100, steady_keys * 100, steady_requests * 100, steady_us);
  bench.check_latency(0, half, "uniform rows");
  check_transient(bench, half, settled);
  bench.check_latency(settled, host.row_limit, "one-bank rows after 10 us");
  if (reads < 1000)
    host.fail("fewer than 1,000 register reads answered");
  if (steady_share < share * 0.9)
    host.fail("responses took less than nine tenths of the share asked for");
  return up;
}

#include "control.h"
#include "link_faults.h"
#include "schema_race.h"
#include "first_cycle.h"
#include "load_reset_sweep.h"

int main(int argc, char** argv) {
  setvbuf(stdout, nullptr, _IOLBF, 0);
  Settings settings;
  std::string scenario = plusarg(argc, argv, "scenario", "smoke");
  settings.seed = unsigned(atoi(plusarg(argc, argv, "seed", "1").c_str()));
  settings.verbose = plusarg(argc, argv, "verbose", "0") == "1";
  settings.turnaround_us = atof(plusarg(argc, argv, "turnaround_us", "0.95").c_str());
  settings.upload_mbytes = atof(plusarg(argc, argv, "upload_mbytes", "350").c_str());
  settings.skew_bits = atoi(plusarg(argc, argv, "skew_bits", "20").c_str());
  settings.skew_fraction_ps = atoi(plusarg(argc, argv, "skew_fraction_ps", "300").c_str());
  double limit_us = atof(plusarg(argc, argv, "limit_us", "6000").c_str());

  std::vector<VectorSet> sets;
  for (int k = 0; k < 4; k++) {
    std::string folder = plusarg(argc, argv, ("vectors" + std::to_string(k)).c_str(), "");
    if (folder.empty())
      break;
    VectorSet set;
    if (!set.load(folder)) {
      printf("FAIL %s: vectors in %s incomplete\n", scenario.c_str(), folder.c_str());
      return 1;
    }
    sets.push_back(set);
  }
  if (sets.empty()) {
    printf("FAIL %s: no +vectors0=DIR\n", scenario.c_str());
    return 1;
  }

  if (scenario == "smoke" || scenario == "crc_errors") {
    settings.random_frame_size = true;
    settings.stall_every_us = 3;
    settings.stall_max_us = 1.5;
  }
  if (scenario == "crc_errors") {
    settings.rx_error_rate = 0.02;
    settings.tx_error_rate = 0.02;
  }

  // a planted fault makes one check of the scenario wrong on purpose, to show that it can fail
  std::string plant = plusarg(argc, argv, "plant", "");
  double rate_floor = plant == "rate" ? 18e6 : 16e6;
  double switch_limit_us = plant == "switch_time" ? 100 : 1000;
  double relock_limit_us = plant == "relock" ? 1 : 100;
  unsigned count_limit = plant == "outstanding" ? 40 : 112;
  if (plant == "crc")
    settings.rx_error_rate = 0;

  Bench bench(settings);
  bench.plant = plant;
  if (plant == "latency")
    bench.latency_bound_us = 1.0;
  if (plant == "tx_noise")
    bench.host.settings.tx_error_rate = 0.02;
  Host<Vtb_top>& host = bench.host;
  Vtb_top& top = bench.top;
  host.ack_bound_ns = ACK_BOUND_WORDS * 1e3 / 85.714;
  bench.context.commandArgs(argc, argv);
  bench.append(sets[0]);
  if (plant == "key")
    host.keys[host.keys.size() / 2][3] ^= 0x40;
  host.start(&top, &bench.context);
  host.tx_resetting = [&] { return bool((top.domain_reset >> 1) & 1); };

  // registers in core cycles follow the core clock of the build, which must be the one asked for
  double core_mhz = bench.core_mhz();
  host.settings.core_mhz = settings.core_mhz = core_mhz;
  std::string asked_mhz = plusarg(argc, argv, "core_mhz", "");
  printf("core PLL CLKI_DIV %u CLKFB_DIV %u: %.3f MHz\n", top.core_clki_div, top.core_clkfb_div, core_mhz);
  if (!asked_mhz.empty() && std::fabs(atof(asked_mhz.c_str()) - core_mhz) > 0.01) {
    printf("FAIL %s: binary built for a %.3f MHz core, %s MHz asked\n", scenario.c_str(), core_mhz, asked_mhz.c_str());
    return 1;
  }
  if (!block_cap(core_mhz)) {
    printf("FAIL %s: no admission cap for a %.3f MHz core\n", scenario.c_str(), core_mhz);
    return 1;
  }
  top.outstanding_clear = 0;
  host.trace_from = uint64_t(atof(plusarg(argc, argv, "trace_from", "0").c_str()) * PS_PER_US);
  host.trace_to = uint64_t(atof(plusarg(argc, argv, "trace_to", "0").c_str()) * PS_PER_US);
  time_t wall = time(nullptr);
  uint32_t rtt = uint32_t(atoi(plusarg(argc, argv, "link_rtt", std::to_string(link_rtt_cycles(settings.turnaround_us, core_mhz)).c_str()).c_str()));
  const VectorSet& first = sets[0];

  // rows wait until the card is up
  host.row_limit = 0;
  bool up = true;

  if (scenario == "smoke") {
    up = bench.bring_up(first, 0, 112, rtt, 64);
    host.row_limit = host.rows.size();
    host.key_hook = [&](uint64_t row) {
      if (row % 64 == 0)
        host.read(REG_STATUS, [&](uint32_t status) {
          if ((status & 0x23) != 0x23)
            host.fail("STATUS during traffic " + std::to_string(status));
        });
    };
    bench.finish(limit_us);
    printf("smoke: %.2fM rows/s from row %lu with the host's stalls\n", bench.rate(host.row_limit / 5, host.row_limit) / 1e6,
           (unsigned long)(host.row_limit / 5));
    bench.check_latency(0, host.row_limit, "smoke");
    bench.counters(true);

  } else if (scenario == "crc_errors") {
    up = bench.bring_up(first, 0, 112, rtt, 64);
    host.row_limit = host.rows.size();
    host.key_hook = [&](uint64_t row) {
      if (row % 50 == 0)
        host.read(REG_ID, [&](uint32_t id) {
          if (id != 0x534B4E31)
            host.fail("ID read under errors");
        });
      if (row % 50 == 25)
        host.write(REG_SCRUB_INTERVAL, 64);
    };
    bench.finish(limit_us);
    bench.counters(false);
    printf("errors injected toward the card %lu, from the card %lu\n", (unsigned long)host.rx_errors_injected,
           (unsigned long)host.tx_errors_injected);
    need(host.rx_errors_injected > 0 && bench.last_crc > 0, bench, "no crc error counted by the card");
    need(host.card_retransmit_requests > 0, bench, "the card never asked for a retransmit");
    need(host.host_crc_errors > 0 && bench.last_replays > 0, bench, "the card never replayed a frame");

  } else if (scenario == "resets") {
    up = bench.bring_up(first, 0, 112, rtt, 64);
    host.row_limit = host.rows.size();
    host.duplicates_allowed = true;
    static const char* names[5] = {"rx", "tx", "core", "sdram", "ctrl"};
    std::string domains = plusarg(argc, argv, "domains", "01234");
    uint64_t step = host.row_limit / 7;
    for (int bit = 0; bit < 5 && up; bit++) {
      if (domains.find(char('0' + bit)) == std::string::npos)
        continue;
      bench.wait([&] { return host.key_row >= step * (bit + 1); }, 2000, "traffic before a reset");
      printf("%s reset in mid-traffic\n", names[bit]);
      bench.soft_reset(bit);
      for (int i = 0; i < 16; i++)
        host.read(REG_STATUS, [](uint32_t) {});
      if (bit == 3)
        host.upload(5, std::vector<Bytes>(first.image.begin(), first.image.begin() + 64));
    }
    bench.wait([&] { return host.key_row >= step * 6; }, 2000, "traffic before the rx clock stop");
    printf("forwarded clock stopped for 3 us (rx PLL unlock)\n");
    host.clock_stopped = true;
    bench.idle(3);
    host.clock_stopped = false;
    bench.finish(limit_us);
    bench.check_ports();
    bench.counters(false);
    uint32_t column = bench.read_now(0x0100), string_max = bench.read_now(0x0120);
    if (domains.find('4') != std::string::npos && (column != 0 || string_max != 0) != (plant == "reset_values"))
      host.fail("staged schema not at its reset value after the ctrl reset");

  } else if (scenario == "rx_reset_after_ack") {
    up = bench.bring_up(first, 0, 112, rtt, 64);
    host.row_limit = host.rows.size();
    int resets = 0;
    uint64_t armed_at = host.row_limit / 4;
    uint16_t base_seen = host.base;
    host.on_word = [&] {
      if (resets >= 3 || host.key_row < armed_at || host.base == base_seen)
        return;
      base_seen = host.base;
      resets++;
      armed_at = host.key_row + host.row_limit / 5;
      printf("rx reset requested at %.3f us after an ack, rows keyed %lu, next row %lu\n", host.now_us(),
             (unsigned long)host.key_row, (unsigned long)host.next_row);
      host.request_queue.push_front({2, REG_SOFT_RESET, 1});
    };
    bench.finish(limit_us);
    host.on_word = nullptr;
    need(resets == 3, bench, "fewer than three rx resets made");
    printf("rx resets seen at the row fifo %u, rows drained while rx was in reset %u\n", top.releases[0] - 1,
           top.rows_read_in_rx_reset);
    need(top.releases[0] >= 4, bench, "rx resets not seen at the receiver");
    need(top.rows_read_in_rx_reset > (plant == "rx_probe" ? 100000u : 0u), bench, "no row was waiting in the row fifo at an rx reset");
    bench.counters(false);

  } else if (scenario == "credits_rate") {
    static const double sweep[3] = {0.7, 0.95, 1.2};
    host.settings.turnaround_us = sweep[0];
    up = bench.bring_up(first, 0, 112, link_rtt_cycles(sweep[0], core_mhz), 64);
    bench.idle(2);
    if (top.core_link_rtt != link_rtt_cycles(sweep[0], core_mhz))
      host.fail("core LINK_RTT " + std::to_string(top.core_link_rtt) + " after bring-up");
    printf("credits held by the host before any row: %u\n", host.credits());
    if (host.credits() < (plant == "floor" ? 9u : 8u))
      host.fail("fewer than 8 credits granted to an empty card");
    uint64_t per_point = host.rows.size() / 3;
    for (int point = 0; point < 3 && up; point++) {
      double turnaround = sweep[point];
      if (point > 0) {
        host.settings.turnaround_us = turnaround;
        // LINK_RTT is staged and reaches the core only when an image switch starts, so the same
        // image is switched in again once the point before has drained
        bench.write_now(REG_LINK_RTT, link_rtt_cycles(turnaround, core_mhz));
        bench.wait([&] { return bench.drained(); }, 2000, "keys before the switch");
        double took = 0;
        if (plant == "rtt_commit")
          bench.write_now(REG_SCHEMA_COMMIT, 1);
        else
          up = bench.switch_image(0, false, &took);
        bench.idle(2);
        if (top.core_link_rtt != link_rtt_cycles(turnaround, core_mhz))
          host.fail("core LINK_RTT " + std::to_string(top.core_link_rtt) + " at turnaround " +
                    std::to_string(turnaround));
      }
      uint64_t start_row = host.row_limit;
      uint64_t start_ps = host.now();
      host.row_limit = start_row + per_point;
      bench.wait([&] { return host.key_row >= host.row_limit; }, 2000, "keys of a sweep point");
      uint64_t reached = 0;
      for (uint64_t r = start_row + 32; r < host.row_limit; r++)
        if (bench.rate(r - 32, r) >= 16e6) {
          reached = r;
          break;
        }
      double steady = bench.rate(start_row + per_point / 5, host.row_limit);
      printf("turnaround %.2f us, LINK_RTT %u: %.2fM rows/s from row %lu, 16M reached %.3f us after the start\n",
             turnaround, link_rtt_cycles(turnaround, core_mhz), steady / 1e6, (unsigned long)(start_row + per_point / 5),
             reached ? (host.row_state[reached].keyed_ps - start_ps) / 1e6 : -1.0);
      bench.check_latency(start_row, host.row_limit, point == 0 ? "cold start" : "sweep point");
      if (steady < rate_floor)
        host.fail("rate under 16M rows/s at turnaround " + std::to_string(turnaround));
    }
    bench.finish(limit_us);
    printf("largest admission count C %u\n", top.outstanding_max);

  } else if (scenario == "link_drop") {
    up = bench.bring_up(first, 0, 112, rtt, 64);
    host.row_limit = host.rows.size();
    for (int kind = 0; kind < 2 && up; kind++) {
      bench.wait([&] { return host.key_row >= host.row_limit * (kind + 1) / 3; }, 3000, "traffic before a drop");
      uint64_t start = host.now();
      if (kind == 0) {
        host.noise = true;
        bench.idle(20);
        host.noise = false;
        host.choose_skews();
      } else {
        host.clock_stopped = true;
        bench.idle(10);
        host.clock_stopped = false;
      }
      uint64_t end = host.now(), relocked = 0, target = 0;
      host.locked_hook = [&] {
        relocked = host.now();
        target = host.next_row;
        for (auto& entry : host.stored)
          if (entry.second.type == 1)
            target = std::min<uint64_t>(target, entry.second.first_row);
      };
      bool resumed = host.run_until([&] { return relocked && host.key_row > target; }, host.now_us() + 500);
      host.locked_hook = nullptr;
      double resume_us = (host.now() - end) / 1e6;
      printf("%s for %.0f us: relocked %.3f us and first resent row %lu keyed %.3f us after it ended\n",
             kind == 0 ? "lanes corrupted with the clock running" : "forwarded clock stopped", (end - start) / 1e6,
             relocked ? (relocked - end) / 1e6 : -1.0, (unsigned long)target, resume_us);
      if (!resumed)
        host.fail("no resumption after the link drop");
      else if (kind == 0 && resume_us > relock_limit_us)
        host.fail("resumption after a link drop over 100 us");
      if (kind == 1)
        printf("the stopped-clock time rests on the PLL model's lock time, an assumed figure\n");
    }
    bench.finish(limit_us);
    bench.counters(false);

  } else if (scenario == "single_bank") {
    uint32_t cap = uint32_t(atoi(plusarg(argc, argv, "cap", std::to_string(block_cap(core_mhz)).c_str()).c_str()));
    up = bench.bring_up(first, 0, cap, rtt, 64);
    host.row_limit = host.rows.size();
    bench.wait([&] { return host.key_row >= host.row_limit / 2; }, limit_us, "first half");
    printf("ctrl reset in mid-run\n");
    bench.soft_reset(4);
    bench.finish(limit_us);
    double steady = bench.rate(host.row_limit / 10, host.row_limit);
    printf("single bank, ADMISSION_CAP %u: %.2fM rows/s\n", cap, steady / 1e6);
    bench.check_latency(0, host.row_limit, "single bank");
    uint32_t mapping_staged = bench.read_now(REG_MAPPING);
    printf("MAPPING reads %u after the ctrl reset (staged value), core copy kept as keys show\n", mapping_staged);
    bench.counters(false);

  } else if (scenario == "bank_change") {
    // rows ending in the top table, then rows running every bank level
    uint32_t cap = uint32_t(atoi(plusarg(argc, argv, "cap", std::to_string(block_cap(core_mhz)).c_str()).c_str()));
    up = bench.bring_up(first, 0, cap, rtt, 64);
    host.row_limit = host.rows.size();
    bench.finish(limit_us);
    uint64_t half = host.row_limit / 2;
    printf("ADMISSION_CAP %u: %.2fM rows/s on top-table rows, %.2fM rows/s on full-depth rows\n", cap,
           bench.rate(half / 5, half) / 1e6, bench.rate(half + half / 5, host.row_limit) / 1e6);
    bench.check_latency(0, half, "top-table rows");
    bench.check_latency(half, half + 100, "first full-depth rows");
    bench.check_latency(half, host.row_limit, "full-depth rows");

  } else if (scenario == "one_bank_change") {
    // uniform rows, then rows whose lookups put the most reads into one bank under the XOR hash.
    // the rows credited before the change may exceed 4 us up to the specification's transient
    // bound of 13.1 us, and rows sent 10 us after the change are back within 4 us
    up = bench.bring_up(first, 0, 112, rtt, 64);
    host.row_limit = host.rows.size();
    bench.finish(limit_us);
    uint64_t half = host.row_limit / 2, settled = half;
    while (settled < host.row_limit && host.row_state[settled].sent_ps < host.row_state[half].sent_ps + 10 * PS_PER_US)
      settled++;
    printf("%.2fM rows/s on uniform rows, %.2fM rows/s on one-bank rows\n", bench.rate(half / 5, half) / 1e6,
           bench.rate(settled, host.row_limit) / 1e6);
    bench.check_latency(0, half, "uniform rows");
    check_transient(bench, half, settled);
    bench.check_latency(settled, host.row_limit, "one-bank rows after 10 us");
    Host<Vtb_top>::Latency late = host.latency(host.row_limit - half / 2, host.row_limit, 4.0);
    printf("last %lu rows: worst latency %.3f us, %lu over 4 us\n", (unsigned long)(half / 2), late.worst_us,
           (unsigned long)late.over);

  } else if (scenario == "one_bank_12_reads_1200ns" || scenario == "one_bank_12_reads_950ns") {
    // uniform rows, then rows whose four lookups each read one bank three times
    up = bench.bring_up(first, 0, 112, rtt, 64);
    host.row_limit = host.rows.size();
    bench.finish(limit_us);
    printf("turnaround %.2f us, LINK_RTT %u, largest C %u\n", host.settings.turnaround_us, rtt, top.outstanding_max);
    check_steady_half(bench, "12-read");

  } else if (scenario == "batched_host" || scenario == "batched_host_8_reads" ||
             scenario == "batched_host_two_banks" || scenario == "batched_host_mixed" ||
             scenario == "batched_host_mixed_8_rows") {
    // The host gets its rows in batches and holds the credits it cannot use between them. The
    // first 600 rows are left out of the check while the gate's periods fill.
    uint32_t batch = uint32_t(atoi(plusarg(argc, argv, "batch_rows", "48").c_str()));
    double period_us = atof(plusarg(argc, argv, "batch_us", "13.711").c_str());
    up = bench.bring_up(first, 0, 112, rtt, 64);
    uint64_t batches = 0;
    while (up && host.row_limit < host.rows.size() && host.now_us() < limit_us) {
      host.row_limit = std::min<uint64_t>(host.rows.size(), host.row_limit + batch);
      batches++;
      bench.idle(period_us);
    }
    bench.finish(limit_us);
    uint64_t from = std::min<uint64_t>(600, host.row_limit);
    printf("%lu batches of %u rows every %.3f us, turnaround %.2f us, LINK_RTT %u, largest C %u, %.2fM rows/s\n",
           (unsigned long)batches, batch, period_us, host.settings.turnaround_us, rtt, top.outstanding_max,
           bench.rate(from, host.row_limit) / 1e6);
    Host<Vtb_top>::Latency start = host.latency(0, from, bench.latency_bound_us);
    printf("first %lu rows: worst latency %.3f us at row %lu, %lu over 4 us\n", (unsigned long)from, start.worst_us,
           (unsigned long)start.worst_row, (unsigned long)start.over);
    bench.check_latency(from, host.row_limit, "batched rows");
    list_over(bench, from, host.row_limit, bench.latency_bound_us);

  } else if (scenario == "switch") {
    need(sets.size() >= 3, bench, "switch needs three vector sets");
    up = sets.size() >= 3 && bench.bring_up(first, 0, 112, rtt, 64);
    host.row_limit = host.rows.size();
    host.upload(1, sets[1].image);
    uint64_t upload_start = host.now(), resends_before = host.resends;
    bench.wait([&] { return bench.drained() && host.upload_queue.empty(); }, limit_us, "image A rows and the upload");
    printf("upload of 256 KB at up to %.0f MB/s done after %.1f us with %lu frames resent\n",
           settings.upload_mbytes, (host.now() - upload_start) / 1e6, (unsigned long)(host.resends - resends_before));
    uint32_t upload_status = bench.read_now(REG_UPLOAD_STATUS);
    for (int polls = 0; (upload_status & 1) && polls < 50; polls++) {
      bench.idle(2);
      upload_status = bench.read_now(REG_UPLOAD_STATUS);
    }
    if ((upload_status & 1) || ((upload_status >> 8) & 0xFF) != 1)
      host.fail("UPLOAD_STATUS " + std::to_string(upload_status) + " after the upload");
    double took = 0;
    bench.switch_image(1, false, &took);
    printf("switch to the uploaded image: %.1f us from the write to not busy\n", took);
    if (took > switch_limit_us)
      host.fail("switch over 1 ms");
    size_t half = sets[1].rows.size() / 2, image_one_from = host.rows.size();
    bench.append(sets[1], half);
    host.row_limit = host.rows.size();
    bench.wait([&] { return bench.drained(); }, limit_us, "image B rows");
    bench.switch_image(2, plant != "refusal", &took);
    uint32_t active = bench.read_now(REG_IMAGE_SWITCH) & 0xFF;
    if (active != 1)
      host.fail("active image " + std::to_string(active) + " after a refused switch");
    VectorSet rest = sets[1];
    rest.rows.erase(rest.rows.begin(), rest.rows.begin() + half);
    rest.keys.erase(rest.keys.begin(), rest.keys.begin() + half);
    bench.append(rest);
    host.row_limit = host.rows.size();
    bench.finish(limit_us);

    // rate and latency on each image, reported only. The rate of image 1 stops at the refused switch.
    uint64_t from_row[2] = {0, image_one_from}, to_row[2] = {image_one_from, host.row_limit};
    uint64_t rate_to[2] = {image_one_from, image_one_from + half};
    for (int k = 0; k < 2; k++) {
      Host<Vtb_top>::Latency latency = host.latency(from_row[k], to_row[k], 4.0);
      uint64_t rate_from = from_row[k] + (rate_to[k] - from_row[k]) / 5;
      printf("image %d, rows %lu to %lu: %.2fM rows/s on rows %lu to %lu, worst latency %.3f us at row %lu, %lu over "
             "4 us\n",
             k, (unsigned long)from_row[k], (unsigned long)to_row[k], bench.rate(rate_from, rate_to[k]) / 1e6,
             (unsigned long)rate_from, (unsigned long)rate_to[k], latency.worst_us, (unsigned long)latency.worst_row,
             (unsigned long)latency.over);
    }
    bench.counters(false);

  } else if (scenario == "switch_during_upload") {
    // image 2 is uploaded while a switch to image 1 loads, then the card switches to image 2
    std::vector<Bytes> under_b = read_hex(plusarg(argc, argv, "under_b", "") + "/keys.hex", 18);
    std::vector<Bytes> under_c = read_hex(plusarg(argc, argv, "under_c", "") + "/keys.hex", 18);
    need(sets.size() >= 2 && under_b.size() == host.rows.size() && under_c.size() == host.rows.size(), bench,
         "vectors of the three images");
    up = sets.size() >= 2 && under_b.size() == host.rows.size() && under_c.size() == host.rows.size() &&
         bench.bring_up(first, 0, 112, rtt, 64);
    size_t third = host.rows.size() / 3;
    if (up) {
      host.row_limit = third;
      bench.wait([&] { return bench.drained(); }, limit_us, "rows under image 0");
      host.settings.upload_mbytes = 200;
      host.upload(2, sets[1].image);
      bench.idle(100);
      double took = 0;
      size_t frames_left = host.upload_queue.size();
      bench.switch_image(1, false, &took);
      printf("switch to image 1 written with %zu of 512 upload frames still to send took %.1f us\n", frames_left,
             took);
      if (took > switch_limit_us)
        host.fail("switch over 1 ms while an upload runs");
      for (size_t r = third; r < 2 * third; r++)
        host.keys[r] = under_b[r];
      host.row_limit = 2 * third;
      bench.wait([&] { return bench.drained() && host.upload_queue.empty(); }, limit_us, "rows and the upload");
      for (int polls = 0; (bench.read_now(REG_UPLOAD_STATUS) & 1) && polls < 50; polls++)
        bench.idle(2);
      bench.switch_image(2, false, &took);
      for (size_t r = 2 * third; r < host.rows.size(); r++)
        host.keys[r] = under_c[r];
      host.row_limit = host.rows.size();
    }
    bench.finish(limit_us);
    bench.counters(false);

  } else if (scenario == "switch_in_flight") {
    // the switch is written with rows in flight. keys of rows parsed before it follow under the old
    // image, and rows from the resume row of the epoch's first credit on are keyed under the new one
    std::vector<Bytes> rekeyed = read_hex(plusarg(argc, argv, "rekeyed", "") + "/keys.hex", 18);
    need(rekeyed.size() == host.rows.size(), bench, "keys of the rows under the second image");
    up = rekeyed.size() == host.rows.size() && bench.bring_up(first, 0, 112, rtt, 64);
    host.row_limit = host.rows.size();
    bench.wait([&] { return host.key_row >= host.row_limit / 3; }, limit_us, "traffic before the switch");
    int epoch_before = host.epoch;
    uint64_t resume = UINT64_MAX, keyed_at_credit = 0;
    host.epoch_hook = [&](uint64_t row) {
      if (resume != UINT64_MAX)
        return;
      resume = row;
      keyed_at_credit = host.key_row;
      uint64_t boundary = row + (plant == "switch_boundary" ? 1 : 0);
      for (uint64_t r = boundary; r < host.rows.size(); r++)
        host.keys[r] = rekeyed[r];
    };
    uint64_t written_at_row = host.next_row, keyed_at_write = host.key_row;
    if (plant == "flush_resume")
      host.flush_announced = true;
    host.resume_from_epoch_start = plant == "early_resume";
    double took = 0;
    bench.switch_image(1, false, &took);
    printf("switch written with %lu rows sent and %lu keyed, took %.1f us\n", (unsigned long)written_at_row,
           (unsigned long)keyed_at_write, took);
    printf("new epoch: resume row %lu in its first status frame, %lu with its first credit, %lu keys before "
           "that credit, %lu rows keyed then\n",
           (unsigned long)host.epoch_first_resume, (unsigned long)resume, (unsigned long)host.keys_after_epoch,
           (unsigned long)keyed_at_credit);
    need(host.epoch != epoch_before && resume != UINT64_MAX, bench, "no new epoch at the switch");
    if (took > switch_limit_us)
      host.fail("switch over 1 ms");
    bench.finish(limit_us);
    host.epoch_hook = nullptr;
    bench.counters(false);

  } else if (scenario == "load_resets") {
    // a load aborted by an sdram reset, a complete load, and a load aborted by a core reset
    std::vector<Bytes> rekeyed = read_hex(plusarg(argc, argv, "rekeyed", "") + "/keys.hex", 18);
    std::vector<Bytes> invalid = read_hex(plusarg(argc, argv, "invalid", "") + "/keys.hex", 18);
    size_t quarter = host.rows.size() / 4;
    need(rekeyed.size() == host.rows.size() && invalid.size() == host.rows.size(), bench, "keys of the later phases");
    up = rekeyed.size() == host.rows.size() && invalid.size() == host.rows.size() &&
         bench.bring_up(first, 0, 112, rtt, 64);
    auto phase = [&](int number, const std::vector<Bytes>& expected) {
      for (size_t r = number * quarter; r < (number + 1) * quarter; r++)
        host.keys[r] = expected[r];
      host.row_limit = (number + 1) * quarter;
      bench.wait([&] { return bench.drained(); }, limit_us, "keys of a phase");
    };
    auto aborted_switch = [&](int bit, const char* name) {
      uint64_t start = host.now();
      host.write(REG_IMAGE_SWITCH, 1);
      bench.idle(150);
      printf("%s reset 150 us into the load of image 1\n", name);
      bench.soft_reset(bit);
      uint32_t value = bench.read_now(REG_IMAGE_SWITCH);
      while ((value & 0x100) && host.now() - start < 3000 * PS_PER_US) {
        bench.idle(5);
        value = bench.read_now(REG_IMAGE_SWITCH);
      }
      uint32_t status = bench.read_now(REG_STATUS);
      printf("after the %s reset: IMAGE_SWITCH 0x%08x, STATUS 0x%08x\n", name, value, status);
      if (!(value & 0x400) || (value & 0x100))
        host.fail(std::string("load not reported aborted after the ") + name + " reset");
      if (status & 2)
        host.fail(std::string("store still valid after a load aborted by the ") + name + " reset");
    };
    if (up) {
      phase(0, first.keys);
      aborted_switch(3, "sdram");
      phase(1, invalid);
      double took = 0;
      bench.switch_image(1, false, &took);
      phase(2, rekeyed);
      aborted_switch(2, "core");
      phase(3, invalid);
    }
    bench.finish(limit_us);
    bench.counters(false);

  } else if (scenario == "schema_commit") {
    // a commit with rows in flight, then a commit below the loaded dictionary's size
    VectorSet reversed;
    std::string folder = plusarg(argc, argv, "reversed", "");
    reversed.keys = read_hex(folder + "/keys.hex", 18);
    FILE* file = fopen((folder + "/schema.hex").c_str(), "r");
    if (file) {
      unsigned address, value;
      while (fscanf(file, "%x %x", &address, &value) == 2)
        reversed.registers.push_back({uint16_t(address), value});
      fclose(file);
    }
    need(reversed.keys.size() == host.rows.size() && !reversed.registers.empty(), bench, "keys under the new schema");
    up = reversed.keys.size() == host.rows.size() && bench.bring_up(first, 0, 112, rtt, 64);
    host.alternate = plant == "boundary" ? host.keys : reversed.keys;
    host.row_limit = host.rows.size();
    bench.wait([&] { return host.key_row >= host.row_limit / 3; }, limit_us, "traffic before the commit");
    uint64_t sent_at_commit = host.next_row;
    for (auto& item : reversed.registers)
      host.write(item.first, item.second);
    host.write(REG_SCHEMA_COMMIT, 1);
    uint32_t commit = bench.read_now(REG_SCHEMA_COMMIT);
    while ((commit & 0x10000) && host.now_us() < limit_us) {
      bench.idle(1);
      commit = bench.read_now(REG_SCHEMA_COMMIT);
    }
    printf("commit with rows in flight reads 0x%08x, %lu rows sent when it was written\n", commit,
           (unsigned long)sent_at_commit);
    if (commit & 3)
      host.fail("commit of the reversed schema refused");
    bench.wait([&] { return host.key_row >= 2 * host.row_limit / 3; }, limit_us, "traffic after the commit");
    printf("keys follow the new schema from row %lu\n", (unsigned long)host.alternate_from);
    if (host.alternate_from == UINT64_MAX || host.alternate_from < sent_at_commit - 200)
      host.fail("keys never changed to the new schema, or changed before the commit");
    host.write(0x0120, 100);
    host.write(REG_SCHEMA_COMMIT, 1);
    commit = bench.read_now(REG_SCHEMA_COMMIT);
    printf("commit declaring 100 entries for a 4,095-entry dictionary reads 0x%08x\n", commit);
    if ((commit & 3) != 2)
      host.fail("commit below the loaded dictionary's size not refused with status 2");
    bench.finish(limit_us);
    bench.counters(false);

  } else if (scenario == "scrub") {
    // a double error in the bank word behind the root's top-table copy and a single error in an
    // entry of the last level, found by the scrubber while rows flow
    std::vector<Bytes> scrubbed = read_hex(plusarg(argc, argv, "scrubbed", "") + "/keys.hex", 18);
    need(scrubbed.size() == host.rows.size(), bench, "keys after the scrub pass");
    up = scrubbed.size() == host.rows.size() && bench.bring_up(first, 0, 112, rtt, 1);
    host.settings.row_rate = 4e6;
    host.alternate = plant == "scrub" ? host.keys : scrubbed;
    static const unsigned injections[2][3] = {{2048, 7, 100}, {1501, 9, 0}};
    for (auto& item : injections) {
      bench.write_now(REG_INJECT_ADDR, item[0]);
      bench.write_now(REG_INJECT_BITS, item[1] | item[2] << 8 | (item[2] ? 1u : 0u) << 16);
      bench.write_now(REG_INJECT_GO, 1);
    }
    uint32_t corrected = bench.read_now(REG_CORRECTED), uncorrectable = bench.read_now(REG_UNCORRECTABLE);
    host.row_limit = host.rows.size();
    bench.finish(limit_us);
    bench.counters(false);
    printf("root copy marked from row %lu, corrected %u -> %u, uncorrectable %u -> %u\n",
           (unsigned long)host.alternate_from, corrected, bench.last_corrected, uncorrectable, bench.last_uncorrectable);
    if (host.alternate_from == UINT64_MAX)
      host.fail("no row flagged after the scrubber met the double error");
    if (bench.last_corrected <= corrected)
      host.fail("the scrubber corrected nothing");

  } else if (scenario == "reboot") {
    // PROGRAMN is pulled only by the right value
    up = bench.locked();
    int wrong_status = -1;
    host.request(2, 0x0510, 0x12345678, [&](int status, uint32_t) { wrong_status = status; });
    bench.wait([&] { return host.idle_requests(); }, 200, "the wrong REBOOT write");
    printf("a wrong REBOOT value is answered with status %d\n", wrong_status);
    if (wrong_status != 0 && wrong_status != 2)
      host.fail("a wrong REBOOT value answered with status " + std::to_string(wrong_status));
    bench.idle(5);
    bool early = !top.reboot_n;
    bench.write_now(0x0510, plant == "reboot" ? 0x52424F55u : 0x52424F54u);
    bool pulled = host.run_until([&] { return !top.reboot_n; }, host.now_us() + 20);
    printf("reboot_n after a wrong value %d, after 0x52424F54 %d\n", int(!early), int(!pulled));
    if (early)
      host.fail("reboot_n pulled by a wrong value");
    if (!pulled)
      host.fail("reboot_n not pulled within 20 us of the REBOOT write");

  } else if (scenario == "errors") {
    up = bench.bring_up(first, 0, 112, rtt, 0);
    for (const Injection& item : first.injections) {
      if (plant == "inject")
        break;
      bench.write_now(REG_INJECT_ADDR, item.address | item.table << 15);
      bench.write_now(REG_INJECT_BITS, item.first | item.second << 8 | item.two << 16);
      bench.write_now(REG_INJECT_GO, 1);
      printf("injected %s entry %u bits %u%s\n", item.table ? "top-table" : "bank", item.address, item.first,
             item.two ? (" and " + std::to_string(item.second)).c_str() : "");
    }
    host.row_limit = host.rows.size();
    bench.finish(limit_us);
    bench.counters(false);
    size_t flagged = 0;
    for (const Bytes& key : first.keys)
      flagged += (key[17] >> 4) & 1;
    printf("rows flagged uncorrectable by the model: %zu\n", flagged);
    need(bench.last_corrected > 0, bench, "no corrected error counted");
    need(flagged == 0 || bench.last_uncorrectable > 0, bench, "no uncorrectable error counted");

  } else if (scenario == "full_rate" || scenario == "full_rate_scrub") {
    uint32_t scrub = scenario == "full_rate_scrub" ? 1 : 64;
    up = bench.bring_up(first, 0, 112, rtt, scrub);
    uint64_t reads_before = bench.bank_reads(), cycles_before = top.core_cycles;
    host.row_limit = host.rows.size();
    bench.finish(limit_us);
    uint64_t reads = bench.bank_reads() - reads_before;
    uint32_t cycles = top.core_cycles - uint32_t(cycles_before);
    printf("SCRUB_INTERVAL %u: %lu bank reads in %u core cycles, %.2f a cycle, %.2f a row\n",
           bench.read_now(REG_SCRUB_INTERVAL), (unsigned long)reads, cycles, double(reads) / cycles,
           double(reads) / host.row_limit);
    uint64_t from = 0;
    while (from < host.row_limit && host.row_state[from].keyed_ps - host.row_state[0].keyed_ps < 10 * PS_PER_US)
      from++;
    double steady = bench.rate(from, host.row_limit);
    printf("full rate: %.2fM rows/s over %lu rows (%.1f us)\n", steady / 1e6, (unsigned long)(host.row_limit - from),
           (host.row_state[host.row_limit - 1].keyed_ps - host.row_state[from].keyed_ps) / 1e6);
    bench.check_latency(0, host.row_limit, "full rate");
    if (steady < rate_floor)
      host.fail("rate under 16M rows/s");
    bench.counters(true);

  } else if (scenario == "status_loss") {
    // the first three status frames at start-up that change the credit total are lost, and one in
    // mid-traffic
    int to_drop = 0, dropped = 0;
    int last_total = -1;
    host.drop_status = [&](const Bytes& frame) {
      int total = field16(frame, 2);
      bool change = total != last_total;
      last_total = total;
      if (to_drop > 0 && change && total != 0) {
        to_drop--;
        dropped++;
        printf("status frame with credit total %d lost at %.3f us\n", total, host.now_us());
        return true;
      }
      return false;
    };
    to_drop = 3;
    up = bench.bring_up(first, 0, 112, rtt, 64);
    need(to_drop == 0, bench, "no credit grant lost at start-up");
    to_drop = 0;
    host.row_limit = host.rows.size();
    host.key_hook = [&](uint64_t row) {
      if (row == host.row_limit / 2)
        to_drop = 1;
      if (row % 64 == 0)
        host.read(REG_ID, [](uint32_t) {});
    };
    bench.finish(limit_us);
    printf("status frames lost: %d\n", dropped);
    need(dropped == (plant == "status" ? 5 : 4), bench, "fewer status frames lost than planned");

  } else if (scenario == "slow_host_burst") {
    up = bench.bring_up(first, 0, 112, rtt, 64);
    host.settings.row_rate = 10e6;
    host.row_limit = host.rows.size();
    top.outstanding_clear = 1;
    bench.idle(0.1);
    top.outstanding_clear = 0;
    bench.idle(50);
    uint64_t burst_row = host.next_row;
    host.settings.row_rate = 0;
    printf("burst from row %lu at %.3f us, largest C so far %u\n", (unsigned long)burst_row, host.now_us(),
           top.outstanding_max);
    bench.finish(limit_us);
    printf("largest admission count C %u\n", top.outstanding_max);
    if (top.outstanding_max > count_limit)
      host.fail("admission count over 112");
    bench.check_latency(0, host.row_limit, "slow host then burst");

  } else if (scenario == "credit_wrap") {
    // one epoch at the full rate, long enough for the 16-bit credit total to wrap twice
    up = bench.bring_up(first, 0, 112, rtt, 64);
    host.check_first_credit = true;
    uint64_t epochs_before = host.epochs_seen;
    host.row_limit = host.rows.size();
    bench.finish(limit_us);
    double steady = bench.rate(host.row_limit / 10, host.row_limit);
    printf("credit wrap: %lu rows in one epoch at %.2fM rows/s, credit total wrapped %lu times, resume row %u "
           "of the first credit checked in %lu status frames\n",
           (unsigned long)host.key_row, steady / 1e6, (unsigned long)host.credit_wraps, host.epoch_resume,
           (unsigned long)host.resume_checks);
    need(host.epochs_seen == epochs_before, bench, "an epoch started during the run");
    need(host.credit_wraps >= 2, bench, "the credit total wrapped fewer than two times");
    need(host.resume_checks > 1000, bench, "too few status frames checked for their resume row");
    Host<Vtb_top>::Latency latency = host.latency(0, host.row_limit, bench.latency_bound_us);
    printf("credit wrap: worst latency %.3f us at row %lu, %lu rows over 4 us (reported, checked by full_rate)\n",
           latency.worst_us, (unsigned long)latency.worst_row, (unsigned long)latency.over);
    bench.counters(true);

  } else if (scenario == "switch_key_edge") {
    // Each switch is written into a block of rows that load one bank, so that many old-epoch keys
    // are still to come. A load takes 0.54 ms whatever the image, so the host holds back its
    // acknowledgements until about the end of the load to keep old-epoch keys in the card. A
    // switch to image 2 is refused at its descriptor check.
    struct Trial {
      int image;
      double offset_us, hold_us;
    };
    static const Trial trials[] = {{2, 0, 0},   {2, 1, 0}, {2, 2, 0},   {1, 2, 525}, {2, 3, 0},  {0, 2, 535},
                                   {2, 4, 0},   {1, 2, 540}, {2, 6, 0}, {0, 2, 545}, {1, 2, 560}};
    const int trial_count = 11;
    std::vector<Bytes> small = read_hex(plusarg(argc, argv, "small", "") + "/keys.hex", 18);
    need(small.size() == first.rows.size(), bench, "keys under the short image");
    const size_t uniform_rows = 180, slow_rows = 170, stride = uniform_rows + slow_rows;
    const size_t half = first.rows.size() / 2;
    std::vector<Bytes> tables[2];
    host.rows.clear();
    host.keys.clear();
    for (int t = 0; t < trial_count && small.size() == first.rows.size(); t++)
      for (size_t r = 0; r < stride; r++) {
        size_t source = r < uniform_rows ? t * uniform_rows + r : half + t * slow_rows + r - uniform_rows;
        host.rows.push_back(first.rows[source]);
        host.keys.push_back(first.keys[source]);
        tables[0].push_back(first.keys[source]);
        tables[1].push_back(small[source]);
      }
    host.row_state.assign(host.rows.size(), RowState());
    up = small.size() == first.rows.size() && bench.bring_up(first, 0, 112, rtt, 64);
    host.check_first_credit = true;
    if (plant == "first_credit")
      host.first_credit_offset = 1;
    host.plant_old_keys = plant == "old_key";

    // credit total of the last good status frame
    uint16_t wire_total = 0;
    host.status_hook = [&](int, uint16_t total) { wire_total = total; };

    double closest_us = 1e9;
    uint32_t active = 0;
    int refusals = 0;
    for (int t = 0; t < trial_count && up; t++) {
      const Trial& trial = trials[t];
      uint64_t block = t * stride + uniform_rows;
      host.row_limit = (t + 1) * stride;
      if (!bench.wait([&] { return host.next_row > block && !host.awaiting_first_credit; }, limit_us,
                      "rows of a trial"))
        break;

      if (trial.image == 2) {
        // A refused switch starts no epoch. Credits resume, the resume row stays, and no row goes
        // stale.
        int epoch_before = host.epoch, wire_before = host.wire_epoch;
        uint64_t epochs_before = host.epochs_seen;
        uint32_t dropped_before = bench.read_now(REG_DROPPED_ROWS);
        bench.idle(trial.offset_us);
        uint64_t written_ps = host.now(), answered_ps = 0;
        host.request(2, REG_IMAGE_SWITCH, 2, [&](int status, uint32_t) {
          answered_ps = host.now();
          if (status)
            host.fail("switch write answered with status " + std::to_string(status));
        });
        bench.wait([&] { return answered_ps != 0; }, 100, "the response to the switch write");

        // IMAGE_SWITCH read back to back until not busy
        uint32_t value = 0x100;
        while ((value & 0x100) && answered_ps) {
          bool answered = false;
          host.read(REG_IMAGE_SWITCH, [&](uint32_t data) {
            value = data;
            answered = true;
          });
          if (!bench.wait([&] { return answered; }, 100, "a read of IMAGE_SWITCH"))
            break;
          if (host.now() - written_ps > 200 * PS_PER_US) {
            host.fail("refused switch still busy after 200 us");
            break;
          }
        }
        double free_us = (host.now() - written_ps) / 1e6;
        if (!(value & 0x200) || (value & 0x400) || (value & 0xFF) != active + (plant == "refused_image"))
          host.fail("IMAGE_SWITCH reads " + std::to_string(value) + " after a refused switch with image " +
                    std::to_string(active) + " active");

        // the host goes on to the next block, and the card must grant again
        uint16_t held = wire_total;
        uint64_t free_ps = host.now();
        host.row_limit = std::min(host.rows.size(), (t + 2) * stride);
        bench.wait([&] { return wire_total != held; }, plant == "refused_resume" ? 0.01 : 50,
                   "a credit after the refused switch");
        double credit_us = (host.now() - free_ps) / 1e6;
        uint32_t dropped_after = bench.read_now(REG_DROPPED_ROWS);
        if (host.epoch != epoch_before || host.wire_epoch != wire_before ||
            host.epochs_seen != epochs_before + (plant == "refused_epoch"))
          host.fail("epoch " + std::to_string(host.wire_epoch) + " on the wire after a switch refused in epoch " +
                    std::to_string(wire_before));
        if (dropped_after != dropped_before + (plant == "refused_count"))
          host.fail("counter 0x434 moved from " + std::to_string(dropped_before) + " to " +
                    std::to_string(dropped_after) + " across a refused switch");
        refusals++;
        printf("trial %d, refused switch %.0f us into the slow rows: IMAGE_SWITCH 0x%03x %.1f us after the write, "
               "next credit %.3f us after not busy (total %u), epoch %d kept, 0x434 %u before and %u after\n",
               t, trial.offset_us, value, free_us, credit_us, held, host.wire_epoch, dropped_before, dropped_after);
        continue;
      }

      bench.idle(trial.offset_us);
      host.held_ack = host.ack_value();
      host.ack_held = true;
      int epoch_before = host.epoch;
      uint64_t sent = host.next_row, keyed = host.key_row;
      uint64_t written_ps = host.now();
      host.epoch_hook = [&, trial](uint64_t resume) {
        for (uint64_t r = resume; r < host.rows.size(); r++)
          host.keys[r] = tables[trial.image][r];
      };
      host.write(REG_IMAGE_SWITCH, uint32_t(trial.image));
      bench.idle(trial.hold_us);
      host.ack_held = false;
      bench.wait([&] { return host.epoch != epoch_before && !host.awaiting_first_credit; }, 1000,
                 "the first credit after the switch");
      uint32_t value = bench.read_now(REG_IMAGE_SWITCH);
      while ((value & 0x100) && host.now_us() < limit_us) {
        bench.idle(5);
        value = bench.read_now(REG_IMAGE_SWITCH);
      }
      if ((value & 0x7FF) != uint32_t(trial.image) + (plant == "switch_value"))
        host.fail("IMAGE_SWITCH reads " + std::to_string(value) + " after a switch to image " +
                  std::to_string(trial.image));
      active = uint32_t(trial.image);
      host.epoch_hook = nullptr;
      if (host.epoch == epoch_before)
        continue;

      double epoch_us = (double(host.wire_epoch_ps) - double(written_ps)) / 1e6;
      double credit_us = (double(host.first_credit_ps) - double(written_ps)) / 1e6;
      double margin_us = (double(host.first_credit_ps) - double(host.key_before_credit_ps)) / 1e6;
      if (host.key_before_credit_ps > written_ps)
        closest_us = std::min(closest_us, margin_us);
      printf("trial %d, image %d, %.0f us into the slow rows, acknowledgements held %.0f us after the write: %lu rows "
             "sent and %lu keyed at the write, new epoch seen %.3f us and first credit %.3f us after it with resume "
             "row %lu, %lu keys in between, the last %.3f us before the credit\n",
             t, trial.image, trial.offset_us, trial.hold_us, (unsigned long)sent, (unsigned long)keyed, epoch_us,
             credit_us, (unsigned long)host.first_credit_resume, (unsigned long)(host.first_credit_keyed - keyed),
             margin_us);
    }
    host.status_hook = nullptr;
    host.row_limit = host.rows.size();
    bench.finish(limit_us);
    if (closest_us < 1e9)
      printf("closest old-epoch key to a first credit: %.3f us before it\n", closest_us);
    need(refusals == (plant == "refusals" ? 7 : 6), bench,
         "refused switches watched " + std::to_string(refusals) + " of 6");
    bench.counters(false);

  } else if (scenario == "switch_sdram_reset") {
    // Each switch to image 1 is written into a block of rows that load one bank, and a soft reset
    // follows once the core has started the new epoch, while the loader still waits for the core to
    // empty. The sdram reset ends the credit hold with old-epoch keys in the core and the load is
    // never started, so the switch reads aborted and every key stays under image 0. The switch has
    // started, so its configuration copy waits for an idle core and withholds credits too, and a
    // ctrl reset in the same write must not drop it. Each switch carries a cap and LINK_RTT of its
    // own, which the core must hold once credits resume.
    // In the held trials the host holds back its acknowledgements from before the write until after
    // the reset. Rows load one bank, so the key FIFO runs empty between the later old keys.
    // The kept copy withholds credits until the core is empty, so no cycle is left to the core's own
    // wait for the old keys. That wait is tested in tb/core, and here no credit may be granted with
    // an old key in the core, and credits must resume within RESUME_BOUND cycles of the later of the
    // last old key and the copy.
    struct Trial {
      uint32_t resets;
      bool held;
      double reset_after_us, release_after_us;
    };
    static const Trial trials[] = {{0x08, false, 0, 0},   {0x08, false, 1.5, 0}, {0x18, false, 0, 0},
                                   {0x18, false, 0.5, 0}, {0x18, false, 1.5, 0}, {0x18, true, 0, 0},
                                   {0x18, true, 1, 1}};
    const int trial_count = 7;
    const size_t uniform_rows = 180, slow_rows = 170, stride = uniform_rows + slow_rows;
    const size_t half = first.rows.size() / 2;
    host.rows.clear();
    host.keys.clear();
    for (int t = 0; t < trial_count; t++)
      for (size_t r = 0; r < stride; r++) {
        size_t source = r < uniform_rows ? t * uniform_rows + r : half + t * slow_rows + r - uniform_rows;
        host.rows.push_back(first.rows[source]);
        host.keys.push_back(first.keys[source]);
      }
    host.row_state.assign(host.rows.size(), RowState());
    up = bench.bring_up(first, 0, 112, rtt, 64);
    host.check_first_credit = true;
    const int64_t RESUME_BOUND = 3;
    int windows = 0, open_windows = 0;
    int64_t closest = INT64_MAX, slowest_resume = INT64_MIN;
    for (int t = 0; t < trial_count && up; t++) {
      const Trial& trial = trials[t];
      bool ctrl = trial.resets & 0x10;
      uint64_t block = t * stride + uniform_rows;
      host.row_limit = (t + 1) * stride;
      if (!bench.wait([&] { return host.next_row > block && !host.awaiting_first_credit; }, limit_us,
                      "rows of a trial"))
        break;

      // switch with its own cap and round trip, then the soft reset after the core's epoch change
      uint32_t trial_cap = 112 - t % 2, trial_rtt = rtt + t;
      host.write(REG_ADMISSION_CAP, trial_cap);
      host.write(REG_LINK_RTT, trial_rtt);
      bench.idle(2);
      if (trial.held) {
        host.held_ack = host.ack_value();
        host.ack_held = true;
      }
      int epoch_before = host.epoch;
      uint32_t changes_before = top.epoch_changes, window_before = top.window_cycles;
      uint32_t grants_before = top.old_key_grants;
      uint64_t sent = host.next_row, keyed = host.key_row;
      uint64_t written_ps = host.now();
      host.write(REG_IMAGE_SWITCH, 1);
      if (!bench.wait([&] { return top.epoch_changes != changes_before; }, 50, "the epoch change of the switch"))
        break;
      double change_us = (host.now() - written_ps) / 1e6;
      bench.idle(trial.reset_after_us);
      host.write(REG_SOFT_RESET, trial.resets);
      auto in_reset = [&] { return (top.domain_reset & trial.resets) == trial.resets; };
      bool rose = host.run_until(in_reset, host.now_us() + 50);
      for (auto& request : host.requests_open)
        request.may_be_lost = ctrl;
      bool fell = rose && host.run_until([&] { return !(top.domain_reset & trial.resets); }, host.now_us() + 50);
      if (!fell)
        host.fail("soft reset " + std::to_string(trial.resets) + " not seen at the domains");
      bench.idle(trial.release_after_us);
      host.ack_held = false;

      bench.wait([&] { return host.epoch != epoch_before && !host.awaiting_first_credit; }, 500,
                 "the first credit after the switch");
      uint32_t value = bench.read_now(REG_IMAGE_SWITCH);
      while ((value & 0x100) && host.now_us() < limit_us) {
        bench.idle(5);
        value = bench.read_now(REG_IMAGE_SWITCH);
      }
      uint32_t status = bench.read_now(REG_STATUS);
      if ((value & 0x7FF) != 0x400 || !(status & 2)) {
        char text[120];
        snprintf(text, sizeof text, "IMAGE_SWITCH 0x%03x and STATUS 0x%02x after a switch aborted before its load",
                 value, status);
        host.fail(text);
      }

      if (top.core_admission_cap != trial_cap || top.core_link_rtt != trial_rtt) {
        char text[120];
        snprintf(text, sizeof text, "core cap %u and LINK_RTT %u after the switch, not %u and %u",
                 unsigned(top.core_admission_cap), unsigned(top.core_link_rtt), trial_cap, trial_rtt);
        host.fail(text);
      }

      // The sdram reset must end the hold with old keys carried. No grant may come while they are
      // in the core, and the first follows the last of them and the copy.
      int64_t change = top.epoch_change_cycle, release = top.hold_release_cycle;
      int64_t old_key = top.old_key_cycle, grant = top.first_grant_cycle, copy = top.copy_cycle;
      uint32_t window_cycles = top.window_cycles - window_before;
      uint32_t old_key_grants = top.old_key_grants - grants_before;
      bool window = top.epoch_changes == changes_before + 1 && release > change && top.hold_release_carried > 0;
      windows += window;
      open_windows += window_cycles > 0;
      if (!window)
        host.fail("the sdram reset did not end the credit hold with old-epoch keys in the core");
      if (old_key_grants)
        host.fail(std::to_string(old_key_grants) + " credits granted with old-epoch keys in the core");
      int64_t resume = grant - std::max(old_key, copy);
      if (copy <= change)
        host.fail("no configuration copy between the epoch change and the first credit");
      else if (resume < 1 || resume > RESUME_BOUND)
        host.fail("first credit granted " + std::to_string(resume) + " cycles after the later of the old epoch's "
                  "last key and the copy, not 1 to " + std::to_string(RESUME_BOUND));
      slowest_resume = std::max(slowest_resume, resume);
      if (top.first_grant_carried || grant < old_key + (plant == "grant_distance" ? 100 : 4))
        host.fail("first credit granted " + std::to_string(grant - old_key) + " cycles after the old epoch's last "
                  "key, with " + std::to_string(top.first_grant_carried) + " old keys still in the core");
      closest = std::min(closest, grant - old_key);
      printf("trial %d, SOFT_RESET 0x%02x %.1f us after the epoch change, acknowledgements %s: %lu rows sent and "
             "%lu keyed at the write, epoch change %.3f us after the write, hold released %ld cycles after the "
             "change with %u old keys in the core, %u cycles held only by them, last old key %ld cycles after the "
             "release, copy %ld cycles after that key, first grant %ld cycles after that key, resume row %lu, "
             "IMAGE_SWITCH 0x%03x\n",
             t, trial.resets, trial.reset_after_us, trial.held ? "held" : "sent", (unsigned long)sent,
             (unsigned long)keyed, change_us, long(release - change), unsigned(top.hold_release_carried),
             window_cycles, long(old_key - release), long(copy - old_key), long(grant - old_key),
             (unsigned long)host.first_credit_resume,
             value);

      // the sdram initializes again before the next switch, and a failed trial ends the run, as the
      // host's rows no longer follow the card's
      if (host.failures)
        break;
      bench.idle(250);
    }
    host.row_limit = host.rows.size();
    if (!host.failures)
      bench.finish(limit_us);
    printf("hold ended with old keys in the core in %d of %d trials, only their own wait holding in %d, closest "
           "first grant %ld cycles after the old epoch's last key, latest %ld cycles after the later of that key "
           "and the copy\n",
           windows, trial_count, open_windows, long(closest), long(slowest_resume));
    bench.counters(true);

  } else if (scenario == "dropped_count") {
    // Each switch is written 2 us into a block of rows that load one bank. In the first three the
    // host holds back its acknowledgements before the write and sends no row from the write to the
    // new epoch. Every row sent then reached the row FIFO before the epoch started, and the rows
    // sent less the keys received for the old epoch are the rows dropped, 0 when the parser has
    // emptied the FIFO before the epoch starts. In the last three the host stops until the card is
    // empty and it holds eight credits, then sends the write with a full row frame right behind it
    // and goes on sending. That frame is in the row FIFO before the receiver takes the new epoch,
    // which waits for the descriptor read, and its rows take the parser 32 core cycles, so the
    // core takes the epoch with some of them still in the FIFO at every core clock. Rows that arrive
    // before the receiver takes the new epoch are dropped by the parser and counted, later ones by
    // the receiver and not counted, and the host cannot tell the two apart, so the count is bounded
    // by the rows of the old epoch that got no key. No reset clears the counter, so every check is
    // on its advance across one event, read before it in a quiet epoch where no row is dropped.
    static const double hold_us[3] = {0, 3, 8}, after_us[3] = {525, 535, 545};
    const size_t uniform_rows = 180, slow_rows = 170, stride = uniform_rows + slow_rows;
    const size_t half = first.rows.size() / 2;
    host.rows.clear();
    host.keys.clear();
    for (int t = 0; t < 6; t++)
      for (size_t r = 0; r < stride; r++) {
        size_t source = r < uniform_rows ? t * uniform_rows + r : half + t * slow_rows + r - uniform_rows;
        host.rows.push_back(first.rows[source]);
        host.keys.push_back(first.keys[source]);
      }
    for (size_t source = 6 * uniform_rows; source < half; source++) {
      host.rows.push_back(first.rows[source]);
      host.keys.push_back(first.keys[source]);
    }
    host.row_state.assign(host.rows.size(), RowState());
    up = bench.bring_up(first, 0, 112, rtt, 64);
    uint32_t start_count = bench.read_now(REG_DROPPED_ROWS);
    if (start_count != uint32_t(plant == "dropped_start"))
      host.fail("dropped row counter reads " + std::to_string(start_count) + " before any row");
    uint64_t switch_expected = 0;
    for (int t = 0; t < 3 && up; t++) {
      uint32_t before = bench.read_now(REG_DROPPED_ROWS);
      uint64_t block = t * stride + uniform_rows;
      host.row_limit = (t + 1) * stride;
      if (!bench.wait([&] { return host.next_row > block && !host.awaiting_first_credit; }, limit_us,
                      "rows before a switch"))
        break;
      bench.idle(2 - std::min(2.0, hold_us[t]));
      host.held_ack = host.ack_value();
      host.ack_held = true;
      bench.idle(hold_us[t]);
      host.paused = true;
      int epoch_before = host.epoch, wire_before = host.wire_epoch;
      uint64_t sent = host.next_row, keyed = host.key_row, resends_before = host.resends;
      uint64_t written_ps = host.now();
      host.write(REG_IMAGE_SWITCH, 0);

      // status frames are not sequenced, so the new epoch shows while the replay buffer is full
      bench.wait([&] { return host.wire_epoch != wire_before; }, 50, "the new epoch on the wire");
      double epoch_us = (double(host.wire_epoch_ps) - double(written_ps)) / 1e6;
      bench.idle(2);
      host.ack_held = false;
      bench.wait([&] { return host.epoch != epoch_before && !host.awaiting_first_credit; }, 1000,
                 "the first credit after the switch");
      host.paused = false;
      uint32_t value = bench.read_now(REG_IMAGE_SWITCH);
      while ((value & 0x100) && host.now_us() < limit_us) {
        bench.idle(5);
        value = bench.read_now(REG_IMAGE_SWITCH);
      }
      if ((value & 0x7FF) != uint32_t(plant == "switch_value"))
        host.fail("IMAGE_SWITCH reads " + std::to_string(value) + " after a switch to image 0");

      uint64_t dropped = sent - host.first_credit_keyed;
      switch_expected += dropped;
      uint32_t counted = bench.read_now(REG_DROPPED_ROWS) - before;
      printf("switch %d, acknowledgements held %.0f us before the write: %lu rows sent and %lu keyed at the write, "
             "new epoch seen %.3f us after the write, %lu keyed in the old epoch, counter 0x434 advanced by %u "
             "from %u\n",
             t, hold_us[t], (unsigned long)sent, (unsigned long)keyed, epoch_us,
             (unsigned long)host.first_credit_keyed, counted, before);
      if (host.resends != resends_before + (plant == "resends"))
        host.fail("row frames resent around the switch, so the dropped count is not exact");
      if (counted != uint32_t(dropped + (plant == "dropped" ? 1 : 0)))
        host.fail("counter 0x434 advanced by " + std::to_string(counted) + " at a switch, expected " +
                  std::to_string(dropped));
    }

    uint64_t bounded_total = 0;
    for (int t = 3; t < 6 && up; t++) {
      uint64_t block = t * stride + uniform_rows;
      host.row_limit = (t + 1) * stride;
      if (!bench.wait([&] { return host.next_row > block && !host.awaiting_first_credit; }, limit_us,
                      "rows before a switch"))
        break;
      bench.idle(2);
      uint32_t before = bench.read_now(REG_DROPPED_ROWS);

      // empty card, eight credits in hand
      host.paused = true;
      if (!bench.wait([&] { return host.key_row == host.next_row && host.credits() >= 8; }, 100,
                      "eight credits with the card empty"))
        break;
      int epoch_before = host.epoch;
      unsigned credits_held = host.credits();
      uint64_t sent = host.next_row, keyed = host.key_row, resume = UINT64_MAX, sent_old = 0;
      host.epoch_hook = [&](uint64_t row) {
        if (resume != UINT64_MAX)
          return;
        resume = row;
        sent_old = host.high_row;
      };
      host.held_ack = host.ack_value();
      host.ack_held = true;
      host.write(REG_IMAGE_SWITCH, 0);
      host.paused = false;
      bench.idle(after_us[t - 3]);
      host.ack_held = false;
      bench.wait([&] { return host.epoch != epoch_before && !host.awaiting_first_credit; }, 1000,
                 "the first credit after the switch");
      host.epoch_hook = nullptr;
      uint32_t value = bench.read_now(REG_IMAGE_SWITCH);
      while ((value & 0x100) && host.now_us() < limit_us) {
        bench.idle(5);
        value = bench.read_now(REG_IMAGE_SWITCH);
      }
      if ((value & 0x7FF) != uint32_t(plant == "switch_value"))
        host.fail("IMAGE_SWITCH reads " + std::to_string(value) + " after a switch to image 0");
      uint32_t counted = bench.read_now(REG_DROPPED_ROWS) - before;
      uint64_t unkeyed = sent_old > host.first_credit_keyed ? sent_old - host.first_credit_keyed : 0;
      printf("switch %d, rows sent on after the write: %lu sent and %lu keyed at the write with %u credits held, %lu "
             "sent and %lu keyed in the old epoch, counter 0x434 advanced by %u\n",
             t, (unsigned long)sent, (unsigned long)keyed, credits_held, (unsigned long)sent_old,
             (unsigned long)host.first_credit_keyed, counted);
      if (counted > (plant == "dropped_bound" ? 0 : unkeyed))
        host.fail("counter 0x434 advanced by " + std::to_string(counted) + " at a switch that left " +
                  std::to_string(unkeyed) + " rows of the old epoch without a key");
      bounded_total += counted;
    }

    // Core resets: one with an idle card and no row, which must leave the counter where the
    // switches above left it and clear the largest row latency, four with one row frame just
    // before or just after the write, and two in mid-traffic. A core reset also loses the rows
    // parsed before it, so its advance is bounded by the rows left without a key, not exact.
    static const char* reset_kinds[4] = {"no row", "one frame before the write", "one frame after the write",
                                         "mid-traffic"};
    uint64_t reset_total = 0;
    for (int k = 0; k < 7 && up; k++) {
      int kind = k == 0 ? 0 : k >= 5 ? 3 : 2 - k % 2;
      bool mid_traffic = kind == 3;
      uint32_t before = bench.read_now(REG_DROPPED_ROWS);
      uint32_t latency_before = kind == 0 ? bench.read_now(REG_MAX_LATENCY) : 0;
      uint64_t base_row = 6 * stride + k * 120;
      host.row_limit = mid_traffic ? base_row + 120 : base_row;
      auto ready = [&] {
        return mid_traffic ? host.key_row + 80 >= base_row : bench.drained() && host.credits() >= 8;
      };
      if (!bench.wait(ready, limit_us, "rows before a core reset"))
        break;
      int epoch_before = host.epoch;
      uint64_t sent_before = host.next_row, resume = UINT64_MAX, sent_old = 0;
      host.epoch_hook = [&](uint64_t row) {
        if (resume != UINT64_MAX)
          return;
        resume = row;
        sent_old = host.high_row;
      };
      if (kind == 1) {
        host.row_limit = sent_before + 8;
        bench.wait([&] { return host.next_row == host.row_limit; }, 5, "the row frame before the write");
      }
      bench.soft_reset(2, [&] {
        if (kind == 2)
          host.row_limit = sent_before + 8;
      });
      bench.wait([&] { return host.epoch != epoch_before && !host.awaiting_first_credit; }, 200,
                 "the first credit after a core reset");
      host.epoch_hook = nullptr;
      uint32_t after = bench.read_now(REG_DROPPED_ROWS);
      uint32_t latency_after = kind == 0 ? bench.read_now(REG_MAX_LATENCY) : 0;
      uint32_t counted = after - before;
      uint64_t unkeyed = sent_old > resume ? sent_old - resume : 0;
      printf("core reset %d, %s: rows %lu to %lu sent in the old epoch without a key, counter 0x434 %u before and "
             "%u after\n",
             k, reset_kinds[kind], (unsigned long)resume, (unsigned long)sent_old, before, after);
      if (after < before + (plant == "dropped_kept"))
        host.fail("counter 0x434 reads " + std::to_string(before) + " before a core reset and " +
                  std::to_string(after) + " after it, so the reset cleared it");

      // with no row in flight a clear of either register shows plainly
      if (kind == 0) {
        printf("core reset %d: largest row latency %u cycles before and %u after\n", k, latency_before,
               latency_after);
        if (before < (plant == "dropped_seen" ? 100000u : 1u))
          host.fail("counter 0x434 reads " + std::to_string(before) +
                    " before the core reset with no row, so a clear could not be seen");
        if (latency_before < (plant == "latency_before" ? 100000u : 1u))
          host.fail("largest row latency reads " + std::to_string(latency_before) +
                    " before the core reset with no row, so a clear could not be seen");
        if (latency_after != (plant == "latency_reset" ? 1u : 0u))
          host.fail("largest row latency reads " + std::to_string(latency_after) +
                    " after a core reset with no row, which must clear it");
      }
      if (resume == UINT64_MAX)
        continue;
      if (counted + (plant == "reset_bound") > unkeyed)
        host.fail("counter 0x434 advanced by " + std::to_string(counted) + " across a core reset that left " +
                  std::to_string(unkeyed) + " rows without a key");
      reset_total += counted;
    }
    host.row_limit = host.rows.size();
    bench.finish(limit_us);
    printf("rows dropped at the switches with the host stopped %lu, with the host sending %lu, after the core resets "
           "%lu\n",
           (unsigned long)switch_expected, (unsigned long)bounded_total, (unsigned long)reset_total);
    need(bounded_total > (plant == "dropped_total" ? 1000u : 0u), bench,
         "no row dropped at a switch with the host sending");
    bench.counters(false);
  } else if (scenario == "schema_switch") {
    // a commit written while a switch is busy, then a commit written just before a switch
    std::string folder = plusarg(argc, argv, "schemas", "");
    std::vector<Bytes> small_old = read_hex(folder + "/small_old/keys.hex", 18);
    std::vector<Bytes> small_new = read_hex(folder + "/small_new/keys.hex", 18);
    auto reversed = read_registers(folder + "/reversed/schema.hex");
    auto declared = read_registers(folder + "/small_new/schema.hex");
    up = need(small_old.size() == host.rows.size() && small_new.size() == host.rows.size() && !reversed.empty() &&
                  !declared.empty(),
              bench, "keys and schemas of the later phases") &&
         bench.bring_up(first, 0, 112, rtt, 64);
    host.check_first_credit = true;
    host.row_limit = host.rows.size();
    int switches = 0;
    uint64_t switch_resume[2] = {0, 0};
    host.epoch_hook = [&](uint64_t resume) {
      if (switches < 2)
        switch_resume[switches] = resume;
      if (switches++ == 0)
        for (uint64_t r = resume; r < host.rows.size(); r++)
          host.keys[r] = small_old[r];
    };
    bench.wait([&] { return host.key_row >= host.row_limit / 4; }, limit_us, "traffic before the first switch");

    // switch to the short image, then a commit of the reversed schema while it loads
    uint32_t commit = 0xFFFFFFFF, during = 0;
    host.write(REG_IMAGE_SWITCH, 1);
    for (auto& item : reversed)
      host.write(item.first, item.second);
    host.write(REG_SCHEMA_COMMIT, 1);
    host.read(REG_SCHEMA_COMMIT, [&](uint32_t data) { commit = data; });
    host.read(REG_IMAGE_SWITCH, [&](uint32_t data) { during = data; });
    bench.wait([&] { return host.idle_requests(); }, 200, "the commit during the switch");
    printf("commit written while the switch to image 1 is busy (IMAGE_SWITCH 0x%08x): SCHEMA_COMMIT reads "
           "0x%08x\n",
           during, commit);
    need(during & 0x100, bench, "the switch was no longer busy when the commit was read");
    if ((commit & 3) != 3)
      host.fail("commit during a busy switch reads result " + std::to_string(commit & 3) + ", not 3");
    uint32_t value = bench.read_now(REG_IMAGE_SWITCH);
    while ((value & 0x100) && host.now_us() < limit_us) {
      bench.idle(5);
      value = bench.read_now(REG_IMAGE_SWITCH);
    }
    printf("switch to image 1 done: IMAGE_SWITCH 0x%08x, keys under the old schema from row %lu\n", value,
           (unsigned long)switch_resume[0]);
    if ((value & 0x7FF) != 1)
      host.fail("IMAGE_SWITCH reads " + std::to_string(value) + " after the switch to image 1");
    bench.wait([&] { return host.key_row >= host.row_limit / 2; }, limit_us, "traffic under image 1");

    // a commit declaring 1,000 entries, accepted against the short image, and at once a switch to
    // image 0, whose 4,095-entry dictionaries the new declared sizes refuse
    host.alternate = plant == "schema_order" ? host.keys : small_new;
    uint64_t sent_at_commit = host.next_row;
    uint32_t planted_size = plant == "switch_sizes" ? 4095 : plant == "commit_sizes" ? 50 : 0;
    for (auto& item : declared)
      host.write(item.first, planted_size && item.first >= 0x0120 && item.first < 0x0130 ? planted_size : item.second);
    host.write(REG_SCHEMA_COMMIT, 1);
    host.write(REG_IMAGE_SWITCH, 0);
    host.read(REG_SCHEMA_COMMIT, [&](uint32_t data) { commit = data; });
    bench.wait([&] { return host.idle_requests(); }, 200, "the commit and the switch");
    value = bench.read_now(REG_IMAGE_SWITCH);
    while ((value & 0x100) && host.now_us() < limit_us) {
      bench.idle(5);
      value = bench.read_now(REG_IMAGE_SWITCH);
    }
    printf("commit of 1,000 entries reads 0x%08x, the switch to image 0 written after it IMAGE_SWITCH 0x%08x\n",
           commit, value);
    if (commit & 3)
      host.fail("commit of 1,000 entries with the short image loaded reads result " + std::to_string(commit & 3));
    if ((value & 0x4FF) != 1 || !(value & 0x200))
      host.fail("switch after the commit not refused on the new declared sizes (IMAGE_SWITCH " +
                std::to_string(value) + ")");
    bench.finish(limit_us);
    printf("keys follow the committed schema from row %lu, %lu rows sent at the commit, %d switch epochs\n",
           (unsigned long)host.alternate_from, (unsigned long)sent_at_commit, switches);

    // rows sent after the commit use at most 112 credits before the copy, and rows from the
    // refused switch's resume row on are keyed after it
    if (host.alternate_from == UINT64_MAX || host.alternate_from + 200 < sent_at_commit ||
        host.alternate_from > sent_at_commit + 112 || (switches == 2 && host.alternate_from > switch_resume[1]))
      host.fail("keys do not follow the committed schema from the commit on");
    bench.counters(false);

  } else if (scenario == "polling_10" || scenario == "polling_20") {
    up = polling(bench, first, rtt, scenario == "polling_10" ? 0.10 : 0.20, limit_us);

  } else if (scenario == "inject_frames") {
    up = inject_frames(bench, first, rtt);
  } else if (scenario == "inject_toggles") {
    up = inject_toggles(bench, first, rtt, atof(plusarg(argc, argv, "go_gap_us", "-1").c_str()));
  } else if (scenario == "inject_ctrl_reset") {
    up = inject_ctrl_reset(bench, first, rtt);
  } else if (scenario == "schema_ctrl_reset") {
    up = schema_ctrl_reset(bench, first, rtt);
  } else if (scenario == "address_decode") {
    up = address_decode(bench);
  } else if (scenario == "flash_timing") {
    up = flash_timing(bench);
  } else if (scenario == "epoch_at_header") {
    up = epoch_at_header(bench, first, rtt, limit_us);
  } else if (scenario == "ctrl_reset_queue") {
    up = ctrl_reset_queue(bench, first, rtt, limit_us);
  } else if (scenario == "status_spacing") {
    up = status_spacing(bench, first, rtt, limit_us);
  } else if (scenario == "relock_count") {
    up = relock_count(bench, first, rtt, limit_us);
  } else if (scenario == "schema_copy_race") {
    up = schema_copy_race(bench, first, plusarg(argc, argv, "reversed", ""), rtt, 3, 580, 760, 5);
  } else if (scenario == "first_cycle") {
    up = first_cycle(bench, first, rtt, plusarg(argc, argv, "domains", "01234rl"), limit_us);
  } else if (scenario == "load_reset_sweep" || scenario == "load_reset_done") {
    std::vector<Bytes> second = read_hex(plusarg(argc, argv, "second", "") + "/keys.hex", 18);
    std::vector<Bytes> invalid = read_hex(plusarg(argc, argv, "invalid", "") + "/keys.hex", 18);
    up = scenario == "load_reset_sweep" ? load_reset_sweep(bench, first, second, invalid, rtt, limit_us)
                                        : load_reset_done(bench, first, second, invalid, rtt, limit_us);
    bench.finish(limit_us);
    bench.counters(false);

  } else {
    printf("FAIL %s: unknown scenario\n", scenario.c_str());
    return 1;
  }

  if (!up)
    host.fail("card did not come up");
  bool clean_tx = settings.tx_error_rate == 0 && scenario != "status_loss" && scenario != "resets" &&
                  scenario != "first_cycle";
  if (clean_tx && (host.odd_words || host.host_crc_errors))
    host.fail("damaged frames or stray words from the card on a clean link (" + std::to_string(host.odd_words) +
              " words, " + std::to_string(host.host_crc_errors) + " crc errors)");
  if (top.sdram_errors)
    host.fail("SDRAM model reported " + std::to_string(top.sdram_errors) + " violations");
  host.check_acks();
  host.summary();
#if VM_COVERAGE
  bench.context.coveragep()->write();
#endif
  printf("simulated %.1f us in %ld s\n", host.now_us(), long(time(nullptr) - wall));
  printf("%s %s (%d failed checks)\n", host.failures ? "FAIL" : "PASS", scenario.c_str(), host.failures);
  return host.failures ? 1 : 0;
}

// register file scenarios

struct Target {
  unsigned address, first, second, two;
};

static std::vector<Target> read_targets(const std::string& folder) {
  std::vector<Target> targets;
  FILE* file = fopen((folder + "/targets.txt").c_str(), "r");
  if (!file)
    return targets;
  Target item;
  while (fscanf(file, "%u %u %u %u", &item.address, &item.first, &item.second, &item.two) == 4)
    targets.push_back(item);
  fclose(file);
  return targets;
}

// corrected and uncorrectable reads that each row makes, from the model
static std::vector<std::pair<unsigned, unsigned>> read_counts(const std::string& folder) {
  std::vector<std::pair<unsigned, unsigned>> counts;
  FILE* file = fopen((folder + "/counts.txt").c_str(), "r");
  if (!file)
    return counts;
  unsigned corrected, uncorrectable;
  while (fscanf(file, "%u %u", &corrected, &uncorrectable) == 2)
    counts.push_back({corrected, uncorrectable});
  fclose(file);
  return counts;
}

static uint32_t inject_bits(const Target& item) { return item.first | item.second << 8 | item.two << 16; }

static unsigned xor_bank(unsigned address) { return (address & 31) ^ (address >> 5 & 31) ^ (address >> 10 & 15); }

// rows first to last sent one at a time, each checked against the model's corrected and
// uncorrectable reads
static void rows_alone(Bench& bench, const std::vector<std::pair<unsigned, unsigned>>& counts, uint64_t first,
                       uint64_t last, const std::vector<Target>& targets) {
  Host<Vtb_top>& host = bench.host;
  for (uint64_t row = first; row < last; row++) {
    uint32_t corrected = bench.read_now(REG_CORRECTED), uncorrectable = bench.read_now(REG_UNCORRECTABLE);
    host.row_limit = row + 1;
    if (!bench.wait([&] { return host.key_row > row; }, 200, "the key of a row read alone"))
      return;
    uint32_t corrected_rise = bench.read_now(REG_CORRECTED) - corrected;
    uint32_t uncorrectable_rise = bench.read_now(REG_UNCORRECTABLE) - uncorrectable;
    std::string entry = row - first < targets.size() ? std::to_string(targets[row - first].address) : "none";
    printf("row %lu (entry %s): corrected +%u, uncorrectable +%u, the model +%u and +%u\n", (unsigned long)row,
           entry.c_str(), corrected_rise, uncorrectable_rise, counts[row].first, counts[row].second);
    if (corrected_rise != counts[row].first || uncorrectable_rise != counts[row].second)
      host.fail("row " + std::to_string(row) + " reading entry " + entry + ": corrected +" +
                std::to_string(corrected_rise) + " and uncorrectable +" + std::to_string(uncorrectable_rise) +
                " against the model's +" + std::to_string(counts[row].first) + " and +" +
                std::to_string(counts[row].second));
  }
}

// eleven injections of one bit each, queued at once so that they leave in request frames of eight,
// then every entry read alone
static bool inject_frames(Bench& bench, const VectorSet& set, uint32_t rtt) {
  Host<Vtb_top>& host = bench.host;
  std::vector<Target> targets = read_targets(set.folder);
  auto counts = read_counts(set.folder);
  if (!need(targets.size() == set.rows.size() && counts.size() == set.rows.size(), bench, "targets and counts"))
    return false;
  bool up = bench.bring_up(set, 0, 112, rtt, 0);
  int done = 0, refused = 0;
  for (const Target& item : targets) {
    host.write(REG_INJECT_ADDR, item.address);
    host.write(REG_INJECT_BITS, inject_bits(item));
    host.request(2, REG_INJECT_GO, 1, [&](int status, uint32_t) { status ? refused++ : done++; });
  }
  bench.wait([&] { return host.idle_requests(); }, 3000, "the injection requests");
  printf("INJECT_GO: %d answered ok, %d refused\n", done, refused);
  need(done == int(targets.size()), bench, "an INJECT_GO of a valid store refused");
  rows_alone(bench, counts, 0, set.rows.size(), targets);
  return up;
}

// 20 writes of INJECT_GO for one double-bit error, each alone in its frame, while rows run at the
// full rate on lookups that load the entry's bank but never read the entry; the entry then reads
// clean, and its bank counts one read for every injection beside the model's reads of the rows
static bool inject_toggles(Bench& bench, const VectorSet& set, uint32_t rtt, double gap_us) {
  Host<Vtb_top>& host = bench.host;
  std::vector<Target> targets = read_targets(set.folder);
  auto counts = read_counts(set.folder);
  if (!need(targets.size() == 1 && counts.size() == set.rows.size(), bench, "targets and counts"))
    return false;
  const Target& item = targets[0];
  uint16_t bank_register = uint16_t(0x0480 + 4 * xor_bank(item.address));
  bool up = bench.bring_up(set, 0, 112, rtt, 0);
  bench.write_now(REG_INJECT_ADDR, item.address);
  bench.write_now(REG_INJECT_BITS, inject_bits(item));
  uint32_t reads_before = bench.read_now(bank_register);
  unsigned row_reads = 0;
  FILE* file = fopen((set.folder + "/bank_reads.txt").c_str(), "r");
  if (!need(file && fscanf(file, "%u", &row_reads) == 1, bench, "bank reads of the rows"))
    return false;
  fclose(file);

  uint64_t busy = set.rows.size() - 1;
  host.row_limit = busy;
  bench.wait([&] { return host.key_row >= 200; }, 200, "rows at the full rate");
  int done = 0, refused = 0;
  double slowest_us = 0;
  // The writes are due 200 and 300 ns apart in turn, or gap_us apart. One that waited behind a row
  // frame leaves late, so the next can follow it in the frame right after.
  double due_us = host.now_us();
  for (int go = 0; go < 20; go++) {
    host.run_until([] { return false; }, due_us);
    uint64_t asked = host.now();
    host.request(2, REG_INJECT_GO, 1, [&, asked](int status, uint32_t) {
      status ? refused++ : done++;
      slowest_us = std::max(slowest_us, (host.now() - asked) / 1e6);
    });
    bench.wait([&] { return host.request_queue.empty(); }, 50, "an INJECT_GO frame");
    due_us += gap_us >= 0 ? gap_us : go % 2 ? 0.3 : 0.2;
  }
  uint64_t keyed_at_last_go = host.key_row;
  bench.wait([&] { return host.idle_requests(); }, 3000, "the INJECT_GO responses");
  bench.wait([&] { return host.key_row >= busy; }, 1000, "the busy rows");
  uint32_t injection_reads = bench.read_now(bank_register) - reads_before - row_reads;
  printf("20 INJECT_GO writes with %lu of %lu rows keyed: %d answered ok, %d refused, %u reads of bank %u beside "
         "the rows' %u, slowest response %.3f us\n", (unsigned long)keyed_at_last_go, (unsigned long)busy, done,
         refused, injection_reads, xor_bank(item.address), row_reads, slowest_us);
  need(done == 20, bench, "an INJECT_GO of a valid store refused");
  need(injection_reads == uint32_t(done), bench,
       std::to_string(injection_reads) + " injection reads for " + std::to_string(done) + " INJECT_GO answered ok");
  need(keyed_at_last_go < busy, bench, "the rows ended before the last INJECT_GO");
  rows_alone(bench, counts, busy, set.rows.size(), {item});
  return up;
}

// an injection, then a ctrl reset alone, with the scrubber back at its reset interval after it
static bool inject_ctrl_reset(Bench& bench, const VectorSet& set, uint32_t rtt) {
  Host<Vtb_top>& host = bench.host;
  std::vector<Target> targets = read_targets(set.folder);
  auto counts = read_counts(set.folder);
  if (!need(targets.size() == 1 && counts.size() == 1, bench, "targets and counts"))
    return false;
  bool up = bench.bring_up(set, 0, 112, rtt, 0);
  bench.write_now(REG_INJECT_ADDR, targets[0].address);
  bench.write_now(REG_INJECT_BITS, inject_bits(targets[0]));
  bench.write_now(REG_INJECT_GO, 1);
  uint32_t corrected = bench.read_now(REG_CORRECTED), uncorrectable = bench.read_now(REG_UNCORRECTABLE);
  bench.soft_reset(4);
  uint32_t interval = bench.read_now(REG_SCRUB_INTERVAL);

  // entries 0 to about 150 are scrubbed in 150 us, and every one of them is clean
  bench.idle(150);
  uint32_t corrected_after = bench.read_now(REG_CORRECTED), uncorrectable_after = bench.read_now(REG_UNCORRECTABLE);
  printf("ctrl reset after an injection into entry %u: SCRUB_INTERVAL %u, over 150 us corrected +%u, "
         "uncorrectable +%u\n", targets[0].address, interval, corrected_after - corrected,
         uncorrectable_after - uncorrectable);
  need(interval == 64, bench, "SCRUB_INTERVAL after a ctrl reset");
  need(corrected_after == corrected && uncorrectable_after == uncorrectable, bench,
       "an error met by the scrubber in the first entries after a ctrl reset");
  rows_alone(bench, counts, 0, 1, targets);
  return up;
}

// STATUS bit 4 across a ctrl reset, and the committed schema still in force
static bool schema_ctrl_reset(Bench& bench, const VectorSet& set, uint32_t rtt) {
  Host<Vtb_top>& host = bench.host;
  bool up = bench.bring_up(set, 0, 112, rtt, 64);
  host.row_limit = host.rows.size() / 2;
  bench.finish(200);
  uint32_t before = bench.read_now(REG_STATUS);
  bench.soft_reset(4);
  uint32_t after = bench.read_now(REG_STATUS);
  printf("STATUS 0x%08x before the ctrl reset, 0x%08x after it\n", before, after);
  need(before & 0x10, bench, "STATUS bit 4 clear with a committed schema");
  need(after & 0x10, bench, "STATUS bit 4 clear after a ctrl reset with the committed schema in the core");
  host.row_limit = host.rows.size();
  bench.finish(400);
  return up;
}

// reads and writes about the end of STRING_MAX, each answered by status and data
static bool address_decode(Bench& bench) {
  Host<Vtb_top>& host = bench.host;
  bool up = bench.locked();
  int checked = 0;
  for (uint16_t address = 0x0120; address <= 0x0140; address += 4) {
    bool bad = address >= 0x0130 && address <= 0x013C;
    for (int op = 1; op <= 2; op++) {
      uint32_t value = address == 0x0140 ? 1 : 0x155;
      host.request(op, address, op == 2 ? value : 0, [&, address, op, bad, value](int status, uint32_t data) {
        uint32_t wanted = bad || op == 1 ? 0 : value;
        char text[96];
        snprintf(text, sizeof text, "%s 0x%04x: status %d data 0x%x", op == 1 ? "read" : "write", address, status,
                 data);
        printf("%s\n", text);
        if (status != (bad ? 1 : 0) || data != wanted)
          host.fail(std::string(text) + ", not status " + std::to_string(bad ? 1 : 0));
        checked++;
      });
    }
  }
  // an op other than read or write is refused with data 0, at a register that reads non-zero too
  for (int op : {0x00, 0x03, 0xFF}) {
    host.request(op, 0x0000, 0x1234, [&, op](int status, uint32_t data) {
      char text[96];
      snprintf(text, sizeof text, "op 0x%02x at 0x0000: status %d data 0x%x", op, status, data);
      printf("%s\n", text);
      if (status != 2 || data != 0)
        host.fail(std::string(text) + ", not status 2 with data 0");
      checked++;
    });
  }
  bench.wait([&] { return host.idle_requests(); }, 200, "the register requests");
  need(checked == 21, bench, "responses to the register requests");
  return up;
}

// one byte each way on the flash pins, timed and checked against the flash model of the testbench
static bool flash_timing(Bench& bench) {
  Vtb_top& top = bench.top;
  bool up = bench.locked();
  bench.write_now(0x0500, 0x155);
  uint32_t control = 0;
  for (int poll = 0; poll < 20; poll++) {
    control = bench.read_now(0x0500);
    if (!(control & 0x10000))
      break;
    bench.idle(1);
  }
  uint32_t received = bench.read_now(0x0504);
  printf("FLASH_CONTROL 0x%08x, FLASH_DATA 0x%02x, the flash saw 0x%02x in %u bits, shortest clock phase "
         "%.3f ns, shortest data bit %.3f ns\n", control, received, top.flash_byte_seen, top.flash_bits_seen,
         top.flash_half_min_ps / 1e3, top.flash_mosi_min_ps / 1e3);
  need(!(control & 0x10000), bench, "the flash still busy after 20 us");
  need(top.flash_bits_seen == 8 && top.flash_byte_seen == 0x55, bench, "the byte seen by the flash");
  need(received == 0xA7, bench, "FLASH_DATA is not the flash's reply 0xA7");
  // the ctrl clock of the PLL model runs on whole picoseconds, so 0.1 ns is allowed
  need(top.flash_half_min_ps >= 39900, bench, "a flash clock phase under 40 ns");
  need(top.flash_mosi_min_ps >= 79900 && top.flash_mosi_min_ps != 0xFFFFFFFFu, bench, "a flash data bit under 80 ns");
  return up;
}

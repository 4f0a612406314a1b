#include "Vtb_link.h"
#include "host.h"

// the card here is the link testbench's harness, whose core stand-in folds row byte j into key
// byte j mod 18 and whose ctrl stand-in answers each request with the inverted data

static Bytes fold(const Bytes& row) {
  Bytes key(18, 0);
  for (size_t j = 0; j < row.size(); j++)
    key[j % 18] ^= row[j];
  return key;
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

static std::string plusarg(int argc, char** argv, const char* name, const char* otherwise) {
  std::string prefix = std::string("+") + name + "=";
  for (int i = 1; i < argc; i++)
    if (!strncmp(argv[i], prefix.c_str(), prefix.size()))
      return argv[i] + prefix.size();
  return otherwise;
}

int main(int argc, char** argv) {
  setvbuf(stdout, nullptr, _IOLBF, 0);
  Settings settings;
  std::string scenario = plusarg(argc, argv, "scenario", "traffic");
  std::string vectors = plusarg(argc, argv, "vectors", "");
  settings.seed = unsigned(atoi(plusarg(argc, argv, "seed", "1").c_str()));
  settings.verbose = plusarg(argc, argv, "verbose", "0") == "1";
  settings.random_frame_size = true;
  settings.stall_every_us = 6;
  settings.stall_max_us = 2;
  settings.rx_error_rate = atof(plusarg(argc, argv, "rx_errors", "0.01").c_str());
  settings.tx_error_rate = atof(plusarg(argc, argv, "tx_errors", "0.01").c_str());
  settings.turnaround_us = atof(plusarg(argc, argv, "turnaround_us", "0.8").c_str());
  bool bad_fold = plusarg(argc, argv, "plant", "") == "fold";

  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vtb_link top(&context);
  Host<Vtb_link> host(settings);

  host.rows = read_hex(vectors + "/rows.hex", 68);
  if (host.rows.empty()) {
    printf("FAIL %s: no rows in %s/rows.hex\n", scenario.c_str(), vectors.c_str());
    return 1;
  }
  for (const Bytes& row : host.rows)
    host.keys.push_back(fold(row));
  if (bad_fold)
    host.keys[host.keys.size() / 2][5] ^= 0x10;
  host.row_limit = host.rows.size();
  host.duplicates_allowed = scenario == "resets";
  top.soft_reset_request = 0;
  top.core_stall = 0;
  host.start(&top, &context);
  host.tx_resetting = [&] { return bool(top.rst_tx_out); };
  host.trace_from = uint64_t(atof(plusarg(argc, argv, "trace_from", "0").c_str()) * PS_PER_US);
  host.trace_to = uint64_t(atof(plusarg(argc, argv, "trace_to", "0").c_str()) * PS_PER_US);

  // register traffic against the stand-in
  uint64_t requests_made = 0;
  auto some_requests = [&](int count) {
    for (int i = 0; i < count; i++) {
      uint16_t address = uint16_t(host.random());
      uint32_t data = uint32_t(host.random());
      requests_made++;
      host.request(2, address, data, [&host, data](int status, uint32_t answer) {
        if (status != 0 || answer != ~data)
          host.fail("stand-in response data");
      });
    }
  };

  // a few upload frames, summed as the stand-in sums them
  uint32_t upload_sum = 0;
  uint64_t upload_entries = 0;
  auto some_uploads = [&](int frames) {
    for (int f = 0; f < frames; f++) {
      int image = int(host.random() % 256);
      int offset = int(host.random() % 4000) * 4;
      Bytes payload = {uint8_t(image), 0, uint8_t(offset >> 8), uint8_t(offset), 0, 0, 0, 0};
      for (int entry = 0; entry < 32; entry++) {
        uint32_t words[4];
        for (int w = 0; w < 4; w++) {
          words[w] = uint32_t(host.random());
          upload_sum += words[w];
        }
        upload_sum += uint32_t(image << 14 | ((offset + entry) & 0x3FFF));
        for (int w = 3; w >= 0; w--)
          for (int b = 3; b >= 0; b--)
            payload.push_back(uint8_t(words[w] >> (8 * b)));
      }
      upload_entries += 32;
      host.upload_queue.push_back(payload);
    }
  };

  auto reset_domain = [&](int bit) {
    host.flush_announced = bit == 1 || bit == 2;
    top.soft_reset_request = uint8_t(1 << bit);
    host.run_until([&] { return false; }, host.now_us() + 0.2);
    top.soft_reset_request = 0;
  };

  uint64_t started = uint64_t(time(nullptr));
  bool finished = host.run_until([&] { return host.epoch >= 0 && host.card_locked; }, 200);
  if (!finished)
    host.fail("card never reported locked");
  double locked_us = host.now_us();
  printf("locked at %.3f us\n", locked_us);

  some_requests(24);
  some_uploads(3);
  if (scenario == "resets") {
    uint64_t third = host.rows.size() / 3;
    host.run_until([&] { return host.key_row >= third / 2; }, 2000);
    printf("rx reset with %lu rows keyed\n", (unsigned long)host.key_row);
    reset_domain(0);
    host.run_until([&] { return host.key_row >= third; }, 3000);
    printf("core reset with %lu rows keyed\n", (unsigned long)host.key_row);
    reset_domain(2);
    some_requests(8);
    host.run_until([&] { return host.key_row >= 2 * third; }, 4000);
    printf("tx reset with %lu rows keyed\n", (unsigned long)host.key_row);
    reset_domain(1);
    some_requests(8);
  } else if (scenario == "drop") {
    host.run_until([&] { return host.key_row >= host.rows.size() / 2; }, 2000);
    host.noise = true;
    uint64_t drop_start = host.now();
    host.run_until([&] { return false; }, host.now_us() + 20);
    host.noise = false;
    host.choose_skews();
    uint64_t drop_end = host.now();
    uint64_t relocked = 0, target = 0;
    host.locked_hook = [&] {
      relocked = host.now();
      target = host.next_row;
      for (auto& entry : host.stored)
        if (entry.second.type == 1)
          target = std::min<uint64_t>(target, entry.second.first_row);
    };
    host.run_until([&] { return relocked && host.key_row > target; }, host.now_us() + 200);
    host.locked_hook = nullptr;
    printf("link drop of %.1f us: relocked %.3f us and first resent row %lu keyed %.3f us after it ended\n",
           (drop_end - drop_start) / 1e6, relocked ? (relocked - drop_end) / 1e6 : -1.0, (unsigned long)target,
           (host.now() - drop_end) / 1e6);
    if (!relocked || host.now() - drop_end > 100 * PS_PER_US)
      host.fail("no resumption within 100 us of the drop");
  }

  finished = host.run_until(
      [&] { return host.key_row >= host.row_limit && host.idle_requests() && host.base == host.next_seq; },
      host.now_us() + 6000);
  if (!finished)
    host.fail("traffic did not finish");
  host.run_until([&] { return false; }, host.now_us() + 5);

  Host<Vtb_link>::Latency latency = host.latency(0, host.row_limit, 4.0);
  host.summary();
  printf("card: crc errors %u, relocks %u, protocol errors %u, replays %u, rows %u, format errors %u\n",
         top.crc_error_count, top.relock_count, top.protocol_error_count, top.replay_count, top.rows_seen,
         top.row_format_errors);
  printf("uploads: %lu entries sent, %u seen, sum %08x seen %08x\n", (unsigned long)upload_entries, top.upload_words,
         upload_sum, top.upload_sum);
  printf("worst latency %.3f us at row %lu\n", latency.worst_us, (unsigned long)latency.worst_row);
  if (upload_entries != top.upload_words || upload_sum != top.upload_sum)
    host.fail("upload entries or sum at the stand-in");
  if (host.requests_answered != requests_made)
    host.fail("register requests unanswered");
  if (top.row_format_errors)
    host.fail("row fifo words malformed");
  if (scenario != "resets" && top.protocol_error_count)
    host.fail("protocol errors counted by the card");
  printf("simulated %.1f us in %lu s\n", host.now_us(), (unsigned long)(uint64_t(time(nullptr)) - started));
  printf("%s %s (%d failed checks)\n", host.failures ? "FAIL" : "PASS", scenario.c_str(), host.failures);
  return host.failures ? 1 : 0;
}

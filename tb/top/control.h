// register file scenarios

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
  bench.wait([&] { return host.idle_requests(); }, 200, "the register requests");
  need(checked == 18, bench, "responses to the register requests");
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

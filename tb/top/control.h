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

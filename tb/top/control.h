// register file scenarios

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

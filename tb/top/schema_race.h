// Single rows sent a swept delay behind a schema commit on an empty card, so that some reach the
// row fifo's output in the cycles around the core's copy. Each key must be the row's key under the
// schema before the commit or under the one after it, flags included. The commits alternate
// between two schemas, and the sweep must see both outcomes, or it did not straddle the copy.
static bool schema_copy_race(Bench& bench, const VectorSet& set, const std::string& other_folder, uint32_t rtt,
                             int passes, double first_ns, double last_ns, double step_ns) {
  Host<Vtb_top>& host = bench.host;
  std::vector<Bytes> other_keys = read_hex(other_folder + "/keys.hex", 18);
  auto other_registers = read_registers(other_folder + "/schema.hex");
  if (!need(other_keys.size() == host.rows.size() && !other_registers.empty(), bench, "keys under the other schema"))
    return false;
  bool up = bench.bring_up(set, 0, 112, rtt, 64);
  if (!up)
    return false;

  const std::vector<Bytes>* keyed[2] = {&set.keys, &other_keys};
  const std::vector<std::pair<uint16_t, uint32_t>>* schemas[2] = {&set.registers, &other_registers};
  int in_force = 0;
  uint64_t old_schema = 0, new_schema = 0, wrong = 0;
  int steps = int(std::lround((last_ns - first_ns) / step_ns)) + 1;
  if (uint64_t(passes * steps) > host.rows.size()) {
    host.fail("fewer rows than commits in the sweep");
    return false;
  }

  for (int pass = 0; pass < passes; pass++) {
    std::string outcomes;
    for (int step = 0; step < steps; step++) {
      double delay_ns = first_ns + step * step_ns;
      uint64_t row = host.next_row;
      host.keys[row] = (*keyed[in_force])[row];
      host.alternate = *keyed[1 - in_force];
      host.alternate_from = UINT64_MAX;
      uint64_t mismatches = host.key_mismatches;

      // staged schema, then the commit in a frame of its own
      for (auto& item : *schemas[1 - in_force])
        host.write(item.first, item.second);
      if (!bench.wait([&] { return host.idle_requests(); }, 200, "the staged schema"))
        return up;
      host.write(REG_SCHEMA_COMMIT, 1);
      if (!bench.wait([&] { return host.request_queue.empty(); }, 50, "the commit frame"))
        return up;
      uint64_t commit_sent = host.now();

      // one row behind it
      host.run_until([] { return false; }, (commit_sent + uint64_t(delay_ns * 1000)) / 1e6);
      host.row_limit = row + 1;
      if (!bench.wait([&] { return host.key_row > row; }, 100, "the row's key"))
        return up;
      uint32_t commit = bench.read_now(REG_SCHEMA_COMMIT);
      while ((commit & 0x10000) && !bench.read_lost) {
        bench.idle(1);
        commit = bench.read_now(REG_SCHEMA_COMMIT);
      }
      if (commit & 3)
        host.fail("commit of the other schema refused with result " + std::to_string(commit & 3));
      in_force = 1 - in_force;

      if (host.key_mismatches != mismatches) {
        wrong++;
        outcomes += 'x';
        printf("row %lu at %.0f ns: old schema key %s, new schema key %s\n", (unsigned long)row, delay_ns,
               hex((*keyed[1 - in_force])[row].data(), 18).c_str(), hex((*keyed[in_force])[row].data(), 18).c_str());
      } else if (host.alternate_from == row) {
        new_schema++;
        outcomes += 'n';
      } else {
        old_schema++;
        outcomes += 'o';
      }
    }
    printf("pass %d, rows %.0f to %.0f ns behind the commit in %.0f ns steps: %s\n", pass, first_ns, last_ns, step_ns,
           outcomes.c_str());
  }
  host.alternate.clear();

  printf("rows keyed under the old schema %lu, under the new one %lu, under neither %lu\n", (unsigned long)old_schema,
         (unsigned long)new_schema, (unsigned long)wrong);
  if (wrong)
    host.fail(std::to_string(wrong) + " rows keyed under neither schema");
  if (!old_schema || !new_schema)
    host.fail("the sweep did not straddle the copy");
  bench.counters(false);
  return up;
}

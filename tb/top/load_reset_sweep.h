// core resets swept across the load start marker, one switch to the other image at each delay
static bool load_reset_sweep(Bench& bench, const VectorSet& first, const std::vector<Bytes>& second,
                             const std::vector<Bytes>& invalid, uint32_t rtt, double limit_us) {
  Host<Vtb_top>& host = bench.host;
  Vtb_top& top = bench.top;
  const int FIRST_DELAY = 0, LAST_DELAY = 26;
  const double BEFORE_CYCLES = 6, AFTER_CYCLES = 8;
  if (second.size() != host.rows.size() || invalid.size() != host.rows.size()) {
    host.fail("keys under image 1 or of an invalid store missing");
    return false;
  }
  if (!bench.bring_up(first, 0, 112, rtt, 64))
    return false;

  const std::vector<Bytes>* image_keys[2] = {&first.keys, &second};
  const double period_ps = 1e6 / host.settings.core_mhz;
  const size_t block = host.rows.size() / (2 * (LAST_DELAY - FIRST_DELAY + 1) + 1);
  int active = 0;
  size_t row = 0;

  // keys of the next block of rows, under an image or flagged invalid
  auto keyed_block = [&](const std::vector<Bytes>& expected) {
    for (size_t r = row; r < row + block; r++)
      host.keys[r] = expected[r];
    row += block;
    host.row_limit = row;
    return bench.wait([&] { return bench.drained(); }, limit_us, "keys of a trial");
  };

  auto busy_wait = [&](uint32_t* value) {
    uint64_t start = host.now();
    *value = bench.read_now(REG_IMAGE_SWITCH);
    while ((*value & 0x100) && !bench.read_lost && host.now() - start < 3000 * PS_PER_US) {
      bench.idle(5);
      *value = bench.read_now(REG_IMAGE_SWITCH);
    }
    return !(*value & 0x100) && !bench.read_lost;
  };

  if (!keyed_block(*image_keys[0]))
    return false;

  struct Trial {
    int delay;
    uint64_t reference, mark, reset;
    uint32_t value, status;
  };
  std::vector<Trial> trials;
  for (int delay = FIRST_DELAY; delay <= LAST_DELAY; delay++) {
    int target = 1 - active;
    top.sweep_delay = uint8_t(delay);
    top.sweep_arm = 1;
    host.write(REG_IMAGE_SWITCH, uint32_t(target));
    if (!bench.wait([&] { return bool(top.sweep_fired); }, 1500, "the timed core reset"))
      return false;
    host.flush_announced = true;
    uint32_t value = 0;
    bool ended = busy_wait(&value);
    top.sweep_arm = 0;
    uint32_t status = bench.read_now(REG_STATUS);
    if (!ended) {
      host.fail("switch still busy after a core reset at delay " + std::to_string(delay));
      return false;
    }
    trials.push_back({delay, top.sweep_reference_ps, top.sweep_mark_ps, top.sweep_reset_ps, value, status});
    const Trial& trial = trials.back();

    // the three outcomes that the interface document allows
    int image = value & 0xFF, status_image = (status >> 8) & 0xFF;
    bool aborted = value & 0x400, refused = value & 0x200, valid = status & 2;
    bool marked_before = trial.mark && trial.mark < trial.reset;
    const char* outcome;
    const std::vector<Bytes>* expected;
    if (refused || status_image != image) {
      outcome = "inconsistent";
      expected = nullptr;
    } else if (!aborted && image == target && valid && trial.mark > trial.reset) {
      outcome = "switched after the reset";
      expected = image_keys[target];
    } else if (aborted && image == active && valid && !trial.mark) {
      outcome = "aborted before its load started";
      expected = image_keys[active];
    } else if (aborted && image == target && !valid && marked_before) {
      outcome = "aborted after its load started";
      expected = &invalid;
    } else {
      outcome = "inconsistent";
      expected = nullptr;
    }
    char marker[48] = "no marker";
    if (trial.mark)
      snprintf(marker, sizeof marker, "marker at %.1f ns", (double(trial.mark) - double(trial.reference)) / 1e3);
    printf("delay %2d: reset at %.1f ns, %s, IMAGE_SWITCH 0x%08x, STATUS 0x%08x, %s\n", delay,
           (double(trial.reset) - double(trial.reference)) / 1e3, marker, value, status, outcome);
    if (!expected) {
      host.fail("switch to image " + std::to_string(target) + " with a core reset at delay " + std::to_string(delay) +
                " ends in IMAGE_SWITCH " + std::to_string(value) + ", STATUS " + std::to_string(status) +
                (trial.mark ? (marked_before ? ", marker written before the reset" : ", marker written after the reset")
                            : ", no marker written"));
      expected = valid ? image_keys[image & 1] : &invalid;
    }
    if (!keyed_block(*expected))
      return false;

    // a valid store again for the next trial
    if (!aborted)
      active = target;
    else if (!valid || image != active) {
      double took = 0;
      if (!bench.switch_image(active, false, &took))
        return false;
      if (!keyed_block(*image_keys[active]))
        return false;
    }
  }

  // The marker's place after the reference, from the trials that wrote it before the reset, and the
  // reset times around it. The reference is an sdram edge and the resets fall on core edges, so the
  // offsets step by a core cycle give or take an sdram cycle.
  const double sdram_ps = 8000;
  int64_t mark_after = -1;
  bool steady = true;
  for (const Trial& trial : trials)
    if (trial.mark && trial.mark < trial.reset) {
      int64_t after = int64_t(trial.mark - trial.reference);
      if (mark_after >= 0 && std::llabs(after - mark_after) > 1000)
        steady = false;
      mark_after = after;
    }
  std::vector<double> offsets;
  for (const Trial& trial : trials)
    offsets.push_back((double(trial.reset) - double(trial.reference) - double(mark_after)) / period_ps);
  std::sort(offsets.begin(), offsets.end());
  double widest_gap = 0;
  for (size_t t = 1; t < offsets.size(); t++)
    if (offsets[t] > -BEFORE_CYCLES && offsets[t - 1] < AFTER_CYCLES)
      widest_gap = std::max(widest_gap, offsets[t] - offsets[t - 1]);
  printf("load start marker %.1f ns after the reference, resets from %.2f to %.2f core cycles after it, widest gap "
         "%.2f cycles between %.0f and %.0f\n",
         mark_after / 1e3, offsets.front(), offsets.back(), widest_gap, -BEFORE_CYCLES, AFTER_CYCLES);
  if (mark_after < 0 || !steady)
    host.fail("no steady place of the load start marker after the reference");
  else if (offsets.front() > -BEFORE_CYCLES || offsets.back() < AFTER_CYCLES ||
           widest_gap > 1.0 + sdram_ps / period_ps)
    host.fail("the resets do not sweep the marker in core-cycle steps");
  host.row_limit = row;
  return true;
}

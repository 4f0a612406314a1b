// core resets swept across the load start or done marker, one switch to the other image a trial
struct ResetSweep {
  Bench& bench;
  Host<Vtb_top>& host;
  Vtb_top& top;
  const std::vector<Bytes>* image_keys[2];
  const std::vector<Bytes>& invalid;
  double limit_us;
  double period_ps;
  size_t block = 0, row = 0;

  // the image and store state that IMAGE_SWITCH and STATUS last reported
  int image = 0;
  bool valid = true;

  struct Trial {
    bool at_done, sdram;
    int delay, again;
    uint64_t reference, mark, reset;
  };
  std::vector<Trial> trials;

  ResetSweep(Bench& b, const std::vector<Bytes>& first, const std::vector<Bytes>& second,
             const std::vector<Bytes>& flagged, double limit)
      : bench(b), host(b.host), top(b.top), image_keys{&first, &second}, invalid(flagged), limit_us(limit),
        period_ps(1e6 / b.host.settings.core_mhz) {}

  // keys of the next block of rows, under an image or flagged invalid
  bool keyed_block(const std::vector<Bytes>& expected) {
    if (row + block > host.rows.size()) {
      host.fail("no rows left for the keys of a trial");
      return false;
    }
    for (size_t r = row; r < row + block; r++)
      host.keys[r] = expected[r];
    row += block;
    host.row_limit = row;
    return bench.wait([&] { return bench.drained(); }, limit_us, "keys of a trial");
  }

  const std::vector<Bytes>& keys_of(int number, bool store_valid) {
    return store_valid ? *image_keys[number & 1] : invalid;
  }

  // A switch with a timed reset. Its outcome must be one that the interface document allows: a
  // complete switch, a switch aborted before its load starts with the store and the active image
  // as they were, or an aborted load with IMAGE_SWITCH and STATUS on the new image and the store
  // invalid. At the start marker the outcome also follows the marker's place against the first
  // reset, and at the done marker the load has always started. With restore set, a store that is
  // not valid on the old image afterwards is loaded again.
  bool trial(bool at_done, bool sdram, int delay, int again, bool restore) {
    int target = 1 - image;
    top.sweep_at_done = at_done;
    top.sweep_sdram = sdram;
    top.sweep_delay = uint8_t(delay);
    top.sweep_again = uint8_t(again);
    top.sweep_arm = 1;
    host.write(REG_IMAGE_SWITCH, uint32_t(target));
    if (!bench.wait([&] { return bool(top.sweep_fired); }, 1500, "the timed reset"))
      return false;
    host.flush_announced = true;
    uint64_t start = host.now();
    uint32_t value = bench.read_now(REG_IMAGE_SWITCH);
    while ((value & 0x100) && !bench.read_lost && host.now() - start < 3000 * PS_PER_US) {
      bench.idle(5);
      value = bench.read_now(REG_IMAGE_SWITCH);
    }
    top.sweep_arm = 0;
    uint32_t status = bench.read_now(REG_STATUS);
    if ((value & 0x100) || bench.read_lost) {
      host.fail("switch still busy after a timed reset at delay " + std::to_string(delay));
      return false;
    }
    trials.push_back({at_done, sdram, delay, again, top.sweep_reference_ps, top.sweep_mark_ps, top.sweep_reset_ps});
    const Trial& t = trials.back();

    int reported = value & 0xFF;
    bool aborted = value & 0x400, refused = value & 0x200, now_valid = status & 2;
    bool marked_before = t.mark && t.mark < t.reset, marked_after = t.mark && t.mark > t.reset;
    const char* outcome = "inconsistent";
    if (refused || int((status >> 8) & 0xFF) != reported)
      ;
    else if (!aborted && reported == target && now_valid && (at_done ? t.mark != 0 : marked_after))
      outcome = "switched";
    else if (aborted && reported == image && now_valid == valid && !at_done && !t.mark)
      outcome = "aborted before its load started";
    else if (aborted && reported == target && !now_valid && (at_done || marked_before))
      outcome = "aborted after its load started";

    char marker[48] = "no marker";
    if (t.mark)
      snprintf(marker, sizeof marker, "%s marker at %.1f ns", at_done ? "done" : "start",
               (double(t.mark) - double(t.reference)) / 1e3);
    char second[40] = "";
    if (again)
      snprintf(second, sizeof second, ", again %d cycles later", again);
    printf("%s%sdelay %2d: reset at %.1f ns%s, %s, IMAGE_SWITCH 0x%08x, STATUS 0x%08x, %s\n",
           at_done ? "done, " : "", sdram ? "sdram and core, " : "", delay,
           (double(t.reset) - double(t.reference)) / 1e3, second, marker, value, status, outcome);
    if (!strcmp(outcome, "inconsistent"))
      host.fail(std::string(at_done ? "done" : "start") + " sweep, delay " + std::to_string(delay) +
                (sdram ? " with an sdram reset" : "") + (again ? ", again after " + std::to_string(again) : "") +
                ": switch to image " + std::to_string(target) + " ends in IMAGE_SWITCH " + std::to_string(value) +
                ", STATUS " + std::to_string(status) +
                (marked_before ? ", marker before the reset" : marked_after ? ", marker after the reset" : ", no marker"));
    image = reported;
    valid = now_valid;
    if (!keyed_block(keys_of(image, valid)))
      return false;

    if (restore && !(valid && !refused && (reported == target) == !aborted)) {
      double took = 0;
      if (!bench.switch_image(reported, false, &took))
        return false;
      image = reported;
      valid = true;
      if (!keyed_block(keys_of(image, valid)))
        return false;
    }
    return true;
  }

  // the marker's place after the reference, the same in every trial that wrote it before the reset
  int64_t marker_after(bool at_done) {
    int64_t after = -1;
    for (const Trial& t : trials)
      if (t.at_done == at_done && !t.sdram && !t.again && t.mark && t.mark < t.reset) {
        int64_t place = int64_t(t.mark - t.reference);
        if (after >= 0 && std::llabs(place - after) > 1000) {
          host.fail("the marker moves against the reference, " + std::to_string(place) + " against " +
                    std::to_string(after) + " ps");
          return -1;
        }
        after = place;
      }
    return after;
  }

  // the reset times against the marker, which must cover before to after it in core-cycle steps
  void check_span(bool at_done, bool sdram, double before, double after) {
    int64_t place = marker_after(at_done);
    if (place < 0) {
      host.fail("no trial wrote its marker before the reset");
      return;
    }
    std::vector<double> offsets;
    for (const Trial& t : trials)
      if (t.at_done == at_done && t.sdram == sdram && !t.again)
        offsets.push_back((double(t.reset) - double(t.reference) - double(place)) / period_ps);
    std::sort(offsets.begin(), offsets.end());
    double widest = 0;
    for (size_t k = 1; k < offsets.size(); k++)
      if (offsets[k] > -before && offsets[k - 1] < after)
        widest = std::max(widest, offsets[k] - offsets[k - 1]);
    printf("%s marker %.1f ns after the reference, %sresets from %.2f to %.2f core cycles after it, widest gap "
           "%.2f cycles between %.0f and %.0f\n",
           at_done ? "done" : "start", place / 1e3, sdram ? "sdram and core " : "",
           offsets.empty() ? 0.0 : offsets.front(), offsets.empty() ? 0.0 : offsets.back(), widest, -before, after);
    if (offsets.empty() || offsets.front() > -before || offsets.back() < after || widest > 1.01)
      host.fail("the resets do not sweep the marker in core-cycle steps");
  }
};

// Core resets across the start marker, then sdram and core resets together across it, then a core
// reset that flushes the start marker followed by a second one swept across the abort that the first
// leaves owed.
static bool load_reset_sweep(Bench& bench, const VectorSet& first, const std::vector<Bytes>& second,
                             const std::vector<Bytes>& invalid, uint32_t rtt, double limit_us) {
  if (second.size() != bench.host.rows.size() || invalid.size() != bench.host.rows.size()) {
    bench.host.fail("keys under image 1 or of an invalid store missing");
    return false;
  }
  ResetSweep sweep(bench, first.keys, second, invalid, limit_us);
  const int CORE_DELAYS = 27, BOTH_FIRST = 4, BOTH_DELAYS = 17, AGAIN_DELAYS = 16;
  sweep.block = bench.host.rows.size() / (2 * (CORE_DELAYS + BOTH_DELAYS + AGAIN_DELAYS) + 1);
  if (!bench.bring_up(first, 0, 112, rtt, 64) || !sweep.keyed_block(first.keys))
    return false;

  for (int delay = 0; delay < CORE_DELAYS; delay++)
    if (!sweep.trial(false, false, delay, 0, true))
      return false;
  sweep.check_span(false, false, 6, 8);

  for (int delay = BOTH_FIRST; delay < BOTH_FIRST + BOTH_DELAYS; delay++)
    if (!sweep.trial(false, true, delay, 0, true))
      return false;
  sweep.check_span(false, true, 2, 4);

  // the first reset two core cycles after the start marker
  int64_t place = sweep.marker_after(false);
  if (place < 0)
    return false;
  int lost = int(std::ceil(place / sweep.period_ps)) + 2;
  for (int again = 1; again <= AGAIN_DELAYS; again++)
    if (!sweep.trial(false, false, lost, again, true))
      return false;
  return true;
}

// core resets across the done marker, from before it to after the store turns valid
static bool load_reset_done(Bench& bench, const VectorSet& first, const std::vector<Bytes>& second,
                            const std::vector<Bytes>& invalid, uint32_t rtt, double limit_us) {
  if (second.size() != bench.host.rows.size() || invalid.size() != bench.host.rows.size()) {
    bench.host.fail("keys under image 1 or of an invalid store missing");
    return false;
  }
  ResetSweep sweep(bench, first.keys, second, invalid, limit_us);
  const int DELAYS = 31;
  sweep.block = bench.host.rows.size() / (DELAYS + 1);
  if (!bench.bring_up(first, 0, 112, rtt, 64) || !sweep.keyed_block(first.keys))
    return false;
  for (int delay = 0; delay < DELAYS; delay++)
    if (!sweep.trial(true, false, delay, 0, false))
      return false;
  sweep.check_span(true, false, 3, 20);
  return true;
}

#pragma once

#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <queue>
#include <random>
#include <string>
#include <vector>

typedef std::vector<uint8_t> Bytes;

static const uint64_t PS_PER_US = 1000000;

static uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++)
      crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
  }
  return ~crc;
}

static void seal(Bytes& frame) {
  uint32_t crc = crc32(frame.data(), frame.size() - 4);
  for (int i = 0; i < 4; i++)
    frame[frame.size() - 4 + i] = uint8_t(crc >> (8 * i));
}

static Bytes make_frame(int type, int count, int epoch, int flags, int seq, int ack, int row, const Bytes& payload,
                        int word_bytes) {
  size_t words = (12 + payload.size() + word_bytes - 1) / word_bytes;
  Bytes frame(words * word_bytes, 0);
  frame[0] = uint8_t(type << 4 | count);
  frame[1] = uint8_t((epoch & 15) << 4 | flags);
  frame[2] = uint8_t(seq >> 8);
  frame[3] = uint8_t(seq);
  frame[4] = uint8_t(ack >> 8);
  frame[5] = uint8_t(ack);
  frame[6] = uint8_t(row >> 8);
  frame[7] = uint8_t(row);
  std::copy(payload.begin(), payload.end(), frame.begin() + 8);
  seal(frame);
  return frame;
}

static uint16_t field16(const Bytes& frame, int at) { return uint16_t(frame[at] << 8 | frame[at + 1]); }

static std::string hex(const uint8_t* data, size_t length) {
  std::string text;
  char digits[3];
  for (size_t i = 0; i < length; i++) {
    snprintf(digits, sizeof digits, "%02x", data[i]);
    text += digits;
  }
  return text;
}

// register map
enum : uint16_t {
  REG_ID = 0x0000,
  REG_STATUS = 0x0004,
  REG_SOFT_RESET = 0x0008,
  REG_MAPPING = 0x000C,
  REG_ADMISSION_CAP = 0x0010,
  REG_LINK_RTT = 0x0014,
  REG_SCHEMA_COMMIT = 0x0140,
  REG_IMAGE_SWITCH = 0x0200,
  REG_LOAD_CYCLES = 0x0204,
  REG_UPLOAD_STATUS = 0x0208,
  REG_SCRUB_INTERVAL = 0x0300,
  REG_INJECT_ADDR = 0x0304,
  REG_INJECT_BITS = 0x0308,
  REG_INJECT_GO = 0x030C,
  REG_ROWS = 0x0400,
  REG_KEYS = 0x0404,
  REG_CORRECTED = 0x0418,
  REG_UNCORRECTABLE = 0x041C,
  REG_RX_CRC_ERRORS = 0x0420,
  REG_RELOCKS = 0x0424,
  REG_MAX_LATENCY = 0x0428,
  REG_PROTOCOL_ERRORS = 0x042C,
  REG_TX_REPLAYS = 0x0430,
  REG_DROPPED_ROWS = 0x0434,
};

struct Request {
  int op;
  uint16_t address;
  uint32_t data;
  int tag = 0;
  uint64_t sent_ps = 0;
  bool may_be_lost = false;
  std::function<void(int status, uint32_t data)> done;
};

struct RowState {
  uint64_t sent_ps = 0;
  uint64_t keyed_ps = 0;
  bool keyed = false;
  int sent_epoch = -1;
};

struct Settings {
  double rx_ppm = 120.0;
  double rx_wander_ppm = 80.0;
  double rx_wander_us = 37.0;
  double osc_ppm = -60.0;
  double osc_wander_ppm = 50.0;
  double osc_wander_us = 53.0;
  int skew_bits = 20;
  int skew_fraction_ps = 300;
  double rx_error_rate = 0.0;
  double tx_error_rate = 0.0;
  double turnaround_us = 0.0;
  double core_mhz = 90.0;
  double row_rate = 0.0;
  double upload_mbytes = 350.0;
  bool random_frame_size = false;
  int frame_rows = 8;
  double stall_every_us = 0.0;
  double stall_max_us = 0.0;
  int request_window = 16;
  uint64_t resend_timeout_words = 1500;
  unsigned seed = 1;
  bool verbose = false;
};

template <class Top>
struct Host {
  Settings settings;
  Top* top = nullptr;
  VerilatedContext* context = nullptr;
  std::mt19937_64 random;
  int failures = 0;
  std::string scenario;

  // row stream and what each row must key to
  std::vector<Bytes> rows;
  std::vector<Bytes> keys;
  std::vector<RowState> row_state;
  std::vector<Bytes> alternate;
  uint64_t alternate_from = UINT64_MAX;

  explicit Host(const Settings& s) : settings(s), random(s.seed) {}

  uint64_t now() const { return context->time(); }
  double now_us() const { return context->time() / 1e6; }

  // key mismatches come in runs, so only their first few are printed
  uint64_t key_messages = 0, other_messages = 0;
  void fail(const std::string& what, bool key = false) {
    if (key ? key_messages++ < 20 : other_messages++ < 200)
      printf("check failed at %.3f us: %s\n", now_us(), what.c_str());
    failures++;
  }

  double uniform() { return std::uniform_real_distribution<double>(0, 1)(random); }

  // receive link bit stream
  struct Event {
    uint64_t time;
    int kind;
    int lane;
    int value;
    bool operator>(const Event& other) const { return time > other.time; }
  };
  enum { EVENT_CLOCK, EVENT_DATA, EVENT_SAMPLE };
  std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events;
  double bit_time = 1000.0;
  uint64_t bit_count = 0;
  double skew_ps[16];
  double latest_skew_ps = 0;
  int lane_level[16] = {0};
  int clock_level = 0;
  uint8_t word_out[14];
  uint64_t word_start_ps = 0;
  uint64_t words_sent = 0;
  bool clock_stopped = false;
  bool noise = false;

  double rx_bit_ps(double t) const {
    double ppm = settings.rx_ppm + settings.rx_wander_ppm * std::sin(2 * M_PI * t / (settings.rx_wander_us * 1e6));
    return 1e6 / 600.0 * (1 + ppm * 1e-6);
  }

  double osc_half_ps(double t) const {
    double ppm =
        settings.osc_ppm + settings.osc_wander_ppm * std::sin(2 * M_PI * t / (settings.osc_wander_us * 1e6) + 1.0);
    return 20000.0 * (1 + ppm * 1e-6);
  }

  void choose_skews() {
    for (int l = 0; l < 16; l++) {
      int bits = settings.skew_bits ? int(random() % (settings.skew_bits + 1)) : 0;
      int span = 2 * settings.skew_fraction_ps + 1;
      skew_ps[l] = bits * (1e6 / 600.0) + (settings.skew_fraction_ps ? int(random() % span) - settings.skew_fraction_ps : 0);
    }
    latest_skew_ps = *std::max_element(skew_ps, skew_ps + 16);
  }

  void schedule_bit() {
    int i = int(bit_count % 7);
    if (i == 0) {
      word_start_ps = uint64_t(bit_time);
      next_word(word_out);
    }
    static const int pattern[7] = {1, 1, 0, 0, 0, 1, 1};
    if (!clock_stopped && pattern[i] != clock_level) {
      clock_level = pattern[i];
      events.push({uint64_t(std::llround(bit_time)), EVENT_CLOCK, 0, clock_level});
    }
    for (int l = 0; l < 16; l++) {
      int bit = 7 * l + i;
      int value = (word_out[bit / 8] >> (7 - bit % 8)) & 1;
      if (value != lane_level[l]) {
        lane_level[l] = value;
        events.push({uint64_t(std::llround(bit_time + skew_ps[l])), EVENT_DATA, l, value});
      }
    }
    bit_time += rx_bit_ps(bit_time);
    bit_count++;
  }

  static void lane_pattern(uint8_t* word, int bytes, uint8_t pattern) {
    int lanes = bytes * 8 / 7;
    memset(word, 0, bytes);
    for (int l = 0; l < lanes; l++)
      for (int i = 0; i < 7; i++)
        if ((pattern >> (6 - i)) & 1) {
          int bit = 7 * l + i;
          word[bit / 8] |= uint8_t(0x80 >> (bit % 8));
        }
  }

  // link words toward the card
  std::deque<uint8_t> outgoing;
  std::deque<int64_t> outgoing_row;
  bool training = true;
  int training_word = 0;
  std::function<void()> on_word;

  void next_word(uint8_t* word) {
    words_sent++;
    host_word();
    if (on_word)
      on_word();
    if (noise) {
      for (int k = 0; k < 14; k++)
        word[k] = uint8_t(random());
      return;
    }
    if (training && outgoing.empty()) {
      lane_pattern(word, 14, training_word == 7 ? 0x0F : 0x70);
      training_word = (training_word + 1) % 8;
      return;
    }
    if (outgoing.empty())
      next_frame();
    for (int k = 0; k < 14; k++) {
      if (outgoing.empty()) {
        word[k] = 0;
        continue;
      }
      word[k] = outgoing.front();
      outgoing.pop_front();
      outgoing_taken++;
      int64_t row = outgoing_row.front();
      outgoing_row.pop_front();
      if (row >= 0)
        row_state[row].sent_ps = word_start_ps;
    }

    // the frame has left once its last bit is at the pins on the latest lane
    while (!frame_ends.empty() && frame_ends.front().first <= outgoing_taken) {
      frame_end_ps[frame_ends.front().second] =
          word_start_ps + uint64_t(std::llround(7 * rx_bit_ps(double(word_start_ps)) + latest_skew_ps));
      frame_ends.pop_front();
    }
  }

  // Acknowledgement delay, from the end of a sequenced frame's last transmission at the card's pins
  // to the end of the first good card frame that acknowledges it. Delays across a damaged card
  // frame, card training or an unlocked status frame are counted apart and not held to the bound.
  double ack_bound_ns = 0;
  uint64_t outgoing_pushed = 0, outgoing_taken = 0;
  std::deque<std::pair<uint64_t, uint16_t>> frame_ends;
  std::map<uint16_t, uint64_t> frame_end_ps;
  uint64_t ack_disturbed_ps = 0;
  uint64_t acks_measured = 0, acks_exempt = 0, acks_early = 0, acks_over = 0;
  double ack_worst_ns = 0, ack_least_ns = 0, ack_worst_at_us = 0;
  uint16_t ack_worst_seq = 0;

  void measure_ack(uint16_t seq, uint64_t arrived_ps) {
    auto found = frame_end_ps.find(seq);
    if (found == frame_end_ps.end())
      return;
    double delay_ns = (double(arrived_ps) - double(found->second)) / 1e3;
    bool disturbed = ack_disturbed_ps >= found->second;
    frame_end_ps.erase(found);
    if (disturbed) {
      acks_exempt++;
      return;
    }
    // a resend of a frame already taken can end after the ack that its first transmission earned
    if (delay_ns < 0) {
      acks_early++;
      return;
    }
    if (!acks_measured++ || delay_ns < ack_least_ns)
      ack_least_ns = delay_ns;
    if (delay_ns > ack_worst_ns) {
      ack_worst_ns = delay_ns;
      ack_worst_seq = seq;
      ack_worst_at_us = now_us();
    }
    if (ack_bound_ns > 0 && delay_ns > ack_bound_ns && acks_over++ < 5) {
      char text[120];
      snprintf(text, sizeof text, "acknowledgement of frame %u after %.1f ns, over %.1f ns", seq, delay_ns,
               ack_bound_ns);
      fail(text);
    }
  }

  void check_acks() {
    printf("acknowledgements: %lu measured, worst %.1f ns (frame %u at %.3f us), least %.1f ns, bound %.1f ns, "
           "%lu over, %lu across damaged frames or training, %lu before the end of a resend\n",
           (unsigned long)acks_measured, ack_worst_ns, ack_worst_seq, ack_worst_at_us, ack_least_ns, ack_bound_ns,
           (unsigned long)acks_over, (unsigned long)acks_exempt, (unsigned long)acks_early);
    if (frames_sent && !acks_measured)
      fail("no acknowledgement delay measured");
  }

  // go-back-N toward the card
  struct Stored {
    Bytes frame;
    int type;
    std::vector<int64_t> row_offsets;
    uint64_t first_row;
    int count;
  };
  std::map<uint16_t, Stored> stored;
  uint16_t base = 0, next_seq = 0, resend = 0;
  uint64_t last_progress_word = 0;
  bool owe_retransmit = false;
  bool owe_ack = false;

  // sequencing from the card
  uint16_t expect = 0;
  uint16_t ack_value() const { return uint16_t(expect - 1); }

  // a host that holds back its acknowledgements fills the card's replay buffer, so that keys
  // queue in the card
  bool ack_held = false;
  uint16_t held_ack = 0;

  // credits and epochs
  int epoch = -1;
  uint16_t credit_total = 0;
  uint16_t rows_sent_in_epoch = 0;
  uint64_t next_row = 0;
  uint64_t high_row = 0;
  uint64_t row_limit = 0;
  uint64_t key_row = 0;
  uint64_t duplicates = 0;
  uint64_t key_mismatches = 0, first_mismatch = 0, last_mismatch = 0, invalid_store_keys = 0;
  bool duplicates_allowed = false;
  uint64_t epochs_seen = 0;

  // a switch epoch moves its resume row until the first credit, a flush epoch never does
  bool awaiting_first_credit = false;
  bool flush_announced = false, flush_epoch = false;
  uint16_t epoch_first_resume = 0, epoch_resume = 0;
  bool epoch_resume_taken = false;
  bool resume_from_epoch_start = false;
  uint64_t resume_errors = 0, keys_after_epoch = 0, flush_epochs = 0;
  struct Pending {
    uint64_t due;
    int epoch;
    uint16_t total;
    uint16_t resume;
  };
  std::deque<Pending> credit_news;
  uint64_t credit_wraps = 0, resume_checks = 0;

  // Status frames in wire order, ahead of the host's turnaround. With check_first_credit the
  // resume row that comes with an epoch's first credit must be the row after the last key
  // received, and no key of a row sent in an earlier epoch may follow that status frame.
  bool check_first_credit = false;
  uint64_t first_credit_offset = 0;
  bool plant_old_keys = false;
  int wire_epoch = -1;
  bool wire_credited = false;
  uint64_t wire_epoch_ps = 0, first_credit_ps = 0, first_credit_keyed = 0, first_credit_resume = 0;
  uint64_t last_key_ps = 0, key_before_credit_ps = 0;
  uint64_t first_credit_errors = 0, late_old_keys = 0;
  double rate_next_ps = 0;
  double upload_next_ps = 0;
  uint64_t stall_until = 0, next_stall = 0;
  bool paused = false;

  uint64_t credit_errors = 0;
  uint16_t credits() const {
    uint16_t available = uint16_t(credit_total - rows_sent_in_epoch);
    return available > 0x8000 ? 0 : available;
  }

  // register requests
  std::deque<Request> request_queue;
  std::deque<Request> requests_open;
  int tag_next = 0;
  uint64_t requests_answered = 0, requests_lost = 0;

  // uploads
  std::deque<Bytes> upload_queue;

  // counts
  uint64_t frames_sent = 0, resends = 0, rx_errors_injected = 0, tx_errors_injected = 0;
  uint64_t host_crc_errors = 0, card_retransmit_requests = 0, status_frames = 0, key_frames = 0;
  uint64_t odd_words = 0, timeouts = 0;
  std::function<bool(const Bytes&)> drop_status;
  uint64_t trace_from = 0, trace_to = 0;

  void send(const Bytes& frame, const std::vector<int64_t>& row_offsets) {
    Bytes copy = frame;
    copy[1] = uint8_t((copy[1] & 0xF0) | (owe_retransmit ? 1 : 0));
    uint16_t ack = ack_held ? held_ack : ack_value();
    copy[4] = uint8_t(ack >> 8);
    copy[5] = uint8_t(ack);
    seal(copy);
    owe_retransmit = false;
    owe_ack = false;
    if (settings.rx_error_rate > 0 && uniform() < settings.rx_error_rate) {
      size_t bit = random() % (copy.size() * 8);
      copy[bit / 8] ^= uint8_t(0x80 >> (bit % 8));
      rx_errors_injected++;
    }
    frames_sent++;
    if (trace_from && now() >= trace_from && now() < trace_to)
      printf("%.3f us: send type %d seq %u row %u count %d ack %u flags %d\n", now_us(), copy[0] >> 4,
             field16(copy, 2), field16(copy, 6), copy[0] & 15, field16(copy, 4), copy[1] & 15);
    outgoing.insert(outgoing.end(), copy.begin(), copy.end());
    outgoing_pushed += copy.size();
    rx_type_words[copy[0] >> 4] += copy.size() / 14;
    if ((copy[0] >> 4) != 4)
      frame_ends.push_back({outgoing_pushed, field16(copy, 2)});
    std::vector<int64_t> marks(copy.size(), -1);
    for (size_t r = 0; r < row_offsets.size(); r++)
      marks[8 + 68 * r] = row_offsets[r];
    outgoing_row.insert(outgoing_row.end(), marks.begin(), marks.end());
  }

  void send_sequenced(int type, int count, int row, const Bytes& payload, const std::vector<int64_t>& row_offsets) {
    Stored entry;
    entry.frame = make_frame(type, count, epoch < 0 ? 0 : epoch, 0, next_seq, 0, row, payload, 14);
    entry.type = type;
    entry.row_offsets = row_offsets;
    entry.first_row = row_offsets.empty() ? 0 : row_offsets[0];
    entry.count = count;
    stored[next_seq] = entry;
    if (base == next_seq)
      last_progress_word = words_sent;
    next_seq++;
    resend = next_seq;
    send(entry.frame, row_offsets);
  }

  void next_frame() {
    if (resend != next_seq) {
      const Stored& entry = stored[resend];
      send(entry.frame, entry.row_offsets);
      resends++;
      resend++;
      return;
    }
    bool window = uint16_t(next_seq - base) < 32;
    if (window && !request_queue.empty() && requests_open.size() < size_t(settings.request_window)) {
      Bytes payload;
      int count = 0;
      while (count < 8 && !request_queue.empty() && requests_open.size() < size_t(settings.request_window)) {
        Request request = request_queue.front();
        request_queue.pop_front();
        request.tag = tag_next++ & 0xFF;
        request.sent_ps = now();
        Bytes bytes = {uint8_t(request.op), uint8_t(request.tag), uint8_t(request.address >> 8),
                       uint8_t(request.address), uint8_t(request.data >> 24), uint8_t(request.data >> 16),
                       uint8_t(request.data >> 8), uint8_t(request.data)};
        payload.insert(payload.end(), bytes.begin(), bytes.end());
        requests_open.push_back(request);
        count++;
      }
      send_sequenced(2, count, 0, payload, {});
      return;
    }
    if (window && !upload_queue.empty() && now() >= uint64_t(upload_next_ps)) {
      Bytes payload = upload_queue.front();
      upload_queue.pop_front();
      upload_next_ps = std::max(upload_next_ps, double(now())) + (payload.size() - 8) * 1e6 / settings.upload_mbytes;
      send_sequenced(3, int((payload.size() - 8) / 64), 0, payload, {});
      return;
    }
    if (window && !paused && next_row < row_limit && credits() > 0 && epoch >= 0 && now() >= stall_until &&
        now() >= uint64_t(rate_next_ps)) {
      uint64_t count = std::min<uint64_t>({uint64_t(settings.frame_rows), credits(), row_limit - next_row});
      if (settings.random_frame_size)
        count = 1 + random() % count;
      Bytes payload;
      std::vector<int64_t> offsets;
      for (uint64_t r = 0; r < count; r++) {
        payload.insert(payload.end(), rows[next_row + r].begin(), rows[next_row + r].end());
        offsets.push_back(int64_t(next_row + r));
        if (!plant_old_keys || row_state[next_row + r].sent_epoch < 0)
          row_state[next_row + r].sent_epoch = epoch;
      }
      send_sequenced(1, int(count), int(next_row & 0xFFFF), payload, offsets);
      next_row += count;
      high_row = std::max(high_row, next_row);
      rows_sent_in_epoch = uint16_t(rows_sent_in_epoch + count);
      if (settings.row_rate > 0)
        rate_next_ps = std::max(rate_next_ps, double(now())) + count * 1e12 / settings.row_rate;
      return;
    }
    if (owe_ack || owe_retransmit)
      send(make_frame(4, 0, epoch < 0 ? 0 : epoch, 0, 0, 0, 0, {}, 14), {});
  }

  // once a word, on the host side
  void host_word() {
    while (!credit_news.empty() && credit_news.front().due <= now()) {
      Pending news = credit_news.front();
      credit_news.pop_front();
      apply_credit(news);
    }
    if (settings.stall_every_us > 0 && now() >= next_stall) {
      stall_until = now() + uint64_t(uniform() * settings.stall_max_us * PS_PER_US);
      next_stall = stall_until + uint64_t((0.5 + uniform()) * settings.stall_every_us * PS_PER_US);
    }
    if (base != next_seq && !training && words_sent - last_progress_word > settings.resend_timeout_words) {
      resend = base;
      last_progress_word = words_sent;
      timeouts++;
    }
  }

  void apply_credit(const Pending& news) {
    uint64_t resume = unwrap(news.resume, key_row);
    if (news.epoch != epoch) {
      if (settings.verbose)
        printf("%.3f us: epoch %d, resume row %lu, total %u, next row %lu, keyed %lu\n", now_us(), news.epoch,
               (unsigned long)resume, news.total, (unsigned long)next_row, (unsigned long)key_row);
      if (epoch >= 0) {
        epochs_seen++;
        awaiting_first_credit = true;
        epoch_resume_taken = false;
        flush_epoch = flush_announced;
        flush_epochs += flush_epoch;
        flush_announced = false;
        epoch_first_resume = news.resume;
        keys_after_epoch = 0;
      }
      epoch = news.epoch;
      rows_sent_in_epoch = 0;
    } else if (news.total < credit_total)
      credit_wraps++;

    // resume row checks, on the 16-bit values since the host's unwrapping follows its keys
    if (flush_epoch && news.resume != epoch_first_resume && resume_errors++ < 5)
      fail("resume row " + std::to_string(news.resume) + " in a flush epoch that began with " +
           std::to_string(epoch_first_resume));
    resume_checks += epoch_resume_taken;
    if (epoch_resume_taken && news.resume != epoch_resume && resume_errors++ < 5)
      fail("resume row " + std::to_string(news.resume) + " after the epoch's first credit gave " +
           std::to_string(epoch_resume));

    // Rows are resent only from the status frame that grants the first credit of the epoch,
    // because before it the resume row still follows the keys of rows parsed before a switch.
    if (awaiting_first_credit && (news.total != 0 || resume_from_epoch_start)) {
      awaiting_first_credit = false;
      if (settings.verbose)
        printf("%.3f us: first credit of epoch %d, resume row %lu, keyed %lu\n", now_us(), epoch,
               (unsigned long)resume, (unsigned long)key_row);
      if (resume > high_row)
        fail("resume row " + std::to_string(resume) + " beyond the rows sent (" + std::to_string(high_row) + ")");
      else
        next_row = resume;
      epoch_resume = news.resume;
      epoch_resume_taken = true;
      if (epoch_hook)
        epoch_hook(resume);
    }
    credit_total = news.total;
    if (credits() > 0x8000 && credit_errors++ == 0)
      fail("credit total " + std::to_string(credit_total) + " below the rows sent in the epoch (" +
           std::to_string(rows_sent_in_epoch) + ")");
  }

  // row numbers on the wire are 16 bits
  static uint64_t unwrap(uint16_t value, uint64_t near) {
    int64_t candidate = int64_t((near & ~uint64_t(0xFFFF)) | value);
    if (candidate > int64_t(near) + 0x8000)
      candidate -= 0x10000;
    else if (candidate + 0x8000 < int64_t(near))
      candidate += 0x10000;
    return uint64_t(std::max<int64_t>(candidate, 0));
  }

  // transmit link from the card
  int tx_clock_last = 0;
  double tx_rise_last = -1;
  double tx_bit_ps = 1e6 / 600.0;
  uint8_t tx_bits[9][7];
  uint64_t tx_words = 0;
  uint64_t tx_type_words[16] = {0};
  uint64_t rx_type_words[16] = {0};
  uint64_t clock_pattern_errors = 0;
  Bytes frame_in;
  int frame_words_left = 0;
  uint64_t frame_start_ps = 0;

  void on_tx_clock(uint64_t at, int value) {
    if (value && !tx_clock_last) {
      if (tx_rise_last >= 0) {
        double period = (at - tx_rise_last) / 7.0;
        if (period > 1500 && period < 1850)
          tx_bit_ps = period;
      }
      tx_rise_last = at;
      for (int k = 0; k < 7; k++)
        events.push({uint64_t(std::llround(at + (k + 0.5) * tx_bit_ps)), EVENT_SAMPLE, k, 0});
    }
    tx_clock_last = value;
  }

  // the clock rises into bit 5 of its word
  void on_tx_sample(int k) {
    int position = (5 + k) % 7;
    for (int l = 0; l < 8; l++)
      tx_bits[l][position] = (top->link_tx_data >> l) & 1;
    tx_bits[8][position] = top->link_tx_clk;
    if (position != 6)
      return;
    uint8_t clock = 0;
    for (int i = 0; i < 7; i++)
      clock = uint8_t(clock << 1 | tx_bits[8][i]);
    uint8_t word[7] = {0};
    for (int l = 0; l < 8; l++)
      for (int i = 0; i < 7; i++)
        if (tx_bits[l][i]) {
          int bit = 7 * l + i;
          word[bit / 8] |= uint8_t(0x80 >> (bit % 8));
        }
    if (tx_words++ < 3)
      return;
    if (clock != 0x63 && clock_pattern_errors++ == 0)
      fail("transmit clock lane pattern " + std::to_string(clock) + " instead of 1100011");
    on_tx_word(word);
  }

  // Status frames start at most 64 transmit words apart. A tx reset and the training after it
  // send none, so the spacing is measured again from the first status frame after the reset.
  std::function<bool()> tx_resetting;
  uint64_t status_word_last = UINT64_MAX, status_gap_worst = 0, status_gaps_over = 0;

  void status_started() {
    if (status_word_last != UINT64_MAX) {
      uint64_t gap = tx_words - status_word_last;
      status_gap_worst = std::max(status_gap_worst, gap);
      if (gap > 64 && status_gaps_over++ < 5)
        fail("status frame " + std::to_string(gap) + " transmit words after the one before");
    }
    status_word_last = tx_words;
  }

  bool pattern_word(const uint8_t* word, uint8_t pattern) {
    uint8_t expected[7];
    lane_pattern(expected, 7, pattern);
    return !memcmp(word, expected, 7);
  }

  void on_tx_word(const uint8_t* word) {
    if (tx_resetting && tx_resetting())
      status_word_last = UINT64_MAX;
    if (frame_words_left == 0) {
      int type = word[0] >> 4, count = word[0] & 15;
      int payload = -1;
      if (type == 8 && count >= 1 && count <= 8)
        payload = 18 * count;
      else if (type == 9 && count >= 1 && count <= 8)
        payload = 8 * count;
      else if (type == 10 && count == 0)
        payload = 0;
      if (payload < 0) {
        bool zero = true;
        for (int k = 0; k < 7; k++)
          zero = zero && !word[k];
        if (!zero && !pattern_word(word, 0x70) && !pattern_word(word, 0x0F))
          odd_words++;
        if (!zero)
          ack_disturbed_ps = now();
        return;
      }
      frame_words_left = (12 + payload + 6) / 7;
      if (type == 10)
        status_started();
      tx_type_words[type] += frame_words_left;
      frame_in.clear();
      frame_start_ps = now();
    }
    frame_in.insert(frame_in.end(), word, word + 7);
    if (--frame_words_left == 0)
      on_tx_frame(frame_in);
  }

  void on_tx_frame(Bytes frame) {
    if (settings.tx_error_rate > 0 && uniform() < settings.tx_error_rate) {
      size_t bit = random() % (frame.size() * 8);
      frame[bit / 8] ^= uint8_t(0x80 >> (bit % 8));
      tx_errors_injected++;
    }
    if (drop_status && (frame[0] >> 4) == 10 && drop_status(frame)) {
      frame[frame.size() - 1] ^= 0x01;
      tx_errors_injected++;
    }
    uint32_t crc = 0;
    for (int i = 0; i < 4; i++)
      crc |= uint32_t(frame[frame.size() - 4 + i]) << (8 * i);
    if (crc != crc32(frame.data(), frame.size() - 4)) {
      host_crc_errors++;
      ack_disturbed_ps = now();
      owe_retransmit = true;
      return;
    }
    int type = frame[0] >> 4, count = frame[0] & 15;
    if (trace_from && now() >= trace_from && now() < trace_to && type != 10)
      printf("%.3f us: got type %d seq %u ack %u row %u count %d flags %d\n", now_us(), type, field16(frame, 2),
             field16(frame, 4), field16(frame, 6), count, frame[1] & 15);
    int frame_epoch = frame[1] >> 4, flags = frame[1] & 15;
    uint16_t seq = field16(frame, 2), ack = field16(frame, 4), row = field16(frame, 6);

    // acknowledgement of host frames
    uint16_t acked = uint16_t(ack + 1 - base);
    if (type == 10 && !(flags & 2))
      ack_disturbed_ps = now();
    if (acked != 0 && acked <= uint16_t(next_seq - base)) {
      for (uint16_t s = base; s != uint16_t(ack + 1); s++) {
        stored.erase(s);
        measure_ack(s, now() + uint64_t(tx_bit_ps / 2));
      }
      if (uint16_t(resend - base) < acked)
        resend = uint16_t(ack + 1);
      base = uint16_t(ack + 1);
      last_progress_word = words_sent;
    }
    if (flags & 1) {
      card_retransmit_requests++;
      resend = base;
    }

    if (type == 10) {
      status_frames++;
      bool locked = flags & 2;
      if (!locked && !training) {
        if (settings.verbose)
          printf("%.3f us: card reports unlocked, training\n", now_us());
        training = true;
        training_word = 0;
        outgoing.clear();
        outgoing_row.clear();
        frame_ends.clear();
        outgoing_taken = outgoing_pushed;
      } else if (locked && training) {
        if (settings.verbose)
          printf("%.3f us: card reports locked\n", now_us());
        training = false;
        resend = base;
        on_locked();
      }
      card_locked = locked;
      wire_status(frame_epoch, seq, row);
      if (status_hook)
        status_hook(frame_epoch, seq);
      credit_news.push_back({now() + uint64_t(settings.turnaround_us * PS_PER_US), frame_epoch, seq, row});
      if (settings.turnaround_us == 0 || epoch < 0) {
        while (!credit_news.empty()) {
          apply_credit(credit_news.front());
          credit_news.pop_front();
        }
      }
      return;
    }

    uint16_t ahead = uint16_t(seq - expect);
    if (ahead != 0) {
      if (ahead < 0x8000)
        owe_retransmit = true;
      else
        owe_ack = true;
      return;
    }
    expect++;
    owe_ack = true;
    if (type == 8) {
      key_frames++;
      for (int i = 0; i < count; i++)
        on_key(unwrap(uint16_t(row + i), key_row), &frame[8 + 18 * i]);
    } else if (type == 9) {
      for (int i = 0; i < count; i++)
        on_response(&frame[8 + 8 * i]);
    } else
      fail("sequenced frame of type " + std::to_string(type) + " from the card");
  }

  void wire_status(int frame_epoch, uint16_t total, uint16_t resume) {
    if (frame_epoch != wire_epoch) {
      wire_epoch = frame_epoch;
      wire_epoch_ps = now();
      wire_credited = false;
    }
    if (wire_credited || total == 0)
      return;
    wire_credited = true;
    first_credit_ps = now();
    first_credit_keyed = key_row;
    first_credit_resume = unwrap(resume, key_row);
    key_before_credit_ps = last_key_ps;
    if (check_first_credit && first_credit_resume != key_row + first_credit_offset && first_credit_errors++ < 5)
      fail("resume row " + std::to_string(first_credit_resume) + " with the first credit of epoch " +
           std::to_string(frame_epoch) + ", keys received up to row " + std::to_string(key_row) + " only");
  }

  bool card_locked = false;
  std::function<void()> locked_hook;
  std::function<void(uint64_t)> key_hook;
  std::function<void(uint64_t)> epoch_hook;
  std::function<void(int, uint16_t)> status_hook;
  void on_locked() {
    if (locked_hook)
      locked_hook();
  }

  void on_key(uint64_t row, const uint8_t* record) {
    if (row >= high_row) {
      fail("key for row " + std::to_string(row) + " that was never sent");
      return;
    }
    // a row keyed under the alternate expectation moves the boundary, and later rows must follow it
    if (!alternate.empty() && row >= key_row && alternate_from == UINT64_MAX &&
        !memcmp(record, alternate[row].data(), 18) && memcmp(record, keys[row].data(), 18)) {
      alternate_from = row;
      for (uint64_t r = row; r < keys.size(); r++)
        keys[r] = alternate[r];
    }
    if (memcmp(record, keys[row].data(), 18)) {
      if (!key_mismatches++)
        first_mismatch = row;
      last_mismatch = row;
      if (record[17] & 0x20)
        invalid_store_keys++;
    }
    if (memcmp(record, keys[row].data(), 18))
      fail("row " + std::to_string(row) + " key " + hex(record, 18) + " expected " + hex(keys[row].data(), 18), true);
    if (row < key_row) {
      duplicates++;
      if (!duplicates_allowed)
        fail("second key for row " + std::to_string(row));
      return;
    }
    if (row > key_row) {
      fail("key for row " + std::to_string(row) + " while row " + std::to_string(key_row) + " has none");
      key_row = row;
    }
    if (awaiting_first_credit)
      keys_after_epoch++;
    if (check_first_credit && wire_credited && row_state[row].sent_epoch != wire_epoch && late_old_keys++ < 5)
      fail("key of row " + std::to_string(row) + ", sent in epoch " + std::to_string(row_state[row].sent_epoch) +
           ", after the first credit of epoch " + std::to_string(wire_epoch));
    last_key_ps = now();
    RowState& state = row_state[row];
    state.keyed = true;
    state.keyed_ps = now() + uint64_t(tx_bit_ps);
    key_row = row + 1;
    if (key_hook)
      key_hook(row);
  }

  void on_response(const uint8_t* record) {
    int status = record[0], tag = record[1];
    uint16_t address = uint16_t(record[2] << 8 | record[3]);
    uint32_t data = uint32_t(record[4]) << 24 | uint32_t(record[5]) << 16 | uint32_t(record[6]) << 8 | record[7];
    // requests ahead of the one answered got no response
    auto match = std::find_if(requests_open.begin(), requests_open.end(),
                              [&](const Request& r) { return r.tag == tag && r.address == address; });
    if (match == requests_open.end()) {
      char text[100];
      snprintf(text, sizeof text, "register response with tag %d address 0x%04x matches no open request", tag,
               address);
      fail(text);
      return;
    }
    while (requests_open.begin() != match) {
      const Request& lost = requests_open.front();
      if (!lost.may_be_lost) {
        char text[100];
        snprintf(text, sizeof text, "no response to the request with tag %d address 0x%04x", lost.tag, lost.address);
        fail(text);
      }
      requests_lost++;
      requests_open.pop_front();
    }
    Request request = requests_open.front();
    requests_open.pop_front();
    requests_answered++;
    if (request.done)
      request.done(status, data);
  }

  void request(int op, uint16_t address, uint32_t data, std::function<void(int, uint32_t)> done = nullptr) {
    Request r;
    r.op = op;
    r.address = address;
    r.data = data;
    r.done = done;
    request_queue.push_back(r);
  }

  void write(uint16_t address, uint32_t data) {
    request(2, address, data, [this, address](int status, uint32_t) {
      if (status != 0) {
        char text[80];
        snprintf(text, sizeof text, "write of 0x%04x answered with status %d", address, status);
        fail(text);
      }
    });
  }

  void read(uint16_t address, std::function<void(uint32_t)> done) {
    request(1, address, 0, [this, address, done](int status, uint32_t data) {
      if (status != 0) {
        char text[80];
        snprintf(text, sizeof text, "read of 0x%04x answered with status %d", address, status);
        fail(text);
      }
      done(data);
    });
  }

  bool idle_requests() const { return request_queue.empty() && requests_open.empty(); }

  // upload of a whole image, eight blocks a frame
  void upload(int image, const std::vector<Bytes>& entries) {
    for (size_t first = 0; first < entries.size(); first += 32) {
      Bytes payload = {uint8_t(image), 0, uint8_t(first >> 8), uint8_t(first), 0, 0, 0, 0};
      for (size_t e = first; e < first + 32 && e < entries.size(); e++)
        payload.insert(payload.end(), entries[e].begin(), entries[e].end());
      upload_queue.push_back(payload);
    }
  }

  // simulation loop
  double osc_next = 10000.0;
  uint64_t report_at = 0;

  void start(Top* t, VerilatedContext* c) {
    top = t;
    context = c;
    top->osc_clk = 0;
    top->link_rx_clk = 0;
    top->link_rx_data = 0;
    choose_skews();
    row_state.resize(rows.size());
  }

  // runs until done() holds or the time limit, false on the limit
  bool run_until(std::function<bool()> done, double limit_us) {
    uint64_t limit = uint64_t(limit_us * PS_PER_US);
    uint64_t checked = 0, stalled = 0;
    while (true) {
      top->eval();
      if (now() >= checked) {
        if (done())
          return true;
        checked = now() + 20000;
        if (settings.verbose && now() >= report_at) {
          report_at = now() + 10 * PS_PER_US;
          printf("%.1f us: locked %d training %d epoch %d credits %u next row %lu keyed %lu base %u next %u\n",
                 now_us(), card_locked, training, epoch, credits(), (unsigned long)next_row,
                 (unsigned long)key_row, base, next_seq);
        }
      }
      if (now() >= limit)
        return false;
      // bits are scheduled ahead by more than the largest lane skew
      double horizon = double(now()) + (settings.skew_bits + 3) * 1700.0 + settings.skew_fraction_ps;
      while (bit_time < horizon)
        schedule_bit();
      // with the forwarded clock stopped and the lanes at rest the queue can run empty
      uint64_t next = events.empty() ? UINT64_MAX : events.top().time;
      uint64_t osc_at = uint64_t(std::llround(osc_next));
      next = std::min(next, osc_at);
      if (top->eventsPending())
        next = std::min(next, top->nextTimeSlot());
      if (next <= now()) {
        next = now();
        if (++stalled > 1000000) {
          fail("simulation time stopped advancing");
          return false;
        }
      } else
        stalled = 0;
      context->time(next);
      if (osc_at == next) {
        top->osc_clk = !top->osc_clk;
        osc_next += osc_half_ps(osc_next);
      }
      bool sampled = false;
      while (!events.empty() && events.top().time <= next) {
        Event e = events.top();
        events.pop();
        if (e.kind == EVENT_CLOCK)
          top->link_rx_clk = e.value;
        else if (e.kind == EVENT_DATA)
          top->link_rx_data = uint16_t((top->link_rx_data & ~(1u << e.lane)) | (uint32_t(e.value) << e.lane));
        else {
          if (!sampled)
            top->eval();
          sampled = true;
          on_tx_sample(e.lane);
        }
      }
      top->eval();
      if (top->link_tx_clk != tx_clock_last)
        on_tx_clock(next, top->link_tx_clk);
    }
  }

  // latency of every keyed row from first to last
  struct Latency {
    double worst_us = 0;
    uint64_t worst_row = 0;
    uint64_t over = 0;
    uint64_t counted = 0;
  };

  Latency latency(uint64_t first, uint64_t last, double bound_us) const {
    Latency result;
    for (uint64_t r = first; r < last && r < row_state.size(); r++) {
      const RowState& state = row_state[r];
      if (!state.keyed)
        continue;
      double value = (double(state.keyed_ps) - double(state.sent_ps)) / 1e6;
      result.counted++;
      if (value > result.worst_us) {
        result.worst_us = value;
        result.worst_row = r;
      }
      if (value > bound_us)
        result.over++;
    }
    return result;
  }

  void summary() const {
    printf("rows keyed %lu of %lu, duplicates %lu, epochs %lu (flushes %lu)\n", (unsigned long)key_row,
           (unsigned long)row_limit, (unsigned long)duplicates, (unsigned long)epochs_seen, (unsigned long)flush_epochs);
    printf("frames sent %lu (resent %lu, timeouts %lu), errors injected toward the card %lu, from the card %lu\n",
           (unsigned long)frames_sent, (unsigned long)resends, (unsigned long)timeouts,
           (unsigned long)rx_errors_injected, (unsigned long)tx_errors_injected);
    printf("host crc errors %lu, card retransmit requests %lu, status frames %lu, key frames %lu, odd words %lu\n",
           (unsigned long)host_crc_errors, (unsigned long)card_retransmit_requests, (unsigned long)status_frames,
           (unsigned long)key_frames, (unsigned long)odd_words);
    if (key_mismatches)
      printf("keys differing from the model %lu, rows %lu to %lu, %lu of them flagged store invalid\n",
             (unsigned long)key_mismatches, (unsigned long)first_mismatch, (unsigned long)last_mismatch,
             (unsigned long)invalid_store_keys);
    printf("status frames at most %lu transmit words apart, %lu over 64\n", (unsigned long)status_gap_worst,
           (unsigned long)status_gaps_over);
    printf("register requests answered %lu, lost %lu, open %lu\n", (unsigned long)requests_answered,
           (unsigned long)requests_lost, (unsigned long)(requests_open.size() + request_queue.size()));
  }
};

// Link testbench: receiver, TU store and transmitter at the nibble level.
#include "Vlink_bench.h"
#include "Vcrc_bench.h"
#include "verilated.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <random>
#include <sstream>
#include <string>
#include <vector>

// RESULTS
static int passed = 0;
static int failed = 0;

static void check(const std::string& name, bool ok) {
  if (ok) {
    ++passed;
    std::printf("PASS: %s\n", name.c_str());
  } else {
    ++failed;
    std::printf("FAIL: %s\n", name.c_str());
  }
}

// PLANTED FAULTS
// +plant=NAME makes the testbench itself wrong in one place, so that a run
// shows its checks failing: header_crc and payload_crc encode frames with
// a bad CRC, status expects STATUS one slot late.
static std::string plant;

// CRC AND FRAMES
static const uint64_t kMask48 = (uint64_t(1) << 48) - 1;
static const uint64_t kSync = 0x5A3C;
static const int kStatusPeriod = 256;                   // words, STATUS pair in slots 0 and 1

static uint16_t crc16_bits(uint16_t crc, uint64_t value, int nbits) {
  for (int i = nbits - 1; i >= 0; --i) {
    int feedback = ((crc >> 15) ^ (value >> i)) & 1;
    crc = uint16_t(crc << 1);
    if (feedback) crc ^= 0x1021;
  }
  return crc;
}

static uint32_t crc32_bits(uint32_t crc, uint64_t value, int nbits) {
  for (int i = nbits - 1; i >= 0; --i) {
    int feedback = ((crc >> 31) ^ (value >> i)) & 1;
    crc = crc << 1;
    if (feedback) crc ^= 0x04C11DB7u;
  }
  return crc;
}

enum { FT_TU = 1, FT_TABLE = 2, FT_IDLE = 3, FT_LINKCTL = 4 };

struct Frame {
  std::vector<uint64_t> words;    // header and payload as sent
  uint64_t h0 = 0, h1 = 0, h2 = 0;
  int type = 0;
  int stored = 0;                 // payload words the store keeps
};

static uint64_t header_h0(int type, int length, uint16_t seq) {
  return (kSync << 32) | (uint64_t(type) << 28) | (uint64_t(length) << 16) | seq;
}

static Frame make_frame(int type, int length, uint16_t seq, uint64_t h1, uint64_t h2_high,
                        const std::vector<uint16_t>& data_slots) {
  Frame f;
  f.type = type;
  f.h0 = header_h0(type, length, seq);
  f.h1 = h1 & kMask48;
  uint16_t hcrc = crc16_bits(plant == "header_crc" ? 0 : 0xFFFF, f.h0, 48);
  hcrc = crc16_bits(hcrc, f.h1, 48);
  hcrc = crc16_bits(hcrc, h2_high, 32);
  f.h2 = ((h2_high << 16) | hcrc) & kMask48;
  f.words = {f.h0, f.h1, f.h2};
  if (type == FT_TU || type == FT_TABLE) {
    std::vector<uint16_t> slots = data_slots;
    uint32_t pcrc = plant == "payload_crc" ? 0 : 0xFFFFFFFFu;
    for (uint16_t s : data_slots) pcrc = crc32_bits(pcrc, s, 16);
    slots.push_back(uint16_t(pcrc));
    slots.push_back(uint16_t(pcrc >> 16));
    while (slots.size() % 3) slots.push_back(0);
    for (size_t j = 0; j < slots.size(); j += 3)
      f.words.push_back(uint64_t(slots[j]) | (uint64_t(slots[j + 1]) << 16) | (uint64_t(slots[j + 2]) << 32));
    f.stored = int((data_slots.size() + 2) / 3);
  }
  return f;
}

static Frame make_tu(std::mt19937_64& rng, uint16_t seq, int log2cw, int log2ch) {
  int n = 1 << (log2cw + log2ch);
  std::vector<uint16_t> coefficients(n);
  for (auto& c : coefficients) c = uint16_t(rng());
  uint64_t h1 = (uint64_t(rng() & 0xFF) << 40) | (uint64_t(std::max(log2cw, 2)) << 37) |
                (uint64_t(std::max(log2ch, 2)) << 34) | (uint64_t(log2cw) << 31) |
                (uint64_t(log2ch) << 28) | (uint64_t(rng() % 3) << 26) | (uint64_t(rng() % 64) << 20) |
                (uint64_t(rng() & 0xFFFF) << 4);
  uint64_t h2_high = (rng() & 0xFFFFFF) << 8;
  return make_frame(FT_TU, (n + 4) / 3, seq, h1, h2_high, coefficients);
}

static Frame make_table(std::mt19937_64& rng, uint16_t seq, int tag, int bank) {
  std::vector<uint16_t> rates(332);
  for (auto& r : rates) r = uint16_t(rng());
  uint64_t h1 = (uint64_t(tag) << 40) | (uint64_t(bank) << 39);
  return make_frame(FT_TABLE, 112, seq, h1, 0, rates);
}

static Frame make_idle(uint16_t next_seq) { return make_frame(FT_IDLE, 0, next_seq, 0, 0, {}); }

static Frame make_linkctl(bool train_request, bool return_aligned) {
  uint64_t h1 = (uint64_t(train_request) << 47) | (uint64_t(return_aligned) << 46);
  return make_frame(FT_LINKCTL, 0, 0, h1, 0, {});
}

static const int kTraining[8] = {0x5, 0x9, 0xA, 0x4, 0x6, 0xD, 0x4, 0x7};

static uint64_t training_word(int k) {
  uint64_t w = 0;
  for (int p = 0; p < 12; ++p) w |= uint64_t(kTraining[k & 7]) << (4 * p);
  return w;
}

// HOST AND CHANNEL
// The host sends one word per rx_clk. Each pair reaches the receiver with
// its own skew in bits and phase in ps, and the DELAYF taps add to it. A
// sample closer than the edge margin to a data transition reads at random.
struct Host {
  std::deque<int64_t> queue;      // -1 stands for a training word
  bool training = true;
  int train_index = 0;
  uint64_t next() {
    if (!queue.empty()) {
      int64_t item = queue.front();
      queue.pop_front();
      if (item >= 0) return uint64_t(item);
      return training_word(train_index++);
    }
    if (training) return training_word(train_index++);
    return 0;
  }
  void push(const Frame& f) {
    for (uint64_t w : f.words) queue.push_back(int64_t(w));
  }
  void push_words(const std::vector<uint64_t>& words) {
    for (uint64_t w : words) queue.push_back(int64_t(w));
  }
  void push_zeros(int n) {
    for (int i = 0; i < n; ++i) queue.push_back(0);
  }
  void push_training(int n) {
    for (int i = 0; i < n; ++i) queue.push_back(-1);
  }
};

struct Channel {
  static const int kUi = 1667;
  static const int kTap = 25;
  int edge_margin = 150;
  int skew_bits[12] = {};
  int phase_ps[12] = {};
  int tap[12] = {};
  bool move_before[12] = {};
  std::vector<uint64_t> sent;
  std::mt19937_64 noise{12345};

  int total_ps(int p) const { return phase_ps[p] + tap[p] * kTap; }
  int eye_offset(int p) const { return total_ps(p) % kUi; }   // distance from the last transition

  uint64_t nibbles(int64_t cycle) {
    uint64_t out = 0;
    for (int p = 0; p < 12; ++p) {
      int delay_bits = skew_bits[p] + total_ps(p) / kUi;
      int offset = eye_offset(p);
      bool unsure = offset < edge_margin || offset > kUi - edge_margin;
      for (int j = 0; j < 4; ++j) {
        int64_t source = cycle * 4 + j - delay_bits;
        uint64_t bit = 0;
        if (source >= 0) bit = (sent[size_t(source / 4)] >> (4 * p + source % 4)) & 1;
        if (unsure) bit = noise() & 1;
        out |= bit << (4 * p + j);
      }
    }
    return out;
  }

  void controls(uint16_t loadn, uint16_t move, uint16_t direction) {
    for (int p = 0; p < 12; ++p) {
      bool m = (move >> p) & 1;
      if (!((loadn >> p) & 1)) {
        tap[p] = 0;
      } else if (move_before[p] && !m) {
        if ((direction >> p) & 1) {
          if (tap[p] > 0) --tap[p];
        } else if (tap[p] < 127) {
          ++tap[p];
        }
      }
      move_before[p] = m;
    }
  }
};

// READ SIDE
struct Stored {
  uint64_t h0 = 0, h1 = 0, h2 = 0;
  bool abort = false;
  int nwords = 0;
  std::vector<uint64_t> data;
};

static uint64_t pair_low(const VlWide<3>& d) { return d[0] | (uint64_t(d[1] & 0xFFFF) << 32); }
static uint64_t pair_high(const VlWide<3>& d) { return (d[1] >> 16) | (uint64_t(d[2]) << 16); }

// The reader takes a word pair per clock. dw_two must be high on every
// pair but the last of an odd frame.
struct Reader {
  bool stall = false;
  int early_after = -1;           // pop the descriptor once this many words are read
  bool pop_with_last = false;     // fr_pop in the clock of the last dw_pop
  int pair_budget = -1;           // pairs still to take, -1 for no limit
  bool blind = false;             // raise both pops whatever the store shows
  int blind_clocks = 0, blind_valid = 0;
  int pairs = 0, odd_ends = 0, two_bad = 0;
  std::vector<Stored> got;
  std::vector<uint64_t> words;

  void edge(Vlink_bench* m) {
    m->fr_pop = 0;
    m->dw_pop = 0;
    if (m->rd_rst) {
      words.clear();
      return;
    }
    if (blind) {
      ++blind_clocks;
      if (m->fr_valid || m->dw_valid) ++blind_valid;
      m->fr_pop = 1;
      m->dw_pop = 1;
      return;
    }
    if (stall || !m->fr_valid) return;
    int need = m->fr_nwords;
    if (early_after >= 0) need = std::min(need, early_after);
    bool take = int(words.size()) < need && m->dw_valid && pair_budget != 0;
    if (take) {
      m->dw_pop = 1;
      ++pairs;
      if (pair_budget > 0) --pair_budget;
      if (bool(m->dw_two) != (int(m->fr_nwords) - int(words.size()) >= 2)) ++two_bad;
      if (!m->dw_two) ++odd_ends;
      words.push_back(pair_low(m->dw_data));
      if (m->dw_two) words.push_back(pair_high(m->dw_data));
    }
    if (int(words.size()) < need || (take && !pop_with_last)) return;
    Stored s;
    s.h0 = m->fr_h0;
    s.h1 = m->fr_h1;
    s.h2 = m->fr_h2;
    s.abort = m->fr_abort;
    s.nwords = m->fr_nwords;
    s.data = words;
    got.push_back(s);
    words.clear();
    m->fr_pop = 1;
  }
};

// TRANSMIT SIDE
struct Packer {
  std::vector<std::vector<uint64_t>> frames;
  size_t write_frame = 0;
  size_t write_word = 0;
  size_t sent = 0;                // frame_sent pulses seen
  int rewinds = 0;
  bool reset_before = false;

  void edge(Vlink_bench* m) {
    m->txq_we = 0;
    if (m->txq_wreset) {
      if (!reset_before) ++rewinds;
      reset_before = true;
      write_frame = sent;
      write_word = 0;
      return;
    }
    reset_before = false;
    if (m->txq_wfull || write_frame >= frames.size()) return;
    const auto& f = frames[write_frame];
    bool last = write_word + 1 == f.size();
    m->txq_we = 1;
    m->txq_wdata = f[write_word] | (uint64_t(last) << 48);
    if (last) {
      ++write_frame;
      write_word = 0;
    } else {
      ++write_word;
    }
  }
};

struct StatusFields {
  uint16_t retired = 0xFFFF, fault_point = 0, expected = 0;
  uint8_t tag0 = 0, tag1 = 0, state0 = 0, state1 = 0;
  bool clock_present = true;
  bool aligned = false;
  uint16_t retrain_count = 0;
};

static std::pair<uint64_t, uint64_t> status_words(const StatusFields& s) {
  uint64_t s0 = (uint64_t(s.retired) << 32) | (uint64_t(s.fault_point) << 16) | (uint64_t(s.tag0) << 8) | s.tag1;
  uint64_t s1_high = (uint64_t(s.state0 & 3) << 30) | (uint64_t(s.state1 & 3) << 28) |
                     (uint64_t(s.aligned) << 27) | (uint64_t(s.clock_present) << 26) |
                     (uint64_t(s.retrain_count & 0x3FF) << 16) | s.expected;
  uint16_t crc = crc16_bits(0xFFFF, s0, 48);
  crc = crc16_bits(crc, s1_high, 32);
  return {s0, (s1_high << 16) | crc};
}

struct Monitor {
  bool training_before = true;
  int last_training = -1;
  int training_run = 0;           // words of the current training stretch
  std::vector<int> training_runs;
  int slot = 0;
  StatusFields capture, pending;
  int status_pairs = 0, status_bad = 0, training_bad = 0, data_bad = 0, sent_bad = 0;
  int fills = 0, fills_in_frame = 0, underruns = 0;
  size_t frame = 0, word = 0;
  std::vector<uint64_t>* log = nullptr;

  void edge(Vlink_bench* m, Packer& packer, const StatusFields& before) {
    uint64_t w = m->tx_word;
    if (log) log->push_back(w);
    bool sent_pulse = m->frame_sent;
    bool expect_pulse = false;
    if (m->underrun) ++underruns;
    if (training_before || m->tx_rst) {
      // this word was loaded while training or in a transmit reset, and a frame cut by it is sent again whole
      word = 0;
      int k = -1;
      if (last_training >= 0 && w == training_word(last_training + 1)) k = (last_training + 1) & 7;
      for (int i = 0; k < 0 && i < 8; ++i)
        if (w == training_word(i) && w != training_word(3)) k = i;
      if (!m->tx_rst && (k < 0 || (last_training >= 0 && k != ((last_training + 1) & 7)))) ++training_bad;
      last_training = m->tx_rst ? -1 : k;
      ++training_run;
      capture = before;
      slot = 0;
    } else {
      if (training_run > 0) training_runs.push_back(training_run);
      training_run = 0;
      last_training = -1;
      int s0_slot = plant == "status" ? 1 : 0;
      if (slot == s0_slot) {
        pending = capture;
        if (w != status_words(pending).first) ++status_bad;
      } else if (slot == s0_slot + 1) {
        ++status_pairs;
        if (w != status_words(pending).second) ++status_bad;
      } else if (w == 0) {
        ++fills;
        if (word != 0) ++fills_in_frame;
      } else {
        if (frame >= packer.frames.size() || packer.frames[frame][word] != w) {
          ++data_bad;
        } else if (++word == packer.frames[frame].size()) {
          word = 0;
          ++frame;
          expect_pulse = true;
        }
      }
      if (slot == kStatusPeriod - 2) capture = before;
      slot = (slot + 1) % kStatusPeriod;
    }
    if (sent_pulse != expect_pulse) ++sent_bad;
    if (sent_pulse) ++packer.sent;
    training_before = m->training;
  }
};

// BENCH
struct Bench {
  VerilatedContext context;
  Vlink_bench* m;
  uint64_t now = 0;
  static const uint64_t kRxHalf = 3333, kReadHalf = 5556, kTxHalf = 3333;
  uint64_t next_rx = kRxHalf, next_read = kReadHalf + 500, next_tx = kTxHalf + 1777;
  int64_t rx_cycles = 0, read_cycles = 0, tx_cycles = 0;
  std::mt19937_64 rng;

  Host host;
  Channel channel;
  Reader reader;
  Packer packer;
  Monitor monitor;
  StatusFields fields;

  // events counted on rx_clk
  int header_errors = 0, payload_errors = 0, losses = 0, overflows = 0, tap_loads = 0;
  int train_requests = 0, return_aligned = 0, activity_edges = 0;
  bool activity_before = false;

  explicit Bench(uint64_t seed) : rng(seed) {
    m = new Vlink_bench(&context);
    channel.noise.seed(seed * 7 + 1);
    for (int p = 0; p < 12; ++p) {
      channel.skew_bits[p] = int(rng() % 11);
      channel.phase_ps[p] = int(rng() % Channel::kUi);
    }
    m->rx_clk = 0;
    m->rd_clk = 0;
    m->tx_clk = 0;
    m->rx_rst = 1;
    m->rd_rst = 1;
    m->tx_rst = 1;
    m->tx_train_rst = 1;
    m->link_fault = 0;
    m->fr_pop = 0;
    m->dw_pop = 0;
    m->txq_we = 0;
    m->txq_wdata = 0;
    apply_fields();
    m->eval();
  }
  ~Bench() {
    m->final();
    delete m;
  }

  void apply_fields() {
    m->retired = fields.retired;
    m->fault_point = fields.fault_point;
    m->expected = fields.expected;
    m->tag0 = fields.tag0;
    m->tag1 = fields.tag1;
    m->state0 = fields.state0;
    m->state1 = fields.state1;
    m->rx_clock_present = fields.clock_present;
  }

  void rx_edge() {
    ++rx_cycles;
    channel.controls(m->delay_loadn, m->delay_move, m->delay_direction);
    header_errors += m->header_error;
    payload_errors += m->payload_error;
    losses += m->alignment_lost;
    if (m->delay_loadn != 0xFFF) ++tap_loads;
    overflows += m->store_overflow;
    train_requests += m->rx_train_request;
    return_aligned += m->rx_return_aligned;
    if (bool(m->activity) != activity_before) ++activity_edges;
    activity_before = m->activity;
    channel.sent.push_back(host.next());
    m->rx_nibble = channel.nibbles(int64_t(channel.sent.size()) - 1);
  }

  void read_edge() {
    ++read_cycles;
    reader.edge(m);
  }

  void tx_edge() {
    ++tx_cycles;
    StatusFields before = fields;
    before.aligned = monitor_aligned;
    before.retrain_count = monitor_retrains;
    monitor.edge(m, packer, before);
    packer.edge(m);
    monitor_aligned = m->rx_aligned_tx;
    monitor_retrains = m->retrain_count_tx;
  }
  bool monitor_aligned = false;
  uint16_t monitor_retrains = 0;

  bool rx_stopped = false;        // the host clock is missing

  void step() {
    uint64_t t = std::min({next_rx, next_read, next_tx});
    now = t;
    context.time(t);
    if (t == next_rx && rx_stopped) {
      next_rx += kRxHalf;
    } else if (t == next_rx) {
      m->rx_clk = !m->rx_clk;
      m->eval();
      if (m->rx_clk) {
        rx_edge();
        m->eval();
      }
      next_rx += kRxHalf;
    } else if (t == next_read) {
      m->rd_clk = !m->rd_clk;
      m->eval();
      if (m->rd_clk) {
        read_edge();
        m->eval();
      }
      next_read += kReadHalf;
    } else {
      m->tx_clk = !m->tx_clk;
      m->eval();
      if (m->tx_clk) {
        tx_edge();
        m->eval();
      }
      next_tx += kTxHalf;
    }
  }

  void run(int64_t rx_words) {
    int64_t end = rx_cycles + rx_words;
    while (rx_cycles < end) step();
  }

  void run_read(int64_t clocks) {
    int64_t end = read_cycles + clocks;
    while (read_cycles < end) step();
  }

  bool run_until(const std::function<bool()>& done, int64_t max_words) {
    int64_t end = rx_cycles + max_words;
    while (rx_cycles < end) {
      step();
      if (done()) return true;
    }
    return false;
  }

  void release_resets() {
    run(20);
    m->rd_rst = 0;
    m->tx_rst = 0;
    m->tx_train_rst = 0;
    m->rx_rst = 0;
    run(4);
  }

  // Train, report alignment after the host's usual reaction time, then stop training.
  bool align(int64_t& words, int after = 300) {
    host.training = true;
    int64_t start = rx_cycles;
    bool ok = run_until([&] { return bool(m->aligned); }, 6000);
    words = rx_cycles - start;
    run(after);
    host.training = false;
    return ok && m->aligned;
  }

  bool drain(int64_t max_words = 20000) {
    return run_until([&] { return host.queue.empty(); }, max_words);
  }
};

// Compare what the core read with what the store should hold.
static bool same_stored(const Stored& s, const Frame& f, bool abort, int nwords = -1) {
  if (nwords < 0) nwords = f.stored;
  if (s.h0 != f.h0 || s.h1 != f.h1 || s.h2 != (f.h2 >> 16) || s.abort != abort || s.nwords != nwords) return false;
  if (int(s.data.size()) != nwords) return false;
  for (int i = 0; i < nwords; ++i)
    if (s.data[i] != f.words[3 + i]) return false;
  return true;
}

static bool is_idle(const Stored& s, uint16_t seq) {
  return s.h0 == header_h0(FT_IDLE, 0, seq) && s.h1 == 0 && s.h2 == 0 && !s.abort && s.nwords == 0;
}

static bool eye_centered(const Channel& c, int p) {
  int offset = c.eye_offset(p);
  return std::abs(offset - Channel::kUi / 2) <= 250;
}

// TESTS
static void test_crc_package() {
  Vcrc_bench crc;
  auto slot16 = [&](uint16_t c, uint16_t s) { crc.crc16_in = c; crc.slot = s; crc.eval(); return uint16_t(crc.crc16_slot); };
  auto slot32 = [&](uint32_t c, uint16_t s) { crc.crc32_in = c; crc.slot = s; crc.eval(); return uint32_t(crc.crc32_slot); };
  int vectors = 0, bad = 0, model_bad = 0;
  for (int width : {16, 32}) {
    std::string path = std::string(SOURCE_DIR) + "/tests/cases/crc/crc" + std::to_string(width) + ".txt";
    std::ifstream in(path);
    if (!in) {
      check("crc vectors " + path + " readable", false);
      continue;
    }
    std::string line;
    while (std::getline(in, line)) {
      if (line.empty() || line[0] == '#') continue;
      std::istringstream fields(line);
      std::string tag, hex, result;
      int bits = 0;
      if (!(fields >> tag >> bits >> hex >> result) || tag != "V") {
        check("crc vector line parses: " + line, false);
        continue;
      }
      uint64_t want = std::stoull(result, nullptr, 16);
      // digits as bits, most significant first
      std::vector<int> stream;
      for (char ch : hex) {
        int v = std::stoi(std::string(1, ch), nullptr, 16);
        for (int b = 3; b >= 0; --b) stream.push_back((v >> b) & 1);
      }
      stream.erase(stream.begin(), stream.end() - bits);
      uint64_t model = width == 16 ? 0xFFFF : 0xFFFFFFFFu;
      for (int b : stream) model = width == 16 ? crc16_bits(uint16_t(model), b, 1) : crc32_bits(uint32_t(model), b, 1);
      if (model != want) ++model_bad;
      if (bits % 16) continue;
      uint64_t rtl = model = width == 16 ? 0xFFFF : 0xFFFFFFFFu;
      for (size_t i = 0; i < stream.size(); i += 16) {
        uint16_t s = 0;
        for (int b = 0; b < 16; ++b) s = uint16_t((s << 1) | stream[i + b]);
        rtl = width == 16 ? slot16(uint16_t(rtl), s) : slot32(uint32_t(rtl), s);
      }
      ++vectors;
      if (rtl != want) ++bad;
    }
  }
  check("testbench CRCs match the model's vectors", model_bad == 0 && vectors > 0);
  check("crc_pkg slot functions match " + std::to_string(vectors) + " vectors", bad == 0 && vectors > 0);

  // Word forms against the slot forms
  std::mt19937_64 rng(5);
  int word_bad = 0;
  for (int i = 0; i < 200; ++i) {
    uint64_t w = rng() & kMask48;
    uint16_t c16 = uint16_t(rng());
    uint32_t c32 = uint32_t(rng());
    crc.crc16_in = c16;
    crc.crc32_in = c32;
    crc.word = w;
    crc.eval();
    if (crc.crc16_word != crc16_bits(c16, w, 48)) ++word_bad;
    if (crc.crc32_word != crc32_bits(c32, w, 48)) ++word_bad;
    uint32_t d = crc32_bits(crc32_bits(crc32_bits(c32, w & 0xFFFF, 16), (w >> 16) & 0xFFFF, 16), w >> 32, 16);
    if (crc.crc32_data != d) ++word_bad;
    uint32_t pair = crc32_bits(crc32_bits(c32, w & 0xFFFF, 16), (w >> 16) & 0xFFFF, 16);
    if (crc.crc32_pair != pair) ++word_bad;
    if (crc.crc16_status != crc16_bits(crc16_bits(c16, w, 48), c32, 32)) ++word_bad;
  }
  check("crc_pkg word and data-word forms", word_bad == 0);
}

static void test_alignment(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  bool ok = b.align(words);
  char name[160];
  std::snprintf(name, sizeof name, "seed %" PRIu64 ": aligned after %" PRId64 " words", seed, words);
  check(name, ok && words < 3000);
  int centered = 0;
  for (int p = 0; p < 12; ++p) centered += eye_centered(b.channel, p);
  check("seed " + std::to_string(seed) + ": every pair sampled within 250 ps of its eye centre", centered == 12);
  check("seed " + std::to_string(seed) + ": training after alignment and before the first header is no loss",
        b.losses == 0 && b.m->aligned);
}

static void test_frames(uint64_t seed, bool back_to_back) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);

  std::vector<Frame> expect;
  std::vector<std::pair<int, uint16_t>> idles;   // position in expect, seq
  uint16_t seq = 100;
  for (int round = 0; round < 2; ++round) {
    for (int s = 0; s <= 10; ++s) {
      int cw = std::min(s, 5), ch = s - cw;
      if (round) std::swap(cw, ch);
      if (cw > 7 || ch > 7) continue;
      Frame f = make_tu(b.rng, seq++, cw, ch);
      b.host.push(f);
      expect.push_back(f);
      if (!back_to_back) b.host.push_zeros(int(b.rng() % 5));
    }
    Frame t = make_table(b.rng, seq++, 7 + round, round);
    b.host.push(t);
    expect.push_back(t);
    b.host.push(make_linkctl(false, false));
  }
  b.drain();
  b.run(4000);
  Frame idle = make_idle(seq);
  b.host.push(idle);
  b.drain();
  b.run(400);

  auto& got = b.reader.got;
  bool order = got.size() == expect.size() + 1;
  for (size_t i = 0; order && i < expect.size(); ++i) order = same_stored(got[i], expect[i], false);
  std::string tag = back_to_back ? "back-to-back" : "spaced";
  check(tag + " frames of every TU size and TABLE stored exactly (" + std::to_string(got.size()) + " read)", order);
  check(tag + " trailing IDLE committed as a descriptor without data", !got.empty() && is_idle(got.back(), seq));
  check(tag + " frames raise no errors", b.header_errors == 0 && b.payload_errors == 0 && b.losses == 0);
  check(tag + " LINKCTL without flags makes no pulses", b.train_requests == 0 && b.return_aligned == 0);
}

static void test_errors(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);

  // payload bit flip, CRC slot flip, header flip, good CRC with a wrong length
  Frame a = make_tu(b.rng, 1, 3, 3);
  Frame bad_payload = make_tu(b.rng, 2, 4, 3);
  bad_payload.words[5] ^= uint64_t(1) << 17;
  Frame bad_crc = make_tu(b.rng, 3, 2, 2);
  bad_crc.words.back() ^= uint64_t(1) << 40;
  Frame bad_header = make_tu(b.rng, 4, 2, 3);
  bad_header.words[1] ^= uint64_t(1) << 30;
  Frame bad_length = make_frame(FT_TU, 7, 5, (uint64_t(2) << 31) | (uint64_t(2) << 28), 0, std::vector<uint16_t>(16, 1));
  Frame reserved = make_frame(9, 0, 6, 0, 0, {});
  Frame c = make_tu(b.rng, 7, 5, 5);
  // 32 coefficients: the low CRC slot ends payload word 10 and the high one starts word 11
  Frame bad_low = make_tu(b.rng, 8, 3, 2);
  bad_low.words[3 + 10] ^= uint64_t(1) << 33;
  Frame bad_high = make_tu(b.rng, 9, 2, 3);
  bad_high.words[3 + 11] ^= uint64_t(1) << 2;
  Frame odd_fill = make_tu(b.rng, 10, 3, 2);
  odd_fill.words[3 + 11] ^= uint64_t(1) << 40;
  for (const Frame* f : {&a, &bad_payload, &bad_crc, &bad_header, &bad_length, &reserved, &c, &bad_low, &bad_high,
                         &odd_fill}) {
    b.host.push(*f);
    b.host.push_zeros(3);
  }
  b.drain();
  b.run(1500);
  auto& got = b.reader.got;
  bool ok = got.size() == 7 && same_stored(got[0], a, false) && same_stored(got[1], bad_payload, true) &&
            same_stored(got[2], bad_crc, true) && same_stored(got[3], c, false) &&
            same_stored(got[4], bad_low, true) && same_stored(got[5], bad_high, true) &&
            same_stored(got[6], odd_fill, false);
  check("payload CRC errors commit the frame as aborted, failed headers commit nothing", ok);
  check("a flipped fill slot is not a CRC error", got.size() == 7 && !got[6].abort);
  check("four payload errors and three failed headers counted", b.payload_errors == 4 && b.header_errors == 3);
  check("three failed headers in a row keep the alignment", b.losses == 0 && b.m->aligned);
}

static void test_failed_headers(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);
  Frame good = make_tu(b.rng, 1, 2, 2);
  b.host.push(good);
  for (int i = 0; i < 4; ++i) {
    Frame f = make_tu(b.rng, uint16_t(2 + i), 2, 2);
    f.words[2] ^= 1;
    b.host.push(f);
  }
  uint16_t before = b.m->retrain_count;
  b.drain();
  b.run(50);
  check("four failed headers in a row lose the alignment", b.losses == 1 && !b.m->aligned);
  check("the retrain count steps once", uint16_t(b.m->retrain_count - before) == 1);
  bool ok = b.align(words);
  Frame after = make_tu(b.rng, 9, 3, 2);
  b.host.push(after);
  b.drain();
  b.run(200);
  check("the receiver trains again and frames follow", ok && b.reader.got.size() == 2 &&
        same_stored(b.reader.got[0], good, false) && same_stored(b.reader.got[1], after, false));
}

static void test_hunting(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);
  Frame good = make_tu(b.rng, 1, 2, 2);
  b.host.push(good);
  b.host.push_zeros(3000);
  b.drain();
  check("3,000 zero words between frames are no loss", b.losses == 0 && b.m->aligned);

  // Hunting counts the words after a failed header. A good header as the
  // 2,048th of them still saves the alignment, a zero there does not.
  Frame broken = make_tu(b.rng, 2, 2, 2);
  broken.words[1] ^= uint64_t(1) << 45;
  b.host.push(broken);
  b.host.push_zeros(2048 - 9);
  b.host.push(make_idle(3));
  b.host.push_zeros(20);
  b.drain();
  check("a good header as the 2,048th hunting word keeps the alignment", b.losses == 0 && b.m->aligned);
  b.host.push(broken);
  b.host.push_zeros(2048 - 8);
  b.host.push(make_idle(3));
  b.host.push_zeros(20);
  b.drain();
  check("2,048 words of hunting lose the alignment", b.losses == 1 && !b.m->aligned);

  // Garbage outside a frame starts the hunt as well
  b.align(words);
  b.host.push(make_tu(b.rng, 3, 2, 2));
  b.host.push_words(std::vector<uint64_t>(2100, 0x123456789ABCull));
  b.drain();
  check("non-zero words between frames start the hunt", b.losses == 2);
}

static void test_training_outside(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);
  b.host.push(make_tu(b.rng, 1, 2, 2));
  b.host.push_training(63);
  b.host.push_zeros(10);
  b.drain();
  check("63 training words after the first header are tolerated", b.losses == 0);
  // The loss by training keeps the taps and locks again on them
  int taps[12];
  for (int p = 0; p < 12; ++p) taps[p] = b.channel.tap[p];
  int loads = b.tap_loads;
  b.host.training = true;
  b.host.push_training(64);
  bool lost = b.run_until([&] { return b.losses == 1; }, 200);
  int64_t start = b.rx_cycles;
  bool dropped = b.run_until([&] { return !b.m->aligned; }, 10);
  bool again = b.run_until([&] { return bool(b.m->aligned); }, 3000);
  int64_t relock = b.rx_cycles - start;
  check("64 training words after the first header lose the alignment", lost);
  bool same = true;
  for (int p = 0; p < 12; ++p) same = same && taps[p] == b.channel.tap[p];
  check("the receiver locks again on its taps, without a sweep, " + std::to_string(relock) + " words after the loss",
        dropped && again && relock <= 300 && same && b.tap_loads == loads);
  b.run(300);
  b.host.training = false;
  Frame after = make_tu(b.rng, 2, 3, 3);
  b.host.push(after);
  b.drain();
  b.run(100);
  check("frames follow the relock", b.losses == 1 && b.reader.got.size() == 2 &&
        same_stored(b.reader.got[1], after, false));
}

// Return training as the specification asks of the host: 2,048 training
// words before each return-aligned copy and 64 zero words after it
static void test_return_training_host(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);

  // Training right after alignment and a spoiled copy end no alignment,
  // because training words in sequence end the hunt
  Frame spoiled = make_linkctl(false, true);
  spoiled.words[2] ^= 1;
  b.host.push(spoiled);
  b.host.push_training(2100);
  b.host.push(make_linkctl(false, true));
  b.host.push_zeros(64);
  b.drain();
  b.run(50);
  check("training after a failed header ends the hunt, no loss in 2,100 words, the next copy arrives",
        b.losses == 0 && b.header_errors == 1 && b.return_aligned == 1 && b.m->aligned);

  // In service: the first block costs a relock, a spoiled copy costs nothing
  int loads = b.tap_loads;
  b.host.push(make_tu(b.rng, 1, 4, 4));
  b.host.push_training(2048);
  b.host.push(spoiled);
  b.host.push_zeros(64);
  b.host.push_training(2048);
  b.host.push(make_linkctl(false, true));
  b.host.push_zeros(64);
  b.drain();
  b.run(50);
  check("blocks of 2,048 training words with a spoiled copy: one relock and the next copy arrives",
        b.losses == 1 && b.header_errors == 2 && b.return_aligned == 2 && b.m->aligned && b.tap_loads == loads);
}

static void test_cut_frames(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);

  // Host drops to training in the middle of a payload
  Frame a = make_tu(b.rng, 1, 5, 5);
  Frame cut = make_tu(b.rng, 2, 5, 5);
  b.host.push(a);
  b.host.push_words(std::vector<uint64_t>(cut.words.begin(), cut.words.begin() + 100));
  b.host.push_training(70);
  b.drain();
  b.run(20);
  b.align(words);
  b.run(400);
  auto& got = b.reader.got;
  // training words are taken as payload until the 64th of them has passed the pipeline
  bool ok = got.size() == 2 && same_stored(got[0], a, false) && got[1].abort && got[1].h0 == cut.h0 &&
            got[1].nwords >= 97 && got[1].nwords < 97 + 64 + 8;
  if (ok)
    for (int i = 0; i < 97; ++i) ok = ok && got[1].data[i] == cut.words[3 + i];
  check("a frame cut by lost alignment is committed aborted with the words it had (" +
        (got.size() > 1 ? std::to_string(got[1].nwords) : std::string("none")) + ")", ok);

  // A header cut before its last word leaves nothing behind
  size_t before = got.size();
  Frame head_cut = make_tu(b.rng, 3, 2, 2);
  b.host.push(make_tu(b.rng, 4, 2, 2));
  b.host.push_words({head_cut.words[0], head_cut.words[1]});
  b.host.push_training(80);
  b.drain();
  b.align(words);
  b.run(200);
  check("a frame cut inside its header is not committed", got.size() == before + 1 && !got.back().abort);

  // Sequence gap fault from the core while a frame arrives
  Frame f = make_tu(b.rng, 5, 5, 4);
  b.host.push(f);
  int64_t start = b.rx_cycles;
  b.run_until([&] { return b.rx_cycles - start > 80; }, 200);
  b.m->link_fault = 1;
  b.run(1);
  b.m->link_fault = 0;
  b.run(20);
  check("link_fault forces a retrain", !b.m->aligned && b.losses == 3);
  b.host.queue.clear();
  b.align(words);
  b.run(200);
  check("a frame cut by link_fault is committed aborted", got.size() == before + 2 && got.back().abort &&
        got.back().h0 == f.h0 && got.back().nwords < f.stored);
}

static void test_rx_reset(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);
  b.reader.stall = true;
  std::vector<Frame> whole;
  for (int i = 0; i < 5; ++i) {
    whole.push_back(make_tu(b.rng, uint16_t(i), 4, 4));
    b.host.push(whole.back());
  }
  Frame cut = make_tu(b.rng, 5, 5, 5);
  b.host.push(cut);
  b.run_until([&] { return b.host.queue.size() < 200; }, 5000);
  uint16_t before = b.m->retrain_count;
  int activity = b.activity_edges;
  b.m->rx_rst = 1;
  b.run(40);
  check("activity divider runs through the receive reset", b.activity_edges - activity >= 4);
  b.m->rx_rst = 0;
  b.reader.stall = false;
  int pairs = b.reader.pairs;
  b.run_read(1);
  check("a pair is read in the first read clock after the receive reset", b.reader.pairs == pairs + 1);
  b.host.queue.clear();
  check("a receive reset steps the retrain count once", uint16_t(b.m->retrain_count - before) == 1);
  b.align(words);
  Frame after = make_tu(b.rng, 6, 3, 3);
  b.host.push(after);
  b.drain();
  b.run(2000);
  auto& got = b.reader.got;
  bool ok = got.size() == 7;
  for (int i = 0; ok && i < 5; ++i) ok = same_stored(got[i], whole[i], false);
  ok = ok && got[5].abort && got[5].h0 == cut.h0 && got[5].nwords > 0 && got[5].nwords < cut.stored &&
       same_stored(got[6], after, false);
  check("committed frames survive a receive reset once each, and the cut one is aborted", ok);
}

static void test_overflow(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);
  b.reader.stall = true;
  // 12 frames of 171 pairs take 2,052 > 2,050 (the data space and the two read stages), so the twelfth finds no room
  std::vector<Frame> frames;
  for (int i = 0; i < 13; ++i) {
    frames.push_back(make_tu(b.rng, uint16_t(i), 5, 5));
    b.host.push(frames.back());
  }
  b.drain();
  b.run(50);
  check("store overflow reported twice", b.overflows == 2);
  b.reader.stall = false;
  b.run(6000);
  auto& got = b.reader.got;
  bool ok = got.size() == 13;
  for (int i = 0; ok && i < 11; ++i) ok = same_stored(got[i], frames[i], false);
  ok = ok && got[11].abort && got[11].nwords == 0 && got[11].h0 == frames[11].h0 && got[11].h1 == frames[11].h1;
  ok = ok && got[12].abort && got[12].nwords == 0;
  check("frames past the data space commit aborted without data", ok);

  // 513 one-word frames: the last one finds no descriptor
  b.reader.stall = true;
  got.clear();
  b.overflows = 0;
  std::vector<Frame> small;
  for (int i = 0; i < 514; ++i) {
    small.push_back(make_tu(b.rng, uint16_t(1000 + i), 0, 0));
    b.host.push(small.back());
  }
  b.drain(30000);
  b.run(50);
  b.reader.stall = false;
  b.run(8000);
  bool small_ok = got.size() == 512 && b.overflows == 2;
  check("512 one-word frames fill the descriptors and two more are dropped", small_ok);
  b.reader.stall = true;
  got.clear();
  b.overflows = 0;
  for (int i = 0; i < 513; ++i) b.host.push(make_tu(b.rng, uint16_t(2000 + i), 0, 0));
  b.drain(30000);
  b.run(50);
  b.reader.stall = false;
  b.run(8000);
  check("the 513th frame finds no descriptor and is dropped", got.size() == 512 && b.overflows == 1 &&
        got.back().h0 == header_h0(FT_TU, 1, 2511));
}

static void test_core_reset(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);
  b.reader.stall = true;
  for (int i = 0; i < 4; ++i) b.host.push(make_tu(b.rng, uint16_t(i), 4, 3));
  b.drain();
  b.run(50);
  b.m->rd_rst = 1;
  b.run(3);
  check("the store refuses pops while its read side is in reset", !b.m->fr_valid && !b.m->dw_valid);
  b.run(10);
  b.m->rd_rst = 0;
  b.reader.blind = true;
  b.run_read(30);
  b.reader.blind = false;
  check("pops in every read clock from the end of a core reset are ignored, nothing is shown",
        b.reader.blind_clocks == 30 && b.reader.blind_valid == 0);
  b.reader.stall = false;
  b.run(50);
  check("a core reset empties the store", b.reader.got.empty());
  Frame f = make_tu(b.rng, 0, 3, 3);
  b.host.push(f);
  b.drain();
  b.run(100);
  check("frames after the core reset are stored", b.reader.got.size() == 1 && same_stored(b.reader.got[0], f, false));
}

static void test_core_reset_without_rx_clock(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);
  b.reader.stall = true;
  for (int i = 0; i < 3; ++i) b.host.push(make_tu(b.rng, uint16_t(i), 3, 3));
  b.drain();
  b.run(50);
  bool before = b.m->fr_valid;
  b.rx_stopped = true;
  b.run_read(10);
  b.m->rd_rst = 1;
  b.run_read(20);
  b.m->rd_rst = 0;
  b.reader.blind = true;
  b.run_read(300);
  bool held = !b.m->fr_valid && !b.m->dw_valid;
  b.rx_stopped = false;
  b.run(100);
  b.reader.blind = false;
  b.reader.stall = false;
  b.run(100);
  check("a core reset while rx_clk is stopped holds the read side until the clock returns", before && held);
  check("and then empties the store, ignoring pops from its first clock on", b.reader.got.empty() &&
        b.reader.blind_valid == 0);
  Frame f = make_tu(b.rng, 0, 2, 3);
  b.host.push(f);
  b.drain();
  b.run(100);
  check("frames after the clock returns are stored", b.reader.got.size() == 1 && same_stored(b.reader.got[0], f, false));
}

static void test_idle_rule(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);
  b.reader.stall = true;
  Frame f = make_tu(b.rng, 10, 3, 3);
  b.host.push(f);
  for (int i = 0; i < 600; ++i) b.host.push(make_idle(11));
  b.host.push(make_idle(12));
  Frame g = make_tu(b.rng, 12, 2, 2);
  b.host.push(g);
  for (int i = 0; i < 100; ++i) b.host.push(make_idle(13));
  b.host.push(make_idle(14));
  b.drain();
  b.run(100);
  b.reader.stall = false;
  b.run(500);
  auto& got = b.reader.got;
  check("IDLEs behind a stalled reader wait, a later header drops them, and the newest commits once drained",
        got.size() == 3 && same_stored(got[0], f, false) && same_stored(got[1], g, false) && is_idle(got[2], 14));
  b.host.push(make_idle(15));
  b.drain();
  b.run(100);
  check("an IDLE into an empty store commits", got.size() == 4 && is_idle(got[3], 15));
}

static void test_early_pop(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);

  // Odd and even frames, popped after 0, 2, 3 and 5 words, with fr_pop a
  // clock after the last dw_pop or in the same clock
  struct Case { int after; bool with_last; };
  for (Case c : {Case{2, false}, Case{3, true}, Case{0, false}, Case{5, true}, Case{1, false}}) {
    b.reader.early_after = c.after;
    b.reader.pop_with_last = c.with_last;
    b.reader.got.clear();
    std::vector<Frame> frames;
    const int sizes[6][2] = {{3, 2}, {4, 3}, {3, 0}, {3, 3}, {0, 0}, {4, 4}};
    for (int i = 0; i < 6; ++i) {
      frames.push_back(make_tu(b.rng, uint16_t(i), sizes[i][0], sizes[i][1]));
      b.host.push(frames.back());
    }
    b.drain();
    b.run(500);
    auto& got = b.reader.got;
    bool ok = got.size() == 6;
    for (size_t i = 0; ok && i < got.size(); ++i) {
      int stored = frames[i].stored;
      int taken = std::min(stored, (c.after + 1) / 2 * 2);
      ok = got[i].h0 == frames[i].h0 && got[i].nwords == stored && int(got[i].data.size()) == taken;
      for (int k = 0; ok && k < taken; ++k) ok = got[i].data[k] == frames[i].words[3 + k];
    }
    check("a descriptor popped after " + std::to_string(c.after) + (c.after == 1 ? " word" : " words") +
          (c.with_last ? ", with the last pair," : "") +
          " drops the rest of its frame and the next frame starts clean", ok);
  }
}

static void test_pairs(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);

  // 1, 2, 8, 32, 128 and 512 coefficients give odd word counts
  std::vector<Frame> frames;
  int odd = 0, pairs = 0;
  for (int i = 0; i < 20; ++i) {
    int s = int(b.rng() % 10);
    frames.push_back(make_tu(b.rng, uint16_t(i), std::min(s, 5), s - std::min(s, 5)));
    b.host.push(frames.back());
    odd += frames.back().stored & 1;
    pairs += (frames.back().stored + 1) / 2;
  }
  b.drain();
  b.run(600);
  auto& got = b.reader.got;
  bool ok = got.size() == frames.size();
  for (size_t i = 0; ok && i < got.size(); ++i) ok = same_stored(got[i], frames[i], false);
  check("frames of random sizes read back whole as word pairs (" + std::to_string(odd) + " of " +
        std::to_string(frames.size()) + " odd)", ok && odd > 0);
  check("dw_two is low only on the last pair of an odd frame", b.reader.two_bad == 0 && b.reader.odd_ends == odd &&
        b.reader.pairs == pairs);

  // The read side gives a pair per clock: a stalled reader lets eight
  // frames of 171 pairs gather, then takes them. The reader pops each
  // descriptor a clock after its last pair, so a frame costs its pairs and
  // one clock.
  b.reader.stall = true;
  got.clear();
  for (int i = 0; i < 8; ++i) b.host.push(make_tu(b.rng, uint16_t(100 + i), 5, 5));
  b.drain();
  b.run(100);
  b.reader.stall = false;
  int64_t start = b.read_cycles;
  while (got.size() < 8 && b.read_cycles - start < 4000) b.step();
  int64_t clocks = b.read_cycles - start;
  check("eight frames of 171 pairs are read in " + std::to_string(clocks) + " clocks, at most 8 * 172 + 4",
        got.size() == 8 && clocks <= 8 * 172 + 4);
}

static void test_room_padding(uint64_t seed) {
  Bench b(seed);
  b.release_resets();
  int64_t words = 0;
  b.align(words);
  b.reader.stall = true;

  // With the reader stalled the store takes 2,050 pairs, its data space and
  // the two read stages. Frames of 43 words take 22 pairs each, so the
  // 94th finds 4 pairs (it would fit in 4,100 words without the padding).
  // Two frames of 3 words then fill the store exactly and a one-word frame
  // finds no room.
  std::vector<Frame> frames;
  for (int i = 0; i < 94; ++i) frames.push_back(make_tu(b.rng, uint16_t(i), 4, 3));
  frames.push_back(make_tu(b.rng, 94, 3, 0));
  frames.push_back(make_tu(b.rng, 95, 0, 3));
  frames.push_back(make_tu(b.rng, 96, 0, 0));
  for (const Frame& f : frames) b.host.push(f);
  b.drain();
  b.run(50);
  check("a padded word takes room: overflow on the 94th frame of 43 words and on the last one-word frame",
        b.overflows == 2);
  b.reader.stall = false;
  b.run(6000);
  auto& got = b.reader.got;
  bool ok = got.size() == frames.size();
  for (size_t i = 0; ok && i < got.size(); ++i) {
    bool full = i != 93 && i != 96;
    ok = full ? same_stored(got[i], frames[i], false)
              : got[i].abort && got[i].nwords == 0 && got[i].h0 == frames[i].h0;
  }
  check("the two 3-word frames fill the last 4 pairs exactly", ok);
}

static void test_reset_mid_frame(uint64_t seed) {
  // Two reset points a word apart, so that one of them finds the open
  // frame at an odd word
  for (size_t point : {200, 199}) {
    Bench b(seed);
    b.release_resets();
    int64_t words = 0;
    b.align(words);
    std::string tag = "reset " + std::to_string(point) + " words before the end: ";

    // The reader is inside the first frame and the third is arriving
    b.reader.pair_budget = 100;
    for (int i = 0; i < 3; ++i) b.host.push(make_tu(b.rng, uint16_t(i), 5, 5));
    b.run_until([&] { return b.host.queue.size() < point; }, 2000);
    bool inside = b.reader.got.empty() && b.reader.words.size() == 200 && b.m->fr_valid;
    b.m->rd_rst = 1;
    b.run_read(6);
    b.m->rd_rst = 0;
    b.reader.pair_budget = -1;
    b.reader.blind = true;
    b.run_read(30);
    b.reader.blind = false;
    check(tag + "a core reset with both sides inside a frame shows nothing after it, pops from its first clock ignored",
          inside && b.reader.blind_valid == 0 && !b.host.queue.empty());
    b.drain();
    b.run(200);
    check(tag + "the frame being written is dropped with the stored ones", b.reader.got.empty() && b.overflows == 0);

    // Odd frames after the reset start on even words
    std::vector<Frame> frames;
    const int sizes[5][2] = {{3, 0}, {0, 0}, {3, 2}, {2, 2}, {4, 3}};
    for (int i = 0; i < 5; ++i) {
      frames.push_back(make_tu(b.rng, uint16_t(3 + i), sizes[i][0], sizes[i][1]));
      b.host.push(frames.back());
    }
    b.drain();
    b.run(300);
    auto& got = b.reader.got;
    bool ok = got.size() == frames.size();
    for (size_t i = 0; ok && i < got.size(); ++i) ok = same_stored(got[i], frames[i], false);
    check(tag + "odd frames after a reset in mid-frame read back whole", ok && b.reader.two_bad == 0);
  }
}

static void test_transmitter(uint64_t seed) {
  Bench b(seed);
  b.fields.retired = 0x1234;
  b.fields.fault_point = 0xBEEF;
  b.fields.tag0 = 0x5A;
  b.fields.tag1 = 0xC3;
  b.fields.state0 = 2;
  b.fields.state1 = 3;
  b.fields.expected = 0x0777;
  b.apply_fields();
  for (int i = 0; i < 60; ++i) {
    std::vector<uint64_t> f(4 + b.rng() % 60);
    for (auto& w : f) w = (b.rng() & kMask48) | 1;
    b.packer.frames.push_back(f);
  }
  b.release_resets();
  int64_t words = 0;
  b.align(words);
  b.run(100);
  check("the transmitter stays in training without return-aligned", b.m->training && b.monitor.training_bad == 0);

  // an early return-aligned right after a transmit reset is ignored
  b.m->tx_rst = 1;
  b.m->tx_train_rst = 1;
  b.run(10);
  b.m->tx_rst = 0;
  b.m->tx_train_rst = 0;
  b.run(30);
  b.host.push(make_linkctl(false, true));
  b.drain();
  b.run(300);
  check("return-aligned within the first 2,048 training words is ignored", b.m->training && b.return_aligned == 1);
  b.run(2000);
  b.host.push(make_linkctl(false, true));
  b.drain();
  b.run(50);
  bool left = !b.m->training;
  check("return-aligned after 2,048 words ends training", left && b.return_aligned == 2);
  check("training lasted at least 2,048 words", !b.monitor.training_runs.empty() &&
        b.monitor.training_runs.back() >= 2048);

  // run with STATUS changes along the way
  for (int step = 0; step < 10; ++step) {
    b.fields.retired = uint16_t(b.rng());
    b.fields.expected = uint16_t(b.rng());
    b.fields.state0 = uint8_t(b.rng() & 3);
    b.apply_fields();
    b.run(600);
  }
  check("STATUS S0 and S1 in slots 0 and 1 with good CRC (" + std::to_string(b.monitor.status_pairs) + " pairs)",
        b.monitor.status_pairs >= 20 && b.monitor.status_bad == 0);
  check("RESULT words go out in order across STATUS slots", b.monitor.data_bad == 0 && b.monitor.frame >= 30);
  check("frame_sent pulses once per frame with its last word", b.monitor.sent_bad == 0 && b.packer.sent == b.monitor.frame);
  check("no fill word inside a frame", b.monitor.fills_in_frame == 0 && b.monitor.underruns == 0);

  // a training request from the host cuts the frame in flight
  size_t frames_before = b.monitor.frame;
  for (int i = 0; i < 40; ++i) {
    std::vector<uint64_t> f(300);
    for (auto& w : f) w = (b.rng() & kMask48) | 1;
    b.packer.frames.push_back(f);
  }
  b.run(200);
  int rewinds = b.packer.rewinds;
  bool in_flight = b.monitor.word != 0;
  b.host.push(make_linkctl(true, false));
  b.drain();
  b.run(100);
  check("LINKCTL training request starts transmit training", b.m->training && b.train_requests == 1);
  check("the request cut a frame, the queue was reset and the packer rewound",
        in_flight && b.packer.rewinds == rewinds + 1);
  b.run(2100);
  b.host.push(make_linkctl(false, true));
  b.drain();
  b.run(30000);
  check("after training every frame goes out whole and in order", b.monitor.data_bad == 0 && b.monitor.sent_bad == 0 &&
        b.monitor.frame == b.packer.frames.size() && b.monitor.frame > frames_before);
  check("fill words follow once the queue is empty", b.monitor.fills > 100);
}

// A transmit reset alone keeps the pattern in sequence and ends without return_aligned
static void test_transmit_relock(uint64_t seed) {
  Bench b(seed);
  for (int i = 0; i < 40; ++i) {
    std::vector<uint64_t> f(200);
    for (auto& w : f) w = (b.rng() & kMask48) | 1;
    b.packer.frames.push_back(f);
  }
  b.release_resets();
  int64_t words = 0;
  b.align(words);
  b.run(2100);
  b.host.push(make_linkctl(false, true));
  b.drain();
  b.run(600);
  bool started = !b.m->training && b.monitor.word != 0 && b.monitor.frame < b.packer.frames.size();
  int rewinds = b.packer.rewinds;
  int aligned_before = b.return_aligned;
  size_t runs = b.monitor.training_runs.size();
  std::vector<uint64_t> log;
  b.monitor.log = &log;
  b.m->tx_rst = 1;
  b.run(192);
  b.m->tx_rst = 0;
  b.run(200);
  b.monitor.log = nullptr;
  int stretch = b.monitor.training_runs.size() == runs + 1 ? b.monitor.training_runs.back() : -1;
  check("a transmit reset alone relocks in " + std::to_string(stretch) + " training words, without return-aligned",
        started && !b.m->training && stretch >= 192 && stretch <= 192 + 64 + 8 && b.return_aligned == aligned_before);

  // Every training word follows the one before, through the reset
  int breaks = 0, length = 0, previous = -1;
  for (uint64_t w : log) {
    int k = -1;
    for (int j = 7; j >= 0; --j)
      if (w == training_word(j) && (k < 0 || j == ((previous + 1) & 7))) k = j;
    if (k < 0 && length > 0) break;
    if (k < 0) continue;
    if (previous >= 0 && k != ((previous + 1) & 7)) ++breaks;
    previous = k;
    ++length;
  }
  check("the pattern runs in sequence through the reset (" + std::to_string(length) + " words)",
        length >= 192 && breaks == 0);
  b.run(20000);
  check("the cut frame goes out again whole, every frame in order, STATUS intact",
        b.packer.rewinds > rewinds && b.monitor.data_bad == 0 && b.monitor.sent_bad == 0 &&
        b.monitor.status_bad == 0 && b.monitor.frame == b.packer.frames.size());
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  for (int i = 1; i < argc; ++i)
    if (std::string(argv[i]).rfind("+plant=", 0) == 0) plant = std::string(argv[i]).substr(7);
  if (!plant.empty()) std::printf("planted fault: %s\n", plant.c_str());
  test_crc_package();
  for (uint64_t seed : {1, 2, 3, 4, 5, 6}) test_alignment(seed);
  test_frames(11, false);
  test_frames(12, true);
  test_errors(13);
  test_failed_headers(14);
  test_hunting(15);
  test_training_outside(16);
  test_return_training_host(28);
  test_cut_frames(17);
  test_rx_reset(18);
  test_overflow(19);
  test_core_reset(20);
  test_core_reset_without_rx_clock(24);
  test_idle_rule(21);
  test_early_pop(22);
  test_pairs(25);
  test_room_padding(26);
  test_reset_mid_frame(27);
  test_transmitter(23);
  test_transmit_relock(29);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

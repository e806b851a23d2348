#include "Vlane_unit.h"
#include "Vlane_unit___024root.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include "sangay/gen.hpp"
#include "sangay/model.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

using namespace sangay;

namespace {

// CLOCKS (picoseconds)
constexpr uint64_t kCorePeriod = 6667;
constexpr uint64_t kLanePeriod = 11111;

struct Options {
  unsigned tus = 3000;
  uint64_t seed = 1;
  std::string kind = "random";   // random, mix, all4x4, exhaust, shapes
  bool trace = false;
  bool lane_reset = false;        // lane and core resets in mid traffic
  int plant = 0;                  // deliberately wrong expectation, to see the check fail
};

struct Job {
  TuHeader h;
  std::vector<int16_t> coeffs;
  int bank = 0;
  unsigned table_id = 0;
  TuResult expect;
  bool ran_out = false;
  unsigned index = 0;
};

// TU GENERATION
CodedMode pick_mode(Rng& rng, int log2w, int log2h, int comp)
{
  int r = rng.range(0, 9);
  if (r == 0 && comp == 0 && ((log2w == 5 && log2h < 6) || (log2h == 5 && log2w < 6))) return CodedMode::Sbt;
  if (r == 1 && (log2w >= 5 || log2h >= 5)) return CodedMode::Mts;
  return CodedMode::Normal;
}

uint32_t pick_lambda(Rng& rng)
{
  switch (rng.range(0, 9)) {
  case 0: return 0;
  case 1: return uint32_t(rng.range(1, 60));
  case 2: return uint32_t(rng.range(60, 400));
  case 3: return uint32_t(rng.range(1200, 40000));
  case 4: return uint32_t(rng.range(40000, (1 << 24) - 1));
  case 5: return (1u << 24) - 1;
  default: return uint32_t(rng.range(400, 1200));
  }
}

// Coefficients large enough that most levels reach 2 or more, so the budget runs out.
std::vector<int16_t> exhaust_coeffs(Rng& rng, const TuHeader& h)
{
  int n = 1 << (h.log2cw + h.log2ch);
  int qbits = 19 + h.qp / 6 - ((h.log2w + h.log2h) >> 1);
  double step = std::ldexp(1.0, qbits) / std::max<int>(h.qscale, 1);
  std::vector<int16_t> c(n);
  double density = 0.5 + 0.5 * rng.uniform();
  for (auto& v : c) {
    if (rng.uniform() > density) { v = 0; continue; }
    double lv = 1.0 + 6.0 * rng.uniform();
    if (rng.chance(0.05)) lv = 60 * rng.uniform();
    long m = std::min(32767l, std::lround(lv * step));
    v = int16_t(rng.chance(0.5) ? -m : m);
  }
  return c;
}

Job make_job(Rng& rng, const Options& opt, unsigned index)
{
  Job j;
  j.index = index;
  int log2w, log2h, comp;
  if (opt.kind == "mix") {
    // coefficient shares of the specification's mix, by coded region
    static const int sizes[][2] = {{5, 5}, {6, 5}, {5, 6}, {6, 6}, {5, 4}, {4, 5}, {4, 4}, {4, 3}, {3, 4}, {3, 3}, {3, 2}, {2, 3}, {2, 2}};
    static const double share[] = {0.10, 0.05, 0.05, 0.10, 0.04, 0.04, 0.22, 0.04, 0.04, 0.16, 0.03, 0.03, 0.10};
    double r = rng.uniform(), acc = 0;
    int pick = 12;
    // convert coefficient shares to TU counts
    static double weight[13];
    static bool init = false;
    if (!init) {
      double total = 0;
      for (int i = 0; i < 13; ++i) {
        int cw = std::min(sizes[i][0], 5), ch = std::min(sizes[i][1], 5);
        weight[i] = share[i] / double(1 << (cw + ch));
        total += weight[i];
      }
      for (double& w : weight) w /= total;
      init = true;
    }
    for (int i = 0; i < 13; ++i) {
      acc += weight[i];
      if (r < acc) { pick = i; break; }
    }
    log2w = sizes[pick][0];
    log2h = sizes[pick][1];
    comp = rng.uniform() < 2.0 / 3.0 ? 0 : rng.range(1, 2);
  } else if (opt.kind == "all4x4") {
    log2w = 2;
    log2h = 2;
    comp = rng.uniform() < 2.0 / 3.0 ? 0 : rng.range(1, 2);
  } else if (opt.kind == "shapes") {
    static const int sizes[][2] = {{2, 4}, {4, 2}, {2, 5}, {5, 2}, {6, 2}, {2, 6}, {6, 6}, {6, 4}, {3, 6}};
    int pick = rng.range(0, 8);
    log2w = sizes[pick][0];
    log2h = sizes[pick][1];
    comp = rng.range(0, 2);
  } else {
    log2w = rng.range(2, 6);
    log2h = rng.range(2, 6);
    comp = rng.range(0, 2);
  }
  int qp = (opt.kind == "mix" || opt.kind == "all4x4") ? rng.range(22, 37) : rng.range(0, 63);
  if (opt.kind == "exhaust") qp = rng.range(0, 20);
  CodedMode mode = pick_mode(rng, log2w, log2h, comp);
  uint32_t lambda = (opt.kind == "mix" || opt.kind == "all4x4") ? uint32_t(rng.range(400, 1200)) : pick_lambda(rng);
  j.h = make_header(log2w, log2h, comp, mode, qp, lambda);
  bool realistic = opt.kind == "mix" || opt.kind == "all4x4";
  if (rng.chance(0.05) && !realistic) j.h.qscale = uint16_t(rng.next());
  if (rng.chance(0.01) && !realistic) j.h.qscale = 0;
  j.h.seq = uint16_t(index);
  if (opt.kind == "exhaust" || (opt.kind == "random" && rng.chance(0.15))) j.coeffs = exhaust_coeffs(rng, j.h);
  else j.coeffs = make_coeffs(rng, j.h, mode);
  if (opt.kind == "random" && rng.chance(0.02)) {
    for (auto& v : j.coeffs) v = int16_t(rng.chance(0.5) ? -32768 : 32767);
  }
  if (!header_valid(j.h)) {
    std::fprintf(stderr, "generator made an invalid header\n");
    std::exit(2);
  }
  return j;
}

// DUT WRAPPER
struct Bench {
  std::unique_ptr<VerilatedContext> ctx;
  std::unique_ptr<Vlane_unit> top;
  std::unique_ptr<VerilatedVcdC> vcd;
  uint64_t now = 0, next_core = 0, next_lane = 3000;
  uint64_t core_cycles = 0, lane_cycles = 0;

  Bench(bool trace)
  {
    ctx = std::make_unique<VerilatedContext>();
    ctx->traceEverOn(trace);
    top = std::make_unique<Vlane_unit>(ctx.get());
    if (trace) {
      vcd = std::make_unique<VerilatedVcdC>();
      top->trace(vcd.get(), 99);
      vcd->open("lane_tb.vcd");
    }
  }
  ~Bench()
  {
    if (vcd) vcd->close();
    top->final();
  }
  void dump() { if (vcd) vcd->dump(now); }
};

} // namespace

int main(int argc, char** argv)
{
  Options opt;
  for (int i = 1; i < argc; ++i) {
    std::string a = argv[i];
    auto next = [&]() { return i + 1 < argc ? std::string(argv[++i]) : std::string(); };
    if (a == "--tus") opt.tus = unsigned(std::stoul(next()));
    else if (a == "--seed") opt.seed = std::stoull(next());
    else if (a == "--kind") opt.kind = next();
    else if (a == "--trace") opt.trace = true;
    else if (a == "--resets") opt.lane_reset = true;
    else if (a == "--plant") opt.plant = std::stoi(next());
    else {
      std::fprintf(stderr, "usage: lane_tb [--tus N] [--seed S] [--kind random|mix|all4x4|exhaust|shapes] [--resets] [--plant K] [--trace]\n");
      return 2;
    }
  }

  Bench b(opt.trace);
  Vlane_unit& d = *b.top;
  Rng rng(opt.seed);

  // TABLES
  // Two banks. A bank is reloaded with a new table set now and then, and
  // only while no job in the lane names it.
  std::vector<RateTable> tables;
  tables.push_back(named_table("set_a"));
  tables.push_back(named_table("set_c"));
  int bank_table[2] = {0, 1};
  int bank_pending[2] = {-1, -1};     // table waiting to be loaded
  int load_bank = -1, load_slot = 0, load_table = 0;

  // STATE
  std::deque<Job> to_send, in_flight;
  unsigned made = 0, passed = 0, failed = 0;
  int send_word = -1;                 // -1 idle, else next coefficient word
  int read_word = -2;                 // -2 no result, -1 result seen, else next level word
  std::vector<int16_t> got_levels;
  struct { bool empty, ran_out; unsigned last_x, last_y, bins, bits; uint64_t dist; uint64_t csbf_lo; } got{};
  unsigned reads_issued = 0, reads_done = 0;

  // METRICS from the source and the issue stage of the lane. A TU change
  // counts when the source started the next TU right after the last
  // position of the previous one, so that only the lane caused the gap.
  uint64_t busy_clocks = 0, positions = 0, bubble_clocks = 0, tu_count = 0;
  uint64_t change_clocks = 0, changes = 0, max_change = 0;
  uint64_t bound_clocks = 0;          // N + 3N/16 + 8 per TU of N positions
  unsigned max_sb_bubbles = 0;
  uint64_t sb_count = 0;
  int64_t tu_first_cycle = -1, prev_tu_last = -1, first_slot = -1, last_slot = -1;
  unsigned cur_sb_bubbles = 0, idle_run = 0;
  int cur_sb = -1;
  bool cur_sb_decided = false;
  std::deque<bool> back_to_back;      // per TU started by the source: did it follow the previous TU at once
  int64_t src_last_emit = -10;
  // lane_bubble shows the idle slot of the previous lane clock; clocks next
  // to a lane reset are not compared
  uint64_t bubble_pulses = 0, bubble_misses = 0, since_dead = 0;
  bool was_bubble = false;

  // RESET
  d.core_rst = 1;
  d.lane_rst = 1;
  d.core_clk = 0;
  d.lane_clk = 0;
  d.cin_we = 0;
  d.job_valid = 0;
  d.res_release = 0;
  d.tbl_we = 0;
  d.lout_addr = 0;
  d.eval();

  // Resets in mid traffic: the lane domain alone, or the core domain alone,
  // each held at least four cycles of the slower clock.
  uint64_t reset_until_core = 20, reset_until_lane = 20;
  uint64_t next_lane_reset = opt.lane_reset ? 3000 + rng.range(0, 6000) : ~0ull;
  uint64_t next_core_reset = opt.lane_reset ? 5000 + rng.range(0, 9000) : ~0ull;
  unsigned lost_pulses = 0, lane_resets = 0, core_resets = 0, ready_in_reset = 0;
  unsigned store_clashes = 0;         // a zero write of stage C0 met a write of stage W
  unsigned record_clashes = 0;        // a result took a post-stage record read in its write clock
  unsigned slot_overwrites = 0;       // clocks in which a held descriptor slot had changed
  uint64_t slot_snapshot[4] = {0, 0, 0, 0};
  unsigned held_before = 0;
  bool record_hit1 = false, record_hit2 = false;
  bool core_was_reset = false;
  unsigned lane_rst_seen = 0;
  auto drop_in_flight = [&]() {
    while (!in_flight.empty()) {
      to_send.push_front(in_flight.back());
      in_flight.pop_back();
    }
    send_word = -1;
    read_word = -2;
  };
  bool table_loaded[2] = {false, false};

  // initial table loads
  bank_pending[0] = 0;
  bank_pending[1] = 1;

  const uint64_t limit_cycles = 400ull * (opt.tus + 10) * 300;
  while (passed + failed < opt.tus) {
    if (b.core_cycles > limit_cycles) {
      std::printf("FAIL timeout after %llu core cycles, %u results\n", (unsigned long long)b.core_cycles, passed + failed);
      failed++;
      break;
    }
    bool core_edge = b.next_core <= b.next_lane;
    b.now = core_edge ? b.next_core : b.next_lane;
    if (core_edge) {
      d.core_clk = 1;
      d.eval();
      b.dump();
      b.core_cycles++;

      // outputs of the cycle that starts now
      bool job_ready = d.job_ready;
      bool res_valid = d.res_valid;
      unsigned bank_busy = d.bank_busy;
      if (d.lane_lost) {
        // every job and unreleased result of the lane is lost, and sent again
        lost_pulses++;
        drop_in_flight();
      }
      // the lane reset reaches the core side through a two-flop synchronizer
      lane_rst_seen = d.lane_rst ? lane_rst_seen + 1 : 0;
      if (d.job_ready && (d.core_rst || lane_rst_seen > 3)) ready_in_reset++;
      if (opt.lane_reset && b.core_cycles == next_core_reset) {
        reset_until_core = b.core_cycles + 8 + rng.range(0, 20);
        next_core_reset += 20000 + rng.range(0, 20000);
        core_resets++;
      }
      if (d.core_rst && b.core_cycles + 1 >= reset_until_core && b.core_cycles > 20) {
        // the core side restarts: its jobs are lost and both banks are loaded again
        drop_in_flight();
        core_was_reset = true;
      }
      if (core_was_reset && !d.core_rst) {
        core_was_reset = false;
        if (load_bank < 0) {
          bank_pending[0] = bank_table[0];
          bank_pending[1] = bank_table[1];
          table_loaded[0] = table_loaded[1] = false;
        }
      }

      // level data of the previous read address
      if (read_word >= 0 && reads_done < reads_issued) {
        for (int c = 0; c < 4; ++c) {
          uint16_t v = uint16_t(d.lout_data >> (16 * c));
          got_levels.push_back(int16_t(v));
        }
        reads_done++;
      }

      // inputs for the next cycle
      d.core_rst = b.core_cycles < reset_until_core;
      d.cin_we = 0;
      d.job_valid = 0;
      d.res_release = 0;
      d.tbl_we = 0;

      // table load
      if (load_bank < 0) {
        for (int bk = 0; bk < 2; ++bk)
          if (bank_pending[bk] >= 0 && !(bank_busy >> bk & 1) && send_word < 0) {
            bool named = false;
            for (auto& jb : in_flight) named |= jb.bank == bk;
            for (auto& jb : to_send) named |= false;
            if (named) continue;
            load_bank = bk;
            load_slot = 0;
            load_table = bank_pending[bk];
            bank_pending[bk] = -1;
            break;
          }
      }
      if (load_bank >= 0 && !d.core_rst) {
        const RateTable& t = tables[load_table];
        d.tbl_we = 1;
        d.tbl_bank = load_bank;
        d.tbl_addr = load_slot;
        d.tbl_data = t.rate[load_slot >> 1][load_slot & 1];
        if (++load_slot == kTableSlots) {
          bank_table[load_bank] = load_table;
          table_loaded[load_bank] = true;
          load_bank = -1;
        }
      }

      // new jobs
      while (to_send.size() < 2 && made < opt.tus + 8) {
        Job j = make_job(rng, opt, made++);
        j.bank = rng.range(0, 1);
        to_send.push_back(j);
        // occasionally a new table set for a bank
        if (rng.chance(0.01) && opt.kind != "mix") {
          uint64_t s = rng.next();
          tables.push_back(random_table(s, 1.0 + 13.0 * rng.uniform()));
          int bk = rng.range(0, 1);
          bank_pending[bk] = int(tables.size() - 1);
        }
      }

      // coefficient writes and the job
      if (!d.core_rst) {
        if (send_word < 0 && job_ready && !to_send.empty() && load_bank < 0) {
          Job& j = to_send.front();
          if (table_loaded[j.bank] && bank_pending[j.bank] < 0) send_word = 0;
        }
        if (send_word >= 0 && job_ready) {
          Job& j = to_send.front();
          int words = 1 << (j.h.log2cw + j.h.log2ch - 2);
          if (send_word < words) {
            d.cin_we = 1;
            d.cin_addr = send_word;
            uint64_t w = 0;
            for (int c = 0; c < 4; ++c) w |= uint64_t(uint16_t(j.coeffs[4 * send_word + c])) << (16 * c);
            d.cin_data = w;
            send_word++;
          } else {
            // the job follows the last write by one cycle
            j.table_id = bank_table[j.bank];
            RdoqTrace trace;
            j.expect = rdoq_trace(j.h, j.coeffs, tables[j.table_id], &trace);
            j.ran_out = trace.ran_out;
            // job descriptor, lane_job_t packed from the most significant field
            VlWide<3>& jw = d.job;
            uint64_t lo = 0, hi = 0;
            auto put = [&](uint64_t value, int width, int& pos) {
              for (int i = 0; i < width; ++i) {
                int bit = pos + i;
                uint64_t v = (value >> i) & 1;
                if (bit < 64) lo |= v << bit; else hi |= v << (bit - 64);
              }
              pos += width;
            };
            int pos = 0;
            put(j.h.lambda, 24, pos);
            put(j.h.qscale, 16, pos);
            put(j.h.qp, 6, pos);
            put(j.h.comp, 2, pos);
            put(j.h.log2ch, 3, pos);
            put(j.h.log2cw, 3, pos);
            put(j.h.log2h, 3, pos);
            put(j.h.log2w, 3, pos);
            put(j.bank, 1, pos);
            put(j.h.seq, 16, pos);
            put(j.index & 0x1FF, 9, pos);
            jw[0] = uint32_t(lo);
            jw[1] = uint32_t(lo >> 32);
            jw[2] = uint32_t(hi);
            d.job_valid = 1;
            in_flight.push_back(j);
            to_send.pop_front();
            send_word = -1;
          }
        }
      }

      // results
      if (!d.core_rst) {
        if (read_word == -2 && res_valid && !in_flight.empty()) {
          // lane_result_t: slot, empty, ran_out, last_x, last_y, ctx_bins, bits, distortion, csbf
          VlWide<6>& rw = d.res;
          auto bits = [&](int lsb, int width) {
            uint64_t v = 0;
            for (int i = 0; i < width; ++i) {
              int bit = lsb + i;
              v |= uint64_t((rw[bit / 32] >> (bit % 32)) & 1) << i;
            }
            return v;
          };
          got.csbf_lo = bits(0, 64);
          got.dist = bits(64, 48);
          got.bits = unsigned(bits(112, 30));
          got.bins = unsigned(bits(142, 11));
          got.last_y = unsigned(bits(153, 5));
          got.last_x = unsigned(bits(158, 5));
          got.ran_out = bits(163, 1);
          got.empty = bits(164, 1);
          unsigned slot = unsigned(bits(165, 9));
          Job& j = in_flight.front();
          if (slot != (j.index & 0x1FF)) {
            std::printf("FAIL tu %u: result slot %u, expected %u\n", j.index, slot, j.index & 0x1FF);
            failed++;
          }
          got_levels.clear();
          reads_issued = reads_done = 0;
          read_word = got.empty ? -1 : 0;
        }
        if (read_word >= 0) {
          Job& j = in_flight.front();
          int words = 1 << (j.h.log2cw + j.h.log2ch - 2);
          if (read_word < words) {
            d.lout_addr = read_word++;
            reads_issued++;
          } else if (reads_done == reads_issued) {
            read_word = -1;
          }
        }
        if (read_word == -1) {
          // compare and release
          Job j = in_flight.front();
          in_flight.pop_front();
          const TuResult& e = j.expect;
          std::string why;
          bool e_empty = e.status == OK_EMPTY;
          if (opt.plant == 1 && j.index == 3) why += " planted";
          if (got.empty != e_empty) why += " empty";
          if (got.dist != e.distortion) why += " distortion";
          if (!e_empty) {
            if (got.last_x != e.last_x || got.last_y != e.last_y) why += " last";
            if (got.bins != e.bins) why += " bins";
            if (got.ran_out != j.ran_out) why += " ran_out";
            if (got.bits != e.bits) why += " bits";
            uint64_t csbf = 0;
            for (size_t i = 0; i < e.csbf.size(); ++i) csbf |= uint64_t(e.csbf[i] & 1) << i;
            if (got.csbf_lo != csbf) why += " csbf";
            if (got_levels != e.levels) why += " levels";
            // independent recount of the bins from the levels
            TuResult mine = e;
            mine.levels = got_levels;
            mine.last_x = uint8_t(got.last_x);
            mine.last_y = uint8_t(got.last_y);
            if (got_levels.size() == e.levels.size() && bin_recount(j.h, mine) != got.bins) why += " recount";
          } else if (got.last_x || got.last_y || got.bins || got.bits || got.csbf_lo || got.ran_out) {
            why += " empty-fields";
          }
          if (why.empty()) {
            passed++;
          } else {
            failed++;
            if (failed <= 10) {
              std::printf("FAIL tu %u (%dx%d coded %dx%d comp %d qp %d qscale %u lambda %u bank %d):%s\n", j.index,
                          1 << j.h.log2w, 1 << j.h.log2h, 1 << j.h.log2cw, 1 << j.h.log2ch, j.h.comp, j.h.qp,
                          j.h.qscale, j.h.lambda, j.bank, why.c_str());
              std::printf("  got last (%u,%u) bins %u bits %u dist %llu csbf %llx\n", got.last_x, got.last_y, got.bins,
                          got.bits, (unsigned long long)got.dist, (unsigned long long)got.csbf_lo);
              uint64_t csbf = 0;
              for (size_t i = 0; i < e.csbf.size(); ++i) csbf |= uint64_t(e.csbf[i] & 1) << i;
              std::printf("  exp last (%u,%u) bins %u bits %u dist %llu csbf %llx\n", e.last_x, e.last_y, e.bins, e.bits,
                          (unsigned long long)e.distortion, (unsigned long long)csbf);
              if (!e_empty && got_levels.size() == e.levels.size()) {
                int shown = 0;
                int cw = 1 << j.h.log2cw;
                for (size_t i = 0; i < e.levels.size() && shown < 8; ++i)
                  if (got_levels[i] != e.levels[i]) {
                    std::printf("  level (%d,%d): got %d expected %d\n", int(i % cw), int(i / cw), got_levels[i], e.levels[i]);
                    shown++;
                  }
              }
            }
          }
          d.res_release = 1;
          read_word = -2;
        }
      }
      d.eval();
      b.next_core += kCorePeriod;
      d.core_clk = 0;
      d.eval();
    } else {
      d.lane_clk = 1;
      d.eval();
      b.dump();
      b.lane_cycles++;
      d.lane_rst = b.lane_cycles < reset_until_lane;

      // issue stage of the source; a reset ends every TU in flight
      auto* r = d.rootp;
      if (r->lane_unit__DOT__lane_dead) {
        back_to_back.clear();
        src_last_emit = -10;
        prev_tu_last = -1;
        tu_first_cycle = -1;
        cur_sb = -1;
        idle_run = 0;
      }
      {
        bool start = r->lane_unit__DOT__u_lane__DOT__u_source__DOT__start_valid &&
                     r->lane_unit__DOT__u_lane__DOT__u_source__DOT__start_ready;
        bool emit_last = r->lane_unit__DOT__u_lane__DOT__u_source__DOT__emit &&
                         r->lane_unit__DOT__u_lane__DOT__u_source__DOT__n == 0;
        if (emit_last) src_last_emit = int64_t(b.lane_cycles);
        if (start) back_to_back.push_back(int64_t(b.lane_cycles) == src_last_emit);
      }
      // the template stores have one write port, which the TU gap keeps free
      if (r->lane_unit__DOT__u_lane__DOT__u_loop__DOT__w_dec && r->lane_unit__DOT__u_lane__DOT__u_loop__DOT__f_valid &&
          !r->lane_unit__DOT__u_lane__DOT__u_loop__DOT__f_decided)
        store_clashes++;
      // The lane reads the descriptor slots of the core side without a
      // synchronizer, so a slot must not change from the clock the lane
      // takes its job until the lane posts its result.
      {
        unsigned held = r->lane_unit__DOT__u_lane__DOT__held;
        for (int slot = 0; slot < 4; slot++) {
          uint64_t fields = 0;
          for (int bit = 0; bit < 59; bit++) {
            int at = 59 * slot + bit;
            fields |= uint64_t((r->lane_unit__DOT__job_par[at / 32] >> (at % 32)) & 1u) << bit;
          }
          if (((held >> slot) & 1) && !((held_before >> slot) & 1)) slot_snapshot[slot] = fields;
          else if (((held >> slot) & 1) && fields != slot_snapshot[slot]) slot_overwrites++;
        }
        held_before = held;
      }
      // The post stage's record memory has no read-during-write logic. The
      // result takes the record read two clocks before it is posted, which
      // must not be a clock in which the same entry is written.
      {
        bool fin = r->lane_unit__DOT__u_lane__DOT__u_post__DOT__fin;
        bool write = r->lane_unit__DOT__u_lane__DOT__u_post__DOT__c5v || r->lane_unit__DOT__u_lane__DOT__u_post__DOT__f5;
        unsigned cand = r->lane_unit__DOT__u_lane__DOT__u_post__DOT__c5_cand;
        unsigned waddr = (((cand >> 21) & 1u) << 3) | r->lane_unit__DOT__u_lane__DOT__u_post__DOT__q5;
        if (r->lane_unit__DOT__lane_dead) {
          record_hit1 = record_hit2 = false;
        } else {
          if (fin && record_hit2) record_clashes++;
          record_hit2 = record_hit1;
          record_hit1 = write && waddr == r->lane_unit__DOT__u_lane__DOT__u_post__DOT__pick_addr;
        }
      }
      bool v = r->lane_unit__DOT__u_lane__DOT__u_source__DOT__slot_valid;
      since_dead = r->lane_unit__DOT__lane_dead ? 0 : since_dead + 1;
      bubble_pulses += d.lane_bubble;
      if (since_dead >= 2 && bool(d.lane_bubble) != was_bubble) bubble_misses++;
      was_bubble = !v && tu_first_cycle >= 0;
      if (v) {
        bool first = r->lane_unit__DOT__u_lane__DOT__u_source__DOT__slot_first;
        bool last = r->lane_unit__DOT__u_lane__DOT__u_source__DOT__slot_last;
        bool decided = r->lane_unit__DOT__u_lane__DOT__u_source__DOT__slot_decided;
        int n = r->lane_unit__DOT__u_lane__DOT__u_source__DOT__slot_n;
        int64_t cyc = int64_t(b.lane_cycles);
        if (first_slot < 0) first_slot = cyc;
        last_slot = cyc;
        if (first) {
          bool b2b = !back_to_back.empty() && back_to_back.front();
          if (!back_to_back.empty()) back_to_back.pop_front();
          if (prev_tu_last >= 0 && b2b) {
            uint64_t gap = uint64_t(cyc - prev_tu_last - 1);
            change_clocks += gap;
            changes++;
            max_change = std::max(max_change, gap);
          }
          tu_first_cycle = cyc;
          bound_clocks += uint64_t(n + 1) + uint64_t(3 * (n + 1) / 16) + 8;
          cur_sb = -1;
          idle_run = 0;
        }
        int sb = n >> 4;
        if (sb != cur_sb) {
          if (cur_sb >= 0 && cur_sb_decided) {
            sb_count++;
            max_sb_bubbles = std::max(max_sb_bubbles, cur_sb_bubbles);
          }
          cur_sb = sb;
          cur_sb_bubbles = 0;
          cur_sb_decided = false;
        }
        // idle slots inside a TU count for the subblock of the position after them
        if (!first) {
          cur_sb_bubbles += idle_run;
          bubble_clocks += idle_run;
        }
        cur_sb_decided |= decided;
        idle_run = 0;
        positions++;
        if (last) {
          busy_clocks += uint64_t(cyc - tu_first_cycle + 1);
          tu_count++;
          if (cur_sb_decided) {
            sb_count++;
            max_sb_bubbles = std::max(max_sb_bubbles, cur_sb_bubbles);
          }
          prev_tu_last = cyc;
          cur_sb = -1;
          tu_first_cycle = -1;
        }
      } else if (tu_first_cycle >= 0) {
        idle_run++;
      }

      if (b.lane_cycles == next_lane_reset) {
        reset_until_lane = b.lane_cycles + 4 + rng.range(0, 12);
        lane_resets++;
        next_lane_reset += 6000 + rng.range(0, 12000);
      }
      d.eval();
      b.next_lane += kLanePeriod;
      d.lane_clk = 0;
      d.eval();

    }
  }

  std::printf("lane: %llu TUs, %llu positions, %llu busy clocks (first to last position of each TU), %.3f per position\n",
              (unsigned long long)tu_count, (unsigned long long)positions, (unsigned long long)busy_clocks,
              positions ? double(busy_clocks) / double(positions) : 0.0);
  std::printf("lane: bubbles %llu, %.3f per subblock at or below L0 (%llu subblocks), at most %u in one subblock\n",
              (unsigned long long)bubble_clocks, sb_count ? double(bubble_clocks) / double(sb_count) : 0.0,
              (unsigned long long)sb_count, max_sb_bubbles);
  std::printf("lane: lane_bubble high in %llu clocks, %llu clocks differ from the issue stage\n",
              (unsigned long long)bubble_pulses, (unsigned long long)bubble_misses);
  std::printf("lane: %llu TU changes with the next TU ready, %.2f clocks on average, at most %llu\n",
              (unsigned long long)changes, changes ? double(change_clocks) / double(changes) : 0.0,
              (unsigned long long)max_change);
  if (last_slot > first_slot) {
    std::printf("lane: positions in %.1f%% of the lane clocks from the first position to the last\n",
                100.0 * double(positions) / double(last_slot - first_slot + 1));
    std::printf("lane: %lld lane clocks from the first position to the last, %llu at the bubble and TU change limits\n",
                (long long)(last_slot - first_slot + 1), (unsigned long long)bound_clocks);
  }
  std::printf("lane: %llu core cycles, %llu lane cycles, %u lane resets, %u lane_lost pulses, %u core resets\n",
              (unsigned long long)b.core_cycles, (unsigned long long)b.lane_cycles, lane_resets, lost_pulses, core_resets);
  if (lost_pulses != lane_resets) {
    std::printf("FAIL %u lane resets gave %u lane_lost pulses\n", lane_resets, lost_pulses);
    failed++;
  }
  if (store_clashes) {
    std::printf("FAIL %u store write clashes\n", store_clashes);
    failed++;
  }
  if (slot_overwrites) {
    std::printf("FAIL %u clocks in which a held descriptor slot differed from its value when the lane took the job\n",
                slot_overwrites);
    failed++;
  }
  if (record_clashes) {
    std::printf("FAIL %u results took a record read in the clock it was written\n", record_clashes);
    failed++;
  }
  if (ready_in_reset) {
    std::printf("FAIL job_ready asserted in %u core cycles of a reset\n", ready_in_reset);
    failed++;
  }
  if (bubble_misses) {
    std::printf("FAIL lane_bubble differs from the issue stage in %llu clocks\n", (unsigned long long)bubble_misses);
    failed++;
  }
  if (max_sb_bubbles > 3) {
    std::printf("FAIL more than three bubbles in a subblock\n");
    failed++;
  }
  if (max_change > 8) {
    std::printf("FAIL more than eight clocks at a TU change\n");
    failed++;
  }
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed ? 1 : 0;
}

#include "sangay/model.hpp"

#include <algorithm>
#include <stdexcept>

namespace sangay {

namespace {

const uint8_t kRice[32] = {0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 2, 2,
                           2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3};
const uint8_t kLastPrefix[32] = {0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7,
                                 8, 8, 8, 8, 8, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9};
constexpr int64_t kErrorLimit = (int64_t(1) << 19) - 1;

std::vector<std::pair<int, int>> diagonal_scan(int width, int height)
{
  std::vector<std::pair<int, int>> order;
  int x = 0, y = 0;
  while (int(order.size()) < width * height) {
    while (y >= 0) {
      if (x < width && y < height) order.push_back({x, y});
      --y;
      ++x;
    }
    y = x;
    x = 0;
  }
  return order;
}

ScanOrder build_scan(int log2cw, int log2ch)
{
  ScanOrder so;
  so.log2cw = log2cw;
  so.log2ch = log2ch;
  int cw = 1 << log2cw, ch = 1 << log2ch, n = cw * ch;
  auto grid = diagonal_scan(cw >> 2, ch >> 2);
  auto inner = diagonal_scan(4, 4);
  so.raster.resize(n);
  so.position.resize(n);
  for (size_t i = 0; i < grid.size(); ++i) {
    so.subblock.push_back(uint16_t(grid[i].second * (cw >> 2) + grid[i].first));
    for (int k = 0; k < 16; ++k) {
      int x = 4 * grid[i].first + inner[k].first;
      int y = 4 * grid[i].second + inner[k].second;
      int scan = int(16 * i + k);
      so.raster[scan] = uint16_t(y * cw + x);
      so.position[y * cw + x] = uint16_t(scan);
    }
  }
  return so;
}

struct ScanTables {
  ScanOrder order[4][4];
  ScanTables()
  {
    for (int w = 0; w < 4; ++w)
      for (int h = 0; h < 4; ++h) order[w][h] = build_scan(w + 2, h + 2);
  }
};

const ScanTables& scan_tables()
{
  static const ScanTables tables;
  return tables;
}

// Arithmetic shift of a signed value, written out so that it does not rely on the
// implementation-defined right shift of negative numbers before C++20.
int64_t shift_floor(int64_t value, int shift)
{
  if (value >= 0) return value >> shift;
  return -((-value + (int64_t(1) << shift) - 1) >> shift);
}

uint64_t distortion(uint32_t scaled, uint32_t level, int qbits)
{
  int64_t error = shift_floor(int64_t(scaled) - (int64_t(level) << qbits), qbits - 8);
  error = std::min(std::max(error, -kErrorLimit), kErrorLimit);
  return uint64_t(error * error);
}

uint32_t prefix_rate(const RateTable& t, int coord, int log2size, int log2coded, bool luma, int luma_base, int chroma_base)
{
  int prefix = kLastPrefix[coord];
  int cmax = 2 * log2coded - 1;
  auto context = [&](int j) {
    if (luma) return luma_base + 3 * (log2size - 2) + ((log2size - 1) >> 2) + (j >> ((log2size + 1) >> 2));
    int shift = std::min(std::max((1 << log2size) >> 3, 0), 2);
    return chroma_base + (j >> shift);
  };
  uint32_t rate = 0;
  for (int j = 0; j < prefix; ++j) rate += t.rate[context(j)][1];
  if (prefix < cmax) rate += t.rate[context(prefix)][0];
  if (prefix > 3) rate += 4096u * uint32_t((prefix >> 1) - 1);
  return rate;
}

void check_inputs(const TuHeader& h, const std::vector<int16_t>& coeffs)
{
  if (!header_valid(h)) throw std::invalid_argument("rdoq: header fails its range or coded-size rule");
  if (coeffs.size() != (size_t(1) << (h.log2cw + h.log2ch)))
    throw std::invalid_argument("rdoq: coefficient count does not match the coded size");
}

}

const ScanOrder& scan_order(int log2cw, int log2ch)
{
  if (log2cw < 2 || log2cw > 5 || log2ch < 2 || log2ch > 5) throw std::invalid_argument("scan_order: size out of range");
  return scan_tables().order[log2cw - 2][log2ch - 2];
}

unsigned remainder_bits(unsigned value, unsigned rice)
{
  if (value < (5u << rice)) return (value >> rice) + 1 + rice;
  unsigned u = (value >> rice) - 5;
  if (u >= 4095) return 32;
  unsigned p = 0;
  while (u > (2u << p) - 2) ++p;
  return 2 * p + 6 + rice;
}

uint32_t last_position_rate(const TuHeader& h, const RateTable& t, int x, int y)
{
  bool luma = h.comp == 0;
  return prefix_rate(t, x, h.log2w, h.log2cw, luma, 116, 136) + prefix_rate(t, y, h.log2h, h.log2ch, luma, 139, 159);
}

// BIN RECOUNT
unsigned bin_recount(const TuHeader& h, const TuResult& r)
{
  if (r.status != OK) return 0;
  const ScanOrder& so = scan_order(h.log2cw, h.log2ch);
  int cw = 1 << h.log2cw, n_total = cw << h.log2ch;
  if (int(r.levels.size()) != n_total) throw std::invalid_argument("bin_recount: level count does not match the coded size");

  int last = so.position[r.last_y * cw + r.last_x];
  int last_subblock = last >> 4;
  auto level_at = [&](int n) { int v = r.levels[so.raster[n]]; return unsigned(v < 0 ? -v : v); };

  int budget = (7 * n_total) >> 2;
  int rem = budget;
  bool bypass = false;
  for (int i = last_subblock; i >= 0 && !bypass; --i) {
    int first_k = i == last_subblock ? (last & 15) : 15;
    bool middle = i != 0 && i != last_subblock;
    bool others_zero = true;
    for (int k = 1; k < 16; ++k)
      if (level_at(16 * i + k)) others_zero = false;
    bool coded = !middle || !others_zero || level_at(16 * i) != 0;
    if (!coded) continue;

    for (int k = first_k; k >= 0; --k) {
      if (rem < 4) {
        bypass = true;
        break;
      }
      int n = 16 * i + k;
      unsigned level = level_at(n);
      bool sig_inferred = n == last || (middle && k == 0 && others_zero);
      rem -= (sig_inferred ? 0 : 1) + (level >= 1 ? 1 : 0) + (level >= 2 ? 2 : 0);
    }
  }
  return unsigned(budget - rem);
}

// RDOQ
TuResult rdoq(const TuHeader& h, const std::vector<int16_t>& coeffs, const RateTable& t)
{
  return rdoq_trace(h, coeffs, t, nullptr);
}

TuResult rdoq_trace(const TuHeader& h, const std::vector<int16_t>& coeffs, const RateTable& t, RdoqTrace* trace)
{
  check_inputs(h, coeffs);
  const ScanOrder& so = scan_order(h.log2cw, h.log2ch);
  const int cw = 1 << h.log2cw, ch = 1 << h.log2ch, n_total = cw * ch;
  const int grid_w = cw >> 2;
  const bool luma = h.comp == 0;
  const int qbits = 19 + h.qp / 6 - ((h.log2w + h.log2h) >> 1);
  const uint64_t lambda = h.lambda;

  TuResult result;
  result.seq = h.seq;

  // QUANTIZE
  std::vector<uint32_t> scaled(n_total), rounded(n_total);
  std::vector<uint64_t> zero_dist(n_total);
  uint64_t zero_total = 0;
  for (int i = 0; i < n_total; ++i) {
    uint32_t a = uint32_t(coeffs[i] < 0 ? -int32_t(coeffs[i]) : int32_t(coeffs[i]));
    scaled[i] = a * h.qscale;
    uint64_t q = (uint64_t(scaled[i]) + (uint64_t(1) << (qbits - 1))) >> qbits;
    rounded[i] = uint32_t(std::min<uint64_t>(q, 32767));
    zero_dist[i] = distortion(scaled[i], 0, qbits);
    zero_total += zero_dist[i];
  }

  int initial_last = -1;
  for (int n = n_total - 1; n >= 0; --n)
    if (rounded[so.raster[n]]) {
      initial_last = n;
      break;
    }
  if (initial_last < 0) {
    result.status = OK_EMPTY;
    result.distortion = zero_total;
    if (trace) *trace = RdoqTrace{};
    return result;
  }

  // SCAN
  std::vector<uint16_t> level(n_total, 0);                 // raster, magnitude
  std::vector<uint32_t> rate(initial_last + 1, 0);         // scan order
  std::vector<uint64_t> cost(initial_last + 1, 0);
  std::vector<uint8_t> inferred(initial_last + 1, 0), sig_context(initial_last + 1, 0);
  std::vector<uint8_t> flag(n_total >> 4, 0);              // subblock raster
  std::vector<uint32_t> flag_rate(n_total >> 4, 0);        // subblock scan order
  std::vector<uint8_t> bypassed(n_total >> 4, 0);          // subblock scan order

  const int last_subblock = initial_last >> 4;
  const int budget = (7 * n_total) >> 2;
  int rem = budget;
  bool ran_out = false;

  for (int i = last_subblock; i >= 0; --i) {
    const int rem_at_start = rem;
    const bool middle = i != 0 && i != last_subblock;
    bool any_level = false;
    const int first_k = i == last_subblock ? (initial_last & 15) : 15;

    for (int k = first_k; k >= 0; --k) {
      const int n = 16 * i + k;
      const int pos = so.raster[n];
      const int x = pos & (cw - 1), y = pos >> h.log2cw;

      // template
      unsigned sum_pass1 = 0, num_sig = 0, sum_abs = 0;
      auto neighbour = [&](int nx, int ny) {
        if (nx >= cw || ny >= ch) return;
        unsigned l = level[ny * cw + nx];
        if (!l) return;
        sum_pass1 += std::min(l, 4 + (l & 1));
        num_sig += 1;
        sum_abs += l;
      };
      neighbour(x + 1, y);
      neighbour(x + 2, y);
      neighbour(x, y + 1);
      neighbour(x, y + 2);
      neighbour(x + 1, y + 1);

      // contexts
      const int d = x + y;
      const bool is_last = n == initial_last;
      int sig = int(std::min((sum_pass1 + 1) >> 1, 3u));
      if (luma) sig += d < 2 ? 8 : d < 5 ? 4 : 0;
      else sig += 12 + (d < 2 ? 4 : 0);
      int g = 0;
      if (!is_last) {
        g = 1 + int(std::min(sum_pass1 - num_sig, 4u));
        if (luma) g += d == 0 ? 15 : d < 3 ? 10 : d < 10 ? 5 : 0;
        else g += d == 0 ? 5 : 0;
      }
      if (!luma) g += 21;
      const unsigned rice_rem = kRice[std::min(std::max(int(sum_abs) - 20, 0), 31)];
      const unsigned rice_byp = kRice[std::min(sum_abs, 31u)];

      const bool sig_inferred = is_last || (middle && k == 0 && !any_level);
      const bool regular = rem >= 4;

      auto rate_of = [&](uint32_t l) -> uint32_t {
        if (regular) {
          uint32_t r = sig_inferred ? 0 : t.rate[sig][l > 0];
          if (l > 0) r += 4096 + t.rate[20 + g][l > 1];
          if (l > 1) r += t.rate[52 + g][l & 1] + t.rate[84 + g][l > 3];
          if (l > 3) r += 4096 * remainder_bits((l - 4) >> 1, rice_rem);
          return r;
        }
        if (l == 0 && sig_inferred) return 0;
        uint32_t v = l == 0 ? (1u << rice_byp) : l <= (1u << rice_byp) ? l - 1 : l;
        return 4096 * remainder_bits(v, rice_byp) + (l > 0 ? 4096 : 0);
      };

      // candidates, smallest level first so that ties keep it
      uint32_t q = rounded[pos];
      uint32_t lo, hi;
      if (is_last) {
        lo = q >= 2 ? q - 1 : q;
        hi = q;
      } else if (q <= 2) {
        lo = 0;
        hi = q;
      } else {
        lo = q - 1;
        hi = q;
      }
      uint32_t best_level = lo, best_rate = 0;
      uint64_t best_cost = ~uint64_t(0);
      for (uint32_t l = lo; l <= hi; ++l) {
        uint32_t r = rate_of(l);
        uint64_t j = 256 * distortion(scaled[pos], l, qbits) + lambda * r;
        if (j < best_cost) {
          best_cost = j;
          best_level = l;
          best_rate = r;
        }
      }

      if (regular) rem -= (sig_inferred ? 0 : 1) + (best_level > 0 ? 1 : 0) + (best_level > 1 ? 2 : 0);
      else bypassed[i] = 1;
      level[pos] = uint16_t(best_level);
      any_level |= best_level != 0;
      rate[n] = best_rate;
      cost[n] = best_cost;
      inferred[n] = sig_inferred;
      sig_context[n] = uint8_t(sig);
    }

    // subblock decision
    const int sb_pos = so.subblock[i];
    if (!middle) {
      flag[sb_pos] = 1;
    } else {
      const int sx = sb_pos % grid_w, sy = sb_pos / grid_w;
      int right = sx + 1 < grid_w ? flag[sb_pos + 1] : 0;
      int below = sy + 1 < (ch >> 2) ? flag[sb_pos + grid_w] : 0;
      int ctx = (luma ? 162 : 164) + std::min(right + below, 1);
      bool keep = false;
      if (any_level) {
        uint64_t coded = lambda * t.rate[ctx][1], zeroed = lambda * t.rate[ctx][0];
        for (int k = 0; k < 16; ++k) {
          coded += cost[16 * i + k];
          zeroed += 256 * zero_dist[so.raster[16 * i + k]];
        }
        keep = zeroed > coded;
      }
      if (!keep) {
        for (int k = 0; k < 16; ++k) level[so.raster[16 * i + k]] = 0;
        rem = rem_at_start;
      }
      flag[sb_pos] = keep;
      flag_rate[i] = t.rate[ctx][keep];
    }
    if (flag[sb_pos] && bypassed[i]) ran_out = true;
  }

  // LAST POSITION
  // Prefix sums in scan order give D(p) and R(p) of every candidate in one pass.
  std::vector<uint64_t> dist_sum(initial_last + 1), zero_sum(initial_last + 1);
  std::vector<uint32_t> rate_sum(initial_last + 1), flag_sum(last_subblock + 1);
  uint64_t d_acc = 0, z_acc = 0;
  uint32_t r_acc = 0, f_acc = 0;
  for (int i = 0; i <= last_subblock; ++i) {
    flag_sum[i] = f_acc;
    f_acc += flag_rate[i];
  }
  for (int n = 0; n <= initial_last; ++n) {
    int pos = so.raster[n];
    bool coded = flag[so.subblock[n >> 4]];
    d_acc += coded ? distortion(scaled[pos], level[pos], qbits) : zero_dist[pos];
    z_acc += zero_dist[pos];
    if (coded) r_acc += rate[n];
    dist_sum[n] = d_acc;
    zero_sum[n] = z_acc;
    rate_sum[n] = r_acc;
  }

  auto bits_at = [&](int p) {
    int pos = so.raster[p];
    uint32_t r = last_position_rate(h, t, pos & (cw - 1), pos >> h.log2cw) + flag_sum[p >> 4] + rate_sum[p];
    if (p != initial_last && !inferred[p]) r -= t.rate[sig_context[p]][1];
    return r;
  };
  auto dist_at = [&](int p) { return dist_sum[p] + (zero_total - zero_sum[p]); };

  int last = initial_last;
  if (!ran_out) {
    uint64_t best = ~uint64_t(0);
    for (int p = initial_last; p >= 0; --p) {
      unsigned l = level[so.raster[p]];
      if (!l) continue;
      uint64_t z = 256 * dist_at(p) + lambda * bits_at(p);
      if (z < best) {
        best = z;
        last = p;
      }
      if (l > 1) break;
    }
  }

  // OUTPUTS
  for (int n = last + 1; n <= initial_last; ++n) level[so.raster[n]] = 0;
  result.status = OK;
  result.log2cw = h.log2cw;
  result.log2ch = h.log2ch;
  result.last_x = uint8_t(so.raster[last] & (cw - 1));
  result.last_y = uint8_t(so.raster[last] >> h.log2cw);
  result.distortion = dist_at(last);
  result.bits = bits_at(last);
  result.levels.resize(n_total);
  for (int i = 0; i < n_total; ++i) result.levels[i] = int16_t(coeffs[i] < 0 ? -int(level[i]) : int(level[i]));

  const int final_subblock = last >> 4;
  result.csbf.assign(n_total >> 4, 0);
  for (int i = 0; i <= final_subblock; ++i) {
    bool set = i == 0 || i == final_subblock;
    for (int k = 0; k < 16 && !set; ++k) set = level[so.raster[16 * i + k]] != 0;
    result.csbf[so.subblock[i]] = set;
  }
  result.bins = uint16_t(bin_recount(h, result));

  if (trace) {
    trace->initial_last = initial_last;
    trace->last = last;
    trace->ran_out = ran_out;
    trace->scan_bins = unsigned(budget - rem);
  }
  return result;
}

}

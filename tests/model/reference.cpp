#include "reference.hpp"

#include <algorithm>
#include <cstdlib>
#include <stdexcept>
#include <utility>

namespace reference {

// CRC

uint16_t crc16(uint16_t crc, uint64_t value, int nbits) {
  for (int i = nbits - 1; i >= 0; --i) {
    bool feedback = ((crc >> 15) & 1) ^ ((value >> i) & 1);
    crc = static_cast<uint16_t>(crc << 1);
    if (feedback) crc ^= 0x1021;
  }
  return crc;
}

uint32_t crc32(uint32_t crc, uint64_t value, int nbits) {
  for (int i = nbits - 1; i >= 0; --i) {
    bool feedback = ((crc >> 31) & 1) ^ ((value >> i) & 1);
    crc <<= 1;
    if (feedback) crc ^= 0x04C11DB7u;
  }
  return crc;
}

uint64_t bits_of(Word word, int high, int low) {
  int width = high - low + 1;
  uint64_t mask = width >= 64 ? ~0ull : ((1ull << width) - 1);
  return (word >> low) & mask;
}

// SCAN

static std::vector<std::pair<int, int>> diagonal_scan(int width, int height) {
  std::vector<std::pair<int, int>> order;
  for (int diagonal = 0; diagonal < width + height - 1; ++diagonal)
    for (int y = diagonal; y >= 0; --y) {
      int x = diagonal - y;
      if (x < width && y < height) order.push_back({x, y});
    }
  return order;
}

Geometry geometry(int log2cw, int log2ch) {
  Geometry g;
  g.width = 1 << log2cw;
  g.height = 1 << log2ch;
  g.count = g.width * g.height;
  g.grid_width = g.width / 4;
  g.grid_height = g.height / 4;
  g.subblocks = g.grid_width * g.grid_height;

  auto grid = diagonal_scan(g.grid_width, g.grid_height);
  auto inner = diagonal_scan(4, 4);
  g.subblock_raster.resize(g.subblocks);
  g.subblock_scan.resize(g.subblocks);
  for (int i = 0; i < g.subblocks; ++i) {
    int index = grid[i].second * g.grid_width + grid[i].first;
    g.subblock_raster[i] = index;
    g.subblock_scan[index] = i;
  }

  g.raster.resize(g.count);
  g.position.resize(g.count);
  for (int n = 0; n < g.count; ++n) {
    auto block = grid[n >> 4];
    auto cell = inner[n & 15];
    int x = block.first * 4 + cell.first;
    int y = block.second * 4 + cell.second;
    g.raster[n] = y * g.width + x;
    g.position[y * g.width + x] = n;
  }
  return g;
}

int budget(int count) { return (7 * count) >> 2; }

// HEADER RULES

// A TU either follows the plain rule in both directions or, as an SBT luma
// TU, the zero-out rule in both. A mix of the two is refused because no TU
// can be SBT in one direction only.
bool coded_size_allowed(int comp, int log2w, int log2h, int log2cw, int log2ch) {
  if (log2w < 2 || log2w > 6 || log2h < 2 || log2h > 6) return false;
  if (log2cw < 2 || log2cw > 5 || log2ch < 2 || log2ch > 5) return false;
  int plain_w = std::min(log2w, 5);
  int plain_h = std::min(log2h, 5);
  if (log2cw == plain_w && log2ch == plain_h) return true;
  if (comp != 0) return false;
  int sbt_w = (log2w == 5 && log2h < 6) ? 4 : plain_w;
  int sbt_h = (log2h == 5 && log2w < 6) ? 4 : plain_h;
  return log2cw == sbt_w && log2ch == sbt_h;
}

bool header_allowed(const TuHeader& h) {
  if (h.comp > 2 || h.qp > 63 || h.lambda >= (1u << 24)) return false;
  return coded_size_allowed(h.comp, h.log2w, h.log2h, h.log2cw, h.log2ch);
}

// RDOQ

static const int kRice[32] = {0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 2, 2,
                              2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3};
static const int kLastPrefix[32] = {0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7,
                                    8, 8, 8, 8, 8, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9};

int remainder_bins(int value, int rice) {
  if (value < (5 << rice)) return (value >> rice) + 1 + rice;
  int u = (value >> rice) - 5;
  if (u >= 4095) return 32;
  int p = 0;
  while (u > (2 << p) - 2) ++p;
  return 2 * p + 6 + rice;
}

static uint32_t last_coordinate_rate(bool luma, int base_luma, int base_chroma, int log2size, int log2coded,
                                     int coordinate, const RateTable& table) {
  int prefix = kLastPrefix[coordinate];
  int maximum = 2 * log2coded - 1;
  auto context = [&](int j) {
    if (luma) return base_luma + 3 * (log2size - 2) + ((log2size - 1) >> 2) + (j >> ((log2size + 1) >> 2));
    int shift = std::clamp((1 << log2size) >> 3, 0, 2);
    return base_chroma + (j >> shift);
  };
  uint32_t rate = 0;
  for (int j = 0; j < prefix; ++j) rate += table.rate[context(j)][1];
  if (prefix < maximum) rate += table.rate[context(prefix)][0];
  if (prefix > 3) rate += 4096u * static_cast<uint32_t>((prefix >> 1) - 1);
  return rate;
}

uint32_t last_position_rate(const TuHeader& h, int x, int y, const RateTable& table) {
  bool luma = h.comp == 0;
  return last_coordinate_rate(luma, 116, 136, h.log2w, h.log2cw, x, table) +
         last_coordinate_rate(luma, 139, 159, h.log2h, h.log2ch, y, table);
}

int qbits_of(const TuHeader& h) { return 19 + h.qp / 6 - ((h.log2w + h.log2h) >> 1); }

uint64_t distortion_of(uint32_t scaled, int level, int qbits) {
  int64_t difference = static_cast<int64_t>(scaled) - (static_cast<int64_t>(level) << qbits);
  int shift = qbits - 8;
  int64_t error;
  if (difference >= 0)
    error = difference >> shift;
  else
    error = -((-difference + (int64_t{1} << shift) - 1) >> shift);  // floor, as an arithmetic shift
  const int64_t limit = (int64_t{1} << 19) - 1;
  error = std::clamp(error, -limit, limit);
  return static_cast<uint64_t>(error * error);
}

namespace {

struct Template {
  int sum_pass1 = 0, significant = 0, sum = 0;
};

struct Scan {
  const TuHeader& header;
  const RateTable& table;
  Geometry g;
  bool luma;
  int qbits;
  std::vector<uint32_t> scaled;     // by raster
  std::vector<int> rounded;         // by raster
  std::vector<int> level;           // by raster
  int first_last = -1;              // L0

  std::vector<int64_t> rate_at;     // by scan position
  std::vector<bool> inferred_at;
  std::vector<int> sig_context_at;
  std::vector<int> flag;            // by subblock scan index
  std::vector<int> flag_context;    // by subblock scan index
  bool ran_out = false;
  int zeroed_count = 0;
  int bypass_count = 0;

  Scan(const TuHeader& h, const std::vector<int16_t>& coeffs, const RateTable& t)
      : header(h), table(t), g(geometry(h.log2cw, h.log2ch)), luma(h.comp == 0), qbits(qbits_of(h)) {
    if (static_cast<int>(coeffs.size()) != g.count) throw std::runtime_error("coefficient count");
    scaled.resize(g.count);
    rounded.resize(g.count);
    level.assign(g.count, 0);
    for (int r = 0; r < g.count; ++r) {
      uint32_t magnitude = static_cast<uint32_t>(std::abs(static_cast<int>(coeffs[r])));
      scaled[r] = magnitude * header.qscale;
      uint64_t q = (static_cast<uint64_t>(scaled[r]) + (uint64_t{1} << (qbits - 1))) >> qbits;
      rounded[r] = static_cast<int>(std::min<uint64_t>(q, 32767));
    }
    for (int n = g.count - 1; n >= 0; --n)
      if (rounded[g.raster[n]] != 0) {
        first_last = n;
        break;
      }
  }

  uint64_t distortion(int r, int value) const { return distortion_of(scaled[r], value, qbits); }

  Template neighbours(int x, int y) const {
    static const int offsets[5][2] = {{1, 0}, {2, 0}, {0, 1}, {0, 2}, {1, 1}};
    Template sums;
    for (const auto& offset : offsets) {
      int nx = x + offset[0], ny = y + offset[1];
      if (nx >= g.width || ny >= g.height) continue;
      int value = level[ny * g.width + nx];
      sums.sum_pass1 += std::min(value, 4 + (value & 1));
      sums.significant += value != 0;
      sums.sum += value;
    }
    return sums;
  }

  void run() {
    int rem = budget(g.count);
    int last_block = first_last >> 4;
    rate_at.assign(g.count, 0);
    inferred_at.assign(g.count, false);
    sig_context_at.assign(g.count, 0);
    flag.assign(g.subblocks, 0);
    flag_context.assign(g.subblocks, -1);
    flag[last_block] = 1;

    for (int i = last_block; i >= 0; --i) {
      int rem_at_start = rem;
      bool bypass_seen = false;
      bool any_nonzero = false;
      bool middle = i != 0 && i != last_block;
      uint64_t cost_sum = 0, zero_sum = 0;

      for (int k = (i == last_block ? (first_last & 15) : 15); k >= 0; --k) {
        int n = 16 * i + k;
        int r = g.raster[n];
        int x = r % g.width, y = r / g.width, d = x + y;
        Template sums = neighbours(x, y);
        bool regular = rem >= 4;
        bool inferred = n == first_last || (k == 0 && middle && !any_nonzero);

        int sig = std::min((sums.sum_pass1 + 1) >> 1, 3);
        if (luma)
          sig += d < 2 ? 8 : (d < 5 ? 4 : 0);
        else
          sig += 12 + (d < 2 ? 4 : 0);
        int offset = 0;
        if (n != first_last) {
          offset = 1 + std::min(sums.sum_pass1 - sums.significant, 4);
          if (luma)
            offset += d == 0 ? 15 : (d < 3 ? 10 : (d < 10 ? 5 : 0));
          else
            offset += d == 0 ? 5 : 0;
        }
        if (!luma) offset += 21;
        int rice_regular = kRice[std::clamp(sums.sum - 20, 0, 31)];
        int rice_bypass = kRice[std::min(sums.sum, 31)];

        int q = rounded[r];
        std::vector<int> candidates;
        if (n == first_last) {
          if (q >= 2) candidates.push_back(q - 1);
          candidates.push_back(q);
        } else if (q == 0) {
          candidates = {0};
        } else if (q == 1) {
          candidates = {0, 1};
        } else if (q == 2) {
          candidates = {0, 1, 2};
        } else {
          candidates = {q - 1, q};
        }

        auto rate = [&](int value) -> int64_t {
          if (regular) {
            int64_t total = inferred ? 0 : table.rate[sig][value > 0];
            if (value > 0) total += 4096 + table.rate[20 + offset][value > 1];
            if (value > 1) total += table.rate[52 + offset][value & 1] + table.rate[84 + offset][value > 3];
            if (value > 3) total += 4096 * int64_t{remainder_bins((value - 4) >> 1, rice_regular)};
            return total;
          }
          if (inferred && value == 0) return 0;
          int zero_position = 1 << rice_bypass;
          int coded = value == 0 ? zero_position : (value <= zero_position ? value - 1 : value);
          return 4096 * int64_t{remainder_bins(coded, rice_bypass)} + (value > 0 ? 4096 : 0);
        };

        int best = -1;
        uint64_t best_cost = 0;
        int64_t best_rate = 0;
        for (int value : candidates) {  // ascending, so a tie keeps the smaller level
          int64_t value_rate = rate(value);
          uint64_t cost = 256 * distortion(r, value) + uint64_t{header.lambda} * static_cast<uint64_t>(value_rate);
          if (best < 0 || cost < best_cost) {
            best = value;
            best_cost = cost;
            best_rate = value_rate;
          }
        }

        level[r] = best;
        rate_at[n] = best_rate;
        inferred_at[n] = inferred;
        sig_context_at[n] = sig;
        if (regular)
          rem -= (inferred ? 0 : 1) + (best > 0 ? 1 : 0) + (best > 1 ? 2 : 0);
        else {
          bypass_seen = true;
          ++bypass_count;
        }
        any_nonzero = any_nonzero || best > 0;
        cost_sum += best_cost;
        zero_sum += 256 * distortion(r, 0);
      }

      if (middle) {
        int grid_index = g.subblock_raster[i];
        int sx = grid_index % g.grid_width, sy = grid_index / g.grid_width;
        int right = sx + 1 < g.grid_width ? flag[g.subblock_scan[sy * g.grid_width + sx + 1]] : 0;
        int below = sy + 1 < g.grid_height ? flag[g.subblock_scan[(sy + 1) * g.grid_width + sx]] : 0;
        int context = (luma ? 162 : 164) + std::min(right + below, 1);
        flag_context[i] = context;
        int decided = 0;
        if (any_nonzero) {
          uint64_t coded = cost_sum + uint64_t{header.lambda} * table.rate[context][1];
          uint64_t zeroed = zero_sum + uint64_t{header.lambda} * table.rate[context][0];
          decided = zeroed <= coded ? 0 : 1;
          if (!decided) ++zeroed_count;
        }
        flag[i] = decided;
        if (!decided) {
          for (int k = 0; k < 16; ++k) level[g.raster[16 * i + k]] = 0;
          rem = rem_at_start;
        }
      } else {
        flag[i] = 1;
      }
      if (flag[i] && bypass_seen) ran_out = true;
    }
  }

  // Bits and distortion for the levels truncated at scan position last.
  std::pair<uint64_t, uint64_t> truncated(int last) const {
    int r_last = g.raster[last];
    uint64_t bits = last_position_rate(header, r_last % g.width, r_last / g.width, table);
    int last_block = last >> 4;
    for (int i = 1; i < last_block; ++i) bits += table.rate[flag_context[i]][flag[i]];
    for (int n = last; n >= 0; --n) {
      int block = n >> 4;
      bool coded = block == 0 || block == last_block || flag[block];
      if (coded) bits += rate_at[n];
    }
    if (last != first_last && !inferred_at[last]) bits -= table.rate[sig_context_at[last]][1];

    uint64_t total = 0;
    for (int n = 0; n < g.count; ++n) total += distortion(g.raster[n], n <= last ? level[g.raster[n]] : 0);
    return {bits, total};
  }
};

}  // namespace

TuResult rdoq(const TuHeader& h, const std::vector<int16_t>& coeffs, const RateTable& table, Trace* trace) {
  Scan scan(h, coeffs, table);
  TuResult result;
  result.seq = h.seq;

  if (scan.first_last < 0) {
    result.status = sangay::OK_EMPTY;
    for (int r = 0; r < scan.g.count; ++r) result.distortion += scan.distortion(r, 0);
    return result;
  }

  scan.run();

  int last = scan.first_last;
  if (!scan.ran_out) {
    auto [bits, total] = scan.truncated(last);
    uint64_t best = 256 * total + uint64_t{h.lambda} * bits;
    if (scan.level[scan.g.raster[last]] <= 1) {
      for (int p = scan.first_last - 1; p >= 0; --p) {
        int value = scan.level[scan.g.raster[p]];
        if (value == 0) continue;
        auto [p_bits, p_total] = scan.truncated(p);
        uint64_t cost = 256 * p_total + uint64_t{h.lambda} * p_bits;
        if (cost < best) {  // a tie keeps the higher position
          best = cost;
          last = p;
        }
        if (value > 1) break;
      }
    }
  }

  if (trace) {
    trace->first_last = scan.first_last;
    trace->last = last;
    trace->ran_out = scan.ran_out;
    trace->zeroed_subblocks = scan.zeroed_count;
    trace->bypass_positions = scan.bypass_count;
  }

  auto [bits, total] = scan.truncated(last);
  const Geometry& g = scan.g;
  result.status = sangay::OK;
  result.log2cw = h.log2cw;
  result.log2ch = h.log2ch;
  result.last_x = static_cast<uint8_t>(g.raster[last] % g.width);
  result.last_y = static_cast<uint8_t>(g.raster[last] / g.width);
  result.bits = static_cast<uint32_t>(bits);
  result.distortion = total;
  result.levels.assign(g.count, 0);
  for (int n = 0; n <= last; ++n) {
    int r = g.raster[n];
    result.levels[r] = static_cast<int16_t>(coeffs[r] < 0 ? -scan.level[r] : scan.level[r]);
  }
  result.csbf = expected_flags(h, result.levels, result.last_x, result.last_y);
  result.bins = static_cast<uint16_t>(recount_bins(h, result.levels, result.last_x, result.last_y));
  return result;
}

std::vector<uint8_t> expected_flags(const TuHeader& h, const std::vector<int16_t>& levels, int last_x, int last_y) {
  Geometry g = geometry(h.log2cw, h.log2ch);
  int last = g.position[last_y * g.width + last_x];
  int last_block = last >> 4;
  std::vector<uint8_t> flags(g.subblocks, 0);
  for (int i = 0; i <= last_block; ++i) {
    bool nonzero = false;
    for (int k = 0; k < 16; ++k) nonzero = nonzero || levels[g.raster[16 * i + k]] != 0;
    flags[g.subblock_raster[i]] = (i == 0 || i == last_block || nonzero) ? 1 : 0;
  }
  return flags;
}

unsigned recount_bins(const TuHeader& h, const std::vector<int16_t>& levels, int last_x, int last_y) {
  Geometry g = geometry(h.log2cw, h.log2ch);
  int last = g.position[last_y * g.width + last_x];
  int last_block = last >> 4;
  int start = budget(g.count);
  int rem = start;
  for (int i = last_block; i >= 0; --i) {
    bool middle = i != 0 && i != last_block;
    bool coded = !middle;
    for (int k = 0; k < 16; ++k) coded = coded || levels[g.raster[16 * i + k]] != 0;
    if (!coded) continue;
    bool others_zero = true;
    for (int k = 1; k < 16; ++k) others_zero = others_zero && levels[g.raster[16 * i + k]] == 0;
    for (int k = (i == last_block ? (last & 15) : 15); k >= 0; --k) {
      if (rem < 4) return static_cast<unsigned>(start - rem);
      int n = 16 * i + k;
      int value = std::abs(static_cast<int>(levels[g.raster[n]]));
      bool sig_inferred = n == last || (k == 0 && middle && others_zero);
      rem -= (sig_inferred ? 0 : 1) + (value >= 1 ? 1 : 0) + (value >= 2 ? 2 : 0);
    }
  }
  return static_cast<unsigned>(start - rem);
}

// FRAMES

Word header_word0(int type, int length, uint16_t seq) {
  return (Word{kSync} << 32) | (Word(type & 0xF) << 28) | (Word(length & 0xFFF) << 16) | seq;
}

Word tu_word1(const TuHeader& h) {
  return (Word{h.tag} << 40) | (Word(h.log2w & 7) << 37) | (Word(h.log2h & 7) << 34) | (Word(h.log2cw & 7) << 31) |
         (Word(h.log2ch & 7) << 28) | (Word(h.comp & 3) << 26) | (Word(h.qp & 63) << 20) | (Word{h.qscale} << 4);
}

Word tu_word2(const TuHeader& h) { return Word(h.lambda & 0xFFFFFF) << 24; }

uint16_t header_crc(Word h0, Word h1, Word h2) {
  uint16_t crc = crc16(0xFFFF, h0 & 0xFFFFFFFFFFFFull, 48);
  crc = crc16(crc, h1 & 0xFFFFFFFFFFFFull, 48);
  return crc16(crc, (h2 >> 16) & 0xFFFFFFFFull, 32);
}

Word with_crc(Word h0, Word h1, Word h2) { return (h2 & ~Word{0xFFFF}) | header_crc(h0, h1, h2); }

std::vector<Word> pack_slots(const std::vector<uint16_t>& slots) {
  std::vector<Word> words((slots.size() + 2) / 3, 0);
  for (size_t j = 0; j < slots.size(); ++j) words[j / 3] |= Word{slots[j]} << (16 * (j % 3));
  return words;
}

std::vector<uint16_t> unpack_slots(const std::vector<Word>& words, size_t first, size_t count) {
  std::vector<uint16_t> slots(count);
  for (size_t j = 0; j < count; ++j) slots[j] = static_cast<uint16_t>(words.at(first + j / 3) >> (16 * (j % 3)));
  return slots;
}

uint32_t slots_crc(uint32_t crc, const std::vector<uint16_t>& slots) {
  for (uint16_t slot : slots) crc = crc32(crc, slot, 16);
  return crc;
}

int tu_length(int count) { return (count + 2 + 2) / 3; }

static std::vector<Word> frame(Word h0, Word h1, Word h2_upper, const std::vector<uint16_t>& data, bool payload_crc) {
  std::vector<Word> words = {h0, h1, with_crc(h0, h1, h2_upper)};
  if (!payload_crc) return words;
  std::vector<uint16_t> slots = data;
  uint32_t crc = slots_crc(0xFFFFFFFFu, data);
  slots.push_back(static_cast<uint16_t>(crc));
  slots.push_back(static_cast<uint16_t>(crc >> 16));
  for (Word word : pack_slots(slots)) words.push_back(word);
  return words;
}

std::vector<Word> tu_frame_raw(Word h1, Word h2_upper, uint16_t seq, int length, const std::vector<int16_t>& coeffs) {
  std::vector<uint16_t> data(coeffs.begin(), coeffs.end());
  return frame(header_word0(sangay::FT_TU, length, seq), h1, h2_upper, data, true);
}

std::vector<Word> tu_frame(const TuHeader& h, const std::vector<int16_t>& coeffs) {
  int count = 1 << (h.log2cw + h.log2ch);
  return tu_frame_raw(tu_word1(h), tu_word2(h), h.seq, tu_length(count), coeffs);
}

std::vector<Word> table_frame(uint16_t seq, uint8_t tag, int bank, const RateTable& table) {
  std::vector<uint16_t> data;
  for (int i = 0; i < sangay::kContexts; ++i) {
    data.push_back(table.rate[i][0]);
    data.push_back(table.rate[i][1]);
  }
  Word h1 = (Word{tag} << 40) | (Word(bank & 1) << 39);
  return frame(header_word0(sangay::FT_TABLE, 112, seq), h1, 0, data, true);
}

std::vector<Word> idle_frame(uint16_t next_seq) {
  return frame(header_word0(sangay::FT_IDLE, 0, next_seq), 0, 0, {}, false);
}

std::vector<Word> linkctl_frame(bool train_request, bool return_aligned) {
  Word h1 = (Word(train_request) << 47) | (Word(return_aligned) << 46);
  return frame(header_word0(sangay::FT_LINKCTL, 0, 0), h1, 0, {}, false);
}

std::vector<Word> result_frame(const TuResult& r) {
  bool ok = r.status == sangay::OK;
  Word r0 = (Word{kSync} << 32) | (Word{2} << 30) | (Word(r.status & 0xF) << 26) | r.seq;
  Word r1 = 0, r2 = 0;
  std::vector<uint16_t> data;
  if (ok) {
    r0 |= (Word((r.log2cw - 2) & 3) << 24) | (Word((r.log2ch - 2) & 3) << 22) | (Word(r.last_x & 31) << 17);
    r1 = (Word(r.last_y & 31) << 43) | (Word(r.bins & 0x7FF) << 32) | (r.bits & 0x3FFFFFFF);
    r2 = r.distortion & 0xFFFFFFFFFFFFull;
    for (int16_t level : r.levels) data.push_back(static_cast<uint16_t>(level));
    size_t subblocks = r.levels.size() / 16;
    if (subblocks > 1) {
      std::vector<uint16_t> flags((subblocks + 15) / 16, 0);
      for (size_t b = 0; b < subblocks && b < r.csbf.size(); ++b)
        if (r.csbf[b]) flags[b / 16] |= static_cast<uint16_t>(1u << (b % 16));
      data.insert(data.end(), flags.begin(), flags.end());
    }
  }
  uint32_t crc = crc32(0xFFFFFFFFu, r0, 48);
  crc = crc32(crc, r1, 48);
  crc = crc32(crc, r2, 48);
  crc = slots_crc(crc, data);
  data.push_back(static_cast<uint16_t>(crc));
  data.push_back(static_cast<uint16_t>(crc >> 16));
  std::vector<Word> words = {r0, r1, r2};
  for (Word word : pack_slots(data)) words.push_back(word);
  return words;
}

std::array<Word, 2> status_words(const sangay::StatusFields& s) {
  Word s0 = (Word{s.retired} << 32) | (Word{s.fault_point} << 16) | (Word{s.tag[0]} << 8) | s.tag[1];
  Word s1 = (Word(s.state[0] & 3) << 46) | (Word(s.state[1] & 3) << 44) | (Word(s.rx_aligned) << 43) |
            (Word(s.rx_clock) << 42) | (Word(s.retrain_count & 1023) << 32) | (Word{s.expected} << 16);
  uint16_t crc = crc16(0xFFFF, s0, 48);
  crc = crc16(crc, s1 >> 16, 32);
  return {s0, s1 | crc};
}

std::array<Word, 8> training_period() {
  static const int nibbles[8] = {0x5, 0x9, 0xA, 0x4, 0x6, 0xD, 0x4, 0x7};
  std::array<Word, 8> words{};
  for (int k = 0; k < 8; ++k)
    for (int pair = 0; pair < 12; ++pair) words[k] |= Word(nibbles[k]) << (4 * pair);
  return words;
}

}  // namespace reference

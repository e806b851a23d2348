#include "support.hpp"

#include <algorithm>
#include <cmath>
#include <sstream>

#include "harness.hpp"
#include "reference.hpp"

std::vector<Shape> all_shapes() {
  std::vector<Shape> shapes;
  for (uint8_t comp = 0; comp < 3; ++comp)
    for (uint8_t log2w = 2; log2w <= 6; ++log2w)
      for (uint8_t log2h = 2; log2h <= 6; ++log2h)
        for (uint8_t log2cw = 2; log2cw <= 5; ++log2cw)
          for (uint8_t log2ch = 2; log2ch <= 5; ++log2ch)
            if (reference::coded_size_allowed(comp, log2w, log2h, log2cw, log2ch))
              shapes.push_back({comp, log2w, log2h, log2cw, log2ch});
  return shapes;
}

sangay::RateTable uniform_table(uint16_t zero, uint16_t one) {
  sangay::RateTable table{};
  for (auto& rate : table.rate) {
    rate[0] = zero;
    rate[1] = one;
  }
  return table;
}

sangay::RateTable random_table(std::mt19937_64& random) {
  sangay::RateTable table{};
  for (auto& rate : table.rate) {
    rate[0] = static_cast<uint16_t>(random());
    rate[1] = static_cast<uint16_t>(random());
  }
  return table;
}

// Rates as an encoder derives them from context probabilities, so that cheap
// and dear bins sit together as they do in real slices.
sangay::RateTable estimate_table(std::mt19937_64& random) {
  sangay::RateTable table{};
  std::uniform_real_distribution<double> probability(0.01, 0.99);
  for (auto& rate : table.rate) {
    double p = probability(random);
    rate[0] = static_cast<uint16_t>(std::min(65535.0, std::round(-std::log2(p) * 4096)));
    rate[1] = static_cast<uint16_t>(std::min(65535.0, std::round(-std::log2(1 - p) * 4096)));
  }
  return table;
}

sangay::TuHeader make_header(const Shape& shape, uint8_t qp, uint16_t qscale, uint32_t lambda) {
  sangay::TuHeader header;
  header.comp = shape.comp;
  header.log2w = shape.log2w;
  header.log2h = shape.log2h;
  header.log2cw = shape.log2cw;
  header.log2ch = shape.log2ch;
  header.qp = qp;
  header.qscale = qscale;
  header.lambda = lambda;
  return header;
}

int coded_count(const sangay::TuHeader& header) { return 1 << (header.log2cw + header.log2ch); }

// Styles: 0 sparse and small, 1 dense and large, 2 decaying from DC,
// 3 extremes, 4 mostly zero with a few large values
std::vector<int16_t> random_coeffs(std::mt19937_64& random, int count, int style) {
  std::vector<int16_t> coeffs(count, 0);
  auto uniform = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); };
  for (int i = 0; i < count; ++i) {
    int magnitude = 0;
    switch (style) {
      case 0: magnitude = uniform(0, 9) < 7 ? 0 : uniform(0, 400); break;
      case 1: magnitude = uniform(0, 32767); break;
      case 2: {
        int width = 1;
        while (width * width < count) width <<= 1;
        int distance = i % width + i / width + 1;
        magnitude = uniform(0, 40000 / distance);
        break;
      }
      case 3: magnitude = uniform(0, 3) == 0 ? 32768 : uniform(0, 3); break;
      default: magnitude = uniform(0, 31) == 0 ? uniform(1000, 32767) : 0; break;
    }
    int value = uniform(0, 1) ? -magnitude : magnitude;
    coeffs[i] = static_cast<int16_t>(std::clamp(value, -32768, 32767));
  }
  return coeffs;
}

std::string describe(const sangay::TuHeader& h) {
  std::ostringstream out;
  out << "comp " << int(h.comp) << " size " << (1 << h.log2w) << "x" << (1 << h.log2h) << " coded "
      << (1 << h.log2cw) << "x" << (1 << h.log2ch) << " qp " << int(h.qp) << " qscale " << h.qscale << " lambda "
      << h.lambda;
  return out.str();
}

void check_result_rules(const sangay::TuHeader& header, const std::vector<int16_t>& coeffs,
                        const sangay::TuResult& result, const std::string& where) {
  int count = coded_count(header);
  int qbits = reference::qbits_of(header);
  std::vector<int> rounded(count);
  std::vector<uint32_t> scaled(count);
  bool any = false;
  for (int r = 0; r < count; ++r) {
    scaled[r] = static_cast<uint32_t>(std::abs(static_cast<int>(coeffs[r]))) * header.qscale;
    uint64_t q = (uint64_t{scaled[r]} + (uint64_t{1} << (qbits - 1))) >> qbits;
    rounded[r] = static_cast<int>(std::min<uint64_t>(q, 32767));
    any = any || rounded[r] != 0;
  }

  if (!any) {
    CHECK_MSG(result.status == sangay::OK_EMPTY, where << ": status " << int(result.status) << " for a TU with no nonzero q");
    uint64_t total = 0;
    for (int r = 0; r < count; ++r) total += reference::distortion_of(scaled[r], 0, qbits);
    CHECK_MSG(result.distortion == total, where << ": OK_EMPTY distortion " << result.distortion << ", expected " << total);
    CHECK_MSG(result.bins == 0 && result.bits == 0 && result.last_x == 0 && result.last_y == 0,
              where << ": OK_EMPTY fields other than distortion must be zero");
    CHECK_MSG(result.levels.empty() && result.csbf.empty(), where << ": OK_EMPTY carries no levels or flags");
    return;
  }

  CHECK_MSG(result.status == sangay::OK, where << ": status " << int(result.status));
  if (result.status != sangay::OK) return;
  CHECK_MSG(static_cast<int>(result.levels.size()) == count, where << ": " << result.levels.size() << " levels");
  CHECK_MSG(static_cast<int>(result.csbf.size()) == count / 16, where << ": " << result.csbf.size() << " flags");
  if (static_cast<int>(result.levels.size()) != count || static_cast<int>(result.csbf.size()) != count / 16) return;
  CHECK_MSG(result.log2cw == header.log2cw && result.log2ch == header.log2ch, where << ": coded size");

  reference::Geometry g = reference::geometry(header.log2cw, header.log2ch);
  int width = 1 << header.log2cw;
  CHECK_MSG(result.last_x < width && result.last_y < (1 << header.log2ch), where << ": last outside the region");
  if (result.last_x >= width || result.last_y >= (1 << header.log2ch)) return;
  int last = g.position[result.last_y * width + result.last_x];
  int first_last = -1;
  for (int n = count - 1; n >= 0 && first_last < 0; --n)
    if (rounded[g.raster[n]] != 0) first_last = n;

  // Levels, signs and candidate sets
  uint64_t total = 0;
  for (int n = 0; n < count; ++n) {
    int r = g.raster[n];
    int level = result.levels[r];
    int magnitude = std::abs(level);
    int q = rounded[r];
    total += reference::distortion_of(scaled[r], magnitude, qbits);
    if (level != 0) CHECK_MSG((level < 0) == (coeffs[r] < 0), where << ": sign at raster " << r);
    if (n > last) {
      CHECK_MSG(level == 0, where << ": level " << level << " above the last position at scan " << n);
      continue;
    }
    bool allowed;
    if (n == first_last)
      allowed = magnitude == q || (q >= 2 && magnitude == q - 1);
    else if (q <= 2)
      allowed = magnitude <= q;
    else
      allowed = magnitude == q || magnitude == q - 1;
    // Truncation may leave 0 at a position that the scan decided, and a
    // zeroed subblock leaves 0 anywhere.
    allowed = allowed || magnitude == 0;
    CHECK_MSG(allowed, where << ": level " << level << " with q " << q << " at scan " << n);
  }
  CHECK_MSG(last <= first_last, where << ": last position " << last << " above L0 " << first_last);
  CHECK_MSG(result.levels[g.raster[last]] != 0, where << ": zero level at the last position");
  if (first_last >= 0 && last == first_last)
    CHECK_MSG(result.levels[g.raster[first_last]] != 0, where << ": level 0 at L0");
  CHECK_MSG(result.distortion == total, where << ": distortion " << result.distortion << ", recomputed " << total);

  // Flags and bins
  auto flags = reference::expected_flags(header, result.levels, result.last_x, result.last_y);
  CHECK_MSG(result.csbf == flags, where << ": coded-subblock flags do not follow the levels");
  unsigned recount = reference::recount_bins(header, result.levels, result.last_x, result.last_y);
  unsigned model_recount = sangay::bin_recount(header, result);
  int limit = reference::budget(count);
  CHECK_MSG(result.bins <= limit, where << ": bins " << result.bins << " above the budget " << limit);
  CHECK_MSG(result.bins == model_recount, where << ": bins " << result.bins << ", bin_recount " << model_recount);
  CHECK_MSG(result.bins == recount, where << ": bins " << result.bins << ", own recount " << recount);
}

void check_same_result(const sangay::TuResult& a, const sangay::TuResult& e, const std::string& where) {
  CHECK_MSG(a.status == e.status, where << ": status " << int(a.status) << ", expected " << int(e.status));
  if (a.status != e.status) return;
  if (e.status == sangay::OK || e.status == sangay::OK_EMPTY)
    CHECK_MSG(a.distortion == e.distortion, where << ": distortion " << a.distortion << ", expected " << e.distortion);
  if (e.status != sangay::OK) return;
  CHECK_MSG(a.last_x == e.last_x && a.last_y == e.last_y,
            where << ": last (" << int(a.last_x) << "," << int(a.last_y) << "), expected (" << int(e.last_x) << ","
                  << int(e.last_y) << ")");
  CHECK_MSG(a.bins == e.bins, where << ": bins " << a.bins << ", expected " << e.bins);
  CHECK_MSG(a.bits == e.bits, where << ": bits " << a.bits << ", expected " << e.bits);
  CHECK_MSG(a.levels == e.levels, where << ": levels differ");
  CHECK_MSG(a.csbf == e.csbf, where << ": flags differ");
  CHECK_MSG(a.log2cw == e.log2cw && a.log2ch == e.log2ch, where << ": coded size differs");
}

#include <algorithm>
#include <iostream>
#include <random>
#include <sstream>

#include "case_file.hpp"
#include "harness.hpp"
#include "reference.hpp"
#include "sangay/model.hpp"
#include "support.hpp"

using sangay::TuHeader;
using sangay::TuResult;

namespace {

HandCase load(const std::string& name) { return parse_case_file(case_directory() + "/" + name); }

int scan_position(const TuHeader& header, int x, int y) {
  reference::Geometry g = reference::geometry(header.log2cw, header.log2ch);
  return g.position[y * g.width + x];
}

int first_last_of(const HandCase& c) {
  reference::Geometry g = reference::geometry(c.header.log2cw, c.header.log2ch);
  int qbits = reference::qbits_of(c.header);
  for (int n = g.count - 1; n >= 0; --n) {
    uint64_t s = uint64_t(std::abs(int(c.coeffs[g.raster[n]]))) * c.header.qscale;
    if (((s + (uint64_t{1} << (qbits - 1))) >> qbits) != 0) return n;
  }
  return -1;
}

TuResult run_case(const HandCase& c) {
  TuResult r = sangay::rdoq(c.header, c.coeffs, c.table);
  check_against_case(c, r, "model");
  return r;
}

// Budget pattern: the three highest scan positions spend 1, 2 and 1 bins
// (levels 1, 1 and 0) when spend_four is set, or only L0 with level 1 and 1
// bin otherwise. Every lower position quantizes to 100 and spends 4 bins. With
// qscale at 2^qbits every q equals the coefficient and D(q) is 0.
std::vector<int16_t> budget_pattern(const TuHeader& header, bool spend_four) {
  reference::Geometry g = reference::geometry(header.log2cw, header.log2ch);
  std::vector<int16_t> coeffs(g.count, 100);
  coeffs[g.raster[g.count - 1]] = 1;
  if (spend_four) {
    coeffs[g.raster[g.count - 2]] = -1;
    coeffs[g.raster[g.count - 3]] = 0;
  }
  return coeffs;
}

TuHeader budget_header(uint8_t comp, uint8_t log2w, uint8_t log2h, uint8_t log2cw, uint8_t log2ch) {
  TuHeader h = make_header({comp, log2w, log2h, log2cw, log2ch}, 0, 0, 1);
  h.qscale = static_cast<uint16_t>(1u << reference::qbits_of(h));
  return h;
}

void check_budget(const TuHeader& header, unsigned budget, const std::string& label) {
  auto table = uniform_table(4096, 4096);
  TuResult four = sangay::rdoq(header, budget_pattern(header, true), table);
  TuResult one = sangay::rdoq(header, budget_pattern(header, false), table);
  // With the remaining budget below 4 at the end, a start of 4 bins ends on
  // exactly B0 and a start of 1 bin on B0 - 3.
  CHECK_MSG(four.status == sangay::OK && four.bins == budget,
            label << ": bins " << four.bins << " after a 4-bin start, expected " << budget);
  CHECK_MSG(one.status == sangay::OK && one.bins == budget - 3,
            label << ": bins " << one.bins << " after a 1-bin start, expected " << budget - 3);
  CHECK_MSG(four.bins == sangay::bin_recount(header, four), label << ": recount after a 4-bin start");
  CHECK_MSG(one.bins == sangay::bin_recount(header, one), label << ": recount after a 1-bin start");
  reference::Geometry g = reference::geometry(header.log2cw, header.log2ch);
  int top = g.raster[g.count - 1];
  CHECK_MSG(four.last_x == top % g.width && four.last_y == top / g.width, label << ": last position left L0");
  check_result_rules(header, budget_pattern(header, true), four, label);
}

}  // namespace

TEST_CASE("reference reading reproduces the hand-worked cases") {
  auto files = case_files();
  REQUIRE(!files.empty());
  for (const auto& file : files) {
    HandCase c = parse_case_file(file);
    CHECK_MSG(reference::header_allowed(c.header), file << ": header refused by the reading");
    check_against_case(c, reference::rdoq(c.header, c.coeffs, c.table), "reference");
  }
}

TEST_CASE("budget runs out with a movable last position") {
  HandCase c = load("budget_out_movable.case");
  TuResult r = run_case(c);
  int first_last = first_last_of(c);
  REQUIRE(r.status == sangay::OK);
  CHECK_MSG(scan_position(c.header, r.last_x, r.last_y) == first_last, "the last position must stay at L0");
  CHECK_EQ(sangay::bin_recount(c.header, r), unsigned{r.bins});
}

TEST_CASE("budget kept and the last position moves") {
  HandCase c = load("budget_kept_movable.case");
  TuResult r = run_case(c);
  int first_last = first_last_of(c);
  REQUIRE(r.status == sangay::OK);
  CHECK_MSG(scan_position(c.header, r.last_x, r.last_y) < first_last, "the last position should move below L0");
  CHECK_EQ(sangay::bin_recount(c.header, r), unsigned{r.bins});
}

TEST_CASE("zeroed subblock before the exhaustion point returns its bins") {
  HandCase c = load("zeroed_subblock_16x4.case");
  TuResult r = run_case(c);
  REQUIRE(r.status == sangay::OK);
  REQUIRE(r.csbf.size() == 4);
  CHECK_MSG(r.csbf[2] == 0, "subblock 2 should be zeroed");
  CHECK_EQ(sangay::bin_recount(c.header, r), unsigned{r.bins});
}

TEST_CASE("L0 with q of 1 under a tight budget") {
  HandCase c = load("l0_q1_tight_budget.case");
  TuResult r = run_case(c);
  REQUIRE(r.status == sangay::OK);
  int first_last = first_last_of(c);
  reference::Geometry g = reference::geometry(c.header.log2cw, c.header.log2ch);
  CHECK_MSG(r.levels[g.raster[first_last]] != 0, "level 0 was chosen at L0");
  CHECK_MSG(scan_position(c.header, r.last_x, r.last_y) == first_last, "the last position must stay at L0");
  CHECK_EQ(sangay::bin_recount(c.header, r), unsigned{r.bins});
  CHECK_EQ(unsigned{r.bins}, 27u);  // L0 spends 1, two zeros 2, six levels of 3 spend 24, then bypass
}

TEST_CASE("SBT zero-out budget: 32x16 luma coded 16x16 allows 448 bins") {
  TuHeader sbt = budget_header(0, 5, 4, 4, 4);
  CHECK(sangay::header_valid(sbt));
  check_budget(sbt, 448, "32x16 SBT coded 16x16");

  TuHeader plain = budget_header(0, 5, 4, 5, 4);
  CHECK(sangay::header_valid(plain));
  check_budget(plain, 896, "32x16 coded 32x16");

  TuHeader sbt_tall = budget_header(0, 4, 5, 4, 4);
  CHECK(sangay::header_valid(sbt_tall));
  check_budget(sbt_tall, 448, "16x32 SBT coded 16x16");

  TuHeader chroma = budget_header(1, 5, 4, 4, 4);
  CHECK_MSG(!sangay::header_valid(chroma), "a chroma TU has no SBT zero-out");
}

TEST_CASE("explicit-MTS 32x32 is coded 32x32 and allows 1792 bins") {
  TuHeader mts = budget_header(0, 5, 5, 5, 5);
  CHECK(sangay::header_valid(mts));
  check_budget(mts, 1792, "32x32 coded 32x32");

  for (uint8_t comp = 0; comp < 3; ++comp)
    for (uint8_t log2cw = 2; log2cw <= 5; ++log2cw)
      for (uint8_t log2ch = 2; log2ch <= 5; ++log2ch) {
        TuHeader h = budget_header(comp, 5, 5, log2cw, log2ch);
        bool expected = (log2cw == 5 && log2ch == 5) || (comp == 0 && log2cw == 4 && log2ch == 4);
        CHECK_MSG(sangay::header_valid(h) == expected,
                  "32x32 comp " << int(comp) << " coded " << (1 << log2cw) << "x" << (1 << log2ch) << " accepted "
                                << sangay::header_valid(h));
      }
}

TEST_CASE("header_valid follows the ranges and the coded-size rule") {
  for (uint8_t comp = 0; comp < 4; ++comp)
    for (uint8_t log2w = 0; log2w < 8; ++log2w)
      for (uint8_t log2h = 0; log2h < 8; ++log2h)
        for (uint8_t log2cw = 0; log2cw < 8; ++log2cw)
          for (uint8_t log2ch = 0; log2ch < 8; ++log2ch) {
            TuHeader h = make_header({comp, log2w, log2h, log2cw, log2ch}, 30, 1000, 1000);
            bool expected = reference::header_allowed(h);
            CHECK_MSG(sangay::header_valid(h) == expected, describe(h) << ": header_valid " << !expected);
          }
  TuHeader h = make_header({0, 3, 3, 3, 3}, 63, 65535, (1u << 24) - 1);
  CHECK(sangay::header_valid(h));
  h.qp = 64;
  CHECK(!sangay::header_valid(h));
  h.qp = 0;
  h.lambda = 1u << 24;
  CHECK(!sangay::header_valid(h));
}

TEST_CASE("64-wide coded regions") {
  struct Region {
    uint8_t log2w, log2h, log2cw, log2ch;
    unsigned budget;
  };
  const Region regions[] = {{6, 6, 5, 5, 1792}, {6, 4, 5, 4, 896}, {4, 6, 4, 5, 896}};
  for (const auto& region : regions)
    for (uint8_t comp = 0; comp < 3; ++comp) {
      std::ostringstream label;
      label << (1 << region.log2w) << "x" << (1 << region.log2h) << " comp " << int(comp);
      TuHeader h = budget_header(comp, region.log2w, region.log2h, region.log2cw, region.log2ch);
      CHECK_MSG(sangay::header_valid(h), label.str() << " refused");
      check_budget(h, region.budget, label.str());

      TuHeader full = h;
      full.log2cw = std::min<uint8_t>(region.log2w, 6);
      full.log2ch = std::min<uint8_t>(region.log2h, 6);
      CHECK_MSG(!sangay::header_valid(full), label.str() << " accepted with a 64-long coded side");
      TuHeader halved = h;
      halved.log2cw = region.log2cw - 1;
      CHECK_MSG(!sangay::header_valid(halved), label.str() << " accepted with a halved coded width");
    }
}

TEST_CASE("random TUs keep bins within the budget and equal to the recount") {
  std::mt19937_64 random(0x5A3C0001);
  sangay::RateTable banks[2] = {random_table(random), estimate_table(random)};
  int checked = 0;
  for (const Shape& shape : all_shapes())
    for (int qp = 0; qp < 64; ++qp) {
      int bank = (qp + shape.log2w) & 1;
      uint16_t qscale = static_cast<uint16_t>(std::uniform_int_distribution<int>(0, 65535)(random));
      uint32_t lambda = static_cast<uint32_t>(random() & 0xFFFFFF);
      if (qp % 7 == 0) lambda = 0;
      if (qp % 11 == 0) lambda = 0xFFFFFF;
      TuHeader h = make_header(shape, qp, qscale, lambda);
      auto coeffs = random_coeffs(random, coded_count(h), qp % 5);
      TuResult r = sangay::rdoq(h, coeffs, banks[bank]);
      check_result_rules(h, coeffs, r, describe(h) + " bank " + std::to_string(bank));
      ++checked;
    }
  CHECK(checked > 5000);
}

TEST_CASE("random TUs agree with the reference reading") {
  std::mt19937_64 random(0x5A3C0002);
  sangay::RateTable banks[2] = {estimate_table(random), random_table(random)};
  int mismatches = 0, compared = 0;
  int moved = 0, ran_out = 0, zeroed = 0, bypass = 0, empty = 0;
  for (const Shape& shape : all_shapes())
    for (int trial = 0; trial < 60; ++trial) {
      int qp = std::uniform_int_distribution<int>(0, 63)(random);
      uint16_t qscale = static_cast<uint16_t>(std::uniform_int_distribution<int>(0, 65535)(random));
      // Lambda spread over every power of two up to 2^24
      int magnitude = std::uniform_int_distribution<int>(0, 24)(random);
      uint32_t lambda = magnitude == 0 ? 0 : static_cast<uint32_t>(random() % (1u << magnitude));
      TuHeader h = make_header(shape, qp, qscale, lambda);
      auto coeffs = random_coeffs(random, coded_count(h), trial % 5);
      reference::Trace trace;
      TuResult expected = reference::rdoq(h, coeffs, banks[trial & 1], &trace);
      TuResult actual = sangay::rdoq(h, coeffs, banks[trial & 1]);
      int before = harness::failures_in_current();
      check_same_result(actual, expected, describe(h) + " bank " + std::to_string(trial & 1));
      if (harness::failures_in_current() != before) ++mismatches;
      ++compared;
      empty += expected.status == sangay::OK_EMPTY;
      moved += trace.last >= 0 && trace.last != trace.first_last;
      ran_out += trace.ran_out;
      zeroed += trace.zeroed_subblocks > 0;
      bypass += trace.bypass_positions > 0;
    }
  std::cout << "  " << compared << " TUs compared: " << empty << " empty, " << moved << " with P below L0, " << ran_out
            << " out of budget, " << zeroed << " with a zeroed subblock, " << bypass << " with bypass positions\n";
  CHECK_MSG(mismatches == 0, mismatches << " TUs differ from the reference reading");
  // The comparison only means something if every path was taken often
  CHECK(empty > 50 && moved > 200 && ran_out > 200 && zeroed > 200 && bypass > 200);
}

#include "sangay/gen.hpp"

#include <chrono>
#include <iostream>
#include <set>
#include <string>

using namespace sangay;

namespace {

int passed = 0, failed = 0;

bool same(const TuHeader& a, const TuHeader& b)
{
  return a.seq == b.seq && a.tag == b.tag && a.log2w == b.log2w && a.log2h == b.log2h && a.log2cw == b.log2cw &&
         a.log2ch == b.log2ch && a.comp == b.comp && a.qp == b.qp && a.qscale == b.qscale && a.lambda == b.lambda;
}

bool same(const StatusFields& a, const StatusFields& b)
{
  return a.retired == b.retired && a.fault_point == b.fault_point && a.tag[0] == b.tag[0] && a.tag[1] == b.tag[1] &&
         a.state[0] == b.state[0] && a.state[1] == b.state[1] && a.rx_aligned == b.rx_aligned && a.rx_clock == b.rx_clock &&
         a.retrain_count == b.retrain_count && a.expected == b.expected;
}

void check(bool ok, const std::string& name)
{
  if (ok) {
    ++passed;
  } else {
    ++failed;
    std::cout << "FAIL " << name << '\n';
  }
}

uint32_t crc_of_text(int width, const char* text)
{
  uint32_t crc = width == 16 ? 0xFFFF : 0xFFFFFFFFu;
  for (const char* c = text; *c; ++c)
    crc = width == 16 ? crc16_bits(uint16_t(crc), uint8_t(*c), 8) : crc32_bits(crc, uint8_t(*c), 8);
  return crc;
}

// CRC AND TRAINING
void check_link_basics()
{
  check(crc_of_text(16, "123456789") == 0x29B1, "CRC-16 check value");
  check(crc_of_text(32, "123456789") == 0x0376E6E7, "CRC-32 check value");

  auto words = training_words();
  uint32_t sequence = 0;
  for (int k = 0; k < 8; ++k)
    for (int b = 0; b < 4; ++b) sequence |= uint32_t((words[k] >> b) & 1) << (4 * k + b);
  int closest = 32;
  std::set<uint32_t> rotations;
  for (int r = 0; r < 32; ++r) {
    uint32_t a = r ? (sequence >> r) | (sequence << (32 - r)) : sequence;
    rotations.insert(a);
    for (int s = r + 1; s < 32; ++s) {
      uint32_t b = (sequence >> s) | (sequence << (32 - s));
      closest = std::min(closest, __builtin_popcount(a ^ b));
    }
  }
  check(rotations.size() == 32, "training rotations distinct");
  check(closest >= 14, "training rotations at least 14 bits apart (" + std::to_string(closest) + ")");
  bool no_sync = true;
  for (Word w : words) no_sync &= ((w >> 32) & 0xFFFF) != kSync;
  check(no_sync, "training words never carry the sync value");
}

// HEADER FIELDS
void check_headers(Rng& rng)
{
  bool fields_ok = true, crc_ok = true;
  for (int k = 0; k < 2000; ++k) {
    TuHeader h;
    h.seq = uint16_t(rng.next());
    h.tag = uint8_t(rng.next());
    h.log2w = uint8_t(rng.range(2, 6));
    h.log2h = uint8_t(rng.range(2, 6));
    h.log2cw = uint8_t(rng.range(2, 5));
    h.log2ch = uint8_t(rng.range(2, 5));
    h.comp = uint8_t(rng.range(0, 2));
    h.qp = uint8_t(rng.range(0, 63));
    h.qscale = uint16_t(rng.next());
    h.lambda = uint32_t(rng.next() & 0xFFFFFF);
    std::vector<int16_t> coeffs(size_t(1) << (h.log2cw + h.log2ch), 0);
    std::vector<Word> frame = encode_tu(h, coeffs);
    HostHeader hh = parse_host_header(frame[0], frame[1], frame[2]);
    TuHeader back = tu_header_from_words(hh.h1, hh.h2, hh.seq);
    fields_ok &= hh.type == FT_TU && hh.length == payload_length(h.log2cw, h.log2ch) && frame.size() == 3u + hh.length &&
                 same(back, h) && tu_reserved_clear(hh.h1, hh.h2);
    crc_ok &= hh.crc_ok && host_length_ok(hh);
    int bit = rng.range(0, 127);
    Word flipped[3] = {frame[0], frame[1], frame[2]};
    flipped[bit / 48] ^= Word(1) << (bit < 96 ? bit % 48 : 16 + bit % 32);
    crc_ok &= !parse_host_header(flipped[0], flipped[1], flipped[2]).crc_ok;
  }
  check(fields_ok, "TU header fields round trip");
  check(crc_ok, "header CRC accepts good and rejects single flips");

  // field positions against the header tables
  TuHeader h;
  h.seq = 0x1234;
  h.tag = 0xAB;
  h.log2w = 6;
  h.log2h = 5;
  h.log2cw = 5;
  h.log2ch = 4;
  h.comp = 2;
  h.qp = 0x2A;
  h.qscale = 0xBEEF;
  h.lambda = 0x123456;
  std::vector<Word> frame = encode_tu(h, std::vector<int16_t>(512, 0));
  check((frame[0] >> 16) == ((Word(0x5A3C) << 16) | (1u << 12) | 172), "H0 layout");
  check(frame[1] == ((Word(0xAB) << 40) | (Word(6) << 37) | (Word(5) << 34) | (Word(5) << 31) | (Word(4) << 28) |
                     (Word(2) << 26) | (Word(0x2A) << 20) | (Word(0xBEEF) << 4)),
        "H1 layout");
  check((frame[2] >> 16) == (Word(0x123456) << 8), "H2 layout");
  std::vector<Word> table = encode_table(7, 0x33, 1, flat_table(100));
  check(table.size() == 3 + kTableLength && ((table[1] >> 39) & 0x1FF) == 0x67, "TABLE layout");
  std::vector<Word> link = encode_linkctl(true, true);
  check(link.size() == 3 && (link[1] >> 46) == 3 && ((link[0] >> 28) & 15) == FT_LINKCTL, "LINKCTL layout");
}

// RDOQ INVARIANTS AND RESULT CODEC
void check_rdoq(Rng& rng)
{
  const RateTable tables[3] = {named_table("set_a"), named_table("set_b"), named_table("set_c")};
  int runs = 0, moved = 0, ran_out = 0, empty = 0;
  bool bins_ok = true, recount_ok = true, scan_ok = true, codec_ok = true, shape_ok = true;
  for (int k = 0; k < 6000; ++k) {
    int w = rng.range(2, 6), hgt = rng.range(2, 6), comp = rng.range(0, 2);
    CodedMode mode = CodedMode::Normal;
    int pick = rng.range(0, 9);
    if (comp == 0 && pick == 0 && ((w == 5 && hgt < 6) || (hgt == 5 && w < 6))) mode = CodedMode::Sbt;
    if (comp == 0 && pick == 1 && w <= 5 && hgt <= 5) mode = CodedMode::Mts;
    TuHeader h = make_header(w, hgt, comp, mode, rng.range(0, 63), uint32_t(rng.range(0, 3000)));
    if (rng.chance(0.05)) h.lambda = (1u << 24) - 1;
    if (!header_valid(h)) {
      shape_ok = false;
      continue;
    }
    std::vector<int16_t> coeffs = make_coeffs(rng, h, mode);
    RdoqTrace trace;
    TuResult r = rdoq_trace(h, coeffs, tables[k % 3], &trace);
    ++runs;
    if (r.status == OK_EMPTY) {
      ++empty;
      continue;
    }
    unsigned budget = (7u << (h.log2cw + h.log2ch)) >> 2;
    bins_ok &= r.bins <= budget;
    recount_ok &= r.bins == bin_recount(h, r);
    if (trace.last == trace.initial_last) scan_ok &= r.bins == trace.scan_bins;
    moved += trace.last != trace.initial_last;
    ran_out += trace.ran_out;

    const ScanOrder& so = scan_order(h.log2cw, h.log2ch);
    int cw = 1 << h.log2cw;
    int last = so.position[r.last_y * cw + r.last_x];
    shape_ok &= last == trace.last && r.levels[so.raster[last]] != 0;
    for (size_t n = last + 1; n < r.levels.size(); ++n) shape_ok &= r.levels[so.raster[n]] == 0;

    size_t pos = 0;
    TuResult back;
    std::vector<Word> words = encode_result(r);
    codec_ok &= words.size() == result_length(r) && decode_result(words, pos, back) && pos == words.size() &&
                back.levels == r.levels && back.csbf == r.csbf && back.bits == r.bits && back.bins == r.bins &&
                back.distortion == r.distortion && back.last_x == r.last_x && back.last_y == r.last_y;
    words[rng.range(0, int(words.size()) - 1)] ^= Word(1) << rng.range(0, 47);
    pos = 0;
    codec_ok &= !decode_result(words, pos, back);
  }
  check(bins_ok, "bins never exceed the budget");
  check(recount_ok, "bins equal the recount");
  check(scan_ok, "recount equals the scan's own count when the last position stays");
  check(shape_ok, "last position and zero levels above it");
  check(codec_ok, "RESULT round trip and CRC");
  check(moved > 0 && ran_out > 0 && empty > 0, "random TUs reach a moved last position, an exhausted budget and OK_EMPTY");
  std::cout << runs << " random TUs: " << moved << " moved last position, " << ran_out << " ran out of budget, " << empty
            << " empty\n";

  for (uint8_t status = OK_EMPTY; status <= TABLE_FAIL; ++status) {
    TuResult r;
    r.seq = 0xBEEF;
    r.status = status;
    r.distortion = status == OK_EMPTY ? 12345 : 0;
    std::vector<Word> words = encode_result(r);
    size_t pos = 0;
    TuResult back;
    check(words.size() == 4 && decode_result(words, pos, back) && back.status == status && back.seq == 0xBEEF &&
              back.distortion == r.distortion,
          std::string("RESULT frame for ") + status_name(status));
  }

  StatusFields s;
  s.retired = 0x1111;
  s.fault_point = 0x2222;
  s.tag[0] = 3;
  s.tag[1] = 4;
  s.state[0] = 2;
  s.state[1] = 3;
  s.rx_aligned = true;
  s.retrain_count = 1023;
  s.expected = 0x3333;
  auto st = encode_status(s);
  StatusFields back;
  check(decode_status(st[0], st[1], back) && same(back, s), "STATUS round trip");
  check(!decode_status(st[0] ^ 1, st[1], back), "STATUS CRC rejects a flip");
}

// TRANSACTION MODEL
void check_stream(const std::string& kind, bool plant)
{
  StreamOptions options;
  options.kind = kind;
  Stream stream = generate_stream(options);
  TransactReport report = transact_stream(stream);
  check(report.notes.empty(), kind + " has no stream hazards");
  for (const std::string& n : report.notes) std::cout << "  " << n << '\n';

  bool in_order = true;
  for (size_t i = 0; i < report.records.size(); ++i) in_order &= report.records[i].result.seq == uint16_t(i);
  check(in_order && !report.records.empty(), kind + " gives one record per sequence number, in order");

  if (kind == "ci_smoke") {
    bool clean = true;
    for (const Expectation& e : report.records) clean &= e.result.status == OK || e.result.status == OK_EMPTY || e.result.status == TABLE_OK;
    check(clean, "ci_smoke has only OK, OK_EMPTY and TABLE_OK");
  }

  // the words the board should send, compared against the expectation
  std::vector<ExpectedRecord> expected;
  std::vector<Word> received;
  for (const Expectation& e : report.records) {
    expected.push_back(expected_record(e));
    const std::vector<Word>& frame = e.may_abort_lane ? expected.back().alternative : expected.back().words;
    received.insert(received.end(), frame.begin(), frame.end());
    received.push_back(0);
  }
  if (plant) {
    // one wrong bins field, resealed so that only the comparison can catch it
    for (ExpectedRecord& r : expected)
      if (r.status == OK && !r.may_abort_lane) {
        TuResult t;
        size_t pos = 0;
        decode_result(r.words, pos, t);
        t.bins ^= 1;
        r.words = encode_result(t);
        break;
      }
  }
  CompareReport cmp = compare_results(expected, received);
  check(cmp.pass(), kind + " comparison of board words against the expectation");
  for (const std::string& m : cmp.messages) std::cout << "  " << m << '\n';
}

void measure_speed(unsigned count)
{
  StreamOptions options;
  options.kind = "mix";
  options.count = count;
  Stream stream = generate_stream(options);
  auto start = std::chrono::steady_clock::now();
  TransactReport report = transact_stream(stream);
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::cout << "mix of " << report.tus << " TUs, " << report.coefficients << " coefficients: " << seconds << " s, "
            << uint64_t(report.tus / seconds) << " TUs/s, " << uint64_t(report.coefficients / seconds) << " coefficients/s\n";
  check(report.notes.empty(), "mix has no stream hazards");
}

}

int main(int argc, char** argv)
{
  bool plant = false;
  unsigned speed = 0;
  for (int i = 1; i < argc; ++i) {
    std::string a = argv[i];
    if (a == "--plant") plant = true;
    else if (a == "--speed" && i + 1 < argc) speed = unsigned(std::stoul(argv[++i]));
    else {
      std::cerr << "usage: sangay_selfcheck [--plant] [--speed TUS]\n";
      return 2;
    }
  }
  Rng rng(2024);
  check_link_basics();
  check_headers(rng);
  check_rdoq(rng);
  check_stream("ci_smoke", plant);
  check_stream("ci_errors", false);
  if (speed) measure_speed(speed);
  std::cout << passed << " passed, " << failed << " failed\n";
  return failed ? 1 : 0;
}

#include <deque>
#include <iostream>
#include <map>
#include <optional>
#include <random>
#include <sstream>

#include "harness.hpp"
#include "reference.hpp"
#include "sangay/model.hpp"
#include "support.hpp"

using sangay::HostItem;
using sangay::TuHeader;
using sangay::TuResult;
using sangay::Word;

namespace {

struct Stream {
  std::vector<HostItem> items;

  void add(const std::vector<Word>& words) {
    for (Word word : words) {
      HostItem item;
      item.kind = HostItem::WORD;
      item.word = word;
      items.push_back(item);
    }
  }
  void event(HostItem::Kind kind) {
    HostItem item;
    item.kind = kind;
    items.push_back(item);
  }
  // The host trains for at least 2,048 words after every receive fault.
  void train() {
    auto period = reference::training_period();
    for (int repeat = 0; repeat < 256; ++repeat) add(std::vector<Word>(period.begin(), period.end()));
  }
  void fill(int count) { add(std::vector<Word>(count, 0)); }
};

struct Expected {
  uint16_t seq = 0;
  uint8_t status = 0;
  bool has_tu = false;
  TuHeader header;
  std::vector<int16_t> coeffs;
  const sangay::RateTable* table = nullptr;
};

Expected bare(uint16_t seq, uint8_t status) {
  Expected e;
  e.seq = seq;
  e.status = status;
  return e;
}

const char* status_name(int status) {
  static const char* names[] = {"OK", "OK_EMPTY", "ABORT_LINK", "ABORT_TABLE", "ABORT_LANE", "ABORT_HEADER", "TABLE_OK", "TABLE_FAIL"};
  return status >= 0 && status < 8 ? names[status] : "unknown";
}

void check_records(const std::vector<sangay::Expectation>& actual, const std::vector<Expected>& expected,
                   const std::string& label) {
  CHECK_MSG(actual.size() == expected.size(), label << ": " << actual.size() << " records, expected " << expected.size());
  size_t count = std::min(actual.size(), expected.size());
  for (size_t i = 0; i < count; ++i) {
    const TuResult& a = actual[i].result;
    const Expected& e = expected[i];
    std::ostringstream where;
    where << label << ", record " << i << " (seq " << e.seq << ")";
    CHECK_MSG(a.seq == e.seq && a.status == e.status,
              where.str() << ": seq " << a.seq << " " << status_name(a.status) << ", expected " << e.seq << " "
                          << status_name(e.status));
    CHECK_MSG(!actual[i].may_abort_lane, where.str() << ": lane abort allowed without a lane reset");
    if (a.status != e.status) continue;
    if (e.status == sangay::OK && e.has_tu) {
      check_same_result(a, sangay::rdoq(e.header, e.coeffs, *e.table), where.str());
    } else if (e.status != sangay::OK_EMPTY) {
      CHECK_MSG(a.levels.empty() && a.csbf.empty() && a.bins == 0 && a.bits == 0 && a.distortion == 0 &&
                    a.last_x == 0 && a.last_y == 0 && a.log2cw == 0 && a.log2ch == 0,
                where.str() << ": fields of a " << status_name(e.status) << " record are not zero");
    }
  }
  if (actual.size() != expected.size()) {
    std::ostringstream seen;
    for (size_t i = 0; i < actual.size() && i < 12; ++i)
      seen << " " << actual[i].result.seq << ":" << status_name(actual[i].result.status);
    CHECK_MSG(false, label << ": records seen" << seen.str() << (actual.size() > 12 ? " ..." : ""));
  }
}

// Keeps clear of the sync value in any slot, so that hunting never meets a
// false frame start inside a payload.
std::vector<int16_t> safe_coeffs(std::mt19937_64& random, int count, int style) {
  auto coeffs = random_coeffs(random, count, style);
  for (auto& value : coeffs)
    if (static_cast<uint16_t>(value) == reference::kSync) value = static_cast<int16_t>(value + 1);
  return coeffs;
}

struct Link {
  std::mt19937_64 random{0x5A3C0100};
  sangay::RateTable table_a = estimate_table(random);
  sangay::RateTable table_b = random_table(random);
  Stream stream;
  std::vector<Expected> expected;

  Link() { stream.train(); }

  void table(uint16_t seq, uint8_t tag, int bank, const sangay::RateTable& rates, uint8_t status = sangay::TABLE_OK) {
    stream.add(reference::table_frame(seq, tag, bank, rates));
    expected.push_back(bare(seq, status));
  }

  // A small TU with a random shape; its words are returned and not sent.
  std::pair<TuHeader, std::vector<int16_t>> make_tu(uint16_t seq, uint8_t tag) {
    static const Shape shapes[] = {{0, 2, 2, 2, 2}, {0, 3, 3, 3, 3}, {1, 3, 2, 3, 2}, {2, 2, 3, 2, 3}, {0, 4, 4, 4, 4}};
    Shape shape = shapes[random() % 5];
    TuHeader h = make_header(shape, static_cast<uint8_t>(22 + random() % 16), static_cast<uint16_t>(8000 + random() % 30000),
                             static_cast<uint32_t>(random() % 50000));
    h.seq = seq;
    h.tag = tag;
    return {h, safe_coeffs(random, coded_count(h), 2)};
  }

  std::vector<Word> tu(uint16_t seq, uint8_t tag, uint8_t status, const sangay::RateTable* rates) {
    auto [h, coeffs] = make_tu(seq, tag);
    Expected e = bare(seq, status);
    if (status == sangay::OK) {
      TuResult r = reference::rdoq(h, coeffs, *rates);
      e.status = r.status;
      e.has_tu = true;
      e.header = h;
      e.coeffs = coeffs;
      e.table = rates;
    }
    expected.push_back(e);
    return reference::tu_frame(h, coeffs);
  }

  void send_tu(uint16_t seq, uint8_t tag, const sangay::RateTable* rates) { stream.add(tu(seq, tag, sangay::OK, rates)); }
  void aborted(uint16_t seq, uint8_t status) { expected.push_back(bare(seq, status)); }

  void check(const std::string& label) { check_records(sangay::transact(stream.items), expected, label); }
};

struct FlipField {
  const char* name;
  int word, high, low;
};

const FlipField kHeaderFields[] = {
    {"sync", 0, 47, 32},   {"type", 0, 31, 28},    {"length", 0, 27, 16},   {"seq", 0, 15, 0},
    {"tag", 1, 47, 40},    {"log2W", 1, 39, 37},   {"log2H", 1, 36, 34},    {"log2Cw", 1, 33, 31},
    {"log2Ch", 1, 30, 28}, {"component", 1, 27, 26}, {"QP", 1, 25, 20},    {"qscale", 1, 19, 4},
    {"H1 reserved", 1, 3, 0}, {"lambda", 2, 47, 24}, {"H2 reserved", 2, 23, 16}, {"header CRC", 2, 15, 0},
};

}  // namespace

TEST_CASE("header field flips drop the TU and the gap rule aborts it") {
  for (const auto& field : kHeaderFields)
    for (int bit : {field.low, field.high})
      for (int next_is_idle = 0; next_is_idle < 2; ++next_is_idle) {
        std::ostringstream label;
        label << "flip of " << field.name << " bit " << bit << (next_is_idle ? ", then IDLE" : ", then TU");
        Link link;
        link.table(0, 7, 0, link.table_a);
        auto words = link.tu(1, 7, sangay::ABORT_LINK, nullptr);
        words[field.word] ^= Word{1} << bit;
        REQUIRE(reference::header_crc(words[0], words[1], words[2]) != (words[2] & 0xFFFF) ||
                (words[0] >> 32) != reference::kSync);
        link.stream.add(words);
        link.stream.fill(4);

        // Nothing for seq 1 until a later header shows the gap
        auto early = link.expected;
        early.pop_back();
        check_records(sangay::transact(link.stream.items), early, label.str() + ", before the next header");

        if (next_is_idle) {
          link.stream.add(reference::idle_frame(2));
        } else {
          link.send_tu(2, 7, &link.table_a);
        }
        link.check(label.str());
      }
}

TEST_CASE("lost TABLE frame: gap abort for the TABLE and ABORT_TABLE for its TUs") {
  // The lost TABLE would have brought a new tag into the empty bank 1
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    link.send_tu(1, 7, &link.table_a);
    auto lost = reference::table_frame(2, 9, 1, link.table_b);
    lost[1] ^= Word{1} << 40;
    link.stream.add(lost);
    link.aborted(2, sangay::ABORT_LINK);
    link.stream.add(link.tu(3, 9, sangay::ABORT_TABLE, nullptr));
    link.stream.add(link.tu(4, 9, sangay::ABORT_TABLE, nullptr));
    link.send_tu(5, 7, &link.table_a);
    link.stream.add(link.tu(6, 9, sangay::ABORT_TABLE, nullptr));
    link.check("lost TABLE into an empty bank");
  }
  // The lost TABLE would have replaced tag 7 in bank 0 by tag 8
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    link.table(1, 9, 1, link.table_b);
    link.send_tu(2, 7, &link.table_a);
    link.send_tu(3, 9, &link.table_b);
    auto lost = reference::table_frame(4, 8, 0, link.table_b);
    lost[0] ^= Word{1} << 20;
    link.stream.add(lost);
    link.aborted(4, sangay::ABORT_LINK);
    link.stream.add(link.tu(5, 8, sangay::ABORT_TABLE, nullptr));
    link.send_tu(6, 9, &link.table_b);
    link.send_tu(7, 7, &link.table_a);
    link.stream.add(link.tu(8, 8, sangay::ABORT_TABLE, nullptr));
    link.check("lost TABLE replacing a tag");
  }
  // A TU before any TABLE
  {
    Link link;
    link.stream.add(link.tu(0, 7, sangay::ABORT_TABLE, nullptr));
    link.table(1, 7, 0, link.table_a);
    link.send_tu(2, 7, &link.table_a);
    link.check("TU before its TABLE");
  }
}

TEST_CASE("TABLE payload CRC error gives TABLE_FAIL and leaves its bank empty") {
  Link link;
  link.table(0, 7, 0, link.table_a);
  link.table(1, 9, 1, link.table_b);
  link.send_tu(2, 7, &link.table_a);
  auto broken = reference::table_frame(3, 12, 0, link.table_b);
  broken[10] ^= Word{1} << 5;
  link.stream.add(broken);
  link.aborted(3, sangay::TABLE_FAIL);
  link.stream.add(link.tu(4, 7, sangay::ABORT_TABLE, nullptr));
  link.stream.add(link.tu(5, 12, sangay::ABORT_TABLE, nullptr));
  link.send_tu(6, 9, &link.table_b);
  link.table(7, 12, 0, link.table_b);
  link.send_tu(8, 12, &link.table_b);
  link.check("TABLE with a payload CRC error");
}

TEST_CASE("sequence gaps of 1, 512 and 513") {
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    link.send_tu(1, 7, &link.table_a);
    link.aborted(2, sangay::ABORT_LINK);
    link.send_tu(3, 7, &link.table_a);
    link.check("TU after a gap of 1");
  }
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    link.send_tu(1, 7, &link.table_a);
    for (int seq = 2; seq < 514; ++seq) link.aborted(static_cast<uint16_t>(seq), sangay::ABORT_LINK);
    link.send_tu(514, 7, &link.table_a);
    link.send_tu(515, 7, &link.table_a);
    link.check("TU after a gap of 512");
  }
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    link.send_tu(1, 7, &link.table_a);
    auto [h, coeffs] = link.make_tu(515, 7);
    link.stream.add(reference::tu_frame(h, coeffs));
    link.stream.train();
    link.send_tu(2, 7, &link.table_a);
    link.check("TU after a gap of 513, then the expected number");
  }
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    link.stream.add(reference::idle_frame(1));
    link.stream.add(reference::idle_frame(2));
    link.aborted(1, sangay::ABORT_LINK);
    link.stream.add(reference::idle_frame(2));
    for (int seq = 2; seq < 514; ++seq) link.aborted(static_cast<uint16_t>(seq), sangay::ABORT_LINK);
    link.stream.add(reference::idle_frame(514));
    link.stream.add(reference::idle_frame(514 + 513));
    link.stream.train();
    link.send_tu(514, 7, &link.table_a);
    link.check("IDLE with gaps of 0, 1, 512 and 513");
  }
}

TEST_CASE("sequence numbers wrap modulo 65536") {
  Link link;
  for (int step = 1; step <= 128; ++step) {
    link.stream.add(reference::idle_frame(static_cast<uint16_t>(512 * step)));
    for (int seq = 512 * (step - 1); seq < 512 * step; ++seq) link.aborted(static_cast<uint16_t>(seq), sangay::ABORT_LINK);
  }
  link.table(0, 7, 0, link.table_a);
  link.send_tu(1, 7, &link.table_a);
  link.check("after 65536 aborted numbers");
}

TEST_CASE("payload CRC error gives ABORT_LINK in its own position") {
  Link link;
  link.table(0, 7, 0, link.table_a);
  link.send_tu(1, 7, &link.table_a);
  auto words = link.tu(2, 7, sangay::ABORT_LINK, nullptr);
  words[3] ^= Word{1} << 3;
  link.stream.add(words);
  link.check("stream ending after the bad payload");
  link.send_tu(3, 7, &link.table_a);
  link.check("bad payload followed by a TU");

  // CRC slots of a 4x4 TU: slot 16 in bits 31:16 and slot 17 in bits 47:32 of the last word
  for (int bit : {16, 31, 32, 47}) {
    Link tail;
    tail.table(0, 7, 0, tail.table_a);
    TuHeader h = make_header({0, 2, 2, 2, 2}, 30, 20000, 500);
    h.seq = 1;
    h.tag = 7;
    auto last = reference::tu_frame(h, safe_coeffs(tail.random, 16, 1));
    last.back() ^= Word{1} << bit;
    tail.stream.add(last);
    tail.aborted(1, sangay::ABORT_LINK);
    tail.send_tu(2, 7, &tail.table_a);
    tail.check("flip of last payload word bit " + std::to_string(bit));
  }
}

struct BadHeader {
  const char* name;
  Shape shape;
  int h1_reserved, h2_reserved;
};

void check_abort_header(const BadHeader& bad) {
  Link link;
  link.table(0, 7, 0, link.table_a);
  link.send_tu(1, 7, &link.table_a);
  TuHeader h = make_header(bad.shape, 30, 20000, 500);
  h.seq = 2;
  h.tag = 7;
  auto coeffs = safe_coeffs(link.random, coded_count(h), 2);
  Word h1 = reference::tu_word1(h) | static_cast<Word>(bad.h1_reserved);
  Word h2 = reference::tu_word2(h) | (static_cast<Word>(bad.h2_reserved) << 16);
  link.stream.add(reference::tu_frame_raw(h1, h2, 2, reference::tu_length(coded_count(h)), coeffs));
  link.aborted(2, sangay::ABORT_HEADER);
  link.send_tu(3, 7, &link.table_a);
  link.check(bad.name);
}

TEST_CASE("invalid header fields give ABORT_HEADER") {
  const BadHeader cases[] = {
      {"component 3", {3, 3, 3, 3, 3}, 0, 0},
      {"log2W 7", {0, 7, 5, 5, 5}, 0, 0},
      {"log2W 1", {0, 1, 2, 2, 2}, 0, 0},
      {"log2H 7", {1, 3, 7, 3, 5}, 0, 0},
      {"coded width below the rule", {0, 4, 4, 3, 4}, 0, 0},
      {"coded width above the TU", {0, 3, 3, 4, 3}, 0, 0},
      {"coded height below the rule", {2, 2, 5, 2, 4}, 0, 0},
      {"chroma with SBT zero-out", {1, 5, 4, 4, 4}, 0, 0},
      {"64-wide luma coded 16 wide", {0, 6, 4, 4, 4}, 0, 0},
  };
  for (const auto& bad : cases) check_abort_header(bad);
}

// Kept apart because the specification gives these only as a range of 0 and
// as the SBT rule applied to each side.
TEST_CASE("ABORT_HEADER for reserved bits and a half-SBT coded size") {
  const BadHeader cases[] = {
      {"H1 reserved bits", {0, 3, 3, 3, 3}, 5, 0},
      {"H2 reserved bits", {0, 3, 3, 3, 3}, 0, 0x80},
      {"32x32 luma coded 16x32", {0, 5, 5, 4, 5}, 0, 0},
  };
  for (const auto& bad : cases) check_abort_header(bad);
}

// The coded-size fields hold 3 bits, so 6 and 7 can be sent. A length that
// matches such sizes passes framing and the TU is refused as a header fault;
// a length above 344 is a failed header.
TEST_CASE("coded sizes above 32 in the header") {
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    TuHeader h = make_header({0, 6, 2, 6, 2}, 30, 20000, 500);
    h.seq = 1;
    h.tag = 7;
    auto coeffs = safe_coeffs(link.random, coded_count(h), 2);
    link.stream.add(reference::tu_frame_raw(reference::tu_word1(h), reference::tu_word2(h), 1,
                                            reference::tu_length(coded_count(h)), coeffs));
    link.aborted(1, sangay::ABORT_HEADER);
    link.send_tu(2, 7, &link.table_a);
    link.check("64x4 coded 64x4, length 86");
  }
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    TuHeader h = make_header({0, 6, 5, 7, 5}, 30, 20000, 500);
    Word h0 = reference::header_word0(sangay::FT_TU, reference::tu_length(128 * 32), 1);
    link.stream.add({h0, reference::tu_word1(h), reference::with_crc(h0, reference::tu_word1(h), reference::tu_word2(h))});
    link.aborted(1, sangay::ABORT_LINK);
    link.send_tu(2, 7, &link.table_a);
    link.check("coded width 128, length 1366");
  }
}

TEST_CASE("headers with a good CRC but a bad length or type are failed headers") {
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    auto [h, coeffs] = link.make_tu(1, 7);
    int count = coded_count(h);
    coeffs.push_back(0);
    coeffs.push_back(0);
    coeffs.push_back(0);
    link.stream.add(reference::tu_frame_raw(reference::tu_word1(h), reference::tu_word2(h), 1, reference::tu_length(count) + 1, coeffs));
    link.aborted(1, sangay::ABORT_LINK);
    link.send_tu(2, 7, &link.table_a);
    link.check("TU length one word long");
  }
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    link.stream.add({reference::header_word0(2, 111, 1), Word{9} << 40, 0});
    auto& words = link.stream.items;
    words.back().word = reference::with_crc(words[words.size() - 3].word, words[words.size() - 2].word, 0);
    link.aborted(1, sangay::ABORT_LINK);
    link.send_tu(2, 7, &link.table_a);
    link.check("TABLE length 111");
  }
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    Word h0 = reference::header_word0(5, 0, 1);
    link.stream.add({h0, 0, reference::with_crc(h0, 0, 0)});
    link.send_tu(1, 7, &link.table_a);
    link.check("reserved type 5");
  }
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    Word h0 = reference::header_word0(3, 1, 1);
    link.stream.add({h0, 0, reference::with_crc(h0, 0, 0), 0});
    link.send_tu(1, 7, &link.table_a);
    link.check("IDLE with length 1");
  }
}

TEST_CASE("RX_FAULT in a header and in a payload") {
  for (int cut = 1; cut <= 2; ++cut) {
    Link link;
    link.table(0, 7, 0, link.table_a);
    link.send_tu(1, 7, &link.table_a);
    auto words = link.tu(2, 7, sangay::ABORT_LINK, nullptr);
    link.stream.add({words.begin(), words.begin() + cut});
    link.stream.event(HostItem::RX_FAULT);
    link.stream.add({words.begin() + cut, words.end()});
    link.stream.train();
    auto before = link.expected;
    before.pop_back();
    check_records(sangay::transact(link.stream.items), before, "fault after header word " + std::to_string(cut));
    link.send_tu(3, 7, &link.table_a);
    link.check("fault after header word " + std::to_string(cut) + ", then a TU");
  }
  for (int cut : {3, 4, 5}) {
    Link link;
    link.table(0, 7, 0, link.table_a);
    link.send_tu(1, 7, &link.table_a);
    TuHeader h = make_header({0, 3, 3, 3, 3}, 30, 20000, 500);
    h.seq = 2;
    h.tag = 7;
    auto words = reference::tu_frame(h, safe_coeffs(link.random, 64, 1));
    link.aborted(2, sangay::ABORT_LINK);
    link.stream.add({words.begin(), words.begin() + cut});
    link.stream.event(HostItem::RX_FAULT);
    link.stream.add({words.begin() + cut, words.end()});
    link.stream.train();
    std::string label = "fault after " + std::to_string(cut - 3) + " payload words";
    link.check(label + ", before the next header");
    link.send_tu(3, 7, &link.table_a);
    link.check(label + ", then a TU");
  }
  {
    Link link;
    link.table(0, 7, 0, link.table_a);
    link.send_tu(1, 7, &link.table_a);
    link.stream.event(HostItem::RX_FAULT);
    link.stream.train();
    link.send_tu(2, 7, &link.table_a);
    link.check("fault between frames");
  }
}

TEST_CASE("results of both banks equal rdoq with the named table") {
  Link link;
  link.table(0, 7, 0, link.table_a);
  link.table(1, 9, 1, link.table_b);
  uint16_t seq = 2;
  for (int i = 0; i < 300; ++i, ++seq) {
    bool second = link.random() & 1;
    link.send_tu(seq, second ? 9 : 7, second ? &link.table_b : &link.table_a);
    if (i % 37 == 5) link.stream.fill(static_cast<int>(link.random() % 5));
    if (i % 53 == 7) link.stream.add(reference::idle_frame(static_cast<uint16_t>(seq + 1)));
  }
  link.check("300 TUs over two banks");
}

TEST_CASE("host at zero credits recovers from outages without deadlock") {
  std::mt19937_64 random(0x5A3C0200);
  sangay::RateTable table_a = estimate_table(random);
  sangay::RateTable table_c = random_table(random);
  static const Shape shapes[] = {{0, 2, 2, 2, 2}, {1, 2, 2, 2, 2}, {0, 3, 3, 3, 3}, {0, 4, 3, 4, 3},
                                 {2, 3, 4, 3, 4}, {0, 4, 4, 4, 4}, {0, 5, 4, 4, 4}, {0, 5, 5, 5, 5}};

  enum Outage { NONE, WHOLE_WINDOW, LAST_FRAME, FIRST_HALF, CUT_MID_PAYLOAD };
  std::map<int, Outage> outages = {{2, WHOLE_WINDOW}, {4, LAST_FRAME}, {6, FIRST_HALF}, {8, CUT_MID_PAYLOAD},
                                   {9, WHOLE_WINDOW}, {11, LAST_FRAME}};
  const int tu_total = 2500;

  Stream stream;
  stream.train();
  std::vector<Expected> expected;
  std::deque<std::pair<uint16_t, int>> in_flight;  // seq, cost
  int units = 0;
  uint16_t next_seq = 0;
  int tus_sent = 0;
  int burst = 0;
  size_t records_seen = 0;
  bool idle_pending = false;
  bool deadlock = false;
  int idle_recoveries = 0;
  int largest_gap = 0;
  int fullest = 0;
  bool second_table = false;
  std::optional<Expected> pending;

  auto send_table = [&](uint8_t tag, int bank, const sangay::RateTable& rates) {
    stream.add(reference::table_frame(next_seq, tag, bank, rates));
    expected.push_back(bare(next_seq, sangay::TABLE_OK));
    in_flight.push_back({next_seq, 348});
    units += 348;
    ++next_seq;
  };
  send_table(7, 0, table_a);

  for (int turn = 0; turn < 400; ++turn) {
    auto records = sangay::transact(stream.items);
    bool progress = records.size() > records_seen;
    REQUIRE(records.size() >= records_seen);
    for (size_t i = records_seen; i < records.size(); ++i) {
      CHECK_MSG(records[i].result.seq == static_cast<uint16_t>(i), "record " << i << " has seq " << records[i].result.seq);
    }
    records_seen = records.size();

    // Credits come back only by retired number
    while (!in_flight.empty() && in_flight.front().first < records_seen) {
      units -= in_flight.front().second;
      in_flight.pop_front();
    }
    if (tus_sent == tu_total && in_flight.empty()) break;

    if (!progress && idle_pending) {
      deadlock = true;
      break;
    }

    // Send until the window is full
    std::vector<std::vector<Word>> frames;
    std::vector<size_t> frame_records;
    if (burst == 7 && !second_table && in_flight.empty()) {
      send_table(11, 1, table_c);
      second_table = true;
    }
    while (tus_sent < tu_total) {
      // A TU that does not fit waits for the next turn, so the host really
      // sits at zero credits.
      if (!pending) {
        // Bursts 1 and 2 are all 4x4, so the outage in burst 2 loses the largest
        // window that a host can fill, 384 frames.
        const Shape& shape = (burst == 1 || burst == 2) ? shapes[random() % 2] : shapes[random() % 8];
        TuHeader h = make_header(shape, static_cast<uint8_t>(22 + random() % 16),
                                 static_cast<uint16_t>(4000 + random() % 40000), static_cast<uint32_t>(random() % 80000));
        pending = Expected{0, 0, true, h, safe_coeffs(random, coded_count(h), static_cast<int>(random() % 5)), nullptr};
      }
      int cost = coded_count(pending->header) + 16;
      if (units + cost > reference::kWindowUnits || static_cast<int>(in_flight.size()) + 1 > reference::kWindowFrames) break;
      Expected e = *pending;
      pending.reset();
      bool use_c = second_table && (random() & 1);
      e.seq = next_seq++;
      e.header.seq = e.seq;
      e.header.tag = use_c ? 11 : 7;
      e.table = use_c ? &table_c : &table_a;
      e.status = reference::rdoq(e.header, e.coeffs, *e.table).status;
      expected.push_back(e);
      frame_records.push_back(expected.size() - 1);
      frames.push_back(reference::tu_frame(e.header, e.coeffs));
      in_flight.push_back({e.seq, cost});
      units += cost;
      ++tus_sent;
    }

    fullest = std::max(fullest, units);
    if (frames.empty()) {
      if (!progress) {
        // Zero credits and nothing returned: an IDLE shows the board the gap.
        stream.add(reference::idle_frame(next_seq));
        idle_pending = true;
        ++idle_recoveries;
        largest_gap = std::max<int>(largest_gap, static_cast<int>(in_flight.size()));
      }
      continue;
    }
    idle_pending = false;

    Outage outage = outages.count(burst) ? outages[burst] : NONE;
    size_t count = frames.size();
    for (size_t i = 0; i < count; ++i) {
      bool lost = (outage == WHOLE_WINDOW) || (outage == LAST_FRAME && i == count - 1) ||
                  (outage == FIRST_HALF && i < count / 2) || (outage == CUT_MID_PAYLOAD && i > count / 2);
      bool cut = outage == CUT_MID_PAYLOAD && i == count / 2;
      bool fault_here = (outage == WHOLE_WINDOW && i == 0) || (outage == LAST_FRAME && i == count - 1) ||
                        (outage == FIRST_HALF && i == 0);
      if (fault_here) stream.event(HostItem::RX_FAULT);
      if (lost || cut) {
        expected[frame_records[i]].status = sangay::ABORT_LINK;
        expected[frame_records[i]].has_tu = false;
      }
      if (cut) {
        stream.add({frames[i].begin(), frames[i].begin() + 4});
        stream.event(HostItem::RX_FAULT);
      } else if (!lost) {
        stream.add(frames[i]);
      }
      bool outage_ends = (outage == WHOLE_WINDOW && i == count - 1) || (outage == LAST_FRAME && i == count - 1) ||
                         (outage == FIRST_HALF && i + 1 == count / 2) || (outage == CUT_MID_PAYLOAD && i == count - 1);
      if (outage_ends) stream.train();
    }
    ++burst;
  }

  CHECK_MSG(!deadlock, "deadlock: zero credits and no record after an IDLE, " << records_seen << " records of "
                                                                              << expected.size());
  CHECK_MSG(tus_sent == tu_total, tus_sent << " of " << tu_total << " TUs sent");
  std::cout << "  " << burst << " bursts, " << expected.size() << " records, fullest window " << fullest
            << " units, " << idle_recoveries << " IDLE frames sent at zero credits, largest gap " << largest_gap << "\n";
  CHECK_MSG(second_table, "the second TABLE was never sent");
  CHECK_MSG(idle_recoveries >= 2, "the host never sat at zero credits after an outage");
  CHECK_MSG(fullest > reference::kWindowUnits - 1040, "the window was never filled");
  CHECK_MSG(largest_gap >= 380, "largest gap after an outage only " << largest_gap);
  CHECK_MSG(burst >= 12, "only " << burst << " bursts, so some outages were not exercised");
  check_records(sangay::transact(stream.items), expected, "zero-credit host");
}

#include <random>
#include <sstream>

#include "harness.hpp"
#include "reference.hpp"
#include "sangay/model.hpp"
#include "support.hpp"

using reference::bits_of;
using sangay::TuHeader;
using sangay::TuResult;
using sangay::Word;

namespace {

const char kCheckString[] = "123456789";

uint16_t own_crc16_of_string() {
  uint16_t crc = 0xFFFF;
  for (const char* c = kCheckString; *c; ++c) crc = reference::crc16(crc, static_cast<uint8_t>(*c), 8);
  return crc;
}

uint32_t own_crc32_of_string() {
  uint32_t crc = 0xFFFFFFFFu;
  for (const char* c = kCheckString; *c; ++c) crc = reference::crc32(crc, static_cast<uint8_t>(*c), 8);
  return crc;
}

std::string hex(uint64_t value) {
  std::ostringstream out;
  out << "0x" << std::hex << value;
  return out.str();
}

// Field by field: value, word, high bit, low bit
struct Field {
  const char* name;
  int word, high, low;
  uint64_t value;
};

}  // namespace

TEST_CASE("CRC-16 and CRC-32 check values and bit-serial vectors") {
  CHECK_EQ(own_crc16_of_string(), uint16_t{0x29B1});
  CHECK_EQ(own_crc32_of_string(), uint32_t{0x0376E6E7});

  uint16_t crc16 = 0xFFFF;
  uint32_t crc32 = 0xFFFFFFFFu;
  for (const char* c = kCheckString; *c; ++c) {
    crc16 = sangay::crc16_bits(crc16, static_cast<uint8_t>(*c), 8);
    crc32 = sangay::crc32_bits(crc32, static_cast<uint8_t>(*c), 8);
  }
  CHECK_MSG(crc16 == 0x29B1, "model CRC-16 of 123456789 is " << hex(crc16));
  CHECK_MSG(crc32 == 0x0376E6E7u, "model CRC-32 of 123456789 is " << hex(crc32));

  // The 72 bits in one call, as the model would see a 64-bit chunk then 8
  uint64_t first = 0;
  for (int i = 0; i < 8; ++i) first = (first << 8) | static_cast<uint8_t>(kCheckString[i]);
  uint16_t chunked16 = sangay::crc16_bits(sangay::crc16_bits(0xFFFF, first, 64), '9', 8);
  uint32_t chunked32 = sangay::crc32_bits(sangay::crc32_bits(0xFFFFFFFFu, first, 64), '9', 8);
  CHECK_EQ(chunked16, uint16_t{0x29B1});
  CHECK_EQ(chunked32, uint32_t{0x0376E6E7});

  std::mt19937_64 random(0x5A3C0010);
  for (int trial = 0; trial < 20000; ++trial) {
    int nbits = 1 + static_cast<int>(random() % 64);
    uint64_t value = random();
    if (nbits < 64) value &= (uint64_t{1} << nbits) - 1;
    uint16_t seed16 = static_cast<uint16_t>(random());
    uint32_t seed32 = static_cast<uint32_t>(random());
    uint16_t got16 = sangay::crc16_bits(seed16, value, nbits);
    uint32_t got32 = sangay::crc32_bits(seed32, value, nbits);
    uint16_t want16 = reference::crc16(seed16, value, nbits);
    uint32_t want32 = reference::crc32(seed32, value, nbits);
    CHECK_MSG(got16 == want16, "crc16_bits(" << hex(seed16) << ", " << hex(value) << ", " << nbits << ") = " << hex(got16)
                                             << ", expected " << hex(want16));
    CHECK_MSG(got32 == want32, "crc32_bits(" << hex(seed32) << ", " << hex(value) << ", " << nbits << ") = " << hex(got32)
                                             << ", expected " << hex(want32));
  }

  for (int trial = 0; trial < 2000; ++trial) {
    Word h0 = random() & 0xFFFFFFFFFFFFull, h1 = random() & 0xFFFFFFFFFFFFull, h2 = random() & 0xFFFFFFFFFFFFull;
    CHECK_EQ(sangay::header_crc(h0, h1, h2), reference::header_crc(h0, h1, h2));
  }
  // Bits of H2 below 16 hold the CRC itself and are not covered
  CHECK_EQ(sangay::header_crc(1, 2, 0x123400000000ull), sangay::header_crc(1, 2, 0x12340000FFFFull));
}

TEST_CASE("TU frame field positions and payload") {
  TuHeader h;
  h.seq = 0xBEEF;
  h.tag = 0xA5;
  h.log2w = 6;
  h.log2h = 4;
  h.log2cw = 5;
  h.log2ch = 4;
  h.comp = 2;
  h.qp = 0x2B;
  h.qscale = 0xC3D2;
  h.lambda = 0xF1E2D3;
  std::mt19937_64 random(0x5A3C0011);
  auto coeffs = random_coeffs(random, coded_count(h), 1);
  coeffs[0] = -32768;
  coeffs[1] = 32767;
  coeffs[2] = -1;
  auto words = sangay::encode_tu(h, coeffs);

  int count = 512;
  int length = (count + 2 + 2) / 3;
  REQUIRE(words.size() == static_cast<size_t>(3 + length));
  for (Word word : words) CHECK_MSG((word >> 48) == 0, "bits above 47 set in " << hex(word));

  const Field fields[] = {
      {"sync", 0, 47, 32, 0x5A3C},   {"type", 0, 31, 28, 1},        {"length", 0, 27, 16, uint64_t(length)},
      {"seq", 0, 15, 0, 0xBEEF},     {"tag", 1, 47, 40, 0xA5},      {"log2W", 1, 39, 37, 6},
      {"log2H", 1, 36, 34, 4},       {"log2Cw", 1, 33, 31, 5},      {"log2Ch", 1, 30, 28, 4},
      {"component", 1, 27, 26, 2},   {"QP", 1, 25, 20, 0x2B},       {"qscale", 1, 19, 4, 0xC3D2},
      {"H1 reserved", 1, 3, 0, 0},   {"lambda", 2, 47, 24, 0xF1E2D3}, {"H2 reserved", 2, 23, 16, 0},
  };
  for (const auto& field : fields)
    CHECK_MSG(bits_of(words[field.word], field.high, field.low) == field.value,
              field.name << " at H" << field.word << "[" << field.high << ":" << field.low << "] is "
                         << hex(bits_of(words[field.word], field.high, field.low)) << ", expected " << hex(field.value));
  CHECK_EQ(bits_of(words[2], 15, 0), uint64_t{reference::header_crc(words[0], words[1], words[2])});

  auto slots = reference::unpack_slots(words, 3, 3 * length);
  for (int j = 0; j < count; ++j)
    CHECK_MSG(slots[j] == static_cast<uint16_t>(coeffs[j]), "coefficient slot " << j);
  uint32_t crc = 0xFFFFFFFFu;
  for (int j = 0; j < count; ++j) crc = reference::crc32(crc, slots[j], 16);
  CHECK_MSG(slots[count] == (crc & 0xFFFF), "payload CRC low half " << hex(slots[count]) << ", expected " << hex(crc & 0xFFFF));
  CHECK_MSG(slots[count + 1] == (crc >> 16), "payload CRC high half");
  for (size_t j = count + 2; j < slots.size(); ++j) CHECK_MSG(slots[j] == 0, "fill slot " << j);

  CHECK(words == reference::tu_frame(h, coeffs));

  // Every size: length and word count
  for (const Shape& shape : all_shapes()) {
    TuHeader sized = make_header(shape, 20, 100, 100);
    auto frame = sangay::encode_tu(sized, std::vector<int16_t>(coded_count(sized), 3));
    int expected_length = (coded_count(sized) + 2 + 2) / 3;
    CHECK_MSG(frame.size() == size_t(3 + expected_length), describe(sized) << ": " << frame.size() << " words");
    if (!frame.empty()) CHECK_EQ(bits_of(frame[0], 27, 16), uint64_t(expected_length));
    CHECK_MSG(frame == reference::tu_frame(sized, std::vector<int16_t>(coded_count(sized), 3)), describe(sized));
  }
}

TEST_CASE("TABLE, IDLE and LINKCTL frame field positions") {
  std::mt19937_64 random(0x5A3C0012);
  auto table = random_table(random);
  for (int bank = 0; bank < 2; ++bank) {
    auto words = sangay::encode_table(0x1234, 0x9C, bank, table);
    REQUIRE(words.size() == 3 + 112);
    CHECK_EQ(bits_of(words[0], 47, 32), uint64_t{0x5A3C});
    CHECK_EQ(bits_of(words[0], 31, 28), uint64_t{2});
    CHECK_EQ(bits_of(words[0], 27, 16), uint64_t{112});
    CHECK_EQ(bits_of(words[0], 15, 0), uint64_t{0x1234});
    CHECK_EQ(bits_of(words[1], 47, 40), uint64_t{0x9C});
    CHECK_EQ(bits_of(words[1], 39, 39), uint64_t(bank));
    CHECK_EQ(bits_of(words[1], 38, 0), uint64_t{0});
    CHECK_EQ(bits_of(words[2], 47, 16), uint64_t{0});
    CHECK_EQ(bits_of(words[2], 15, 0), uint64_t{reference::header_crc(words[0], words[1], words[2])});
    auto slots = reference::unpack_slots(words, 3, 336);
    uint32_t crc = 0xFFFFFFFFu;
    for (int i = 0; i < sangay::kContexts; ++i) {
      CHECK_MSG(slots[2 * i] == table.rate[i][0] && slots[2 * i + 1] == table.rate[i][1], "rate slots of context " << i);
      crc = reference::crc32(crc, slots[2 * i], 16);
      crc = reference::crc32(crc, slots[2 * i + 1], 16);
    }
    CHECK_EQ(slots[332], uint16_t(crc & 0xFFFF));
    CHECK_EQ(slots[333], uint16_t(crc >> 16));
    CHECK_EQ(slots[334], uint16_t{0});
    CHECK_EQ(slots[335], uint16_t{0});
    CHECK(words == reference::table_frame(0x1234, 0x9C, bank, table));
  }

  auto idle = sangay::encode_idle(0xFEDC);
  REQUIRE(idle.size() == 3);
  CHECK_EQ(bits_of(idle[0], 47, 32), uint64_t{0x5A3C});
  CHECK_EQ(bits_of(idle[0], 31, 28), uint64_t{3});
  CHECK_EQ(bits_of(idle[0], 27, 16), uint64_t{0});
  CHECK_EQ(bits_of(idle[0], 15, 0), uint64_t{0xFEDC});
  CHECK_EQ(bits_of(idle[2], 15, 0), uint64_t{reference::header_crc(idle[0], idle[1], idle[2])});
  CHECK(idle == reference::idle_frame(0xFEDC));

  for (int flags = 0; flags < 4; ++flags) {
    bool train = flags & 1, aligned = flags & 2;
    auto control = sangay::encode_linkctl(train, aligned);
    REQUIRE(control.size() == 3);
    CHECK_EQ(bits_of(control[0], 47, 32), uint64_t{0x5A3C});
    CHECK_EQ(bits_of(control[0], 31, 28), uint64_t{4});
    CHECK_EQ(bits_of(control[0], 27, 0), uint64_t{0});
    CHECK_EQ(bits_of(control[1], 47, 47), uint64_t(train));
    CHECK_EQ(bits_of(control[1], 46, 46), uint64_t(aligned));
    CHECK_EQ(bits_of(control[1], 45, 0), uint64_t{0});
    CHECK_EQ(bits_of(control[2], 15, 0), uint64_t{reference::header_crc(control[0], control[1], control[2])});
    CHECK(control == reference::linkctl_frame(train, aligned));
  }
}

TEST_CASE("RESULT frame field positions and round trip") {
  std::mt19937_64 random(0x5A3C0013);
  auto table = estimate_table(random);

  // OK result of a 16x8 TU with the fields at their widest
  TuHeader h = make_header({0, 4, 3, 4, 3}, 27, 9000, 3000);
  h.seq = 0x7777;
  auto coeffs = random_coeffs(random, coded_count(h), 2);
  TuResult r = sangay::rdoq(h, coeffs, table);
  REQUIRE(r.status == sangay::OK);
  r.seq = 0x7777;
  r.bins = 0x7FF;
  r.bits = 0x3FFFFFFF;
  r.distortion = 0xFFFFFFFFFFFFull;
  r.last_x = 13;
  r.last_y = 6;
  auto words = sangay::encode_result(r);
  int flag_slots = 1;
  size_t expected_words = 3 + (128 + flag_slots + 2 + 2) / 3;
  REQUIRE(words.size() == expected_words);
  CHECK_EQ(bits_of(words[0], 47, 32), uint64_t{0x5A3C});
  CHECK_EQ(bits_of(words[0], 31, 30), uint64_t{2});
  CHECK_EQ(bits_of(words[0], 29, 26), uint64_t{0});
  CHECK_EQ(bits_of(words[0], 25, 24), uint64_t{2});
  CHECK_EQ(bits_of(words[0], 23, 22), uint64_t{1});
  CHECK_EQ(bits_of(words[0], 21, 17), uint64_t{13});
  CHECK_EQ(bits_of(words[0], 16, 16), uint64_t{0});
  CHECK_EQ(bits_of(words[0], 15, 0), uint64_t{0x7777});
  CHECK_EQ(bits_of(words[1], 47, 43), uint64_t{6});
  CHECK_EQ(bits_of(words[1], 42, 32), uint64_t{0x7FF});
  CHECK_EQ(bits_of(words[1], 31, 30), uint64_t{0});
  CHECK_EQ(bits_of(words[1], 29, 0), uint64_t{0x3FFFFFFF});
  CHECK_EQ(bits_of(words[2], 47, 0), uint64_t{0xFFFFFFFFFFFFull});
  auto slots = reference::unpack_slots(words, 3, 3 * (words.size() - 3));
  for (int j = 0; j < 128; ++j) CHECK_MSG(slots[j] == static_cast<uint16_t>(r.levels[j]), "level slot " << j);
  uint16_t flags = 0;
  for (int b = 0; b < 8; ++b) flags |= static_cast<uint16_t>(r.csbf[b] << b);
  CHECK_EQ(slots[128], flags);
  CHECK(words == reference::result_frame(r));

  size_t pos = 0;
  TuResult back;
  CHECK(sangay::decode_result(words, pos, back));
  CHECK_EQ(pos, words.size());
  check_same_result(back, r, "decoded OK result");
  CHECK_EQ(back.seq, r.seq);

  // One subblock: no flag slot
  TuHeader small = make_header({1, 2, 2, 2, 2}, 10, 30000, 10);
  TuResult tiny = sangay::rdoq(small, {500, -300, 0, 0, 200, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 7000}, table);
  REQUIRE(tiny.status == sangay::OK);
  auto tiny_words = sangay::encode_result(tiny);
  CHECK_EQ(tiny_words.size(), size_t{3 + 6});
  CHECK(tiny_words == reference::result_frame(tiny));

  // 32x32: four flag slots, bit b of slot s for subblock 16s + b
  TuHeader large = make_header({0, 5, 5, 5, 5}, 30, 20000, 100);
  TuResult wide = sangay::rdoq(large, random_coeffs(random, 1024, 0), table);
  REQUIRE(wide.status == sangay::OK);
  auto wide_words = sangay::encode_result(wide);
  CHECK_EQ(wide_words.size(), size_t{3 + (1024 + 4 + 2 + 2) / 3});
  auto wide_slots = reference::unpack_slots(wide_words, 3, 3 * (wide_words.size() - 3));
  for (int b = 0; b < 64; ++b)
    CHECK_MSG(((wide_slots[1024 + b / 16] >> (b % 16)) & 1) == wide.csbf[b], "flag of subblock " << b);
  CHECK(wide_words == reference::result_frame(wide));

  // Other statuses carry only the CRC and zero fields
  for (uint8_t status = 1; status < 8; ++status) {
    TuResult other;
    other.seq = static_cast<uint16_t>(0x100 + status);
    other.status = status;
    auto other_words = sangay::encode_result(other);
    CHECK_MSG(other_words.size() == 4, "status " << int(status) << ": " << other_words.size() << " words");
    CHECK_MSG(other_words == reference::result_frame(other), "status " << int(status) << " frame");
    size_t at = 0;
    TuResult decoded;
    CHECK(sangay::decode_result(other_words, at, decoded));
    CHECK_EQ(decoded.seq, other.seq);
    CHECK_EQ(decoded.status, status);
    CHECK(decoded.levels.empty());
  }

  // OK_EMPTY from the scan: the frame keeps no distortion
  TuHeader empty_header = make_header({0, 3, 3, 3, 3}, 0, 1, 100);
  TuResult empty = sangay::rdoq(empty_header, std::vector<int16_t>(64, 5), table);
  REQUIRE(empty.status == sangay::OK_EMPTY);
  auto empty_words = sangay::encode_result(empty);
  REQUIRE(empty_words.size() == 4);
  CHECK_MSG(bits_of(empty_words[0], 25, 16) == 0 && empty_words[1] == 0 && empty_words[2] == 0,
            "OK_EMPTY frame carries fields other than sync, type, status and seq");
  CHECK(empty_words == reference::result_frame(empty));

  // Several frames back to back, then a corrupted one
  std::vector<Word> stream = tiny_words;
  stream.insert(stream.end(), words.begin(), words.end());
  size_t at = 0;
  TuResult first, second;
  CHECK(sangay::decode_result(stream, at, first));
  CHECK(sangay::decode_result(stream, at, second));
  CHECK_EQ(at, stream.size());
  check_same_result(first, tiny, "first of two");
  check_same_result(second, r, "second of two");

  for (size_t word = 0; word < words.size(); ++word)
    for (int bit : {0, 17, 47}) {
      auto bad = words;
      bad[word] ^= Word{1} << bit;
      size_t start = 0;
      TuResult ignored;
      bool accepted = sangay::decode_result(bad, start, ignored);
      // A flip in a fill slot is not covered by the CRC
      bool fill = word == words.size() - 1 && bit >= 16 * ((128 + 1 + 2) % 3) && ((128 + 1 + 2) % 3) != 0;
      if (!fill) CHECK_MSG(!accepted, "flip of word " << word << " bit " << bit << " accepted");
    }
}

TEST_CASE("STATUS words and training pattern") {
  sangay::StatusFields s;
  s.retired = 0xA1B2;
  s.fault_point = 0xC3D4;
  s.tag[0] = 0x5E;
  s.tag[1] = 0xF6;
  s.state[0] = 2;
  s.state[1] = 3;
  s.rx_aligned = true;
  s.rx_clock = false;
  s.retrain_count = 1023;
  s.expected = 0x9ABC;
  auto words = sangay::encode_status(s);
  CHECK_EQ(bits_of(words[0], 47, 32), uint64_t{0xA1B2});
  CHECK_EQ(bits_of(words[0], 31, 16), uint64_t{0xC3D4});
  CHECK_EQ(bits_of(words[0], 15, 8), uint64_t{0x5E});
  CHECK_EQ(bits_of(words[0], 7, 0), uint64_t{0xF6});
  CHECK_EQ(bits_of(words[1], 47, 46), uint64_t{2});
  CHECK_EQ(bits_of(words[1], 45, 44), uint64_t{3});
  CHECK_EQ(bits_of(words[1], 43, 43), uint64_t{1});
  CHECK_EQ(bits_of(words[1], 42, 42), uint64_t{0});
  CHECK_EQ(bits_of(words[1], 41, 32), uint64_t{1023});
  CHECK_EQ(bits_of(words[1], 31, 16), uint64_t{0x9ABC});
  CHECK(words == reference::status_words(s));

  sangay::StatusFields back;
  CHECK(sangay::decode_status(words[0], words[1], back));
  CHECK_EQ(back.retired, s.retired);
  CHECK_EQ(back.fault_point, s.fault_point);
  CHECK_EQ(back.tag[0], s.tag[0]);
  CHECK_EQ(back.tag[1], s.tag[1]);
  CHECK_EQ(back.state[0], s.state[0]);
  CHECK_EQ(back.state[1], s.state[1]);
  CHECK_EQ(back.rx_aligned, s.rx_aligned);
  CHECK_EQ(back.rx_clock, s.rx_clock);
  CHECK_EQ(back.retrain_count, s.retrain_count);
  CHECK_EQ(back.expected, s.expected);
  for (int word = 0; word < 2; ++word)
    for (int bit = 0; bit < 48; ++bit) {
      auto bad = words;
      bad[word] ^= Word{1} << bit;
      sangay::StatusFields ignored;
      CHECK_MSG(!sangay::decode_status(bad[0], bad[1], ignored), "STATUS flip of S" << word << " bit " << bit << " accepted");
    }

  sangay::StatusFields reset;
  CHECK_EQ(reset.retired, uint16_t{0xFFFF});
  CHECK(sangay::encode_status(reset) == reference::status_words(reset));

  auto training = sangay::training_words();
  CHECK(training == reference::training_period());
  for (Word word : training) CHECK(bits_of(word, 47, 32) != 0x5A3C);

  // 32-bit sequence of one pair: every rotation distinct, at least 14 apart
  for (int pair = 0; pair < 12; ++pair) {
    uint32_t sequence = 0;
    for (int k = 0; k < 8; ++k)
      for (int b = 0; b < 4; ++b) sequence |= uint32_t((training[k] >> (4 * pair + b)) & 1) << (4 * k + b);
    int closest = 32;
    for (int a = 0; a < 32; ++a)
      for (int b = a + 1; b < 32; ++b) {
        uint32_t ra = (sequence >> a) | (a ? sequence << (32 - a) : 0);
        uint32_t rb = (sequence >> b) | (sequence << (32 - b));
        closest = std::min(closest, __builtin_popcount(ra ^ rb));
      }
    CHECK_MSG(closest >= 14, "pair " << pair << ": rotations only " << closest << " bits apart");
  }
}

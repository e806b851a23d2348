#include "sangay/model.hpp"

#include <stdexcept>

namespace sangay {

// CRC
uint16_t crc16_bits(uint16_t crc, uint64_t value, int nbits)
{
  for (int i = nbits - 1; i >= 0; --i) {
    unsigned feedback = ((crc >> 15) ^ (value >> i)) & 1u;
    crc = uint16_t(crc << 1);
    if (feedback) crc ^= 0x1021;
  }
  return crc;
}

uint32_t crc32_bits(uint32_t crc, uint64_t value, int nbits)
{
  for (int i = nbits - 1; i >= 0; --i) {
    unsigned feedback = ((crc >> 31) ^ unsigned(value >> i)) & 1u;
    crc = crc << 1;
    if (feedback) crc ^= 0x04C11DB7u;
  }
  return crc;
}

uint16_t header_crc(Word h0, Word h1, Word h2)
{
  uint16_t crc = 0xFFFF;
  crc = crc16_bits(crc, h0 & kWordMask, 48);
  crc = crc16_bits(crc, h1 & kWordMask, 48);
  return crc16_bits(crc, (h2 >> 16) & 0xFFFFFFFFu, 32);
}

uint32_t payload_crc(const std::vector<uint16_t>& slots)
{
  uint32_t crc = 0xFFFFFFFFu;
  for (uint16_t slot : slots) crc = crc32_bits(crc, slot, 16);
  return crc;
}

// SIZES
unsigned payload_length(int log2cw, int log2ch)
{
  unsigned n = (1u << log2cw) * (1u << log2ch);
  return (n + 2 + 2) / 3;
}

unsigned flag_slots(int log2cw, int log2ch)
{
  unsigned subblocks = ((1u << log2cw) * (1u << log2ch)) >> 4;
  return subblocks <= 1 ? 0 : (subblocks + 15) / 16;
}

unsigned result_length(const TuResult& r)
{
  if (r.status != OK) return 4;
  unsigned n = (1u << r.log2cw) * (1u << r.log2ch);
  return 3 + (n + flag_slots(r.log2cw, r.log2ch) + 2 + 2) / 3;
}

bool coded_size_ok(int log2w, int log2h, int log2cw, int log2ch, int comp)
{
  auto zero_out = [](int size, int other, bool sbt) {
    if (sbt && size == 5 && other < 6) return 4;
    return size < 5 ? size : 5;
  };
  if (log2cw == zero_out(log2w, log2h, false) && log2ch == zero_out(log2h, log2w, false)) return true;
  return comp == 0 && log2cw == zero_out(log2w, log2h, true) && log2ch == zero_out(log2h, log2w, true);
}

bool header_valid(const TuHeader& h)
{
  if (h.log2w < 2 || h.log2w > 6 || h.log2h < 2 || h.log2h > 6) return false;
  if (h.log2cw < 2 || h.log2cw > 5 || h.log2ch < 2 || h.log2ch > 5) return false;
  if (h.comp > 2 || h.qp > 63 || h.lambda >= (1u << 24)) return false;
  return coded_size_ok(h.log2w, h.log2h, h.log2cw, h.log2ch, h.comp);
}

const char* status_name(unsigned status)
{
  static const char* names[] = {"OK", "OK_EMPTY", "ABORT_LINK", "ABORT_TABLE", "ABORT_LANE",
                                "ABORT_HEADER", "TABLE_OK", "TABLE_FAIL"};
  return status < 8 ? names[status] : "RESERVED";
}

const char* frame_type_name(unsigned type)
{
  switch (type) {
  case FT_TU: return "TU";
  case FT_TABLE: return "TABLE";
  case FT_IDLE: return "IDLE";
  case FT_LINKCTL: return "LINKCTL";
  default: return "RESERVED";
  }
}

// HOST FRAMES
namespace {

Word make_h0(unsigned type, unsigned length, uint16_t seq)
{
  return (Word(kSync) << 32) | (Word(type & 15) << 28) | (Word(length & 0xFFF) << 16) | seq;
}

std::vector<Word> seal(Word h0, Word h1, Word h2_upper)
{
  Word h2 = (h2_upper & 0xFFFFFFFF0000ull);
  h2 |= header_crc(h0, h1, h2);
  return {h0, h1, h2};
}

void append_slots(std::vector<Word>& words, const std::vector<uint16_t>& slots)
{
  for (size_t j = 0; j < slots.size(); j += 3) {
    Word w = 0;
    for (size_t b = 0; b < 3 && j + b < slots.size(); ++b) w |= Word(slots[j + b]) << (16 * b);
    words.push_back(w);
  }
}

void append_payload(std::vector<Word>& words, std::vector<uint16_t> slots, uint32_t crc)
{
  slots.push_back(uint16_t(crc & 0xFFFF));
  slots.push_back(uint16_t(crc >> 16));
  while (slots.size() % 3) slots.push_back(0);
  append_slots(words, slots);
}

}

std::vector<Word> encode_tu(const TuHeader& h, const std::vector<int16_t>& coeffs)
{
  unsigned log2cw = h.log2cw & 7, log2ch = h.log2ch & 7;
  size_t n = size_t(1) << (log2cw + log2ch);
  if (coeffs.size() != n) throw std::invalid_argument("encode_tu: coefficient count does not match the coded size");

  Word h0 = make_h0(FT_TU, payload_length(log2cw, log2ch), h.seq);
  Word h1 = (Word(h.tag) << 40) | (Word(h.log2w & 7) << 37) | (Word(h.log2h & 7) << 34) |
            (Word(log2cw) << 31) | (Word(log2ch) << 28) | (Word(h.comp & 3) << 26) |
            (Word(h.qp & 63) << 20) | (Word(h.qscale) << 4);
  Word h2 = Word(h.lambda & 0xFFFFFF) << 24;
  std::vector<Word> words = seal(h0, h1, h2);

  std::vector<uint16_t> slots(coeffs.begin(), coeffs.end());
  append_payload(words, slots, payload_crc(slots));
  return words;
}

std::vector<Word> encode_table(uint16_t seq, uint8_t tag, int bank, const RateTable& t)
{
  Word h0 = make_h0(FT_TABLE, kTableLength, seq);
  Word h1 = (Word(tag) << 40) | (Word(bank & 1) << 39);
  std::vector<Word> words = seal(h0, h1, 0);

  std::vector<uint16_t> slots;
  slots.reserve(kTableSlots);
  for (int i = 0; i < kContexts; ++i) {
    slots.push_back(t.rate[i][0]);
    slots.push_back(t.rate[i][1]);
  }
  append_payload(words, slots, payload_crc(slots));
  return words;
}

std::vector<Word> encode_idle(uint16_t next_seq)
{
  return seal(make_h0(FT_IDLE, 0, next_seq), 0, 0);
}

std::vector<Word> encode_linkctl(bool train_request, bool return_aligned)
{
  Word h1 = (Word(train_request) << 47) | (Word(return_aligned) << 46);
  return seal(make_h0(FT_LINKCTL, 0, 0), h1, 0);
}

void reseal_header(std::vector<Word>& frame)
{
  if (frame.size() < 3) throw std::invalid_argument("reseal_header: frame shorter than a header");
  frame[2] = (frame[2] & 0xFFFFFFFF0000ull) | header_crc(frame[0], frame[1], frame[2]);
}

HostHeader parse_host_header(Word h0, Word h1, Word h2)
{
  HostHeader hh;
  hh.h0 = h0 & kWordMask;
  hh.h1 = h1 & kWordMask;
  hh.h2 = h2 & kWordMask;
  hh.sync_ok = ((hh.h0 >> 32) & 0xFFFF) == kSync;
  hh.type = (hh.h0 >> 28) & 15;
  hh.length = (hh.h0 >> 16) & 0xFFF;
  hh.seq = hh.h0 & 0xFFFF;
  hh.crc_ok = hh.sync_ok && (hh.h2 & 0xFFFF) == header_crc(hh.h0, hh.h1, hh.h2);
  return hh;
}

bool host_length_ok(const HostHeader& hh)
{
  if (hh.length > kMaxLength) return false;
  switch (hh.type) {
  case FT_TU: {
    // Sizes outside 2..5 still give a length, so an out-of-range size with a consistent length
    // reaches header validation and returns ABORT_HEADER.
    int log2cw = (hh.h1 >> 31) & 7, log2ch = (hh.h1 >> 28) & 7;
    return hh.length == payload_length(log2cw, log2ch);
  }
  case FT_TABLE: return hh.length == kTableLength;
  case FT_IDLE:
  case FT_LINKCTL: return hh.length == 0;
  default: return false;
  }
}

TuHeader tu_header_from_words(Word h1, Word h2, uint16_t seq)
{
  TuHeader h;
  h.seq = seq;
  h.tag = (h1 >> 40) & 0xFF;
  h.log2w = (h1 >> 37) & 7;
  h.log2h = (h1 >> 34) & 7;
  h.log2cw = (h1 >> 31) & 7;
  h.log2ch = (h1 >> 28) & 7;
  h.comp = (h1 >> 26) & 3;
  h.qp = (h1 >> 20) & 63;
  h.qscale = (h1 >> 4) & 0xFFFF;
  h.lambda = (h2 >> 24) & 0xFFFFFF;
  return h;
}

bool tu_reserved_clear(Word h1, Word h2)
{
  return (h1 & 0xF) == 0 && ((h2 >> 16) & 0xFF) == 0;
}

std::vector<uint16_t> payload_slots(const std::vector<Word>& words, size_t first, size_t count)
{
  std::vector<uint16_t> slots;
  slots.reserve(count * 3);
  for (size_t i = 0; i < count; ++i)
    for (int b = 0; b < 3; ++b) slots.push_back(uint16_t(words[first + i] >> (16 * b)));
  return slots;
}

// RESULT FRAMES
std::vector<Word> encode_result(const TuResult& r)
{
  bool ok = r.status == OK;
  Word r0 = (Word(kSync) << 32) | (Word(2) << 30) | (Word(r.status & 15) << 26) | r.seq;
  Word r1 = 0, r2 = 0;
  if (ok) {
    r0 |= (Word((r.log2cw - 2) & 3) << 24) | (Word((r.log2ch - 2) & 3) << 22) | (Word(r.last_x & 31) << 17);
    r1 = (Word(r.last_y & 31) << 43) | (Word(r.bins & 0x7FF) << 32) | (r.bits & 0x3FFFFFFFu);
  }
  if (ok || r.status == OK_EMPTY) r2 = r.distortion & kWordMask;

  uint32_t crc = 0xFFFFFFFFu;
  crc = crc32_bits(crc, r0, 48);
  crc = crc32_bits(crc, r1, 48);
  crc = crc32_bits(crc, r2, 48);

  std::vector<Word> words = {r0, r1, r2};
  std::vector<uint16_t> slots;
  if (ok) {
    size_t n = size_t(1) << (r.log2cw + r.log2ch);
    if (r.levels.size() != n || r.csbf.size() != n / 16)
      throw std::invalid_argument("encode_result: levels or flags do not match the coded size");
    slots.assign(r.levels.begin(), r.levels.end());
    unsigned flags = flag_slots(r.log2cw, r.log2ch);
    for (unsigned s = 0; s < flags; ++s) {
      uint16_t slot = 0;
      for (unsigned b = 0; b < 16 && 16 * s + b < r.csbf.size(); ++b)
        if (r.csbf[16 * s + b]) slot |= uint16_t(1u << b);
      slots.push_back(slot);
    }
    for (uint16_t slot : slots) crc = crc32_bits(crc, slot, 16);
  }
  slots.push_back(uint16_t(crc & 0xFFFF));
  slots.push_back(uint16_t(crc >> 16));
  while (slots.size() % 3) slots.push_back(0);
  append_slots(words, slots);
  return words;
}

bool decode_result(const std::vector<Word>& words, size_t& pos, TuResult& out)
{
  if (pos + 4 > words.size()) return false;
  Word r0 = words[pos] & kWordMask, r1 = words[pos + 1] & kWordMask, r2 = words[pos + 2] & kWordMask;
  if (((r0 >> 32) & 0xFFFF) != kSync || ((r0 >> 30) & 3) != 2 || (r0 & (1u << 16))) return false;
  if ((r1 >> 30) & 3) return false;

  TuResult r;
  r.seq = r0 & 0xFFFF;
  r.status = (r0 >> 26) & 15;
  if (r.status > TABLE_FAIL) return false;
  bool ok = r.status == OK;
  r.last_x = (r0 >> 17) & 31;
  r.last_y = (r1 >> 43) & 31;
  r.bins = (r1 >> 32) & 0x7FF;
  r.bits = r1 & 0x3FFFFFFF;
  r.distortion = r2;
  if (ok) {
    r.log2cw = ((r0 >> 24) & 3) + 2;
    r.log2ch = ((r0 >> 22) & 3) + 2;
  } else if ((r0 & 0x3FE0000) || r1 || (r2 && r.status != OK_EMPTY)) {
    return false;
  }

  size_t length = result_length(r);
  if (pos + length > words.size()) return false;
  std::vector<uint16_t> slots = payload_slots(words, pos + 3, length - 3);
  for (size_t i = pos + 3; i < pos + length; ++i)
    if (words[i] >> 48) return false;

  size_t n = ok ? size_t(1) << (r.log2cw + r.log2ch) : 0;
  size_t flags = ok ? flag_slots(r.log2cw, r.log2ch) : 0;
  size_t data = n + flags;

  uint32_t crc = 0xFFFFFFFFu;
  crc = crc32_bits(crc, r0, 48);
  crc = crc32_bits(crc, r1, 48);
  crc = crc32_bits(crc, r2, 48);
  for (size_t j = 0; j < data; ++j) crc = crc32_bits(crc, slots[j], 16);
  uint32_t sent = uint32_t(slots[data]) | (uint32_t(slots[data + 1]) << 16);
  if (sent != crc) return false;
  for (size_t j = data + 2; j < slots.size(); ++j)
    if (slots[j]) return false;

  if (ok) {
    r.levels.assign(slots.begin(), slots.begin() + n);
    size_t subblocks = n / 16;
    r.csbf.assign(subblocks, 0);
    if (flags == 0) {
      r.csbf[0] = 1;
    } else {
      for (size_t b = 0; b < flags * 16; ++b) {
        bool set = (slots[n + b / 16] >> (b % 16)) & 1;
        if (b < subblocks) r.csbf[b] = set;
        else if (set) return false;
      }
    }
  }
  out = std::move(r);
  pos += length;
  return true;
}

// STATUS
std::array<Word, 2> encode_status(const StatusFields& s)
{
  Word s0 = (Word(s.retired) << 32) | (Word(s.fault_point) << 16) | (Word(s.tag[0]) << 8) | s.tag[1];
  Word s1 = (Word(s.state[0] & 3) << 46) | (Word(s.state[1] & 3) << 44) | (Word(s.rx_aligned) << 43) |
            (Word(s.rx_clock) << 42) | (Word(s.retrain_count & 0x3FF) << 32) | (Word(s.expected) << 16);
  uint16_t crc = crc16_bits(0xFFFF, s0, 48);
  crc = crc16_bits(crc, s1 >> 16, 32);
  return {s0, s1 | crc};
}

bool decode_status(Word s0, Word s1, StatusFields& out)
{
  s0 &= kWordMask;
  s1 &= kWordMask;
  uint16_t crc = crc16_bits(0xFFFF, s0, 48);
  crc = crc16_bits(crc, s1 >> 16, 32);
  if ((s1 & 0xFFFF) != crc) return false;
  StatusFields s;
  s.retired = s0 >> 32;
  s.fault_point = (s0 >> 16) & 0xFFFF;
  s.tag[0] = (s0 >> 8) & 0xFF;
  s.tag[1] = s0 & 0xFF;
  s.state[0] = (s1 >> 46) & 3;
  s.state[1] = (s1 >> 44) & 3;
  s.rx_aligned = (s1 >> 43) & 1;
  s.rx_clock = (s1 >> 42) & 1;
  s.retrain_count = (s1 >> 32) & 0x3FF;
  s.expected = (s1 >> 16) & 0xFFFF;
  out = s;
  return true;
}

std::array<Word, 8> training_words()
{
  static const unsigned pattern[8] = {0x5, 0x9, 0xA, 0x4, 0x6, 0xD, 0x4, 0x7};
  std::array<Word, 8> words{};
  for (int k = 0; k < 8; ++k)
    for (int pair = 0; pair < 12; ++pair) words[k] |= Word(pattern[k]) << (4 * pair);
  return words;
}

}

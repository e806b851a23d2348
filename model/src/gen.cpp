#include "sangay/gen.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <ostream>
#include <stdexcept>

namespace sangay {

// RANDOM NUMBERS
uint64_t Rng::next()
{
  uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

double Rng::uniform()
{
  return double(next() >> 11) * (1.0 / 9007199254740992.0);
}

int Rng::range(int lo, int hi)
{
  return lo + int(next() % uint64_t(hi - lo + 1));
}

// TABLES
namespace {

uint16_t rate_of(double p)
{
  double bits = -std::log2(p) * 4096.0;
  return uint16_t(std::min(std::lround(bits), 65535l));
}

}

RateTable random_table(uint64_t seed, double spread)
{
  Rng rng(seed);
  RateTable t{};
  for (int c = 0; c < kContexts; ++c) {
    double z = (2.0 * rng.uniform() - 1.0) * spread;
    double p1 = 1.0 / (1.0 + std::exp(-z));
    t.rate[c][0] = rate_of(1.0 - p1);
    t.rate[c][1] = rate_of(p1);
  }
  return t;
}

RateTable flat_table(uint16_t rate)
{
  RateTable t{};
  for (auto& context : t.rate) context[0] = context[1] = rate;
  return t;
}

RateTable named_table(const std::string& name)
{
  if (name == "set_a") return random_table(0xA11CE, 4.5);
  if (name == "set_b") return random_table(0xB0B, 3.0);
  if (name == "set_c") return random_table(0xC0FFEE, 14.0);   // reaches the 65535 cap and rate 0
  if (name == "flat") return flat_table(4096);
  throw std::invalid_argument("unknown table set '" + name + "'");
}

// TUS
uint16_t quant_scale(int qp, int log2w, int log2h)
{
  static const uint16_t square[6] = {26214, 23302, 20560, 18396, 16384, 14564};
  static const uint16_t oblong[6] = {18396, 16384, 14564, 13107, 11651, 10280};
  return ((log2w + log2h) & 1) ? oblong[qp % 6] : square[qp % 6];
}

TuHeader make_header(int log2w, int log2h, int comp, CodedMode mode, int qp, uint32_t lambda)
{
  auto zero_out = [](int size, int other, bool sbt) {
    if (sbt && size == 5 && other < 6) return 4;
    return std::min(size, 5);
  };
  TuHeader h;
  h.log2w = uint8_t(log2w);
  h.log2h = uint8_t(log2h);
  h.log2cw = uint8_t(zero_out(log2w, log2h, mode == CodedMode::Sbt));
  h.log2ch = uint8_t(zero_out(log2h, log2w, mode == CodedMode::Sbt));
  h.comp = uint8_t(comp);
  h.qp = uint8_t(qp);
  h.qscale = quant_scale(qp, log2w, log2h);
  h.lambda = lambda;
  return h;
}

std::vector<int16_t> make_coeffs(Rng& rng, const TuHeader& h, CodedMode mode)
{
  const int cw = 1 << h.log2cw, ch = 1 << h.log2ch;
  const int qbits = 19 + h.qp / 6 - ((h.log2w + h.log2h) >> 1);
  const double step = h.qscale ? std::ldexp(1.0, qbits) / h.qscale : 64.0;

  // DC amplitude in quantizer steps, a decay with frequency and a share of forced zeros
  double dc = step * std::exp(std::log(0.5) + rng.uniform() * std::log(150.0));
  if (rng.chance(0.04)) dc = step * 0.05;
  const double decay = 1.5 + 6.0 * rng.uniform();
  const double sparse = 0.6 * rng.uniform();

  std::vector<int16_t> c(size_t(cw) * ch, 0);
  for (int y = 0; y < ch; ++y)
    for (int x = 0; x < cw; ++x) {
      double u = rng.uniform(), v = rng.uniform(), sign = rng.uniform();
      if (mode == CodedMode::Mts && (x >= 16 || y >= 16)) continue;
      if (u < sparse) continue;
      double mean = dc * std::exp(-decay * double(x + y) / double(cw + ch - 2));
      double magnitude = std::min(-mean * std::log(1.0 - v), 32767.0);
      long value = std::lround(magnitude);
      c[y * cw + x] = int16_t(sign < 0.5 ? -value : value);
    }

  if (rng.chance(0.03)) {
    int hits = rng.range(1, 3);
    for (int k = 0; k < hits; ++k) {
      int x = rng.range(0, mode == CodedMode::Mts ? std::min(cw, 16) - 1 : cw - 1);
      int y = rng.range(0, mode == CodedMode::Mts ? std::min(ch, 16) - 1 : ch - 1);
      c[y * cw + x] = rng.chance(0.5) ? int16_t(-32768) : int16_t(32767);
    }
  }
  return c;
}

// STREAMS
namespace {

class Host {
public:
  explicit Host(uint64_t seed) : rng(seed) {}

  void comment(const std::string& text)
  {
    StreamItem item;
    item.kind = StreamItem::COMMENT;
    item.text = text;
    stream.push_back(item);
  }

  void put(const std::vector<Word>& words)
  {
    for (Word w : words) {
      StreamItem item;
      item.word = w & kWordMask;
      stream.push_back(item);
    }
  }

  void event(StreamItem::Kind kind, uint32_t arg)
  {
    StreamItem item;
    item.kind = kind;
    item.arg = arg;
    stream.push_back(item);
  }

  void fill(unsigned words) { put(std::vector<Word>(words, 0)); }
  void idle() { put(encode_idle(seq)); }

  std::vector<Word> tu_frame(TuHeader h, const std::vector<int16_t>& coeffs)
  {
    h.seq = seq++;
    return encode_tu(h, coeffs);
  }

  uint16_t tu(const TuHeader& h, const std::vector<int16_t>& coeffs)
  {
    uint16_t s = seq;
    put(tu_frame(h, coeffs));
    return s;
  }

  uint16_t tu(const TuHeader& h, CodedMode mode = CodedMode::Normal) { return tu(h, make_coeffs(rng, h, mode)); }

  uint16_t table(uint8_t tag, int bank, const RateTable& t)
  {
    put(encode_table(seq, tag, bank, t));
    return seq++;
  }

  uint32_t mix_lambda() { return uint32_t(rng.range(400, 1200)); }

  uint32_t wide_lambda()
  {
    switch (rng.range(0, 7)) {
    case 0: return 0;
    case 1: return uint32_t(rng.range(1, 400));
    case 2: return uint32_t(rng.range(1200, 20000));
    case 3: return (1u << 24) - 1;
    default: return mix_lambda();
    }
  }

  // a TU of the given size with a mix QP or, when wide, any QP and lambda
  TuHeader header(int log2w, int log2h, int comp, CodedMode mode, bool wide, uint8_t tag)
  {
    int qp = wide ? rng.range(0, 63) : rng.range(22, 37);
    TuHeader h = make_header(log2w, log2h, comp, mode, qp, wide ? wide_lambda() : mix_lambda());
    h.tag = tag;
    return h;
  }

  int component() { return rng.chance(2.0 / 3.0) ? 0 : rng.range(1, 2); }

  Rng rng;
  Stream stream;
  uint16_t seq = 0;
};

struct Shape {
  TuHeader header;
  CodedMode mode;
};

// the shape of a TU in the mix, chosen by the share of coefficients of its coded region
Shape mix_shape(Host& host, uint8_t tag)
{
  static const double shares[7] = {0.30, 0.08, 0.22, 0.08, 0.16, 0.06, 0.10};
  static const int coded[7] = {10, 9, 8, 7, 6, 5, 4};    // log2 of the coded region
  double weights[7], total = 0;
  for (int k = 0; k < 7; ++k) total += weights[k] = shares[k] / double(1 << coded[k]);

  double pick = host.rng.uniform() * total;
  int cls = 0;
  while (cls < 6 && pick >= weights[cls]) pick -= weights[cls++];

  int comp = host.component();
  bool luma = comp == 0;
  bool flip = host.rng.chance(0.5);
  double u = host.rng.uniform();
  int w = 2, h = 2;
  CodedMode mode = CodedMode::Normal;
  switch (cls) {
  case 0:
    w = h = 5;
    if (luma && u < 0.15) w = h = 6;
    else if (luma && u < 0.40) (flip ? w : h) = 6;
    if (luma && w == 5 && h == 5 && host.rng.chance(0.1)) mode = CodedMode::Mts;
    break;
  case 1:
    w = 5;
    h = 4;
    if (luma && u < 0.3) w = 6;
    if (flip) std::swap(w, h);
    if (luma && w < 6 && h < 6 && host.rng.chance(0.1)) mode = CodedMode::Mts;
    break;
  case 2:
    w = h = 4;
    if (luma && u < 0.05) w = 5, mode = CodedMode::Sbt;
    else if (luma && u < 0.10) h = 5, mode = CodedMode::Sbt;
    else if (luma && u < 0.15) w = h = 5, mode = CodedMode::Sbt;
    break;
  case 3:
    w = 4;
    h = 3;
    if (luma && u < 0.05) w = 5, mode = CodedMode::Sbt;
    if (flip) std::swap(w, h);
    break;
  case 4: w = h = 3; break;
  case 5:
    w = 3;
    h = 2;
    if (flip) std::swap(w, h);
    break;
  default: w = h = 2; break;
  }
  return {host.header(w, h, comp, mode, false, tag), mode};
}

void mix_tu(Host& host, uint8_t tag)
{
  Shape shape = mix_shape(host, tag);
  host.tu(shape.header, shape.mode);
}

// Every coefficient of the coded region is drawn up to 40 quantizer steps,
// MTS TUs included, so that no position is left for the scan to skip.
std::vector<int16_t> dense_coeffs(Rng& rng, const TuHeader& h)
{
  const int qbits = 19 + h.qp / 6 - ((h.log2w + h.log2h) >> 1);
  const double top = 40.0 * std::ldexp(1.0, qbits) / h.qscale;
  std::vector<int16_t> c(size_t(1) << (h.log2cw + h.log2ch));
  for (auto& value : c) {
    long magnitude = std::lround(std::min(top * rng.uniform(), 32767.0));
    value = int16_t(rng.chance(0.5) ? -magnitude : magnitude);
  }
  return c;
}

Stream ci_smoke(uint64_t seed)
{
  Host host(seed);
  host.comment("slice 1: table set_a in bank 0 under tag 1, every luma size");
  host.table(1, 0, named_table("set_a"));
  host.fill(3);
  int count = 0;
  auto pause = [&]() {
    if (++count % 7) return;
    switch (host.rng.range(0, 2)) {
    case 0: host.idle(); break;
    case 1: host.fill(unsigned(host.rng.range(1, 5))); break;
    default: host.event(StreamItem::GAP, uint32_t(host.rng.range(10, 200))); break;
    }
  };
  for (int w = 2; w <= 6; ++w)
    for (int h = 2; h <= 6; ++h) {
      host.tu(host.header(w, h, 0, CodedMode::Normal, false, 1));
      pause();
    }
  host.idle();
  host.put(encode_linkctl(false, true));

  host.comment("slice 2: table set_b in bank 1 under tag 2, every chroma size");
  host.table(2, 1, named_table("set_b"));
  for (int w = 2; w <= 5; ++w)
    for (int h = 2; h <= 5; ++h) {
      host.tu(host.header(w, h, 1 + ((w + h) & 1), CodedMode::Normal, false, 2));
      pause();
    }
  for (int k = 0; k < 20; ++k) {
    mix_tu(host, 2);
    pause();
  }

  host.comment("slice 3: table set_c in bank 0 under tag 3, SBT, MTS and wide QPs, with tag 2 still in bank 1");
  host.event(StreamItem::GAP, 300);
  host.table(3, 0, named_table("set_c"));
  const int sbt[7][2] = {{5, 2}, {5, 3}, {5, 4}, {5, 5}, {2, 5}, {3, 5}, {4, 5}};
  for (const auto& s : sbt) {
    host.tu(host.header(s[0], s[1], 0, CodedMode::Sbt, false, 3), CodedMode::Sbt);
    pause();
  }
  const int mts[4][2] = {{5, 5}, {5, 4}, {4, 5}, {5, 3}};
  for (const auto& s : mts) {
    host.tu(host.header(s[0], s[1], 0, CodedMode::Mts, false, 3), CodedMode::Mts);
    pause();
  }
  for (int k = 0; k < 20; ++k) {
    int w = host.rng.range(2, 6), h = host.rng.range(2, 6), comp = host.component();
    if (comp) w = std::min(w, 5), h = std::min(h, 5);
    host.tu(host.header(w, h, comp, CodedMode::Normal, true, k % 4 == 3 ? 2 : 3));
    pause();
  }
  TuHeader empty = host.header(4, 4, 0, CodedMode::Normal, false, 3);
  host.comment("all-zero TU");
  host.tu(empty, std::vector<int16_t>(256, 0));
  TuHeader full = host.header(3, 3, 0, CodedMode::Normal, false, 2);
  full.qp = 0;
  full.qscale = 65535;
  host.comment("largest magnitudes and qscale at QP 0: the rounded level reaches its 32767 limit");
  std::vector<int16_t> extreme(64);
  for (int i = 0; i < 64; ++i) extreme[i] = (i & 1) ? int16_t(32767) : int16_t(-32768);
  host.tu(full, extreme);
  host.comment("qscale 0");
  full.qscale = 0;
  host.tu(full, extreme);
  host.idle();
  return host.stream;
}

Stream ci_errors(uint64_t seed)
{
  Host host(seed);
  const RateTable set_a = named_table("set_a"), set_b = named_table("set_b");
  auto small = [&](uint8_t tag) { return host.header(3, 2, 0, CodedMode::Normal, false, tag); };

  host.comment("tables: tag 1 in bank 0, tag 2 in bank 1");
  host.table(1, 0, set_a);
  host.table(2, 1, set_b);
  host.tu(host.header(4, 4, 0, CodedMode::Normal, false, 1));
  host.tu(host.header(3, 3, 1, CodedMode::Normal, false, 2));

  // HEADER BIT FLIPS
  struct Flip {
    int word, bit;
    const char* field;
  };
  const Flip flips[] = {{0, 40, "H0 sync"},     {0, 29, "H0 type"},      {0, 17, "H0 length"},
                        {0, 0, "H0 seq bit 0"}, {0, 15, "H0 seq bit 15"}, {1, 44, "H1 tag"},
                        {1, 38, "H1 log2W"},    {1, 35, "H1 log2H"},     {1, 32, "H1 log2Cw"},
                        {1, 29, "H1 log2Ch"},   {1, 26, "H1 component"}, {1, 22, "H1 QP"},
                        {1, 10, "H1 qscale"},   {1, 1, "H1 reserved"},   {2, 30, "H2 lambda"},
                        {2, 20, "H2 reserved"}, {2, 3, "H2 header CRC"}};
  for (const Flip& f : flips) {
    host.comment(std::string("header flip in ") + f.field + ": frame dropped, gap rule returns ABORT_LINK");
    std::vector<Word> frame = host.tu_frame(small(1), make_coeffs(host.rng, small(1), CodedMode::Normal));
    frame[f.word] ^= Word(1) << f.bit;
    host.put(frame);
    host.tu(small(1));
  }

  host.comment("good header CRC with a length that does not match the sizes: failed header");
  {
    std::vector<Word> frame = host.tu_frame(small(1), make_coeffs(host.rng, small(1), CodedMode::Normal));
    frame[0] ^= Word(1) << 16;
    reseal_header(frame);
    host.put(frame);
    host.tu(small(1));
  }
  host.comment("good header CRC with reserved type 5: failed header");
  {
    std::vector<Word> frame = host.tu_frame(small(1), make_coeffs(host.rng, small(1), CodedMode::Normal));
    frame[0] = (frame[0] & ~(Word(15) << 28)) | (Word(5) << 28);
    reseal_header(frame);
    host.put(frame);
    host.tu(small(1));
  }
  host.comment("64x64 TU sent with a coded 64x64 region: length above 344, failed header");
  {
    TuHeader h = host.header(6, 6, 0, CodedMode::Normal, false, 1);
    h.log2cw = h.log2ch = 6;
    std::vector<int16_t> coeffs(4096, 0);
    coeffs[0] = 500;
    host.put(host.tu_frame(h, coeffs));
    host.tu(small(1));
  }

  // PAYLOAD FLIPS
  host.comment("payload flip in a coefficient: ABORT_LINK");
  {
    std::vector<Word> frame = host.tu_frame(small(1), make_coeffs(host.rng, small(1), CodedMode::Normal));
    frame[4] ^= Word(1) << 20;
    host.put(frame);
  }
  host.comment("payload flip in the CRC slots: ABORT_LINK");
  {
    std::vector<Word> frame = host.tu_frame(small(1), make_coeffs(host.rng, small(1), CodedMode::Normal));
    frame.back() ^= Word(1) << 2;
    host.put(frame);
  }
  host.comment("flip in a padding slot, which no CRC covers: OK");
  {
    std::vector<Word> frame = host.tu_frame(small(1), make_coeffs(host.rng, small(1), CodedMode::Normal));
    frame.back() ^= Word(1) << 40;
    host.put(frame);
  }
  host.tu(small(2));

  host.comment("TABLE payload flip, tag 3 into bank 1: TABLE_FAIL, bank 1 empty, tag 2 TUs ABORT_TABLE, tag 1 still OK");
  {
    std::vector<Word> frame = encode_table(host.seq++, 3, 1, set_b);
    frame[50] ^= Word(1) << 7;
    host.put(frame);
  }
  host.tu(small(2));
  host.tu(small(1));
  host.comment("tag 4 into bank 1, because bank 1 may still hold tag 2");
  host.table(4, 1, set_b);
  host.tu(small(4));

  host.comment("lost TABLE frame (tag 5 into bank 0): gap rule aborts it, tag 5 TUs ABORT_TABLE, tag 1 still OK");
  {
    std::vector<Word> frame = encode_table(host.seq++, 5, 0, set_b);
    frame[1] ^= Word(1) << 41;
    host.put(frame);
  }
  host.tu(small(5));
  host.tu(small(1));
  host.comment("tag 5 into bank 0: tag 5 OK, tag 1 ABORT_TABLE");
  host.table(5, 0, set_b);
  host.tu(small(5));
  host.tu(small(1));
  host.comment("tag 99 was never loaded: ABORT_TABLE");
  host.tu(small(99));
  host.table(1, 0, set_a);

  // INVALID HEADERS
  struct Bad {
    int log2w, log2h, log2cw, log2ch, comp;
    const char* what;
  };
  const Bad bad[] = {{7, 2, 2, 2, 0, "log2W 7"},
                     {1, 2, 2, 2, 0, "log2W 1"},
                     {2, 0, 2, 2, 0, "log2H 0"},
                     {6, 2, 6, 2, 0, "log2Cw 6"},
                     {2, 2, 1, 2, 0, "log2Cw 1"},
                     {4, 4, 3, 4, 0, "16x16 coded 8x16"},
                     {5, 4, 4, 4, 1, "SBT coding on a chroma 32x16"},
                     {5, 5, 4, 5, 0, "32x32 coded 16x32"},
                     {6, 4, 4, 4, 0, "64x16 coded 16x16"},
                     {3, 3, 3, 3, 3, "component 3"}};
  for (const Bad& b : bad) {
    host.comment(std::string("invalid header, ") + b.what + ": ABORT_HEADER");
    TuHeader h = host.header(3, 3, 0, CodedMode::Normal, false, 1);
    h.log2w = uint8_t(b.log2w);
    h.log2h = uint8_t(b.log2h);
    h.log2cw = uint8_t(b.log2cw);
    h.log2ch = uint8_t(b.log2ch);
    h.comp = uint8_t(b.comp);
    Rng local(host.rng.next());
    std::vector<int16_t> coeffs(size_t(1) << (b.log2cw + b.log2ch));
    for (auto& c : coeffs) c = int16_t(local.range(-300, 300));
    host.tu(h, coeffs);
  }
  host.comment("reserved bits set in H1 and in H2 under a good header CRC: ABORT_HEADER");
  for (int word = 1; word <= 2; ++word) {
    std::vector<Word> frame = host.tu_frame(small(1), make_coeffs(host.rng, small(1), CodedMode::Normal));
    frame[word] |= word == 1 ? Word(0x4) : Word(0x10) << 16;
    reseal_header(frame);
    host.put(frame);
  }
  host.comment("invalid header and a payload CRC error: ABORT_LINK takes precedence");
  {
    TuHeader h = small(1);
    h.comp = 3;
    std::vector<Word> frame = host.tu_frame(h, make_coeffs(host.rng, small(1), CodedMode::Normal));
    frame[3] ^= 1;
    host.put(frame);
  }
  host.tu(small(1));

  // SEQUENCE GAPS
  auto skip = [&](unsigned numbers) { host.seq = uint16_t(host.seq + numbers); };
  host.comment("gap of 1: one ABORT_LINK");
  skip(1);
  host.tu(small(1));
  host.comment("gap of 7");
  skip(7);
  host.tu(small(1));
  host.comment("gap of 512: 512 ABORT_LINK records");
  skip(512);
  host.tu(small(1));
  host.comment("gap of 513: link fault, frame dropped, the board retrains");
  {
    uint16_t resume = host.seq;
    skip(513);
    host.tu(small(1));
    host.event(StreamItem::RETRAIN, 0);
    host.seq = resume;
  }
  host.tu(small(1));
  host.comment("a number already used (gap 65535): link fault");
  {
    uint16_t resume = host.seq;
    host.seq = uint16_t(resume - 1);
    host.tu(small(1));
    host.event(StreamItem::RETRAIN, 0);
    host.seq = resume;
  }
  host.tu(small(1));
  host.comment("IDLE with a gap of 3: three ABORT_LINK, then IDLE with no gap, and LINKCTL");
  skip(3);
  host.idle();
  host.idle();
  host.put(encode_linkctl(true, false));
  host.put(encode_linkctl(false, true));
  host.tu(small(1));

  // RECEIVE FAULTS
  auto cut = [&](const char* what, unsigned keep, bool table) {
    host.comment(what);
    std::vector<Word> frame;
    if (table) {
      frame = encode_table(host.seq++, 6, 1, set_b);
    } else {
      TuHeader h = host.header(4, 3, 0, CodedMode::Normal, false, 1);
      frame = host.tu_frame(h, make_coeffs(host.rng, h, CodedMode::Normal));
    }
    frame.resize(std::min<size_t>(keep, frame.size()));
    host.put(frame);
    host.event(StreamItem::RX_FAULT, 0);
    host.tu(small(1));
  };
  host.comment("receive fault between frames: nothing lost");
  host.event(StreamItem::RX_FAULT, 0);
  host.tu(small(1));
  cut("receive fault after H0: frame lost, gap rule returns ABORT_LINK", 1, false);
  cut("receive fault after H1: frame lost, gap rule returns ABORT_LINK", 2, false);
  cut("receive fault after H2: header committed, ABORT_LINK in place", 3, false);
  cut("receive fault inside the payload: ABORT_LINK in place", 20, false);
  cut("receive fault after the last payload word: frame complete, OK", 1000, false);
  cut("receive fault inside a TABLE payload, tag 6 into bank 1: ABORT_LINK, bank 1 keeps tag 4", 40, true);
  host.tu(small(4));

  // LANE RESETS
  host.comment("lane resets, more than 64 frames after the last TABLE");
  for (int k = 0; k < 70; ++k) host.tu(host.header(2, 2, host.component(), CodedMode::Normal, false, 1));
  host.event(StreamItem::LANE_RESET, 20);
  for (int k = 0; k < 10; ++k) host.tu(host.header(3, 3, host.component(), CodedMode::Normal, false, 4));
  {
    TuHeader h = host.header(5, 5, 0, CodedMode::Normal, false, 1);
    std::vector<Word> frame = host.tu_frame(h, make_coeffs(host.rng, h, CodedMode::Normal));
    host.put(std::vector<Word>(frame.begin(), frame.begin() + 100));
    host.event(StreamItem::LANE_RESET, 5);
    host.put(std::vector<Word>(frame.begin() + 100, frame.end()));
  }
  for (int k = 0; k < 70; ++k) host.tu(host.header(2, 2, 0, CodedMode::Normal, false, 1));
  host.idle();
  return host.stream;
}

Stream mix_stream(uint64_t seed, unsigned count, const std::string& kind)
{
  Host host(seed);
  const unsigned slice = std::min(1000u, std::max(50u, count / 2));
  uint8_t tag = 0;
  int bank = 0;
  for (unsigned k = 0; k < count; ++k) {
    if (k % slice == 0) {
      ++tag;
      host.table(tag, bank, random_table(seed * 7919 + tag, 4.5));
      bank ^= 1;
    }
    if (kind == "mix") {
      mix_tu(host, tag);
    } else if (kind == "dense") {
      Shape shape = mix_shape(host, tag);
      host.tu(shape.header, dense_coeffs(host.rng, shape.header));
    } else if (kind == "all4x4") {
      host.tu(host.header(2, 2, host.component(), CodedMode::Normal, false, tag));
    } else {
      int comp = host.component();
      int w = 5, h = 5;
      if (comp == 0 && host.rng.chance(0.3)) {
        w = host.rng.range(5, 6);
        h = w == 6 ? host.rng.range(5, 6) : 6;
      }
      host.tu(host.header(w, h, comp, CodedMode::Normal, false, tag));
    }
  }
  host.idle();
  return host.stream;
}

}

std::vector<std::string> stream_kinds()
{
  return {"ci_smoke", "ci_errors", "mix", "dense", "all4x4", "burst32"};
}

Stream generate_stream(const StreamOptions& options)
{
  if (options.kind == "ci_smoke") return ci_smoke(options.seed);
  if (options.kind == "ci_errors") return ci_errors(options.seed);
  if (options.kind == "mix") return mix_stream(options.seed, options.count ? options.count : 300, "mix");
  if (options.kind == "dense") return mix_stream(options.seed, options.count ? options.count : 300, "dense");
  if (options.kind == "all4x4") return mix_stream(options.seed, options.count ? options.count : 200, "all4x4");
  if (options.kind == "burst32") return mix_stream(options.seed, options.count ? options.count : 16, "burst32");
  throw std::invalid_argument("unknown stream kind '" + options.kind + "'");
}

// CRC VECTORS
namespace {

struct Bits {
  std::vector<uint8_t> bits;
  void add(uint64_t value, int count)
  {
    for (int i = count - 1; i >= 0; --i) bits.push_back((value >> i) & 1);
  }
  std::string hex() const
  {
    if (bits.empty()) return "0";
    size_t digits = (bits.size() + 3) / 4, pad = digits * 4 - bits.size();
    std::string text;
    for (size_t d = 0; d < digits; ++d) {
      unsigned v = 0;
      for (size_t b = 0; b < 4; ++b) {
        size_t index = d * 4 + b;
        v = (v << 1) | (index >= pad ? bits[index - pad] : 0);
      }
      text += "0123456789abcdef"[v];
    }
    return text;
  }
};

}

void write_crc_vectors(std::ostream& out, int width, const std::string& command)
{
  out << "# generated by " << command << "; do not edit\n";
  out << "# V <bits> <data, hex, right-aligned, sent most significant bit first> <CRC-" << width << ", hex>\n";
  std::vector<Bits> vectors;
  auto add = [&](std::initializer_list<std::pair<uint64_t, int>> parts) {
    Bits b;
    for (auto& p : parts) b.add(p.first, p.second);
    vectors.push_back(b);
  };
  add({});
  add({{0, 1}});
  add({{1, 1}});
  add({{0x00, 8}});
  add({{0xFF, 8}});
  {
    Bits b;
    for (char c : std::string("123456789")) b.add(uint8_t(c), 8);
    vectors.push_back(b);
  }
  add({{0x0000, 16}});
  add({{0xFFFF, 16}});
  add({{0x8000, 16}});
  add({{0x5A3C10000000ull, 48}});
  {
    std::vector<Word> idle = encode_idle(0x1234);
    add({{idle[0], 48}, {idle[1], 48}, {idle[2] >> 16, 32}});
    TuHeader h = make_header(5, 4, 0, CodedMode::Normal, 27, 777);
    h.tag = 0x42;
    std::vector<Word> tu = encode_tu(h, std::vector<int16_t>(512, -1));
    add({{tu[0], 48}, {tu[1], 48}, {tu[2] >> 16, 32}});
    StatusFields s;
    s.retired = 0x0102;
    s.expected = 0x0103;
    s.rx_aligned = s.rx_clock = true;
    std::array<Word, 2> st = encode_status(s);
    add({{st[0], 48}, {st[1] >> 16, 32}});
  }
  {
    Bits b;
    for (int j = 0; j < 16; ++j) b.add(uint16_t(j * 0x1111 - 7), 16);
    vectors.push_back(b);
  }
  Rng rng(width);
  for (int k = 0; k < 8; ++k) {
    Bits b;
    int count = rng.range(1, 1024);
    for (int i = 0; i < count; ++i) b.bits.push_back(rng.next() & 1);
    vectors.push_back(b);
  }

  for (const Bits& b : vectors) {
    uint32_t crc = width == 16 ? 0xFFFF : 0xFFFFFFFFu;
    for (uint8_t bit : b.bits) crc = width == 16 ? crc16_bits(uint16_t(crc), bit, 1) : crc32_bits(crc, bit, 1);
    char text[16];
    std::snprintf(text, sizeof text, width == 16 ? "%04x" : "%08x", crc);
    out << "V " << b.bits.size() << ' ' << b.hex() << ' ' << text << '\n';
  }
}

}

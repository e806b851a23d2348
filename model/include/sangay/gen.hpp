#pragma once
#include "sangay/stream.hpp"

#include <string>
#include <vector>

namespace sangay {

class Rng {
public:
  explicit Rng(uint64_t seed) : state_(seed) {}
  uint64_t next();
  double uniform();                              // [0, 1)
  int range(int lo, int hi);                     // lo..hi inclusive
  bool chance(double p) { return uniform() < p; }

private:
  uint64_t state_;
};

// TABLES
RateTable random_table(uint64_t seed, double spread);   // logit spread of the bin-1 probabilities
RateTable flat_table(uint16_t rate);
RateTable named_table(const std::string& name);         // set_a, set_b, set_c, flat

// TUS
uint16_t quant_scale(int qp, int log2w, int log2h);
enum class CodedMode { Normal, Sbt, Mts };
TuHeader make_header(int log2w, int log2h, int comp, CodedMode mode, int qp, uint32_t lambda);
std::vector<int16_t> make_coeffs(Rng& rng, const TuHeader& h, CodedMode mode);

// STREAMS
struct StreamOptions {
  std::string kind;                              // ci_smoke, ci_errors, mix, dense, all4x4, burst32
  unsigned count = 0;                            // TUs, 0 for the kind's default
  uint64_t seed = 1;
};
Stream generate_stream(const StreamOptions& options);
std::vector<std::string> stream_kinds();

// CRC VECTORS
void write_crc_vectors(std::ostream& out, int width, const std::string& command);
}

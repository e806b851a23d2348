#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "sangay/model.hpp"

// Second reading of the specification, written apart from the model and used
// to check it. Nothing here calls the model.
namespace reference {

using sangay::RateTable;
using sangay::TuHeader;
using sangay::TuResult;
using sangay::Word;

constexpr uint16_t kSync = 0x5A3C;
constexpr int kWindowUnits = 12288;
constexpr int kWindowFrames = 512;

// CRC
uint16_t crc16(uint16_t crc, uint64_t value, int nbits);
uint32_t crc32(uint32_t crc, uint64_t value, int nbits);
uint64_t bits_of(Word word, int high, int low);

// SCAN
struct Geometry {
  int width = 0, height = 0, count = 0;      // coded region
  int grid_width = 0, grid_height = 0, subblocks = 0;
  std::vector<int> raster;                    // raster index of scan position n
  std::vector<int> position;                  // scan position of raster index
  std::vector<int> subblock_raster;           // grid raster index of subblock scan index
  std::vector<int> subblock_scan;             // subblock scan index of grid raster index
};
Geometry geometry(int log2cw, int log2ch);
int budget(int count);

// HEADER RULES
bool coded_size_allowed(int comp, int log2w, int log2h, int log2cw, int log2ch);
bool header_allowed(const TuHeader& header);

// RDOQ
int remainder_bins(int value, int rice);
uint32_t last_position_rate(const TuHeader& header, int x, int y, const RateTable& table);
int qbits_of(const TuHeader& header);
uint64_t distortion_of(uint32_t scaled, int level, int qbits);
struct Trace {
  int first_last = -1, last = -1;
  bool ran_out = false;
  int zeroed_subblocks = 0;     // middle subblocks with a nonzero level that lost them
  int bypass_positions = 0;
};
TuResult rdoq(const TuHeader& header, const std::vector<int16_t>& coeffs, const RateTable& table, Trace* trace = nullptr);
unsigned recount_bins(const TuHeader& header, const std::vector<int16_t>& levels, int last_x, int last_y);
std::vector<uint8_t> expected_flags(const TuHeader& header, const std::vector<int16_t>& levels, int last_x, int last_y);

// FRAMES
Word header_word0(int type, int length, uint16_t seq);
Word tu_word1(const TuHeader& header);
Word tu_word2(const TuHeader& header);
uint16_t header_crc(Word h0, Word h1, Word h2);
Word with_crc(Word h0, Word h1, Word h2);
std::vector<Word> pack_slots(const std::vector<uint16_t>& slots);
std::vector<uint16_t> unpack_slots(const std::vector<Word>& words, size_t first, size_t count);
uint32_t slots_crc(uint32_t crc, const std::vector<uint16_t>& slots);
int tu_length(int count);
std::vector<Word> tu_frame(const TuHeader& header, const std::vector<int16_t>& coeffs);
std::vector<Word> tu_frame_raw(Word h1, Word h2_upper, uint16_t seq, int length, const std::vector<int16_t>& coeffs);
std::vector<Word> table_frame(uint16_t seq, uint8_t tag, int bank, const RateTable& table);
std::vector<Word> idle_frame(uint16_t next_seq);
std::vector<Word> linkctl_frame(bool train_request, bool return_aligned);
std::vector<Word> result_frame(const TuResult& result);
std::array<Word, 2> status_words(const sangay::StatusFields& fields);
std::array<Word, 8> training_period();

}  // namespace reference

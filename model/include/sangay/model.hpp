#pragma once
#include <cstdint>
#include <vector>
#include <array>
#include <string>
namespace sangay {
using Word = uint64_t;                 // a 48-bit link word in the low bits
constexpr int kContexts = 166;
struct RateTable { uint16_t rate[kContexts][2]; };   // rate[i][bin], units of 1/4096 bit
enum Status : uint8_t { OK = 0, OK_EMPTY = 1, ABORT_LINK = 2, ABORT_TABLE = 3, ABORT_LANE = 4,
                        ABORT_HEADER = 5, TABLE_OK = 6, TABLE_FAIL = 7 };
enum FrameType : uint8_t { FT_TU = 1, FT_TABLE = 2, FT_IDLE = 3, FT_LINKCTL = 4 };
struct TuHeader {
  uint16_t seq = 0; uint8_t tag = 0;
  uint8_t log2w = 2, log2h = 2, log2cw = 2, log2ch = 2;   // log2 sizes as in the header
  uint8_t comp = 0; uint8_t qp = 0; uint16_t qscale = 0; uint32_t lambda = 0;  // lambda 24 bits
};
struct TuResult {
  uint16_t seq = 0; uint8_t status = OK;
  uint8_t log2cw = 0, log2ch = 0;      // zero unless status OK
  uint8_t last_x = 0, last_y = 0; uint16_t bins = 0; uint32_t bits = 0; uint64_t distortion = 0;  // distortion also for OK_EMPTY
  std::vector<int16_t> levels;         // raster order of the coded region, empty unless OK
  std::vector<uint8_t> csbf;           // one per subblock, raster order of the subblock grid, empty unless OK
};
bool header_valid(const TuHeader& h);                       // ranges and the coded-size rule
TuResult rdoq(const TuHeader& h, const std::vector<int16_t>& coeffs, const RateTable& t);  // OK or OK_EMPTY
unsigned bin_recount(const TuHeader& h, const TuResult& r); // recount of context-coded bins from levels
uint16_t crc16_bits(uint16_t crc, uint64_t value, int nbits); // MSB first, poly 0x1021
uint32_t crc32_bits(uint32_t crc, uint64_t value, int nbits); // MSB first, poly 0x04C11DB7
uint16_t header_crc(Word h0, Word h1, Word h2);             // over H0, H1, H2[47:16]
std::vector<Word> encode_tu(const TuHeader& h, const std::vector<int16_t>& coeffs);
std::vector<Word> encode_table(uint16_t seq, uint8_t tag, int bank, const RateTable& t);
std::vector<Word> encode_idle(uint16_t next_seq);
std::vector<Word> encode_linkctl(bool train_request, bool return_aligned);
std::vector<Word> encode_result(const TuResult& r);         // RESULT frame words incl. CRC
bool decode_result(const std::vector<Word>& words, size_t& pos, TuResult& out); // false on bad sync/CRC
struct StatusFields { uint16_t retired = 0xFFFF, fault_point = 0; uint8_t tag[2] = {0,0}, state[2] = {0,0};
                      bool rx_aligned = false, rx_clock = false; uint16_t retrain_count = 0; uint16_t expected = 0; };
std::array<Word, 2> encode_status(const StatusFields& s);
bool decode_status(Word s0, Word s1, StatusFields& out);
std::array<Word, 8> training_words();                       // one training period
// Transaction model: a host stream (words plus events) in, the exact result record stream out.
struct HostItem { enum Kind : uint8_t { WORD, RX_FAULT, LANE_RESET } kind = WORD; Word word = 0; };
struct Expectation { TuResult result; bool may_abort_lane = false; };  // may_abort_lane: a LANE_RESET event makes ABORT_LANE acceptable instead
std::vector<Expectation> transact(const std::vector<HostItem>& stream);

// LINK CONSTANTS
constexpr uint16_t kSync = 0x5A3C;
constexpr unsigned kMaxLength = 344;
constexpr unsigned kTableLength = 112;
constexpr unsigned kTableSlots = 2 * kContexts;
constexpr unsigned kGapLimit = 512;
constexpr unsigned kLaneWindow = 64;            // admitted frames marked before a LANE_RESET
constexpr Word kWordMask = (Word(1) << 48) - 1;

// HELPERS
unsigned payload_length(int log2cw, int log2ch);            // TU payload words, ceil((N + 2) / 3)
unsigned flag_slots(int log2cw, int log2ch);                // coded-subblock flag slots of a RESULT
unsigned result_length(const TuResult& r);                  // RESULT frame words, header included
bool coded_size_ok(int log2w, int log2h, int log2cw, int log2ch, int comp);
unsigned remainder_bits(unsigned value, unsigned rice);     // BITS(v, k)
uint32_t last_position_rate(const TuHeader& h, const RateTable& t, int x, int y);  // LR(P)
uint32_t payload_crc(const std::vector<uint16_t>& slots);   // CRC-32 over data slots
const char* status_name(unsigned status);
const char* frame_type_name(unsigned type);

// HOST HEADERS
struct HostHeader {
  uint8_t type = 0; uint16_t length = 0; uint16_t seq = 0;
  Word h0 = 0, h1 = 0, h2 = 0;
  bool sync_ok = false, crc_ok = false;
};
HostHeader parse_host_header(Word h0, Word h1, Word h2);
bool host_length_ok(const HostHeader& hh);                  // length rule of the receiver
TuHeader tu_header_from_words(Word h1, Word h2, uint16_t seq);
bool tu_reserved_clear(Word h1, Word h2);                   // H1[3:0] and H2[23:16] zero
void reseal_header(std::vector<Word>& frame);               // rewrite the header CRC in H2[15:0]
std::vector<uint16_t> payload_slots(const std::vector<Word>& words, size_t first, size_t count);

// SCAN ORDER
struct ScanOrder {
  int log2cw = 2, log2ch = 2;
  std::vector<uint16_t> raster;      // scan position n to raster index y * Cw + x
  std::vector<uint16_t> position;    // raster index to scan position
  std::vector<uint16_t> subblock;    // subblock scan index to raster index of the subblock grid
};
const ScanOrder& scan_order(int log2cw, int log2ch);

// RDOQ TRACE
struct RdoqTrace {
  int initial_last = -1;             // L0 as a scan position, -1 for OK_EMPTY
  int last = -1;                     // P as a scan position
  bool ran_out = false;
  unsigned scan_bins = 0;            // bins the scan spent on flag-1 subblocks at and below L0
};
TuResult rdoq_trace(const TuHeader& h, const std::vector<int16_t>& coeffs, const RateTable& t, RdoqTrace* trace);
}

#include <cstdlib>
#include <cstring>
#include <string>

#include "sangay/model.hpp"

using namespace sangay;

// The plant binary is linked with --wrap for each symbol below, so calls from
// the tests and from other model files reach these wrappers first.
#define REAL(name) __asm__("__real_" name)
#define WRAP(name) __asm__("__wrap_" name)

#define RDOQ_SYMBOL "_ZN6sangay4rdoqERKNS_8TuHeaderERKSt6vectorIsSaIsEERKNS_9RateTableE"
#define RECOUNT_SYMBOL "_ZN6sangay11bin_recountERKNS_8TuHeaderERKNS_8TuResultE"
#define VALID_SYMBOL "_ZN6sangay12header_validERKNS_8TuHeaderE"
#define CRC16_SYMBOL "_ZN6sangay10crc16_bitsEtmi"
#define ENCODE_TU_SYMBOL "_ZN6sangay9encode_tuERKNS_8TuHeaderERKSt6vectorIsSaIsEE"
#define ENCODE_RESULT_SYMBOL "_ZN6sangay13encode_resultERKNS_8TuResultE"
#define DECODE_STATUS_SYMBOL "_ZN6sangay13decode_statusEmmRNS_12StatusFieldsE"
#define ENCODE_TABLE_SYMBOL "_ZN6sangay12encode_tableEthiRKNS_9RateTableE"
#define TRANSACT_SYMBOL "_ZN6sangay8transactERKSt6vectorINS_8HostItemESaIS1_EE"

TuResult real_rdoq(const TuHeader&, const std::vector<int16_t>&, const RateTable&) REAL(RDOQ_SYMBOL);
unsigned real_bin_recount(const TuHeader&, const TuResult&) REAL(RECOUNT_SYMBOL);
bool real_header_valid(const TuHeader&) REAL(VALID_SYMBOL);
uint16_t real_crc16_bits(uint16_t, uint64_t, int) REAL(CRC16_SYMBOL);
std::vector<Word> real_encode_tu(const TuHeader&, const std::vector<int16_t>&) REAL(ENCODE_TU_SYMBOL);
std::vector<Word> real_encode_result(const TuResult&) REAL(ENCODE_RESULT_SYMBOL);
bool real_decode_status(Word, Word, StatusFields&) REAL(DECODE_STATUS_SYMBOL);
std::vector<Word> real_encode_table(uint16_t, uint8_t, int, const RateTable&) REAL(ENCODE_TABLE_SYMBOL);
std::vector<Expectation> real_transact(const std::vector<HostItem>&) REAL(TRANSACT_SYMBOL);

static bool planted(const char* name) {
  const char* chosen = std::getenv("MODELTEST_PLANT");
  return chosen && std::strcmp(chosen, name) == 0;
}

TuResult wrap_rdoq(const TuHeader& h, const std::vector<int16_t>& coeffs, const RateTable& t) WRAP(RDOQ_SYMBOL);
TuResult wrap_rdoq(const TuHeader& h, const std::vector<int16_t>& coeffs, const RateTable& t) {
  TuResult r = real_rdoq(h, coeffs, t);
  if (planted("empty_distortion") && r.status == OK_EMPTY) r.distortion += 1;
  if (r.status != OK) return r;
  if (planted("rdoq_bits")) r.bits += 1;
  if (planted("rdoq_level"))
    for (auto& level : r.levels)
      if (level != 0) {
        level = static_cast<int16_t>(level > 0 ? level + 1 : level - 1);
        break;
      }
  if (planted("rdoq_bins") && r.bins > 0) r.bins -= 1;
  if (planted("rdoq_last")) r.last_x ^= 1;
  return r;
}

unsigned wrap_bin_recount(const TuHeader& h, const TuResult& r) WRAP(RECOUNT_SYMBOL);
unsigned wrap_bin_recount(const TuHeader& h, const TuResult& r) {
  return real_bin_recount(h, r) + (planted("recount") ? 1 : 0);
}

bool wrap_header_valid(const TuHeader& h) WRAP(VALID_SYMBOL);
bool wrap_header_valid(const TuHeader& h) {
  if (planted("chroma_sbt") && h.comp != 0 && h.log2w == 5 && h.log2h < 6 && h.log2cw == 4) return true;
  return real_header_valid(h);
}

uint16_t wrap_crc16_bits(uint16_t crc, uint64_t value, int nbits) WRAP(CRC16_SYMBOL);
uint16_t wrap_crc16_bits(uint16_t crc, uint64_t value, int nbits) {
  uint16_t result = real_crc16_bits(crc, value, nbits);
  return planted("crc16") && nbits == 8 ? static_cast<uint16_t>(result ^ 0x8000) : result;
}

std::vector<Word> wrap_encode_tu(const TuHeader& h, const std::vector<int16_t>& coeffs) WRAP(ENCODE_TU_SYMBOL);
std::vector<Word> wrap_encode_tu(const TuHeader& h, const std::vector<int16_t>& coeffs) {
  auto words = real_encode_tu(h, coeffs);
  if (planted("tu_field") && words.size() > 1) words[1] ^= Word{1} << 26;
  return words;
}

std::vector<Word> wrap_encode_table(uint16_t seq, uint8_t tag, int bank, const RateTable& t) WRAP(ENCODE_TABLE_SYMBOL);
std::vector<Word> wrap_encode_table(uint16_t seq, uint8_t tag, int bank, const RateTable& t) {
  auto words = real_encode_table(seq, tag, bank, t);
  if (planted("table_bank") && words.size() > 1) words[1] ^= Word{1} << 39;
  return words;
}

std::vector<Word> wrap_encode_result(const TuResult& r) WRAP(ENCODE_RESULT_SYMBOL);
std::vector<Word> wrap_encode_result(const TuResult& r) {
  auto words = real_encode_result(r);
  if (planted("result_bins") && words.size() > 1) words[1] &= ~(Word{0x7FF} << 32);
  return words;
}

bool wrap_decode_status(Word s0, Word s1, StatusFields& out) WRAP(DECODE_STATUS_SYMBOL);
bool wrap_decode_status(Word s0, Word s1, StatusFields& out) {
  bool good = real_decode_status(s0, s1, out);
  return planted("status_crc") ? true : good;
}

std::vector<Expectation> wrap_transact(const std::vector<HostItem>& stream) WRAP(TRANSACT_SYMBOL);
std::vector<Expectation> wrap_transact(const std::vector<HostItem>& stream) {
  auto records = real_transact(stream);
  if (planted("gap_abort"))
    for (size_t i = 0; i < records.size(); ++i)
      if (records[i].result.status == ABORT_LINK) {
        records.erase(records.begin() + i);
        break;
      }
  if (planted("table_abort"))
    for (auto& record : records)
      if (record.result.status == ABORT_TABLE) record.result.status = ABORT_LINK;
  if (planted("header_abort"))
    for (auto& record : records)
      if (record.result.status == ABORT_HEADER) record.result.status = ABORT_LINK;
  if (planted("late_records") && !records.empty()) records.pop_back();
  if (planted("table_fail"))
    for (auto& record : records)
      if (record.result.status == TABLE_FAIL) record.result.status = TABLE_OK;
  if (planted("transact_bits"))
    for (auto& record : records)
      if (record.result.status == OK) {
        record.result.bits ^= 1;
        break;
      }
  return records;
}

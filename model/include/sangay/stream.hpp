#pragma once
#include "sangay/model.hpp"

#include <iosfwd>
#include <string>
#include <vector>

namespace sangay {

// STREAM FILES
struct StreamItem {
  enum Kind : uint8_t { WORD, RX_FAULT, LANE_RESET, GAP, RETRAIN, COMMENT } kind = WORD;
  Word word = 0;
  uint32_t arg = 0;
  std::string text;                  // comment text
};
using Stream = std::vector<StreamItem>;

Stream read_stream(const std::string& path);                  // throws std::runtime_error naming the line
void write_stream(std::ostream& out, const Stream& stream, const std::string& command);
std::vector<HostItem> host_items(const Stream& stream);
Stream stream_from_host_items(const std::vector<HostItem>& items);
const char* event_name(StreamItem::Kind kind);

// TRANSACTION MODEL
struct TransactReport {
  std::vector<Expectation> records;
  std::vector<std::string> notes;    // stream hazards that the model cannot predict, empty for a clean stream
  uint64_t words = 0, frames = 0, coefficients = 0, tus = 0;
};
TransactReport transact_stream(const Stream& stream);

// EXPECTED RESULTS
struct ExpectedRecord {
  uint16_t seq = 0;
  uint8_t status = 0;
  bool may_abort_lane = false;
  std::vector<Word> words;           // the RESULT frame
  std::vector<Word> alternative;     // the ABORT_LANE frame, only with may_abort_lane
};
ExpectedRecord expected_record(const Expectation& e);
void write_expected(std::ostream& out, const std::vector<Expectation>& records, const std::string& command);
std::vector<ExpectedRecord> read_expected(const std::string& path);

// RESULT WORDS
std::vector<Word> read_words(const std::string& path);       // W lines only
struct CompareReport {
  size_t matched = 0, lane_aborts = 0, mismatched = 0, missing = 0, extra = 0;
  std::vector<std::string> messages;
  bool pass() const { return mismatched == 0 && missing == 0 && extra == 0; }
};
CompareReport compare_results(const std::vector<ExpectedRecord>& expected, const std::vector<Word>& received);

// TABLE AND TU FILES
RateTable read_table(const std::string& path);
void write_table(std::ostream& out, const RateTable& t, const std::string& command);
struct TuCase {
  TuHeader header;
  std::vector<int16_t> coeffs;
};
TuCase read_tu(const std::string& path);
void write_tu(std::ostream& out, const TuCase& tu, const std::string& command);
void print_result(std::ostream& out, const TuHeader& h, const TuResult& r);

std::string hex_word(Word w);
}

#pragma once
#include <optional>
#include <string>
#include <vector>

#include "sangay/model.hpp"

struct HandCase {
  std::string path;
  sangay::TuHeader header;
  sangay::RateTable table{};
  std::vector<int16_t> coeffs;
  std::optional<int> status;
  std::optional<std::pair<int, int>> last;
  std::optional<unsigned> bins;
  std::optional<uint64_t> bits;
  std::optional<uint64_t> distortion;
  std::optional<std::vector<int16_t>> levels;
  std::optional<std::vector<uint8_t>> csbf;
};

std::string& case_directory();
std::vector<std::string> case_files();
HandCase parse_case_file(const std::string& path);
void check_against_case(const HandCase& expected, const sangay::TuResult& actual, const char* source);
void run_case_file(const std::string& path);

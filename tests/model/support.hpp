#pragma once
#include <cstdint>
#include <random>
#include <string>
#include <vector>

#include "sangay/model.hpp"

struct Shape {
  uint8_t comp, log2w, log2h, log2cw, log2ch;
};

// Every TU shape that the coded-size rule admits, SBT luma shapes included.
std::vector<Shape> all_shapes();

sangay::RateTable uniform_table(uint16_t zero, uint16_t one);
sangay::RateTable random_table(std::mt19937_64& random);
sangay::RateTable estimate_table(std::mt19937_64& random);

sangay::TuHeader make_header(const Shape& shape, uint8_t qp, uint16_t qscale, uint32_t lambda);
std::vector<int16_t> random_coeffs(std::mt19937_64& random, int count, int style);
int coded_count(const sangay::TuHeader& header);
std::string describe(const sangay::TuHeader& header);

// Checks that hold for every OK or OK_EMPTY result whatever the level choice.
void check_result_rules(const sangay::TuHeader& header, const std::vector<int16_t>& coeffs,
                        const sangay::TuResult& result, const std::string& where);
void check_same_result(const sangay::TuResult& actual, const sangay::TuResult& expected, const std::string& where);

#include "case_file.hpp"

#include <algorithm>
#include <dirent.h>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "harness.hpp"

std::string& case_directory() {
  static std::string directory = "tests/cases/model";
  return directory;
}

std::vector<std::string> case_files() {
  std::vector<std::string> files;
  DIR* folder = opendir(case_directory().c_str());
  if (!folder) return files;
  while (dirent* entry = readdir(folder)) {
    std::string name = entry->d_name;
    if (name.size() > 5 && name.compare(name.size() - 5, 5, ".case") == 0)
      files.push_back(case_directory() + "/" + name);
  }
  closedir(folder);
  std::sort(files.begin(), files.end());
  return files;
}

namespace {

class Tokens {
 public:
  explicit Tokens(const std::string& path) : path_(path) {
    std::ifstream input(path);
    if (!input) throw std::runtime_error("cannot open " + path);
    std::string line;
    while (std::getline(input, line)) {
      auto hash = line.find('#');
      if (hash != std::string::npos) line.erase(hash);
      std::istringstream words(line);
      std::string word;
      while (words >> word) tokens_.push_back(word);
    }
  }

  bool done() const { return next_ >= tokens_.size(); }
  std::string word() {
    if (done()) throw std::runtime_error(path_ + ": unexpected end of file");
    return tokens_[next_++];
  }
  long long number() {
    std::string text = word();
    size_t used = 0;
    long long value = 0;
    try {
      value = std::stoll(text, &used, 0);
    } catch (...) {
      used = 0;
    }
    if (used != text.size()) throw std::runtime_error(path_ + ": not a number: " + text);
    return value;
  }

 private:
  std::string path_;
  std::vector<std::string> tokens_;
  size_t next_ = 0;
};

}  // namespace

HandCase parse_case_file(const std::string& path) {
  HandCase c;
  c.path = path;
  Tokens in(path);
  bool have_header = false, have_coeffs = false, have_rates = false;
  auto count = [&] { return 1 << (c.header.log2cw + c.header.log2ch); };

  while (!in.done()) {
    std::string key = in.word();
    if (key == "header") {
      for (int field = 0; field < 9; ++field) {
        std::string name = in.word();
        long long value = in.number();
        if (name == "log2w") c.header.log2w = value;
        else if (name == "log2h") c.header.log2h = value;
        else if (name == "log2cw") c.header.log2cw = value;
        else if (name == "log2ch") c.header.log2ch = value;
        else if (name == "comp") c.header.comp = value;
        else if (name == "qp") c.header.qp = value;
        else if (name == "qscale") c.header.qscale = value;
        else if (name == "lambda") c.header.lambda = value;
        else if (name == "seq") c.header.seq = value;
        else throw std::runtime_error(path + ": unknown header field " + name);
      }
      have_header = true;
    } else if (key == "rates") {
      // rates Z O sets every context; rates linear Z0 DZ O0 DO gives context i
      // the rates Z0 + i * DZ and O0 + i * DO
      std::string first = in.word();
      if (first == "linear") {
        long long zero = in.number(), zero_step = in.number(), one = in.number(), one_step = in.number();
        for (int i = 0; i < sangay::kContexts; ++i) {
          c.table.rate[i][0] = static_cast<uint16_t>(zero + i * zero_step);
          c.table.rate[i][1] = static_cast<uint16_t>(one + i * one_step);
        }
      } else {
        long long zero = std::stoll(first, nullptr, 0), one = in.number();
        for (auto& rate : c.table.rate) {
          rate[0] = zero;
          rate[1] = one;
        }
      }
      have_rates = true;
    } else if (key == "rate") {
      long long context = in.number();
      if (context < 0 || context >= sangay::kContexts) throw std::runtime_error(path + ": bad context");
      c.table.rate[context][0] = in.number();
      c.table.rate[context][1] = in.number();
    } else if (key == "coeffs") {
      if (!have_header) throw std::runtime_error(path + ": coeffs before header");
      for (int i = 0; i < count(); ++i) c.coeffs.push_back(static_cast<int16_t>(in.number()));
      have_coeffs = true;
    } else if (key == "coeff") {
      if (!have_header) throw std::runtime_error(path + ": coeff before header");
      if (c.coeffs.empty()) c.coeffs.assign(count(), 0);
      int x = in.number(), y = in.number();
      c.coeffs.at(y * (1 << c.header.log2cw) + x) = static_cast<int16_t>(in.number());
      have_coeffs = true;
    } else if (key == "expect") {
      std::string what = in.word();
      if (what == "status") c.status = in.number();
      else if (what == "last") {
        int x = in.number();
        c.last = std::make_pair(x, static_cast<int>(in.number()));
      } else if (what == "bins") c.bins = in.number();
      else if (what == "bits") c.bits = in.number();
      else if (what == "distortion") c.distortion = in.number();
      else if (what == "levels") {
        std::vector<int16_t> levels;
        for (int i = 0; i < count(); ++i) levels.push_back(static_cast<int16_t>(in.number()));
        c.levels = levels;
      } else if (what == "level") {
        if (!c.levels) c.levels = std::vector<int16_t>(count(), 0);
        int x = in.number(), y = in.number();
        c.levels->at(y * (1 << c.header.log2cw) + x) = static_cast<int16_t>(in.number());
      } else if (what == "csbf") {
        std::vector<uint8_t> flags;
        for (int i = 0; i < count() / 16; ++i) flags.push_back(static_cast<uint8_t>(in.number()));
        c.csbf = flags;
      } else {
        throw std::runtime_error(path + ": unknown expectation " + what);
      }
    } else {
      throw std::runtime_error(path + ": unknown key " + key);
    }
  }
  if (!have_header || !have_coeffs || !have_rates || !c.status)
    throw std::runtime_error(path + ": header, rates, coeffs and expect status are required");
  if (*c.status == sangay::OK && (!c.last || !c.bins || !c.bits || !c.distortion || !c.levels))
    throw std::runtime_error(path + ": an OK case needs last, bins, bits, distortion and levels");
  return c;
}

template <typename T>
static std::string join(const std::vector<T>& values) {
  std::ostringstream out;
  for (size_t i = 0; i < values.size(); ++i) out << (i ? " " : "") << static_cast<long long>(values[i]);
  return out.str();
}

void check_against_case(const HandCase& c, const sangay::TuResult& r, const char* source) {
  std::string where = std::string(source) + " on " + c.path;
  CHECK_MSG(r.status == *c.status, where << ": status " << int(r.status) << ", expected " << *c.status);
  if (c.last)
    CHECK_MSG(r.last_x == c.last->first && r.last_y == c.last->second,
              where << ": last (" << int(r.last_x) << "," << int(r.last_y) << "), expected (" << c.last->first
                    << "," << c.last->second << ")");
  if (c.bins) CHECK_MSG(r.bins == *c.bins, where << ": bins " << r.bins << ", expected " << *c.bins);
  if (c.bits) CHECK_MSG(r.bits == *c.bits, where << ": bits " << r.bits << ", expected " << *c.bits);
  if (c.distortion)
    CHECK_MSG(r.distortion == *c.distortion, where << ": distortion " << r.distortion << ", expected " << *c.distortion);
  if (c.levels)
    CHECK_MSG(r.levels == *c.levels, where << ": levels [" << join(r.levels) << "], expected [" << join(*c.levels) << "]");
  if (c.csbf)
    CHECK_MSG(r.csbf == *c.csbf, where << ": csbf [" << join(r.csbf) << "], expected [" << join(*c.csbf) << "]");
  if (*c.status == sangay::OK)
    CHECK_MSG(r.log2cw == c.header.log2cw && r.log2ch == c.header.log2ch, where << ": coded size in the result");
}

void run_case_file(const std::string& path) {
  HandCase c = parse_case_file(path);
  CHECK_MSG(sangay::header_valid(c.header), "header of " << path << " is refused");
  sangay::TuResult r = sangay::rdoq(c.header, c.coeffs, c.table);
  check_against_case(c, r, "model");
  if (r.status == sangay::OK) {
    unsigned recount = sangay::bin_recount(c.header, r);
    CHECK_MSG(recount == r.bins, path << ": bin_recount " << recount << " against bins " << r.bins);
  }
}

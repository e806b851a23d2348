#include "sangay/gen.hpp"

#include <fstream>
#include <iostream>
#include <stdexcept>
#include <string>
#include <vector>

using namespace sangay;

namespace {

int usage()
{
  std::cerr << "usage:\n"
               "  sangay_gen stream <ci_smoke|ci_errors|mix|all4x4|burst32> [--count N] [--seed S] [-o file]\n"
               "  sangay_gen table <set_a|set_b|set_c|flat> [-o file]\n"
               "  sangay_gen crc <16|32> [-o file]\n"
               "  sangay_gen tu <log2w> <log2h> <comp> <normal|sbt|mts> <qp> <lambda> <seed> [-o file]\n";
  return 2;
}

unsigned long long number(const std::string& text)
{
  size_t used = 0;
  unsigned long long value = std::stoull(text, &used, 0);
  if (used != text.size()) throw std::runtime_error("bad number '" + text + "'");
  return value;
}

}

int main(int argc, char** argv)
{
  std::vector<std::string> args;
  std::string output;
  for (int i = 1; i < argc; ++i) {
    std::string a = argv[i];
    if (a == "-o" && i + 1 < argc) output = argv[++i];
    else args.push_back(a);
  }
  if (args.empty()) return usage();

  std::string command = "sangay_gen";
  for (const std::string& a : args) command += " " + a;

  try {
    std::ofstream file;
    if (!output.empty()) {
      file.open(output);
      if (!file) throw std::runtime_error(output + ": cannot write");
    }
    std::ostream& out = output.empty() ? std::cout : file;

    if (args[0] == "stream" && args.size() >= 2) {
      StreamOptions options;
      options.kind = args[1];
      for (size_t i = 2; i < args.size(); i += 2) {
        if (i + 1 >= args.size()) return usage();
        if (args[i] == "--count") options.count = unsigned(number(args[i + 1]));
        else if (args[i] == "--seed") options.seed = number(args[i + 1]);
        else return usage();
      }
      write_stream(out, generate_stream(options), command);
    } else if (args[0] == "table" && args.size() == 2) {
      write_table(out, named_table(args[1]), command);
    } else if (args[0] == "crc" && args.size() == 2 && (args[1] == "16" || args[1] == "32")) {
      write_crc_vectors(out, int(number(args[1])), command);
    } else if (args[0] == "tu" && args.size() == 8) {
      const std::string& mode_name = args[4];
      CodedMode mode = mode_name == "sbt" ? CodedMode::Sbt : mode_name == "mts" ? CodedMode::Mts : CodedMode::Normal;
      if (mode_name != "normal" && mode_name != "sbt" && mode_name != "mts") return usage();
      TuCase tu;
      tu.header = make_header(int(number(args[1])), int(number(args[2])), int(number(args[3])), mode, int(number(args[5])),
                              uint32_t(number(args[6])));
      if (!header_valid(tu.header)) throw std::runtime_error("the TU breaks the header rules");
      Rng rng(number(args[7]));
      tu.coeffs = make_coeffs(rng, tu.header, mode);
      write_tu(out, tu, command);
    } else {
      return usage();
    }
    out.flush();
    if (!out) throw std::runtime_error("write failed");
    return 0;
  } catch (const std::exception& e) {
    std::cerr << "sangay_gen: " << e.what() << '\n';
    return 1;
  }
}

#include "sangay/stream.hpp"

#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

using namespace sangay;

namespace {

int usage()
{
  std::cerr << "usage:\n"
               "  sangay_model rdoq <table_file> <tu_file>\n"
               "  sangay_model expect <stream_file> <expected_file> [--allow-notes]\n"
               "  sangay_model encode tu <tu_file>\n"
               "  sangay_model encode table <table_file> <seq> <tag> <bank>\n"
               "  sangay_model encode idle <next_seq>\n"
               "  sangay_model encode linkctl <train_request> <return_aligned>\n"
               "  sangay_model encode training\n"
               "  sangay_model decode <stream_file>\n"
               "  sangay_model results <word_file>\n"
               "  sangay_model compare <expected_file> <word_file>\n"
               "  sangay_model status <s0_hex> <s1_hex>\n";
  return 2;
}

unsigned long number(const std::string& text, unsigned long limit)
{
  size_t used = 0;
  unsigned long value = std::stoul(text, &used, 0);
  if (used != text.size() || value > limit) throw std::runtime_error("bad number '" + text + "'");
  return value;
}

void print_words(const std::vector<Word>& words)
{
  for (Word w : words) std::cout << "W " << hex_word(w) << '\n';
}

int run_rdoq(const std::string& table_file, const std::string& tu_file)
{
  RateTable t = read_table(table_file);
  TuCase tu = read_tu(tu_file);
  if (!header_valid(tu.header)) {
    std::cout << "seq " << tu.header.seq << "\nstatus ABORT_HEADER\n";
    return 0;
  }
  TuResult r = rdoq(tu.header, tu.coeffs, t);
  print_result(std::cout, tu.header, r);
  return 0;
}

int run_expect(const std::string& stream_file, const std::string& expected_file, bool allow_notes)
{
  Stream stream = read_stream(stream_file);
  TransactReport report = transact_stream(stream);
  for (const std::string& n : report.notes) std::cerr << stream_file << ": " << n << '\n';

  std::ofstream out(expected_file);
  if (!out) throw std::runtime_error(expected_file + ": cannot write");
  std::string base = stream_file.substr(stream_file.find_last_of('/') + 1);
  write_expected(out, report.records, "sangay_model expect " + base);
  out.close();
  if (!out) throw std::runtime_error(expected_file + ": write failed");

  std::map<std::string, size_t> counts;
  size_t lane = 0;
  for (const Expectation& e : report.records) {
    ++counts[status_name(e.result.status)];
    lane += e.may_abort_lane;
  }
  std::cout << report.records.size() << " records from " << report.words << " words";
  for (const auto& c : counts) std::cout << ", " << c.first << ' ' << c.second;
  std::cout << ", may abort by lane reset " << lane << '\n';
  if (!report.notes.empty() && !allow_notes) {
    std::cerr << report.notes.size() << " stream hazards, expected results are not reliable\n";
    return 1;
  }
  return 0;
}

int run_encode(const std::vector<std::string>& args)
{
  if (args.empty()) return usage();
  const std::string& what = args[0];
  if (what == "tu" && args.size() == 2) {
    TuCase tu = read_tu(args[1]);
    print_words(encode_tu(tu.header, tu.coeffs));
  } else if (what == "table" && args.size() == 5) {
    print_words(encode_table(uint16_t(number(args[2], 0xFFFF)), uint8_t(number(args[3], 255)), int(number(args[4], 1)),
                             read_table(args[1])));
  } else if (what == "idle" && args.size() == 2) {
    print_words(encode_idle(uint16_t(number(args[1], 0xFFFF))));
  } else if (what == "linkctl" && args.size() == 3) {
    print_words(encode_linkctl(number(args[1], 1), number(args[2], 1)));
  } else if (what == "training" && args.size() == 1) {
    auto words = training_words();
    print_words(std::vector<Word>(words.begin(), words.end()));
  } else {
    return usage();
  }
  return 0;
}

int run_decode(const std::string& stream_file)
{
  Stream stream = read_stream(stream_file);
  std::vector<Word> words;
  std::vector<std::pair<size_t, const StreamItem*>> events;
  for (const StreamItem& item : stream) {
    if (item.kind == StreamItem::WORD) words.push_back(item.word);
    else if (item.kind != StreamItem::COMMENT) events.push_back({words.size(), &item});
  }

  size_t i = 0, next = 0;
  auto show_events = [&](size_t limit) {
    for (; next < events.size() && events[next].first <= limit; ++next)
      std::cout << "word " << events[next].first << ": event " << event_name(events[next].second->kind) << ' '
                << events[next].second->arg << '\n';
  };
  auto fault_in = [&](size_t from, size_t to) {
    for (size_t e = next; e < events.size() && events[e].first < to; ++e)
      if (events[e].second->kind == StreamItem::RX_FAULT && events[e].first >= from) return events[e].first;
    return size_t(0);
  };

  while (true) {
    show_events(i);
    if (i >= words.size()) break;
    if (((words[i] >> 32) & 0xFFFF) != kSync || i + 3 > words.size()) {
      ++i;
      continue;
    }
    if (size_t fault = fault_in(i + 1, i + 3)) {
      std::cout << "word " << i << ": header cut by RX_FAULT\n";
      i = fault;
      continue;
    }
    HostHeader hh = parse_host_header(words[i], words[i + 1], words[i + 2]);
    std::cout << "word " << i << ": " << frame_type_name(hh.type) << " seq " << hh.seq << " length " << hh.length;
    if (!hh.crc_ok || !host_length_ok(hh)) {
      std::cout << (hh.crc_ok ? " bad length\n" : " bad header CRC\n");
      ++i;
      continue;
    }
    size_t end = i + 3 + hh.length;
    if (hh.type == FT_TU) {
      TuHeader h = tu_header_from_words(hh.h1, hh.h2, hh.seq);
      std::cout << " tag " << int(h.tag) << ' ' << (1 << h.log2w) << 'x' << (1 << h.log2h) << " coded " << (1 << h.log2cw)
                << 'x' << (1 << h.log2ch) << " comp " << int(h.comp) << " qp " << int(h.qp) << " qscale " << h.qscale
                << " lambda " << h.lambda << (header_valid(h) && tu_reserved_clear(hh.h1, hh.h2) ? "" : " invalid");
    } else if (hh.type == FT_TABLE) {
      std::cout << " tag " << ((hh.h1 >> 40) & 0xFF) << " bank " << ((hh.h1 >> 39) & 1);
    } else if (hh.type == FT_LINKCTL) {
      std::cout << " train " << ((hh.h1 >> 47) & 1) << " aligned " << ((hh.h1 >> 46) & 1);
    }
    if (size_t fault = hh.length ? fault_in(i + 3, end) : 0) {
      std::cout << " payload cut by RX_FAULT\n";
      i = fault;
      continue;
    }
    if (end > words.size()) {
      std::cout << " cut by the end of the stream\n";
      break;
    }
    if (hh.length) {
      std::vector<uint16_t> slots = payload_slots(words, i + 3, hh.length);
      size_t data = hh.type == FT_TABLE ? kTableSlots : (size_t(1) << (((hh.h1 >> 31) & 7) + ((hh.h1 >> 28) & 7)));
      uint32_t sent = uint32_t(slots[data]) | (uint32_t(slots[data + 1]) << 16);
      std::vector<uint16_t> body(slots.begin(), slots.begin() + data);
      std::cout << (sent == payload_crc(body) ? " payload CRC good" : " payload CRC bad");
    }
    std::cout << '\n';
    show_events(end - 1);
    i = end;
  }
  return 0;
}

int run_results(const std::string& word_file)
{
  std::vector<Word> words = read_words(word_file);
  size_t pos = 0;
  while (pos < words.size()) {
    if (words[pos] == 0) {
      ++pos;
      continue;
    }
    size_t start = pos;
    TuResult r;
    if (!decode_result(words, pos, r)) {
      std::cout << "word " << start << ": not a valid RESULT frame\n";
      return 1;
    }
    std::cout << "word " << start << ": seq " << r.seq << ' ' << status_name(r.status);
    if (r.status == OK)
      std::cout << " coded " << (1 << r.log2cw) << 'x' << (1 << r.log2ch) << " last " << int(r.last_x) << ',' << int(r.last_y)
                << " bins " << r.bins << " bits " << r.bits;
    if (r.status == OK || r.status == OK_EMPTY) std::cout << " distortion " << r.distortion;
    std::cout << '\n';
  }
  return 0;
}

int run_compare(const std::string& expected_file, const std::string& word_file)
{
  CompareReport report = compare_results(read_expected(expected_file), read_words(word_file));
  for (const std::string& m : report.messages) std::cout << m << '\n';
  std::cout << report.matched << " matched (" << report.lane_aborts << " as ABORT_LANE), " << report.mismatched
            << " mismatched, " << report.missing << " missing, " << report.extra << " extra\n";
  return report.pass() ? 0 : 1;
}

int run_status(const std::string& s0, const std::string& s1)
{
  StatusFields s;
  if (!decode_status(std::stoull(s0, nullptr, 16), std::stoull(s1, nullptr, 16), s)) {
    std::cout << "bad STATUS CRC\n";
    return 1;
  }
  std::cout << "retired " << s.retired << "\nfault_point " << s.fault_point << "\nbank0 tag " << int(s.tag[0]) << " state "
            << int(s.state[0]) << "\nbank1 tag " << int(s.tag[1]) << " state " << int(s.state[1]) << "\nrx_aligned "
            << s.rx_aligned << "\nrx_clock " << s.rx_clock << "\nretrain_count " << s.retrain_count << "\nexpected "
            << s.expected << '\n';
  return 0;
}

}

int main(int argc, char** argv)
{
  std::vector<std::string> args(argv + 1, argv + argc);
  if (args.empty()) return usage();
  try {
    const std::string command = args[0];
    std::vector<std::string> rest(args.begin() + 1, args.end());
    if (command == "rdoq" && rest.size() == 2) return run_rdoq(rest[0], rest[1]);
    if (command == "expect" && (rest.size() == 2 || (rest.size() == 3 && rest[2] == "--allow-notes")))
      return run_expect(rest[0], rest[1], rest.size() == 3);
    if (command == "encode") return run_encode(rest);
    if (command == "decode" && rest.size() == 1) return run_decode(rest[0]);
    if (command == "results" && rest.size() == 1) return run_results(rest[0]);
    if (command == "compare" && rest.size() == 2) return run_compare(rest[0], rest[1]);
    if (command == "status" && rest.size() == 2) return run_status(rest[0], rest[1]);
    return usage();
  } catch (const std::exception& e) {
    std::cerr << "sangay_model: " << e.what() << '\n';
    return 1;
  }
}

#include "harness.hpp"

#include <sys/wait.h>
#include <unistd.h>

#include <csignal>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <iostream>

#include "case_file.hpp"
#include "reference.hpp"

namespace harness {

std::vector<TestCase>& registry() {
  static std::vector<TestCase> tests;
  return tests;
}

static int current_failures = 0;
static const int kShownFailures = 25;

void record_failure(const char* file, int line, const std::string& message) {
  ++current_failures;
  if (current_failures <= kShownFailures)
    std::cout << "  " << file << ":" << line << ": " << message << "\n";
  else if (current_failures == kShownFailures + 1)
    std::cout << "  further failures not shown\n";
}

int failures_in_current() { return current_failures; }

}  // namespace harness

// Each test runs in its own child process so that a crash or a hang in the
// model counts as one failed test and the summary line is still printed.
static bool run_isolated(const harness::TestCase& test, unsigned timeout_seconds) {
  std::cout << "[ RUN  ] " << test.name << std::endl;
  pid_t child = fork();
  if (child < 0) {
    std::perror("fork");
    return false;
  }
  if (child == 0) {
    alarm(timeout_seconds);
    try {
      test.body();
    } catch (const std::exception& error) {
      harness::record_failure("exception", 0, error.what());
    } catch (...) {
      harness::record_failure("exception", 0, "unknown exception");
    }
    std::cout.flush();
    _exit(harness::failures_in_current() == 0 ? 0 : 1);
  }

  int status = 0;
  waitpid(child, &status, 0);
  bool passed = WIFEXITED(status) && WEXITSTATUS(status) == 0;
  if (WIFSIGNALED(status))
    std::cout << "  terminated by signal " << WTERMSIG(status)
              << (WTERMSIG(status) == SIGALRM ? " (time-out)" : "") << "\n";
  std::cout << (passed ? "[ PASS ] " : "[ FAIL ] ") << test.name << std::endl;
  return passed;
}

static void usage() {
  std::cout << "usage: model_test [--cases DIR] [--case FILE] [--reference-case FILE] [--filter TEXT] [--list]\n";
}

int main(int argc, char** argv) {
  std::string filter;
  std::string single_case;
  std::string reference_case;
  bool list_only = false;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "--cases" && i + 1 < argc) {
      case_directory() = argv[++i];
    } else if (option == "--case" && i + 1 < argc) {
      single_case = argv[++i];
    } else if (option == "--reference-case" && i + 1 < argc) {
      reference_case = argv[++i];
    } else if (option == "--filter" && i + 1 < argc) {
      filter = argv[++i];
    } else if (option == "--list") {
      list_only = true;
    } else {
      usage();
      return 2;
    }
  }

  // Hand-worked cases, one test each
  auto files = case_files();
  for (const auto& file : files)
    harness::registry().push_back({"hand-worked case " + file.substr(file.rfind('/') + 1), [file] { run_case_file(file); }});
  if (files.empty())
    harness::registry().push_back({"hand-worked cases present", [] { CHECK_MSG(false, "no .case file in " << case_directory()); }});

  std::vector<harness::TestCase> selected;
  if (!single_case.empty()) {
    selected.push_back({"case file " + single_case, [single_case] { run_case_file(single_case); }});
  } else if (!reference_case.empty()) {
    selected.push_back({"reference reading of " + reference_case, [reference_case] {
                          HandCase c = parse_case_file(reference_case);
                          check_against_case(c, reference::rdoq(c.header, c.coeffs, c.table), "reference");
                        }});
  } else {
    for (const auto& test : harness::registry())
      if (filter.empty() || test.name.find(filter) != std::string::npos) selected.push_back(test);
  }

  if (list_only) {
    for (const auto& test : selected) std::cout << test.name << "\n";
    return 0;
  }

  int passed = 0;
  int failed = 0;
  for (const auto& test : selected) {
    if (run_isolated(test, 900))
      ++passed;
    else
      ++failed;
  }
  if (selected.empty()) {
    std::cout << "no test selected\n";
    failed = 1;
  }

  std::cout << passed << " passed, " << failed << " failed" << std::endl;
  return failed == 0 ? 0 : 1;
}

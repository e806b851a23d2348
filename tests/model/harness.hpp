#pragma once
#include <cstdint>
#include <functional>
#include <sstream>
#include <string>
#include <vector>

namespace harness {

struct TestCase {
  std::string name;
  std::function<void()> body;
};

std::vector<TestCase>& registry();
void record_failure(const char* file, int line, const std::string& message);
int failures_in_current();

struct Registrar {
  Registrar(const char* name, std::function<void()> body) { registry().push_back({name, std::move(body)}); }
};

template <typename T>
std::string show(const T& value) {
  std::ostringstream out;
  if constexpr (sizeof(T) == 1 && std::is_integral_v<T>)
    out << static_cast<int>(value);
  else
    out << value;
  return out.str();
}

}  // namespace harness

#define HARNESS_JOIN2(a, b) a##b
#define HARNESS_JOIN(a, b) HARNESS_JOIN2(a, b)

#define TEST_CASE(name)                                                                   \
  static void HARNESS_JOIN(test_body_, __LINE__)();                                       \
  static harness::Registrar HARNESS_JOIN(test_registrar_, __LINE__)(name, HARNESS_JOIN(test_body_, __LINE__)); \
  static void HARNESS_JOIN(test_body_, __LINE__)()

#define CHECK(condition)                                                        \
  do {                                                                          \
    if (!(condition)) harness::record_failure(__FILE__, __LINE__, "CHECK(" #condition ")"); \
  } while (0)

#define CHECK_MSG(condition, message)                                           \
  do {                                                                          \
    if (!(condition)) {                                                         \
      std::ostringstream check_text;                                            \
      check_text << "CHECK(" #condition ") " << message;                        \
      harness::record_failure(__FILE__, __LINE__, check_text.str());            \
    }                                                                           \
  } while (0)

#define CHECK_EQ(actual, expected)                                              \
  do {                                                                          \
    const auto& check_actual = (actual);                                        \
    const auto& check_expected = (expected);                                    \
    if (!(check_actual == check_expected))                                      \
      harness::record_failure(__FILE__, __LINE__,                               \
                              std::string(#actual " == " #expected ": got ") +   \
                                  harness::show(check_actual) + ", expected " +  \
                                  harness::show(check_expected));                \
  } while (0)

#define REQUIRE(condition)                                                      \
  do {                                                                          \
    if (!(condition)) {                                                         \
      harness::record_failure(__FILE__, __LINE__, "REQUIRE(" #condition ")");   \
      return;                                                                   \
    }                                                                           \
  } while (0)

#pragma once

#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace check {

struct Test {
  const char* name;
  void (*body)();
};

std::vector<Test>& registry();
void fail(const char* file, int line, const std::string& message);
unsigned failures();
std::string hex(uint64_t value);
std::string first_difference(const std::vector<uint8_t>& actual, const std::vector<uint8_t>& expected);

struct Registrar {
  Registrar(const char* name, void (*body)()) { registry().push_back({name, body}); }
};

}  // namespace check

#define TEST(name)                                           \
  static void name();                                        \
  static check::Registrar name##_registrar(#name, name);     \
  static void name()

#define CHECK(condition)                                                  \
  do {                                                                    \
    if (!(condition)) check::fail(__FILE__, __LINE__, #condition);        \
  } while (0)

#define CHECK_EQ(actual, expected)                                                          \
  do {                                                                                      \
    const auto check_actual = (actual);                                                     \
    const auto check_expected = (expected);                                                 \
    if (!(check_actual == check_expected))                                                  \
      check::fail(__FILE__, __LINE__,                                                       \
                  std::string(#actual " == " #expected ": got ") +                          \
                      check::hex(static_cast<uint64_t>(check_actual)) + ", want " +         \
                      check::hex(static_cast<uint64_t>(check_expected)));                   \
  } while (0)

#define CHECK_BYTES(actual, expected)                                                       \
  do {                                                                                      \
    const std::string check_difference = check::first_difference((actual), (expected));     \
    if (!check_difference.empty())                                                          \
      check::fail(__FILE__, __LINE__, std::string(#actual " == " #expected ": ") +          \
                                          check_difference);                                \
  } while (0)

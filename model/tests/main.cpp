#include <sys/wait.h>
#include <unistd.h>

#include <csignal>
#include <cstdio>
#include <cstring>
#include <exception>

#include "check.h"

namespace check {

static unsigned failure_count = 0;

std::vector<Test>& registry() {
  static std::vector<Test> tests;
  return tests;
}

void fail(const char* file, int line, const std::string& message) {
  // keep a looping check from flooding the log
  if (failure_count < 12) std::printf("  %s:%d: %s\n", file, line, message.c_str());
  if (failure_count == 12) std::printf("  further failures of this test not shown\n");
  failure_count++;
}

unsigned failures() { return failure_count; }

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

std::string first_difference(const std::vector<uint8_t>& actual, const std::vector<uint8_t>& expected) {
  size_t common = actual.size() < expected.size() ? actual.size() : expected.size();
  for (size_t i = 0; i < common; i++)
    if (actual[i] != expected[i])
      return "byte " + std::to_string(i) + " is " + hex(actual[i]) + ", want " + hex(expected[i]);
  if (actual.size() != expected.size())
    return "length " + std::to_string(actual.size()) + ", want " + std::to_string(expected.size());
  return "";
}

}  // namespace check

static bool selected(const char* name, int argc, char** argv) {
  if (argc < 2) return true;
  for (int i = 1; i < argc; i++)
    if (std::strcmp(argv[i], name) == 0) return true;
  return false;
}

int main(int argc, char** argv) {
  unsigned passed = 0;
  unsigned failed = 0;

  // each test runs in its own process, so a crash or a hang fails that test alone
  for (const check::Test& test : check::registry()) {
    if (!selected(test.name, argc, argv)) continue;
    std::fflush(stdout);
    pid_t child = fork();
    if (child < 0) {
      std::perror("fork");
      return 2;
    }
    if (child == 0) {
      alarm(30);
      try {
        test.body();
      } catch (const std::exception& error) {
        check::fail(__FILE__, __LINE__, std::string("exception: ") + error.what());
      } catch (...) {
        check::fail(__FILE__, __LINE__, "unknown exception");
      }
      std::fflush(stdout);
      _exit(check::failures() == 0 ? 0 : 1);
    }

    int status = 0;
    if (waitpid(child, &status, 0) < 0) {
      std::perror("waitpid");
      return 2;
    }
    if (WIFSIGNALED(status))
      std::printf("  killed by signal %d%s\n", WTERMSIG(status),
                  WTERMSIG(status) == SIGALRM ? " (time-out)" : "");
    bool ok = WIFEXITED(status) && WEXITSTATUS(status) == 0;
    std::printf("%s %s\n", ok ? "PASS" : "FAIL", test.name);
    if (ok)
      passed++;
    else
      failed++;
  }

  // an empty selection is a failure, never a pass
  if (passed + failed == 0) {
    std::printf("no test selected\n");
    failed = 1;
  }
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}

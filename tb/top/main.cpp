#include <cstring>
#include <string>

#include "dut.h"
#include "tests.h"

using namespace tb;

int main(int argc, char** argv) {
  std::string name, coverage;
  uint64_t seed = 0;
  uint64_t power_up = 0;
  bool power_up_given = false;
  bool verbose = false;
  unsigned idle_between = 0;
  double window_us = 0.0;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--test" && i + 1 < argc) name = argv[++i];
    else if (arg == "--seed" && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    else if (arg == "--coverage" && i + 1 < argc) coverage = argv[++i];
    else if (arg == "--power-up" && i + 1 < argc) {
      power_up = std::strtoull(argv[++i], nullptr, 0);
      power_up_given = true;
    }
    else if (arg == "--verbose") verbose = true;
    else if (arg == "--idle-between" && i + 1 < argc) idle_between = unsigned(std::strtoul(argv[++i], nullptr, 0));
    else if (arg == "--window" && i + 1 < argc) window_us = std::strtod(argv[++i], nullptr);
    else if (arg == "--list") {
      for (const auto& test : test_cases()) std::printf("%s\n", test.name);
      return 0;
    } else {
      std::fprintf(stderr, "usage: %s --test NAME [--seed N] [--power-up N] [--coverage FILE] [--verbose] [--idle-between WORDS] [--window US] | --list\n", argv[0]);
      return 2;
    }
  }

  const TestCase* test = nullptr;
  for (const auto& entry : test_cases())
    if (name == entry.name) test = &entry;
  if (!test) {
    std::fprintf(stderr, "no test named '%s'\n", name.c_str());
    std::printf("FAIL %s\n", name.c_str());
    return 1;
  }

  BenchOptions options;
  options.seed = seed ? seed : std::hash<std::string>()(name);
  options.verbose = verbose;
  options.shelf.idle_between_pieces = idle_between;
  options.shelf.window = static_cast<Time>(window_us * 1e6);
  if (name.rfind("rate", 0) == 0) options.tag_timeout_us = 500;

  if (!power_up_given) power_up = test->power_up;
  SenderDevice device(coverage, power_up);
  bool ok = false;
  {
    Bench bench(device, options);
    TB_INFO("test %s, seed 0x%llx", test->name, static_cast<unsigned long long>(options.seed));
    if (power_up) TB_INFO("random power-up state, seed %llu", static_cast<unsigned long long>(power_up));
    if (bench.bring_up()) {
      bool passed = test->run(bench);
      bool checked = bench.final_check();
      ok = passed && checked;
    }
    TB_INFO("%llu evaluations, %.1f us simulated", static_cast<unsigned long long>(bench.kernel.evaluations()),
            bench.kernel.now() / 1e6);
  }
  device.finish();
  ok = ok && Log::get().errors() == 0;
  std::printf("%s %s\n", ok ? "PASS" : "FAIL", test->name);
  return ok ? 0 : 1;
}

#pragma once

#include <cstdint>
#include <vector>

#include "bench.h"

namespace tb {

struct TestCase {
  const char* name;
  bool (*run)(Bench& bench);
  uint64_t power_up = 0;                     // seed of a random power-up state, zero for all zeros
};

const std::vector<TestCase>& test_cases();

}  // namespace tb

#pragma once

#include <vector>

#include "bench.h"

namespace tb {

struct TestCase {
  const char* name;
  bool (*run)(Bench& bench);
};

const std::vector<TestCase>& test_cases();

}  // namespace tb

#pragma once

#include <cstdint>
#include <memory>
#include <string>

#include "kernel.h"

class VerilatedContext;
class Vtb_top;

namespace tb {

class SenderDevice : public Device {
 public:
  // a non-zero power_up seed gives every flip-flop and memory without reset a random initial value
  SenderDevice(const std::string& coverage_file, uint64_t power_up = 0);
  ~SenderDevice() override;
  void eval(Pins& pins, Time now) override;
  Time next_event() override;
  void finish() override;
  bool stopped() const;

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_top> top_;
  std::string coverage_file_;
  bool reported_ = false;
};

}  // namespace tb

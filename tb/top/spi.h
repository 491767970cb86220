#pragma once

#include <deque>
#include <functional>

#include "kernel.h"

namespace tb {

// mode 0 master at 10 MHz that takes MISO at the rising SCK edge itself
class SpiMaster {
 public:
  explicit SpiMaster(Kernel& kernel);

  // bits below 56 end the transaction early, taken runs at the 56th rising edge
  void transfer(bool read, uint16_t address, uint32_t data, std::function<void(uint32_t)> done,
                unsigned bits = 56, std::function<void()> taken = nullptr);
  bool busy() const { return active_ || !queue_.empty(); }
  double worst_setup_ns() const { return worst_setup_ / 1000.0; }
  Time last_write_edge() const { return last_write_edge_; }

  static constexpr Time kPeriod = 100 * kNs;

 private:
  struct Transfer {
    uint64_t mosi;
    bool read;
    unsigned bits;
    std::function<void(uint32_t)> done;
    std::function<void()> taken;
  };

  void begin();
  void rise(unsigned bit);
  void fall(unsigned bit);
  void end();

  Kernel& kernel_;
  std::deque<Transfer> queue_;
  Transfer current_;
  bool active_ = false;
  uint64_t miso_ = 0;
  Time last_miso_change_ = 0;
  int64_t worst_setup_ = 1000000;
  Time last_write_edge_ = 0;
};

}  // namespace tb

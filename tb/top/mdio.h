#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <vector>

#include "kernel.h"

namespace tb {

// PHYs on the shared MDIO line, clause 22 frames. The model reads each bit at the rising MDC
// edge, stores writes, and answers a read of one of its addresses by pulling the open-drain
// line low, each bit kDelay after the rising MDC edge, which is the latest that the register
// chapter allows. A read of an address that no PHY holds leaves the line to the pull-up.
// The PHYs answer only while phy_reset_n is high. The checks are the master's side of
// clause 22: MDC high and low times and period, MDIO setup and hold at the rising edge, the
// preamble, the opcode, the write turnaround, the line released in a read's turnaround, and
// MDC running only inside frames.
class MdioPhys {
 public:
  // The model leaves the kernel when it is destroyed, so it must outlive its last frame.
  MdioPhys(Kernel& kernel, const std::vector<unsigned>& addresses, Time delay = kDelay);
  ~MdioPhys() { kernel_.unwatch(watch_); }
  MdioPhys(const MdioPhys&) = delete;
  MdioPhys& operator=(const MdioPhys&) = delete;

  struct Frame {
    bool read = false;
    unsigned phy = 0;
    unsigned reg = 0;
    uint16_t data = 0;                          // on the line: written, or read (0xFFFF when no PHY answers)
  };

  // a register of a PHY that the model holds; another address throws
  uint16_t& reg(unsigned phy, unsigned reg) { return registers_.at(phy)[reg & 31]; }
  const std::vector<Frame>& frames() const { return frames_; }
  unsigned rising_edges() const { return rises_; }
  // rising MDC edges outside the 64 of each whole frame
  unsigned stray_edges() const { return rises_ - 64 * unsigned(frames_.size()); }

  static constexpr Time kDelay = 300 * kNs;
  static constexpr Time kMinPeriod = 400 * kNs;
  static constexpr Time kMinHigh = 160 * kNs;
  static constexpr Time kMinLow = 160 * kNs;
  static constexpr Time kMinSetup = 10 * kNs;
  static constexpr Time kMinHold = 10 * kNs;

 private:
  void observe(const Pins& before);
  void rise();
  void drive(bool low);

  Kernel& kernel_;
  size_t watch_ = 0;
  Time delay_;
  std::map<unsigned, std::array<uint16_t, 32>> registers_;   // one entry per PHY address
  std::vector<Frame> frames_;

  unsigned rises_ = 0;
  Time last_rise_ = kNever;
  Time last_fall_ = kNever;
  Time last_change_ = 0;                        // of the line while the master drives it
  unsigned ones_ = 0;                           // ones in a row ahead of a start
  int bit_ = -1;                                // bit of the frame after the preamble, -1 outside
  uint64_t shift_ = 0;
  bool answering_ = false;
  uint16_t answer_ = 0;
};

}  // namespace tb

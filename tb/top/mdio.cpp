#include "mdio.h"

namespace tb {

// Bits after the preamble, counted from the first start bit: start 0 and 1, opcode 2 and 3,
// PHY address 4 to 8, register address 9 to 13, turnaround 14 and 15, data 16 to 31.
namespace {
constexpr int kAddressEnd = 13;
constexpr int kTurnaround = 14;
constexpr int kLast = 31;
constexpr unsigned kPreamble = 32;
}  // namespace

MdioPhys::MdioPhys(Kernel& kernel, const std::vector<unsigned>& addresses, Time delay)
    : kernel_(kernel), delay_(delay) {
  for (unsigned address : addresses) registers_[address].fill(0);
  watch_ = kernel_.watch([this](const Pins& before) { observe(before); });
}

void MdioPhys::drive(bool low) { kernel_.pins().mdio_pull_low = low ? 1 : 0; }

void MdioPhys::observe(const Pins& before) {
  const Pins& pins = kernel_.pins();
  Time now = kernel_.now();

  // a change of the line that the PHYs did not make is the master's
  if (pins.mdio != before.mdio && pins.mdio_pull_low == before.mdio_pull_low) {
    last_change_ = now;
    if (pins.mdc && before.mdc && last_rise_ != kNever && now - last_rise_ < kMinHold)
      TB_ERROR("MDIO changed %.1f ns after the rising MDC edge, below the %.0f ns hold",
               double(now - last_rise_) / kNs, double(kMinHold) / kNs);
  }

  if (pins.mdc && !before.mdc) {
    if (last_rise_ != kNever && now - last_rise_ < kMinPeriod)
      TB_ERROR("MDC period %.1f ns, below %.0f ns", double(now - last_rise_) / kNs, double(kMinPeriod) / kNs);
    if (last_fall_ != kNever && now - last_fall_ < kMinLow)
      TB_ERROR("MDC low for %.1f ns, below %.0f ns", double(now - last_fall_) / kNs, double(kMinLow) / kNs);
    if (!pins.mdio_pull_low && now - last_change_ < kMinSetup)
      TB_ERROR("MDIO changed %.1f ns before the rising MDC edge, below the %.0f ns setup",
               double(now - last_change_) / kNs, double(kMinSetup) / kNs);
    last_rise_ = now;
    ++rises_;
    rise();
  }
  if (!pins.mdc && before.mdc) {
    if (last_rise_ != kNever && now - last_rise_ < kMinHigh)
      TB_ERROR("MDC high for %.1f ns, below %.0f ns", double(now - last_rise_) / kNs, double(kMinHigh) / kNs);
    last_fall_ = now;
  }
}

void MdioPhys::rise() {
  const Pins& pins = kernel_.pins();
  unsigned level = pins.mdio & 1;

  if (bit_ < 0) {
    if (level) {
      ++ones_;
    } else {
      if (ones_ >= kPreamble) {
        bit_ = 1;
        shift_ = 0;
        answering_ = false;
      } else {
        TB_ERROR("MDIO start after %u preamble ones, %u needed", ones_, kPreamble);
      }
      ones_ = 0;
    }
    return;
  }

  int k = bit_++;
  shift_ = (shift_ << 1) | level;
  if (k == 1 && !level) {
    TB_ERROR("MDIO start bits 00 instead of 01");
    bit_ = -1;
    return;
  }
  if (k == kAddressEnd) {
    unsigned opcode = (shift_ >> 10) & 3;
    if (opcode != 1 && opcode != 2) {
      TB_ERROR("MDIO opcode %u%u, neither read nor write", opcode >> 1, opcode & 1);
      bit_ = -1;
      return;
    }
    unsigned phy = (shift_ >> 5) & 31;
    answering_ = opcode == 2 && registers_.count(phy) && pins.phy_reset_n;
    if (answering_) answer_ = registers_[phy][shift_ & 31];
    return;
  }
  if (k == kTurnaround) {
    bool reading = ((shift_ >> 11) & 3) == 2;
    if (reading && !level) TB_ERROR("MDIO low in the first turnaround bit of a read");
  }
  if (answering_ && k >= kTurnaround && k < kLast) {
    // the turnaround's second bit is a zero, then the data from bit 15 down
    bool low = k == kTurnaround ? true : !((answer_ >> (15 - (k - kTurnaround - 1))) & 1);
    kernel_.after(delay_, [this, low] { drive(low); });
  }
  if (k < kLast) return;

  if (answering_) kernel_.after(delay_, [this] { drive(false); });
  Frame done;
  unsigned opcode = (shift_ >> 28) & 3;
  done.read = opcode == 2;
  done.phy = (shift_ >> 23) & 31;
  done.reg = (shift_ >> 18) & 31;
  done.data = uint16_t(shift_ & 0xFFFF);
  unsigned turnaround = (shift_ >> 16) & 3;
  if (done.read) {
    if (answering_ && turnaround != 2)
      TB_ERROR("MDIO read turnaround %u%u on the line, expected the released 1 and the PHY's 0",
               turnaround >> 1, turnaround & 1);
    if (answering_ && done.data != answer_)
      TB_ERROR("MDIO line carried 0x%04x in a read answered with 0x%04x", done.data, answer_);
  } else {
    if (turnaround != 2) TB_ERROR("MDIO write turnaround %u%u, expected 10", turnaround >> 1, turnaround & 1);
    auto it = registers_.find(done.phy);
    if (it != registers_.end() && pins.phy_reset_n) it->second[done.reg] = done.data;
  }
  frames_.push_back(done);
  answering_ = false;
  bit_ = -1;
}

}  // namespace tb

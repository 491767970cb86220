#include "rgmii.h"

#include <cmath>

namespace tb {

namespace {
constexpr double kHalfPeriodPs = 4000.0;
constexpr Time kClockDelay = 2000;           // RGMII-ID, the PHY delays RXC
constexpr Time kDriftStep = 20 * kUs;
constexpr int64_t kMinSetupHold = 1000;
}  // namespace

PhyTransmitter::PhyTransmitter(Kernel& kernel, int port, Random& random)
    : kernel_(kernel), port_(port), random_(random) {
  ppm_ = std::uniform_real_distribution<double>(-100.0, 100.0)(random_);
}

void PhyTransmitter::start() {
  if (running_) return;
  running_ = true;
  stopped_ = false;
  rising_ = true;
  next_edge_ = static_cast<double>(kernel_.now()) +
               std::uniform_real_distribution<double>(0.0, 2 * kHalfPeriodPs)(random_);
  next_drift_ = kernel_.now() + kDriftStep;
  kernel_.at(static_cast<Time>(std::llround(next_edge_)), [this] { edge(); });
}

void PhyTransmitter::restart_clock() {
  if (!stopped_) return;
  running_ = false;
  start();
}

void PhyTransmitter::drive_rxc(bool level) {
  set_bit8(kernel_.pins().rgmii_rxc, port_, level);
}

void PhyTransmitter::next_symbol(bool& valid, bool& error, uint8_t& byte) {
  valid = false;
  error = false;
  byte = 0;
  if (!active_) {
    if (gap_ > 0) {
      --gap_;
      return;
    }
    if (queue_.empty() || (gate_ && !gate_())) return;
    current_ = std::move(queue_.front());
    queue_.pop_front();
    active_ = true;
    position_ = 0;
    if (on_start) on_start(current_, kernel_.now() + kClockDelay);
  }

  if (position_ < 7) {
    byte = 0x55;
  } else if (position_ == 7) {
    byte = 0xD5;
  } else if (position_ - 8 < current_.bytes.size()) {
    byte = current_.bytes[position_ - 8];
    error = static_cast<int>(position_ - 8) == current_.error_byte;
  } else {
    active_ = false;
    gap_ = current_.ipg > 0 ? current_.ipg - 1 : 0;
    if (on_end) on_end(current_, kernel_.now());
    return;
  }
  valid = true;
  ++position_;
}

void PhyTransmitter::edge() {
  if (stopped_) {
    running_ = false;
    drive_rxc(false);
    return;
  }

  Pins& pins = kernel_.pins();
  uint32_t mask = 0xFu << (4 * port_);
  if (rising_) {
    next_symbol(valid_, error_, byte_);
    pins.rgmii_rxd = (pins.rgmii_rxd & ~mask) | (uint32_t(byte_ & 0xF) << (4 * port_));
    set_bit8(pins.rgmii_rx_ctl, port_, valid_);
    kernel_.after(kClockDelay, [this] { if (!stopped_) drive_rxc(true); });
  } else {
    pins.rgmii_rxd = (pins.rgmii_rxd & ~mask) | (uint32_t(byte_ >> 4) << (4 * port_));
    set_bit8(pins.rgmii_rx_ctl, port_, valid_ != error_);
    kernel_.after(kClockDelay, [this] { drive_rxc(false); });
  }
  rising_ = !rising_;

  // slow drift within the specification's 100 ppm
  if (drift_ && kernel_.now() >= next_drift_) {
    next_drift_ += kDriftStep;
    ppm_ += std::uniform_real_distribution<double>(-25.0, 25.0)(random_);
    ppm_ = std::max(-100.0, std::min(100.0, ppm_));
  }

  next_edge_ += kHalfPeriodPs * (1.0 + ppm_ * 1e-6);
  kernel_.at(static_cast<Time>(std::llround(next_edge_)), [this] { edge(); });
}

PhyReceiver::PhyReceiver(Kernel& kernel, int port) : kernel_(kernel), port_(port) {
  kernel_.watch([this](const Pins& before) { observe(before); });
}

void PhyReceiver::observe(const Pins& before) {
  if (!started_) return;
  const Pins& pins = kernel_.pins();
  Time now = kernel_.now();
  uint8_t nibble = (pins.rgmii_txd >> (4 * port_)) & 0xF;
  bool ctl = (pins.rgmii_tx_ctl >> port_) & 1;
  bool clock = (pins.rgmii_txc >> port_) & 1;
  bool clock_before = (before.rgmii_txc >> port_) & 1;
  bool data_changed = nibble != ((before.rgmii_txd >> (4 * port_)) & 0xF) ||
                      ctl != (((before.rgmii_tx_ctl >> port_) & 1) != 0);

  if (data_changed) {
    int64_t hold = static_cast<int64_t>(now - last_clock_edge_);
    if ((in_frame_ || ctl) && edges_ > 4) {
      if (hold < worst_hold_) worst_hold_ = hold;
      if (hold < kMinSetupHold)
        TB_ERROR("port %d TXD/TX_CTL changed %.3f ns after a TXC edge", port_, hold / 1000.0);
    }
    last_data_change_ = now;
    last_activity_ = now;
  }

  if (clock == clock_before) return;
  ++edges_;
  int64_t setup = static_cast<int64_t>(now - last_data_change_);
  if ((in_frame_ || ctl) && edges_ > 4) {
    if (setup < worst_setup_) worst_setup_ = setup;
    if (setup < kMinSetupHold)
      TB_ERROR("port %d TXD/TX_CTL changed %.3f ns before a TXC edge", port_, setup / 1000.0);
  }
  last_clock_edge_ = now;

  if (clock) {
    if (have_rise_ && now - last_rise_ < 7800 && in_frame_)
      TB_ERROR("port %d TXC period %.3f ns inside a frame", port_, (now - last_rise_) / 1000.0);
    previous_rise_ = last_rise_;
    last_rise_ = now;
    have_rise_ = true;
    rise_nibble_ = nibble;
    rise_ctl_ = ctl;
  } else if (have_rise_) {
    symbol(rise_ctl_, rise_ctl_ != ctl, static_cast<uint8_t>(rise_nibble_ | (nibble << 4)));
  }
}

void PhyReceiver::symbol(bool valid, bool error, uint8_t byte) {
  if (valid && error) TB_ERROR("port %d TX_ER asserted", port_);
  if (valid) {
    if (!in_frame_) {
      in_frame_ = true;
      bytes_.clear();
      frame_start_ = last_rise_;
      if (!first_frame_ && frame_start_ - frame_end_ < 12 * 8000 - 100)
        TB_ERROR("port %d inter-frame gap %.1f ns", port_, (frame_start_ - frame_end_) / 1000.0);
      if (on_start) on_start(frame_start_);
    }
    bytes_.push_back(byte);
    return;
  }
  if (in_frame_) end_frame();
}

void PhyReceiver::end_frame() {
  in_frame_ = false;
  first_frame_ = false;
  frame_end_ = last_rise_;
  ++frames_;

  bool tolerated = frame_start_ == cut_start_;
  cut_start_ = kNever;
  auto fail = [&](const std::string& text) {
    if (tolerated) {
      ++cut_frames;
      TB_INFO("port %d cut frame accepted: %s", port_, text.c_str());
    } else {
      TB_ERROR("port %d %s", port_, text.c_str());
    }
  };

  size_t preamble = 0;
  while (preamble < bytes_.size() && bytes_[preamble] == 0x55) ++preamble;
  if (preamble != 7 || preamble >= bytes_.size() || bytes_[preamble] != 0xD5) {
    fail("frame without 7 preamble bytes and SFD (" + std::to_string(preamble) + " bytes of 0x55)");
    return;
  }
  rrs::Bytes frame(bytes_.begin() + 8, bytes_.end());
  if (frame.size() < 64) {
    fail("frame of " + std::to_string(frame.size()) + " bytes with FCS, below 64");
    return;
  }
  uint32_t fcs = rrs::crc32_ieee(frame.data(), frame.size() - 4);
  uint32_t sent = 0;
  for (int i = 0; i < 4; ++i) sent |= uint32_t(frame[frame.size() - 4 + i]) << (8 * i);
  if (fcs != sent) {
    fail("frame with a bad FCS: " + rrs::describe_frame(frame));
    return;
  }
  if (on_frame) on_frame(frame, frame_start_, frame_end_);
}

}  // namespace tb

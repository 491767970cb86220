#pragma once

#include <deque>
#include <functional>

#include "kernel.h"
#include "rrs_model.h"

namespace tb {

// one PHY: its receive clock and the frames it passes to the sender
class PhyTransmitter {
 public:
  struct Frame {
    rrs::Bytes bytes;                        // destination address to FCS
    unsigned ipg = 12;                       // idle bytes after the frame
    int error_byte = -1;                     // RX_ER during this byte
    uint64_t tag = 0;
  };

  PhyTransmitter(Kernel& kernel, int port, Random& random);

  void start();
  void send(Frame frame) { queue_.push_back(std::move(frame)); }
  bool idle() const { return queue_.empty() && !active_; }
  size_t queued() const { return queue_.size() + (active_ ? 1 : 0); }

  // clock control
  void set_ppm(double ppm) { ppm_ = ppm; }
  double ppm() const { return ppm_; }
  void set_drift(bool enabled) { drift_ = enabled; }
  void stop_clock() { stopped_ = true; }
  void restart_clock();
  bool clock_stopped() const { return stopped_; }

  // a new frame starts only while this holds
  void set_start_gate(std::function<bool()> gate) { gate_ = std::move(gate); }

  // called at the first preamble nibble and after the last FCS nibble
  std::function<void(const Frame&, Time)> on_start;
  std::function<void(const Frame&, Time)> on_end;

 private:
  void edge();
  void drive_rxc(bool level);
  void next_symbol(bool& valid, bool& error, uint8_t& byte);

  Kernel& kernel_;
  int port_;
  Random& random_;
  double ppm_ = 0.0;
  bool drift_ = true;
  bool stopped_ = false;
  bool running_ = false;
  bool rising_ = true;
  double next_edge_ = 0.0;
  Time next_drift_ = 0;
  std::function<bool()> gate_;

  std::deque<Frame> queue_;
  Frame current_;
  bool active_ = false;
  size_t position_ = 0;                      // preamble 0..7, then frame bytes
  unsigned gap_ = 0;
  bool valid_ = false;
  bool error_ = false;
  uint8_t byte_ = 0;
};

// one PHY's view of the sender's transmit pins
class PhyReceiver {
 public:
  PhyReceiver(Kernel& kernel, int port);

  // destination address to FCS, with the time of the first preamble nibble
  std::function<void(const rrs::Bytes&, Time start, Time end)> on_frame;
  std::function<void(Time start)> on_start;

  // the PHY ignores its transmit pins until it leaves reset
  void start() { started_ = true; }

  // the frame now on the wire may end cut by a transmit reset, and is then noted, not failed
  void allow_cut() { cut_start_ = in_frame_ ? frame_start_ : kNever; }
  uint64_t cut_frames = 0;

  bool in_frame() const { return in_frame_; }
  Time frame_start() const { return frame_start_; }
  const rrs::Bytes& bytes_so_far() const { return bytes_; }   // preamble and SFD included
  uint64_t frames() const { return frames_; }
  Time last_activity() const { return last_activity_; }
  double worst_setup_ns() const { return worst_setup_ / 1000.0; }
  double worst_hold_ns() const { return worst_hold_ / 1000.0; }

 private:
  void observe(const Pins& before);
  void symbol(bool valid, bool error, uint8_t byte);
  void end_frame();

  Kernel& kernel_;
  int port_;
  bool started_ = false;
  Time last_data_change_ = 0;
  Time last_clock_edge_ = 0;
  Time last_rise_ = 0;
  Time previous_rise_ = 0;
  bool have_rise_ = false;
  uint8_t rise_nibble_ = 0;
  bool rise_ctl_ = false;

  bool in_frame_ = false;
  rrs::Bytes bytes_;
  Time frame_start_ = 0;
  Time frame_end_ = 0;
  Time cut_start_ = kNever;
  bool first_frame_ = true;
  uint64_t frames_ = 0;
  Time last_activity_ = 0;
  int64_t worst_setup_ = 1000000;
  int64_t worst_hold_ = 1000000;
  unsigned edges_ = 0;
};

}  // namespace tb

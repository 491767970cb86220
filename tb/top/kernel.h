#pragma once

#include <cstdint>
#include <cstdio>
#include <functional>
#include <queue>
#include <random>
#include <string>
#include <vector>

namespace tb {

using Time = uint64_t;                        // picoseconds
constexpr Time kNever = ~Time(0);
constexpr Time kNs = 1000;
constexpr Time kUs = 1000000;

// top-level pins as seen by the models
struct Pins {
  // to the sender
  uint8_t osc_clk = 0;
  uint8_t rgmii_rxc = 0;
  uint8_t rgmii_rx_ctl = 0;
  uint32_t rgmii_rxd = 0;
  uint8_t mdio_pull_low = 0;
  uint8_t link_rx_clk = 0;
  uint8_t link_rx_frame = 0;
  uint16_t link_rx_data = 0;
  uint8_t spi_sck = 0;
  uint8_t spi_cs_n = 1;
  uint8_t spi_mosi = 0;

  // from the sender
  uint8_t rgmii_txc = 0;
  uint8_t rgmii_tx_ctl = 0;
  uint32_t rgmii_txd = 0;
  uint8_t mdc = 0;
  uint8_t mdio = 1;
  uint8_t phy_reset_n = 0;
  uint8_t link_tx_clk = 0;
  uint8_t link_tx_frame = 0;
  uint8_t link_tx_data = 0;
  uint8_t spi_miso = 0;
  uint8_t reload_n = 1;

  // internal reset probes, high while the domain is in reset
  uint8_t probe_rst_rx = 0;
  uint8_t probe_rst_tx = 0;
  uint8_t probe_rst_core = 0;
  uint8_t probe_rst_link_rx = 0;
  uint8_t probe_rst_link_tx = 0;
  uint8_t probe_unit_rst_rx = 0;               // a unit's own copy of each reset
  uint8_t probe_unit_rst_core = 0;

  // command handed from a port's parser to the request engine
  uint8_t probe_cmd_taken = 0;

  // the parser's verdict on a command of each port
  uint8_t probe_cmd_accepted = 0;
  uint8_t probe_cmd_rejected = 0;

  // a chunk's way to the TX frame buffer, one bit per port
  uint8_t probe_event = 0;
  uint8_t probe_head = 0;
  uint8_t probe_read = 0;
  uint8_t probe_pop = 0;
  uint8_t probe_commit = 0;
};

inline void set_bit8(uint8_t& field, int bit, bool value) {
  field = static_cast<uint8_t>(value ? (field | (1u << bit)) : (field & ~(1u << bit)));
}

// something that evaluates the pins: the Verilated sender or a loopback
class Device {
 public:
  virtual ~Device() = default;
  virtual void eval(Pins& pins, Time now) = 0;
  virtual Time next_event() = 0;            // kNever when idle
  virtual void finish() {}
};

class Kernel {
 public:
  Kernel(Device& device, Pins& pins) : device_(device), pins_(pins) {}

  Time now() const { return now_; }
  Pins& pins() { return pins_; }

  void at(Time time, std::function<void()> action) {
    if (time < now_) time = now_;
    queue_.push(Event{time, sequence_++, std::move(action)});
  }
  void after(Time delay, std::function<void()> action) { at(now_ + delay, std::move(action)); }

  // called after every evaluation, with the previous pin state; the handle ends it
  size_t watch(std::function<void(const Pins& before)> observer) {
    observers_.push_back(std::move(observer));
    return observers_.size() - 1;
  }
  void unwatch(size_t handle) { observers_.at(handle) = nullptr; }

  // runs until done() holds or the time limit passes; false on the limit
  bool run_until(const std::function<bool()>& done, Time limit);
  void run_for(Time duration) {
    Time end = now_ + duration;
    run_until([&] { return now_ >= end; }, end + 1);
  }

  uint64_t evaluations() const { return evaluations_; }

 private:
  struct Event {
    Time time;
    uint64_t sequence;
    std::function<void()> action;
    bool operator<(const Event& other) const {
      return time != other.time ? time > other.time : sequence > other.sequence;
    }
  };

  void step();
  // the device, then the observers with the pins before this step
  void evaluate();

  Device& device_;
  Pins& pins_;
  Pins before_;
  Time now_ = 0;
  uint64_t sequence_ = 0;
  uint64_t evaluations_ = 0;
  bool started_ = false;
  std::priority_queue<Event> queue_;
  std::vector<std::function<void(const Pins&)>> observers_;
};

// failures of one test run
class Log {
 public:
  static Log& get();
  void error(const char* format, ...) __attribute__((format(printf, 2, 3)));
  void info(const char* format, ...) __attribute__((format(printf, 2, 3)));
  void note_unchecked(const std::string& what);
  int errors() const { return errors_; }
  void set_time_source(const Kernel* kernel) { kernel_ = kernel; }
  const std::vector<std::string>& unchecked() const { return unchecked_; }
  void set_verbose(bool verbose) { verbose_ = verbose; }
  bool verbose() const { return verbose_; }

 private:
  const Kernel* kernel_ = nullptr;
  int errors_ = 0;
  bool verbose_ = false;
  std::vector<std::string> unchecked_;
};

#define TB_ERROR(...) ::tb::Log::get().error(__VA_ARGS__)
#define TB_INFO(...) ::tb::Log::get().info(__VA_ARGS__)

using Random = std::mt19937_64;

}  // namespace tb

#pragma once

#include <array>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <set>
#include <string>
#include <vector>

#include "kernel.h"
#include "rgmii.h"
#include "rrs_model.h"
#include "shelf.h"
#include "spi.h"

namespace tb {

// register map
namespace reg {
constexpr uint16_t kId = 0x000;
constexpr uint16_t kVersion = 0x001;
constexpr uint16_t kControl = 0x002;
constexpr uint16_t kStatus = 0x003;
constexpr uint16_t kPayloadSize = 0x004;
constexpr uint16_t kTagTimeout = 0x005;
constexpr uint16_t kSoftReset = 0x006;
constexpr uint16_t kReload = 0x007;
constexpr uint16_t kLinkControl = 0x008;
constexpr uint16_t kMdioCommand = 0x009;
constexpr uint16_t kMdioStatus = 0x00A;
constexpr uint16_t kPhyReset = 0x00B;
constexpr uint16_t kLinkRetrains = 0x010;
constexpr uint16_t kFramingErrors = 0x011;
constexpr uint16_t kHeaderErrors = 0x012;
constexpr uint16_t kLinkLosses = 0x013;
constexpr uint16_t kErrlogCount = 0x020;
constexpr uint16_t kErrlogEntry0 = 0x021;
constexpr uint16_t kErrlogEntry1 = 0x022;
constexpr uint16_t kErrlogEntry2 = 0x023;
constexpr uint16_t kErrlogPop = 0x024;
constexpr uint16_t kErrlogOverflows = 0x025;
constexpr uint16_t kRefOffset = 0x040;         // + volume

constexpr uint16_t port(int index, uint16_t offset) { return uint16_t(0x100 + 0x20 * index + offset); }
constexpr uint16_t kMacLow = 0x00;
constexpr uint16_t kMacHigh = 0x01;
constexpr uint16_t kPortControl = 0x02;
constexpr uint16_t kPortStatus = 0x03;
constexpr uint16_t kRxFrames = 0x08;            // first of the 18 port counters
constexpr uint16_t kTxDropped = 0x19;

constexpr uint16_t tag_log(int index, uint16_t offset) { return uint16_t(0x200 + 0x20 * index + offset); }
constexpr uint16_t kTagLogCount = 0x00;
constexpr uint16_t kTagLogClear = 0x01;
constexpr uint16_t tag_entry(unsigned entry, unsigned word) { return uint16_t(0x10 + 4 * entry + word); }

constexpr uint32_t kIdValue = 0x52525331;
constexpr uint32_t kRelease11 = 0x0002;         // VERSION bits 31..16
}  // namespace reg

struct BenchOptions {
  uint64_t seed = 1;
  ShelfConfig shelf;
  unsigned payload_size = 1482;
  unsigned tag_timeout_us = 60;
  bool verbose = false;
  bool drift = true;
  double osc_ppm = 20.0;
};

// a command frame on its way and what became of it
struct Submitted {
  int port = 0;
  rrs::Command command;
  bool raw = false;
  rrs::Bytes frame;
  rrs::Offered offered = rrs::Offered::Dropped;
  bool decided = false;
  bool lost = false;                             // cut by a receive reset, not offered
  bool answer_free = false;                      // met a full table inside the window after a status frame
  Time window_offset = 0;                        // from the end of the port's last status frame
  size_t index = 0;                              // accepted index on the port
  Time start = 0;
  Time end = 0;
};

class Bench {
 public:
  Bench(Device& device, const BenchOptions& options);

  // bring-up and register access
  bool bring_up();
  uint32_t read(uint16_t address);
  void write(uint16_t address, uint32_t data);
  void write_partial(uint16_t address, uint32_t data, unsigned bits);
  bool wait_link_up(Time limit);
  void set_payload_size(unsigned bytes);

  // reference-tag offsets, written at the 56th SCK edge into the model too
  void write_offset(unsigned volume, uint32_t value);
  bool check_offset(unsigned volume);            // REF_OFFSET read back against the model

  // tag-error logs, compared with every state that the model allows and narrowed to the one read
  uint32_t read_tag_count(int port);
  bool expect_tag_log(int port);                 // count and all 16 entry words
  void clear_tag_log(int port, uint32_t count);  // TAG_LOG_CLEAR, either order with a report in flight
  std::vector<uint32_t> tag_counts(int port) const;
  // a power-on reset of the device was seen: model offsets and logs back to zero
  void note_power_on_reset();
  bool release11() const { return release11_; }

  // commands
  rrs::Command command(rrs::PiMode mode, bool block_4k, uint64_t lba, uint16_t blocks,
                       uint16_t app_tag = 0x1234, uint16_t app_mask = 0xFFFF);
  std::shared_ptr<Submitted> send(int port, const rrs::Command& command, unsigned ipg = 12);
  std::shared_ptr<Submitted> send_raw(int port, const rrs::Bytes& frame, unsigned ipg = 12,
                                      int error_byte = -1);
  bool wait_sent(Time limit);                    // every queued command frame has left the PHYs
  bool wait_replies(Time limit);                 // and every reply has been seen
  bool quiet() const;

  // events that end open commands from outside
  void mark_open_commands(Time when, rrs::Status status);
  void mark_core_reset(Time when);               // open commands end without a status
  void forget_vanished();
  void expect_tx_reset();                        // before the SOFT_RESET write
  // after it: a command open at the reset ends with ABORTED if it had frames in its TX buffer, else goes on
  void mark_tx_reset();
  void loosen_link_counters() { link_loose_ = true; }
  // replaces the default check of one port counter (index from RX_FRAMES)
  void custom_check(int port, int counter, std::function<void(const uint32_t* values)> check) {
    custom_[port * 32 + counter] = std::move(check);
  }
  void loosen_rx_counters(int port) { rx_loose_[port] = true; }
  void loosen_tx_frames() { tx_loose_ = true; }
  void expect_link_loss(bool framing) { ++expected_losses_; if (framing) ++expected_framing_; }
  void expect_retrain() { ++expected_retrains_; }

  // end of test
  bool final_check();
  Time last_status_end(int port) const { return boards_[port].last_status_end; }
  Time last_error_status_end(int port) const { return boards_[port].last_error_status_end; }
  Time last_rejection_end(int port) const { return boards_[port].last_rejection_end; }
  uint64_t data_bytes(int port) const { return boards_[port].data_bytes; }
  uint64_t frames_seen(int port) const { return boards_[port].frames; }
  uint64_t wire_bytes(int port) const { return boards_[port].wire_bytes; }
  Time first_frame(int port) const { return boards_[port].first_frame; }
  Time last_frame(int port) const { return boards_[port].last_frame; }
  struct WireFrame {
    Time start;
    Time end;
    uint32_t wire_bytes;                         // frame with preamble and 12 bytes of gap
    uint32_t payload;
  };
  const std::vector<WireFrame>& wire_frames(int port) const { return boards_[port].wire; }
  unsigned open_accepted(int port) const;
  size_t accepted(int port) const { return boards_[port].accepted.size(); }
  Time core_reset_start() const { return core_reset_start_; }
  Time core_reset_end() const { return core_reset_end_; }
  unsigned frames_in_tx_reset() const { return frames_in_tx_reset_; }
  Time tx_reset_start() const { return tx_reset_start_; }
  // commands inside the window after a status frame, by the parser's answer
  unsigned window_answers(bool accepted) const { return window_answers_[accepted]; }

  uint64_t port_mac(int port) const { return macs_[port]; }
  uint64_t initiator_mac(int port) const { return 0x020000000100ull + unsigned(port); }

  Pins pins;
  Kernel kernel;
  BenchOptions options;
  Random random;
  Shelf shelf;
  SpiMaster spi;
  std::vector<std::unique_ptr<PhyTransmitter>> phy_tx;
  std::vector<std::unique_ptr<PhyReceiver>> phy_rx;
  rrs::Sender model;
  bool link_open = true;                         // CONTROL accept bit
  std::array<bool, 8> port_open{{true, true, true, true, true, true, true, true}};

 private:
  struct Expected {
    size_t index = 0;
    std::optional<rrs::Reply> reply;
    size_t next_data = 0;
    bool open_at_event = false;
    Time event_time = 0;
    rrs::Status alternative = rrs::Status::Good;
    bool either = false;                         // may also go on in full, decided by its first frame
    bool silent = false;
    bool vanished = false;
  };

  struct Board {
    std::vector<Expected> accepted;
    size_t cursor = 0;
    std::vector<rrs::Rejection> rejections;
    uint64_t frames = 0;
    uint64_t data_frames = 0;
    uint64_t data_bytes = 0;
    uint64_t wire_bytes = 0;
    Time first_frame = 0;
    Time last_frame = 0;
    std::vector<WireFrame> wire;
    Time last_status_end = 0;
    Time last_error_status_end = 0;
    Time last_rejection_end = 0;
    uint64_t unexpected = 0;
  };

  void start_clocks();
  void osc_edge();
  void on_frame(int port, const rrs::Bytes& frame, Time start, Time end);
  void decide(Submitted& submitted);
  void offer(Submitted& submitted, bool link, rrs::TableAnswer answer);
  void take_verdicts(const Pins& before);
  bool rx_reset_seen(int port, Time start, Time end) const;
  const std::pair<Time, Time>* core_reset_seen(Time start, Time end) const;
  void track_resets(const Pins& before);
  bool check_counters();
  bool check_errlog();
  bool check_tag_logs();
  void follow_offset(int port, Expected& expected, const rrs::Bytes& bytes);
  void update_may_stop(int port);

  std::array<uint64_t, 8> macs_{};
  std::array<Board, 8> boards_;
  std::array<uint16_t, 8> next_cid_{};
  std::array<bool, 8> rx_loose_{};
  std::array<std::vector<std::pair<Time, Time>>, 8> rx_reset_windows_;
  std::vector<std::pair<Time, Time>> core_reset_windows_;
  std::array<uint32_t, 8> core_dropped_{};
  std::vector<std::shared_ptr<Submitted>> submitted_;
  std::array<Submitted*, 8> waiting_{};
  std::array<bool, 8> waiting_link_{};
  std::array<unsigned, 2> window_answers_{};
  bool tx_loose_ = false;
  bool link_loose_ = false;
  std::map<int, std::function<void(const uint32_t*)>> custom_;
  Time tx_reset_armed_ = kNever;
  Time tx_reset_start_ = kNever;
  unsigned frames_in_tx_reset_ = 0;
  std::array<bool, 8> tx_cut_{};
  std::array<uint32_t, 8> tx_aborted_{};
  Time core_reset_start_ = 0;
  Time core_reset_end_ = 0;
  double osc_next_ = 0.0;
  bool phys_started_ = false;
  unsigned expected_losses_ = 0;
  unsigned expected_framing_ = 0;
  unsigned expected_retrains_ = 0;
  bool release11_ = false;
  std::set<unsigned> offsets_written_;
};

}  // namespace tb

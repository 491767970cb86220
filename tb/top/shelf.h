#pragma once

#include <array>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <vector>

#include "kernel.h"
#include "rrs_model.h"

namespace tb {

// Reverse32 sends the youngest ready read of the oldest group of 32 first. Held32
// also holds each group until its youngest read is ready, so that read n follows
// n+31 at every group and not only when reads pile up.
enum class Shuffle { InOrder, Random, Reverse32, Held32 };

struct ShelfConfig {
  Time latency = 2 * kUs;                    // request seen to first piece allowed
  Time latency_jitter = 1 * kUs;
  Shuffle shuffle = Shuffle::Random;
  bool split = true;                         // clean issues in random pieces
  unsigned min_piece = 8;
  unsigned max_piece = 40;
  double idle_probability = 0.0;             // idle word between pieces
  double ppm = 35.0;
  double max_skew_bits = 3.4;
  bool header_fault_flips_tag = false;       // BadHeader as a tag bit flip under the old check
  bool allow_timeouts = false;               // retries of clean issues are expected
  bool replay_old_epoch = false;             // send open reads again after a retrain
  unsigned bad_crc_burst = 1;                // pieces with a bad trailer from the faulty one on
  bool good_after_bad = false;               // the next piece of the issue follows a bad trailer at once
  unsigned idle_between_pieces = 0;
  int delayed_chunk = -1;                    // first issue of this chunk index of every command waits
  Time delay = 0;
  // Held32 only: when set, the rest of each group goes out so that its last piece, the oldest read,
  // ends this long after the request of the group's youngest read
  Time window = 0;
};

// one issue of a host read as the shelf controller saw it
struct HostRead {
  int port = 0;
  unsigned slot = 0;
  rrs::ReadRequest request;
  size_t command = 0;                        // index in the port's accepted list
  uint32_t chunk = 0;
  unsigned attempt = 0;
  uint64_t sequence = 0;
  Time arrival = 0;
  Time ready = 0;
  rrs::Issue plan;
  std::vector<rrs::Piece> pieces;            // in sending order
  std::vector<unsigned> piece_index;         // position of each in the plan
  size_t next_piece = 0;
  unsigned bad_left = 0;
  bool stale = false;                        // duplicate of an old generation or epoch
  bool replay = false;                       // sent again after a retrain, old epoch
  bool done = false;
  bool duplicates_sent = false;
  rrs::Bytes chunk_bytes;
};

class Shelf {
 public:
  Shelf(Kernel& kernel, Random& random, ShelfConfig config);

  void start();
  ShelfConfig& config() { return config_; }

  // the accepted commands of each port, in order, as the model holds them
  void add_command(int port, const rrs::Command& command, bool may_stop);
  void end_command(int port, size_t index);  // no more reads expected for it
  void may_stop(int port, size_t index);     // an offset write may now fail it early

  // link state as seen from the controller
  bool link_up() const { return state_ == State::Up; }
  bool training() const { return state_ == State::Training; }
  unsigned epoch() const { return epoch_; }
  // epoch of the newest read request, or of LINK_UP when none came since
  unsigned current_epoch() const { return request_since_up_ ? request_epoch_ : epoch_; }
  unsigned link_ups() const { return link_ups_; }
  // TRAIN_REQ messages that arrived while the link was up
  unsigned train_requests_while_up() const { return train_requests_while_up_; }
  Time last_link_up() const { return last_link_up_; }

  // faults and stalls
  void stop_clock();
  void restart_clock();
  bool clock_stopped() const { return stopped_; }
  void stop_clock_after_trailer(unsigned words) { stop_after_trailer_ = int(words); }
  Time clock_stop_time() const { return clock_stop_time_; }
  void inject_bad_code();                    // one word with frame code 0xF
  void inject_orphan_payload();              // a PAYLOAD word outside a piece
  Time framing_fault_time() const { return framing_fault_time_; }
  void hold(bool on) { hold_ = on; }         // the host answers nothing while held
  void drop_open_reads();                    // the host forgets every open read
  void replay_open_reads();                  // open reads go out later under their old epoch

  // statistics for the tests
  uint64_t requests() const { return requests_; }
  uint64_t retries_seen() const { return retries_seen_; }
  uint64_t stale_pieces_sent(int port) const { return stale_sent_[port]; }
  uint64_t bad_trailers_sent(int port) const { return bad_trailers_sent_[port]; }
  uint64_t replayed_pieces_sent(int port) const { return replayed_sent_[port]; }
  uint64_t pieces_sent() const { return pieces_sent_; }
  uint64_t payload_words_sent() const { return payload_words_sent_; }
  uint64_t words_sent() const { return words_sent_; }
  size_t open_reads(int port) const { return pending_[port].size(); }
  // last piece of chunk 0 of an accepted command handed to the link, kNever before
  Time first_chunk_sent(int port, size_t command) const;
  // every piece of the port's first 64 reads handed to the link, the window that the sender issues at once
  Time first_window_sent(int port) const { return first_window_sent_[port]; }
  // after the first window: the longest and shortest time from the end of the request of a group's
  // youngest read to the end of the group's last piece (host latency plus the return time of the
  // window), the number of groups, and the most reads that completed ahead of an older one
  Time longest_window(int port) const { return longest_window_[port]; }
  Time shortest_window(int port) const { return shortest_window_[port]; }
  uint64_t windows(int port) const { return windows_[port]; }
  // end of the last piece of a group after the first window, kNever when not seen
  Time group_end(int port, uint64_t group) const;
  uint64_t longest_overtake(int port) const { return longest_overtake_[port]; }
  // no further command will come, so Held32 lets a group go once the known commands are requested
  void last_commands_sent() { last_commands_ = true; }
  const std::vector<HostRead>& history() const { return history_; }
  double skew_bits(int lane) const { return skew_[lane] / kBitPs; }

  std::function<void(const HostRead&)> on_request;
  // every read request whose check passes, before it is matched to a chunk
  std::function<void(const rrs::ReadRequest&)> on_any_request;
  std::function<void()> on_link_up;
  std::function<void()> on_link_down;

  static constexpr double kBitPs = 1e6 / 600.0;

 private:
  enum class State { Idle, Training, Up };

  struct PortCommands {
    std::vector<rrs::Command> commands;
    std::vector<bool> may_stop;
    std::vector<bool> ended;
    std::vector<Time> first_chunk_sent;
    size_t cursor_command = 0;
    uint32_t cursor_chunk = 0;
    int last_slot = -1;
    int last_epoch = -1;
  };

  // transmit side, controller to sender
  void word_tick();
  void emit(uint8_t code, uint64_t word);
  bool next_piece_word(uint8_t& code, uint64_t& word);
  HostRead* choose_read(int port);
  bool group_released(int port, uint64_t group);
  bool all_requested(int port) const;
  double word_time() const { return 2 * 2 * kBitPs * (1.0 + config_.ppm * 1e-6); }
  HostRead* due_read(double& start);
  bool held_to_deadline(const HostRead& read) const;
  void load_piece(HostRead& read);

  // receive side, sender to controller
  void observe(const Pins& before);
  void sample();
  void receive_word(uint8_t code, uint16_t word);
  void handle_request(const rrs::RequestWords& words);
  void go_training();
  void send_duplicates(HostRead& failed);

  Kernel& kernel_;
  Random& random_;
  ShelfConfig config_;

  // transmit state
  std::array<double, 17> skew_{};
  double clock_offset_ = 0.0;
  double next_word_ = 0.0;
  uint64_t word_index_ = 0;
  std::array<int, 17> lane_level_{};
  bool stopped_ = false;
  bool ticking_ = false;
  Time clock_stop_time_ = 0;
  int stop_after_trailer_ = -1;
  int stop_countdown_ = -1;
  std::deque<rrs::LinkWord> special_;
  std::deque<rrs::LinkWord> piece_words_;
  bool special_is_fault_ = false;
  Time framing_fault_time_ = 0;
  bool hold_ = false;
  int next_port_ = 0;
  uint64_t pieces_sent_ = 0;
  uint64_t payload_words_sent_ = 0;
  uint64_t words_sent_ = 0;
  std::array<uint64_t, 8> stale_sent_{};
  std::array<uint64_t, 8> bad_trailers_sent_{};
  std::array<uint64_t, 8> replayed_sent_{};
  std::array<uint64_t, 8> released_groups_{};
  bool last_commands_ = false;
  std::array<std::map<uint64_t, unsigned>, 8> group_done_;
  std::array<std::map<uint64_t, Time>, 8> group_youngest_;
  std::array<uint64_t, 8> newest_done_{};
  std::array<Time, 8> longest_window_{};
  std::array<Time, 8> shortest_window_{kNever, kNever, kNever, kNever, kNever, kNever, kNever, kNever};
  std::array<uint64_t, 8> windows_{};
  std::array<std::map<uint64_t, Time>, 8> group_end_;
  std::array<uint64_t, 8> longest_overtake_{};
  std::array<unsigned, 8> first_window_count_{};
  std::array<Time, 8> first_window_sent_{kNever, kNever, kNever, kNever, kNever, kNever, kNever, kNever};
  HostRead* piece_owner_ = nullptr;
  unsigned idle_left_ = 0;

  // receive state
  std::array<uint32_t, 5> history_bits_{};
  uint64_t bits_ = 0;
  int phase_ = -1;
  uint64_t anomaly_bits_ = 0;
  unsigned anomaly_code_ = 0;
  std::array<uint16_t, 4> recent_words_{};
  std::array<uint8_t, 4> recent_codes_{};
  int control_half_ = -1;
  uint16_t control_word0_ = 0;
  std::vector<uint16_t> request_words_;
  bool in_request_ = false;

  State state_ = State::Idle;
  unsigned epoch_ = 0;
  unsigned request_epoch_ = 0;
  bool request_since_up_ = false;
  unsigned link_ups_ = 0;
  unsigned train_requests_while_up_ = 0;
  unsigned link_up_words_ = 0;
  Time last_link_up_ = 0;

  // reads
  std::array<PortCommands, 8> ports_;
  std::array<std::deque<HostRead*>, 8> pending_;
  std::array<std::map<unsigned, HostRead*>, 8> current_;
  std::deque<std::unique_ptr<HostRead>> reads_;
  std::vector<HostRead> history_;
  std::array<uint64_t, 8> sequence_{};
  uint64_t requests_ = 0;
  uint64_t retries_seen_ = 0;
};

}  // namespace tb

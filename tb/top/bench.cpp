#include "bench.h"

#include <algorithm>
#include <cmath>

namespace tb {

namespace {

const char* const kCounterNames[18] = {
    "RX_FRAMES",      "RX_FCS_ERRORS",  "RX_DROPPED",        "COMMANDS",      "REJECTS",
    "DATA_FRAMES",    "STATUS_FRAMES",  "GUARD_ERRORS",      "REF_TAG_ERRORS", "APP_TAG_ERRORS",
    "ECC_CORRECTED",  "ECC_UNCORRECTABLE", "RETRIES",        "STALE_PIECES",  "LINK_CRC_ERRORS",
    "TAG_TIMEOUTS",   "TX_FRAMES",      "TX_DROPPED"};

enum Counter {
  kRxFrames, kRxFcsErrors, kRxDropped, kCommands, kRejects, kDataFrames, kStatusFrames,
  kGuardErrors, kRefTagErrors, kAppTagErrors, kEccCorrected, kEccUncorrectable, kRetries,
  kStalePieces, kLinkCrcErrors, kTagTimeouts, kTxFrames, kTxDropped
};

}  // namespace

Bench::Bench(Device& device, const BenchOptions& bench_options)
    : kernel(device, pins),
      options(bench_options),
      random(bench_options.seed),
      shelf(kernel, random, bench_options.shelf),
      spi(kernel) {
  Log::get().set_time_source(&kernel);
  Log::get().set_verbose(options.verbose);
  for (int port = 0; port < 8; ++port) {
    macs_[port] = rrs::default_port_mac(port);
    phy_tx.push_back(std::make_unique<PhyTransmitter>(kernel, port, random));
    phy_rx.push_back(std::make_unique<PhyReceiver>(kernel, port));
    phy_tx[port]->set_drift(options.drift);
    next_cid_[port] = uint16_t(0x100 * port + 1);
    phy_tx[port]->on_start = [this](const PhyTransmitter::Frame& frame, Time when) {
      submitted_[frame.tag]->start = when;
    };
    phy_tx[port]->on_end = [this](const PhyTransmitter::Frame& frame, Time when) {
      submitted_[frame.tag]->end = when;
      decide(*submitted_[frame.tag]);
    };
    phy_rx[port]->on_frame = [this, port](const rrs::Bytes& frame, Time start, Time end) {
      on_frame(port, frame, start, end);
    };
  }

  kernel.watch([this](const Pins& before) { track_resets(before); });
  kernel.watch([this](const Pins& before) { take_verdicts(before); });

  // PHYs leave reset a microsecond after PHY_RESET is cleared
  kernel.watch([this](const Pins& before) {
    if (pins.phy_reset_n && !before.phy_reset_n && !phys_started_) {
      phys_started_ = true;
      kernel.after(kUs, [this] {
        for (auto& phy : phy_tx) phy->start();
        for (auto& phy : phy_rx) phy->start();
      });
    }
  });
}

void Bench::start_clocks() {
  osc_next_ = 5000.0;
  kernel.at(Time(osc_next_), [this] { osc_edge(); });
  shelf.start();
}

void Bench::osc_edge() {
  pins.osc_clk ^= 1;
  osc_next_ += 20000.0 * (1.0 + options.osc_ppm * 1e-6);
  kernel.at(static_cast<Time>(std::llround(osc_next_)), [this] { osc_edge(); });
}

// registers

uint32_t Bench::read(uint16_t address) {
  bool done = false;
  uint32_t value = 0;
  spi.transfer(true, address, 0, [&](uint32_t data) { value = data; done = true; });
  if (!kernel.run_until([&] { return done; }, kernel.now() + 50 * kUs))
    TB_ERROR("SPI read of 0x%03x did not finish", address);
  return value;
}

void Bench::write(uint16_t address, uint32_t data) {
  bool done = false;
  spi.transfer(false, address, data, [&](uint32_t) { done = true; });
  if (!kernel.run_until([&] { return done; }, kernel.now() + 50 * kUs))
    TB_ERROR("SPI write of 0x%03x did not finish", address);
}

void Bench::write_partial(uint16_t address, uint32_t data, unsigned bits) {
  bool done = false;
  spi.transfer(false, address, data, [&](uint32_t) { done = true; }, bits);
  kernel.run_until([&] { return done; }, kernel.now() + 50 * kUs);
}

void Bench::set_payload_size(unsigned bytes) {
  write(reg::kPayloadSize, bytes);
  model.set_payload_size(bytes);
}

// offsets

void Bench::write_offset(unsigned volume, uint32_t value) {
  if (volume >= unsigned(rrs::kVolumes)) {
    TB_ERROR("REF_OFFSET write to volume %u", volume);
    return;
  }
  offsets_written_.insert(volume);
  bool done = false;
  spi.transfer(false, uint16_t(reg::kRefOffset + volume), value, [&](uint32_t) { done = true; }, 56,
               [this, volume, value] {
                 model.write_offset(volume, value);
                 for (int port = 0; port < 8; ++port) update_may_stop(port);
               });
  if (!kernel.run_until([&] { return done; }, kernel.now() + 50 * kUs))
    TB_ERROR("SPI write of REF_OFFSET[%u] did not finish", volume);
}

bool Bench::check_offset(unsigned volume) {
  uint32_t value = read(uint16_t(reg::kRefOffset + volume));
  if (value == model.offset(volume)) return true;
  TB_ERROR("REF_OFFSET[%u] reads 0x%08x, expected 0x%08x", volume, value, model.offset(volume));
  return false;
}

void Bench::update_may_stop(int port) {
  const rrs::Port& model_port = model.port(port);
  for (size_t index = model_port.settled(); index < model_port.accepted_count(); ++index)
    if (model_port.may_fail(index)) shelf.may_stop(port, index);
}

// A command open at an offset write has one reply per offset it may use. The frames
// that match narrow the choice, so the rest of the command follows the value the device took.
void Bench::follow_offset(int port, Expected& expected, const rrs::Bytes& bytes) {
  rrs::Port& model_port = model.port(port);
  std::vector<uint32_t> choices = model_port.offset_choices(expected.index);
  if (choices.size() < 2) return;

  std::vector<uint32_t> kept;
  for (uint32_t offset : choices) {
    rrs::Reply reply = model_port.reply(expected.index, offset);
    bool data = expected.next_data < reply.data_frames.size() && bytes == reply.data_frames[expected.next_data];
    bool status = bytes == reply.status_frame &&
                  (expected.next_data == reply.data_frames.size() || reply.any_prefix);
    if (data || status) kept.push_back(offset);
  }
  if (kept.empty() || kept.size() == choices.size()) return;
  model_port.choose_offsets(expected.index, kept);
  expected.reply.reset();
  if (Log::get().verbose())
    TB_INFO("port %d command %zu took offset 0x%08x", port, expected.index, kept.front());
}

// tag-error logs

std::vector<uint32_t> Bench::tag_counts(int port) const {
  const rrs::Port& model_port = model.port(port);
  std::vector<uint32_t> counts;
  for (const rrs::TagLogState& state : model_port.tag_log().states(model_port.settled()))
    counts.push_back(state.count);
  counts.erase(std::unique(counts.begin(), counts.end()), counts.end());
  return counts;
}

namespace {

std::string count_list(const std::vector<uint32_t>& counts) {
  std::string text;
  for (uint32_t count : counts) text += (text.empty() ? "" : " or ") + std::to_string(count);
  return text.empty() ? "nothing" : text;
}

}  // namespace

// the settled commands are taken before the read, since a status seen during it may be later
uint32_t Bench::read_tag_count(int port) {
  rrs::Port& model_port = model.port(port);
  size_t settled = model_port.settled();
  uint32_t value = read(reg::tag_log(port, reg::kTagLogCount));
  if (!model_port.tag_log().observe_count(settled, value))
    TB_ERROR("port %d TAG_LOG_COUNT reads %u, expected %s", port, value,
             count_list(tag_counts(port)).c_str());
  return value;
}

// The count is read before and after the entries. The count moves only once an entry is
// whole, so two equal counts show that no entry changed between them.
bool Bench::expect_tag_log(int port) {
  rrs::Port& model_port = model.port(port);
  std::array<uint32_t, 17> seen{};
  for (int attempt = 0; attempt < 4; ++attempt) {
    size_t settled = model_port.settled();
    seen[0] = read(reg::tag_log(port, reg::kTagLogCount));
    for (unsigned word = 0; word < 16; ++word)
      seen[1 + word] = read(reg::tag_log(port, uint16_t(reg::tag_entry(word / 4, word % 4))));
    uint32_t after = read(reg::tag_log(port, reg::kTagLogCount));
    if (after != seen[0]) continue;
    if (model_port.tag_log().observe(settled, seen)) return true;

    TB_ERROR("port %d tag-error log differs from every state the model allows, count %u", port, seen[0]);
    for (unsigned entry = 0; entry < rrs::kTagLogEntries; ++entry)
      TB_ERROR("  entry %u read   %08x %08x %08x %08x", entry, seen[1 + 4 * entry], seen[2 + 4 * entry],
               seen[3 + 4 * entry], seen[4 + 4 * entry]);
    for (const rrs::TagLogState& state : model_port.tag_log().states(settled)) {
      std::array<uint32_t, 16> words = state.words();
      TB_ERROR("  allowed count %u", state.count);
      for (unsigned entry = 0; entry < rrs::kTagLogEntries; ++entry)
        TB_ERROR("  entry %u model  %08x %08x %08x %08x", entry, words[4 * entry], words[4 * entry + 1],
                 words[4 * entry + 2], words[4 * entry + 3]);
    }
    return false;
  }
  TB_ERROR("port %d TAG_LOG_COUNT moved during each of four reads of the log", port);
  return false;
}

void Bench::clear_tag_log(int port, uint32_t count) {
  bool done = false;
  spi.transfer(false, reg::tag_log(port, reg::kTagLogClear), count, [&](uint32_t) { done = true; }, 56,
               [this, port, count] { model.port(port).clear_tag_log(count); });
  if (!kernel.run_until([&] { return done; }, kernel.now() + 50 * kUs))
    TB_ERROR("SPI write of port %d TAG_LOG_CLEAR did not finish", port);
}

void Bench::note_power_on_reset() {
  model.power_on_reset();
  offsets_written_.clear();
}

bool Bench::wait_link_up(Time limit) {
  Time end = kernel.now() + limit;
  if (!kernel.run_until([&] { return shelf.link_up(); }, end)) {
    TB_ERROR("host link not up after %.1f us", limit / 1e6);
    return false;
  }
  while (kernel.now() < end) {
    uint32_t status = read(reg::kStatus);
    if (status & 0x8) return true;
  }
  TB_ERROR("STATUS link up bit not set after %.1f us", limit / 1e6);
  return false;
}

bool Bench::bring_up() {
  start_clocks();
  kernel.run_for(4 * kUs);

  uint32_t id = read(reg::kId);
  if (id != reg::kIdValue) {
    TB_ERROR("ID reads 0x%08x, expected 0x%08x", id, reg::kIdValue);
    return false;
  }
  write(reg::kPhyReset, 0);
  release11_ = (read(reg::kVersion) >> 16) >= reg::kRelease11;

  // own addresses, so frames for the reset value are filtered out
  for (int port = 0; port < 8; ++port) {
    macs_[port] = 0x02AB00000000ull | (uint64_t(0x10 + port) << 8) | uint64_t(random() & 0xFF);
    write(reg::port(port, reg::kMacLow), uint32_t(macs_[port]));
    write(reg::port(port, reg::kMacHigh), uint32_t(macs_[port] >> 32));
    model.port(port).set_mac(macs_[port]);
  }
  set_payload_size(options.payload_size);
  write(reg::kTagTimeout, options.tag_timeout_us);

  uint32_t low = read(reg::port(5, reg::kMacLow));
  if (low != uint32_t(macs_[5])) TB_ERROR("port 5 MAC_LOW reads 0x%08x, wrote 0x%08x", low, uint32_t(macs_[5]));
  uint32_t size = read(reg::kPayloadSize);
  if (size != options.payload_size) TB_ERROR("PAYLOAD_SIZE reads %u, wrote %u", size, options.payload_size);

  bool up = wait_link_up(300 * kUs);
  TB_INFO("bring-up done, link %s, epoch %u", up ? "up" : "down", shelf.epoch());
  return up && Log::get().errors() == 0;
}

// commands

rrs::Command Bench::command(rrs::PiMode mode, bool block_4k, uint64_t lba, uint16_t blocks,
                            uint16_t app_tag, uint16_t app_mask) {
  rrs::Command command;
  command.fields.set_mode(mode, block_4k);
  command.fields.lba = lba;
  command.fields.block_count = blocks;
  command.fields.app_tag = app_tag;
  command.fields.app_mask = app_mask;
  return command;
}

std::shared_ptr<Submitted> Bench::send(int port, const rrs::Command& command, unsigned ipg) {
  auto submitted = std::make_shared<Submitted>();
  submitted->port = port;
  submitted->command = command;
  submitted->command.fields.initiator_mac = initiator_mac(port);
  if (submitted->command.fields.cid == 0) submitted->command.fields.cid = next_cid_[port]++;
  submitted->frame = rrs::build_command_frame(macs_[port], submitted->command.fields);
  submitted_.push_back(submitted);

  PhyTransmitter::Frame frame;
  frame.bytes = submitted->frame;
  frame.ipg = ipg;
  frame.tag = submitted_.size() - 1;
  phy_tx[port]->send(std::move(frame));
  return submitted;
}

std::shared_ptr<Submitted> Bench::send_raw(int port, const rrs::Bytes& bytes, unsigned ipg, int error_byte) {
  auto submitted = std::make_shared<Submitted>();
  submitted->port = port;
  submitted->raw = true;
  submitted->frame = bytes;
  if (bytes.size() >= 32) rrs::parse_command_header(bytes.data(), submitted->command.fields);
  submitted_.push_back(submitted);

  PhyTransmitter::Frame frame;
  frame.bytes = bytes;
  frame.ipg = ipg;
  frame.error_byte = error_byte;
  frame.tag = submitted_.size() - 1;
  phy_tx[port]->send(std::move(frame));
  return submitted;
}

void Bench::decide(Submitted& submitted) {
  submitted.decided = true;
  int port = submitted.port;

  // a frame that meets a receive-domain reset is lost as a whole
  if (pins.probe_rst_rx & (1u << port) || rx_reset_seen(port, submitted.start, submitted.end)) {
    submitted.lost = true;
    TB_INFO("port %d command frame cut by a receive reset, not offered to the model", port);
    return;
  }

  // the receive FIFO clear at the end of a core reset drops the frame, which counts in
  // RX_DROPPED unless it ended while rst_core was still high
  if (const auto* window = core_reset_seen(submitted.start, submitted.end)) {
    submitted.lost = true;
    if (submitted.end > window->second) ++core_dropped_[port];
    TB_INFO("port %d command frame met a core reset, not offered to the model", port);
    return;
  }

  bool link = shelf.link_up() && link_open && port_open[port];
  rrs::Port& model_port = model.port(port);

  // Inside the window after a status frame that leaves the table otherwise full, the
  // parser may answer either way, so the command waits for its verdict on the probe.
  // Only the one answer that the model gives is allowed anywhere else.
  if (model_port.table_answer_free(submitted.frame, link, submitted.end)) {
    if (waiting_[port])
      TB_ERROR("port %d command 0x%04x ended before the parser's verdict on the one ahead of it", port,
               submitted.command.fields.cid);
    submitted.decided = false;
    submitted.answer_free = true;
    submitted.window_offset = submitted.end - boards_[port].last_status_end;
    waiting_[port] = &submitted;
    waiting_link_[port] = link;
    kernel.after(2 * kUs, [this, port, &submitted] {
      if (waiting_[port] != &submitted) return;
      TB_ERROR("port %d command 0x%04x: no parser verdict within 2 us", port, submitted.command.fields.cid);
      waiting_[port] = nullptr;
      submitted.decided = true;
      offer(submitted, waiting_link_[port], rrs::TableAnswer::Predicted);
    });
    return;
  }
  offer(submitted, link, rrs::TableAnswer::Predicted);
}

// the verdict probe pulses one core cycle after the parser has checked a command
void Bench::take_verdicts(const Pins& before) {
  unsigned accepted = pins.probe_cmd_accepted & ~before.probe_cmd_accepted & 0xFFu;
  unsigned rejected = pins.probe_cmd_rejected & ~before.probe_cmd_rejected & 0xFFu;
  for (int port = 0; port < 8; ++port) {
    if (!waiting_[port] || !((accepted | rejected) >> port & 1)) continue;
    Submitted& submitted = *waiting_[port];
    waiting_[port] = nullptr;
    submitted.decided = true;
    bool taken = accepted >> port & 1;
    ++window_answers_[taken];
    if (Log::get().verbose())
      TB_INFO("port %d command 0x%04x %.1f ns after a status frame, %s", port, submitted.command.fields.cid,
              submitted.window_offset / 1e3, taken ? "accepted" : "TABLE_FULL");
    offer(submitted, waiting_link_[port], taken ? rrs::TableAnswer::Accepted : rrs::TableAnswer::Full);
  }
}

void Bench::offer(Submitted& submitted, bool link, rrs::TableAnswer answer) {
  int port = submitted.port;
  rrs::Port& model_port = model.port(port);
  if (submitted.raw) {
    submitted.offered = model_port.offer_frame(submitted.frame, link, nullptr, submitted.end, answer);
  } else {
    submitted.offered = model_port.submit(submitted.command, link, submitted.end, answer);
  }

  Board& board = boards_[port];
  if (Log::get().verbose())
    TB_INFO("port %d command 0x%04x %s", port, submitted.command.fields.cid,
            submitted.offered == rrs::Offered::Accepted ? "accepted" :
            submitted.offered == rrs::Offered::Rejected ? "rejected" : "not a command");
  if (submitted.offered == rrs::Offered::Accepted) {
    submitted.index = model_port.accepted_count() - 1;
    Expected expected;
    expected.index = submitted.index;
    board.accepted.push_back(std::move(expected));
    // the model's copy carries the offsets that the host's tags were stored with
    shelf.add_command(port, model_port.command(submitted.index), model_port.may_fail(submitted.index));
  } else if (submitted.offered == rrs::Offered::Rejected) {
    board.rejections.push_back(model_port.rejections().back());
  }
}

bool Bench::rx_reset_seen(int port, Time start, Time end) const {
  for (const auto& window : rx_reset_windows_[port])
    if (window.first <= end + 24 * kNs && window.second > start) return true;
  return false;
}

const std::pair<Time, Time>* Bench::core_reset_seen(Time start, Time end) const {
  for (const auto& window : core_reset_windows_)
    if (window.first <= end && window.second > start) return &window;
  return nullptr;
}

void Bench::track_resets(const Pins& before) {
  uint8_t changed = pins.probe_rst_rx ^ before.probe_rst_rx;
  for (int port = 0; port < 8; ++port) {
    if (!(changed & (1u << port))) continue;
    if (pins.probe_rst_rx & (1u << port))
      rx_reset_windows_[port].push_back({kernel.now(), kNever});
    else if (!rx_reset_windows_[port].empty())
      rx_reset_windows_[port].back().second = kernel.now();
  }

  if (pins.probe_rst_core && !before.probe_rst_core) {
    core_reset_start_ = kernel.now();
    core_reset_windows_.push_back({kernel.now(), kNever});
  }
  if (!pins.probe_rst_core && before.probe_rst_core && !core_reset_windows_.empty()) {
    core_reset_end_ = kernel.now();
    core_reset_windows_.back().second = kernel.now();
  }

  // a SOFT_RESET write takes effect at its last bit, so rst_tx may not rise earlier
  if (pins.probe_rst_tx && !before.probe_rst_tx && tx_reset_armed_ != kNever) {
    if (spi.last_write_edge() < tx_reset_armed_)
      TB_ERROR("rst_tx asserted before the last bit of the SOFT_RESET write");
    tx_reset_armed_ = kNever;
    tx_reset_start_ = kernel.now();
    for (int port = 0; port < 8; ++port) {
      tx_cut_[port] = phy_rx[port]->in_frame();
      if (tx_cut_[port]) ++frames_in_tx_reset_;
      phy_rx[port]->allow_cut();
    }
  }
}

void Bench::expect_tx_reset() {
  tx_reset_armed_ = kernel.now();
  tx_reset_start_ = kNever;
  frames_in_tx_reset_ = 0;
  tx_cut_ = {};
}

// The framer ends the commands whose status frame is in the ring and the one it is
// writing, and every later command goes on. From the pins, a command with a frame
// seen or cut must have been in the ring, and one whose first chunk the shelf had not
// sent when rst_tx rose cannot have been. Any other command may go either way, but
// those that end must come before those that go on.
void Bench::mark_tx_reset() {
  if (!kernel.run_until([&] { return tx_reset_start_ != kNever; }, kernel.now() + 5 * kUs)) {
    TB_ERROR("rst_tx did not rise after the SOFT_RESET write");
    return;
  }
  Time when = spi.last_write_edge();
  for (int port = 0; port < 8; ++port) {
    Board& board = boards_[port];
    size_t open = board.accepted.size();
    size_t must_end = board.cursor;
    for (size_t i = board.cursor; i < open; ++i)
      if (board.accepted[i].next_data > 0) must_end = i + 1;
    if (tx_cut_[port] && board.rejections.empty() && board.cursor < open)
      must_end = std::max(must_end, board.cursor + 1);
    size_t must_go_on = open;
    for (size_t i = board.cursor; i < open; ++i)
      if (shelf.first_chunk_sent(port, board.accepted[i].index) > tx_reset_start_) {
        must_go_on = i;
        break;
      }
    if (must_go_on < must_end)
      TB_ERROR("port %d: a frame of command %zu was seen before the shelf had sent its first chunk", port,
               must_end - 1);

    for (size_t i = board.cursor; i < open; ++i) {
      Expected& expected = board.accepted[i];
      expected.open_at_event = i < must_go_on;
      expected.either = i >= must_end && i < must_go_on;
      expected.event_time = when;
      expected.alternative = rrs::Status::Aborted;
    }
    if (open > board.cursor)
      TB_INFO("port %d: %zu commands open at the transmit reset, %zu must end, %zu may end, %zu must go on", port,
              open - board.cursor, must_end - board.cursor, must_go_on - must_end, open - must_go_on);
  }
}

// replies

void Bench::on_frame(int port, const rrs::Bytes& bytes, Time start, Time end) {
  Board& board = boards_[port];
  ++board.frames;
  board.wire_bytes += bytes.size() + 8 + 12;
  if (!board.first_frame) board.first_frame = start;
  board.last_frame = end;
  rrs::Frame frame = rrs::parse_frame(bytes);
  rrs::Port& model_port = model.port(port);
  if (Log::get().verbose())
    TB_INFO("port %d frame from %.3f us: %s", port, start / 1e6, rrs::describe_frame(bytes).c_str());

  if (frame.type == 2) {
    ++board.data_frames;
    board.data_bytes += frame.payload_length;
  }
  board.wire.push_back({start, end, uint32_t(bytes.size() + 8 + 12), frame.type == 2 ? frame.payload_length : 0u});

  for (;;) {
    if (board.cursor >= board.accepted.size()) break;
    Expected& expected = board.accepted[board.cursor];
    follow_offset(port, expected, bytes);
    if (!expected.reply) expected.reply = model_port.reply(expected.index);
    const rrs::Reply& reply = *expected.reply;

    // a frame of its own reply shows that the transmit reset found nothing of this
    // command in the ring, so neither this one nor any later one has ended
    if (expected.either &&
        ((expected.next_data < reply.data_frames.size() && bytes == reply.data_frames[expected.next_data]) ||
         bytes == reply.status_frame)) {
      for (size_t i = board.cursor; i < board.accepted.size(); ++i)
        if (board.accepted[i].either) {
          board.accepted[i].either = false;
          board.accepted[i].open_at_event = false;
        }
      if (Log::get().verbose())
        TB_INFO("port %d command 0x%04x goes on after the transmit reset", port, reply.command.fields.cid);
    }
    bool late = expected.open_at_event && start > expected.event_time + 2500 * kNs;

    if (expected.next_data < reply.data_frames.size() && bytes == reply.data_frames[expected.next_data]) {
      if (late)
        TB_ERROR("port %d data frame of command 0x%04x started %.2f us after the event that ends it",
                 port, reply.command.fields.cid, (start - expected.event_time) / 1e6);
      ++expected.next_data;
      return;
    }

    bool all_data = expected.next_data == reply.data_frames.size() || reply.any_prefix;
    if (bytes == reply.status_frame && all_data) {
      if (late && (expected.silent || reply.outcome.status != expected.alternative))
        TB_ERROR("port %d status %s of command 0x%04x started %.2f us after the event that ends it",
                 port, rrs::status_name(reply.outcome.status), reply.command.fields.cid,
                 (start - expected.event_time) / 1e6);
      if (expected.open_at_event) board.last_error_status_end = std::max(board.last_error_status_end, end);
      board.last_status_end = end;
      model_port.note_closed(1, end);
      expected.reply.reset();
      ++board.cursor;
      return;
    }

    if (expected.open_at_event && !expected.silent) {
      rrs::Bytes ended = rrs::build_status_frame(macs_[port], reply.command.fields.initiator_mac,
                                                 reply.command.fields.cid, expected.alternative, 0, 0);
      if (bytes == ended) {
        if (start < expected.event_time)
          TB_ERROR("port %d %s status of command 0x%04x started before the event", port,
                   rrs::status_name(expected.alternative), reply.command.fields.cid);
        model_port.end_command(expected.index, expected.alternative);
        shelf.end_command(port, expected.index);
        if (expected.alternative == rrs::Status::Aborted) ++tx_aborted_[port];
        board.last_error_status_end = std::max(board.last_error_status_end, end);
        board.last_status_end = end;
        model_port.note_closed(1, end);
        expected.reply.reset();
        ++board.cursor;
        return;
      }
    }
    if (!expected.silent) break;
    expected.vanished = true;
    expected.reply.reset();
    model_port.end_command(expected.index, rrs::Status::Aborted);
    shelf.end_command(port, expected.index);
    model_port.note_closed(1);
    ++board.cursor;
  }

  for (auto it = board.rejections.begin(); it != board.rejections.end(); ++it) {
    if (bytes == it->status_frame) {
      board.rejections.erase(it);
      board.last_status_end = end;
      board.last_rejection_end = end;
      return;
    }
  }

  ++board.unexpected;
  TB_ERROR("port %d unexpected frame: %s", port, rrs::describe_frame(bytes).c_str());
  if (board.cursor < board.accepted.size()) {
    Expected& expected = board.accepted[board.cursor];
    if (!expected.reply) expected.reply = model_port.reply(expected.index);
    const rrs::Reply& reply = *expected.reply;
    if (expected.next_data < reply.data_frames.size())
      TB_ERROR("port %d expected data frame: %s", port,
               rrs::describe_frame(reply.data_frames[expected.next_data]).c_str());
    else
      TB_ERROR("port %d expected status frame: %s", port, rrs::describe_frame(reply.status_frame).c_str());
    // a status frame of the expected command ends it, so later commands are still checked
    if (frame.type == 3 && frame.cid == reply.command.fields.cid) {
      expected.reply.reset();
      ++board.cursor;
      model_port.note_closed(1, end);
    }
  } else if (!board.rejections.empty()) {
    TB_ERROR("port %d expected one of %zu rejections, first %s", port, board.rejections.size(),
             rrs::describe_frame(board.rejections.front().status_frame).c_str());
  }
}

void Bench::mark_open_commands(Time when, rrs::Status status) {
  for (auto& board : boards_)
    for (size_t i = board.cursor; i < board.accepted.size(); ++i) {
      board.accepted[i].open_at_event = true;
      board.accepted[i].event_time = when;
      board.accepted[i].alternative = status;
    }
}

// only a frame already on its way may still appear for a command open at a core reset
void Bench::mark_core_reset(Time when) {
  for (auto& board : boards_)
    for (size_t i = board.cursor; i < board.accepted.size(); ++i) {
      board.accepted[i].open_at_event = true;
      board.accepted[i].event_time = when;
      board.accepted[i].silent = true;
    }
}

void Bench::forget_vanished() {
  for (int port = 0; port < 8; ++port) {
    Board& board = boards_[port];
    while (board.cursor < board.accepted.size() && board.accepted[board.cursor].silent) {
      Expected& expected = board.accepted[board.cursor];
      expected.vanished = true;
      expected.reply.reset();
      model.port(port).end_command(expected.index, rrs::Status::Aborted);
      shelf.end_command(port, expected.index);
      model.port(port).note_closed(1);
      ++board.cursor;
    }
  }
}

unsigned Bench::open_accepted(int port) const {
  return unsigned(boards_[port].accepted.size() - boards_[port].cursor);
}

bool Bench::quiet() const {
  for (int port = 0; port < 8; ++port) {
    const Board& board = boards_[port];
    if (board.cursor < board.accepted.size() || !board.rejections.empty()) return false;
    if (!phy_tx[port]->idle() || phy_rx[port]->in_frame()) return false;
  }
  for (const auto& submitted : submitted_)
    if (!submitted->decided) return false;
  return true;
}

bool Bench::wait_sent(Time limit) {
  bool done = kernel.run_until([&] {
    for (auto& phy : phy_tx)
      if (!phy->idle()) return false;
    return true;
  }, kernel.now() + limit);
  if (!done) TB_ERROR("command frames still queued at the PHYs after %.1f us", limit / 1e6);
  return done;
}

bool Bench::wait_replies(Time limit) {
  if (kernel.run_until([&] { return quiet(); }, kernel.now() + limit)) return true;
  for (int port = 0; port < 8; ++port) {
    const Board& board = boards_[port];
    if (board.cursor < board.accepted.size()) {
      const Expected& expected = board.accepted[board.cursor];
      rrs::Reply reply = model.port(port).reply(expected.index);
      TB_ERROR("port %d still waits for command 0x%04x (%zu of %zu open), %zu of %zu data frames seen",
               port, reply.command.fields.cid, board.accepted.size() - board.cursor, board.accepted.size(),
               expected.next_data, reply.data_frames.size());
    }
    if (!board.rejections.empty())
      TB_ERROR("port %d still waits for %zu rejections, first %s", port, board.rejections.size(),
               rrs::describe_frame(board.rejections.front().status_frame).c_str());
  }
  return false;
}

// end of test

bool Bench::check_counters() {
  bool all_exact = true;
  uint32_t header_errors = 0;
  for (int port = 0; port < 8; ++port) {
    rrs::PortCounters expected = model.port(port).counters();
    header_errors += model.port(port).header_errors();
    all_exact = all_exact && expected.exact;
    uint32_t value[18];
    for (int i = 0; i < 18; ++i) value[i] = read(reg::port(port, uint16_t(reg::kRxFrames + i)));

    auto check = [&](int counter, uint32_t want) {
      auto custom = custom_.find(port * 32 + counter);
      if (custom != custom_.end()) {
        custom->second(value);
        return;
      }
      if (value[counter] != want)
        TB_ERROR("port %d %s reads %u, expected %u", port, kCounterNames[counter], value[counter], want);
    };
    auto unchecked = [&](int counter) {
      Log::get().note_unchecked(std::string(kCounterNames[counter]) + " after an outside end");
    };

    if (rx_loose_[port]) {
      Log::get().note_unchecked("RX counters of a port reset in mid-frame");
      if (value[kRxFrames] < expected.rx_frames)
        TB_ERROR("port %d RX_FRAMES %u below %u", port, value[kRxFrames], expected.rx_frames);
    } else {
      check(kRxFrames, expected.rx_frames);
      check(kRxFcsErrors, expected.rx_fcs_errors);
      check(kRxDropped, expected.rx_dropped + core_dropped_[port]);
    }
    check(kCommands, expected.commands);
    check(kRejects, expected.rejects);
    // the model counts a status for every accepted command, a core reset ends some without one
    uint32_t vanished = 0;
    for (const auto& own : boards_[port].accepted) vanished += own.vanished;
    // a status frame that a transmit reset drops unsent was committed, and so was the ABORTED one after it
    if (tx_aborted_[port] && !custom_.count(port * 32 + kStatusFrames)) {
      Log::get().note_unchecked("STATUS_FRAMES within the commands that a transmit reset ended");
      uint32_t least = expected.status_frames - vanished;
      if (value[kStatusFrames] < least || value[kStatusFrames] > least + tx_aborted_[port])
        TB_ERROR("port %d STATUS_FRAMES reads %u, expected %u to %u", port, value[kStatusFrames], least,
                 least + tx_aborted_[port]);
    } else {
      check(kStatusFrames, expected.status_frames - vanished);
    }
    check(kEccCorrected, 0);
    check(kEccUncorrectable, 0);

    if (expected.exact) {
      check(kDataFrames, expected.data_frames);
      check(kGuardErrors, expected.guard_errors);
      check(kRefTagErrors, expected.ref_tag_errors);
      check(kAppTagErrors, expected.app_tag_errors);
      check(kRetries, expected.retries);
      check(kStalePieces, expected.stale_pieces + uint32_t(shelf.replayed_pieces_sent(port)));
      check(kLinkCrcErrors, expected.link_crc_errors);
      check(kTagTimeouts, expected.tag_timeouts);
    } else {
      if (value[kDataFrames] < boards_[port].data_frames)
        TB_ERROR("port %d DATA_FRAMES %u below the %llu seen", port, value[kDataFrames],
                 static_cast<unsigned long long>(boards_[port].data_frames));
      for (int counter : {kGuardErrors, kRefTagErrors, kAppTagErrors, kRetries, kStalePieces,
                          kLinkCrcErrors, kTagTimeouts})
        unchecked(counter);
    }

    uint32_t frames = uint32_t(boards_[port].frames);
    if (tx_loose_) {
      Log::get().note_unchecked("TX_FRAMES and TX_DROPPED within one frame after a transmit reset");
      if (value[kTxFrames] + 1 < frames || value[kTxFrames] > frames + 1)
        TB_ERROR("port %d TX_FRAMES reads %u, %u frames seen", port, value[kTxFrames], frames);
    } else {
      check(kTxFrames, frames);
      uint32_t written = value[kDataFrames] + value[kStatusFrames];
      if (written != value[kTxFrames] + value[kTxDropped])
        TB_ERROR("port %d DATA_FRAMES + STATUS_FRAMES = %u, TX_FRAMES + TX_DROPPED = %u", port, written,
                 value[kTxFrames] + value[kTxDropped]);
      if (expected.exact) check(kTxDropped, 0);
    }

    uint32_t status = read(reg::port(port, reg::kPortStatus));
    if ((status & 0x3F) != 0) TB_ERROR("port %d PORT_STATUS open commands %u at the end", port, status & 0x3F);
    bool running = !phy_tx[port]->clock_stopped();
    if (((status >> 8) & 1) != running)
      TB_ERROR("port %d PORT_STATUS receive clock running %u", port, (status >> 8) & 1);
  }

  uint32_t header = read(reg::kHeaderErrors);
  if (all_exact && header != header_errors)
    TB_ERROR("HEADER_ERRORS reads %u, expected %u", header, header_errors);
  uint32_t losses = read(reg::kLinkLosses);
  uint32_t framing = read(reg::kFramingErrors);
  uint32_t retrains = read(reg::kLinkRetrains);
  if (link_loose_) {
    Log::get().note_unchecked("LINK_LOSSES, FRAMING_ERRORS and LINK_RETRAINS after a link-domain reset");
    TB_INFO("LINK_LOSSES %u, FRAMING_ERRORS %u, LINK_RETRAINS %u, LINK_UP sequences %u", losses, framing,
            retrains, shelf.link_ups());
  } else {
    if (losses != expected_losses_) TB_ERROR("LINK_LOSSES reads %u, expected %u", losses, expected_losses_);
    if (framing != expected_framing_)
      TB_ERROR("FRAMING_ERRORS reads %u, expected %u", framing, expected_framing_);
    if (retrains + 1 != shelf.link_ups())
      TB_ERROR("LINK_RETRAINS reads %u, the shelf controller saw %u LINK_UP sequences", retrains,
               shelf.link_ups());
    if (retrains < expected_retrains_)
      TB_ERROR("LINK_RETRAINS reads %u, at least %u expected", retrains, expected_retrains_);
  }

  uint32_t status = read(reg::kStatus);
  uint32_t clocks = 0;
  for (int port = 0; port < 8; ++port)
    if (!phy_tx[port]->clock_stopped()) clocks |= 1u << port;
  if ((status & 7) != 7) TB_ERROR("STATUS PLL locks 0x%x", status & 7);
  if (((status >> 3) & 1) != shelf.link_up()) TB_ERROR("STATUS link up %u", (status >> 3) & 1);
  if (shelf.link_up() && ((status >> 4) & 3) != shelf.current_epoch())
    TB_ERROR("STATUS epoch %u, the newest read request or LINK_UP carried %u", (status >> 4) & 3,
             shelf.current_epoch());
  if (((status >> 8) & 0xFF) != clocks) TB_ERROR("STATUS receive clocks 0x%02x, expected 0x%02x", (status >> 8) & 0xFF, clocks);
  if (((status >> 16) & 1) != !shelf.clock_stopped()) TB_ERROR("STATUS link clock running %u", (status >> 16) & 1);
  return true;
}

bool Bench::check_errlog() {
  struct Pending {
    std::vector<rrs::ErrlogEntry> accepted;
    size_t next = 0;
    std::vector<rrs::ErrlogEntry> rejections;
  };
  std::array<Pending, 8> pending;
  size_t total = 0;
  for (int port = 0; port < 8; ++port) {
    const rrs::Port& model_port = model.port(port);
    for (size_t i = 0; i < model_port.accepted_count(); ++i) {
      const rrs::Outcome& outcome = model_port.outcome(i);
      if (outcome.status == rrs::Status::Good) continue;
      if (i < boards_[port].accepted.size() && boards_[port].accepted[i].vanished) continue;
      rrs::Reply reply = model_port.reply(i);
      pending[port].accepted.push_back({port, outcome.status, reply.command.fields.cid, outcome.good_bytes,
                                        outcome.detail});
    }
    for (const auto& rejection : model_port.rejections())
      pending[port].rejections.push_back({port, rejection.status, rejection.cid, 0, 0});
    total += pending[port].accepted.size() + pending[port].rejections.size();
  }

  uint32_t count = read(reg::kErrlogCount);
  uint32_t overflows = read(reg::kErrlogOverflows);
  size_t want = std::min<size_t>(total, 64);
  if (count != want) TB_ERROR("ERRLOG_COUNT reads %u, expected %zu", count, want);
  if (total <= 64 && overflows != 0) TB_ERROR("ERRLOG_OVERFLOWS reads %u, expected 0", overflows);
  if (total > 64 && overflows != total - want)
    TB_ERROR("ERRLOG_OVERFLOWS reads %u, expected %zu", overflows, total - want);
  if (total > 64) Log::get().note_unchecked("error log contents beyond 64 entries");

  for (uint32_t i = 0; i < std::min<uint32_t>(count, 64); ++i) {
    uint32_t first = read(reg::kErrlogEntry0);
    uint32_t good = read(reg::kErrlogEntry1);
    uint32_t detail = read(reg::kErrlogEntry2);
    write(reg::kErrlogPop, 1);
    int port = (first >> 24) & 7;
    auto status = static_cast<rrs::Status>((first >> 16) & 0xFF);
    uint16_t cid = uint16_t(first & 0xFFFF);
    if (first >> 27) TB_ERROR("error log entry with bits 31..27 set: 0x%08x", first);

    Pending& own = pending[port];
    if (own.next < own.accepted.size()) {
      const rrs::ErrlogEntry& e = own.accepted[own.next];
      if (e.cid == cid && e.status == status && e.good_bytes == good && e.detail == detail) {
        ++own.next;
        continue;
      }
    }
    auto it = std::find_if(own.rejections.begin(), own.rejections.end(), [&](const rrs::ErrlogEntry& e) {
      return e.status == status && e.cid == cid && good == 0 && detail == 0;
    });
    if (it != own.rejections.end()) {
      own.rejections.erase(it);
      continue;
    }
    TB_ERROR("error log entry port %d %s cid 0x%04x good %u detail 0x%08x not expected", port,
             rrs::status_name(status), cid, good, detail);
    if (own.next < own.accepted.size()) {
      const rrs::ErrlogEntry& e = own.accepted[own.next];
      TB_ERROR("  next expected: %s cid 0x%04x good %u detail 0x%08x", rrs::status_name(e.status), e.cid,
               e.good_bytes, e.detail);
    }
  }
  if (total <= 64)
    for (int port = 0; port < 8; ++port) {
      Pending& own = pending[port];
      size_t missing = own.rejections.size() + own.accepted.size() - own.next;
      if (missing) TB_ERROR("port %d error log misses %zu entries", port, missing);
    }
  uint32_t after = read(reg::kErrlogCount);
  if (after != 0) TB_ERROR("ERRLOG_COUNT reads %u after popping every entry", after);
  return true;
}

// every offset written and every port's log, where the image has them
bool Bench::check_tag_logs() {
  if (!release11_) {
    Log::get().note_unchecked("reference-tag offsets and tag-error logs (VERSION below 0x0002)");
    return true;
  }
  bool ok = true;
  for (unsigned volume : offsets_written_) ok = check_offset(volume) && ok;
  for (int port = 0; port < 8; ++port) ok = expect_tag_log(port) && ok;
  return ok;
}

bool Bench::final_check() {
  kernel.run_for(5 * kUs);
  if (!quiet()) TB_ERROR("replies still outstanding at the final check");
  check_counters();
  check_errlog();
  check_tag_logs();
  TB_INFO("SPI: MISO stable %.1f ns before the sampling edge at worst", spi.worst_setup_ns());
  for (const auto& item : Log::get().unchecked()) TB_INFO("not checked: %s", item.c_str());
  return Log::get().errors() == 0;
}

}  // namespace tb

#include "rrs_model.h"

#include <algorithm>
#include <stdexcept>

namespace rrs {

namespace {

struct ChunkResult {
  bool failed = false;
  uint32_t retries = 0;
  uint32_t stale_pieces = 0;
  uint32_t link_crc_errors = 0;
  uint32_t tag_timeouts = 0;
  uint32_t header_errors = 0;
  bool exact = true;
  bool faulty = false;
};

// retry rules of one chunk
ChunkResult play_chunk(const Command& command, uint32_t chunk) {
  ChunkResult result;
  unsigned words = chunk_words(command.fields, chunk);

  for (unsigned attempt = 0;; ++attempt) {
    const Issue& issue = issue_plan(command, chunk, attempt);
    std::vector<Piece> pieces = issue_pieces(issue, words);
    if (issue.fault != IssueFault::None && issue.fault_piece >= pieces.size())
      throw std::invalid_argument("fault_piece beyond the pieces of its issue");

    if (issue.fault == IssueFault::None) {
      if (issue.stale_duplicates) {
        result.exact = false;
        result.faulty = true;
      }
      return result;
    }

    result.faulty = true;
    if (issue.fault == IssueFault::BadCrc) {
      ++result.link_crc_errors;
    } else {
      ++result.tag_timeouts;
      if (issue.fault == IssueFault::BadHeader)
        ++result.header_errors;
    }

    if (attempt == 2) {
      result.failed = true;
      if (issue.stale_duplicates)
        result.exact = false;
      return result;
    }
    ++result.retries;
    result.stale_pieces += issue.stale_duplicates;
  }
}

struct PiCheck {
  Status status = Status::Good;
  uint32_t detail = 0;
  uint32_t expected = 0;
  uint32_t received = 0;
};

PiCheck check_pi(const Command& command, uint32_t block, uint16_t computed_guard) {
  std::array<uint8_t, 8> pi = host_pi(command, block);
  uint16_t guard = static_cast<uint16_t>(pi[0] << 8 | pi[1]);
  uint16_t app_tag = static_cast<uint16_t>(pi[2] << 8 | pi[3]);
  uint32_t ref_tag = uint32_t(pi[4]) << 24 | uint32_t(pi[5]) << 16 | uint32_t(pi[6]) << 8 | pi[7];
  const ReadCommand& fields = command.fields;
  uint32_t stored_tag = static_cast<uint32_t>(fields.lba + block) + command.offset;

  PiCheck check;
  if (app_tag == 0xFFFF)
    return check;

  if (guard != computed_guard) {
    check.status = Status::Guard;
    check.detail = uint32_t(guard) << 16 | computed_guard;
  } else if ((app_tag ^ fields.app_tag) & fields.app_mask) {
    check.status = Status::AppTag;
    check.detail = uint32_t(app_tag) << 16;
    check.expected = uint32_t(fields.app_mask) << 16 | fields.app_tag;
    check.received = app_tag;
  } else if (ref_tag != stored_tag) {
    check.status = Status::RefTag;
    check.detail = ref_tag;
    check.expected = stored_tag;
    check.received = ref_tag;
  }
  return check;
}

uint16_t data_guard(uint64_t lba, unsigned bytes) {
  uint16_t state = 0;
  for (unsigned word = 0; word < bytes / 8; ++word)
    state = crc16_t10dif_word(state, block_data_word(lba, word), 0, 8);
  return state;
}

}  // namespace

Outcome predict(const Command& command, unsigned payload_size) {
  const ReadCommand& fields = command.fields;
  if (payload_size < kPayloadMin || payload_size > kPayloadMax)
    throw std::invalid_argument("payload size outside 256 to 1482");
  if (fields.block_count == 0 || (fields.flags & 3) == 3)
    throw std::invalid_argument("prediction of a malformed command");

  Outcome outcome;
  uint32_t chunks = chunk_count(fields);
  uint64_t host_block = host_block_bytes(fields);
  uint64_t output_block = output_block_bytes(fields);
  bool verify = fields.pi_mode() != PiMode::Insert;

  // first chunk that fails three issues
  uint32_t failed_chunk = chunks;
  for (uint32_t chunk = 0; chunk < chunks; ++chunk) {
    if (play_chunk(command, chunk).failed) {
      failed_chunk = chunk;
      break;
    }
  }
  uint64_t stop = uint64_t(failed_chunk) * kChunkBytes;
  uint64_t host_total = host_stream_bytes(fields);
  if (stop > host_total)
    stop = host_total;

  // blocks in stream order, ECC ahead of the PI checks within a block
  uint64_t end_position = host_total;
  bool ended = false;
  for (uint32_t block = 0; block < fields.block_count && !ended; ++block) {
    uint64_t start = block * host_block;
    if (start >= stop)
      break;

    auto ecc = command.ecc_words.lower_bound(start / 8);
    if (ecc != command.ecc_words.end() && *ecc * 8 < start + host_block && *ecc * 8 < stop) {
      outcome.status = Status::Ecc;
      outcome.good_bytes = static_cast<uint32_t>(block * output_block);
      end_position = *ecc * 8;
      ended = true;
      break;
    }
    if (start + host_block > stop)
      break;

    if (verify) {
      PiCheck check = check_pi(command, block, data_guard(fields.lba + block, block_data_bytes(fields)));
      if (check.status != Status::Good) {
        outcome.status = check.status;
        outcome.detail = check.detail;
        if (check.status != Status::Guard) {
          TagReport report;
          report.kind = check.status == Status::RefTag ? TagKind::Reference : TagKind::Application;
          report.cid = fields.cid;
          report.volume = static_cast<uint8_t>(fields.volume());
          report.block = static_cast<uint16_t>(block);
          report.expected = check.expected;
          report.received = check.received;
          outcome.tag_report = report;
        }
        outcome.good_bytes = static_cast<uint32_t>(block * output_block);
        end_position = start + host_block - kPiBytes;
        ended = true;
      }
    }
  }

  if (!ended && failed_chunk < chunks) {
    outcome.status = Status::Retries;
    outcome.good_bytes = static_cast<uint32_t>(stop / host_block * output_block);
    end_position = stop;
    ended = true;
  }

  switch (outcome.status) {
    case Status::Guard: outcome.guard_errors = 1; break;
    case Status::AppTag: outcome.app_tag_errors = 1; break;
    case Status::RefTag: outcome.ref_tag_errors = 1; break;
    default: break;
  }

  // link counters up to the chunk that ends the command
  uint32_t last_chunk = ended ? static_cast<uint32_t>(end_position / kChunkBytes) : chunks - 1;
  for (uint32_t chunk = 0; chunk < chunks; ++chunk) {
    ChunkResult result = play_chunk(command, chunk);
    if (chunk > last_chunk) {
      if (result.faulty)
        outcome.counters_exact = false;
      continue;
    }
    outcome.retries += result.retries;
    outcome.stale_pieces += result.stale_pieces;
    outcome.link_crc_errors += result.link_crc_errors;
    outcome.tag_timeouts += result.tag_timeouts;
    outcome.header_errors += result.header_errors;
    if (!result.exact)
      outcome.counters_exact = false;
  }

  // committed data frames
  if (outcome.status == Status::Good) {
    uint64_t total = output_stream_bytes(fields);
    outcome.good_bytes = static_cast<uint32_t>(total);
    outcome.data_frames = static_cast<uint32_t>((total + payload_size - 1) / payload_size);
  } else {
    outcome.data_frames = outcome.good_bytes / payload_size;
  }
  return outcome;
}

// port
Port::Port(int index, uint64_t mac) : index_(index), mac_(mac ? mac : default_port_mac(index)) {}

void Port::set_payload_size(unsigned bytes) {
  if (bytes >= kPayloadMin && bytes <= kPayloadMax)
    payload_size_ = bytes;
}

Offered Port::submit(const Command& command, bool link_up, uint64_t arrival, TableAnswer answer) {
  return offer_frame(build_command_frame(mac_, command.fields), link_up, &command, arrival, answer);
}

// MAC receive filter and parser format checks
Port::Intake Port::intake(const Bytes& frame, ReadCommand& fields) const {
  if (frame.size() < 64 || frame.size() > 1518)
    return Intake::Short;
  Frame parsed = parse_frame(frame);
  if (!parsed.fcs_ok)
    return Intake::FcsError;
  if (parsed.destination != mac_ || parsed.ether_type != kEtherType)
    return Intake::Filtered;
  ParseResult result = parse_command_header(frame.data(), fields);
  if (result == ParseResult::NotCommand)
    return Intake::NotCommand;
  return result == ParseResult::Malformed ? Intake::Malformed : Intake::Command;
}

// Commands that count against the table at the arrival: the open ones, those whose
// status frame ended after the arrival, and those closed within the window before it.
// The last group may or may not still count, and in_window gives its size.
unsigned Port::counting_at(uint64_t arrival, unsigned& in_window) const {
  unsigned open = open_;
  in_window = 0;
  for (uint64_t end : closing_) {
    if (arrival < end)
      ++open;
    else if (arrival - end < kCloseWindowPs)
      ++in_window;
  }
  return open;
}

bool Port::table_answer_free(const Bytes& frame, bool link_up, uint64_t arrival) const {
  ReadCommand fields;
  if (!link_up || intake(frame, fields) != Intake::Command)
    return false;
  unsigned in_window = 0;
  unsigned open = counting_at(arrival, in_window);
  return open < unsigned(kCommandEntries) && open + in_window >= unsigned(kCommandEntries);
}

Offered Port::offer_frame(const Bytes& frame, bool link_up, const Command* faults, uint64_t arrival,
                          TableAnswer answer) {
  ReadCommand fields;
  Intake kind = intake(frame, fields);
  switch (kind) {
    case Intake::Short:
    case Intake::Filtered:
      ++rx_dropped_;
      return Offered::Dropped;
    case Intake::FcsError:
      ++rx_fcs_errors_;
      return Offered::Dropped;
    case Intake::NotCommand:
      ++rx_frames_;
      ++rx_dropped_;
      return Offered::Ignored;
    default:
      ++rx_frames_;
      break;
  }
  if (answer != TableAnswer::Predicted && !table_answer_free(frame, link_up, arrival))
    throw std::logic_error("a table answer given outside the window after a status frame");

  Status reject = Status::Good;
  if (kind == Intake::Malformed)
    reject = Status::Malformed;
  else if (!link_up)
    reject = Status::PathDown;
  else {
    unsigned in_window = 0;
    unsigned open = counting_at(arrival, in_window);
    if (answer == TableAnswer::Accepted) {
      // the oldest close inside the window no longer counts
      auto oldest = closing_.end();
      for (auto it = closing_.begin(); it != closing_.end(); ++it)
        if (arrival >= *it && arrival - *it < kCloseWindowPs && (oldest == closing_.end() || *it < *oldest))
          oldest = it;
      closing_.erase(oldest);
    } else if (answer == TableAnswer::Full || open + in_window >= unsigned(kCommandEntries)) {
      reject = Status::TableFull;
    }
    // closes that no longer count for this or any later arrival
    closing_.erase(std::remove_if(closing_.begin(), closing_.end(),
                                  [arrival](uint64_t end) { return arrival >= end && arrival - end >= kCloseWindowPs; }),
                   closing_.end());
  }

  if (reject != Status::Good) {
    Rejection rejection;
    rejection.cid = fields.cid;
    rejection.status = reject;
    rejection.status_frame = build_status_frame(mac_, fields.initiator_mac, fields.cid, reject, 0, 0);
    rejections_.push_back(rejection);
    return Offered::Rejected;
  }

  // the host's tags are fixed at acceptance, and a later offset write changes only the check
  Entry entry;
  if (faults)
    entry.command = *faults;
  entry.command.fields = fields;
  entry.command.offset = offsets_[fields.volume()];
  if (!entry.command.stored_offset)
    entry.command.stored_offset = entry.command.offset;
  entry.payload_size = payload_size_;
  entry.outcome = predict(entry.command, payload_size_);
  entry.any_prefix = false;
  entry.choices = {{entry.command.offset, entry.outcome}};
  entry.slot = tag_log_.add(variants(entry));
  accepted_.push_back(entry);
  ++open_;
  return Offered::Accepted;
}

void Port::note_closed(unsigned count, uint64_t status_end) {
  unsigned closed = count > open_ ? open_ : count;
  open_ -= closed;
  closing_.insert(closing_.end(), closed, status_end);
  tag_log_.settle(settled());
}

// offsets and tag log

TagLog::Variants Port::variants(const Entry& entry) const {
  TagLog::Variants result;
  for (const Choice& choice : entry.choices)
    result[choice.offset] = choice.outcome.tag_report;
  if (entry.any_prefix)
    result[TagLog::kNoReport] = std::nullopt;
  return result;
}

void Port::use_choice(Entry& entry) {
  entry.command.offset = entry.choices.front().offset;
  if (!entry.any_prefix)
    entry.outcome = entry.choices.front().outcome;
}

// a command open at the write may use either value, so it gains the new one as a choice
void Port::write_offset(unsigned volume, uint32_t value) {
  offsets_.at(volume) = value;
  for (size_t index = settled(); index < accepted_.size(); ++index) {
    Entry& entry = accepted_[index];
    if (entry.command.fields.volume() != volume)
      continue;
    bool known = false;
    for (const Choice& choice : entry.choices)
      known = known || choice.offset == value;
    if (known)
      continue;
    Command command = entry.command;
    command.offset = value;
    entry.choices.push_back({value, predict(command, entry.payload_size)});
    tag_log_.update(entry.slot, variants(entry));
  }
}

std::vector<uint32_t> Port::offset_choices(size_t index) const {
  std::vector<uint32_t> result;
  for (const Choice& choice : accepted_.at(index).choices)
    result.push_back(choice.offset);
  return result;
}

void Port::choose_offsets(size_t index, const std::vector<uint32_t>& kept) {
  Entry& entry = accepted_.at(index);
  std::vector<Choice> remaining;
  for (const Choice& choice : entry.choices)
    if (std::find(kept.begin(), kept.end(), choice.offset) != kept.end())
      remaining.push_back(choice);
  if (remaining.empty())
    throw std::invalid_argument("no offset choice left for the command");
  entry.choices = std::move(remaining);
  use_choice(entry);
  tag_log_.update(entry.slot, variants(entry));
}

bool Port::may_fail(size_t index) const {
  for (const Choice& choice : accepted_.at(index).choices)
    if (choice.outcome.status != Status::Good)
      return true;
  return false;
}

void Port::power_on_reset() {
  offsets_.fill(0);
  tag_log_.reset();
}

// link loss or transmit reset, timing decides which frames and errors came first
void Port::end_command(size_t index, Status status) {
  Entry& entry = accepted_.at(index);
  Outcome& outcome = entry.outcome;
  outcome.status = status;
  outcome.good_bytes = 0;
  outcome.detail = 0;
  outcome.guard_errors = 0;
  outcome.ref_tag_errors = 0;
  outcome.app_tag_errors = 0;
  outcome.counters_exact = false;
  outcome.tag_report.reset();
  entry.any_prefix = true;
  tag_log_.update(entry.slot, variants(entry));
}

Reply Port::reply(size_t index) const {
  return reply(index, accepted_.at(index).command.offset);
}

Reply Port::reply(size_t index, uint32_t offset) const {
  const Entry& entry = accepted_.at(index);
  const ReadCommand& fields = entry.command.fields;
  const Choice* choice = nullptr;
  for (const Choice& own : entry.choices)
    if (own.offset == offset)
      choice = &own;
  if (!choice)
    throw std::invalid_argument("reply for an offset that the command cannot use");

  Reply reply;
  reply.command = entry.command;
  reply.command.offset = offset;
  reply.payload_size = entry.payload_size;
  reply.outcome = entry.any_prefix ? entry.outcome : choice->outcome;
  reply.any_prefix = entry.any_prefix;

  // frames that would be committed had the command not been ended from outside
  const Outcome& own = choice->outcome;
  uint64_t total = output_stream_bytes(fields);
  for (uint32_t sequence = 0; sequence < own.data_frames; ++sequence) {
    uint64_t offset = uint64_t(sequence) * entry.payload_size;
    uint64_t length = total - offset < entry.payload_size ? total - offset : entry.payload_size;
    Bytes payload = output_bytes(reply.command, offset, length);
    bool last = own.status == Status::Good && offset + length == total;
    reply.data_frames.push_back(build_data_frame(mac_, fields.initiator_mac, fields.cid,
                                                 static_cast<uint32_t>(offset), payload.data(),
                                                 static_cast<uint16_t>(length),
                                                 static_cast<uint16_t>(sequence), last));
  }
  reply.status_frame = build_status_frame(mac_, fields.initiator_mac, fields.cid,
                                          reply.outcome.status, reply.outcome.good_bytes,
                                          reply.outcome.detail);
  return reply;
}

PortCounters Port::counters() const {
  PortCounters counters;
  counters.rx_frames = rx_frames_;
  counters.rx_fcs_errors = rx_fcs_errors_;
  counters.rx_dropped = rx_dropped_;
  counters.commands = static_cast<uint32_t>(accepted_.size());
  counters.rejects = static_cast<uint32_t>(rejections_.size());
  for (const Entry& entry : accepted_) {
    const Outcome& outcome = entry.outcome;
    counters.data_frames += outcome.data_frames;
    counters.guard_errors += outcome.guard_errors;
    counters.ref_tag_errors += outcome.ref_tag_errors;
    counters.app_tag_errors += outcome.app_tag_errors;
    counters.retries += outcome.retries;
    counters.stale_pieces += outcome.stale_pieces;
    counters.link_crc_errors += outcome.link_crc_errors;
    counters.tag_timeouts += outcome.tag_timeouts;
    if (!outcome.counters_exact)
      counters.exact = false;
  }
  counters.status_frames = counters.commands + counters.rejects;
  counters.tx_frames = counters.data_frames + counters.status_frames;
  return counters;
}

uint32_t Port::header_errors() const {
  uint32_t count = 0;
  for (const Entry& entry : accepted_)
    count += entry.outcome.header_errors;
  return count;
}

std::vector<ErrlogEntry> Port::errlog() const {
  std::vector<ErrlogEntry> entries;
  for (const Entry& entry : accepted_) {
    if (entry.outcome.status == Status::Good)
      continue;
    entries.push_back({index_, entry.outcome.status, entry.command.fields.cid,
                       entry.outcome.good_bytes, entry.outcome.detail});
  }
  for (const Rejection& rejection : rejections_)
    entries.push_back({index_, rejection.status, rejection.cid, 0, 0});
  return entries;
}

// sender
Sender::Sender() {
  for (int port = 0; port < kPorts; ++port)
    ports_[port] = Port(port);
}

void Sender::set_payload_size(unsigned bytes) {
  for (Port& port : ports_)
    port.set_payload_size(bytes);
}

uint32_t Sender::header_errors() const {
  uint32_t count = 0;
  for (const Port& port : ports_)
    count += port.header_errors();
  return count;
}

void Sender::write_offset(unsigned volume, uint32_t value) {
  for (Port& port : ports_)
    port.write_offset(volume, value);
}

void Sender::power_on_reset() {
  for (Port& port : ports_)
    port.power_on_reset();
}

std::vector<ErrlogEntry> Sender::errlog() const {
  std::vector<ErrlogEntry> entries;
  for (const Port& port : ports_) {
    std::vector<ErrlogEntry> own = port.errlog();
    entries.insert(entries.end(), own.begin(), own.end());
  }
  return entries;
}

}  // namespace rrs

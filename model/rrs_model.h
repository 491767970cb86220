#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <map>
#include <optional>
#include <set>
#include <string>
#include <vector>

namespace rrs {

using Bytes = std::vector<uint8_t>;

// sizes
constexpr int kPorts = 8;
constexpr int kCommandEntries = 32;
// A closed command may still count for this long after its status frame has left.
// The design may answer either way inside the window. The model says TABLE_FULL
// unless the caller passes the answer that the design gave.
constexpr uint64_t kCloseWindowPs = 300000;
constexpr uint64_t kNoTimePs = ~0ull;
constexpr int kRejectQueue = 8;
constexpr unsigned kChunkBytes = 320;
constexpr unsigned kChunkWords = 40;
constexpr unsigned kHeaderBytes = 32;
constexpr unsigned kPayloadMin = 256;
constexpr unsigned kPayloadMax = 1482;
constexpr unsigned kPiBytes = 8;
constexpr unsigned kMinFrameBytes = 60;     // without FCS
constexpr uint16_t kEtherType = 0x88B5;
constexpr int kVolumes = 32;
constexpr unsigned kTagLogEntries = 4;
constexpr uint32_t kTagCountLimit = 0xFFFF;

enum class PiMode : uint8_t { Insert = 0, Strip = 1, Pass = 2 };

enum class Status : uint8_t {
  Good = 0x00,
  Guard = 0x01,
  RefTag = 0x02,
  AppTag = 0x03,
  Ecc = 0x04,
  Retries = 0x05,
  PathDown = 0x06,
  TableFull = 0x07,
  Malformed = 0x08,
  Aborted = 0x09,
};

const char* status_name(Status status);

// MAC addresses are held with byte 0 (first on the wire) in bits 47..40
uint64_t default_port_mac(int port);

// checks
uint16_t crc16_t10dif_byte(uint16_t state, uint8_t byte);
uint16_t crc16_t10dif(const uint8_t* data, size_t length, uint16_t state = 0);
uint16_t crc16_t10dif_word(uint16_t state, uint64_t word, unsigned first_lane, unsigned lanes);

uint16_t crc16_ccitt(const uint8_t* data, size_t length, uint16_t state = 0xFFFF);
uint16_t crc16_ccitt_field(uint64_t high, uint64_t low, unsigned bits);

uint32_t crc32_update(uint32_t state, const uint8_t* data, size_t length);
uint32_t crc32_ieee(const uint8_t* data, size_t length);

// read command
struct ReadCommand {
  uint64_t initiator_mac = 0x020000000100ull;
  uint8_t version_type = 0x11;
  uint8_t flags = 0;
  uint16_t cid = 0;
  uint64_t lba = 0;
  uint16_t block_count = 1;
  uint16_t app_tag = 0;
  uint16_t app_mask = 0xFFFF;

  PiMode pi_mode() const { return static_cast<PiMode>(flags & 3); }
  bool block_4k() const { return (flags & 4) != 0; }
  unsigned volume() const { return flags >> 3; }
  void set_mode(PiMode mode, bool block_4k);      // keeps the volume
  void set_volume(unsigned volume);
};

enum class ParseResult : uint8_t { Ok, Malformed, NotCommand };

Bytes build_command_frame(uint64_t port_mac, const ReadCommand& command, size_t length = 64);
ParseResult parse_command_header(const uint8_t* first32, ReadCommand& command);

// host data and protection information
enum BlockFault : uint8_t {
  kFaultGuard = 1,
  kFaultAppTag = 2,
  kFaultRefTag = 4,
  kFaultEscape = 8,
};

enum class IssueFault : uint8_t { None, BadCrc, BadHeader, Lost };

struct Piece {
  unsigned offset = 0;                        // words in the chunk
  unsigned count = 0;
};

struct Issue {
  std::vector<Piece> pieces;                  // empty: one piece over the whole chunk
  IssueFault fault = IssueFault::None;
  unsigned fault_piece = 0;
  unsigned stale_duplicates = 0;
};

struct Command {
  ReadCommand fields;
  uint32_t offset = 0;                        // offset[volume] as the engine loaded it
  std::optional<uint32_t> stored_offset;      // offset in the host's reference tags, unset: offset
  std::map<uint32_t, uint8_t> block_faults;   // block index to BlockFault bits
  std::set<uint64_t> ecc_words;               // host stream word with an uncorrectable ECC error
  std::map<uint32_t, std::vector<Issue>> issues;  // chunk index to its issues in order
};

unsigned block_data_bytes(const ReadCommand& command);
unsigned host_block_bytes(const ReadCommand& command);
unsigned output_block_bytes(const ReadCommand& command);
uint64_t host_stream_bytes(const ReadCommand& command);
uint64_t output_stream_bytes(const ReadCommand& command);
uint32_t chunk_count(const ReadCommand& command);
unsigned chunk_words(const ReadCommand& command, uint32_t chunk);

uint64_t block_data_word(uint64_t lba, uint32_t word);
uint8_t block_data_byte(uint64_t lba, uint32_t byte);
std::array<uint8_t, 8> host_pi(const Command& command, uint32_t block);
Bytes host_bytes(const Command& command, uint64_t offset, size_t length);
Bytes output_bytes(const Command& command, uint64_t offset, size_t length);

// host link
struct LinkWord {
  uint8_t code;
  uint64_t word;
};

constexpr uint8_t kCodeIdle = 0x0;
constexpr uint8_t kCodeHeader = 0x3;
constexpr uint8_t kCodePayload = 0x5;
constexpr uint8_t kCodeTrailer = 0x6;
constexpr uint8_t kCodeControl = 0x9;

struct ReadRequest {
  uint16_t tag = 0;                           // port in bits 8..6, slot in bits 5..0
  uint8_t gen = 0;
  uint8_t epoch = 0;
  bool pi_present = false;
  bool block_4k = false;
  uint8_t words = 0;
  uint64_t lba = 0;
  uint32_t offset = 0;
  uint8_t volume = 0;
};

using RequestWords = std::array<uint16_t, 8>;

RequestWords build_request(const ReadRequest& request);
bool parse_request(const RequestWords& words, ReadRequest& request);
ReadRequest expected_request(const Command& command, uint32_t chunk);

struct PieceHeader {
  uint16_t tag = 0;
  uint8_t gen = 0;
  uint8_t epoch = 0;
  uint8_t offset = 0;
  uint8_t count = 0;
};

uint64_t build_piece_header(const PieceHeader& header);
bool parse_piece_header(uint64_t word, PieceHeader& header);
uint64_t payload_word(const uint8_t* bytes);
uint64_t build_piece_trailer(const uint8_t* payload, size_t length);

std::vector<LinkWord> build_piece(const PieceHeader& header, const uint8_t* chunk_bytes,
                                  bool bad_crc = false, bool bad_header = false);
std::vector<Piece> issue_pieces(const Issue& issue, unsigned words);
const Issue& issue_plan(const Command& command, uint32_t chunk, unsigned attempt);

// block-transport frames
struct Frame {
  uint64_t destination = 0;
  uint64_t source = 0;
  uint16_t ether_type = 0;
  uint8_t version = 0;
  uint8_t type = 0;
  uint8_t flags = 0;
  uint16_t cid = 0;
  uint32_t payload_offset = 0;
  uint16_t payload_length = 0;
  uint16_t sequence = 0;
  Bytes payload;
  Status status = Status::Good;
  uint32_t good_bytes = 0;
  uint32_t detail = 0;
  bool fcs_ok = false;
  bool format_ok = false;                     // reserved fields and padding zero, lengths agree
};

Bytes finish_frame(Bytes frame);
Bytes build_data_frame(uint64_t port_mac, uint64_t initiator_mac, uint16_t cid, uint32_t offset,
                       const uint8_t* payload, uint16_t length, uint16_t sequence, bool last);
Bytes build_status_frame(uint64_t port_mac, uint64_t initiator_mac, uint16_t cid, Status status,
                         uint32_t good_bytes, uint32_t detail);
Frame parse_frame(const Bytes& bytes);
std::string describe_frame(const Bytes& bytes);

// tag-error reports and log
enum class TagKind : uint8_t { Reference = 1, Application = 2 };

struct TagReport {
  TagKind kind = TagKind::Reference;
  uint16_t cid = 0;
  uint8_t volume = 0;
  uint16_t block = 0;                         // within the command
  uint32_t expected = 0;                      // application: tag in bits 15..0, mask in 31..16
  uint32_t received = 0;
  std::array<uint32_t, 4> words() const;
};

bool operator==(const TagReport& a, const TagReport& b);
bool operator<(const TagReport& a, const TagReport& b);

struct TagLogState {
  uint32_t count = 0;
  std::vector<TagReport> entries;             // oldest first, at most four
  std::array<uint32_t, 16> words() const;     // entry e word w at 4 e + w, zero where not valid
};

// The possible contents of one port's log. Slot n stands for the port's command n and holds
// its report for each offset that the command may use (key), with kNoReport where it may
// give none. The engine serves a port in order, so the reports reach the log in slot order,
// and a slot below `settled` has reported (or never will) by the time of the observation.
class TagLog {
 public:
  using Variants = std::map<int64_t, std::optional<TagReport>>;
  static constexpr int64_t kNoReport = -1;

  size_t add(Variants variants);
  void update(size_t slot, Variants variants);
  void settle(size_t settled);
  std::vector<TagLogState> states(size_t settled) const;
  bool observe_count(size_t settled, uint32_t count);
  bool observe(size_t settled, const std::array<uint32_t, 17>& count_and_words);
  void clear(size_t settled, uint32_t value);
  void reset();
  size_t slots() const { return slots_.size(); }
  size_t branches() const { return branches_.size(); }

 private:
  struct Branch {
    size_t position = 0;                      // slots taken into account
    TagLogState state;
    std::map<size_t, int64_t> choices;        // open slots passed, and the key taken
  };
  friend bool operator<(const Branch& a, const Branch& b);

  std::vector<Branch> reach(const Branch& from, size_t low, size_t high, size_t settled) const;
  std::vector<Branch> reach_all(size_t settled) const;

  std::vector<Variants> slots_;
  std::vector<Branch> branches_{Branch{}};
};

// sender
struct Outcome {
  Status status = Status::Good;
  uint32_t good_bytes = 0;
  uint32_t detail = 0;
  uint32_t data_frames = 0;
  uint32_t guard_errors = 0;
  uint32_t ref_tag_errors = 0;
  uint32_t app_tag_errors = 0;
  uint32_t retries = 0;
  uint32_t stale_pieces = 0;
  uint32_t link_crc_errors = 0;
  uint32_t tag_timeouts = 0;
  uint32_t header_errors = 0;
  bool counters_exact = true;
  std::optional<TagReport> tag_report;        // the block that ended the command on a tag check
};

Outcome predict(const Command& command, unsigned payload_size);

struct Reply {
  Command command;
  unsigned payload_size = 0;
  Outcome outcome;
  bool any_prefix = false;                    // the data frames may stop after any frame
  std::vector<Bytes> data_frames;
  Bytes status_frame;
};

struct Rejection {
  uint16_t cid = 0;
  Status status = Status::Good;
  Bytes status_frame;
};

struct ErrlogEntry {
  int port = 0;
  Status status = Status::Good;
  uint16_t cid = 0;
  uint32_t good_bytes = 0;
  uint32_t detail = 0;
};

struct PortCounters {
  uint32_t rx_frames = 0;
  uint32_t rx_fcs_errors = 0;
  uint32_t rx_dropped = 0;
  uint32_t commands = 0;
  uint32_t rejects = 0;
  uint32_t data_frames = 0;
  uint32_t status_frames = 0;
  uint32_t guard_errors = 0;
  uint32_t ref_tag_errors = 0;
  uint32_t app_tag_errors = 0;
  uint32_t retries = 0;
  uint32_t stale_pieces = 0;
  uint32_t link_crc_errors = 0;
  uint32_t tag_timeouts = 0;
  uint32_t tx_frames = 0;
  bool exact = true;
};

enum class Offered : uint8_t { Accepted, Rejected, Ignored, Dropped };

// the table check of a command that meets a full table inside the window
enum class TableAnswer : uint8_t { Predicted, Accepted, Full };

class Port {
 public:
  explicit Port(int index = 0, uint64_t mac = 0);

  int index() const { return index_; }
  uint64_t mac() const { return mac_; }
  void set_mac(uint64_t mac) { mac_ = mac; }
  void set_payload_size(unsigned bytes);
  unsigned payload_size() const { return payload_size_; }

  // times in ps: arrival is the end of the command frame, status_end the end of a status frame
  Offered submit(const Command& command, bool link_up, uint64_t arrival = kNoTimePs,
                 TableAnswer answer = TableAnswer::Predicted);
  Offered offer_frame(const Bytes& frame, bool link_up, const Command* faults = nullptr,
                      uint64_t arrival = kNoTimePs, TableAnswer answer = TableAnswer::Predicted);
  // true when the frame reaches the table check at a time where either answer can come
  bool table_answer_free(const Bytes& frame, bool link_up, uint64_t arrival) const;
  void note_closed(unsigned count = 1, uint64_t status_end = 0);
  void end_command(size_t index, Status status);

  unsigned open_commands() const { return open_; }
  size_t accepted_count() const { return accepted_.size(); }
  size_t settled() const { return accepted_.size() - open_; }
  const Command& command(size_t index) const { return accepted_.at(index).command; }
  Reply reply(size_t index) const;
  Reply reply(size_t index, uint32_t offset) const;
  const Outcome& outcome(size_t index) const { return accepted_[index].outcome; }

  // reference-tag offsets, written at the SCK edge that takes the write
  void write_offset(unsigned volume, uint32_t value);
  uint32_t offset(unsigned volume) const { return offsets_.at(volume); }
  std::vector<uint32_t> offset_choices(size_t index) const;
  void choose_offsets(size_t index, const std::vector<uint32_t>& kept);
  bool may_fail(size_t index) const;

  // tag-error log, settled as it stood when the device sampled
  TagLog& tag_log() { return tag_log_; }
  const TagLog& tag_log() const { return tag_log_; }
  void clear_tag_log(uint32_t value) { tag_log_.clear(settled(), value); }
  void power_on_reset();
  const std::vector<Rejection>& rejections() const { return rejections_; }
  PortCounters counters() const;
  uint32_t header_errors() const;
  std::vector<ErrlogEntry> errlog() const;

 private:
  enum class Intake : uint8_t { Short, FcsError, Filtered, NotCommand, Malformed, Command };
  Intake intake(const Bytes& frame, ReadCommand& fields) const;
  unsigned counting_at(uint64_t arrival, unsigned& in_window) const;

  struct Choice {
    uint32_t offset;
    Outcome outcome;
  };

  struct Entry {
    Command command;
    unsigned payload_size;
    Outcome outcome;
    bool any_prefix;
    std::vector<Choice> choices;              // first one in command.offset and outcome
    size_t slot;
  };

  TagLog::Variants variants(const Entry& entry) const;
  void use_choice(Entry& entry);

  int index_;
  uint64_t mac_;
  unsigned payload_size_ = kPayloadMax;
  unsigned open_ = 0;
  std::vector<uint64_t> closing_;
  std::vector<Entry> accepted_;
  std::vector<Rejection> rejections_;
  uint32_t rx_frames_ = 0;
  uint32_t rx_fcs_errors_ = 0;
  uint32_t rx_dropped_ = 0;
  std::array<uint32_t, kVolumes> offsets_{};
  TagLog tag_log_;
};

class Sender {
 public:
  Sender();
  Port& port(int index) { return ports_.at(static_cast<size_t>(index)); }
  const Port& port(int index) const { return ports_.at(static_cast<size_t>(index)); }
  void set_payload_size(unsigned bytes);
  uint32_t header_errors() const;
  std::vector<ErrlogEntry> errlog() const;
  void write_offset(unsigned volume, uint32_t value);
  uint32_t offset(unsigned volume) const { return ports_[0].offset(volume); }
  void power_on_reset();

 private:
  std::array<Port, kPorts> ports_;
};

}  // namespace rrs

#include "shelf.h"

#include <algorithm>
#include <cmath>

namespace tb {

namespace {

constexpr unsigned kLanes = 17;
constexpr unsigned kFrameLane = 16;
constexpr size_t kShuffleWindow = 32;

bool same_fields(const rrs::ReadRequest& a, const rrs::ReadRequest& b) {
  return a.pi_present == b.pi_present && a.block_4k == b.block_4k && a.words == b.words &&
         a.lba == b.lba && a.offset == b.offset && a.volume == b.volume;
}

std::string request_text(const rrs::ReadRequest& r) {
  char text[160];
  std::snprintf(text, sizeof text,
                "tag %u.%u gen %u epoch %u pi %d 4k %d words %u lba 0x%llx offset %u volume %u",
                r.tag >> 6, r.tag & 63, r.gen, r.epoch, r.pi_present, r.block_4k, r.words,
                static_cast<unsigned long long>(r.lba), r.offset, r.volume);
  return text;
}

}  // namespace

Shelf::Shelf(Kernel& kernel, Random& random, ShelfConfig config)
    : kernel_(kernel), random_(random), config_(config) {
  kernel_.watch([this](const Pins& before) { observe(before); });
}

void Shelf::start() {
  // per-lane skew, one lane at zero and one at the maximum
  std::uniform_real_distribution<double> skew(0.0, config_.max_skew_bits * kBitPs);
  for (unsigned lane = 0; lane < kLanes; ++lane) skew_[lane] = skew(random_);
  unsigned early = random_() % kLanes;
  unsigned late = (early + 1 + random_() % (kLanes - 1)) % kLanes;
  skew_[early] = 0.0;
  skew_[late] = config_.max_skew_bits * kBitPs;
  clock_offset_ = kBitPs / 2;

  next_word_ = static_cast<double>(kernel_.now()) + 1000.0 + (random_() % 5000);
  ticking_ = true;
  kernel_.at(static_cast<Time>(std::llround(next_word_)), [this] { word_tick(); });
}

void Shelf::add_command(int port, const rrs::Command& command, bool may_stop) {
  ports_[port].commands.push_back(command);
  ports_[port].may_stop.push_back(may_stop);
  ports_[port].ended.push_back(false);
  ports_[port].first_chunk_sent.push_back(kNever);
}

Time Shelf::first_chunk_sent(int port, size_t command) const {
  const auto& sent = ports_[port].first_chunk_sent;
  return command < sent.size() ? sent[command] : kNever;
}

void Shelf::end_command(int port, size_t index) {
  if (index < ports_[port].ended.size()) ports_[port].ended[index] = true;
}

void Shelf::may_stop(int port, size_t index) {
  if (index < ports_[port].may_stop.size()) ports_[port].may_stop[index] = true;
}

// transmit side

// the sender drops link_up within 1 us of a stopped clock, and it comes back
// only with a new LINK_UP
void Shelf::stop_clock() {
  if (stopped_) return;
  stopped_ = true;
  if (state_ == State::Up) {
    state_ = State::Idle;
    if (on_link_down) on_link_down();
  }
}

void Shelf::restart_clock() {
  stopped_ = false;
  stop_countdown_ = -1;
  if (!ticking_) {
    ticking_ = true;
    next_word_ = static_cast<double>(kernel_.now());
    kernel_.at(kernel_.now(), [this] { word_tick(); });
  }
}

void Shelf::inject_bad_code() { special_.push_back({0xF, 0}); }
void Shelf::inject_orphan_payload() { special_.push_back({rrs::kCodePayload, 0x0123456789ABCDEFull}); }

void Shelf::word_tick() {
  if (stop_countdown_ == 0) {
    stop_countdown_ = -1;
    stop_clock();
  }
  if (stopped_) {
    ticking_ = false;
    return;
  }
  if (stop_countdown_ > 0) --stop_countdown_;

  uint8_t code = rrs::kCodeIdle;
  uint64_t word = 0;
  bool fault = false;
  if (state_ == State::Training) {
    if (word_index_ % 4 == 0) {
      code = 0xF;
      word = ~uint64_t(0);
    }
    piece_words_.clear();
    piece_owner_ = nullptr;
  } else if (!piece_words_.empty() || special_.empty()) {
    next_piece_word(code, word);
  } else {
    code = special_.front().code;
    word = special_.front().word;
    special_.pop_front();
    fault = true;
  }

  if (fault) framing_fault_time_ = static_cast<Time>(std::llround(next_word_));
  emit(code, word);
  if (code == rrs::kCodeTrailer && stop_after_trailer_ >= 0) {
    stop_countdown_ = stop_after_trailer_;
    stop_after_trailer_ = -1;
  }

  ++word_index_;
  next_word_ += 2 * 2 * kBitPs * (1.0 + config_.ppm * 1e-6);
  kernel_.at(static_cast<Time>(std::llround(next_word_)), [this] { word_tick(); });
}

void Shelf::emit(uint8_t code, uint64_t word) {
  ++words_sent_;
  double start = next_word_;
  for (unsigned lane = 0; lane < kLanes; ++lane) {
    unsigned nibble = lane == kFrameLane ? code : unsigned(word >> (4 * lane)) & 0xF;
    for (unsigned bit = 0; bit < 4; ++bit) {
      int level = (nibble >> bit) & 1;
      if (level == lane_level_[lane]) continue;
      lane_level_[lane] = level;
      Time when = static_cast<Time>(std::llround(start + bit * kBitPs + skew_[lane]));
      kernel_.at(when, [this, lane, level] {
        Pins& pins = kernel_.pins();
        if (lane == kFrameLane)
          pins.link_rx_frame = static_cast<uint8_t>(level);
        else
          pins.link_rx_data = static_cast<uint16_t>(level ? (pins.link_rx_data | (1u << lane))
                                                          : (pins.link_rx_data & ~(1u << lane)));
      });
    }
  }
  for (unsigned bit = 0; bit < 4; ++bit) {
    Time when = static_cast<Time>(std::llround(start + bit * kBitPs + clock_offset_));
    uint8_t level = bit % 2 == 0;
    kernel_.at(when, [this, level] { kernel_.pins().link_rx_clk = level; });
    clock_stop_time_ = when;
  }
}

bool Shelf::next_piece_word(uint8_t& code, uint64_t& word) {
  if (piece_words_.empty()) {
    if (hold_ || state_ != State::Up) return false;
    if (idle_left_ > 0) {
      --idle_left_;
      return false;
    }
    if (config_.idle_probability > 0.0 &&
        std::uniform_real_distribution<double>(0.0, 1.0)(random_) < config_.idle_probability)
      return false;
    double due = kNever;
    HostRead* read = config_.window ? due_read(due) : nullptr;
    for (int i = 0; i < 8 && !read; ++i) {
      int port = (next_port_ + i) % 8;
      read = choose_read(port);

      // nothing may still be on the link when a held group has to start
      if (read && next_word_ + (read->pieces[read->next_piece].count + 2) * word_time() > due) read = nullptr;
      if (read) next_port_ = (port + 1) % 8;
    }
    if (!read) return false;
    load_piece(*read);
    if (piece_words_.empty()) return false;
    idle_left_ = config_.idle_between_pieces;
  }
  code = piece_words_.front().code;
  word = piece_words_.front().word;
  piece_words_.pop_front();
  return true;
}

HostRead* Shelf::choose_read(int port) {
  // the window counts reads in arrival order from the oldest open one, so
  // read n can never arrive after read n+31
  auto& queue = pending_[port];
  if (queue.empty()) return nullptr;
  uint64_t oldest = queue.front()->sequence;
  for (HostRead* read : queue) oldest = std::min(oldest, read->sequence);
  Time now = kernel_.now();
  std::vector<HostRead*> eligible;
  for (HostRead* read : queue)
    if (read->sequence < oldest + kShuffleWindow && read->ready <= now) eligible.push_back(read);
  if (eligible.empty()) return nullptr;

  switch (config_.shuffle) {
    case Shuffle::InOrder:
      return eligible.front();
    case Shuffle::Random:
      return eligible[random_() % eligible.size()];
    case Shuffle::Held32:
      if (!group_released(port, oldest / kShuffleWindow)) return nullptr;
      [[fallthrough]];
    case Shuffle::Reverse32: {
      // youngest first inside aligned groups of 32 reads, so read n can follow n+31
      uint64_t group = oldest / kShuffleWindow;
      HostRead* best = nullptr;
      for (HostRead* read : eligible)
        if (read->sequence / kShuffleWindow == group && (!best || read->sequence > best->sequence))
          best = read;
      return best && held_to_deadline(*best) ? nullptr : best;
    }
  }
  return nullptr;
}

// a group goes once its youngest read is ready, or, after the last command, once
// every chunk of the port has been requested and the group's reads are ready
bool Shelf::group_released(int port, uint64_t group) {
  if (group < released_groups_[port]) return true;
  Time now = kernel_.now();
  bool release = false;
  uint64_t youngest = group * kShuffleWindow + kShuffleWindow - 1;
  for (HostRead* read : pending_[port])
    if (read->sequence == youngest && read->ready <= now) release = true;
  if (!release && last_commands_ && all_requested(port)) {
    release = true;
    for (HostRead* read : pending_[port])
      if (read->sequence / kShuffleWindow == group && read->ready > now) release = false;
  }
  if (release) released_groups_[port] = group + 1;
  return release;
}

// the oldest read of a group whose youngest has been requested waits for the group's deadline
bool Shelf::held_to_deadline(const HostRead& read) const {
  if (!config_.window || config_.shuffle != Shuffle::Held32 || read.sequence % kShuffleWindow != 0) return false;
  return group_youngest_[read.port].count(read.sequence / kShuffleWindow) != 0;
}

// The rest of each port's oldest group is a job that must end by the group's
// deadline. The jobs are placed back to back from the latest deadline down, and
// the read to send is returned once the first of them is due. Otherwise start
// is set to the time at which it will be.
HostRead* Shelf::due_read(double& start) {
  struct Job {
    int port;
    uint64_t group;
    double deadline;
    double words;
  };
  std::vector<Job> jobs;
  for (int port = 0; port < 8; ++port) {
    auto& queue = pending_[port];
    if (queue.empty()) continue;
    uint64_t oldest = queue.front()->sequence;
    for (HostRead* read : queue) oldest = std::min(oldest, read->sequence);
    uint64_t group = oldest / kShuffleWindow;
    auto youngest = group_youngest_[port].find(group);
    if (youngest == group_youngest_[port].end()) continue;
    Job job{port, group, double(youngest->second + config_.window), 0.0};
    for (HostRead* read : queue)
      if (read->sequence / kShuffleWindow == group && !read->stale)
        for (size_t i = read->next_piece; i < read->pieces.size(); ++i) job.words += read->pieces[i].count + 2;
    jobs.push_back(job);
  }
  if (jobs.empty()) return nullptr;

  std::sort(jobs.begin(), jobs.end(), [](const Job& a, const Job& b) { return a.deadline < b.deadline; });
  double latest = jobs.back().deadline;
  for (size_t j = jobs.size(); j-- > 0;) {
    latest = std::min(latest, jobs[j].deadline) - jobs[j].words * word_time();
    if (j == 0) start = latest;
  }
  if (next_word_ + word_time() <= start) return nullptr;

  // youngest first, so the oldest read goes last
  HostRead* best = nullptr;
  for (HostRead* read : pending_[jobs.front().port])
    if (read->sequence / kShuffleWindow == jobs.front().group && !read->stale &&
        (!best || read->sequence > best->sequence))
      best = read;
  return best;
}

Time Shelf::group_end(int port, uint64_t group) const {
  auto found = group_end_[port].find(group);
  return found == group_end_[port].end() ? kNever : found->second;
}

bool Shelf::all_requested(int port) const {
  const PortCommands& own = ports_[port];
  uint32_t chunk = own.cursor_chunk;
  for (size_t index = own.cursor_command; index < own.commands.size(); ++index, chunk = 0)
    if (!own.ended[index] && chunk < rrs::chunk_count(own.commands[index].fields)) return false;
  return true;
}

void Shelf::load_piece(HostRead& read) {
  const rrs::Piece& piece = read.pieces[read.next_piece];
  unsigned index = read.piece_index[read.next_piece];
  ++read.next_piece;

  rrs::PieceHeader header;
  header.tag = read.request.tag;
  header.gen = read.request.gen;
  header.epoch = read.request.epoch;
  header.offset = static_cast<uint8_t>(piece.offset);
  header.count = static_cast<uint8_t>(piece.count);

  bool faulty = !read.stale && index == read.plan.fault_piece;
  bool bad_crc = (faulty && read.plan.fault == rrs::IssueFault::BadCrc) || read.bad_left > 0;
  if (faulty && bad_crc) read.bad_left = config_.bad_crc_burst;
  if (bad_crc) {
    --read.bad_left;
    ++bad_trailers_sent_[read.port];
  }
  bool bad_header = faulty && read.plan.fault == rrs::IssueFault::BadHeader;
  auto words = rrs::build_piece(header, read.chunk_bytes.data(), bad_crc,
                                bad_header && !config_.header_fault_flips_tag);
  if (bad_header && config_.header_fault_flips_tag) words[0].word ^= 1;   // tag bit 0, old check
  piece_words_.assign(words.begin(), words.end());
  piece_owner_ = &read;

  ++pieces_sent_;
  payload_words_sent_ += piece.count;
  if (read.replay)
    ++replayed_sent_[read.port];
  else if (read.stale)
    ++stale_sent_[read.port];

  // one good piece of the same issue straight after the bad trailer
  if (bad_crc && config_.good_after_bad && read.next_piece < read.pieces.size()) {
    const rrs::Piece& next = read.pieces[read.next_piece];
    header.offset = static_cast<uint8_t>(next.offset);
    header.count = static_cast<uint8_t>(next.count);
    auto good = rrs::build_piece(header, read.chunk_bytes.data());
    piece_words_.insert(piece_words_.end(), good.begin(), good.end());
    ++pieces_sent_;
    payload_words_sent_ += next.count;
    ++read.next_piece;
  }

  // nothing more of an issue after its bad trailer, or after a burst of them
  if (bad_crc && read.bad_left == 0) read.next_piece = read.pieces.size();
  if (read.next_piece >= read.pieces.size()) {
    read.done = true;
    if (!read.stale) {
      Time now = kernel_.now();
      auto& sent = ports_[read.port].first_chunk_sent;
      if (read.chunk == 0 && read.command < sent.size()) sent[read.command] = std::min(sent[read.command], now);
      if (read.sequence < 64 && ++first_window_count_[read.port] == 64) first_window_sent_[read.port] = now;

      // window and overtake figures after the first window
      int port = read.port;
      uint64_t group = read.sequence / kShuffleWindow;
      if (read.sequence >= 64) {
        if (newest_done_[port] > read.sequence)
          longest_overtake_[port] = std::max(longest_overtake_[port], newest_done_[port] - read.sequence);
        if (++group_done_[port][group] == kShuffleWindow) {
          auto youngest = group_youngest_[port].find(group);
          Time end = static_cast<Time>(std::llround(next_word_ + double(piece_words_.size()) * word_time()));
          group_end_[port][group] = end;
          if (youngest != group_youngest_[port].end()) {
            longest_window_[port] = std::max(longest_window_[port], end - youngest->second);
            shortest_window_[port] = std::min(shortest_window_[port], end - youngest->second);
            ++windows_[port];
          }
          group_done_[port].erase(group);
          group_youngest_[port].erase(group);
        }
      }
      newest_done_[port] = std::max(newest_done_[port], read.sequence);
    }
    auto& queue = pending_[read.port];
    queue.erase(std::find(queue.begin(), queue.end(), &read));
  }
}

// stale duplicates of a failed issue go out once the next request for its slot is seen
void Shelf::send_duplicates(HostRead& failed) {
  if (failed.duplicates_sent || failed.plan.stale_duplicates == 0) return;
  failed.duplicates_sent = true;
  auto stale = std::make_unique<HostRead>(failed);
  stale->stale = true;
  stale->done = false;
  stale->ready = kernel_.now();
  std::vector<rrs::Piece> listed = rrs::issue_pieces(failed.plan, failed.request.words);
  stale->pieces.clear();
  stale->piece_index.clear();
  for (unsigned i = 0; i < failed.plan.stale_duplicates; ++i) {
    unsigned index = (failed.plan.fault_piece + 1 + i) % unsigned(listed.size());
    stale->pieces.push_back(listed[index]);
    stale->piece_index.push_back(index);
  }
  stale->next_piece = 0;
  pending_[failed.port].push_front(stale.get());
  reads_.push_back(std::move(stale));
}

// the piece on the wire is finished, because cutting it would be a framing error
void Shelf::drop_open_reads() {
  for (auto& queue : pending_) {
    for (HostRead* read : queue) read->done = true;
    queue.clear();
  }
}

void Shelf::replay_open_reads() {
  for (auto& queue : pending_)
    for (HostRead* read : queue) {
      read->stale = true;
      read->replay = true;
    }
}

// receive side

void Shelf::observe(const Pins& before) {
  const Pins& pins = kernel_.pins();
  if (pins.link_tx_clk != before.link_tx_clk)
    kernel_.after(static_cast<Time>(kBitPs / 2), [this] { sample(); });
}

void Shelf::sample() {
  const Pins& pins = kernel_.pins();
  for (unsigned lane = 0; lane < 4; ++lane)
    history_bits_[lane] = (history_bits_[lane] << 1) | ((pins.link_tx_data >> lane) & 1);
  history_bits_[4] = (history_bits_[4] << 1) | (pins.link_tx_frame & 1);
  ++bits_;

  // nibble k words back, first bit in bit 0
  auto nibble = [this](unsigned lane, unsigned back) {
    uint32_t h = history_bits_[lane] >> (4 * back);
    return unsigned(((h >> 3) & 1) | ((h >> 1) & 2) | ((h << 1) & 4) | ((h << 3) & 8));
  };

  // TRAIN_REQ in four words sets the word phase
  if (bits_ >= 16) {
    bool train = true;
    unsigned first = nibble(0, 0);
    if (first > 1) train = false;
    for (unsigned back = 0; back < 4 && train; ++back) {
      if (nibble(4, back) != 0x9 || nibble(1, back) || nibble(2, back) || nibble(3, back)) train = false;
      if (nibble(0, back) != (back % 2 == 0 ? first : 1 - first)) train = false;
    }
    int phase = int(bits_ % 4);
    if (train) anomaly_bits_ = 0;
    if (train && phase != phase_) {
      if (phase_ >= 0 && Log::get().verbose()) TB_INFO("shelf: transmit word phase %d -> %d", phase_, phase);
      phase_ = phase;
      control_half_ = -1;
      in_request_ = false;
      request_words_.clear();
    }
  }

  if (anomaly_bits_ && bits_ > anomaly_bits_ + 64) {
    TB_ERROR("shelf: frame code 0x%x from the sender and no TRAIN_REQ after it", anomaly_code_);
    anomaly_bits_ = 0;
  }
  if (phase_ < 0 || int(bits_ % 4) != phase_) return;
  uint16_t word = static_cast<uint16_t>(nibble(0, 0) | (nibble(1, 0) << 4) | (nibble(2, 0) << 8) |
                                        (nibble(3, 0) << 12));
  receive_word(static_cast<uint8_t>(nibble(4, 0)), word);
}

void Shelf::receive_word(uint8_t code, uint16_t word) {
  switch (code) {
    case rrs::kCodeIdle:
      if (word != 0) TB_ERROR("shelf: IDLE word 0x%04x from the sender", word);
      if (in_request_) TB_ERROR("shelf: read request cut by IDLE after %zu words", request_words_.size());
      in_request_ = false;
      return;

    case rrs::kCodeControl:
      if (in_request_) TB_ERROR("shelf: read request cut by a control word");
      in_request_ = false;
      if (control_half_ == 1) {
        control_half_ = 0;
        if (control_word0_ == 0x0001) {
          if (word != 0) TB_ERROR("shelf: TRAIN_REQ with word 1 = 0x%04x", word);
          if (state_ == State::Up) ++train_requests_while_up_;
          go_training();
        } else {
          if (word > 3) TB_ERROR("shelf: LINK_UP with word 1 = 0x%04x", word);
          ++link_up_words_;
          if (state_ == State::Training) {
            state_ = State::Up;
            epoch_ = word & 3;
            request_since_up_ = false;
            ++link_ups_;
            last_link_up_ = kernel_.now();
            if (Log::get().verbose()) TB_INFO("shelf: LINK_UP, epoch %u", epoch_);
            if (on_link_up) on_link_up();
          } else if (state_ == State::Up && (word & 3) != epoch_) {
            TB_ERROR("shelf: LINK_UP epoch changed from %u to %u without training", epoch_, word & 3);
          }
        }
      } else if (control_half_ == -1 && word == 0) {
        // second word of a pair whose first word came before the lock
      } else if (word == 0x0001 || word == 0x0002) {
        control_word0_ = word;
        control_half_ = 1;
      } else {
        TB_ERROR("shelf: unknown control word 0x%04x", word);
      }
      return;

    case rrs::kCodeHeader:
      if (in_request_) TB_ERROR("shelf: HEADER inside a read request");
      in_request_ = true;
      request_words_.assign(1, word);
      return;

    case rrs::kCodePayload:
      if (!in_request_) {
        TB_ERROR("shelf: PAYLOAD word outside a read request");
        return;
      }
      request_words_.push_back(word);
      if (request_words_.size() > 7) {
        TB_ERROR("shelf: read request longer than eight words");
        in_request_ = false;
      }
      return;

    case rrs::kCodeTrailer:
      if (!in_request_) {
        TB_ERROR("shelf: TRAILER word outside a read request");
        return;
      }
      in_request_ = false;
      request_words_.push_back(word);
      if (request_words_.size() != 8) {
        TB_ERROR("shelf: read request of %zu words", request_words_.size());
        return;
      }
      {
        rrs::RequestWords words;
        std::copy(request_words_.begin(), request_words_.end(), words.begin());
        handle_request(words);
      }
      return;

    default:
      // a restart of the sender's gearing can move the word phase, so an
      // invalid code only fails when no TRAIN_REQ relocks within 16 words
      if (!anomaly_bits_) {
        anomaly_bits_ = bits_;
        anomaly_code_ = code;
      }
      in_request_ = false;
      phase_ = -1;
      return;
  }
}

void Shelf::go_training() {
  if (state_ == State::Training) return;
  if (state_ == State::Up && on_link_down) on_link_down();
  state_ = State::Training;
  piece_words_.clear();

  // open reads are dropped, or kept to be sent later under their old epoch
  for (int port = 0; port < 8; ++port) {
    for (HostRead* read : pending_[port]) {
      if (config_.replay_old_epoch && !read->stale) {
        read->stale = true;
        read->replay = true;
        read->ready = 0;
      } else {
        read->done = true;
      }
    }
    auto& queue = pending_[port];
    queue.erase(std::remove_if(queue.begin(), queue.end(), [](HostRead* r) { return r->done; }),
                queue.end());
  }
}

void Shelf::handle_request(const rrs::RequestWords& words) {
  rrs::ReadRequest request;
  if (!rrs::parse_request(words, request)) {
    TB_ERROR("shelf: read request with a bad check");
    return;
  }
  ++requests_;
  if (Log::get().verbose()) TB_INFO("shelf: request %s", request_text(request).c_str());
  if (on_any_request) on_any_request(request);
  if (state_ == State::Training)
    TB_ERROR("shelf: read request while the sender asks for training: %s", request_text(request).c_str());
  if (request.epoch != epoch_ && Log::get().verbose())
    TB_INFO("shelf: read request epoch %u, LINK_UP epoch %u", request.epoch, epoch_);
  request_epoch_ = request.epoch;
  request_since_up_ = true;

  int port = request.tag >> 6;
  unsigned slot = request.tag & 63;
  PortCommands& commands = ports_[port];
  auto read = std::make_unique<HostRead>();
  read->port = port;
  read->slot = slot;
  read->request = request;
  read->arrival = kernel_.now();

  HostRead* previous = current_[port].count(slot) ? current_[port][slot] : nullptr;
  bool retry = previous && previous->request.epoch == request.epoch &&
               same_fields(previous->request, request) &&
               request.gen == ((previous->request.gen + 1) & 7) &&
               (previous->plan.fault != rrs::IssueFault::None || config_.allow_timeouts);

  if (retry) {
    ++retries_seen_;
    read->command = previous->command;
    read->chunk = previous->chunk;
    read->attempt = previous->attempt + 1;
    if (read->attempt > 2)
      TB_ERROR("shelf: fourth issue of port %d command %zu chunk %u", port, read->command, read->chunk);
    if (!previous->done) {
      if (config_.allow_timeouts && previous->plan.fault == rrs::IssueFault::None) {
        // a read that timed out: its own pieces still go out, ahead of the reissue
        previous->stale = true;
        previous->ready = kernel_.now();
      } else {
        auto& queue = pending_[port];
        queue.erase(std::find(queue.begin(), queue.end(), previous));
        previous->done = true;
      }
    }
    send_duplicates(*previous);
  } else {
    if (previous && previous->request.epoch == request.epoch && !config_.allow_timeouts &&
        request.gen != ((previous->request.gen + 1) & 7))
      TB_ERROR("shelf: port %d slot %u generation %u after %u", port, slot, request.gen,
               previous->request.gen);
    if (previous && !config_.allow_timeouts && previous->request.epoch == request.epoch &&
        same_fields(previous->request, request) && !previous->done)
      TB_ERROR("shelf: port %d slot %u issued again before its answer was sent", port, slot);
    if (commands.last_epoch == int(request.epoch) && commands.last_slot >= 0 && !config_.allow_timeouts &&
        slot != unsigned(commands.last_slot + 1) % 64)
      TB_ERROR("shelf: port %d new read on slot %u after slot %d", port, slot, commands.last_slot);
    commands.last_slot = int(slot);
    commands.last_epoch = int(request.epoch);
    if (previous) send_duplicates(*previous);

    // find the chunk: the next one in order, or the first of a later command
    // when the earlier commands may have stopped
    bool found = false;
    size_t index = commands.cursor_command;
    uint32_t chunk = commands.cursor_chunk;
    while (index < commands.commands.size()) {
      const rrs::Command& command = commands.commands[index];
      if (chunk < rrs::chunk_count(command.fields)) {
        rrs::ReadRequest expected = rrs::expected_request(command, chunk);
        if (same_fields(expected, request)) {
          found = true;
          break;
        }
      }
      if (chunk < rrs::chunk_count(command.fields) && !commands.may_stop[index] && !commands.ended[index])
        break;
      ++index;
      chunk = 0;
    }
    if (!found) {
      TB_ERROR("shelf: unexpected read request %s", request_text(request).c_str());
      return;
    }
    commands.cursor_command = index;
    commands.cursor_chunk = chunk + 1;
    read->command = index;
    read->chunk = chunk;
    read->attempt = 0;
  }

  const rrs::Command& command = commands.commands[read->command];
  read->plan = rrs::issue_plan(command, read->chunk, read->attempt);
  read->sequence = sequence_[port]++;
  if (read->sequence % kShuffleWindow == kShuffleWindow - 1)
    group_youngest_[port][read->sequence / kShuffleWindow] = read->arrival;
  read->chunk_bytes = rrs::host_bytes(command, request.offset, size_t(request.words) * 8);
  Time jitter = config_.latency_jitter ? random_() % config_.latency_jitter : 0;
  read->ready = kernel_.now() + config_.latency + jitter;
  if (read->attempt == 0 && int(read->chunk) == config_.delayed_chunk) read->ready += config_.delay;

  if (read->plan.pieces.empty() && read->plan.fault == rrs::IssueFault::None && config_.split) {
    unsigned offset = 0;
    while (offset < request.words) {
      unsigned span = config_.max_piece - config_.min_piece + 1;
      unsigned count = std::min<unsigned>(request.words - offset, config_.min_piece + random_() % span);
      read->pieces.push_back(rrs::Piece{offset, count});
      offset += count;
    }
    std::shuffle(read->pieces.begin(), read->pieces.end(), random_);
    for (unsigned i = 0; i < read->pieces.size(); ++i) read->piece_index.push_back(i);
  } else {
    std::vector<rrs::Piece> listed = rrs::issue_pieces(read->plan, request.words);
    for (unsigned i = 0; i < listed.size(); ++i) {
      if (read->plan.fault == rrs::IssueFault::Lost && i == read->plan.fault_piece) continue;
      read->pieces.push_back(listed[i]);
      read->piece_index.push_back(i);
    }
  }

  HostRead* raw = read.get();
  current_[port][slot] = raw;
  if (!raw->pieces.empty())
    pending_[port].push_back(raw);
  else
    raw->done = true;
  reads_.push_back(std::move(read));

  HostRead record = *raw;
  record.chunk_bytes.clear();
  history_.push_back(record);
  if (on_request) on_request(*raw);
}

}  // namespace tb

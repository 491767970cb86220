// The pin models run against each other, without the sender: the PHY
// transmitter into the PHY receiver, the shelf controller against a small
// link end written here, the SPI master against a slave written here, and the
// MDIO PHYs against a master written here.

#include <cmath>
#include <cstring>
#include <map>
#include <set>

#include "kernel.h"
#include "mdio.h"
#include "rgmii.h"
#include "shelf.h"
#include "spi.h"

using namespace tb;

namespace {

class Loopback : public Device {
 public:
  void eval(Pins& pins, Time) override {
    pins.rgmii_txc = pins.rgmii_rxc;
    pins.rgmii_tx_ctl = pins.rgmii_rx_ctl;
    pins.rgmii_txd = pins.rgmii_rxd;
  }
  Time next_event() override { return kNever; }
};

void osc(Kernel& kernel) {
  kernel.pins().osc_clk ^= 1;
  kernel.after(20 * kNs, [&kernel] { osc(kernel); });
}

// RGMII: every frame sent comes back whole, through drift and RX_ER

bool rgmii_test(uint64_t seed) {
  Loopback device;
  Pins pins;
  Kernel kernel(device, pins);
  Log::get().set_time_source(&kernel);
  Random random(seed);
  int errors_before = Log::get().errors();

  std::vector<std::unique_ptr<PhyTransmitter>> tx;
  std::vector<std::unique_ptr<PhyReceiver>> rx;
  std::array<std::deque<rrs::Bytes>, 8> expected;
  std::array<unsigned, 8> received{};
  for (int port = 0; port < 8; ++port) {
    tx.push_back(std::make_unique<PhyTransmitter>(kernel, port, random));
    rx.push_back(std::make_unique<PhyReceiver>(kernel, port));
    rx[port]->on_frame = [&, port](const rrs::Bytes& frame, Time, Time) {
      if (expected[port].empty() || expected[port].front() != frame)
        TB_ERROR("rgmii self-test: port %d frame differs from the one sent", port);
      if (!expected[port].empty()) expected[port].pop_front();
      ++received[port];
    };
  }

  osc(kernel);
  for (int port = 0; port < 8; ++port) {
    tx[port]->start();
    rx[port]->start();
  }
  unsigned bad = 0;
  for (int port = 0; port < 8; ++port) {
    for (int i = 0; i < 40; ++i) {
      rrs::ReadCommand fields;
      fields.cid = uint16_t(i);
      fields.lba = random() & 0xFFFFFF;
      size_t length = 64 + (random() % 4 == 0 ? random() % 1455 : 0);
      rrs::Bytes frame = rrs::build_command_frame(0x020000000000ull + unsigned(port), fields, length);
      PhyTransmitter::Frame phy;
      phy.bytes = frame;
      phy.ipg = 12 + unsigned(random() % 3);
      // one frame per port with RX_ER, which the loopback turns into TX_ER
      if (i == 7) {
        phy.error_byte = 20;
        ++bad;
      }
      expected[port].push_back(frame);
      tx[port]->send(std::move(phy));
    }
  }

  // the loopback passes RX_ER on as TX_ER, which the receiver must report
  int before_run = Log::get().errors();
  kernel.run_until([&] {
    for (auto& phy : tx)
      if (!phy->idle()) return false;
    return true;
  }, 5000 * kUs);
  kernel.run_for(2 * kUs);
  int tx_er_reports = Log::get().errors() - before_run;

  for (int port = 0; port < 8; ++port)
    if (!expected[port].empty())
      TB_ERROR("rgmii self-test: port %d has %zu frames missing", port, expected[port].size());
  bool ok = tx_er_reports == int(bad) && Log::get().errors() - errors_before == int(bad);
  std::printf("rgmii self-test: %u frames back, %d TX_ER reports for %u frames with RX_ER, worst setup %.2f ns, hold %.2f ns: %s\n",
              received[0] + received[1] + received[2] + received[3] + received[4] + received[5] + received[6] +
                  received[7],
              tx_er_reports, bad, rx[0]->worst_setup_ns(), rx[0]->worst_hold_ns(), ok ? "ok" : "FAILED");
  return ok;
}

// host link: a small sender end that trains on the pattern, issues reads and
// checks every piece

class LinkEnd {
 public:
  LinkEnd(Kernel& kernel, Shelf& shelf) : kernel_(kernel), shelf_(shelf) {
    kernel_.watch([this](const Pins& before) {
      if (kernel_.pins().link_rx_clk != before.link_rx_clk) edge();
    });
  }

  void start() {
    next_word_ = double(kernel_.now()) + 3000.0;
    kernel_.at(Time(next_word_), [this] { tick(); });
  }

  void issue(const rrs::ReadRequest& request, bool bad_check = false) {
    requests_.push_back(request);
    bad_checks_.push_back(bad_check);
  }

  std::function<void(const rrs::PieceHeader&, const std::vector<uint64_t>&, bool crc_ok)> on_piece;
  bool trained = false;
  unsigned epoch = 1;
  uint64_t words = 0;
  uint64_t bad_words = 0;

 private:
  // transmit: TRAIN_REQ until trained, LINK_UP eight times, then requests
  void tick() {
    uint8_t code = 0;
    uint16_t word = 0;
    if (!trained) {
      code = 9;
      word = (count_ % 2 == 0) ? 0x0001 : 0x0000;
    } else if (link_up_words_ < 16) {
      code = 9;
      word = (link_up_words_ % 2 == 0) ? 0x0002 : uint16_t(epoch);
      ++link_up_words_;
    } else if (!outgoing_.empty()) {
      code = outgoing_.front().first;
      word = outgoing_.front().second;
      outgoing_.pop_front();
    } else if (!requests_.empty()) {
      rrs::RequestWords words = rrs::build_request(requests_.front());
      if (bad_checks_.front()) words[7] ^= 0x0100;
      requests_.pop_front();
      bad_checks_.pop_front();
      for (int i = 0; i < 8; ++i)
        outgoing_.push_back({uint8_t(i == 0 ? 3 : i == 7 ? 6 : 5), words[i]});
      code = outgoing_.front().first;
      word = outgoing_.front().second;
      outgoing_.pop_front();
    }
    ++count_;
    double bit = Shelf::kBitPs;
    for (int b = 0; b < 4; ++b) {
      Time when = Time(std::llround(next_word_ + b * bit));
      uint8_t data = 0;
      for (int lane = 0; lane < 4; ++lane) data |= uint8_t(((word >> (4 * lane + b)) & 1) << lane);
      uint8_t frame = (code >> b) & 1;
      uint8_t clock = b % 2 == 0;
      kernel_.at(when, [this, data, frame, clock] {
        Pins& pins = kernel_.pins();
        pins.link_tx_data = data;
        pins.link_tx_frame = frame;
        pins.link_tx_clk = clock;
      });
    }
    next_word_ += 4 * bit;
    kernel_.at(Time(std::llround(next_word_)), [this] { tick(); });
  }

  // receive: each lane is taken in the middle of its own bit, skew known
  void edge() {
    uint64_t index = edges_++;
    for (int lane = 0; lane < 17; ++lane) {
      Time delay = Time(std::llround(shelf_.skew_bits(lane) * Shelf::kBitPs));
      kernel_.after(delay, [this, lane, index] {
        const Pins& pins = kernel_.pins();
        int bit = lane == 16 ? pins.link_rx_frame : (pins.link_rx_data >> lane) & 1;
        bits_[lane][index] = uint8_t(bit);
        collect();
      });
    }
  }

  void collect() {
    for (;;) {
      for (int lane = 0; lane < 17; ++lane)
        for (uint64_t k = 0; k < 4; ++k)
          if (!bits_[lane].count(next_bit_ + k)) return;
      auto nibble = [&](int lane) {
        unsigned value = 0;
        for (int k = 0; k < 4; ++k) value |= unsigned(bits_[lane][next_bit_ + k]) << k;
        return value;
      };
      if (!aligned_) {
        // the training word is F on every lane
        bool all = true;
        for (int lane = 0; lane < 17; ++lane) all = all && nibble(lane) == 0xF;
        if (!all) {
          for (int lane = 0; lane < 17; ++lane) bits_[lane].erase(next_bit_);
          ++next_bit_;
          continue;
        }
        aligned_ = true;
      }
      uint64_t word = 0;
      for (int lane = 0; lane < 16; ++lane) word |= uint64_t(nibble(lane)) << (4 * lane);
      uint8_t code = uint8_t(nibble(16));
      for (int lane = 0; lane < 17; ++lane)
        for (uint64_t k = 0; k < 4; ++k) bits_[lane].erase(next_bit_ + k);
      next_bit_ += 4;
      receive(code, word);
    }
  }

  void receive(uint8_t code, uint64_t word) {
    ++words;
    if (code == 0xF) {
      if (++pattern_words_ > 20) trained = true;
      return;
    }
    if (!trained) return;
    if (code == 0 && word == 0) return;
    if (code == 3) {
      piece_.assign(1, word);
      return;
    }
    if (code == 5 && !piece_.empty()) {
      piece_.push_back(word);
      return;
    }
    if (code == 6 && !piece_.empty()) {
      rrs::PieceHeader header;
      bool header_ok = rrs::parse_piece_header(piece_[0], header);
      std::vector<uint64_t> payload(piece_.begin() + 1, piece_.end());
      std::vector<uint8_t> bytes;
      for (uint64_t w : payload)
        for (int k = 0; k < 8; ++k) bytes.push_back(uint8_t(w >> (8 * k)));
      bool crc_ok = rrs::build_piece_trailer(bytes.data(), bytes.size()) == word;
      piece_.clear();
      if (!header_ok || header.count != payload.size()) {
        ++bad_words;
        return;
      }
      if (on_piece) on_piece(header, payload, crc_ok);
      return;
    }
    ++bad_words;
    TB_ERROR("link self-test: word code 0x%x outside a piece", code);
  }

  Kernel& kernel_;
  Shelf& shelf_;
  double next_word_ = 0.0;
  uint64_t count_ = 0;
  unsigned link_up_words_ = 0;
  std::deque<rrs::ReadRequest> requests_;
  std::deque<bool> bad_checks_;
  std::deque<std::pair<uint8_t, uint16_t>> outgoing_;
  uint64_t edges_ = 0;
  std::array<std::map<uint64_t, uint8_t>, 17> bits_;
  uint64_t next_bit_ = 0;
  bool aligned_ = false;
  unsigned pattern_words_ = 0;
  std::vector<uint64_t> piece_;
};

bool link_test(uint64_t seed, Shuffle shuffle) {
  Loopback device;
  Pins pins;
  Kernel kernel(device, pins);
  Log::get().set_time_source(&kernel);
  Random random(seed);
  int errors_before = Log::get().errors();

  ShelfConfig config;
  config.shuffle = shuffle;
  config.latency = 3 * kUs;
  Shelf shelf(kernel, random, config);
  LinkEnd end(kernel, shelf);

  // two ports, a few commands each; chunk 2 of port 1's first command gets a bad trailer
  struct Open {
    rrs::Command command;
    uint32_t chunk;
    unsigned attempt;
    uint8_t gen;
    std::set<unsigned> words;
    uint64_t order;
  };
  std::map<unsigned, Open> open;          // tag
  std::array<std::vector<rrs::Command>, 8> commands;
  std::array<unsigned, 8> next_slot{};
  std::array<uint64_t, 8> issued{};
  std::array<std::vector<uint64_t>, 8> completed_order;
  unsigned pieces = 0, bad_crc = 0, reissued = 0, stale = 0;

  for (int port : {0, 1}) {
    for (int c = 0; c < 3; ++c) {
      rrs::Command command;
      command.fields.set_mode(c == 1 ? rrs::PiMode::Insert : rrs::PiMode::Strip, c == 2);
      command.fields.lba = 0x1000u * unsigned(port + 1) + 64u * unsigned(c);
      command.fields.block_count = uint16_t(c == 2 ? 1 : 8);
      if (port == 1 && c == 0) {
        rrs::Issue faulty;
        faulty.pieces = {{0, 10}, {10, 20}, {30, 10}};
        faulty.fault = rrs::IssueFault::BadCrc;
        faulty.fault_piece = 1;
        faulty.stale_duplicates = 1;
        command.issues[2].push_back(faulty);
      }
      commands[port].push_back(command);
      shelf.add_command(port, command, false);
    }
  }

  auto issue = [&](int port, const rrs::Command& command, uint32_t chunk, unsigned attempt, unsigned slot, uint8_t gen) {
    rrs::ReadRequest request = rrs::expected_request(command, chunk);
    request.tag = uint16_t(port << 6 | slot);
    request.gen = gen;
    request.epoch = uint8_t(end.epoch);
    end.issue(request);
    open[request.tag] = Open{command, chunk, attempt, gen, {}, issued[port]++};
  };

  end.on_piece = [&](const rrs::PieceHeader& header, const std::vector<uint64_t>& payload, bool crc_ok) {
    ++pieces;
    auto it = open.find(header.tag);
    if (it == open.end() || it->second.gen != header.gen) {
      ++stale;
      return;
    }
    Open& read = it->second;
    if (!crc_ok) {
      ++bad_crc;
      ++reissued;
      unsigned slot = header.tag & 63;
      issue(header.tag >> 6, read.command, read.chunk, read.attempt + 1, slot, uint8_t((read.gen + 1) & 7));
      return;
    }
    rrs::ReadRequest request = rrs::expected_request(read.command, read.chunk);
    rrs::Bytes want = rrs::host_bytes(read.command, request.offset, size_t(request.words) * 8);
    for (unsigned i = 0; i < payload.size(); ++i) {
      unsigned word = header.offset + i;
      if (!read.words.insert(word).second) TB_ERROR("link self-test: word %u of tag %u twice", word, header.tag);
      if (payload[i] != rrs::payload_word(want.data() + 8 * word))
        TB_ERROR("link self-test: tag %u word %u holds wrong data", header.tag, word);
    }
    if (read.words.size() == request.words) {
      completed_order[header.tag >> 6].push_back(read.order);
      open.erase(it);
    }
  };

  osc(kernel);
  shelf.start();
  end.start();
  if (!kernel.run_until([&] { return shelf.link_up(); }, 200 * kUs)) TB_ERROR("link self-test: no LINK_UP");
  if (shelf.epoch() != end.epoch) TB_ERROR("link self-test: epoch %u", shelf.epoch());

  for (int port : {0, 1})
    for (auto& command : commands[port])
      for (uint32_t chunk = 0; chunk < rrs::chunk_count(command.fields); ++chunk) {
        issue(port, command, chunk, 0, next_slot[port], 0);
        next_slot[port] = (next_slot[port] + 1) % 64;
      }

  kernel.run_until([&] { return open.empty(); }, 400 * kUs);
  kernel.run_for(5 * kUs);
  if (!open.empty()) TB_ERROR("link self-test: %zu reads never completed", open.size());

  // a request with a bad check must be reported, once
  int before_bad = Log::get().errors();
  rrs::ReadRequest broken = rrs::expected_request(commands[0][0], 0);
  broken.tag = 63;
  end.issue(broken, true);
  kernel.run_for(2 * kUs);
  int bad_reports = Log::get().errors() - before_bad;
  errors_before += bad_reports;

  // the window rule: read n never completes after read n+32 of its port
  unsigned reordered = 0;
  for (int port : {0, 1}) {
    const auto& order = completed_order[port];
    for (size_t i = 0; i < order.size(); ++i)
      for (size_t j = i + 1; j < order.size(); ++j)
        if (order[j] + 32 <= order[i] && order[j] < order[i]) {
          // order[i] completed before order[j], which is 32 or more older
          TB_ERROR("link self-test: port %d read %llu after read %llu", port,
                   static_cast<unsigned long long>(order[j]), static_cast<unsigned long long>(order[i]));
        }
    for (size_t i = 1; i < order.size(); ++i)
      if (order[i] < order[i - 1]) ++reordered;
  }

  double low = 99.0, high = 0.0;
  for (int lane = 0; lane < 17; ++lane) {
    low = std::min(low, shelf.skew_bits(lane));
    high = std::max(high, shelf.skew_bits(lane));
  }
  bool ok = Log::get().errors() == errors_before && bad_crc == 1 && stale == 1 && reissued == 1 &&
            end.bad_words == 0 && shelf.retries_seen() == 1 && bad_reports == 1;
  std::printf("link self-test (%s): skew %.2f to %.2f bits, %u pieces, %u bad trailer, %u stale, %u out of order, "
              "%llu requests, %d report for a bad request check: %s\n",
              shuffle == Shuffle::Random ? "random" : shuffle == Shuffle::Reverse32 ? "reverse32" : "in order",
              low, high, pieces, bad_crc, stale, reordered, static_cast<unsigned long long>(shelf.requests()),
              bad_reports, ok ? "ok" : "FAILED");
  return ok;
}

// SPI: a slave that oversamples at 87.5 MHz and moves MISO once it has seen
// the sampling edge, as the interface describes

bool spi_test(bool late_miso) {
  Loopback device;
  Pins pins;
  Kernel kernel(device, pins);
  Log::get().set_time_source(&kernel);
  SpiMaster master(kernel);
  std::map<uint16_t, uint32_t> registers{{0x000, 0x52525331}};

  struct Slave {
    uint8_t sync[2][3] = {};
    uint8_t last_sck = 0;
    unsigned count = 0;
    uint64_t shift = 0;
    uint32_t out = 0;
    bool read = false;
    uint16_t address = 0;
  } slave;

  std::function<void()> clock = [&] {
    Pins& p = kernel.pins();
    uint8_t sck = slave.sync[1][0], cs = slave.sync[1][1], mosi = slave.sync[1][2];
    std::memcpy(slave.sync[1], slave.sync[0], 3);
    slave.sync[0][0] = p.spi_sck;
    slave.sync[0][1] = p.spi_cs_n;
    slave.sync[0][2] = p.spi_mosi;
    if (cs) {
      slave.count = 0;
      p.spi_miso = 0;
    } else if (sck && !slave.last_sck && slave.count < 56) {
      slave.shift = (slave.shift << 1) | mosi;
      ++slave.count;
      if (slave.count == 16) {
        slave.read = (slave.shift >> 15) & 1;
        slave.address = uint16_t(slave.shift & 0x7FFF);
        slave.out = slave.read ? registers[slave.address] : 0;
      }
      if (slave.count >= 24) {
        int bit = 31 - int(slave.count - 24);
        Time delay = late_miso ? 80 * kNs : 0;
        uint8_t level = bit >= 0 ? (slave.out >> bit) & 1 : 0;
        kernel.after(delay, [&kernel, level] { kernel.pins().spi_miso = level; });
      }
      if (slave.count == 56 && !slave.read) registers[slave.address] = uint32_t(slave.shift);
    }
    slave.last_sck = sck;
    kernel.after(11429, clock);
  };
  kernel.after(1000, clock);

  uint32_t got = 0;
  bool done = false;
  master.transfer(false, 0x004, 0x000005CA, nullptr);
  master.transfer(false, 0x123, 0xA5C3F00F, nullptr);
  master.transfer(false, 0x124, 0xDEADBEEF, nullptr, 40);      // ends early, no effect
  master.transfer(true, 0x123, 0, [&](uint32_t data) { got = data; });
  uint32_t id = 0, early = 1;
  master.transfer(true, 0x000, 0, [&](uint32_t data) { id = data; });
  master.transfer(true, 0x124, 0, [&](uint32_t data) { early = data; done = true; });
  kernel.run_until([&] { return done; }, 100 * kUs);

  bool ok = got == 0xA5C3F00F && id == 0x52525331 && early == 0;
  std::printf("spi self-test (%s MISO): read 0x%08x, ID 0x%08x, early-ended write left 0x%x, "
              "MISO stable %.1f ns before the edge: %s\n",
              late_miso ? "late" : "prompt", got, id, early, master.worst_setup_ns(),
              ok ? "ok" : "FAILED");
  return ok;
}

// MDIO: a master that sends the register chapter's frames at its MDC of 36 core cycles, and
// the same master with one planted fault at a time, each of which the PHYs must report

class MdioBus : public Device {
 public:
  void eval(Pins& pins, Time) override {
    pins.mdc = mdc;
    pins.mdio = pins.mdio_pull_low ? 0 : (drive ? out : 1);
  }
  Time next_event() override { return kNever; }
  uint8_t mdc = 0;
  uint8_t drive = 0;
  uint8_t out = 1;
};

enum class MdioFault {
  None,
  FastMdc,              // MDC of 26 core cycles
  LateChange,           // MDIO changes 5 ns before the rising edge
  EarlyChange,          // MDIO changes 5 ns after the rising edge
  ShortPreamble,        // 31 ones
  BadOpcode,            // 11
  WriteTurnaround,      // 11 in a write
  DrivenTurnaround,     // the master drives 0 in a read's first turnaround bit
  StrayEdge,            // one MDC pulse after each frame
};

bool mdio_test(MdioFault fault, const char* name) {
  Time half_period = fault == MdioFault::FastMdc ? 148571 : 205714;
  MdioBus bus;
  Pins pins;
  pins.phy_reset_n = 1;
  Kernel kernel(bus, pins);
  Log::get().set_time_source(&kernel);
  int errors_before = Log::get().errors();
  MdioPhys phys(kernel, {3, 12});
  phys.reg(3, 1) = 0x8001;
  phys.reg(12, 31) = 0x7FFE;

  // each access is the frame that it must put on the line
  const std::vector<MdioPhys::Frame> accesses = {
      {false, 3, 4, 0x1DE1}, {true, 3, 4, 0x1DE1}, {true, 3, 1, 0x8001},
      {true, 12, 31, 0x7FFE}, {true, 7, 0, 0xFFFF}};
  bool ok = true;
  Time t0 = 1 * kUs;
  std::vector<uint16_t> got(accesses.size(), 0);
  for (size_t n = 0; n < accesses.size(); ++n) {
    const MdioPhys::Frame& access = accesses[n];
    unsigned opcode = fault == MdioFault::BadOpcode ? 3 : access.read ? 2 : 1;
    unsigned turnaround = access.read || fault == MdioFault::WriteTurnaround ? 3 : 2;
    uint64_t bits = (0xFFFFFFFFull << 32) | (1ull << 30) | (uint64_t(opcode) << 28) |
                    (uint64_t(access.phy) << 23) | (uint64_t(access.reg) << 18) |
                    (uint64_t(turnaround) << 16) | (access.read ? 0xFFFF : access.data);
    int first = fault == MdioFault::ShortPreamble ? 1 : 0;
    // the bit changes with the falling edge, the master takes a read bit at the rising one
    for (int i = first; i < 64; ++i) {
      Time fall = t0 + 2 * half_period * Time(i - first);
      Time change = fault == MdioFault::LateChange ? fall + half_period - 5 * kNs
                    : fault == MdioFault::EarlyChange && i > first ? fall - half_period + 5 * kNs
                                                                   : fall;
      uint8_t bit = (bits >> (63 - i)) & 1;
      uint8_t drive = !(access.read && i >= 46);
      if (fault == MdioFault::DrivenTurnaround && access.read && i == 46) {
        bit = 0;
        drive = 1;
      }
      kernel.at(fall, [&bus] { bus.mdc = 0; });
      kernel.at(change, [&bus, bit, drive] {
        bus.out = bit;
        bus.drive = drive;
      });
      kernel.at(fall + half_period, [&bus, &kernel, &got, n, i, &access] {
        bus.mdc = 1;
        if (access.read && i >= 48) got[n] = uint16_t((got[n] << 1) | (kernel.pins().mdio & 1));
      });
    }
    t0 += 2 * half_period * Time(64 - first);
    kernel.at(t0, [&bus] {
      bus.mdc = 0;
      bus.drive = 0;
    });
    if (fault == MdioFault::StrayEdge) {
      kernel.at(t0 + half_period, [&bus] { bus.mdc = 1; });
      kernel.at(t0 + 2 * half_period, [&bus] { bus.mdc = 0; });
    }
    t0 += 1 * kUs;
  }
  bool finished = false;
  kernel.at(t0, [&finished] { finished = true; });
  kernel.run_until([&finished] { return finished; }, t0 + 1 * kUs);

  for (size_t n = 0; n < accesses.size(); ++n) {
    const MdioPhys::Frame& access = accesses[n];
    if (access.read && got[n] != access.data) ok = false;
    if (n >= phys.frames().size()) {
      ok = false;
      continue;
    }
    const MdioPhys::Frame& frame = phys.frames()[n];
    if (frame.read != access.read || frame.phy != access.phy || frame.reg != access.reg ||
        frame.data != access.data)
      ok = false;
  }
  int errors = Log::get().errors() - errors_before;
  ok = ok && phys.frames().size() == accesses.size() && phys.stray_edges() == 0 && errors == 0 &&
       phys.reg(3, 4) == 0x1DE1;
  std::printf("mdio self-test (%s): %zu frames, read 0x%04x 0x%04x 0x%04x 0x%04x, %d reports, "
              "%u stray MDC edges: %s\n",
              name, phys.frames().size(), got[1], got[2], got[3], got[4], errors, phys.stray_edges(),
              ok ? "ok" : "FAILED");
  return ok;
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  bool ok = true;
  ok = rgmii_test(seed) && ok;
  ok = link_test(seed, Shuffle::Random) && ok;
  ok = link_test(seed + 1, Shuffle::Reverse32) && ok;
  ok = spi_test(false) && ok;

  // the planted fault: MISO moved 80 ns after the edge must be read wrongly
  bool late = spi_test(true);
  std::printf("spi self-test with late MISO %s, as it must\n", late ? "PASSED" : "failed");
  ok = ok && !late;

  // 36 core cycles of 11.43 ns per MDC period, as the sender runs it
  ok = mdio_test(MdioFault::None, "no fault") && ok;
  // the planted faults, each of which must fail
  const std::pair<MdioFault, const char*> planted[] = {
      {MdioFault::FastMdc, "MDC of 26 core cycles"},
      {MdioFault::LateChange, "MDIO 5 ns before MDC rises"},
      {MdioFault::EarlyChange, "MDIO 5 ns after MDC rises"},
      {MdioFault::ShortPreamble, "31 preamble ones"},
      {MdioFault::BadOpcode, "opcode 11"},
      {MdioFault::WriteTurnaround, "write turnaround 11"},
      {MdioFault::DrivenTurnaround, "read turnaround driven low"},
      {MdioFault::StrayEdge, "MDC pulse after each frame"}};
  for (const auto& [fault, name] : planted) {
    bool passed = mdio_test(fault, name);
    std::printf("mdio self-test with %s %s, as it must\n", name, passed ? "PASSED" : "failed");
    ok = ok && !passed;
  }

  std::printf("%s\n", ok ? "self-test passed" : "self-test FAILED");
  return ok ? 0 : 1;
}

#include "tests.h"

#include <algorithm>
#include <cmath>
#include <iterator>

namespace tb {

namespace {

using rrs::PiMode;
using rrs::Status;

constexpr PiMode kModes[3] = {PiMode::Insert, PiMode::Strip, PiMode::Pass};
constexpr const char* kModeNames[3] = {"insert", "verify and strip", "verify and pass"};

// every command reads its own volume range, so no two see the same data
uint64_t g_next_lba = 0x00007FFFFFF00000ull;

uint64_t take_lba(unsigned blocks) {
  uint64_t lba = g_next_lba;
  g_next_lba += blocks + 7;
  return lba;
}

rrs::Command make(Bench& bench, PiMode mode, bool block_4k, uint16_t blocks, uint16_t mask = 0xFFFF) {
  return bench.command(mode, block_4k, take_lba(blocks), blocks, uint16_t(0x4000 + (bench.random() & 0x3FFF)), mask);
}

// Full load needs TAG_TIMEOUT at its reset value. The sender can have 512 reads
// open, and the link takes about 150 us to return them, so the bench's 60 us
// would time out clean reads.
constexpr unsigned kFullLoadTagTimeout = 500;

bool done(Bench& bench, Time limit) {
  bool ok = bench.wait_replies(limit);
  return ok && Log::get().errors() == 0;
}

// link loss: every command open at the loss must end with an error status
// within 50 us, measured to the end of the last status frame on each port
bool check_loss_bound(Bench& bench, Time loss, const char* what) {
  bool ok = bench.wait_replies(200 * kUs);
  double worst = 0.0;
  for (int port = 0; port < 8; ++port) {
    Time end = bench.last_error_status_end(port);
    if (end == 0) continue;
    double us = (double(end) - double(loss)) / 1e6;
    worst = std::max(worst, us);
    if (us > 50.0) TB_ERROR("%s: port %d last error status ends %.2f us after the loss", what, port, us);
  }
  TB_INFO("%s: last error status ends %.2f us after the loss (bound 50 us)", what, worst);
  return ok;
}

void heavy_traffic(Bench& bench, PiMode mode, bool block_4k, unsigned commands, uint16_t blocks) {
  for (int port = 0; port < 8; ++port)
    for (unsigned i = 0; i < commands; ++i) bench.send(port, make(bench, mode, block_4k, blocks));
}

bool recover(Bench& bench) {
  if (!bench.wait_link_up(400 * kUs)) return false;
  for (int port = 0; port < 8; ++port)
    bench.send(port, make(bench, kModes[port % 3], port % 2, uint16_t(port % 2 ? 1 : 3)));
  return done(bench, 300 * kUs);
}

// tests

bool short_frames(Bench& bench) {
  bench.set_payload_size(256);
  for (int round = 0; round < 6; ++round)
    for (int port = 0; port < 8; ++port)
      bench.send(port, make(bench, kModes[(round + port) % 3], false, 1), 12);
  return done(bench, 400 * kUs);
}

bool stalls(Bench& bench) {
  bench.write(reg::kTagTimeout, kFullLoadTagTimeout);
  bench.shelf.config().latency = 12 * kUs;
  bench.shelf.config().latency_jitter = 8 * kUs;
  // port 0 gets more than the wire can drain, so its engine waits on the buffer
  for (int i = 0; i < 4; ++i) bench.send(0, make(bench, PiMode::Strip, false, 24));
  for (int port = 1; port < 8; ++port)
    for (int i = 0; i < 3; ++i) bench.send(port, make(bench, kModes[i], i == 2, uint16_t(i == 2 ? 1 : 4)));
  bench.kernel.run_for(40 * kUs);
  bench.shelf.hold(true);
  bench.kernel.run_for(30 * kUs);
  bench.shelf.hold(false);
  bool ok = done(bench, 900 * kUs);
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok;
}

bool modes(Bench& bench, unsigned payload) {
  bench.set_payload_size(payload);
  bench.write(reg::kTagTimeout, kFullLoadTagTimeout);
  for (int port = 0; port < 8; ++port)
    for (int i = 0; i < 6; ++i) {
      int k = (i + port) % 6;
      bool block_4k = k >= 3;
      bench.send(port, make(bench, kModes[k % 3], block_4k, uint16_t(block_4k ? 1 : 3 + port % 3)));
    }
  bool ok = done(bench, 900 * kUs);
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok;
}

bool modes_p256(Bench& bench) { return modes(bench, 256); }
bool modes_p257(Bench& bench) { return modes(bench, 257); }
bool modes_p1482(Bench& bench) { return modes(bench, 1482); }

// a PI fault in the first block, the last block and a block split across frames
bool pi_fault(Bench& bench, uint8_t fault, uint16_t mask) {
  bench.set_payload_size(257);
  int port = 0;
  for (PiMode mode : {PiMode::Strip, PiMode::Pass})
    for (uint32_t block : {0u, 3u, 1u}) {
      rrs::Command command = make(bench, mode, false, 4, mask);
      command.block_faults[block] = fault;
      bench.send(port, command);
      bench.send(port, make(bench, mode, false, 2, mask));
      port = (port + 1) % 8;
    }
  // and once with 4,096-byte blocks, last block
  rrs::Command command = make(bench, PiMode::Strip, true, 2, mask);
  command.block_faults[1] = fault;
  bench.send(6, command);
  bench.send(7, make(bench, PiMode::Pass, true, 1, mask));
  return done(bench, 900 * kUs);
}

bool guard_errors(Bench& bench) { return pi_fault(bench, rrs::kFaultGuard, 0xFFFF); }
bool ref_tag_errors(Bench& bench) { return pi_fault(bench, rrs::kFaultRefTag, 0xFFFF); }
bool app_tag_errors(Bench& bench) { return pi_fault(bench, rrs::kFaultAppTag, 0x0FF0); }

bool escape(Bench& bench) {
  bench.set_payload_size(300);
  for (int port = 0; port < 4; ++port) {
    PiMode mode = port % 2 ? PiMode::Pass : PiMode::Strip;
    rrs::Command command = make(bench, mode, false, 4);
    command.block_faults[port % 4] = rrs::kFaultEscape | rrs::kFaultGuard | rrs::kFaultRefTag;
    command.block_faults[(port + 2) % 4] = rrs::kFaultEscape;
    bench.send(port, command);
    // the escape does not hide a fault in another block
    rrs::Command other = make(bench, mode, false, 3);
    other.block_faults[0] = rrs::kFaultEscape;
    other.block_faults[2] = rrs::kFaultGuard;
    bench.send(port + 4, other);
  }
  return done(bench, 600 * kUs);
}

rrs::Issue crc_issue(unsigned fault_piece, unsigned stale = 0) {
  rrs::Issue issue;
  issue.pieces = {{0, 10}, {10, 20}, {30, 10}};
  issue.fault = rrs::IssueFault::BadCrc;
  issue.fault_piece = fault_piece;
  issue.stale_duplicates = stale;
  return issue;
}

bool link_crc_retry(Bench& bench) {
  for (int port = 0; port < 8; ++port) {
    rrs::Command command = make(bench, kModes[port % 3], false, 6);
    command.issues[1].push_back(crc_issue(port % 3));
    if (port % 2) command.issues[3].push_back(crc_issue(0));
    bench.send(port, command);
    bench.send(port, make(bench, kModes[(port + 1) % 3], false, 2));
  }
  return done(bench, 600 * kUs);
}

bool retries_exhausted(Bench& bench) {
  for (int port = 0; port < 4; ++port) {
    rrs::Command command = make(bench, kModes[port % 3], port == 3, uint16_t(port == 3 ? 1 : 6));
    uint32_t chunk = port == 3 ? 5 : 2;
    for (int attempt = 0; attempt < 3; ++attempt) command.issues[chunk].push_back(crc_issue(unsigned(attempt % 3)));
    bench.send(port, command);
    bench.send(port, make(bench, PiMode::Strip, false, 2));
  }
  return done(bench, 600 * kUs);
}

bool lost_piece_timeout(Bench& bench) {
  for (int port = 0; port < 4; ++port) {
    rrs::Command command = make(bench, kModes[port % 3], false, 5);
    rrs::Issue issue;
    issue.pieces = {{0, 20}, {20, 20}};
    issue.fault = port % 2 ? rrs::IssueFault::BadHeader : rrs::IssueFault::Lost;
    issue.fault_piece = 1;
    command.issues[2].push_back(issue);
    bench.send(port, command);
  }
  return done(bench, 600 * kUs);
}

// review row 2, second case: one burst over three pieces of one issue is one retry
bool burst_over_three_pieces(Bench& bench) {
  bench.shelf.config().bad_crc_burst = 3;
  rrs::Command command = make(bench, PiMode::Insert, false, 4);
  command.issues[1].push_back(crc_issue(0));
  bench.send(2, command);
  bench.custom_check(2, 12, [](const uint32_t* v) {
    if (v[12] != 1) TB_ERROR("port 2 RETRIES reads %u after one burst, expected 1", v[12]);
  });
  // every bad piece that went out counts as a link CRC error or as stale, whichever comes
  // first; the shelf starts no piece of the old issue once it has the reissue, so the burst
  // can end after two pieces
  Shelf& shelf = bench.shelf;
  auto pieces = [&shelf](const uint32_t* v) {
    uint64_t sent = shelf.bad_trailers_sent(2);
    if (sent < 2)
      TB_ERROR("port 2 got %llu bad pieces, the burst needs at least 2",
               static_cast<unsigned long long>(sent));
    if (v[13] + v[14] != sent)
      TB_ERROR("port 2 STALE_PIECES %u + LINK_CRC_ERRORS %u, expected %llu in all", v[13], v[14],
               static_cast<unsigned long long>(sent));
  };
  bench.custom_check(2, 13, pieces);
  bench.custom_check(2, 14, [](const uint32_t*) {});
  return done(bench, 300 * kUs);
}

// review row 2, the counterexample: a bad trailer on piece 0, the stale piece 1
// of the same generation, then the reissue
bool stale_after_bad_crc(Bench& bench) {
  bench.shelf.config().shuffle = Shuffle::InOrder;
  for (int port = 0; port < 8; port += 2) {
    rrs::Command command = make(bench, PiMode::Insert, false, 3);
    rrs::Issue issue;
    issue.pieces = {{0, 20}, {20, 20}};
    issue.fault = rrs::IssueFault::BadCrc;
    issue.fault_piece = 0;
    issue.stale_duplicates = 1;
    command.issues[1].push_back(issue);
    bench.send(port, command);
  }
  return done(bench, 300 * kUs);
}

// a bad trailer followed at once by a good piece of the same issue
bool stale_event_after_bad_crc(Bench& bench) {
  bench.shelf.config().good_after_bad = true;
  rrs::Command command = make(bench, PiMode::Insert, false, 3);
  rrs::Issue issue;
  issue.pieces = {{0, 20}, {20, 20}};
  issue.fault = rrs::IssueFault::BadCrc;
  issue.fault_piece = 0;
  command.issues[1].push_back(issue);
  bench.send(6, command);
  bench.custom_check(6, 12, [](const uint32_t* v) {
    if (v[12] != 1) TB_ERROR("port 6 RETRIES reads %u, expected 1", v[12]);
  });
  bench.custom_check(6, 13, [](const uint32_t* v) {
    if (v[13] > 1) TB_ERROR("port 6 STALE_PIECES reads %u, at most 1 expected", v[13]);
  });
  bench.custom_check(6, 14, [](const uint32_t* v) {
    if (v[14] != 1) TB_ERROR("port 6 LINK_CRC_ERRORS reads %u, expected 1", v[14]);
  });
  return done(bench, 300 * kUs);
}

// TAG_TIMEOUT 2: the first issue of chunk 1 is held past its timeout, and its
// pieces go out ahead of the reissue. Each timer is judged once per 512-cycle
// scan, so the hold covers the timeout plus 5.9 us.
bool late_piece_after_timeout(Bench& bench) {
  bench.write(reg::kTagTimeout, 2);
  bench.shelf.config().latency = 200 * kNs;
  bench.shelf.config().latency_jitter = 0;
  bench.shelf.config().split = false;
  bench.shelf.config().allow_timeouts = true;
  bench.shelf.config().delayed_chunk = 1;
  bench.shelf.config().delay = 10 * kUs;
  bench.send(1, make(bench, PiMode::Strip, false, 2));
  bool ok = done(bench, 100 * kUs);
  uint32_t stale = uint32_t(bench.shelf.stale_pieces_sent(1));
  bench.custom_check(1, 12, [](const uint32_t* v) {
    if (v[12] != 1) TB_ERROR("port 1 RETRIES reads %u, expected 1", v[12]);
  });
  bench.custom_check(1, 15, [](const uint32_t* v) {
    if (v[15] != 1) TB_ERROR("port 1 TAG_TIMEOUTS reads %u, expected 1", v[15]);
  });
  bench.custom_check(1, 13, [stale](const uint32_t* v) {
    if (v[13] != stale) TB_ERROR("port 1 STALE_PIECES reads %u, %u late pieces were sent", v[13], stale);
  });
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok;
}

// the last piece of a third failed issue arrives after a new read of the same slot
bool reuse_after_retries(Bench& bench) {
  bench.shelf.config().shuffle = Shuffle::InOrder;
  rrs::Command first = make(bench, PiMode::Strip, false, 1);
  for (int attempt = 0; attempt < 3; ++attempt) {
    rrs::Issue issue;
    issue.pieces = {{0, 15}, {15, 10}};
    issue.fault = rrs::IssueFault::BadCrc;
    issue.fault_piece = 0;
    issue.stale_duplicates = attempt == 2 ? 1 : 0;
    first.issues[1].push_back(issue);
  }
  bench.send(5, first);
  // 65 chunks, so the second command comes back to the failed chunk's slot
  bench.send(5, make(bench, PiMode::Strip, false, 40));
  return done(bench, 600 * kUs);
}

// reads in flight at a link-clock stop; their pieces come back under the old epoch
bool link_loss_in_flight(Bench& bench) {
  bench.shelf.config().replay_old_epoch = true;
  bench.shelf.config().latency = 8 * kUs;
  heavy_traffic(bench, PiMode::Insert, false, 1, 8);
  bench.wait_sent(20 * kUs);
  bench.kernel.run_until([&] { return bench.shelf.open_reads(0) > 4; }, bench.kernel.now() + 40 * kUs);
  bench.shelf.stop_clock();
  bench.kernel.run_for(20 * kNs);
  Time loss = bench.shelf.clock_stop_time();
  bench.mark_open_commands(loss, Status::PathDown);
  bench.expect_link_loss(false);
  bool ok = check_loss_bound(bench, loss, "link loss with reads in flight");
  bench.kernel.run_for(5 * kUs);
  bench.shelf.restart_clock();
  ok = recover(bench) && ok;
  uint64_t replayed = 0;
  for (int port = 0; port < 8; ++port) replayed += bench.shelf.replayed_pieces_sent(port);
  if (replayed == 0) TB_ERROR("no piece of the old epoch was sent");
  TB_INFO("%llu pieces of the old epoch sent after the retrain", static_cast<unsigned long long>(replayed));
  return ok;
}

// one-word pieces in consecutive word times, then with one idle word between
bool back_to_back_marks(Bench& bench) {
  bench.shelf.config().min_piece = 1;
  bench.shelf.config().max_piece = 1;
  bench.shelf.config().shuffle = Shuffle::InOrder;
  bench.send(3, make(bench, PiMode::Pass, false, 2));
  bool ok = done(bench, 200 * kUs);
  bench.shelf.config().idle_between_pieces = 1;
  bench.send(3, make(bench, PiMode::Strip, false, 2));
  return done(bench, 200 * kUs) && ok;
}

// TAG_TIMEOUT 2 with host latencies swept across it, so that some timeouts
// meet the last piece of their chunk
bool timeout_at_completion(Bench& bench) {
  bench.write(reg::kTagTimeout, 2);
  bench.shelf.config().split = false;
  bench.shelf.config().allow_timeouts = true;
  bench.shelf.config().latency_jitter = 0;
  bool ok = true;
  bench.shelf.config().latency = 200 * kNs;
  bench.shelf.config().delayed_chunk = 0;
  for (int step = 0; step < 12; ++step) {
    bench.shelf.config().delay = Time(1300 + 80 * step) * kNs;
    bench.send(step % 8, make(bench, PiMode::Insert, false, 1));
    ok = bench.wait_replies(100 * kUs) && ok;
  }
  for (int port = 0; port < 8; ++port)
    bench.custom_check(port, 12, [port](const uint32_t* v) {
      if (v[12] != v[15]) TB_ERROR("port %d RETRIES %u and TAG_TIMEOUTS %u differ", port, v[12], v[15]);
    });
  for (int port = 0; port < 8; ++port)
    for (int counter : {13, 15}) bench.custom_check(port, counter, [](const uint32_t*) {});
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok && Log::get().errors() == 0;
}

// Review row 20: TAG_TIMEOUT takes no value below 2 us, and at 2 us no read times
// out while the shelf controller answers within its obligations. Two ports at a
// time keep the return within the figure, four reads of 40 words.
bool tag_timeout_minimum(Bench& bench) {
  bench.write(reg::kTagTimeout, 7);
  for (uint32_t value : {0u, 1u}) {
    bench.write(reg::kTagTimeout, value);
    uint32_t held = bench.read(reg::kTagTimeout);
    if (held != 7) TB_ERROR("TAG_TIMEOUT reads %u after a write of %u, expected 7", held, value);
  }
  bench.write(reg::kTagTimeout, 2);
  uint32_t minimum = bench.read(reg::kTagTimeout);
  if (minimum != 2) TB_ERROR("TAG_TIMEOUT reads %u after a write of 2", minimum);

  bench.shelf.config().latency = 100 * kNs;
  bench.shelf.config().latency_jitter = 0;
  bench.shelf.config().split = false;
  bench.shelf.config().shuffle = Shuffle::InOrder;
  for (int round = 0; round < 8; ++round) {
    for (int port : {round, (round + 3) % 8}) bench.send(port, make(bench, kModes[(port + round) % 3], false, 1));
    if (!bench.wait_replies(100 * kUs)) break;
  }
  bool ok = done(bench, 100 * kUs);
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok;
}

bool malformed(Bench& bench) {
  for (int port = 0; port < 8; ++port) {
    uint64_t mac = bench.port_mac(port);
    rrs::ReadCommand fields = make(bench, PiMode::Strip, false, 1).fields;
    fields.initiator_mac = bench.initiator_mac(port);
    fields.cid = uint16_t(0xE000 + port * 16);
    auto raw = [&](rrs::ReadCommand f, uint16_t cid) {
      f.cid = cid;
      bench.send_raw(port, rrs::build_command_frame(mac, f));
    };

    bench.send(port, make(bench, PiMode::Insert, false, 1));
    rrs::ReadCommand f = fields;
    switch (port % 4) {
      case 0: f.flags = 0x08; break;                         // reserved flag bit
      case 1: f.flags = 0x03; break;                         // PI mode 3
      case 2: f.lba |= 1ull << 48; break;                    // LBA bits 63..48
      default: f.block_count = 0; break;
    }
    raw(f, uint16_t(fields.cid + 1));
    f = fields;
    f.flags = uint8_t(0x80 >> (port % 5));                   // flags bit 7..3
    raw(f, uint16_t(fields.cid + 2));

    // not a command: no reply, counted as dropped
    f = fields;
    f.version_type = 0x21;
    raw(f, uint16_t(fields.cid + 3));

    // MAC filter: another address, another EtherType, bad FCS, too long, too short
    rrs::Bytes other = rrs::build_command_frame(mac ^ 0x0100, fields);
    bench.send_raw(port, other);
    rrs::Bytes type = rrs::build_command_frame(mac, fields);
    type.resize(type.size() - 4);
    type[13] ^= 0x01;
    bench.send_raw(port, rrs::finish_frame(type));
    rrs::Bytes bad = rrs::build_command_frame(mac, fields);
    bad[20] ^= 0x40;
    bench.send_raw(port, bad);
    bench.send_raw(port, rrs::build_command_frame(mac, fields, 1519));
    rrs::Bytes whole = rrs::build_command_frame(mac, fields);
    rrs::Bytes runt(whole.begin(), whole.begin() + 56);
    uint32_t fcs = rrs::crc32_ieee(runt.data(), runt.size());
    for (int i = 0; i < 4; ++i) runt.push_back(uint8_t(fcs >> (8 * i)));
    bench.send_raw(port, runt);

    // a command in a full-length frame is still a command
    f = fields;
    f.cid = uint16_t(fields.cid + 4);
    bench.send_raw(port, rrs::build_command_frame(mac, f, 1518));
    bench.send(port, make(bench, PiMode::Pass, false, 2));
  }
  return done(bench, 600 * kUs);
}

bool table_full(Bench& bench) {
  bench.shelf.hold(true);
  for (int i = 0; i < 34; ++i) bench.send(3, make(bench, kModes[i % 3], false, 1));
  for (int i = 0; i < 4; ++i) bench.send(5, make(bench, kModes[i % 3], false, 1));
  bench.wait_sent(100 * kUs);
  bench.kernel.run_for(5 * kUs);
  uint32_t open = bench.read(reg::port(3, reg::kPortStatus)) & 0x3F;
  if (open != 32) TB_ERROR("port 3 PORT_STATUS shows %u open commands with the host held, expected 32", open);
  bench.shelf.hold(false);
  bench.kernel.run_for(20 * kUs);
  bench.send(3, make(bench, PiMode::Strip, false, 1));
  return done(bench, 900 * kUs);
}

// Every port in the list keeps 32 commands open with the host held, and one more
// command is aimed so that its frame ends at the given offset from the end of the
// port's first status frame. The status frame follows the last data frame of its
// command after the 12-byte gap.
struct OpenAim {
  int port;
  int64_t offset;
};

bool aim_at_first_status(Bench& bench, const std::vector<OpenAim>& aims) {
  constexpr Time kCommandWire = (8 + 64) * 8 * kNs;
  constexpr Time kStatusWire = (8 + 64) * 8 * kNs;
  bench.write(reg::kTagTimeout, kFullLoadTagTimeout);
  bench.shelf.hold(true);
  for (const OpenAim& aim : aims)
    for (int i = 0; i < 32; ++i) bench.send(aim.port, make(bench, PiMode::Strip, false, 1));
  bench.wait_sent(100 * kUs);
  bench.kernel.run_for(5 * kUs);
  for (const OpenAim& aim : aims) {
    uint32_t open = bench.read(reg::port(aim.port, reg::kPortStatus)) & 0x3F;
    if (open != 32) TB_ERROR("port %d PORT_STATUS shows %u open commands with the host held, expected 32", aim.port, open);
  }

  std::vector<Time> predicted(aims.size(), 0);
  std::vector<std::shared_ptr<Submitted>> extra;
  for (size_t i = 0; i < aims.size(); ++i) {
    int port = aims[i].port;
    int64_t offset = aims[i].offset;
    PhyReceiver& receiver = *bench.phy_rx[port];
    Time& status_end = predicted[i];
    bench.phy_tx[port]->set_start_gate([&bench, &receiver, &status_end, offset, kCommandWire, kStatusWire] {
      if (!status_end) {
        const rrs::Bytes& bytes = receiver.bytes_so_far();
        if (!receiver.in_frame() || bytes.size() < 40 || bytes[8 + 14] != 0x12 || !(bytes[8 + 15] & 1)) return false;
        unsigned length = unsigned(bytes[8 + 22]) << 8 | bytes[8 + 23];
        status_end = receiver.frame_start() + Time(8 + 32 + length + 4) * 8 * kNs + 96 * kNs + kStatusWire;
      }
      return int64_t(bench.kernel.now()) >= int64_t(status_end) + offset - int64_t(kCommandWire);
    });
    extra.push_back(bench.send(port, make(bench, PiMode::Pass, false, 1)));
  }

  // the first status frame on each port after the release
  std::vector<Time> first_status(aims.size(), 0);
  Time released = bench.kernel.now();
  bench.shelf.hold(false);
  bench.kernel.run_until([&] {
    bool all = true;
    for (size_t i = 0; i < aims.size(); ++i) {
      Time end = bench.last_status_end(aims[i].port);
      if (!first_status[i] && end > released) first_status[i] = end;
      all = all && first_status[i] && extra[i]->decided;
    }
    return all;
  }, bench.kernel.now() + 200 * kUs);

  bool ok = true;
  for (size_t i = 0; i < aims.size(); ++i) {
    int port = aims[i].port;
    bench.phy_tx[port]->set_start_gate(nullptr);
    const Submitted& command = *extra[i];
    Time status_end = first_status[i];
    if (!command.decided || !status_end) {
      TB_ERROR("port %d: the extra command or the first status frame never ended", port);
      ok = false;
      continue;
    }
    double seen = (double(command.end) - double(status_end)) / 1e3;
    double aimed = double(aims[i].offset) / 1e3;
    bool accepted = command.offered == rrs::Offered::Accepted;
    TB_INFO("port %d: command ends %.1f ns after the first status frame (aimed at %.1f ns, predicted end off by %.1f ns), "
            "expected %s", port, seen, aimed, (double(status_end) - double(predicted[i])) / 1e3,
            accepted ? "accepted" : "TABLE_FULL");
    if (std::fabs(seen - aimed) > 12.0) {
      TB_ERROR("port %d: the extra command missed its aim by %.1f ns", port, seen - aimed);
      ok = false;
    }
    bool free = seen >= double(rrs::kCloseWindowPs) / 1e3;
    if (accepted != free) {
      TB_ERROR("port %d: a command %.1f ns after the status frame was %s", port, seen,
               accepted ? "accepted" : "rejected");
      ok = false;
    }
  }
  ok = done(bench, 900 * kUs) && ok;
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok;
}

// A command stops counting as open within the window after its status frame. One
// extra command on each port meets 32 open: two end just before the first status
// frame and get TABLE_FULL, two end at the window's end or just after and are accepted.
bool open_boundary(Bench& bench) {
  int64_t window = int64_t(rrs::kCloseWindowPs);
  return aim_at_first_status(bench, {{0, -48 * int64_t(kNs)}, {2, -16 * int64_t(kNs)}, {5, window},
                                     {7, window + 40 * int64_t(kNs)}});
}

bool link_stop(Bench& bench, bool block_4k) {
  bench.set_payload_size(1482);
  bench.shelf.config().latency = 1 * kUs;
  bench.shelf.config().latency_jitter = 1 * kUs;
  heavy_traffic(bench, block_4k ? PiMode::Pass : PiMode::Strip, block_4k, 2, uint16_t(block_4k ? 6 : 48));
  bench.wait_sent(20 * kUs);
  bench.kernel.run_for(60 * kUs);

  bench.shelf.stop_clock();
  bench.kernel.run_for(20 * kNs);
  Time loss = bench.shelf.clock_stop_time();
  bench.mark_open_commands(loss, Status::PathDown);
  bench.expect_link_loss(false);
  bool ok = check_loss_bound(bench, loss, block_4k ? "link clock stop, 4,096-byte blocks" : "link clock stop");

  bench.kernel.run_for(10 * kUs);
  bench.shelf.restart_clock();
  return recover(bench) && ok;
}

bool link_clock_stop(Bench& bench) { return link_stop(bench, false); }
bool link_clock_stop_4k(Bench& bench) { return link_stop(bench, true); }

bool framing(Bench& bench, bool block_4k) {
  bench.set_payload_size(1482);
  bench.shelf.config().latency = 1 * kUs;
  heavy_traffic(bench, block_4k ? PiMode::Pass : PiMode::Strip, block_4k, 2, uint16_t(block_4k ? 6 : 48));
  bench.wait_sent(20 * kUs);
  bench.kernel.run_for(60 * kUs);

  if (block_4k)
    bench.shelf.inject_orphan_payload();
  else
    bench.shelf.inject_bad_code();
  bench.kernel.run_until([&] { return bench.shelf.framing_fault_time() != 0; }, bench.kernel.now() + 20 * kUs);
  Time loss = bench.shelf.framing_fault_time();
  bench.mark_open_commands(loss, Status::PathDown);
  bench.expect_link_loss(true);
  bool ok = check_loss_bound(bench, loss, block_4k ? "lost framing (PAYLOAD outside a piece)" : "lost framing (code 0xF)");
  return recover(bench) && ok;
}

bool framing_lost(Bench& bench) { return framing(bench, false); }
bool framing_lost_4k(Bench& bench) { return framing(bench, true); }

// review row 5: the clock stops a few words after a piece's trailer; slots hold
// older data, so a chunk read before its words are written shows in a frame
bool clock_stop_after_piece(Bench& bench) {
  bench.shelf.config().shuffle = Shuffle::InOrder;
  bench.shelf.config().split = false;
  bench.shelf.config().latency = 1 * kUs;
  bench.shelf.config().latency_jitter = 0;
  bool ok = true;
  for (unsigned words = 0; words < 6 && ok; ++words) {
    bench.send(0, make(bench, PiMode::Strip, false, 40));
    if (!done(bench, 400 * kUs)) return false;

    bench.send(0, make(bench, PiMode::Insert, false, 8));
    bench.kernel.run_until([&] { return bench.shelf.open_reads(0) > 0; }, bench.kernel.now() + 50 * kUs);
    bench.shelf.stop_clock_after_trailer(words);
    bench.kernel.run_until([&] { return bench.shelf.clock_stopped(); }, bench.kernel.now() + 50 * kUs);
    bench.kernel.run_for(20 * kNs);
    Time loss = bench.shelf.clock_stop_time();
    bench.mark_open_commands(loss, Status::PathDown);
    bench.expect_link_loss(false);
    ok = check_loss_bound(bench, loss, "clock stop after a trailer") && ok;
    TB_INFO("clock stopped %u words after a trailer", words);
    bench.kernel.run_for(5 * kUs);
    bench.shelf.restart_clock();
    ok = bench.wait_link_up(400 * kUs) && ok;
  }
  return ok && Log::get().errors() == 0;
}

// review row 11: the tag of a piece for slot 5 reads slot 4, which is complete
bool header_flip_complete_slot(Bench& bench) {
  bench.shelf.config().header_fault_flips_tag = true;
  bench.shelf.config().shuffle = Shuffle::InOrder;
  rrs::Command command = make(bench, PiMode::Insert, false, 8);
  rrs::Issue issue;
  issue.pieces = {{0, 8}, {8, 32}};
  issue.fault = rrs::IssueFault::BadHeader;
  issue.fault_piece = 1;
  command.issues[5].push_back(issue);
  bench.send(1, command);
  return done(bench, 400 * kUs);
}

// one domain reset alone, in mid-traffic; a held command frame starts in the
// first receive cycle after the reset ends
bool reset_rx(Bench& bench) {
  bool ok = true;
  for (int port = 0; port < 8; ++port) {
    // reset in mid-frame: the frame in progress is lost, stored frames are answered
    for (int i = 0; i < 6; ++i) bench.send(port, make(bench, kModes[i % 3], false, 1));
    bench.kernel.run_until([&] { return bench.phy_tx[port]->queued() <= 4; }, bench.kernel.now() + 20 * kUs);
    bench.kernel.run_for(200 * kNs);
    bench.write(reg::kSoftReset, 1u << port);
    bench.loosen_rx_counters(port);

    // reset with a frame waiting at the PHY
    ok = bench.wait_sent(30 * kUs) && ok;
    bool hold = true;
    bool seen = false;
    Time released = 0, started = 0;
    bench.phy_tx[port]->set_start_gate([&, port] {
      bool in_reset = (bench.pins.probe_unit_rst_rx >> port) & 1;
      if (in_reset) seen = true;
      if (seen && !in_reset && !released) released = bench.kernel.now();
      return !hold || (seen && !in_reset);
    });
    auto held = bench.send(port, make(bench, PiMode::Strip, false, 1));
    bench.kernel.run_for(1 * kUs);
    bench.write(reg::kSoftReset, 1u << port);
    bench.kernel.run_until([&] { return held->start != 0; }, bench.kernel.now() + 20 * kUs);
    started = held->start;
    hold = false;
    if (!seen) TB_ERROR("port %d receive reset never seen on the probe", port);
    TB_INFO("port %d: held command starts at %.3f us, at the first PHY edge after the reset release seen at %.3f us",
            port, started / 1e6, released / 1e6);
    bench.send(port, make(bench, PiMode::Pass, false, 2));
    ok = done(bench, 200 * kUs) && ok;
    bench.phy_tx[port]->set_start_gate(nullptr);
    if (held->lost) TB_ERROR("port %d command in the first cycle after the reset was cut", port);
  }
  return ok;
}

bool reset_tx(Bench& bench) {
  bench.set_payload_size(1482);
  bench.write(reg::kTagTimeout, kFullLoadTagTimeout);
  heavy_traffic(bench, PiMode::Strip, false, 2, 12);
  bench.wait_sent(20 * kUs);
  bench.kernel.run_for(30 * kUs);

  // the write lasts 5.7 us, so a full data frame that has just started is still on the wire at its last bit
  bench.kernel.run_until([&] {
    for (auto& rx : bench.phy_rx)
      if (rx->in_frame() && bench.kernel.now() - rx->frame_start() < kUs) return true;
    return false;
  }, bench.kernel.now() + 100 * kUs);
  bench.expect_tx_reset();
  bench.write(reg::kSoftReset, 1u << 8);
  bench.mark_tx_reset();
  bench.loosen_tx_frames();
  if (bench.frames_in_tx_reset() == 0) TB_ERROR("rst_tx did not rise, or rose with no frame on the wire");

  // commands queued during the reset are answered once it ends
  for (int port = 0; port < 8; ++port) bench.send(port, make(bench, kModes[port % 3], false, 2));
  bool ok = done(bench, 900 * kUs);
  for (int port = 0; port < 8; ++port) bench.send(port, make(bench, kModes[(port + 1) % 3], true, 1));
  ok = done(bench, 300 * kUs) && ok;

  // every frame on the wire at the reset is cut
  uint64_t cut = 0;
  for (auto& rx : bench.phy_rx) cut += rx->cut_frames;
  if (cut != bench.frames_in_tx_reset())
    TB_ERROR("%llu frames cut, %u were on the wire when rst_tx rose", static_cast<unsigned long long>(cut),
             bench.frames_in_tx_reset());
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok && Log::get().errors() == 0;
}

// A transmit reset around the end of a status frame on the wire. A command whose
// status frame was sent whole must get no second one, and one whose status frame
// was cut must end ABORTED. The 2 ns steps move the reset over the tx_clk cycles
// of the frame's last bytes, and one of them must cut only the last FCS byte.
bool reset_tx_after_status(Bench& bench) {
  bench.set_payload_size(1482);
  bench.write(reg::kTagTimeout, kFullLoadTagTimeout);

  // time from the start of the SOFT_RESET write to rst_tx, from one reset without traffic,
  // with the SPI master idle so that the write starts at once
  bench.kernel.run_for(1 * kUs);
  bench.expect_tx_reset();
  Time begin = bench.kernel.now();
  bench.write(reg::kSoftReset, 1u << 8);
  bench.mark_tx_reset();
  Time lead = bench.tx_reset_start() - begin;
  bench.kernel.run_for(10 * kUs);
  TB_INFO("rst_tx rises %.3f us after the SOFT_RESET write starts", lead / 1e6);

  bool ok = true;
  std::vector<int> offsets = {0, 40, 80, 120, 160, 200, 300, 400, 600, 800, 1200, 1600, 2400, 3200, -40};
  for (int ns = -32; ns <= 8; ns += 2) offsets.push_back(ns);
  unsigned whole = 0, last_byte_cut = 0, cut = 0;
  for (int step = 0; step < int(offsets.size()); ++step) {
    int port = step % 8;
    int64_t offset = int64_t(offsets[step]) * int64_t(kNs);
    PhyReceiver& receiver = *bench.phy_rx[port];

    // 14 blocks in pass mode end with a 1,352-byte frame, long enough to aim the write
    bench.send(port, make(bench, PiMode::Pass, false, 14));
    bool last = bench.kernel.run_until([&] {
      const rrs::Bytes& bytes = receiver.bytes_so_far();
      return receiver.in_frame() && bytes.size() >= 40 && bytes[8 + 14] == 0x12 && (bytes[8 + 15] & 1);
    }, bench.kernel.now() + 200 * kUs);
    if (!last) {
      TB_ERROR("port %d: no last data frame", port);
      return false;
    }
    const rrs::Bytes& bytes = receiver.bytes_so_far();
    unsigned length = unsigned(bytes[8 + 22]) << 8 | bytes[8 + 23];
    Time status_end = receiver.frame_start() + Time(8 + 32 + length + 4) * 8 * kNs + 96 * kNs + 72 * 8 * kNs;
    Time write_at = Time(int64_t(status_end) + offset) - lead;
    if (write_at < bench.kernel.now()) {
      TB_ERROR("port %d: the last frame was seen too late to aim the reset", port);
      return false;
    }
    bench.kernel.run_until([&] { return bench.kernel.now() >= write_at; }, write_at + kUs);
    Time data_start = receiver.frame_start();
    bench.expect_tx_reset();
    bench.write(reg::kSoftReset, 1u << 8);
    bench.mark_tx_reset();
    bench.loosen_tx_frames();
    if (bench.last_status_end(port) > data_start)
      TB_INFO("port %d: rst_tx rose %.3f us after the end of the status frame (aimed at %.3f us)", port,
              (double(bench.tx_reset_start()) - double(bench.last_status_end(port))) / 1e6, double(offset) / 1e6);
    else
      TB_INFO("port %d: rst_tx rose before the end of the status frame (aimed at %.3f us after it)", port,
              double(offset) / 1e6);

    // what the reset left of the status frame, 64 bytes with FCS when whole
    bench.kernel.run_until([&] { return !receiver.in_frame(); }, bench.kernel.now() + kUs);
    const rrs::Bytes& wire = receiver.bytes_so_far();
    if (wire.size() > 8 + 14 && wire[8 + 14] == 0x13) {
      if (wire.size() == 8 + 64) ++whole;
      else if (wire.size() == 8 + 63) ++last_byte_cut;
      else ++cut;
    }
    ok = done(bench, 300 * kUs) && ok;
  }
  TB_INFO("status frames at the reset: %u whole, %u cut in the last FCS byte, %u cut earlier", whole,
          last_byte_cut, cut);
  if (!whole || !last_byte_cut || !cut)
    TB_ERROR("the steps did not reach each outcome of the status frame, so the boundary was not tried");
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok && Log::get().errors() == 0;
}

// Review row 21: a GOOD status frame has left behind a 1,352-byte data frame, the
// link is lost while the sent position still lies before that status frame, and a
// transmit reset comes during the flush. The command has its status and must get
// no second one. link_up falls about 0.5 us after the link clock stops, so the
// clock is stopped that much ahead of the loss it aims at.
bool tx_reset_in_flush(Bench& bench) {
  bench.set_payload_size(1482);
  bench.write(reg::kTagTimeout, kFullLoadTagTimeout);

  bench.kernel.run_for(1 * kUs);
  bench.expect_tx_reset();
  Time begin = bench.kernel.now();
  bench.write(reg::kSoftReset, 1u << 8);
  bench.mark_tx_reset();
  Time lead = bench.tx_reset_start() - begin;
  bench.kernel.run_for(10 * kUs);

  constexpr Time kLossLag = 500 * kNs;
  const int loss_ns[] = {40, 120, 1000};
  const int reset_ns[] = {-20, 0, 20, 40, 60, 80, 100, 140};
  bool ok = true;
  int step = 0;
  for (int loss_after : loss_ns)
    for (int reset_after : reset_ns) {
      int port = step++ % 8;
      PhyReceiver& receiver = *bench.phy_rx[port];
      auto command = bench.send(port, make(bench, PiMode::Pass, false, 14));
      bool last = bench.kernel.run_until([&] {
        const rrs::Bytes& bytes = receiver.bytes_so_far();
        return receiver.in_frame() && bytes.size() >= 40 && bytes[8 + 14] == 0x12 && (bytes[8 + 15] & 1);
      }, bench.kernel.now() + 200 * kUs);
      if (!last) {
        TB_ERROR("port %d: no last data frame", port);
        return false;
      }
      const rrs::Bytes& bytes = receiver.bytes_so_far();
      unsigned length = unsigned(bytes[8 + 22]) << 8 | bytes[8 + 23];
      Time status_end = receiver.frame_start() + Time(8 + 32 + length + 4) * 8 * kNs + 96 * kNs + 72 * 8 * kNs;
      Time stop_at = status_end + Time(loss_after) * kNs - kLossLag;
      Time write_at = Time(int64_t(status_end) + int64_t(loss_after + reset_after) * int64_t(kNs)) - lead;
      if (write_at < bench.kernel.now() || stop_at < bench.kernel.now()) {
        TB_ERROR("port %d: the last frame was seen too late to aim the loss and the reset", port);
        return false;
      }
      bench.kernel.at(stop_at, [&bench] { bench.shelf.stop_clock(); });
      bench.kernel.run_until([&] { return bench.kernel.now() >= write_at; }, write_at + kUs);
      bench.expect_tx_reset();
      bench.write(reg::kSoftReset, 1u << 8);
      bench.mark_tx_reset();
      bench.loosen_tx_frames();
      Time loss = bench.shelf.clock_stop_time();
      bench.mark_open_commands(loss, Status::PathDown);
      bench.expect_link_loss(false);

      Time sent = bench.last_status_end(port);
      if (sent != 0 && sent > receiver.frame_start())
        TB_INFO("port %d: status frame ends %.3f us before link_up falls (aimed %d ns), rst_tx %.3f us after it "
                "(aimed %d ns)", port, (double(loss + kLossLag) - double(sent)) / 1e6, loss_after,
                (double(bench.tx_reset_start()) - double(loss + kLossLag)) / 1e6, reset_after);
      else
        TB_INFO("port %d: the status frame was not seen whole before the reset", port);
      ok = bench.wait_replies(200 * kUs) && ok;
      bench.kernel.run_for(5 * kUs);
      bench.shelf.restart_clock();
      ok = bench.wait_link_up(400 * kUs) && ok;
      ok = Log::get().errors() == 0 && ok;
    }
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return recover(bench) && ok;
}

// Review row 16: a rejection whose status frame is committed behind the frame on
// the wire, then a transmit reset (port 2) and a link loss (port 5). The accepted
// command ahead of it ends with the event's status, and the rejection's status
// frame must still be sent, once.
bool rejection_behind_frame(Bench& bench) {
  bench.set_payload_size(1482);
  bench.write(reg::kTagTimeout, kFullLoadTagTimeout);
  bench.kernel.run_for(1 * kUs);
  bool ok = true;
  for (bool tx_reset : {true, false}) {
    int port = tx_reset ? 2 : 5;
    PhyReceiver& receiver = *bench.phy_rx[port];

    // 14 blocks in pass mode end with a 1,352-byte frame, 10.9 us on the wire
    auto command = bench.send(port, make(bench, PiMode::Pass, false, 14));
    bool last = bench.kernel.run_until([&] {
      const rrs::Bytes& bytes = receiver.bytes_so_far();
      return receiver.in_frame() && bytes.size() >= 40 && bytes[8 + 14] == 0x12 && (bytes[8 + 15] & 1);
    }, bench.kernel.now() + 200 * kUs);
    if (!last) {
      TB_ERROR("port %d: no last data frame", port);
      return false;
    }

    // PI mode 3 gives MALFORMED; the command ahead has ended at the framer,
    // so the rejection is taken at once and its status frame waits in the ring
    rrs::ReadCommand fields = make(bench, PiMode::Strip, false, 1).fields;
    fields.initiator_mac = bench.initiator_mac(port);
    fields.cid = uint16_t(0xE100 + port);
    fields.flags = 0x03;
    auto rejected = bench.send_raw(port, rrs::build_command_frame(bench.port_mac(port), fields));
    bench.kernel.run_until([&] { return rejected->decided; }, bench.kernel.now() + 5 * kUs);
    if (rejected->offered != rrs::Offered::Rejected) {
      TB_ERROR("port %d: the malformed command was not rejected", port);
      return false;
    }
    bench.kernel.run_for(500 * kNs);

    Time event;
    if (tx_reset) {
      bench.expect_tx_reset();
      bench.write(reg::kSoftReset, 1u << 8);
      bench.mark_tx_reset();
      bench.loosen_tx_frames();
      event = bench.tx_reset_start();
      ok = done(bench, 300 * kUs) && ok;
    } else {
      bench.shelf.stop_clock();
      bench.kernel.run_for(20 * kNs);
      event = bench.shelf.clock_stop_time();
      bench.mark_open_commands(event, Status::PathDown);
      bench.expect_link_loss(false);
      ok = check_loss_bound(bench, event, "link loss with a rejection in the ring") && ok;
    }

    // the event dropped the accepted command's status frame, and the rejection's behind it
    Status ended = bench.model.port(port).outcome(command->index).status;
    Status want = tx_reset ? Status::Aborted : Status::PathDown;
    if (ended != want)
      TB_ERROR("port %d: the command ahead of the rejection ended %s, not %s, so its status frame was not "
               "dropped", port, rrs::status_name(ended), rrs::status_name(want));
    Time seen = bench.last_rejection_end(port);
    if (seen == 0)
      TB_ERROR("port %d: no status frame for the rejection", port);
    else if (seen <= event)
      TB_ERROR("port %d: the rejection's status frame ended %.3f us before the %s", port,
               (double(event) - double(seen)) / 1e6, tx_reset ? "transmit reset" : "link loss");
    else
      TB_INFO("port %d: the rejection's status frame ends %.3f us after the %s", port,
              (double(seen) - double(event)) / 1e6, tx_reset ? "transmit reset" : "link loss");

    // both lost status frames were committed, and so were the two sent after the event
    bench.custom_check(port, 6, [&bench, port](const uint32_t* v) {
      uint32_t want_frames = bench.model.port(port).counters().status_frames + 2;
      if (v[6] != want_frames) TB_ERROR("port %d STATUS_FRAMES reads %u, expected %u", port, v[6], want_frames);
    });
  }

  bench.kernel.run_for(5 * kUs);
  bench.shelf.restart_clock();
  ok = recover(bench) && ok;
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok;
}

bool reset_core(Bench& bench) {
  heavy_traffic(bench, PiMode::Strip, false, 2, 8);
  bench.wait_sent(20 * kUs);
  bench.kernel.run_for(20 * kUs);

  // even ports start a command frame while rst_core is high, odd ports in the
  // first receive cycle after it falls
  Time armed = bench.kernel.now();
  std::vector<std::shared_ptr<Submitted>> held;
  for (int port = 0; port < 8; ++port) {
    bench.phy_tx[port]->set_start_gate([&bench, port, armed] {
      if (port % 2) return !bench.pins.probe_unit_rst_core && bench.core_reset_end() > armed;
      return bench.pins.probe_unit_rst_core != 0;
    });
    held.push_back(bench.send(port, make(bench, kModes[port % 3], false, 1)));
  }
  unsigned link_ups = bench.shelf.link_ups();
  bench.write(reg::kSoftReset, 1u << 9);
  bench.mark_core_reset(bench.spi.last_write_edge());
  bench.shelf.drop_open_reads();
  bench.loosen_tx_frames();

  bool ok = bench.wait_sent(20 * kUs);
  for (int port = 0; port < 8; ++port) {
    bench.phy_tx[port]->set_start_gate(nullptr);
    const Submitted& command = *held[port];
    TB_INFO("port %d: command starts %.3f us after rst_core %s", port,
            (double(command.start) - double(port % 2 ? bench.core_reset_end() : bench.core_reset_start())) / 1e6,
            port % 2 ? "fell" : "rose");
    if (port % 2 == 0 && !command.lost) TB_ERROR("port %d command frame missed the core reset", port);
    if (port % 2 && command.lost) TB_ERROR("port %d command frame meant for after the core reset met it", port);
  }
  bench.kernel.run_for(60 * kUs);
  bench.forget_vanished();
  ok = done(bench, 400 * kUs) && ok;
  if (bench.shelf.link_ups() != link_ups) TB_ERROR("the host link was trained again after the core reset");
  return ok;
}

bool reset_link(Bench& bench, bool receive) {
  // lost read requests are issued again when their tag times out
  bench.shelf.config().allow_timeouts = !receive;
  heavy_traffic(bench, PiMode::Pass, false, 1, 16);
  bench.wait_sent(20 * kUs);
  bench.kernel.run_for(20 * kUs);
  bench.write(reg::kSoftReset, receive ? 1u << 10 : 1u << 11);
  Time when = bench.spi.last_write_edge();
  if (receive) bench.mark_open_commands(when, Status::PathDown);
  bench.loosen_link_counters();
  bench.kernel.run_for(5 * kUs);
  bool ok = bench.wait_replies(300 * kUs);
  return recover(bench) && ok;
}

bool reset_link_rx(Bench& bench) { return reset_link(bench, true); }
bool reset_link_tx(Bench& bench) { return reset_link(bench, false); }

// review row 12: the late completion of a read issued before a core reset
bool core_reset_in_flight(Bench& bench) {
  bench.shelf.config().shuffle = Shuffle::InOrder;
  bench.shelf.config().split = false;
  bench.shelf.hold(true);
  bench.send(4, make(bench, PiMode::Insert, false, 2));
  bench.wait_sent(10 * kUs);
  bench.kernel.run_until([&] { return bench.shelf.open_reads(4) > 0; }, bench.kernel.now() + 20 * kUs);
  bench.write(reg::kSoftReset, 1u << 9);
  bench.mark_core_reset(bench.spi.last_write_edge());
  bench.shelf.replay_open_reads();

  uint64_t before = bench.shelf.requests();
  bench.kernel.run_for(5 * kUs);
  bench.send(4, make(bench, PiMode::Insert, false, 2));
  bench.kernel.run_until([&] { return bench.shelf.requests() > before; }, bench.kernel.now() + 50 * kUs);
  bench.shelf.hold(false);
  bench.kernel.run_for(40 * kUs);
  bench.forget_vanished();
  return done(bench, 200 * kUs);
}

// review row 13: a stopped clock must not hold the core reset
bool stopped_clock_core_reset(Bench& bench) {
  bench.shelf.stop_clock();
  bench.expect_link_loss(false);
  bench.kernel.run_for(10 * kUs);
  bench.write(reg::kSoftReset, 1u << 9);
  bench.loosen_link_counters();
  bench.kernel.run_for(5 * kUs);
  uint32_t id = bench.read(reg::kId);
  if (id != reg::kIdValue) TB_ERROR("ID reads 0x%08x with the link clock stopped after a core reset", id);
  uint32_t status = bench.read(reg::kStatus);
  if (status & (1u << 16)) TB_ERROR("STATUS shows the link clock running while it is stopped");
  for (int port = 0; port < 8; ++port) bench.send(port, make(bench, PiMode::Strip, false, 1));
  bool ok = done(bench, 100 * kUs);
  bench.shelf.restart_clock();
  ok = recover(bench) && ok;

  bench.phy_tx[3]->stop_clock();
  bench.kernel.run_for(5 * kUs);
  bench.write(reg::kSoftReset, 1u << 9);
  bench.kernel.run_for(5 * kUs);
  status = bench.read(reg::kStatus);
  if ((status >> 8) & (1u << 3)) TB_ERROR("STATUS shows port 3 receive clock running while it is stopped");
  for (int port = 0; port < 8; ++port)
    if (port != 3) bench.send(port, make(bench, PiMode::Pass, false, 1));
  ok = done(bench, 200 * kUs) && ok;
  bench.phy_tx[3]->restart_clock();
  bench.kernel.run_for(5 * kUs);
  bench.send(3, make(bench, PiMode::Insert, false, 1));
  return done(bench, 200 * kUs) && ok;
}

bool spi_registers(Bench& bench) {
  auto expect = [&](uint16_t address, uint32_t want, const char* what) {
    uint32_t value = bench.read(address);
    if (value != want) TB_ERROR("%s reads 0x%08x, expected 0x%08x", what, value, want);
  };
  expect(reg::kControl, 0x3, "CONTROL");
  expect(reg::kPhyReset, 0x0, "PHY_RESET after the bring-up write");
  expect(reg::port(2, reg::kPortControl), 0x1, "PORT_CONTROL");

  // out-of-range values are ignored, unused bits read zero
  bench.write(reg::kPayloadSize, 255);
  expect(reg::kPayloadSize, bench.options.payload_size, "PAYLOAD_SIZE after writing 255");
  bench.write(reg::kPayloadSize, 1483);
  expect(reg::kPayloadSize, bench.options.payload_size, "PAYLOAD_SIZE after writing 1483");
  bench.write(reg::kControl, 0xFFFFFFFF);
  expect(reg::kControl, 0x3, "CONTROL after writing all ones");
  bench.write(reg::port(6, reg::kMacHigh), 0xFFFF02AB);
  expect(reg::port(6, reg::kMacHigh), 0x02AB, "MAC_HIGH after writing 0xFFFF02AB");
  bench.write(reg::port(6, reg::kMacHigh), uint32_t(bench.port_mac(6) >> 32));

  // a transaction that ends early has no effect
  bench.write_partial(reg::kTagTimeout, 777, 40);
  bench.write_partial(reg::kTagTimeout, 777, 55);
  expect(reg::kTagTimeout, bench.options.tag_timeout_us, "TAG_TIMEOUT after writes ended early");

  // counters are read only
  bench.write(reg::port(1, reg::kRxFrames), 1234);
  expect(reg::port(1, reg::kRxFrames), 0, "RX_FRAMES after a write");

  // commands still work at the new settings
  bench.set_payload_size(700);
  for (int port = 0; port < 8; ++port) bench.send(port, make(bench, kModes[port % 3], false, 2));
  return done(bench, 300 * kUs);
}

bool accept_control(Bench& bench) {
  bench.write(reg::port(4, reg::kPortControl), 0);
  bench.port_open[4] = false;
  bench.send(4, make(bench, PiMode::Strip, false, 1));
  bench.send(2, make(bench, PiMode::Strip, false, 1));
  bench.kernel.run_for(3 * kUs);
  // the accept bit is one of the parser's checks, like link down
  bool ok = done(bench, 100 * kUs);
  bench.write(reg::port(4, reg::kPortControl), 1);
  bench.port_open[4] = true;
  bench.write(reg::kControl, 0x2);
  bench.link_open = false;
  for (int port = 0; port < 8; ++port) bench.send(port, make(bench, PiMode::Pass, false, 1));
  ok = done(bench, 100 * kUs) && ok;
  bench.write(reg::kControl, 0x3);
  bench.link_open = true;
  for (int port = 0; port < 8; ++port) bench.send(port, make(bench, PiMode::Insert, false, 1));
  return done(bench, 200 * kUs) && ok;
}

bool reload_key(Bench& bench) {
  Time low_start = 0, low_end = 0;
  unsigned pulses = 0;
  bench.kernel.watch([&](const Pins& before) {
    if (!bench.pins.reload_n && before.reload_n) {
      low_start = bench.kernel.now();
      ++pulses;
    }
    if (bench.pins.reload_n && !before.reload_n) low_end = bench.kernel.now();
  });
  bench.write(reg::kReload, 0x5AFEB006);
  bench.write(reg::kReload, 0xB0075AFE);
  bench.kernel.run_for(3 * kUs);
  if (pulses) TB_ERROR("reload_n pulsed after a wrong key");
  bench.write(reg::kReload, 0x5AFEB007);
  Time key = bench.spi.last_write_edge();
  bench.kernel.run_for(3 * kUs);
  if (pulses != 1 || !low_end) {
    TB_ERROR("reload_n did not pulse once after the key (%u pulses)", pulses);
    return false;
  }
  double width = (double(low_end) - double(low_start)) / 1e6;
  double delay = (double(low_start) - double(key)) / 1e6;
  TB_INFO("reload_n low for %.3f us, %.3f us after the key write", width, delay);
  if (width < 1.0 || width > 2.0) TB_ERROR("reload_n low for %.3f us, expected at least 1 us and at most 2 us", width);
  return Log::get().errors() == 0;
}

// rate runs

struct RateRun {
  int mode;                                      // index into kModes, or -1 to change mode every 4 commands
  bool block_4k;
  uint16_t blocks;
  unsigned backlog;                              // commands kept open or queued per port
  Time length;
  Time latency = 20 * kUs;
  Time window = 0;                               // oldest read of each group held to this window
};

// host latency plus the return time of the window that the interface gives the shelf controller
constexpr Time kAllowance = 75000 * kNs;

// The initiator tops up its commands at this period, which is also the reply
// time after a status frame that the interface asks of the initiator driver.
constexpr Time kInitiatorReply = 500 * kNs;

// command turnaround at the pins
struct Turnaround {
  size_t groups = 0;
  Time reply = 0;
  Time frame = 0;
  Time receive = 0;
  Time engine = 0;
  Time window = 0;
  size_t idle = 0;
  Time framing = 0;
  Time total = 0;
  Time command_time = 0;
};

// Command y of a single-block run is sent on the status frame of command y-32,
// and its second chunk is the youngest read of the group whose oldest read is
// the first chunk of command y-15. Each part of that loop is taken for every
// group after the first window, and the longest is kept. The time from the last
// piece to the data frame counts only where the port was idle before the frame,
// because elsewhere it holds the wait for the wire.
bool turnaround(Bench& bench, int port, const std::vector<std::shared_ptr<Submitted>>& issued,
                const std::vector<Time>& taken, Turnaround& longest) {
  std::vector<const Bench::WireFrame*> data, status;
  for (const auto& frame : bench.wire_frames(port)) (frame.payload ? data : status).push_back(&frame);
  if (data.size() != issued.size() || status.size() != issued.size() || taken.size() != issued.size()) {
    TB_ERROR("port %d: %zu data and %zu status frames and %zu commands taken for %zu sent, so the turnaround "
             "cannot be taken", port, data.size(), status.size(), taken.size(), issued.size());
    return false;
  }
  std::map<uint64_t, const HostRead*> reads;
  for (const HostRead& read : bench.shelf.history())
    if (read.port == port && read.attempt == 0) reads[read.sequence] = &read;

  longest.command_time = Time(data[0]->wire_bytes + status[0]->wire_bytes) * 8 * kNs;
  for (uint64_t group = 2;; ++group) {
    auto oldest = reads.find(group * 32);
    auto youngest = reads.find(group * 32 + 31);
    if (oldest == reads.end() || youngest == reads.end()) break;
    size_t first = oldest->second->command;
    size_t last = youngest->second->command;
    Time end = bench.shelf.group_end(port, group);
    if (end == kNever || oldest->second->chunk != 0 || last != first + 15 || last < 32) {
      TB_ERROR("port %d: group %llu does not run from command %zu to %zu, so the turnaround cannot be taken", port,
               static_cast<unsigned long long>(group), first, last);
      return false;
    }
    const Submitted& command = *issued[last];
    Time request = youngest->second->arrival;
    Time status_end = status[last - 32]->end;
    longest.reply = std::max(longest.reply, command.start - status_end);
    longest.frame = std::max(longest.frame, command.end - command.start);
    longest.receive = std::max(longest.receive, taken[last] - command.end);
    longest.engine = std::max(longest.engine, request - taken[last]);
    longest.window = std::max(longest.window, end - request);
    if (data[first]->start > status[first - 1]->end + 200 * kNs) {
      longest.framing = std::max(longest.framing, data[first]->start - end);
      ++longest.idle;
    }
    longest.total = std::max(longest.total, data[first]->start - status_end);
    ++longest.groups;
  }
  if (longest.groups == 0) {
    TB_ERROR("port %d: no group after the first window, so the turnaround cannot be taken", port);
    return false;
  }
  TB_INFO("port %d: turnaround over %zu groups, longest: reply %.3f, command frame %.3f, to the engine %.3f, "
          "to the request at the shelf %.3f, window %.3f, status to data frame %.3f us (16 command times %.3f us)",
          port, longest.groups, longest.reply / 1e6, longest.frame / 1e6, longest.receive / 1e6,
          longest.engine / 1e6, longest.window / 1e6, longest.total / 1e6, 16 * longest.command_time / 1e6);
  if (longest.idle)
    TB_INFO("port %d: last piece to data frame %.3f us at most, over %zu groups with the port idle before it", port,
            longest.framing / 1e6, longest.idle);
  else
    TB_INFO("port %d: last piece to data frame not seen, no group found the port idle", port);
  return true;
}

bool rate(Bench& bench, const RateRun& run) {
  bench.set_payload_size(1482);
  bench.shelf.config().shuffle = Shuffle::Held32;
  bench.shelf.config().latency = run.latency;
  bench.shelf.config().latency_jitter = 2 * kUs;
  bench.shelf.config().min_piece = 16;
  bench.shelf.config().max_piece = 40;
  // a window given on the command line replaces the allowance in the edge runs
  Time held = run.window && bench.shelf.config().window ? bench.shelf.config().window : run.window;
  bench.shelf.config().window = held;
  TB_INFO("rate run: %s, %s blocks, %u-block commands, %u kept per port, %.0f us of commands, host latency "
          "%.0f to %.0f us", run.mode < 0 ? "every mode in turn" : kModeNames[run.mode],
          run.block_4k ? "4,096-byte" : "512-byte", run.blocks, run.backlog, run.length / 1e6, run.latency / 1e6,
          (run.latency + 2 * kUs) / 1e6);
  if (held)
    TB_INFO("the oldest read of every group ends %.3f us after the request of the youngest", held / 1e6);

  // commands kept queued so that no port runs dry, the next one sent as soon as a status arrives
  std::array<unsigned, 8> sent{};
  std::array<std::vector<std::shared_ptr<Submitted>>, 8> issued;
  auto taken = std::make_shared<std::array<std::vector<Time>, 8>>();
  bench.kernel.watch([&kernel = bench.kernel, taken](const Pins& before) {
    unsigned rising = kernel.pins().probe_cmd_taken & ~before.probe_cmd_taken & 0xFFu;
    for (int port = 0; rising; ++port, rising >>= 1)
      if (rising & 1) (*taken)[port].push_back(kernel.now());
  });
  Time start = bench.kernel.now();
  while (bench.kernel.now() < start + run.length) {
    for (int port = 0; port < 8; ++port)
      while (bench.open_accepted(port) + bench.phy_tx[port]->queued() < run.backlog) {
        PiMode mode = kModes[run.mode < 0 ? (port + sent[port] / 4) % 3 : unsigned(run.mode)];
        issued[port].push_back(bench.send(port, make(bench, mode, run.block_4k, run.blocks)));
        ++sent[port];
      }
    bench.kernel.run_for(kInitiatorReply);
  }
  bench.shelf.last_commands_sent();
  bool ok = done(bench, 2000 * kUs);

  // Wire time of the frames (preamble, frame and 12 bytes of gap, 8 ns a byte)
  // against the span from the first one's start to the last one's end. At the
  // start every port issues 64 reads at once, and under the youngest-first shuffle
  // the oldest of them returns only after the rest of its group, so line rate is
  // judged only over the frames that start after the shelf has sent the whole
  // first window. The figure over the whole run is reported as well.
  bool fast = true;
  double worst = 100.0;
  for (int port = 0; port < 8; ++port) {
    const auto& frames = bench.wire_frames(port);
    Time settled = bench.shelf.first_window_sent(port);
    auto first = std::find_if(frames.begin(), frames.end(),
                              [settled](const Bench::WireFrame& frame) { return frame.start >= settled; });
    if (frames.empty() || settled == kNever || first == frames.end()) {
      TB_ERROR("port %d: no frame after the first window was sent (%zu frames)", port, frames.size());
      fast = false;
      continue;
    }
    auto measure = [&](std::vector<Bench::WireFrame>::const_iterator from, double& percent, double& payload,
                       double& span, Time& gap, Time& gap_at) {
      uint64_t wire = 0, data = 0;
      gap = 0;
      gap_at = 0;
      for (auto it = from; it != frames.end(); ++it) {
        wire += it->wire_bytes;
        data += it->payload;
        if (it != from) {
          Time idle = it->start - std::prev(it)->end;
          if (idle > gap) {
            gap = idle;
            gap_at = std::prev(it)->end;
          }
        }
      }
      span = double(frames.back().end - from->start) * 1e-12;
      percent = 100.0 * double(wire) * 8e-9 / span;
      payload = double(data) / span / 1e6;
    };
    double all_percent, all_payload, all_span, percent, payload, span;
    Time all_gap, all_gap_at, gap, gap_at;
    measure(frames.begin(), all_percent, all_payload, all_span, all_gap, all_gap_at);
    measure(first, percent, payload, span, gap, gap_at);
    TB_INFO("port %d: %u commands, %zu frames in %.1f us, %.2f%% of line rate, payload %.1f MB/s, longest gap "
            "%.2f us at %.3f us", port, sent[port], frames.size(), all_span * 1e6, all_percent, all_payload,
            all_gap / 1e6, all_gap_at / 1e6);
    TB_INFO("port %d: after the first window (%.3f us): %zu frames in %.1f us, %.2f%% of line rate, payload "
            "%.1f MB/s, longest gap %.2f us at %.3f us", port, settled / 1e6, size_t(frames.end() - first),
            span * 1e6, percent, payload, gap / 1e6, gap_at / 1e6);
    double window = bench.shelf.longest_window(port) / 1e6;
    double shortest = bench.shelf.windows(port) ? bench.shelf.shortest_window(port) / 1e6 : 0.0;
    double allowance = kAllowance / 1e6;
    TB_INFO("port %d: windows %.3f to %.3f us over %llu groups (host latency and return of 32 reads), a read "
            "overtaken by up to %llu", port, shortest, window,
            static_cast<unsigned long long>(bench.shelf.windows(port)),
            static_cast<unsigned long long>(bench.shelf.longest_overtake(port)));
    if (bench.shelf.longest_overtake(port) < 31)
      TB_ERROR("port %d: no read was overtaken by 31 younger ones, so the worst shuffle was not reached", port);

    // A held run fails when the shelf goes beyond the held window or the allowance,
    // because it could then blame the sender for the shelf's delay, and when no
    // window comes within 0.2 us of the held one, because it would then not test it.
    Time allowed = std::min(held, kAllowance);
    if (held && (bench.shelf.longest_window(port) > allowed || bench.shelf.windows(port) == 0)) {
      TB_ERROR("port %d: window of %.3f us beyond the %.3f us allowed, so the run cannot judge the port", port,
               window, allowed / 1e6);
      fast = false;
    } else if (held && bench.shelf.longest_window(port) + 200 * kNs < held) {
      TB_ERROR("port %d: longest window %.3f us, short of the %.3f us allowed", port, window, held / 1e6);
      fast = false;
    }
    if (percent < 99.0 && window > allowance) {
      TB_ERROR("port %d below line rate: %.2f%% busy after the first window, with the shelf beyond the %.1f us "
               "allowance, so the run cannot judge the port", port, percent, allowance);
      fast = false;
    } else if (percent < 99.0) {
      TB_ERROR("port %d below line rate: %.2f%% busy after the first window", port, percent);
      fast = false;
    }
    Turnaround parts;
    if (held && run.blocks == 1 && !run.block_4k && !turnaround(bench, port, issued[port], (*taken)[port], parts))
      fast = false;
    worst = std::min(worst, percent);
  }
  TB_INFO("slowest port %.2f%% of line rate after the first window (pass at 99%%), payload at full frames "
          "125 x 1482 / 1538 = 120.4 MB/s", worst);
  return ok && fast;
}

constexpr Time kBlockRun = 1200 * kUs;
constexpr Time kSingleRun = 600 * kUs;

bool rate_blocks(Bench& bench) { return rate(bench, {-1, false, 32, 4, kBlockRun}); }
bool rate_single_block(Bench& bench) { return rate(bench, {-1, false, 1, 32, kSingleRun}); }
bool rate_insert(Bench& bench) { return rate(bench, {0, false, 32, 4, kBlockRun}); }
bool rate_strip(Bench& bench) { return rate(bench, {1, false, 32, 4, kBlockRun}); }
bool rate_pass(Bench& bench) { return rate(bench, {2, false, 32, 4, kBlockRun}); }
bool rate_insert_4k(Bench& bench) { return rate(bench, {0, true, 4, 4, kBlockRun}); }
bool rate_strip_4k(Bench& bench) { return rate(bench, {1, true, 4, 4, kBlockRun}); }
bool rate_pass_4k(Bench& bench) { return rate(bench, {2, true, 4, 4, kBlockRun}); }
bool rate_single_insert(Bench& bench) { return rate(bench, {0, false, 1, 32, kSingleRun}); }
bool rate_single_strip(Bench& bench) { return rate(bench, {1, false, 1, 32, kSingleRun}); }
bool rate_single_pass(Bench& bench) { return rate(bench, {2, false, 1, 32, kSingleRun}); }
// A 4,096-byte command ends with a long frame, and the sender frees its table entry up to
// about 2 us after the status frame has left, so a command sent on that status can meet
// TABLE_FULL with 32 kept open. 31 cover more than 1 ms of wire time.
bool rate_single_insert_4k(Bench& bench) { return rate(bench, {0, true, 1, 31, kSingleRun}); }
bool rate_single_strip_4k(Bench& bench) { return rate(bench, {1, true, 1, 31, kSingleRun}); }
bool rate_single_pass_4k(Bench& bench) { return rate(bench, {2, true, 1, 31, kSingleRun}); }
// the oldest read of every group at the end of the allowance
bool rate_single_insert_edge(Bench& bench) { return rate(bench, {0, false, 1, 32, kSingleRun, 20 * kUs, kAllowance}); }
bool rate_single_strip_edge(Bench& bench) { return rate(bench, {1, false, 1, 32, kSingleRun, 20 * kUs, kAllowance}); }
bool rate_single_pass_edge(Bench& bench) { return rate(bench, {2, false, 1, 32, kSingleRun, 20 * kUs, kAllowance}); }

}  // namespace

const std::vector<TestCase>& test_cases() {
  static const std::vector<TestCase> cases = {
      {"short_frames", short_frames},
      {"stalls", stalls},
      {"modes_p256", modes_p256},
      {"modes_p257", modes_p257},
      {"modes_p1482", modes_p1482},
      {"guard_errors", guard_errors},
      {"ref_tag_errors", ref_tag_errors},
      {"app_tag_errors", app_tag_errors},
      {"escape", escape},
      {"link_crc_retry", link_crc_retry},
      {"retries_exhausted", retries_exhausted},
      {"lost_piece_timeout", lost_piece_timeout},
      {"burst_over_three_pieces", burst_over_three_pieces},
      {"stale_after_bad_crc", stale_after_bad_crc},
      {"stale_event_after_bad_crc", stale_event_after_bad_crc},
      {"late_piece_after_timeout", late_piece_after_timeout},
      {"reuse_after_retries", reuse_after_retries},
      {"link_loss_in_flight", link_loss_in_flight},
      {"back_to_back_marks", back_to_back_marks},
      {"timeout_at_completion", timeout_at_completion},
      {"tag_timeout_minimum", tag_timeout_minimum},
      {"malformed", malformed},
      {"table_full", table_full},
      {"open_boundary", open_boundary},
      {"link_clock_stop", link_clock_stop},
      {"link_clock_stop_4k", link_clock_stop_4k},
      {"framing_lost", framing_lost},
      {"framing_lost_4k", framing_lost_4k},
      {"clock_stop_after_piece", clock_stop_after_piece},
      {"header_flip_complete_slot", header_flip_complete_slot},
      {"reset_rx", reset_rx},
      {"reset_tx", reset_tx},
      {"reset_tx_after_status", reset_tx_after_status},
      {"rejection_behind_frame", rejection_behind_frame},
      {"tx_reset_in_flush", tx_reset_in_flush},
      {"reset_core", reset_core},
      {"reset_link_rx", reset_link_rx},
      {"reset_link_tx", reset_link_tx},
      {"core_reset_in_flight", core_reset_in_flight},
      {"stopped_clock_core_reset", stopped_clock_core_reset},
      {"spi_registers", spi_registers},
      {"accept_control", accept_control},
      {"reload_key", reload_key},
      {"rate_blocks", rate_blocks},
      {"rate_single_block", rate_single_block},
      {"rate_insert", rate_insert},
      {"rate_strip", rate_strip},
      {"rate_pass", rate_pass},
      {"rate_insert_4k", rate_insert_4k},
      {"rate_strip_4k", rate_strip_4k},
      {"rate_pass_4k", rate_pass_4k},
      {"rate_single_insert", rate_single_insert},
      {"rate_single_strip", rate_single_strip},
      {"rate_single_pass", rate_single_pass},
      {"rate_single_insert_4k", rate_single_insert_4k},
      {"rate_single_strip_4k", rate_single_strip_4k},
      {"rate_single_pass_4k", rate_single_pass_4k},
      {"rate_single_insert_edge", rate_single_insert_edge},
      {"rate_single_strip_edge", rate_single_strip_edge},
      {"rate_single_pass_edge", rate_single_pass_edge},
  };
  return cases;
}

}  // namespace tb

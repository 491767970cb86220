#include "tests.h"

#include "mdio.h"

#include <algorithm>
#include <cmath>
#include <iterator>
#include <map>
#include <set>
#include <string>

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
      case 0: f.flags = 0xFB; break;                         // PI mode 3 with volume 31
      case 1: f.flags = 0x03; break;                         // PI mode 3
      case 2: f.lba |= 1ull << 48; break;                    // LBA bits 63..48
      default: f.block_count = 0; break;
    }
    raw(f, uint16_t(fields.cid + 1));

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

// Every port keeps 32 single-block commands open, and whenever the last data frame of
// a command starts it aims one more command to end near that command's status frame,
// at an offset that steps from 40 ns before the frame's end to 40 ns beyond the window.
// A command that meets TABLE_FULL is replaced at once, so the table is full again
// before the next aim. The window allows either answer, and the test fails unless
// both were seen there.
bool table_window(Bench& bench) {
  constexpr Time kCommandWire = (8 + 64) * 8 * kNs;
  constexpr Time kStatusWire = (8 + 64) * 8 * kNs;
  constexpr unsigned kSteps = 39;
  bench.write(reg::kTagTimeout, kFullLoadTagTimeout);
  bench.shelf.config().latency = 1 * kUs;
  bench.shelf.config().latency_jitter = 1 * kUs;

  struct Aim {
    std::shared_ptr<Submitted> command;
    Time status_end = 0;
  };
  std::array<unsigned, 8> aims{};
  std::array<unsigned, 8> sent{};
  std::array<std::shared_ptr<Aim>, 8> current;
  std::vector<std::shared_ptr<Aim>> all;

  Time start = bench.kernel.now();
  while (bench.kernel.now() < start + 160 * kUs) {
    for (int port = 0; port < 8; ++port) {
      if (current[port]) {
        if (!current[port]->command->decided) continue;
        bench.phy_tx[port]->set_start_gate(nullptr);
        current[port].reset();
      }
      PiMode mode = kModes[(port + sent[port]) % 3];
      ++sent[port];
      if (bench.open_accepted(port) + bench.phy_tx[port]->queued() < 32) {
        bench.send(port, make(bench, mode, false, 1));
        continue;
      }

      // the status frame follows the last data frame after the 12-byte gap
      auto aim = std::make_shared<Aim>();
      int64_t offset = (int64_t((aims[port] * 7 + unsigned(port) * 3) % kSteps) * 10 - 40) * int64_t(kNs);
      ++aims[port];
      PhyReceiver& receiver = *bench.phy_rx[port];
      bench.phy_tx[port]->set_start_gate([&bench, &receiver, aim, offset, kCommandWire, kStatusWire] {
        if (!aim->status_end) {
          const rrs::Bytes& bytes = receiver.bytes_so_far();
          if (!receiver.in_frame() || bytes.size() < 40 || bytes[8 + 14] != 0x12 || !(bytes[8 + 15] & 1)) return false;
          unsigned length = unsigned(bytes[8 + 22]) << 8 | bytes[8 + 23];
          aim->status_end = receiver.frame_start() + Time(8 + 32 + length + 4) * 8 * kNs + 96 * kNs + kStatusWire;
        }
        return int64_t(bench.kernel.now()) >= int64_t(aim->status_end) + offset - int64_t(kCommandWire);
      });
      aim->command = bench.send(port, make(bench, mode, false, 1));
      current[port] = aim;
      all.push_back(aim);
    }
    bench.kernel.run_for(200 * kNs);
  }
  for (int port = 0; port < 8; ++port) bench.phy_tx[port]->set_start_gate(nullptr);
  bool ok = done(bench, 900 * kUs);

  // the answers against the offset from the status frame
  unsigned inside = 0;
  std::array<unsigned, 2> answers{};
  std::array<unsigned, 2> outside{};
  std::array<Time, 2> earliest{kNever, kNever};
  std::array<Time, 2> latest{};
  for (const auto& aim : all) {
    const Submitted& command = *aim->command;
    if (!command.answer_free) {
      ++outside[command.offered == rrs::Offered::Accepted];
      continue;
    }
    ++inside;
    bool accepted = command.offered == rrs::Offered::Accepted;
    ++answers[accepted];
    earliest[accepted] = std::min(earliest[accepted], command.window_offset);
    latest[accepted] = std::max(latest[accepted], command.window_offset);
  }
  TB_INFO("%zu commands aimed, %u inside the window: %u TABLE_FULL (%.1f to %.1f ns after the status frame), "
          "%u accepted (%.1f to %.1f ns)", all.size(), inside, answers[0], answers[0] ? earliest[0] / 1e3 : 0.0,
          latest[0] / 1e3, answers[1], answers[1] ? earliest[1] / 1e3 : 0.0, latest[1] / 1e3);
  TB_INFO("outside the window, where the answer is fixed: %u TABLE_FULL, %u accepted", outside[0], outside[1]);
  if (bench.window_answers(false) + bench.window_answers(true) != inside)
    TB_ERROR("%u window answers taken from the probe, %u of the aimed commands inside the window",
             bench.window_answers(false) + bench.window_answers(true), inside);
  if (!answers[0] || !answers[1]) {
    TB_ERROR("only %s was seen inside the window", answers[1] ? "acceptance" : "TABLE_FULL");
    ok = false;
  }
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok && Log::get().errors() == 0;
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

// MDIO frames at the pins, against PHYs at addresses 5 and 9 on the shared line

bool mdio_frames(Bench& bench) {
  MdioPhys phys(bench.kernel, {5, 9});
  phys.reg(5, 2) = 0x8001;
  phys.reg(5, 3) = 0x7FFE;

  // Every data bit is read as a one and as a zero, and the bit 15 of each read differs from
  // the bit 0 read before it (MDIO_STATUS is zero after reset). Address 17 has no PHY, so its
  // read is the pull-up's 0xFFFF. Each access is the frame that it must put on the line.
  const std::vector<MdioPhys::Frame> accesses = {
      {false, 9, 4, 0x1DE1}, {true, 5, 2, 0x8001}, {true, 5, 3, 0x7FFE}, {true, 17, 1, 0xFFFF},
      {true, 9, 4, 0x1DE1}};

  for (size_t n = 0; n < accesses.size(); ++n) {
    const MdioPhys::Frame& access = accesses[n];
    uint32_t command = (1u << 31) | (uint32_t(access.read) << 30) | (access.phy << 21) | (access.reg << 16) |
                       (access.read ? 0u : access.data);
    bench.write(reg::kMdioCommand, command);
    uint32_t status = bench.read(reg::kMdioStatus);
    if (!(status >> 31)) TB_ERROR("MDIO_STATUS 0x%08x right after the start of frame %zu, busy expected", status, n);
    if (n == 0) {
      // a write while busy is ignored
      bench.write(reg::kMdioCommand, (1u << 31) | (9u << 21) | (5u << 16) | 0xFFFF);
      uint32_t held = bench.read(reg::kMdioCommand);
      if (held != command) TB_ERROR("MDIO_COMMAND reads 0x%08x while busy, expected 0x%08x", held, command);
    }
    int polls = 0;
    do {
      status = bench.read(reg::kMdioStatus);
    } while ((status >> 31) && ++polls < 40);
    if (status >> 31) {
      TB_ERROR("MDIO_STATUS still busy after %d reads since the start of frame %zu", polls + 1, n);
      return false;
    }
    if (status & 0x7FFF0000u) TB_ERROR("MDIO_STATUS 0x%08x has bits 30 to 16 set", status);
    if (access.read && (status & 0xFFFF) != access.data)
      TB_ERROR("MDIO_STATUS read data 0x%04x from PHY %u register %u, expected 0x%04x", status & 0xFFFF,
               access.phy, access.reg, access.data);
    uint32_t readback = bench.read(reg::kMdioCommand);
    if (readback != (command & 0x7FFFFFFFu))
      TB_ERROR("MDIO_COMMAND reads 0x%08x after frame %zu, expected 0x%08x", readback, n,
               command & 0x7FFFFFFFu);

    if (phys.frames().size() != n + 1) {
      TB_ERROR("%zu MDIO frames on the line after %zu commands", phys.frames().size(), n + 1);
      return false;
    }
    const MdioPhys::Frame& frame = phys.frames().back();
    if (frame.read != access.read || frame.phy != access.phy || frame.reg != access.reg ||
        (!access.read && frame.data != access.data))
      TB_ERROR("MDIO frame %zu is a %s of PHY %u register %u data 0x%04x, expected a %s of PHY %u register %u",
               n, frame.read ? "read" : "write", frame.phy, frame.reg, frame.data,
               access.read ? "read" : "write", access.phy, access.reg);
  }
  if (phys.reg(9, 4) != 0x1DE1 || phys.reg(9, 5) != 0)
    TB_ERROR("PHY 9 registers 4 and 5 hold 0x%04x and 0x%04x, expected 0x1DE1 and 0", phys.reg(9, 4),
             phys.reg(9, 5));
  if (phys.stray_edges()) TB_ERROR("%u rising MDC edges outside frames", phys.stray_edges());
  TB_INFO("%zu MDIO frames, %u rising MDC edges", phys.frames().size(), phys.rising_edges());
  return Log::get().errors() == 0;
}

// volumes, reference-tag offsets and tag-error logs

rrs::Command volume_command(Bench& bench, PiMode mode, bool block_4k, uint16_t blocks, unsigned volume,
                            uint16_t mask = 0xFFFF) {
  rrs::Command command = make(bench, mode, block_4k, blocks, mask);
  command.fields.set_volume(volume);
  return command;
}

uint32_t low32(uint64_t value) { return static_cast<uint32_t>(value); }

// The frames each port sends, kept beside the bench's own comparison so that a test can
// hold a reply against the interface rules without the model.
class Capture {
 public:
  explicit Capture(Bench& bench) : bench_(bench) {
    for (int port = 0; port < 8; ++port) {
      previous_[port] = bench.phy_rx[port]->on_frame;
      bench.phy_rx[port]->on_frame = [this, port](const rrs::Bytes& bytes, Time start, Time end) {
        take(port, bytes);
        previous_[port](bytes, start, end);
      };
    }
  }
  ~Capture() {
    for (int port = 0; port < 8; ++port) bench_.phy_rx[port]->on_frame = previous_[port];
  }
  Capture(const Capture&) = delete;
  Capture& operator=(const Capture&) = delete;

  // the status frames of one command, normally exactly one
  std::vector<rrs::Frame> statuses(int port, uint16_t cid) const {
    auto it = replies_.find({port, cid});
    return it == replies_.end() ? std::vector<rrs::Frame>{} : it->second.statuses;
  }

  // the data payload from offset 0 up to the first gap
  rrs::Bytes payload(int port, uint16_t cid) const {
    rrs::Bytes bytes;
    auto it = replies_.find({port, cid});
    if (it == replies_.end()) return bytes;
    for (const auto& [offset, data] : it->second.data) {
      if (offset != bytes.size()) break;
      bytes.insert(bytes.end(), data.begin(), data.end());
    }
    return bytes;
  }

 private:
  struct Reply {
    std::map<uint32_t, rrs::Bytes> data;
    std::vector<rrs::Frame> statuses;
  };

  void take(int port, const rrs::Bytes& bytes) {
    rrs::Frame frame = rrs::parse_frame(bytes);
    if (!frame.fcs_ok) return;
    Reply& reply = replies_[{port, frame.cid}];
    if (frame.type == 2) reply.data[frame.payload_offset] = frame.payload;
    if (frame.type == 3) reply.statuses.push_back(frame);
  }

  Bench& bench_;
  std::array<std::function<void(const rrs::Bytes&, Time, Time)>, 8> previous_;
  std::map<std::pair<int, uint16_t>, Reply> replies_;
};

bool expect_status(const Capture& capture, const Submitted& sent, Status status, uint32_t good_bytes,
                   uint32_t detail) {
  uint16_t cid = sent.command.fields.cid;
  std::vector<rrs::Frame> seen = capture.statuses(sent.port, cid);
  if (seen.size() != 1) {
    TB_ERROR("port %d command 0x%04x: %zu status frames, expected one", sent.port, cid, seen.size());
    return false;
  }
  const rrs::Frame& frame = seen.front();
  if (frame.status == status && frame.good_bytes == good_bytes && frame.detail == detail) return true;
  TB_ERROR("port %d command 0x%04x: status %s, good bytes %u, detail 0x%08x, expected %s, %u, 0x%08x", sent.port,
           cid, rrs::status_name(frame.status), frame.good_bytes, frame.detail, rrs::status_name(status),
           good_bytes, detail);
  return false;
}

// The PI fields of a verify-and-pass reply. The guard and application tag leave as the host
// stored them and the reference tag becomes low32(LBA + i), except in an escape block, which
// leaves whole. Only the blocks in the payload received are checked, and at least `blocks`
// must be there.
bool expect_pass_fields(const Capture& capture, const Submitted& sent, uint32_t stored_offset, uint32_t blocks) {
  const rrs::ReadCommand& fields = sent.command.fields;
  unsigned data_bytes = rrs::block_data_bytes(fields);
  unsigned block_bytes = data_bytes + rrs::kPiBytes;
  rrs::Bytes payload = capture.payload(sent.port, fields.cid);
  uint32_t received = uint32_t(payload.size() / block_bytes);
  if (received < blocks) {
    TB_ERROR("port %d command 0x%04x: %u blocks received, expected %u", sent.port, fields.cid, received, blocks);
    return false;
  }

  bool ok = true;
  for (uint32_t block = 0; block < received; ++block) {
    const uint8_t* data = payload.data() + size_t(block) * block_bytes;
    const uint8_t* pi = data + data_bytes;
    uint8_t faults = 0;
    auto fault = sent.command.block_faults.find(block);
    if (fault != sent.command.block_faults.end()) faults = fault->second;

    uint16_t guard = rrs::crc16_t10dif(data, data_bytes);
    if (faults & rrs::kFaultGuard) guard ^= 0x0101;
    uint16_t app_tag = fields.app_tag;
    if (faults & rrs::kFaultAppTag) app_tag ^= fields.app_mask ? uint16_t(fields.app_mask & -fields.app_mask) : 1;
    bool escape = faults & rrs::kFaultEscape;
    if (escape) app_tag = 0xFFFF;
    uint32_t stored = low32(fields.lba + block) + stored_offset;
    if (faults & rrs::kFaultRefTag) stored ^= 1;
    uint32_t ref_tag = escape ? stored : low32(fields.lba + block);

    uint16_t seen_guard = uint16_t(pi[0] << 8 | pi[1]);
    uint16_t seen_app = uint16_t(pi[2] << 8 | pi[3]);
    uint32_t seen_ref = uint32_t(pi[4]) << 24 | uint32_t(pi[5]) << 16 | uint32_t(pi[6]) << 8 | pi[7];
    if (seen_guard != guard || seen_app != app_tag || seen_ref != ref_tag) {
      TB_ERROR("port %d command 0x%04x block %u%s: PI %04x %04x %08x, expected %04x %04x %08x", sent.port,
               fields.cid, block, escape ? " (escape)" : "", seen_guard, seen_app, seen_ref, guard, app_tag,
               ref_tag);
      ok = false;
    }
  }
  return ok;
}

// one tag-error log entry as the interface lays it out
struct TagEntry {
  unsigned kind = 0;
  uint16_t cid = 0;
  unsigned volume = 0;
  uint32_t block = 0;
  uint32_t expected = 0;
  uint32_t received = 0;

  std::array<uint32_t, 4> words() const {
    return {uint32_t(cid) | uint32_t(volume) << 16 | uint32_t(kind) << 24, block, expected, received};
  }
};

// a reference-tag error of a block stored under stored_offset while the engine held offset
TagEntry reference_entry(const Submitted& sent, uint32_t block, uint32_t offset, uint32_t stored_offset) {
  const rrs::ReadCommand& fields = sent.command.fields;
  uint32_t stored = low32(fields.lba + block) + stored_offset;
  auto fault = sent.command.block_faults.find(block);
  if (fault != sent.command.block_faults.end() && (fault->second & rrs::kFaultRefTag)) stored ^= 1;
  return {1, fields.cid, fields.volume(), block, low32(fields.lba + block) + offset, stored};
}

TagEntry application_entry(const Submitted& sent, uint32_t block) {
  const rrs::ReadCommand& fields = sent.command.fields;
  uint16_t received = fields.app_tag ^ (fields.app_mask ? uint16_t(fields.app_mask & -fields.app_mask) : 1);
  return {2, fields.cid, fields.volume(), block, uint32_t(fields.app_mask) << 16 | fields.app_tag, received};
}

// The count and all 16 entry words, read straight from the registers: min(count, 4) entries
// oldest first, every word of the others zero, and bits 31 to 16 of the count zero.
bool expect_log(Bench& bench, int port, uint32_t count, const std::vector<TagEntry>& kept) {
  uint32_t seen_count = bench.read(reg::tag_log(port, reg::kTagLogCount));
  std::array<uint32_t, 16> seen{};
  for (unsigned word = 0; word < 16; ++word)
    seen[word] = bench.read(reg::tag_log(port, reg::tag_entry(word / 4, word % 4)));

  bool ok = seen_count == count;
  if (!ok) TB_ERROR("port %d TAG_LOG_COUNT reads 0x%08x, expected %u", port, seen_count, count);
  for (unsigned entry = 0; entry < rrs::kTagLogEntries; ++entry) {
    std::array<uint32_t, 4> want{};
    if (entry < kept.size()) want = kept[entry].words();
    bool same = std::equal(want.begin(), want.end(), seen.begin() + 4 * entry);
    if (!same)
      TB_ERROR("port %d tag log entry %u reads %08x %08x %08x %08x, expected %08x %08x %08x %08x", port, entry,
               seen[4 * entry], seen[4 * entry + 1], seen[4 * entry + 2], seen[4 * entry + 3], want[0], want[1],
               want[2], want[3]);
    ok = ok && same;
  }
  return ok;
}

uint32_t read_counter(Bench& bench, int port, uint16_t counter) {
  return bench.read(reg::port(port, uint16_t(reg::kRxFrames + counter)));
}

constexpr uint16_t kRefTagErrors = 8;
constexpr uint16_t kAppTagErrors = 9;

// Non-zero offsets on volume 0 and three others, both engines, both block sizes. The host
// stores every tag under its volume's offset, so every command must end GOOD.
bool remap(Bench& bench, PiMode mode) {
  bench.set_payload_size(mode == PiMode::Strip ? 333 : 1001);
  const unsigned volumes[4] = {0, 5, 17, 31};
  const uint32_t offsets[4] = {0x00000001, 0x80000000, 0x12345678, 0xFFFF0000};
  for (int i = 0; i < 4; ++i) bench.write_offset(volumes[i], offsets[i]);

  Capture capture(bench);
  std::vector<std::pair<std::shared_ptr<Submitted>, uint32_t>> sent;
  for (int round = 0; round < 2; ++round)
    for (int port = 0; port < 8; ++port) {
      int i = (port + round) % 4;
      bool block_4k = (port + round) % 3 == 2;
      auto command = volume_command(bench, mode, block_4k, uint16_t(block_4k ? 2 : 5), volumes[i]);
      sent.push_back({bench.send(port, command), offsets[i]});
    }
  bool ok = done(bench, 600 * kUs);

  for (const auto& [command, offset] : sent) {
    uint32_t blocks = command->command.fields.block_count;
    uint32_t bytes = blocks * rrs::output_block_bytes(command->command.fields);
    ok = expect_status(capture, *command, Status::Good, bytes, 0) && ok;
    if (mode == PiMode::Pass) ok = expect_pass_fields(capture, *command, offset, blocks) && ok;
  }
  for (int i = 0; i < 4; ++i) ok = bench.check_offset(volumes[i]) && ok;
  return ok && Log::get().errors() == 0;
}

bool remap_strip(Bench& bench) { return remap(bench, PiMode::Strip); }
bool remap_pass(Bench& bench) { return remap(bench, PiMode::Pass); }

// low32(LBA + i) + offset[v] taken modulo 2^32: sums that carry out of bit 31, LBAs whose
// low half wraps inside the command, offset 0xFFFFFFFF, and a mismatch after the wrap
bool remap_wrap(Bench& bench) {
  bench.set_payload_size(777);
  bench.write_offset(3, 0x00000010);
  bench.write_offset(12, 0x80000010);
  bench.write_offset(29, 0xFFFFFFFF);

  struct Case {
    int port;
    PiMode mode;
    bool block_4k;
    uint16_t blocks;
    unsigned volume;
    uint64_t lba;
    uint32_t offset;
  };
  const Case cases[] = {
      {0, PiMode::Strip, false, 8, 3, 0x00001234FFFFFFFCull, 0x00000010},
      {4, PiMode::Pass, false, 8, 3, 0x00005678FFFFFFFAull, 0x00000010},
      {1, PiMode::Pass, false, 4, 12, 0x000000017FFFFFF0ull, 0x80000010},
      {5, PiMode::Strip, true, 3, 12, 0x00000002FFFFFFFFull, 0x80000010},
      {2, PiMode::Pass, true, 2, 29, 0x0000000300000000ull, 0xFFFFFFFF},
      {6, PiMode::Strip, false, 5, 29, 0x0000BEEFFFFFFFFEull, 0xFFFFFFFF},
  };
  Capture capture(bench);
  std::vector<std::pair<std::shared_ptr<Submitted>, const Case*>> sent;
  for (const Case& c : cases) {
    rrs::Command command = bench.command(c.mode, c.block_4k, c.lba, c.blocks, uint16_t(0x2000 + c.port));
    command.fields.set_volume(c.volume);
    sent.push_back({bench.send(c.port, command), &c});
  }

  // every stored tag of this one carries out of bit 31
  rrs::Command faulty = bench.command(PiMode::Pass, false, 0x00002222FFFFFFF8ull, 7, 0x3333);
  faulty.fields.set_volume(3);
  faulty.block_faults[5] = rrs::kFaultRefTag;
  auto failing = bench.send(7, faulty);
  bool ok = done(bench, 600 * kUs);

  for (const auto& [command, c] : sent) {
    uint32_t bytes = c->blocks * rrs::output_block_bytes(command->command.fields);
    ok = expect_status(capture, *command, Status::Good, bytes, 0) && ok;
    if (c->mode == PiMode::Pass) ok = expect_pass_fields(capture, *command, c->offset, c->blocks) && ok;
  }
  TagEntry entry = reference_entry(*failing, 5, 0x10, 0x10);
  if (entry.expected != 0x0000000D) TB_ERROR("the wrapped case is not the one meant: expected tag 0x%08x", entry.expected);
  ok = expect_status(capture, *failing, Status::RefTag, 5 * 520, entry.received) && ok;
  ok = expect_pass_fields(capture, *failing, 0x10, 2) && ok;
  ok = expect_log(bench, 7, 1, {entry}) && ok;
  return ok && Log::get().errors() == 0;
}

// A reference tag that misses the remapped value ends the command REF_TAG with the received
// tag in the detail, counts once in REF_TAG_ERRORS and leaves one log entry with the stored
// form that was checked.
bool remap_ref_mismatch(Bench& bench) {
  bench.set_payload_size(500);
  const uint32_t x = 0x0BAD0000, y = 0x70000001;
  bench.write_offset(7, x);
  bench.write_offset(20, y);

  Capture capture(bench);
  struct Case {
    int port;
    std::shared_ptr<Submitted> sent;
    uint32_t block;
    uint32_t offset;
    uint32_t stored;
  };
  std::vector<Case> cases;
  auto add = [&](int port, PiMode mode, bool block_4k, uint16_t blocks, unsigned volume, uint32_t offset,
                 uint32_t stored, int fault_block, uint32_t failing) {
    rrs::Command command = volume_command(bench, mode, block_4k, blocks, volume);
    command.stored_offset = stored;
    if (fault_block >= 0) command.block_faults[uint32_t(fault_block)] = rrs::kFaultRefTag;
    cases.push_back({port, bench.send(port, command), failing, offset, stored});
  };

  // stored under the right offset with one tag off by one, in a block split across frames
  add(2, PiMode::Strip, false, 4, 7, x, x, 2, 2);
  // the host's tags not remapped at all
  add(6, PiMode::Pass, false, 3, 7, x, 0, -1, 0);
  // stored under another volume's offset
  add(3, PiMode::Pass, true, 2, 20, y, x, -1, 0);
  add(5, PiMode::Strip, false, 3, 20, y, y, 1, 1);
  // a good command behind each on the same port
  for (int port : {2, 3, 5, 6}) bench.send(port, volume_command(bench, PiMode::Strip, false, 2, 7));
  bool ok = done(bench, 600 * kUs);

  for (const Case& c : cases) {
    const rrs::ReadCommand& fields = c.sent->command.fields;
    TagEntry entry = reference_entry(*c.sent, c.block, c.offset, c.stored);
    uint32_t good = c.block * rrs::output_block_bytes(fields);
    ok = expect_status(capture, *c.sent, Status::RefTag, good, entry.received) && ok;
    if (fields.pi_mode() == PiMode::Pass) ok = expect_pass_fields(capture, *c.sent, c.stored, 0) && ok;
    uint32_t errors = read_counter(bench, c.port, kRefTagErrors);
    if (errors != 1) TB_ERROR("port %d REF_TAG_ERRORS reads %u, expected 1", c.port, errors);
    ok = expect_log(bench, c.port, 1, {entry}) && errors == 1 && ok;
    ok = bench.expect_tag_log(c.port) && ok;
  }
  return ok && Log::get().errors() == 0;
}

// An offset write while commands of its volume are open. A command whose data has started
// to leave keeps the old value for every block. One whose frame ends after the write's 56th
// SCK edge takes the new value. One open at the write may take either, never both: the host
// stores its tags under one value, so a switch inside the command ends it REF_TAG on a later
// block, which neither reply has.
bool remap_offset_in_flight(Bench& bench) {
  constexpr unsigned kVolume = 9;
  const uint32_t values[4] = {0x00A00000, 0x00B00001, 0x00C00002, 0x00D00003};
  bench.set_payload_size(1482);
  bench.write_offset(kVolume, values[0]);
  Capture capture(bench);
  bool ok = true;

  // in service: a data frame has left before the write
  std::vector<std::shared_ptr<Submitted>> serving;
  for (int port : {1, 5})
    serving.push_back(bench.send(port, volume_command(bench, port == 1 ? PiMode::Strip : PiMode::Pass, false, 40,
                                                      kVolume)));
  bool started = bench.kernel.run_until([&] { return bench.data_bytes(1) > 0 && bench.data_bytes(5) > 0; },
                                        bench.kernel.now() + 100 * kUs);
  if (!started) TB_ERROR("no data frame before the offset write");
  bench.write_offset(kVolume, values[1]);
  ok = done(bench, 600 * kUs) && ok;
  for (const auto& command : serving) {
    ok = expect_status(capture, *command, Status::Good, 40 * rrs::output_block_bytes(command->command.fields), 0) && ok;
    if (command->offered != rrs::Offered::Accepted) continue;
    std::vector<uint32_t> taken = bench.model.port(command->port).offset_choices(command->index);
    if (taken.size() != 1 || taken.front() != values[0])
      TB_ERROR("port %d command in service at the write did not keep the old offset", command->port);
  }

  // after the write: the new value, whatever the host stored
  std::vector<std::pair<std::shared_ptr<Submitted>, bool>> later;
  for (int port : {1, 5}) {
    later.push_back({bench.send(port, volume_command(bench, PiMode::Strip, false, 3, kVolume)), true});
    rrs::Command old = volume_command(bench, PiMode::Pass, false, 3, kVolume);
    old.stored_offset = values[0];
    later.push_back({bench.send(port, old), false});
  }
  ok = done(bench, 300 * kUs) && ok;
  for (const auto& [command, good] : later) {
    const rrs::ReadCommand& fields = command->command.fields;
    if (good)
      ok = expect_status(capture, *command, Status::Good, 3 * 512, 0) && ok;
    else
      ok = expect_status(capture, *command, Status::RefTag, 0, low32(fields.lba) + values[0]) && ok;
  }

  // open at the write with the host held
  bench.shelf.hold(true);
  std::vector<std::shared_ptr<Submitted>> open;
  for (int port : {2, 6})
    open.push_back(bench.send(port, volume_command(bench, port == 2 ? PiMode::Pass : PiMode::Strip, false, 6, kVolume)));
  bench.wait_sent(10 * kUs);
  bench.kernel.run_for(2 * kUs);
  bench.write_offset(kVolume, values[2]);
  bench.shelf.hold(false);
  ok = done(bench, 300 * kUs) && ok;
  for (const auto& command : open) {
    std::vector<rrs::Frame> statuses = capture.statuses(command->port, command->command.fields.cid);
    TB_INFO("port %d command open at the write ended %s", command->port,
            statuses.empty() ? "without a status" : rrs::status_name(statuses.front().status));
  }

  // Frames aimed to end at given times from the write's last SCK edge. The write starts at
  // once with the master idle, so that edge falls 50 ns + 55 SCK periods after the call, and
  // a 64-byte command frame with its preamble lasts 72 byte times from its first symbol.
  struct Aim {
    int port;
    int64_t after_ns;
  };
  const Aim aims[] = {{3, 16}, {7, 100}, {0, 1000}, {4, -200}};
  constexpr Time kFrame = 72 * 8 * kNs;
  bench.kernel.run_for(1 * kUs);
  Time edge = bench.kernel.now() + 50 * kNs + 55 * SpiMaster::kPeriod;
  std::vector<std::shared_ptr<Submitted>> aimed;
  for (const Aim& aim : aims) {
    Time start = Time(int64_t(edge) + aim.after_ns * int64_t(kNs)) - kFrame;
    bench.phy_tx[aim.port]->set_start_gate([&bench, start] { return bench.kernel.now() >= start; });
    rrs::Command command = volume_command(bench, PiMode::Strip, false, 4, kVolume);
    // stored under the new value, except the one that may take either
    command.stored_offset = aim.after_ns > 0 ? values[3] : values[2];
    aimed.push_back(bench.send(aim.port, command));
  }
  bench.write_offset(kVolume, values[3]);
  Time taken = bench.spi.last_write_edge();
  if (taken != edge) TB_ERROR("the write's last SCK edge came at %.3f us, aimed at %.3f us", taken / 1e6, edge / 1e6);
  bench.kernel.run_until([&] {
    for (const auto& command : aimed)
      if (!command->decided) return false;
    return true;
  }, bench.kernel.now() + 10 * kUs);
  for (const Aim& aim : aims) bench.phy_tx[aim.port]->set_start_gate(nullptr);
  ok = done(bench, 300 * kUs) && ok;

  for (size_t i = 0; i < aimed.size(); ++i) {
    const Submitted& command = *aimed[i];
    double after = (double(command.end) - double(taken)) / 1e3;
    std::vector<rrs::Frame> statuses = capture.statuses(command.port, command.command.fields.cid);
    TB_INFO("port %d command frame ends %.1f ns after the write's last SCK edge (aimed %lld ns), %s", command.port,
            after, static_cast<long long>(aims[i].after_ns),
            statuses.empty() ? "no status" : rrs::status_name(statuses.front().status));
    if (std::fabs(after - double(aims[i].after_ns)) > 12.0)
      TB_ERROR("port %d command frame missed its aim by %.1f ns", command.port, after - double(aims[i].after_ns));
    if (aims[i].after_ns > 0) ok = expect_status(capture, command, Status::Good, 4 * 512, 0) && ok;
  }
  return ok && Log::get().errors() == 0;
}

// Every volume number with its own offset, in every mode. A volume taken from the wrong
// bits reads another volume's offset and fails its tags; insert mode ignores the offset.
bool volume_numbers(Bench& bench) {
  bench.set_payload_size(600);
  std::array<uint32_t, 32> offsets{};
  for (unsigned volume = 0; volume < 32; ++volume) {
    offsets[volume] = 0x01000001u * (volume + 1) ^ (volume << 20);
    bench.write_offset(volume, offsets[volume]);
  }
  for (unsigned volume = 0; volume < 32; ++volume) {
    uint32_t value = bench.read(uint16_t(reg::kRefOffset + volume));
    if (value != offsets[volume])
      TB_ERROR("REF_OFFSET[%u] reads 0x%08x, wrote 0x%08x", volume, value, offsets[volume]);
  }

  Capture capture(bench);
  std::vector<std::shared_ptr<Submitted>> sent;
  for (unsigned volume = 0; volume < 32; ++volume) {
    int port = int(volume % 8);
    PiMode mode = kModes[(volume / 8 + volume) % 3];
    bool block_4k = volume % 7 == 3;
    sent.push_back(bench.send(port, volume_command(bench, mode, block_4k, uint16_t(block_4k ? 1 : 2), volume)));
  }
  bool ok = done(bench, 600 * kUs);

  for (const auto& command : sent) {
    const rrs::ReadCommand& fields = command->command.fields;
    uint32_t bytes = fields.block_count * rrs::output_block_bytes(fields);
    ok = expect_status(capture, *command, Status::Good, bytes, 0) && ok;
    if (fields.pi_mode() == PiMode::Pass)
      ok = expect_pass_fields(capture, *command, offsets[fields.volume()], fields.block_count) && ok;
  }

  // the read requests carry the volume in bits 26 to 22
  std::array<unsigned, 32> reads{};
  for (const HostRead& read : bench.shelf.history()) {
    const Submitted* owner = nullptr;
    for (const auto& command : sent)
      if (command->port == read.port && command->index == read.command) owner = command.get();
    if (!owner) continue;
    unsigned volume = owner->command.fields.volume();
    ++reads[volume];
    if (read.request.volume != volume)
      TB_ERROR("port %d read request of a volume %u command carries volume %u", read.port, volume,
               read.request.volume);
  }
  for (unsigned volume = 0; volume < 32; ++volume)
    if (!reads[volume]) TB_ERROR("no read request seen for volume %u", volume);
  return ok && Log::get().errors() == 0;
}

// Commands with flag bits 7 to 3 zero, first with every offset at its power-on zero and then
// with all other volumes remapped, in every mode with the faults of the release 1.0 tests. The
// model's output for them is that of release 1.0, and VERSION tells the release.
bool v10_format_zero_offsets(Bench& bench) {
  uint32_t version = bench.read(reg::kVersion);
  if (version >> 16 != reg::kRelease11) TB_ERROR("VERSION reads 0x%08x, expected 0x%04x in bits 31 to 16", version, reg::kRelease11);
  for (unsigned volume = 0; volume < 32; ++volume) {
    uint32_t value = bench.read(uint16_t(reg::kRefOffset + volume));
    if (value != 0) TB_ERROR("REF_OFFSET[%u] reads 0x%08x after power-on", volume, value);
  }

  bench.set_payload_size(257);
  bool ok = true;
  for (int pass = 0; pass < 2; ++pass) {
    if (pass == 1)
      for (unsigned volume = 1; volume < 32; ++volume) bench.write_offset(volume, 0x9E3779B9u * volume);
    for (int port = 0; port < 8; ++port) {
      int k = (port + pass) % 6;
      bool block_4k = k >= 3;
      bench.send(port, make(bench, kModes[k % 3], block_4k, uint16_t(block_4k ? 1 : 3)));
    }
    // one fault of each kind in each verify mode, and an escape over a faulty block
    int port = pass * 4;
    const uint8_t faults[] = {rrs::kFaultGuard, rrs::kFaultAppTag, rrs::kFaultRefTag,
                              rrs::kFaultEscape | rrs::kFaultRefTag | rrs::kFaultGuard};
    for (uint8_t fault : faults) {
      for (PiMode mode : {PiMode::Strip, PiMode::Pass}) {
        rrs::Command command = make(bench, mode, false, 3, 0x0FF0);
        command.block_faults[1] = fault;
        bench.send(port, command);
      }
      port = (port + 1) % 8;
    }
    ok = done(bench, 900 * kUs) && ok;
  }
  return ok;
}

// Escape blocks under a non-zero offset: none of their checks is made and pass mode sends
// their PI field as stored, while the other blocks of the command are checked and rewritten.
bool remap_escape(Bench& bench) {
  bench.set_payload_size(300);
  const uint32_t x = 0x5A5A0000;
  bench.write_offset(14, x);
  Capture capture(bench);
  std::vector<std::shared_ptr<Submitted>> good;
  for (int port = 0; port < 8; ++port) {
    PiMode mode = port % 2 ? PiMode::Pass : PiMode::Strip;
    bool block_4k = port >= 6;
    uint16_t blocks = block_4k ? 2 : 4;
    rrs::Command command = volume_command(bench, mode, block_4k, blocks, 14);
    command.block_faults[port % blocks] = rrs::kFaultEscape | rrs::kFaultGuard | rrs::kFaultRefTag;
    command.block_faults[(port + 1) % blocks] |= rrs::kFaultEscape;
    good.push_back(bench.send(port, command));
  }

  // an escape block whose tags were stored without the offset, then a block that fails
  rrs::Command unmapped = volume_command(bench, PiMode::Pass, false, 3, 14);
  unmapped.stored_offset = 0;
  unmapped.block_faults[0] = rrs::kFaultEscape;
  auto failing = bench.send(3, unmapped);
  bool ok = done(bench, 600 * kUs);

  for (const auto& command : good) {
    const rrs::ReadCommand& fields = command->command.fields;
    ok = expect_status(capture, *command, Status::Good, fields.block_count * rrs::output_block_bytes(fields), 0) && ok;
    if (fields.pi_mode() == PiMode::Pass) ok = expect_pass_fields(capture, *command, x, fields.block_count) && ok;
  }
  TagEntry entry = reference_entry(*failing, 1, x, 0);
  ok = expect_status(capture, *failing, Status::RefTag, 520, entry.received) && ok;
  for (int port = 0; port < 8; ++port)
    ok = expect_log(bench, port, port == 3 ? 1 : 0, port == 3 ? std::vector<TagEntry>{entry} : std::vector<TagEntry>{}) && ok;
  return ok && Log::get().errors() == 0;
}

// An extra oscillator edge, 10 ns into a half period, makes every PLL lose lock, so the
// power-on reset comes back without a reconfiguration. The registers are then set up as at
// bring-up.
bool power_on_reset(Bench& bench) {
  uint8_t level = bench.pins.osc_clk;
  bench.kernel.run_until([&] { return bench.pins.osc_clk != level; }, bench.kernel.now() + kUs);
  bench.kernel.after(10 * kNs, [&bench] { bench.pins.osc_clk ^= 1; });
  if (!bench.kernel.run_until([&] { return bench.pins.probe_rst_core != 0; }, bench.kernel.now() + 5 * kUs)) {
    TB_ERROR("no power-on reset after the oscillator glitch");
    return false;
  }
  Time start = bench.kernel.now();
  bench.note_power_on_reset();
  bench.loosen_link_counters();
  if (!bench.kernel.run_until([&] { return bench.pins.probe_rst_core == 0; }, bench.kernel.now() + 50 * kUs)) {
    TB_ERROR("the power-on reset did not end");
    return false;
  }
  TB_INFO("power-on reset for %.3f us", (bench.kernel.now() - start) / 1e6);

  bench.kernel.run_for(1 * kUs);
  bench.write(reg::kPhyReset, 0);
  for (int port = 0; port < 8; ++port) {
    bench.write(reg::port(port, reg::kMacLow), uint32_t(bench.port_mac(port)));
    bench.write(reg::port(port, reg::kMacHigh), uint32_t(bench.port_mac(port) >> 32));
  }
  bench.set_payload_size(bench.options.payload_size);
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return bench.wait_link_up(400 * kUs);
}

// Offsets written, then a power-on reset: the register unit and both engine copies must be
// zero again, so volume 2 passes with tags LBA + i and fails with LBA + i + 0x10. A core soft
// reset afterwards leaves a new offset in place.
bool remap_power_on_reset(Bench& bench) {
  bench.write_offset(2, 0x10);
  bench.write_offset(9, 0xFFFFFFF0);
  bench.write_offset(31, 0x13572468);
  for (unsigned volume : {2u, 9u, 31u}) bench.check_offset(volume);
  if (!power_on_reset(bench)) return false;
  for (unsigned volume = 0; volume < 32; ++volume) {
    uint32_t value = bench.read(uint16_t(reg::kRefOffset + volume));
    if (value != 0) TB_ERROR("REF_OFFSET[%u] reads 0x%08x after the power-on reset", volume, value);
  }

  Capture capture(bench);
  std::vector<std::shared_ptr<Submitted>> good, stale;
  for (int port : {1, 6}) {
    PiMode mode = port == 1 ? PiMode::Strip : PiMode::Pass;
    for (unsigned volume : {2u, 9u, 31u}) good.push_back(bench.send(port, volume_command(bench, mode, false, 3, volume)));
    rrs::Command old = volume_command(bench, mode, false, 3, 2);
    old.stored_offset = 0x10;
    stale.push_back(bench.send(port, old));
  }
  bool ok = done(bench, 300 * kUs);
  for (const auto& command : good)
    ok = expect_status(capture, *command, Status::Good, 3 * rrs::output_block_bytes(command->command.fields), 0) && ok;
  for (const auto& command : stale) {
    TagEntry entry = reference_entry(*command, 0, 0, 0x10);
    ok = expect_status(capture, *command, Status::RefTag, 0, entry.received) && ok;
    ok = expect_log(bench, command->port, 1, {entry}) && ok;
  }

  // a core soft reset keeps the offsets and the logs
  bench.write_offset(2, 0x20);
  bench.write(reg::kSoftReset, 1u << 9);
  bench.kernel.run_for(5 * kUs);
  ok = bench.check_offset(2) && ok;
  std::vector<std::shared_ptr<Submitted>> kept;
  for (int port : {1, 6}) kept.push_back(bench.send(port, volume_command(bench, PiMode::Pass, false, 2, 2)));
  ok = done(bench, 300 * kUs) && ok;
  for (const auto& command : kept) {
    ok = expect_status(capture, *command, Status::Good, 2 * 520, 0) && ok;
    ok = expect_pass_fields(capture, *command, 0x20, 2) && ok;
  }
  for (const auto& command : stale) ok = bench.expect_tag_log(command->port) && ok;
  return ok && Log::get().errors() == 0;
}

// Flags 0x09 is verify and strip of volume 1, no longer MALFORMED. The other modes and the
// 4,096-byte size carry volume 1 too, and PI mode 3 stays MALFORMED with it.
bool volume_flags_09(Bench& bench) {
  const uint32_t x = 0x00090009;
  bench.write_offset(1, x);
  Capture capture(bench);
  std::vector<std::shared_ptr<Submitted>> sent;
  std::vector<std::shared_ptr<Submitted>> malformed;
  for (int port : {0, 7}) {
    for (uint8_t flags : {0x09, 0x08, 0x0A, 0x0D}) {
      rrs::Command command = make(bench, PiMode::Strip, false, 2);
      command.fields.flags = flags;
      sent.push_back(bench.send(port, command));
    }
    rrs::Command command = make(bench, PiMode::Strip, false, 2);
    command.fields.flags = 0x0B;
    malformed.push_back(bench.send(port, command));
  }
  bool ok = done(bench, 300 * kUs);

  for (const auto& command : sent) {
    const rrs::ReadCommand& fields = command->command.fields;
    if (fields.volume() != 1) TB_ERROR("flags 0x%02x taken as volume %u by the model", fields.flags, fields.volume());
    ok = expect_status(capture, *command, Status::Good, 2 * rrs::output_block_bytes(fields), 0) && ok;
    if (fields.pi_mode() == PiMode::Pass) ok = expect_pass_fields(capture, *command, x, 2) && ok;
  }
  for (const auto& command : malformed) ok = expect_status(capture, *command, Status::Malformed, 0, 0) && ok;
  for (const HostRead& read : bench.shelf.history())
    if (read.request.volume != 1)
      TB_ERROR("port %d read request carries volume %u, expected 1", read.port, read.request.volume);
  return ok && Log::get().errors() == 0;
}

// A tag error found by the engine, then a link loss before the command's status frame has
// started: the command ends PATH_DOWN and its log entry stays. A long command ahead on the
// same port keeps the error's status frame behind its data in the TX buffer.
bool tag_log_path_down(Bench& bench) {
  bench.set_payload_size(1482);
  bench.shelf.config().latency = 1 * kUs;
  bench.shelf.config().latency_jitter = 0;
  const uint32_t x = 0x40000000;
  bench.write_offset(4, x);
  Capture capture(bench);

  bench.send(1, volume_command(bench, PiMode::Strip, false, 40, 4));
  rrs::Command reference = volume_command(bench, PiMode::Strip, false, 4, 4);
  reference.block_faults[1] = rrs::kFaultRefTag;
  auto first = bench.send(1, reference);
  bench.send(5, volume_command(bench, PiMode::Pass, false, 40, 4));
  rrs::Command application = volume_command(bench, PiMode::Pass, false, 4, 4);
  application.block_faults[2] = rrs::kFaultAppTag;
  auto second = bench.send(5, application);
  bench.wait_sent(10 * kUs);

  // both errors counted while their status frames still wait
  Time limit = bench.kernel.now() + 300 * kUs;
  uint32_t references = 0, applications = 0;
  while (bench.kernel.now() < limit && (!references || !applications)) {
    references = read_counter(bench, 1, kRefTagErrors);
    applications = read_counter(bench, 5, kAppTagErrors);
  }
  if (!references || !applications) {
    TB_ERROR("REF_TAG_ERRORS on port 1 reads %u and APP_TAG_ERRORS on port 5 reads %u, no error to lose",
             references, applications);
    return false;
  }
  bench.shelf.stop_clock();
  bench.kernel.run_for(20 * kNs);
  Time loss = bench.shelf.clock_stop_time();
  bench.mark_open_commands(loss, Status::PathDown);
  bench.expect_link_loss(false);
  bool ok = check_loss_bound(bench, loss, "link loss behind tag errors");
  bench.kernel.run_for(5 * kUs);
  bench.shelf.restart_clock();
  ok = recover(bench) && ok;

  // one status frame each, PATH_DOWN, or the tag status left before the loss
  for (const auto& command : {first, second}) ok = expect_status(capture, *command, Status::PathDown, 0, 0) && ok;
  TagEntry reference_error = reference_entry(*first, 1, x, x);
  TagEntry application_error = application_entry(*second, 2);
  ok = expect_log(bench, 1, 1, {reference_error}) && ok;
  ok = expect_log(bench, 5, 1, {application_error}) && ok;
  ok = bench.expect_tag_log(1) && ok;
  ok = bench.expect_tag_log(5) && ok;

  // A tag status that the framer committed before the loss was dropped and sent again as
  // PATH_DOWN. It counts in STATUS_FRAMES, like the GOOD status of the command ahead, and its
  // error log entry comes ahead of the PATH_DOWN entries. Those entries are taken off here,
  // so that the final check finds the log as the model gives it.
  for (int port : {1, 5})
    bench.custom_check(port, 6, [&bench, port](const uint32_t* v) {
      uint32_t least = bench.model.port(port).counters().status_frames;
      if (v[6] < least || v[6] > least + 2)
        TB_ERROR("port %d STATUS_FRAMES reads %u, expected %u to %u", port, v[6], least, least + 2);
    });
  struct Committed {
    const Submitted* command;
    Status status;
    uint32_t good_bytes;
    uint32_t detail;
    bool seen;
  };
  Committed committed[] = {{first.get(), Status::RefTag, 512, reference_error.received, false},
                           {second.get(), Status::AppTag, 2 * 520, application_error.received << 16, false}};
  for (;;) {
    if (bench.read(reg::kErrlogCount) == 0) break;
    uint32_t head = bench.read(reg::kErrlogEntry0);
    uint32_t good = bench.read(reg::kErrlogEntry1);
    uint32_t detail = bench.read(reg::kErrlogEntry2);
    Committed* match = nullptr;
    for (Committed& own : committed)
      if (!own.seen && int((head >> 24) & 7) == own.command->port && (head & 0xFFFF) == own.command->command.fields.cid &&
          ((head >> 16) & 0xFF) == uint32_t(own.status))
        match = &own;
    if (!match) break;
    match->seen = true;
    if (good != match->good_bytes || detail != match->detail)
      TB_ERROR("port %d error log entry of the dropped %s status: good bytes %u, detail 0x%08x", match->command->port,
               rrs::status_name(match->status), good, detail);
    bench.write(reg::kErrlogPop, 1);
    TB_INFO("port %d: the dropped %s status is in the error log", match->command->port, rrs::status_name(match->status));
  }
  return ok && Log::get().errors() == 0;
}

// Both engines report at once: the same failing commands go to ports p and p + 4 together.
// The second round sends two single-block commands to every port back to back, so that the
// reports of both engines come in a burst, and the last has 17-block 4,096-byte commands
// that fail in their last block, whose PI word is a one-word chunk. Every report must be
// kept, in order.
bool tag_log_both_engines(Bench& bench) {
  bench.set_payload_size(1482);
  bench.write(reg::kTagTimeout, kFullLoadTagTimeout);
  const uint32_t x = 0x00F00F00;
  bench.write_offset(11, x);

  std::array<std::vector<TagEntry>, 8> entries;
  struct Round {
    bool block_4k;
    uint16_t blocks;
    uint32_t block;
    int repeat;
  };
  const Round rounds[] = {{false, 3, 1, 1}, {false, 1, 0, 2}, {true, 17, 16, 1}};
  bool ok = true;
  for (const Round& round : rounds) {
    std::array<rrs::Command, 4> commands;
    for (int lane = 0; lane < 4; ++lane) {
      commands[lane] = volume_command(bench, lane % 2 ? PiMode::Pass : PiMode::Strip, round.block_4k, round.blocks, 11,
                                      uint16_t(0xFF00 >> lane));
      commands[lane].block_faults[round.block] = lane < 2 ? rrs::kFaultRefTag : rrs::kFaultAppTag;
    }
    for (int again = 0; again < round.repeat; ++again)
      for (int port = 0; port < 8; ++port) {
        rrs::Command command = commands[port % 4];
        command.fields.lba = take_lba(round.blocks);
        auto sent = bench.send(port, command);
        entries[port].push_back(port % 4 < 2 ? reference_entry(*sent, round.block, x, x)
                                              : application_entry(*sent, round.block));
      }
    ok = done(bench, 1500 * kUs) && ok;
  }
  for (int port = 0; port < 8; ++port) {
    ok = expect_log(bench, port, uint32_t(entries[port].size()), entries[port]) && ok;
    uint32_t errors = read_counter(bench, port, port % 4 < 2 ? kRefTagErrors : kAppTagErrors);
    if (errors != entries[port].size()) TB_ERROR("port %d tag error counter reads %u, expected %zu", port, errors, entries[port].size());
  }
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok && Log::get().errors() == 0;
}

std::shared_ptr<Submitted> failing_command(Bench& bench, int port, unsigned volume, uint32_t block) {
  rrs::Command command = volume_command(bench, PiMode::Strip, false, uint16_t(block + 1), volume);
  command.block_faults[block] = rrs::kFaultRefTag;
  return bench.send(port, command);
}

// A clear that carries a stale count does nothing, one that matches empties the log, and a
// clear of one port leaves the others. Then clears race a stream of errors on port 3: either
// order is allowed, but no report may be lost.
bool tag_log_stale_clear(Bench& bench) {
  const uint32_t x = 0x66666666;
  bench.write_offset(6, x);
  bool ok = true;

  auto first = failing_command(bench, 2, 6, 1);
  ok = done(bench, 200 * kUs) && ok;
  uint32_t count = bench.read_tag_count(2);
  if (count != 1) TB_ERROR("port 2 TAG_LOG_COUNT reads %u after one error", count);

  auto second = failing_command(bench, 2, 6, 0);
  ok = done(bench, 200 * kUs) && ok;
  std::vector<TagEntry> both = {reference_entry(*first, 1, x, x), reference_entry(*second, 0, x, x)};
  bench.clear_tag_log(2, count);
  ok = expect_log(bench, 2, 2, both) && ok;
  bench.clear_tag_log(2, 3);
  bench.clear_tag_log(2, 0);
  ok = expect_log(bench, 2, 2, both) && ok;
  ok = bench.expect_tag_log(2) && ok;

  // port 6 has one error of its own, and a clear with port 2's count leaves it
  auto other = failing_command(bench, 6, 6, 0);
  ok = done(bench, 200 * kUs) && ok;
  bench.clear_tag_log(6, 2);
  ok = expect_log(bench, 6, 1, {reference_entry(*other, 0, x, x)}) && ok;
  bench.clear_tag_log(2, 2);
  ok = expect_log(bench, 2, 0, {}) && ok;
  ok = expect_log(bench, 6, 1, {reference_entry(*other, 0, x, x)}) && ok;
  // bits 31 to 16 of a clear are ignored, and the register reads zero
  bench.clear_tag_log(6, 0xABCD0001);
  ok = expect_log(bench, 6, 0, {}) && ok;
  uint32_t clear = bench.read(reg::tag_log(6, reg::kTagLogClear));
  if (clear != 0) TB_ERROR("port 6 TAG_LOG_CLEAR reads 0x%08x", clear);

  auto third = failing_command(bench, 2, 6, 2);
  ok = done(bench, 200 * kUs) && ok;
  ok = expect_log(bench, 2, 1, {reference_entry(*third, 2, x, x)}) && ok;

  // clears while errors arrive
  constexpr int kStream = 12;
  std::vector<std::shared_ptr<Submitted>> stream;
  for (int i = 0; i < kStream; ++i) stream.push_back(failing_command(bench, 3, 6, uint32_t(i % 3)));
  int clears = 0;
  while (!bench.quiet() && clears < 40) {
    uint32_t seen = bench.read_tag_count(3);
    bench.clear_tag_log(3, seen);
    ++clears;
  }
  ok = done(bench, 300 * kUs) && ok;
  auto last = failing_command(bench, 3, 6, 0);
  stream.push_back(last);
  ok = done(bench, 200 * kUs) && ok;

  // the entries left run without a gap up to the last error
  uint32_t left = bench.read_tag_count(3);
  uint32_t oldest = bench.read(reg::tag_log(3, reg::tag_entry(0, 0))) & 0xFFFF;
  size_t from = stream.size();
  for (size_t i = 0; i < stream.size(); ++i)
    if (stream[i]->command.fields.cid == oldest) from = i;
  if (from == stream.size() || from + left != stream.size()) {
    TB_ERROR("port 3 log holds %u errors from command 0x%04x after %d clears, a report was lost", left, oldest, clears);
    ok = false;
  } else {
    std::vector<TagEntry> kept;
    for (size_t i = from; i < stream.size() && kept.size() < 4; ++i) {
      const rrs::Command& command = stream[i]->command;
      kept.push_back(reference_entry(*stream[i], command.fields.block_count - 1, x, x));
    }
    ok = expect_log(bench, 3, left, kept) && ok;
    TB_INFO("port 3: %d clears during %d errors, %u left in the log", clears, kStream, left);
  }
  ok = bench.expect_tag_log(3) && ok;
  return ok && Log::get().errors() == 0;
}

// Six tag errors and a few that are not tag errors on one port, the count read after each:
// the count follows every tag error and only the first four stay.
bool tag_log_fill(Bench& bench) {
  bench.set_payload_size(700);
  const std::map<unsigned, uint32_t> offsets = {{0, 0}, {3, 0x33330000}, {17, 0x0000FFFF}, {31, 0xFFFFFFFE}};
  for (const auto& [volume, offset] : offsets)
    if (offset) bench.write_offset(volume, offset);
  constexpr int kPort = 4;

  struct Step {
    PiMode mode;
    bool block_4k;
    uint16_t blocks;
    unsigned volume;
    uint16_t mask;
    std::map<uint32_t, uint8_t> faults;
    int kind;                                    // of the entry, 0 for none
    uint32_t block;
  };
  const std::vector<Step> steps = {
      {PiMode::Strip, false, 4, 3, 0xFFFF, {{2, rrs::kFaultRefTag}}, 1, 2},
      {PiMode::Pass, false, 2, 0, 0x0FF0, {{0, rrs::kFaultAppTag}}, 2, 0},
      // guard first, so neither tag is logged
      {PiMode::Strip, false, 3, 17, 0xFFFF, {{1, rrs::kFaultGuard | rrs::kFaultRefTag | rrs::kFaultAppTag}}, 0, 0},
      // an escape block is not checked
      {PiMode::Pass, false, 3, 17, 0xFFFF, {{1, rrs::kFaultEscape | rrs::kFaultRefTag}}, 0, 0},
      {PiMode::Pass, true, 2, 31, 0xFFFF, {{1, rrs::kFaultRefTag}}, 1, 1},
      // application tag before reference tag, and one report for two failing blocks
      {PiMode::Strip, false, 5, 17, 0x00FF, {{1, rrs::kFaultAppTag | rrs::kFaultRefTag}, {3, rrs::kFaultRefTag}}, 2, 1},
      {PiMode::Strip, false, 2, 31, 0xFFFF, {{0, rrs::kFaultRefTag}}, 1, 0},
      {PiMode::Pass, true, 1, 3, 0xF000, {{0, rrs::kFaultAppTag}}, 2, 0},
      {PiMode::Strip, false, 1, 17, 0xFFFF, {{0, rrs::kFaultRefTag}}, 1, 0},
  };

  std::vector<TagEntry> entries;
  bool ok = true;
  for (const Step& step : steps) {
    rrs::Command command = volume_command(bench, step.mode, step.block_4k, step.blocks, step.volume, step.mask);
    command.block_faults = step.faults;
    auto sent = bench.send(kPort, command);
    ok = done(bench, 200 * kUs) && ok;
    uint32_t offset = offsets.at(step.volume);
    if (step.kind == 1) entries.push_back(reference_entry(*sent, step.block, offset, offset));
    if (step.kind == 2) entries.push_back(application_entry(*sent, step.block));

    uint32_t count = bench.read_tag_count(kPort);
    if (count != entries.size()) TB_ERROR("port %d TAG_LOG_COUNT reads %u after %zu tag errors", kPort, count, entries.size());
    if (entries.size() == 1 || entries.size() >= 4)
      ok = expect_log(bench, kPort, uint32_t(entries.size()),
                      std::vector<TagEntry>(entries.begin(), entries.begin() + std::min<size_t>(entries.size(), 4))) && ok;
  }
  if (entries.size() < 6) TB_ERROR("only %zu tag errors, the log was not filled past four", entries.size());
  for (int port = 0; port < 8; ++port)
    if (port != kPort) ok = expect_log(bench, port, 0, {}) && ok;

  bench.clear_tag_log(kPort, uint32_t(entries.size()));
  ok = expect_log(bench, kPort, 0, {}) && ok;
  return ok && Log::get().errors() == 0;
}

// power-up state, link resets and the TX ring wrap

constexpr uint16_t kRetries = 12;
constexpr uint16_t kTagTimeouts = 15;

// Every flip-flop and memory starts at a value drawn from the power-up seed in the test
// table, 7448 being one with which the bring-up itself is clean (Verification, "Models on
// the pins"). One insert command of a 4,096-byte block per port then reads 13 slots of the
// port for the first time, the ports 0.73 us apart, so that the commands start at eight
// phases of the 5.85 us timer scan. The host answers within 3 us, so every chunk is read
// exactly once and no read times out.
bool power_up_timer_state(Bench& bench) {
  bench.write(reg::kTagTimeout, kFullLoadTagTimeout);
  bench.shelf.config().latency = 1 * kUs;
  bench.shelf.config().latency_jitter = 2 * kUs;
  Capture capture(bench);

  struct Slot {
    bool seen = false;
    rrs::ReadRequest request;
    Time when = 0;
  };
  std::array<Slot, 512> slots{};
  unsigned first_reads = 0, repeated = 0;
  bench.shelf.on_any_request = [&](const rrs::ReadRequest& request) {
    Slot& slot = slots[request.tag & 511];
    Time now = bench.kernel.now();
    unsigned port = request.tag >> 6, index = request.tag & 63;
    if (!slot.seen) {
      ++first_reads;
    } else {
      if (request.gen != ((slot.request.gen + 1) & 7))
        TB_ERROR("port %u slot %u: read request with generation %u after generation %u", port, index, request.gen,
                 slot.request.gen);
      if (request.lba == slot.request.lba && request.offset == slot.request.offset) {
        ++repeated;
        TB_ERROR("port %u slot %u: the chunk at byte %u is read again %.3f us after its first request, with "
                 "TAG_TIMEOUT at %u us", port, index, request.offset, (now - slot.when) / 1e6, kFullLoadTagTimeout);
      }
    }
    slot = {true, request, now};
  };

  std::vector<std::shared_ptr<Submitted>> sent;
  for (int port = 0; port < 8; ++port) {
    sent.push_back(bench.send(port, make(bench, PiMode::Insert, true, 1)));
    bench.kernel.run_for(731 * kNs);
  }
  bool ok = done(bench, 300 * kUs);
  bench.shelf.on_any_request = nullptr;

  for (const auto& command : sent)
    ok = expect_status(capture, *command, Status::Good, rrs::output_block_bytes(command->command.fields), 0) && ok;
  unsigned timed_out = 0;
  for (int port = 0; port < 8; ++port) {
    uint32_t timeouts = read_counter(bench, port, kTagTimeouts);
    uint32_t retries = read_counter(bench, port, kRetries);
    timed_out += timeouts;
    if (timeouts || retries)
      TB_ERROR("port %d: TAG_TIMEOUTS reads %u and RETRIES %u, every read answered within 3 us of its request", port,
               timeouts, retries);
  }
  TB_INFO("%u slots read for the first time, %u chunks read twice, %u tag timeouts", first_reads, repeated, timed_out);
  if (first_reads != 8 * 13) TB_ERROR("%u slots were read, not the 104 of the eight commands", first_reads);
  bench.write(reg::kTagTimeout, bench.options.tag_timeout_us);
  return ok && Log::get().errors() == 0;
}

// SOFT_RESET bit 11 with the link up, eight times at different link_tx phases, the first six
// with reads open at the shelf controller and the last two idle. The receiver stays trained,
// so the transmitter must send no TRAIN_REQ, the link must stay up and every command must end
// GOOD. The resets come after the last request of each round has left, so no request is cut
// on the wire.
bool reset_link_tx_trained(Bench& bench) {
  bench.shelf.config().allow_timeouts = true;
  bench.shelf.config().latency = 6 * kUs;
  bench.shelf.config().latency_jitter = 2 * kUs;
  uint32_t losses = bench.read(reg::kLinkLosses);
  uint32_t framing = bench.read(reg::kFramingErrors);
  unsigned link_ups = bench.shelf.link_ups();

  // a TRAIN_REQ takes the shelf controller into training, which ends every open command
  unsigned downs = 0;
  bench.shelf.on_link_down = [&] {
    ++downs;
    bench.mark_open_commands(bench.kernel.now(), Status::PathDown);
    bench.loosen_link_counters();
  };

  bool ok = true;
  for (int round = 0; round < 8; ++round) {
    if (round < 6) {
      uint64_t chunks = bench.shelf.requests();
      for (int port = 0; port < 8; ++port) {
        rrs::Command command = make(bench, kModes[(port + round) % 3], false, 4);
        chunks += rrs::chunk_count(command.fields);
        bench.send(port, command);
      }
      if (!bench.kernel.run_until([&] { return bench.shelf.requests() >= chunks; }, bench.kernel.now() + 40 * kUs))
        TB_ERROR("round %d: the read requests did not all arrive", round);
    }
    bench.kernel.run_for(Time(500 + 347 * round) * kNs);

    unsigned before = bench.shelf.train_requests_while_up();
    unsigned open = 0;
    for (int port = 0; port < 8; ++port) open += unsigned(bench.shelf.open_reads(port));
    bench.write(reg::kSoftReset, 1u << 11);
    bench.kernel.run_for(5 * kUs);
    unsigned requests = bench.shelf.train_requests_while_up() - before;
    TB_INFO("reset %d with %u reads open: %u TRAIN_REQ while the link was up, link %s", round, open, requests,
            bench.shelf.link_up() ? "up" : "down");
    if (requests || downs) {
      TB_ERROR("reset %d: the link transmitter sent TRAIN_REQ with the receiver trained, so the shelf controller "
               "trained and the link went down", round);
      bench.wait_replies(200 * kUs);
      bench.wait_link_up(400 * kUs);
      ok = false;
      break;
    }
    ok = bench.wait_replies(300 * kUs) && ok;
  }
  bench.shelf.on_link_down = nullptr;

  uint32_t new_losses = bench.read(reg::kLinkLosses) - losses;
  uint32_t new_framing = bench.read(reg::kFramingErrors) - framing;
  if (new_losses || new_framing || bench.shelf.link_ups() != link_ups)
    TB_ERROR("after the link-transmit resets LINK_LOSSES rose by %u, FRAMING_ERRORS by %u and the link was "
             "trained %u times, expected none", new_losses, new_framing, bench.shelf.link_ups() - link_ups);
  return recover(bench) && ok && Log::get().errors() == 0;
}

// A link loss while the read requests of eight 26-chunk commands are still leaving: a stopped
// link clock at four points of the request stream with outages of 5 to 40 us, then
// SOFT_RESET bit 10. Every command ends with the loss, so once the new LINK_UP has been sent
// no request may carry the old epoch or read a chunk of those commands.
bool link_loss_issue_epoch(Bench& bench) {
  bench.shelf.config().latency = 3 * kUs;
  struct Loss {
    unsigned requests;                           // seen by the shelf controller before the loss
    Time outage;
    bool soft_reset;
  };
  const Loss losses[] = {{20, 5 * kUs, false},
                         {60, 12 * kUs, false},
                         {110, 25 * kUs, false},
                         {160, 40 * kUs, false},
                         {1, 0, true}};

  std::set<uint64_t> ended;
  bool watching = false;
  unsigned wrong = 0;
  bench.shelf.on_any_request = [&](const rrs::ReadRequest& request) {
    if (!watching || !bench.shelf.link_up()) return;
    bool old_epoch = request.epoch != bench.shelf.epoch();
    bool ended_command = ended.count(request.lba) != 0;
    if (!old_epoch && !ended_command) return;
    ++wrong;
    TB_ERROR("port %u slot %u: read request %.3f us after LINK_UP epoch %u, with epoch %u and generation %u%s",
             request.tag >> 6u, request.tag & 63u, (bench.kernel.now() - bench.shelf.last_link_up()) / 1e6,
             bench.shelf.epoch(), request.epoch, request.gen,
             ended_command ? ", for a chunk of a command that ended at the loss" : "");
  };

  bool ok = true;
  for (const Loss& loss : losses) {
    std::vector<std::shared_ptr<Submitted>> sent;
    uint64_t before = bench.shelf.requests();
    for (int port = 0; port < 8; ++port) sent.push_back(bench.send(port, make(bench, PiMode::Strip, false, 16)));
    for (const auto& command : sent) ended.insert(command->command.fields.lba);
    bench.kernel.run_until([&] { return bench.shelf.requests() >= before + loss.requests; },
                           bench.kernel.now() + 50 * kUs);

    Time when;
    if (loss.soft_reset) {
      bench.write(reg::kSoftReset, 1u << 10);
      when = bench.spi.last_write_edge();
      bench.loosen_link_counters();
    } else {
      bench.shelf.stop_clock();
      bench.kernel.run_for(20 * kNs);
      when = bench.shelf.clock_stop_time();
      bench.expect_link_loss(false);
    }
    uint64_t seen = bench.shelf.requests() - before;
    bench.mark_open_commands(when, Status::PathDown);
    watching = true;
    if (seen >= 208) TB_ERROR("every read request had left before the loss, so no request was in flight");
    ok = check_loss_bound(bench, when, loss.soft_reset ? "link-receive reset" : "link clock stop") && ok;
    if (!loss.soft_reset) {
      bench.kernel.run_until([&] { return bench.kernel.now() >= when + loss.outage; }, when + loss.outage + kUs);
      bench.shelf.restart_clock();
    }
    if (!bench.wait_link_up(400 * kUs)) return false;
    TB_INFO("%s after %llu of 208 read requests, LINK_UP epoch %u %.2f us after the loss",
            loss.soft_reset ? "link-receive reset" : "link clock stop", static_cast<unsigned long long>(seen),
            bench.shelf.epoch(), (bench.shelf.last_link_up() - when) / 1e6);
    bench.kernel.run_for(10 * kUs);
    watching = false;
  }

  watching = true;
  ok = recover(bench) && ok;
  bench.shelf.on_any_request = nullptr;
  if (wrong) TB_ERROR("%u read requests after a new LINK_UP carried the old epoch or read an ended command", wrong);
  return ok && Log::get().errors() == 0;
}

// Ring words of a frame in the TX buffer: one descriptor word and the frame without FCS, a
// status frame being a 32-byte record.
unsigned ring_words(const Bench::WireFrame& frame) {
  return frame.payload ? 1 + (32 + frame.payload + 7) / 8 : 5;
}

// A status frame that ends at word 2,048 of the TX ring, where the 11-bit pointer is zero
// again, and a transmit reset just after its last FCS byte. A transmit reset with the port
// idle restarts the ring at zero. 17 single-block strip commands, 3 single-block insert
// commands and 6 MALFORMED ones take 1,513 words at P = 1,482, and an insert command of one
// 4,096-byte block takes the other 535 (frames of 1,482, 1,482 and 1,140 bytes and its
// status). The 56th SCK edge of the reset moves from 70 ns before the end of the status
// frame on the wire to its end. Whatever the reset takes, the command must get one status
// frame.
bool status_at_ring_wrap(Bench& bench) {
  bench.set_payload_size(1482);
  const int port = 6;
  PhyReceiver& receiver = *bench.phy_rx[port];
  Capture capture(bench);

  bool ok = true;
  unsigned whole = 0, cut = 0, second = 0;
  for (int offset = -70; offset <= 0; offset += 10) {
    // restart the ring, and time the 56th edge from the start of a write
    bench.kernel.run_for(2 * kUs);
    bench.expect_tx_reset();
    Time begin = bench.kernel.now();
    bench.write(reg::kSoftReset, 1u << 8);
    bench.mark_tx_reset();
    bench.loosen_tx_frames();
    Time lead = bench.spi.last_write_edge() - begin;
    bench.kernel.run_for(10 * kUs);
    size_t first_frame = bench.wire_frames(port).size();

    for (int i = 0; i < 17; ++i) bench.send(port, make(bench, PiMode::Strip, false, 1));
    for (int i = 0; i < 3; ++i) bench.send(port, make(bench, PiMode::Insert, false, 1));
    for (int i = 0; i < 6; ++i) {
      rrs::ReadCommand fields = make(bench, PiMode::Strip, false, 1).fields;
      fields.initiator_mac = bench.initiator_mac(port);
      fields.cid = uint16_t(0xE600 + 8 * (offset + 70) / 10 + i);
      fields.flags = 0x03;
      bench.send_raw(port, rrs::build_command_frame(bench.port_mac(port), fields));
    }
    ok = done(bench, 600 * kUs) && ok;
    unsigned words = 0;
    const auto& frames = bench.wire_frames(port);
    for (size_t i = first_frame; i < frames.size(); ++i) words += ring_words(frames[i]);
    if (words != 1513) {
      TB_ERROR("the commands ahead took %u ring words, not 1,513, so the status would not end at the wrap", words);
      return false;
    }

    // aim the reset from the start of the last data frame
    auto last = bench.send(port, make(bench, PiMode::Insert, true, 1));
    if (!bench.kernel.run_until([&] {
          const rrs::Bytes& bytes = receiver.bytes_so_far();
          return receiver.in_frame() && bytes.size() >= 40 && bytes[8 + 14] == 0x12 && (bytes[8 + 15] & 1);
        }, bench.kernel.now() + 200 * kUs)) {
      TB_ERROR("no last data frame of the 4,096-byte command");
      return false;
    }
    const rrs::Bytes& bytes = receiver.bytes_so_far();
    unsigned length = unsigned(bytes[8 + 22]) << 8 | bytes[8 + 23];
    Time status_end = receiver.frame_start() + Time(8 + 32 + length + 4) * 8 * kNs + 96 * kNs + 72 * 8 * kNs;
    Time write_at = Time(int64_t(status_end) + int64_t(offset) * int64_t(kNs)) - lead;
    bench.kernel.run_until([&] { return bench.kernel.now() >= write_at; }, write_at + kUs);
    bench.expect_tx_reset();
    bench.write(reg::kSoftReset, 1u << 8);
    bench.mark_tx_reset();
    bench.loosen_tx_frames();
    Time edge = bench.spi.last_write_edge();
    ok = done(bench, 100 * kUs) && ok;
    bench.kernel.run_for(10 * kUs);

    uint16_t cid = last->command.fields.cid;
    std::vector<rrs::Frame> statuses = capture.statuses(port, cid);
    bool sent_whole = !statuses.empty() && statuses.front().status == Status::Good;
    if (sent_whole) {
      ++whole;
      words = 0;
      for (size_t i = first_frame; i < frames.size() && words < 2048; ++i) words += ring_words(frames[i]);
      if (words != 2048) TB_ERROR("the status frame of command 0x%04x ends at ring word %u, not 2,048", cid, words);
      TB_INFO("56th SCK edge %.3f us from the end of the GOOD status frame (aimed at %d ns), rst_tx %.3f us after "
              "it, %zu status frames", (double(edge) - double(bench.last_status_end(port))) / 1e6, offset,
              (double(bench.tx_reset_start()) - double(bench.last_status_end(port))) / 1e6, statuses.size());
    } else {
      ++cut;
      TB_INFO("56th SCK edge aimed at %d ns from the end of the status frame, which the reset cut", offset);
    }
    if (statuses.size() != 1) {
      ++second;
      std::string list;
      for (const auto& frame : statuses) list += std::string(list.empty() ? "" : ", ") + rrs::status_name(frame.status);
      TB_ERROR("command 0x%04x, status frame ending at ring word 2,048: %zu status frames (%s), expected one", cid,
               statuses.size(), list.c_str());
    }
  }
  TB_INFO("status frames sent whole before the reset %u, cut by it %u, commands with a second status %u", whole, cut,
          second);
  if (!whole) TB_ERROR("no reset came after a status frame sent whole, so the wrap was not tried");
  return ok && Log::get().errors() == 0;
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
  bool remap = false;                            // every volume offset non-zero, volumes in turn
};

// host latency plus the return time of the window that the interface gives the shelf controller
constexpr Time kAllowance = 68000 * kNs;

// The initiator tops up its commands at this period, which is also the reply
// time after a status frame that the interface asks of the initiator driver.
constexpr Time kInitiatorReply = 500 * kNs;

// rising edges of the trace probes of each port: piece event taken, head shown, slice
// read, head popped, commit moved
enum TraceStage { kTraceEvent, kTraceHead, kTraceRead, kTracePop, kTraceCommit, kTraceStages };
using Trace = std::array<std::array<std::vector<Time>, 8>, kTraceStages>;

Time first_at_or_after(const std::vector<Time>& times, Time when) {
  auto it = std::lower_bound(times.begin(), times.end(), when);
  return it == times.end() ? kNever : *it;
}

// the way from a group's last piece to the data frame of its oldest command, whose
// two chunks the PI engine reads in turn
struct FramingParts {
  Time link = 0;                                 // last piece at the shelf to the event taken
  Time head = 0;                                 // event to the head shown
  Time wait_first = 0;                           // head to the engine's read of chunk 0
  Time first = 0;                                // read of chunk 0 to its pop
  Time wait_second = 0;                          // pop to the read of chunk 1
  Time second = 0;                               // read of chunk 1 to its pop
  Time commit = 0;                               // pop to the commit of the data frame
  Time wire = 0;                                 // commit to the frame's start at the pins
  Time total = 0;
};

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
  FramingParts longest_framing;                  // the group with the longest way to its frame
  FramingParts part_max;                         // each part's longest over the groups
  size_t traced = 0;
};

// Command y of a single-block run is sent on the status frame of command y-32,
// and its second chunk is the youngest read of the group whose oldest read is
// the first chunk of command y-15. Each part of that loop is taken for every
// group after the first window, and the longest is kept. The time from the last
// piece to the data frame counts only where the port was idle before the frame,
// because elsewhere it holds the wait for the wire.
bool turnaround(Bench& bench, int port, const std::vector<std::shared_ptr<Submitted>>& issued,
                const std::vector<Time>& taken, const Trace& trace, Turnaround& longest) {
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
      FramingParts parts;
      Time event = first_at_or_after(trace[kTraceEvent][port], end);
      Time head = first_at_or_after(trace[kTraceHead][port], event);
      Time read_first = first_at_or_after(trace[kTraceRead][port], head);
      Time pop_first = first_at_or_after(trace[kTracePop][port], read_first);
      Time read_second = first_at_or_after(trace[kTraceRead][port], pop_first);
      Time pop_second = first_at_or_after(trace[kTracePop][port], read_second);
      Time commit = first_at_or_after(trace[kTraceCommit][port], pop_second);
      Time frame = data[first]->start;
      if (commit >= frame || commit == kNever) {
        TB_ERROR("port %d: the trace probes of group %llu do not lead to its data frame, so its parts cannot be "
                 "taken", port, static_cast<unsigned long long>(group));
        return false;
      }
      parts.link = event - end;
      parts.head = head - event;
      parts.wait_first = read_first - head;
      parts.first = pop_first - read_first;
      parts.wait_second = read_second - pop_first;
      parts.second = pop_second - read_second;
      parts.commit = commit - pop_second;
      parts.wire = frame - commit;
      parts.total = frame - end;
      if (parts.total > longest.longest_framing.total) longest.longest_framing = parts;
      FramingParts& most = longest.part_max;
      most.link = std::max(most.link, parts.link);
      most.head = std::max(most.head, parts.head);
      most.wait_first = std::max(most.wait_first, parts.wait_first);
      most.first = std::max(most.first, parts.first);
      most.wait_second = std::max(most.wait_second, parts.wait_second);
      most.second = std::max(most.second, parts.second);
      most.commit = std::max(most.commit, parts.commit);
      most.wire = std::max(most.wire, parts.wire);
      most.total = std::max(most.total, parts.total);
      ++longest.traced;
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
  auto show = [port](const char* what, const FramingParts& parts) {
    TB_INFO("port %d: %s: event %.3f, head %.3f, engine wait %.3f, chunk 0 %.3f, wait %.3f, chunk 1 %.3f, "
            "commit %.3f, to the wire %.3f, in all %.3f us", port, what, parts.link / 1e6, parts.head / 1e6,
            parts.wait_first / 1e6, parts.first / 1e6, parts.wait_second / 1e6, parts.second / 1e6,
            parts.commit / 1e6, parts.wire / 1e6, parts.total / 1e6);
  };
  if (longest.idle) {
    TB_INFO("port %d: last piece to data frame %.3f us at most, over %zu groups with the port idle before it", port,
            longest.framing / 1e6, longest.idle);
    show("longest way to the data frame", longest.longest_framing);
    show("longest of each part", longest.part_max);
  } else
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

  // offsets spread over the 32-bit range, some of them carrying past 2^32 within a command
  if (run.remap) {
    for (unsigned volume = 0; volume < 32; ++volume)
      bench.write_offset(volume, volume % 4 == 3 ? 0xFFFFFF00u + volume : 0x01000193u * (volume + 1));
    TB_INFO("every volume has a non-zero offset, and each port's commands take the volumes in turn");
  }

  // commands kept queued so that no port runs dry, the next one sent as soon as a status arrives
  std::array<unsigned, 8> sent{};
  std::array<std::vector<std::shared_ptr<Submitted>>, 8> issued;
  auto taken = std::make_shared<std::array<std::vector<Time>, 8>>();
  bench.kernel.watch([&kernel = bench.kernel, taken](const Pins& before) {
    unsigned rising = kernel.pins().probe_cmd_taken & ~before.probe_cmd_taken & 0xFFu;
    for (int port = 0; rising; ++port, rising >>= 1)
      if (rising & 1) (*taken)[port].push_back(kernel.now());
  });
  auto trace = std::make_shared<Trace>();
  if (held) {
    bench.kernel.watch([&kernel = bench.kernel, trace](const Pins& before) {
      const Pins& now = kernel.pins();
      const uint8_t Pins::*probes[kTraceStages] = {&Pins::probe_event, &Pins::probe_head, &Pins::probe_read,
                                                   &Pins::probe_pop, &Pins::probe_commit};
      for (int stage = 0; stage < kTraceStages; ++stage) {
        unsigned rising = now.*probes[stage] & ~(before.*probes[stage]) & 0xFFu;
        for (int port = 0; rising; ++port, rising >>= 1)
          if (rising & 1) (*trace)[stage][port].push_back(kernel.now());
      }
    });
  }
  Time start = bench.kernel.now();
  while (bench.kernel.now() < start + run.length) {
    for (int port = 0; port < 8; ++port)
      while (bench.open_accepted(port) + bench.phy_tx[port]->queued() < run.backlog) {
        PiMode mode = kModes[run.mode < 0 ? (port + sent[port] / 4) % 3 : unsigned(run.mode)];
        rrs::Command command = make(bench, mode, run.block_4k, run.blocks);
        if (run.remap) command.fields.set_volume((port * 4 + sent[port]) % 32);
        issued[port].push_back(bench.send(port, command));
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
    if (held && run.blocks == 1 && !run.block_4k && !turnaround(bench, port, issued[port], (*taken)[port], *trace, parts))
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
bool rate_strip_remap(Bench& bench) {
  RateRun run{1, false, 32, 4, kBlockRun};
  run.remap = true;
  return rate(bench, run);
}
bool rate_pass(Bench& bench) { return rate(bench, {2, false, 32, 4, kBlockRun}); }
bool rate_pass_remap(Bench& bench) {
  RateRun run{2, false, 32, 4, kBlockRun};
  run.remap = true;
  return rate(bench, run);
}
bool rate_insert_4k(Bench& bench) { return rate(bench, {0, true, 4, 4, kBlockRun}); }
bool rate_strip_4k(Bench& bench) { return rate(bench, {1, true, 4, 4, kBlockRun}); }
bool rate_pass_4k(Bench& bench) { return rate(bench, {2, true, 4, 4, kBlockRun}); }
bool rate_single_insert(Bench& bench) { return rate(bench, {0, false, 1, 32, kSingleRun}); }
bool rate_single_strip(Bench& bench) { return rate(bench, {1, false, 1, 32, kSingleRun}); }
bool rate_single_pass(Bench& bench) { return rate(bench, {2, false, 1, 32, kSingleRun}); }
bool rate_single_insert_4k(Bench& bench) { return rate(bench, {0, true, 1, 32, kSingleRun}); }
bool rate_single_strip_4k(Bench& bench) { return rate(bench, {1, true, 1, 32, kSingleRun}); }
bool rate_single_pass_4k(Bench& bench) { return rate(bench, {2, true, 1, 32, kSingleRun}); }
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
      {"table_window", table_window},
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
      {"mdio_frames", mdio_frames},
      {"remap_strip", remap_strip},
      {"remap_pass", remap_pass},
      {"remap_wrap", remap_wrap},
      {"remap_ref_mismatch", remap_ref_mismatch},
      {"remap_offset_in_flight", remap_offset_in_flight},
      {"volume_numbers", volume_numbers},
      {"v10_format_zero_offsets", v10_format_zero_offsets},
      {"remap_escape", remap_escape},
      {"remap_power_on_reset", remap_power_on_reset},
      {"tag_log_path_down", tag_log_path_down},
      {"tag_log_both_engines", tag_log_both_engines},
      {"tag_log_stale_clear", tag_log_stale_clear},
      {"tag_log_fill", tag_log_fill},
      {"volume_flags_09", volume_flags_09},
      {"power_up_timer_state", power_up_timer_state, 7448},
      {"reset_link_tx_trained", reset_link_tx_trained},
      {"link_loss_issue_epoch", link_loss_issue_epoch},
      {"status_at_ring_wrap", status_at_ring_wrap},
      {"rate_blocks", rate_blocks},
      {"rate_single_block", rate_single_block},
      {"rate_insert", rate_insert},
      {"rate_strip", rate_strip},
      {"rate_pass", rate_pass},
      {"rate_strip_remap", rate_strip_remap},
      {"rate_pass_remap", rate_pass_remap},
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

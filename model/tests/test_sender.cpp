#include <algorithm>

#include "check.h"
#include "reference.h"

using reference::Bytes;
using reference::field;
using rrs::IssueFault;
using rrs::PiMode;
using rrs::Status;

static rrs::Issue issue(IssueFault fault, unsigned fault_piece = 0) {
  rrs::Issue result;
  result.fault = fault;
  result.fault_piece = fault_piece;
  return result;
}

static void check_status(const Bytes& frame, Status status, uint32_t good_bytes, uint32_t detail) {
  CHECK_EQ(frame.size(), 64u);
  if (frame.size() != 64) return;
  CHECK(reference::fcs_ok(frame));
  CHECK_EQ(field(frame, 14, 1), 0x13u);
  CHECK_EQ(field(frame, 18, 1), static_cast<uint64_t>(status));
  CHECK_EQ(field(frame, 20, 4), good_bytes);
  CHECK_EQ(field(frame, 24, 4), detail);
}

static rrs::Command malformed_command(uint16_t cid) {
  rrs::Command command = reference::make_command(PiMode::Strip, false, 0, 1, cid);
  command.fields.block_count = 0;
  return command;
}

TEST(table_full_at_33) {
  rrs::Port port(2, rrs::default_port_mac(2));
  for (uint16_t cid = 0; cid < 32; cid++)
    CHECK(port.submit(reference::make_command(PiMode::Strip, false, cid, 1, cid), true) ==
          rrs::Offered::Accepted);
  CHECK_EQ(port.open_commands(), 32u);

  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 0, 1, 0x33), true) ==
        rrs::Offered::Rejected);
  CHECK_EQ(port.accepted_count(), 32u);
  CHECK_EQ(port.rejections().size(), 1u);
  if (port.rejections().size() == 1) {
    CHECK_EQ(port.rejections()[0].cid, 0x33);
    CHECK_EQ(port.rejections()[0].status, Status::TableFull);
    check_status(port.rejections()[0].status_frame, Status::TableFull, 0, 0);
  }

  // a status frame that has started frees an entry
  port.note_closed(1);
  CHECK_EQ(port.open_commands(), 31u);
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 0, 1, 0x34), true) ==
        rrs::Offered::Accepted);
  CHECK_EQ(port.open_commands(), 32u);
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 0, 1, 0x35), true) ==
        rrs::Offered::Rejected);
  CHECK_EQ(port.rejections().size(), 2u);
}

TEST(rejection_order) {
  rrs::Port port(1, rrs::default_port_mac(1));
  for (uint16_t cid = 0; cid < 32; cid++)
    CHECK(port.submit(reference::make_command(PiMode::Pass, false, 0, 1, cid), true) ==
          rrs::Offered::Accepted);

  // table full and link down: MALFORMED, then PATH_DOWN, then TABLE_FULL
  CHECK(port.submit(malformed_command(0x100), false) == rrs::Offered::Rejected);
  CHECK(port.submit(malformed_command(0x101), true) == rrs::Offered::Rejected);
  CHECK(port.submit(reference::make_command(PiMode::Pass, false, 0, 1, 0x102), false) ==
        rrs::Offered::Rejected);
  CHECK(port.submit(reference::make_command(PiMode::Pass, false, 0, 1, 0x103), true) ==
        rrs::Offered::Rejected);

  const Status expected[] = {Status::Malformed, Status::Malformed, Status::PathDown, Status::TableFull};
  CHECK_EQ(port.rejections().size(), 4u);
  for (size_t i = 0; i < std::min<size_t>(4, port.rejections().size()); i++) {
    CHECK_EQ(port.rejections()[i].cid, 0x100 + i);
    CHECK_EQ(port.rejections()[i].status, expected[i]);
    check_status(port.rejections()[i].status_frame, expected[i], 0, 0);
  }
  CHECK_EQ(port.open_commands(), 32u);
}

TEST(path_down_while_link_down) {
  rrs::Port port(0, rrs::default_port_mac(0));
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 0, 4, 0x21), false) ==
        rrs::Offered::Rejected);
  CHECK(port.submit(malformed_command(0x22), false) == rrs::Offered::Rejected);
  CHECK_EQ(port.open_commands(), 0u);
  CHECK_EQ(port.accepted_count(), 0u);
  CHECK_EQ(port.rejections().size(), 2u);
  if (port.rejections().size() == 2) {
    CHECK_EQ(port.rejections()[0].status, Status::PathDown);
    check_status(port.rejections()[0].status_frame, Status::PathDown, 0, 0);
    CHECK_EQ(field(port.rejections()[0].status_frame, 16, 2), 0x21u);
    CHECK_EQ(port.rejections()[1].status, Status::Malformed);
  }

  // the link comes up
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 0, 4, 0x23), true) ==
        rrs::Offered::Accepted);
}

TEST(retry_after_bad_crc) {
  // 4 strip blocks are 2,080 host bytes in 7 chunks
  rrs::Command command = reference::make_command(PiMode::Strip, false, 64, 4);
  command.issues[2] = {issue(IssueFault::BadCrc)};
  rrs::Outcome outcome = rrs::predict(command, 512);
  CHECK_EQ(outcome.status, Status::Good);
  CHECK_EQ(outcome.good_bytes, 2048u);
  CHECK_EQ(outcome.data_frames, 4u);
  CHECK_EQ(outcome.retries, 1u);
  CHECK_EQ(outcome.link_crc_errors, 1u);
  CHECK_EQ(outcome.tag_timeouts, 0u);
  CHECK_EQ(outcome.stale_pieces, 0u);
  CHECK_EQ(outcome.header_errors, 0u);
  CHECK(outcome.counters_exact);

  // a lost piece and a bad header are both found by the time-out
  command.issues[2] = {issue(IssueFault::Lost)};
  command.issues[5] = {issue(IssueFault::BadHeader)};
  outcome = rrs::predict(command, 512);
  CHECK_EQ(outcome.status, Status::Good);
  CHECK_EQ(outcome.retries, 2u);
  CHECK_EQ(outcome.tag_timeouts, 2u);
  CHECK_EQ(outcome.header_errors, 1u);
  CHECK_EQ(outcome.link_crc_errors, 0u);
  CHECK_EQ(outcome.stale_pieces, 0u);
  CHECK(outcome.counters_exact);
}

TEST(retry_burst_over_three_pieces) {
  // the first bad piece reissues, and the other two arrive as stale pieces after it
  rrs::Command command = reference::make_command(PiMode::Pass, false, 64, 4);
  rrs::Issue burst = issue(IssueFault::BadCrc, 1);
  burst.pieces = {{0, 10}, {10, 10}, {20, 10}, {30, 10}};
  burst.stale_duplicates = 2;
  command.issues[1] = {burst};
  rrs::Outcome outcome = rrs::predict(command, 512);
  CHECK_EQ(outcome.status, Status::Good);
  CHECK_EQ(outcome.good_bytes, 2080u);
  CHECK_EQ(outcome.retries, 1u);
  CHECK_EQ(outcome.link_crc_errors, 1u);
  CHECK_EQ(outcome.stale_pieces, 2u);
  CHECK(outcome.counters_exact);
}

TEST(retries_after_third_failure) {
  // chunk 3 starts at host byte 960, inside block 1 (520 to 1,040)
  rrs::Command command = reference::make_command(PiMode::Strip, false, 64, 4, 0x0E05);
  command.issues[3] = {issue(IssueFault::BadCrc), issue(IssueFault::Lost), issue(IssueFault::BadHeader)};
  rrs::Outcome outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, Status::Retries);
  CHECK_EQ(outcome.good_bytes, 512u);
  CHECK_EQ(outcome.detail, 0u);
  CHECK_EQ(outcome.data_frames, 2u);
  CHECK_EQ(outcome.retries, 2u);
  CHECK_EQ(outcome.link_crc_errors, 1u);
  CHECK_EQ(outcome.tag_timeouts, 2u);
  CHECK_EQ(outcome.header_errors, 1u);
  CHECK(outcome.counters_exact);

  rrs::Port port(3, rrs::default_port_mac(3));
  port.set_payload_size(256);
  CHECK(port.submit(command, true) == rrs::Offered::Accepted);
  rrs::Reply reply = port.reply(0);
  CHECK_EQ(reply.data_frames.size(), 2u);
  for (const Bytes& frame : reply.data_frames) CHECK_EQ(field(frame, 15, 1), 0u);
  check_status(reply.status_frame, Status::Retries, 512, 0);

  // two failures and a good third issue succeed
  command.issues[3] = {issue(IssueFault::BadCrc), issue(IssueFault::BadCrc)};
  outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, Status::Good);
  CHECK_EQ(outcome.retries, 2u);
  CHECK_EQ(outcome.link_crc_errors, 2u);

  // three failures are three per chunk, never three spread over chunks
  command.issues.clear();
  command.issues[1] = {issue(IssueFault::BadCrc)};
  command.issues[2] = {issue(IssueFault::BadCrc)};
  command.issues[4] = {issue(IssueFault::Lost)};
  outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, Status::Good);
  CHECK_EQ(outcome.retries, 3u);
}

TEST(retries_good_bytes_on_block_edge) {
  // insert mode, 512 host bytes per block, chunk 8 starts exactly at block 5
  rrs::Command command = reference::make_command(PiMode::Insert, false, 0, 6);
  command.issues[8] = {issue(IssueFault::Lost), issue(IssueFault::Lost), issue(IssueFault::Lost)};
  rrs::Outcome outcome = rrs::predict(command, 1000);
  CHECK_EQ(outcome.status, Status::Retries);
  CHECK_EQ(outcome.good_bytes, 5 * 520u);
  CHECK_EQ(outcome.data_frames, 2u);
  CHECK_EQ(outcome.tag_timeouts, 3u);
  CHECK_EQ(outcome.retries, 2u);

  // verify mode, 4,104-byte host blocks, chunk 13 (4,160) lies past the first block
  rrs::Command large = reference::make_command(PiMode::Pass, true, 0, 2);
  large.issues[13] = {issue(IssueFault::BadCrc), issue(IssueFault::BadCrc), issue(IssueFault::BadCrc)};
  outcome = rrs::predict(large, 1482);
  CHECK_EQ(outcome.status, Status::Retries);
  CHECK_EQ(outcome.good_bytes, 4104u);
  CHECK_EQ(outcome.link_crc_errors, 3u);
  CHECK_EQ(outcome.retries, 2u);

  // a failure in chunk 0 leaves no good bytes
  large.issues.clear();
  large.issues[0] = {issue(IssueFault::Lost), issue(IssueFault::Lost), issue(IssueFault::Lost)};
  outcome = rrs::predict(large, 1482);
  CHECK_EQ(outcome.status, Status::Retries);
  CHECK_EQ(outcome.good_bytes, 0u);
  CHECK_EQ(outcome.data_frames, 0u);
}

TEST(retries_against_pi_errors) {
  rrs::Command command = reference::make_command(PiMode::Strip, false, 64, 4);
  command.issues[3] = {issue(IssueFault::BadCrc), issue(IssueFault::BadCrc), issue(IssueFault::BadCrc)};

  // the PI word of block 1 (1,032) lies in the failed chunk, so RETRIES wins
  command.block_faults = {{1, rrs::kFaultGuard}};
  rrs::Outcome outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, Status::Retries);
  CHECK_EQ(outcome.good_bytes, 512u);
  CHECK_EQ(outcome.guard_errors, 0u);

  // the PI word of block 0 (512) comes first
  command.block_faults = {{0, rrs::kFaultRefTag}};
  outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, Status::RefTag);
  CHECK_EQ(outcome.good_bytes, 0u);
  CHECK_EQ(outcome.ref_tag_errors, 1u);
  CHECK_EQ(outcome.retries, 0u);

  // an uncorrectable word ends the command at its own position
  command.block_faults.clear();
  command.ecc_words = {75};
  outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, Status::Ecc);
  CHECK_EQ(outcome.good_bytes, 512u);
  command.ecc_words = {125};
  outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, Status::Retries);
  CHECK_EQ(outcome.good_bytes, 512u);
}

TEST(counters_small_scenario) {
  uint64_t port_mac = rrs::default_port_mac(4);
  rrs::Port port(4, port_mac);
  port.set_payload_size(1000);

  // good, 2,048 bytes in 3 frames
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 0, 4, 0xA), true) ==
        rrs::Offered::Accepted);

  // guard error in block 1, 520 good bytes and no frame
  rrs::Command guard = reference::make_command(PiMode::Pass, false, 100, 3, 0xB);
  guard.block_faults[1] = rrs::kFaultGuard;
  CHECK(port.submit(guard, true) == rrs::Offered::Accepted);

  // one retry, 4,104 bytes in 5 frames
  rrs::Command retry = reference::make_command(PiMode::Insert, true, 200, 1, 0xC);
  retry.issues[2] = {issue(IssueFault::BadCrc)};
  CHECK(port.submit(retry, true) == rrs::Offered::Accepted);

  CHECK(port.submit(malformed_command(0xD), true) == rrs::Offered::Rejected);
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 0, 1, 0xE), false) ==
        rrs::Offered::Rejected);

  Bytes bad_fcs = reference::command_frame(port_mac, 1, 0x11, 1, 0xF, 0, 1, 0, 0);
  bad_fcs[20] ^= 1;
  CHECK(port.offer_frame(bad_fcs, true) == rrs::Offered::Dropped);
  CHECK(port.offer_frame(reference::command_frame(port_mac, 1, 0x13, 1, 0x10, 0, 1, 0, 0), true) ==
        rrs::Offered::Ignored);

  rrs::PortCounters counters = port.counters();
  CHECK_EQ(counters.rx_frames, 6u);
  CHECK_EQ(counters.rx_fcs_errors, 1u);
  CHECK_EQ(counters.rx_dropped, 1u);
  CHECK_EQ(counters.commands, 3u);
  CHECK_EQ(counters.rejects, 2u);
  CHECK_EQ(counters.data_frames, 8u);
  CHECK_EQ(counters.status_frames, 5u);
  CHECK_EQ(counters.guard_errors, 1u);
  CHECK_EQ(counters.ref_tag_errors, 0u);
  CHECK_EQ(counters.app_tag_errors, 0u);
  CHECK_EQ(counters.retries, 1u);
  CHECK_EQ(counters.stale_pieces, 0u);
  CHECK_EQ(counters.link_crc_errors, 1u);
  CHECK_EQ(counters.tag_timeouts, 0u);
  CHECK_EQ(counters.tx_frames, 13u);
  CHECK(counters.exact);
  CHECK_EQ(port.header_errors(), 0u);

  // the error log holds every status other than GOOD
  std::vector<rrs::ErrlogEntry> log = port.errlog();
  std::sort(log.begin(), log.end(), [](const rrs::ErrlogEntry& a, const rrs::ErrlogEntry& b) { return a.cid < b.cid; });
  CHECK_EQ(log.size(), 3u);
  if (log.size() == 3) {
    reference::Pi computed = reference::computed_pi(guard, 1);
    CHECK_EQ(log[0].cid, 0xB);
    CHECK_EQ(log[0].status, Status::Guard);
    CHECK_EQ(log[0].good_bytes, 520u);
    CHECK_EQ(log[0].detail, (uint32_t(computed.guard ^ 0x0101) << 16) | computed.guard);
    CHECK_EQ(log[1].cid, 0xD);
    CHECK_EQ(log[1].status, Status::Malformed);
    CHECK_EQ(log[2].cid, 0xE);
    CHECK_EQ(log[2].status, Status::PathDown);
    for (const rrs::ErrlogEntry& entry : log) CHECK_EQ(entry.port, 4);
  }
}

TEST(sender_ports) {
  rrs::Sender sender;
  for (int index = 0; index < rrs::kPorts; index++) {
    CHECK_EQ(sender.port(index).index(), index);
    CHECK_EQ(sender.port(index).mac(), 0x020000000000ull | unsigned(index));
  }
  sender.set_payload_size(300);
  CHECK_EQ(sender.port(7).payload_size(), 300u);

  rrs::Command header = reference::make_command(PiMode::Strip, false, 0, 2, 1);
  header.issues[0] = {issue(IssueFault::BadHeader)};
  CHECK(sender.port(2).submit(header, true) == rrs::Offered::Accepted);
  CHECK(sender.port(5).submit(header, true) == rrs::Offered::Accepted);
  CHECK_EQ(sender.header_errors(), 2u);

  CHECK(sender.port(6).submit(malformed_command(9), true) == rrs::Offered::Rejected);
  std::vector<rrs::ErrlogEntry> log = sender.errlog();
  CHECK_EQ(log.size(), 1u);
  if (log.size() == 1) {
    CHECK_EQ(log[0].port, 6);
    CHECK_EQ(log[0].cid, 9);
  }
}

TEST(end_command_by_link_loss) {
  rrs::Port port(0, rrs::default_port_mac(0));
  port.set_payload_size(256);
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 0, 4, 0x51), true) ==
        rrs::Offered::Accepted);
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 0, 4, 0x52), true) ==
        rrs::Offered::Accepted);
  port.end_command(1, Status::PathDown);
  rrs::Reply reply = port.reply(1);
  CHECK(reply.any_prefix);
  check_status(reply.status_frame, Status::PathDown, 0, 0);
  CHECK_EQ(port.reply(0).data_frames.size(), 8u);
  CHECK(!port.reply(0).any_prefix);
  check_status(port.reply(0).status_frame, Status::Good, 2048, 0);
  CHECK(!port.counters().exact);

  port.end_command(0, Status::Aborted);
  check_status(port.reply(0).status_frame, Status::Aborted, 0, 0);
}

TEST(counters_exactness) {
  // a fault scheduled past the chunk that ends the command is unpredictable
  rrs::Command command = reference::make_command(PiMode::Strip, false, 0, 4);
  command.block_faults[0] = rrs::kFaultGuard;
  command.issues[5] = {issue(IssueFault::BadCrc)};
  rrs::Outcome outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, Status::Guard);
  CHECK(!outcome.counters_exact);

  // stale duplicates after the last issue of a chunk
  command.block_faults.clear();
  command.issues.clear();
  rrs::Issue last = issue(IssueFault::BadCrc);
  last.stale_duplicates = 1;
  command.issues[2] = {issue(IssueFault::Lost), issue(IssueFault::Lost), last};
  outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, Status::Retries);
  CHECK(!outcome.counters_exact);

  rrs::Port port(0, rrs::default_port_mac(0));
  CHECK(port.submit(command, true) == rrs::Offered::Accepted);
  CHECK(!port.counters().exact);
}

TEST(replies_in_arrival_order) {
  rrs::Port port(5, rrs::default_port_mac(5));
  const uint16_t cids[] = {0x9000, 0x0001, 0x7FFF, 0x0002};
  for (uint16_t cid : cids)
    CHECK(port.submit(reference::make_command(PiMode::Pass, false, cid, 1, cid), true) ==
          rrs::Offered::Accepted);
  CHECK_EQ(port.accepted_count(), 4u);
  for (size_t i = 0; i < 4 && i < port.accepted_count(); i++) {
    rrs::Reply reply = port.reply(i);
    CHECK_EQ(field(reply.status_frame, 16, 2), cids[i]);
    for (const Bytes& frame : reply.data_frames) CHECK_EQ(field(frame, 16, 2), cids[i]);
  }
}

#include <algorithm>
#include <stdexcept>

#include "check.h"
#include "reference.h"

using reference::Bytes;
using reference::field;
using rrs::PiMode;
using rrs::Status;

static const uint64_t kInitiator = 0x0A1B2C3D4E5Full;

static bool zero(const Bytes& frame, size_t begin, size_t end) {
  return std::all_of(frame.begin() + begin, frame.begin() + end, [](uint8_t b) { return b == 0; });
}

static void check_status_frame(const Bytes& frame, uint64_t port_mac, uint16_t cid, Status status,
                               uint32_t good_bytes, uint32_t detail) {
  CHECK_EQ(frame.size(), 64u);
  if (frame.size() != 64) return;
  CHECK(reference::fcs_ok(frame));
  CHECK_EQ(field(frame, 0, 6), kInitiator);
  CHECK_EQ(field(frame, 6, 6), port_mac);
  CHECK_EQ(field(frame, 12, 2), 0x88B5u);
  CHECK_EQ(field(frame, 14, 1), 0x13u);
  CHECK_EQ(field(frame, 15, 1), 0u);
  CHECK_EQ(field(frame, 16, 2), cid);
  CHECK_EQ(field(frame, 18, 1), static_cast<uint64_t>(status));
  CHECK_EQ(field(frame, 19, 1), 0u);
  CHECK_EQ(field(frame, 20, 4), good_bytes);
  CHECK_EQ(field(frame, 24, 4), detail);
  CHECK(zero(frame, 28, 60));
}

// every data frame of a good command, decoded by offsets
static void check_cutting(rrs::Command command, unsigned payload_size) {
  uint64_t port_mac = rrs::default_port_mac(3);
  rrs::Port port(3, port_mac);
  port.set_payload_size(payload_size);
  command.fields.initiator_mac = kInitiator;
  CHECK(port.submit(command, true) == rrs::Offered::Accepted);
  if (port.accepted_count() != 1) return;
  rrs::Reply reply = port.reply(0);

  Bytes stream = reference::output_stream(command);
  size_t total = stream.size();
  size_t frames = (total + payload_size - 1) / payload_size;
  CHECK_EQ(reply.data_frames.size(), frames);
  CHECK_EQ(reply.payload_size, payload_size);

  size_t covered = 0;
  for (size_t n = 0; n < reply.data_frames.size(); n++) {
    const Bytes& frame = reply.data_frames[n];
    size_t offset = n * payload_size;
    size_t length = std::min<size_t>(payload_size, total - offset);
    CHECK_EQ(frame.size(), std::max<size_t>(60, 32 + length) + 4);
    if (frame.size() < 64) continue;
    CHECK(reference::fcs_ok(frame));
    CHECK_EQ(field(frame, 0, 6), kInitiator);
    CHECK_EQ(field(frame, 6, 6), port_mac);
    CHECK_EQ(field(frame, 12, 2), 0x88B5u);
    CHECK_EQ(field(frame, 14, 1), 0x12u);
    CHECK_EQ(field(frame, 15, 1), n + 1 == frames ? 1u : 0u);
    CHECK_EQ(field(frame, 16, 2), command.fields.cid);
    CHECK_EQ(field(frame, 18, 4), offset);
    CHECK_EQ(field(frame, 22, 2), length);
    CHECK_EQ(field(frame, 24, 2), n & 0xFFFF);
    CHECK(zero(frame, 26, 32));
    if (frame.size() < 32 + length + 4) continue;
    CHECK_BYTES(Bytes(frame.begin() + 32, frame.begin() + 32 + length),
                Bytes(stream.begin() + offset, stream.begin() + offset + length));
    CHECK(zero(frame, 32 + length, frame.size() - 4));
    covered = offset + length;
  }

  // the stream, and so the last frame, ends on a block edge
  unsigned output_block = rrs::output_block_bytes(command.fields);
  CHECK_EQ(covered, total);
  CHECK_EQ(total % output_block, 0u);
  check_status_frame(reply.status_frame, port_mac, command.fields.cid, Status::Good,
                     static_cast<uint32_t>(total), 0);
}

static void check_cutting_all(unsigned payload_size) {
  check_cutting(reference::make_command(PiMode::Strip, false, 0x300, 7, 0x0701), payload_size);
  check_cutting(reference::make_command(PiMode::Pass, true, 0x9000, 3, 0x0702), payload_size);
  check_cutting(reference::make_command(PiMode::Insert, false, 0x55, 5, 0x0703), payload_size);
  check_cutting(reference::make_command(PiMode::Insert, true, 0x56, 2, 0x0704), payload_size);
}

TEST(frame_cutting_256) { check_cutting_all(256); }
TEST(frame_cutting_257) { check_cutting_all(257); }
TEST(frame_cutting_1000) { check_cutting_all(1000); }
TEST(frame_cutting_1482) { check_cutting_all(1482); }

TEST(frame_cutting_short_last_frame) {
  // 1,024 bytes at P = 1,022 leaves a 2-byte payload padded to the minimum frame
  check_cutting(reference::make_command(PiMode::Strip, false, 12, 2), 1022);
  check_cutting(reference::make_command(PiMode::Strip, false, 12, 1), 511);
}

TEST(sequence_wraps) {
  // 4,097 blocks of 4,096 bytes at P = 256 give 65,552 frames
  rrs::Command command = reference::make_command(PiMode::Strip, true, 0, 4097);
  rrs::Port port(0, rrs::default_port_mac(0));
  port.set_payload_size(256);
  CHECK(port.submit(command, true) == rrs::Offered::Accepted);
  rrs::Reply reply = port.reply(0);
  CHECK_EQ(reply.data_frames.size(), 65552u);
  if (reply.data_frames.size() != 65552u) return;
  for (size_t n : {size_t(0), size_t(65535), size_t(65536), size_t(65537), size_t(65551)}) {
    CHECK_EQ(field(reply.data_frames[n], 24, 2), n & 0xFFFF);
    CHECK_EQ(field(reply.data_frames[n], 18, 4), n * 256);
  }
  CHECK_EQ(field(reply.data_frames[65551], 15, 1), 1u);
  CHECK_EQ(field(reply.data_frames[65550], 15, 1), 0u);
}

TEST(payload_size_register) {
  rrs::Port port(1, rrs::default_port_mac(1));
  CHECK_EQ(port.payload_size(), 1482u);
  port.set_payload_size(255);
  CHECK_EQ(port.payload_size(), 1482u);
  port.set_payload_size(1483);
  CHECK_EQ(port.payload_size(), 1482u);
  port.set_payload_size(256);
  CHECK_EQ(port.payload_size(), 256u);

  // P is captured when the command is accepted
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 0, 2), true) ==
        rrs::Offered::Accepted);
  port.set_payload_size(1000);
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 0, 2), true) ==
        rrs::Offered::Accepted);
  CHECK_EQ(port.reply(0).data_frames.size(), 4u);
  CHECK_EQ(port.reply(1).data_frames.size(), 2u);
}

TEST(open_until_window_after_status) {
  rrs::Port port(4, rrs::default_port_mac(4));
  for (int i = 0; i < rrs::kCommandEntries; ++i)
    CHECK(port.submit(reference::make_command(PiMode::Strip, false, uint64_t(i) * 8, 1), true, 1000) ==
          rrs::Offered::Accepted);

  // the status frame of the first command ends at 10 us
  const uint64_t status_end = 10000000;
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 900, 1), true, status_end - 8000) ==
        rrs::Offered::Rejected);
  port.note_closed(1, status_end);
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 910, 1), true,
                    status_end + rrs::kCloseWindowPs - 1) == rrs::Offered::Rejected);
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 920, 1), true,
                    status_end + rrs::kCloseWindowPs) == rrs::Offered::Accepted);
  CHECK(port.submit(reference::make_command(PiMode::Strip, false, 930, 1), true,
                    status_end + 2 * rrs::kCloseWindowPs) == rrs::Offered::Rejected);
  CHECK_EQ(port.rejections().size(), 3u);
  CHECK(port.rejections()[1].status == rrs::Status::TableFull);
}

TEST(either_answer_inside_window) {
  rrs::Port port(6, rrs::default_port_mac(6));
  auto command = [](uint64_t lba) { return reference::make_command(PiMode::Pass, false, lba, 1); };
  for (int i = 0; i < rrs::kCommandEntries; ++i)
    CHECK(port.submit(command(uint64_t(i) * 8), true, 1000) == rrs::Offered::Accepted);
  const uint64_t status_end = 20000000;
  port.note_closed(1, status_end);

  // the answer is free only inside the window and only while the link is up
  rrs::Bytes frame = rrs::build_command_frame(port.mac(), command(700).fields);
  CHECK(!port.table_answer_free(frame, true, status_end - 1));
  CHECK(port.table_answer_free(frame, true, status_end));
  CHECK(port.table_answer_free(frame, true, status_end + rrs::kCloseWindowPs - 1));
  CHECK(!port.table_answer_free(frame, true, status_end + rrs::kCloseWindowPs));
  CHECK(!port.table_answer_free(frame, false, status_end + 1000));
  bool refused = false;
  try {
    port.submit(command(710), true, status_end + rrs::kCloseWindowPs, rrs::TableAnswer::Full);
  } catch (const std::logic_error&) {
    refused = true;
  }
  CHECK(refused);

  // a rejection keeps the close counting, an acceptance uses it up
  CHECK(port.submit(command(720), true, status_end + 1000, rrs::TableAnswer::Full) == rrs::Offered::Rejected);
  CHECK(port.submit(command(730), true, status_end + 2000, rrs::TableAnswer::Accepted) == rrs::Offered::Accepted);
  CHECK(!port.table_answer_free(frame, true, status_end + 3000));
  CHECK(port.submit(command(740), true, status_end + 3000) == rrs::Offered::Rejected);
  CHECK_EQ(port.accepted_count(), size_t(rrs::kCommandEntries) + 1);
  CHECK_EQ(port.rejections().size(), 2u);
}

TEST(failed_command_frames) {
  // good bytes 3,640, so frames ending at 1,000 to 3,000 are committed and none is last
  rrs::Command command = reference::make_command(PiMode::Pass, false, 200, 10, 0x0BAD);
  command.fields.initiator_mac = kInitiator;
  command.block_faults[7] = rrs::kFaultGuard;
  uint64_t port_mac = rrs::default_port_mac(5);
  rrs::Port port(5, port_mac);
  port.set_payload_size(1000);
  CHECK(port.submit(command, true) == rrs::Offered::Accepted);
  rrs::Reply reply = port.reply(0);
  CHECK_EQ(reply.data_frames.size(), 3u);
  Bytes stream = reference::output_stream(command);
  for (size_t n = 0; n < reply.data_frames.size(); n++) {
    CHECK_EQ(field(reply.data_frames[n], 15, 1), 0u);
    CHECK_EQ(field(reply.data_frames[n], 22, 2), 1000u);
    CHECK_BYTES(Bytes(reply.data_frames[n].begin() + 32, reply.data_frames[n].end() - 4),
                Bytes(stream.begin() + 1000 * n, stream.begin() + 1000 * (n + 1)));
  }
  reference::Pi computed = reference::computed_pi(command, 7);
  check_status_frame(reply.status_frame, port_mac, 0x0BAD, Status::Guard, 3640,
                     (uint32_t(computed.guard ^ 0x0101) << 16) | computed.guard);

  // a failure exactly on a payload edge commits the frame that ends there
  rrs::Command edge = reference::make_command(PiMode::Strip, false, 0, 4);
  edge.block_faults[2] = rrs::kFaultRefTag;
  port.set_payload_size(256);
  CHECK(port.submit(edge, true) == rrs::Offered::Accepted);
  CHECK_EQ(port.reply(1).data_frames.size(), 4u);
}

TEST(status_frame_layout) {
  uint64_t port_mac = rrs::default_port_mac(6);
  for (unsigned code = 0; code <= 9; code++) {
    Status status = static_cast<Status>(code);
    Bytes frame = rrs::build_status_frame(port_mac, kInitiator, 0xC0DE, status, 0x01020304u + code,
                                          0xA0B0C0D0u);
    check_status_frame(frame, port_mac, 0xC0DE, status, 0x01020304u + code, 0xA0B0C0D0u);
  }
  CHECK_EQ(rrs::default_port_mac(6), 0x020000000006ull);
  CHECK_EQ(rrs::default_port_mac(0), 0x020000000000ull);
}

TEST(command_frame_build) {
  rrs::ReadCommand fields;
  fields.initiator_mac = kInitiator;
  fields.flags = 0x05;
  fields.cid = 0x4321;
  fields.lba = 0x0000123456789ABCull;
  fields.block_count = 0x0102;
  fields.app_tag = 0x7788;
  fields.app_mask = 0xF0F0;
  uint64_t port_mac = rrs::default_port_mac(2);
  for (size_t length : {size_t(64), size_t(128)}) {
    Bytes expected = reference::command_frame(port_mac, kInitiator, 0x11, 0x05, 0x4321,
                                              0x0000123456789ABCull, 0x0102, 0x7788, 0xF0F0, length);
    CHECK_BYTES(rrs::build_command_frame(port_mac, fields, length), expected);
  }
}

static Bytes transport_header(uint8_t version_type, uint8_t flags, uint64_t lba, uint16_t blocks) {
  Bytes frame = reference::command_frame(1, 2, version_type, flags, 0x1234, lba, blocks, 0, 0);
  return Bytes(frame.begin(), frame.begin() + 32);
}

TEST(command_parse_rules) {
  rrs::ReadCommand parsed;
  CHECK(rrs::parse_command_header(transport_header(0x11, 0x06, 0xFFFFFFFFFFFFull, 65535).data(),
                                  parsed) == rrs::ParseResult::Ok);
  CHECK_EQ(parsed.flags, 0x06);
  CHECK_EQ(parsed.cid, 0x1234);
  CHECK_EQ(parsed.lba, 0xFFFFFFFFFFFFull);
  CHECK_EQ(parsed.block_count, 65535);
  CHECK_EQ(parsed.initiator_mac, 2u);
  for (uint8_t flags : {0x00, 0x01, 0x02, 0x04, 0x05, 0x06}) {
    CHECK(rrs::parse_command_header(transport_header(0x11, flags, 0, 1).data(), parsed) ==
          rrs::ParseResult::Ok);
  }

  // bits 7 to 3 carry the volume
  for (unsigned volume = 0; volume < 32; volume++) {
    for (uint8_t mode : {0x00, 0x01, 0x06}) {
      uint8_t flags = uint8_t(volume << 3 | mode);
      CHECK(rrs::parse_command_header(transport_header(0x11, flags, 0, 1).data(), parsed) ==
            rrs::ParseResult::Ok);
      CHECK_EQ(parsed.flags, flags);
      CHECK_EQ(parsed.volume(), volume);
      CHECK_EQ(static_cast<unsigned>(parsed.pi_mode()), mode & 3u);
    }
    CHECK(rrs::parse_command_header(transport_header(0x11, uint8_t(volume << 3 | 3), 0, 1).data(),
                                    parsed) == rrs::ParseResult::Malformed);
  }

  // each MALFORMED case
  CHECK(rrs::parse_command_header(transport_header(0x11, 0x03, 0, 1).data(), parsed) ==
        rrs::ParseResult::Malformed);
  CHECK(rrs::parse_command_header(transport_header(0x11, 0x07, 0, 1).data(), parsed) ==
        rrs::ParseResult::Malformed);
  for (int bit = 48; bit < 64; bit++)
    CHECK(rrs::parse_command_header(transport_header(0x11, 0, 1ull << bit, 1).data(), parsed) ==
          rrs::ParseResult::Malformed);
  CHECK(rrs::parse_command_header(transport_header(0x11, 0, 0, 0).data(), parsed) ==
        rrs::ParseResult::Malformed);

  // not a read command at all
  for (uint8_t version_type : {0x12, 0x13, 0x21, 0x01, 0x10})
    CHECK(rrs::parse_command_header(transport_header(version_type, 0, 0, 1).data(), parsed) ==
          rrs::ParseResult::NotCommand);
}

TEST(command_malformed_through_port) {
  uint64_t port_mac = rrs::default_port_mac(4);
  struct Case {
    uint8_t flags;
    uint64_t lba;
    uint16_t blocks;
  };
  const Case cases[] = {{0xFB, 0, 1}, {0x83, 0, 1}, {0x03, 0, 1}, {0x00, 1ull << 48, 1},
                        {0x00, 1ull << 63, 1}, {0x00, 0, 0}};
  rrs::Port port(4, port_mac);
  uint16_t cid = 0x300;
  for (const Case& c : cases) {
    Bytes frame = reference::command_frame(port_mac, kInitiator, 0x11, c.flags, cid, c.lba, c.blocks,
                                           0, 0);
    CHECK(port.offer_frame(frame, true) == rrs::Offered::Rejected);
    cid++;
  }
  CHECK_EQ(port.accepted_count(), 0u);
  CHECK_EQ(port.rejections().size(), 6u);
  for (size_t i = 0; i < port.rejections().size(); i++) {
    const rrs::Rejection& rejection = port.rejections()[i];
    CHECK_EQ(rejection.cid, 0x300 + i);
    CHECK_EQ(rejection.status, Status::Malformed);
    check_status_frame(rejection.status_frame, port_mac, uint16_t(0x300 + i), Status::Malformed, 0, 0);
  }

  // a longer command frame with nonzero padding is accepted
  Bytes frame = reference::command_frame(port_mac, kInitiator, 0x11, 0x01, 0x400, 8, 2, 0, 0, 128);
  for (size_t i = 32; i < 124; i++) frame[i] = uint8_t(i);
  frame = reference::add_fcs(Bytes(frame.begin(), frame.end() - 4));
  CHECK(port.offer_frame(frame, true) == rrs::Offered::Accepted);
  CHECK_EQ(port.accepted_count(), 1u);
}

TEST(mac_filter) {
  uint64_t port_mac = rrs::default_port_mac(7);
  rrs::Port port(7, port_mac);
  Bytes good = reference::command_frame(port_mac, kInitiator, 0x11, 0x01, 1, 0, 1, 0, 0);

  Bytes runt = reference::command_frame(port_mac, kInitiator, 0x11, 0x01, 2, 0, 1, 0, 0, 63);
  CHECK(port.offer_frame(runt, true) == rrs::Offered::Dropped);
  Bytes giant = reference::command_frame(port_mac, kInitiator, 0x11, 0x01, 3, 0, 1, 0, 0, 1519);
  CHECK(port.offer_frame(giant, true) == rrs::Offered::Dropped);
  Bytes largest = reference::command_frame(port_mac, kInitiator, 0x11, 0x01, 4, 0, 1, 0, 0, 1518);
  CHECK(port.offer_frame(largest, true) == rrs::Offered::Accepted);
  rrs::PortCounters counters = port.counters();
  CHECK_EQ(counters.rx_dropped, 2u);
  CHECK_EQ(counters.rx_frames, 1u);

  Bytes bad_fcs = good;
  bad_fcs[40] ^= 0x10;
  CHECK(port.offer_frame(bad_fcs, true) == rrs::Offered::Dropped);
  Bytes bad_fcs_runt = runt;
  bad_fcs_runt[20] ^= 1;
  CHECK(port.offer_frame(bad_fcs_runt, true) == rrs::Offered::Dropped);
  counters = port.counters();
  CHECK_EQ(counters.rx_fcs_errors, 1u);
  CHECK_EQ(counters.rx_dropped, 3u);

  // address and EtherType filters come after the FCS check
  Bytes other_address = reference::command_frame(port_mac + 1, kInitiator, 0x11, 0x01, 5, 0, 1, 0, 0);
  CHECK(port.offer_frame(other_address, true) == rrs::Offered::Dropped);
  Bytes other_type = good;
  other_type[13] = 0xB6;
  other_type = reference::add_fcs(Bytes(other_type.begin(), other_type.end() - 4));
  CHECK(port.offer_frame(other_type, true) == rrs::Offered::Dropped);
  Bytes other_address_bad_fcs = other_address;
  other_address_bad_fcs[30] ^= 1;
  CHECK(port.offer_frame(other_address_bad_fcs, true) == rrs::Offered::Dropped);
  counters = port.counters();
  CHECK_EQ(counters.rx_fcs_errors, 2u);
  CHECK_EQ(counters.rx_dropped, 5u);
  CHECK_EQ(counters.rx_frames, 1u);

  // a wrong version and type reaches the parser and gets no reply
  Bytes data_frame = reference::command_frame(port_mac, kInitiator, 0x12, 0x01, 6, 0, 1, 0, 0);
  CHECK(port.offer_frame(data_frame, true) == rrs::Offered::Ignored);
  Bytes version_two = reference::command_frame(port_mac, kInitiator, 0x21, 0x01, 7, 0, 1, 0, 0);
  CHECK(port.offer_frame(version_two, true) == rrs::Offered::Ignored);
  counters = port.counters();
  CHECK_EQ(counters.rx_frames, 3u);
  CHECK_EQ(counters.rx_dropped, 7u);
  CHECK_EQ(counters.commands, 1u);
  CHECK_EQ(counters.rejects, 0u);
  CHECK(port.rejections().empty());
}

TEST(data_frame_build_and_parse) {
  uint64_t port_mac = rrs::default_port_mac(1);
  Bytes payload(300);
  for (size_t i = 0; i < payload.size(); i++) payload[i] = uint8_t(3 * i + 1);

  Bytes expected(32, 0);
  const uint8_t header[] = {0x0A, 0x1B, 0x2C, 0x3D, 0x4E, 0x5F, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                            0x88, 0xB5, 0x12, 0x01, 0xCA, 0xFE, 0x00, 0x01, 0x23, 0x45, 0x01, 0x2C,
                            0xFF, 0xFE};
  std::copy(std::begin(header), std::end(header), expected.begin());
  expected.insert(expected.end(), payload.begin(), payload.end());
  expected = reference::add_fcs(expected);

  Bytes frame = rrs::build_data_frame(port_mac, kInitiator, 0xCAFE, 0x12345, payload.data(), 300,
                                      0xFFFE, true);
  CHECK_BYTES(frame, expected);

  rrs::Frame parsed = rrs::parse_frame(frame);
  CHECK(parsed.fcs_ok);
  CHECK(parsed.format_ok);
  CHECK_EQ(parsed.destination, kInitiator);
  CHECK_EQ(parsed.source, port_mac);
  CHECK_EQ(parsed.ether_type, 0x88B5);
  CHECK_EQ(parsed.version, 1);
  CHECK_EQ(parsed.type, 2);
  CHECK_EQ(parsed.flags, 1);
  CHECK_EQ(parsed.cid, 0xCAFE);
  CHECK_EQ(parsed.payload_offset, 0x12345u);
  CHECK_EQ(parsed.payload_length, 300);
  CHECK_EQ(parsed.sequence, 0xFFFE);
  CHECK_BYTES(parsed.payload, payload);

  Bytes corrupted = frame;
  corrupted[100] ^= 0x80;
  CHECK(!rrs::parse_frame(corrupted).fcs_ok);
  Bytes reserved = frame;
  reserved[28] = 1;
  reserved = reference::add_fcs(Bytes(reserved.begin(), reserved.end() - 4));
  rrs::Frame reserved_parsed = rrs::parse_frame(reserved);
  CHECK(reserved_parsed.fcs_ok);
  CHECK(!reserved_parsed.format_ok);

  Bytes status = rrs::build_status_frame(port_mac, kInitiator, 0x0102, Status::RefTag, 1040, 0x77);
  rrs::Frame status_parsed = rrs::parse_frame(status);
  CHECK(status_parsed.fcs_ok);
  CHECK(status_parsed.format_ok);
  CHECK_EQ(status_parsed.type, 3);
  CHECK_EQ(status_parsed.status, Status::RefTag);
  CHECK_EQ(status_parsed.good_bytes, 1040u);
  CHECK_EQ(status_parsed.detail, 0x77u);
  Bytes padded = status;
  padded[50] = 0x40;
  padded = reference::add_fcs(Bytes(padded.begin(), padded.end() - 4));
  CHECK(!rrs::parse_frame(padded).format_ok);
}

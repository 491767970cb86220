#include "check.h"
#include "reference.h"

using reference::Bytes;
using reference::field;
using rrs::PiMode;
using rrs::Status;

static rrs::Command volume_command(PiMode mode, bool block_4k, uint64_t lba, uint16_t blocks,
                                   unsigned volume, uint32_t offset) {
  rrs::Command command = reference::make_command(mode, block_4k, lba, blocks);
  command.fields.set_volume(volume);
  command.offset = offset;
  return command;
}

static uint32_t ref_tag_of(const std::array<uint8_t, 8>& pi) {
  return uint32_t(pi[4]) << 24 | uint32_t(pi[5]) << 16 | uint32_t(pi[6]) << 8 | pi[7];
}

TEST(volume_in_flags) {
  rrs::ReadCommand fields;
  fields.set_mode(PiMode::Pass, true);
  fields.set_volume(21);
  CHECK_EQ(fields.flags, 21u << 3 | 6u);
  CHECK_EQ(fields.volume(), 21u);
  fields.set_mode(PiMode::Strip, false);
  CHECK_EQ(fields.flags, 21u << 3 | 1u);
  CHECK_EQ(fields.pi_mode(), PiMode::Strip);
  fields.set_volume(0);
  CHECK_EQ(fields.flags, 1u);
}

TEST(remapped_check_strip_and_pass) {
  for (PiMode mode : {PiMode::Strip, PiMode::Pass}) {
    for (bool block_4k : {false, true}) {
      uint16_t blocks = block_4k ? 3 : 6;
      rrs::Command command = volume_command(mode, block_4k, 0x4000, blocks, 7, 0x00A50000);

      // the host stores LBA + i + offset, the initiator gets LBA + i
      for (uint32_t block = 0; block < blocks; block++)
        CHECK_EQ(ref_tag_of(rrs::host_pi(command, block)), 0x4000u + block + 0x00A50000u);
      rrs::Outcome outcome = rrs::predict(command, 1000);
      CHECK_EQ(outcome.status, Status::Good);
      CHECK(!outcome.tag_report);
      Bytes expected = reference::output_stream(command);
      CHECK_BYTES(rrs::output_bytes(command, 0, expected.size()), expected);

      unsigned data = block_4k ? 4096 : 512;
      if (mode == PiMode::Pass) {
        // guard and application tag as received, reference tag rewritten
        for (uint32_t block = 0; block < blocks; block++) {
          Bytes pi = rrs::output_bytes(command, uint64_t(block) * (data + 8) + data, 8);
          std::array<uint8_t, 8> host = rrs::host_pi(command, block);
          CHECK_EQ(field(pi, 0, 4), field(Bytes(host.begin(), host.end()), 0, 4));
          CHECK_EQ(field(pi, 4, 4), 0x4000u + block);
        }
      } else {
        CHECK_EQ(expected.size(), size_t(blocks) * data);
      }

      // the same stored tags without the offset fail at block 0
      rrs::Command unmapped = command;
      unmapped.offset = 0;
      unmapped.stored_offset = 0x00A50000;
      outcome = rrs::predict(unmapped, 1000);
      CHECK_EQ(outcome.status, Status::RefTag);
      CHECK_EQ(outcome.good_bytes, 0u);
      CHECK_EQ(outcome.detail, 0x00A54000u);
      CHECK_EQ(outcome.ref_tag_errors, 1u);
      CHECK(outcome.tag_report.has_value());
      if (outcome.tag_report) {
        CHECK_EQ(outcome.tag_report->expected, 0x4000u);
        CHECK_EQ(outcome.tag_report->received, 0x00A54000u);
      }
    }
  }
}

TEST(mismatch_under_remapping) {
  for (PiMode mode : {PiMode::Strip, PiMode::Pass}) {
    rrs::Command command = volume_command(mode, false, 0x123456789ull, 5, 30, 0x11111111);
    command.fields.cid = 0x0BAD;
    command.block_faults[3] = rrs::kFaultRefTag;
    unsigned output_block = mode == PiMode::Pass ? 520 : 512;

    rrs::Outcome outcome = rrs::predict(command, 256);
    uint32_t stored = 0x23456789u + 3 + 0x11111111u;
    CHECK_EQ(outcome.status, Status::RefTag);
    CHECK_EQ(outcome.good_bytes, 3 * output_block);
    CHECK_EQ(outcome.detail, stored ^ 1u);
    CHECK_EQ(outcome.data_frames, 3 * output_block / 256);
    CHECK(outcome.tag_report.has_value());
    if (outcome.tag_report) {
      std::array<uint32_t, 4> words = outcome.tag_report->words();
      CHECK_EQ(words[0], 0x0BADu | 30u << 16 | 1u << 24);
      CHECK_EQ(words[1], 3u);
      CHECK_EQ(words[2], stored);
      CHECK_EQ(words[3], stored ^ 1u);
    }

    // the frames before the failing block carry the rewritten tags
    Bytes expected = reference::output_stream(command);
    expected.resize(3 * output_block);
    CHECK_BYTES(rrs::output_bytes(command, 0, 3 * output_block), expected);
  }
}

TEST(application_tag_report) {
  rrs::Command command = volume_command(PiMode::Strip, false, 80, 4, 9, 0x40);
  command.fields.cid = 0x7001;
  command.fields.app_tag = 0xABCD;
  command.fields.app_mask = 0x0F00;
  command.block_faults[2] = rrs::kFaultAppTag | rrs::kFaultRefTag;

  // the application tag comes first and is reported with its mask
  rrs::Outcome outcome = rrs::predict(command, 512);
  CHECK_EQ(outcome.status, Status::AppTag);
  CHECK(outcome.tag_report.has_value());
  if (outcome.tag_report) {
    std::array<uint32_t, 4> words = outcome.tag_report->words();
    CHECK_EQ(words[0], 0x7001u | 9u << 16 | 2u << 24);
    CHECK_EQ(words[1], 2u);
    CHECK_EQ(words[2], 0x0F00ABCDu);
    CHECK_EQ(words[3], 0xAACDu);
  }

  // guard errors are not reported
  command.block_faults[2] = rrs::kFaultGuard | rrs::kFaultAppTag;
  outcome = rrs::predict(command, 512);
  CHECK_EQ(outcome.status, Status::Guard);
  CHECK(!outcome.tag_report);
}

TEST(offset_wraps_past_32_bits) {
  // LBA + i + offset overflows 32 bits, and the LBA itself has bits above 31
  for (PiMode mode : {PiMode::Strip, PiMode::Pass}) {
    rrs::Command command = volume_command(mode, false, 0x2FFFFFFF0ull, 40, 3, 0x00000020);
    for (uint32_t block : {0u, 15u, 16u, 39u}) {
      uint32_t stored = static_cast<uint32_t>(0xFFFFFFF0ull + block + 0x20);
      CHECK_EQ(ref_tag_of(rrs::host_pi(command, block)), stored);
    }
    CHECK_EQ(ref_tag_of(rrs::host_pi(command, 0)), 0x10u);
    rrs::Outcome outcome = rrs::predict(command, 1482);
    CHECK_EQ(outcome.status, Status::Good);
    Bytes expected = reference::output_stream(command);
    CHECK_BYTES(rrs::output_bytes(command, 0, expected.size()), expected);
    if (mode == PiMode::Pass) {
      CHECK_EQ(field(expected, 16 * 520 + 516, 4), 0x00000000u);
      CHECK_EQ(field(expected, 15 * 520 + 516, 4), 0xFFFFFFFFu);
    }

    // an offset of 2^32 - 1 is the same as subtracting one
    command.offset = 0xFFFFFFFFu;
    command.stored_offset.reset();
    CHECK_EQ(ref_tag_of(rrs::host_pi(command, 0)), 0xFFFFFFEFu);
    command.block_faults[17] = rrs::kFaultRefTag;
    outcome = rrs::predict(command, 1482);
    CHECK_EQ(outcome.status, Status::RefTag);
    CHECK_EQ(outcome.detail, (0xFFFFFFF0u + 17u - 1u) ^ 1u);
    CHECK(outcome.tag_report.has_value());
    if (outcome.tag_report) CHECK_EQ(outcome.tag_report->expected, 0xFFFFFFF0u + 16u);
  }
}

TEST(escape_block_under_remapping) {
  for (PiMode mode : {PiMode::Strip, PiMode::Pass}) {
    rrs::Command command = volume_command(mode, false, 500, 4, 12, 0x01000000);
    command.block_faults[1] = rrs::kFaultEscape | rrs::kFaultRefTag;
    command.block_faults[2] = rrs::kFaultEscape;

    rrs::Outcome outcome = rrs::predict(command, 256);
    CHECK_EQ(outcome.status, Status::Good);
    CHECK(!outcome.tag_report);
    Bytes expected = reference::output_stream(command);
    CHECK_BYTES(rrs::output_bytes(command, 0, expected.size()), expected);

    // the escape block's PI word leaves as received, stored tag and all
    if (mode == PiMode::Pass) {
      Bytes output = rrs::output_bytes(command, 0, 4 * 520);
      CHECK_EQ(field(output, 520 + 512, 8), field(reference::pi_bytes_vector(reference::sent_pi(command, 1)), 0, 8));
      CHECK_EQ(field(output, 520 + 516, 4), (501u + 0x01000000u) ^ 1u);
      CHECK_EQ(field(output, 2 * 520 + 516, 4), 502u + 0x01000000u);
      CHECK_EQ(field(output, 3 * 520 + 516, 4), 503u);
    }
  }
}

TEST(insert_ignores_offset) {
  rrs::Command plain = reference::make_command(PiMode::Insert, true, 0xFFFFFFFFull, 3);
  rrs::Command mapped = plain;
  mapped.fields.set_volume(31);
  mapped.offset = 0x89ABCDEF;
  Bytes expected = reference::output_stream(plain);
  CHECK_BYTES(rrs::output_bytes(mapped, 0, expected.size()), expected);
  CHECK_EQ(field(expected, 4096 + 4, 4), 0xFFFFFFFFu);
  CHECK_EQ(field(expected, 2 * 4104 + 4096 + 4, 4), 0x00000001u);
  rrs::Outcome outcome = rrs::predict(mapped, 1482);
  CHECK_EQ(outcome.status, Status::Good);
  CHECK(!outcome.tag_report);
}

// the output of release 1.0, written out again: pass mode sends the host PI as received
static Bytes release10_output(const rrs::Command& command) {
  Bytes stream;
  unsigned mode = command.fields.flags & 3;
  for (uint32_t block = 0; block < command.fields.block_count; block++) {
    Bytes data = reference::block_data(command.fields.lba + block, reference::data_bytes(command));
    stream.insert(stream.end(), data.begin(), data.end());
    Bytes pi;
    if (mode == 0) pi = reference::pi_bytes_vector(reference::computed_pi(command, block));
    if (mode == 2) pi = reference::pi_bytes_vector(reference::sent_pi(command, block));
    stream.insert(stream.end(), pi.begin(), pi.end());
  }
  return stream;
}

TEST(volume_zero_matches_release10) {
  rrs::Sender sender;
  for (unsigned volume = 1; volume < 32; volume++) sender.write_offset(volume, 0x1000u * volume + 7);

  rrs::Port& port = sender.port(3);
  port.set_payload_size(300);
  const PiMode modes[] = {PiMode::Insert, PiMode::Strip, PiMode::Pass};
  uint16_t cid = 0x10;
  for (PiMode mode : modes) {
    for (uint8_t fault : {0, int(rrs::kFaultEscape | rrs::kFaultRefTag), int(rrs::kFaultRefTag),
                          int(rrs::kFaultAppTag)}) {
      rrs::Command command = reference::make_command(mode, false, 0xFFFFFFFEull, 4, cid++);
      command.fields.app_mask = 0x00FF;
      if (fault) command.block_faults[2] = fault;
      CHECK(port.submit(command, true) == rrs::Offered::Accepted);
    }
  }

  for (size_t index = 0; index < port.accepted_count(); index++) {
    rrs::Reply reply = port.reply(index);
    CHECK_EQ(reply.command.offset, 0u);
    Bytes stream = release10_output(reply.command);
    for (size_t frame = 0; frame < reply.data_frames.size(); frame++) {
      size_t offset = frame * 300;
      size_t length = std::min<size_t>(300, stream.size() - offset);
      Bytes expected = rrs::build_data_frame(port.mac(), reply.command.fields.initiator_mac,
                                             reply.command.fields.cid, uint32_t(offset),
                                             stream.data() + offset, uint16_t(length),
                                             uint16_t(frame), reply.outcome.status == Status::Good &&
                                                                  offset + length == stream.size());
      CHECK_BYTES(reply.data_frames[frame], expected);
    }
  }
  CHECK_EQ(port.counters().ref_tag_errors, 2u);
  CHECK_EQ(port.counters().app_tag_errors, 2u);
}

TEST(read_request_volume) {
  rrs::Command command = volume_command(PiMode::Pass, false, 0x1234, 2, 26, 5);
  rrs::ReadRequest request = rrs::expected_request(command, 1);
  CHECK_EQ(request.volume, 26u);
  request.tag = 0x045;
  rrs::RequestWords words = rrs::build_request(request);
  CHECK_EQ((words[1] >> 6) & 0x1F, 26u);
  CHECK_EQ(words[1] >> 11, 0u);
  rrs::ReadRequest parsed;
  CHECK(rrs::parse_request(words, parsed));
  CHECK_EQ(parsed.volume, 26u);

  // bits 31 to 27 stay reserved, even under a good check
  for (unsigned bit = 27; bit < 32; bit++) {
    rrs::RequestWords bad = words;
    bad[1] ^= uint16_t(1u << (bit - 16));
    uint64_t low = 0;
    uint64_t high = 0;
    for (int k = 3; k >= 0; k--) low = (low << 16) | bad[k];
    for (int k = 6; k >= 4; k--) high = (high << 16) | bad[k];
    bad[7] = rrs::crc16_ccitt_field(high, low, 112);
    CHECK(!rrs::parse_request(bad, parsed));
  }
}

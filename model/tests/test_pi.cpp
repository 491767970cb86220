#include <algorithm>

#include "check.h"
#include "reference.h"

using rrs::PiMode;

static const PiMode kModes[] = {PiMode::Insert, PiMode::Strip, PiMode::Pass};

static uint32_t guard_detail(const rrs::Command& command, uint32_t block) {
  reference::Pi computed = reference::computed_pi(command, block);
  reference::Pi sent = reference::sent_pi(command, block);
  return (static_cast<uint32_t>(sent.guard) << 16) | computed.guard;
}

TEST(host_data_words) {
  for (uint64_t lba : {0ull, 1ull, 0x12345678ull, 0xFFFFFFFFFFFFull}) {
    for (uint32_t word : {0u, 1u, 63u, 64u, 511u}) {
      CHECK_EQ(rrs::block_data_word(lba, word), reference::data_word(lba, word));
      for (uint32_t k = 0; k < 8; k++)
        CHECK_EQ(rrs::block_data_byte(lba, 8 * word + k),
                 static_cast<uint8_t>(reference::data_word(lba, word) >> (8 * k)));
    }
  }

  // the LBA is taken to 48 bits
  CHECK_EQ(rrs::block_data_word(0x0001000000000005ull, 3), reference::data_word(5, 3));
}

TEST(pi_field_byte_order) {
  rrs::Command command = reference::make_command(PiMode::Pass, false, 0xFFFFFFFEull, 4);
  command.fields.app_tag = 0x1234;

  for (uint32_t block = 0; block < 4; block++) {
    reference::Bytes data = reference::block_data(0xFFFFFFFEull + block, 512);
    uint16_t guard = reference::crc16_t10dif(data.data(), data.size());
    uint32_t ref_tag = static_cast<uint32_t>(0xFFFFFFFEull + block);
    std::array<uint8_t, 8> expected = {
        static_cast<uint8_t>(guard >> 8), static_cast<uint8_t>(guard), 0x12, 0x34,
        static_cast<uint8_t>(ref_tag >> 24), static_cast<uint8_t>(ref_tag >> 16),
        static_cast<uint8_t>(ref_tag >> 8), static_cast<uint8_t>(ref_tag)};
    CHECK(rrs::host_pi(command, block) == expected);
  }

  // reference tag wraps to the low 32 bits of LBA + i
  CHECK_EQ(rrs::host_pi(command, 2)[7], 0x00);
  CHECK_EQ(rrs::host_pi(command, 3)[7], 0x01);
}

TEST(host_stream_every_mode) {
  for (PiMode mode : kModes) {
    for (bool block_4k : {false, true}) {
      rrs::Command command = reference::make_command(mode, block_4k, 1000, 3);
      unsigned data = block_4k ? 4096 : 512;
      unsigned host_block = data + (mode == PiMode::Insert ? 0 : 8);
      CHECK_EQ(rrs::host_stream_bytes(command.fields), 3ull * host_block);

      reference::Bytes expected = reference::host_stream(command);
      CHECK_EQ(expected.size(), 3ull * host_block);
      CHECK_BYTES(rrs::host_bytes(command, 0, expected.size()), expected);

      // ranges that start and end inside blocks and PI fields
      for (uint64_t offset : {0ull, 1ull, 509ull, 515ull, 1037ull}) {
        size_t length = std::min<size_t>(700, expected.size() - offset);
        reference::Bytes slice(expected.begin() + offset, expected.begin() + offset + length);
        CHECK_BYTES(rrs::host_bytes(command, offset, length), slice);
      }
    }
  }
}

static void check_output(PiMode mode, bool block_4k) {
  uint16_t blocks = block_4k ? 3 : 7;
  rrs::Command command = reference::make_command(mode, block_4k, 0x2000, blocks);
  unsigned data = block_4k ? 4096 : 512;
  unsigned output_block = data + (mode == PiMode::Strip ? 0 : 8);

  CHECK_EQ(rrs::output_stream_bytes(command.fields), uint64_t(blocks) * output_block);
  reference::Bytes expected = reference::output_stream(command);
  CHECK_EQ(expected.size(), size_t(blocks) * output_block);
  CHECK_BYTES(rrs::output_bytes(command, 0, expected.size()), expected);

  // insert mode takes data only from the host, and both verify modes take data and PI
  reference::Bytes host = reference::host_stream(command);
  if (mode == PiMode::Pass) CHECK_BYTES(expected, host);
  CHECK_EQ(host.size(), size_t(blocks) * (mode == PiMode::Insert ? data : data + 8));

  rrs::Outcome outcome = rrs::predict(command, 1000);
  CHECK_EQ(outcome.status, rrs::Status::Good);
  CHECK_EQ(outcome.good_bytes, uint32_t(blocks) * output_block);
  CHECK_EQ(outcome.detail, 0u);
  CHECK_EQ(outcome.data_frames, (uint32_t(blocks) * output_block + 999) / 1000);
}

TEST(insert_512) { check_output(PiMode::Insert, false); }
TEST(insert_4096) { check_output(PiMode::Insert, true); }
TEST(strip_512) { check_output(PiMode::Strip, false); }
TEST(strip_4096) { check_output(PiMode::Strip, true); }
TEST(pass_512) { check_output(PiMode::Pass, false); }
TEST(pass_4096) { check_output(PiMode::Pass, true); }

TEST(insert_writes_command_tag) {
  rrs::Command command = reference::make_command(PiMode::Insert, false, 77, 2);
  command.fields.app_tag = 0xBEEF;
  command.fields.app_mask = 0x0000;
  reference::Bytes output = rrs::output_bytes(command, 0, 1040);
  reference::Bytes data = reference::block_data(78, 512);
  uint16_t guard = reference::crc16_t10dif(data.data(), data.size());
  reference::Bytes expected = {static_cast<uint8_t>(guard >> 8), static_cast<uint8_t>(guard),
                               0xBE, 0xEF, 0x00, 0x00, 0x00, 0x4E};
  CHECK_BYTES(reference::Bytes(output.begin() + 1032, output.end()), expected);

  // host faults cannot reach insert mode, because the host sends no PI
  command.block_faults[0] = rrs::kFaultGuard | rrs::kFaultRefTag | rrs::kFaultAppTag;
  command.fields.app_mask = 0xFFFF;
  rrs::Outcome outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, rrs::Status::Good);
  CHECK_EQ(outcome.guard_errors + outcome.app_tag_errors + outcome.ref_tag_errors, 0u);
  CHECK_BYTES(rrs::output_bytes(command, 0, 1040), reference::output_stream(command));
}

TEST(guard_error) {
  for (bool block_4k : {false, true}) {
    for (PiMode mode : {PiMode::Strip, PiMode::Pass}) {
      rrs::Command command = reference::make_command(mode, block_4k, 500, 5);
      command.block_faults[2] = rrs::kFaultGuard;
      unsigned output_block = (block_4k ? 4096 : 512) + (mode == PiMode::Pass ? 8 : 0);

      rrs::Outcome outcome = rrs::predict(command, 256);
      CHECK_EQ(outcome.status, rrs::Status::Guard);
      CHECK_EQ(outcome.good_bytes, 2 * output_block);
      CHECK_EQ(outcome.detail, guard_detail(command, 2));
      CHECK_EQ(outcome.detail >> 16, (outcome.detail & 0xFFFF) ^ 0x0101);
      CHECK_EQ(outcome.guard_errors, 1u);
      CHECK_EQ(outcome.app_tag_errors + outcome.ref_tag_errors, 0u);
      CHECK_EQ(outcome.data_frames, 2 * output_block / 256);
    }
  }
}

TEST(app_tag_error_with_mask) {
  rrs::Command command = reference::make_command(PiMode::Strip, false, 10, 4);
  command.fields.app_tag = 0xABCD;
  command.fields.app_mask = 0x0F00;
  command.block_faults[1] = rrs::kFaultAppTag;

  rrs::Outcome outcome = rrs::predict(command, 300);
  CHECK_EQ(outcome.status, rrs::Status::AppTag);
  CHECK_EQ(outcome.good_bytes, 512u);
  CHECK_EQ(outcome.detail >> 16, 0xAACDu);
  CHECK_EQ(outcome.app_tag_errors, 1u);
  CHECK_EQ(outcome.guard_errors + outcome.ref_tag_errors, 0u);

  // the model's fault flips only a masked bit, so with no mask bit set the block passes
  command.fields.app_mask = 0x0000;
  outcome = rrs::predict(command, 300);
  CHECK_EQ(outcome.status, rrs::Status::Good);
  CHECK_EQ(outcome.good_bytes, 2048u);
  CHECK_EQ(rrs::host_pi(command, 1)[3], 0xCC);
}

TEST(ref_tag_error) {
  for (PiMode mode : {PiMode::Strip, PiMode::Pass}) {
    rrs::Command command = reference::make_command(mode, true, 0x1FFFFFFFFull, 3);
    command.block_faults[1] = rrs::kFaultRefTag;

    rrs::Outcome outcome = rrs::predict(command, 1482);
    CHECK_EQ(outcome.status, rrs::Status::RefTag);
    CHECK_EQ(outcome.good_bytes, mode == PiMode::Pass ? 4104u : 4096u);
    CHECK_EQ(outcome.detail, 0x00000001u);
    CHECK_EQ(outcome.ref_tag_errors, 1u);
    CHECK_EQ(outcome.guard_errors + outcome.app_tag_errors, 0u);
    CHECK_EQ(outcome.data_frames, 2u);
  }
}

TEST(check_precedence_within_block) {
  rrs::Command command = reference::make_command(PiMode::Pass, false, 40, 4);
  command.fields.app_mask = 0x00F0;

  command.block_faults = {{3, rrs::kFaultGuard | rrs::kFaultAppTag | rrs::kFaultRefTag}};
  rrs::Outcome outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, rrs::Status::Guard);
  CHECK_EQ(outcome.good_bytes, 3 * 520u);
  CHECK_EQ(outcome.detail, guard_detail(command, 3));
  CHECK_EQ(outcome.guard_errors, 1u);
  CHECK_EQ(outcome.app_tag_errors + outcome.ref_tag_errors, 0u);

  command.block_faults = {{3, rrs::kFaultAppTag | rrs::kFaultRefTag}};
  outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, rrs::Status::AppTag);
  CHECK_EQ(outcome.detail >> 16, uint32_t(0x5A3C ^ 0x0010));
  CHECK_EQ(outcome.app_tag_errors, 1u);
  CHECK_EQ(outcome.guard_errors + outcome.ref_tag_errors, 0u);

  command.block_faults = {{3, rrs::kFaultGuard | rrs::kFaultRefTag}};
  CHECK_EQ(rrs::predict(command, 256).status, rrs::Status::Guard);

  // the first failing block wins over a worse fault later
  command.block_faults = {{1, rrs::kFaultRefTag}, {2, rrs::kFaultGuard | rrs::kFaultAppTag}};
  outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, rrs::Status::RefTag);
  CHECK_EQ(outcome.good_bytes, 520u);
  CHECK_EQ(outcome.detail, 41u ^ 1u);
  CHECK_EQ(outcome.ref_tag_errors, 1u);
  CHECK_EQ(outcome.guard_errors, 0u);
}

TEST(escape_disables_checks) {
  for (PiMode mode : {PiMode::Strip, PiMode::Pass}) {
    rrs::Command command = reference::make_command(mode, false, 90, 3);
    command.block_faults[1] = rrs::kFaultEscape | rrs::kFaultGuard | rrs::kFaultRefTag;

    rrs::Outcome outcome = rrs::predict(command, 256);
    CHECK_EQ(outcome.status, rrs::Status::Good);
    CHECK_EQ(outcome.good_bytes, mode == PiMode::Pass ? 1560u : 1536u);
    CHECK_EQ(outcome.guard_errors + outcome.app_tag_errors + outcome.ref_tag_errors, 0u);

    // the escaped PI field is passed on as received
    reference::Bytes expected = reference::output_stream(command);
    CHECK_BYTES(rrs::output_bytes(command, 0, expected.size()), expected);
    if (mode == PiMode::Pass) {
      CHECK_EQ(expected[2 * 520 - 6], 0xFF);
      CHECK_EQ(expected[2 * 520 - 5], 0xFF);
    }
  }

  // a command tag of 0xFFFF escapes every block
  rrs::Command command = reference::make_command(PiMode::Strip, false, 90, 3);
  command.fields.app_tag = 0xFFFF;
  command.block_faults = {{0, rrs::kFaultGuard}, {2, rrs::kFaultRefTag}};
  CHECK_EQ(rrs::predict(command, 256).status, rrs::Status::Good);

  // an escape in one block leaves the next block checked
  command = reference::make_command(PiMode::Strip, false, 90, 3);
  command.block_faults = {{0, rrs::kFaultEscape | rrs::kFaultGuard}, {1, rrs::kFaultGuard}};
  rrs::Outcome outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, rrs::Status::Guard);
  CHECK_EQ(outcome.good_bytes, 512u);
}

TEST(ecc_error) {
  rrs::Command command = reference::make_command(PiMode::Strip, false, 0, 6);
  command.ecc_words = {2 * 65 + 17};
  rrs::Outcome outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, rrs::Status::Ecc);
  CHECK_EQ(outcome.good_bytes, 1024u);
  CHECK_EQ(outcome.detail, 0u);
  CHECK_EQ(outcome.data_frames, 4u);

  // ECC comes before the PI checks of its own block, even in the PI word
  command.ecc_words = {2 * 65 + 64};
  command.block_faults = {{2, rrs::kFaultGuard}};
  outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, rrs::Status::Ecc);
  CHECK_EQ(outcome.good_bytes, 1024u);
  CHECK_EQ(outcome.guard_errors, 0u);

  // a PI failure in an earlier block wins
  command.ecc_words = {3 * 65};
  outcome = rrs::predict(command, 256);
  CHECK_EQ(outcome.status, rrs::Status::Guard);
  CHECK_EQ(outcome.good_bytes, 1024u);

  // insert mode has no PI words, so block 2 starts at word 128
  rrs::Command insert = reference::make_command(PiMode::Insert, false, 0, 6);
  insert.ecc_words = {128};
  outcome = rrs::predict(insert, 256);
  CHECK_EQ(outcome.status, rrs::Status::Ecc);
  CHECK_EQ(outcome.good_bytes, 2 * 520u);
}

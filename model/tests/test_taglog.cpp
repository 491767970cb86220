#include <algorithm>

#include "check.h"
#include "reference.h"

using rrs::PiMode;
using rrs::Status;

static const std::array<uint32_t, 17> kEmpty{};

static rrs::Command failing(uint16_t cid, uint64_t lba, unsigned volume, uint8_t fault, uint32_t block = 1) {
  rrs::Command command = reference::make_command(PiMode::Strip, false, lba, 3, cid);
  command.fields.set_volume(volume);
  command.block_faults[block] = fault;
  return command;
}

static std::vector<uint32_t> counts(const rrs::Port& port) {
  std::vector<uint32_t> result;
  for (const rrs::TagLogState& state : port.tag_log().states(port.settled())) result.push_back(state.count);
  return result;
}

// the only state the model allows, as the count and the 16 entry words
static std::array<uint32_t, 17> only_state(const rrs::Port& port) {
  std::array<uint32_t, 17> seen{};
  std::vector<rrs::TagLogState> states = port.tag_log().states(port.settled());
  CHECK_EQ(states.size(), 1u);
  if (states.empty()) return seen;
  seen[0] = states[0].count;
  std::array<uint32_t, 16> words = states[0].words();
  std::copy(words.begin(), words.end(), seen.begin() + 1);
  return seen;
}

TEST(tag_log_fills_past_four) {
  rrs::Port port(6, rrs::default_port_mac(6));
  CHECK(only_state(port) == kEmpty);

  // five tag errors, a guard error and a good command, each read after its status
  struct Case {
    uint16_t cid;
    unsigned volume;
    uint8_t fault;
  };
  const Case cases[] = {{0x601, 0, rrs::kFaultRefTag}, {0x602, 4, rrs::kFaultAppTag},
                        {0x603, 4, rrs::kFaultGuard},  {0x604, 31, rrs::kFaultRefTag},
                        {0x605, 0, 0},                 {0x606, 2, rrs::kFaultRefTag},
                        {0x607, 1, rrs::kFaultAppTag}};
  const uint32_t after[] = {1, 2, 2, 3, 3, 4, 5};
  for (size_t i = 0; i < 7; i++) {
    const Case& c = cases[i];
    CHECK(port.submit(failing(c.cid, 0x100 * i, c.volume, c.fault), true) == rrs::Offered::Accepted);
    port.note_closed(1);
    CHECK_EQ(only_state(port)[0], after[i]);
  }

  std::array<uint32_t, 17> seen = only_state(port);
  const std::array<uint32_t, 17> expected = {
      5,
      0x601u | 0u << 16 | 1u << 24, 1, 0x001, 0x001 ^ 1,
      0x602u | 4u << 16 | 2u << 24, 1, 0xFFFF5A3C, 0x5A3D,
      0x604u | 31u << 16 | 1u << 24, 1, 0x301, 0x301 ^ 1,
      0x606u | 2u << 16 | 1u << 24, 1, 0x501, 0x501 ^ 1};
  for (size_t i = 0; i < 17; i++) CHECK_EQ(seen[i], expected[i]);
  CHECK(port.tag_log().observe(port.settled(), expected));

  // a fifth entry is not kept, a wrong word is not allowed
  std::array<uint32_t, 17> wrong = expected;
  wrong[14] ^= 0x10;
  CHECK(!port.tag_log().observe(port.settled(), wrong));
  CHECK(!port.tag_log().observe_count(port.settled(), 4));
}

TEST(tag_log_clear_matching_and_stale) {
  rrs::Port port(2, rrs::default_port_mac(2));
  for (uint16_t cid = 1; cid <= 3; cid++) {
    CHECK(port.submit(failing(cid, cid * 16, 5, rrs::kFaultRefTag), true) == rrs::Offered::Accepted);
    port.note_closed(1);
  }
  CHECK(port.tag_log().observe_count(port.settled(), 3));

  // software read 3, then a fourth error was reported before the clear
  CHECK(port.submit(failing(4, 64, 5, rrs::kFaultAppTag), true) == rrs::Offered::Accepted);
  port.note_closed(1);
  port.clear_tag_log(3);
  std::array<uint32_t, 17> seen = only_state(port);
  CHECK_EQ(seen[0], 4u);
  CHECK_EQ(seen[13], 4u | 5u << 16 | 2u << 24);

  // the clear that matches empties the log, and only bits 15 to 0 count
  port.clear_tag_log(0xABCD0004);
  CHECK(only_state(port) == kEmpty);
  CHECK(port.submit(failing(5, 80, 6, rrs::kFaultRefTag, 2), true) == rrs::Offered::Accepted);
  port.note_closed(1);
  seen = only_state(port);
  CHECK_EQ(seen[0], 1u);
  CHECK_EQ(seen[1], 5u | 6u << 16 | 1u << 24);
  CHECK_EQ(seen[2], 2u);
  CHECK_EQ(seen[5], 0u);
}

TEST(tag_log_clear_meets_report) {
  rrs::Port port(1, rrs::default_port_mac(1));
  for (uint16_t cid = 1; cid <= 2; cid++) {
    CHECK(port.submit(failing(cid, cid * 16, 0, rrs::kFaultRefTag), true) == rrs::Offered::Accepted);
    port.note_closed(1);
  }

  // a third command is still open when the clear of 2 lands: either order
  CHECK(port.submit(failing(3, 48, 0, rrs::kFaultRefTag), true) == rrs::Offered::Accepted);
  port.clear_tag_log(2);
  CHECK(counts(port) == (std::vector<uint32_t>{0, 1, 3}));
  port.note_closed(1);
  CHECK(counts(port) == (std::vector<uint32_t>{1, 3}));

  // the device shows that the clear came first, so the report is entry 0
  rrs::TagLog copy = port.tag_log();
  CHECK(port.tag_log().observe_count(port.settled(), 1));
  std::array<uint32_t, 17> seen = only_state(port);
  CHECK_EQ(seen[1], 3u | 1u << 24);
  CHECK_EQ(seen[3], 49u);

  // or that the report came first, and the clear did nothing
  CHECK(copy.observe_count(port.settled(), 3));
  CHECK(!copy.observe_count(port.settled(), 1));
}

TEST(tag_log_saturates) {
  rrs::TagLog log;
  rrs::TagReport report;
  for (uint32_t i = 0; i < 0x10003; i++) {
    report.cid = static_cast<uint16_t>(i);
    rrs::TagLog::Variants variants;
    variants[0] = report;
    log.add(variants);
  }
  std::vector<rrs::TagLogState> states = log.states(log.slots());
  CHECK_EQ(states.size(), 1u);
  if (states.size() == 1) {
    CHECK_EQ(states[0].count, 0xFFFFu);
    CHECK_EQ(states[0].entries.size(), 4u);
    CHECK_EQ(states[0].words()[12], 3u | 1u << 24);
  }

  // a clear of the saturated value empties it
  log.clear(log.slots(), 0xFFFF);
  CHECK_EQ(log.states(log.slots()).front().count, 0u);
  for (int i = 0; i < 3; i++) log.add({{0, report}});
  CHECK_EQ(log.states(log.slots()).front().count, 3u);

  // one short of the limit, and one more
  rrs::TagLog edge;
  for (uint32_t i = 0; i < 0xFFFE; i++) edge.add({{0, report}});
  CHECK_EQ(edge.states(edge.slots()).front().count, 0xFFFEu);
  edge.add({{0, report}});
  CHECK_EQ(edge.states(edge.slots()).front().count, 0xFFFFu);
  edge.add({{0, report}});
  CHECK_EQ(edge.states(edge.slots()).front().count, 0xFFFFu);
}

TEST(tag_log_after_outside_end) {
  // the link is lost after the engine may or may not have reached the failing block
  rrs::Port port(5, rrs::default_port_mac(5));
  CHECK(port.submit(failing(0x51, 16, 3, rrs::kFaultRefTag), true) == rrs::Offered::Accepted);
  CHECK(port.submit(failing(0x52, 32, 3, rrs::kFaultAppTag), true) == rrs::Offered::Accepted);
  port.end_command(0, Status::PathDown);
  port.end_command(1, Status::PathDown);
  port.note_closed(2);
  CHECK(counts(port) == (std::vector<uint32_t>{0, 1, 1, 2}));
  CHECK_EQ(port.outcome(0).ref_tag_errors, 0u);

  // a count of 2 fixes both entries
  CHECK(port.tag_log().observe_count(port.settled(), 2));
  std::array<uint32_t, 17> seen = only_state(port);
  CHECK_EQ(seen[1], 0x51u | 3u << 16 | 1u << 24);
  CHECK_EQ(seen[5], 0x52u | 3u << 16 | 2u << 24);
}

TEST(offset_written_while_open) {
  rrs::Sender sender;
  sender.write_offset(9, 0x100);
  rrs::Port& port = sender.port(4);

  // the host stores volume 9 with 0x100; one command closed, one open at the write
  rrs::Command command = reference::make_command(PiMode::Pass, false, 0x7000, 3, 0x41);
  command.fields.set_volume(9);
  CHECK(port.submit(command, true) == rrs::Offered::Accepted);
  port.note_closed(1);
  command.fields.cid = 0x42;
  CHECK(port.submit(command, true) == rrs::Offered::Accepted);
  rrs::Command other = command;
  other.fields.cid = 0x43;
  other.fields.set_volume(8);
  CHECK(port.submit(other, true) == rrs::Offered::Accepted);

  sender.write_offset(9, 0x200);
  CHECK_EQ(sender.offset(9), 0x200u);
  CHECK_EQ(port.offset(9), 0x200u);
  CHECK(port.offset_choices(0) == std::vector<uint32_t>{0x100});
  CHECK(port.offset_choices(1) == (std::vector<uint32_t>{0x100, 0x200}));
  CHECK(port.offset_choices(2) == std::vector<uint32_t>{0});
  CHECK(port.may_fail(1));
  CHECK(!port.may_fail(0));

  // either value, one for the whole command
  rrs::Reply old_value = port.reply(1, 0x100);
  rrs::Reply new_value = port.reply(1, 0x200);
  CHECK_EQ(old_value.outcome.status, Status::Good);
  CHECK_EQ(new_value.outcome.status, Status::RefTag);
  CHECK_EQ(new_value.outcome.detail, 0x7100u);
  CHECK(counts(port) == (std::vector<uint32_t>{0, 1}));

  // a command that arrives after the write uses the new value, and the host tags follow it
  command.fields.cid = 0x44;
  CHECK(port.submit(command, true) == rrs::Offered::Accepted);
  CHECK(port.offset_choices(3) == std::vector<uint32_t>{0x200});
  CHECK_EQ(port.outcome(3).status, Status::Good);
  CHECK_EQ(port.command(3).stored_offset.value_or(0), 0x200u);

  // the device took the new value for the open command
  port.choose_offsets(1, {0x200});
  CHECK_EQ(port.outcome(1).status, Status::RefTag);
  CHECK_EQ(port.reply(1).outcome.status, Status::RefTag);
  port.note_closed(3);
  std::array<uint32_t, 17> seen = only_state(port);
  CHECK_EQ(seen[0], 1u);
  CHECK_EQ(seen[1], 0x42u | 9u << 16 | 1u << 24);
  CHECK_EQ(seen[3], 0x7200u);
  CHECK_EQ(seen[4], 0x7100u);
  CHECK_EQ(port.counters().ref_tag_errors, 1u);
}

TEST(offset_choice_kept_by_log) {
  // a count read while the command is open ties the log to the value the command took
  rrs::Port port(0, rrs::default_port_mac(0));
  rrs::Command command = failing(0x11, 0x40, 2, 0);
  command.stored_offset = 0x10;
  CHECK(port.submit(command, true) == rrs::Offered::Accepted);
  CHECK(port.outcome(0).status == Status::RefTag);
  port.write_offset(2, 0x10);
  CHECK(port.tag_log().observe_count(port.settled(), 0));
  CHECK(counts(port) == (std::vector<uint32_t>{0, 1}));
  CHECK(port.tag_log().observe_count(port.settled(), 1));

  // frames that show the other value leave the log no state, so its next check fails
  port.choose_offsets(0, {0x10});
  CHECK_EQ(port.tag_log().branches(), 0u);
}

TEST(power_on_against_core_reset) {
  rrs::Sender sender;
  sender.write_offset(0, 0x55);
  sender.write_offset(31, 0xFFFFFFFF);
  rrs::Port& port = sender.port(7);
  CHECK(port.submit(failing(0x71, 16, 31, rrs::kFaultRefTag), true) == rrs::Offered::Accepted);
  port.note_closed(1);
  CHECK(port.submit(failing(0x72, 32, 31, 0), true) == rrs::Offered::Accepted);

  // a core reset ends the open command without a status, and keeps offsets and log
  port.end_command(1, Status::Aborted);
  port.note_closed(1);
  CHECK_EQ(sender.offset(0), 0x55u);
  CHECK_EQ(sender.offset(31), 0xFFFFFFFFu);
  CHECK(counts(port) == std::vector<uint32_t>{1});

  // a power-on reset zeroes both, and no report of an earlier command can follow
  CHECK(port.submit(failing(0x73, 48, 31, rrs::kFaultRefTag), true) == rrs::Offered::Accepted);
  sender.power_on_reset();
  for (unsigned volume = 0; volume < 32; volume++) CHECK_EQ(sender.offset(volume), 0u);
  CHECK(counts(port) == std::vector<uint32_t>{0});
  port.end_command(2, Status::Aborted);
  port.note_closed(1);
  CHECK(counts(port) == std::vector<uint32_t>{0});

  CHECK(port.submit(failing(0x74, 64, 31, rrs::kFaultRefTag), true) == rrs::Offered::Accepted);
  CHECK_EQ(port.command(3).offset, 0u);
  port.note_closed(1);
  std::array<uint32_t, 17> seen = only_state(port);
  CHECK_EQ(seen[0], 1u);
  CHECK_EQ(seen[1], 0x74u | 31u << 16 | 1u << 24);
  CHECK_EQ(seen[3], 65u);
}

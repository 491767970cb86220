#include <algorithm>
#include <random>

#include "check.h"
#include "reference.h"

using reference::Bytes;
using rrs::PiMode;

// bit i of a field held least significant bit first
struct Bits {
  std::vector<int> bit;
  explicit Bits(unsigned width) : bit(width, 0) {}
  void put(unsigned low, unsigned width, uint64_t value) {
    for (unsigned i = 0; i < width; i++) bit[low + i] = (value >> i) & 1;
  }
  uint64_t get(unsigned low, unsigned width) const {
    uint64_t value = 0;
    for (unsigned i = 0; i < width; i++) value |= uint64_t(bit[low + i]) << i;
    return value;
  }
  uint16_t ccitt(unsigned width) const {
    std::vector<int> msb_first;
    for (int i = static_cast<int>(width) - 1; i >= 0; i--) msb_first.push_back(bit[i]);
    return reference::crc16_ccitt_bits(msb_first);
  }
};

static rrs::ReadRequest sample_request() {
  rrs::ReadRequest request;
  request.tag = 0x1A5;
  request.gen = 6;
  request.epoch = 2;
  request.pi_present = true;
  request.block_4k = false;
  request.words = 37;
  request.lba = 0x0000BEEF12345678ull;
  request.offset = 0x89ABCDE0u;
  return request;
}

TEST(read_request_layout) {
  rrs::ReadRequest request = sample_request();
  Bits bits(128);
  bits.put(0, 9, request.tag);
  bits.put(9, 3, request.gen);
  bits.put(12, 2, request.epoch);
  bits.put(14, 1, 1);
  bits.put(15, 1, 0);
  bits.put(16, 6, request.words);
  bits.put(32, 48, request.lba);
  bits.put(80, 32, request.offset);
  bits.put(112, 16, bits.ccitt(112));

  rrs::RequestWords words = rrs::build_request(request);
  for (unsigned k = 0; k < 8; k++) CHECK_EQ(words[k], bits.get(16 * k, 16));

  // flag bits and the check against the model's field CRC
  request.pi_present = false;
  request.block_4k = true;
  words = rrs::build_request(request);
  CHECK_EQ((words[0] >> 14) & 3, 2u);
  uint64_t low = 0;
  for (int k = 3; k >= 0; k--) low = (low << 16) | words[k];
  uint64_t high = (uint64_t(words[6]) << 32) | (uint64_t(words[5]) << 16) | words[4];
  CHECK_EQ(words[7], rrs::crc16_ccitt_field(high, low, 112));
}

TEST(read_request_check) {
  rrs::ReadRequest request = sample_request();
  rrs::RequestWords words = rrs::build_request(request);
  rrs::ReadRequest parsed;
  CHECK(rrs::parse_request(words, parsed));
  CHECK_EQ(parsed.tag, request.tag);
  CHECK_EQ(parsed.gen, request.gen);
  CHECK_EQ(parsed.epoch, request.epoch);
  CHECK_EQ(parsed.pi_present, request.pi_present);
  CHECK_EQ(parsed.block_4k, request.block_4k);
  CHECK_EQ(parsed.words, request.words);
  CHECK_EQ(parsed.lba, request.lba);
  CHECK_EQ(parsed.offset, request.offset);

  for (unsigned bit = 0; bit < 128; bit++) {
    rrs::RequestWords flipped = words;
    flipped[bit / 16] ^= uint16_t(1u << (bit % 16));
    rrs::ReadRequest ignored;
    if (rrs::parse_request(flipped, ignored))
      check::fail(__FILE__, __LINE__, "request with bit " + std::to_string(bit) + " flipped was accepted");
  }
}

TEST(expected_requests) {
  struct Case {
    PiMode mode;
    bool block_4k;
    uint16_t blocks;
    uint64_t host_bytes;
  };
  const Case cases[] = {{PiMode::Insert, false, 1, 512}, {PiMode::Strip, false, 1, 520},
                        {PiMode::Pass, false, 7, 3640}, {PiMode::Strip, true, 2, 8208},
                        {PiMode::Insert, true, 3, 12288}, {PiMode::Insert, false, 5, 2560}};
  for (const Case& c : cases) {
    rrs::Command command = reference::make_command(c.mode, c.block_4k, 0x0000A1B2C3D4E5F6ull, c.blocks);
    uint32_t chunks = uint32_t((c.host_bytes + 319) / 320);
    CHECK_EQ(rrs::host_stream_bytes(command.fields), c.host_bytes);
    CHECK_EQ(rrs::chunk_count(command.fields), chunks);
    for (uint32_t chunk = 0; chunk < chunks; chunk++) {
      uint64_t bytes = std::min<uint64_t>(320, c.host_bytes - 320ull * chunk);
      CHECK_EQ(rrs::chunk_words(command.fields, chunk), bytes / 8);
      rrs::ReadRequest request = rrs::expected_request(command, chunk);
      CHECK_EQ(request.words, bytes / 8);
      CHECK_EQ(request.offset, 320u * chunk);
      CHECK_EQ(request.lba, 0x0000A1B2C3D4E5F6ull);
      CHECK_EQ(request.pi_present, c.mode != PiMode::Insert);
      CHECK_EQ(request.block_4k, c.block_4k);
    }
  }
}

TEST(piece_header_layout) {
  rrs::PieceHeader header;
  header.tag = 0x0C3;
  header.gen = 5;
  header.epoch = 3;
  header.offset = 39;
  header.count = 1;
  Bits bits(64);
  bits.put(0, 9, header.tag);
  bits.put(9, 3, header.gen);
  bits.put(12, 2, header.epoch);
  bits.put(14, 6, header.offset);
  bits.put(20, 6, header.count);
  bits.put(48, 16, bits.ccitt(48));
  uint64_t word = rrs::build_piece_header(header);
  CHECK_EQ(word, bits.get(0, 64));
  CHECK_EQ(word >> 48, rrs::crc16_ccitt_field(0, word & 0xFFFFFFFFFFFFull, 48));

  rrs::PieceHeader parsed;
  CHECK(rrs::parse_piece_header(word, parsed));
  CHECK_EQ(parsed.tag, header.tag);
  CHECK_EQ(parsed.gen, header.gen);
  CHECK_EQ(parsed.epoch, header.epoch);
  CHECK_EQ(parsed.offset, header.offset);
  CHECK_EQ(parsed.count, header.count);

  for (unsigned bit = 0; bit < 64; bit++) {
    rrs::PieceHeader ignored;
    if (rrs::parse_piece_header(word ^ (1ull << bit), ignored))
      check::fail(__FILE__, __LINE__, "header with bit " + std::to_string(bit) + " flipped was accepted");
  }
}

TEST(payload_word_order) {
  const uint8_t bytes[8] = {0x01, 0x23, 0x45, 0x67, 0x89, 0xAB, 0xCD, 0xEF};
  CHECK_EQ(rrs::payload_word(bytes), 0xEFCDAB8967452301ull);
}

TEST(piece_trailer) {
  std::mt19937 generator(9);
  Bytes payload(40 * 8);
  for (auto& byte : payload) byte = uint8_t(generator());
  for (size_t words : {size_t(1), size_t(16), size_t(40)}) {
    uint64_t trailer = rrs::build_piece_trailer(payload.data(), 8 * words);
    CHECK_EQ(trailer, uint64_t(reference::crc32_ieee(payload.data(), 8 * words)));
  }
}

TEST(piece_link_words) {
  rrs::Command command = reference::make_command(PiMode::Pass, false, 0x777, 3);
  Bytes chunk = rrs::host_bytes(command, 320, 320);
  Bytes stream = reference::host_stream(command);
  CHECK_BYTES(chunk, Bytes(stream.begin() + 320, stream.begin() + 640));

  rrs::PieceHeader header;
  header.tag = 0x041;
  header.gen = 1;
  header.epoch = 1;
  header.offset = 12;
  header.count = 9;
  std::vector<rrs::LinkWord> words = rrs::build_piece(header, chunk.data());
  CHECK_EQ(words.size(), 11u);
  if (words.size() != 11) return;
  CHECK_EQ(words[0].code, rrs::kCodeHeader);
  CHECK_EQ(words[0].word, rrs::build_piece_header(header));
  for (unsigned i = 0; i < 9; i++) {
    CHECK_EQ(words[1 + i].code, rrs::kCodePayload);
    uint64_t expected = 0;
    for (int k = 7; k >= 0; k--) expected = (expected << 8) | chunk[8 * (12 + i) + k];
    CHECK_EQ(words[1 + i].word, expected);
  }
  CHECK_EQ(words[10].code, rrs::kCodeTrailer);
  CHECK_EQ(words[10].word, uint64_t(reference::crc32_ieee(chunk.data() + 96, 72)));

  std::vector<rrs::LinkWord> bad_crc = rrs::build_piece(header, chunk.data(), true, false);
  CHECK_EQ(bad_crc.back().word, words.back().word ^ 1);
  std::vector<rrs::LinkWord> bad_header = rrs::build_piece(header, chunk.data(), false, true);
  rrs::PieceHeader ignored;
  CHECK(!rrs::parse_piece_header(bad_header[0].word, ignored));
  CHECK_EQ(bad_header[0].word, words[0].word ^ (1ull << 48));

  // frame codes differ pairwise in at least two bits
  const uint8_t codes[] = {rrs::kCodeIdle, rrs::kCodeHeader, rrs::kCodePayload, rrs::kCodeTrailer,
                           rrs::kCodeControl};
  const uint8_t values[] = {0x0, 0x3, 0x5, 0x6, 0x9};
  for (int i = 0; i < 5; i++) {
    CHECK_EQ(codes[i], values[i]);
    for (int j = i + 1; j < 5; j++) CHECK(__builtin_popcount(codes[i] ^ codes[j]) >= 2);
  }
}

TEST(issue_schedule_defaults) {
  rrs::Command command = reference::make_command(PiMode::Strip, false, 0, 2);
  const rrs::Issue& plan = rrs::issue_plan(command, 1, 0);
  CHECK(plan.fault == rrs::IssueFault::None);
  std::vector<rrs::Piece> pieces = rrs::issue_pieces(plan, 25);
  CHECK_EQ(pieces.size(), 1u);
  if (pieces.size() == 1) {
    CHECK_EQ(pieces[0].offset, 0u);
    CHECK_EQ(pieces[0].count, 25u);
  }

  rrs::Issue issue;
  issue.pieces = {{0, 10}, {30, 10}, {10, 20}};
  issue.fault = rrs::IssueFault::Lost;
  command.issues[0] = {issue};
  CHECK(rrs::issue_plan(command, 0, 0).fault == rrs::IssueFault::Lost);
  CHECK(rrs::issue_plan(command, 0, 1).fault == rrs::IssueFault::None);
  CHECK_EQ(rrs::issue_pieces(rrs::issue_plan(command, 0, 0), 40).size(), 3u);
}

#include <cstring>
#include <random>

#include "check.h"
#include "reference.h"

static const uint8_t kCheckString[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};

static reference::Bytes random_bytes(size_t length, unsigned seed) {
  std::mt19937 generator(seed);
  reference::Bytes bytes(length);
  for (auto& byte : bytes) byte = static_cast<uint8_t>(generator());
  return bytes;
}

TEST(crc16_t10dif_check_value) {
  CHECK_EQ(reference::crc16_t10dif(kCheckString, 9), 0xD0DB);
  CHECK_EQ(rrs::crc16_t10dif(kCheckString, 9), 0xD0DB);
  CHECK_EQ(rrs::crc16_t10dif(kCheckString, 9, 0), 0xD0DB);
  CHECK_EQ(rrs::crc16_t10dif(kCheckString, 0), 0);
}

TEST(crc16_t10dif_split_every_byte) {
  for (size_t split = 0; split <= 9; split++) {
    uint16_t partial = rrs::crc16_t10dif(kCheckString, split, 0);
    CHECK_EQ(rrs::crc16_t10dif(kCheckString + split, 9 - split, partial), 0xD0DB);
  }

  uint16_t state = 0;
  for (uint8_t byte : kCheckString) state = rrs::crc16_t10dif_byte(state, byte);
  CHECK_EQ(state, 0xD0DB);

  // a 4,096-byte block cut at every byte position
  reference::Bytes block = random_bytes(4096, 1);
  uint16_t whole = reference::crc16_t10dif(block.data(), block.size());
  CHECK_EQ(rrs::crc16_t10dif(block.data(), block.size()), whole);
  for (size_t split = 0; split <= block.size(); split++) {
    uint16_t partial = rrs::crc16_t10dif(block.data(), split);
    CHECK_EQ(rrs::crc16_t10dif(block.data() + split, block.size() - split, partial), whole);
  }
}

TEST(crc16_t10dif_word_lanes) {
  reference::Bytes bytes = random_bytes(8, 2);
  uint64_t word = 0;
  for (int k = 7; k >= 0; k--) word = (word << 8) | bytes[k];

  for (unsigned first = 0; first < 8; first++) {
    for (unsigned lanes = 1; first + lanes <= 8; lanes++) {
      for (uint16_t start : {uint16_t(0), uint16_t(0x1234), uint16_t(0xFFFF)}) {
        uint16_t expected = reference::crc16_t10dif(bytes.data() + first, lanes, start);
        CHECK_EQ(rrs::crc16_t10dif_word(start, word, first, lanes), expected);
      }
    }
  }

  // a block fed as words, with segment edges in every lane
  reference::Bytes block = random_bytes(512, 3);
  uint16_t whole = reference::crc16_t10dif(block.data(), block.size());
  for (unsigned edge = 0; edge < 8; edge++) {
    uint16_t state = 0;
    for (size_t w = 0; w < block.size() / 8; w++) {
      uint64_t value = 0;
      for (int k = 7; k >= 0; k--) value = (value << 8) | block[8 * w + k];
      state = rrs::crc16_t10dif_word(state, value, 0, edge);
      state = rrs::crc16_t10dif_word(state, value, edge, 8 - edge);
    }
    CHECK_EQ(state, whole);
  }
}

TEST(crc16_ccitt_check_value) {
  CHECK_EQ(reference::crc16_ccitt_bytes(kCheckString, 9), 0x29B1);
  CHECK_EQ(rrs::crc16_ccitt(kCheckString, 9), 0x29B1);

  // the ASCII string as a 72-bit field, highest bit first
  CHECK_EQ(rrs::crc16_ccitt_field(0x31, 0x3233343536373839ull, 72), 0x29B1);

  std::mt19937_64 generator(4);
  for (unsigned bits : {1u, 16u, 48u, 64u, 65u, 112u, 128u}) {
    for (int trial = 0; trial < 20; trial++) {
      uint64_t high = bits > 64 ? generator() & (bits >= 128 ? ~0ull : (1ull << (bits - 64)) - 1) : 0;
      uint64_t low = generator() & (bits >= 64 ? ~0ull : (1ull << bits) - 1);
      std::vector<int> field;
      for (int bit = static_cast<int>(bits) - 1; bit >= 0; bit--)
        field.push_back(bit >= 64 ? (high >> (bit - 64)) & 1 : (low >> bit) & 1);
      CHECK_EQ(rrs::crc16_ccitt_field(high, low, bits), reference::crc16_ccitt_bits(field));
    }
  }
}

TEST(crc32_ieee_check_value) {
  CHECK_EQ(reference::crc32_ieee(kCheckString, 9), 0xCBF43926u);
  CHECK_EQ(rrs::crc32_ieee(kCheckString, 9), 0xCBF43926u);
  CHECK_EQ(rrs::crc32_update(0xFFFFFFFFu, kCheckString, 9) ^ 0xFFFFFFFFu, 0xCBF43926u);

  for (size_t split = 0; split <= 9; split++) {
    uint32_t partial = rrs::crc32_update(0xFFFFFFFFu, kCheckString, split);
    CHECK_EQ(~rrs::crc32_update(partial, kCheckString + split, 9 - split), 0xCBF43926u);
  }

  reference::Bytes buffer = random_bytes(1500, 5);
  CHECK_EQ(rrs::crc32_ieee(buffer.data(), buffer.size()),
           reference::crc32_ieee(buffer.data(), buffer.size()));
}

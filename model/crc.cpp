#include "rrs_model.h"

namespace rrs {

namespace {

struct Table16 {
  uint16_t entry[256];

  explicit Table16(uint16_t polynomial) {
    for (unsigned i = 0; i < 256; ++i) {
      uint16_t crc = static_cast<uint16_t>(i << 8);
      for (int bit = 0; bit < 8; ++bit)
        crc = (crc & 0x8000) ? static_cast<uint16_t>((crc << 1) ^ polynomial)
                             : static_cast<uint16_t>(crc << 1);
      entry[i] = crc;
    }
  }

  uint16_t step(uint16_t state, uint8_t byte) const {
    return static_cast<uint16_t>((state << 8) ^ entry[((state >> 8) ^ byte) & 0xFF]);
  }
};

struct Table32 {
  uint32_t entry[256];

  Table32() {
    for (unsigned i = 0; i < 256; ++i) {
      uint32_t crc = i;
      for (int bit = 0; bit < 8; ++bit)
        crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
      entry[i] = crc;
    }
  }
};

// function statics, so a testbench's own static objects may call these safely
const Table16& t10dif_table() {
  static const Table16 table(0x8BB7);
  return table;
}

const Table16& ccitt_table() {
  static const Table16 table(0x1021);
  return table;
}

const Table32& ieee_table() {
  static const Table32 table;
  return table;
}

}  // namespace

uint16_t crc16_t10dif_byte(uint16_t state, uint8_t byte) {
  return t10dif_table().step(state, byte);
}

uint16_t crc16_t10dif(const uint8_t* data, size_t length, uint16_t state) {
  const Table16& table = t10dif_table();
  for (size_t i = 0; i < length; ++i)
    state = table.step(state, data[i]);
  return state;
}

uint16_t crc16_t10dif_word(uint16_t state, uint64_t word, unsigned first_lane, unsigned lanes) {
  for (unsigned lane = first_lane; lane < first_lane + lanes && lane < 8; ++lane)
    state = t10dif_table().step(state, static_cast<uint8_t>(word >> (8 * lane)));
  return state;
}

uint16_t crc16_ccitt(const uint8_t* data, size_t length, uint16_t state) {
  const Table16& table = ccitt_table();
  for (size_t i = 0; i < length; ++i)
    state = table.step(state, data[i]);
  return state;
}

uint16_t crc16_ccitt_field(uint64_t high, uint64_t low, unsigned bits) {
  uint16_t state = 0xFFFF;
  for (int bit = static_cast<int>(bits) - 1; bit >= 0; --bit) {
    unsigned in = bit >= 64 ? (high >> (bit - 64)) & 1 : (low >> bit) & 1;
    unsigned feedback = ((state >> 15) & 1) ^ in;
    state = static_cast<uint16_t>(state << 1);
    if (feedback)
      state ^= 0x1021;
  }
  return state;
}

uint32_t crc32_update(uint32_t state, const uint8_t* data, size_t length) {
  const Table32& table = ieee_table();
  for (size_t i = 0; i < length; ++i)
    state = (state >> 8) ^ table.entry[(state ^ data[i]) & 0xFF];
  return state;
}

uint32_t crc32_ieee(const uint8_t* data, size_t length) {
  return ~crc32_update(0xFFFFFFFFu, data, length);
}

}  // namespace rrs

#include "reference.h"

namespace reference {

uint16_t crc16_t10dif(const uint8_t* data, size_t length, uint16_t state) {
  for (size_t i = 0; i < length; i++) {
    for (int bit = 7; bit >= 0; bit--) {
      int feedback = ((state >> 15) & 1) ^ ((data[i] >> bit) & 1);
      state = static_cast<uint16_t>(state << 1);
      if (feedback) state ^= 0x8BB7;
    }
  }
  return state;
}

uint16_t crc16_ccitt_bits(const std::vector<int>& bits) {
  uint16_t state = 0xFFFF;
  for (int bit : bits) {
    int feedback = ((state >> 15) & 1) ^ (bit & 1);
    state = static_cast<uint16_t>(state << 1);
    if (feedback) state ^= 0x1021;
  }
  return state;
}

uint16_t crc16_ccitt_bytes(const uint8_t* data, size_t length) {
  std::vector<int> bits;
  for (size_t i = 0; i < length; i++)
    for (int bit = 7; bit >= 0; bit--) bits.push_back((data[i] >> bit) & 1);
  return crc16_ccitt_bits(bits);
}

uint32_t crc32_ieee(const uint8_t* data, size_t length) {
  uint32_t state = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    for (int bit = 0; bit < 8; bit++) {
      uint32_t feedback = (state ^ (data[i] >> bit)) & 1;
      state >>= 1;
      if (feedback) state ^= 0xEDB88320u;
    }
  }
  return ~state;
}

uint64_t splitmix_finalizer(uint64_t value) {
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

uint64_t data_word(uint64_t lba, uint32_t word) {
  uint64_t key = (static_cast<uint64_t>(word) << 48) | (lba & 0xFFFFFFFFFFFFull);
  return splitmix_finalizer(key + 0x9E3779B97F4A7C15ull);
}

Bytes block_data(uint64_t lba, unsigned bytes) {
  Bytes data(bytes);
  for (unsigned i = 0; i < bytes; i++)
    data[i] = static_cast<uint8_t>(data_word(lba, i / 8) >> (8 * (i % 8)));
  return data;
}

std::array<uint8_t, 8> pi_bytes(const Pi& pi) {
  return {static_cast<uint8_t>(pi.guard >> 8),    static_cast<uint8_t>(pi.guard),
          static_cast<uint8_t>(pi.app_tag >> 8),  static_cast<uint8_t>(pi.app_tag),
          static_cast<uint8_t>(pi.ref_tag >> 24), static_cast<uint8_t>(pi.ref_tag >> 16),
          static_cast<uint8_t>(pi.ref_tag >> 8),  static_cast<uint8_t>(pi.ref_tag)};
}

Bytes pi_bytes_vector(const Pi& pi) {
  std::array<uint8_t, 8> bytes = pi_bytes(pi);
  return Bytes(bytes.begin(), bytes.end());
}

unsigned data_bytes(const rrs::Command& command) { return (command.fields.flags & 4) ? 4096 : 512; }

Pi computed_pi(const rrs::Command& command, uint32_t block) {
  uint64_t lba = command.fields.lba + block;
  Bytes data = block_data(lba, data_bytes(command));
  return {crc16_t10dif(data.data(), data.size()), command.fields.app_tag,
          static_cast<uint32_t>(lba)};
}

uint32_t stored_offset(const rrs::Command& command) {
  return command.stored_offset ? *command.stored_offset : command.offset;
}

Pi sent_pi(const rrs::Command& command, uint32_t block) {
  Pi pi = computed_pi(command, block);
  pi.ref_tag += stored_offset(command);
  auto fault = command.block_faults.find(block);
  if (fault == command.block_faults.end()) return pi;
  uint16_t mask = command.fields.app_mask;
  if (fault->second & rrs::kFaultGuard) pi.guard ^= 0x0101;
  if (fault->second & rrs::kFaultAppTag) pi.app_tag ^= mask ? (mask & -mask) : 1;
  if (fault->second & rrs::kFaultRefTag) pi.ref_tag ^= 1;
  if (fault->second & rrs::kFaultEscape) pi.app_tag = 0xFFFF;
  return pi;
}

Bytes host_stream(const rrs::Command& command) {
  Bytes stream;
  unsigned mode = command.fields.flags & 3;
  for (uint32_t block = 0; block < command.fields.block_count; block++) {
    Bytes data = block_data(command.fields.lba + block, data_bytes(command));
    stream.insert(stream.end(), data.begin(), data.end());
    if (mode != 0) {
      auto pi = pi_bytes(sent_pi(command, block));
      stream.insert(stream.end(), pi.begin(), pi.end());
    }
  }
  return stream;
}

Bytes output_stream(const rrs::Command& command) {
  Bytes stream;
  unsigned mode = command.fields.flags & 3;
  for (uint32_t block = 0; block < command.fields.block_count; block++) {
    Bytes data = block_data(command.fields.lba + block, data_bytes(command));
    stream.insert(stream.end(), data.begin(), data.end());
    if (mode == 0) {
      auto pi = pi_bytes(computed_pi(command, block));
      stream.insert(stream.end(), pi.begin(), pi.end());
    } else if (mode == 2) {
      Pi sent = sent_pi(command, block);
      if (sent.app_tag != 0xFFFF) sent.ref_tag = computed_pi(command, block).ref_tag;
      auto pi = pi_bytes(sent);
      stream.insert(stream.end(), pi.begin(), pi.end());
    }
  }
  return stream;
}

rrs::Command make_command(rrs::PiMode mode, bool block_4k, uint64_t lba, uint16_t blocks,
                          uint16_t cid) {
  rrs::Command command;
  command.fields.flags = static_cast<uint8_t>(static_cast<unsigned>(mode) | (block_4k ? 4 : 0));
  command.fields.cid = cid;
  command.fields.lba = lba;
  command.fields.block_count = blocks;
  command.fields.app_tag = 0x5A3C;
  command.fields.app_mask = 0xFFFF;
  return command;
}

static void put(Bytes& frame, size_t offset, uint64_t value, unsigned bytes) {
  for (unsigned i = 0; i < bytes; i++)
    frame[offset + i] = static_cast<uint8_t>(value >> (8 * (bytes - 1 - i)));
}

uint64_t field(const Bytes& frame, size_t offset, unsigned bytes) {
  uint64_t value = 0;
  for (unsigned i = 0; i < bytes; i++) value = (value << 8) | frame.at(offset + i);
  return value;
}

Bytes add_fcs(Bytes frame) {
  uint32_t fcs = crc32_ieee(frame.data(), frame.size());
  for (int i = 0; i < 4; i++) frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  return frame;
}

bool fcs_ok(const Bytes& frame) {
  if (frame.size() < 4) return false;
  return add_fcs(Bytes(frame.begin(), frame.end() - 4)) == frame;
}

Bytes command_frame(uint64_t destination, uint64_t source, uint8_t version_type, uint8_t flags,
                    uint16_t cid, uint64_t lba, uint16_t blocks, uint16_t app_tag,
                    uint16_t app_mask, size_t length) {
  Bytes frame(length - 4, 0);
  put(frame, 0, destination, 6);
  put(frame, 6, source, 6);
  put(frame, 12, 0x88B5, 2);
  put(frame, 14, version_type, 1);
  put(frame, 15, flags, 1);
  put(frame, 16, cid, 2);
  put(frame, 18, lba, 8);
  put(frame, 26, blocks, 2);
  put(frame, 28, app_tag, 2);
  put(frame, 30, app_mask, 2);
  return add_fcs(frame);
}

}  // namespace reference

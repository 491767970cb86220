#include "rrs_model.h"

#include <stdexcept>

namespace rrs {

void ReadCommand::set_mode(PiMode mode, bool block_4k) {
  flags = static_cast<uint8_t>((flags & 0xF8u) | static_cast<unsigned>(mode) | (block_4k ? 4u : 0u));
}

void ReadCommand::set_volume(unsigned volume) {
  if (volume >= unsigned(kVolumes))
    throw std::invalid_argument("volume beyond 31");
  flags = static_cast<uint8_t>((flags & 7u) | volume << 3);
}

unsigned block_data_bytes(const ReadCommand& command) {
  return command.block_4k() ? 4096 : 512;
}

unsigned host_block_bytes(const ReadCommand& command) {
  return block_data_bytes(command) + (command.pi_mode() == PiMode::Insert ? 0 : kPiBytes);
}

unsigned output_block_bytes(const ReadCommand& command) {
  return block_data_bytes(command) + (command.pi_mode() == PiMode::Strip ? 0 : kPiBytes);
}

uint64_t host_stream_bytes(const ReadCommand& command) {
  return uint64_t(host_block_bytes(command)) * command.block_count;
}

uint64_t output_stream_bytes(const ReadCommand& command) {
  return uint64_t(output_block_bytes(command)) * command.block_count;
}

uint32_t chunk_count(const ReadCommand& command) {
  return static_cast<uint32_t>((host_stream_bytes(command) + kChunkBytes - 1) / kChunkBytes);
}

unsigned chunk_words(const ReadCommand& command, uint32_t chunk) {
  uint64_t start = uint64_t(chunk) * kChunkBytes;
  uint64_t total = host_stream_bytes(command);
  if (start >= total)
    return 0;
  uint64_t left = total - start;
  return static_cast<unsigned>((left < kChunkBytes ? left : kChunkBytes) / 8);
}

// block data
// the mix is bijective over {word, lba}, so no two words of the volume repeat
uint64_t block_data_word(uint64_t lba, uint32_t word) {
  uint64_t z = ((uint64_t(word) << 48) | (lba & 0xFFFFFFFFFFFFull)) + 0x9E3779B97F4A7C15ull;
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

uint8_t block_data_byte(uint64_t lba, uint32_t byte) {
  return static_cast<uint8_t>(block_data_word(lba, byte / 8) >> (8 * (byte % 8)));
}

namespace {

void block_data(uint64_t lba, unsigned bytes, uint8_t* out) {
  for (unsigned word = 0; word < bytes / 8; ++word) {
    uint64_t value = block_data_word(lba, word);
    for (unsigned lane = 0; lane < 8; ++lane)
      out[8 * word + lane] = static_cast<uint8_t>(value >> (8 * lane));
  }
}

uint16_t block_guard(uint64_t lba, unsigned bytes) {
  uint16_t state = 0;
  for (unsigned word = 0; word < bytes / 8; ++word)
    state = crc16_t10dif_word(state, block_data_word(lba, word), 0, 8);
  return state;
}

std::array<uint8_t, 8> pack_pi(uint16_t guard, uint16_t app_tag, uint32_t ref_tag) {
  return {static_cast<uint8_t>(guard >> 8),   static_cast<uint8_t>(guard),
          static_cast<uint8_t>(app_tag >> 8), static_cast<uint8_t>(app_tag),
          static_cast<uint8_t>(ref_tag >> 24), static_cast<uint8_t>(ref_tag >> 16),
          static_cast<uint8_t>(ref_tag >> 8),  static_cast<uint8_t>(ref_tag)};
}

std::array<uint8_t, 8> inserted_pi(const ReadCommand& command, uint32_t block) {
  uint64_t lba = command.lba + block;
  return pack_pi(block_guard(lba, block_data_bytes(command)), command.app_tag,
                 static_cast<uint32_t>(lba));
}

// one stream's bytes block by block, the PI source giving the 8 bytes after the data
template <typename PiSource>
Bytes stream_bytes(const ReadCommand& command, unsigned block_bytes, uint64_t offset,
                   size_t length, PiSource pi_source) {
  uint64_t total = uint64_t(block_bytes) * command.block_count;
  if (offset > total || length > total - offset)
    throw std::out_of_range("stream range beyond the command");

  Bytes out(length);
  unsigned data_bytes = block_data_bytes(command);
  Bytes data(data_bytes);
  uint64_t position = offset;
  size_t done = 0;

  while (done < length) {
    uint32_t block = static_cast<uint32_t>(position / block_bytes);
    unsigned start = static_cast<unsigned>(position % block_bytes);
    unsigned take = block_bytes - start;
    if (take > length - done)
      take = static_cast<unsigned>(length - done);

    if (start < data_bytes)
      block_data(command.lba + block, data_bytes, data.data());
    std::array<uint8_t, 8> pi{};
    if (start + take > data_bytes)
      pi = pi_source(block);

    for (unsigned i = 0; i < take; ++i) {
      unsigned within = start + i;
      out[done + i] = within < data_bytes ? data[within] : pi[within - data_bytes];
    }
    done += take;
    position += take;
  }
  return out;
}

}  // namespace

std::array<uint8_t, 8> host_pi(const Command& command, uint32_t block) {
  const ReadCommand& fields = command.fields;
  uint64_t lba = fields.lba + block;
  uint16_t guard = block_guard(lba, block_data_bytes(fields));
  uint16_t app_tag = fields.app_tag;
  uint32_t ref_tag = static_cast<uint32_t>(lba) + command.stored_offset.value_or(command.offset);

  auto fault = command.block_faults.find(block);
  if (fault != command.block_faults.end()) {
    uint8_t bits = fault->second;
    if (bits & kFaultGuard)
      guard ^= 0x0101;

    // flip the lowest bit under the mask, so the fault is seen whenever the mask allows
    if (bits & kFaultAppTag) {
      uint16_t mask = fields.app_mask;
      app_tag ^= mask ? static_cast<uint16_t>(mask & -mask) : uint16_t(1);
    }
    if (bits & kFaultEscape)
      app_tag = 0xFFFF;
    if (bits & kFaultRefTag)
      ref_tag ^= 1;
  }
  return pack_pi(guard, app_tag, ref_tag);
}

Bytes host_bytes(const Command& command, uint64_t offset, size_t length) {
  const ReadCommand& fields = command.fields;
  bool has_pi = fields.pi_mode() != PiMode::Insert;
  return stream_bytes(fields, host_block_bytes(fields), offset, length,
                      [&](uint32_t block) {
                        return has_pi ? host_pi(command, block) : std::array<uint8_t, 8>{};
                      });
}

Bytes output_bytes(const Command& command, uint64_t offset, size_t length) {
  const ReadCommand& fields = command.fields;
  PiMode mode = fields.pi_mode();
  return stream_bytes(fields, output_block_bytes(fields), offset, length,
                      [&](uint32_t block) {
                        if (mode == PiMode::Insert)
                          return inserted_pi(fields, block);
                        if (mode == PiMode::Strip)
                          return std::array<uint8_t, 8>{};

                        // the initiator's tag replaces the stored one, except in an escape block
                        std::array<uint8_t, 8> pi = host_pi(command, block);
                        if (pi[2] == 0xFF && pi[3] == 0xFF)
                          return pi;
                        uint32_t ref_tag = static_cast<uint32_t>(fields.lba + block);
                        for (int k = 0; k < 4; ++k)
                          pi[4 + k] = static_cast<uint8_t>(ref_tag >> (24 - 8 * k));
                        return pi;
                      });
}

}  // namespace rrs

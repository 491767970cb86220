#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

#include "rrs_model.h"

// independent reimplementation of the specification, used for expected values
namespace reference {

using Bytes = std::vector<uint8_t>;

uint16_t crc16_t10dif(const uint8_t* data, size_t length, uint16_t state = 0);
uint16_t crc16_ccitt_bits(const std::vector<int>& bits);
uint16_t crc16_ccitt_bytes(const uint8_t* data, size_t length);
uint32_t crc32_ieee(const uint8_t* data, size_t length);

uint64_t splitmix_finalizer(uint64_t value);
uint64_t data_word(uint64_t lba, uint32_t word);
Bytes block_data(uint64_t lba, unsigned bytes);

struct Pi {
  uint16_t guard;
  uint16_t app_tag;
  uint32_t ref_tag;
};

std::array<uint8_t, 8> pi_bytes(const Pi& pi);
Bytes pi_bytes_vector(const Pi& pi);
unsigned data_bytes(const rrs::Command& command);
Pi computed_pi(const rrs::Command& command, uint32_t block);
uint32_t stored_offset(const rrs::Command& command);
Pi sent_pi(const rrs::Command& command, uint32_t block);
Bytes host_stream(const rrs::Command& command);
Bytes output_stream(const rrs::Command& command);

rrs::Command make_command(rrs::PiMode mode, bool block_4k, uint64_t lba, uint16_t blocks,
                          uint16_t cid = 0x100);

Bytes command_frame(uint64_t destination, uint64_t source, uint8_t version_type, uint8_t flags,
                    uint16_t cid, uint64_t lba, uint16_t blocks, uint16_t app_tag,
                    uint16_t app_mask, size_t length = 64);
Bytes add_fcs(Bytes frame);
bool fcs_ok(const Bytes& frame);
uint64_t field(const Bytes& frame, size_t offset, unsigned bytes);

}  // namespace reference

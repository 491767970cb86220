#include "rrs_model.h"

#include <stdexcept>

namespace rrs {

// read request
RequestWords build_request(const ReadRequest& request) {
  uint64_t low = (uint64_t(request.tag) & 0x1FF) | (uint64_t(request.gen & 7) << 9) |
                 (uint64_t(request.epoch & 3) << 12) | (uint64_t(request.pi_present) << 14) |
                 (uint64_t(request.block_4k) << 15) | (uint64_t(request.words & 0x3F) << 16) |
                 (uint64_t(request.volume & 0x1F) << 22) |
                 ((request.lba & 0xFFFFFFFFull) << 32);
  uint64_t high = ((request.lba >> 32) & 0xFFFF) | (uint64_t(request.offset) << 16);
  high |= uint64_t(crc16_ccitt_field(high, low, 112)) << 48;

  RequestWords words{};
  for (int k = 0; k < 8; ++k)
    words[k] = static_cast<uint16_t>((k < 4 ? low >> (16 * k) : high >> (16 * (k - 4))));
  return words;
}

bool parse_request(const RequestWords& words, ReadRequest& request) {
  uint64_t low = 0;
  uint64_t high = 0;
  for (int k = 0; k < 4; ++k) {
    low |= uint64_t(words[k]) << (16 * k);
    high |= uint64_t(words[k + 4]) << (16 * k);
  }

  request.tag = static_cast<uint16_t>(low & 0x1FF);
  request.gen = static_cast<uint8_t>((low >> 9) & 7);
  request.epoch = static_cast<uint8_t>((low >> 12) & 3);
  request.pi_present = (low >> 14) & 1;
  request.block_4k = (low >> 15) & 1;
  request.words = static_cast<uint8_t>((low >> 16) & 0x3F);
  request.volume = static_cast<uint8_t>((low >> 22) & 0x1F);
  request.lba = (low >> 32) | ((high & 0xFFFF) << 32);
  request.offset = static_cast<uint32_t>(high >> 16);

  uint16_t check = static_cast<uint16_t>(high >> 48);
  bool reserved_zero = ((low >> 27) & 0x1F) == 0;
  bool words_ok = request.words >= 1 && request.words <= kChunkWords;
  return check == crc16_ccitt_field(high & 0xFFFFFFFFFFFFull, low, 112) && reserved_zero &&
         words_ok;
}

ReadRequest expected_request(const Command& command, uint32_t chunk) {
  const ReadCommand& fields = command.fields;
  ReadRequest request;
  request.pi_present = fields.pi_mode() != PiMode::Insert;
  request.block_4k = fields.block_4k();
  request.words = static_cast<uint8_t>(chunk_words(fields, chunk));
  request.lba = fields.lba & 0xFFFFFFFFFFFFull;
  request.offset = chunk * kChunkBytes;
  request.volume = static_cast<uint8_t>(fields.volume());
  return request;
}

// completion pieces
uint64_t build_piece_header(const PieceHeader& header) {
  uint64_t word = (uint64_t(header.tag) & 0x1FF) | (uint64_t(header.gen & 7) << 9) |
                  (uint64_t(header.epoch & 3) << 12) | (uint64_t(header.offset & 0x3F) << 14) |
                  (uint64_t(header.count & 0x3F) << 20);
  return word | (uint64_t(crc16_ccitt_field(0, word, 48)) << 48);
}

bool parse_piece_header(uint64_t word, PieceHeader& header) {
  header.tag = static_cast<uint16_t>(word & 0x1FF);
  header.gen = static_cast<uint8_t>((word >> 9) & 7);
  header.epoch = static_cast<uint8_t>((word >> 12) & 3);
  header.offset = static_cast<uint8_t>((word >> 14) & 0x3F);
  header.count = static_cast<uint8_t>((word >> 20) & 0x3F);

  uint16_t check = static_cast<uint16_t>(word >> 48);
  bool zero_ok = ((word >> 26) & 0x3FFFFF) == 0;
  bool range_ok = header.count >= 1 && header.offset + header.count <= kChunkWords;
  return check == crc16_ccitt_field(0, word & 0xFFFFFFFFFFFFull, 48) && zero_ok && range_ok;
}

uint64_t payload_word(const uint8_t* bytes) {
  uint64_t word = 0;
  for (int lane = 0; lane < 8; ++lane)
    word |= uint64_t(bytes[lane]) << (8 * lane);
  return word;
}

uint64_t build_piece_trailer(const uint8_t* payload, size_t length) {
  return crc32_ieee(payload, length);
}

std::vector<LinkWord> build_piece(const PieceHeader& header, const uint8_t* chunk_bytes,
                                  bool bad_crc, bool bad_header) {
  std::vector<LinkWord> words;
  uint64_t head = build_piece_header(header);
  if (bad_header)
    head ^= uint64_t(1) << 48;
  words.push_back({kCodeHeader, head});

  const uint8_t* payload = chunk_bytes + 8 * header.offset;
  for (unsigned i = 0; i < header.count; ++i)
    words.push_back({kCodePayload, payload_word(payload + 8 * i)});

  uint64_t trailer = build_piece_trailer(payload, 8 * header.count);
  if (bad_crc)
    trailer ^= 1;
  words.push_back({kCodeTrailer, trailer});
  return words;
}

std::vector<Piece> issue_pieces(const Issue& issue, unsigned words) {
  if (issue.pieces.empty())
    return {Piece{0, words}};

  std::vector<unsigned> covered(words, 0);
  for (const Piece& piece : issue.pieces) {
    if (piece.count == 0 || piece.offset + piece.count > words)
      throw std::invalid_argument("piece leaves its chunk");
    for (unsigned word = piece.offset; word < piece.offset + piece.count; ++word)
      ++covered[word];
  }
  for (unsigned count : covered)
    if (count != 1)
      throw std::invalid_argument("pieces must cover every word of the chunk once");
  return issue.pieces;
}

const Issue& issue_plan(const Command& command, uint32_t chunk, unsigned attempt) {
  static const Issue clean;
  auto found = command.issues.find(chunk);
  if (found == command.issues.end() || attempt >= found->second.size())
    return clean;
  return found->second[attempt];
}

}  // namespace rrs

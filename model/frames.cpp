#include "rrs_model.h"

#include <cstdio>
#include <stdexcept>

namespace rrs {

namespace {

void put(Bytes& frame, uint64_t value, int bytes) {
  for (int i = bytes - 1; i >= 0; --i)
    frame.push_back(static_cast<uint8_t>(value >> (8 * i)));
}

uint64_t get(const uint8_t* data, int bytes) {
  uint64_t value = 0;
  for (int i = 0; i < bytes; ++i)
    value = (value << 8) | data[i];
  return value;
}

Bytes ethernet_header(uint64_t destination, uint64_t source) {
  Bytes frame;
  frame.reserve(kHeaderBytes);
  put(frame, destination, 6);
  put(frame, source, 6);
  put(frame, kEtherType, 2);
  return frame;
}

std::string mac_text(uint64_t mac) {
  char text[18];
  std::snprintf(text, sizeof text, "%02x:%02x:%02x:%02x:%02x:%02x", unsigned(mac >> 40 & 0xFF),
                unsigned(mac >> 32 & 0xFF), unsigned(mac >> 24 & 0xFF), unsigned(mac >> 16 & 0xFF),
                unsigned(mac >> 8 & 0xFF), unsigned(mac & 0xFF));
  return text;
}

}  // namespace

const char* status_name(Status status) {
  switch (status) {
    case Status::Good: return "GOOD";
    case Status::Guard: return "GUARD";
    case Status::RefTag: return "REF_TAG";
    case Status::AppTag: return "APP_TAG";
    case Status::Ecc: return "ECC";
    case Status::Retries: return "RETRIES";
    case Status::PathDown: return "PATH_DOWN";
    case Status::TableFull: return "TABLE_FULL";
    case Status::Malformed: return "MALFORMED";
    case Status::Aborted: return "ABORTED";
  }
  return "UNKNOWN";
}

uint64_t default_port_mac(int port) {
  return 0x020000000000ull | unsigned(port);
}

// padding and FCS, least significant FCS byte first
Bytes finish_frame(Bytes frame) {
  if (frame.size() < kMinFrameBytes)
    frame.resize(kMinFrameBytes, 0);
  uint32_t fcs = crc32_ieee(frame.data(), frame.size());
  for (int i = 0; i < 4; ++i)
    frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  return frame;
}

// read command
Bytes build_command_frame(uint64_t port_mac, const ReadCommand& command, size_t length) {
  if (length < 64)
    throw std::invalid_argument("command frame shorter than 64 bytes");

  Bytes frame = ethernet_header(port_mac, command.initiator_mac);
  put(frame, command.version_type, 1);
  put(frame, command.flags, 1);
  put(frame, command.cid, 2);
  put(frame, command.lba, 8);
  put(frame, command.block_count, 2);
  put(frame, command.app_tag, 2);
  put(frame, command.app_mask, 2);
  frame.resize(length - 4, 0);
  return finish_frame(frame);
}

ParseResult parse_command_header(const uint8_t* first32, ReadCommand& command) {
  const uint8_t* transport = first32 + 14;
  command.initiator_mac = get(first32 + 6, 6);
  command.version_type = transport[0];
  command.flags = transport[1];
  command.cid = static_cast<uint16_t>(get(transport + 2, 2));
  command.lba = get(transport + 4, 8);
  command.block_count = static_cast<uint16_t>(get(transport + 12, 2));
  command.app_tag = static_cast<uint16_t>(get(transport + 14, 2));
  command.app_mask = static_cast<uint16_t>(get(transport + 16, 2));

  if (command.version_type != 0x11)
    return ParseResult::NotCommand;
  bool flags_ok = (command.flags & 3) != 3;
  bool lba_ok = (command.lba >> 48) == 0;
  bool count_ok = command.block_count != 0;
  return flags_ok && lba_ok && count_ok ? ParseResult::Ok : ParseResult::Malformed;
}

// replies
Bytes build_data_frame(uint64_t port_mac, uint64_t initiator_mac, uint16_t cid, uint32_t offset,
                       const uint8_t* payload, uint16_t length, uint16_t sequence, bool last) {
  Bytes frame = ethernet_header(initiator_mac, port_mac);
  put(frame, 0x12, 1);
  put(frame, last ? 1 : 0, 1);
  put(frame, cid, 2);
  put(frame, offset, 4);
  put(frame, length, 2);
  put(frame, sequence, 2);
  put(frame, 0, 6);
  frame.insert(frame.end(), payload, payload + length);
  return finish_frame(frame);
}

Bytes build_status_frame(uint64_t port_mac, uint64_t initiator_mac, uint16_t cid, Status status,
                         uint32_t good_bytes, uint32_t detail) {
  Bytes frame = ethernet_header(initiator_mac, port_mac);
  put(frame, 0x13, 1);
  put(frame, 0, 1);
  put(frame, cid, 2);
  put(frame, static_cast<uint8_t>(status), 1);
  put(frame, 0, 1);
  put(frame, good_bytes, 4);
  put(frame, detail, 4);
  put(frame, 0, 4);
  return finish_frame(frame);
}

Frame parse_frame(const Bytes& bytes) {
  Frame frame;
  if (bytes.size() < 64)
    return frame;

  size_t body = bytes.size() - 4;
  uint32_t fcs = static_cast<uint32_t>(bytes[body] | bytes[body + 1] << 8 | bytes[body + 2] << 16 |
                                       uint32_t(bytes[body + 3]) << 24);
  frame.fcs_ok = fcs == crc32_ieee(bytes.data(), body);

  const uint8_t* data = bytes.data();
  const uint8_t* transport = data + 14;
  frame.destination = get(data, 6);
  frame.source = get(data + 6, 6);
  frame.ether_type = static_cast<uint16_t>(get(data + 12, 2));
  frame.version = transport[0] >> 4;
  frame.type = transport[0] & 0xF;
  frame.flags = transport[1];
  frame.cid = static_cast<uint16_t>(get(transport + 2, 2));

  auto zero = [&](size_t from, size_t to) {
    for (size_t i = from; i < to; ++i)
      if (bytes[i] != 0)
        return false;
    return true;
  };

  bool ok = frame.ether_type == kEtherType && frame.version == 1;
  if (frame.type == 2) {
    frame.payload_offset = static_cast<uint32_t>(get(transport + 4, 4));
    frame.payload_length = static_cast<uint16_t>(get(transport + 8, 2));
    frame.sequence = static_cast<uint16_t>(get(transport + 10, 2));
    size_t end = kHeaderBytes + frame.payload_length;
    size_t expected = end < kMinFrameBytes ? kMinFrameBytes : end;
    ok = ok && (frame.flags & 0xFE) == 0 && zero(26, 32) && frame.payload_length >= 1 &&
         frame.payload_length <= kPayloadMax && body == expected;
    if (end <= body) {
      frame.payload.assign(bytes.begin() + kHeaderBytes, bytes.begin() + end);
      ok = ok && zero(end, body);
    }
  } else if (frame.type == 3) {
    frame.status = static_cast<Status>(transport[4]);
    frame.good_bytes = static_cast<uint32_t>(get(transport + 6, 4));
    frame.detail = static_cast<uint32_t>(get(transport + 10, 4));
    ok = ok && frame.flags == 0 && transport[5] == 0 && zero(28, body) && body == kMinFrameBytes;
  } else if (frame.type == 1) {
    frame.payload.assign(bytes.begin() + 14, bytes.begin() + kHeaderBytes);
  } else {
    ok = false;
  }
  frame.format_ok = ok;
  return frame;
}

std::string describe_frame(const Bytes& bytes) {
  if (bytes.size() < 64)
    return "runt frame of " + std::to_string(bytes.size()) + " bytes";

  Frame frame = parse_frame(bytes);
  char text[200];
  std::string line = mac_text(frame.source) + " > " + mac_text(frame.destination);

  if (frame.type == 2) {
    std::snprintf(text, sizeof text, " data cid 0x%04x seq %u offset %u length %u%s",
                  frame.cid, frame.sequence, frame.payload_offset, frame.payload_length,
                  frame.flags & 1 ? " last" : "");
  } else if (frame.type == 3) {
    std::snprintf(text, sizeof text, " status cid 0x%04x %s good %u detail 0x%08x", frame.cid,
                  status_name(frame.status), frame.good_bytes, frame.detail);
  } else if (frame.type == 1) {
    ReadCommand command;
    ParseResult result = parse_command_header(bytes.data(), command);
    std::snprintf(text, sizeof text,
                  " read cid 0x%04x flags 0x%02x lba 0x%012llx count %u app 0x%04x/0x%04x%s",
                  command.cid, command.flags, static_cast<unsigned long long>(command.lba),
                  command.block_count, command.app_tag, command.app_mask,
                  result == ParseResult::Malformed ? " malformed" : "");
  } else {
    std::snprintf(text, sizeof text, " type 0x%04x/%u", frame.ether_type, frame.type);
  }
  line += text;

  if (!frame.fcs_ok)
    line += " bad-fcs";
  if (frame.type != 1 && !frame.format_ok)
    line += " bad-format";
  return line;
}

}  // namespace rrs

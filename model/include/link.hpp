// CRCs, 8b/10b line code, input lane frames and output packets.
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

#include "formats.hpp"

namespace vtx {

// CRC
// CRC-8, polynomial 0x07, preset 0xFF, no reflection, no final inversion.
uint8_t crc8(const uint8_t* bytes, size_t count, uint8_t preset = 0xff);
// CRC-32, polynomial 0x04C11DB7, preset all ones, no reflection, result inverted.
uint32_t crc32(const uint8_t* bytes, size_t count);

// 8B/10B
// The 10-bit code has a in bit 0 and j in bit 9, so bit 0 is sent first. A running
// disparity of false is RD-.
constexpr uint8_t k27_7 = 0xfb;
constexpr uint8_t k28_5 = 0xbc;
constexpr uint8_t k29_7 = 0xfd;

struct Symbol {
    uint8_t value = 0;
    bool k = false;
    bool operator==(const Symbol& other) const { return value == other.value && k == other.k; }
};

bool valid_control(uint8_t value);
// Throws on a control value outside K28.0-7, K23.7, K27.7, K29.7 and K30.7.
uint16_t encode_8b10b(Symbol symbol, bool& running_positive);

struct Decoded {
    Symbol symbol;
    bool code_error = false;
    bool disparity_error = false;
};

Decoded decode_8b10b(uint16_t code, bool& running_positive);

// INPUT LANE FRAME
constexpr int lane_symbols_per_event = 179;

struct LaneFrame {
    uint16_t event = 0;
    int lane = 0;          // 8 * group + lane within the group
    uint8_t flags = 0;     // bit 0 track-finder overflow
    std::vector<Word128> tracks;
};

// Frame followed by idles up to one event period. More than 9 tracks are clipped.
std::vector<Symbol> encode_lane_frame(const LaneFrame& frame);

struct ParsedFrame {
    bool header_ok = false;
    LaneFrame frame;
    int count_field = 0;
    int dropped = 0;       // tracks that failed their CRC
};

// Reads one frame from the start of a symbol stream that begins with K27.7.
ParsedFrame parse_lane_frame(const std::vector<Symbol>& symbols);

// OUTPUT PACKETS
// Byte 7 of the data goes on lane 0, and bit 7 of the control mask marks lane 0 as a
// control symbol.
struct OutputWord {
    uint64_t data = 0;
    uint8_t control = 0;
    bool operator==(const OutputWord& other) const { return data == other.data && control == other.control; }
};

enum PacketType : uint8_t { vertex_packet = 0x01, deferred_packet = 0x02, event_trailer = 0x03 };

namespace status {
constexpr uint16_t timed_out = 1u << 15;
constexpr uint16_t group0_missing = 1u << 14;
constexpr uint16_t group1_missing = 1u << 13;
constexpr uint16_t group0_incomplete = 1u << 12;
constexpr uint16_t group1_incomplete = 1u << 11;
constexpr uint16_t candidate_overflow = 1u << 10;
constexpr uint16_t ecc_double = 1u << 9;
constexpr uint16_t packets_dropped = 1u << 8;
}  // namespace status

std::vector<OutputWord> make_packet(PacketType type, uint16_t event, int vertex, uint16_t status_field,
                                    const std::vector<Word128>& records,
                                    const std::vector<MomentumEntry>& entries);

struct ReportedTrack {
    MomentumEntry entry;
    int vertex = 0;   // vertex that reports it
    int nearest = 0;  // nearest-seed vertex, whose decision gates it
};

// Every packet of one event. Vertices leave in completion order, and an entry whose
// nearest-seed vertex has not yet completed when its own vertex leaves is deferred.
std::vector<OutputWord> format_event(uint16_t event, const std::vector<VertexRecord>& records,
                                     const std::vector<int>& completion_order,
                                     const std::vector<ReportedTrack>& tracks, uint16_t event_status);

struct ParsedPacket {
    PacketType type = vertex_packet;
    uint16_t event = 0;
    int vertex = 0;
    int count = 0;
    uint16_t status_field = 0;
    bool has_record = false;
    VertexRecord record;
    std::vector<MomentumEntry> entries;
    bool crc_ok = false;
};

// Splits a word stream into packets and checks framing and CRC. Throws on a framing error.
std::vector<ParsedPacket> parse_output(const std::vector<OutputWord>& words);

}  // namespace vtx

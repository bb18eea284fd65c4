// Bit layouts of the track word, vertex record and momentum entry.
#pragma once

#include <array>
#include <cstdint>

namespace vtx {

struct Word128 {
    uint64_t high = 0;  // bits 127:64
    uint64_t low = 0;   // bits 63:0

    bool operator==(const Word128& other) const { return high == other.high && low == other.low; }
    bool operator!=(const Word128& other) const { return !(*this == other); }
};

std::array<uint8_t, 16> to_bytes(const Word128& word);  // most significant byte first
Word128 from_bytes(const uint8_t* bytes);

// TRACK WORD
struct TrackWord {
    int16_t qinvpt = 0;   // LSB 2^-16 / GeV
    uint16_t phi0 = 0;    // LSB 2 pi / 2^16
    int16_t cot = 0;      // LSB 2^-12
    int16_t d0 = 0;       // LSB 1 um
    int16_t z0 = 0;       // LSB 5 um
    uint8_t rbin = 0;     // 6 bits
    uint8_t quality = 0;

    bool operator==(const TrackWord& other) const;
};

Word128 pack(const TrackWord& track);
TrackWord unpack_track(const Word128& word);

constexpr double qinvpt_lsb = 1.0 / 65536.0;           // 1/GeV
constexpr double phi0_lsb = 6.283185307179586 / 65536.0;  // rad
constexpr double cot_lsb = 1.0 / 4096.0;
constexpr double d0_lsb_um = 1.0;
constexpr double z0_lsb_um = 5.0;

// Physical values of a track word (lengths in um, phi in [-pi, pi)).
struct TrackMeasurement {
    double qinvpt;
    double phi;
    double cot;
    double d0;
    double z0;
};

TrackMeasurement measurement_of(const TrackWord& track);

// Quantize with saturation, rounding to nearest.
int16_t saturate_signed16(double value);

// VERTEX RECORD
struct VertexRecord {
    int16_t x = 0;          // LSB 0.5 um
    int16_t y = 0;          // LSB 0.5 um
    int16_t z = 0;          // LSB 5 um
    uint16_t cxx = 0;       // 12 bits, exponent 11:7, mantissa 6:0
    uint16_t cyy = 0;
    uint16_t czz = 0;
    uint16_t chi2 = 0;      // 12 bits, LSB 1/8
    uint8_t naccepted = 0;  // 6 bits
    uint8_t ncandidate = 0; // 6 bits
    bool candidate_overflow = false;
    bool aborted = false;
    bool ecc_double = false;
    bool lane_timeout = false;

    bool operator==(const VertexRecord& other) const;
};

Word128 pack(const VertexRecord& record);
VertexRecord unpack_vertex(const Word128& word);

// Encodes a variance in um^2 as m * 2^e with a 7-bit mantissa, rounding down and saturating.
uint16_t encode_variance(double variance_um2);
double decode_variance(uint16_t code);

// MOMENTUM ENTRY
struct MomentumEntry {
    uint8_t track = 0;
    int16_t qinvpt = 0;  // 14 bits, LSB 2^-14 / GeV
    uint16_t phi = 0;    // 14 bits, LSB 2 pi / 2^14
    int16_t cot = 0;     // 12 bits, LSB 2^-8

    bool operator==(const MomentumEntry& other) const;
};

uint64_t pack(const MomentumEntry& entry);  // bits 47:0
MomentumEntry unpack_momentum(uint64_t bits);

}  // namespace vtx

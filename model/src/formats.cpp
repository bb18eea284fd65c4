// Packing of the track word, vertex record and momentum entry.
#include "formats.hpp"

#include <cmath>

namespace vtx {

namespace {

uint64_t field(uint64_t value, int width) { return value & ((uint64_t(1) << width) - 1); }

int64_t sign_extend(uint64_t value, int width)
{
    uint64_t mask = uint64_t(1) << (width - 1);
    value = field(value, width);
    return int64_t(value ^ mask) - int64_t(mask);
}

// Sets bits [msb:msb-width+1] of a 128-bit word.
void put(Word128& word, int msb, int width, uint64_t value)
{
    int lsb = msb - width + 1;
    value = field(value, width);
    if (lsb >= 64)
        word.high |= value << (lsb - 64);
    else if (msb < 64)
        word.low |= value << lsb;
    else {
        word.low |= value << lsb;
        word.high |= value >> (64 - lsb);
    }
}

uint64_t get(const Word128& word, int msb, int width)
{
    int lsb = msb - width + 1;
    uint64_t value;
    if (lsb >= 64)
        value = word.high >> (lsb - 64);
    else if (msb < 64)
        value = word.low >> lsb;
    else
        value = (word.low >> lsb) | (word.high << (64 - lsb));
    return field(value, width);
}

}  // namespace

std::array<uint8_t, 16> to_bytes(const Word128& word)
{
    std::array<uint8_t, 16> bytes{};
    for (int i = 0; i < 8; ++i) {
        bytes[i] = uint8_t(word.high >> (56 - 8 * i));
        bytes[8 + i] = uint8_t(word.low >> (56 - 8 * i));
    }
    return bytes;
}

Word128 from_bytes(const uint8_t* bytes)
{
    Word128 word;
    for (int i = 0; i < 8; ++i) {
        word.high = (word.high << 8) | bytes[i];
        word.low = (word.low << 8) | bytes[8 + i];
    }
    return word;
}

// TRACK WORD
bool TrackWord::operator==(const TrackWord& other) const
{
    return qinvpt == other.qinvpt && phi0 == other.phi0 && cot == other.cot && d0 == other.d0 &&
           z0 == other.z0 && rbin == other.rbin && quality == other.quality;
}

Word128 pack(const TrackWord& track)
{
    Word128 word;
    put(word, 127, 16, uint16_t(track.qinvpt));
    put(word, 111, 16, track.phi0);
    put(word, 95, 16, uint16_t(track.cot));
    put(word, 79, 16, uint16_t(track.d0));
    put(word, 63, 16, uint16_t(track.z0));
    put(word, 47, 6, track.rbin);
    put(word, 41, 8, track.quality);
    return word;
}

TrackWord unpack_track(const Word128& word)
{
    TrackWord track;
    track.qinvpt = int16_t(sign_extend(get(word, 127, 16), 16));
    track.phi0 = uint16_t(get(word, 111, 16));
    track.cot = int16_t(sign_extend(get(word, 95, 16), 16));
    track.d0 = int16_t(sign_extend(get(word, 79, 16), 16));
    track.z0 = int16_t(sign_extend(get(word, 63, 16), 16));
    track.rbin = uint8_t(get(word, 47, 6));
    track.quality = uint8_t(get(word, 41, 8));
    return track;
}

TrackMeasurement measurement_of(const TrackWord& track)
{
    TrackMeasurement m;
    m.qinvpt = track.qinvpt * qinvpt_lsb;
    m.phi = int16_t(track.phi0) * phi0_lsb;
    m.cot = track.cot * cot_lsb;
    m.d0 = track.d0 * d0_lsb_um;
    m.z0 = track.z0 * z0_lsb_um;
    return m;
}

int16_t saturate_signed16(double value)
{
    double rounded = std::floor(value + 0.5);
    if (rounded > 32767.0)
        return 32767;
    if (rounded < -32768.0)
        return -32768;
    return int16_t(rounded);
}

// VERTEX RECORD
bool VertexRecord::operator==(const VertexRecord& other) const
{
    return x == other.x && y == other.y && z == other.z && cxx == other.cxx && cyy == other.cyy &&
           czz == other.czz && chi2 == other.chi2 && naccepted == other.naccepted &&
           ncandidate == other.ncandidate && candidate_overflow == other.candidate_overflow &&
           aborted == other.aborted && ecc_double == other.ecc_double &&
           lane_timeout == other.lane_timeout;
}

Word128 pack(const VertexRecord& record)
{
    Word128 word;
    put(word, 127, 16, uint16_t(record.x));
    put(word, 111, 16, uint16_t(record.y));
    put(word, 95, 16, uint16_t(record.z));
    put(word, 79, 12, record.cxx);
    put(word, 67, 12, record.cyy);
    put(word, 55, 12, record.czz);
    put(word, 43, 12, record.chi2);
    put(word, 31, 6, record.naccepted);
    put(word, 25, 6, record.ncandidate);
    put(word, 19, 1, record.candidate_overflow);
    put(word, 18, 1, record.aborted);
    put(word, 17, 1, record.ecc_double);
    put(word, 16, 1, record.lane_timeout);
    return word;
}

VertexRecord unpack_vertex(const Word128& word)
{
    VertexRecord record;
    record.x = int16_t(sign_extend(get(word, 127, 16), 16));
    record.y = int16_t(sign_extend(get(word, 111, 16), 16));
    record.z = int16_t(sign_extend(get(word, 95, 16), 16));
    record.cxx = uint16_t(get(word, 79, 12));
    record.cyy = uint16_t(get(word, 67, 12));
    record.czz = uint16_t(get(word, 55, 12));
    record.chi2 = uint16_t(get(word, 43, 12));
    record.naccepted = uint8_t(get(word, 31, 6));
    record.ncandidate = uint8_t(get(word, 25, 6));
    record.candidate_overflow = get(word, 19, 1);
    record.aborted = get(word, 18, 1);
    record.ecc_double = get(word, 17, 1);
    record.lane_timeout = get(word, 16, 1);
    return record;
}

uint16_t encode_variance(double variance_um2)
{
    if (!(variance_um2 > 0.0))
        return 0;
    for (int exponent = 0; exponent < 32; ++exponent) {
        double mantissa = std::floor(std::ldexp(variance_um2, -exponent));
        if (mantissa < 128.0)
            return uint16_t((exponent << 7) | int(mantissa));
    }
    return uint16_t((31 << 7) | 127);
}

double decode_variance(uint16_t code) { return std::ldexp(double(code & 0x7f), (code >> 7) & 0x1f); }

// MOMENTUM ENTRY
bool MomentumEntry::operator==(const MomentumEntry& other) const
{
    return track == other.track && qinvpt == other.qinvpt && phi == other.phi && cot == other.cot;
}

uint64_t pack(const MomentumEntry& entry)
{
    return (uint64_t(entry.track) << 40) | (field(uint16_t(entry.qinvpt), 14) << 26) |
           (field(entry.phi, 14) << 12) | field(uint16_t(entry.cot), 12);
}

MomentumEntry unpack_momentum(uint64_t bits)
{
    MomentumEntry entry;
    entry.track = uint8_t(bits >> 40);
    entry.qinvpt = int16_t(sign_extend(bits >> 26, 14));
    entry.phi = uint16_t(field(bits >> 12, 14));
    entry.cot = int16_t(sign_extend(bits, 12));
    return entry;
}

}  // namespace vtx

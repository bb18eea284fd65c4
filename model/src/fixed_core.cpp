// Core-side fixed-point conversions: linearization, beam-spot state, vertex record, smoother.
#include <algorithm>
#include <cmath>

#include "fixed.hpp"
#include "fixed_ops.hpp"

namespace vtx {
namespace fixed {

using namespace ops;

namespace {

constexpr double two_pi = 6.283185307179586;
constexpr int phase_bits = 12;

struct SinCos {
    int32_t sin_phi, cos_phi;
};

const SinCos& sin_cos(uint16_t phi0)
{
    static const auto table = [] {
        std::array<SinCos, 1 << phase_bits> out{};
        for (int k = 0; k < int(out.size()); ++k) {
            double phi = two_pi * (k + 0.5) / out.size();
            out[k].sin_phi = int32_t(std::floor(std::sin(phi) * 65536.0 + 0.5));
            out[k].cos_phi = int32_t(std::floor(std::cos(phi) * 65536.0 + 0.5));
        }
        return out;
    }();
    return table[phi0 >> (16 - phase_bits)];
}

// Exponent e with value / 4^e in [0.5, 2) for a positive value.
int half_exponent(double value) { return int(std::floor((std::log2(value) + 1.0) / 2.0)); }

int32_t round_to_int(double value) { return int32_t(std::floor(value + 0.5)); }

}  // namespace

// RESOLUTION TABLE
ResolutionEntry quantize_resolution(const ResolutionBin& bin)
{
    ResolutionEntry out;
    const double area = 1.0 / (length_lsb_um * length_lsb_um);
    double v00 = bin.measurement_covariance(0, 0) * area;
    double v01 = bin.measurement_covariance(0, 1) * area;
    double v11 = bin.measurement_covariance(1, 1) * area;
    int e0 = std::clamp(half_exponent(v00), 0, 31);
    int e1 = std::clamp(half_exponent(v11), 0, 31);
    out.v_exp0 = uint8_t(e0);
    out.v_exp1 = uint8_t(e1);
    out.v[0] = round_to_int(std::ldexp(v00, 16 - 2 * e0));
    out.v[1] = round_to_int(std::ldexp(v01, 16 - e0 - e1));
    out.v[2] = round_to_int(std::ldexp(v11, 16 - 2 * e1));

    // Gain in 2^-4 track-word LSB of each parameter per L of residual
    const double lsb[3] = {qinvpt_lsb, phi0_lsb, cot_lsb};
    for (int i = 0; i < 3; ++i)
        for (int j = 0; j < 2; ++j) {
            double gain = bin.gain(i, j) * length_lsb_um * 16.0 / lsb[i];
            int shift = 0;
            if (gain != 0.0)
                shift = std::clamp(int(std::floor(std::log2(65536.0 / std::fabs(gain)))), 0, 31);
            out.gain[i][j] = round_to_int(std::ldexp(gain, shift));
            out.gain_shift[i][j] = uint8_t(shift);
        }
    return out;
}

FixedResolutionTable quantize_resolution(const ResolutionTable& table)
{
    FixedResolutionTable out;
    for (size_t k = 0; k < table.size(); ++k)
        out[k] = quantize_resolution(table[k]);
    return out;
}

uint16_t quantize_cut(double cut)
{
    double code = std::floor(cut * 64.0 + 0.5);
    return uint16_t(std::clamp(code, 0.0, double((1 << 14) - 1)));
}

// LINEARIZATION
UpdatePayload linearize(const TrackWord& track, const FixedResolutionTable& table, uint16_t cut)
{
    UpdatePayload u;
    const SinCos& angle = sin_cos(track.phi0);
    bool ignored = false;
    u.m0 = int32_t(track.d0) * 8;
    u.m1 = int32_t(track.z0) * 40;
    u.sin_phi = angle.sin_phi;
    u.cos_phi = angle.cos_phi;
    u.cot_cos = int32_t(saturate(round_shift(i64(track.cot) * angle.cos_phi, 15), 18, ignored));
    u.cot_sin = int32_t(saturate(round_shift(i64(track.cot) * angle.sin_phi, 15), 18, ignored));
    const ResolutionEntry& bin = table[track.rbin & 63];
    u.v = bin.v;
    u.v_exp0 = bin.v_exp0;
    u.v_exp1 = bin.v_exp1;
    u.cut = cut;
    return u;
}

// BEAM SPOT AND OPEN
BeamSpotRegisters beam_spot_registers(const BeamSpot& spot)
{
    BeamSpotRegisters out;
    out.x = saturate_signed16(spot.x / 0.5);
    out.y = saturate_signed16(spot.y / 0.5);
    out.z = saturate_signed16(spot.z / 5.0);
    out.sigma_x = uint16_t(std::clamp(std::floor(spot.sigma_x * 16.0 + 0.5), 0.0, 65535.0));
    out.sigma_y = uint16_t(std::clamp(std::floor(spot.sigma_y * 16.0 + 0.5), 0.0, 65535.0));
    out.sigma_z = uint16_t(std::clamp(std::floor(spot.sigma_z + 0.5), 0.0, 65535.0));
    return out;
}

// Cxx = sigma_x^2 / 4 L^2 and Czz = 64 sigma_z^2 L^2 in register units.
LaneState open_state(const BeamSpotRegisters& reg)
{
    LaneState s;
    s.x = int32_t(reg.x) * 4;
    s.y = int32_t(reg.y) * 4;
    s.z = int32_t(reg.z) * 40;
    i64 sxx = i64(reg.sigma_x) * reg.sigma_x;
    i64 syy = i64(reg.sigma_y) * reg.sigma_y;
    i64 szz = i64(reg.sigma_z) * reg.sigma_z;
    i64 transverse = std::max(sxx, syy);
    int a = transverse > 0 ? std::clamp(floor_div2(msb_index(transverse) - 1), 0, 31) : 0;
    int b = szz > 0 ? std::clamp(floor_div2(msb_index(szz) + 7), 0, 31) : 0;
    bool ignored = false;
    s.scale_t = uint8_t(a);
    s.scale_z = uint8_t(b);
    s.c[cxx] = int32_t(saturate(round_shift(sxx, 2 * a - 14), 18, ignored));
    s.c[cyy] = int32_t(saturate(round_shift(syy, 2 * a - 14), 18, ignored));
    s.c[czz] = int32_t(saturate(round_shift(szz, 2 * b - 22), 18, ignored));
    return s;
}

// VERTEX RECORD
VertexRecord to_vertex_record(const LaneState& s, int ncandidate, bool candidate_overflow, bool aborted,
                              bool ecc_double, bool lane_timeout)
{
    VertexRecord r;
    bool ignored = false;
    r.x = int16_t(saturate(round_shift(s.x, 2), 16, ignored));
    r.y = int16_t(saturate(round_shift(s.y, 2), 16, ignored));
    i64 z = s.z + 20;
    i64 z5 = z >= 0 ? z / 40 : -((-z + 39) / 40);
    r.z = int16_t(std::clamp<i64>(z5, -32768, 32767));
    Mat3 c = covariance_um2(s);
    r.cxx = encode_variance(c(0, 0));
    r.cyy = encode_variance(c(1, 1));
    r.czz = encode_variance(c(2, 2));
    r.chi2 = uint16_t(std::min(s.chi2 >> 3, 4095));
    r.naccepted = s.naccepted;
    r.ncandidate = uint8_t(std::clamp(ncandidate, 0, 63));
    r.candidate_overflow = candidate_overflow;
    r.aborted = aborted;
    r.ecc_double = ecc_double;
    r.lane_timeout = lane_timeout;
    return r;
}

// SMOOTHER
MomentumEntry smooth(const TrackWord& track, int track_index, const LaneState& state,
                     const FixedResolutionTable& table)
{
    UpdatePayload u = linearize(track, table, 0);
    const ResolutionEntry& bin = table[track.rbin & 63];
    bool ignored = false;

    // H x - m in L
    i64 hx0 = i64(u.sin_phi) * state.x - i64(u.cos_phi) * state.y;
    i64 hx1 = -(i64(u.cot_cos) * state.x + i64(u.cot_sin) * state.y);
    i64 res[2];
    res[0] = saturate(round_shift(hx0 - i64(u.m0) * 65536, 16), 18, ignored);
    res[1] = saturate(round_shift(hx1 + (i64(state.z) - u.m1) * 8192, 13), 18, ignored);

    // p + G (H x - m) in 2^-4 track-word LSB
    i64 p[3] = {i64(track.qinvpt) * 16, i64(int16_t(track.phi0)) * 16, i64(track.cot) * 16};
    for (int i = 0; i < 3; ++i)
        for (int j = 0; j < 2; ++j)
            p[i] += round_shift(i64(bin.gain[i][j]) * res[j], bin.gain_shift[i][j]);

    MomentumEntry out;
    out.track = uint8_t(track_index);
    out.qinvpt = int16_t(std::clamp<i64>(round_shift(p[0], 6), -8192, 8191));
    out.phi = uint16_t(round_shift(p[1], 6) & 0x3fff);
    out.cot = int16_t(std::clamp<i64>(round_shift(p[2], 8), -2048, 2047));
    return out;
}

}  // namespace fixed
}  // namespace vtx

// Bit-exact fixed-point arithmetic of the update lane and its core-side conversions.
#pragma once

#include <array>
#include <cstdint>

#include "event.hpp"
#include "formats.hpp"
#include "linalg.hpp"

namespace vtx {
namespace fixed {

// LANE UNITS
// Every length in the lane is an integer count of L = 1/8 um, so d0 and z0 of the
// track word map to it exactly (d0 x 8, z0 x 40).
constexpr double length_lsb_um = 0.125;
constexpr int state_bits = 198;
constexpr int update_bits = 192;
constexpr int chi2_width = 14;   // CHI2_W, LSB 2^-6, saturating
constexpr int chi2_fraction = 6;

// LANE STATE (lane_state_t)
// C = D Chat D with D = diag(2^scale_t, 2^scale_t, 2^scale_z) in L. After an accepted update
// the larger of chat xx, yy and the value of chat zz lie in [0.5, 2), unless the transverse
// block shrank by more than 4 or the z block by more than 4^8 in one update, which leaves it
// smaller until the next one.
struct LaneState {
    int32_t x = 0;                 // 18 bits, L
    int32_t y = 0;                 // 18 bits, L
    int32_t z = 0;                 // 22 bits, L
    std::array<int32_t, 6> c{};    // chat xx, xy, xz, yy, yz, zz, 18 bits, LSB 2^-16
    uint8_t scale_t = 0;           // 5 bits
    uint8_t scale_z = 0;           // 5 bits
    uint16_t chi2 = 0;             // 16 bits, LSB 2^-6, saturating
    uint8_t naccepted = 0;         // 6 bits

    bool operator==(const LaneState& other) const;
    bool operator!=(const LaneState& other) const { return !(*this == other); }
};

enum CovarianceIndex { cxx = 0, cxy = 1, cxz = 2, cyy = 3, cyz = 4, czz = 5 };

// UPDATE PAYLOAD (lane_upd_t)
// V = E Vhat E with E = diag(2^v_exp0, 2^v_exp1) in L, and the diagonal of vhat in [0.5, 2).
// H rows are (sin, -cos, 0) and (-cot_cos, -cot_sin, 1).
struct UpdatePayload {
    int32_t m0 = 0;                // d0, 20 bits, L
    int32_t m1 = 0;                // z0, 22 bits, L
    int32_t sin_phi = 0;           // 18 bits, LSB 2^-16
    int32_t cos_phi = 0;           // 18 bits, LSB 2^-16
    int32_t cot_cos = 0;           // 18 bits, LSB 2^-13
    int32_t cot_sin = 0;           // 18 bits, LSB 2^-13
    std::array<int32_t, 3> v{};    // vhat 00, 01, 11, 18 bits, LSB 2^-16
    uint8_t v_exp0 = 0;            // 5 bits
    uint8_t v_exp1 = 0;            // 5 bits
    uint16_t cut = 0;              // 14 bits, LSB 2^-6

    bool operator==(const UpdatePayload& other) const;
    bool operator!=(const UpdatePayload& other) const { return !(*this == other); }
};

struct UpdateResult {
    bool accepted = false;
    uint16_t chi2_inc = 0;         // CHI2_W bits, LSB 2^-6, saturating
};

// Operand groups of the lane, in the order of FixedTrace::fill.
enum OperandGroup {
    op_p, op_wz, op_rh, op_r, op_s11, op_s10, op_r01s, op_k, op_u, op_nz, op_mn, op_z1n, op_pun, op_rtun,
    operand_groups
};
extern const char* const operand_names[operand_groups];

// Physical values of every intermediate of one update, for the range study and the tests.
struct FixedTrace {
    int exp_p = 0, exp_q = 0;      // row scales of the hat space
    double r[2]{};                 // rhat
    double p[3][2]{};              // phat
    double rr[3]{};                // rhat 00, 01, 11
    double det = 0, inv_det = 0;
    double k[3][2]{};              // ktilde
    double u[2]{};                 // utilde
    double m[6]{};                 // mtilde
    double chi2_scaled = 0, cut_det = 0;
    double zz_numerator = 0;
    // Largest magnitude of each operand group as a fraction of its 18-bit range
    double fill[operand_groups]{};
    bool saturated = false;
};

// Runs one update with the cut carried in the payload. A rejected update leaves the state
// exactly as it was.
UpdateResult update(LaneState& state, const UpdatePayload& payload, FixedTrace* trace = nullptr);

// RECIPROCAL
// 1/d for a normalized mantissa d in [2^17, 2^18) (value d / 2^17 in [1, 2)), as an
// 18-bit result y with value y / 2^17 in (0.5, 1].
constexpr int reciprocal_index_bits = 6;
uint32_t reciprocal(uint32_t mantissa);

// RESOLUTION TABLE
// One bin as the core holds it: V in the payload's format and the smoother gain
// G = Cov(p, m) V^-1 with rows (q/pT, phi, cot) and columns (d0, z0). A gain entry is
// an 18-bit mantissa g worth g 2^-shift units of 2^-4 track-word LSB of p_i per L of
// residual, with its own shift because the z0 column is about 2^8 below the d0 column.
struct ResolutionEntry {
    std::array<int32_t, 3> v{};
    uint8_t v_exp0 = 0;
    uint8_t v_exp1 = 0;
    std::array<std::array<int32_t, 2>, 3> gain{};
    std::array<std::array<uint8_t, 2>, 3> gain_shift{};
};

using FixedResolutionTable = std::array<ResolutionEntry, resolution_bins>;

ResolutionEntry quantize_resolution(const ResolutionBin& bin);
FixedResolutionTable quantize_resolution(const ResolutionTable& table);

// Chi-square cut from a value in units of chi2, rounded to nearest and saturated.
uint16_t quantize_cut(double cut);

// LINEARIZATION
// Track word to UPDATE payload. sin and cos come from a table indexed by the top 12 bits
// of phi0 (bin centres), cot products are rounded to 2^-13.
UpdatePayload linearize(const TrackWord& track, const FixedResolutionTable& table, uint16_t cut);

// BEAM SPOT AND OPEN
// Beam-spot registers. OPEN uses the position and the widths only. The slopes are kept for a
// tilted beam spot, which the lane cannot take yet because it needs Cxz = Cyz = 0 at OPEN.
struct BeamSpotRegisters {
    int16_t x = 0;                 // LSB 0.5 um
    int16_t y = 0;                 // LSB 0.5 um
    int16_t z = 0;                 // LSB 5 um
    uint16_t sigma_x = 0;          // LSB 2^-4 um
    uint16_t sigma_y = 0;          // LSB 2^-4 um
    uint16_t sigma_z = 0;          // LSB 1 um
    int16_t slope_x = 0;           // dx/dz, LSB 2^-20
    int16_t slope_y = 0;           // dy/dz, LSB 2^-20
};

BeamSpotRegisters beam_spot_registers(const BeamSpot& spot);
LaneState open_state(const BeamSpotRegisters& registers);

// VERTEX RECORD AND SMOOTHER
VertexRecord to_vertex_record(const LaneState& state, int ncandidate, bool candidate_overflow,
                              bool aborted, bool ecc_double, bool lane_timeout);

// p_s = p + G (H x - m) with the final state, to the momentum entry of the track.
MomentumEntry smooth(const TrackWord& track, int track_index, const LaneState& state,
                     const FixedResolutionTable& table);

// PACKING
// Bit vectors exactly as lane_fmt_pkg lays them out, 32-bit words with bit 0 of the
// vector in bit 0 of word 0 (the layout Verilator uses for wide ports).
using StateBits = std::array<uint32_t, (state_bits + 31) / 32>;
using UpdateBits = std::array<uint32_t, (update_bits + 31) / 32>;

StateBits pack_state(const LaneState& state);
LaneState unpack_state(const StateBits& bits);
UpdateBits pack_update(const UpdatePayload& payload);
UpdatePayload unpack_update(const UpdateBits& bits);

// PHYSICAL VIEW
Vec3 position_um(const LaneState& state);
Mat3 covariance_um2(const LaneState& state);
double chi2_value(uint16_t chi2);

}  // namespace fixed
}  // namespace vtx

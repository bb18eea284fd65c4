// Update-lane arithmetic, reciprocal and bit packing, bit for bit as rtl/lane/lane_math.sv.
#include "fixed.hpp"

#include <algorithm>
#include <cmath>
#include <initializer_list>

#include "fixed_ops.hpp"

namespace vtx {
namespace fixed {

using namespace ops;

bool LaneState::operator==(const LaneState& other) const
{
    return x == other.x && y == other.y && z == other.z && c == other.c && scale_t == other.scale_t &&
           scale_z == other.scale_z && chi2 == other.chi2 && naccepted == other.naccepted;
}

bool UpdatePayload::operator==(const UpdatePayload& other) const
{
    return m0 == other.m0 && m1 == other.m1 && sin_phi == other.sin_phi && cos_phi == other.cos_phi &&
           cot_cos == other.cot_cos && cot_sin == other.cot_sin && v == other.v && v_exp0 == other.v_exp0 &&
           v_exp1 == other.v_exp1 && cut == other.cut;
}

// RECIPROCAL TABLE
// Entry k covers mantissas 1 + k/64 to 1 + (k+1)/64. The line is the secant lowered by half
// of its largest gap to 1/x, so the interpolation error is split evenly above and below.
const ops::ReciprocalEntry& ops::reciprocal_entry(int index)
{
    static const auto table = [] {
        std::array<ReciprocalEntry, 1 << reciprocal_index_bits> out{};
        const double width = 1.0 / (1 << reciprocal_index_bits);
        for (int k = 0; k < int(out.size()); ++k) {
            double x0 = 1.0 + k * width, x1 = x0 + width;
            double y0 = 1.0 / x0, y1 = 1.0 / x1;
            double drop = y0 - y1;
            double touch = std::sqrt(width / drop);
            double gap = (y0 - drop * (touch - x0) / width) - 1.0 / touch;
            out[k].base = uint32_t(std::floor((y0 - gap / 2.0) * 131072.0 + 0.5));
            out[k].slope = uint32_t(std::floor(drop * 131072.0 * 16.0 + 0.5));
        }
        return out;
    }();
    return table.at(index);
}

uint32_t reciprocal(uint32_t mantissa)
{
    int fraction_bits = 17 - reciprocal_index_bits;
    int index = int((mantissa >> fraction_bits) & ((1u << reciprocal_index_bits) - 1));
    int64_t fraction = mantissa & ((1u << fraction_bits) - 1);
    const ReciprocalEntry& entry = reciprocal_entry(index);
    int64_t step = round_shift(int64_t(entry.slope) * fraction, fraction_bits + 4);
    return uint32_t(int64_t(entry.base) - step);
}

const char* const operand_names[operand_groups] = {
    "phat", "wz", "rhat residual", "rhat R", "S11 scaled", "S10 scaled", "R01 scaled", "ktilde",
    "utilde", "zz numerator", "mtilde normalized", "z1 normalized", "P u normalized", "r u normalized"};

// UPDATE
UpdateResult update(LaneState& state, const UpdatePayload& u, FixedTrace* trace)
{
    bool bad = false;
    const int a = state.scale_t, b = state.scale_z, e0 = u.v_exp0, e1 = u.v_exp1;
    const int p = std::max(a, e0);
    const int zfloor = std::max(e1, a + 3);
    const int q = std::max(b, zfloor);
    const int ks = std::min(14, 2 * std::max(0, b - zfloor));
    const int hk = ks / 2;
    const int dpa = p - a, dqa = q - a - 3, dqb = q - b, dpe = p - e0, dqe = q - e1;

    // Outside this envelope the shifters of the lane are not wide enough, so the update is refused
    if (dpa > 7 || dqa > 15 || dqb > 7 || dpe > 7 || dqe > 15 || p > 15 || b > 27)
        bad = true;
    const i64 sn = u.sin_phi, cs = u.cos_phi, hc = u.cot_cos, hs = u.cot_sin;
    i64 c[6];
    for (int k = 0; k < 6; ++k)
        c[k] = state.c[k];
    const i64 row[3][3] = {{c[cxx], c[cxy], c[cxz]}, {c[cxy], c[cyy], c[cyz]}, {c[cxz], c[cyz], c[czz]}};

    // S1 P = C G^T, each product floored before the sum and each sum shifted to the hat space.
    // Row 0 of P stays in range.
    i64 p0[3], p1[3], wz = 0;
    for (int i = 0; i < 3; ++i) {
        i64 t0 = floor_shift(row[i][0] * sn, 16) - floor_shift(row[i][1] * cs, 16);
        i64 v1 = floor_shift(floor_shift(row[i][0] * hc, 12) + floor_shift(row[i][1] * hs, 12), 2 + dqa);
        i64 w2 = floor_shift(row[i][2], dqb - 2);
        p0[i] = jam_shift(t0, 2 + dpa);
        p1[i] = check_width(jam_shift(w2 - v1, 4), 18, bad);
        if (i == 2)
            wz = check_width(jam_shift(-v1, 4), 18, bad);
    }

    // H shifted to the hat space at issue, for the products of S2
    const i64 sn_p = jam_shift(sn, dpa), cs_p = jam_shift(cs, dpa);
    const i64 hc_q = jam_shift(hc, dqa), hs_q = jam_shift(hs, dqa);

    // V terms of the sums of S2
    const i64 ve00 = floor_shift(u.v[0], 2 * dpe);
    const i64 ve01k = floor_shift(u.v[1], dpe + dqe - hk), ve01 = floor_shift(ve01k, hk);
    const i64 ve11k = floor_shift(u.v[2], 2 * dqe - ks), ve11 = floor_shift(ve11k, ks);

    // S2 residual and R = V + G P
    i64 r0 = i64(u.m0) * 4096 - floor_shift(sn * state.x, 4) + floor_shift(cs * state.y, 4);
    i64 r1 = (i64(u.m1) - state.z) * 2048 + floor_shift(hc * state.x, 2) + floor_shift(hs * state.y, 2);
    i64 rh0 = check_width(round_shift(r0, 1 + p), 18, bad);
    i64 rh1 = check_width(round_shift(r1, q), 18, bad);

    i64 q00 = floor_shift(sn_p * p0[0], 14) - floor_shift(cs_p * p0[1], 14);
    i64 q10w = floor_shift(hc_q * p0[0], 7) + floor_shift(hs_q * p0[1], 7);
    i64 q11w = hc_q * p1[0] + hs_q * p1[1];
    i64 q10 = floor_shift(q10w, 7), q10k = floor_shift(q10w, 7 - hk);
    i64 q11 = floor_shift(q11w, 14), q11k = floor_shift(q11w, 14 - ks);
    i64 tz0 = floor_shift(p0[2], dqb - 2), tz1 = floor_shift(p1[2], dqb - 2);
    i64 tz0k = floor_shift(p0[2], dqb - 2 - hk);
    // R01 is formed negated, so that the products with it in S3 are added
    i64 rr00 = check_width(jam_shift(ve00 + q00, 2), 18, bad);
    i64 rr01 = -check_width(jam_shift(q10 - ve01 - tz0, 2), 18, bad);
    i64 rr11 = check_width(jam_shift(ve11 + tz1 - q11, 2), 18, bad);
    i64 s11s = check_width(jam_shift(ve11k - q11k, 2), 18, bad);
    i64 s10s = check_width(jam_shift(ve01k - q10k, 2), 18, bad);
    i64 r01s = check_width(jam_shift(ve01k + tz0k - q10k, 2), 18, bad);

    // S3 determinant, gain, weighted residual, zz numerator
    i64 det = floor_shift(rr00 * rr11, 5) - floor_shift(rr01 * rr01, 5);
    i64 k0[3], k1[3];
    for (int i = 0; i < 3; ++i) {
        k0[i] = check_width(jam_shift(floor_shift(p0[i] * rr11, 5) + floor_shift(p1[i] * -rr01, 5), 10), 18, bad);
        k1[i] = check_width(jam_shift(floor_shift(p1[i] * rr00, 5) + floor_shift(p0[i] * -rr01, 5), 10), 18, bad);
    }
    i64 u0 = check_width(floor_shift(floor_shift(rr11 * rh0, 15) + floor_shift(-rr01 * rh1, 15) + 1, 1), 18, bad);
    i64 u1 = check_width(floor_shift(floor_shift(rr00 * rh1, 15) + floor_shift(-rr01 * rh0, 15) + 1, 1), 18, bad);
    i64 nzs = check_width(round_shift(floor_shift(rr00 * s11s, 14) - floor_shift(r01s * s10s, 14), 2), 18, bad);

    // S4 normalized determinant, reciprocal, correction
    if (det < (i64(1) << 17)) {
        bad = true;
        det = i64(1) << 17;
    }
    int msb = msb_index(det);
    i64 dm = floor_shift(det, msb - 17);
    int e = msb - 23;
    i64 inv = reciprocal(uint32_t(dm));

    const int pair[6][2] = {{0, 0}, {0, 1}, {0, 2}, {1, 1}, {1, 2}, {2, 2}};
    i64 mm[6], mn[6];
    for (int k = 0; k < 6; ++k) {
        int i = pair[k][0], j = pair[k][1];
        i64 second = (k == czz) ? wz : p1[j];
        mm[k] = floor_shift(k0[i] * p0[j], 5) + floor_shift(k1[i] * second, 5);
        mn[k] = check_width(jam_shift(mm[k], 8 + e), 18, bad);
    }
    i64 z1n = check_width(jam_shift(floor_shift(nzs * c[czz], 9), 7 + e), 18, bad);

    // S5 step, chi-square, corrected covariance in the old scale
    i64 pun[3];
    for (int i = 0; i < 3; ++i)
        pun[i] = check_width(jam_shift(floor_shift(p0[i] * u0, 5) + floor_shift(p1[i] * u1, 5), 7 + e), 18, bad);
    i64 rtu = floor_shift(rh0 * u0, 5) + floor_shift(rh1 * u1, 5);
    bool chi2_over = false;
    i64 rtun = saturate(jam_shift(rtu, 7 + e), 18, chi2_over);
    i64 cp[6];
    for (int k : {cxx, cxy, cyy})
        cp[k] = c[k] * 128 - floor_shift(mn[k] * inv, 8);
    for (int k : {cxz, cyz})
        cp[k] = c[k] * 4096 - floor_shift(mn[k] * inv, 3);
    cp[czz] = floor_shift(z1n * inv, ks - 4) - mn[czz] * inv * 4;

    // S6 decision, new position, renormalized covariance
    i64 dxh[3];
    for (int i = 0; i < 3; ++i)
        dxh[i] = pun[i] * inv;
    // The position saturates rather than refusing the update, to keep the decision off this path
    bool clamped = false;
    i64 x_new = saturate(state.x + round_shift(dxh[0], 28 - a), 18, clamped);
    i64 y_new = saturate(state.y + round_shift(dxh[1], 28 - a), 18, clamped);
    i64 z_new = saturate(state.z + round_shift(dxh[2], 28 - b), 22, clamped);

    i64 transverse = std::max(cp[cxx], cp[cyy]);
    if (transverse <= 0 || cp[czz] <= 0) {
        bad = true;
        transverse = std::max<i64>(transverse, 1);
        cp[czz] = std::max<i64>(cp[czz], 1);
    }
    int sa = floor_div2(23 - msb_index(transverse));
    int sb = floor_div2(33 - msb_index(cp[czz]));
    sa = std::clamp(sa, -1, std::min(1, a));
    sb = std::clamp(sb, -1, std::min(8, b));
    std::array<int32_t, 6> nc;
    bool ignored = false;
    nc[cxx] = int32_t(saturate(jam_shift(cp[cxx], 7 - 2 * sa), 18, ignored));
    nc[cxy] = int32_t(saturate(jam_shift(cp[cxy], 7 - 2 * sa), 18, ignored));
    nc[cyy] = int32_t(saturate(jam_shift(cp[cyy], 7 - 2 * sa), 18, ignored));
    nc[cxz] = int32_t(saturate(jam_shift(cp[cxz], 12 - sa - sb), 18, ignored));
    nc[cyz] = int32_t(saturate(jam_shift(cp[cyz], 12 - sa - sb), 18, ignored));
    nc[czz] = int32_t(saturate(jam_shift(cp[czz], 17 - 2 * sb), 18, ignored));

    i64 cut_dm = i64(u.cut) * dm;
    bool accepted = !bad && rtun * 32768 <= cut_dm;
    i64 chi2 = round_shift(std::max<i64>(rtun, 0) * inv, 19);
    const i64 chi2_max = (i64(1) << chi2_width) - 1;
    if (bad || chi2_over || chi2 > chi2_max)
        chi2 = chi2_max;

    if (trace) {
        trace->exp_p = p;
        trace->exp_q = q;
        trace->r[0] = std::ldexp(double(rh0), -11);
        trace->r[1] = std::ldexp(double(rh1), -11);
        for (int i = 0; i < 3; ++i) {
            trace->p[i][0] = std::ldexp(double(p0[i]), -14);
            trace->p[i][1] = std::ldexp(double(p1[i]), -14);
            trace->k[i][0] = std::ldexp(double(k0[i]), -13);
            trace->k[i][1] = std::ldexp(double(k1[i]), -13);
        }
        trace->rr[0] = std::ldexp(double(rr00), -14);
        trace->rr[1] = std::ldexp(double(rr01), -14);
        trace->rr[2] = std::ldexp(double(rr11), -14);
        trace->det = std::ldexp(double(det), -23);
        trace->inv_det = std::ldexp(double(inv), -17 - e);
        trace->u[0] = std::ldexp(double(u0), -9);
        trace->u[1] = std::ldexp(double(u1), -9);
        for (int k = 0; k < 6; ++k)
            trace->m[k] = std::ldexp(double(mm[k]), -22);
        trace->chi2_scaled = std::ldexp(double(rtu), -15);
        trace->cut_det = std::ldexp(double(cut_dm), -23 + e);
        trace->zz_numerator = std::ldexp(double(nzs), -12 - ks);
        trace->saturated = bad;
        const double full = 131071.0;
        auto fill = [&](OperandGroup g, std::initializer_list<i64> values) {
            for (i64 v : values)
                trace->fill[g] = std::max(trace->fill[g], std::fabs(double(v)) / full);
        };
        fill(op_p, {p0[0], p0[1], p0[2], p1[0], p1[1], p1[2]});
        fill(op_wz, {wz});
        fill(op_rh, {rh0, rh1});
        fill(op_r, {rr00, rr01, rr11});
        fill(op_s11, {s11s});
        fill(op_s10, {s10s});
        fill(op_r01s, {r01s});
        fill(op_k, {k0[0], k0[1], k0[2], k1[0], k1[1], k1[2]});
        fill(op_u, {u0, u1});
        fill(op_nz, {nzs});
        fill(op_mn, {mn[0], mn[1], mn[2], mn[3], mn[4], mn[5]});
        fill(op_z1n, {z1n});
        fill(op_pun, {pun[0], pun[1], pun[2]});
        fill(op_rtun, {rtun});
    }

    if (accepted) {
        state.x = int32_t(x_new);
        state.y = int32_t(y_new);
        state.z = int32_t(z_new);
        state.c = nc;
        state.scale_t = uint8_t(a - sa);
        state.scale_z = uint8_t(b - sb);
        state.chi2 = uint16_t(std::min<i64>(i64(state.chi2) + chi2, 65535));
        state.naccepted = uint8_t(std::min(state.naccepted + 1, 63));
    }
    return {accepted, uint16_t(chi2)};
}

// PACKING
namespace {

class BitWriter {
public:
    explicit BitWriter(int total) : position_(total) {}
    void put(int64_t value, int width)
    {
        position_ -= width;
        for (int bit = 0; bit < width; ++bit)
            if ((uint64_t(value) >> bit) & 1)
                words_[(position_ + bit) / 32] |= 1u << ((position_ + bit) % 32);
    }
    std::array<uint32_t, 7> words_{};

private:
    int position_;
};

class BitReader {
public:
    BitReader(const uint32_t* words, int total) : words_(words), position_(total) {}
    int64_t take(int width, bool is_signed)
    {
        position_ -= width;
        uint64_t value = 0;
        for (int bit = 0; bit < width; ++bit)
            if ((words_[(position_ + bit) / 32] >> ((position_ + bit) % 32)) & 1)
                value |= uint64_t(1) << bit;
        if (is_signed && (value >> (width - 1)) & 1)
            return int64_t(value) - (int64_t(1) << width);
        return int64_t(value);
    }

private:
    const uint32_t* words_;
    int position_;
};

}  // namespace

StateBits pack_state(const LaneState& s)
{
    BitWriter w(state_bits);
    w.put(s.x, 18);
    w.put(s.y, 18);
    w.put(s.z, 22);
    for (int k = 0; k < 6; ++k)
        w.put(s.c[k], 18);
    w.put(s.scale_t, 5);
    w.put(s.scale_z, 5);
    w.put(s.chi2, 16);
    w.put(s.naccepted, 6);
    StateBits out{};
    std::copy_n(w.words_.begin(), out.size(), out.begin());
    return out;
}

LaneState unpack_state(const StateBits& bits)
{
    BitReader r(bits.data(), state_bits);
    LaneState s;
    s.x = int32_t(r.take(18, true));
    s.y = int32_t(r.take(18, true));
    s.z = int32_t(r.take(22, true));
    for (int k = 0; k < 6; ++k)
        s.c[k] = int32_t(r.take(18, true));
    s.scale_t = uint8_t(r.take(5, false));
    s.scale_z = uint8_t(r.take(5, false));
    s.chi2 = uint16_t(r.take(16, false));
    s.naccepted = uint8_t(r.take(6, false));
    return s;
}

UpdateBits pack_update(const UpdatePayload& u)
{
    BitWriter w(update_bits);
    w.put(u.m0, 20);
    w.put(u.m1, 22);
    w.put(u.sin_phi, 18);
    w.put(u.cos_phi, 18);
    w.put(u.cot_cos, 18);
    w.put(u.cot_sin, 18);
    for (int k = 0; k < 3; ++k)
        w.put(u.v[k], 18);
    w.put(u.v_exp0, 5);
    w.put(u.v_exp1, 5);
    w.put(u.cut, 14);
    UpdateBits out{};
    std::copy_n(w.words_.begin(), out.size(), out.begin());
    return out;
}

UpdatePayload unpack_update(const UpdateBits& bits)
{
    BitReader r(bits.data(), update_bits);
    UpdatePayload u;
    u.m0 = int32_t(r.take(20, true));
    u.m1 = int32_t(r.take(22, true));
    u.sin_phi = int32_t(r.take(18, true));
    u.cos_phi = int32_t(r.take(18, true));
    u.cot_cos = int32_t(r.take(18, true));
    u.cot_sin = int32_t(r.take(18, true));
    for (int k = 0; k < 3; ++k)
        u.v[k] = int32_t(r.take(18, true));
    u.v_exp0 = uint8_t(r.take(5, false));
    u.v_exp1 = uint8_t(r.take(5, false));
    u.cut = uint16_t(r.take(14, false));
    return u;
}

// PHYSICAL VIEW
Vec3 position_um(const LaneState& s)
{
    Vec3 x;
    x(0, 0) = s.x * length_lsb_um;
    x(1, 0) = s.y * length_lsb_um;
    x(2, 0) = s.z * length_lsb_um;
    return x;
}

Mat3 covariance_um2(const LaneState& s)
{
    const int scale[3] = {s.scale_t, s.scale_t, s.scale_z};
    const int index[3][3] = {{cxx, cxy, cxz}, {cxy, cyy, cyz}, {cxz, cyz, czz}};
    Mat3 out;
    for (int i = 0; i < 3; ++i)
        for (int j = 0; j < 3; ++j)
            out(i, j) = std::ldexp(double(s.c[index[i][j]]), scale[i] + scale[j] - 16) * length_lsb_um *
                        length_lsb_um;
    return out;
}

double chi2_value(uint16_t chi2) { return std::ldexp(double(chi2), -chi2_fraction); }

}  // namespace fixed
}  // namespace vtx

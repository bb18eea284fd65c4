// Fixed-point lane arithmetic against the double-precision update, reciprocal bound, packing.
#include <cmath>
#include <random>

#include "check.hpp"
#include "fit.hpp"
#include "fixed.hpp"

using namespace vtx;

namespace {

constexpr double pi = 3.141592653589793;

// The double-precision update on exactly the inputs the lane sees.
struct Reference {
    VertexState state;
    UpdateOutcome outcome;
};

Reference reference_update(const fixed::LaneState& lane, const fixed::UpdatePayload& u)
{
    Reference out;
    out.state.x = fixed::position_um(lane);
    out.state.C = fixed::covariance_um2(lane);
    const double l = fixed::length_lsb_um;
    Matrix<2, 3> H;
    H(0, 0) = u.sin_phi / 65536.0;
    H(0, 1) = -u.cos_phi / 65536.0;
    H(1, 0) = -u.cot_cos / 8192.0;
    H(1, 1) = -u.cot_sin / 8192.0;
    H(1, 2) = 1.0;
    Mat2 V;
    V(0, 0) = std::ldexp(u.v[0], 2 * u.v_exp0 - 16) * l * l;
    V(0, 1) = V(1, 0) = std::ldexp(u.v[1], u.v_exp0 + u.v_exp1 - 16) * l * l;
    V(1, 1) = std::ldexp(u.v[2], 2 * u.v_exp1 - 16) * l * l;
    Vec2 m;
    m(0, 0) = u.m0 * l;
    m(1, 0) = u.m1 * l;
    Vec2 r = m - H * out.state.x;
    Matrix<3, 2> P = out.state.C * transpose(H);
    Mat2 R = V + H * P;
    Mat2 Rinv = inverse(R);
    double chi2 = (transpose(r) * Rinv * r)(0, 0);
    out.outcome.chi2 = chi2;
    out.outcome.accepted = chi2 <= u.cut / 64.0;
    if (out.outcome.accepted) {
        Matrix<3, 2> K = P * Rinv;
        out.state.x = out.state.x + K * r;
        out.state.C = out.state.C - K * transpose(P);
    }
    return out;
}

ResolutionBin make_bin(double sigma_d0, double sigma_z0, double rho)
{
    ResolutionBin bin;
    bin.measurement_covariance(0, 0) = sigma_d0 * sigma_d0;
    bin.measurement_covariance(1, 1) = sigma_z0 * sigma_z0;
    bin.measurement_covariance(0, 1) = bin.measurement_covariance(1, 0) = rho * sigma_d0 * sigma_z0;
    return bin;
}

// A track word through the point (x, y, z) um with the given direction and offsets in sigma.
TrackWord make_track(double x, double y, double z, double phi, double cot, double d0_offset, double z0_offset)
{
    TrackWord t;
    double d0 = x * std::sin(phi) - y * std::cos(phi) + d0_offset;
    double z0 = z - cot * (x * std::cos(phi) + y * std::sin(phi)) + z0_offset;
    t.phi0 = uint16_t(int32_t(std::floor(phi / (2.0 * pi) * 65536.0 + 0.5)) & 0xffff);
    t.cot = saturate_signed16(cot * 4096.0);
    t.d0 = saturate_signed16(d0);
    t.z0 = saturate_signed16(z0 / 5.0);
    t.qinvpt = 1000;
    t.rbin = 0;
    return t;
}

// Fixed update and double update agree to a fraction of sigma and of each variance.
// The planted fault reaches the lane side only.
void compare_update(check::Context& ctx, const fixed::LaneState& before, const fixed::UpdatePayload& payload,
                    const fixed::UpdatePayload& lane_payload, const char* name, double position_tolerance,
                    double variance_tolerance)
{
    Reference expected = reference_update(before, payload);
    fixed::LaneState lane = before;
    fixed::UpdateResult got = fixed::update(lane, lane_payload);
    ctx.expect(got.accepted == expected.outcome.accepted, std::string(name) + ": decision");
    ctx.near(fixed::chi2_value(got.chi2_inc), expected.outcome.chi2, 0.02 + 0.002 * expected.outcome.chi2,
             std::string(name) + ": chi2 increment");
    Vec3 x = fixed::position_um(lane);
    Mat3 c = fixed::covariance_um2(lane);
    const char* axis = "xyz";
    for (int i = 0; i < 3; ++i) {
        double sigma = std::sqrt(expected.state.C(i, i));
        ctx.near(x(i, 0), expected.state.x(i, 0), position_tolerance * sigma,
                 std::string(name) + ": position " + axis[i]);
        ctx.near(c(i, i) / expected.state.C(i, i), 1.0, variance_tolerance,
                 std::string(name) + ": variance " + axis[i]);
    }
    double rho = expected.state.C(0, 2) / std::sqrt(expected.state.C(0, 0) * expected.state.C(2, 2));
    double rho_fixed = c(0, 2) / std::sqrt(c(0, 0) * c(2, 2));
    ctx.near(rho_fixed, rho, 0.01, std::string(name) + ": xz correlation");
}

fixed::LaneState beam_spot()
{
    BeamSpot spot;
    return fixed::open_state(fixed::beam_spot_registers(spot));
}

const uint16_t cut = fixed::quantize_cut(9.21);

}  // namespace

int main(int argc, char** argv)
{
    std::vector<check::Case> cases = {
        {"first update from the beam spot",
         [](check::Context& ctx) {
             // C_zz / V_zz is 2025 (45 mm against 1 mm), the cancellation case
             fixed::FixedResolutionTable table{};
             table[0] = fixed::quantize_resolution(make_bin(30.0, 1000.0, 0.1));
             fixed::LaneState open = beam_spot();
             ctx.expect(open.scale_z == 18 && open.scale_t == 7, "beam-spot scales");
             TrackWord track = make_track(110.0, -40.0, 30000.0, 0.7, 2.0, 12.0, 500.0);
             fixed::UpdatePayload payload = fixed::linearize(track, table, cut);
             fixed::UpdatePayload lane_payload = payload;
             if (ctx.plant)
                 lane_payload.v_exp1 += 1;
             compare_update(ctx, open, payload, lane_payload, "beam spot", 0.03, 2e-3);
         }},
        {"well-measured track late in a fit",
         [](check::Context& ctx) {
             fixed::FixedResolutionTable table{};
             table[0] = fixed::quantize_resolution(make_bin(15.0, 300.0, 0.05));
             fixed::LaneState lane = beam_spot();
             std::mt19937_64 random(3);
             std::uniform_real_distribution<double> angle(-pi, pi), slope(-3.0, 3.0), unit(-1.0, 1.0);
             for (int n = 0; n < 30; ++n) {
                 TrackWord track = make_track(100.0, -50.0, 20000.0, angle(random), slope(random),
                                              15.0 * unit(random), 300.0 * unit(random));
                 fixed::update(lane, fixed::linearize(track, table, cut));
             }
             ctx.expect(lane.naccepted == 30, "30 tracks accepted");
             TrackWord track = make_track(100.0, -50.0, 20000.0, 0.3, 1.1, 10.0, -200.0);
             fixed::UpdatePayload payload = fixed::linearize(track, table, cut);
             fixed::UpdatePayload lane_payload = payload;
             if (ctx.plant)
                 lane_payload.cot_cos += 4000;
             compare_update(ctx, lane, payload, lane_payload, "late", 0.02, 2e-3);
         }},
        {"rejected track leaves the state unchanged",
         [](check::Context& ctx) {
             fixed::FixedResolutionTable table{};
             table[0] = fixed::quantize_resolution(make_bin(30.0, 1000.0, 0.1));
             fixed::LaneState lane = beam_spot();
             fixed::update(lane, fixed::linearize(make_track(100.0, -50.0, 1000.0, 1.0, 0.5, 0, 0), table, cut));
             fixed::LaneState before = lane;
             double offset = ctx.plant ? 20.0 : 400.0;
             TrackWord track = make_track(100.0, -50.0, 1000.0, 2.0, -0.7, offset, 0.0);
             fixed::UpdateResult result = fixed::update(lane, fixed::linearize(track, table, cut));
             ctx.expect(!result.accepted, "rejected");
             ctx.expect(lane == before, "state unchanged, chi2 and count included");
             ctx.expect(fixed::chi2_value(result.chi2_inc) > 100.0, "increment far above the cut");
         }},
        {"reciprocal within 4.6 LSB over its whole input range",
         [](check::Context& ctx) {
             double worst = 0.0;
             uint32_t first = 1u << 17, last = (1u << 18) - 1;
             if (ctx.plant)
                 first -= 1;
             for (uint32_t d = first; d <= last; ++d) {
                 double exact = std::ldexp(1.0, 34) / d;
                 worst = std::max(worst, std::fabs(double(fixed::reciprocal(d)) - exact));
                 if (fixed::reciprocal(d) >= (1u << 17))
                     ctx.expect(false, "result fits a signed 18-bit operand");
             }
             ctx.expect(worst <= 4.6, "largest error " + std::to_string(worst) + " LSB");
         }},
        {"state and payload pack round trips",
         [](check::Context& ctx) {
             std::mt19937_64 random(5);
             for (int n = 0; n < 2000; ++n) {
                 fixed::StateBits s{};
                 fixed::UpdateBits u{};
                 for (auto& w : s)
                     w = uint32_t(random());
                 for (auto& w : u)
                     w = uint32_t(random());
                 s.back() &= (1u << (fixed::state_bits % 32)) - 1;
                 fixed::LaneState state = fixed::unpack_state(s);
                 fixed::UpdatePayload payload = fixed::unpack_update(u);
                 fixed::StateBits s2 = fixed::pack_state(state);
                 fixed::UpdateBits u2 = fixed::pack_update(payload);
                 if (ctx.plant && n == 7)
                     s2[3] ^= 1u << 9;
                 ctx.expect(s2 == s && u2 == u, "bits survive unpack and pack");
                 ctx.expect(fixed::unpack_state(s2) == state && fixed::unpack_update(u2) == payload,
                            "fields survive pack and unpack");
                 if (ctx.failures)
                     break;
             }
             // Field positions as lane_fmt_pkg lays them out
             fixed::LaneState one{};
             one.x = 1;
             one.naccepted = 1;
             fixed::StateBits bits = fixed::pack_state(one);
             ctx.expect(bits[0] == 1u && bits[5] == (1u << (180 - 160)), "x at bit 180, naccepted at bit 0");
             fixed::UpdatePayload p{};
             p.m0 = -1;
             fixed::UpdateBits ub = fixed::pack_update(p);
             ctx.expect(ub[5] == 0xfffff000u && ub[4] == 0, "m0 in bits 191:172");
         }},
        {"beam-spot state and vertex record",
         [](check::Context& ctx) {
             BeamSpot spot;
             spot.sigma_z = ctx.plant ? 40000.0 : spot.sigma_z;
             fixed::LaneState open = fixed::open_state(fixed::beam_spot_registers(spot));
             Mat3 c = fixed::covariance_um2(open);
             Vec3 x = fixed::position_um(open);
             ctx.near(c(0, 0), 225.0, 0.01, "Cxx");
             ctx.near(c(2, 2) / 2.025e9, 1.0, 1e-4, "Czz");
             ctx.near(x(0, 0), 100.0, 0.0, "x");
             ctx.near(x(1, 0), -50.0, 0.0, "y");
             VertexRecord record = fixed::to_vertex_record(open, 12, false, false, false, false);
             ctx.expect(record.x == 200 && record.y == -100 && record.z == 0, "record position in 0.5 um and 5 um");
             ctx.near(decode_variance(record.czz) / 2.025e9, 1.0, 1.0 / 64.0, "record variance");
             ctx.expect(record.ncandidate == 12 && record.naccepted == 0, "record counts");
         }},
        {"linearization and smoother against double precision",
         [](check::Context& ctx) {
             ResolutionBin bin = make_bin(30.0, 1000.0, 0.1);
             bin.gain(0, 0) = -5.7e-5;
             bin.gain(0, 1) = 2.4e-7;
             bin.gain(1, 0) = -1.8e-5;
             bin.gain(1, 1) = 7.8e-8;
             bin.gain(2, 0) = 1.4e-5;
             bin.gain(2, 1) = -5.9e-6;
             fixed::FixedResolutionTable table{};
             table[0] = fixed::quantize_resolution(bin);
             TrackWord track = make_track(100.0, -50.0, 5000.0, -2.2, 1.5, 20.0, 700.0);
             fixed::UpdatePayload u = fixed::linearize(track, table, cut);
             TrackMeasurement m = measurement_of(track);
             ctx.expect(u.m0 == track.d0 * 8 && u.m1 == track.z0 * 40, "measurement in L");
             ctx.near(u.sin_phi / 65536.0, std::sin(m.phi), 8e-4, "sin phi");
             ctx.near(u.cot_cos / 8192.0, m.cot * std::cos(m.phi), 8e-3, "cot cos phi");

             fixed::LaneState lane = beam_spot();
             fixed::update(lane, u);
             Vec3 x = fixed::position_um(lane);
             if (ctx.plant)
                 lane.z += 8000;
             MomentumEntry entry = fixed::smooth(track, 17, lane, table);
             Matrix<2, 3> H = measurement_matrix(m.phi, m.cot);
             Vec2 meas;
             meas(0, 0) = m.d0;
             meas(1, 0) = m.z0;
             Vec2 residual = H * x - meas;
             Vector<3> correction = bin.gain * residual;
             ctx.expect(entry.track == 17, "track index");
             ctx.near(entry.qinvpt / 16384.0, m.qinvpt + correction(0, 0), 1.5 / 16384.0, "smoothed q/pT");
             ctx.near(entry.cot / 256.0, m.cot + correction(2, 0), 1.5 / 256.0, "smoothed cot");
             double phi = entry.phi * 2.0 * pi / 16384.0;
             double expected_phi = m.phi + correction(1, 0);
             ctx.near(std::remainder(phi - expected_phi, 2.0 * pi), 0.0, 1.5 * 2.0 * pi / 16384.0, "smoothed phi");
         }},
    };
    return check::run(argc, argv, cases);
}

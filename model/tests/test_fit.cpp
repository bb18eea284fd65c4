// Double-precision fit, smoother and the reporting rule.
#include <map>

#include "check.hpp"
#include "fit.hpp"
#include "link.hpp"
#include "seeding.hpp"

using namespace vtx;

namespace {

constexpr double pi = 3.141592653589793;

TrackMeasurement straight(double phi, double d0, double z0)
{
    TrackMeasurement t{};
    t.phi = phi;
    t.d0 = d0;
    t.z0 = z0;
    return t;
}

// HAND-WORKED THREE-TRACK FIT
// Prior at the origin with widths (10, 10, 1000) um. Tracks with cot = 0 and V = diag(100,
// 10^4) um^2: phi = 0 measures -y and z, phi = pi/2 measures x and z.
//   1: d0 = -5, z0 = 200. y = 2.5, Cyy = 50, z = 200 / 1.01 = 198.0198, Czz = 9900.990,
//      chi2 = 25/200 + 200^2/1010000 = 0.164604.
//   2: phi = pi/2, d0 = 4, z0 = 150. x = 2, Cxx = 50, z = (200 + 150) 10^-4 / 2.01 10^-4
//      = 174.12935, Czz = 1 / 2.01 10^-4 = 4975.1244, chi2 = 16/200 + 48.0198^2/19900.990
//      = 0.195869.
//   3: d0 = -200, z0 = 180. r0 = -197.5 against R00 = 150 gives chi2 above 260, rejected.
void three_tracks(check::Context& c)
{
    BeamSpot spot;
    spot.x = spot.y = spot.z = 0.0;
    spot.sigma_x = spot.sigma_y = 10.0;
    spot.sigma_z = 1000.0;
    VertexState state = beam_spot_state(spot);
    Mat2 V;
    V(0, 0) = 100.0;
    V(1, 1) = 1e4;

    UpdateOutcome first = kalman_update(state, straight(0.0, -5.0, 200.0), V, default_chi2_cut);
    c.expect(first.accepted, "track 1 accepted");
    c.near(first.chi2, 0.164604, 1e-6, "chi2 of track 1");
    c.near(state.x(1, 0), 2.5, 1e-9, "y after track 1");
    c.near(state.x(2, 0), 198.019802, 1e-6, "z after track 1");
    c.near(state.C(1, 1), 50.0, 1e-9, "Cyy after track 1");
    c.near(state.C(2, 2), 9900.990099, 1e-6, "Czz after track 1");

    double d0 = c.plant ? 5.0 : 4.0;
    UpdateOutcome second = kalman_update(state, straight(pi / 2, d0, 150.0), V, default_chi2_cut);
    c.expect(second.accepted, "track 2 accepted");
    c.near(second.chi2, 0.195869, 1e-6, "chi2 of track 2");
    c.near(state.x(0, 0), 2.0, 1e-9, "x after track 2");
    c.near(state.x(2, 0), 174.129353, 1e-6, "z after track 2");
    c.near(state.C(0, 0), 50.0, 1e-9, "Cxx after track 2");
    c.near(state.C(2, 2), 4975.124378, 1e-6, "Czz after track 2");

    VertexState before = state;
    UpdateOutcome third = kalman_update(state, straight(0.0, -200.0, 180.0), V, default_chi2_cut);
    c.expect(!third.accepted && third.chi2 > 260.0, "track 3 rejected");
    bool unchanged = state.chi2 == before.chi2 && state.accepted == before.accepted;
    for (int i = 0; i < 3; ++i) {
        unchanged &= state.x(i, 0) == before.x(i, 0);
        for (int j = 0; j < 3; ++j)
            unchanged &= state.C(i, j) == before.C(i, j);
    }
    c.expect(unchanged, "rejected track leaves the state unchanged");
    c.expect(state.accepted == 2, "two tracks accepted");
    c.near(state.chi2, 0.164604 + 0.195869, 2e-6, "chi2 sum");
}

// The adjugate form decides as the textbook inverse does.
void adjugate_form(check::Context& c)
{
    VertexState state = beam_spot_state(BeamSpot{});
    Mat2 V;
    V(0, 0) = 400.0;
    V(0, 1) = V(1, 0) = 300.0;
    V(1, 1) = 250000.0;
    TrackMeasurement t = straight(0.7, 30.0, 1200.0);
    t.cot = 1.3;
    UpdateTrace trace;
    kalman_update(state, t, V, default_chi2_cut, &trace);
    Mat2 Rinv = inverse(trace.R);
    double textbook = (transpose(trace.r) * Rinv * trace.r)(0, 0);
    c.near(trace.chi2, c.plant ? textbook * 1.001 : textbook, 1e-9 * textbook, "chi2 from adj(R) and det");
    Matrix<3, 2> K = trace.P * Rinv;
    Mat3 textbook_C = trace.C - K * transpose(trace.P);
    for (int i = 0; i < 3; ++i)
        for (int j = 0; j < 3; ++j)
            c.near(trace.C_new(i, j), textbook_C(i, j), 1e-6 * std::fabs(textbook_C(2, 2)), "C'");
}

// TWO-SEED REPORTING
// Vertex A (bin 130) has ten good tracks. Vertex B (bin 134) is made only of six tracks
// with d0 of 1.5 mm, which B rejects, so B is still at the beam spot when four further
// tracks arrive at z0 = 5.1 mm. Those are nearest A (1.90 against 3.22 mm, inside a
// second window of 3.5 mm) but A has converged 1.9 mm away and rejects them. B accepts
// them as second-nearest seed.
struct TwoSeedCase {
    std::vector<InputTrack> tracks;
    std::vector<int> good_a, fakes_b, shared;
};

TwoSeedCase two_seed_case()
{
    TwoSeedCase out;
    BeamSpot spot;
    int index = 0;
    auto add = [&](double phi, double d0, int z0, int16_t qinvpt, std::vector<int>& list) {
        TrackWord w;
        w.phi0 = uint16_t(std::lround(phi / phi0_lsb) & 0xffff);
        w.d0 = saturate_signed16(d0);
        w.z0 = int16_t(z0);
        w.qinvpt = qinvpt;
        w.rbin = 7;  // |eta| < 0.3, pT above 20 GeV
        list.push_back(index);
        out.tracks.push_back({index++, w});
    };
    for (int i = 0; i < 10; ++i) {
        double phi = -pi + 0.6 * i;
        add(phi, spot.x * std::sin(phi) - spot.y * std::cos(phi), 640, 14563, out.good_a);
    }
    for (int i = 0; i < 4; ++i) {
        double phi = 0.3 + 1.4 * i;
        add(phi, spot.x * std::sin(phi) - spot.y * std::cos(phi), 1020, 32767, out.shared);
    }
    for (int i = 0; i < 6; ++i)
        add(0.5 * i, 1500.0, 1664, 1000, out.fakes_b);
    return out;
}

void exactly_once(check::Context& c)
{
    TwoSeedCase setup = two_seed_case();
    SeedConfig seeds;
    seeds.second_window = 700;
    Assignment assignment = assign(setup.tracks, seeds);
    c.expect(assignment.vertices.size() == 2, "two seeds");
    if (assignment.vertices.size() != 2)
        return;
    int b = 0, a = 1;
    c.expect(assignment.vertices[b].seed.bin == 134 && assignment.vertices[a].seed.bin == 130,
             "seed B at bin 134 ranks first, seed A at bin 130 second");
    for (int t : setup.shared)
        c.expect(assignment.nearest[t] == a && assignment.second[t] == b, "shared track nearest A, second B");

    FitConfig config;
    if (c.plant)
        config.chi2_cut = 1e6;  // every vertex then accepts everything
    EventFit fit = fit_event(setup.tracks, assignment, config);

    std::map<int, bool> accepted_a, accepted_b;
    for (const TrackUpdate& u : fit.vertices[a].updates)
        accepted_a[u.track] = u.accepted;
    for (const TrackUpdate& u : fit.vertices[b].updates)
        accepted_b[u.track] = u.accepted;
    for (int t : setup.shared) {
        c.expect(accepted_a.count(t) && !accepted_a[t], "A rejects shared track " + std::to_string(t));
        c.expect(accepted_b.count(t) && accepted_b[t], "B accepts shared track " + std::to_string(t));
    }
    for (int t : setup.fakes_b)
        c.expect(accepted_b.count(t) && !accepted_b[t], "B rejects its own fake " + std::to_string(t));

    std::map<int, int> reported;
    std::map<int, int> reporter;
    for (const SmoothedTrack& s : fit.momenta) {
        reported[s.track]++;
        reporter[s.track] = s.vertex;
    }
    for (int t : setup.good_a)
        c.expect(reported[t] == 1 && reporter[t] == a, "good track reported once with A");
    for (int t : setup.shared)
        c.expect(reported[t] == 1 && reporter[t] == b, "shared track reported once with B");
    for (int t : setup.fakes_b)
        c.expect(reported[t] == 0, "rejected fake not reported");

    // Through the formatter, with A completing after B so that the shared tracks wait.
    std::vector<VertexRecord> records(2);
    std::vector<ReportedTrack> tracks;
    for (const SmoothedTrack& s : fit.momenta)
        tracks.push_back({{uint8_t(s.track), 0, 0, 0}, s.vertex, assignment.nearest[s.track]});
    std::map<int, int> in_packets;
    for (const ParsedPacket& p : parse_output(format_event(9, records, {b, a}, tracks, 0)))
        for (const MomentumEntry& e : p.entries) {
            in_packets[e.track]++;
            if (p.type == deferred_packet)
                c.expect(p.vertex == b, "deferred entries go under B's index");
        }
    for (int t = 0; t < 20; ++t)
        c.expect(in_packets[t] == reported[t], "packets carry track " + std::to_string(t) + " as reported");
}

void smoother(check::Context& c)
{
    TrackWord w;
    w.phi0 = 8192;  // pi/4
    w.cot = 2048;   // 0.5
    w.d0 = 40;
    w.z0 = 200;     // 1 mm
    w.qinvpt = 6554;
    w.rbin = 20;
    Vec3 x;
    x(0, 0) = 100.0;
    x(1, 0) = -50.0;
    x(2, 0) = c.plant ? 1100.0 : 1000.0;
    SmoothedTrack s = smooth(w, 3, 0, x);
    double sn = std::sin(pi / 4), cs = std::cos(pi / 4);
    double d0 = 100.0 * sn + 50.0 * cs;
    double z0 = 1000.0 - 0.5 * (100.0 * cs - 50.0 * sn);
    c.near(s.residual(0, 0), d0 - 40.0, 1e-9, "H x - m in d0");
    c.near(s.residual(1, 0), z0 - 1000.0, 1e-9, "H x - m in z0");
    const Matrix<3, 2>& G = resolution_table()[20].gain;
    c.near(s.qinvpt, 6554.0 / 65536.0 + G(0, 0) * s.residual(0, 0) + G(0, 1) * s.residual(1, 0), 1e-12,
           "smoothed q/pT");
    c.near(s.cot, 0.5 + G(2, 0) * s.residual(0, 0) + G(2, 1) * s.residual(1, 0), 1e-12, "smoothed cot");
}

}  // namespace

int main(int argc, char** argv)
{
    return check::run(argc, argv,
                      {{"three-track fit worked by hand", three_tracks},
                       {"adjugate form", adjugate_form},
                       {"exactly-once reporting with two seeds", exactly_once},
                       {"smoother", smoother}});
}

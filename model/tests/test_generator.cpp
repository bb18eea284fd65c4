// Generator reproducibility, lane placement and resolution model.
#include <set>

#include "check.hpp"
#include "event.hpp"
#include "seeding.hpp"

using namespace vtx;

namespace {

void reproducible(check::Context& c)
{
    GeneratorConfig config;
    config.seed = 42;
    Generator first(config), second(config);
    config.seed = c.plant ? 42 : 43;
    Generator other(config);
    bool same = true, differs = false;
    for (int e = 0; e < 20; ++e) {
        Event a = first.next(), b = second.next(), d = other.next();
        for (size_t i = 0; i < a.tracks.size(); ++i) {
            same &= a.tracks[i].word == b.tracks[i].word;
            differs |= !(a.tracks[i].word == d.tracks[i].word);
        }
        same &= a.number == b.number && a.number == uint16_t(e);
    }
    c.expect(same, "equal seeds give equal events");
    c.expect(differs, "another seed gives other events");
    // The first track word of seed 1 is pinned, so that a change of engine, distribution
    // or placement shows here before it moves every recorded figure.
    Generator fixed_seed(GeneratorConfig{});
    Word128 word = pack(fixed_seed.next().tracks[0].word);
    c.expect(word.high == 0xa252bf3c1d0bffa6ull && word.low == 0x0ab9851800000000ull, "first track word of seed 1");
}

void full_load(check::Context& c)
{
    GeneratorConfig config;
    Generator generator(config);
    bool ok = true;
    for (int e = 0; e < 50; ++e) {
        Event event = generator.next();
        if (c.plant && e == 7)
            event.tracks.pop_back();
        ok &= event.tracks.size() == 144;
        for (size_t i = 0; i < event.tracks.size(); ++i)
            ok &= event.tracks[i].index == int(i);
        for (int lane = 0; lane < lanes; ++lane)
            ok &= event.lane_count[lane] == 9;
    }
    c.expect(ok, "144 tracks, indices 0 to 143, nine per lane");
}

void poisson_load(check::Context& c)
{
    GeneratorConfig config;
    config.load = Load::poisson;
    config.poisson_mean = c.plant ? 400.0 : 100.0;
    Generator generator(config);
    long total = 0;
    bool ok = true;
    const int events = 400;
    for (int e = 0; e < events; ++e) {
        Event event = generator.next();
        total += long(event.tracks.size());
        std::set<int> seen;
        int low = 99, high = 0;
        for (int lane = 0; lane < lanes; ++lane) {
            low = std::min(low, event.lane_count[lane]);
            high = std::max(high, event.lane_count[lane]);
        }
        ok &= high - low <= 1;
        for (const GeneratedTrack& t : event.tracks) {
            int lane = t.index / 9, position = t.index % 9;
            ok &= position < event.lane_count[lane];
            seen.insert(t.index);
        }
        ok &= seen.size() == event.tracks.size();
    }
    double mean = double(total) / events;
    c.expect(ok, "lanes filled evenly, positions packed from 0");
    c.near(mean, 100.0, 2.0, "mean track count");
}

void resolution_model(check::Context& c)
{
    const ResolutionTable& table = resolution_table();
    bool ok = true;
    for (int bin = 0; bin < resolution_bins; ++bin) {
        const ResolutionBin& b = table[bin];
        double sd0 = std::sqrt(b.covariance(3, 3)), sz0 = std::sqrt(b.covariance(4, 4));
        ok &= sd0 >= 15.0 && sd0 <= 60.0 && sz0 >= 300.0 && sz0 <= 1500.0;
        cholesky(b.covariance);
        if (bin % 8 < 7)
            ok &= table[bin + 1].covariance(4, 4) < b.covariance(4, 4);  // falls with pT
        if (bin < 56)
            ok &= table[bin + 8].covariance(4, 4) > b.covariance(4, 4);  // rises with |eta|
        double rho_phi_d0 = b.covariance(1, 3) / std::sqrt(b.covariance(1, 1) * b.covariance(3, 3));
        ok &= rho_phi_d0 < -0.8;
        Matrix<3, 2> cross;
        for (int i = 0; i < 3; ++i)
            for (int j = 0; j < 2; ++j)
                cross(i, j) = b.covariance(i, 3 + j);
        Matrix<3, 2> back = b.gain * b.measurement_covariance;
        for (int i = 0; i < 3; ++i)
            for (int j = 0; j < 2; ++j)
                ok &= std::fabs(back(i, j) - cross(i, j)) <= 1e-9 * std::fabs(cross(i, j)) + 1e-15;
    }
    c.expect(ok, "widths in range, monotonic, positive definite, G V = Cov(p, m)");
    c.expect(resolution_bin_of(0.1, 2.1) == 0 && resolution_bin_of(2.39, 99.0) == 63 &&
                 resolution_bin_of(c.plant ? 0.29 : 0.31, 4.5) == 8 + 3,
             "bin index is 8 eta bin + pT bin");
}

void smearing(check::Context& c)
{
    GeneratorConfig config;
    config.fake_fraction = 0.0;
    Generator generator(config);
    double sum[5] = {}, sum2[5] = {};
    long n = 0;
    for (int e = 0; e < 300; ++e)
        for (const GeneratedTrack& t : generator.next().tracks) {
            const Mat5& cov = resolution_table()[t.word.rbin].covariance;
            double d[5] = {t.smeared.qinvpt - t.truth.qinvpt, std::remainder(t.smeared.phi - t.truth.phi, 6.283185307179586),
                           t.smeared.cot - t.truth.cot, t.smeared.d0 - t.truth.d0, t.smeared.z0 - t.truth.z0};
            for (int i = 0; i < 5; ++i) {
                double pull = d[i] / std::sqrt(cov(i, i));
                sum[i] += pull;
                sum2[i] += pull * pull;
            }
            ++n;
        }
    if (c.plant)
        sum2[4] *= 1.1;
    for (int i = 0; i < 5; ++i) {
        c.near(sum[i] / n, 0.0, 0.02, "mean pull of parameter " + std::to_string(i));
        c.near(std::sqrt(sum2[i] / n), 1.0, 0.01, "pull width of parameter " + std::to_string(i));
    }
}

void fakes_and_truth(check::Context& c)
{
    GeneratorConfig config;
    Generator generator(config);
    long fakes = 0, total = 0;
    bool truth_ok = true;
    for (int e = 0; e < 200; ++e) {
        Event event = generator.next();
        std::vector<int> per_vertex(event.vertices.size(), 0);
        for (const GeneratedTrack& t : event.tracks) {
            fakes += t.fake;
            ++total;
            truth_ok &= t.fake == (t.vertex < 0);
            if (!t.fake)
                per_vertex[t.vertex]++;
        }
        for (size_t v = 0; v < event.vertices.size(); ++v)
            truth_ok &= per_vertex[v] == event.vertices[v].tracks;
    }
    double fraction = double(fakes) / total;
    c.expect(truth_ok, "truth links and per-vertex counts agree");
    c.near(c.plant ? fraction + 0.02 : fraction, 0.10, 0.01, "fake fraction");
}

void paired_vertices(check::Context& c)
{
    GeneratorConfig config;
    config.load = Load::double_assign;
    Generator generator(config);
    SeedConfig seeds = c.plant ? SeedConfig{} : double_assign_seed_config();
    int full = 0;
    for (int e = 0; e < 100; ++e) {
        Event event = generator.next();
        c.expect(event.tracks.size() == 144 && event.vertices.size() == 8, "144 tracks from 8 vertices");
        full += assign(inputs_of(event), seeds).updates == 288;
    }
    c.expect(full == 100, "every event gives 288 updates, " + std::to_string(full) + " of 100 do");
}

}  // namespace

int main(int argc, char** argv)
{
    return check::run(argc, argv,
                      {{"reproducible", reproducible},
                       {"full load", full_load},
                       {"Poisson load", poisson_load},
                       {"resolution model", resolution_model},
                       {"smearing", smearing},
                       {"fakes and truth", fakes_and_truth},
                       {"paired vertices", paired_vertices}});
}

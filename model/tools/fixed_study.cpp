// Fixed-point lane fit against the double-precision fit on the same candidates.
#include <cmath>
#include <cstdio>
#include <fstream>
#include <string>
#include <vector>

#include "event.hpp"
#include "fit.hpp"
#include "fixed.hpp"
#include "seeding.hpp"
#include "study.hpp"

using namespace vtx;

namespace {

struct Histogram {
    std::string name;
    Samples samples;
};

std::string row(const std::string& name, const Samples& s)
{
    char text[256];
    if (s.count() == 0) {
        std::snprintf(text, sizeof text, "| %s | 0 | - | - | - | - | - |\n", name.c_str());
        return text;
    }
    std::snprintf(text, sizeof text, "| %s | %zu | %.4g | %.4g | %.4g | %.4g | %.4g |\n", name.c_str(), s.count(),
                  s.min(), s.quantile(0.001), s.rms(), s.quantile(0.999), s.max());
    return text;
}

}  // namespace

int main(int argc, char** argv)
{
    Arguments args(argc, argv);
    args.accept_only({"events", "seed", "cut", "markdown", "check", "plant"});
    const bool plant = args.flag("plant");
    long events = args.integer("events", 1000);
    GeneratorConfig generator_config;
    generator_config.seed = uint64_t(args.integer("seed", 1));
    generator_config.load = Load::full;
    double cut = args.real("cut", default_chi2_cut);
    SeedConfig seed_config;

    const fixed::FixedResolutionTable table = fixed::quantize_resolution(resolution_table());
    const uint16_t cut_code = fixed::quantize_cut(cut);
    const double cut_used = cut_code / 64.0;
    const fixed::LaneState open = fixed::open_state(fixed::beam_spot_registers(generator_config.beam_spot));
    VertexState spot = beam_spot_state(generator_config.beam_spot);

    Samples pull_diff[3], rel_cov[3], first_czz, first_cxx, first_z, first_rho, chi2_diff;
    Samples range_p, range_r, range_k, range_u, range_m, range_det, range_rh, range_zz;
    std::vector<Samples> fill_accepted(fixed::operand_groups);
    std::vector<double> fill_any(fixed::operand_groups, 0.0);
    long updates = 0, disagreements = 0, saturated = 0, saturated_accepted_by_double = 0, vertices = 0;
    long diverged = 0;

    Generator generator(generator_config);
    for (long n = 0; n < events; ++n) {
        Event event = generator.next();
        std::vector<InputTrack> inputs = inputs_of(event);
        Assignment assignment = assign(inputs, seed_config);
        std::vector<const TrackWord*> by_index(max_tracks, nullptr);
        for (const InputTrack& t : inputs)
            by_index[t.index] = &t.word;

        for (const VertexCandidates& candidates : assignment.vertices) {
            VertexState reference = spot;
            fixed::LaneState lane = open;
            bool same = true;
            for (int index : candidates.tracks) {
                const TrackWord& word = *by_index[index];
                const Mat2& V = resolution_table()[word.rbin].measurement_covariance;
                bool first = reference.accepted == 0;
                UpdateOutcome expected = kalman_update(reference, measurement_of(word), V, cut_used);
                fixed::FixedTrace trace;
                fixed::UpdatePayload payload = fixed::linearize(word, table, cut_code);
                if (plant)
                    payload.m0 += 40;
                fixed::UpdateResult got = fixed::update(lane, payload, &trace);
                ++updates;
                if (trace.saturated) {
                    ++saturated;
                    saturated_accepted_by_double += expected.accepted;
                } else {
                    for (int i = 0; i < 3; ++i)
                        for (int j = 0; j < 2; ++j) {
                            range_p.add(trace.p[i][j]);
                            range_k.add(trace.k[i][j]);
                        }
                    for (int j = 0; j < 3; ++j)
                        range_r.add(trace.rr[j]);
                    for (int j = 0; j < 2; ++j) {
                        range_u.add(trace.u[j]);
                        range_rh.add(trace.r[j]);
                    }
                    for (int j = 0; j < 6; ++j)
                        range_m.add(trace.m[j]);
                    range_det.add(trace.det);
                    range_zz.add(trace.zz_numerator);
                }
                for (int g = 0; g < fixed::operand_groups; ++g) {
                    fill_any[g] = std::max(fill_any[g], trace.fill[g]);
                    if (expected.accepted)
                        fill_accepted[g].add(trace.fill[g]);
                }
                if (got.accepted != expected.accepted) {
                    ++disagreements;
                    same = false;
                }
                if (same && got.accepted && expected.accepted) {
                    chi2_diff.add(fixed::chi2_value(got.chi2_inc) - expected.chi2);
                }
                if (first && expected.accepted && got.accepted && same) {
                    Mat3 c = fixed::covariance_um2(lane);
                    first_czz.add(c(2, 2) / reference.C(2, 2) - 1.0);
                    first_cxx.add(c(0, 0) / reference.C(0, 0) - 1.0);
                    Vec3 x = fixed::position_um(lane);
                    first_z.add((x(2, 0) - reference.x(2, 0)) / std::sqrt(reference.C(2, 2)));
                    first_rho.add((c(0, 2) - reference.C(0, 2)) / std::sqrt(reference.C(0, 0) * reference.C(2, 2)));
                }
            }
            ++vertices;
            if (!same) {
                ++diverged;
                continue;
            }
            if (reference.accepted == 0)
                continue;
            Vec3 x = fixed::position_um(lane);
            Mat3 c = fixed::covariance_um2(lane);
            for (int i = 0; i < 3; ++i) {
                double sigma = std::sqrt(reference.C(i, i));
                pull_diff[i].add((x(i, 0) - reference.x(i, 0)) / sigma);
                rel_cov[i].add(c(i, i) / reference.C(i, i) - 1.0);
            }
        }
    }

    std::string out;
    char text[512];
    std::snprintf(text, sizeof text,
                  "Events %ld, vertices %ld, updates %ld, decisions differing %ld, vertices with a differing "
                  "decision %ld, updates flagged saturated %ld (accepted by the double fit: %ld), cut %.6g.\n\n",
                  events, vertices, updates, disagreements, diverged, saturated, saturated_accepted_by_double,
                  cut_used);
    out += text;
    out += "| Quantity | Count | Min | 0.1 % | RMS | 99.9 % | Max |\n|---|---|---|---|---|---|---|\n";
    const char* axis[3] = {"x", "y", "z"};
    for (int i = 0; i < 3; ++i)
        out += row(std::string("(x fixed - x double) / sigma, ") + axis[i], pull_diff[i]);
    for (int i = 0; i < 3; ++i)
        out += row(std::string("C fixed / C double - 1, ") + axis[i] + axis[i], rel_cov[i]);
    out += row("first update, C'zz fixed / double - 1", first_czz);
    out += row("first update, C'xx fixed / double - 1", first_cxx);
    out += row("first update, (z fixed - z double) / sigma", first_z);
    out += row("first update, xz correlation fixed - double", first_rho);
    out += row("chi2 increment fixed - double (accepted)", chi2_diff);
    out += row("phat", range_p);
    out += row("rhat (R)", range_r);
    out += row("rhat (residual)", range_rh);
    out += row("det", range_det);
    out += row("ktilde", range_k);
    out += row("utilde", range_u);
    out += row("mtilde", range_m);
    out += row("zz numerator", range_zz);
    out += "\n| Operand | Largest fill, tracks the double fit accepts | 99.9 % | Largest fill, any track |\n|---|---|---|---|\n";
    for (int g = 0; g < fixed::operand_groups; ++g) {
        std::snprintf(text, sizeof text, "| %s | %.3f | %.3f | %.3f |\n", fixed::operand_names[g],
                      fill_accepted[g].count() ? fill_accepted[g].max() : 0.0,
                      fill_accepted[g].count() ? fill_accepted[g].quantile(0.999) : 0.0, fill_any[g]);
        out += text;
    }
    std::fputs(out.c_str(), stdout);
    std::string markdown = args.text("markdown", "");
    if (!markdown.empty()) {
        std::ofstream file(markdown);
        file << "Command: `" << args.command_line() << "`\n\n" << out;
    }
    if (!args.flag("check"))
        return 0;

    // Limits for a short run: errors well inside the 5 % resolution target, and no track the
    // double fit accepts lost to a saturated operand
    bool pass = saturated_accepted_by_double == 0 && disagreements * 200 <= updates && updates > 0;
    for (int i = 0; i < 3; ++i)
        pass = pass && pull_diff[i].count() > 0 && pull_diff[i].rms() < 0.05 && rel_cov[i].rms() < 0.01;
    std::printf("%s\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}

// Vertex resolution, pulls and chi-square of the double and fixed-point fits against truth.
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "bitexact.hpp"
#include "event.hpp"
#include "fit.hpp"
#include "matching.hpp"
#include "seeding.hpp"
#include "study.hpp"

using namespace vtx;

namespace {

const char* axis_name[3] = {"x", "y", "z"};

struct FitFigures {
    Samples residual[3], pull[3];
    long matched = 0, duplicates = 0, unmatched = 0;
};

struct LoadFigures {
    std::string name;
    long events = 0, vertices = 0, empty_vertices = 0, overflow_vertices = 0, dropped = 0;
    long genuine_offered = 0, genuine_accepted = 0, fake_offered = 0, fake_accepted = 0;
    long reported = 0, used = 0, fixed_decisions_differ = 0, updates_total = 0;
    long events_at_288 = 0, vertices_differ = 0;
    Samples updates, seeds, position_difference[3];
    FitFigures exact, fixed, exact_common, fixed_common, exact_pure, fixed_pure;
    std::vector<long> chi2_bins = std::vector<long>(21, 0);
    long chi2_genuine = 0;
    Samples chi2_fixed_minus_double;
};

void add_vertex(FitFigures& f, const Event& event, int true_vertex, const Vec3& position, const Mat3& covariance)
{
    const TrueVertex& t = event.vertices[true_vertex];
    double truth[3] = {t.x, t.y, t.z};
    for (int i = 0; i < 3; ++i) {
        double residual = position(i, 0) - truth[i];
        f.residual[i].add(residual);
        f.pull[i].add(residual / std::sqrt(covariance(i, i)));
    }
}

void run_load(LoadFigures& out, Load load, long events, uint64_t seed, const SeedConfig& seed_config,
              const FitConfig& fit_config)
{
    GeneratorConfig generator_config;
    generator_config.seed = seed;
    generator_config.load = load;
    Generator generator(generator_config);
    BitExactConfig exact_config = bit_exact_config(fit_config);
    const fixed::FixedResolutionTable table = fixed::quantize_resolution(resolution_table());

    for (long e = 0; e < events; ++e) {
        Event event = generator.next();
        std::vector<InputTrack> inputs = inputs_of(event);
        Assignment assignment = assign(inputs, seed_config);
        EventFit fit = fit_event(inputs, assignment, fit_config);
        BitExactEvent bit_exact = fit_event_bit_exact(event.number, inputs, assignment, exact_config, table);

        out.events++;
        out.updates.add(assignment.updates);
        out.updates_total += assignment.updates;
        out.events_at_288 += assignment.updates == 288;
        out.seeds.add(double(assignment.vertices.size()));
        out.dropped += assignment.dropped;
        out.reported += long(fit.momenta.size());

        std::vector<int> origin(max_tracks, -2);
        for (const GeneratedTrack& t : event.tracks)
            origin[t.index] = t.fake ? -1 : t.vertex;

        // MATCHING
        std::vector<std::vector<int>> accepted_double = accepted_tracks_of(fit);
        std::vector<std::vector<int>> accepted_fixed(bit_exact.vertices.size());
        for (size_t v = 0; v < bit_exact.vertices.size(); ++v)
            for (const BitExactUpdate& u : bit_exact.vertices[v].updates)
                if (u.result.accepted)
                    accepted_fixed[v].push_back(u.track);
        std::vector<VertexMatch> match_double = match_vertices(event, accepted_double);
        std::vector<VertexMatch> match_fixed = match_vertices(event, accepted_fixed);

        std::vector<bool> used(max_tracks, false);
        for (size_t v = 0; v < fit.vertices.size(); ++v) {
            const VertexFit& vf = fit.vertices[v];
            const BitExactVertex& bv = bit_exact.vertices[v];
            out.vertices++;
            out.empty_vertices += vf.state.accepted == 0;
            out.overflow_vertices += vf.candidates.overflow();

            bool diverged = false;
            for (size_t k = 0; k < vf.updates.size(); ++k) {
                const TrackUpdate& u = vf.updates[k];
                used[u.track] = used[u.track] || u.accepted;
                bool genuine = match_double[v].true_vertex >= 0 && origin[u.track] == match_double[v].true_vertex;
                if (origin[u.track] == -1) {
                    out.fake_offered++;
                    out.fake_accepted += u.accepted;
                }
                if (genuine) {
                    out.genuine_offered++;
                    out.genuine_accepted += u.accepted;
                    out.chi2_genuine++;
                    out.chi2_bins[std::min(20, int(u.chi2))]++;
                }
                bool differs = u.accepted != bv.updates[k].result.accepted;
                out.fixed_decisions_differ += differs;
                if (u.accepted && bv.updates[k].result.accepted && !diverged)
                    out.chi2_fixed_minus_double.add(fixed::chi2_value(bv.updates[k].result.chi2_inc) - u.chi2);
                if (differs && !diverged) {
                    diverged = true;
                    out.vertices_differ++;
                }
            }

            // RESOLUTION AND PULLS
            Vec3 fixed_position = fixed::position_um(bv.state);
            Mat3 fixed_covariance = fixed::covariance_um2(bv.state);
            const VertexMatch& md = match_double[v];
            const VertexMatch& mf = match_fixed[v];
            if (md.true_vertex >= 0 && !md.duplicate) {
                out.exact.matched++;
                add_vertex(out.exact, event, md.true_vertex, vf.state.x, vf.state.C);
            } else {
                (md.true_vertex >= 0 ? out.exact.duplicates : out.exact.unmatched)++;
            }
            if (mf.true_vertex >= 0 && !mf.duplicate) {
                out.fixed.matched++;
                add_vertex(out.fixed, event, mf.true_vertex, fixed_position, fixed_covariance);
            } else {
                (mf.true_vertex >= 0 ? out.fixed.duplicates : out.fixed.unmatched)++;
            }
            if (md.true_vertex >= 0 && !md.duplicate && mf.true_vertex == md.true_vertex && !mf.duplicate) {
                out.exact_common.matched++;
                out.fixed_common.matched++;
                add_vertex(out.exact_common, event, md.true_vertex, vf.state.x, vf.state.C);
                add_vertex(out.fixed_common, event, md.true_vertex, fixed_position, fixed_covariance);
                for (int i = 0; i < 3; ++i)
                    out.position_difference[i].add(fixed_position(i, 0) - vf.state.x(i, 0));
                if (10 * md.shared_tracks >= 9 * md.accepted_tracks) {
                    out.exact_pure.matched++;
                    add_vertex(out.exact_pure, event, md.true_vertex, vf.state.x, vf.state.C);
                    add_vertex(out.fixed_pure, event, md.true_vertex, fixed_position, fixed_covariance);
                }
            }
        }
        for (bool u : used)
            out.used += u;
    }
}

std::string fmt(double value, const char* format = "%.4g")
{
    char text[64];
    std::snprintf(text, sizeof text, format, value);
    return text;
}

void write_load(std::ostream& md, LoadFigures& f)
{
    md << "### " << f.name << "\n\n";
    md << "| Figure | Value |\n|---|---|\n";
    md << "| Events | " << f.events << " |\n";
    md << "| Updates per event, min / mean / max | " << fmt(f.updates.min()) << " / " << fmt(f.updates.mean())
       << " / " << fmt(f.updates.max()) << " |\n";
    md << "| Events at exactly 288 updates | " << f.events_at_288 << " |\n";
    md << "| Seeds per event, mean | " << fmt(f.seeds.mean()) << " |\n";
    md << "| Vertices with no accepted track | " << f.empty_vertices << " of " << f.vertices << " |\n";
    md << "| Vertices over 48 candidates, candidates dropped | " << f.overflow_vertices << ", " << f.dropped
       << " |\n";
    md << "| Genuine tracks accepted | " << fmt(100.0 * f.genuine_accepted / std::max(1L, f.genuine_offered), "%.2f")
       << " % of " << f.genuine_offered << " |\n";
    md << "| Fake tracks accepted | " << fmt(100.0 * f.fake_accepted / std::max(1L, f.fake_offered), "%.2f")
       << " % of " << f.fake_offered << " |\n";
    md << "| Used tracks, reported momenta | " << f.used << ", " << f.reported << " |\n";
    md << "| Decisions that differ, fixed against double | " << f.fixed_decisions_differ << " of "
       << f.updates_total << " updates, in " << f.vertices_differ << " vertices |\n";
    md << "| Matched vertices, double / fixed / both | " << f.exact.matched << " / " << f.fixed.matched << " / "
       << f.exact_common.matched << " |\n";
    md << "| Duplicates, unmatched (double) | " << f.exact.duplicates << ", " << f.exact.unmatched << " |\n\n";

    md << "Resolution is the half width of the central 68.27 % of fitted minus true position, on vertices matched "
          "in both fits. The pull width is the same measure of (fitted − true) / σ, with σ from the fit's own C.\n\n";
    auto table = [&](const char* title, FitFigures& d, FitFigures& x) {
        md << title << " (" << d.matched << " vertices):\n\n";
        md << "| Axis | Resolution double (µm) | Resolution fixed (µm) | Fixed / double − 1 | RMS double (µm) | "
              "Pull width double | Pull width fixed | Pull RMS double |\n";
        md << "|---|---|---|---|---|---|---|---|\n";
        for (int i = 0; i < 3; ++i) {
            double dw = d.residual[i].core_width(), xw = x.residual[i].core_width();
            md << "| " << axis_name[i] << " | " << fmt(dw) << " | " << fmt(xw) << " | "
               << fmt(100.0 * (xw / dw - 1.0), "%+.2f") << " % | " << fmt(d.residual[i].rms()) << " | "
               << fmt(d.pull[i].core_width(), "%.3f") << " | " << fmt(x.pull[i].core_width(), "%.3f") << " | "
               << fmt(d.pull[i].rms(), "%.3f") << " |\n";
        }
        md << "\n";
    };
    table("All vertices matched in both fits", f.exact_common, f.fixed_common);
    table("Vertices with at least 90 % of their accepted tracks from the matched vertex", f.exact_pure, f.fixed_pure);
    md << "Fixed minus double position, RMS: ";
    for (int i = 0; i < 3; ++i)
        md << axis_name[i] << " " << fmt(f.position_difference[i].rms()) << " µm" << (i < 2 ? ", " : ".\n");
    md << "\nPull means, double: ";
    for (int i = 0; i < 3; ++i)
        md << axis_name[i] << " " << fmt(f.exact_common.pull[i].mean(), "%+.3f") << (i < 2 ? ", " : ".\n\n");

    md << "χ² increment of genuine tracks (the matched true vertex's own) offered to their vertex, double fit, "
          "against the χ² distribution for 2 degrees of freedom, P(χ² > c) = exp(−c/2):\n\n";
    md << "```\n  range     observed  expected\n";
    for (int b = 0; b <= 20; ++b) {
        double observed = double(f.chi2_bins[b]) / std::max(1L, f.chi2_genuine);
        double expected = b < 20 ? std::exp(-0.5 * b) - std::exp(-0.5 * (b + 1)) : std::exp(-10.0);
        char label[32];
        if (b < 20)
            std::snprintf(label, sizeof label, "%2d-%-2d", b, b + 1);
        else
            std::snprintf(label, sizeof label, " >20 ");
        int bar = int(std::lround(observed * 100.0));
        md << "  " << label << "  " << fmt(observed, "%8.5f") << "  " << fmt(expected, "%8.5f") << "  "
           << std::string(std::min(bar, 60), '#') << "\n";
    }
    md << "```\n\n";
    double above_cut = 0;
    for (int b = 10; b <= 20; ++b)
        above_cut += f.chi2_bins[b];
    md << "Genuine increments above 10: " << fmt(100.0 * above_cut / std::max(1L, f.chi2_genuine), "%.3f")
       << " % (χ² for 2 degrees of freedom: " << fmt(100.0 * std::exp(-5.0), "%.3f") << " %).\n";
    md << "Fixed minus double χ² increment on tracks both accepted, up to the first differing decision of the vertex: RMS " << fmt(f.chi2_fixed_minus_double.rms())
       << ", largest " << fmt(std::max(std::fabs(f.chi2_fixed_minus_double.min()),
                                       std::fabs(f.chi2_fixed_minus_double.max())))
       << ".\n\n";

    md << "Updates per event by quantile:\n\n| 0 % | 25 % | 50 % | 75 % | 100 % |\n|---|---|---|---|---|\n|";
    for (int q = 0; q <= 4; ++q)
        md << " " << fmt(f.updates.quantile(q / 4.0), "%.0f") << " |";
    md << "\n\n";
}

}  // namespace

int main(int argc, char** argv)
{
    Arguments args(argc, argv);
    args.accept_only({"events", "seed", "cut", "markdown", "double-events", "require", "plant"});
    long events = args.integer("events", 10000);
    long double_events = args.integer("double-events", events);
    uint64_t seed = uint64_t(args.integer("seed", 1));
    FitConfig fit_config;
    fit_config.chi2_cut = args.real("cut", default_chi2_cut);
    // A beam spot narrower in the fit than in the generator, to show that the targets can fail.
    if (args.flag("plant"))
        fit_config.beam_spot.sigma_x = fit_config.beam_spot.sigma_y = 5.0;

    LoadFigures full, twice;
    full.name = "Full load, 144 tracks per event";
    twice.name = "Paired vertices, 288 updates per event";
    run_load(full, Load::full, events, seed, SeedConfig{}, fit_config);
    run_load(twice, Load::double_assign, double_events, seed + 1, double_assign_seed_config(), fit_config);

    std::string path = args.text("markdown", "build/model/fit.md");
    std::ofstream md(path);
    if (!md) {
        std::cerr << "cannot write " << path << "\n";
        return 1;
    }
    md << "Command: `" << args.command_line() << "`\n\n";
    write_load(md, full);
    write_load(md, twice);
    std::cout << "wrote " << path << "\n";
    if (!args.flag("require"))
        return 0;

    // TARGETS
    int missed = 0;
    auto require = [&](bool ok, const std::string& what) {
        std::cout << (ok ? "met    " : "MISSED ") << what << "\n";
        missed += !ok;
    };
    for (LoadFigures* f : {&full, &twice}) {
        require(f->exact_common.matched >= 100 && f->exact_pure.matched >= 100, f->name + ": at least 100 matched vertices");
        for (int i = 0; i < 3; ++i) {
            double d = f->exact_common.residual[i].core_width(), x = f->fixed_common.residual[i].core_width();
            require(std::fabs(x / d - 1.0) <= 0.05, f->name + ": " + axis_name[i] + " resolution, fixed within 5 % of double (" +
                                                         fmt(100.0 * (x / d - 1.0), "%+.2f") + " %)");
            for (FitFigures* p : {&f->exact_pure, &f->fixed_pure}) {
                double w = p->pull[i].core_width();
                require(w >= 0.9 && w <= 1.1, f->name + ": " + axis_name[i] + " pull width " + fmt(w, "%.3f") +
                                                  (p == &f->exact_pure ? " (double)" : " (fixed)") + " in 0.9 to 1.1");
            }
        }
    }
    return missed ? 1 : 0;
}

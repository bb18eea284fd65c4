// Ranges of every quantity on the fit path at full load.
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <string>
#include <vector>

#include "event.hpp"
#include "fit.hpp"
#include "seeding.hpp"
#include "study.hpp"

using namespace vtx;

namespace {

struct Quantity {
    std::string name;
    std::string unit;
    std::string group;
    Samples samples;
};

class Registry {
public:
    Samples& operator()(const std::string& group, const std::string& name, const std::string& unit)
    {
        for (Quantity& q : quantities_)
            if (q.name == name)
                return q.samples;
        quantities_.push_back({name, unit, group, {}});
        return quantities_.back().samples;
    }
    std::vector<Quantity>& all() { return quantities_; }

private:
    std::vector<Quantity> quantities_;
};

const char* axis[3] = {"x", "y", "z"};
const char* meas[2] = {"d0", "z0"};

int scale_exponent(double largest_diagonal) { return int(std::floor(0.5 * std::log2(largest_diagonal) + 0.5)); }

std::string log2_text(double value)
{
    if (value == 0.0)
        return "-";
    char text[32];
    std::snprintf(text, sizeof text, "%.1f", std::log2(std::fabs(value)));
    return text;
}

std::string number(double value)
{
    char text[32];
    std::snprintf(text, sizeof text, "%.4g", value);
    return text;
}

}  // namespace

int main(int argc, char** argv)
{
    Arguments args(argc, argv);
    args.accept_only({"events", "seed", "csv", "markdown", "cut"});
    long events = args.integer("events", 2000);
    GeneratorConfig generator_config;
    generator_config.seed = uint64_t(args.integer("seed", 1));
    generator_config.load = Load::full;
    FitConfig fit_config;
    fit_config.chi2_cut = args.real("cut", default_chi2_cut);
    SeedConfig seed_config;

    Registry reg;
    std::vector<Samples> first_ratio(6), any_ratio(6), first_relative(6), any_relative(6);
    const int upper[6][2] = {{0, 0}, {0, 1}, {0, 2}, {1, 1}, {1, 2}, {2, 2}};
    long updates = 0, accepted = 0, first_updates = 0;
    Samples updates_per_event;

    auto observe = [&](const UpdateTrace& t) {
        ++updates;
        accepted += t.accepted;

        // INPUTS
        for (int i = 0; i < 2; ++i)
            reg("measurement", std::string("m.") + meas[i], "um").add(t.m(i, 0));
        reg("measurement", "H00 = sin phi", "1").add(t.H(0, 0));
        reg("measurement", "H01 = -cos phi", "1").add(t.H(0, 1));
        reg("measurement", "H10 = -cot cos phi", "1").add(t.H(1, 0));
        reg("measurement", "H11 = -cot sin phi", "1").add(t.H(1, 1));

        // STATE
        for (int i = 0; i < 3; ++i)
            reg("state", std::string("x.") + axis[i], "um").add(t.x(i, 0));
        int transverse = scale_exponent(std::max(t.C(0, 0), t.C(1, 1)));
        int longitudinal = scale_exponent(t.C(2, 2));
        int exponent[3] = {transverse, transverse, longitudinal};
        for (auto& e : upper) {
            std::string name = std::string(axis[e[0]]) + axis[e[1]];
            reg("state", "C." + name, "um^2").add(t.C(e[0], e[1]));
        }
        reg("scaled state", "a_t (D_xx = D_yy = 2^a_t)", "log2 um").add(transverse);
        reg("scaled state", "a_z (D_zz = 2^a_z)", "log2 um").add(longitudinal);
        for (auto& e : upper) {
            std::string name = std::string(axis[e[0]]) + axis[e[1]];
            double scaled = std::ldexp(t.C(e[0], e[1]), -(exponent[e[0]] + exponent[e[1]]));
            reg("scaled state", "Chat." + name, "1").add(scaled);
        }

        // RESIDUAL AND ITS COVARIANCE
        for (int i = 0; i < 2; ++i)
            reg("residual", std::string("r.") + meas[i], "um").add(t.r(i, 0));
        for (int i = 0; i < 3; ++i)
            for (int j = 0; j < 2; ++j)
                reg("residual", std::string("P.") + axis[i] + meas[j], "um^2").add(t.P(i, j));
        reg("residual", "R.00", "um^2").add(t.R(0, 0));
        reg("residual", "R.01", "um^2").add(t.R(0, 1));
        reg("residual", "R.11", "um^2").add(t.R(1, 1));
        reg("residual", "det R", "um^4").add(t.det);
        reg("residual", "adj.00 = R.11", "um^2").add(t.adj(0, 0));
        reg("residual", "adj.01 = -R.01", "um^2").add(t.adj(0, 1));
        reg("residual", "adj.11 = R.00", "um^2").add(t.adj(1, 1));
        reg("residual", "1/det R", "um^-4").add(t.inv_det);

        // GAIN WITH THE RECIPROCAL LAST
        for (int i = 0; i < 3; ++i)
            for (int j = 0; j < 2; ++j)
                reg("gain", std::string("Kt.") + axis[i] + meas[j] + " (P adj R)", "um^4").add(t.gain_scaled(i, j));
        for (auto& e : upper) {
            std::string name = std::string(axis[e[0]]) + axis[e[1]];
            reg("gain", "Mt." + name + " (Kt P^T)", "um^6").add(t.correction_scaled(e[0], e[1]));
        }
        for (int i = 0; i < 3; ++i)
            reg("gain", std::string("P adj r.") + axis[i], "um^5").add(t.step_scaled(i, 0));
        for (int i = 0; i < 3; ++i)
            for (int j = 0; j < 2; ++j)
                reg("gain", std::string("K.") + axis[i] + meas[j] + " (Kt/det)", "1").add(t.gain_scaled(i, j) * t.inv_det);
        for (int i = 0; i < 3; ++i)
            reg("gain", std::string("dx.") + axis[i] + " (P adj r/det)", "um").add(t.step_scaled(i, 0) * t.inv_det);

        // CHI-SQUARE TEST
        reg("chi2", "chi2 increment", "1").add(t.chi2);
        reg("chi2", "r^T adj(R) r", "um^4").add(t.chi2_scaled);
        reg("chi2", "cut * det R", "um^4").add(t.cut_det);

        // NEW COVARIANCE
        for (auto& e : upper) {
            std::string name = std::string(axis[e[0]]) + axis[e[1]];
            reg("new state", "C'." + name, "um^2").add(t.C_new(e[0], e[1]));
        }

        for (int k = 0; k < 6; ++k) {
            int i = upper[k][0], j = upper[k][1];
            double removed = std::fabs(t.correction_scaled(i, j) * t.inv_det);
            double scale = std::sqrt(t.C_new(i, i) * t.C_new(j, j));
            (t.accepted_before == 0 ? first_relative : any_relative)[k].add(removed / scale);
        }
        for (int k = 0; k < 6; ++k) {
            double before = t.C(upper[k][0], upper[k][1]);
            double after = t.C_new(upper[k][0], upper[k][1]);
            if (t.accepted_before > 0 && before != 0.0 && after != 0.0)
                any_ratio[k].add(std::fabs(before / after));
        }
        if (t.accepted_before == 0) {
            ++first_updates;
            for (int k = 0; k < 6; ++k) {
                double before = t.C(upper[k][0], upper[k][1]);
                double after = t.C_new(upper[k][0], upper[k][1]);
                if (before != 0.0 && after != 0.0)
                    first_ratio[k].add(std::fabs(before / after));
            }
        }
    };

    Generator generator(generator_config);
    const ResolutionTable& table = resolution_table();
    for (long e = 0; e < events; ++e) {
        Event event = generator.next();
        std::vector<InputTrack> inputs = inputs_of(event);
        Assignment assignment = assign(inputs, seed_config);
        updates_per_event.add(assignment.updates);
        EventFit fit = fit_event(inputs, assignment, fit_config, observe);

        // SMOOTHER
        for (const SmoothedTrack& s : fit.momenta) {
            for (int i = 0; i < 2; ++i)
                reg("smoother", std::string("Hx-m.") + meas[i], "um").add(s.residual(i, 0));
            reg("smoother", "G(Hx-m).qinvpt", "1/GeV").add(s.correction(0, 0));
            reg("smoother", "G(Hx-m).phi", "rad").add(s.correction(1, 0));
            reg("smoother", "G(Hx-m).cot", "1").add(s.correction(2, 0));
        }
        std::vector<int> rbin_of(max_tracks, 0);
        for (const InputTrack& track : inputs)
            rbin_of[track.index] = track.word.rbin;
        for (const VertexFit& v : fit.vertices)
            for (const TrackUpdate& u : v.updates) {
                const Mat2& V = table[rbin_of[u.track]].measurement_covariance;
                reg("table", "V.d0d0", "um^2").add(V(0, 0));
                reg("table", "V.d0z0", "um^2").add(V(0, 1));
                reg("table", "V.z0z0", "um^2").add(V(1, 1));
            }
        const char* names[3] = {"qinvpt", "phi", "cot"};
        const char* units[3] = {"1/GeV/um", "rad/um", "1/um"};
        for (const SmoothedTrack& s : fit.momenta) {
            const Matrix<3, 2>& G = table[rbin_of[s.track]].gain;
            for (int i = 0; i < 3; ++i)
                for (int j = 0; j < 2; ++j)
                    reg("table", std::string("G.") + names[i] + meas[j], units[i]).add(G(i, j));
        }
    }

    // CSV
    std::string csv_path = args.text("csv", "build/model/range.csv");
    std::ofstream csv(csv_path);
    if (!csv) {
        std::cerr << "cannot write " << csv_path << "\n";
        return 1;
    }
    csv << "group,quantity,unit,count,min,p0.1,p50,p99.9,max\n";
    for (Quantity& q : reg.all())
        csv << q.group << ",\"" << q.name << "\"," << q.unit << "," << q.samples.count() << ","
            << number(q.samples.min()) << "," << number(q.samples.quantile(0.001)) << ","
            << number(q.samples.quantile(0.5)) << "," << number(q.samples.quantile(0.999)) << ","
            << number(q.samples.max()) << "\n";
    const char* element_names[6] = {"xx", "xy", "xz", "yy", "yz", "zz"};
    auto csv_rows = [&](const char* group, const char* label, std::vector<Samples>& rows) {
        for (int k = 0; k < 6; ++k) {
            Samples& s = rows[k];
            if (!s.count())
                continue;
            csv << group << ",\"" << label << element_names[k] << "\",1," << s.count() << "," << number(s.min())
                << "," << number(s.quantile(0.001)) << "," << number(s.quantile(0.5)) << ","
                << number(s.quantile(0.999)) << "," << number(s.max()) << "\n";
        }
    };
    csv_rows("beam-spot state", "|C/C'|.", first_ratio);
    csv_rows("later updates", "|C/C'|.", any_ratio);
    csv_rows("beam-spot state", "|Mt/det|/sqrt(C'ii C'jj).", first_relative);
    csv_rows("later updates", "|Mt/det|/sqrt(C'ii C'jj).", any_relative);

    // MARKDOWN TABLES
    std::string markdown_path = args.text("markdown", "build/model/range.md");
    std::ofstream md(markdown_path);
    if (!md) {
        std::cerr << "cannot write " << markdown_path << "\n";
        return 1;
    }
    md << "Command: `" << args.command_line() << "`\n\n";
    md << "Events " << events << ", updates " << updates << " (" << accepted << " accepted), updates per event "
       << number(updates_per_event.min()) << " to " << number(updates_per_event.max()) << ", mean "
       << number(updates_per_event.mean()) << ".\n\n";
    md << "| Quantity | Unit | Min | 0.1 % | Median | 99.9 % | Max | log2 max abs |\n";
    md << "|---|---|---|---|---|---|---|---|\n";
    std::string group;
    for (Quantity& q : reg.all()) {
        if (q.group != group) {
            group = q.group;
            md << "| **" << group << "** | | | | | | | |\n";
        }
        double largest = std::max(std::fabs(q.samples.min()), std::fabs(q.samples.max()));
        md << "| " << q.name << " | " << q.unit << " | " << number(q.samples.min()) << " | "
           << number(q.samples.quantile(0.001)) << " | " << number(q.samples.quantile(0.5)) << " | "
           << number(q.samples.quantile(0.999)) << " | " << number(q.samples.max()) << " | " << log2_text(largest)
           << " |\n";
    }
    md << "\nUpdates from the beam-spot state (no track accepted yet), " << first_updates << " updates, ratio |C| / |C'| per element:\n\n";
    md << "| Element | Min | Median | 99.9 % | Max | log2 max |\n|---|---|---|---|---|---|\n";
    for (int k = 0; k < 6; ++k) {
        Samples& s = first_ratio[k];
        if (!s.count()) {
            md << "| " << element_names[k] << " | C is zero at the beam spot, so C' is -Mt/det alone | | | | |\n";
            continue;
        }
        md << "| " << element_names[k] << " | " << number(s.min()) << " | " << number(s.quantile(0.5)) << " | "
           << number(s.quantile(0.999)) << " | " << number(s.max()) << " | " << log2_text(s.max()) << " |\n";
    }
    md << "\nUpdates after the first accepted track, ratio |C| / |C'| per element:\n\n";
    md << "| Element | Min | Median | 99.9 % | Max | log2 max |\n|---|---|---|---|---|---|\n";
    for (int k = 0; k < 6; ++k) {
        Samples& s = any_ratio[k];
        if (!s.count())
            continue;
        md << "| " << element_names[k] << " | " << number(s.min()) << " | " << number(s.quantile(0.5)) << " | "
           << number(s.quantile(0.999)) << " | " << number(s.max()) << " | " << log2_text(s.max()) << " |\n";
    }
 md << "\nSize of the subtracted term against the result, |Mt_ij/det| / sqrt(C'_ii C'_jj):\n\n";
    md << "| Element | Beam-spot state, 99.9 % | Beam-spot state, max | Later, 99.9 % | Later, max | log2 max |\n";
    md << "|---|---|---|---|---|---|\n";
    for (int k = 0; k < 6; ++k) {
        double largest = std::max(first_relative[k].max(), any_relative[k].max());
        md << "| " << element_names[k] << " | " << number(first_relative[k].quantile(0.999)) << " | "
           << number(first_relative[k].max()) << " | " << number(any_relative[k].quantile(0.999)) << " | "
           << number(any_relative[k].max()) << " | " << log2_text(largest) << " |\n";
    }
    std::cout << "wrote " << csv_path << " and " << markdown_path << "\n";
    return 0;
}

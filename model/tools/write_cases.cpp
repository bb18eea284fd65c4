// Testbench files from the bit-exact model, one folder per event.
#include <array>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <string>
#include <vector>

#include "bitexact.hpp"
#include "event.hpp"
#include "study.hpp"

using namespace vtx;

namespace {

template <size_t N>
std::string hex_bits(const std::array<uint32_t, N>& words, int bits)
{
    std::string out;
    for (int digit = (bits + 3) / 4 - 1; digit >= 0; --digit) {
        uint32_t nibble = (words[digit / 8] >> (4 * (digit % 8))) & 0xf;
        out += "0123456789abcdef"[nibble];
    }
    return out;
}

std::string hex(uint64_t value, int digits)
{
    char text[32];
    std::snprintf(text, sizeof text, "%0*llx", digits, (unsigned long long)value);
    return text;
}

std::ofstream open(const std::filesystem::path& path)
{
    std::ofstream out(path);
    if (!out)
        throw std::runtime_error("cannot write " + path.string());
    return out;
}

}  // namespace

int main(int argc, char** argv)
{
    Arguments args(argc, argv);
    args.accept_only({"events", "seed", "load", "out", "cut"});
    long events = args.integer("events", 4);
    std::filesystem::path root = args.text("out", "build/model/cases");
    std::string load_name = args.text("load", "full");

    GeneratorConfig generator_config;
    generator_config.seed = uint64_t(args.integer("seed", 1));
    SeedConfig seed_config;
    if (load_name == "full")
        generator_config.load = Load::full;
    else if (load_name == "poisson")
        generator_config.load = Load::poisson;
    else if (load_name == "paired") {
        generator_config.load = Load::double_assign;
        seed_config = double_assign_seed_config();
    } else {
        std::cerr << "unknown load " << load_name << " (full, poisson or paired)\n";
        return 2;
    }
    FitConfig fit_config;
    fit_config.chi2_cut = args.real("cut", default_chi2_cut);
    BitExactConfig config = bit_exact_config(fit_config);
    const fixed::FixedResolutionTable table = fixed::quantize_resolution(resolution_table());

    std::filesystem::create_directories(root);
    {
        std::ofstream settings = open(root / "settings.txt");
        settings << "seed " << generator_config.seed << "\nload " << load_name << "\nevents " << events
                 << "\nthreshold " << seed_config.threshold << "\nnear_window " << seed_config.near_window
                 << "\nsecond_window " << seed_config.second_window << "\ncut " << hex(config.cut, 4)
                 << "\nbeam_spot " << hex(uint16_t(config.beam_spot.x), 4) << " " << hex(uint16_t(config.beam_spot.y), 4)
                 << " " << hex(uint16_t(config.beam_spot.z), 4) << " " << hex(config.beam_spot.sigma_x, 4) << " "
                 << hex(config.beam_spot.sigma_y, 4) << " " << hex(config.beam_spot.sigma_z, 4) << " "
                 << hex(uint16_t(config.beam_spot.slope_x), 4) << " " << hex(uint16_t(config.beam_spot.slope_y), 4)
                 << "\n";
    }

    Generator generator(generator_config);
    std::array<bool, lanes> running_positive{};
    for (long e = 0; e < events; ++e) {
        Event event = generator.next();
        std::vector<InputTrack> inputs = inputs_of(event);
        Assignment assignment = assign(inputs, seed_config);
        BitExactEvent fit = fit_event_bit_exact(event.number, inputs, assignment, config, table);
        std::filesystem::path folder = root / ("event_" + std::to_string(event.number));
        std::filesystem::create_directories(folder);

        // TRACKS
        std::ofstream tracks = open(folder / "tracks.txt");
        for (const InputTrack& t : inputs) {
            Word128 w = pack(t.word);
            tracks << hex(t.index, 2) << " " << hex(w.high, 16) << hex(w.low, 16) << "\n";
        }

        // LANE SYMBOLS
        std::vector<LaneFrame> frames = lane_frames_of(event.number, inputs);
        for (int lane = 0; lane < lanes; ++lane) {
            std::ofstream symbols = open(folder / ("lane_" + hex(lane, 2) + ".txt"));
            for (const Symbol& s : encode_lane_frame(frames[lane])) {
                uint16_t code = encode_8b10b(s, running_positive[lane]);
                symbols << (s.k ? 1 : 0) << " " << hex(s.value, 2) << " " << hex(code, 3) << "\n";
            }
        }

        // LANE REQUESTS AND RESULTS
        std::ofstream requests = open(folder / "lane_requests.txt");
        std::ofstream results = open(folder / "lane_results.txt");
        std::ofstream states = open(folder / "lane_states.txt");
        for (size_t v = 0; v < fit.vertices.size(); ++v) {
            const BitExactVertex& vertex = fit.vertices[v];
            requests << "OPEN " << v << " " << hex(vertex.updates.size(), 2) << " "
                     << hex_bits(fixed::pack_state(vertex.open), fixed::state_bits) << "\n";
            for (const BitExactUpdate& u : vertex.updates) {
                requests << "UPDATE " << v << " " << hex(u.track, 2) << " "
                         << hex_bits(fixed::pack_update(u.payload), fixed::update_bits) << "\n";
                results << "UPDATE_DONE " << v << " " << hex(u.track, 2) << " " << (u.result.accepted ? 1 : 0) << " "
                        << hex(u.result.chi2_inc, 4) << "\n";
                states << v << " " << hex(u.track, 2) << " " << hex_bits(fixed::pack_state(u.state_out), fixed::state_bits)
                       << "\n";
            }
            requests << "CLOSE " << v << "\n";
            results << "CLOSED " << v << " " << hex_bits(fixed::pack_state(vertex.state), fixed::state_bits) << "\n";
        }

        // OUTPUT WORDS
        std::ofstream output = open(folder / "output.txt");
        for (const OutputWord& w : format_in_index_order(fit))
            output << hex(w.control, 2) << " " << hex(w.data, 16) << "\n";

        std::ofstream summary = open(folder / "summary.txt");
        summary << "event " << event.number << "\ntracks " << inputs.size() << "\nseeds " << assignment.vertices.size()
                << "\nupdates " << assignment.updates << "\nunassigned " << assignment.unassigned << "\ndropped "
                << assignment.dropped << "\nreported " << fit.momenta.size() << "\n";
        for (size_t v = 0; v < assignment.vertices.size(); ++v)
            summary << "seed " << v << " bin " << assignment.vertices[v].seed.bin << " sum "
                    << assignment.vertices[v].seed.sum << " candidates " << assignment.vertices[v].tracks.size()
                    << " accepted " << int(fit.vertices[v].record.naccepted) << "\n";
    }
    std::cout << "wrote " << events << " events to " << root.string() << "\n";
    return 0;
}

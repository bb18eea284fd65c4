// Bit-exact event path from lane symbols to output words.
#include <map>

#include "bitexact.hpp"
#include "check.hpp"
#include "event.hpp"

using namespace vtx;

namespace {

struct Setup {
    Event event;
    std::vector<InputTrack> inputs;
    Assignment assignment;
    BitExactEvent fixed_fit;
    EventFit double_fit;
};

Setup make(uint64_t seed, Load load = Load::full)
{
    GeneratorConfig g;
    g.seed = seed;
    g.load = load;
    Generator generator(g);
    Setup s;
    s.event = generator.next();
    s.inputs = inputs_of(s.event);
    s.assignment = assign(s.inputs, load == Load::double_assign ? double_assign_seed_config() : SeedConfig{});
    FitConfig config;
    static const fixed::FixedResolutionTable table = fixed::quantize_resolution(resolution_table());
    s.fixed_fit = fit_event_bit_exact(s.event.number, s.inputs, s.assignment, bit_exact_config(config), table);
    s.double_fit = fit_event(s.inputs, s.assignment, config);
    return s;
}

void lane_streams(check::Context& c)
{
    Setup s = make(21, Load::poisson);
    std::vector<LaneFrame> frames = lane_frames_of(s.event.number, s.inputs);
    std::map<int, Word128> received;
    int dropped = 0;
    for (int lane = 0; lane < lanes; ++lane) {
        bool encode_rd = false, decode_rd = false;
        std::vector<Symbol> symbols;
        for (const Symbol& sym : encode_lane_frame(frames[lane])) {
            uint16_t code = encode_8b10b(sym, encode_rd);
            if (c.plant && lane == 3 && symbols.size() == 30)
                code ^= 0x004;
            Decoded d = decode_8b10b(code, decode_rd);
            Symbol back = d.symbol;
            if (d.code_error || d.disparity_error)
                back.k = true;  // a receiver marks the symbol bad, which fails its track CRC
            symbols.push_back(back);
        }
        ParsedFrame parsed = parse_lane_frame(symbols);
        c.expect(parsed.header_ok && parsed.frame.lane == lane && parsed.frame.event == s.event.number,
                 "header of lane " + std::to_string(lane));
        dropped += parsed.dropped;
        for (size_t p = 0; p < parsed.frame.tracks.size(); ++p)
            received[lane * tracks_per_lane + int(p)] = parsed.frame.tracks[p];
    }
    c.expect(dropped == 0, "no track dropped");
    c.expect(received.size() == s.inputs.size(), "every track received");
    for (const InputTrack& t : s.inputs)
        c.expect(received.count(t.index) && unpack_track(received[t.index]) == t.word,
                 "track " + std::to_string(t.index) + " through the line code");
}

void lane_results_replay(check::Context& c)
{
    Setup s = make(22);
    int updates = 0;
    bool planted = false;
    for (BitExactVertex& v : s.fixed_fit.vertices) {
        c.expect(v.updates.empty() || v.updates.front().state_in == v.open, "first update starts from OPEN");
        int accepted = 0;
        for (size_t k = 0; k < v.updates.size(); ++k) {
            BitExactUpdate& u = v.updates[k];
            if (k > 0)
                c.expect(u.state_in == v.updates[k - 1].state_out, "state forwarded between updates");
            fixed::LaneState state = u.state_in;
            fixed::UpdatePayload payload = fixed::unpack_update(fixed::pack_update(u.payload));
            if (c.plant && u.result.accepted && !planted) {
                payload.m1 += 800;  // 100 um
                planted = true;
            }
            fixed::UpdateResult r = fixed::update(state, payload);
            c.expect(state == u.state_out && r.accepted == u.result.accepted && r.chi2_inc == u.result.chi2_inc,
                     "update replays from the packed payload");
            if (!u.result.accepted)
                c.expect(u.state_out == u.state_in, "rejected update leaves the state");
            accepted += u.result.accepted;
            ++updates;
        }
        c.expect(v.record.naccepted == accepted && v.record.ncandidate == int(v.updates.size()),
                 "record counts");
    }
    c.expect(updates == s.assignment.updates, "one lane update per candidate");
}

void output_once(check::Context& c)
{
    Setup s = make(23, Load::double_assign);
    if (c.plant)
        s.fixed_fit.momenta.push_back(s.fixed_fit.momenta.front());
    std::vector<OutputWord> words = format_in_index_order(s.fixed_fit);
    std::vector<ParsedPacket> packets = parse_output(words);
    std::map<int, int> seen;
    size_t expected_words = 2;
    for (const ParsedPacket& p : packets) {
        c.expect(p.crc_ok && p.event == s.event.number, "packet CRC and event number");
        expected_words += p.type == vertex_packet ? 4 + (6 * p.entries.size() + 7) / 8
                          : p.type == deferred_packet ? 2 + (6 * p.entries.size() + 7) / 8
                                                      : 0;
        for (const MomentumEntry& e : p.entries)
            seen[e.track]++;
        if (p.type == vertex_packet)
            c.expect(p.record == s.fixed_fit.vertices[p.vertex].record, "vertex record carried");
    }
    c.expect(packets.back().type == event_trailer && (packets.back().status_field & 0x0f) == 8, "trailer counts 8");
    c.expect(words.size() == expected_words, "word count is the sum of the packet lengths");
    std::vector<bool> used(max_tracks, false);
    for (const BitExactVertex& v : s.fixed_fit.vertices)
        for (const BitExactUpdate& u : v.updates)
            used[u.track] = used[u.track] || u.result.accepted;
    for (int t = 0; t < max_tracks; ++t)
        c.expect(seen[t] == (used[t] ? 1 : 0), "track " + std::to_string(t) + " reported once if used");
}

void fixed_near_double(check::Context& c)
{
    int close = 0, total = 0;
    for (uint64_t seed = 30; seed < 40; ++seed) {
        Setup s = make(seed);
        for (size_t v = 0; v < s.fixed_fit.vertices.size(); ++v) {
            if (s.double_fit.vertices[v].state.accepted < 3)
                continue;
            Vec3 p = fixed::position_um(s.fixed_fit.vertices[v].state);
            const Vec3& d = s.double_fit.vertices[v].state.x;
            if (c.plant)
                p(0, 0) += 3.0;
            ++total;
            close += std::fabs(p(0, 0) - d(0, 0)) < 1.0 && std::fabs(p(1, 0) - d(1, 0)) < 1.0 &&
                     std::fabs(p(2, 0) - d(2, 0)) < 10.0;
        }
    }
    c.expect(total > 40, "enough vertices");
    c.expect(close * 100 >= total * 95, "fixed within 1 um (x, y) and 10 um (z) of double for 95 % of vertices, " +
                                            std::to_string(close) + " of " + std::to_string(total));
}

}  // namespace

int main(int argc, char** argv)
{
    return check::run(argc, argv,
                      {{"lane symbol streams", lane_streams},
                       {"lane results replay", lane_results_replay},
                       {"every used track once in the output", output_once},
                       {"fixed point near double", fixed_near_double}});
}

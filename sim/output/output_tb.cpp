// Output side against the bit-exact model: generated events through report, smoothers, formatter and lanes.
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Voutput_tb.h"
#include "verilated.h"

#include "bitexact.hpp"
#include "event.hpp"
#include "fixed.hpp"
#include "link.hpp"
#include "seeding.hpp"

using namespace vtx;

namespace {

// OPTIONS
struct Options {
    std::string test = "events";
    std::string load = "full";
    std::string plant;
    int events = 6;
    uint64_t seed = 1;
    double ready = 0.7;  // probability that the track store grants a smoother read
    double cut = 9.21;
    bool second_first = false;  // reporting vertices end before the nearest seeds that rejected their tracks
    bool tx_down = false;       // transmit domain held in reset throughout
    int delay = 40;             // core clocks from the last result to the deadline
};

Options parse(int argc, char** argv)
{
    Options o;
    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        auto value = [&](const char* key) -> const char* {
            size_t n = std::string(key).size();
            return a.compare(0, n, key) == 0 ? argv[i] + n : nullptr;
        };
        if (const char* v = value("--test="))
            o.test = v;
        else if (const char* v = value("--load="))
            o.load = v;
        else if (const char* v = value("--plant="))
            o.plant = v;
        else if (const char* v = value("--events="))
            o.events = std::atoi(v);
        else if (const char* v = value("--seed="))
            o.seed = std::strtoull(v, nullptr, 10);
        else if (const char* v = value("--ready="))
            o.ready = std::atof(v);
        else if (const char* v = value("--cut="))
            o.cut = std::atof(v);
        else if (const char* v = value("--delay="))
            o.delay = std::atoi(v);
        else if (a == "--second-first")
            o.second_first = true;
        else if (a == "--tx-down")
            o.tx_down = true;
        else if (a.rfind("+verilator", 0) == 0)
            continue;
        else {
            std::fprintf(stderr, "unknown option %s\n", a.c_str());
            std::exit(2);
        }
    }
    return o;
}

int failures = 0;

void fail(const std::string& check, const std::string& text)
{
    ++failures;
    if (failures <= 20)
        std::printf("FAIL %s: %s\n", check.c_str(), text.c_str());
}

template <size_t N>
void set_wide(VlWide<N>& wide, const uint32_t* words, size_t count)
{
    for (size_t i = 0; i < N; ++i)
        wide[i] = i < count ? words[i] : 0;
}

// EVENTS FROM THE MODEL
struct Result {
    int kind = 0;  // 0 UPDATE_DONE, 1 CLOSED
    int vertex = 0;
    int track = 0;
    bool accepted = false;
    fixed::LaneState state;
};

struct ModelEvent {
    uint16_t number = 0;
    std::vector<InputTrack> inputs;
    Assignment assignment;
    BitExactEvent fit;
    std::vector<Result> results;  // in the order fed to the DUT
    std::vector<int> completion;
};

struct Bench;

// DUT WITH ITS NEIGHBOURS
struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Voutput_tb> dut;
    std::mt19937_64 random;
    Options options;
    const fixed::FixedResolutionTable& table;
    uint64_t cycle = 0;
    uint64_t time_ps = 0;
    uint64_t next_core = 0, next_tx = 0;
    static constexpr uint64_t core_period = 10417, tx_period = 7143;

    // Slot contents as the scheduler knows them
    std::map<int, const ModelEvent*> slot_event;

    struct Pending {
        uint64_t due;
        int port;
        int slot, track;
    };
    std::deque<Pending> table_due, store_due[2], gain_due[2];

    // Captured output
    struct Word {
        uint64_t cycle;
        int kind;
        uint64_t data;
    };
    std::vector<Word> words;
    std::vector<std::pair<int, uint64_t>> releases;  // slot, cycle
    long tx_drops = 0;
    long build_drops = 0;
    std::vector<uint64_t> lane_bits[8];
    std::vector<uint64_t> lane_time;                   // ps at each tx clock

    Bench(const Options& o, const fixed::FixedResolutionTable& t)
        : context(new VerilatedContext), random(o.seed), options(o), table(t)
    {
        dut.reset(new Voutput_tb(context.get()));
        dut->core_clk = 0;
        dut->tx_clk = 0;
        dut->core_rst = 1;
        dut->tx_rst = 1;
        dut->eval();
        next_core = core_period;
        next_tx = tx_period;
    }

    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; }

    // Track word of a slot's event
    const TrackWord* track_of(int slot, int index)
    {
        auto found = slot_event.find(slot);
        if (found == slot_event.end())
            return nullptr;
        for (const InputTrack& t : found->second->inputs)
            if (t.index == index)
                return &t.word;
        return nullptr;
    }

    // Advance to the next clock edge of either domain
    void step()
    {
        if (next_tx < next_core) {
            time_ps = next_tx;
            next_tx += tx_period;
            dut->tx_clk = 1;
            dut->eval();
            dut->tx_clk = 0;
            dut->eval();
            if (!dut->tx_rst) {
                uint32_t lanes = dut->lanes;
                for (int lane = 0; lane < 8; ++lane)
                    lane_bits[lane].push_back((lanes >> (4 * lane)) & 0xf);
                lane_time.push_back(time_ps);
            }
            return;
        }
        time_ps = next_core;
        next_core += core_period;
        core_edge();
    }

    void core_edge()
    {
        // Transfers of this edge
        if (dut->table_en)
            table_due.push_back({cycle + 2, 0, dut->table_slot, dut->table_trk});
        for (int i = 0; i < 2; ++i) {
            bool ready = (dut->ts_ready >> i) & 1;
            if (((dut->ts_valid >> i) & 1) && ready)
                store_due[i].push_back({cycle + 2, i, dut->ts_slot[i], dut->ts_trk[i]});
            if ((dut->g_en >> i) & 1)
                gain_due[i].push_back({cycle + 2, i, 0, dut->g_addr[i]});
        }
        if (dut->word_valid) {
            Word w;
            w.cycle = cycle;
            w.kind = int(dut->word[2] & 3);
            w.data = (uint64_t(dut->word[1]) << 32) | dut->word[0];
            words.push_back(w);
        }
        if (dut->release_valid)
            releases.push_back({dut->release_slot, cycle});
        if (dut->tx_drop)
            ++tx_drops;
        if (dut->build_drop)
            ++build_drops;

        dut->core_clk = 1;
        dut->eval();
        dut->core_clk = 0;
        dut->eval();
        ++cycle;

        drive_neighbours();
    }

    void drive_neighbours()
    {
        // Vertex table
        dut->table_valid = 0;
        dut->table_nearest = 0;
        dut->table_second = 0;
        while (!table_due.empty() && table_due.front().due < cycle)
            table_due.pop_front();
        if (!table_due.empty() && table_due.front().due == cycle) {
            const Pending& p = table_due.front();
            auto found = slot_event.find(p.slot);
            dut->table_valid = 1;
            if (found != slot_event.end() && p.track < max_tracks) {
                int n = found->second->assignment.nearest[p.track];
                int s = found->second->assignment.second[p.track];
                dut->table_nearest = n >= 0 ? 8 | n : 0;
                dut->table_second = s >= 0 ? 8 | s : 0;
            }
            table_due.pop_front();
        }

        // Track store
        uint8_t ready = 0;
        for (int i = 0; i < 2; ++i) {
            if (chance(options.ready))
                ready |= 1 << i;
            dut->ts_rsp_valid &= ~(1 << i);
            if (!store_due[i].empty() && store_due[i].front().due == cycle) {
                const Pending& p = store_due[i].front();
                const TrackWord* word = track_of(p.slot, p.track);
                TrackWord track = word ? *word : TrackWord{};
                fixed::UpdatePayload u = fixed::linearize(track, table, 0);
                fixed::UpdateBits bits = fixed::pack_update(u);
                dut->ts_rsp_valid |= 1 << i;
                dut->ts_rsp_trk[i] = p.track;
                set_wide(dut->ts_rsp_upd[i], bits.data(), bits.size());
                dut->ts_rsp_qinvpt[i] = uint16_t(track.qinvpt);
                dut->ts_rsp_phi0[i] = track.phi0;
                dut->ts_rsp_cot[i] = uint16_t(track.cot);
                dut->ts_rsp_rbin[i] = track.rbin & 63;
                store_due[i].pop_front();
            }

            // Resolution table G, element 2i + j in the low bits first
            if (!gain_due[i].empty() && gain_due[i].front().due == cycle) {
                const fixed::ResolutionEntry& bin = table[gain_due[i].front().track & 63];
                uint32_t packed[5] = {};
                for (int e = 0; e < 6; ++e) {
                    uint32_t field = (uint32_t(bin.gain[e / 2][e % 2]) & 0x3ffff) << 5 | (bin.gain_shift[e / 2][e % 2] & 31);
                    for (int b = 0; b < 23; ++b)
                        if ((field >> b) & 1)
                            packed[(23 * e + b) / 32] |= 1u << ((23 * e + b) % 32);
                }
                set_wide(dut->g_data[i], packed, 5);
                gain_due[i].pop_front();
            }
        }
        dut->ts_ready = ready;
        dut->eval();
    }

    void run_cycles(int n)
    {
        uint64_t until = cycle + n;
        while (cycle < until)
            step();
    }

    void reset()
    {
        dut->core_rst = 1;
        dut->tx_rst = 1;
        run_cycles(8);
        dut->core_rst = 0;
        dut->tx_rst = options.tx_down;
        run_cycles(8);
    }
};

// Candidate lists rebuilt from nearest and second, nearest-seed tracks first, each part in
// track order except that the tracks in last_offered go to the end of their nearest's part
void rebuild_candidates(Assignment& a, const std::set<int>& last_offered = {})
{
    for (size_t v = 0; v < a.vertices.size(); ++v) {
        VertexCandidates& c = a.vertices[v];
        c.tracks.clear();
        for (int pass = 0; pass < 2; ++pass)
            for (int t = 0; t < max_tracks; ++t)
                if (a.nearest[t] == int(v) && (last_offered.count(t) != 0) == (pass == 1))
                    c.tracks.push_back(t);
        c.primaries = int(c.tracks.size());
        for (int t = 0; t < max_tracks; ++t)
            if (a.second[t] == int(v))
                c.tracks.push_back(t);
        c.dropped = std::max(0, int(c.tracks.size()) - max_candidates);
        if (c.tracks.size() > size_t(max_candidates))
            c.tracks.resize(max_candidates);
    }
}

// Crowded event. A vertex C is added that takes the first track of the largest vertex W as its
// own and W's other tracks as second-seed candidates. C accepts them, and so does W, which
// reports them, so C's vertex packet has one entry. For the deferred form one more track of W
// is offered last to the vertex farthest from W, which rejects it, and C reports it in a
// deferred packet because C ends first.
bool crowd(Assignment& a, bool deferred)
{
    int vertices = int(a.vertices.size());
    if (vertices < 4 || vertices >= max_seeds)
        return false;
    for (int t = 0; t < max_tracks; ++t)
        a.second[t] = -1;
    int largest = 0, farthest = 0;
    for (int v = 0; v < vertices; ++v)
        if (a.vertices[v].primaries > a.vertices[largest].primaries)
            largest = v;
    for (int v = 0; v < vertices; ++v)
        if (std::abs(a.vertices[v].seed.z - a.vertices[largest].seed.z) >
            std::abs(a.vertices[farthest].seed.z - a.vertices[largest].seed.z))
            farthest = v;
    std::vector<int> own;
    for (int t = 0; t < max_tracks; ++t)
        if (a.nearest[t] == largest)
            own.push_back(t);
    if (own.size() < 40 || farthest == largest)
        return false;

    int crowded = vertices;
    VertexCandidates added;
    added.seed = a.vertices[largest].seed;
    a.vertices.push_back(added);
    a.nearest[own[0]] = int8_t(crowded);
    size_t offered = std::min(own.size(), size_t(max_candidates));
    for (size_t i = 1; i < offered; ++i)
        a.second[own[i]] = int8_t(crowded);
    std::set<int> last_offered;
    if (deferred) {
        a.nearest[own[offered - 1]] = int8_t(farthest);
        last_offered.insert(own[offered - 1]);
    }
    rebuild_candidates(a, last_offered);
    return true;
}

ModelEvent make_event(Generator& generator, const SeedConfig& seeds, const BitExactConfig& config,
                      const fixed::FixedResolutionTable& table, std::mt19937_64& random, bool second_first,
                      const std::string& load = "")
{
    ModelEvent e;
    bool crowded = load == "crowded" || load == "crowded-deferred";
    Event event;
    for (;;) {
        event = generator.next();
        e.number = event.number;
        e.inputs = inputs_of(event);
        e.assignment = assign(e.inputs, seeds);
        if (!crowded || crowd(e.assignment, load == "crowded-deferred"))
            break;
    }

    // Two-seed case: every third track in two windows names its far seed as nearest, so the
    // nearest vertex rejects it and the second one accepts it
    if (second_first) {
        Assignment& a = e.assignment;
        for (int t = 0; t < max_tracks; t += 3)
            if (a.second[t] >= 0)
                std::swap(a.nearest[t], a.second[t]);
        for (size_t v = 0; v < a.vertices.size(); ++v) {
            VertexCandidates& c = a.vertices[v];
            c.tracks.clear();
            for (int t = 0; t < max_tracks; ++t)
                if (a.nearest[t] == int(v))
                    c.tracks.push_back(t);
            c.primaries = int(c.tracks.size());
            for (int t = 0; t < max_tracks; ++t)
                if (a.second[t] == int(v))
                    c.tracks.push_back(t);
            c.dropped = std::max(0, int(c.tracks.size()) - max_candidates);
            if (c.tracks.size() > size_t(max_candidates))
                c.tracks.resize(max_candidates);
        }
    }
    e.fit = fit_event_bit_exact(event.number, e.inputs, e.assignment, config, table);

    // Vertices end in a random order, and their results interleave as lanes would send them.
    // For the two-seed case the vertices instead end one after the other, each vertex that
    // reports tracks rejected by their nearest seed ahead of that seed.
    size_t vertices = e.fit.vertices.size();
    if (second_first) {
        std::vector<int> score(vertices, 0);
        for (const ReportedTrack& t : e.fit.momenta)
            if (t.vertex != t.nearest) {
                ++score[t.vertex];
                --score[t.nearest];
            }
        std::vector<int> order(vertices);
        for (size_t v = 0; v < vertices; ++v)
            order[v] = int(v);
        std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return score[a] > score[b]; });
        for (int v : order) {
            for (const BitExactUpdate& u : e.fit.vertices[v].updates) {
                Result r;
                r.vertex = v;
                r.track = u.track;
                r.accepted = u.result.accepted;
                r.state = u.state_out;
                e.results.push_back(r);
            }
            Result r;
            r.kind = 1;
            r.vertex = v;
            r.track = int(e.fit.vertices[v].updates.size());
            r.state = e.fit.vertices[v].state;
            e.results.push_back(r);
            e.completion.push_back(v);
        }
        return e;
    }

    // A crowded vertex (the last index) ends after all others, or before all others when its
    // deferred packet is wanted
    int last = crowded && load == "crowded" ? int(vertices) - 1 : -1;
    int first = load == "crowded-deferred" ? int(vertices) - 1 : -1;
    std::vector<size_t> next(vertices, 0);
    std::vector<int> live;
    for (size_t v = 0; v < vertices; ++v)
        live.push_back(int(v));
    while (!live.empty()) {
        size_t pick = std::uniform_int_distribution<size_t>(0, live.size() - 1)(random);
        if (first >= 0)
            pick = size_t(std::find(live.begin(), live.end(), first) - live.begin());
        else if (live[pick] == last && live.size() > 1)
            continue;
        int v = live[pick];
        const BitExactVertex& vertex = e.fit.vertices[v];
        Result r;
        r.vertex = v;
        if (next[v] < vertex.updates.size()) {
            const BitExactUpdate& u = vertex.updates[next[v]];
            r.kind = 0;
            r.track = u.track;
            r.accepted = u.result.accepted;
            r.state = u.state_out;
            ++next[v];
        } else {
            r.kind = 1;
            r.track = int(vertex.updates.size());
            r.state = vertex.state;
            e.completion.push_back(v);
            live.erase(live.begin() + pick);
            if (v == first)
                first = -1;
        }
        e.results.push_back(r);
    }
    return e;
}

// Words of the model for one event, with the DUT's completion order
std::vector<OutputWord> expected_words(const ModelEvent& e, uint16_t status_field)
{
    std::vector<VertexRecord> records;
    for (const BitExactVertex& v : e.fit.vertices)
        records.push_back(v.record);
    return format_event(e.number, records, e.completion, e.fit.momenta, status_field);
}

uint8_t control_of(int kind) { return kind == 1 ? 0x80 : kind == 2 ? 0x0f : 0x00; }

// Splits the captured core-side words into packets by event number
std::map<uint16_t, std::vector<OutputWord>> split_by_event(const std::vector<Bench::Word>& words)
{
    std::map<uint16_t, std::vector<OutputWord>> out;
    uint16_t current = 0;
    for (const Bench::Word& w : words) {
        if (w.kind == 1)
            current = uint16_t(w.data >> 32);
        out[current].push_back({w.data, control_of(w.kind)});
    }
    return out;
}

std::string hex(uint64_t v)
{
    char text[24];
    std::snprintf(text, sizeof text, "%016llx", (unsigned long long)v);
    return text;
}

// LANE DECODE
// Finds the symbol boundary from the first comma, decodes every lane, and rebuilds the words.
// K28.5 is dropped between packets and fails the gaps check inside one.
std::vector<OutputWord> decode_lanes(const Bench& bench, std::vector<uint64_t>* word_time, const Options& options)
{
    std::vector<OutputWord> out;
    std::vector<uint8_t> bits[8];
    for (int lane = 0; lane < 8; ++lane)
        for (uint64_t nibble : bench.lane_bits[lane])
            for (int b = 0; b < 4; ++b)
                bits[lane].push_back((nibble >> b) & 1);
    size_t total = bits[0].size();
    size_t start = total;
    for (size_t i = 0; i + 10 <= total && start == total; ++i) {
        uint16_t code = 0;
        for (int b = 0; b < 10; ++b)
            code |= uint16_t(bits[0][i + b]) << b;
        if (code == 0x17c || code == 0x283)
            start = i;
    }
    if (start == total) {
        fail("lanes", "no comma found on lane 0");
        return out;
    }
    bool positive[8];
    for (int lane = 0; lane < 8; ++lane) {
        uint16_t code = 0;
        for (int b = 0; b < 10; ++b)
            code |= uint16_t(bits[lane][start + b]) << b;
        positive[lane] = code == 0x283;
    }
    bool in_packet = false, planted = false;
    long idle_inside = 0;
    for (size_t at = start; at + 10 <= total; at += 10) {
        OutputWord w;
        bool error = false;
        for (int lane = 0; lane < 8; ++lane) {
            uint16_t code = 0;
            for (int b = 0; b < 10; ++b)
                code |= uint16_t(bits[lane][at + b]) << b;
            Decoded d = decode_8b10b(code, positive[lane]);
            error |= d.code_error || d.disparity_error;
            w.data |= uint64_t(d.symbol.value) << (56 - 8 * lane);
            if (d.symbol.k)
                w.control |= uint8_t(0x80 >> lane);
        }
        if (error) {
            fail("lanes", "code or disparity error at bit " + std::to_string(at));
            break;
        }
        bool idle = w.control == 0xff && w.data == 0xbcbcbcbcbcbcbcbcull;
        if (options.plant == "gaps" && in_packet && !idle && w.control == 0 && !planted) {
            idle = true;
            planted = true;
        }
        if (idle) {
            if (in_packet) {
                ++idle_inside;
                if (idle_inside == 1)
                    fail("gaps", "K28.5 inside a packet at bit " + std::to_string(at) + ", word " +
                                     std::to_string(out.size()));
            }
            continue;
        }
        if (w.control == 0x80)
            in_packet = true;
        else if (w.control == 0x0f)
            in_packet = false;
        out.push_back(w);
        if (word_time)
            word_time->push_back(bench.lane_time[(at + 9) / 4]);
    }
    if (idle_inside != 0)
        fail("gaps", std::to_string(idle_inside) + " K28.5 words inside packets");
    return out;
}

// Feeds one lane result
void drive_result(Bench& bench, int slot, const Result& r)
{
    auto& d = *bench.dut;
    d.res_valid = 1;
    d.res_kind = r.kind == 0 ? 0 : 1;
    d.res_slot = slot;
    d.res_vtx = r.vertex;
    d.res_trk = r.track;
    d.res_accepted = r.accepted;
    d.res_lost = 0;
    fixed::StateBits bits = fixed::pack_state(r.state);
    set_wide(d.res_state, bits.data(), bits.size());
}

void open_event(Bench& bench, int slot, const ModelEvent& e)
{
    auto& d = *bench.dut;
    while (!d.open_ready)
        bench.step();
    uint64_t offered = 0;
    uint8_t overflow = 0;
    for (size_t v = 0; v < e.fit.vertices.size(); ++v) {
        offered |= uint64_t(e.fit.vertices[v].candidates.tracks.size() & 63) << (6 * v);
        if (e.fit.vertices[v].candidates.overflow())
            overflow |= 1 << v;
    }
    d.open_valid = 1;
    d.open_slot = slot;
    d.open_evt = e.number;
    d.open_count = int(e.fit.vertices.size());
    d.open_offered = offered;
    d.open_overflow = overflow;
    d.open_status = 0;
    bench.slot_event[slot] = &e;
    d.eval();
    uint64_t c = bench.cycle;
    while (bench.cycle == c)
        bench.step();
    d.open_valid = 0;
    d.eval();
}

// Checks every word of one event against the model
void compare_event(const std::string& check, const ModelEvent& e, const std::vector<OutputWord>& got,
                   uint16_t status_field, const Options& options)
{
    std::vector<OutputWord> want = expected_words(e, status_field);
    if (options.plant == "entry" && want.size() > 4)
        want[4].data ^= 1;
    if (options.plant == "trailer" && !want.empty())
        want[want.size() - 2].data ^= 0x10;
    if (got.size() != want.size())
        fail(check, "event " + std::to_string(e.number) + ": " + std::to_string(got.size()) + " words, model " +
                        std::to_string(want.size()));
    for (size_t i = 0; i < std::min(got.size(), want.size()); ++i)
        if (!(got[i] == want[i])) {
            fail(check, "event " + std::to_string(e.number) + " word " + std::to_string(i) + ": " + hex(got[i].data) +
                            "/" + std::to_string(got[i].control) + ", model " + hex(want[i].data) + "/" +
                            std::to_string(want[i].control));
            break;
        }

    // Every used track exactly once
    std::multiset<int> seen;
    for (const ParsedPacket& p : parse_output(got))
        for (const MomentumEntry& m : p.entries)
            seen.insert(m.track);
    std::set<int> used;
    for (const ReportedTrack& t : e.fit.momenta)
        used.insert(t.entry.track);
    if (options.plant == "once" && !used.empty())
        used.erase(used.begin());
    for (int t : used)
        if (seen.count(t) != 1)
            fail("once", "event " + std::to_string(e.number) + " track " + std::to_string(t) + " reported " +
                             std::to_string(seen.count(t)) + " times");
    for (int t : seen)
        if (!used.count(t))
            fail("once", "event " + std::to_string(e.number) + " track " + std::to_string(t) + " is not used");
}

void compare_lanes(const Bench& bench, const Options& options)
{
    std::vector<OutputWord> decoded = decode_lanes(bench, nullptr, options);
    std::vector<OutputWord> pushed;
    for (const Bench::Word& w : bench.words)
        pushed.push_back({w.data, control_of(w.kind)});
    if (options.plant == "lanes" && !pushed.empty())
        pushed.back().data ^= 1ull << 40;
    if (decoded.size() != pushed.size())
        fail("lanes", std::to_string(decoded.size()) + " words decoded, " + std::to_string(pushed.size()) + " written");
    for (size_t i = 0; i < std::min(decoded.size(), pushed.size()); ++i)
        if (!(decoded[i] == pushed[i])) {
            fail("lanes", "word " + std::to_string(i) + ": " + hex(decoded[i].data) + ", written " + hex(pushed[i].data));
            break;
        }
    std::printf("lanes: %zu words decoded from 8 lanes\n", decoded.size());
}

struct Setup {
    GeneratorConfig generator;
    SeedConfig seeds;
    BitExactConfig config;
};

Setup setup(const Options& o)
{
    Setup s;
    s.generator.seed = o.seed;
    if (o.load == "paired") {
        s.generator.load = Load::double_assign;
        s.seeds = double_assign_seed_config();
    } else {
        s.generator.load = Load::full;
    }
    if (o.load == "crowded" || o.load == "crowded-deferred") {
        s.generator.vertices = max_seeds - 1;
        s.generator.fake_fraction = 0.0;
    }
    FitConfig fit;
    fit.chi2_cut = o.cut;
    s.config = bit_exact_config(fit);
    return s;
}

// EVENTS TEST
// Events open every 307 core clocks in rotating slots, and their results are fed as lanes
// would return them, interleaved across the open events.
void test_events(const Options& o, const fixed::FixedResolutionTable& table)
{
    Setup s = setup(o);
    Generator generator(s.generator);
    Bench bench(o, table);
    bench.reset();

    std::vector<ModelEvent> events(o.events);
    for (ModelEvent& e : events)
        e = make_event(generator, s.seeds, s.config, table, bench.random, o.second_first, o.load);

    struct Feed {
        int slot;
        size_t next = 0;
        uint64_t start;
    };
    std::vector<Feed> feeds;
    std::set<int> busy;
    size_t opened = 0;
    uint64_t next_open = bench.cycle;
    uint64_t limit = bench.cycle + 400000;
    size_t releases_seen = 0;

    while (bench.cycle < limit) {
        for (; releases_seen < bench.releases.size(); ++releases_seen)
            busy.erase(bench.releases[releases_seen].first);
        if (opened < events.size() && bench.cycle >= next_open && busy.size() < 6) {
            int slot = 0;
            while (busy.count(slot))
                ++slot;
            busy.insert(slot);
            open_event(bench, slot, events[opened]);
            feeds.push_back({slot, 0, bench.cycle + 60});
            ++opened;
            next_open = bench.cycle + 307;
        }

        // One result a clock at most, from a random open event
        std::vector<size_t> ready;
        for (size_t f = 0; f < feeds.size(); ++f)
            if (feeds[f].next < events[f].results.size() && bench.cycle >= feeds[f].start)
                ready.push_back(f);
        if (!ready.empty() && bench.chance(0.6)) {
            size_t f = ready[std::uniform_int_distribution<size_t>(0, ready.size() - 1)(bench.random)];
            drive_result(bench, feeds[f].slot, events[f].results[feeds[f].next]);
            bench.dut->eval();
            bool taken = bench.dut->res_ready;
            uint64_t c = bench.cycle;
            while (bench.cycle == c)
                bench.step();
            bench.dut->res_valid = 0;
            bench.dut->eval();
            if (taken)
                ++feeds[f].next;
        } else {
            bench.step();
        }
        if (opened == events.size() && bench.releases.size() == events.size())
            break;
    }
    bench.run_cycles(600);

    if (bench.releases.size() != events.size())
        fail("events", std::to_string(bench.releases.size()) + " trailers of " + std::to_string(events.size()) +
                           " events left");
    long expected_drops = o.plant == "fit" ? 1 : 0;
    if (bench.build_drops != expected_drops)
        fail("fit", std::to_string(bench.build_drops) + " packets did not fit their region");

    // With the transmit domain down every packet, trailers included, is counted on tx_drop
    if (o.tx_down) {
        long packets = 0;
        for (const ModelEvent& e : events)
            for (const OutputWord& w : expected_words(e, 0))
                packets += w.control == 0x80;
        if (o.plant == "drop")
            --packets;
        if (!bench.words.empty())
            fail("drop", std::to_string(bench.words.size()) + " words reached the link while it was down");
        if (bench.tx_drops != packets)
            fail("drop", std::to_string(bench.tx_drops) + " packets counted on tx_drop, " + std::to_string(packets) +
                             " discarded");
        std::printf("drop: %zu events, %ld packets discarded, %ld counted\n", events.size(), packets, bench.tx_drops);
        return;
    }

    auto by_event = split_by_event(bench.words);
    size_t entries = 0, deferred = 0, second = 0;
    for (const ModelEvent& e : events) {
        compare_event("words", e, by_event[e.number], 0, o);
        entries += e.fit.momenta.size();
        for (const ReportedTrack& t : e.fit.momenta)
            second += t.vertex != t.nearest;
        for (const ParsedPacket& p : parse_output(by_event[e.number]))
            if (p.type == deferred_packet)
                ++deferred;
    }

    // Within an event the vertex packets come first, then the deferred packets, then the trailer
    std::map<uint16_t, int> stage;
    for (const Bench::Word& w : bench.words)
        if (w.kind == 1) {
            uint16_t number = uint16_t(w.data >> 32);
            int type = int((w.data >> 48) & 0xff);
            if (type < stage[number])
                fail("order", "event " + std::to_string(number) + " packet type " + std::to_string(type) +
                                  " after type " + std::to_string(stage[number]));
            stage[number] = std::max(stage[number], type);
        }
    compare_lanes(bench, o);
    std::printf("events: %zu events, %zu words, %zu momenta (%zu with the second seed), %zu deferred packets, "
                "%llu core clocks\n", events.size(), bench.words.size(), entries, second, deferred,
                (unsigned long long)bench.cycle);
    if (o.second_first && deferred == 0)
        fail("deferred", "the two-seed run produced no deferred packet");
}

// DEADLINE TEST
// Event A is opened and left unfinished behind event B's packets. Its deadline must bring its
// flagged trailer out behind at most one packet.
void test_deadline(const Options& o, const fixed::FixedResolutionTable& table)
{
    Setup s = setup(o);
    Generator generator(s.generator);
    Bench bench(o, table);
    bench.reset();
    ModelEvent a = make_event(generator, s.seeds, s.config, table, bench.random, o.second_first);
    ModelEvent b = make_event(generator, s.seeds, s.config, table, bench.random, o.second_first);

    open_event(bench, 0, a);
    open_event(bench, 1, b);

    // A gets the results of its first two vertices to end, B all of its results
    size_t a_stop = 0;
    int ended = 0;
    for (; a_stop < a.results.size() && ended < 2; ++a_stop)
        if (a.results[a_stop].kind == 1)
            ++ended;
    auto feed = [&](int slot, const ModelEvent& e, size_t count) {
        for (size_t i = 0; i < count;) {
            drive_result(bench, slot, e.results[i]);
            bench.dut->eval();
            bool taken = bench.dut->res_ready;
            uint64_t c = bench.cycle;
            while (bench.cycle == c)
                bench.step();
            if (taken)
                ++i;
        }
        bench.dut->res_valid = 0;
        bench.dut->eval();
    };
    feed(0, a, a_stop);
    feed(1, b, b.results.size());
    bench.run_cycles(o.delay);

    // Deadline of A
    size_t words_before = bench.words.size();
    uint64_t deadline_cycle = bench.cycle;
    uint64_t deadline_ps = bench.time_ps;
    bench.dut->deadline_valid = 1;
    bench.dut->deadline_slot = 0;
    bench.dut->eval();
    uint64_t c = bench.cycle;
    while (bench.cycle == c)
        bench.step();
    bench.dut->deadline_valid = 0;
    bench.dut->eval();
    while (bench.releases.size() < 2 && bench.cycle < deadline_cycle + 20000)
        bench.step();
    bench.run_cycles(600);

    // Packets started after the deadline and before A's trailer
    int started = 0;
    bool trailer = false;
    size_t trailer_end_index = 0;
    uint16_t status_field = 0;
    for (size_t i = words_before; i < bench.words.size(); ++i) {
        const Bench::Word& w = bench.words[i];
        if (w.kind != 1)
            continue;
        if (uint16_t(w.data >> 32) == a.number && ((w.data >> 48) & 0xff) == 3) {
            trailer = true;
            status_field = uint16_t(w.data);
            trailer_end_index = i + 1;
            break;
        }
        ++started;
    }
    int allowed = o.plant == "deadline" ? 0 : 1;
    if (!trailer)
        fail("deadline", "no trailer for the timed-out event");
    if (started > allowed)
        fail("deadline", std::to_string(started) + " packets started between the deadline and the trailer");

    // Trailer flags
    auto by_event = split_by_event(bench.words);
    int sent_a = 0;
    for (const ParsedPacket& p : parse_output(by_event[a.number]))
        if (p.type == vertex_packet)
            ++sent_a;
    bool overflow = false;
    for (const BitExactVertex& v : a.fit.vertices)
        overflow |= v.candidates.overflow();
    uint16_t want = uint16_t(status::timed_out | (sent_a < int(a.fit.vertices.size()) ? status::packets_dropped : 0) |
                             (overflow ? status::candidate_overflow : 0) | (a.fit.vertices.size() & 15));
    if (status_field != want)
        fail("deadline", "trailer status " + std::to_string(status_field) + ", expected " + std::to_string(want));

    // B is unaffected
    compare_event("words", b, by_event[b.number], 0, o);

    // Time from the deadline to the last symbol of A's trailer at the lanes
    std::vector<uint64_t> times;
    std::vector<OutputWord> decoded = decode_lanes(bench, &times, o);
    compare_lanes(bench, o);
    if (trailer && trailer_end_index < times.size() + 0) {
        double ns = (times[trailer_end_index] - deadline_ps) / 1000.0;
        std::printf("deadline: %d packet(s) started after the deadline, trailer end at the lanes %.0f ns later\n",
                    started, ns);
    }
}

}  // namespace

int main(int argc, char** argv)
{
    Options o = parse(argc, argv);
    const fixed::FixedResolutionTable table = fixed::quantize_resolution(resolution_table());
    if (o.test == "events")
        test_events(o, table);
    else if (o.test == "deadline")
        test_deadline(o, table);
    else {
        std::fprintf(stderr, "unknown test %s\n", o.test.c_str());
        return 2;
    }
    if (failures) {
        std::printf("%d check(s) failed\n", failures);
        return 1;
    }
    std::printf("PASS %s\n", o.test.c_str());
    return 0;
}

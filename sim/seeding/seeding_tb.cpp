#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "Vseeding_lanes.h"
#include "Vseeding_lanes___024root.h"
#include "verilated.h"

#include "event.hpp"
#include "fit.hpp"
#include "fixed.hpp"
#include "seeding.hpp"

using namespace vtx;

// Internal signals of seeding_top made public by probes.vlt
#define CORE(name) root->seeding_lanes__DOT__core__DOT__##name

namespace {

// BIT VECTORS
struct Bits {
    std::vector<uint32_t> words;
    explicit Bits(int width = 0) : words((width + 31) / 32, 0u) {}

    bool bit(int i) const { return (words[i / 32] >> (i % 32)) & 1u; }
    void set_bit(int i, bool v)
    {
        if (v)
            words[i / 32] |= 1u << (i % 32);
        else
            words[i / 32] &= ~(1u << (i % 32));
    }
    uint64_t get(int low, int count) const
    {
        uint64_t value = 0;
        for (int i = 0; i < count; ++i)
            if (bit(low + i))
                value |= uint64_t(1) << i;
        return value;
    }
    void set(int low, int count, uint64_t value)
    {
        for (int i = 0; i < count; ++i)
            set_bit(low + i, (value >> i) & 1u);
    }
    template <size_t N>
    void set_words(int low, int count, const std::array<uint32_t, N>& source)
    {
        for (int i = 0; i < count; ++i)
            set_bit(low + i, (source[i / 32] >> (i % 32)) & 1u);
    }
    bool operator==(const Bits& o) const { return words == o.words; }
    bool operator!=(const Bits& o) const { return words != o.words; }
};

template <typename Wide>
void load(Wide& target, const Bits& bits)
{
    for (size_t i = 0; i < bits.words.size(); ++i)
        target[i] = bits.words[i];
}

template <typename Wide>
Bits read(const Wide& source, int width)
{
    Bits bits(width);
    for (size_t i = 0; i < bits.words.size(); ++i)
        bits.words[i] = source[i];
    return bits;
}

// LAYOUTS
constexpr int state_w = fixed::state_bits;    // 198
constexpr int upd_w = fixed::update_bits;     // 192
constexpr int cut_w = 14;
constexpr int pay_w = state_w;
constexpr int rec_w = 3 + 8 + upd_w + 16 + 4 + 16 + 16 + 16 + 6;
constexpr int params_w = state_w + cut_w + 48;
constexpr int work_w = 2 + 3 + 16 + 3 + 8 + pay_w;
constexpr int result_tail = 1;                // head buffer below the overflow flags
constexpr int result_w = 3 + 4 + 48 + 8 + result_tail;

// A result offered this many clocks before the last request of the event ahead of it counts as
// waiting for the rate check. The margin covers the issue and output stages of dispatch.
constexpr int rate_lead = 8;

enum Kind { OPEN = 0, UPDATE = 1, CLOSE = 2 };

struct Work {
    int kind = 0, slot = 0, evt = 0, vtx = 0, trk = 0;
    Bits payload{pay_w};
};

Work unpack_work(const Bits& b)
{
    Work w;
    w.payload = Bits(pay_w);
    for (int i = 0; i < pay_w; ++i)
        w.payload.set_bit(i, b.bit(i));
    w.trk = int(b.get(pay_w, 8));
    w.vtx = int(b.get(pay_w + 8, 3));
    w.evt = int(b.get(pay_w + 11, 16));
    w.slot = int(b.get(pay_w + 27, 3));
    w.kind = int(b.get(pay_w + 30, 2));
    return w;
}

// OPTIONS
struct Options {
    int events = 24;
    uint64_t seed = 1;
    std::string load = "full";   // full, paired, random, overflow, ties, crowded
    int near_window = -1;        // z0 LSB, model default when negative
    int second_window = -1;
    std::string plant;           // seeds, list, overflow, stream, table, deadline, reuse, timing, rate, reset, sweep
    int deadline_event = -1;     // event whose work the binder never takes
    double ready = 0.9;
    double open_refusal = 0.2;   // chance that the binder holds back a waiting OPEN in a clock
    int rate_slack = -1;         // clocks allowed beyond one request a clock, no rate check when negative
    int spacing = 320;           // core clocks between event openings
    bool trace = false;          // print every request taken, with its clock
    bool lowest_slot = false;    // open every event on the lowest free slot
    int reset_event = -1;        // reset 100 clocks after this event opens
    int late_trailer_event = -1; // trailer held back to the clock of this event's deadline
    bool lanes = false;          // work goes through the lane binder to lanes played here
    bool open_sweep = false;     // deadline aborts swept over the OPEN phase of one repeated event
};

Options parse(int argc, char** argv)
{
    Options o;
    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        auto value = [&](const char* name) -> const char* {
            size_t n = std::string(name).size();
            return a.compare(0, n, name) == 0 ? a.c_str() + n : nullptr;
        };
        if (const char* v = value("--events="))
            o.events = std::atoi(v);
        else if (const char* v = value("--seed="))
            o.seed = std::strtoull(v, nullptr, 10);
        else if (const char* v = value("--load="))
            o.load = v;
        else if (const char* v = value("--plant="))
            o.plant = v;
        else if (const char* v = value("--deadline-event="))
            o.deadline_event = std::atoi(v);
        else if (const char* v = value("--ready="))
            o.ready = std::atof(v);
        else if (const char* v = value("--open-refusal="))
            o.open_refusal = std::atof(v);
        else if (const char* v = value("--rate-slack="))
            o.rate_slack = std::atoi(v);
        else if (a == "--trace")
            o.trace = true;
        else if (a == "--lowest-slot")
            o.lowest_slot = true;
        else if (const char* v = value("--spacing="))
            o.spacing = std::atoi(v);
        else if (const char* v = value("--near-window="))
            o.near_window = std::atoi(v);
        else if (const char* v = value("--second-window="))
            o.second_window = std::atoi(v);
        else if (const char* v = value("--reset-event="))
            o.reset_event = std::atoi(v);
        else if (const char* v = value("--late-trailer-event="))
            o.late_trailer_event = std::atoi(v);
        else if (a == "--lanes")
            o.lanes = true;
        else if (a == "--open-sweep")
            o.open_sweep = o.lanes = true;
        else {
            std::fprintf(stderr, "unknown option %s\n", a.c_str());
            std::exit(2);
        }
    }
    return o;
}

// EXPECTED EVENT
struct Expected {
    uint16_t number = 0;
    std::vector<InputTrack> tracks;
    Assignment assignment;
    std::vector<Work> stream;
};

// Tracks built to give many peaks, ties and candidate overflow
std::vector<InputTrack> random_tracks(Random& random, bool overflow, bool crowded = false)
{
    std::vector<InputTrack> tracks;
    int count = 60 + random.below(85);
    int positions = overflow ? 2 : crowded ? 40 + random.below(40) : 4 + random.below(40);
    std::vector<int> centre(positions);
    for (int& c : centre)
        c = random.below(256);
    std::vector<int> index(max_tracks);
    for (int i = 0; i < max_tracks; ++i)
        index[i] = i;
    for (int i = max_tracks - 1; i > 0; --i)
        std::swap(index[i], index[random.below(i + 1)]);
    for (int i = 0; i < count; ++i) {
        InputTrack t;
        t.index = index[i];
        int bin = std::clamp(centre[random.below(positions)] + random.below(5) - 2, 0, 255);
        t.word.z0 = int16_t(((bin - 128) << 8) + random.below(256));
        t.word.qinvpt = int16_t(random.below(65536) - 32768);
        if (random.below(4) == 0)
            t.word.qinvpt = int16_t(random.below(4000) - 2000);
        t.word.phi0 = uint16_t(random.below(65536));
        t.word.cot = int16_t(random.below(16384) - 8192);
        t.word.d0 = int16_t(random.below(400) - 200);
        t.word.rbin = uint8_t(random.below(64));
        tracks.push_back(t);
    }
    std::sort(tracks.begin(), tracks.end(), [](const InputTrack& a, const InputTrack& b) { return a.index < b.index; });
    return tracks;
}

// Heavy seed bins with light tracks on the midpoints between seeds and on the window edges
std::vector<InputTrack> tie_tracks(Random& random, const SeedConfig& config)
{
    std::vector<int> seeds;
    int count = 2 + random.below(7);
    for (int bin = 1 + random.below(40); int(seeds.size()) < count && bin < 255; bin += 3 + random.below(30))
        seeds.push_back(bin);
    auto centre = [](int bin) { return (bin - 128) * 256 + 128; };
    auto clamp16 = [](int z) { return int16_t(std::clamp(z, -32768, 32767)); };

    std::vector<int> index(max_tracks);
    for (int i = 0; i < max_tracks; ++i)
        index[i] = i;
    for (int i = max_tracks - 1; i > 0; --i)
        std::swap(index[i], index[random.below(i + 1)]);

    std::vector<InputTrack> tracks;
    auto add = [&](int z, int16_t qinvpt) {
        InputTrack t;
        t.index = index[tracks.size()];
        t.word.z0 = clamp16(z);
        t.word.qinvpt = qinvpt;
        t.word.phi0 = uint16_t(random.below(65536));
        t.word.cot = int16_t(random.below(16384) - 8192);
        t.word.d0 = int16_t(random.below(400) - 200);
        t.word.rbin = uint8_t(random.below(64));
        tracks.push_back(t);
    };
    for (int bin : seeds)
        for (int k = 5 + random.below(3); k > 0; --k)
            add((bin - 128) * 256 + random.below(256), int16_t(random.below(4000) - 2000));
    int total = 100 + random.below(max_tracks - 99);
    while (int(tracks.size()) < total) {
        int a = seeds[random.below(int(seeds.size()))];
        int z = centre(a);
        switch (random.below(4)) {
        case 0: {
            int b = seeds[random.below(int(seeds.size()))];
            z = 128 * (a + b - 255) + random.below(5) - 2;
            break;
        }
        case 1:
            z += (random.below(2) ? 1 : -1) * config.near_window + random.below(3) - 1;
            break;
        case 2:
            z += (random.below(2) ? 1 : -1) * config.second_window + random.below(3) - 1;
            break;
        default:
            z += random.below(5) - 2;
        }
        add(z, -32768);
    }
    std::sort(tracks.begin(), tracks.end(), [](const InputTrack& a, const InputTrack& b) { return a.index < b.index; });
    return tracks;
}

// Dispatch order of the schedule model with the OPEN holding the work port
std::vector<Work> expected_stream(const Expected& e, const Bits& open_payload, const fixed::FixedResolutionTable& table,
                                  uint16_t cut)
{
    std::vector<Work> out;
    const auto& vertices = e.assignment.vertices;
    int count = int(vertices.size());
    std::vector<int> order(count);
    for (int v = 0; v < count; ++v)
        order[v] = v;
    std::stable_sort(order.begin(), order.end(),
                     [&](int a, int b) { return vertices[a].tracks.size() > vertices[b].tracks.size(); });
    std::vector<const TrackWord*> by_index(max_tracks, nullptr);
    for (const InputTrack& t : e.tracks)
        by_index[t.index] = &t.word;

    for (int v : order) {
        Work w;
        w.kind = OPEN;
        w.evt = e.number;
        w.vtx = v;
        w.trk = int(vertices[v].tracks.size());
        w.payload = open_payload;
        out.push_back(w);
    }
    std::vector<size_t> sent(count, 0);
    std::vector<bool> closed(count, false);
    while (true) {
        int pick = -1;
        Kind kind = UPDATE;
        for (int v = 0; v < count && pick < 0; ++v)
            if (!closed[v] && sent[v] == vertices[v].tracks.size()) {
                pick = v;
                kind = CLOSE;
            }
        if (pick < 0)
            for (int v = 0; v < count; ++v) {
                size_t left = vertices[v].tracks.size() - sent[v];
                if (left > 0 && (pick < 0 || left > vertices[pick].tracks.size() - sent[pick]))
                    pick = v;
            }
        if (pick < 0)
            break;
        Work w;
        w.kind = kind;
        w.evt = e.number;
        w.vtx = pick;
        if (kind == CLOSE) {
            closed[pick] = true;
        } else {
            int track = vertices[pick].tracks[sent[pick]++];
            w.trk = track;
            fixed::UpdatePayload payload = fixed::linearize(*by_index[track], table, cut);
            w.payload.set_words(0, upd_w, fixed::pack_update(payload));
        }
        out.push_back(w);
    }
    return out;
}

Bits track_record(int slot, const InputTrack& t, const fixed::FixedResolutionTable& table)
{
    Bits b(rec_w);
    fixed::UpdatePayload payload = fixed::linearize(t.word, table, 0);
    int at = 0;
    b.set(at, 6, t.word.rbin); at += 6;
    b.set(at, 16, uint16_t(t.word.cot)); at += 16;
    b.set(at, 16, t.word.phi0); at += 16;
    b.set(at, 16, uint16_t(t.word.qinvpt)); at += 16;
    b.set(at, 4, uint64_t(track_weight(t.word.qinvpt))); at += 4;
    b.set(at, 16, uint16_t(t.word.z0)); at += 16;
    b.set_words(at, upd_w, fixed::pack_update(payload)); at += upd_w;
    b.set(at, 8, uint64_t(t.index)); at += 8;
    b.set(at, 3, uint64_t(slot));
    return b;
}

// LANES
constexpr int lane_count = 4;
constexpr int context_count = 4;
constexpr int queue_depth = 64;
constexpr int default_deadline = 864;

enum ResultKind { UPDATE_DONE = 0, CLOSED = 1, ABORTED = 2 };

const char* kind_name(int kind)
{
    return kind == OPEN ? "OPEN" : kind == UPDATE ? "UPDATE" : kind == CLOSE ? "CLOSE" : "NONE";
}

// One OPEN written to a lane context, and what became of that context
struct Binding {
    int lane = 0, context = 0, gen = 0, slot = 0, evt = 0, vtx = 0;
    uint64_t open_cycle = 0;
    uint64_t close_cycle = 0;    // CLOSE written, 0 before
    bool aborted = false;        // abort with this generation handed to the lane
    bool returned = false;       // ABORTED taken back by the binder
};

struct LaneRequest {
    int kind = 0, gen = 0, binding = -1;
};

struct LaneResult {
    int kind = 0, context = 0, gen = 0, slot = 0, vtx = 0, binding = -1;
};

struct LaneContext {
    std::deque<LaneRequest> queue;
    int binding = -1;            // latest OPEN written here
};

struct Lane {
    LaneContext context[context_count];
    std::deque<LaneResult> results;
    int turn = 0;
};

// UPDATEs and CLOSEs of one vertex written to a context that its own OPEN did not open
struct Misroute {
    int count = 0;
    bool reported = false;
    std::string first;
};

// Latest deadline abort of a slot
struct SlotAbort {
    bool valid = false;
    bool reopened = false;       // next event opened on the slot
    bool checked = false;        // contexts of the aborted event checked
    uint64_t cycle = 0;
    int evt = 0;
};

// CHECK LOG
struct Log {
    std::map<std::string, int> failures;
    std::map<std::string, int> passes;
    void check(bool ok, const std::string& name, const char* what = "")
    {
        if (ok) {
            passes[name]++;
        } else {
            if (failures[name]++ < 5)
                std::printf("FAIL %s: %s\n", name.c_str(), what);
        }
    }
    template <typename... Args>
    void check(bool ok, const std::string& name, const char* format, Args... args)
    {
        if (ok) {
            passes[name]++;
            return;
        }
        char text[400];
        std::snprintf(text, sizeof text, format, args...);
        check(false, name, text);
    }
};

struct Running {
    int slot = -1;
    int event = -1;
    uint64_t stamp_cycle = 0;
    uint16_t stamp = 0;
    std::vector<Work> got;
    std::vector<uint64_t> got_cycle;
    int deadline = default_deadline;
    bool stream_done = false;
    bool table_done = false;
    bool aborted = false;
    uint64_t abort_cycle = 0;
    int table_next = 0;
    int table_returned = 0;
    bool seeds_checked = false;
    bool result_checked = false;
    uint64_t result_cycle = 0;        // first clock its assignment result was offered
    bool result_offered = false;
    uint64_t last_cycle = 0;          // last request taken
    uint64_t previous_last = 0;       // last request of the event dispatched before it
    int previous_event = -1;
    int planted_holds = 0;
    bool spoiled = false;             // opened while its slot was still being cleared after a reset
};

}  // namespace

int main(int argc, char** argv)
{
    Options opt = parse(argc, argv);
    Verilated::commandArgs(argc, argv);
    auto top = std::make_unique<Vseeding_lanes>();
    auto* root = top->rootp;
    Log log;

    // MODEL SETUP
    static const fixed::FixedResolutionTable table = fixed::quantize_resolution(resolution_table());
    fixed::BeamSpotRegisters beam = fixed::beam_spot_registers(BeamSpot{});
    fixed::LaneState open = fixed::open_state(beam);
    uint16_t cut = fixed::quantize_cut(default_chi2_cut);
    SeedConfig config = opt.load == "paired" ? double_assign_seed_config() : SeedConfig{};
    if (opt.near_window >= 0)
        config.near_window = uint16_t(opt.near_window);
    if (opt.second_window >= 0)
        config.second_window = uint16_t(opt.second_window);

    Bits open_payload(pay_w);
    open_payload.set_words(0, state_w, fixed::pack_state(open));

    Bits params(params_w);
    params.set(0, 16, config.second_window);
    params.set(16, 16, config.near_window);
    params.set(32, 16, config.threshold);
    params.set(48, cut_w, cut);
    params.set_words(48 + cut_w, state_w, fixed::pack_state(open));

    // EVENTS
    std::vector<Expected> events(opt.events);
    {
        GeneratorConfig g;
        g.seed = opt.seed;
        g.load = opt.load == "paired" ? Load::double_assign : Load::full;
        Generator generator(g);
        Random random(opt.seed * 7919 + 3);
        for (int e = 0; e < opt.events; ++e) {
            Expected& x = events[e];
            x.number = uint16_t(0xfff0 + e);   // crosses the 16-bit wrap
            if (opt.load == "random" || opt.load == "overflow") {
                x.tracks = random_tracks(random, opt.load == "overflow");
            } else if (opt.load == "crowded") {
                x.tracks = random_tracks(random, false, true);
            } else if (opt.load == "ties") {
                x.tracks = tie_tracks(random, config);
            } else {
                Event event = generator.next();
                x.tracks = inputs_of(event);
            }
            x.assignment = assign(x.tracks, config);
            x.stream = expected_stream(x, open_payload, table, cut);
        }
    }

    // OPEN PHASE SWEEP
    // The event with the most vertices is repeated. Event 0 is the reference, each odd event is
    // aborted at its own offset from the reference's first OPEN at the lanes, and the even event
    // after it must open again on the same slot.
    constexpr int sweep_before = 3;   // offsets start this many clocks before the first OPEN
    int sweep_points = 0;
    if (opt.open_sweep) {
        size_t best = 0;
        for (size_t e = 1; e < events.size(); ++e)
            if (events[e].assignment.vertices.size() > events[best].assignment.vertices.size())
                best = e;
        Expected chosen = events[best];
        sweep_points = int(chosen.assignment.vertices.size()) + sweep_before + 1;
        opt.events = 1 + 2 * sweep_points;
        events.assign(opt.events, chosen);
        for (int e = 0; e < opt.events; ++e) {
            events[e].number = uint16_t(0xfff0 + e);
            for (Work& w : events[e].stream)
                w.evt = events[e].number;
        }
        std::printf("open sweep: %zu vertices, %d abort offsets, %d events\n", chosen.assignment.vertices.size(),
                    sweep_points, opt.events);
    }

    // Planted faults in the expectation
    if (opt.plant == "seeds" && !events[0].assignment.vertices.empty())
        events[0].assignment.vertices[0].seed.bin ^= 1;
    if (opt.plant == "table")
        events[0].assignment.nearest[events[0].tracks[0].index] ^= 1;
    if (opt.plant == "stream") {
        for (Work& w : events[0].stream)
            if (w.kind == UPDATE) {
                w.payload.set_bit(5, !w.payload.bit(5));
                break;
            }
    }
    if (opt.plant == "list") {
        for (auto& v : events[0].assignment.vertices)
            if (v.tracks.size() >= 2) {
                std::swap(v.tracks[0], v.tracks[1]);
                break;
            }
    }
    if (opt.plant == "overflow")
        for (auto& e : events)
            for (auto& v : e.assignment.vertices)
                if (v.dropped > 0) {
                    v.dropped = 0;
                    goto planted;
                }
planted:

    // RESET
    uint64_t cycle = 0;
    auto tick = [&]() {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        ++cycle;
    };
    top->rst = 1;
    top->clk = 0;
    top->scrub_en = 1;
    load(top->params, params);
    top->deadline_clocks = 864;
    top->lanes_up = 1;
    for (int i = 0; i < 8; ++i)
        tick();
    top->rst = 0;

    // RUN
    Random random(opt.seed + 17);
    std::deque<std::pair<int, Bits>> feed[2];
    std::map<int, Running> running;   // by slot
    std::set<int> used_slots;
    int next_event = 0;
    int last_slot = 5;
    int finished_events = 0;
    uint64_t next_open = 240;         // a reset clears the tables of all six slots first
    int pending_complete = -1;        // slot waiting for its last track
    int table_slot = -1;
    std::deque<int> table_queue;
    int trailer_slot = -1;
    uint64_t seed_start = 0, assign_start = 0;
    int seed_slot = -1;
    bool seeds_seen = true, result_seen = true;
    int most_requests = 0;
    int worst_seed = 0, worst_assign = 0, worst_dispatch = 0;
    std::map<int, uint64_t> dispatch_start;
    std::map<int, int> dispatch_requests;
    int stall_open_clocks = 0;
    int max_slots_used = 0;
    uint64_t last_request_cycle = 0;
    int last_request_event = -1;
    std::set<int> aborted_events;
    int rate_events = 0;
    int worst_rate_excess = -1000;
    uint64_t reset_cycle = 0;         // 0 when no reset is due
    bool after_reset = false;         // the next event is opened in the first clock after the reset
    int lost_events = 0;
    std::deque<int> trailers;         // slots whose trailer is due, one a clock
    int late_slot = -1;
    uint64_t late_cycle = 0;
    bool late_sent = false;
    uint64_t limit = 2000 + uint64_t(opt.events) * (opt.spacing + 900);

    // Lane side
    Lane lanes[lane_count];
    std::vector<Binding> bindings;
    std::map<std::pair<int, int>, std::map<int, int>> opened;   // (slot, event number): vertex to binding
    SlotAbort slot_abort[6];
    std::map<std::tuple<int, int, int>, Misroute> misroutes;    // by slot, event number and vertex
    std::vector<int> event_slot(opt.events, -1);
    int work_dropped = 0;
    int reopened_checked = 0;

    // Reference schedule of the sweep, clocks counted from the stamp
    std::vector<Work> reference;
    std::vector<int64_t> reference_at;
    bool reference_ready = false;
    int64_t first_open = 0, last_open = 0;
    int sweep_aborts = 0, sweep_aligned = 0, sweep_in_phase = 0, sweep_before_open = 0;

    auto holder = [&](int slot, int vtx, int evt) {
        for (int i = int(bindings.size()) - 1; i >= 0; --i) {
            const Binding& b = bindings[i];
            if (b.slot == slot && b.vtx == vtx && b.evt != evt && lanes[b.lane].context[b.context].binding == i &&
                !b.returned) {
                char text[160];
                std::snprintf(text, sizeof text,
                              ", lane %d context %d still holds event %d vertex %d opened at clock %llu", b.lane,
                              b.context, b.evt, b.vtx, (unsigned long long)b.open_cycle);
                return std::string(text);
            }
        }
        return std::string();
    };

    // Every context opened for the aborted event, before or after the abort, must be aborted with its
    // own generation and return ABORTED. One that took its CLOSE before the abort is finished.
    auto check_unbound = [&](int slot) {
        SlotAbort& a = slot_abort[slot];
        if (!a.valid || a.checked)
            return;
        a.checked = true;
        for (const Binding& b : bindings) {
            if (b.slot != slot || b.evt != a.evt || (b.close_cycle != 0 && b.close_cycle <= a.cycle))
                continue;
            log.check(b.aborted, "unbound",
                      "slot %d vertex %d: lane %d context %d generation %d, opened at clock %llu, got no abort after "
                      "the abort at clock %llu",
                      slot, b.vtx, b.lane, b.context, b.gen, (unsigned long long)b.open_cycle,
                      (unsigned long long)a.cycle);
            if (b.aborted)
                log.check(b.returned, "unbound",
                          "slot %d vertex %d: lane %d context %d generation %d, opened at clock %llu, aborted but "
                          "returned no ABORTED",
                          slot, b.vtx, b.lane, b.context, b.gen, (unsigned long long)b.open_cycle);
        }
    };

    while (finished_events + lost_events < opt.events && cycle < limit) {
        // Inputs for this clock
        top->open_valid = 0;
        top->complete_valid = 0;
        top->trailer_valid = 0;
        top->table_en = 0;
        top->trk_valid = 0;

        // Open the next event on the next free slot in turn, or on the lowest one
        if (next_event < opt.events && (cycle >= next_open || after_reset) && pending_complete < 0) {
            int free = top->free;
            int slot = -1;
            for (int k = 1; k <= 6 && slot < 0; ++k) {
                int s = opt.lowest_slot ? k - 1 : (last_slot + k) % 6;
                if (((free >> s) & 1) && !running.count(s))
                    slot = s;
            }
            if (slot >= 0) {
                top->open_valid = 1;
                top->open_slot = slot;
                top->open_evt = events[next_event].number;
                Running r;
                r.slot = slot;
                r.event = next_event;
                r.spoiled = after_reset;
                if (opt.open_sweep && next_event % 2 == 1) {
                    log.check(reference_ready, "sweep", "reference event not dispatched before the sweep began");
                    r.deadline = int(first_open) + (next_event - 1) / 2 - sweep_before;

                    // Planted sweep fault: every abort lands among the UPDATEs
                    if (opt.plant == "sweep")
                        r.deadline += 40;
                }
                top->deadline_clocks = r.deadline;
                event_slot[next_event] = slot;
                if (opt.lanes) {
                    check_unbound(slot);
                    slot_abort[slot].reopened = true;
                }
                after_reset = false;
                running[slot] = r;
                if (next_event == opt.reset_event)
                    reset_cycle = cycle + 100;
                last_slot = slot;
                used_slots.insert(slot);
                for (const InputTrack& t : events[next_event].tracks)
                    feed[t.index / 72].push_back({slot, track_record(slot, t, table)});
                for (int g = 0; g < 2; ++g)
                    std::shuffle(feed[g].begin(), feed[g].end(), std::mt19937(uint32_t(opt.seed + next_event + g)));
                pending_complete = slot;
                ++next_event;
                next_open = cycle + opt.spacing;
                max_slots_used = std::max(max_slots_used, int(running.size()));
            }
        }

        // Tracks, at most one per group and clock
        uint8_t valid = 0;
        if (!top->open_valid)
            for (int g = 0; g < 2; ++g)
                if (!feed[g].empty() && random.uniform() < 0.6) {
                    load(top->trk[g], feed[g].front().second);
                    feed[g].pop_front();
                    valid |= uint8_t(1u << g);
                }
        top->trk_valid = valid;
        if (pending_complete >= 0 && feed[0].empty() && feed[1].empty() && valid == 0 && !top->open_valid) {
            top->complete_valid = 1;
            top->complete_slot = pending_complete;
            top->complete_status = 0;
            top->complete_stamp = top->now;
            running[pending_complete].stamp = top->now;
            running[pending_complete].stamp_cycle = cycle;
            pending_complete = -1;
        }

        // Binder: the planted deadline event is never taken
        bool ready = random.uniform() < opt.ready;
        if (top->work_valid) {
            Bits word = read(top->work, work_w);
            Work w = unpack_work(word);
            if (running.count(w.slot) && running[w.slot].event == opt.deadline_event)
                ready = false;
            if (w.kind == OPEN && opt.open_refusal > 0 && random.uniform() < opt.open_refusal)
                ready = false;

            // Planted rate fault: three clocks held in the middle of every event
            if (opt.plant == "rate" && running.count(w.slot)) {
                Running& r = running[w.slot];
                if (r.got.size() == 20 && r.planted_holds < 3) {
                    ready = false;
                    ++r.planted_holds;
                }
            }
        }
        top->work_ready = ready;

        // Vertex table reads, one per clock
        if (table_slot < 0 && !table_queue.empty()) {
            table_slot = table_queue.front();
            table_queue.pop_front();
        }
        if (table_slot >= 0 && running[table_slot].table_next < max_tracks) {
            top->table_en = 1;
            top->table_slot = table_slot;
            top->table_trk = running[table_slot].table_next++;
        }

        // Trailer
        if (trailer_slot >= 0) {
            trailers.push_back(trailer_slot);
            trailer_slot = -1;
        }
        if (late_slot >= 0 && cycle == late_cycle) {
            top->trailer_valid = 1;
            top->trailer_slot = late_slot;
            trailer_slot = late_slot;
            late_slot = -1;
            late_sent = true;
        } else if (!trailers.empty()) {
            top->trailer_valid = 1;
            top->trailer_slot = trailers.front();
            trailer_slot = trailers.front();
            trailers.pop_front();
        }

        // Lanes: one request a clock per lane, every abort taken at once
        if (opt.lanes) {
            uint32_t full = 0, empty = 0, valid_results = 0;
            uint32_t kinds = 0, contexts = 0, gens = 0, slots = 0, vertices = 0;
            for (int l = 0; l < lane_count; ++l) {
                for (int c = 0; c < context_count; ++c) {
                    const LaneContext& context = lanes[l].context[c];
                    full |= uint32_t(context.queue.size() >= queue_depth) << (l * context_count + c);
                    empty |= uint32_t(context.queue.empty()) << (l * context_count + c);
                }
                if (!lanes[l].results.empty()) {
                    const LaneResult& result = lanes[l].results.front();
                    valid_results |= 1u << l;
                    kinds |= uint32_t(result.kind) << (2 * l);
                    contexts |= uint32_t(result.context) << (2 * l);
                    gens |= uint32_t(result.gen) << (4 * l);
                    slots |= uint32_t(result.slot) << (3 * l);
                    vertices |= uint32_t(result.vtx) << (3 * l);
                }
            }
            top->bind_lanes = 1;
            top->lane_up = 0xf;
            top->lane_ctx_full = full;
            top->lane_ctx_empty = empty;
            top->lane_abort_ready = 0xf;
            top->lane_res_valid = valid_results;
            top->lane_res_kind = kinds;
            top->lane_res_ctx = contexts;
            top->lane_res_gen = gens;
            top->lane_res_slot = slots;
            top->lane_res_vtx = vertices;
        }

        top->eval();

        // OBSERVE
        if (top->trailer_valid) {
            running.erase(trailer_slot);
            ++finished_events;
            trailer_slot = -1;
        }

        if (CORE(seed_valid) && CORE(seed_ready)) {
            seed_start = cycle;
            seeds_seen = false;
            seed_slot = CORE(seed_slot);
        }
        if (CORE(seeds_valid) && !seeds_seen) {
            seeds_seen = true;
            worst_seed = std::max(worst_seed, int(cycle - seed_start));
        }
        if (CORE(result_valid) && !result_seen) {
            result_seen = true;
            worst_assign = std::max(worst_assign, int(cycle - assign_start));
        }
        if (CORE(seeds_valid) && CORE(seeds_ready)) {
            int slot = CORE(seeds_slot);
            assign_start = cycle;
            result_seen = false;
            if (running.count(slot) && slot == seed_slot) {
                Running& r = running[slot];
                const Assignment& a = events[r.event].assignment;
                int count = CORE(seeds_count);
                bool ok = count == int(a.vertices.size());
                for (int v = 0; v < count && ok; ++v) {
                    int bin = int((CORE(seeds_bin) >> (8 * v)) & 0xff);
                    ok = bin == a.vertices[v].seed.bin;
                }
                log.check(ok, "seeds", "seed count or bins differ from the model");
                r.seeds_checked = true;
            }
        }
        if (CORE(result_valid)) {
            uint64_t packed = CORE(result);
            Bits result(result_w);
            result.words[0] = uint32_t(packed);
            result.words[1] = uint32_t(packed >> 32);
            int slot = int(result.get(result_tail + 8 + 48 + 4, 3));
            if (running.count(slot) && !running[slot].result_offered) {
                running[slot].result_offered = true;
                running[slot].result_cycle = cycle;
            }
        }
        if (CORE(result_valid) && CORE(result_ready)) {
            uint64_t packed = CORE(result);
            Bits result(result_w);
            result.words[0] = uint32_t(packed);
            result.words[1] = uint32_t(packed >> 32);
            int slot = int(result.get(result_tail + 8 + 48 + 4, 3));
            if (running.count(slot)) {
                Running& r = running[slot];
                const Assignment& a = events[r.event].assignment;
                bool ok = true;
                for (size_t v = 0; v < a.vertices.size(); ++v) {
                    int offered = int(result.get(result_tail + 8 + 6 * int(v), 6));
                    bool overflow = result.bit(result_tail + int(v));
                    ok = ok && offered == int(a.vertices[v].tracks.size()) && overflow == a.vertices[v].overflow();
                }
                log.check(ok, "overflow", "offered count or overflow flag differs from the model");
                r.result_checked = true;
                dispatch_start[slot] = cycle;
                dispatch_requests[slot] = 0;
            }
        }

        if (top->work_valid && top->work_accept) {
            Work w = unpack_work(read(top->work, work_w));
            if (opt.trace)
                std::printf("work %llu %d %d %d %d\n", (unsigned long long)cycle, w.slot, w.kind, w.vtx, w.trk);
            if (running.count(w.slot)) {
                Running& r = running[w.slot];
                if (r.got.empty()) {
                    r.previous_event = last_request_event;
                    r.previous_last = last_request_cycle;
                }
                r.got.push_back(w);
                r.got_cycle.push_back(cycle);
                r.last_cycle = cycle;
                last_request_cycle = cycle;
                last_request_event = r.event;
                dispatch_requests[w.slot]++;
            } else {
                log.check(false, "stream", "request for a slot with no open event");
            }
        }
        if (top->work_valid && !top->work_accept) {
            Work w = unpack_work(read(top->work, work_w));
            if (w.kind == OPEN)
                ++stall_open_clocks;
        }

        if (opt.lanes) {
            // Requests written to a lane
            for (int l = 0; l < lane_count; ++l) {
                if (!((top->lane_req_valid >> l) & 1))
                    continue;
                int kind = int((top->lane_req_kind >> (2 * l)) & 3);
                int ctx = int((top->lane_req_ctx >> (2 * l)) & 3);
                int gen = int((top->lane_req_gen >> (4 * l)) & 15);
                int slot = int((top->lane_req_slot >> (3 * l)) & 7);
                int evt = int((top->lane_req_evt >> (16 * l)) & 0xffff);
                int vtx = int((top->lane_req_vtx >> (3 * l)) & 7);
                LaneContext& context = lanes[l].context[ctx];

                const SlotAbort& a = slot_abort[slot < 6 ? slot : 0];
                log.check(!(a.valid && cycle > a.cycle && (evt == a.evt || !a.reopened)), "aborted",
                          "slot %d vertex %d: %s of event %d written to lane %d context %d at clock %llu, after the "
                          "abort at clock %llu",
                          slot, vtx, kind_name(kind), evt, l, ctx, (unsigned long long)cycle,
                          (unsigned long long)a.cycle);

                if (kind == OPEN) {
                    Binding b;
                    b.lane = l;
                    b.context = ctx;
                    b.gen = gen;
                    b.slot = slot;
                    b.evt = evt;
                    b.vtx = vtx;
                    b.open_cycle = cycle;
                    context.binding = int(bindings.size());
                    opened[{slot, evt}][vtx] = context.binding;
                    bindings.push_back(b);
                } else {
                    int held = context.binding;
                    bool same = held >= 0 && bindings[held].gen == gen && bindings[held].slot == slot &&
                                bindings[held].evt == evt && bindings[held].vtx == vtx;
                    Misroute& m = misroutes[{slot, evt, vtx}];
                    if (!same && m.count++ == 0) {
                        char text[200] = "";
                        int n = std::snprintf(text, sizeof text,
                                              "%s to lane %d context %d generation %d at clock %llu, which holds ",
                                              kind_name(kind), l, ctx, gen, (unsigned long long)cycle);
                        if (held >= 0)
                            std::snprintf(text + n, sizeof text - n,
                                          "event %d vertex %d generation %d opened at clock %llu", bindings[held].evt,
                                          bindings[held].vtx, bindings[held].gen,
                                          (unsigned long long)bindings[held].open_cycle);
                        else
                            std::snprintf(text + n, sizeof text - n, "no OPEN");
                        m.first = text;
                    }
                    if (kind == CLOSE && held >= 0)
                        bindings[held].close_cycle = cycle;
                }
                LaneRequest request;
                request.kind = kind;
                request.gen = gen;
                request.binding = context.binding;
                context.queue.push_back(request);
            }

            // Aborts handed to a lane, which drops the context's queue and answers ABORTED
            for (int l = 0; l < lane_count; ++l) {
                if (!((top->lane_abort_valid >> l) & 1))
                    continue;
                int ctx = int((top->lane_abort_ctx >> (2 * l)) & 3);
                int gen = int((top->lane_abort_gen >> (4 * l)) & 15);
                LaneContext& context = lanes[l].context[ctx];
                int held = context.binding;
                if (held >= 0 && bindings[held].gen == gen)
                    bindings[held].aborted = true;
                auto& queue = context.queue;
                queue.erase(std::remove_if(queue.begin(), queue.end(),
                                           [&](const LaneRequest& q) { return q.gen == gen; }),
                            queue.end());
                LaneResult result;
                result.kind = ABORTED;
                result.context = ctx;
                result.gen = gen;
                result.binding = held;
                if (held >= 0) {
                    result.slot = bindings[held].slot;
                    result.vtx = bindings[held].vtx;
                }
                lanes[l].results.push_back(result);
            }

            // Results taken by the binder
            for (int l = 0; l < lane_count; ++l) {
                if (lanes[l].results.empty() || !((top->lane_res_ready >> l) & 1))
                    continue;
                LaneResult result = lanes[l].results.front();
                lanes[l].results.pop_front();
                if (result.kind == ABORTED && result.binding >= 0 && bindings[result.binding].gen == result.gen)
                    bindings[result.binding].returned = true;
            }
            if (top->binder_drop_work)
                ++work_dropped;
        }

        if (top->abort_valid) {
            int slot = top->abort_slot;
            if (opt.lanes && slot < 6) {
                check_unbound(slot);
                slot_abort[slot] = SlotAbort();
                slot_abort[slot].valid = true;
                slot_abort[slot].cycle = cycle;
                slot_abort[slot].evt = top->abort_evt;
            }
            if (!running.count(slot))
                log.check(false, "deadline", "abort of a slot whose trailer has been sent");
            if (running.count(slot) && running[slot].spoiled) {
                // No tracks were taken, so the event goes straight to its trailer
                Running& r = running[slot];
                log.check(!r.aborted && cycle == r.stamp_cycle + (opt.plant == "reset" ? 2 : 1), "reset",
                          "event opened during the clear not aborted in the clock after its complete");
                log.check(r.got.empty() && !r.result_offered, "reset", "event opened during the clear was dispatched");
                r.aborted = true;
                r.stream_done = true;
                aborted_events.insert(r.event);
                trailers.push_back(slot);
            } else if (running.count(slot) && !running[slot].stream_done) {
                Running& r = running[slot];
                r.aborted = true;
                r.abort_cycle = cycle;
                aborted_events.insert(r.event);
                bool planned = r.event == opt.deadline_event || (opt.open_sweep && r.event % 2 == 1);
                uint64_t expected = r.stamp_cycle + r.deadline + (opt.plant == "deadline" ? 1 : 0);
                log.check(planned, "deadline", "abort of an event that was not held back");
                log.check(cycle == expected, "deadline", "abort not in the clock the deadline falls");
                // Everything sent must be a prefix of the expected stream
                const auto& exp = events[r.event].stream;
                bool prefix = r.got.size() <= exp.size();
                for (size_t i = 0; prefix && i < r.got.size(); ++i)
                    prefix = r.got[i].kind == exp[i].kind && r.got[i].vtx == exp[i].vtx;
                log.check(prefix, "deadline", "requests before the abort differ from the expected order");

                // Sweep point: requests up to the abort must follow the reference clock for clock
                if (opt.open_sweep && reference_ready && planned) {
                    int64_t at = int64_t(cycle - r.stamp_cycle);
                    size_t due = 0;
                    bool open_next = false;
                    for (size_t i = 0; i < reference.size(); ++i) {
                        due += reference_at[i] <= at;
                        open_next = open_next || (reference[i].kind == OPEN && reference_at[i] == at + 1);
                    }
                    bool aligned = due == r.got.size();
                    for (size_t i = 0; aligned && i < due; ++i)
                        aligned = r.got[i].kind == reference[i].kind && r.got[i].vtx == reference[i].vtx &&
                                  int64_t(r.got_cycle[i] - r.stamp_cycle) == reference_at[i];
                    bool in_phase = at >= first_open - 1 && at <= last_open;
                    ++sweep_aborts;
                    sweep_aligned += aligned;
                    sweep_in_phase += aligned && in_phase;
                    sweep_before_open += aligned && open_next;
                    std::printf("sweep: event %d aborted %+d clocks from the first OPEN, %zu requests passed, %s%s\n",
                                r.event, int(at - first_open), r.got.size(),
                                aligned ? "as the reference" : "NOT as the reference",
                                open_next ? ", one clock before an OPEN" : "");
                }
                r.stream_done = true;
                table_queue.push_back(slot);
            }
        }

        // Stream complete when the event leaves the dispatcher
        if (CORE(dispatch_finished)) {
            int slot = CORE(dispatch_slot);
            if (running.count(slot) && !running[slot].stream_done) {
                Running& r = running[slot];
                const auto& exp = events[r.event].stream;
                bool ok = r.got.size() == exp.size();
                size_t first = exp.size();
                for (size_t i = 0; i < std::min(exp.size(), r.got.size()); ++i) {
                    const Work& a = r.got[i];
                    const Work& b = exp[i];
                    if (a.kind != b.kind || a.vtx != b.vtx || a.trk != b.trk || a.evt != b.evt ||
                        a.payload != b.payload) {
                        ok = false;
                        first = std::min(first, i);
                    }
                }
                if (!ok)
                    std::printf("event %d: %zu requests, %zu expected, first difference at %zu\n", r.event,
                                r.got.size(), exp.size(), first);
                log.check(ok, "stream", "dispatched requests differ from the model");

                // Candidate lists, from the UPDATEs of each vertex
                const Assignment& a = events[r.event].assignment;
                bool lists = true;
                for (size_t v = 0; v < a.vertices.size(); ++v) {
                    std::vector<int> tracks;
                    for (const Work& w : r.got)
                        if (w.kind == UPDATE && w.vtx == int(v))
                            tracks.push_back(w.trk);
                    lists = lists && tracks == a.vertices[v].tracks;
                }
                log.check(lists, "list", "candidate list differs from the model");

                if (opt.open_sweep && r.event == 0) {
                    reference = r.got;
                    bool any = false;
                    for (size_t i = 0; i < r.got.size(); ++i) {
                        int64_t at = int64_t(r.got_cycle[i] - r.stamp_cycle);
                        reference_at.push_back(at);
                        if (r.got[i].kind == OPEN) {
                            first_open = any ? std::min(first_open, at) : at;
                            last_open = any ? std::max(last_open, at) : at;
                            any = true;
                        }
                    }
                    reference_ready = any;
                    std::printf("sweep: reference OPENs at %lld to %lld clocks after the stamp\n",
                                (long long)first_open, (long long)last_open);
                }

                // Every vertex opened on a lane by this event's own OPEN
                if (opt.lanes) {
                    int evt = events[r.event].number;
                    const auto& vertices = opened[{slot, evt}];
                    for (int v = 0; v < int(events[r.event].assignment.vertices.size()); ++v) {
                        log.check(vertices.count(v) > 0, "reopen",
                                  "slot %d vertex %d: event %d left dispatch at clock %llu with no OPEN written to a "
                                  "lane%s",
                                  slot, v, evt, (unsigned long long)cycle, holder(slot, v, evt).c_str());
                        Misroute& m = misroutes[{slot, evt, v}];
                        m.reported = true;
                        log.check(m.count == 0, "reopen",
                                  "slot %d vertex %d: %d UPDATE and CLOSE of event %d went to a context it did not "
                                  "open, the first %s",
                                  slot, v, m.count, evt, m.first.c_str());
                    }
                    const SlotAbort& a = slot_abort[slot];
                    if (a.valid && a.reopened && a.evt != evt)
                        ++reopened_checked;
                }
                log.check(r.seeds_checked && r.result_checked, "seeds", "event passed without its seeds");

                // Dispatch rate, for events whose result waited while the event before was still sent.
                // An abort of the event before stops its requests early, so the event after it is left out.
                if (opt.rate_slack >= 0 && r.previous_event >= 0 && !aborted_events.count(r.previous_event) &&
                    r.result_offered &&
                    r.result_cycle + rate_lead <= r.previous_last) {
                    int excess = int(r.last_cycle - r.previous_last) - int(r.got.size());
                    worst_rate_excess = std::max(worst_rate_excess, excess);
                    ++rate_events;
                    if (excess > opt.rate_slack)
                        std::printf("event %d: %zu requests sent in %d clocks after the event before\n", r.event,
                                    r.got.size(), int(r.last_cycle - r.previous_last));
                    log.check(excess <= opt.rate_slack, "rate", "dispatch slower than one request a clock");
                }
                if (int(r.got.size()) > most_requests || (int(r.got.size()) == most_requests &&
                                                         int(cycle - dispatch_start[slot]) > worst_dispatch)) {
                    most_requests = int(r.got.size());
                    worst_dispatch = int(cycle - dispatch_start[slot]);
                }
                r.stream_done = true;
                table_queue.push_back(slot);
            }
        }

        if (top->table_valid && table_slot >= 0) {
            Running& r = running[table_slot];
            int track = r.table_returned++;
            const Assignment& a = events[r.event].assignment;
            int nearest = top->table_nearest & 8 ? (top->table_nearest & 7) : -1;
            int second = top->table_second & 8 ? (top->table_second & 7) : -1;
            bool ok = nearest == a.nearest[track] && second == a.second[track];
            if (!ok)
                std::printf("event %d track %d: table %d %d, model %d %d\n", r.event, track, nearest, second,
                            a.nearest[track], a.second[track]);
            log.check(ok, "table", "vertex table differs from the model");
            if (r.table_returned == max_tracks) {
                r.table_done = true;
                if (r.event == opt.late_trailer_event) {
                    // The trailer lands in the clock of the deadline, which must then not abort the slot
                    late_slot = table_slot;
                    late_cycle = r.stamp_cycle + 864;
                    log.check(late_cycle > cycle, "deadline", "late trailer event finished after its deadline");
                } else {
                    trailer_slot = table_slot;
                }
                table_slot = -1;
            }
        }

        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        ++cycle;

        if (opt.lanes)
            for (Lane& lane : lanes)
                for (int k = 0; k < context_count; ++k) {
                    int c = (lane.turn + k) % context_count;
                    LaneContext& context = lane.context[c];
                    if (context.queue.empty())
                        continue;
                    LaneRequest request = context.queue.front();
                    context.queue.pop_front();
                    if (request.kind != OPEN) {
                        LaneResult result;
                        result.kind = request.kind == UPDATE ? UPDATE_DONE : CLOSED;
                        result.context = c;
                        result.gen = request.gen;
                        result.binding = request.binding;
                        if (request.binding >= 0) {
                            result.slot = bindings[request.binding].slot;
                            result.vtx = bindings[request.binding].vtx;
                        }
                        lane.results.push_back(result);
                    }
                    lane.turn = (c + 1) % context_count;
                    break;
                }

        // CORE RESET
        // Every open event is lost. The next event is opened in the first clock after the reset
        // on the lowest slot that was open, while its clear is still running, and the events after
        // it go on through the slots that were open, which must show no trace of the lost events.
        if (reset_cycle != 0 && cycle == reset_cycle) {
            int lowest = 6;
            for (const auto& [slot, r] : running) {
                lowest = std::min(lowest, slot);
                ++lost_events;
            }
            running.clear();
            for (auto& queue : feed)
                queue.clear();
            for (Lane& lane : lanes)
                lane = Lane();
            pending_complete = -1;
            table_slot = -1;
            table_queue.clear();
            trailers.clear();
            trailer_slot = -1;
            late_slot = -1;
            seeds_seen = result_seen = true;
            top->open_valid = 0;
            top->complete_valid = 0;
            top->trailer_valid = 0;
            top->table_en = 0;
            top->trk_valid = 0;
            top->work_ready = 0;
            top->rst = 1;
            for (int i = 0; i < 4; ++i)
                tick();
            top->rst = 0;
            last_slot = (lowest + 5) % 6;
            after_reset = true;
            reset_cycle = 0;
            std::printf("reset at clock %llu, %d events lost, next event on slot %d\n",
                        (unsigned long long)cycle, lost_events, lowest);
        }
    }

    // Clears finish and the last slots come free
    top->open_valid = 0;
    top->complete_valid = 0;
    top->trailer_valid = 0;
    top->table_en = 0;
    top->trk_valid = 0;
    for (int i = 0; i < 200; ++i)
        tick();

    // SUMMARY
    log.check(finished_events + lost_events == opt.events, "reuse", "not every event left its slot");
    if (opt.reset_event >= 0)
        log.check(lost_events > 0 && aborted_events.size() == 1, "reset", "no reset with events open, or no event opened during the clear");
    if (opt.late_trailer_event >= 0)
        log.check(late_sent, "deadline", "late trailer never sent");
    if (opt.rate_slack >= 0) {
        log.check(opt.ready >= 1.0 && opt.open_refusal <= 0.0, "rate", "rate check needs a binder that is always ready");
        log.check(rate_events >= opt.events / 2, "rate", "too few events found waiting for dispatch");
        std::printf("rate: %d events waited for dispatch, worst %d clocks beyond one request a clock\n",
                    rate_events, worst_rate_excess);
    }
    log.check(top->free == (opt.plant == "reuse" ? 0x1f : 0x3f), "reuse", "slots not all free at the end");
    log.check(opt.events <= 6 || opt.lowest_slot || used_slots.size() == 6, "reuse", "the pool was not cycled");
    if (opt.lanes) {
        for (int slot = 0; slot < 6; ++slot)
            check_unbound(slot);
        for (const auto& [key, m] : misroutes)
            if (!m.reported)
                log.check(m.count == 0, "reopen",
                          "slot %d vertex %d: %d UPDATE and CLOSE of event %d went to a context it did not open, "
                          "the first %s",
                          std::get<0>(key), std::get<2>(key), m.count, std::get<1>(key), m.first.c_str());
        std::printf("lanes: %zu contexts opened, %d work items dropped by the binder\n", bindings.size(),
                    work_dropped);
    }
    if (opt.open_sweep) {
        int last_offset = sweep_points - sweep_before - 1;
        std::printf("open sweep: %d aborts, %d as the reference, %d in the OPEN phase, %d one clock before an OPEN, "
                    "%d events checked after an abort on their slot\n",
                    sweep_aborts, sweep_aligned, sweep_in_phase, sweep_before_open, reopened_checked);
        log.check(reference_ready, "sweep", "reference event never dispatched");
        log.check(sweep_aborts == sweep_points, "sweep", "%d of %d sweep aborts seen", sweep_aborts, sweep_points);
        log.check(sweep_aligned == sweep_aborts, "sweep", "%d of %d aborts fell off the reference schedule",
                  sweep_aborts - sweep_aligned, sweep_aborts);
        log.check(last_open - first_open < last_offset, "sweep",
                  "sweep ends %d clocks after the first OPEN, not past the last OPEN at %lld", last_offset,
                  (long long)(last_open - first_open));
        log.check(sweep_before_open > 0, "sweep", "no abort landed one clock before an OPEN");
        for (int e = 1; e + 1 < opt.events; e += 2)
            log.check(event_slot[e + 1] == event_slot[e], "sweep",
                      "event %d opened on slot %d, not on slot %d of the aborted event %d", e + 1, event_slot[e + 1],
                      event_slot[e], e);
        log.check(reopened_checked == sweep_points, "sweep", "%d of %d events after an abort checked on their slot",
                  reopened_checked, sweep_points);
    }
    if (opt.deadline_event >= 0) {
        bool seen = false;
        for (int e = 0; e < opt.events; ++e)
            seen = seen || e == opt.deadline_event;
        log.check(seen && log.passes["deadline"] >= 3, "deadline", "planned deadline abort never came");
    }
    std::printf("events %d, clocks %llu, slots used %zu, most open %d\n", finished_events,
                (unsigned long long)cycle, used_slots.size(), max_slots_used);
    std::printf("peak search worst %d clocks, assignment scan worst %d clocks\n", worst_seed, worst_assign);
    std::printf("largest event %d requests dispatched in %d clocks\n", most_requests, worst_dispatch);
    std::printf("work port clocks held by a waiting OPEN %d\n", stall_open_clocks);
    bool failed = false;
    for (auto& [name, n] : log.passes)
        std::printf("check %-10s %d passed\n", name.c_str(), n);
    for (auto& [name, n] : log.failures) {
        std::printf("check %-10s %d FAILED\n", name.c_str(), n);
        failed = true;
    }
    std::printf(failed ? "RESULT FAIL\n" : "RESULT PASS\n");
    return failed ? 1 : 0;
}

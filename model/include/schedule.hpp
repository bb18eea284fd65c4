// Cycle-level schedule of events through the image, from the input pins to the output pins.
#pragma once

#include <array>
#include <cstdint>
#include <random>
#include <string>
#include <vector>

namespace vtx::schedule {

// TIME BASE
// One tick is 1/16.8 GHz (59.5 ps), the least common multiple of every clock in the
// model, so all edges fall on whole ticks and the clocks never drift against each other.
using Tick = int64_t;
constexpr Tick ticks_per_us = 16800;
constexpr Tick core_period = 175;     // 96 MHz
constexpr Tick lane_period = 224;     // 75 MHz
constexpr Tick symbol_period = 300;   // 56 Msymbol/s, also one bonded output word
constexpr Tick never = INT64_MAX / 4;

constexpr Tick from_ns(double ns) { return static_cast<Tick>(ns * ticks_per_us / 1000.0 + 0.5); }
constexpr double to_us(Tick ticks) { return static_cast<double>(ticks) / ticks_per_us; }

// PARAMETERS
struct Parameters {
    // input
    Tick event_period = from_ns(3200.0);
    Tick group_skew = 0;             // group 1 frame start after group 0
    Tick receiver_latency = from_ns(150.0);

    // core front end, in core clocks
    int unpack_latency = 12;         // linearization pipeline to the histogram write
    int histogram_close = 4;
    int peak_search = 48;
    int assign_tracks_per_clock = 4; // nearest and second seed found for this many tracks
    int assign_latency = 4;          // scan end to the first request
    int requests_per_clock = 1;
    bool open_blocks = true;         // an OPEN waiting for a context stalls the dispatcher
    bool open_largest_first = true;  // else in vertex index order
    bool slot_work = true;           // lane work counts slots, max(sum, 2 x largest), else the sum

    // lanes, in lane clocks
    int lanes = 4;
    int contexts = 4;
    int issue_interval = 3;
    int recursion = 6;
    int queue_latency = 12;          // core write to the lane queue head, plus 3 core clocks
    int open_cycles = 10;            // OPEN at the queue head to the first possible issue
    int close_cycles = 2;            // last result to CLOSED
    int abort_latency = 4;
    int lane_timeout = 1024;
    int result_latency = 4;          // lane result to the core, in core clocks
    int result_depth = 16;           // per lane, the core reads one result a clock from all lanes

    // smoothers and formatter, in core clocks
    int smoothers = 2;
    int smooth_latency = 12;
    int smooth_per_track = 1;
    int format_latency = 4;
    bool cut_through = true;         // a vertex packet starts while its entries are smoothed
    bool smoother_copy = true;       // smoothers read their own copy of the track store, else a
                                     // bank in a clock when dispatch does not read it

    // output
    Tick serializer_latency = from_ns(100.0);
    Tick deadline = from_ns(9000.0);
    Tick limit = from_ns(10000.0);
};

// LOAD
constexpr int max_vertices = 8;
constexpr int max_candidates = 48;
constexpr int tracks_per_lane = 9;

// A track and the vertices it is offered to. Either entry is -1 when the track is outside
// that window or was dropped by the candidate limit.
struct TrackLoad {
    int lane = 0;                    // 0 to 15, 8 per group
    int position = 0;                // 0 to 8 within the lane frame
    std::array<int, 2> vertex{-1, -1};   // nearest seed, second seed
    std::array<bool, 2> accepted{false, false};

    int index() const { return 72 * (lane / 8) + 9 * (lane % 8) + position; }
};

struct EventLoad {
    int vertices = 0;
    std::vector<TrackLoad> tracks;
};

int candidates(const EventLoad& event, int vertex);
int updates(const EventLoad& event);
std::string check_load(const EventLoad& event);   // empty when the load is legal

// Synthetic load with the statistics of the generator at full load.
struct SyntheticLoad {
    enum class Mode { full, shared };   // shared: every track in two windows, 288 updates
    Mode mode = Mode::full;
    double share_probability = 0.25;    // full load: second window holds the track
    double accept_nearest = 0.92;
    double accept_second = 0.45;
    uint64_t seed = 1;
};

class LoadSource {
public:
    explicit LoadSource(const SyntheticLoad& config);
    EventLoad next();

private:
    EventLoad full_event();
    EventLoad shared_event();
    void place(EventLoad& event);

    SyntheticLoad config;
    std::mt19937_64 random;
};

// RESULTS
struct EventTimes {
    Tick first_word = 0;             // first start of frame at the pins
    Tick last_word = 0;              // end of the last frame at the pins
    Tick histogram_closed = never;
    Tick seeds = never;
    Tick dispatch_start = never;
    Tick first_issue = never;
    Tick last_closed = never;        // last CLOSED seen by the core
    Tick last_packet_ready = never;
    Tick trailer_start = never;
    Tick trailer_end = never;        // last trailer word at the pins
    int updates = 0;
    int largest = 0;                 // most candidates of one vertex
    int packets = 0;
    int words = 0;
    int deferred_entries = 0;
    bool timed_out = false;
    bool aborted_fit = false;

    Tick latency() const { return trailer_end - last_word; }
};

struct LaneStats {
    int64_t slots = 0;
    int64_t issued = 0;
    int64_t context_cycles = 0;      // open contexts summed over lane clocks
    int64_t result_stalls = 0;       // slots lost to a full result queue
    int64_t cycles = 0;
};

struct RunResult {
    std::vector<EventTimes> events;
    std::vector<LaneStats> lanes;
    int64_t dispatch_cycles = 0;     // core clocks with a request written
    int64_t dispatch_stalls = 0;     // core clocks with a request waiting for a context
    int64_t store_waits = 0;         // smoother reads put off by a busy track store port
    int64_t store_reads[2] = {0, 0}; // dispatch and smoother reads of the track store
    int64_t core_cycles = 0;
    int max_slots = 0;
    int max_queued_words = 0;
    int lane_timeouts = 0;
    int discarded_results = 0;       // results of aborted fits

    // Issue times of every update of one vertex, for the tests.
    struct Trace {
        int event;
        int vertex;
        int lane;
        int context;
        std::vector<Tick> issues;
    };
    std::vector<Trace> traces;
};

RunResult simulate(const Parameters& parameters, const std::vector<EventLoad>& load,
                   bool trace = false);

// Order statistics of a run, skipping the first events while the pipeline fills.
struct Summary {
    int events = 0;
    double mean_us = 0;
    double p99_us = 0;
    double p999_us = 0;
    double max_us = 0;
    int timed_out = 0;
    int over_limit = 0;
    double timeout_rate = 0;
};

Summary summarize(const RunResult& run, int warmup, Tick limit);
double percentile(std::vector<double> values, double fraction);

}  // namespace vtx::schedule

// Test cases: input streams from the model's events and the results expected of them.
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "input_driver.hpp"
#include "link.hpp"
#include "rgmii_host.hpp"
#include "seeding.hpp"

namespace toptb {

struct ExpectedVariant {
    std::string name;
    std::vector<vtx::VertexRecord> records;
    std::vector<vtx::ReportedTrack> tracks;
    uint16_t status = 0;   // without the vertex count
};

// An event whose frame on a held group may have been cut. Its expected forms depend on when
// the hold took effect, which is known only once the hold request has been answered.
struct HoldCut {
    int group = 0;
    int hold = 0;                     // index into Case::resets
    std::string suffix;
    // Kept tracks per lane of the group, and the status bits of the group's form
    std::function<ExpectedVariant(const std::string& name, const std::array<int, group_lanes>& kept, uint16_t status)>
        expect;
};

struct PlannedEvent {
    uint16_t number = 0;
    int index = 0;                    // position in the stream, warm-up events first
    bool warmup = false;
    bool required = true;             // must leave with a trailer
    bool content_checked = true;      // false inside a reset window, where only framing is checked
    std::vector<ExpectedVariant> variants;
    std::array<double, 2> frame_start_ps{};   // nominal start of frame on each group
    double last_input_ps = -1.0;
    bool timeout_allowed = false;     // after a shortened deadline
    double timeout_bound_ps = 0.0;    // a flagged trailer must leave by then after the last input word
    int sent_tracks = 0;
    int silent_lanes = 0;             // lanes that send idle symbols instead of this event's frame
    int64_t first_symbol = 0;         // position of its frames in every lane stream
    int deferred_entries = -1;        // entries the model must defer in the observed order, if set
    std::vector<std::string> premise; // the model's seeds, printed with the report
    std::vector<HoldCut> hold_cuts;
    // End at the pins of each lane word (header, tracks, frame end), filled in as the words are sent
    std::array<std::vector<double>, vtx::lanes> word_end_ps;
};

enum class Domain { tx = 0, core = 1, lane = 2, rx0 = 3, rx1 = 4 };

struct DomainReset {
    Domain domain = Domain::core;
    double at_ps = 0.0;
    double length_ps = 0.0;
    bool by_register = false;         // RESET_HOLD, otherwise the PLL's lock held low
};

struct Window {
    double from_ps = 0.0;
    double to_ps = 0.0;
    bool contains(double time_ps) const { return time_ps >= from_ps && time_ps < to_ps; }
};

struct CaseOptions {
    bool plant_skew = false;          // group skew past the window, expectation unchanged
    long events = -1;                 // overrides the case file
};

struct Case {
    std::string name;
    uint64_t seed = 1;
    std::string load = "full";
    int warmup = 0;
    int events = 0;
    uint16_t first_event = 0;
    double group_skew_ps = 100.0e3;
    double lane_skew_min_bits = 0.2, lane_skew_max_bits = 3.5;
    std::array<Drift, 2> drift;
    std::array<std::array<double, group_lanes>, 2> lane_skew_ps{};
    std::array<double, 2> group_start_ps{};
    double checked_start_ps = 0.0;    // nominal start of the first checked frame on group 0
    std::array<std::vector<Stop>, 2> stops;
    std::array<std::vector<Stop>, 2> outages;   // clock stops and group resets, for the expectation
    std::vector<DomainReset> resets;
    std::vector<HostRequest> requests;
    long timeouts_expected = 0;
    bool require_trailers = false;       // events inside a reset window must still leave a trailer
    bool repeat_content = false;         // every checked event carries the first one's tracks
    bool same_slot = false;              // every checked event must open in one event slot
    double checked_after_ps = -1.0;      // events starting from then on are checked in full, if set
    std::vector<Window> quiet_windows;   // link errors allowed here
    double end_ps = 0.0;
    std::vector<PlannedEvent> events_planned;
    std::array<std::array<LaneStream, group_lanes>, 2> streams;
    std::vector<std::pair<int, int>> corrupted;   // event index, track index
};

constexpr int lead_symbols = 24;
constexpr double microsecond = 1.0e6;   // in ps
constexpr double core_clock_ps = 1.0e6 / 96.0;
constexpr double receiver_latency_ps = 14.0 * core_clock_ps;   // a symbol at the pins to its FIFO word
// The lanes of a group share one 140 MHz receiver clock, but each gearbox gives a symbol every
// 2.5 clocks at its own phase, so a word can be ready up to 3.5 clocks later on one lane than another.
constexpr double receiver_spread_ps = 3.5 * 1.0e6 / 140.0;

Case build_case(const std::string& path, const CaseOptions& options);

}  // namespace toptb

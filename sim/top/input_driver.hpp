// Source-synchronous input group: a drifting forwarded clock and eight skewed 8b/10b lanes.
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <utility>
#include <vector>

#include "line_code.hpp"

namespace toptb {

constexpr double bit_period_ps = 1.0e6 / 560.0;
constexpr double symbol_period_ps = 10.0 * bit_period_ps;
constexpr int symbols_per_event = 179;
constexpr int group_lanes = 8;

// Frequency offset against the reference: a constant part and a slow sine wander
struct Drift {
    double offset_ppm = 0.0;
    double wander_ppm = 0.0;
    double wander_period_ps = 40.0e6;
    double wander_phase = 0.0;
    double ppm(double time_ps) const;
};

struct Stop {
    double from_ps = 0.0;
    double to_ps = 0.0;
};

// Symbols of one lane from symbol 0 of the group's stream. Past the end the lane sends K28.5.
struct LaneStream {
    std::vector<LineSymbol> symbols;
    std::map<int64_t, uint16_t> code_flips;   // symbol index to a mask flipped after encoding
    std::map<int64_t, int> frame_ends;        // symbol index of a K29.7 to its event tag
    std::map<int64_t, std::pair<int, int>> word_ends;   // last symbol of a lane word to its event tag and word
};

class InputGroup {
public:
    using EndCallback = std::function<void(int group, int lane, int tag, double end_ps)>;
    using WordCallback = std::function<void(int group, int lane, int tag, int word, double end_ps)>;

    InputGroup(int group, double start_ps, const Drift& drift, const std::array<double, group_lanes>& skew_ps);

    void set_stream(int lane, LaneStream stream) { lanes_[lane].stream = std::move(stream); }
    void add_stop(const Stop& stop) { stops_.push_back(stop); }
    void on_frame_end(EndCallback callback) { frame_end_ = std::move(callback); }
    void on_word_end(WordCallback callback) { word_end_ = std::move(callback); }

    // Time of the next pin change, in whole picoseconds
    int64_t next_time();
    void advance(int64_t time_ps);

    bool clock() const { return clock_; }
    uint8_t data() const { return data_; }

private:
    struct Lane {
        LaneStream stream;
        double skew_ps = 0.0;
        int64_t next_bit = 0;
        uint16_t code = 0;
        bool running_positive = false;
    };

    double edge_time(int64_t edge);
    bool stopped(double time_ps) const;
    int64_t lane_time(const Lane& lane);
    void emit_bit(int index, Lane& lane, bool visible, double time_ps);

    int group_;
    Drift drift_;
    std::vector<Stop> stops_;
    std::array<Lane, group_lanes> lanes_;
    EndCallback frame_end_;
    WordCallback word_end_;

    std::deque<double> edges_;    // edge times from edge index edge_base_
    int64_t edge_base_ = 0;
    int64_t next_edge_ = 0;
    bool clock_ = false;
    uint8_t data_ = 0;
};

}  // namespace toptb

// Source-synchronous input group: a drifting forwarded clock and eight skewed 8b/10b lanes.
#include "input_driver.hpp"

#include <cmath>

namespace toptb {

double Drift::ppm(double time_ps) const
{
    return offset_ppm + wander_ppm * std::sin(2.0 * M_PI * time_ps / wander_period_ps + wander_phase);
}

InputGroup::InputGroup(int group, double start_ps, const Drift& drift, const std::array<double, group_lanes>& skew_ps)
    : group_(group), drift_(drift)
{
    for (int lane = 0; lane < group_lanes; ++lane)
        lanes_[lane].skew_ps = skew_ps[lane];
    edges_.push_back(start_ps);
}

// EDGE TIMES
// Edge k starts bit k of every lane. Old edges are dropped once every lane has passed them.
double InputGroup::edge_time(int64_t edge)
{
    while (edge - edge_base_ >= int64_t(edges_.size())) {
        double last = edges_.back();
        edges_.push_back(last + bit_period_ps / (1.0 + 1.0e-6 * drift_.ppm(last)));
    }
    return edges_[edge - edge_base_];
}

bool InputGroup::stopped(double time_ps) const
{
    for (const Stop& stop : stops_)
        if (time_ps >= stop.from_ps && time_ps < stop.to_ps)
            return true;
    return false;
}

int64_t InputGroup::lane_time(const Lane& lane)
{
    return std::llround(edge_time(lane.next_bit) + lane.skew_ps);
}

// PIN EVENTS
// Edges inside a stop advance the streams without touching the pins, so the track finder
// stays on its own event schedule while its clock is missing.
int64_t InputGroup::next_time()
{
    for (;;) {
        int64_t best = std::llround(edge_time(next_edge_));
        for (Lane& lane : lanes_)
            best = std::min(best, lane_time(lane));
        if (!stopped(double(best)))
            return best;
        advance(best);
    }
}

void InputGroup::emit_bit(int index, Lane& lane, bool visible, double time_ps)
{
    int64_t symbol = lane.next_bit / 10;
    int bit = int(lane.next_bit % 10);
    if (bit == 0) {
        if (symbol > 0 && frame_end_ && visible) {
            auto end = lane.stream.frame_ends.find(symbol - 1);
            if (end != lane.stream.frame_ends.end())
                frame_end_(group_, index, end->second, time_ps);
        }
        if (symbol > 0 && word_end_ && visible) {
            auto end = lane.stream.word_ends.find(symbol - 1);
            if (end != lane.stream.word_ends.end())
                word_end_(group_, index, end->second.first, end->second.second, time_ps);
        }
        LineSymbol next{k28_5, true};
        if (symbol < int64_t(lane.stream.symbols.size()))
            next = lane.stream.symbols[symbol];
        lane.code = encode(next, lane.running_positive);
        auto flip = lane.stream.code_flips.find(symbol);
        if (flip != lane.stream.code_flips.end())
            lane.code ^= flip->second;
    }
    if (visible) {
        if ((lane.code >> bit) & 1)
            data_ |= uint8_t(1u << index);
        else
            data_ &= uint8_t(~(1u << index));
    }
    ++lane.next_bit;
}

void InputGroup::advance(int64_t time_ps)
{
    bool visible = !stopped(double(time_ps));
    while (std::llround(edge_time(next_edge_)) <= time_ps) {
        if (visible)
            clock_ = next_edge_ % 2 == 0;
        ++next_edge_;
    }
    for (int index = 0; index < group_lanes; ++index) {
        Lane& lane = lanes_[index];
        while (lane_time(lane) <= time_ps)
            emit_bit(index, lane, visible, double(time_ps));
    }

    int64_t oldest = next_edge_;
    for (const Lane& lane : lanes_)
        oldest = std::min(oldest, lane.next_bit);
    while (edge_base_ + 1 < oldest && edges_.size() > 1) {
        edges_.pop_front();
        ++edge_base_;
    }
}

}  // namespace toptb

// Clock-forwarded link capture: bit sampling against the forwarded clock, comma alignment, decode.
#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "line_code.hpp"

namespace toptb {

struct CapturedSymbol {
    double time_ps = 0.0;       // sample of the last bit
    uint16_t code = 0;
    DecodedSymbol decoded;
    bool realigned = false;     // first symbol after a new comma alignment
};

struct LaneStatistics {
    long transitions = 0;
    long eye_violations = 0;    // transitions within 0.15 bit of the sampling point
    long realignments = 0;
    long code_errors = 0;
    long disparity_errors = 0;
};

// One data pin sampled once per forwarded-clock edge. The sampling point sits half a bit away
// from the mean phase of the data transitions, so the capture needs no knowledge of the
// sender's clock-to-data relation.
class LaneCapture {
public:
    void transition(double time_ps, bool value, double last_edge_ps, double bit_ps);
    void sample(double previous_edge_ps, double edge_ps, std::vector<CapturedSymbol>& out);
    void lose_lock();
    const LaneStatistics& statistics() const { return statistics_; }

private:
    bool phase_known() const { return phase_weight_ > 8.0; }
    double sample_phase() const;

    std::deque<std::pair<double, bool>> history_;
    bool base_value_ = false;
    double phase_cos_ = 0.0, phase_sin_ = 0.0, phase_weight_ = 0.0;

    uint32_t shift_ = 0;
    int bits_seen_ = 0;
    int since_boundary_ = 0;
    bool aligned_ = false;
    bool running_positive_ = false;
    LaneStatistics statistics_;
};

class ClockedCapture {
public:
    ClockedCapture(int lanes, double nominal_bit_ps);

    // Called after every step with the pins' present values. Symbols go to out[lane].
    void observe(double time_ps, bool clock, uint32_t data, std::vector<std::vector<CapturedSymbol>>& out);

    const LaneCapture& lane(int index) const { return lanes_[index]; }
    long clock_losses() const { return losses_; }

private:
    std::vector<LaneCapture> lanes_;
    double nominal_bit_ps_;
    bool clock_ = false;
    uint32_t data_ = 0;
    bool started_ = false;
    double last_edge_ps_ = -1.0;
    double bit_ps_;
    long losses_ = 0;
};

}  // namespace toptb

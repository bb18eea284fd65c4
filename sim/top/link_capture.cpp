// Clock-forwarded link capture: bit sampling against the forwarded clock, comma alignment, decode.
#include "link_capture.hpp"

#include <cmath>

namespace toptb {

namespace {

double wrap(double phase)
{
    phase -= std::floor(phase);
    return phase;
}

}  // namespace

// PHASE TRACKING
void LaneCapture::transition(double time_ps, bool value, double last_edge_ps, double bit_ps)
{
    history_.push_back({time_ps, value});
    if (history_.size() > 256) {
        base_value_ = history_.front().second;
        history_.pop_front();
    }
    ++statistics_.transitions;
    if (last_edge_ps < 0.0)
        return;
    double phase = wrap((time_ps - last_edge_ps) / bit_ps);
    if (phase_known()) {
        double distance = std::fabs(wrap(phase - sample_phase() + 0.5) - 0.5);
        if (distance < 0.15)
            ++statistics_.eye_violations;
    }
    const double keep = 1.0 - 1.0 / 256.0;
    phase_cos_ = phase_cos_ * keep + std::cos(2.0 * M_PI * phase);
    phase_sin_ = phase_sin_ * keep + std::sin(2.0 * M_PI * phase);
    phase_weight_ = phase_weight_ * keep + 1.0;
}

double LaneCapture::sample_phase() const
{
    return wrap(std::atan2(phase_sin_, phase_cos_) / (2.0 * M_PI) + 0.5);
}

void LaneCapture::lose_lock()
{
    aligned_ = false;
    bits_seen_ = 0;
    since_boundary_ = 0;
}

// SAMPLING AND ALIGNMENT
void LaneCapture::sample(double previous_edge_ps, double edge_ps, std::vector<CapturedSymbol>& out)
{
    double at = previous_edge_ps + sample_phase() * (edge_ps - previous_edge_ps);
    while (!history_.empty() && history_.front().first <= at) {
        base_value_ = history_.front().second;
        history_.pop_front();
    }
    if (!phase_known())
        return;

    shift_ = (shift_ >> 1) | (uint32_t(base_value_) << 9);
    ++bits_seen_;
    ++since_boundary_;
    uint16_t code = uint16_t(shift_ & 0x3ff);
    bool comma = bits_seen_ >= 10 && (code == comma_negative || code == comma_positive);

    if (comma && (!aligned_ || since_boundary_ != 10)) {
        aligned_ = true;
        ++statistics_.realignments;
        running_positive_ = code == comma_positive;
        since_boundary_ = 10;
        CapturedSymbol symbol{at, code, decode(code, running_positive_), true};
        out.push_back(symbol);
        since_boundary_ = 0;
        return;
    }
    if (aligned_ && since_boundary_ == 10) {
        CapturedSymbol symbol{at, code, decode(code, running_positive_), false};
        if (symbol.decoded.code_error)
            ++statistics_.code_errors;
        if (symbol.decoded.disparity_error)
            ++statistics_.disparity_errors;
        out.push_back(symbol);
        since_boundary_ = 0;
    }
}

// FORWARDED CLOCK
ClockedCapture::ClockedCapture(int lanes, double nominal_bit_ps)
    : lanes_(lanes), nominal_bit_ps_(nominal_bit_ps), bit_ps_(nominal_bit_ps)
{
}

void ClockedCapture::observe(double time_ps, bool clock, uint32_t data, std::vector<std::vector<CapturedSymbol>>& out)
{
    if (!started_) {
        started_ = true;
        clock_ = clock;
        data_ = data;
        return;
    }
    uint32_t changed = data ^ data_;
    for (int lane = 0; lane < int(lanes_.size()); ++lane)
        if ((changed >> lane) & 1)
            lanes_[lane].transition(time_ps, (data >> lane) & 1, last_edge_ps_, bit_ps_);
    data_ = data;

    if (clock == clock_)
        return;
    clock_ = clock;
    // A gap of several bits is a stopped clock, and the lanes hunt for commas again after it
    if (last_edge_ps_ >= 0.0 && time_ps - last_edge_ps_ > 3.0 * nominal_bit_ps_) {
        ++losses_;
        for (LaneCapture& lane : lanes_)
            lane.lose_lock();
        last_edge_ps_ = time_ps;
        return;
    }
    if (last_edge_ps_ >= 0.0) {
        bit_ps_ = time_ps - last_edge_ps_;
        for (int lane = 0; lane < int(lanes_.size()); ++lane)
            lanes_[lane].sample(last_edge_ps_, time_ps, out[lane]);
    }
    last_edge_ps_ = time_ps;
}

}  // namespace toptb

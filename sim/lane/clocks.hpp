// Free-running clock sources with a slow period drift.
#pragma once

#include <cmath>
#include <cstdint>

struct ClockSource {
    double period_ps = 10000.0;
    double drift_ppm = 0.0;            // peak deviation of the period
    double drift_cycle_ps = 200.0e6;   // one full swing of the drift
    double next_ps = 0.0;
    bool high = false;
    uint64_t rising = 0;

    ClockSource() = default;
    ClockSource(double period, double offset, double ppm)
        : period_ps(period), drift_ppm(ppm), next_ps(offset) {}

    double half_period(double now) const
    {
        double swing = drift_ppm * 1.0e-6 * std::sin(2.0 * M_PI * now / drift_cycle_ps);
        return 0.5 * period_ps * (1.0 + swing);
    }

    // Toggles the clock and returns true on a rising edge.
    bool toggle()
    {
        high = !high;
        double now = next_ps;
        next_ps = now + half_period(now);
        if (high)
            ++rising;
        return high;
    }
};

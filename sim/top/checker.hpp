// Packet checks against the model: per-event content, completion order, latency and presence.
#pragma once

#include <map>
#include <string>
#include <vector>

#include "output_monitor.hpp"
#include "scenario.hpp"

namespace toptb {

enum class CheckPlant { none, flip, drop, latency, missing, hold };

struct CheckSettings {
    bool allow_timeouts = false;
    double latency_limit_ps = 10.0 * microsecond;
    CheckPlant plant = CheckPlant::none;
};

struct CheckFigures {
    long events_required = 0;
    long events_passed = 0;
    long events_failed = 0;
    long optional_seen = 0;
    long optional_lost = 0;
    long timed_out = 0;
    long deferred_packets = 0;
    long out_of_order_trailers = 0;
    std::map<std::string, long> variants;
    std::vector<std::string> hold_cuts;   // forms allowed and matched for each event cut by a hold
    std::vector<double> latency_ps;
};

class Checker {
public:
    Checker(Case& planned, const CheckSettings& settings);

    void take(const ObservedPacket& packet);
    // The hold request's frame ended at from_ps and its reply, with the reset read back, began at to_ps
    void hold_seen(int hold, double from_ps, double to_ps);
    void finish();

    const std::vector<std::string>& errors() const { return errors_; }
    const CheckFigures& figures() const { return figures_; }

private:
    struct Seen {
        std::vector<ObservedPacket> packets;
        bool trailer = false;
    };

    void evaluate(PlannedEvent& event, const Seen& seen);
    std::vector<ExpectedVariant> cut_forms(const PlannedEvent& event, const HoldCut& cut, const Window& window) const;
    std::string compare(const PlannedEvent& event, const ExpectedVariant& variant, const std::vector<int>& order,
                        const std::vector<ObservedPacket>& packets) const;
    void error(const std::string& text);

    Case& case_;
    CheckSettings settings_;
    std::map<uint16_t, int> by_number_;
    std::map<uint16_t, Seen> seen_;
    std::map<int, Window> holds_;
    int newest_trailer_ = -1;
    int planted_event_ = -1;
    std::vector<std::string> errors_;
    CheckFigures figures_;
};

}  // namespace toptb

// Vertex fits drawn from the model's generated events, with their expected results.
#pragma once

#include <cstdint>
#include <memory>
#include <vector>

#include "bits.hpp"
#include "event.hpp"
#include "fixed.hpp"
#include "seeding.hpp"

struct PlannedUpdate {
    int trk = 0;
    Bits payload;
    bool accepted = false;
    uint16_t chi2 = 0;
    Bits state_after;   // state once this update has been applied or rejected
};

struct PlannedFit {
    uint16_t evt = 0;
    int slot = 0;
    int vtx = 0;
    Bits open_state;
    std::vector<PlannedUpdate> updates;

    int offered() const { return int(updates.size()); }
    const Bits& final_state() const { return updates.empty() ? open_state : updates.back().state_after; }
};

class FitSource {
public:
    // Event k of the run takes cut k modulo the number of cuts. Double assignment gives the
    // model's events of 288 updates, with every track in two seeds' windows.
    FitSource(uint64_t seed, const std::vector<double>& cuts, uint16_t first_event, bool double_assign = false);
    FitSource(uint64_t seed, double cut, uint16_t first_event)
        : FitSource(seed, std::vector<double>{cut}, first_event) {}

    // Next vertex of the generated events, in event order and vertex order.
    PlannedFit next();

    // First vertex found with at least the given number of tracks, cut down to that number.
    PlannedFit next_with_tracks(int tracks, int search_limit = 2000);

    // Expected results of a fit from its payloads, recomputed with the model's update.
    static void evaluate(PlannedFit& fit);


private:
    void refill();

    vtx::Generator generator_;
    vtx::fixed::FixedResolutionTable table_;
    vtx::fixed::LaneState open_;
    std::vector<uint16_t> cuts_;
    vtx::SeedConfig seeding_;
    long events_ = 0;
    std::vector<PlannedFit> pending_;
};

Bits state_bits(const vtx::fixed::LaneState& state);
Bits update_bits(const vtx::fixed::UpdatePayload& payload);
vtx::fixed::LaneState state_of(const Bits& bits);
vtx::fixed::UpdatePayload payload_of(const Bits& bits);

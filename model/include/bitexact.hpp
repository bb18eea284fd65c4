// Bit-exact fixed-point fit of an event, as the hardware computes it.
#pragma once

#include <vector>

#include "fit.hpp"
#include "fixed.hpp"
#include "link.hpp"
#include "seeding.hpp"

namespace vtx {

struct BitExactConfig {
    fixed::BeamSpotRegisters beam_spot;
    uint16_t cut = 0;  // lane format, LSB 2^-6
};

BitExactConfig bit_exact_config(const FitConfig& config);

struct BitExactUpdate {
    int track = 0;
    fixed::UpdatePayload payload;
    fixed::LaneState state_in;
    fixed::LaneState state_out;  // equal to state_in when rejected
    fixed::UpdateResult result;
};

struct BitExactVertex {
    VertexCandidates candidates;
    fixed::LaneState open;
    fixed::LaneState state;
    std::vector<BitExactUpdate> updates;
    VertexRecord record;
};

struct BitExactEvent {
    uint16_t number = 0;
    std::vector<BitExactVertex> vertices;
    std::vector<ReportedTrack> momenta;  // ordered by track index
    uint16_t status = 0;                 // trailer flags, without the vertex count
};

BitExactEvent fit_event_bit_exact(uint16_t number, const std::vector<InputTrack>& tracks,
                                  const Assignment& assignment, const BitExactConfig& config,
                                  const fixed::FixedResolutionTable& table);

// One frame per input lane, tracks in position order. Lane flags are left clear.
std::vector<LaneFrame> lane_frames_of(uint16_t number, const std::vector<InputTrack>& tracks);

// Output words with vertices completing in index order, which is how the testbench files
// are written. The hardware may complete them in another order.
std::vector<OutputWord> format_in_index_order(const BitExactEvent& event);

}  // namespace vtx

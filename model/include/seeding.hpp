// Integer z0 seeding and track-to-vertex assignment, exact as in hardware.
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "event.hpp"
#include "formats.hpp"

namespace vtx {

constexpr int histogram_bins = 256;
constexpr int max_seeds = 8;
constexpr int max_candidates = 48;

struct InputTrack {
    int index = 0;
    TrackWord word;
};

std::vector<InputTrack> inputs_of(const Event& event);

struct SeedConfig {
    uint16_t threshold = 12;       // 3-bin sum of weights
    uint16_t near_window = 2048;   // z0 LSB (10.24 mm)
    uint16_t second_window = 512;  // z0 LSB (2.56 mm)
};

// Settings for events built to give 288 updates.
SeedConfig double_assign_seed_config();

int histogram_bin(int16_t z0);
int track_weight(int16_t qinvpt);

struct Seed {
    int bin = 0;
    int sum = 0;
    int z = 0;  // z0 LSB, centre of the bin
};

struct VertexCandidates {
    Seed seed;
    std::vector<int> tracks;  // offer order: nearest-seed tracks, then second-nearest
    int primaries = 0;        // tracks offered as nearest seed
    int dropped = 0;          // beyond the 48 offered
    bool overflow() const { return dropped > 0; }
};

struct Assignment {
    std::array<uint16_t, histogram_bins> histogram{};
    std::array<uint16_t, histogram_bins> sums{};  // 3-bin sums
    std::vector<VertexCandidates> vertices;
    std::array<int8_t, max_tracks> nearest{};  // vertex index or -1
    std::array<int8_t, max_tracks> second{};
    int unassigned = 0;
    int updates = 0;
    int dropped = 0;
};

Assignment assign(const std::vector<InputTrack>& tracks, const SeedConfig& config);

}  // namespace vtx

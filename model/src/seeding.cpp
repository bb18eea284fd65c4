// z0 histogram, peak search and assignment.
#include "seeding.hpp"

#include <algorithm>
#include <cstdlib>

namespace vtx {

std::vector<InputTrack> inputs_of(const Event& event)
{
    std::vector<InputTrack> inputs;
    inputs.reserve(event.tracks.size());
    for (const GeneratedTrack& track : event.tracks)
        inputs.push_back({track.index, track.word});
    return inputs;
}

SeedConfig double_assign_seed_config()
{
    SeedConfig config;
    config.near_window = 2560;
    config.second_window = 2560;
    return config;
}

int histogram_bin(int16_t z0) { return (z0 >> 8) + 128; }

// The weight is min(15, floor(pT / 2 GeV)) without a divider: it counts the k in 1..15
// with k * |q/pT| <= 2^15, so a q/pT of zero weighs 15.
int track_weight(int16_t qinvpt)
{
    int magnitude = std::abs(int(qinvpt));
    int weight = 0;
    for (int k = 1; k <= 15; ++k)
        if (k * magnitude <= 32768)
            ++weight;
    return weight;
}

Assignment assign(const std::vector<InputTrack>& tracks, const SeedConfig& config)
{
    Assignment result;
    result.nearest.fill(-1);
    result.second.fill(-1);

    // HISTOGRAM
    for (const InputTrack& track : tracks)
        result.histogram[histogram_bin(track.word.z0)] += track_weight(track.word.qinvpt);

    auto bin_at = [&](int b) -> int { return (b < 0 || b >= histogram_bins) ? 0 : result.histogram[b]; };
    for (int b = 0; b < histogram_bins; ++b)
        result.sums[b] = uint16_t(bin_at(b - 1) + bin_at(b) + bin_at(b + 1));

    // PEAK SEARCH
    // The key ranks by 3-bin sum, then by the centre bin, so a lone filled bin is its own
    // peak rather than the left edge of a plateau of equal sums.
    auto key_at = [&](int b) -> int64_t {
        if (b < 0 || b >= histogram_bins)
            return -1;
        return (int64_t(result.sums[b]) << 12) | result.histogram[b];
    };
    std::vector<Seed> candidates;
    int threshold = std::max<int>(1, config.threshold);
    for (int b = 0; b < histogram_bins; ++b)
        if (result.sums[b] >= threshold && key_at(b) > key_at(b - 1) && key_at(b) >= key_at(b + 1))
            candidates.push_back({b, result.sums[b], (b - 128) * 256 + 128});

    // Largest key first, lower bin on a tie, and nothing within two bins of a chosen peak.
    std::vector<Seed> peaks;
    std::vector<bool> taken(candidates.size(), false);
    while (int(peaks.size()) < max_seeds) {
        int best = -1;
        for (int i = 0; i < int(candidates.size()); ++i)
            if (!taken[i] && (best < 0 || key_at(candidates[i].bin) > key_at(candidates[best].bin)))
                best = i;
        if (best < 0)
            break;
        peaks.push_back(candidates[best]);
        for (int i = 0; i < int(candidates.size()); ++i)
            if (std::abs(candidates[i].bin - candidates[best].bin) <= 2)
                taken[i] = true;
    }

    result.vertices.resize(peaks.size());
    for (size_t v = 0; v < peaks.size(); ++v)
        result.vertices[v].seed = peaks[v];

    // ASSIGNMENT
    std::vector<std::vector<int>> secondaries(peaks.size());
    for (const InputTrack& track : tracks) {
        int best = -1, next = -1;
        int best_distance = 0, next_distance = 0;
        for (int v = 0; v < int(peaks.size()); ++v) {
            int distance = std::abs(int(track.word.z0) - peaks[v].z);
            if (best < 0 || distance < best_distance) {
                next = best;
                next_distance = best_distance;
                best = v;
                best_distance = distance;
            } else if (next < 0 || distance < next_distance) {
                next = v;
                next_distance = distance;
            }
        }
        if (best < 0 || best_distance > config.near_window) {
            ++result.unassigned;
            continue;
        }
        result.nearest[track.index] = int8_t(best);
        result.vertices[best].tracks.push_back(track.index);
        result.vertices[best].primaries++;
        if (next >= 0 && next_distance <= config.second_window) {
            result.second[track.index] = int8_t(next);
            secondaries[next].push_back(track.index);
        }
    }

    // CANDIDATE LIMIT
    for (size_t v = 0; v < peaks.size(); ++v) {
        VertexCandidates& vertex = result.vertices[v];
        std::sort(vertex.tracks.begin(), vertex.tracks.end());
        std::sort(secondaries[v].begin(), secondaries[v].end());
        vertex.tracks.insert(vertex.tracks.end(), secondaries[v].begin(), secondaries[v].end());
        if (int(vertex.tracks.size()) > max_candidates) {
            vertex.dropped = int(vertex.tracks.size()) - max_candidates;
            vertex.tracks.resize(max_candidates);
            vertex.primaries = std::min(vertex.primaries, max_candidates);
        }
        result.updates += int(vertex.tracks.size());
        result.dropped += vertex.dropped;
    }
    return result;
}

}  // namespace vtx

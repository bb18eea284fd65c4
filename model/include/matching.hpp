// Matching of fitted vertices to generated ones.
#pragma once

#include <vector>

#include "event.hpp"
#include "fit.hpp"

namespace vtx {

constexpr int min_matched_tracks = 3;

// A fitted vertex is matched to the true vertex that gave most of its accepted tracks
// (fakes count for none), if that vertex gave at least min_matched_tracks of them and more
// than half. A true vertex keeps only the fitted vertex with most of its tracks, lower
// index on a tie, and the others are counted as duplicates.
struct VertexMatch {
    int true_vertex = -1;
    int shared_tracks = 0;
    int accepted_tracks = 0;
    bool duplicate = false;
};

std::vector<VertexMatch> match_vertices(const Event& event, const std::vector<std::vector<int>>& accepted_tracks);

std::vector<std::vector<int>> accepted_tracks_of(const EventFit& fit);

}  // namespace vtx

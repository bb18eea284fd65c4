// Matching of fitted vertices to generated ones.
#include "matching.hpp"

#include <map>

namespace vtx {

std::vector<std::vector<int>> accepted_tracks_of(const EventFit& fit)
{
    std::vector<std::vector<int>> out;
    for (const VertexFit& v : fit.vertices) {
        out.emplace_back();
        for (const TrackUpdate& u : v.updates)
            if (u.accepted)
                out.back().push_back(u.track);
    }
    return out;
}

std::vector<VertexMatch> match_vertices(const Event& event, const std::vector<std::vector<int>>& accepted_tracks)
{
    std::vector<int> origin(max_tracks, -1);
    for (const GeneratedTrack& t : event.tracks)
        origin[t.index] = t.fake ? -1 : t.vertex;

    std::vector<VertexMatch> matches(accepted_tracks.size());
    for (size_t v = 0; v < accepted_tracks.size(); ++v) {
        std::map<int, int> counts;
        for (int track : accepted_tracks[v])
            if (origin[track] >= 0)
                counts[origin[track]]++;
        VertexMatch& m = matches[v];
        m.accepted_tracks = int(accepted_tracks[v].size());
        for (auto& entry : counts)
            if (entry.second > m.shared_tracks) {
                m.true_vertex = entry.first;
                m.shared_tracks = entry.second;
            }
        if (m.shared_tracks < min_matched_tracks || 2 * m.shared_tracks <= m.accepted_tracks)
            m.true_vertex = -1;
    }

    for (size_t v = 0; v < matches.size(); ++v) {
        if (matches[v].true_vertex < 0)
            continue;
        for (size_t w = 0; w < matches.size(); ++w) {
            if (w == v || matches[w].true_vertex != matches[v].true_vertex)
                continue;
            bool other_wins = matches[w].shared_tracks > matches[v].shared_tracks ||
                              (matches[w].shared_tracks == matches[v].shared_tracks && w < v);
            if (other_wins)
                matches[v].duplicate = true;
        }
    }
    return matches;
}

}  // namespace vtx

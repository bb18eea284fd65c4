// Bit-exact fixed-point fit of an event.
#include "bitexact.hpp"

#include <algorithm>
#include <numeric>
#include <stdexcept>

namespace vtx {

BitExactConfig bit_exact_config(const FitConfig& config)
{
    BitExactConfig out;
    out.beam_spot = fixed::beam_spot_registers(config.beam_spot);
    out.cut = fixed::quantize_cut(config.chi2_cut);
    return out;
}

BitExactEvent fit_event_bit_exact(uint16_t number, const std::vector<InputTrack>& tracks,
                                  const Assignment& assignment, const BitExactConfig& config,
                                  const fixed::FixedResolutionTable& table)
{
    std::vector<const TrackWord*> by_index(max_tracks, nullptr);
    for (const InputTrack& track : tracks)
        by_index[track.index] = &track.word;

    BitExactEvent event;
    event.number = number;
    std::vector<std::vector<bool>> accepted(assignment.vertices.size(), std::vector<bool>(max_tracks, false));

    // FIT
    for (size_t v = 0; v < assignment.vertices.size(); ++v) {
        BitExactVertex vertex;
        vertex.candidates = assignment.vertices[v];
        vertex.open = fixed::open_state(config.beam_spot);
        vertex.state = vertex.open;
        for (int index : vertex.candidates.tracks) {
            BitExactUpdate update;
            update.track = index;
            update.payload = fixed::linearize(*by_index[index], table, config.cut);
            update.state_in = vertex.state;
            update.result = fixed::update(vertex.state, update.payload);
            update.state_out = vertex.state;
            if (update.result.accepted)
                accepted[v][index] = true;
            vertex.updates.push_back(update);
        }
        vertex.record = fixed::to_vertex_record(vertex.state, int(vertex.candidates.tracks.size()),
                                                vertex.candidates.overflow(), false, false, false);
        if (vertex.candidates.overflow())
            event.status |= status::candidate_overflow;
        event.vertices.push_back(vertex);
    }

    // SMOOTHER
    for (int index = 0; index < max_tracks; ++index) {
        if (!by_index[index])
            continue;
        int vertex = reporting_vertex(index, assignment, accepted);
        if (vertex < 0)
            continue;
        ReportedTrack reported;
        reported.entry = fixed::smooth(*by_index[index], index, event.vertices[vertex].state, table);
        reported.vertex = vertex;
        reported.nearest = assignment.nearest[index];
        event.momenta.push_back(reported);
    }
    return event;
}

std::vector<LaneFrame> lane_frames_of(uint16_t number, const std::vector<InputTrack>& tracks)
{
    std::vector<LaneFrame> frames(lanes);
    std::vector<std::vector<std::pair<int, Word128>>> placed(lanes);
    for (const InputTrack& track : tracks)
        placed[track.index / tracks_per_lane].push_back({track.index % tracks_per_lane, pack(track.word)});
    for (int lane = 0; lane < lanes; ++lane) {
        frames[lane].event = number;
        frames[lane].lane = lane;
        std::sort(placed[lane].begin(), placed[lane].end(),
                  [](const auto& a, const auto& b) { return a.first < b.first; });
        for (size_t i = 0; i < placed[lane].size(); ++i) {
            if (placed[lane][i].first != int(i))
                throw std::invalid_argument("lane positions must be packed from 0");
            frames[lane].tracks.push_back(placed[lane][i].second);
        }
    }
    return frames;
}

std::vector<OutputWord> format_in_index_order(const BitExactEvent& event)
{
    std::vector<VertexRecord> records;
    for (const BitExactVertex& v : event.vertices)
        records.push_back(v.record);
    std::vector<int> order(records.size());
    std::iota(order.begin(), order.end(), 0);
    return format_event(event.number, records, order, event.momenta, event.status);
}

}  // namespace vtx

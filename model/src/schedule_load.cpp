// Synthetic event load for the schedule model.
#include "schedule.hpp"

#include <algorithm>
#include <cmath>
#include <numeric>
#include <sstream>

namespace vtx::schedule {

int candidates(const EventLoad& event, int vertex)
{
    int count = 0;
    for (const TrackLoad& track : event.tracks)
        for (int v : track.vertex)
            count += v == vertex;
    return count;
}

int updates(const EventLoad& event)
{
    int count = 0;
    for (const TrackLoad& track : event.tracks)
        for (int v : track.vertex)
            count += v >= 0;
    return count;
}

std::string check_load(const EventLoad& event)
{
    std::ostringstream error;
    if (event.vertices < 0 || event.vertices > max_vertices)
        error << "vertex count " << event.vertices << " outside 0 to " << max_vertices << "; ";
    if (event.tracks.size() > 144)
        error << event.tracks.size() << " tracks, more than 144; ";

    std::vector<int> used(144, 0);
    for (const TrackLoad& track : event.tracks) {
        if (track.lane < 0 || track.lane > 15 || track.position < 0 || track.position >= tracks_per_lane) {
            error << "track at lane " << track.lane << " position " << track.position << "; ";
            continue;
        }
        if (used[track.index()]++)
            error << "track index " << track.index() << " used twice; ";
        if (track.vertex[0] >= 0 && track.vertex[0] == track.vertex[1])
            error << "track " << track.index() << " offered twice to one vertex; ";
        for (int v : track.vertex)
            if (v >= event.vertices)
                error << "track " << track.index() << " offered to vertex " << v << "; ";
    }

    for (int lane = 0; lane < 16; ++lane) {
        int count = 0;
        int highest = -1;
        for (const TrackLoad& track : event.tracks)
            if (track.lane == lane) {
                ++count;
                highest = std::max(highest, track.position);
            }
        if (highest >= count)
            error << "lane " << lane << " frame has a gap; ";
    }

    for (int v = 0; v < event.vertices; ++v)
        if (candidates(event, v) > max_candidates)
            error << "vertex " << v << " has " << candidates(event, v) << " candidates; ";
    return error.str();
}

LoadSource::LoadSource(const SyntheticLoad& config) : config(config), random(config.seed) {}

EventLoad LoadSource::next()
{
    return config.mode == SyntheticLoad::Mode::full ? full_event() : shared_event();
}

// Tracks go to the lanes in a random order, 9 per lane, so the store order of a vertex's
// candidates carries no pattern.
void LoadSource::place(EventLoad& event)
{
    std::vector<int> slots(144);
    std::iota(slots.begin(), slots.end(), 0);
    std::shuffle(slots.begin(), slots.end(), random);
    for (size_t i = 0; i < event.tracks.size(); ++i) {
        event.tracks[i].lane = slots[i] / tracks_per_lane;
        event.tracks[i].position = slots[i] % tracks_per_lane;
    }

    // close the gaps left by a partly filled lane
    for (int lane = 0; lane < 16; ++lane) {
        std::vector<TrackLoad*> members;
        for (TrackLoad& track : event.tracks)
            if (track.lane == lane)
                members.push_back(&track);
        std::sort(members.begin(), members.end(),
                  [](const TrackLoad* a, const TrackLoad* b) { return a->position < b->position; });
        for (size_t i = 0; i < members.size(); ++i)
            members[i]->position = static_cast<int>(i);
    }
}

// VERTEX SHARES
// Shares follow a flat Dirichlet draw over the eight seeds, so the largest vertex reaches
// the 48-candidate limit in most events.
static std::vector<double> shares(std::mt19937_64& random, int count)
{
    std::exponential_distribution<double> exponential(1.0);
    std::vector<double> weight(count);
    double total = 0;
    for (double& w : weight) {
        w = exponential(random);
        total += w;
    }
    for (double& w : weight)
        w /= total;
    return weight;
}

static int pick(std::mt19937_64& random, const std::vector<double>& weight)
{
    double target = std::uniform_real_distribution<double>(0.0, 1.0)(random);
    double sum = 0;
    for (size_t i = 0; i < weight.size(); ++i) {
        sum += weight[i];
        if (target < sum)
            return static_cast<int>(i);
    }
    return static_cast<int>(weight.size()) - 1;
}

EventLoad LoadSource::full_event()
{
    EventLoad event;
    event.vertices = max_vertices;
    event.tracks.resize(144);
    place(event);

    std::vector<double> weight = shares(random, event.vertices);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    std::vector<int> count(event.vertices, 0);

    // nearest seed, then a neighbour in z when the track falls in its window
    for (TrackLoad& track : event.tracks) {
        int nearest = pick(random, weight);
        track.vertex = {nearest, -1};
        if (uniform(random) < config.share_probability) {
            int step = uniform(random) < 0.5 ? -1 : 1;
            int second = nearest + step;
            if (second < 0 || second >= event.vertices)
                second = nearest - step;
            track.vertex[1] = second;
        }
    }

    // the candidate limit keeps the offer order, nearest-seed tracks by index, then the rest
    std::vector<TrackLoad*> order;
    for (TrackLoad& track : event.tracks)
        order.push_back(&track);
    std::sort(order.begin(), order.end(),
              [](const TrackLoad* a, const TrackLoad* b) { return a->index() < b->index(); });
    for (int k = 0; k < 2; ++k)
        for (TrackLoad* track : order) {
            int& v = track->vertex[k];
            if (v >= 0 && ++count[v] > max_candidates)
                v = -1;
        }

    for (TrackLoad& track : event.tracks) {
        track.accepted[0] = track.vertex[0] >= 0 && uniform(random) < config.accept_nearest;
        track.accepted[1] = track.vertex[1] >= 0 && uniform(random) < config.accept_second;
    }
    return event;
}

// Every track lies in two seeds' windows, which gives the 288 updates of the worst event.
EventLoad LoadSource::shared_event()
{
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    for (;;) {
        EventLoad event;
        event.vertices = max_vertices;
        event.tracks.resize(144);
        place(event);

        std::vector<double> weight = shares(random, event.vertices - 1);
        std::vector<int> count(event.vertices, 0);
        bool stuck = false;
        for (TrackLoad& track : event.tracks) {
            std::vector<double> open(weight.size(), 0.0);
            double total = 0;
            for (size_t pair = 0; pair < weight.size(); ++pair)
                if (count[pair] < max_candidates && count[pair + 1] < max_candidates) {
                    open[pair] = weight[pair] + 1e-3;
                    total += open[pair];
                }
            if (total == 0) {
                stuck = true;
                break;
            }
            for (double& w : open)
                w /= total;
            int pair = pick(random, open);
            ++count[pair];
            ++count[pair + 1];
            bool lower_nearest = uniform(random) < 0.5;
            track.vertex = {lower_nearest ? pair : pair + 1, lower_nearest ? pair + 1 : pair};
        }
        if (stuck)
            continue;

        for (TrackLoad& track : event.tracks) {
            track.accepted[0] = uniform(random) < config.accept_nearest;
            track.accepted[1] = uniform(random) < config.accept_second;
        }
        return event;
    }
}

}  // namespace vtx::schedule

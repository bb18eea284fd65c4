// Unit tests of the schedule model: issue rate, lane sharing, the output deadline and store reads.
#include "schedule.hpp"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

using namespace vtx::schedule;

namespace {

int failures = 0;

void expect(bool condition, const std::string& what)
{
    std::printf("%s %s\n", condition ? "ok  " : "FAIL", what.c_str());
    failures += !condition;
}

// One event with the given vertices, each offered its own tracks as nearest seed.
EventLoad event_of(std::initializer_list<int> sizes)
{
    EventLoad event;
    event.vertices = static_cast<int>(sizes.size());
    int slot = 0;
    int v = 0;
    for (int size : sizes) {
        for (int i = 0; i < size; ++i, ++slot) {
            TrackLoad track;
            track.lane = slot / tracks_per_lane;
            track.position = slot % tracks_per_lane;
            track.vertex = {v, -1};
            track.accepted = {true, false};
            event.tracks.push_back(track);
        }
        ++v;
    }
    return event;
}

std::string us(Tick ticks) { return std::to_string(to_us(ticks)) + " us"; }

// SINGLE VERTEX
void single_vertex(const Parameters& base)
{
    RunResult run = simulate(base, {event_of({48})}, true);
    const auto& issues = run.traces.at(0).issues;
    expect(issues.size() == 48, "48 updates issued, got " + std::to_string(issues.size()));
    bool steady = true;
    for (size_t i = 1; i < issues.size(); ++i)
        steady = steady && issues[i] - issues[i - 1] == 6 * lane_period;
    expect(steady, "every update 6 lane clocks after the one before");
    Tick span = issues.back() + 6 * lane_period - issues.front();
    expect(span == 288 * lane_period, "issue of 48 updates spans 288 lane clocks, got " +
                                          std::to_string(span / lane_period));
    expect(!run.events[0].timed_out, "event finished without a time-out");
}

// TWO VERTICES ON ONE LANE
void shared_lane(const Parameters& base)
{
    Parameters p = base;
    p.lanes = 1;
    RunResult run = simulate(p, {event_of({48, 48})}, true);
    expect(run.traces.size() == 2 && run.traces[0].lane == run.traces[1].lane &&
               run.traces[0].context != run.traces[1].context,
           "both vertices bound to one lane, two contexts");

    for (const auto& trace : run.traces) {
        bool steady = trace.issues.size() == 48;
        for (size_t i = 1; i < trace.issues.size(); ++i)
            steady = steady && trace.issues[i] - trace.issues[i - 1] == 6 * lane_period;
        expect(steady, "vertex " + std::to_string(trace.vertex) + " issues every 6 lane clocks");
    }
    Tick offset = run.traces[1].issues.front() - run.traces[0].issues.front();
    expect(offset == 3 * lane_period || offset == -3 * lane_period,
           "the two vertices take alternate issue slots, offset " + std::to_string(offset / lane_period));
    expect(run.lanes[0].issued == 96, "96 updates issued on the lane");
}

// OPEN ORDER
void open_order(const Parameters& base)
{
    RunResult run = simulate(base, {event_of({6, 30, 48, 12})}, true);
    bool descending = run.traces.size() == 4;
    for (size_t i = 0; descending && i < run.traces.size(); ++i)
        descending = run.traces[i].vertex == std::vector<int>{2, 1, 3, 0}[i];
    expect(descending, "vertices opened largest first");
}

// FORCED LATE EVENTS
void late_event(const Parameters& base)
{
    // A 30-clock recursion makes a 48-update fit take 19 us, so the event cannot finish.
    Parameters slow = base;
    slow.recursion = 30;
    RunResult alone = simulate(slow, {event_of({48, 20})});
    const EventTimes& late = alone.events[0];
    expect(late.timed_out && late.aborted_fit, "late event flagged timed out with its fit aborted");
    expect(late.latency() <= base.limit, "late event trailer at the pins after " + us(late.latency()));

    // One lane for two 48-candidate vertices an event overloads it, so later events miss the
    // deadline while earlier ones still have packets on the link.
    Parameters narrow = base;
    narrow.lanes = 1;
    std::vector<EventLoad> load(12, event_of({48, 48, 6}));
    RunResult run = simulate(narrow, load);
    int flagged = 0;
    int clean = 0;
    Tick worst = 0;
    Tick slowest_trailer = 0;
    for (const EventTimes& times : run.events) {
        flagged += times.timed_out;
        clean += !times.timed_out;
        worst = std::max(worst, times.latency());
        if (times.timed_out)
            slowest_trailer = std::max(slowest_trailer, times.trailer_start - (times.last_word + base.deadline));
    }
    expect(flagged > 0 && clean > 0, "overloaded lane: " + std::to_string(flagged) + " flagged, " +
                                         std::to_string(clean) + " on time");
    expect(worst <= base.limit, "every trailer at the pins within the limit, worst " + us(worst));
    Tick one_packet = core_period + 40 * symbol_period;
    expect(slowest_trailer <= one_packet,
           "flagged trailer starts within one packet of its deadline, worst " + us(slowest_trailer));
}

// TRACK STORE READS
// Four pairs of 36-track vertices, each track offered to both vertices of its pair and accepted
// by its nearest, half of each pair's tracks in either group: 288 updates and 144 smoother reads.
EventLoad paired_event()
{
    EventLoad event;
    event.vertices = 8;
    for (int k = 0; k < 144; ++k) {
        TrackLoad track;
        track.lane = k / tracks_per_lane;
        track.position = k % tracks_per_lane;
        int pair = k % 4;
        int near = 2 * pair + (k / 4) % 2;
        track.vertex = {near, near ^ 1};
        track.accepted = {true, false};
        event.tracks.push_back(track);
    }
    return event;
}

void store_reads(const Parameters& base)
{
    std::vector<EventLoad> load(16, paired_event());

    // Served after dispatch, the smoothers wait on the bank that dispatch streams from.
    Parameters shared = base;
    shared.smoother_copy = false;
    RunResult starved = simulate(shared, load);
    int flagged = 0;
    for (const EventTimes& times : starved.events)
        flagged += times.timed_out;
    expect(starved.store_waits > 0 && flagged > 8,
           "smoothers behind dispatch: " + std::to_string(flagged) + " of 16 events timed out");

    // With their own copy one smoother never waits, and two wait only for each other.
    Parameters single = base;
    single.smoothers = 1;
    RunResult alone = simulate(single, load);
    expect(alone.store_waits == 0, "one smoother on the copy waits " + std::to_string(alone.store_waits) + " times");
    expect(alone.store_reads[0] == 16 * 288 && alone.store_reads[1] == 16 * 144,
           "store reads: dispatch " + std::to_string(alone.store_reads[0]) + ", smoothers " +
               std::to_string(alone.store_reads[1]));
    RunResult copy = simulate(base, load);
    int late = 0;
    for (const EventTimes& times : copy.events)
        late += times.timed_out || times.latency() > base.limit;
    expect(late == 0, "smoother copy: " + std::to_string(late) + " of 16 events late or timed out");
}

}  // namespace

int main(int argc, char** argv)
{
    // Overrides are for planting a fault, never for the test list.
    Parameters base;
    for (int i = 1; i + 1 < argc; i += 2) {
        if (!std::strcmp(argv[i], "--recursion"))
            base.recursion = std::atoi(argv[i + 1]);
        else if (!std::strcmp(argv[i], "--deadline-ns"))
            base.deadline = from_ns(std::atof(argv[i + 1]));
        else {
            std::fprintf(stderr, "unknown option %s\n", argv[i]);
            return 2;
        }
    }

    try {
        single_vertex(base);
        shared_lane(base);
        open_order(base);
        late_event(base);
        store_reads(base);
    } catch (const std::exception& error) {
        std::printf("FAIL exception: %s\n", error.what());
        return 1;
    }
    std::printf("%d failed\n", failures);
    return failures ? 1 : 0;
}

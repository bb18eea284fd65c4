// Cycle-level simulation of the event schedule through lanes, smoothers and the output link.
#include "schedule.hpp"

#include <algorithm>
#include <cmath>
#include <deque>
#include <stdexcept>
#include <tuple>

namespace vtx::schedule {

namespace {

Tick ceil_to(Tick time, Tick period) { return (time + period - 1) / period * period; }

enum class Kind { open, update, close };

struct QueueEntry {
    Tick visible;
    Kind kind;
    int event;
    int vertex;
    int track;
    int candidate;
    int gen;
};

enum class ResultKind { update_done, closed, aborted };

struct Result {
    Tick visible;
    ResultKind kind;
    int event;
    int vertex;
    int track;
    int candidate;
    int lane;
    int context;
    int gen;
};

struct InFlight {
    Tick done;
    QueueEntry entry;
};

struct LaneContext {
    std::deque<QueueEntry> queue;
    bool open = false;
    int gen = 0;
    int aborted_gen = -1;
    int event = -1;
    int vertex = -1;
    int offered = 0;
    int issued = 0;
    Tick ready = 0;
    Tick last_issue = -never;
    Tick last_request = 0;
    bool timeout_counted = false;
    std::vector<InFlight> in_flight;
};

struct Lane {
    std::array<LaneContext, 4> context;
    std::deque<std::pair<Tick, std::pair<int, int>>> aborts;   // visible, (context, gen)
    LaneStats stats;
};

struct BinderContext {
    bool busy = false;
    int gen = 0;
    int remaining = 0;   // offered less results returned
};

struct VertexState {
    std::vector<std::pair<int, int>> offer;   // (track, candidate) in offer order
    size_t sent = 0;
    bool close_sent = false;
    int offered = 0;
    int lane = -1;
    int context = -1;
    int gen = -1;
    bool opened = false;
    bool closed = false;
    bool aborted = false;
    Tick packet_ready = never;
    bool packet_sent = false;
    int accepted = 0;
    std::vector<int> accepted_tracks;   // track indices, for the smoother's store reads
    int trace = -1;
    std::vector<int> deferred;    // tracks waiting for their nearest seed's decision
};

struct EventState {
    const EventLoad* load = nullptr;
    EventTimes times;
    std::vector<int> open_order;
    int opens_sent = 0;
    int closes_sent = 0;
    Tick dispatch_ready = never;
    Tick deadline = never;
    std::vector<VertexState> vertex;
    std::vector<std::array<Tick, 2>> decided;
    bool dispatched = false;
    bool expired = false;          // deadline reached before the trailer started
    bool deferred_built = false;
    std::deque<int> deferred_packets;   // entries per packet still to send
    bool done = false;
};

struct Smoother {
    Tick busy_until = 0;
    int event = -1;
    int vertex = -1;
    Tick start = 0;
    std::vector<int> tracks;         // in index order, as the formatter walks them
    std::vector<Tick> reads;         // store reads of the tracks so far
    Tick next_read = 0;
};

// Tracks 0 to 71 are in the bank of group 0, 72 to 143 in that of group 1
int store_bank(int index) { return index / 72; }

// FRONT END
// Arrival, unpacking and the histogram never wait on the back end, so each event's
// seed time is found in order before the clocked part runs.
void front_end(const Parameters& p, std::vector<EventState>& events)
{
    std::array<Tick, 2> unit_free{0, 0};
    Tick scan_free = 0;
    for (size_t e = 0; e < events.size(); ++e) {
        EventState& event = events[e];
        const EventLoad& load = *event.load;
        std::array<Tick, 2> start{static_cast<Tick>(e) * p.event_period,
                                  static_cast<Tick>(e) * p.event_period + p.group_skew};

        std::array<int, 16> count{};
        for (const TrackLoad& track : load.tracks)
            ++count[track.lane];

        Tick last_word = 0;
        Tick frame_end_seen = 0;
        for (int lane = 0; lane < 16; ++lane) {
            Tick end = start[lane / 8] + (6 + 17 * count[lane] + 1) * symbol_period;
            last_word = std::max(last_word, end);
            frame_end_seen = std::max(frame_end_seen, end + p.receiver_latency);
        }
        event.times.first_word = std::min(start[0], start[1]);
        event.times.last_word = last_word;

        Tick histogram_written = 0;
        for (int group = 0; group < 2; ++group) {
            std::vector<Tick> visible;
            for (const TrackLoad& track : load.tracks)
                if (track.lane / 8 == group)
                    visible.push_back(start[group] + (6 + 17 * (track.position + 1)) * symbol_period +
                                      p.receiver_latency);
            std::sort(visible.begin(), visible.end());
            Tick unit = unit_free[group];
            for (Tick seen : visible) {
                unit = std::max(ceil_to(seen, core_period), unit);
                histogram_written = std::max(histogram_written, unit + p.unpack_latency * core_period);
                unit += core_period;
            }
            unit_free[group] = unit;
        }

        Tick closed = ceil_to(std::max(histogram_written, frame_end_seen), core_period) +
                      p.histogram_close * core_period;
        event.times.histogram_closed = closed;
        event.times.seeds = closed + p.peak_search * core_period;
        int scan = (static_cast<int>(load.tracks.size()) + p.assign_tracks_per_clock - 1) / p.assign_tracks_per_clock;
        Tick scan_start = std::max(event.times.seeds, scan_free);
        scan_free = scan_start + scan * core_period;
        event.dispatch_ready = scan_free + p.assign_latency * core_period;
        event.deadline = last_word + p.deadline;
    }
}

// Offer order of each vertex: its nearest-seed tracks by index, then its second-seed tracks.
void build_offers(EventState& event, bool largest_first)
{
    const EventLoad& load = *event.load;
    event.vertex.assign(load.vertices, VertexState{});
    event.decided.assign(load.tracks.size(), {never, never});

    std::vector<int> order(load.tracks.size());
    for (size_t i = 0; i < order.size(); ++i)
        order[i] = static_cast<int>(i);
    std::sort(order.begin(), order.end(),
              [&](int a, int b) { return load.tracks[a].index() < load.tracks[b].index(); });

    for (int k = 0; k < 2; ++k)
        for (int t : order) {
            int v = load.tracks[t].vertex[k];
            if (v >= 0)
                event.vertex[v].offer.push_back({t, k});
        }
    for (VertexState& vertex : event.vertex) {
        vertex.offered = static_cast<int>(vertex.offer.size());
        event.times.largest = std::max(event.times.largest, vertex.offered);
    }
    for (int v = 0; v < load.vertices; ++v)
        event.open_order.push_back(v);
    if (largest_first)
        std::stable_sort(event.open_order.begin(), event.open_order.end(),
                         [&](int a, int b) { return event.vertex[a].offered > event.vertex[b].offered; });
    event.times.updates = updates(load);
    event.dispatched = load.vertices == 0;
}

int packet_words(int entries) { return (6 * entries + 7) / 8; }

class Simulator {
public:
    Simulator(const Parameters& p, const std::vector<EventLoad>& load, bool trace)
        : p(p), trace(trace), lanes(p.lanes), binder(p.lanes), smoother(p.smoothers), results(p.lanes)
    {
        if (p.lanes < 1 || p.contexts < 1 || p.contexts > 4 || p.smoothers < 1 || p.recursion < 1 ||
            p.issue_interval < 1 || p.requests_per_clock < 1 || p.assign_tracks_per_clock < 1 ||
            p.result_depth < 2)
            throw std::invalid_argument("schedule parameters out of range");
        events.resize(load.size());
        for (size_t e = 0; e < load.size(); ++e) {
            std::string error = check_load(load[e]);
            if (!error.empty())
                throw std::invalid_argument("event " + std::to_string(e) + ": " + error);
            events[e].load = &load[e];
            build_offers(events[e], p.open_largest_first);
        }
        front_end(p, events);
        for (auto& lane : binder)
            lane.resize(p.contexts);
    }

    RunResult run();

private:
    void core_edge(Tick now);
    void lane_edge(Tick now, int index);
    void word_edge(Tick now);
    void apply_deadline(Tick now, EventState& event);
    bool dispatch_one(Tick now, int e);
    bool free_context(int& lane, int& context) const;
    bool send_packet(Tick now, int e);
    Tick packet_ready(const Smoother& unit, Tick next) const;
    void smoother_reads(Tick now);

    const Parameters& p;
    bool trace;
    std::vector<EventState> events;
    std::vector<Lane> lanes;
    std::vector<std::vector<BinderContext>> binder;
    std::vector<Smoother> smoother;
    std::vector<std::deque<Result>> results;   // per lane
    int result_turn = 0;
    int smoother_turn = 0;
    int dispatch_bank = -1;        // store bank read by dispatch in this clock
    std::deque<std::pair<int, int>> smoothing;   // (event, vertex) closed, not yet smoothed
    RunResult out;
    size_t oldest = 0;             // oldest event not done
    size_t dispatching = 0;        // event at the dispatcher
    Tick link_free = 0;
    size_t finished = 0;
};

// CORE DOMAIN
void Simulator::core_edge(Tick now)
{
    ++out.core_cycles;

    // deadlines
    for (size_t e = oldest; e < events.size() && events[e].times.first_word <= now; ++e)
        if (!events[e].done && !events[e].expired && events[e].deadline <= now &&
            events[e].times.trailer_start == never)
            apply_deadline(now, events[e]);

    // one lane result a clock, lanes taken round robin
    for (int n = 0; n < p.lanes; ++n) {
        int l = (result_turn + n) % p.lanes;
        if (results[l].empty() || results[l].front().visible > now)
            continue;
        result_turn = (l + 1) % p.lanes;
        Result r = results[l].front();
        results[l].pop_front();
        BinderContext& context = binder[r.lane][r.context];
        EventState& event = events[r.event];
        VertexState& vertex = event.vertex[r.vertex];
        if (r.gen != context.gen || !context.busy) {
            ++out.discarded_results;
        } else if (r.kind == ResultKind::update_done) {
            if (vertex.aborted) {
                ++out.discarded_results;
            } else {
                event.decided[r.track][r.candidate] = now;
                if (event.load->tracks[r.track].accepted[r.candidate]) {
                    ++vertex.accepted;
                    vertex.accepted_tracks.push_back(event.load->tracks[r.track].index());
                }
                --context.remaining;
            }
        } else {
            context.busy = false;
            if (r.kind == ResultKind::closed && !vertex.aborted && !event.expired) {
                vertex.closed = true;
                smoothing.push_back({r.event, r.vertex});
                Tick& closed = event.times.last_closed;
                closed = closed == never ? now : std::max(closed, now);
            }
        }
        break;
    }

    // dispatch, ahead of the smoothers because it may hold a store bank
    dispatch_bank = -1;
    for (int n = 0; n < p.requests_per_clock; ++n) {
        while (dispatching < events.size() &&
               (events[dispatching].dispatched || events[dispatching].expired))
            ++dispatching;
        if (dispatching >= events.size() || events[dispatching].dispatch_ready > now)
            break;
        if (!dispatch_one(now, static_cast<int>(dispatching))) {
            ++out.dispatch_stalls;
            break;
        }
        ++out.dispatch_cycles;
    }

    // smoothers, oldest event first, then in CLOSED order
    for (Smoother& unit : smoother) {
        if (unit.event >= 0 && unit.reads.size() == unit.tracks.size() && unit.busy_until <= now)
            unit.event = -1;
        if (unit.event >= 0 || smoothing.empty())
            continue;
        auto next = smoothing.begin();
        for (auto it = smoothing.begin(); it != smoothing.end(); ++it)
            if (it->first < next->first)
                next = it;
        auto [e, v] = *next;
        smoothing.erase(next);
        EventState& event = events[e];
        if (event.expired)
            continue;
        VertexState& vertex = event.vertex[v];
        unit.event = e;
        unit.vertex = v;
        unit.start = now;
        unit.tracks = vertex.accepted_tracks;
        std::sort(unit.tracks.begin(), unit.tracks.end());
        unit.reads.clear();
        unit.next_read = now;
        unit.busy_until = unit.tracks.empty() ? now + p.smooth_latency * core_period : never;
        vertex.packet_ready = packet_ready(unit, now);
        Tick& ready = event.times.last_packet_ready;
        ready = ready == never ? vertex.packet_ready : std::max(ready, vertex.packet_ready);
    }
    smoother_reads(now);
}

// Least remaining work, then the lowest lane and context. A lane's work is the issue slots
// it still needs, and one context can take at most every second slot.
bool Simulator::free_context(int& lane, int& context) const
{
    lane = -1;
    int best_work = 0;
    for (int l = 0; l < p.lanes; ++l) {
        int sum = 0;
        int largest = 0;
        int free = -1;
        for (int c = 0; c < p.contexts; ++c) {
            if (binder[l][c].busy) {
                sum += binder[l][c].remaining;
                largest = std::max(largest, binder[l][c].remaining);
            } else if (free < 0) {
                free = c;
            }
        }
        int work = p.slot_work ? std::max(sum, 2 * largest) : sum;
        if (free >= 0 && (lane < 0 || work < best_work)) {
            lane = l;
            context = free;
            best_work = work;
        }
    }
    return lane >= 0;
}

// OPENs go first, largest vertex first, while contexts are free. Then each clock serves the
// bound vertex with the most updates still to send, and a vertex's CLOSE follows its last
// update. An OPEN that waits for a context does not hold up the vertices already bound.
bool Simulator::dispatch_one(Tick now, int e)
{
    EventState& event = events[e];
    if (event.times.dispatch_start == never)
        event.times.dispatch_start = now;
    int count = static_cast<int>(event.vertex.size());

    int v = -1;
    Kind kind = Kind::update;
    int lane = -1;
    int slot = -1;
    if (event.opens_sent < count && free_context(lane, slot)) {
        v = event.open_order[event.opens_sent];
        kind = Kind::open;
    } else if (event.opens_sent < count && p.open_blocks) {
        return false;
    } else {
        for (int i = 0; i < count && v < 0; ++i)
            if (event.vertex[i].opened && !event.vertex[i].close_sent &&
                event.vertex[i].sent == event.vertex[i].offer.size()) {
                v = i;
                kind = Kind::close;
            }
        for (int i = 0; i < count && kind != Kind::close; ++i) {
            size_t left = event.vertex[i].offer.size() - event.vertex[i].sent;
            if (event.vertex[i].opened && left > 0 &&
                (v < 0 || left > event.vertex[v].offer.size() - event.vertex[v].sent))
                v = i;
        }
    }
    if (v < 0)
        return false;
    VertexState& vertex = event.vertex[v];

    if (kind == Kind::open) {
        BinderContext& context = binder[lane][slot];
        context.busy = true;
        context.gen = (context.gen + 1) % 16;
        context.remaining = vertex.offered;
        vertex.lane = lane;
        vertex.context = slot;
        vertex.gen = context.gen;
        vertex.opened = true;
        ++event.opens_sent;
        if (trace) {
            vertex.trace = static_cast<int>(out.traces.size());
            out.traces.push_back({e, v, lane, slot, {}});
        }
    }

    int track = -1;
    int candidate = 0;
    if (kind == Kind::update) {
        std::tie(track, candidate) = vertex.offer[vertex.sent++];
        dispatch_bank = store_bank(event.load->tracks[track].index());
        ++out.store_reads[0];
    } else if (kind == Kind::close) {
        vertex.close_sent = true;
        if (++event.closes_sent == count)
            event.dispatched = true;
    }

    Tick visible = now + p.queue_latency * lane_period + 3 * core_period;
    lanes[vertex.lane].context[vertex.context].queue.push_back(
        {visible, kind, e, v, track, candidate, vertex.gen});
    return true;
}

void Simulator::apply_deadline(Tick now, EventState& event)
{
    event.expired = true;
    bool dropped = false;

    if (!event.dispatched)
        dropped = true;
    for (VertexState& vertex : event.vertex) {
        if (!vertex.opened) {
            dropped = true;
            continue;
        }
        if (!vertex.closed && !vertex.aborted) {
            vertex.aborted = true;
            dropped = true;
            event.times.aborted_fit = true;
            lanes[vertex.lane].aborts.push_back(
                {now + p.abort_latency * lane_period, {vertex.context, vertex.gen}});
        }
        if (vertex.closed && !vertex.packet_sent)
            dropped = true;
        if (!vertex.deferred.empty())
            dropped = true;
    }
    for (Smoother& unit : smoother)
        if (unit.event >= 0 && &events[unit.event] == &event)
            unit.event = -1;
    event.times.timed_out = dropped;
}

// One store read a clock for each group. Without the smoother copy, dispatch holds the bank it
// reads, and the smoothers alternate on a bank that both want.
void Simulator::smoother_reads(Tick now)
{
    std::array<bool, 2> taken{false, false};
    if (!p.smoother_copy && dispatch_bank >= 0)
        taken[dispatch_bank] = true;
    bool clash = false;
    for (int n = 0; n < p.smoothers; ++n) {
        Smoother& unit = smoother[(smoother_turn + n) % p.smoothers];
        if (unit.event < 0 || unit.reads.size() == unit.tracks.size() || unit.next_read > now)
            continue;
        int bank = store_bank(unit.tracks[unit.reads.size()]);
        if (taken[bank]) {
            clash = clash || dispatch_bank != bank || p.smoother_copy;
            ++out.store_waits;
            unit.next_read = now + core_period;
            Tick& ready = events[unit.event].vertex[unit.vertex].packet_ready;
            ready = std::max(ready, packet_ready(unit, unit.next_read));
            Tick& last = events[unit.event].times.last_packet_ready;
            last = std::max(last, ready);
            continue;
        }
        taken[bank] = true;
        ++out.store_reads[1];
        unit.reads.push_back(now);
        unit.next_read = now + p.smooth_per_track * core_period;
        if (unit.reads.size() == unit.tracks.size())
            unit.busy_until = now + (p.smooth_per_track + p.smooth_latency) * core_period;
    }
    if (clash)
        smoother_turn = (smoother_turn + 1) % p.smoothers;
}

// A cut-through packet may start once the smoother keeps ahead of the link for every entry.
// Otherwise it waits for the whole vertex. Entries not yet read are taken at the full rate
// from the clock given.
Tick Simulator::packet_ready(const Smoother& unit, Tick next) const
{
    Tick first = unit.start + (p.smooth_latency + p.format_latency) * core_period;
    int accepted = static_cast<int>(unit.tracks.size());
    int done = static_cast<int>(unit.reads.size());
    auto produced = [&](int i) {
        Tick read = i <= done ? unit.reads[i - 1] : next + (i - 1 - done) * p.smooth_per_track * core_period;
        return read + (p.smooth_latency + p.format_latency + p.smooth_per_track) * core_period;
    };
    if (!p.cut_through)
        return accepted == 0 ? first : produced(accepted);
    Tick ready = first;
    for (int i = 1; i <= accepted; ++i) {
        Tick needed = (2 + packet_words(i)) * symbol_period;
        ready = std::max(ready, produced(i) - needed);
    }
    return ready;
}

// LANE DOMAIN
void Simulator::lane_edge(Tick now, int index)
{
    Lane& lane = lanes[index];
    int64_t cycle = now / lane_period;
    ++lane.stats.cycles;

    auto send = [&](ResultKind kind, const QueueEntry& entry, int c, Tick at) {
        results[index].push_back({at + p.result_latency * core_period, kind, entry.event, entry.vertex, entry.track,
                           entry.candidate, index, c, entry.gen});
    };

    // updates returning
    for (int c = 0; c < p.contexts; ++c) {
        LaneContext& context = lane.context[c];
        for (auto it = context.in_flight.begin(); it != context.in_flight.end();) {
            if (it->done > now) {
                ++it;
                continue;
            }
            if (it->entry.gen != context.aborted_gen)
                send(ResultKind::update_done, it->entry, c, now);
            it = context.in_flight.erase(it);
        }
    }

    // abort handshakes
    while (!lane.aborts.empty() && lane.aborts.front().first <= now) {
        auto [c, gen] = lane.aborts.front().second;
        lane.aborts.pop_front();
        lane.context[c].aborted_gen = gen;
    }

    // queue heads
    for (int c = 0; c < p.contexts; ++c) {
        LaneContext& context = lane.context[c];
        while (!context.queue.empty() && context.queue.front().visible <= now) {
            QueueEntry& head = context.queue.front();
            context.last_request = now;
            // An abort can overtake its own OPEN through the crossings, so a dropped OPEN
            // still answers ABORTED or the core would never free the context.
            if (head.gen == context.aborted_gen) {
                if (head.kind == Kind::open && !context.open)
                    send(ResultKind::aborted, head, c, now);
                context.queue.pop_front();
                continue;
            }
            if (head.kind == Kind::open && !context.open) {
                context.aborted_gen = -1;
                context.open = true;
                context.gen = head.gen;
                context.event = head.event;
                context.vertex = head.vertex;
                context.offered = events[head.event].vertex[head.vertex].offered;
                context.issued = 0;
                context.ready = now + p.open_cycles * lane_period;
                context.last_issue = -never;
                context.timeout_counted = false;
                context.queue.pop_front();
                continue;
            }
            if (head.kind == Kind::close && context.open && context.gen == head.gen &&
                context.in_flight.empty() && now >= context.ready) {
                send(ResultKind::closed, head, c, now + p.close_cycles * lane_period);
                context.open = false;
                context.queue.pop_front();
                continue;
            }
            break;
        }

        // aborted context drains, then reports
        if (context.open && context.gen == context.aborted_gen && context.in_flight.empty()) {
            QueueEntry entry{now, Kind::close, context.event, context.vertex, -1, 0, context.gen};
            send(ResultKind::aborted, entry, c, now);
            context.open = false;
        }
        if (context.open) {
            ++lane.stats.context_cycles;
            if (!context.timeout_counted && now - context.last_request >= p.lane_timeout * lane_period &&
                (context.queue.empty() || context.queue.front().visible > now)) {
                ++out.lane_timeouts;
                context.timeout_counted = true;
            }
        }
    }

    // issue slot, only with room in the result queue for every update in flight
    if (cycle % p.issue_interval != 0)
        return;
    ++lane.stats.slots;
    int chosen = -1;
    for (int c = 0; c < p.contexts; ++c) {
        LaneContext& context = lane.context[c];
        if (!context.open || now < context.ready || now < context.last_issue + p.recursion * lane_period)
            continue;
        if (context.queue.empty() || context.queue.front().visible > now ||
            context.queue.front().kind != Kind::update || context.queue.front().gen != context.gen)
            continue;
        if (chosen < 0) {
            chosen = c;
            continue;
        }
        LaneContext& best = lane.context[chosen];
        int remaining = context.offered - context.issued;
        int best_remaining = best.offered - best.issued;
        if (context.event < best.event || (context.event == best.event && remaining > best_remaining))
            chosen = c;
    }
    if (chosen < 0)
        return;
    size_t in_flight = 0;
    for (int c = 0; c < p.contexts; ++c)
        in_flight += lane.context[c].in_flight.size();
    if (results[index].size() + in_flight + 1 > static_cast<size_t>(p.result_depth)) {
        ++lane.stats.result_stalls;
        return;
    }

    LaneContext& context = lane.context[chosen];
    QueueEntry entry = context.queue.front();
    context.queue.pop_front();
    context.in_flight.push_back({now + p.recursion * lane_period, entry});
    context.last_issue = now;
    ++context.issued;
    ++lane.stats.issued;

    EventState& event = events[entry.event];
    if (event.times.first_issue == never)
        event.times.first_issue = now;
    int t = event.vertex[entry.vertex].trace;
    if (t >= 0)
        out.traces[t].issues.push_back(now);
}

// OUTPUT LINK
bool Simulator::send_packet(Tick now, int e)
{
    EventState& event = events[e];
    const EventLoad& load = *event.load;
    auto start = [&](int words) {
        link_free = now + words * symbol_period;
        ++event.times.packets;
        event.times.words += words;
    };

    // vertex packets in completion order
    int next = -1;
    for (int v = 0; v < load.vertices; ++v) {
        const VertexState& vertex = event.vertex[v];
        if (!vertex.packet_sent && vertex.packet_ready <= now &&
            (next < 0 || vertex.packet_ready < event.vertex[next].packet_ready))
            next = v;
    }
    if (next >= 0) {
        VertexState& vertex = event.vertex[next];
        int entries = 0;
        for (size_t t = 0; t < load.tracks.size(); ++t) {
            const TrackLoad& track = load.tracks[t];
            if (track.vertex[0] == next && track.accepted[0])
                ++entries;
            else if (track.vertex[1] == next && track.accepted[1]) {
                if (track.vertex[0] < 0)
                    ++entries;
                else if (event.decided[t][0] > now)
                    vertex.deferred.push_back(static_cast<int>(t));
                else if (!track.accepted[0])
                    ++entries;
            }
        }
        vertex.packet_sent = true;
        start(4 + packet_words(entries));
        return true;
    }

    for (const VertexState& vertex : event.vertex)
        if (!vertex.packet_sent)
            return false;

    // deferred packets, then the trailer
    if (!event.deferred_built) {
        event.deferred_built = true;
        for (VertexState& vertex : event.vertex) {
            int kept = 0;
            for (int t : vertex.deferred)
                kept += !load.tracks[t].accepted[0];
            event.times.deferred_entries += static_cast<int>(vertex.deferred.size());
            vertex.deferred.clear();
            if (kept > 0)
                event.deferred_packets.push_back(kept);
        }
    }
    if (!event.deferred_packets.empty()) {
        start(2 + packet_words(event.deferred_packets.front()));
        event.deferred_packets.pop_front();
        return true;
    }
    return false;
}

void Simulator::word_edge(Tick now)
{
    int queued = 0;
    for (size_t e = oldest; e < events.size() && events[e].times.first_word <= now; ++e)
        for (const VertexState& vertex : events[e].vertex)
            if (!vertex.packet_sent && vertex.packet_ready <= now)
                queued += 4 + packet_words(vertex.accepted);
    out.max_queued_words = std::max(out.max_queued_words, queued);

    if (link_free > now)
        return;

    auto trailer = [&](EventState& event) {
        link_free = now + 2 * symbol_period;
        event.times.trailer_start = now;
        event.times.trailer_end = link_free + p.serializer_latency;
        ++event.times.packets;
        event.times.words += 2;
        event.done = true;
        ++finished;
    };

    // a trailer past its deadline goes first
    for (size_t e = oldest; e < events.size() && events[e].times.first_word <= now; ++e)
        if (events[e].expired && !events[e].done) {
            trailer(events[e]);
            return;
        }

    for (size_t e = oldest; e < events.size() && events[e].times.first_word <= now; ++e) {
        EventState& event = events[e];
        if (event.done || event.expired)
            continue;
        if (send_packet(now, static_cast<int>(e)))
            return;
        bool complete = event.dispatched && now >= event.dispatch_ready && event.deferred_built && event.deferred_packets.empty();
        for (const VertexState& vertex : event.vertex)
            complete = complete && vertex.packet_sent;
        if (complete) {
            trailer(event);
            return;
        }
    }
}

RunResult Simulator::run()
{
    Tick next_core = 0;
    Tick next_lane = 0;
    Tick next_word = 0;
    Tick horizon = static_cast<Tick>(events.size() + 8) * p.event_period + 4 * p.limit;

    while (finished < events.size()) {
        Tick now = std::min({next_core, next_lane, next_word});
        if (now > horizon)
            throw std::runtime_error("schedule did not drain: " + std::to_string(events.size() - finished) +
                                     " events unfinished");
        if (now == next_lane) {
            for (int l = 0; l < p.lanes; ++l)
                lane_edge(now, l);
            next_lane += lane_period;
        }
        if (now == next_core) {
            core_edge(now);
            next_core += core_period;
        }
        if (now == next_word) {
            word_edge(now);
            next_word += symbol_period;
        }
        while (oldest < events.size() && events[oldest].done)
            ++oldest;
    }

    for (EventState& event : events)
        out.events.push_back(event.times);
    for (Lane& lane : lanes)
        out.lanes.push_back(lane.stats);

    // event slots held from the first start of frame in the core to the trailer leaving
    std::vector<std::pair<Tick, int>> edges;
    for (const EventTimes& times : out.events) {
        edges.push_back({times.first_word + p.receiver_latency, 1});
        edges.push_back({times.trailer_end - p.serializer_latency, -1});
    }
    std::sort(edges.begin(), edges.end());
    int held = 0;
    for (auto& edge : edges) {
        held += edge.second;
        out.max_slots = std::max(out.max_slots, held);
    }
    return out;
}

}  // namespace

RunResult simulate(const Parameters& parameters, const std::vector<EventLoad>& load, bool trace)
{
    Simulator simulator(parameters, load, trace);
    return simulator.run();
}

double percentile(std::vector<double> values, double fraction)
{
    if (values.empty())
        return 0;
    std::sort(values.begin(), values.end());
    size_t rank = static_cast<size_t>(std::ceil(fraction * values.size()));
    rank = std::clamp<size_t>(rank, 1, values.size());
    return values[rank - 1];
}

Summary summarize(const RunResult& run, int warmup, Tick limit)
{
    Summary summary;
    std::vector<double> latency;
    for (size_t e = warmup; e < run.events.size(); ++e) {
        const EventTimes& times = run.events[e];
        double us = to_us(times.latency());
        latency.push_back(us);
        summary.mean_us += us;
        summary.timed_out += times.timed_out;
        summary.over_limit += times.latency() > limit;
    }
    summary.events = static_cast<int>(latency.size());
    if (latency.empty())
        return summary;
    summary.mean_us /= latency.size();
    summary.p99_us = percentile(latency, 0.99);
    summary.p999_us = percentile(latency, 0.999);
    summary.max_us = *std::max_element(latency.begin(), latency.end());
    summary.timeout_rate = static_cast<double>(summary.timed_out) / latency.size();
    return summary;
}

}  // namespace vtx::schedule

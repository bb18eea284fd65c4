// Latency and time-out figures of the event schedule at a chosen load.
#include "event.hpp"
#include "fit.hpp"
#include "schedule.hpp"
#include "seeding.hpp"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>
#include <string>
#include <vector>

using namespace vtx::schedule;

namespace {

enum class Source { generator, synthetic };

struct Options {
    int events = 10000;
    int warmup = 16;
    bool check = false;
    Source source = Source::generator;
    SyntheticLoad load;
    Parameters parameters;
};

// Offers and χ² decisions of one generated event, from the model's seeding and double fit.
EventLoad from_generator(const vtx::Event& event, const vtx::Assignment& assignment, const vtx::EventFit& fit)
{
    EventLoad load;
    load.vertices = static_cast<int>(assignment.vertices.size());
    std::vector<int> slot(vtx::max_tracks, -1);
    for (const vtx::GeneratedTrack& track : event.tracks) {
        slot[track.index] = static_cast<int>(load.tracks.size());
        TrackLoad entry;
        entry.lane = track.index / vtx::tracks_per_lane;
        entry.position = track.index % vtx::tracks_per_lane;
        load.tracks.push_back(entry);
    }
    for (int v = 0; v < load.vertices; ++v)
        for (const vtx::TrackUpdate& update : fit.vertices[v].updates) {
            TrackLoad& track = load.tracks.at(slot.at(update.track));
            int k = assignment.nearest[update.track] == v ? 0 : 1;
            track.vertex[k] = v;
            track.accepted[k] = update.accepted;
        }
    return load;
}

std::vector<EventLoad> make_load(const Options& options)
{
    std::vector<EventLoad> load;
    load.reserve(options.events);
    bool shared = options.load.mode == SyntheticLoad::Mode::shared;
    if (options.source == Source::synthetic) {
        LoadSource source(options.load);
        for (int e = 0; e < options.events; ++e)
            load.push_back(source.next());
        return load;
    }

    vtx::GeneratorConfig config;
    config.seed = options.load.seed;
    config.load = shared ? vtx::Load::double_assign : vtx::Load::full;
    vtx::SeedConfig seeding = shared ? vtx::double_assign_seed_config() : vtx::SeedConfig{};
    vtx::Generator generator(config);
    vtx::FitConfig fit_config;
    for (int e = 0; e < options.events; ++e) {
        vtx::Event event = generator.next();
        std::vector<vtx::InputTrack> inputs = vtx::inputs_of(event);
        vtx::Assignment assignment = vtx::assign(inputs, seeding);
        vtx::EventFit fit = vtx::fit_event(inputs, assignment, fit_config);
        load.push_back(from_generator(event, assignment, fit));
    }
    return load;
}

[[noreturn]] void usage(const char* message)
{
    std::fprintf(stderr, "schedule_main: %s\n", message);
    std::fprintf(stderr,
                 "usage: schedule_main [--events N] [--source generator|synthetic] [--load full|shared]\n"
                 "                     [--seed N] [--recursion N]\n"
                 "                     [--peak-search N] [--assign-rate N] [--requests-per-clock N]\n"
                 "                     [--smooth-per-track N] [--store-and-forward] [--shared-store] [--open-bypass]\n"
                 "                     [--open-in-index-order] [--sum-work] [--deadline-ns N]\n"
                 "                     [--group-skew-ns N] [--check]\n");
    std::exit(2);
}

int number(const char* text)
{
    char* end = nullptr;
    long value = std::strtol(text, &end, 10);
    if (!*text || *end || value < 0 || value > 100000000)
        usage("bad number");
    return static_cast<int>(value);
}

Options parse(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string name = argv[i];
        if (name == "--check") {
            options.check = true;
            continue;
        }
        if (name == "--open-in-index-order") {
            options.parameters.open_largest_first = false;
            continue;
        }
        if (name == "--sum-work") {
            options.parameters.slot_work = false;
            continue;
        }
        if (name == "--open-bypass") {
            options.parameters.open_blocks = false;
            continue;
        }
        if (name == "--store-and-forward") {
            options.parameters.cut_through = false;
            continue;
        }
        if (name == "--shared-store") {
            options.parameters.smoother_copy = false;
            continue;
        }
        if (i + 1 >= argc)
            usage("option without a value");
        const char* value = argv[++i];
        if (name == "--events")
            options.events = number(value);
        else if (name == "--seed")
            options.load.seed = number(value);
        else if (name == "--recursion")
            options.parameters.recursion = number(value);
        else if (name == "--requests-per-clock")
            options.parameters.requests_per_clock = number(value);
        else if (name == "--assign-rate")
            options.parameters.assign_tracks_per_clock = number(value);
        else if (name == "--smooth-per-track")
            options.parameters.smooth_per_track = number(value);
        else if (name == "--peak-search")
            options.parameters.peak_search = number(value);
        else if (name == "--deadline-ns")
            options.parameters.deadline = from_ns(number(value));
        else if (name == "--group-skew-ns")
            options.parameters.group_skew = from_ns(number(value));
        else if (name == "--source") {
            if (!std::strcmp(value, "generator"))
                options.source = Source::generator;
            else if (!std::strcmp(value, "synthetic"))
                options.source = Source::synthetic;
            else
                usage("source is generator or synthetic");
        } else if (name == "--load") {
            if (!std::strcmp(value, "full"))
                options.load.mode = SyntheticLoad::Mode::full;
            else if (!std::strcmp(value, "shared"))
                options.load.mode = SyntheticLoad::Mode::shared;
            else
                usage("load is full or shared");
        } else
            usage(("unknown option " + name).c_str());
    }
    if (options.events <= options.warmup)
        usage("fewer events than the warm-up");
    return options;
}

// LATENCY BUDGET
struct Row {
    const char* step;
    double plan_us;
    std::vector<double> values;
};

void budget(const Options& options, const RunResult& run)
{
    const Parameters& p = options.parameters;
    int slot = (p.recursion + p.issue_interval - 1) / p.issue_interval * p.issue_interval;
    std::vector<Row> rows = {
        {"Receiver, track check, FIFO crossing", 0.15, {}},
        {"Unpack and linearization of the last track, histogram close", 0.25, {}},
        {"Peak search", 0.50, {}},
        {"Assignment to first dispatch", 0.20, {}},
        {"Fit of the largest vertex alone", 3.84, {}},
        {"Sharing lanes and waiting for requests", 0.75, {}},
        {"Smoothing latency", 0.20, {}},
        {"Output queue", 2.64, {}},
        {"Serializer and pins", 0.10, {}},
    };

    size_t worst = 0;
    std::vector<size_t> used;
    for (size_t e = options.warmup; e < run.events.size(); ++e) {
        const EventTimes& t = run.events[e];
        if (t.timed_out || t.last_closed == vtx::schedule::never)
            continue;
        Tick fit = static_cast<Tick>(t.largest) * slot * lane_period;
        Tick out_of_queue = t.trailer_end - p.serializer_latency;
        std::vector<Tick> part = {
            p.receiver_latency,
            t.histogram_closed - t.last_word - p.receiver_latency,
            t.seeds - t.histogram_closed,
            t.first_issue - t.seeds,
            fit,
            t.last_closed - t.first_issue - fit,
            t.last_packet_ready - t.last_closed,
            out_of_queue - t.last_packet_ready,
            p.serializer_latency,
        };
        for (size_t r = 0; r < rows.size(); ++r)
            rows[r].values.push_back(to_us(part[r]));
        if (used.empty() || t.latency() > run.events[worst].latency())
            worst = e;
        used.push_back(e);
    }
    if (used.empty()) {
        std::printf("no event finished without a time-out, so there is no budget to show\n");
        return;
    }
    size_t worst_row = 0;
    while (used[worst_row] != worst)
        ++worst_row;

    std::printf("\n| Step | Plan (us) | Worst event (us) | 99.9 %% (us) | Max (us) |\n");
    std::printf("|---|---|---|---|---|\n");
    double plan_total = 0;
    for (const Row& row : rows) {
        double max = 0;
        for (double v : row.values)
            max = std::max(max, v);
        plan_total += row.plan_us;
        std::printf("| %s | %.2f | %.2f | %.2f | %.2f |\n", row.step, row.plan_us, row.values[worst_row],
                    percentile(row.values, 0.999), max);
    }
    std::printf("| Total | %.2f | %.2f | | |\n", plan_total, to_us(run.events[worst].latency()));
    std::printf("\nworst event %zu: %d updates, largest vertex %d candidates, %d packets, %d words\n", worst,
                run.events[worst].updates, run.events[worst].largest, run.events[worst].packets,
                run.events[worst].words);
}

}  // namespace

int main(int argc, char** argv)
{
    Options options = parse(argc, argv);

    RunResult run;
    try {
        std::vector<EventLoad> load = make_load(options);
        run = simulate(options.parameters, load);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "schedule_main: %s\n", error.what());
        return 1;
    }
    Summary summary = summarize(run, options.warmup, options.parameters.limit);

    // SUMMARY
    double updates = 0;
    double largest = 0;
    double deferred = 0;
    int words = 0;
    for (size_t e = options.warmup; e < run.events.size(); ++e) {
        updates += run.events[e].updates;
        largest += run.events[e].largest;
        deferred += run.events[e].deferred_entries;
        words = std::max(words, run.events[e].words);
    }
    int n = summary.events;
    std::printf("%s load %s, seed %llu, recursion %d lane clocks, peak search %d core clocks, deadline %.2f us\n",
                options.source == Source::generator ? "generated" : "synthetic",
                options.load.mode == SyntheticLoad::Mode::full ? "full" : "shared",
                static_cast<unsigned long long>(options.load.seed), options.parameters.recursion,
                options.parameters.peak_search, to_us(options.parameters.deadline));
    std::printf("events %d after %d warm-up, mean %.1f updates, mean largest vertex %.1f, mean %.2f deferred "
                "entries, most words %d\n",
                n, options.warmup, updates / n, largest / n, deferred / n, words);
    std::printf("latency us: mean %.3f  p99 %.3f  p99.9 %.3f  max %.3f\n", summary.mean_us, summary.p99_us,
                summary.p999_us, summary.max_us);
    std::printf("timed out %d (%.3f %%), over the limit %d\n", summary.timed_out, 100.0 * summary.timeout_rate,
                summary.over_limit);

    std::printf("lane issue slots used:");
    for (const LaneStats& lane : run.lanes)
        std::printf(" %.1f %%", 100.0 * lane.issued / std::max<int64_t>(lane.slots, 1));
    std::printf("\nopen contexts per lane:");
    for (const LaneStats& lane : run.lanes)
        std::printf(" %.2f", static_cast<double>(lane.context_cycles) / std::max<int64_t>(lane.cycles, 1));
    std::printf("\nissue slots lost to a full result queue:");
    for (const LaneStats& lane : run.lanes)
        std::printf(" %lld", static_cast<long long>(lane.result_stalls));
    std::printf("\ndispatcher busy %.1f %%, stalled %.1f %% of core clocks\n",
                100.0 * run.dispatch_cycles / run.core_cycles, 100.0 * run.dispatch_stalls / run.core_cycles);
    std::printf("track store reads per event: dispatch %.1f, smoothers %.1f; smoother reads put off %.1f per event\n",
                static_cast<double>(run.store_reads[0]) / run.events.size(),
                static_cast<double>(run.store_reads[1]) / run.events.size(),
                static_cast<double>(run.store_waits) / run.events.size());
    std::printf("event slots held at most %d, output queue at most %d words, lane time-outs %d, discarded results %d\n",
                run.max_slots, run.max_queued_words, run.lane_timeouts, run.discarded_results);

    budget(options, run);

    if (!options.check)
        return 0;
    int failures = 0;
    if (summary.over_limit > 0) {
        std::printf("FAIL: %d events left after %.1f us\n", summary.over_limit, to_us(options.parameters.limit));
        ++failures;
    }
    if (options.load.mode == SyntheticLoad::Mode::full && summary.timeout_rate > 0.005) {
        std::printf("FAIL: time-out rate %.3f %% above 0.5 %%\n", 100.0 * summary.timeout_rate);
        ++failures;
    }
    if (run.max_slots > 6) {
        std::printf("FAIL: %d event slots held, the design has 6\n", run.max_slots);
        ++failures;
    }
    if (run.lane_timeouts > 0) {
        std::printf("FAIL: %d lane context time-outs\n", run.lane_timeouts);
        ++failures;
    }
    std::printf(failures ? "check failed\n" : "check passed\n");
    return failures ? 1 : 0;
}

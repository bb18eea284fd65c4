// Self-checking tests of one update lane against the model's fixed-point fit.
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "verilated.h"
#include "event.hpp"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "bench.hpp"
#include "harness.hpp"
#include "lane_dut.hpp"
#include "stimulus.hpp"

namespace {

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

std::string format(const char* pattern, ...)
{
    char text[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof(text), pattern, args);
    va_end(args);
    return text;
}

// One lane with its bench and checks, fresh for every test.
struct Rig {
    Options options;
    Checks& checks;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<VerilatedLane> dut;
    std::unique_ptr<Bench> bench;
    std::unique_ptr<Harness> harness;

    Rig(const Options& base, Checks& shared) : options(base), checks(shared)
    {
        context.reset(new VerilatedContext);
        context->threads(1);
        dut.reset(new VerilatedLane(context.get()));
        bench.reset(new Bench(*dut, options));
        harness.reset(new Harness(*bench, checks, options));
    }

    ~Rig()
    {
        dut->finish();
#if VM_COVERAGE
        static int written = 0;
        context->coveragep()->write(options.coverage + "." + std::to_string(written++) + ".dat");
#endif
    }

    // Both domains through reset, then wait for the link.
    bool bring_up()
    {
        harness->expect_down = true;
        bench->core_reset(true);
        bench->lane_reset(true);
        bench->run_core(12);
        bench->run_lane(12);
        bench->core_reset(false);
        bench->lane_reset(false);
        bool up = bench->run_until([this] { return bench->last_core().up; }, 2000);
        checks.expect("reset", up, "up never rose after power-up reset");
        bench->run_core(2);
        harness->expect_down = false;
        return up;
    }

    // Run until every fit has ended and nothing is queued.
    bool drain(uint64_t limit = 200000)
    {
        if (options.plant == "progress")
            limit = 50;
        bool done = bench->run_until([this] { return harness->all_free() && bench->idle(); }, limit);
        if (!done) {
            std::string open;
            for (int ctx = 0; ctx < contexts; ++ctx) {
                const ContextRecord& record = harness->context(ctx);
                if (record.bound)
                    open += format(" ctx %d gen %d (%d of %d results, %d issued)", ctx, record.gen,
                                   record.results, record.fit.offered(), record.issued);
            }
            checks.fail("progress", "fits did not end within " + std::to_string(limit) + " core clocks:" + open);
        }
        return done;
    }

    // Watchdog for loops that bind as they go.
    bool stalled(uint64_t since_result_limit = 20000)
    {
        if (bench->core_cycle() > harness->last_result_core() + since_result_limit && !harness->all_free()) {
            checks.fail("progress", "no result for " + std::to_string(since_result_limit) + " core clocks");
            return true;
        }
        return false;
    }
};

void print_summary(const char* test, const Harness& harness)
{
    const FitSummary& sum = harness.summary();
    const SlotStats& slots = harness.slots();
    std::printf("%s: fits %ld, updates %ld (accepted %ld, rejected %ld), closed %ld, aborted %ld, timed out %ld, "
                "lost %ld, strays %ld\n",
                test, sum.fits, sum.updates, sum.accepted, sum.rejected, sum.closed, sum.aborted, sum.timed_out,
                sum.lost, sum.stray_sent);
    std::printf("%s: slots %ld, checked %ld, with a choice %ld, idle %ld, skipped %ld, issues %ld, scrub sweeps %ld\n",
                test, slots.slots, slots.checked, slots.choices, slots.idle, slots.skipped, slots.issues,
                harness.sweeps);
    const LatencyStats& latency = harness.result_latency;
    if (latency.count)
        std::printf("%s: issue to UPDATE_DONE at res %llu to %llu lane clocks, mean %.1f\n", test,
                    (unsigned long long)latency.low, (unsigned long long)latency.high, latency.sum / latency.count);
}

// LOAD
// Fits of generated events on all four contexts, each bound as soon as its context is free.
void run_load(Rig& rig, FitSource& source, long target, bool immediate_rebind = false)
{
    Harness& harness = *rig.harness;
    Bench& bench = *rig.bench;
    long sent = 0;
    while (sent < target) {
        for (int ctx = 0; ctx < contexts && sent < target; ++ctx) {
            bool ready = immediate_rebind ? harness.free(ctx) && bench.queued(ctx) == 0 && bench.last_core().up
                                          : harness.bindable(ctx);
            if (ready) {
                PlannedFit fit = source.next();
                sent += fit.offered();
                harness.bind(ctx, fit);
            }
        }
        bench.step();
        if (rig.stalled())
            return;
    }
}

// Cuts change from event to event, since every UPDATE carries its own.
void test_load(const Options& options, Checks& checks, const char* name, const std::vector<double>& cuts, long target,
               bool double_assign = false)
{
    Rig rig(options, checks);
    if (!rig.bring_up())
        return;
    FitSource source(options.seed, cuts, 0xfff0, double_assign);
    run_load(rig, source, target);
    rig.drain();
    print_summary(name, *rig.harness);
    const FitSummary& sum = rig.harness->summary();
    long planned = options.plant == "load" ? target + 1000 : target;
    checks.expect("load", sum.updates >= planned,
                  format("%s: %ld updates checked, %ld planned", name, sum.updates, planned));

    double fraction = sum.updates ? double(sum.rejected) / double(sum.updates) : 0.0;
    std::printf("%s: cuts", name);
    for (double cut : cuts)
        std::printf(" %.2f", cut);
    std::printf(" reject %.1f %% of updates\n", 100.0 * fraction);
    if (std::string(name) == "reject")
        checks.expect("reject", fraction >= 0.25,
                      format("rejected only %.1f %% of updates, too few to test", 100.0 * fraction));
}

// SPACING
void test_spacing(const Options& options, Checks& checks)
{
    Rig rig(options, checks);
    if (!rig.bring_up())
        return;
    Harness& harness = *rig.harness;
    int spacing = options.plant == "spacing" ? 7 : 6;
    FitSource source(options.seed + 11, options.cut, 0x1200);

    // One context alone
    PlannedFit fit = source.next_with_tracks(48);
    harness.bind(2, fit);
    rig.drain();
    const std::vector<uint64_t>& issues = harness.context(2).issues;
    if (!issues.empty()) {
        uint64_t first = issues.front() - harness.context(2).open_lane;
        std::printf("spacing: first issue %llu lane clocks after the OPEN was taken on an idle lane\n",
                    (unsigned long long)first);
        checks.expect("spacing", first <= 20,
                      format("first issue %llu lane clocks after the OPEN on an idle lane, more than 20",
                             (unsigned long long)first));
    }
    checks.expect("spacing", issues.size() == 48, format("48-track fit issued %zu updates", issues.size()));
    if (issues.size() == 48) {
        int wrong = 0;
        for (std::size_t i = 1; i < issues.size(); ++i)
            if (issues[i] - issues[i - 1] != uint64_t(spacing))
                ++wrong;
        uint64_t span = issues.back() + 6 - issues.front();
        std::printf("spacing: 48 updates issued at lane clocks %llu to %llu, span %llu lane clocks "
                    "(first issue to last issue + 6), %d gaps other than %d\n",
                    (unsigned long long)issues.front(), (unsigned long long)issues.back(),
                    (unsigned long long)span, wrong, spacing);
        checks.expect("spacing", wrong == 0, format("%d of 47 gaps differ from %d lane clocks", wrong, spacing));
        checks.expect("spacing", span == uint64_t(48 * spacing),
                      format("48 updates span %llu lane clocks, expected %d", (unsigned long long)span, 48 * spacing));
    }

    // Two contexts fill every slot
    harness.log_slots = true;
    harness.slot_log.clear();
    harness.bind(0, source.next_with_tracks(48));
    harness.bind(3, source.next_with_tracks(48));
    rig.drain();
    const std::vector<uint64_t>& first = harness.context(0).issues;
    const std::vector<uint64_t>& second = harness.context(3).issues;
    if (checks.expect("spacing", first.size() == 48 && second.size() == 48, "two 48-track fits did not both issue 48")) {
        uint64_t begin = std::max(first.front(), second.front());
        uint64_t end = std::min(first.back(), second.back());
        long filled = 0, empty = 0;
        for (const auto& entry : harness.slot_log)
            if (entry.first >= begin && entry.first <= end)
                (entry.second >= 0 ? filled : empty)++;
        std::printf("spacing: two contexts, %ld slots filled and %ld empty between lane clocks %llu and %llu\n", filled,
                    empty, (unsigned long long)begin, (unsigned long long)end);
        checks.expect("spacing", empty == 0 && filled >= 90,
                      format("two contexts left %ld of %ld slots empty", empty, filled + empty));
    }
    harness.log_slots = false;
    print_summary("spacing", harness);
}

// PRIORITY
struct PriorityCase {
    std::string name;
    std::array<uint16_t, contexts> evt;
    std::array<int, contexts> tracks;
};

// One case a line: name, the event number of each context, then its track count.
std::vector<PriorityCase> read_priority_cases(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot read priority cases from " + path);
    std::vector<PriorityCase> cases;
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream fields(line);
        PriorityCase item;
        if (!(fields >> item.name))
            continue;
        for (int ctx = 0; ctx < contexts; ++ctx) {
            std::string evt;
            if (!(fields >> evt))
                throw std::runtime_error("short priority case line: " + line);
            item.evt[ctx] = uint16_t(std::stoul(evt, nullptr, 0));
        }
        for (int ctx = 0; ctx < contexts; ++ctx)
            if (!(fields >> item.tracks[ctx]) || item.tracks[ctx] < 1 || item.tracks[ctx] > 48)
                throw std::runtime_error("bad track count in priority case line: " + line);
        cases.push_back(item);
    }
    if (cases.empty())
        throw std::runtime_error("no priority cases in " + path);
    return cases;
}

void test_priority(const Options& options, Checks& checks)
{
    const std::vector<PriorityCase> cases = read_priority_cases(options.cases);
    Rig rig(options, checks);
    if (!rig.bring_up())
        return;
    Harness& harness = *rig.harness;
    FitSource source(options.seed + 23, options.cut, 0x2000);
    for (const PriorityCase& item : cases) {
        long choices_before = harness.slots().choices;
        for (int ctx = 0; ctx < contexts; ++ctx) {
            PlannedFit fit = source.next_with_tracks(item.tracks[ctx]);
            fit.evt = item.evt[ctx];
            fit.slot = item.evt[ctx] % 6;
            harness.bind(ctx, fit);
        }
        rig.drain();
        long choices = harness.slots().choices - choices_before;
        std::printf("priority %s: %ld slots with a choice among two or more contexts\n", item.name.c_str(), choices);
        checks.expect("priority", choices >= 10,
                      format("case %s gave only %ld slots with a choice", item.name.c_str(), choices));
    }
    print_summary("priority", harness);
}

// ABORT
void test_abort(const Options& options, Checks& checks, int rounds)
{
    Rig rig(options, checks);
    if (!rig.bring_up())
        return;
    Harness& harness = *rig.harness;
    Bench& bench = *rig.bench;
    FitSource source(options.seed + 37, options.cut, 0x3000);
    const int victim = 0;

    // Background fits on the other contexts, rebound whenever they end.
    auto feed = [&] {
        for (int ctx = 1; ctx < contexts; ++ctx)
            if (harness.bindable(ctx))
                harness.bind(ctx, source.next());
    };
    auto run_for = [&](const std::function<bool()>& done, uint64_t limit) {
        uint64_t end = bench.core_cycle() + limit;
        while (!done() && bench.core_cycle() < end) {
            feed();
            bench.step();
        }
        return done();
    };

    for (int round = 0; round < rounds; ++round) {
        int variant = round % 8;
        bool immediate = (round / 8) % 2 == 1;
        if (!run_for([&] { return immediate ? harness.free(victim) && bench.queued(victim) == 0 : harness.bindable(victim); },
                     20000)) {
            checks.fail("progress", "victim context never became bindable");
            break;
        }

        if (variant == 7) {
            // Idle context
            harness.abort(victim);
        } else {
            PlannedFit fit = source.next_with_tracks(variant == 6 ? 4 : 30);
            harness.bind(victim, fit);
            const ContextRecord& record = harness.context(victim);
            if (variant == 5) {
                // Queued work, nothing issued yet
                run_for([&] { return record.open_ps >= 0.0; }, 2000);
            } else if (variant == 6) {
                // Everything issued and CLOSE taken
                run_for([&] { return record.issued == record.fit.offered() && bench.queued(victim) == 0; }, 20000);
            } else {
                // In flight, aimed at one lane clock of the six after an issue
                int issued = 2 + round % 5;
                if (!run_for([&] { return record.issued >= issued; }, 20000))
                    checks.fail("abort", format("round %d: victim fit issued %d of the %d updates awaited",
                                                round, record.issued, issued));
                uint64_t target = record.last_issue + uint64_t(round % 12);
                run_for([&] { return bench.lane_cycle() >= target; }, 100);
            }
            // A fit that has already ended takes the abort as an idle context. Variant 4 aborts a
            // generation the context does not hold, which still ends its fit.
            harness.abort(victim, variant == 4 ? (record.gen + 3) % 16 : -1);
        }
        if (!run_for([&] { return harness.free(victim); }, 5000)) {
            checks.fail("abort", format("round %d: ABORTED did not arrive within 5000 core clocks", round));
            break;
        }
    }
    rig.drain();

    std::string offsets;
    for (const auto& entry : harness.abort_offsets)
        offsets += format(" %d:%ld", entry.first, entry.second);
    std::printf("abort: %d rounds, lane clocks from the last issue to the abort at the port (-1 nothing issued yet, "
                "-2 nothing left):%s\n",
                rounds, offsets.c_str());
    std::printf("abort: %ld issues seen after an abort was accepted\n", harness.issues_after_abort);
    for (int stage = 0; stage < 6; ++stage)
        checks.expect("abort", harness.abort_offsets.count(stage) > 0,
                      format("no abort arrived %d lane clocks after an issue", stage));
    checks.expect("abort", harness.abort_offsets.count(-1) > 0, "no abort with queued work not yet issued");
    print_summary("abort", harness);
}

// ABORTS WITH QUEUED OPENS
// Two aborted fits whose OPENs still wait behind the dropped words of an earlier aborted fit, each
// bound as soon as the last ABORTED is read, as the specification allows. Nothing of either may
// run afterwards, and the fit bound after them must be exact.
void test_abort_queued(const Options& options, Checks& checks)
{
    Rig rig(options, checks);
    if (!rig.bring_up())
        return;
    Harness& harness = *rig.harness;
    Bench& bench = *rig.bench;
    FitSource source(options.seed + 39, options.cut, 0x3800);
    const int ctx = 0;

    harness.bind(1, source.next_with_tracks(40));
    harness.bind(ctx, source.next_with_tracks(48));
    bench.run_until([&] { return harness.context(ctx).issued >= 1; }, 5000);
    for (int fit = 0; fit < 3; ++fit) {
        harness.abort(ctx);
        bench.run_until([&] { return harness.free(ctx); }, 5000);
        harness.bind(ctx, source.next_with_tracks(fit < 2 ? 20 : 12));
    }
    rig.drain();
    checks.expect("abort", harness.context(ctx).ended_as == Ending::closed,
                  "fit bound after two aborted fits with queued OPENs did not close");
    print_summary("abort queued", harness);
}

// STALE REQUESTS
void test_stale(const Options& options, Checks& checks)
{
    Rig rig(options, checks);
    if (!rig.bring_up())
        return;
    Harness& harness = *rig.harness;
    Bench& bench = *rig.bench;
    FitSource source(options.seed + 41, options.cut, 0x4000);
    const int ctx = 1;
    bool plant = options.plant == "stale";
    auto stale = [&](int gen) { return plant ? harness.context(ctx).gen : gen; };

    // Closed fit, then its generation again
    harness.bind(ctx, source.next_with_tracks(6));
    rig.drain();
    uint64_t clean_start = harness.context(ctx).issues.front() - harness.context(ctx).open_lane;
    int old_gen = harness.context(ctx).gen;
    harness.stray(ctx, REQ_UPDATE, old_gen);
    harness.stray(ctx, REQ_CLOSE, old_gen);
    harness.stray(ctx, 3, old_gen);
    rig.bench->run_core(200);

    // Strays in the middle of the next fit
    PlannedFit fit = source.next_with_tracks(12);
    int gen = harness.next_gen(ctx);
    harness.bind(ctx, fit, false);
    rig.bench->run_core(30);
    harness.stray(ctx, REQ_UPDATE, stale(old_gen));
    harness.stray(ctx, REQ_CLOSE, stale(old_gen));
    harness.stray(ctx, REQ_OPEN, gen, fit.open_state);       // same generation as the open fit
    harness.stray(ctx, REQ_UPDATE, stale((gen + 1) % 16));
    harness.stray(ctx, 3, gen);
    harness.send_close(ctx);
    rig.drain();

    // Aborted generation, then its requests and its OPEN again
    PlannedFit aborted_fit = source.next_with_tracks(30);
    harness.bind(ctx, aborted_fit);
    int aborted_gen = harness.context(ctx).gen;
    bench.run_until([&] { return harness.context(ctx).issued >= 3; }, 5000);
    harness.abort(ctx);
    rig.drain();
    harness.stray(ctx, REQ_UPDATE, aborted_gen);
    harness.stray(ctx, REQ_OPEN, aborted_gen, aborted_fit.open_state);
    harness.stray(ctx, REQ_UPDATE, aborted_gen);
    harness.stray(ctx, REQ_CLOSE, aborted_gen);
    rig.bench->run_core(300);
    checks.expect("stale", harness.all_free(), "a stray request left a context bound");

    // The next generation runs exactly
    harness.bind(ctx, source.next_with_tracks(10));
    rig.drain();

    // OPEN of the next generation queued behind the last UPDATEs of an open fit
    harness.bind(ctx, source.next_with_tracks(8), false);
    bench.run_until([&] { return harness.context(ctx).issued >= 6; }, 2000);
    harness.replace(ctx, source.next_with_tracks(10));
    rig.drain(20000);
    checks.expect("stale", harness.context(ctx).ended_as == Ending::closed,
                  "fit that replaced an open fit did not close");

    // Requests of an aborted fit still arriving after ABORTED, the next OPEN right behind them
    harness.bind(ctx, source.next_with_tracks(30));
    bench.run_until([&] { return harness.context(ctx).update_ps[9] >= 0.0; }, 2000);
    bench.hold_requests(true);
    bench.run_until([&] { return harness.context(ctx).issued >= 3; }, 2000);
    harness.abort(ctx);
    bench.run_until([&] { return harness.free(ctx); }, 2000);
    int stale_words = 30 + 1 - harness.context(ctx).issued;
    bench.hold_requests(false);
    harness.bind(ctx, source.next_with_tracks(10), options.plant != "stale_close");
    rig.drain(20000);
    checks.expect("stale", harness.context(ctx).ended_as == Ending::closed,
                  "fit bound behind the late requests of an aborted fit did not close");
    if (!harness.context(ctx).issues.empty())
        std::printf("stale: OPEN to first issue %llu lane clocks on an empty queue, %llu behind %d stale words\n",
                    (unsigned long long)clean_start,
                    (unsigned long long)(harness.context(ctx).issues.front() - harness.context(ctx).open_lane),
                    stale_words);
    print_summary("stale", harness);
}

// TIME-OUT
void test_timeout(const Options& options, Checks& checks)
{
    Rig rig(options, checks);
    if (!rig.bring_up())
        return;
    Harness& harness = *rig.harness;
    Bench& bench = *rig.bench;
    if (options.plant == "timeout")
        harness.timeout_low = 1100;
    FitSource source(options.seed + 53, options.cut, 0x5000);

    // Open fit that stops being fed, and an OPEN alone
    harness.bind(0, source.next_with_tracks(5), false);
    PlannedFit empty = source.next_with_tracks(1);
    empty.updates.clear();
    harness.bind(1, empty, false);
    rig.drain(4000);
    for (int ctx = 0; ctx < 2; ++ctx)
        checks.expect("timeout", harness.context(ctx).ended_as == Ending::timed_out,
                      format("ctx %d did not end with TIMED_OUT", ctx));

    // Requests after the time-out are dropped, and the next fit is exact
    harness.stray(0, REQ_UPDATE, harness.context(0).gen);
    bench.run_core(100);
    harness.bind(0, source.next_with_tracks(8));
    rig.drain();

    // Aborts sent around the moment of the time-out. The abort may find the fit open, find TIMED_OUT
    // written but not read, or come after TIMED_OUT was read and meet an idle context.
    long timed_out_before = harness.summary().timed_out;
    long late = 0;
    for (int round = 0; round < 8; ++round) {
        harness.bind(1, source.next_with_tracks(3), false);
        bench.run_until([&] { return harness.context(1).issued >= 3; }, 2000);
        uint64_t target = harness.context(1).last_issue + 1014 + 2 * round;
        bench.run_until([&] { return bench.lane_cycle() >= target; }, 4000);
        if (harness.free(1))
            ++late;
        harness.abort(1);
        rig.drain(4000);
    }
    long both = harness.final_then_aborted;
    std::printf("timeout: of 8 aborts around the time-out, %ld gave ABORTED alone, %ld TIMED_OUT then ABORTED, "
                "%ld came after TIMED_OUT was read\n",
                8 - both - late, both, late);
    checks.expect("timeout", harness.summary().timed_out - timed_out_before == both + late,
                  "a TIMED_OUT of an aborted fit came without its ABORTED");
    checks.expect("timeout", both > 0, "no abort landed between TIMED_OUT being written and being read");

    // Results held back for longer than the time-out while UPDATEs wait at the heads
    // The strays behind the second fit take its queue past 64 words, so ctx_full must hold the port.
    harness.bind(2, source.next_with_tracks(48));
    harness.bind(3, source.next_with_tracks(48));
    for (int i = 0; i < 40; ++i)
        harness.stray(3, 3, harness.context(3).gen);
    bench.run_lane(60);
    harness.measure_latency = false;
    bench.hold_results(true);
    bench.run_lane(2500);
    checks.expect("ports", harness.full_cycles > 0, "ctx_full never rose with 90 words offered to one context");
    bench.hold_results(false);
    rig.drain();
    std::printf("timeout: ctx_full seen high in %ld core clocks\n", harness.full_cycles);
    checks.expect("timeout", harness.summary().timed_out == 2 + both + late,
                  format("%ld time-outs, expected %ld", harness.summary().timed_out, 2 + both + late));

    std::string delays;
    for (uint64_t delay : harness.timeout_delays)
        delays += " " + std::to_string(delay);
    std::printf("timeout: TIMED_OUT read at res this many lane clocks after the last issue (or request):%s\n",
                delays.c_str());
    print_summary("timeout", harness);
}

// RESETS
void test_reset_core(const Options& options, Checks& checks)
{
    Rig rig(options, checks);
    if (!rig.bring_up())
        return;
    Harness& harness = *rig.harness;
    Bench& bench = *rig.bench;
    FitSource source(options.seed + 61, options.cut, 0x6000);

    // Abort one fit so that its generation is the aborted one, then traffic
    harness.bind(0, source.next_with_tracks(20));
    bench.run_until([&] { return harness.context(0).issued >= 2; }, 5000);
    harness.abort(0);
    rig.drain();
    int aborted_gen = harness.context(0).gen;
    run_load(rig, source, 200);
    bench.run_core(40);
    std::array<int, contexts> gens;
    for (int ctx = 0; ctx < contexts; ++ctx)
        gens[ctx] = harness.context(ctx).gen;

    // Reset in mid-traffic. The first fit after it is bound once the lane has seen the reset,
    // and its OPEN stays on the port through the rest of the reset.
    checks.expect("reset", !harness.all_free(), "core reset did not hit traffic");
    for (int i = 0; i < 40; ++i)
        harness.stray(3, 3, harness.context(3).gen);
    bench.run_core(4);
    harness.expect_down = true;
    bench.core_reset(true);
    bench.run_until([&] { return bench.core_in_reset(); }, 10);
    uint64_t reset_lane = bench.lane_cycle() + 1;
    long late_issues = 0;
    auto lane_probe = bench.on_lane_sample;
    bench.on_lane_sample = [&](const LaneSample& sample, uint64_t lane) {
        if (sample.issue && lane > reset_lane + 5 && harness.context(1).open_ps < 0.0)
            ++late_issues;
        lane_probe(sample, lane);
    };
    harness.lose_all();
    bench.run_lane(6);
    harness.set_gen(1, (gens[1] + 15) % 16);
    harness.bind(1, source.next_with_tracks(12));
    bench.run_core(10);
    bench.core_reset(false);
    uint64_t release = bench.core_cycle() + 1;
    bool first_taken = false;
    auto probe = bench.on_request;
    bench.on_request = [&](const AcceptedRequest& accepted) {
        if (bench.core_cycle() == release + 1)
            first_taken = true;
        probe(accepted);
    };
    bench.run_until([&] { return bench.core_cycle() > release + 1; }, 10);
    bool expect_taken = options.plant == "reset";
    checks.expect("reset", first_taken == expect_taken,
                  format("request in the first core clock after core reset %s", first_taken ? "accepted" : "refused"));
    double released_ps = bench.core_reset_change_ps();
    bench.run_until([&] { return bench.last_core().up; }, 500);
    double rise_ps = bench.now_ps() - released_ps;
    double core_ps = options.core_period_ps, lane_ps = options.lane_period_ps;
    std::printf("reset core: up rose %.1f core clocks after core_rst fell\n", rise_ps / core_ps);
    // up is sampled at core edges, so one core clock is added to the upper bound.
    checks.expect("reset", rise_ps >= 5.0 * core_ps - 1.0 && rise_ps <= 12.0 * core_ps + 6.0 * lane_ps + core_ps,
                  format("up rose %.0f ps after core_rst fell, outside 5 core clocks to 12 core clocks plus 6 lane "
                         "clocks", rise_ps));
    bench.on_request = probe;
    bench.run_core(20);
    harness.expect_down = false;
    bench.on_lane_sample = lane_probe;
    checks.expect("reset", late_issues == 0,
                  format("%ld issues more than 5 lane clocks after the core reset edge", late_issues));
    rig.drain();
    checks.expect("reset", harness.context(1).ended_as == Ending::closed && harness.context(1).gen == gens[1],
                  "fit offered in the first core clock after core reset did not close");

    // Same generations again, the aborted one on ctx 0
    harness.set_gen(0, (aborted_gen + 15) % 16);
    for (int ctx = 2; ctx < contexts; ++ctx)
        harness.set_gen(ctx, (gens[ctx] + 15) % 16);
    run_load(rig, source, 300);
    rig.drain();
    print_summary("reset core", harness);
}

void test_reset_lane(const Options& options, Checks& checks)
{
    Rig rig(options, checks);
    if (!rig.bring_up())
        return;
    Harness& harness = *rig.harness;
    Bench& bench = *rig.bench;
    FitSource source(options.seed + 67, options.cut, 0x7000);

    harness.bind(0, source.next_with_tracks(20));
    bench.run_until([&] { return harness.context(0).issued >= 2; }, 5000);
    harness.abort(0);
    rig.drain();
    int aborted_gen = harness.context(0).gen;
    run_load(rig, source, 200);
    bench.run_core(40);
    std::array<int, contexts> gens;
    for (int ctx = 0; ctx < contexts; ++ctx)
        gens[ctx] = harness.context(ctx).gen;
    checks.expect("reset", !harness.all_free(), "lane reset did not hit traffic");
    for (int i = 0; i < 40; ++i)
        harness.stray(3, 3, harness.context(3).gen);
    bench.run_core(4);

    // Reset in mid-traffic. Results read before up falls are still checked.
    long issues_in_reset = 0;
    auto lane_probe = bench.on_lane_sample;
    bench.on_lane_sample = [&](const LaneSample& sample, uint64_t lane) {
        if (bench.lane_in_reset() && sample.issue)
            ++issues_in_reset;
        lane_probe(sample, lane);
    };
    bench.lane_reset(true);
    bench.run_until([&] { return bench.lane_in_reset(); }, 10);
    double asserted_ps = bench.lane_reset_change_ps() + options.lane_period_ps;   // first edge with lane_rst high
    harness.expect_down = true;
    long taken_in_window = 0;
    auto window_probe = bench.on_request;
    bench.on_request = [&](const AcceptedRequest& accepted) {
        ++taken_in_window;
        window_probe(accepted);
    };
    bench.run_until([&] { return !bench.last_core().up; }, 200);
    bench.on_request = window_probe;
    double fall_ps = bench.now_ps() - asserted_ps;
    std::printf("reset lane: %ld requests accepted between lane_rst rising and up falling\n", taken_in_window);
    harness.lose_all();
    double core_ps = options.core_period_ps, lane_ps = options.lane_period_ps;
    std::printf("reset lane: up fell %.0f ps after the first lane_clk edge with lane_rst high\n", fall_ps);
    checks.expect("reset", fall_ps <= lane_ps + 4.0 * core_ps + core_ps,
                  format("up fell %.0f ps after the lane reset edge, beyond 1 lane clock and 4 core clocks", fall_ps));

    harness.set_gen(2, (gens[2] + 15) % 16);
    harness.bind(2, source.next_with_tracks(12));
    bench.run_lane(20);
    bench.lane_reset(false);
    bench.run_until([&] { return !bench.lane_in_reset(); }, 10);
    double released_ps = bench.lane_reset_change_ps();

    // First core clock after the reset ends, and the first lane clock
    uint64_t first_core = bench.core_cycle() + 1;
    bool first_taken = false;
    auto probe = bench.on_request;
    bench.on_request = [&](const AcceptedRequest& accepted) {
        if (bench.core_cycle() == first_core)
            first_taken = true;
        probe(accepted);
    };
    bool first_lane_issue = false;
    uint64_t first_lane = bench.lane_cycle() + 1;
    bench.on_lane_sample = [&](const LaneSample& sample, uint64_t lane) {
        if (lane == first_lane && sample.issue)
            first_lane_issue = true;
        lane_probe(sample, lane);
    };
    bench.run_until([&] { return bench.core_cycle() > first_core && bench.lane_cycle() > first_lane; }, 10);
    bool expect_taken = options.plant == "reset";
    checks.expect("reset", first_taken == expect_taken,
                  format("request in the first core clock after lane reset %s", first_taken ? "accepted" : "refused"));
    checks.expect("reset", !first_lane_issue, "issue in the first lane clock after lane reset");
    checks.expect("reset", issues_in_reset == 0, format("%ld issues while lane_rst was high", issues_in_reset));

    bench.run_until([&] { return bench.last_core().up; }, 500);
    double rise_ps = bench.now_ps() - released_ps;
    std::printf("reset lane: up rose %.1f lane clocks after lane_rst fell\n", rise_ps / lane_ps);
    checks.expect("reset", rise_ps >= 5.0 * lane_ps - 1.0 && rise_ps <= 12.0 * lane_ps + 6.0 * core_ps + core_ps,
                  format("up rose %.0f ps after lane_rst fell, outside 5 lane clocks to 12 lane clocks plus 6 core "
                         "clocks", rise_ps));
    bench.on_request = probe;
    bench.on_lane_sample = lane_probe;
    bench.run_core(20);
    harness.expect_down = false;
    rig.drain();
    checks.expect("reset", harness.context(2).ended_as == Ending::closed && harness.context(2).gen == gens[2],
                  "fit offered in the first core clock after lane reset did not close");

    harness.set_gen(0, (aborted_gen + 15) % 16);
    for (int ctx = 1; ctx < contexts; ++ctx)
        if (ctx != 2)
            harness.set_gen(ctx, (gens[ctx] + 15) % 16);
    run_load(rig, source, 300);
    rig.drain();
    print_summary("reset lane", harness);
}

// RANDOM MIX
// Each free context draws its next action, so aborts, strays, replaced fits, both binding rules and
// held results meet in one run.
void test_random(const Options& options, Checks& checks, long target)
{
    Rig rig(options, checks);
    if (!rig.bring_up())
        return;
    Harness& harness = *rig.harness;
    Bench& bench = *rig.bench;
    FitSource source(options.seed + 83, {options.cut, 2.0, 13.82}, 0x9000);
    vtx::Random random(options.seed * 7919 + 17);

    enum Action { normal, aborted, strays, replaced, idle_abort, actions };
    std::array<long, actions> counts{};
    std::array<uint64_t, contexts> abort_at{};
    std::array<int, contexts> abort_gen{};
    std::array<int, contexts> replace_gen{};
    replace_gen.fill(-1);
    uint64_t hold_until = 0, next_hold = 4000;
    long sent = 0;

    while (sent < target) {
        // Results held now and then
        if (bench.lane_cycle() >= next_hold) {
            hold_until = bench.lane_cycle() + 50 + random.below(400);
            next_hold = hold_until + 2000 + random.below(4000);
            bench.hold_results(true);
            harness.skip_priority = true;
        }
        if (hold_until && bench.lane_cycle() >= hold_until) {
            bench.hold_results(false);
            hold_until = 0;
        }
        if (!hold_until && bench.lane_cycle() >= next_hold - 2000 + 100)
            harness.skip_priority = false;

        for (int ctx = 0; ctx < contexts; ++ctx) {
            const ContextRecord& record = harness.context(ctx);
            if (abort_at[ctx] && bench.lane_cycle() >= abort_at[ctx]) {
                if (record.bound && !record.abort_sent && record.gen == abort_gen[ctx])
                    harness.abort(ctx);
                abort_at[ctx] = 0;
            }
            if (replace_gen[ctx] >= 0 && record.bound && record.gen == replace_gen[ctx] &&
                record.issued + 2 >= record.fit.offered()) {
                PlannedFit fit = source.next();
                sent += fit.offered();
                harness.replace(ctx, fit);
                replace_gen[ctx] = -1;
            }
            if (!harness.free(ctx) || bench.queued(ctx) != 0 || !bench.last_core().up)
                continue;
            if (random.uniform() < 0.5 && !harness.bindable(ctx))
                continue;

            double pick = random.uniform();
            if (pick < 0.05) {
                harness.abort(ctx);
                ++counts[idle_abort];
                continue;
            }
            PlannedFit fit = source.next();
            sent += fit.offered();
            if (pick < 0.70) {
                harness.bind(ctx, fit);
                ++counts[normal];
            } else if (pick < 0.85) {
                harness.bind(ctx, fit);
                abort_at[ctx] = bench.lane_cycle() + uint64_t(random.below(6 * fit.offered() + 30));
                abort_gen[ctx] = harness.context(ctx).gen;
                ++counts[aborted];
            } else if (pick < 0.93) {
                harness.bind(ctx, fit, false);
                harness.stray(ctx, REQ_UPDATE, (harness.context(ctx).gen + 7) % 16);
                harness.stray(ctx, 3, harness.context(ctx).gen);
                harness.send_close(ctx);
                ++counts[strays];
            } else {
                harness.bind(ctx, fit, false);
                replace_gen[ctx] = harness.context(ctx).gen;
                ++counts[replaced];
            }
        }
        bench.step();
        if (rig.stalled())
            return;
    }
    bench.hold_results(false);
    rig.drain();
    std::printf("random: %ld plain fits, %ld aborted, %ld with strays, %ld replaced, %ld idle aborts\n",
                counts[normal], counts[aborted], counts[strays], counts[replaced], counts[idle_abort]);
    print_summary("random", harness);
}

// TWO CLOCKS
// Drifting lane clock, first with the result port always ready and then with stalls.
void test_two_clock(Options options, Checks& checks, long target)
{
    options.drift_ppm = 5000.0;
    options.drift_cycle_us = 40.0;
    for (int stall : {0, 15}) {
        options.result_stall_percent = stall;
        Rig rig(options, checks);
        if (!rig.bring_up())
            return;
        FitSource source(options.seed + 71 + stall, {options.cut, 4.61, 13.82, 2.0}, 0x8000);
        run_load(rig, source, target / 2, true);
        rig.drain();
        print_summary(stall ? "two-clock stalled" : "two-clock", *rig.harness);
    }
}

// MAIN
void usage()
{
    std::printf("lane_tb [--test=NAME] [--seed=N] [--updates=N] [--aborts=N] [--plant=NAME] [--cut=X] [--cases=FILE]\n"
                "tests: load reject spacing priority abort abort-queued stale timeout reset-core reset-lane random two-clock all\n"
                "plants: chi2 state order spacing priority abort_gen stale timeout reset\n");
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    int aborts = 24;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&](const char* key) -> const char* {
            std::size_t length = std::strlen(key);
            return arg.compare(0, length, key) == 0 ? arg.c_str() + length : nullptr;
        };
        if (const char* v = value("--test="))
            options.test = v;
        else if (const char* v = value("--seed="))
            options.seed = std::strtoull(v, nullptr, 0);
        else if (const char* v = value("--updates="))
            options.updates = std::strtol(v, nullptr, 0);
        else if (const char* v = value("--aborts="))
            aborts = int(std::strtol(v, nullptr, 0));
        else if (const char* v = value("--plant="))
            options.plant = v;
        else if (const char* v = value("--cases="))
            options.cases = v;
        else if (const char* v = value("--coverage="))
            options.coverage = v;
        else if (const char* v = value("--cut="))
            options.cut = std::strtod(v, nullptr);
        else if (arg == "--verbose")
            options.verbose = true;
        else {
            usage();
            return 2;
        }
    }

    Checks checks;
    if (options.verbose)
        checks.print_limit = 1000;
    const std::string& test = options.test;
    bool all = test == "all";
    try {
        if (all || test == "load")
            test_load(options, checks, "load", {options.cut, 4.61, 13.82, 2.0}, options.updates);
        if (all || test == "reject")
            test_load(options, checks, "reject", {options.reject_cut}, std::max(200L, options.updates / 4), true);
        if (all || test == "spacing")
            test_spacing(options, checks);
        if (all || test == "priority")
            test_priority(options, checks);
        if (all || test == "abort")
            test_abort(options, checks, aborts);
        if (all || test == "abort-queued")
            test_abort_queued(options, checks);
        if (all || test == "stale")
            test_stale(options, checks);
        if (all || test == "timeout")
            test_timeout(options, checks);
        if (all || test == "reset-core")
            test_reset_core(options, checks);
        if (all || test == "reset-lane")
            test_reset_lane(options, checks);
        if (all || test == "random")
            test_random(options, checks, std::max(300L, options.updates / 2));
        if (all || test == "two-clock")
            test_two_clock(options, checks, std::max(200L, options.updates / 2));
    } catch (const std::exception& error) {
        std::printf("ERROR %s\n", error.what());
        return 2;
    }

    checks.report();
    int failures = checks.failures();
    std::printf("%s lane_tb --test=%s%s%s: %d failures\n", failures ? "FAIL" : "PASS", test.c_str(),
                options.plant.empty() ? "" : " --plant=", options.plant.c_str(), failures);
    return failures ? 1 : 0;
}

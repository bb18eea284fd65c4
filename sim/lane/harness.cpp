// Core-side binding of fits to lane contexts and the checks on everything the lane returns.
#include "harness.hpp"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <string>

#include "priority.hpp"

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

const char* kind_name(int kind)
{
    static const char* names[] = {"UPDATE_DONE", "CLOSED", "ABORTED", "TIMED_OUT"};
    return names[kind & 3];
}

// Fields of a lane state, for failure messages.
std::string describe(const Bits& bits)
{
    vtx::fixed::LaneState state = state_of(bits);
    return format("x %d y %d z %d c %d %d %d %d %d %d scale %u %u chi2 %u n %u", state.x, state.y, state.z,
                  state.c[0], state.c[1], state.c[2], state.c[3], state.c[4], state.c[5], state.scale_t,
                  state.scale_z, state.chi2, state.naccepted);
}

bool all_zero(const Bits& bits)
{
    for (uint32_t word : bits.words)
        if (word)
            return false;
    return true;
}

}  // namespace

Harness::Harness(Bench& bench, Checks& checks, const Options& options)
    : bench_(bench), checks_(checks), options_(options)
{
    bench_.on_request = [this](const AcceptedRequest& accepted) { request_taken(accepted); };
    bench_.on_abort = [this](int ctx, int gen, uint64_t lane) { abort_taken(ctx, gen, lane); };
    bench_.on_result = [this](const ResultRecord& record) { result_taken(record); };
    bench_.on_lane_sample = [this](const LaneSample& sample, uint64_t lane) { lane_sample(sample, lane); };
    bench_.on_core_sample = [this](const CoreSample& sample, const CoreDrive& drive) {
        core_sample(sample, drive);
    };
    swapped_priority = options.plant == "priority";
    for (const char* name : {"update-accept", "update-chi2", "update-state", "closed", "order", "issue", "spacing",
                             "grid", "priority", "ports"})
        checks_.note(name);
}

// BINDING
bool Harness::bindable(int ctx) const
{
    const CoreSample& sample = bench_.last_core();
    return !contexts_[ctx].bound && sample.up && ((sample.ctx_empty >> ctx) & 1u) &&
           bench_.queued(ctx) == 0;
}

void Harness::bind(int ctx, const PlannedFit& fit, bool close, int gen)
{
    ContextRecord& context = contexts_[ctx];
    int ended_gen = context.ended_gen;
    Ending ended_as = context.ended_as;
    int new_gen = gen >= 0 ? gen : next_gen(ctx);
    context = ContextRecord();
    context.bound = true;
    context.gen = new_gen;
    context.fit = fit;
    context.ended_gen = ended_gen;
    context.ended_as = ended_as;
    context.update_ps.assign(fit.updates.size(), -1.0);
    context.dirty = bench_.queued(ctx) > 0 || !((bench_.last_core().ctx_empty >> ctx) & 1u);
    context.ending = close ? Ending::closed : Ending::timed_out;
    ++summary_.fits;

    PendingRequest open;
    open.head = {REQ_OPEN, ctx, new_gen, fit.slot, fit.evt, fit.vtx, fit.offered()};
    open.payload = fit.open_state;
    bench_.push(ctx, open);

    for (int i = 0; i < fit.offered(); ++i) {
        PendingRequest update;
        update.head = {REQ_UPDATE, ctx, new_gen, fit.slot, fit.evt, fit.vtx, fit.updates[i].trk};
        update.payload = fit.updates[i].payload;
        update.step = i;
        bench_.push(ctx, update);
    }
    if (close)
        send_close(ctx);
}

void Harness::replace(int ctx, const PlannedFit& fit)
{
    replaced_[ctx] = contexts_[ctx];
    bind(ctx, fit);
}

void Harness::send_close(int ctx)
{
    ContextRecord& context = contexts_[ctx];
    PendingRequest close;
    close.head = {REQ_CLOSE, ctx, context.gen, context.fit.slot, context.fit.evt, context.fit.vtx, 0};
    bench_.push(ctx, close);
    context.close_sent = true;
    context.ending = Ending::closed;
}

void Harness::abort(int ctx, int gen)
{
    ContextRecord& context = contexts_[ctx];
    if (!context.bound) {
        // An idle context still answers an abort, so it is held until ABORTED.
        int ended_gen = context.ended_gen;
        Ending ended_as = context.ended_as;
        int held_gen = context.gen;
        context = ContextRecord();
        context.bound = true;
        context.gen = held_gen;
        context.ended_gen = ended_gen;
        context.ended_as = ended_as;
    }
    context.abort_sent = true;
    context.abort_gen = gen >= 0 ? gen : context.gen;
    context.ending = Ending::aborted;
    int sent_gen = context.abort_gen;
    if (options_.plant == "abort_gen")
        sent_gen = (sent_gen + 5) % 16;
    bench_.push_abort(ctx, sent_gen);
}

void Harness::stray(int ctx, int kind, int gen, const Bits& payload)
{
    const ContextRecord& context = contexts_[ctx];
    PendingRequest request;
    int track = context.fit.updates.empty() ? 0 : context.fit.updates[0].trk;
    request.head = {kind, ctx, gen, context.fit.slot, context.fit.evt, context.fit.vtx, track};
    request.payload = payload.width ? payload
                                    : (context.fit.updates.empty() ? Bits(1) : context.fit.updates[0].payload);
    request.stray = true;
    bench_.push(ctx, request);
    contexts_[ctx].strays_queued++;
    ++summary_.stray_sent;
}

void Harness::lose_all()
{
    for (ContextRecord& context : contexts_) {
        if (context.bound)
            ++summary_.lost;
        int gen = context.gen;
        context = ContextRecord();
        context.gen = gen;
        context.ended_gen = gen;
        context.ended_as = Ending::lost;
    }
    for (auto& history : aborted_gens_)
        history.clear();
    bench_.clear_queues();
}

bool Harness::all_free() const
{
    for (const ContextRecord& context : contexts_)
        if (context.bound)
            return false;
    return true;
}

// PORT EVENTS
void Harness::request_taken(const AcceptedRequest& accepted)
{
    const PendingRequest& request = accepted.request;
    ContextRecord& replaced = replaced_[request.head.ctx];
    bool earlier = replaced.bound && request.head.gen == replaced.gen && !request.stray;
    ContextRecord& context = earlier ? replaced : contexts_[request.head.ctx];
    if (options_.verbose)
        std::printf("core %llu lane %llu: request kind %d ctx %d gen %d slot %d evt 0x%04x vtx %d trk %d%s\n",
                    (unsigned long long)accepted.core_cycle, (unsigned long long)accepted.lane_cycle,
                    request.head.kind, request.head.ctx, request.head.gen, request.head.slot, request.head.evt,
                    request.head.vtx, request.head.trk, request.stray ? " stray" : "");
    context.last_request_lane = accepted.lane_cycle;
    if (request.stray) {
        context.strays_queued--;
        context.dirty = true;
        return;
    }
    if (request.head.kind == REQ_OPEN) {
        context.open_ps = accepted.time_ps;
        context.open_lane = accepted.lane_cycle;
    } else if (request.head.kind == REQ_UPDATE && request.step >= 0 &&
               request.step < int(context.update_ps.size())) {
        if (options_.plant == "issue" && request.step == 3 && !planted_) {
            planted_ = true;
            return;
        }
        context.update_ps[request.step] = accepted.time_ps;
    }
}

void Harness::abort_taken(int ctx, int gen, uint64_t lane_cycle)
{
    if (options_.verbose)
        std::printf("core %llu lane %llu: abort ctx %d gen %d\n", (unsigned long long)bench_.core_cycle(),
                    (unsigned long long)lane_cycle, ctx, gen);
    ContextRecord& context = contexts_[ctx];
    context.abort_accepted = true;
    context.abort_lane = lane_cycle;
    context.issued_at_abort = context.issued;
    if (context.issued > 0 && context.issued < context.fit.offered())
        abort_offsets[int(std::min<uint64_t>(lane_cycle - context.last_issue, 99))]++;
    else if (context.issued == 0 && context.fit.offered() > 0)
        abort_offsets[-1]++;   // queued work, nothing issued yet
    else
        abort_offsets[-2]++;   // nothing left to issue
}

const Bits& Harness::state_before(const ContextRecord& context, int step) const
{
    return step == 0 ? context.fit.open_state : context.fit.updates[step - 1].state_after;
}

void Harness::check_update(ContextRecord& context, const CoreSample& result)
{
    const Header& head = result.res;
    int step = context.results;
    if (!checks_.expect("order", step < context.fit.offered(),
                        format("ctx %d gen %d: UPDATE_DONE beyond the %d updates of the fit", head.ctx,
                               head.gen, context.fit.offered())))
        return;
    checks_.expect("order", step < context.issued,
                   format("ctx %d: UPDATE_DONE %d arrived before its issue was seen", head.ctx, step));

    const PlannedUpdate& expected = context.fit.updates[step];
    int expected_trk = expected.trk;
    if (step < context.issued && options_.result_stall_percent == 0 && measure_latency)
        result_latency.add(bench_.lane_cycle() - context.issues[step]);
    if (options_.plant == "order" && compared_updates_ == 3 && step + 1 < context.fit.offered())
        expected_trk = context.fit.updates[step + 1].trk;
    // PLANTED FAULTS
    const std::string& plant = options_.plant;
    uint16_t expected_chi2 = expected.chi2;
    if (plant == "chi2" && compared_updates_ == 5)
        expected_chi2 ^= 1u;
    bool expected_accepted = expected.accepted;
    if (plant == "accept" && compared_updates_ == 7)
        expected_accepted = !expected_accepted;
    Bits expected_state = expected.state_after;
    if (plant == "update_state" && compared_updates_ == 9)
        expected_state.flip(3);
    ++compared_updates_;

    checks_.expect("order", head.trk == expected_trk,
                   format("ctx %d gen %d update %d: trk %d, expected %d", head.ctx, head.gen, step, head.trk,
                          expected_trk));
    checks_.expect("update-accept", result.res_accepted == expected_accepted,
                   format("ctx %d gen %d update %d (trk %d): accepted %d, model %d", head.ctx, head.gen, step,
                          expected.trk, result.res_accepted, expected_accepted));
    checks_.expect("update-chi2", result.res_chi2 == expected_chi2,
                   format("ctx %d gen %d update %d (trk %d): chi2 0x%04x, model 0x%04x", head.ctx, head.gen,
                          step, expected.trk, result.res_chi2, expected_chi2));
    checks_.expect("update-state", result.res_state == expected_state,
                   format("ctx %d gen %d update %d (trk %d, accepted %d): state\n  lane  %s\n  model %s", head.ctx,
                          head.gen, step, expected.trk, expected.accepted, describe(result.res_state).c_str(),
                          describe(expected_state).c_str()));

    // A rejected update must return the state the lane itself returned last.
    Bits previous = step == 0 ? context.fit.open_state : context.last_state;
    if (plant == "reject" && !result.res_accepted && summary_.rejected == 0)
        previous.flip(0);
    if (!result.res_accepted)
        checks_.expect("reject", result.res_state == previous,
                       format("ctx %d gen %d update %d: rejected track changed the state", head.ctx, head.gen,
                              step));
    context.last_state = result.res_state;
    if (!expected.accepted) {
        ++summary_.rejected;
    } else {
        ++summary_.accepted;
    }
    ++summary_.updates;
    context.results++;
}

void Harness::result_taken(const ResultRecord& record)
{
    const CoreSample& result = record.result;
    const Header& head = result.res;
    ContextRecord& context = contexts_[head.ctx];
    last_result_core_ = record.core_cycle;
    if (options_.verbose)
        std::printf("core %llu lane %llu: %s ctx %d gen %d slot %d vtx %d trk %d acc %d chi2 0x%x\n",
                    (unsigned long long)record.core_cycle, (unsigned long long)record.lane_cycle,
                    kind_name(head.kind), head.ctx, head.gen, head.slot, head.vtx, head.trk, result.res_accepted,
                    result.res_chi2);
    if (bench_.core_in_reset())
        return;

    checks_.expect("ecc", !result.res_ecc,
                   format("%s of ctx %d has its ecc bit set with no injected error", kind_name(head.kind),
                          head.ctx));

    // Every issued update of a replaced fit still reports, and nothing else of it does.
    ContextRecord& replaced = replaced_[head.ctx];
    if (replaced.bound && head.gen == replaced.gen && head.gen != context.gen) {
        if (checks_.expect("order", head.kind == RES_UPDATE_DONE,
                           format("%s of replaced gen %d on ctx %d", kind_name(head.kind), head.gen, head.ctx)))
            check_update(replaced, result);
        return;
    }

    // A result of a generation whose ABORTED has already been read
    const std::vector<int>& history = aborted_gens_[head.ctx];
    bool after_aborted = std::find(history.begin(), history.end(), head.gen) != history.end() &&
                         !(context.bound && head.gen == context.gen);
    if (after_aborted && context.ended_as != Ending::lost) {
        checks_.fail("abort", format("%s of ctx %d gen %d after that generation's ABORTED", kind_name(head.kind),
                                     head.ctx, head.gen));
        return;
    }

    if (!context.bound) {
        const char* checker = context.ended_as == Ending::lost ? "reset"
                              : (context.ended_gen == head.gen && context.ended_as == Ending::aborted) ? "abort"
                                                                                                       : "order";
        checks_.fail(checker, format("%s of ctx %d gen %d after that context's fit had ended (last ended gen %d)",
                                     kind_name(head.kind), head.ctx, head.gen, context.ended_gen));
        return;
    }

    if (head.kind == RES_ABORTED) {
        checks_.expect("abort", context.abort_accepted,
                       format("ABORTED on ctx %d gen %d without an accepted abort", head.ctx, head.gen));
        checks_.expect("abort", head.gen == context.abort_gen,
                       format("ABORTED on ctx %d carries gen %d, abort was for gen %d", head.ctx, head.gen,
                              context.abort_gen));
        checks_.expect("abort", head.slot == 0 && head.vtx == 0 && head.trk == 0 && !result.res_accepted &&
                                    result.res_chi2 == 0 && all_zero(result.res_state),
                       format("ABORTED on ctx %d has nonzero fields", head.ctx));

        // An update that returned before the abort was accepted cannot have been in flight.
        for (int i = context.results; i < context.issued; ++i)
            checks_.expect("abort", context.issues[i] + 10 > context.abort_lane,
                           format("ctx %d: update %d returned at lane clock %llu before the abort at %llu "
                                  "but its UPDATE_DONE never came",
                                  head.ctx, i, (unsigned long long)(context.issues[i] + 6),
                                  (unsigned long long)context.abort_lane));
        issues_after_abort += context.issued - context.issued_at_abort;
        if (context.final_seen)
            ++final_then_aborted;
        end_fit(head.ctx, Ending::aborted);
        return;
    }

    if (!checks_.expect("order", head.gen == context.gen,
                        format("%s on ctx %d carries gen %d, the context holds gen %d", kind_name(head.kind),
                               head.ctx, head.gen, context.gen)))
        return;
    checks_.expect("order", !context.final_seen,
                   format("%s on ctx %d gen %d after its final result", kind_name(head.kind), head.ctx, head.gen));
    checks_.expect("order", head.slot == context.fit.slot && head.vtx == context.fit.vtx,
                   format("%s on ctx %d: slot %d vtx %d, expected %d %d", kind_name(head.kind), head.ctx,
                          head.slot, head.vtx, context.fit.slot, context.fit.vtx));

    switch (head.kind) {
    case RES_UPDATE_DONE:
        check_update(context, result);
        break;

    case RES_CLOSED: {
        checks_.expect("order", context.close_sent,
                       format("CLOSED on ctx %d gen %d without a CLOSE", head.ctx, head.gen));
        checks_.expect("order", context.results == context.fit.offered(),
                       format("CLOSED on ctx %d gen %d after %d of %d UPDATE_DONE", head.ctx, head.gen,
                              context.results, context.fit.offered()));
        Bits expected = context.fit.final_state();
        if (options_.plant == "state" && compared_closed_ == 0)
            expected.flip(0);
        ++compared_closed_;
        checks_.expect("closed", head.trk == context.results && !result.res_accepted && result.res_chi2 == 0,
                       format("CLOSED on ctx %d: trk %d accepted %d chi2 %d, expected trk %d", head.ctx,
                              head.trk, result.res_accepted, result.res_chi2, context.results));
        checks_.expect("closed", result.res_state == expected,
                       format("CLOSED on ctx %d gen %d: state\n  lane  %s\n  model %s", head.ctx, head.gen,
                              describe(result.res_state).c_str(), describe(expected).c_str()));
        ++summary_.closed;
        if (context.abort_sent)
            context.final_seen = true;
        else
            end_fit(head.ctx, Ending::closed);
        break;
    }

    case RES_TIMED_OUT: {
        bool expected_here = context.ending == Ending::timed_out ||
                             (context.abort_sent && !context.close_sent);
        checks_.expect("timeout", expected_here,
                       format("TIMED_OUT on ctx %d gen %d, which was still being fed", head.ctx, head.gen));
        checks_.expect("timeout", head.trk == context.results,
                       format("TIMED_OUT on ctx %d: trk %d, %d updates completed", head.ctx, head.trk,
                              context.results));
        const Bits& expected = state_before(context, context.results);
        checks_.expect("timeout", result.res_state == expected,
                       format("TIMED_OUT on ctx %d: state\n  lane  %s\n  model %s", head.ctx,
                              describe(result.res_state).c_str(), describe(expected).c_str()));
        uint64_t start = context.issued > 0 ? context.last_issue : context.last_request_lane;
        uint64_t delay = record.lane_cycle - start;
        timeout_delays.push_back(delay);
        uint64_t low = context.issued > 0 ? timeout_low : timeout_low - 1;
        uint64_t high = context.issued > 0 ? timeout_high : timeout_high + 16;
        checks_.expect("timeout", delay >= low && delay <= high,
                       format("TIMED_OUT on ctx %d read %llu lane clocks after its last %s, expected %llu to %llu",
                              head.ctx, (unsigned long long)delay, context.issued > 0 ? "issue" : "request",
                              (unsigned long long)low, (unsigned long long)high));
        ++summary_.timed_out;
        if (context.abort_sent)
            context.final_seen = true;
        else
            end_fit(head.ctx, Ending::timed_out);
        break;
    }
    }
}

void Harness::end_fit(int ctx, Ending ending)
{
    ContextRecord& context = contexts_[ctx];
    if (ending == Ending::aborted) {
        ++summary_.aborted;
        std::vector<int>& history = aborted_gens_[ctx];
        history.insert(history.begin(), context.abort_gen);
        if (history.size() > 8)
            history.pop_back();
    }
    ContextRecord& replaced = replaced_[ctx];
    if (replaced.bound) {
        checks_.expect("order", replaced.results == replaced.issued,
                       format("ctx %d: replaced gen %d issued %d updates and reported %d", ctx, replaced.gen,
                              replaced.issued, replaced.results));
        replaced.bound = false;
    }
    context.bound = false;
    context.ended_gen = ending == Ending::aborted ? context.abort_gen : context.gen;
    context.ended_as = ending;
}

// LANE SIDE
ContextRecord& Harness::issuing(int ctx)
{
    ContextRecord& replaced = replaced_[ctx];
    bool earlier = replaced.bound && replaced.issued < replaced.fit.offered() &&
                   replaced.update_ps[replaced.issued] >= 0.0;
    return earlier ? replaced : contexts_[ctx];
}

void Harness::lane_sample(const LaneSample& sample, uint64_t lane_cycle)
{
    if (sample.issue) {
        ++slots_.issues;
        if (options_.verbose)
            std::printf("lane %llu: issue ctx %d\n", (unsigned long long)lane_cycle, sample.issue_ctx);
        checks_.expect("grid", sample.slot, format("issue at lane clock %llu outside an issue slot",
                                                   (unsigned long long)lane_cycle));
        ContextRecord& context = issuing(sample.issue_ctx);
        if (!context.bound && expect_down) {
            // The lane may still issue for the few clocks it takes to see a reset.
        } else if (checks_.expect("issue", context.bound,
                           format("issue of ctx %d at lane clock %llu, which holds no fit", sample.issue_ctx,
                                  (unsigned long long)lane_cycle))) {
            if (context.issued > 0)
                checks_.expect("spacing", lane_cycle - context.last_issue >= uint64_t(expected_spacing),
                               format("ctx %d issued at lane clocks %llu and %llu, %d apart at least expected",
                                      sample.issue_ctx, (unsigned long long)context.last_issue,
                                      (unsigned long long)lane_cycle, expected_spacing));
            bool queued = context.issued < int(context.update_ps.size()) &&
                          context.update_ps[context.issued] >= 0.0;
            checks_.expect("issue", queued,
                           format("ctx %d issued update %d at lane clock %llu before it was written",
                                  sample.issue_ctx, context.issued, (unsigned long long)lane_cycle));
            check_slot(lane_cycle, sample);
            context.issued++;
            context.dirty = false;
            context.last_issue = lane_cycle;
            context.issues.push_back(lane_cycle);
        }
    } else if (sample.slot) {
        check_slot(lane_cycle, sample);
    }
    if (log_slots && sample.slot)
        slot_log.push_back({lane_cycle, sample.issue ? sample.issue_ctx : -1});

    if (sample.slot) {
        if (last_slot_ && !expect_down)
            checks_.expect("grid", lane_cycle - last_slot_ == (options_.plant == "grid" ? 4u : 3u),
                           format("issue slots at lane clocks %llu and %llu", (unsigned long long)last_slot_,
                                  (unsigned long long)lane_cycle));
        last_slot_ = lane_cycle;
    } else if (last_slot_ && lane_cycle - last_slot_ > 3) {
        last_slot_ = 0;
    }
    checks_.expect("ports", !sample.queue_resync || expect_down,
                   format("queue_resync at lane clock %llu outside a reset", (unsigned long long)lane_cycle));
}

void Harness::check_slot(uint64_t lane_cycle, const LaneSample& sample)
{
    ++slots_.slots;

    // Results outstanding in the result queue, counted generously.
    long outstanding = 0;
    for (const ContextRecord& context : contexts_)
        if (context.bound)
            outstanding += context.issued - context.results + 1;
    if (outstanding > 8 || options_.result_stall_percent > 0 || skip_priority) {
        ++slots_.skipped;
        return;
    }

    double now = bench_.now_ps();
    double lane_ps = options_.lane_period_ps * (1.0 + 2.0e-6 * options_.drift_ppm);
    double core_ps = options_.core_period_ps;
    double head_delay = 12.0 * lane_ps + 3.0 * core_ps + 0.5 * lane_ps;
    double open_delay = head_delay + 12.0 * lane_ps;

    // Sure: open, UPDATE at the head, nothing in flight. Possible: cannot be ruled out.
    std::vector<IssueCandidate> sure;
    std::vector<bool> possible(contexts, false);
    for (int ctx = 0; ctx < contexts; ++ctx) {
        const ContextRecord& context = issuing(ctx);
        if (!context.bound)
            continue;
        int next = context.issued;
        if (next >= context.fit.offered() || context.update_ps[next] < 0.0)
            continue;
        if (context.issued > 0 && lane_cycle - context.last_issue < 6)
            continue;
        possible[ctx] = true;
        bool open = context.issued > 0 || (context.open_ps >= 0.0 && context.open_ps + open_delay <= now);
        bool at_head = context.update_ps[next] + head_delay <= now;
        if (open && at_head && context.strays_queued == 0 && !context.dirty && !context.abort_sent)
            sure.push_back({ctx, context.fit.evt, context.fit.offered() - context.issued});
    }
    ++slots_.checked;
    if (sure.size() >= 2)
        ++slots_.choices;

    if (!sample.issue) {
        ++slots_.idle;
        if (!sure.empty())
            checks_.fail("priority", format("idle slot at lane clock %llu while ctx %d could issue",
                                            (unsigned long long)lane_cycle, sure.front().ctx));
        return;
    }

    int winner = sample.issue_ctx;
    const ContextRecord& context = issuing(winner);
    checks_.expect("priority", possible[winner],
                   format("ctx %d issued at lane clock %llu while not eligible", winner,
                          (unsigned long long)lane_cycle));
    IssueCandidate taken{winner, context.fit.evt, context.fit.offered() - context.issued};
    for (const IssueCandidate& other : sure) {
        if (other.ctx == winner)
            continue;
        checks_.expect("priority", issue_before(taken, other, swapped_priority),
                       format("lane clock %llu: ctx %d (evt %u, %d left) issued ahead of ctx %d (evt %u, %d left)",
                              (unsigned long long)lane_cycle, winner, taken.evt, taken.left, other.ctx, other.evt,
                              other.left));
    }
}

// CORE SIDE
void Harness::core_sample(const CoreSample& sample, const CoreDrive& drive)
{
    bool in_reset = bench_.core_in_reset();
    ++core_samples_;
    if (drive.req_valid) {
        bool expected = sample.up && !((sample.ctx_full >> drive.req.ctx) & 1u);
        if (options_.plant == "ports" && core_samples_ == 100)
            expected = !expected;
        checks_.expect("ports", in_reset || sample.req_ready == expected,
                       format("core clock %llu: req_ready %d with up %d and ctx_full[%d] %d",
                              (unsigned long long)bench_.core_cycle(), sample.req_ready, sample.up, drive.req.ctx,
                              (sample.ctx_full >> drive.req.ctx) & 1u));
    }
    if (drive.abort_valid) {
        const ContextRecord& target = contexts_[drive.abort_ctx];
        bool waiting = target.bound && target.abort_accepted;
        checks_.expect("ports", in_reset || sample.abort_ready == (sample.up && !waiting),
                       format("core clock %llu: abort_ready %d with up %d and an abort of ctx %d %s",
                              (unsigned long long)bench_.core_cycle(), sample.abort_ready, sample.up,
                              drive.abort_ctx, waiting ? "waiting" : "not waiting"));
    }
    checks_.expect("ports", sample.up || !sample.res_valid,
                   format("core clock %llu: res_valid while up is low", (unsigned long long)bench_.core_cycle()));
    checks_.expect("ports", sample.up || !sample.abort_ready,
                   format("core clock %llu: abort_ready while up is low", (unsigned long long)bench_.core_cycle()));
    checks_.expect("ports", sample.up || !sample.req_ready || in_reset,
                   format("core clock %llu: req_ready while up is low", (unsigned long long)bench_.core_cycle()));
    checks_.expect("ecc", sample.err_double == (options_.plant == "ecc" && core_samples_ == 50),
                   format("core clock %llu: err_double with no injected error", (unsigned long long)bench_.core_cycle()));
    checks_.expect("ports", !sample.result_resync || expect_down,
                   format("core clock %llu: result_resync outside a reset", (unsigned long long)bench_.core_cycle()));
    if (sample.scrub_sweep_done)
        ++sweeps;
    if (sample.ctx_full)
        ++full_cycles;

    // Transfers at an edge where the core is in reset
    if (options_.plant == "reset_edge")
        in_reset = in_reset || bench_.core_reset_requested();
    if (!in_reset) {
        core_reset_edges_ = 0;
        return;
    }
    ++core_reset_edges_;
    bool transfer = (drive.req_valid && sample.req_ready) || (drive.abort_valid && sample.abort_ready) ||
                    (drive.res_ready && sample.res_valid);
    checks_.expect(core_reset_edges_ == 1 ? "reset-edge" : "reset", !transfer,
                   format("core clock %llu: a transfer at reset edge %ld (req %d/%d abort %d/%d res %d/%d)",
                          (unsigned long long)bench_.core_cycle(), core_reset_edges_, drive.req_valid,
                          sample.req_ready, drive.abort_valid, sample.abort_ready, drive.res_ready,
                          sample.res_valid));
    if (core_reset_edges_ > 1)
        checks_.expect("reset", !sample.req_ready && !sample.abort_ready && !sample.res_valid,
                       format("core clock %llu: ready or valid high after the first edge of core reset",
                              (unsigned long long)bench_.core_cycle()));
}

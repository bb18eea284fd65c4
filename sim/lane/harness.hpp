// Core-side binding of fits to lane contexts and the checks on everything the lane returns.
#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "bench.hpp"
#include "stimulus.hpp"

enum class Ending { closed, aborted, timed_out, lost };

struct ContextRecord {
    bool bound = false;
    int gen = 0;
    PlannedFit fit;
    Ending ending = Ending::closed;
    bool close_sent = false;

    // requests as they pass the port
    double open_ps = -1.0;
    uint64_t open_lane = 0;
    std::vector<double> update_ps;   // acceptance time of each update, -1 while queued
    int strays_queued = 0;
    bool dirty = false;              // words ahead in the queue that the lane must drop first
    uint64_t last_request_lane = 0;

    // lane side
    int issued = 0;
    uint64_t last_issue = 0;
    std::vector<uint64_t> issues;

    // results
    int results = 0;
    Bits last_state;                 // state in the latest UPDATE_DONE, or the OPEN state
    bool final_seen = false;         // CLOSED or TIMED_OUT ahead of an ABORTED

    // abort
    bool abort_sent = false;
    bool abort_accepted = false;
    int abort_gen = 0;
    uint64_t abort_lane = 0;
    int issued_at_abort = 0;

    // last ended fit
    int ended_gen = -1;
    Ending ended_as = Ending::closed;
};

struct SlotStats {
    long slots = 0;
    long checked = 0;
    long choices = 0;      // slots with two or more contexts surely eligible
    long skipped = 0;      // result queue possibly full
    long idle = 0;
    long issues = 0;
};

struct LatencyStats {
    long count = 0;
    uint64_t low = ~uint64_t(0);
    uint64_t high = 0;
    double sum = 0.0;
    void add(uint64_t value)
    {
        ++count;
        low = std::min(low, value);
        high = std::max(high, value);
        sum += double(value);
    }
};

struct FitSummary {
    long fits = 0;
    long updates = 0;
    long accepted = 0;
    long rejected = 0;
    long closed = 0;
    long aborted = 0;
    long timed_out = 0;
    long lost = 0;
    long stray_sent = 0;
};

class Harness {
public:
    Harness(Bench& bench, Checks& checks, const Options& options);

    // BINDING
    bool free(int ctx) const { return !contexts_[ctx].bound; }
    bool bindable(int ctx) const;
    int next_gen(int ctx) const { return (contexts_[ctx].gen + 1) % 16; }
    void bind(int ctx, const PlannedFit& fit, bool close = true, int gen = -1);

    // OPEN of the next generation on a context whose fit is still open.
    void replace(int ctx, const PlannedFit& fit);
    void send_close(int ctx);
    void abort(int ctx, int gen = -1);
    void stray(int ctx, int kind, int gen, const Bits& payload = Bits());
    void set_gen(int ctx, int gen) { contexts_[ctx].gen = gen; }

    // Every fit of the lane is gone, as after a reset of either domain.
    void lose_all();

    bool all_free() const;
    const ContextRecord& context(int ctx) const { return contexts_[ctx]; }

    // CHECK SETTINGS
    int expected_spacing = 6;
    bool swapped_priority = false;
    bool skip_priority = false;    // result queue possibly full
    bool expect_down = false;      // up may be low
    uint64_t timeout_low = 1025;   // lane clocks from the last issue to TIMED_OUT at res
    uint64_t timeout_high = 1028 + 6;   // written by 1028, and up to 6 lane clocks to cross

    const SlotStats& slots() const { return slots_; }
    const FitSummary& summary() const { return summary_; }
    uint64_t last_result_core() const { return last_result_core_; }
    std::map<int, long> abort_offsets;   // lane clocks from the last issue to the abort
    std::vector<uint64_t> timeout_delays;
    long issues_after_abort = 0;
    long final_then_aborted = 0;
    long sweeps = 0;
    long full_cycles = 0;
    LatencyStats result_latency;   // lane clocks from an issue to its UPDATE_DONE at res
    bool measure_latency = true;
    std::vector<std::pair<uint64_t, int>> slot_log;   // lane clock and issuing ctx, -1 when idle
    bool log_slots = false;

private:
    void request_taken(const AcceptedRequest& accepted);
    void abort_taken(int ctx, int gen, uint64_t lane_cycle);
    void result_taken(const ResultRecord& record);
    void lane_sample(const LaneSample& sample, uint64_t lane_cycle);
    void core_sample(const CoreSample& sample, const CoreDrive& drive);

    void check_update(ContextRecord& context, const CoreSample& result);
    void end_fit(int ctx, Ending ending);
    void check_slot(uint64_t lane_cycle, const LaneSample& sample);
    const Bits& state_before(const ContextRecord& context, int step) const;

    // The fit whose updates the lane issues next on a context: a replaced fit until its last
    // written update has issued, then the fit that replaced it.
    ContextRecord& issuing(int ctx);

    Bench& bench_;
    Checks& checks_;
    const Options& options_;
    std::array<ContextRecord, contexts> contexts_;
    std::array<ContextRecord, contexts> replaced_;   // fit ended by the OPEN of the next generation
    std::array<std::vector<int>, contexts> aborted_gens_;   // latest first
    SlotStats slots_;
    FitSummary summary_;
    uint64_t last_slot_ = 0;
    uint64_t last_result_core_ = 0;
    long compared_updates_ = 0;
    long compared_closed_ = 0;
    long core_reset_edges_ = 0;
    long core_samples_ = 0;
    bool planted_ = false;
};

// Clocking, request driver and result monitor around one lane.
#include "bench.hpp"

#include <cstdio>

// CHECK ACCOUNTING
bool Checks::expect(const std::string& checker, bool condition, const std::string& message)
{
    Count& count = counts_[checker];
    ++count.checks;
    if (!condition) {
        if (!count.failures)
            count.first = message.substr(0, message.find('\n'));
        ++count.failures;
        if (count.failures <= print_limit)
            std::printf("FAIL %s: %s\n", checker.c_str(), message.c_str());
        else if (count.failures == print_limit + 1)
            std::printf("FAIL %s: further failures not printed\n", checker.c_str());
    }
    return condition;
}

int Checks::failures() const
{
    long total = 0;
    for (const auto& entry : counts_)
        total += entry.second.failures;
    return int(total);
}

void Checks::report() const
{
    std::printf("%-12s %10s %10s\n", "checker", "checks", "failures");
    for (const auto& entry : counts_)
        std::printf("%-12s %10ld %10ld\n", entry.first.c_str(), entry.second.checks,
                    entry.second.failures);
    for (const auto& entry : counts_)
        if (entry.second.failures)
            std::printf("first %s failure: %s\n", entry.first.c_str(), entry.second.first.c_str());
}

// BENCH
Bench::Bench(LaneDut& dut, const Options& options)
    : dut_(dut),
      options_(options),
      core_(options.core_period_ps, 0.0, 0.0),
      lane_(options.lane_period_ps, 0.37 * options.lane_period_ps, options.drift_ppm),
      stall_state_(options.seed * 0x9e3779b97f4a7c15ull + 1)
{
    lane_.drift_cycle_ps = options.drift_cycle_us * 1.0e6;
    dut_.set_core_clock(false);
    dut_.set_lane_clock(false);
    dut_.set_core_reset(false);
    dut_.set_lane_reset(false);
    dut_.drive(drive_);
    dut_.eval();
}

void Bench::step()
{
    ClockSource& clock = core_.next_ps <= lane_.next_ps ? core_ : lane_;
    now_ = clock.next_ps;
    bool is_core = &clock == &core_;
    bool rising = !clock.high;

    if (rising) {
        if (is_core)
            core_edge();
        else
            lane_edge();
        return;
    }
    clock.toggle();
    if (is_core)
        dut_.set_core_clock(false);
    else
        dut_.set_lane_clock(false);
    dut_.eval();
}

void Bench::core_edge()
{
    CoreSample sample = dut_.sample_core();
    last_core_ = sample;
    if (on_core_sample)
        on_core_sample(sample, drive_);

    bool request_taken = drive_.req_valid && sample.req_ready;
    bool abort_taken = drive_.abort_valid && sample.abort_ready;
    bool result_taken = drive_.res_ready && sample.res_valid;

    core_.toggle();
    dut_.set_core_clock(true);
    dut_.eval();

    if (request_taken) {
        AcceptedRequest accepted{queues_[presented_ctx_].front(), core_.rising, lane_.rising, now_};
        queues_[presented_ctx_].pop_front();
        presented_ctx_ = -1;
        if (on_request)
            on_request(accepted);
    }
    if (abort_taken) {
        Abort abort = aborts_.front();
        aborts_.pop_front();
        if (on_abort)
            on_abort(abort.ctx, abort.gen, lane_.rising);
    }
    if (result_taken && on_result)
        on_result({sample, core_.rising, lane_.rising});

    drive_core();
    dut_.drive(drive_);
    if (core_reset_ != core_reset_applied_) {
        core_reset_applied_ = core_reset_;
        core_reset_change_ps_ = now_;
    }
    dut_.set_core_reset(core_reset_);
    dut_.eval();
}

void Bench::lane_edge()
{
    LaneSample sample = dut_.sample_lane();
    lane_.toggle();
    if (on_lane_sample)
        on_lane_sample(sample, lane_.rising);
    dut_.set_lane_clock(true);
    dut_.eval();
    if (lane_reset_ != lane_reset_applied_) {
        lane_reset_applied_ = lane_reset_;
        lane_reset_change_ps_ = now_;
    }
    dut_.set_lane_reset(lane_reset_);
    dut_.eval();
}

void Bench::drive_core()
{
    // Request port: a presented request stays on the port until it is taken.
    if (presented_ctx_ < 0 && !hold_) {
        for (int i = 0; i < contexts; ++i) {
            int ctx = (next_ctx_ + i) % contexts;
            if (!queues_[ctx].empty()) {
                presented_ctx_ = ctx;
                next_ctx_ = (ctx + 1) % contexts;
                break;
            }
        }
    }
    drive_.req_valid = presented_ctx_ >= 0;
    if (drive_.req_valid) {
        const PendingRequest& request = queues_[presented_ctx_].front();
        drive_.req = request.head;
        drive_.req_payload = request.payload;
    }

    drive_.abort_valid = !aborts_.empty();
    if (drive_.abort_valid) {
        drive_.abort_ctx = aborts_.front().ctx;
        drive_.abort_gen = aborts_.front().gen;
    }

    // Result port stalls from a small xorshift so that runs repeat exactly.
    drive_.res_ready = !hold_results_;
    if (options_.result_stall_percent > 0 && !hold_results_) {
        stall_state_ ^= stall_state_ << 13;
        stall_state_ ^= stall_state_ >> 7;
        stall_state_ ^= stall_state_ << 17;
        drive_.res_ready = int(stall_state_ % 100) >= options_.result_stall_percent;
    }
}

void Bench::run_core(uint64_t cycles)
{
    uint64_t end = core_.rising + cycles;
    while (core_.rising < end)
        step();
}

void Bench::run_lane(uint64_t cycles)
{
    uint64_t end = lane_.rising + cycles;
    while (lane_.rising < end)
        step();
}

bool Bench::run_until(const std::function<bool()>& done, uint64_t core_limit)
{
    uint64_t end = core_.rising + core_limit;
    while (!done()) {
        if (core_.rising >= end)
            return false;
        step();
    }
    return true;
}

void Bench::core_reset(bool active) { core_reset_ = active; }
void Bench::lane_reset(bool active) { lane_reset_ = active; }

bool Bench::idle() const
{
    if (presented_ctx_ >= 0 || !aborts_.empty())
        return false;
    for (const auto& queue : queues_)
        if (!queue.empty())
            return false;
    return true;
}

void Bench::clear_queues()
{
    for (auto& queue : queues_)
        queue.clear();
    aborts_.clear();
    presented_ctx_ = -1;
}

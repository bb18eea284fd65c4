// Clocking, request driver and result monitor around one lane.
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "clocks.hpp"
#include "lane_io.hpp"

constexpr int contexts = 4;

struct Options {
    std::string test = "all";
    uint64_t seed = 1;
    long updates = 400;
    double cut = 9.21;
    double reject_cut = 2.0;
    double core_period_ps = 1.0e6 / 96.0;
    double lane_period_ps = 1.0e6 / 75.0;
    double drift_ppm = 0.0;
    double drift_cycle_us = 200.0;
    int result_stall_percent = 0;
    std::string plant;
    std::string cases = "tests/cases/lane/priority.txt";
    std::string coverage = "coverage";    // file prefix, in a coverage build only
    bool verbose = false;
};

struct PendingRequest {
    Header head;
    Bits payload;
    int step = -1;        // update index within its fit
    bool stray = false;   // the lane must drop it
};

struct AcceptedRequest {
    PendingRequest request;
    uint64_t core_cycle = 0;
    uint64_t lane_cycle = 0;
    double time_ps = 0.0;
};

struct ResultRecord {
    CoreSample result;
    uint64_t core_cycle = 0;
    uint64_t lane_cycle = 0;
};

// CHECK ACCOUNTING
class Checks {
public:
    long print_limit = 10;
    bool expect(const std::string& checker, bool condition, const std::string& message);
    void fail(const std::string& checker, const std::string& message) { expect(checker, false, message); }
    void note(const std::string& checker) { counts_[checker]; }
    int failures() const;
    void report() const;

private:
    struct Count {
        long checks = 0;
        long failures = 0;
        std::string first;
    };
    std::map<std::string, Count> counts_;
};

class Bench {
public:
    Bench(LaneDut& dut, const Options& options);

    // TIME
    void step();
    void run_core(uint64_t cycles);
    void run_lane(uint64_t cycles);
    bool run_until(const std::function<bool()>& done, uint64_t core_limit);

    uint64_t core_cycle() const { return core_.rising; }
    uint64_t lane_cycle() const { return lane_.rising; }
    double now_ps() const { return now_; }

    // RESETS
    void core_reset(bool active);
    void lane_reset(bool active);
    bool core_in_reset() const { return core_reset_applied_; }
    bool core_reset_requested() const { return core_reset_; }
    bool lane_in_reset() const { return lane_reset_applied_; }
    double core_reset_change_ps() const { return core_reset_change_ps_; }
    double lane_reset_change_ps() const { return lane_reset_change_ps_; }


    // DRIVER
    void push(int ctx, const PendingRequest& request) { queues_[ctx].push_back(request); }
    void push_abort(int ctx, int gen) { aborts_.push_back({ctx, gen}); }
    bool idle() const;
    std::size_t queued(int ctx) const { return queues_[ctx].size(); }
    void clear_queues();
    void hold_requests(bool hold) { hold_ = hold; }
    void hold_results(bool hold) { hold_results_ = hold; }

    // MONITORS
    std::function<void(const AcceptedRequest&)> on_request;
    std::function<void(int ctx, int gen, uint64_t lane_cycle)> on_abort;
    std::function<void(const ResultRecord&)> on_result;
    std::function<void(const LaneSample&, uint64_t lane_cycle)> on_lane_sample;
    std::function<void(const CoreSample&, const CoreDrive&)> on_core_sample;

    LaneDut& dut() { return dut_; }
    const Options& options() const { return options_; }
    const CoreSample& last_core() const { return last_core_; }

private:
    void core_edge();
    void lane_edge();
    void drive_core();

    struct Abort {
        int ctx;
        int gen;
    };

    LaneDut& dut_;
    const Options& options_;
    ClockSource core_;
    ClockSource lane_;
    double now_ = 0.0;
    bool core_reset_ = false;
    bool lane_reset_ = false;
    bool core_reset_applied_ = false;
    bool lane_reset_applied_ = false;
    double core_reset_change_ps_ = 0.0;
    double lane_reset_change_ps_ = 0.0;
    bool hold_ = false;
    bool hold_results_ = false;

    std::array<std::deque<PendingRequest>, contexts> queues_;
    std::deque<Abort> aborts_;
    CoreDrive drive_;
    CoreSample last_core_;
    int presented_ctx_ = -1;
    int next_ctx_ = 0;
    uint64_t stall_state_;
};

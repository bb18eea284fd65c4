// Event loop shared by the loopback and the board top: pin drivers, monitors and checks.
#pragma once

#include <cstdint>
#include <limits>
#include <string>
#include <vector>

#include "scenario.hpp"

namespace toptb {

struct InputPins {
    bool ref_clk = false;
    bool rx_clk[2] = {false, false};
    uint8_t rx_data[2] = {0, 0};
    bool rgmii_rxc = false;
    bool rgmii_rx_ctl = false;
    uint8_t rgmii_rxd = 0;
};

struct OutputPins {
    bool tx_clk[2] = {false, false};
    uint8_t tx_data[2] = {0, 0};
    bool rgmii_txc = false;
    bool rgmii_tx_ctl = false;
    uint8_t rgmii_txd = 0;
};

constexpr int64_t never = std::numeric_limits<int64_t>::max();

// An event opened by the design's builder, seen through the testbench's slot probe
struct SlotOpen {
    double time_ps = 0.0;
    int slot = 0;
    uint16_t event = 0;
};

class Device {
public:
    virtual ~Device() = default;
    virtual int64_t next_time() = 0;
    virtual void step(int64_t time_ps, const InputPins& pins) = 0;
    virtual OutputPins outputs() = 0;
    virtual void hold_unlocked(Domain, bool) {}
    // Loopback only: the event's inputs have all been sent
    virtual void event_sent(const PlannedEvent&, double) {}
    // Board top only: the builder's openings, or none where the device has no probe
    virtual bool shows_slots() const { return false; }
    virtual const std::vector<SlotOpen>& slot_opens() const { return no_opens_; }
    virtual std::string name() const = 0;

private:
    std::vector<SlotOpen> no_opens_;
};

struct BenchOptions {
    std::string case_path;
    std::string plant = "none";
    long events = -1;
    bool allow_timeouts = false;
    double progress_us = 50.0;
};

BenchOptions parse_options(int argc, char** argv);

// Builds the case, runs it on the device and prints the figures. Returns the exit status.
int run_bench(Device& device, Case& planned, const BenchOptions& options);
Case plan_case(const BenchOptions& options);

}  // namespace toptb

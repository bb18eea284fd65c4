// Verilated update_lane behind the testbench's port view.
#pragma once

#include "lane_io.hpp"

class Vupdate_lane;
class VerilatedContext;

class VerilatedLane : public LaneDut {
public:
    explicit VerilatedLane(VerilatedContext* context);
    ~VerilatedLane() override;

    void set_core_clock(bool level) override;
    void set_lane_clock(bool level) override;
    void set_core_reset(bool active) override;
    void set_lane_reset(bool active) override;
    void eval() override;
    void drive(const CoreDrive& drive) override;
    CoreSample sample_core() override;
    LaneSample sample_lane() override;
    void finish() override;

private:
    Vupdate_lane* model_;
};

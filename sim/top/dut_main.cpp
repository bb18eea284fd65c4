// Board top under Verilator with timing, driven and checked at its pins.
#include <cstdio>
#include <memory>
#include <stdexcept>
#include <vector>

#include "Vtoptb.h"
#include "bench.hpp"
#include "verilated.h"

using namespace toptb;

namespace {

class Board : public Device {
public:
    explicit Board(VerilatedContext* context) : context_(context), top_(new Vtoptb(context))
    {
        top_->ref_clk = 0;
        top_->rx0_clk = 0;
        top_->rx1_clk = 0;
        top_->rx0_data = 0;
        top_->rx1_data = 0;
        top_->rgmii_rxc = 0;
        top_->rgmii_rx_ctl = 0;
        top_->rgmii_rxd = 0;
        top_->unlock = 0;
        top_->eval();
    }

    ~Board() override { top_->final(); }

    std::string name() const override { return "archerfish_top"; }

    int64_t next_time() override { return top_->eventsPending() ? int64_t(top_->nextTimeSlot()) : never; }

    void step(int64_t time_ps, const InputPins& pins) override
    {
        context_->time(uint64_t(time_ps));
        top_->ref_clk = pins.ref_clk;
        top_->rx0_clk = pins.rx_clk[0];
        top_->rx0_data = pins.rx_data[0];
        top_->rx1_clk = pins.rx_clk[1];
        top_->rx1_data = pins.rx_data[1];
        top_->rgmii_rxc = pins.rgmii_rxc;
        top_->rgmii_rx_ctl = pins.rgmii_rx_ctl;
        top_->rgmii_rxd = pins.rgmii_rxd;
        top_->unlock = unlock_;
        top_->eval();

        // One open per clock at most, so a new slot or number in a high pulse is a second open
        bool open = top_->open_valid;
        if (open && (!open_before_ || top_->open_slot != opens_.back().slot || top_->open_evt != opens_.back().event))
            opens_.push_back({double(time_ps), int(top_->open_slot), uint16_t(top_->open_evt)});
        open_before_ = open;
    }

    bool shows_slots() const override { return true; }
    const std::vector<SlotOpen>& slot_opens() const override { return opens_; }

    OutputPins outputs() override
    {
        OutputPins out;
        out.tx_clk[0] = top_->tx0_clk;
        out.tx_clk[1] = top_->tx1_clk;
        out.tx_data[0] = top_->tx0_data;
        out.tx_data[1] = top_->tx1_data;
        out.rgmii_txc = top_->rgmii_txc;
        out.rgmii_tx_ctl = top_->rgmii_tx_ctl;
        out.rgmii_txd = top_->rgmii_txd;
        return out;
    }

    void hold_unlocked(Domain domain, bool on) override
    {
        uint8_t bit = uint8_t(1u << int(domain));
        unlock_ = on ? uint8_t(unlock_ | bit) : uint8_t(unlock_ & ~bit);
    }

private:
    VerilatedContext* context_;
    std::unique_ptr<Vtoptb> top_;
    uint8_t unlock_ = 0;
    std::vector<SlotOpen> opens_;
    bool open_before_ = false;
};

}  // namespace

int main(int argc, char** argv)
{
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    try {
        BenchOptions options = parse_options(argc, argv);
        Case planned = plan_case(options);
        Board board(context.get());
        return run_bench(board, planned, options);
    } catch (const std::exception& e) {
        std::printf("FAIL %s\n", e.what());
        return 2;
    }
}

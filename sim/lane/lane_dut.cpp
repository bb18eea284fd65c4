// Verilated update_lane behind the testbench's port view.
#include "lane_dut.hpp"

#include <stdexcept>
#include <string>

#include "Vupdate_lane.h"
#include "fixed.hpp"

// WORD LAYOUTS
// Fields are listed from the most significant end, as in the lane's packed structs.
namespace {

constexpr int pay_width = vtx::fixed::state_bits > vtx::fixed::update_bits ? vtx::fixed::state_bits
                                                                            : vtx::fixed::update_bits;

struct Field {
    int low;
    int width;
};

struct RequestLayout {
    Field kind, ctx, gen, slot, evt, vtx, trk, payload;
    int width;
    RequestLayout()
    {
        int bit = 0;
        auto take = [&bit](int width) { Field field{bit, width}; bit += width; return field; };
        payload = take(pay_width);
        trk = take(8);
        vtx = take(3);
        evt = take(16);
        slot = take(3);
        gen = take(4);
        ctx = take(2);
        kind = take(2);
        width = bit;
    }
};

struct ResultLayout {
    Field kind, ctx, gen, slot, vtx, trk, accepted, ecc, chi2, state;
    int width;
    ResultLayout()
    {
        int bit = 0;
        auto take = [&bit](int width) { Field field{bit, width}; bit += width; return field; };
        state = take(vtx::fixed::state_bits);
        chi2 = take(vtx::fixed::chi2_width);
        ecc = take(1);
        accepted = take(1);
        trk = take(8);
        vtx = take(3);
        slot = take(3);
        gen = take(4);
        ctx = take(2);
        kind = take(2);
        width = bit;
    }
};

const RequestLayout request_layout;
const ResultLayout result_layout;

template <typename Port>
void check_width(const char* name, const Port&, int width)
{
    int words = int(sizeof(Port) / sizeof(uint32_t));
    if (width > words * 32 || width <= (words - 1) * 32)
        throw std::runtime_error(std::string("port width of ") + name + " does not match " +
                                 std::to_string(width) + " bits");
}

}  // namespace

// ADAPTER
VerilatedLane::VerilatedLane(VerilatedContext* context) : model_(new Vupdate_lane(context, "lane"))
{
    check_width("req", model_->req, request_layout.width);
    check_width("res", model_->res, result_layout.width);
    model_->scrub_en = 1;
}

VerilatedLane::~VerilatedLane() { delete model_; }

void VerilatedLane::set_core_clock(bool level) { model_->core_clk = level; }
void VerilatedLane::set_lane_clock(bool level) { model_->lane_clk = level; }
void VerilatedLane::set_core_reset(bool active) { model_->core_rst = active; }
void VerilatedLane::set_lane_reset(bool active) { model_->lane_rst = active; }
void VerilatedLane::eval() { model_->eval(); }
void VerilatedLane::finish() { model_->final(); }

void VerilatedLane::drive(const CoreDrive& drive)
{
    const RequestLayout& layout = request_layout;
    Bits word(layout.width);
    word.set(layout.kind.low, layout.kind.width, drive.req.kind);
    word.set(layout.ctx.low, layout.ctx.width, drive.req.ctx);
    word.set(layout.gen.low, layout.gen.width, drive.req.gen);
    word.set(layout.slot.low, layout.slot.width, drive.req.slot);
    word.set(layout.evt.low, layout.evt.width, drive.req.evt);
    word.set(layout.vtx.low, layout.vtx.width, drive.req.vtx);
    word.set(layout.trk.low, layout.trk.width, drive.req.trk);
    for (int i = 0; i < drive.req_payload.width && i < pay_width; ++i)
        word.set_bit(layout.payload.low + i, drive.req_payload.bit(i));

    model_->req_valid = drive.req_valid;
    put_port(model_->req, word);
    model_->abort_valid = drive.abort_valid;
    model_->abort_ctx = drive.abort_ctx;
    model_->abort_gen = drive.abort_gen;
    model_->res_ready = drive.res_ready;
    model_->scrub_en = drive.scrub_en;
}

CoreSample VerilatedLane::sample_core()
{
    const ResultLayout& layout = result_layout;
    CoreSample sample;
    sample.req_ready = model_->req_ready;
    sample.abort_ready = model_->abort_ready;
    sample.res_valid = model_->res_valid;

    Bits word = take_port(model_->res, layout.width);
    sample.res.kind = int(word.get(layout.kind.low, layout.kind.width));
    sample.res.ctx = int(word.get(layout.ctx.low, layout.ctx.width));
    sample.res.gen = int(word.get(layout.gen.low, layout.gen.width));
    sample.res.slot = int(word.get(layout.slot.low, layout.slot.width));
    sample.res.vtx = int(word.get(layout.vtx.low, layout.vtx.width));
    sample.res.trk = int(word.get(layout.trk.low, layout.trk.width));
    sample.res_accepted = word.get(layout.accepted.low, 1);
    sample.res_ecc = word.get(layout.ecc.low, 1);
    sample.res_chi2 = uint16_t(word.get(layout.chi2.low, layout.chi2.width));
    sample.res_state = Bits(layout.state.width);
    for (int i = 0; i < layout.state.width; ++i)
        sample.res_state.set_bit(i, word.bit(layout.state.low + i));

    sample.up = model_->up;
    sample.ctx_full = model_->ctx_full;
    sample.ctx_empty = model_->ctx_empty;
    sample.err_double = model_->err_double;
    sample.scrub_sweep_done = model_->scrub_sweep_done;
    sample.result_resync = model_->result_resync;
    return sample;
}

LaneSample VerilatedLane::sample_lane()
{
    LaneSample sample;
    sample.slot = model_->obs_slot;
    sample.issue = model_->obs_issue;
    sample.issue_ctx = model_->obs_ctx;
    sample.queue_resync = model_->queue_resync;
    return sample;
}

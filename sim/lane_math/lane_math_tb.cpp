// Drives lane_math at full rate and compares every result with the fixed-point model.
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "Vlane_math.h"
#include "event.hpp"
#include "fixed.hpp"
#include "seeding.hpp"
#include "verilated.h"

using namespace vtx;

namespace {

struct Work {
    fixed::LaneState state;
    fixed::UpdatePayload payload;
};

// One vertex fit: the payloads of its candidates in offer order.
struct Fit {
    std::vector<fixed::UpdatePayload> payloads;
};

class Bench {
public:
    Bench() : top_(new Vlane_math)
    {
        top_->clk = 0;
        top_->rst = 1;
        top_->issue = 0;
        for (int n = 0; n < 4; ++n)
            tick();
        top_->rst = 0;
        top_->eval();
    }

    ~Bench() { top_->final(); }

    int phase() const { return top_->phase; }
    bool done() const { return top_->done; }

    void drive(bool issue, const fixed::LaneState& state, const fixed::UpdatePayload& payload)
    {
        top_->issue = issue;
        fixed::StateBits s = fixed::pack_state(state);
        fixed::UpdateBits u = fixed::pack_update(payload);
        for (size_t w = 0; w < s.size(); ++w)
            top_->state_in[w] = s[w];
        for (size_t w = 0; w < u.size(); ++w)
            top_->upd_in[w] = u[w];
    }

    fixed::LaneState state_out() const
    {
        fixed::StateBits s{};
        for (size_t w = 0; w < s.size(); ++w)
            s[w] = top_->state_out[w];
        return fixed::unpack_state(s);
    }

    fixed::UpdateResult result() const { return {bool(top_->accepted), uint16_t(top_->chi2_inc)}; }

    void tick()
    {
        top_->clk = 1;
        top_->eval();
        top_->clk = 0;
        top_->eval();
        ++cycle_;
    }

    long cycle() const { return cycle_; }

private:
    std::unique_ptr<Vlane_math> top_;
    long cycle_ = 0;
};

struct Tally {
    long compared = 0, mismatched = 0, accepted = 0, protocol = 0;

    void compare(const char* what, const Work& work, const fixed::LaneState& got_state,
                 const fixed::UpdateResult& got)
    {
        fixed::LaneState expected_state = work.state;
        fixed::UpdateResult expected = fixed::update(expected_state, work.payload);
        ++compared;
        accepted += expected.accepted;
        bool same = expected_state == got_state && expected.accepted == got.accepted &&
                    expected.chi2_inc == got.chi2_inc;
        if (!same) {
            if (mismatched < 5) {
                std::printf("mismatch (%s), lane / model:", what);
                auto field = [](const char* name, long got_value, long expected_value) {
                    if (got_value != expected_value)
                        std::printf(" %s %ld/%ld", name, got_value, expected_value);
                };
                field("accepted", got.accepted, expected.accepted);
                field("chi2_inc", got.chi2_inc, expected.chi2_inc);
                field("x", got_state.x, expected_state.x);
                field("y", got_state.y, expected_state.y);
                field("z", got_state.z, expected_state.z);
                const char* names[6] = {"cxx", "cxy", "cxz", "cyy", "cyz", "czz"};
                for (int k = 0; k < 6; ++k)
                    field(names[k], got_state.c[k], expected_state.c[k]);
                field("scale_t", got_state.scale_t, expected_state.scale_t);
                field("scale_z", got_state.scale_z, expected_state.scale_z);
                field("chi2", got_state.chi2, expected_state.chi2);
                field("naccepted", got_state.naccepted, expected_state.naccepted);
                std::printf("\n");
            }
            ++mismatched;
        }
    }
};

std::vector<Fit> make_fits(int events, uint64_t seed)
{
    GeneratorConfig config;
    config.seed = seed;
    Generator generator(config);
    const fixed::FixedResolutionTable table = fixed::quantize_resolution(resolution_table());
    const uint16_t cut = fixed::quantize_cut(9.21);
    std::vector<Fit> fits;
    for (int n = 0; n < events; ++n) {
        Event event = generator.next();
        std::vector<InputTrack> inputs = inputs_of(event);
        Assignment assignment = assign(inputs, SeedConfig{});
        std::vector<const TrackWord*> by_index(max_tracks, nullptr);
        for (const InputTrack& t : inputs)
            by_index[t.index] = &t.word;
        for (const VertexCandidates& candidates : assignment.vertices) {
            Fit fit;
            for (int index : candidates.tracks)
                fit.payloads.push_back(fixed::linearize(*by_index[index], table, cut));
            fits.push_back(fit);
        }
    }
    return fits;
}

// Two contexts share the lane at full rate, each forwarding the lane's own result into its
// next issue six clocks later, as the lane control does.
void run_fits(Bench& bench, const std::vector<Fit>& fits, const fixed::LaneState& open, Tally& tally,
              bool plant)
{
    struct Context {
        size_t fit = 0, next = 0;
        bool busy = false, waiting = false;
        Work work;
    } contexts[2];
    size_t next_fit = 0;
    std::deque<int> in_flight;
    int slot = 0;

    while (true) {
        bool all_idle = true;
        for (const Context& c : contexts)
            all_idle &= !c.busy && !c.waiting;
        if (all_idle && next_fit >= fits.size() && in_flight.empty())
            break;

        // Result of the update issued six clocks ago
        fixed::LaneState forwarded{};
        int finished = -1;
        if (bench.done()) {
            if (in_flight.empty()) {
                ++tally.protocol;
                break;
            }
            finished = in_flight.front();
            in_flight.pop_front();
            Context& c = contexts[finished];
            forwarded = bench.state_out();
            tally.compare("fit", c.work, forwarded, bench.result());
            c.waiting = false;
            if (c.next >= fits[c.fit].payloads.size())
                c.busy = false;
        }

        bool issue = false;
        fixed::LaneState state{};
        fixed::UpdatePayload payload{};
        if (bench.phase() == 0) {
            Context& c = contexts[slot];
            if (!c.busy && !c.waiting && next_fit < fits.size()) {
                c.fit = next_fit++;
                c.next = 0;
                c.busy = true;
                c.work.state = open;
            } else if (c.busy && !c.waiting) {
                c.work.state = forwarded;
            }
            if (c.busy && !c.waiting && finished != slot && c.next > 0) {
                ++tally.protocol;
                break;
            }
            if (c.busy && !c.waiting) {
                c.work.payload = fits[c.fit].payloads[c.next++];
                state = c.work.state;
                payload = c.work.payload;
                if (plant && tally.compared == 100)
                    c.work.payload.m0 ^= 64;
                issue = true;
                c.waiting = true;
                in_flight.push_back(slot);
            }
            slot ^= 1;
        }
        bench.drive(issue, state, payload);
        bench.tick();
        if (bench.cycle() > 100000000) {
            ++tally.protocol;
            break;
        }
    }
}

// Bit flips in real inputs and wholly random inputs, one update at a time.
void run_fuzz(Bench& bench, const std::vector<Fit>& fits, const fixed::LaneState& open, Tally& tally, long count)
{
    std::mt19937_64 random(7);
    std::vector<Work> seeds;
    for (const Fit& fit : fits) {
        fixed::LaneState state = open;
        for (const fixed::UpdatePayload& payload : fit.payloads) {
            seeds.push_back({state, payload});
            fixed::update(state, payload);
        }
    }
    for (long n = 0; n < count; ++n) {
        Work work = seeds[random() % seeds.size()];
        fixed::StateBits s = fixed::pack_state(work.state);
        fixed::UpdateBits u = fixed::pack_update(work.payload);
        if (n % 4 == 0) {
            for (auto& w : s)
                w = uint32_t(random());
            for (auto& w : u)
                w = uint32_t(random());
        } else {
            int flips = 1 + int(random() % 3);
            for (int f = 0; f < flips; ++f) {
                if (random() & 1) {
                    int bit = int(random() % fixed::state_bits);
                    s[bit / 32] ^= 1u << (bit % 32);
                } else {
                    int bit = int(random() % fixed::update_bits);
                    u[bit / 32] ^= 1u << (bit % 32);
                }
            }
        }
        s[s.size() - 1] &= (1u << (fixed::state_bits % 32)) - 1;
        work.state = fixed::unpack_state(s);
        work.payload = fixed::unpack_update(u);

        while (bench.phase() != 0) {
            bench.drive(false, work.state, work.payload);
            bench.tick();
        }
        bench.drive(true, work.state, work.payload);
        bench.tick();
        for (int k = 0; k < 5; ++k) {
            bench.drive(false, {}, {});
            bench.tick();
        }
        if (!bench.done()) {
            ++tally.protocol;
            return;
        }
        tally.compare("fuzz", work, bench.state_out(), bench.result());
    }
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    int events = 30;
    long fuzz = 20000;
    bool plant = false;
    for (int n = 1; n < argc; ++n) {
        if (std::strcmp(argv[n], "--plant") == 0)
            plant = true;
        else if (std::strcmp(argv[n], "--events") == 0 && n + 1 < argc)
            events = std::atoi(argv[++n]);
        else if (std::strcmp(argv[n], "--fuzz") == 0 && n + 1 < argc)
            fuzz = std::atol(argv[++n]);
        else if (argv[n][0] != '+') {
            std::printf("unknown option %s\n", argv[n]);
            return 2;
        }
    }

    GeneratorConfig config;
    const fixed::LaneState open = fixed::open_state(fixed::beam_spot_registers(config.beam_spot));
    std::vector<Fit> fits = make_fits(events, 11);

    Bench bench;
    Tally fit_tally, fuzz_tally;
    run_fits(bench, fits, open, fit_tally, plant);
    run_fuzz(bench, fits, open, fuzz_tally, fuzz);

    std::printf("fits: %zu vertices, %ld updates compared (%ld accepted), %ld mismatched, %ld protocol errors\n",
                fits.size(), fit_tally.compared, fit_tally.accepted, fit_tally.mismatched, fit_tally.protocol);
    std::printf("fuzz: %ld updates compared (%ld accepted), %ld mismatched, %ld protocol errors\n",
                fuzz_tally.compared, fuzz_tally.accepted, fuzz_tally.mismatched, fuzz_tally.protocol);
    std::printf("%ld clocks\n", bench.cycle());

    bool clean = fit_tally.mismatched == 0 && fuzz_tally.mismatched == 0 && fit_tally.protocol == 0 &&
                 fuzz_tally.protocol == 0 && fit_tally.compared > 1000 && fuzz_tally.compared == fuzz;
    if (plant) {
        bool caught = fit_tally.mismatched > 0;
        std::printf("%s planted fault %s\n", caught ? "PASS" : "FAIL", caught ? "caught" : "missed");
        return caught ? 0 : 1;
    }
    std::printf("%s\n", clean ? "PASS" : "FAIL");
    return clean ? 0 : 1;
}

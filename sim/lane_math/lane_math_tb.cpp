// Drives lane_math at full rate and compares every result with the fixed-point model.
#include <algorithm>
#include <cstdio>
#include <cstdlib>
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
                if (std::getenv("LANE_MATH_DUMP")) {
                    const fixed::LaneState& st = work.state;
                    const fixed::UpdatePayload& pl = work.payload;
                    std::printf("  state x %d y %d z %d c %d %d %d %d %d %d a %d b %d\n", st.x, st.y, st.z, st.c[0],
                                st.c[1], st.c[2], st.c[3], st.c[4], st.c[5], st.scale_t, st.scale_z);
                    std::printf("  payload m %d %d h %d %d %d %d v %d %d %d e %d %d cut %d\n", pl.m0, pl.m1, pl.sin_phi,
                                pl.cos_phi, pl.cot_cos, pl.cot_sin, pl.v[0], pl.v[1], pl.v[2], pl.v_exp0, pl.v_exp1, pl.cut);
                }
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

// Every update of the fits with the state it starts from
std::vector<Work> make_seeds(const std::vector<Fit>& fits, const fixed::LaneState& open)
{
    std::vector<Work> seeds;
    for (const Fit& fit : fits) {
        fixed::LaneState state = open;
        for (const fixed::UpdatePayload& payload : fit.payloads) {
            seeds.push_back({state, payload});
            fixed::update(state, payload);
        }
    }
    return seeds;
}

// Bit flips in real inputs and wholly random inputs, one update at a time.
void run_fuzz(Bench& bench, const std::vector<Work>& seeds, Tally& tally, long count)
{
    std::mt19937_64 random(7);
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

// Real updates with up to most_fields fields set to an end of their range or to zero, so that
// single overflow checks are reached without the others.
void run_edges(Bench& bench, const std::vector<Work>& seeds, Tally& tally, long count, int most_fields,
               uint64_t seed)
{
    std::mt19937_64 random(seed);
    for (long n = 0; n < count; ++n) {
        Work work = seeds[random() % seeds.size()];
        int fields = 1 + int(random() % most_fields);
        for (int f = 0; f < fields; ++f) {
            int choice = int(random() % 6);
            auto pick = [&](int width, bool is_signed) -> int32_t {
                int32_t high = is_signed ? (1 << (width - 1)) - 1 : (1 << width) - 1;
                int32_t low = is_signed ? -(1 << (width - 1)) : 0;
                int32_t near = std::min(64, high / 4 + 1);
                switch (choice) {
                case 0: return high;
                case 1: return low;
                case 2: return high - int32_t(random() % near);
                case 3: return low + int32_t(random() % near);
                case 4: return 0;
                default: return low + int32_t(random() % (uint64_t(high) - low + 1));
                }
            };
            fixed::LaneState& st = work.state;
            fixed::UpdatePayload& pl = work.payload;
            switch (random() % 20) {
            case 0: st.x = pick(18, true); break;
            case 1: st.z = pick(22, true); break;
            case 2: case 3: case 4: st.c[random() % 6] = pick(18, true); break;
            case 5: st.scale_t = uint8_t(pick(5, false)); break;
            case 6: st.scale_z = uint8_t(pick(5, false)); break;
            case 7: pl.m0 = pick(20, true); break;
            case 8: pl.m1 = pick(22, true); break;
            case 9: pl.sin_phi = pick(18, true); break;
            case 10: pl.cos_phi = pick(18, true); break;
            case 11: case 12: pl.cot_cos = pick(18, true); break;
            case 13: case 14: pl.cot_sin = pick(18, true); break;
            case 15: case 16: pl.v[random() % 3] = pick(18, true); break;
            case 17: pl.v_exp0 = uint8_t(pick(5, false)); break;
            case 18: pl.v_exp1 = uint8_t(pick(5, false)); break;
            default: pl.cut = uint16_t(pick(14, false)); break;
            }
        }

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
        tally.compare("edge", work, bench.state_out(), bench.result());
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

    std::vector<Work> seeds = make_seeds(fits, open);

    Bench bench;
    Tally fit_tally, fuzz_tally, edge_tally;
    run_fits(bench, fits, open, fit_tally, plant);
    run_fuzz(bench, seeds, fuzz_tally, fuzz);
    run_edges(bench, seeds, edge_tally, fuzz, 3, 13);
    run_edges(bench, seeds, edge_tally, fuzz, 8, 17);

    std::printf("fits: %zu vertices, %ld updates compared (%ld accepted), %ld mismatched, %ld protocol errors\n",
                fits.size(), fit_tally.compared, fit_tally.accepted, fit_tally.mismatched, fit_tally.protocol);
    std::printf("fuzz: %ld updates compared (%ld accepted), %ld mismatched, %ld protocol errors\n",
                fuzz_tally.compared, fuzz_tally.accepted, fuzz_tally.mismatched, fuzz_tally.protocol);
    std::printf("edges: %ld updates compared (%ld accepted), %ld mismatched, %ld protocol errors\n",
                edge_tally.compared, edge_tally.accepted, edge_tally.mismatched, edge_tally.protocol);
    std::printf("%ld clocks\n", bench.cycle());

    bool clean = fit_tally.mismatched == 0 && fuzz_tally.mismatched == 0 && edge_tally.mismatched == 0 &&
                 fit_tally.protocol == 0 && fuzz_tally.protocol == 0 && edge_tally.protocol == 0 &&
                 fit_tally.compared > 1000 && fuzz_tally.compared == fuzz && edge_tally.compared == 2 * fuzz;
    if (plant) {
        bool caught = fit_tally.mismatched > 0;
        std::printf("%s planted fault %s\n", caught ? "PASS" : "FAIL", caught ? "caught" : "missed");
        return caught ? 0 : 1;
    }
    std::printf("%s\n", clean ? "PASS" : "FAIL");
    return clean ? 0 : 1;
}

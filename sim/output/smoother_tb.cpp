// One smoother against the model's smooth() on random tracks, gains and positions, extremes included.
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>

#include "Vsmoother.h"
#include "verilated.h"

#include "fixed.hpp"
#include "formats.hpp"

using namespace vtx;

namespace {

// OPTIONS
struct Options {
    std::string plant;
    long entries = 100000;
    uint64_t seed = 1;
    double ready = 0.7;  // probability that the track store grants a read
};

Options parse(int argc, char** argv)
{
    Options o;
    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        auto value = [&](const char* key) -> const char* {
            size_t n = std::string(key).size();
            return a.compare(0, n, key) == 0 ? argv[i] + n : nullptr;
        };
        if (const char* v = value("--plant="))
            o.plant = v;
        else if (const char* v = value("--entries="))
            o.entries = std::atol(v);
        else if (const char* v = value("--seed="))
            o.seed = std::strtoull(v, nullptr, 10);
        else if (const char* v = value("--ready="))
            o.ready = std::atof(v);
        else {
            std::fprintf(stderr, "unknown option %s\n", a.c_str());
            std::exit(2);
        }
    }
    return o;
}

int failures = 0;

void fail(const std::string& check, const std::string& text)
{
    ++failures;
    if (failures <= 20)
        std::printf("FAIL %s: %s\n", check.c_str(), text.c_str());
}

template <size_t N>
void set_bits(VlWide<N>& wide, int low, int width, uint64_t value)
{
    for (int b = 0; b < width; ++b) {
        int i = low + b;
        if ((value >> b) & 1)
            wide[i / 32] |= 1u << (i % 32);
        else
            wide[i / 32] &= ~(1u << (i % 32));
    }
}

// A signed value of the given width, drawn often from the ends of its range and from powers of two
int64_t draw(std::mt19937_64& random, int width)
{
    int64_t top = (int64_t(1) << (width - 1)) - 1;
    switch (random() % 8) {
    case 0: return top;
    case 1: return -top - 1;
    case 2: return -top;
    case 3: return int64_t(1) << (random() % (width - 1));
    case 4: return -(int64_t(1) << (random() % (width - 1)));
    case 5: return int64_t(random() % 64) - 32;
    default: return int64_t(random() & uint64_t(2 * top + 1)) - (top + 1);
    }
}

struct Request {
    uint64_t due;
    TrackWord track;
    int index;
    bool bad;
};

struct Expected {
    uint64_t entry;
    bool bad;
};

}  // namespace

int main(int argc, char** argv)
{
    Options o = parse(argc, argv);
    std::mt19937_64 random(o.seed);
    auto chance = [&](double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; };

    // Random gains and shifts for every bin. Half of the bins take any value, which mostly
    // saturates the sums, and half take gains and shifts of the size the resolution table holds.
    fixed::FixedResolutionTable table{};
    for (size_t n = 0; n < table.size(); ++n)
        for (int i = 0; i < 3; ++i)
            for (int j = 0; j < 2; ++j) {
                bool any = n % 2 == 0;
                table[n].gain[i][j] = int32_t(any ? draw(random, 18) : draw(random, 12));
                table[n].gain_shift[i][j] = uint8_t(any ? random() % 32 : 12 + random() % 12);
            }

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vsmoother>(context.get());
    uint64_t cycle = 0;
    auto clock = [&]() {
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        ++cycle;
    };

    dut->rst = 1;
    for (int i = 0; i < 4; ++i)
        clock();
    dut->rst = 0;

    std::deque<Request> store, gain;
    std::deque<Expected> expected;
    fixed::LaneState state;
    long issued = 0, compared = 0, saturated = 0, block = 0, gains = 0;
    bool transferred = false;
    bool planted = false;

    while (compared < o.entries) {
        // The position changes only between blocks of tracks, once the smoother is empty
        // Every other block sits near the beam line, as real vertices do.
        if (block == 0 && expected.empty() && store.empty() && gain.empty()) {
            bool any = chance(0.5);
            state.x = int32_t(draw(random, any ? 18 : 11));
            state.y = int32_t(draw(random, any ? 18 : 11));
            state.z = int32_t(draw(random, any ? 22 : 19));
            block = 1 + long(random() % 40);
        }
        dut->x = uint32_t(state.x) & 0x3ffff;
        dut->y = uint32_t(state.y) & 0x3ffff;
        dut->z = uint32_t(state.z) & 0x3fffff;
        dut->in_valid = block > 0 && issued < o.entries;
        dut->in_slot = 0;
        dut->in_trk = uint8_t(random());
        dut->ts_ready = chance(o.ready);
        dut->ts_rsp_valid = 0;
        dut->ts_rsp_bad = 0;
        dut->g_double = 0;
        for (int i = 0; i < 9; ++i)
            dut->ts_rsp[i] = uint32_t(random());
        for (int i = 0; i < 5; ++i)
            dut->g_data[i] = uint32_t(random());

        // Track store response, rec fields from bit 0: rbin, cot, phi0, qinvpt, weight, z0, upd, trk
        if (!store.empty() && store.front().due == cycle) {
            const Request& r = store.front();
            fixed::UpdateBits bits = fixed::pack_update(fixed::linearize(r.track, table, 0));
            dut->ts_rsp_valid = 1;
            dut->ts_rsp_bad = r.bad;
            set_bits(dut->ts_rsp, 0, 6, r.track.rbin);
            set_bits(dut->ts_rsp, 6, 16, uint16_t(r.track.cot));
            set_bits(dut->ts_rsp, 22, 16, r.track.phi0);
            set_bits(dut->ts_rsp, 38, 16, uint16_t(r.track.qinvpt));
            for (int b = 0; b < fixed::update_bits; b += 32)
                set_bits(dut->ts_rsp, 74 + b, 32, bits[b / 32]);
            set_bits(dut->ts_rsp, 266, 8, uint8_t(r.index));
            gain.push_back({cycle + 2, r.track, r.index, false});
            store.pop_front();
        }

        // Resolution table G, element 2i + j in the low bits first
        if (!gain.empty() && gain.front().due == cycle) {
            const fixed::ResolutionEntry& bin = table[gain.front().track.rbin & 63];
            for (int e = 0; e < 6; ++e) {
                set_bits(dut->g_data, 23 * e, 5, bin.gain_shift[e / 2][e % 2]);
                set_bits(dut->g_data, 23 * e + 5, 18, uint32_t(bin.gain[e / 2][e % 2]) & 0x3ffff);
            }
            dut->g_double = chance(0.01);
            if (dut->g_double)
                expected[size_t(gains - compared)].bad = true;
            ++gains;
            gain.pop_front();
        }
        dut->eval();

        // With every read granted, a smoother takes a track every second clock
        if (o.ready >= 1.0 && dut->in_valid && !transferred && !dut->in_ready)
            fail("rate", "track refused two clocks after the last transfer, cycle " + std::to_string(cycle));
        transferred = dut->ts_valid && dut->ts_ready;

        // Transfers and G reads of this clock
        if (dut->ts_valid && dut->ts_ready) {
            Request r;
            r.due = cycle + 2;
            r.track.qinvpt = int16_t(draw(random, 16));
            r.track.phi0 = uint16_t(draw(random, 16));
            r.track.cot = int16_t(draw(random, 16));
            r.track.d0 = int16_t(draw(random, chance(0.5) ? 16 : 9));
            r.track.z0 = int16_t(draw(random, chance(0.5) ? 16 : 14));
            r.track.rbin = uint8_t(random() % 64);
            r.index = dut->ts_trk;
            r.bad = chance(0.01);
            if (dut->ts_trk != dut->in_trk)
                fail("port", "track store read names track " + std::to_string(dut->ts_trk));
            store.push_back(r);
            MomentumEntry entry = fixed::smooth(r.track, r.index, state, table);
            if (entry.qinvpt == 8191 || entry.qinvpt == -8192 || entry.cot == 2047 || entry.cot == -2048)
                ++saturated;
            uint64_t packed = pack(entry);
            if (o.plant == "entry" && !planted && issued == o.entries / 2) {
                packed ^= uint64_t(1) << 20;
                planted = true;
            }
            expected.push_back({packed, r.bad});
            ++issued;
            --block;
        }
        if (dut->g_en && (gain.empty() || gain.back().due != cycle + 2))
            fail("port", "G read without a track at cycle " + std::to_string(cycle));

        // Entries leave in request order
        if (dut->out_valid) {
            if (expected.empty()) {
                fail("smoother", "entry without a request at cycle " + std::to_string(cycle));
            } else {
                uint64_t seen = dut->out_entry;
                if (seen != expected.front().entry) {
                    char text[96];
                    std::snprintf(text, sizeof text, "entry %ld is %012llx, model %012llx", compared,
                                  (unsigned long long)seen, (unsigned long long)expected.front().entry);
                    fail("smoother", text);
                }
                if (bool(dut->out_bad) != expected.front().bad)
                    fail("smoother", "bad flag of entry " + std::to_string(compared));
                expected.pop_front();
                ++compared;
            }
        }
        clock();
        if (cycle > uint64_t(o.entries) * 40 + 1000) {
            fail("smoother", "time-out after " + std::to_string(compared) + " entries");
            break;
        }
    }

    std::printf("smoother: %ld entries, %ld with a field at its limit, %llu clocks\n", compared, saturated,
                (unsigned long long)cycle);
    if (failures) {
        std::printf("%d check(s) failed\n", failures);
        return 1;
    }
    std::printf("PASS smoother\n");
    return 0;
}

// Both unpack units and the resolution table against the fixed-point model.
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vunpack_pair.h"
#include "event.hpp"
#include "fixed.hpp"
#include "formats.hpp"
#include "seeding.hpp"
#include "verilated.h"
#include "wide.hpp"

using namespace vtx;

namespace {

constexpr int latency = 7;
constexpr int record_bits = 277;
constexpr int g_latency = 2;

// Host registers of the table
constexpr int res_v00 = 0x0, res_vexp = 0x3, res_g0 = 0x4, res_cmd = 0xa, res_status = 0xb;
constexpr int cmd_write_v = 1 << 8, cmd_write_g = 1 << 9, cmd_read = 1 << 10;

using Record = std::array<uint32_t, (record_bits + 31) / 32>;
using GainBits = std::array<uint32_t, 5>;

struct Options {
    std::string test = "all";
    std::string plant;
    int events = 70;
    uint64_t seed = 1;
};

struct Pending {
    long cycle;
    Record record;
    TrackWord track;
    int slot, index;
};

int failures = 0;

void fail(const std::string& checker, const std::string& text)
{
    if (failures < 20)
        std::printf("FAIL %s: %s\n", checker.c_str(), text.c_str());
    ++failures;
}

Record expected_record(const TrackWord& track, int slot, int index, const fixed::FixedResolutionTable& table)
{
    Record out{};
    fixed::UpdateBits upd = fixed::pack_update(fixed::linearize(track, table, 0));
    set_bits(out, 0, 6, track.rbin);
    set_bits(out, 6, 16, uint16_t(track.cot));
    set_bits(out, 22, 16, track.phi0);
    set_bits(out, 38, 16, uint16_t(track.qinvpt));
    set_bits(out, 54, 4, track_weight(track.qinvpt));
    set_bits(out, 58, 16, uint16_t(track.z0));
    for (int b = 0; b < fixed::update_bits; ++b)
        set_bits(out, 74 + b, 1, (upd[b / 32] >> (b % 32)) & 1u);
    set_bits(out, 266, 8, index);
    set_bits(out, 274, 3, slot);
    return out;
}

std::string hex(const uint32_t* words, int count)
{
    std::string text;
    char part[16];
    for (int w = count - 1; w >= 0; --w) {
        std::snprintf(part, sizeof part, "%08x", words[w]);
        text += part;
    }
    return text;
}

GainBits gain_bits(const fixed::ResolutionEntry& entry)
{
    GainBits out{};
    for (int k = 0; k < 6; ++k) {
        int i = k / 2, j = k % 2;
        set_bits(out, 23 * k, 5, entry.gain_shift[i][j]);
        set_bits(out, 23 * k + 5, 18, uint32_t(entry.gain[i][j]) & 0x3ffff);
    }
    return out;
}

class Bench {
public:
    explicit Bench(const Options& options) : top_(new Vunpack_pair), options_(options), random_(options.seed)
    {
        table_ = fixed::quantize_resolution(resolution_table());
        top_->clk = 0;
        top_->rst = 1;
        top_->table_rst = 1;
        idle_inputs();
        for (int n = 0; n < 4; ++n)
            tick();
        top_->rst = 0;
        top_->table_rst = 0;
        top_->eval();
    }

    ~Bench() { top_->final(); }

    void idle_inputs()
    {
        top_->in_valid = 0;
        top_->g_en = 0;
        top_->host_valid = 0;
        top_->host_we = 0;
        top_->host_addr = 0;
        top_->host_wdata = 0;
    }

    // One clock. Inputs set before the call are sampled at its rising edge.
    void tick()
    {
        top_->clk = 1;
        top_->eval();
        ++cycle_;
        check_outputs();
        top_->clk = 0;
        top_->eval();
    }

    bool wait_loaded(int limit)
    {
        for (int n = 0; n < limit && !top_->loaded; ++n)
            tick();
        return top_->loaded;
    }

    // TRACK STREAM
    void drive_track(int group, const TrackWord& track, int slot, int index)
    {
        Word128 word = pack(track);
        top_->in_valid |= 1u << group;
        top_->in_slot[group] = slot;
        top_->in_trk[group] = index;
        top_->in_word[group][0] = uint32_t(word.low);
        top_->in_word[group][1] = uint32_t(word.low >> 32);
        top_->in_word[group][2] = uint32_t(word.high);
        top_->in_word[group][3] = uint32_t(word.high >> 32);
        Record expect = expected_record(track, slot, index, table_);
        ++offered_;
        if (options_.plant == "tracks" && offered_ == 1000)
            expect[3] ^= 1u << 7;
        pending_[group].push_back({cycle_ + latency, expect, track, slot, index});
    }

    // Random smoother reads on both G ports, checked two clocks later
    void drive_gain_reads()
    {
        top_->g_en = 0;
        for (int port = 0; port < 2; ++port) {
            if (random_() % 3 != 0)
                continue;
            int bin = int(random_() % resolution_bins);
            top_->g_en |= 1u << port;
            top_->g_addr[port] = bin;
            GainBits expect = gain_bits(table_[bin]);
            if (options_.plant == "gain" && ++gain_reads_ == 500)
                expect[1] ^= 1u;
            gains_[port].push_back({cycle_ + g_latency, expect, bin});
        }
    }

    void stream(const std::vector<TrackWord>& tracks, bool gain_reads, double gap)
    {
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        size_t next[2] = {0, 0};
        size_t half = (tracks.size() + 1) / 2;
        while (next[0] < half || next[1] < tracks.size() - half) {
            top_->in_valid = 0;
            for (int group = 0; group < 2; ++group) {
                size_t begin = group == 0 ? 0 : half;
                size_t count = group == 0 ? half : tracks.size() - half;
                if (next[group] < count && uniform(random_) >= gap) {
                    int index = 72 * group + int((begin + next[group]) % 72);
                    drive_track(group, tracks[begin + next[group]], int(next[group] % 6), index);
                    ++next[group];
                }
            }
            if (gain_reads)
                drive_gain_reads();
            tick();
        }
        top_->in_valid = 0;
        top_->g_en = 0;
        drain();
    }

    void drain()
    {
        for (int n = 0; n < latency + 3; ++n)
            tick();
        for (int group = 0; group < 2; ++group)
            if (!pending_[group].empty())
                fail("tracks", "group " + std::to_string(group) + ": " + std::to_string(pending_[group].size()) +
                                   " tracks never came out");
        for (int port = 0; port < 2; ++port)
            gains_[port].clear();
    }

    // HOST ACCESS
    bool host_access(bool write, int addr, uint32_t data, uint32_t* read_data, int limit = 2000)
    {
        top_->host_valid = 1;
        top_->host_we = write;
        top_->host_addr = addr;
        top_->host_wdata = data;
        int waited = 0;
        for (;;) {
            top_->eval();
            bool ready = top_->host_ready;
            tick();
            if (ready)
                break;
            if (++waited > limit) {
                top_->host_valid = 0;
                return false;
            }
        }
        top_->host_valid = 0;
        if (!write) {
            if (!top_->host_rvalid)
                return false;
            *read_data = top_->host_rdata;
        }
        return true;
    }

    bool host_write(int addr, uint32_t data) { return host_access(true, addr, data, nullptr); }

    bool host_read(int addr, uint32_t& data) { return host_access(false, addr, 0, &data); }

    bool read_entry(int bin, fixed::ResolutionEntry& entry)
    {
        uint32_t word = 0;
        if (!host_write(res_cmd, cmd_read | bin))
            return false;
        int32_t v[3];
        for (int k = 0; k < 3; ++k) {
            if (!host_read(res_v00 + k, word))
                return false;
            v[k] = int32_t(sign_extend(word & 0x3ffff, 18));
        }
        entry.v = {v[0], v[1], v[2]};
        if (!host_read(res_vexp, word))
            return false;
        entry.v_exp0 = word & 31;
        entry.v_exp1 = (word >> 8) & 31;
        for (int k = 0; k < 6; ++k) {
            if (!host_read(res_g0 + k, word))
                return false;
            entry.gain[k / 2][k % 2] = int32_t(sign_extend(word & 0x3ffff, 18));
            entry.gain_shift[k / 2][k % 2] = (word >> 24) & 31;
        }
        return true;
    }

    bool write_entry(int bin, const fixed::ResolutionEntry& entry)
    {
        bool ok = true;
        for (int k = 0; k < 3; ++k)
            ok = ok && host_write(res_v00 + k, uint32_t(entry.v[k]) & 0x3ffff);
        ok = ok && host_write(res_vexp, entry.v_exp0 | entry.v_exp1 << 8);
        for (int k = 0; k < 6; ++k)
            ok = ok && host_write(res_g0 + k, (uint32_t(entry.gain[k / 2][k % 2]) & 0x3ffff) |
                                                  uint32_t(entry.gain_shift[k / 2][k % 2]) << 24);
        return ok && host_write(res_cmd, cmd_write_v | cmd_write_g | bin);
    }

    Vunpack_pair& top() { return *top_; }
    fixed::FixedResolutionTable& table() { return table_; }
    std::mt19937_64& random() { return random_; }
    long compared() const { return compared_; }
    long gains_compared() const { return gains_compared_; }

private:
    struct GainRead {
        long cycle;
        GainBits bits;
        int bin;
    };

    void check_outputs()
    {
        for (int group = 0; group < 2; ++group) {
            bool valid = (top_->out_valid >> group) & 1u;
            auto& queue = pending_[group];
            if (!queue.empty() && queue.front().cycle == cycle_ && !valid)
                fail("tracks", "group " + std::to_string(group) + ": no output at cycle " + std::to_string(cycle_));
            if (!valid)
                continue;
            if (queue.empty() || queue.front().cycle != cycle_) {
                fail("tracks", "group " + std::to_string(group) + ": unexpected output at cycle " +
                                   std::to_string(cycle_));
                if (!queue.empty() && queue.front().cycle < cycle_)
                    queue.pop_front();
                continue;
            }
            Record got{};
            for (size_t w = 0; w < got.size(); ++w)
                got[w] = top_->out_rec[group][w];
            const Pending& want = queue.front();
            if (got != want.record)
                fail("tracks", "group " + std::to_string(group) + " track " + std::to_string(want.index) +
                                   " phi0 " + std::to_string(want.track.phi0) + " rbin " +
                                   std::to_string(want.track.rbin) + "\n  got  " + hex(got.data(), 9) +
                                   "\n  want " + hex(want.record.data(), 9));
            if ((top_->out_ecc >> group) & 1u)
                fail("tracks", "group " + std::to_string(group) + ": ECC flag without an upset");
            ++compared_;
            queue.pop_front();
        }
        for (int port = 0; port < 2; ++port) {
            auto& queue = gains_[port];
            if (queue.empty() || queue.front().cycle != cycle_)
                continue;
            GainBits got{};
            for (size_t w = 0; w < got.size(); ++w)
                got[w] = top_->g_data[port][w];
            if (got != queue.front().bits)
                fail("gain", "port " + std::to_string(port) + " bin " + std::to_string(queue.front().bin) +
                                 "\n  got  " + hex(got.data(), 5) + "\n  want " + hex(queue.front().bits.data(), 5));
            ++gains_compared_;
            queue.pop_front();
        }
    }

    std::unique_ptr<Vunpack_pair> top_;
    Options options_;
    std::mt19937_64 random_;
    fixed::FixedResolutionTable table_;
    std::deque<Pending> pending_[2];
    std::deque<GainRead> gains_[2];
    long cycle_ = 0;
    long offered_ = 0;
    long compared_ = 0;
    long gain_reads_ = 0;
    long gains_compared_ = 0;
};

// TRACK SOURCES
std::vector<TrackWord> generated_tracks(int events, uint64_t seed)
{
    GeneratorConfig config;
    config.seed = seed;
    Generator generator(config);
    std::vector<TrackWord> out;
    for (int e = 0; e < events; ++e)
        for (const GeneratedTrack& track : generator.next().tracks)
            out.push_back(track.word);
    return out;
}

// Every phase bin, the field extremes and random words
std::vector<TrackWord> corner_tracks(std::mt19937_64& random)
{
    std::vector<TrackWord> out;
    const int16_t extremes[] = {-32768, -32767, -1, 0, 1, 32767};
    for (int k = 0; k < 4096; ++k) {
        TrackWord track;
        track.phi0 = uint16_t(k << 4 | (random() & 15));
        track.cot = extremes[k % 6];
        track.qinvpt = extremes[(k / 6) % 6];
        track.d0 = extremes[(k / 36) % 6];
        track.z0 = extremes[(k / 216) % 6];
        track.rbin = uint8_t(k & 63);
        out.push_back(track);
    }
    for (int n = 0; n < 4000; ++n) {
        Word128 word{random(), random()};
        out.push_back(unpack_track(word));
    }
    return out;
}

void check_entry(const std::string& checker, int bin, const fixed::ResolutionEntry& got,
                 const fixed::ResolutionEntry& want)
{
    bool same = got.v == want.v && got.v_exp0 == want.v_exp0 && got.v_exp1 == want.v_exp1 &&
                got.gain == want.gain && got.gain_shift == want.gain_shift;
    if (!same)
        fail(checker, "bin " + std::to_string(bin) + ": read back v " + std::to_string(got.v[0]) + " " +
                          std::to_string(got.v[1]) + " " + std::to_string(got.v[2]) + ", model " +
                          std::to_string(want.v[0]) + " " + std::to_string(want.v[1]) + " " +
                          std::to_string(want.v[2]));
}

fixed::ResolutionEntry random_entry(std::mt19937_64& random)
{
    fixed::ResolutionEntry entry;
    auto mantissa = [&] { return int32_t(random() % 262143) - 131071; };
    entry.v = {mantissa(), mantissa(), mantissa()};
    entry.v_exp0 = uint8_t(random() % 32);
    entry.v_exp1 = uint8_t(random() % 32);
    for (int i = 0; i < 3; ++i)
        for (int j = 0; j < 2; ++j) {
            entry.gain[i][j] = mantissa();
            entry.gain_shift[i][j] = uint8_t(random() % 32);
        }
    return entry;
}

// TESTS
void test_tracks(Bench& bench, const Options& options)
{
    std::vector<TrackWord> tracks = generated_tracks(options.events, options.seed);
    long before = bench.compared();
    bench.stream(tracks, true, 0.0);
    std::vector<TrackWord> corners = corner_tracks(bench.random());
    bench.stream(corners, true, 0.0);
    bench.stream(std::vector<TrackWord>(tracks.begin(), tracks.begin() + 2000), false, 0.6);
    std::printf("tracks: %ld records compared at one track per clock on each unit, %ld gain reads\n",
                bench.compared() - before, bench.gains_compared());
}

void test_table(Bench& bench, const Options& options)
{
    fixed::FixedResolutionTable model = fixed::quantize_resolution(resolution_table());
    if (options.plant == "table")
        model[5].v[1] += 1;

    // Defaults as loaded after reset
    for (int bin = 0; bin < resolution_bins; ++bin) {
        fixed::ResolutionEntry got;
        if (!bench.read_entry(bin, got)) {
            fail("table", "host read of bin " + std::to_string(bin) + " did not complete");
            return;
        }
        check_entry("table", bin, got, model[bin]);
    }

    // Host-written table, read back and used by unpack
    fixed::FixedResolutionTable written;
    for (int bin = 0; bin < resolution_bins; ++bin) {
        written[bin] = random_entry(bench.random());
        if (!bench.write_entry(bin, written[bin]))
            fail("table", "host write of bin " + std::to_string(bin) + " did not complete");
    }
    for (int bin = 0; bin < resolution_bins; ++bin) {
        fixed::ResolutionEntry got;
        if (bench.read_entry(bin, got))
            check_entry("table", bin, got, written[bin]);
        else
            fail("table", "host read of bin " + std::to_string(bin) + " did not complete");
    }
    bench.table() = written;
    std::vector<TrackWord> tracks = generated_tracks(4, options.seed + 1);
    bench.stream(tracks, true, 0.0);

    // A command waits while the second unit reads on every clock
    Vunpack_pair& top = bench.top();
    int waited = 0;
    for (int n = 0; n < 46; ++n) {
        top.in_valid = 0;
        bench.drive_track(1, tracks[n], 0, 72 + n % 72);
        top.host_valid = n == 5;
        top.host_we = 1;
        top.host_addr = res_cmd;
        top.host_wdata = cmd_read | 9;
        top.eval();
        if (n == 5 && !top.host_ready)
            fail("table", "command not accepted while only the port A reader is busy");
        if (n > 5)
            waited += top.host_ready ? 0 : 1;
        bench.tick();
    }
    top.in_valid = 0;
    top.host_valid = 0;
    bench.drain();
    uint32_t status = 0;
    if (waited != 40)
        fail("table", "host command went ahead of the second unit's reads (" + std::to_string(waited) + " of 40 clocks waited)");
    if (!bench.host_read(res_status, status) || !(status & 1))
        fail("table", "status not readable after the command");

    // Register-file reset reloads the defaults
    top.table_rst = 1;
    bench.tick();
    top.table_rst = 0;
    if (!bench.wait_loaded(200))
        fail("table", "defaults not reloaded after reset");
    bench.table() = fixed::quantize_resolution(resolution_table());
    for (int bin : {0, 17, 63}) {
        fixed::ResolutionEntry got;
        if (bench.read_entry(bin, got))
            check_entry("table", bin, got, model[bin]);
    }
    std::printf("table: 64 default bins and 64 written bins read back, %d clocks of command wait\n", waited);
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&](const char* name) -> const char* {
            size_t n = std::strlen(name);
            return arg.compare(0, n, name) == 0 ? arg.c_str() + n : nullptr;
        };
        if (const char* v = value("--test="))
            options.test = v;
        else if (const char* v = value("--plant="))
            options.plant = v;
        else if (const char* v = value("--events="))
            options.events = std::atoi(v);
        else if (const char* v = value("--seed="))
            options.seed = std::strtoull(v, nullptr, 10);
        else if (arg[0] != '+') {
            std::fprintf(stderr, "unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    if (!options.plant.empty() && options.plant != "tracks" && options.plant != "table" && options.plant != "gain") {
        std::fprintf(stderr, "unknown planted fault %s\n", options.plant.c_str());
        return 2;
    }
    if (options.test != "all" && options.test != "tracks" && options.test != "table") {
        std::fprintf(stderr, "unknown test %s\n", options.test.c_str());
        return 2;
    }

    Bench bench(options);
    if (!bench.wait_loaded(200)) {
        std::printf("FAIL table: defaults not loaded 200 clocks after reset\n");
        return 1;
    }
    if (options.test == "all" || options.test == "tracks")
        test_tracks(bench, options);
    if (options.test == "all" || options.test == "table")
        test_table(bench, options);

    if (failures) {
        std::printf("%d failures\n", failures);
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}

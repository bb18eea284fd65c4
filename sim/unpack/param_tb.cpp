// Parameter registers: defaults, OPEN state against the model, and commits between event openings.
#include <array>
#include <cstdio>
#include <cstring>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vparam_regs.h"
#include "event.hpp"
#include "fixed.hpp"
#include "seeding.hpp"
#include "verilated.h"
#include "wide.hpp"

using namespace vtx;

namespace {

// Register addresses
enum Register {
    beam_x, beam_y, beam_z, sigma_x, sigma_y, sigma_z, slope_x, slope_y, chi2_cut, seed_threshold,
    near_window, second_window, output_deadline, missing_window, incomplete_time, param_commit,
    registers
};
constexpr int active_base = 16;
constexpr int commit_limit = 20;

// evt_params_t, bit 0 first
constexpr int params_bits = 260;
constexpr int open_state_low = 62;

struct Options {
    std::string test = "all";
    std::string plant;
    int beam_spots = 3000;
    int openings = 4000;
    uint64_t seed = 1;
};

int failures = 0;

void fail(const std::string& checker, const std::string& text)
{
    if (failures < 20)
        std::printf("FAIL %s: %s\n", checker.c_str(), text.c_str());
    ++failures;
}

using RegisterSet = std::array<uint16_t, registers - 1>;

fixed::BeamSpotRegisters beam_spot_of(const RegisterSet& set)
{
    fixed::BeamSpotRegisters out;
    out.x = int16_t(set[beam_x]);
    out.y = int16_t(set[beam_y]);
    out.z = int16_t(set[beam_z]);
    out.sigma_x = set[sigma_x];
    out.sigma_y = set[sigma_y];
    out.sigma_z = set[sigma_z];
    out.slope_x = int16_t(set[slope_x]);
    out.slope_y = int16_t(set[slope_y]);
    return out;
}

// Everything an event opening captures, as the model gives it
struct Captured {
    fixed::StateBits open_state{};
    uint32_t cut = 0, threshold = 0, near = 0, second = 0;
    uint32_t deadline = 0, missing = 0, incomplete = 0;

    bool operator==(const Captured& other) const
    {
        return open_state == other.open_state && cut == other.cut && threshold == other.threshold &&
               near == other.near && second == other.second && deadline == other.deadline &&
               missing == other.missing && incomplete == other.incomplete;
    }
};

Captured expected_of(const RegisterSet& set)
{
    Captured out;
    out.open_state = fixed::pack_state(fixed::open_state(beam_spot_of(set)));
    out.cut = set[chi2_cut] & 0x3fff;
    out.threshold = set[seed_threshold];
    out.near = set[near_window];
    out.second = set[second_window];
    out.deadline = set[output_deadline];
    out.missing = set[missing_window];
    out.incomplete = set[incomplete_time];
    return out;
}

std::string state_text(const fixed::StateBits& bits)
{
    fixed::LaneState s = fixed::unpack_state(bits);
    char text[200];
    std::snprintf(text, sizeof text, "x %d y %d z %d cxx %d cyy %d czz %d scale %d %d", s.x, s.y, s.z,
                  s.c[fixed::cxx], s.c[fixed::cyy], s.c[fixed::czz], s.scale_t, s.scale_z);
    return text;
}

class Bench {
public:
    explicit Bench(uint64_t seed) : top_(new Vparam_regs), random_(seed)
    {
        top_->clk = 0;
        top_->rst = 1;
        top_->host_valid = 0;
        top_->host_we = 0;
        top_->host_addr = 0;
        top_->host_wdata = 0;
        top_->capture_hold = 0;
        for (int n = 0; n < 3; ++n)
            tick();
        top_->rst = 0;
        top_->eval();
    }

    ~Bench() { top_->final(); }

    void tick()
    {
        top_->clk = 1;
        top_->eval();
        top_->clk = 0;
        top_->eval();
        ++cycle_;
    }

    // One host access in the coming clock
    void host(bool write, int addr, uint32_t data)
    {
        top_->host_valid = 1;
        top_->host_we = write;
        top_->host_addr = addr;
        top_->host_wdata = data;
    }

    void host_idle() { top_->host_valid = 0; }

    // Waits for host_ready, then makes one access
    bool access(bool write, int addr, uint32_t data)
    {
        for (int n = 0; n < commit_limit; ++n) {
            top_->eval();
            if (top_->host_ready) {
                host(write, addr, data);
                tick();
                host_idle();
                return true;
            }
            tick();
        }
        return false;
    }

    bool read(int addr, uint32_t& data)
    {
        if (!access(false, addr, 0) || !top_->host_rvalid)
            return false;
        data = top_->host_rdata;
        return true;
    }

    bool write(int addr, uint32_t data) { return access(true, addr, data); }

    bool wait_commit()
    {
        for (int n = 0; n < commit_limit; ++n) {
            top_->eval();
            if (!top_->commit_busy)
                return true;
            tick();
        }
        return false;
    }

    // The whole active set as the outputs show it now
    Captured outputs() const
    {
        Captured out;
        for (int b = 0; b < fixed::state_bits; ++b)
            if (get_bits(top_->params, open_state_low + b, 1))
                out.open_state[b / 32] |= 1u << (b % 32);
        out.cut = uint32_t(get_bits(top_->params, 48, 14));
        out.threshold = uint32_t(get_bits(top_->params, 32, 16));
        out.near = uint32_t(get_bits(top_->params, 16, 16));
        out.second = uint32_t(get_bits(top_->params, 0, 16));
        out.deadline = top_->output_deadline;
        out.missing = top_->missing_window;
        out.incomplete = top_->incomplete_time;
        return out;
    }

    Vparam_regs& top() { return *top_; }
    std::mt19937_64& random() { return random_; }
    long cycle() const { return cycle_; }

private:
    std::unique_ptr<Vparam_regs> top_;
    std::mt19937_64 random_;
    long cycle_ = 0;
};

RegisterSet defaults()
{
    fixed::BeamSpotRegisters spot = fixed::beam_spot_registers(BeamSpot{});
    SeedConfig seeding;
    RegisterSet set{};
    set[beam_x] = uint16_t(spot.x);
    set[beam_y] = uint16_t(spot.y);
    set[beam_z] = uint16_t(spot.z);
    set[sigma_x] = spot.sigma_x;
    set[sigma_y] = spot.sigma_y;
    set[sigma_z] = spot.sigma_z;
    set[slope_x] = uint16_t(spot.slope_x);
    set[slope_y] = uint16_t(spot.slope_y);
    set[chi2_cut] = fixed::quantize_cut(9.21);
    set[seed_threshold] = seeding.threshold;
    set[near_window] = seeding.near_window;
    set[second_window] = seeding.second_window;
    set[output_deadline] = 864;  // 9.0 us at 96 MHz
    set[missing_window] = 48;    // 0.5 us
    set[incomplete_time] = 288;  // 3.0 us
    return set;
}

void compare(const std::string& checker, const std::string& what, const Captured& got, const Captured& want)
{
    if (got == want)
        return;
    std::string text = what;
    if (got.open_state != want.open_state)
        text += "\n  open state " + state_text(got.open_state) + "\n  model      " + state_text(want.open_state);
    if (got.cut != want.cut || got.threshold != want.threshold || got.near != want.near ||
        got.second != want.second || got.deadline != want.deadline || got.missing != want.missing ||
        got.incomplete != want.incomplete)
        text += "\n  cut " + std::to_string(got.cut) + " (model " + std::to_string(want.cut) + "), threshold " +
                std::to_string(got.threshold) + " (" + std::to_string(want.threshold) + "), windows " +
                std::to_string(got.near) + " " + std::to_string(got.second) + " (" + std::to_string(want.near) +
                " " + std::to_string(want.second) + "), times " + std::to_string(got.deadline) + " " +
                std::to_string(got.missing) + " " + std::to_string(got.incomplete) + " (" +
                std::to_string(want.deadline) + " " + std::to_string(want.missing) + " " +
                std::to_string(want.incomplete) + ")";
    fail(checker, text);
}

// TESTS
void test_defaults(Bench& bench, const Options& options)
{
    RegisterSet want = defaults();
    Captured expect = expected_of(want);
    if (options.plant == "defaults")
        expect.deadline += 1;
    compare("defaults", "after reset", bench.outputs(), expect);
    for (int r = 0; r < param_commit; ++r) {
        uint32_t staged = 0, active = 0;
        if (!bench.read(r, staged) || !bench.read(active_base + r, active)) {
            fail("defaults", "register " + std::to_string(r) + " not readable");
            continue;
        }
        if (staged != want[r] || active != want[r])
            fail("defaults", "register " + std::to_string(r) + " reads " + std::to_string(staged) + " staged, " +
                                 std::to_string(active) + " active, model " + std::to_string(want[r]));
    }
    std::printf("defaults: reset set and 15 staged and active registers against the model\n");
}

RegisterSet random_set(std::mt19937_64& random, int n)
{
    RegisterSet set{};
    for (auto& value : set)
        value = uint16_t(random());
    // Every fourth set has widths near the generator's, the rest span the whole field
    if (n % 4 == 0) {
        set[sigma_x] = uint16_t(100 + random() % 600);
        set[sigma_y] = uint16_t(100 + random() % 600);
        set[sigma_z] = uint16_t(20000 + random() % 40000);
    } else if (n % 4 == 1) {
        set[sigma_x] = uint16_t(random() >> (random() % 16));
        set[sigma_y] = uint16_t(random() >> (random() % 16));
        set[sigma_z] = uint16_t(random() >> (random() % 16));
    }
    set[chi2_cut] &= 0x3fff;
    return set;
}

void test_open(Bench& bench, const Options& options)
{
    std::vector<RegisterSet> sets;
    const uint16_t edges[] = {0, 1, 2, 3, 4, 255, 256, 32767, 32768, 65534, 65535};
    for (uint16_t sx : edges)
        for (uint16_t sz : edges) {
            RegisterSet set = defaults();
            set[sigma_x] = sx;
            set[sigma_y] = uint16_t(sx / 2);
            set[sigma_z] = sz;
            set[beam_x] = uint16_t(-sx);
            set[beam_z] = sz;
            sets.push_back(set);
        }
    while (int(sets.size()) < options.beam_spots)
        sets.push_back(random_set(bench.random(), int(sets.size())));

    int n = 0;
    for (const RegisterSet& set : sets) {
        bool written = true;
        for (int r = 0; r < param_commit; ++r)
            written = bench.write(r, set[r]) && written;
        written = bench.write(param_commit, 0) && written;
        if (!written || !bench.wait_commit()) {
            fail("open", "commit still busy after " + std::to_string(commit_limit) + " clocks");
            return;
        }
        Captured expect = expected_of(set);
        if (options.plant == "open" && n == 100)
            expect.open_state[2] ^= 1u << 3;
        compare("open", "beam spot " + std::to_string(n) + " sigma " + std::to_string(set[sigma_x]) + " " +
                            std::to_string(set[sigma_y]) + " " + std::to_string(set[sigma_z]),
                bench.outputs(), expect);
        ++n;
    }
    std::printf("open: %d beam spots converted and compared with the model's OPEN state\n", n);
}

// Openings capture the active set over three clocks under capture_hold while the host rewrites the
// staging set one register at a time and commits at random moments.
void test_commit(Bench& bench, const Options& options)
{
    std::mt19937_64& random = bench.random();
    Vparam_regs& top = bench.top();

    std::vector<Captured> committed;
    RegisterSet staging{};
    for (int r = 0; r < param_commit; ++r) {
        uint32_t value = 0;
        bench.read(r, value);
        staging[r] = uint16_t(value);
    }
    committed.push_back(expected_of(staging));

    int opened = 0, newest = 0, switches = 0, held = 0, capture_clock = -1;
    int busy_fell_for = -1;   // newest commit seen complete before the capture began
    Captured capture;
    int write_register = 0;
    bool commit_busy_before = false;

    // Host reads of staged and active registers, checked against the sets written and committed
    RegisterSet active = staging;
    int reads = 0, read_addr = -1;
    uint32_t read_want = 0;

    while (opened < options.openings) {
        top.eval();
        bool busy = top.commit_busy;
        if (commit_busy_before && !busy)
            busy_fell_for = int(committed.size()) - 1;
        commit_busy_before = busy;

        // Host: a write to the next staging register, or a commit, on about one clock in three.
        // The registers hold the host off while a commit is under way.
        bench.host_idle();
        int choice = int(random() % 12);
        if (choice <= 3 && !top.host_ready) {
            ++held;
        } else if (choice < 3) {
            int r = write_register;
            write_register = (write_register + 1) % param_commit;
            uint16_t value = uint16_t(random_set(random, int(random() % 4))[r]);
            bench.host(true, r, value);
            staging[r] = r == chi2_cut ? value & 0x3fff : value;
        } else if (choice == 3 && random() % 4 == 0) {
            bench.host(true, param_commit, 0);
            active = staging;
            Captured expect = expected_of(staging);
            if (options.plant == "commit" && committed.size() == 3)
                expect.cut ^= 1;
            committed.push_back(expect);
        } else if (choice == 4 && top.host_ready) {
            int r = int(random() % param_commit);
            read_addr = random() % 2 ? active_base + r : r;
            read_want = read_addr >= active_base ? active[r] : staging[r];
            if (options.plant == "readback" && reads == 100)
                read_want ^= 1u << (reads % 16);
            bench.host(false, read_addr, 0);
        }

        // Scheduler: an opening every 5 to 12 clocks, captured over three clocks
        Captured now = bench.outputs();
        if (capture_clock < 0 && random() % 8 == 0) {
            capture_clock = 0;
            top.capture_hold = 1;
        }
        if (capture_clock == 0) {
            capture.cut = now.cut;
            capture.threshold = now.threshold;
            capture.deadline = now.deadline;
        } else if (capture_clock == 1) {
            capture.open_state = now.open_state;
        } else if (capture_clock == 2) {
            capture.near = now.near;
            capture.second = now.second;
            capture.missing = now.missing;
            capture.incomplete = now.incomplete;
        }
        bench.tick();
        if (read_addr >= 0) {
            if (!top.host_rvalid || top.host_rdata != read_want)
                fail("readback", "register " + std::to_string(read_addr) + " reads " +
                                     std::to_string(top.host_rdata) + ", written " + std::to_string(read_want));
            read_addr = -1;
            ++reads;
        }
        if (capture_clock >= 0 && ++capture_clock == 3) {
            top.capture_hold = 0;
            capture_clock = -1;
            int match = -1;
            for (int k = int(committed.size()) - 1; k >= 0 && match < 0; --k)
                if (committed[k] == capture)
                    match = k;
            if (match < 0)
                fail("commit", "opening " + std::to_string(opened) + " captured a set that was never committed");
            else if (match < newest)
                fail("commit", "opening " + std::to_string(opened) + " saw set " + std::to_string(match) +
                                   " after set " + std::to_string(newest));
            else if (match < busy_fell_for && !(committed[match] == committed[busy_fell_for]))
                fail("commit", "opening " + std::to_string(opened) + " saw set " + std::to_string(match) +
                                   " after set " + std::to_string(busy_fell_for) + " had become active");
            if (match > newest)
                ++switches;
            newest = std::max(newest, match);
            ++opened;
        }
    }
    bench.host_idle();
    std::printf("commit: %d openings, %zu commits, %d changes of the active set, %d host accesses held off, "
                "%d registers read back\n", opened, committed.size() - 1, switches, held, reads);
    if (switches < 10)
        fail("commit", "too few changes of the active set were seen to test anything");
    if (reads < 200)
        fail("readback", "too few register reads to test anything");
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
        else if (const char* v = value("--beam-spots="))
            options.beam_spots = std::atoi(v);
        else if (const char* v = value("--openings="))
            options.openings = std::atoi(v);
        else if (const char* v = value("--seed="))
            options.seed = std::strtoull(v, nullptr, 10);
        else if (arg[0] != '+') {
            std::fprintf(stderr, "unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    const std::string plants[] = {"", "defaults", "open", "commit", "readback"};
    bool known = false;
    for (const std::string& p : plants)
        known = known || p == options.plant;
    if (!known || (options.test != "all" && options.test != "defaults" && options.test != "open" &&
                   options.test != "commit")) {
        std::fprintf(stderr, "unknown test or planted fault\n");
        return 2;
    }

    Bench bench(options.seed);
    if (options.test == "all" || options.test == "defaults")
        test_defaults(bench, options);
    if (options.test == "all" || options.test == "open")
        test_open(bench, options);
    if (options.test == "all" || options.test == "commit")
        test_commit(bench, options);

    if (failures) {
        std::printf("%d failures\n", failures);
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}

// Test cases: input streams from the model's events and the results expected of them.
#include "scenario.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <limits>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <stdexcept>

#include "bitexact.hpp"
#include "event.hpp"

namespace toptb {

namespace {

constexpr double relock_limit_ps = 100.0 * microsecond;
constexpr double pll_lock_filter_ps = 6.4 * microsecond;
constexpr double event_limit_ps = 10.0 * microsecond;
constexpr int header_symbols = 6;
constexpr int track_symbols = 17;

struct TrackLimit {
    int event = -1;   // -1 for every checked event
    int lane = 0;
    int count = 0;
};

struct Corruption {
    int event = 0;
    int lane = 0;
    int position = 0;
    int byte = 0;
    int mask = 0;
};

// Checked events first to last, inclusive
struct EventRange {
    int first = 0;
    int last = 0;
    bool contains(int event) const { return event >= first && event <= last; }
};

// Tracks first to last by index, every field but these three at zero
struct ContentRange {
    EventRange events;
    int first = 0;
    int last = 0;
    int16_t z0 = 0;
    uint8_t rbin = 0;
    int16_t qinvpt = 0;
};

struct IdleGap {
    EventRange events;
    int periods = 0;
};

struct VertexPremise {
    EventRange events;
    int bin = 0;
    int nearest = 0;
    int candidates = 0;
    int accepted = 0;
    int dropped = 0;
};

struct DeferredPremise {
    EventRange events;
    int entries = 0;
};

struct Model {
    vtx::SeedConfig seeds;
    vtx::BitExactConfig fit = vtx::bit_exact_config(vtx::FitConfig());
    vtx::fixed::FixedResolutionTable table = vtx::fixed::quantize_resolution(vtx::resolution_table());
};

// PARAMETER WINDOW
// Staging registers from 0x0100, PARAM_COMMIT at 0x010F
struct ParameterChange {
    double at_ps = 0.0;
    std::vector<RegisterAccess> writes;
    std::map<std::string, long> values;
};

constexpr uint16_t table_base = 0x0120;
constexpr uint16_t table_command = 0x012a;
constexpr uint32_t table_read = 0x400;
constexpr uint16_t parameter_base = 0x0100;
constexpr uint16_t parameter_commit = 0x010f;
constexpr uint16_t reset_hold = 0x0008;
constexpr uint16_t reset_status = 0x0013;
constexpr uint16_t timeout_counter = 0x0204;
constexpr double bound_after_deadline_ps = 0.85 * microsecond;

const std::map<std::string, uint16_t>& parameter_offsets()
{
    static const std::map<std::string, uint16_t> offsets = {
        {"beam_x", 0}, {"beam_y", 1}, {"beam_z", 2}, {"sigma_x", 3}, {"sigma_y", 4}, {"sigma_z", 5},
        {"cut", 8}, {"threshold", 9}, {"near", 10}, {"second", 11}, {"deadline", 12}, {"missing", 13},
        {"incomplete", 14}};
    return offsets;
}

void apply(Model& model, const std::map<std::string, long>& values)
{
    for (const auto& [name, value] : values) {
        if (name == "beam_x") model.fit.beam_spot.x = int16_t(value);
        else if (name == "beam_y") model.fit.beam_spot.y = int16_t(value);
        else if (name == "beam_z") model.fit.beam_spot.z = int16_t(value);
        else if (name == "sigma_x") model.fit.beam_spot.sigma_x = uint16_t(value);
        else if (name == "sigma_y") model.fit.beam_spot.sigma_y = uint16_t(value);
        else if (name == "sigma_z") model.fit.beam_spot.sigma_z = uint16_t(value);
        else if (name == "cut") model.fit.cut = uint16_t(value);
        else if (name == "threshold") model.seeds.threshold = uint16_t(value);
        else if (name == "near") model.seeds.near_window = uint16_t(value);
        else if (name == "second") model.seeds.second_window = uint16_t(value);
    }
}

RegisterAccess write_of(uint16_t address, uint32_t data)
{
    RegisterAccess access;
    access.write = true;
    access.address = address;
    access.data = data;
    return access;
}

RegisterAccess read_of(uint16_t address, uint32_t expected)
{
    RegisterAccess access;
    access.address = address;
    access.data = expected;
    access.check = true;
    return access;
}

ExpectedVariant expect(const Model& model, const std::string& name, uint16_t number,
                       const std::vector<vtx::InputTrack>& received, uint16_t status_bits)
{
    vtx::Assignment assignment = vtx::assign(received, model.seeds);
    vtx::BitExactEvent fit = vtx::fit_event_bit_exact(number, received, assignment, model.fit, model.table);
    ExpectedVariant variant;
    variant.name = name;
    for (const vtx::BitExactVertex& vertex : fit.vertices)
        variant.records.push_back(vertex.record);
    variant.tracks = fit.momenta;
    variant.status = uint16_t(fit.status | status_bits);
    return variant;
}

std::vector<vtx::InputTrack> without_group(const std::vector<vtx::InputTrack>& tracks, int group, int keep)
{
    std::vector<vtx::InputTrack> out;
    for (const vtx::InputTrack& track : tracks)
        if (track.index / 72 != group || track.index % vtx::tracks_per_lane < keep)
            out.push_back(track);
    return out;
}

uint16_t missing_bit(int group)
{
    return group == 0 ? vtx::status::group0_missing : vtx::status::group1_missing;
}

uint16_t incomplete_bit(int group)
{
    return group == 0 ? vtx::status::group0_incomplete : vtx::status::group1_incomplete;
}

int parse_event(const std::string& text)
{
    return text == "all" ? -1 : std::stoi(text);
}

// N, N-M or all
EventRange parse_events(const std::string& text)
{
    if (text == "all")
        return {0, std::numeric_limits<int>::max()};
    size_t dash = text.find('-');
    if (dash == std::string::npos)
        return {std::stoi(text), std::stoi(text)};
    return {std::stoi(text.substr(0, dash)), std::stoi(text.substr(dash + 1))};
}

// The model's seeds of one event, as a report line, and whether they are the ones the case names
std::string seeds_of(const Model& model, uint16_t number, const std::vector<vtx::InputTrack>& received,
                     const std::vector<VertexPremise>& wanted, bool& holds)
{
    vtx::Assignment assignment = vtx::assign(received, model.seeds);
    vtx::BitExactEvent fit = vtx::fit_event_bit_exact(number, received, assignment, model.fit, model.table);
    std::string text = "event " + std::to_string(number) + ":";
    std::vector<bool> matched(wanted.size(), false);
    for (size_t v = 0; v < assignment.vertices.size(); ++v) {
        const vtx::VertexCandidates& vertex = assignment.vertices[v];
        int nearest = 0;
        for (int8_t owner : assignment.nearest)
            nearest += owner == int8_t(v);
        int candidates = int(vertex.tracks.size());
        int accepted = fit.vertices[v].record.naccepted;
        char line[160];
        std::snprintf(line, sizeof line, " vertex %zu at bin %d, %d nearest, %d candidates, %d accepted, %d dropped;", v,
                      vertex.seed.bin, nearest, candidates, accepted, vertex.dropped);
        text += line;
        for (size_t w = 0; w < wanted.size(); ++w)
            if (!matched[w] && wanted[w].bin == vertex.seed.bin && wanted[w].nearest == nearest &&
                wanted[w].candidates == candidates && wanted[w].accepted == accepted &&
                wanted[w].dropped == vertex.dropped)
                matched[w] = true;
    }
    char status[48];
    std::snprintf(status, sizeof status, " trailer status 0x%04x", fit.status);
    text += status;
    holds = assignment.vertices.size() == wanted.size() &&
            std::all_of(matched.begin(), matched.end(), [](bool m) { return m; });
    return text;
}

}  // namespace

Case build_case(const std::string& path, const CaseOptions& options)
{
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error("cannot read case file " + path);
    Case c;
    c.name = path.substr(path.find_last_of('/') + 1);
    c.name = c.name.substr(0, c.name.find('.'));
    c.drift[0] = {250.0, 150.0, 37.0 * microsecond, 0.0};
    c.drift[1] = {250.0, 150.0, 53.0 * microsecond, 1.0};
    double tail_ps = 12.0 * microsecond;
    std::vector<TrackLimit> limits;
    std::vector<ContentRange> contents;
    std::vector<IdleGap> gaps;
    std::vector<VertexPremise> premises;
    std::vector<DeferredPremise> deferrals;
    std::vector<Corruption> corruptions;
    std::vector<std::pair<int, int>> silences;   // checked event, group
    std::array<bool, 2> expect_missing{false, false};
    std::vector<std::array<double, 3>> stop_lines;   // group, from, to in us
    std::vector<ParameterChange> changes;
    struct Timed {
        double at_us;
        HostRequest request;
    };
    std::vector<Timed> host_lines;

    // CASE FILE
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        line = line.substr(0, line.find('#'));
        std::istringstream words(line);
        std::string key;
        if (!(words >> key))
            continue;
        auto fail = [&]() {
            throw std::runtime_error(path + ":" + std::to_string(number) + ": cannot read '" + line + "'");
        };
        auto real = [&]() {
            double value;
            if (!(words >> value)) fail();
            return value;
        };
        auto integer = [&]() {
            long value;
            if (!(words >> value)) fail();
            return value;
        };
        auto text = [&]() {
            std::string value;
            if (!(words >> value)) fail();
            return value;
        };
        // Decimal or 0x hexadecimal
        auto value = [&]() {
            std::string word = text();
            size_t used = 0;
            long result = 0;
            try {
                result = std::stol(word, &used, 0);
            } catch (const std::exception&) {
                fail();
            }
            if (used != word.size()) fail();
            return result;
        };
        auto events = [&]() {
            EventRange range;
            try {
                range = parse_events(text());
            } catch (const std::exception&) {
                fail();
            }
            if (range.first < 0 || range.last < range.first) fail();
            return range;
        };
        if (key == "seed") c.seed = uint64_t(integer());
        else if (key == "load") c.load = text();
        else if (key == "warmup") c.warmup = int(integer());
        else if (key == "events") c.events = int(integer());
        else if (key == "first_event") c.first_event = uint16_t(integer());
        else if (key == "group_skew") c.group_skew_ps = real() * microsecond;
        else if (key == "lane_skew") { c.lane_skew_min_bits = real(); c.lane_skew_max_bits = real(); }
        else if (key == "drift") {
            int group = int(integer());
            if (group < 0 || group > 1) fail();
            c.drift[group].offset_ppm = real();
            c.drift[group].wander_ppm = real();
            c.drift[group].wander_period_ps = real() * microsecond;
        } else if (key == "tracks") {
            TrackLimit limit;
            limit.event = parse_event(text());
            limit.lane = int(integer());
            limit.count = int(integer());
            if (limit.lane < 0 || limit.lane >= vtx::lanes || limit.count < 0 || limit.count > 9) fail();
            limits.push_back(limit);
        } else if (key == "group_tracks") {
            int event = parse_event(text());
            int group = int(integer());
            int count = int(integer());
            if (group < 0 || group > 1 || count < 0 || count > 9) fail();
            for (int lane = 0; lane < group_lanes; ++lane)
                limits.push_back({event, 8 * group + lane, count});
        } else if (key == "content") {
            ContentRange content;
            content.events = events();
            content.first = int(value());
            content.last = int(value());
            long z0 = value(), rbin = value(), qinvpt = value();
            if (content.first < 0 || content.last < content.first || content.last >= vtx::max_tracks) fail();
            if (z0 < -32768 || z0 > 32767 || rbin < 0 || rbin >= vtx::resolution_bins || qinvpt < -32768 ||
                qinvpt > 32767)
                fail();
            content.z0 = int16_t(z0);
            content.rbin = uint8_t(rbin);
            content.qinvpt = int16_t(qinvpt);
            contents.push_back(content);
        } else if (key == "idle") {
            IdleGap gap;
            gap.events = events();
            gap.periods = int(value());
            if (gap.periods < 0) fail();
            gaps.push_back(gap);
        } else if (key == "expect_vertex") {
            VertexPremise premise;
            premise.events = events();
            premise.bin = int(value());
            premise.nearest = int(value());
            premise.candidates = int(value());
            premise.accepted = int(value());
            premise.dropped = int(value());
            premises.push_back(premise);
        } else if (key == "expect_deferred") {
            DeferredPremise deferral;
            deferral.events = events();
            deferral.entries = int(value());
            if (deferral.entries < 0) fail();
            deferrals.push_back(deferral);
        } else if (key == "table_check") {
            // RES_CMD copies the bin into the holding registers, which the second request reads
            double at_us = real();
            long bin = value();
            if (bin < 0 || bin >= vtx::resolution_bins) fail();
            const vtx::fixed::ResolutionEntry entry = Model().table[size_t(bin)];
            Timed command;
            command.at_us = at_us;
            command.request.accesses = {write_of(table_command, table_read | uint32_t(bin))};
            command.request.label = line;
            Timed check;
            check.at_us = at_us + 1.0;
            check.request.label = line;
            for (int i = 0; i < 3; ++i)
                check.request.accesses.push_back(read_of(uint16_t(table_base + i), uint32_t(entry.v[i]) & 0x3ffff));
            check.request.accesses.push_back(
                read_of(uint16_t(table_base + 3), uint32_t(entry.v_exp1) << 8 | entry.v_exp0));
            for (int k = 0; k < 6; ++k)
                check.request.accesses.push_back(
                    read_of(uint16_t(table_base + 4 + k), uint32_t(entry.gain_shift[k / 2][k % 2]) << 24 |
                                                              (uint32_t(entry.gain[k / 2][k % 2]) & 0x3ffff)));
            host_lines.push_back(command);
            host_lines.push_back(check);
        } else if (key == "same_slot") {
            c.same_slot = true;
        } else if (key == "corrupt") {
            Corruption corruption;
            corruption.event = int(integer());
            corruption.lane = int(integer());
            corruption.position = int(integer());
            corruption.byte = int(integer());
            corruption.mask = int(integer());
            if (corruption.byte < 0 || corruption.byte > 16 || corruption.mask <= 0 || corruption.mask > 255) fail();
            corruptions.push_back(corruption);
        } else if (key == "silent") {
            int event = int(integer());
            int group = int(integer());
            if (event < 0 || group < 0 || group > 1) fail();
            silences.push_back({event, group});
        } else if (key == "stop") {
            double group = double(integer());
            double from = real();
            double to = real();
            stop_lines.push_back({group, from, to});
        } else if (key == "reset") {
            std::string domain = text();
            DomainReset reset;
            if (domain == "tx") reset.domain = Domain::tx;
            else if (domain == "core") reset.domain = Domain::core;
            else if (domain == "lane") reset.domain = Domain::lane;
            else fail();
            reset.at_ps = real() * microsecond;
            reset.length_ps = real() * microsecond;
            c.resets.push_back(reset);
        } else if (key == "write" || key == "read") {
            Timed timed;
            timed.at_us = real();
            std::string pair;
            while (words >> pair) {
                size_t equals = pair.find('=');
                if (equals == std::string::npos) fail();
                uint16_t address = uint16_t(std::stoul(pair.substr(0, equals), nullptr, 0));
                uint32_t data = uint32_t(std::stoul(pair.substr(equals + 1), nullptr, 0));
                timed.request.accesses.push_back(key == "write" ? write_of(address, data) : read_of(address, data));
            }
            if (timed.request.accesses.empty()) fail();
            timed.request.label = line;
            host_lines.push_back(timed);
        } else if (key == "probe") {
            Timed timed;
            timed.at_us = real();
            std::string address;
            while (words >> address) {
                RegisterAccess access;
                access.address = uint16_t(std::stoul(address, nullptr, 0));
                timed.request.accesses.push_back(access);
            }
            if (timed.request.accesses.empty()) fail();
            timed.request.label = line;
            host_lines.push_back(timed);
        } else if (key == "hold") {
            std::string domain = text();
            DomainReset reset;
            reset.by_register = true;
            if (domain == "tx") reset.domain = Domain::tx;
            else if (domain == "core") reset.domain = Domain::core;
            else if (domain == "lane") reset.domain = Domain::lane;
            else if (domain == "rx0") reset.domain = Domain::rx0;
            else if (domain == "rx1") reset.domain = Domain::rx1;
            else fail();
            reset.at_ps = real() * microsecond;
            reset.length_ps = real() * microsecond;
            c.resets.push_back(reset);
            // RESET_HOLD and RESET_STATUS order the domains core, lane, tx, rx0, rx1
            static const std::map<Domain, int> register_bit = {
                {Domain::core, 0}, {Domain::lane, 1}, {Domain::tx, 2}, {Domain::rx0, 3}, {Domain::rx1, 4}};
            uint32_t bit = 1u << register_bit.at(reset.domain);
            Timed set;
            set.at_us = reset.at_ps / microsecond;
            set.request.accesses = {write_of(reset_hold, bit), read_of(reset_status, bit)};
            set.request.label = "hold " + domain;
            set.request.hold = int(c.resets.size()) - 1;
            Timed clear;
            clear.at_us = (reset.at_ps + reset.length_ps) / microsecond;
            clear.request.accesses = {write_of(reset_hold, 0)};
            clear.request.label = "release " + domain;
            host_lines.push_back(set);
            host_lines.push_back(clear);
        } else if (key == "params") {
            ParameterChange change;
            change.at_ps = real() * microsecond;
            std::string pair;
            while (words >> pair) {
                size_t equals = pair.find('=');
                if (equals == std::string::npos) fail();
                std::string name = pair.substr(0, equals);
                auto offset = parameter_offsets().find(name);
                if (offset == parameter_offsets().end()) fail();
                long value = std::stol(pair.substr(equals + 1), nullptr, 0);
                change.values[name] = value;
                change.writes.push_back(write_of(uint16_t(parameter_base + offset->second), uint32_t(value) & 0xffff));
            }
            if (change.writes.empty()) fail();
            change.writes.push_back(write_of(parameter_commit, 1));
            Timed timed;
            timed.at_us = change.at_ps / microsecond;
            timed.request.accesses = change.writes;
            timed.request.label = line;
            host_lines.push_back(timed);
            changes.push_back(change);
        } else if (key == "expect_timeouts") {
            c.timeouts_expected = integer();
        } else if (key == "count_timeouts") {
            Timed timed;
            timed.at_us = real();
            RegisterAccess access;
            access.address = timeout_counter;
            timed.request.accesses.push_back(access);
            timed.request.label = line;
            timed.request.timeout_count = true;
            host_lines.push_back(timed);
        } else if (key == "repeat_content") {
            c.repeat_content = true;
        } else if (key == "require_trailers") {
            c.require_trailers = true;
        } else if (key == "checked_after") {
            c.checked_after_ps = real() * microsecond;
        } else if (key == "expect_missing") {
            int group = int(integer());
            if (group < 0 || group > 1) fail();
            expect_missing[group] = true;
        } else if (key == "tail") tail_ps = real() * microsecond;
        else fail();
        std::string extra;
        if (words >> extra)
            fail();
    }
    if (options.events >= 0)
        c.events = int(options.events);
    if (options.plant_skew)
        c.group_skew_ps = 0.6 * microsecond;
    if (c.events <= 0)
        throw std::runtime_error(path + ": no events");

    // TIMING
    std::mt19937_64 random(c.seed ^ 0x70b7e57ull);
    std::uniform_real_distribution<double> skew(c.lane_skew_min_bits, c.lane_skew_max_bits);
    for (auto& group : c.lane_skew_ps)
        for (double& lane : group)
            lane = skew(random) * bit_period_ps;
    c.group_start_ps[0] = 0.1 * microsecond;
    c.group_start_ps[1] = c.group_start_ps[0] + c.group_skew_ps;
    c.checked_start_ps = c.group_start_ps[0] + (lead_symbols + symbols_per_event * c.warmup) * symbol_period_ps;
    for (const auto& line_values : stop_lines)
        c.stops[int(line_values[0])].push_back(
            {c.checked_start_ps + line_values[1] * microsecond, c.checked_start_ps + line_values[2] * microsecond});
    for (DomainReset& reset : c.resets)
        reset.at_ps += c.checked_start_ps;
    if (c.checked_after_ps >= 0.0)
        c.checked_after_ps += c.checked_start_ps;
    for (ParameterChange& change : changes)
        change.at_ps += c.checked_start_ps;
    for (Timed& timed : host_lines) {
        timed.request.at_ps = c.checked_start_ps + timed.at_us * microsecond;
        c.requests.push_back(timed.request);
    }
    std::stable_sort(c.requests.begin(), c.requests.end(),
                     [](const HostRequest& a, const HostRequest& b) { return a.at_ps < b.at_ps; });
    std::array<std::vector<int>, 2> outage_holds;   // index into c.resets, or -1 for a clock stop
    for (int g = 0; g < 2; ++g) {
        c.outages[g] = c.stops[g];
        outage_holds[g].assign(c.stops[g].size(), -1);
    }
    for (size_t r = 0; r < c.resets.size(); ++r) {
        const DomainReset& reset = c.resets[r];
        if (reset.domain != Domain::rx0 && reset.domain != Domain::rx1)
            continue;
        int g = reset.domain == Domain::rx0 ? 0 : 1;
        c.outages[g].push_back({reset.at_ps, reset.at_ps + reset.length_ps});
        outage_holds[g].push_back(int(r));
    }
    c.quiet_windows.push_back({0.0, c.checked_start_ps});
    for (const DomainReset& reset : c.resets)
        if (reset.domain == Domain::tx)
            c.quiet_windows.push_back(
                {reset.at_ps, reset.at_ps + reset.length_ps + pll_lock_filter_ps + 3.0 * microsecond});

    // EVENTS
    vtx::GeneratorConfig generator_config;
    generator_config.seed = c.seed;
    generator_config.first_event = c.first_event;
    std::vector<Model> models(1);
    std::vector<double> deadlines(1, 864.0 * core_clock_ps);
    if (c.load == "full")
        generator_config.load = vtx::Load::full;
    else if (c.load == "poisson")
        generator_config.load = vtx::Load::poisson;
    else if (c.load == "paired") {
        generator_config.load = vtx::Load::double_assign;
        models[0].seeds = vtx::double_assign_seed_config();
    } else
        throw std::runtime_error(path + ": unknown load " + c.load);
    vtx::Generator generator(generator_config);
    vtx::Event first_content;
    bool have_content = false;

    // One parameter set per change, each applied on top of the one before
    std::sort(changes.begin(), changes.end(),
              [](const ParameterChange& a, const ParameterChange& b) { return a.at_ps < b.at_ps; });
    for (const ParameterChange& change : changes) {
        models.push_back(models.back());
        apply(models.back(), change.values);
        deadlines.push_back(change.values.count("deadline") ? change.values.at("deadline") * core_clock_ps
                                                            : deadlines.back());
    }

    for (int g = 0; g < 2; ++g)
        for (int lane = 0; lane < group_lanes; ++lane)
            c.streams[g][lane].symbols.assign(lead_symbols, LineSymbol{k28_5, true});

    int total = c.warmup + c.events;
    for (int index = 0; index < total; ++index) {
        PlannedEvent planned;
        planned.index = index;
        planned.warmup = index < c.warmup;
        int checked = index - c.warmup;
        std::vector<vtx::InputTrack> sent;
        if (planned.warmup) {
            planned.number = uint16_t(c.first_event - c.warmup + index);
        } else {
            vtx::Event event = generator.next();
            if (c.repeat_content) {
                if (!have_content) {
                    first_content = event;
                    have_content = true;
                }
                uint16_t own_number = event.number;
                event = first_content;
                event.number = own_number;
            }
            std::vector<const ContentRange*> written;
            for (const ContentRange& content : contents)
                if (content.events.contains(checked))
                    written.push_back(&content);
            if (!written.empty()) {
                std::set<int> indices;
                event.tracks.clear();
                event.vertices.clear();
                for (const ContentRange* content : written)
                    for (int index = content->first; index <= content->last; ++index) {
                        if (!indices.insert(index).second)
                            throw std::runtime_error(path + ": track " + std::to_string(index) + " of event " +
                                                     std::to_string(checked) + " is written twice");
                        vtx::GeneratedTrack track;
                        track.index = index;
                        track.word.z0 = content->z0;
                        track.word.rbin = content->rbin;
                        track.word.qinvpt = content->qinvpt;
                        event.tracks.push_back(track);
                    }
                std::sort(event.tracks.begin(), event.tracks.end(),
                          [](const vtx::GeneratedTrack& a, const vtx::GeneratedTrack& b) { return a.index < b.index; });
            }
            planned.number = event.number;
            std::array<int, vtx::lanes> keep;
            keep.fill(vtx::tracks_per_lane);
            for (const TrackLimit& limit : limits)
                if (limit.event < 0 || limit.event == checked)
                    keep[limit.lane] = limit.count;
            for (const vtx::InputTrack& track : vtx::inputs_of(event))
                if (track.index % vtx::tracks_per_lane < keep[track.index / vtx::tracks_per_lane])
                    sent.push_back(track);
        }
        planned.sent_tracks = int(sent.size());
        planned.first_symbol = int64_t(c.streams[0][0].symbols.size());
        for (int g = 0; g < 2; ++g)
            planned.frame_start_ps[g] = c.group_start_ps[g] + double(planned.first_symbol) * symbol_period_ps;

        // LANE STREAMS
        std::set<int> lost;
        std::array<bool, 2> silent{false, false};
        for (const auto& [event, group] : silences)
            if (!planned.warmup && event == checked)
                silent[group] = true;
        std::vector<vtx::LaneFrame> frames = vtx::lane_frames_of(planned.number, sent);
        for (int lane = 0; lane < vtx::lanes; ++lane) {
            LaneStream& stream = c.streams[lane / 8][lane % 8];
            int64_t base = int64_t(stream.symbols.size());
            if (silent[lane / 8]) {
                // Commas for the whole event period, with the group's clock running
                stream.symbols.insert(stream.symbols.end(), symbols_per_event, LineSymbol{k28_5, true});
                planned.word_end_ps[lane].clear();
                ++planned.silent_lanes;
                continue;
            }
            std::vector<vtx::Symbol> symbols = vtx::encode_lane_frame(frames[lane]);
            if (int(symbols.size()) != symbols_per_event)
                throw std::runtime_error("lane frame is not one event period long");

            // Last symbol of the header, of each track and the frame end
            int count = int(frames[lane].tracks.size());
            int end_symbol = header_symbols + track_symbols * count;
            if (!symbols[end_symbol].k || symbols[end_symbol].value != k29_7)
                throw std::runtime_error("lane frame end is not where the word count puts it");
            stream.word_ends[base + header_symbols - 1] = {index, 0};
            for (int t = 0; t < count; ++t)
                stream.word_ends[base + header_symbols + track_symbols * (t + 1) - 1] = {index, t + 1};
            stream.word_ends[base + end_symbol] = {index, count + 1};
            planned.word_end_ps[lane].assign(count + 2, std::numeric_limits<double>::infinity());
            for (const Corruption& corruption : corruptions) {
                if (planned.warmup || corruption.event != checked || corruption.lane != lane)
                    continue;
                if (corruption.position >= int(frames[lane].tracks.size()))
                    throw std::runtime_error(path + ": corrupted track is not sent");
                symbols[header_symbols + track_symbols * corruption.position + corruption.byte].value ^=
                    uint8_t(corruption.mask);
                lost.insert(9 * lane + corruption.position);
                c.corrupted.push_back({index, 9 * lane + corruption.position});
            }
            for (int s = 0; s < symbols_per_event; ++s) {
                stream.symbols.push_back({symbols[s].value, symbols[s].k});
                if (symbols[s].k && symbols[s].value == k29_7)
                    stream.frame_ends[base + s] = index;
            }
        }

        // Commas on every lane of both groups, with the clocks running and no event number used
        if (!planned.warmup)
            for (const IdleGap& gap : gaps)
                if (gap.events.contains(checked))
                    for (auto& group : c.streams)
                        for (LaneStream& stream : group)
                            stream.symbols.insert(stream.symbols.end(), size_t(symbols_per_event) * gap.periods,
                                                  LineSymbol{k28_5, true});

        // EXPECTED RESULTS
        std::vector<vtx::InputTrack> received;
        for (const vtx::InputTrack& track : sent)
            if (!lost.count(track.index))
                received.push_back(track);
        uint16_t fixed_bits = 0;
        for (int g = 0; g < 2; ++g)
            if (silent[g]) {
                // The event waits for the silent group until its missing window or the scheduler's
                // arrive limit, so either the group is missing or the event times out
                received = without_group(received, g, 0);
                fixed_bits |= missing_bit(g);
                planned.timeout_allowed = true;
                planned.timeout_bound_ps = event_limit_ps;
            }
        for (int g = 0; g < 2; ++g)
            if (expect_missing[g]) {
                received = without_group(received, g, 0);
                fixed_bits |= missing_bit(g);
            }
        if (planned.warmup) {
            planned.required = false;
            planned.variants.push_back(expect(models[0], "warm-up", planned.number, received, fixed_bits));
            c.events_planned.push_back(planned);
            continue;
        }

        // The commit lands a few microseconds after its request, so an event that opens near it
        // may take either parameter set
        double opens = std::min(planned.frame_start_ps[0], planned.frame_start_ps[1]);
        size_t sure = 0, possible = 0;
        for (const ParameterChange& change : changes) {
            sure += change.at_ps + 10.0 * microsecond <= opens;
            possible += change.at_ps <= opens + symbols_per_event * symbol_period_ps;
        }
        std::vector<VertexPremise> wanted;
        for (const VertexPremise& premise : premises)
            if (premise.events.contains(checked))
                wanted.push_back(premise);
        for (const DeferredPremise& deferral : deferrals)
            if (deferral.events.contains(checked))
                planned.deferred_entries = deferral.entries;
        for (size_t set = sure; set <= possible; ++set) {
            const Model& model = models[set];
            std::string suffix = set == 0 ? "" : ", parameter set " + std::to_string(set);

            // A case that names its seeds fails before it runs when the model does not give them
            if (!wanted.empty()) {
                bool holds = false;
                std::string seeds = seeds_of(model, planned.number, received, wanted, holds);
                if (!holds)
                    throw std::runtime_error(path + ": the model's seeds differ from the case's expect_vertex lines, " +
                                             seeds);
                planned.premise.push_back(seeds + suffix);
            }
            if (set > 0 && deadlines[set] != deadlines[0]) {
                planned.timeout_allowed = true;
                planned.timeout_bound_ps =
                    std::max(planned.timeout_bound_ps, deadlines[set] + bound_after_deadline_ps);
            }

            bool full_allowed = true;
            bool stopped = false;
            std::vector<ExpectedVariant> extra;
            for (int g = 0; g < 2; ++g)
                for (size_t o = 0; o < c.outages[g].size(); ++o) {
                    const Stop& stop = c.outages[g][o];
                    double start = planned.frame_start_ps[g];
                    double end = start + (header_symbols + 1 + track_symbols * 9) * symbol_period_ps;
                    if (end <= stop.from_ps - 0.3 * microsecond || start >= stop.to_ps + relock_limit_ps)
                        continue;
                    stopped = true;
                    std::string group = "group " + std::to_string(g);

                    // A hold acts only once its request has crossed the register port, so a frame
                    // sent before the release may be cut anywhere and is judged after the reply
                    if (outage_holds[g][o] >= 0 && start < stop.to_ps) {
                        full_allowed = false;
                        auto shared = std::make_shared<Model>(model);
                        uint16_t event_number = planned.number;
                        HoldCut cut;
                        cut.group = g;
                        cut.hold = outage_holds[g][o];
                        cut.suffix = suffix;
                        cut.expect = [shared, received, fixed_bits, event_number, g](
                                         const std::string& name, const std::array<int, group_lanes>& kept,
                                         uint16_t status) {
                            std::vector<vtx::InputTrack> tracks;
                            for (const vtx::InputTrack& track : received) {
                                int lane = track.index / vtx::tracks_per_lane;
                                bool held = lane / group_lanes == g;
                                if (!held || track.index % vtx::tracks_per_lane < kept[lane % group_lanes])
                                    tracks.push_back(track);
                            }
                            return expect(*shared, name, event_number, tracks, uint16_t(fixed_bits | status));
                        };
                        planned.hold_cuts.push_back(std::move(cut));
                        continue;
                    }
                    if (start < stop.from_ps) {
                        // Tracks that ended up to 0.3 us before the stop may still sit in the receiver.
                        // A group reset reports the group's tracks in open events as missing, and the
                        // specification does not say which events are still open, so missing is allowed.
                        full_allowed = end <= stop.from_ps;
                        extra.push_back(expect(model, group + " missing" + suffix, planned.number,
                                               without_group(received, g, 0), uint16_t(fixed_bits | missing_bit(g))));
                        for (int keep = 0; keep < 9; ++keep) {
                            double track_end =
                                start + (header_symbols + track_symbols * (keep + 1)) * symbol_period_ps;
                            double next_end = track_end + track_symbols * symbol_period_ps;
                            if (track_end <= stop.from_ps && next_end > stop.from_ps - 0.3 * microsecond)
                                extra.push_back(expect(
                                    model, group + " incomplete, cut before position " + std::to_string(keep + 1) + suffix,
                                    planned.number, without_group(received, g, keep + 1),
                                    uint16_t(fixed_bits | incomplete_bit(g))));
                        }
                        double first_track_end = start + (header_symbols + track_symbols) * symbol_period_ps;
                        if (first_track_end > stop.from_ps - 0.3 * microsecond)
                            extra.push_back(expect(model, group + " incomplete, cut before position 0" + suffix,
                                                   planned.number, without_group(received, g, 0),
                                                   uint16_t(fixed_bits | incomplete_bit(g))));
                    } else {
                        full_allowed = start >= stop.to_ps;
                        extra.push_back(expect(model, group + " missing" + suffix, planned.number,
                                               without_group(received, g, 0), uint16_t(fixed_bits | missing_bit(g))));
                    }
                }
            if (full_allowed)
                planned.variants.push_back(expect(model, (stopped ? "full" : "expected") + suffix, planned.number,
                                                  received, fixed_bits));
            for (ExpectedVariant& variant : extra)
                planned.variants.push_back(std::move(variant));
        }

        double first_start = std::min(planned.frame_start_ps[0], planned.frame_start_ps[1]);
        for (const DomainReset& reset : c.resets) {
            if (reset.domain == Domain::rx0 || reset.domain == Domain::rx1)
                continue;
            double disturbed_to = reset.at_ps + reset.length_ps + pll_lock_filter_ps + 1.0 * microsecond;
            if (c.checked_after_ps >= 0.0 && first_start >= c.checked_after_ps)
                continue;
            if (first_start + event_limit_ps > reset.at_ps &&
                first_start < disturbed_to + symbols_per_event * symbol_period_ps) {
                planned.required = c.require_trailers;
                planned.content_checked = false;

                // Work lost in a lane reset leaves flagged timed out, still inside the limit
                planned.timeout_allowed = true;
                planned.timeout_bound_ps = std::max(planned.timeout_bound_ps, deadlines.back() + bound_after_deadline_ps);
            }
        }
        c.events_planned.push_back(planned);
    }

    double last_start = std::max(c.events_planned.back().frame_start_ps[0], c.events_planned.back().frame_start_ps[1]);
    c.end_ps = last_start + symbols_per_event * symbol_period_ps + tail_ps;
    return c;
}

}  // namespace toptb

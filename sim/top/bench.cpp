// Event loop shared by the loopback and the board top: pin drivers, monitors and checks.
#include "bench.hpp"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <map>
#include <memory>
#include <set>
#include <stdexcept>

#include "checker.hpp"
#include "input_check.hpp"
#include "input_driver.hpp"
#include "output_monitor.hpp"
#include "rgmii_host.hpp"

namespace toptb {

namespace {

constexpr double reference_half_ps = 12500.0;   // 40 MHz

const char* plants[] = {"none", "flip", "drop", "latency", "missing", "crc",
                        "code", "lane", "skew", "input", "register", "hold"};

MonitorPlant monitor_plant(const std::string& plant)
{
    if (plant == "crc") return MonitorPlant::crc;
    if (plant == "code") return MonitorPlant::code;
    if (plant == "lane") return MonitorPlant::lane;
    return MonitorPlant::none;
}

CheckPlant check_plant(const std::string& plant)
{
    if (plant == "flip") return CheckPlant::flip;
    if (plant == "drop") return CheckPlant::drop;
    if (plant == "latency") return CheckPlant::latency;
    if (plant == "missing") return CheckPlant::missing;
    if (plant == "hold") return CheckPlant::hold;
    return CheckPlant::none;
}

bool quiet(const Case& planned, double time_ps)
{
    for (const Window& window : planned.quiet_windows)
        if (window.contains(time_ps))
            return true;
    return false;
}

}  // namespace

BenchOptions parse_options(int argc, char** argv)
{
    BenchOptions options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg[0] == '+')
            continue;
        auto value = [&](const char* name) -> const char* {
            size_t length = std::strlen(name);
            if (arg.compare(0, length, name) == 0 && arg.size() > length && arg[length] == '=')
                return argv[i] + length + 1;
            return nullptr;
        };
        if (const char* v = value("--case")) options.case_path = v;
        else if (const char* v = value("--plant")) options.plant = v;
        else if (const char* v = value("--events")) options.events = std::stol(v);
        else if (const char* v = value("--progress")) options.progress_us = std::stod(v);
        else if (arg == "--allow-timeouts") options.allow_timeouts = true;
        else throw std::runtime_error("unknown option " + arg);
    }
    if (options.case_path.empty())
        throw std::runtime_error("no --case=FILE given");
    bool known = false;
    for (const char* plant : plants)
        known = known || options.plant == plant;
    if (!known)
        throw std::runtime_error("unknown plant " + options.plant);
    return options;
}

Case plan_case(const BenchOptions& options)
{
    CaseOptions case_options;
    case_options.events = options.events;
    case_options.plant_skew = options.plant == "skew";
    Case planned = build_case(options.case_path, case_options);
    if (options.plant == "input") {
        // One code flipped in the middle of the first checked frame of lane 3, unknown to the checks
        int64_t symbol = lead_symbols + int64_t(symbols_per_event) * planned.warmup + 30;
        planned.streams[0][3].code_flips[symbol] = 0x001;
    }
    if (options.plant == "register") {
        bool done = false;
        for (HostRequest& request : planned.requests)
            for (RegisterAccess& access : request.accesses)
                if (access.check && !done) {
                    access.data ^= 1;
                    done = true;
                }
    }
    return planned;
}

int run_bench(Device& device, Case& planned, const BenchOptions& options)
{
    std::array<std::unique_ptr<InputGroup>, 2> groups;
    for (int g = 0; g < 2; ++g) {
        groups[g] =
            std::make_unique<InputGroup>(g, planned.group_start_ps[g], planned.drift[g], planned.lane_skew_ps[g]);
        for (int lane = 0; lane < group_lanes; ++lane)
            groups[g]->set_stream(lane, planned.streams[g][lane]);
        for (const Stop& stop : planned.stops[g])
            groups[g]->add_stop(stop);
        groups[g]->on_frame_end([&](int, int, int tag, double end_ps) {
            PlannedEvent& event = planned.events_planned[tag];
            event.last_input_ps = std::max(event.last_input_ps, end_ps);
        });
        groups[g]->on_word_end([&](int group, int lane, int tag, int word, double end_ps) {
            std::vector<double>& ends = planned.events_planned[tag].word_end_ps[group_lanes * group + lane];
            if (word < int(ends.size()))
                ends[word] = end_ps;
        });
    }

    CheckSettings settings;
    settings.allow_timeouts = options.allow_timeouts;
    settings.plant = check_plant(options.plant);
    Checker checker(planned, settings);
    OutputMonitor monitor(monitor_plant(options.plant));
    InputCheck input_check(planned);
    RgmiiHost host(planned.requests);

    struct Toggle {
        int64_t at;
        Domain domain;
        bool on;
    };
    std::vector<Toggle> toggles;
    for (const DomainReset& reset : planned.resets) {
        if (reset.by_register)
            continue;
        toggles.push_back({std::llround(reset.at_ps), reset.domain, true});
        toggles.push_back({std::llround(reset.at_ps + reset.length_ps), reset.domain, false});
    }
    std::sort(toggles.begin(), toggles.end(), [](const Toggle& a, const Toggle& b) { return a.at < b.at; });
    size_t next_toggle = 0;

    InputPins pins;
    int64_t next_reference = std::llround(reference_half_ps);
    int64_t reference_edges = 1;
    size_t next_close = 0;
    size_t packets_taken = 0;
    long steps = 0;
    int64_t end_ps = std::llround(planned.end_ps);
    double next_progress = options.progress_us * microsecond;
    auto wall_start = std::chrono::steady_clock::now();
    long link_errors = 0;
    std::vector<std::string> link_messages;
    size_t link_seen = 0;
    size_t exchanges_taken = 0;
    std::vector<std::string> hold_notes;
    std::vector<std::string> count_errors;
    long counter_reads = 0;

    long sent_tracks = 0, second_seed = 0;
    for (const PlannedEvent& event : planned.events_planned) {
        sent_tracks += event.sent_tracks;
        if (event.variants.empty())
            continue;
        for (const vtx::ReportedTrack& track : event.variants.front().tracks)
            second_seed += track.vertex != track.nearest;
    }
    std::printf("case %s on %s: %d warm-up and %d checked events, plant %s, until %.1f us\n", planned.name.c_str(),
                device.name().c_str(), planned.warmup, planned.events, options.plant.c_str(),
                planned.end_ps / microsecond);
    std::printf("%ld tracks sent, %ld expected entries reported by the second seed's vertex\n", sent_tracks,
                second_seed);
    for (const PlannedEvent& event : planned.events_planned)
        for (const std::string& seeds : event.premise)
            std::printf("model seeds, %s\n", seeds.c_str());
    std::printf("input lane skew in bits:");
    for (const auto& group : planned.lane_skew_ps)
        for (double skew : group)
            std::printf(" %.2f", skew / bit_period_ps);
    std::printf("\n");
    std::fflush(stdout);

    // EVENT LOOP
    for (;;) {
        int64_t now = std::min({groups[0]->next_time(), groups[1]->next_time(), next_reference, host.next_time(),
                                device.next_time()});
        if (next_toggle < toggles.size())
            now = std::min(now, toggles[next_toggle].at);
        if (now > end_ps)
            break;

        while (next_toggle < toggles.size() && toggles[next_toggle].at <= now) {
            device.hold_unlocked(toggles[next_toggle].domain, toggles[next_toggle].on);
            ++next_toggle;
        }
        while (next_reference <= now) {
            pins.ref_clk = !pins.ref_clk;
            ++reference_edges;
            next_reference = std::llround(reference_half_ps * reference_edges);
        }
        host.advance(now);
        pins.rgmii_rxc = host.rxc();
        pins.rgmii_rx_ctl = host.rx_ctl();
        pins.rgmii_rxd = host.rxd();
        for (int g = 0; g < 2; ++g) {
            groups[g]->advance(now);
            pins.rx_clk[g] = groups[g]->clock();
            pins.rx_data[g] = groups[g]->data();
        }

        device.step(now, pins);
        ++steps;
        OutputPins out = device.outputs();
        double time = double(now);
        monitor.observe(time, out.tx_clk[0], out.tx_data[0], out.tx_clk[1], out.tx_data[1]);
        input_check.observe(time, pins.rx_clk[0], pins.rx_data[0], pins.rx_clk[1], pins.rx_data[1]);
        host.observe(time, out.rgmii_txc, out.rgmii_tx_ctl, out.rgmii_txd);
        for (; exchanges_taken < host.exchanges().size(); ++exchanges_taken) {
            const HostExchange& exchange = host.exchanges()[exchanges_taken];
            const HostRequest& request = host.request(exchange.request);
            if (request.timeout_count) {
                // Every flagged trailer has left by the time of the read, so the two counts must agree
                long counted = exchange.values.empty() ? -1 : long(exchange.values[0]);
                long seen = checker.figures().timed_out;
                char text[160];
                std::snprintf(text, sizeof text, "counter 4 reads %ld at %.3f us, %ld trailers flagged timed out seen",
                              counted, exchange.reply_start_ps / microsecond, seen);
                hold_notes.push_back(text);
                if (counted != seen)
                    count_errors.push_back(text);
                ++counter_reads;
            }
            if (request.hold < 0)
                continue;
            checker.hold_seen(request.hold, exchange.sent_end_ps, exchange.reply_start_ps);
            char text[160];
            std::snprintf(text, sizeof text, "%s took effect between %.3f and %.3f us", request.label.c_str(),
                          exchange.sent_end_ps / microsecond, exchange.reply_start_ps / microsecond);
            hold_notes.push_back(text);
        }

        // CHECKS
        auto& packets = monitor.packets();
        while (packets_taken < packets.size())
            checker.take(packets[packets_taken++]);
        const auto& errors = monitor.errors();
        for (; link_seen < errors.size(); ++link_seen)
            if (!quiet(planned, errors[link_seen].time_ps)) {
                ++link_errors;
                char text[200];
                std::snprintf(text, sizeof text, "output link at %.3f us: %s", errors[link_seen].time_ps / microsecond,
                              errors[link_seen].text.c_str());
                link_messages.push_back(text);
            }

        while (next_close < planned.events_planned.size()) {
            PlannedEvent& event = planned.events_planned[next_close];
            double closes = std::max(event.frame_start_ps[0], event.frame_start_ps[1]) + 161.0 * symbol_period_ps +
                            0.5 * microsecond;
            if (time < closes)
                break;
            device.event_sent(event, event.last_input_ps >= 0.0 ? event.last_input_ps : closes);
            ++next_close;
        }

        if (time >= next_progress) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            std::printf("  %.0f us simulated, %ld packets, %.0f s\n", time / microsecond, long(packets.size()), wall);
            std::fflush(stdout);
            next_progress += options.progress_us * microsecond;
        }
    }
    checker.finish();
    input_check.finish();
    host.finish();
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();

    // REPORT
    const CheckFigures& f = checker.figures();
    std::printf("simulated %.1f us in %.0f s, %ld steps\n", planned.end_ps / microsecond, wall, steps);
    std::printf("input: %ld frames captured back from the pins, %ld cut by clock stops, %ld tracks with a planted "
                "CRC-8 error\n",
                input_check.figures().frames, input_check.figures().frames_cut,
                input_check.figures().track_crc_failures);
    std::printf("output: %ld words, %zu packets, %ld deferred packets, %ld unpaired lane symbols, %ld idle words "
                "inside packets\n",
                monitor.words(), monitor.packets().size(), f.deferred_packets, monitor.unpaired_symbols(),
                monitor.idle_words_in_packets());
    std::printf("%s", monitor.lane_summary().c_str());
    std::printf("events: %ld required, %ld passed, %ld failed, %ld optional seen, %ld optional lost, %ld timed out, "
                "%ld trailers after a newer event's\n",
                f.events_required, f.events_passed, f.events_failed, f.optional_seen, f.optional_lost, f.timed_out,
                f.out_of_order_trailers);
    for (const auto& variant : f.variants)
        std::printf("  matched as %s: %ld\n", variant.first.c_str(), variant.second);
    for (const std::string& cut : f.hold_cuts)
        std::printf("  %s\n", cut.c_str());
    if (!f.latency_ps.empty()) {
        std::vector<double> sorted = f.latency_ps;
        std::sort(sorted.begin(), sorted.end());
        double sum = 0.0;
        for (double l : sorted)
            sum += l;
        std::printf("latency, last input word to trailer end: %zu events, min %.3f, mean %.3f, p99 %.3f, max %.3f us\n",
                    sorted.size(), sorted.front() / microsecond, sum / sorted.size() / microsecond,
                    sorted[std::min(sorted.size() - 1, size_t(0.99 * sorted.size()))] / microsecond,
                    sorted.back() / microsecond);
    }

    // SLOT REUSE
    std::vector<std::string> slot_errors;
    if (planned.same_slot) {
        std::map<uint16_t, const SlotOpen*> opened;
        for (const SlotOpen& open : device.slot_opens())
            opened.emplace(open.event, &open);
        std::set<int> slots;
        std::string line = "slots:";
        for (const PlannedEvent& event : planned.events_planned) {
            if (event.warmup)
                continue;
            auto found = opened.find(event.number);
            if (found == opened.end()) {
                line += " " + std::to_string(event.number) + " none";
                if (device.shows_slots())
                    slot_errors.push_back("event " + std::to_string(event.number) + ": no opening seen by the slot probe");
                continue;
            }
            char text[64];
            std::snprintf(text, sizeof text, " %u in %d at %.2f us", event.number, found->second->slot,
                          found->second->time_ps / microsecond);
            line += text;
            slots.insert(found->second->slot);
        }
        std::printf("%s\n", line.c_str());
        if (!device.shows_slots())
            slot_errors.push_back(device.name() + " has no slot probe, so one slot for every event cannot be checked");
        else if (slots.size() > 1)
            slot_errors.push_back("the checked events opened in " + std::to_string(slots.size()) + " slots, the case "
                                  "needs one");
    }

    std::printf("registers: %ld requests, %ld replies, longest reply %.1f us\n", host.figures().requests,
                host.figures().replies, host.figures().longest_reply_ps / microsecond);
    for (const std::string& probe : host.probes())
        std::printf("  register %s\n", probe.c_str());
    for (const std::string& note : hold_notes)
        std::printf("  register %s\n", note.c_str());

    std::vector<std::string> failures;
    for (const std::string& e : host.errors())
        failures.push_back(e);
    for (const std::string& e : input_check.errors())
        failures.push_back(e);
    for (const std::string& e : link_messages)
        failures.push_back(e);
    for (const std::string& e : checker.errors())
        failures.push_back(e);
    for (const std::string& e : count_errors)
        failures.push_back(e);
    for (const std::string& e : slot_errors)
        failures.push_back(e);
    long counter_requests = 0;
    for (const HostRequest& request : planned.requests)
        counter_requests += request.timeout_count;
    if (counter_reads != counter_requests)
        failures.push_back("counter 4 read " + std::to_string(counter_reads) + " times, the case asks " +
                           std::to_string(counter_requests));
    if (monitor.words() == 0)
        failures.push_back("no word was captured on the output lanes");
    if (f.events_required == 0 || (f.events_passed == 0 && failures.empty()))
        failures.push_back("no required event was checked");
    for (size_t i = 0; i < failures.size() && i < 40; ++i)
        std::printf("FAIL %s\n", failures[i].c_str());
    if (failures.size() > 40)
        std::printf("FAIL ... %zu failures in all\n", failures.size());
    std::printf("%s %s: %zu failures\n", failures.empty() ? "PASS" : "FAIL", planned.name.c_str(), failures.size());
    return failures.empty() ? 0 : 1;
}

}  // namespace toptb

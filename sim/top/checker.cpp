// Packet checks against the model: per-event content, completion order, latency and presence.
#include "checker.hpp"

#include <algorithm>
#include <cstdio>
#include <functional>
#include <limits>
#include <set>

namespace toptb {

namespace {

struct ExpectedPacket {
    uint64_t start = 0;
    std::vector<uint64_t> data;
    uint32_t crc = 0;
};

// Splits the model's word list at its start and end words
std::vector<ExpectedPacket> split(const std::vector<vtx::OutputWord>& words)
{
    std::vector<ExpectedPacket> out;
    for (const vtx::OutputWord& word : words) {
        if (word.control == 0x80) {
            out.push_back(ExpectedPacket());
            out.back().start = word.data;
        } else if (word.control == 0x0f) {
            out.back().crc = uint32_t(word.data >> 32);
        } else {
            out.back().data.push_back(word.data);
        }
    }
    return out;
}

std::string hex(uint64_t value)
{
    char text[24];
    std::snprintf(text, sizeof text, "%016llx", (unsigned long long)value);
    return text;
}

const char* type_name(int type)
{
    return type == 1 ? "vertex" : type == 2 ? "deferred" : type == 3 ? "trailer" : "unknown";
}

// Type, vertex and entry count of a start word, or the status of a trailer
std::string describe(uint64_t start)
{
    int type = int(start >> 48) & 0xff;
    char text[48];
    if (type == 3)
        std::snprintf(text, sizeof text, "trailer 0x%04x", unsigned(start & 0xffff));
    else
        std::snprintf(text, sizeof text, "%s %d with %d entries", type_name(type), int(start >> 24) & 0xff,
                      int(start >> 16) & 0xff);
    return text;
}

}  // namespace

Checker::Checker(Case& planned, const CheckSettings& settings) : case_(planned), settings_(settings)
{
    for (PlannedEvent& event : case_.events_planned) {
        by_number_[event.number] = event.index;
        if (event.required)
            ++figures_.events_required;
        if (planted_event_ < 0 && event.required && event.content_checked && !event.variants.empty() &&
            !event.variants[0].records.empty())
            planted_event_ = event.index;
    }

    if (settings_.plant == CheckPlant::missing)
        ++figures_.events_required;
}

void Checker::hold_seen(int hold, double from_ps, double to_ps)
{
    if (settings_.plant == CheckPlant::hold) {
        from_ps -= 1.0 * microsecond;
        to_ps -= 1.0 * microsecond;
    }
    holds_[hold] = {from_ps, to_ps};
}

void Checker::error(const std::string& text)
{
    errors_.push_back(text);
}

void Checker::take(const ObservedPacket& packet)
{
    auto found = by_number_.find(packet.event);
    if (found == by_number_.end()) {
        error("packet of event " + std::to_string(packet.event) + ", which was never sent");
        return;
    }
    Seen& seen = seen_[packet.event];
    if (seen.trailer) {
        error("event " + std::to_string(packet.event) + ": " + type_name(packet.type) + " packet after its trailer");
        return;
    }
    seen.packets.push_back(packet);
    if (packet.type != 3)
        return;
    seen.trailer = true;
    PlannedEvent& event = case_.events_planned[found->second];
    if (event.index < newest_trailer_)
        ++figures_.out_of_order_trailers;
    newest_trailer_ = std::max(newest_trailer_, event.index);
    evaluate(event, seen);
}

// COMPARISON
// The completion order is read from the vertex packets, and the model formats the event in
// that order. Every packet must then equal the model's word for word.
std::string Checker::compare(const PlannedEvent& event, const ExpectedVariant& variant, const std::vector<int>& order,
                             const std::vector<ObservedPacket>& packets) const
{
    std::vector<vtx::VertexRecord> records = variant.records;
    if (settings_.plant == CheckPlant::flip && event.index == planted_event_)
        records[0].x ^= 1;
    std::vector<ExpectedPacket> expected =
        split(vtx::format_event(event.number, records, order, variant.tracks, variant.status));
    if (settings_.plant == CheckPlant::drop && event.index == planted_event_)
        expected.erase(expected.begin());

    std::string where = "event " + std::to_string(event.number) + " (" + variant.name + "): ";
    if (expected.size() != packets.size()) {
        std::string seen_list, expected_list;
        for (const ObservedPacket& packet : packets)
            seen_list += (seen_list.empty() ? "" : ", ") + describe(packet.start_word);
        for (const ExpectedPacket& packet : expected)
            expected_list += (expected_list.empty() ? "" : ", ") + describe(packet.start);
        return where + std::to_string(packets.size()) + " packets, expected " + std::to_string(expected.size()) +
               " (seen " + seen_list + "; expected " + expected_list + ")";
    }
    for (size_t p = 0; p < packets.size(); ++p) {
        const ObservedPacket& seen = packets[p];
        const ExpectedPacket& want = expected[p];
        std::string label = where + "packet " + std::to_string(p) + " (" + type_name(seen.type) + ", vertex " +
                            std::to_string(seen.vertex) + ")";
        if (seen.start_word != want.start)
            return label + ": start word " + hex(seen.start_word) + ", expected " + hex(want.start);
        if (seen.data.size() != want.data.size())
            return label + ": " + std::to_string(seen.data.size()) + " data words, expected " +
                   std::to_string(want.data.size());
        for (size_t w = 0; w < seen.data.size(); ++w)
            if (seen.data[w] != want.data[w])
                return label + ": data word " + std::to_string(w) + " " + hex(seen.data[w]) + ", expected " +
                       hex(want.data[w]);
        if (seen.crc != want.crc)
            return label + ": CRC-32 differs from the model";
    }
    return "";
}

// HOLD CUTS
// A word that ends at the pins at w is committed when w + d + e <= T, with T the time the hold
// acts, d up to the receiver latency and common to the group, and e up to the receiver spread on
// each lane. Every set of per-lane word counts that leaves some T - d is one form.
std::vector<ExpectedVariant> Checker::cut_forms(const PlannedEvent& event, const HoldCut& cut,
                                                const Window& window) const
{
    std::map<std::string, std::pair<std::array<int, group_lanes>, uint16_t>> forms;
    std::array<int, group_lanes> counts{};
    std::string group = "group " + std::to_string(cut.group);
    uint16_t missing = cut.group == 0 ? vtx::status::group0_missing : vtx::status::group1_missing;
    uint16_t incomplete = cut.group == 0 ? vtx::status::group0_incomplete : vtx::status::group1_incomplete;
    constexpr double infinity = std::numeric_limits<double>::infinity();

    std::function<void(int, double, double)> walk = [&](int lane, double from_ps, double to_ps) {
        if (from_ps >= to_ps)
            return;
        if (lane < group_lanes) {
            const std::vector<double>& ends = event.word_end_ps[group_lanes * cut.group + lane];
            for (size_t count = 0; count <= ends.size(); ++count) {
                double earliest = count == 0 ? -infinity : ends[count - 1];
                double latest = count == ends.size() ? infinity : ends[count] + receiver_spread_ps;
                counts[lane] = int(count);
                walk(lane + 1, std::max(from_ps, earliest), std::min(to_ps, latest));
            }
            return;
        }

        // Words are the header, the tracks and the frame end
        std::array<int, group_lanes> kept{};
        bool started = false, done = true;
        std::string name = group + " incomplete, kept";
        for (int l = 0; l < group_lanes; ++l) {
            int words = int(event.word_end_ps[group_lanes * cut.group + l].size());
            kept[l] = std::max(0, std::min(counts[l] - 1, words - 2));
            started = started || counts[l] > 0;
            done = done && counts[l] == words;
            name += " " + std::to_string(kept[l]);
        }
        // As for a clock stop, a finished frame may still be reported missing, because which
        // events count as open at the hold is not defined
        if (!started || done)
            forms[group + " missing"] = {std::array<int, group_lanes>{}, missing};
        if (done)
            forms[group + " full"] = {kept, 0};
        if (started && !done)
            forms[name] = {kept, incomplete};
    };
    walk(0, window.from_ps - receiver_latency_ps, window.to_ps);

    std::vector<ExpectedVariant> variants;
    for (const auto& [name, form] : forms)
        variants.push_back(cut.expect(name + cut.suffix, form.first, form.second));
    return variants;
}

void Checker::evaluate(PlannedEvent& event, const Seen& seen)
{
    const ObservedPacket& trailer = seen.packets.back();
    for (const ObservedPacket& packet : seen.packets)
        if (packet.type == 2)
            ++figures_.deferred_packets;

    // LATENCY
    double last_input = event.last_input_ps;
    if (last_input >= 0.0 && !event.warmup) {
        double latency = trailer.end_ps - last_input;
        if (settings_.plant == CheckPlant::latency && event.index == planted_event_)
            latency += 10.0 * microsecond;
        figures_.latency_ps.push_back(latency);
        if (latency > settings_.latency_limit_ps) {
            char text[128];
            std::snprintf(text, sizeof text, "event %d: trailer left %.3f us after the last input word", event.number,
                          latency / microsecond);
            error(text);
        }
    }

    if (trailer.status & vtx::status::timed_out) {
        ++figures_.timed_out;
        if (event.timeout_allowed && last_input >= 0.0 && trailer.end_ps - last_input > event.timeout_bound_ps) {
            char text[160];
            std::snprintf(text, sizeof text, "event %d: timed-out trailer left %.3f us after the last input word, "
                          "bound %.3f us", event.number, (trailer.end_ps - last_input) / microsecond,
                          event.timeout_bound_ps / microsecond);
            error(text);
        }
        if (!settings_.allow_timeouts && !event.timeout_allowed && !event.warmup) {
            error("event " + std::to_string(event.number) + ": trailer flagged timed out");
            if (event.required)
                ++figures_.events_failed;
        } else if (event.required) {
            ++figures_.events_passed;
        }
        return;
    }

    if (!event.required)
        ++figures_.optional_seen;
    if (!event.content_checked) {
        if (event.required)
            ++figures_.events_passed;
        return;
    }

    std::vector<int> order;
    for (const ObservedPacket& packet : seen.packets)
        if (packet.type == 1)
            order.push_back(packet.vertex);

    // The case's premise that the model defers some entries holds only in the order the design chose
    if (event.deferred_entries >= 0 && !event.variants.empty()) {
        const ExpectedVariant& variant = event.variants.front();
        std::vector<int> position(variant.records.size(), -1);
        for (size_t p = 0; p < order.size(); ++p)
            if (order[p] >= 0 && order[p] < int(position.size()))
                position[order[p]] = int(p);
        bool complete = std::none_of(position.begin(), position.end(), [](int p) { return p < 0; });
        int deferred = 0;
        for (const vtx::ReportedTrack& track : variant.tracks)
            deferred += complete && track.nearest != track.vertex && position[track.nearest] > position[track.vertex];
        if (complete && deferred != event.deferred_entries) {
            ++figures_.events_failed;
            error("event " + std::to_string(event.number) + ": in the vertex order seen the model defers " +
                  std::to_string(deferred) + " entries, the case expects " + std::to_string(event.deferred_entries));
            return;
        }
    }

    std::vector<ExpectedVariant> variants = event.variants;
    std::string cut_note;
    size_t cut_forms_total = 0;
    for (const HoldCut& cut : event.hold_cuts) {
        auto window = holds_.find(cut.hold);
        if (window == holds_.end()) {
            if (!event.warmup) {
                ++figures_.events_failed;
                error("event " + std::to_string(event.number) + ": the hold of group " + std::to_string(cut.group) +
                      " was never seen to take effect");
            }
            return;
        }
        std::vector<ExpectedVariant> forms = cut_forms(event, cut, window->second);
        char text[160];
        std::snprintf(text, sizeof text,
                      "no form of group %d cut by a hold between %.3f and %.3f us matches (%zu forms), ", cut.group,
                      window->second.from_ps / microsecond, window->second.to_ps / microsecond, forms.size());
        cut_note += text;
        cut_forms_total += forms.size();
        for (ExpectedVariant& form : forms)
            variants.push_back(std::move(form));
    }

    std::string first_miss;
    for (const ExpectedVariant& variant : variants) {
        std::vector<int> sorted = order;
        std::sort(sorted.begin(), sorted.end());
        bool permutation = sorted.size() == variant.records.size();
        for (size_t i = 0; permutation && i < sorted.size(); ++i)
            permutation = sorted[i] == int(i);
        std::string miss;
        if (!permutation) {
            miss = "event " + std::to_string(event.number) + " (" + variant.name + "): vertex packets name vertices";
            for (int v : order)
                miss += " " + std::to_string(v);
            miss += ", expected each of 0 to " + std::to_string(int(variant.records.size()) - 1) + " once";
        } else {
            miss = compare(event, variant, order, seen.packets);
        }
        if (miss.empty()) {
            if (event.required)
                ++figures_.events_passed;
            ++figures_.variants[variant.name];
            if (!event.hold_cuts.empty() && !event.warmup)
                figures_.hold_cuts.push_back("event " + std::to_string(event.number) + ": " +
                                             std::to_string(cut_forms_total) + " forms of the hold cut, matched as " +
                                             variant.name);
            return;
        }
        if (first_miss.empty())
            first_miss = miss;
    }
    if (event.warmup)
        return;
    ++figures_.events_failed;
    if (!cut_note.empty())
        first_miss = "event " + std::to_string(event.number) + ": " + cut_note + "first miss " + first_miss;
    error(first_miss);
}

// PRESENCE
void Checker::finish()
{
    long checked = 0;
    for (const PlannedEvent& event : case_.events_planned)
        checked += !event.warmup;
    if (settings_.allow_timeouts && checked > 0 && figures_.timed_out * 1000 > 5 * checked) {
        char text[96];
        std::snprintf(text, sizeof text, "%ld of %ld events timed out, above 0.5 %%", figures_.timed_out, checked);
        error(text);
    }
    if (figures_.timed_out < case_.timeouts_expected)
        error(std::to_string(figures_.timed_out) + " events timed out, the case expects at least " +
              std::to_string(case_.timeouts_expected));
    if (settings_.plant == CheckPlant::missing) {
        uint16_t number = uint16_t(case_.events_planned.back().number + 1);
        ++figures_.events_failed;
        if (!seen_.count(number))
            error("event " + std::to_string(number) + ": no trailer");
    }
    for (PlannedEvent& event : case_.events_planned) {
        auto found = seen_.find(event.number);
        bool trailer = found != seen_.end() && found->second.trailer;
        if (trailer)
            continue;
        if (event.required) {
            ++figures_.events_failed;
            error("event " + std::to_string(event.number) + ": no trailer" +
                  (found != seen_.end() ? " after " + std::to_string(found->second.packets.size()) + " packets" : ""));
        } else if (!event.warmup) {
            ++figures_.optional_lost;
        }
    }
}

}  // namespace toptb

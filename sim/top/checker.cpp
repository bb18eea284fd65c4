// Packet checks against the model: per-event content, completion order, latency and presence.
#include "checker.hpp"

#include <algorithm>
#include <cstdio>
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
    if (expected.size() != packets.size())
        return where + std::to_string(packets.size()) + " packets, expected " + std::to_string(expected.size());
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
    if (!event.content_checked)
        return;

    std::vector<int> order;
    for (const ObservedPacket& packet : seen.packets)
        if (packet.type == 1)
            order.push_back(packet.vertex);

    std::string first_miss;
    for (const ExpectedVariant& variant : event.variants) {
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
            return;
        }
        if (first_miss.empty())
            first_miss = miss;
    }
    if (event.warmup)
        return;
    ++figures_.events_failed;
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

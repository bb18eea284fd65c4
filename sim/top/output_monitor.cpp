// Bonded output channel: eight captured lanes rebuilt into 64-bit words and packets.
#include "output_monitor.hpp"

#include <cmath>
#include <cstdio>

#include "input_driver.hpp"

namespace toptb {

bool idle_word(uint64_t data, uint8_t control)
{
    return control == 0xff && data == 0xbcbcbcbcbcbcbcbcull;
}

OutputMonitor::OutputMonitor(MonitorPlant plant)
    : plant_(plant), groups_{ClockedCapture(4, bit_period_ps), ClockedCapture(4, bit_period_ps)}, fresh_(4)
{
}

void OutputMonitor::error(double time_ps, const std::string& text)
{
    errors_.push_back({time_ps, text});
}

// CAPTURE
// tx0_data[i] is lane i and tx1_data[i] is lane 4 + i
void OutputMonitor::observe(double time_ps, bool clock0, uint8_t data0, bool clock1, uint8_t data1)
{
    for (int group = 0; group < 2; ++group) {
        for (auto& lane : fresh_)
            lane.clear();
        groups_[group].observe(time_ps, group ? clock1 : clock0, group ? data1 : data0, fresh_);
        for (int lane = 0; lane < 4; ++lane)
            for (CapturedSymbol symbol : fresh_[lane]) {
                int index = 4 * group + lane;
                if (plant_ == MonitorPlant::code && !plant_done_ && in_packet_ && index == 3 &&
                    current_.data.size() == 1) {
                    // The lane's disparity is not known here, so the flipped code is marked bad directly
                    symbol.code ^= 0x010;
                    symbol.decoded.code_error = true;
                    plant_done_ = true;
                }
                symbol.time_ps += lane_offset_ps_[index];
                queues_[index].push_back(symbol);
            }
    }
    assemble();
}

// WORDS
// Lanes are paired by time. Symbols of one word must lie within half a symbol of each other.
void OutputMonitor::assemble()
{
    for (;;) {
        double earliest = 1e300, latest = -1e300;
        for (const auto& queue : queues_) {
            if (queue.empty())
                return;
            earliest = std::min(earliest, queue.front().time_ps);
            latest = std::max(latest, queue.front().time_ps);
        }
        if (latest - earliest > 0.5 * symbol_period_ps) {
            for (auto& queue : queues_)
                if (queue.front().time_ps < latest - 0.5 * symbol_period_ps) {
                    queue.pop_front();
                    ++unpaired_;
                    if (in_packet_)
                        broken_ = true;
                }
            continue;
        }

        uint64_t data = 0;
        uint8_t control = 0;
        bool bad = false;
        for (int lane = 0; lane < 8; ++lane) {
            const CapturedSymbol& symbol = queues_[lane].front();
            data |= uint64_t(symbol.decoded.symbol.value) << (8 * (7 - lane));
            if (symbol.decoded.symbol.control)
                control |= uint8_t(0x80 >> lane);
            bad = bad || symbol.decoded.code_error || symbol.decoded.disparity_error;
        }
        for (auto& queue : queues_)
            queue.pop_front();
        take_word(latest, data, control, bad);
    }
}

// PACKETS
void OutputMonitor::take_word(double time_ps, uint64_t data, uint8_t control, bool bad)
{
    ++words_;
    if (bad) {
        error(time_ps, in_packet_ ? "line code error inside a packet" : "line code error between packets");
        if (in_packet_)
            broken_ = true;
        return;
    }
    if (idle_word(data, control)) {
        if (in_packet_) {
            if (current_.idle_words == 0)
                error(time_ps, "K28.5 idle word inside a packet of event " + std::to_string(current_.event));
            ++current_.idle_words;
            ++idle_in_packets_;
        }
        return;
    }

    if (control == 0x80 && uint8_t(data >> 56) == k27_7) {
        if (in_packet_)
            error(time_ps, "start word inside a packet, the packet is lost");
        in_packet_ = true;
        broken_ = false;
        current_ = ObservedPacket();
        current_.start_word = data;
        current_.type = uint8_t(data >> 48);
        current_.event = uint16_t(data >> 32);
        current_.vertex = uint8_t(data >> 24);
        current_.count = uint8_t(data >> 16);
        current_.status = uint16_t(data);
        current_.start_ps = time_ps;
        return;
    }

    if (control == 0 && in_packet_) {
        if (plant_ == MonitorPlant::crc && !plant_done_ && current_.type == 1 && current_.data.empty()) {
            data ^= 1ull << 20;
            plant_done_ = true;
        }
        current_.data.push_back(data);
        return;
    }

    if (control == 0x0f && uint32_t(data) == 0xfdfdfdfdu && in_packet_) {
        in_packet_ = false;
        current_.crc = uint32_t(data >> 32);
        current_.end_ps = time_ps;
        std::vector<uint8_t> bytes;
        for (int i = 6; i >= 0; --i)
            bytes.push_back(uint8_t(current_.start_word >> (8 * i)));
        for (uint64_t word : current_.data)
            for (int i = 7; i >= 0; --i)
                bytes.push_back(uint8_t(word >> (8 * i)));
        current_.crc_ok = crc32(bytes.data(), bytes.size()) == current_.crc;
        size_t entry_words = (6 * size_t(current_.count) + 7) / 8;
        size_t expected = current_.type == 1 ? 2 + entry_words : current_.type == 2 ? entry_words : 0;
        current_.length_ok = current_.data.size() == expected && current_.type >= 1 && current_.type <= 3;
        if (broken_) {
            error(time_ps, "packet of event " + std::to_string(current_.event) + " broken by a lane error");
            return;
        }
        if (!current_.crc_ok)
            error(time_ps, "CRC-32 error in a packet of event " + std::to_string(current_.event));
        if (!current_.length_ok)
            error(time_ps, "packet length does not match its type and entry count");
        packets_.push_back(current_);
        if (plant_ == MonitorPlant::lane && !plant_done_) {
            lane_offset_ps_[6] = symbol_period_ps;
            plant_done_ = true;
        }
        return;
    }

    char text[96];
    std::snprintf(text, sizeof text, "unexpected word %016llx control %02x%s", (unsigned long long)data, control,
                  in_packet_ ? " inside a packet" : "");
    error(time_ps, text);
    if (in_packet_)
        broken_ = true;
}

std::string OutputMonitor::lane_summary() const
{
    std::string out;
    for (int group = 0; group < 2; ++group) {
        out += "output group " + std::to_string(group) + ": " + std::to_string(groups_[group].clock_losses()) +
               " forwarded-clock gaps\n";
        for (int lane = 0; lane < 4; ++lane) {
            const LaneStatistics& s = groups_[group].lane(lane).statistics();
            char line[160];
            std::snprintf(line, sizeof line,
                          "output lane %d: %ld transitions, %ld eye violations, %ld alignments, %ld code errors, "
                          "%ld disparity errors\n",
                          4 * group + lane, s.transitions, s.eye_violations, s.realignments, s.code_errors,
                          s.disparity_errors);
            out += line;
        }
    }
    return out;
}

}  // namespace toptb

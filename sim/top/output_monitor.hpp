// Bonded output channel: eight captured lanes rebuilt into 64-bit words and packets.
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "link_capture.hpp"

namespace toptb {

struct ObservedPacket {
    uint8_t type = 0;
    uint16_t event = 0;
    int vertex = 0;
    int count = 0;
    uint16_t status = 0;
    std::vector<uint64_t> data;     // words between the start and end words
    int idle_words = 0;             // K28.5 words between the start and end words
    uint64_t start_word = 0;
    uint32_t crc = 0;
    bool crc_ok = false;
    bool length_ok = false;
    double start_ps = 0.0;
    double end_ps = 0.0;
};

struct LinkEvent {
    double time_ps;
    std::string text;
};

enum class MonitorPlant { none, crc, code, lane };

class OutputMonitor {
public:
    explicit OutputMonitor(MonitorPlant plant = MonitorPlant::none);

    void observe(double time_ps, bool clock0, uint8_t data0, bool clock1, uint8_t data1);

    std::vector<ObservedPacket>& packets() { return packets_; }
    const std::vector<LinkEvent>& errors() const { return errors_; }
    long words() const { return words_; }
    long unpaired_symbols() const { return unpaired_; }
    long idle_words_in_packets() const { return idle_in_packets_; }
    std::string lane_summary() const;

private:
    void assemble();
    void take_word(double time_ps, uint64_t data, uint8_t control, bool bad);
    void error(double time_ps, const std::string& text);

    MonitorPlant plant_;
    bool plant_done_ = false;
    std::array<ClockedCapture, 2> groups_;
    std::vector<std::vector<CapturedSymbol>> fresh_;
    std::array<std::deque<CapturedSymbol>, 8> queues_;
    double lane_offset_ps_[8] = {};

    bool in_packet_ = false;
    bool broken_ = false;
    ObservedPacket current_;
    std::vector<ObservedPacket> packets_;
    std::vector<LinkEvent> errors_;
    long words_ = 0;
    long unpaired_ = 0;
    long idle_in_packets_ = 0;
};

bool idle_word(uint64_t data, uint8_t control);

}  // namespace toptb

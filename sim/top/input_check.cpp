// Capture of the driven input pins, as a check on the drivers themselves.
#include "input_check.hpp"

namespace toptb {

InputCheck::InputCheck(const Case& planned)
    : case_(planned), groups_{ClockedCapture(8, bit_period_ps), ClockedCapture(8, bit_period_ps)}, fresh_(8)
{
    for (const PlannedEvent& event : case_.events_planned)
        by_number_[event.number] = event.index;
}

void InputCheck::observe(double time_ps, bool clock0, uint8_t data0, bool clock1, uint8_t data1)
{
    for (int group = 0; group < 2; ++group) {
        for (auto& lane : fresh_)
            lane.clear();
        groups_[group].observe(time_ps, group ? clock1 : clock0, group ? data1 : data0, fresh_);
        for (int lane = 0; lane < 8; ++lane) {
            int index = 8 * group + lane;
            for (const CapturedSymbol& symbol : fresh_[lane]) {
                if (symbol.realigned && in_frame_[index]) {
                    ++figures_.frames_cut;
                    in_frame_[index] = false;
                }
                bool start = symbol.decoded.symbol.control && symbol.decoded.symbol.value == k27_7;
                bool end = symbol.decoded.symbol.control && symbol.decoded.symbol.value == k29_7;
                if (start) {
                    if (in_frame_[index])
                        ++figures_.frames_cut;
                    in_frame_[index] = true;
                    open_[index].clear();
                }
                if (!in_frame_[index])
                    continue;
                open_[index].push_back(symbol);
                if (end || open_[index].size() > 6 + 17 * 9 + 1) {
                    in_frame_[index] = false;
                    frame(index, open_[index]);
                }
            }
        }
    }
}

// FRAME CHECK
// The captured frame must equal the symbols planned for that event and lane, and its CRC-8
// fields are recomputed here independently of the model.
void InputCheck::frame(int lane, const std::vector<CapturedSymbol>& symbols)
{
    ++figures_.frames;
    std::string where = "input lane " + std::to_string(lane) + ": ";
    if (symbols.size() < 7) {
        errors_.push_back(where + "frame shorter than its header");
        return;
    }
    std::vector<uint8_t> bytes;
    for (const CapturedSymbol& symbol : symbols) {
        if (symbol.decoded.code_error || symbol.decoded.disparity_error) {
            errors_.push_back(where + "line code error in a driven frame");
            return;
        }
        bytes.push_back(symbol.decoded.symbol.value);
    }
    uint16_t number = uint16_t(bytes[1] << 8 | bytes[2]);
    auto found = by_number_.find(number);
    if (found == by_number_.end()) {
        errors_.push_back(where + "frame of event " + std::to_string(number) + " was never planned");
        return;
    }
    const LaneStream& stream = case_.streams[lane / 8][lane % 8];
    size_t base = size_t(case_.events_planned[found->second].first_symbol);
    for (size_t s = 0; s < symbols.size(); ++s) {
        const LineSymbol& want = stream.symbols[base + s];
        if (want.value != symbols[s].decoded.symbol.value || want.control != symbols[s].decoded.symbol.control) {
            errors_.push_back(where + "event " + std::to_string(number) + " symbol " + std::to_string(s) +
                              " differs from the planned stream");
            return;
        }
    }
    ++frames_of_event_[found->second];
    if (crc8(&bytes[1], 4) != bytes[5])
        ++figures_.header_crc_failures;
    int count = bytes[3] >> 4;
    for (int track = 0; track < count && 6 + 17 * (track + 1) < int(bytes.size()); ++track)
        if (crc8(&bytes[6 + 17 * track], 16) != bytes[6 + 17 * track + 16])
            ++figures_.track_crc_failures;
}

void InputCheck::finish()
{
    for (const PlannedEvent& event : case_.events_planned) {
        bool disturbed = false;
        for (int group = 0; group < 2; ++group)
            for (const Stop& stop : case_.stops[group])
                disturbed = disturbed || (event.frame_start_ps[group] + 4.0 * microsecond > stop.from_ps &&
                                          event.frame_start_ps[group] < stop.to_ps + microsecond);
        int frames = frames_of_event_.count(event.index) ? frames_of_event_.at(event.index) : 0;
        int expected = 16 - event.silent_lanes;
        if (!disturbed && frames != expected)
            errors_.push_back("event " + std::to_string(event.number) + ": " + std::to_string(frames) +
                              " input frames captured, expected " + std::to_string(expected));
    }
    long planted = long(case_.corrupted.size());
    if (figures_.track_crc_failures != planted)
        errors_.push_back("input frames carry " + std::to_string(figures_.track_crc_failures) +
                          " tracks with a bad CRC-8, " + std::to_string(planted) + " corrupted on purpose");
    if (figures_.header_crc_failures)
        errors_.push_back("input frames carry " + std::to_string(figures_.header_crc_failures) + " bad header CRCs");
}

}  // namespace toptb

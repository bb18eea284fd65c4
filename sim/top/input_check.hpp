// Capture of the driven input pins, as a check on the drivers themselves.
#pragma once

#include <array>
#include <map>
#include <string>
#include <vector>

#include "link_capture.hpp"
#include "scenario.hpp"

namespace toptb {

struct InputFigures {
    long frames = 0;
    long frames_cut = 0;
    long track_crc_failures = 0;
    long header_crc_failures = 0;
};

class InputCheck {
public:
    explicit InputCheck(const Case& planned);
    void observe(double time_ps, bool clock0, uint8_t data0, bool clock1, uint8_t data1);
    void finish();
    const std::vector<std::string>& errors() const { return errors_; }
    const InputFigures& figures() const { return figures_; }

private:
    void frame(int lane, const std::vector<CapturedSymbol>& symbols);

    const Case& case_;
    std::map<uint16_t, int> by_number_;
    std::array<ClockedCapture, 2> groups_;
    std::vector<std::vector<CapturedSymbol>> fresh_;
    std::array<std::vector<CapturedSymbol>, 16> open_;
    std::array<bool, 16> in_frame_{};
    std::map<int, int> frames_of_event_;
    std::vector<std::string> errors_;
    InputFigures figures_;
};

}  // namespace toptb

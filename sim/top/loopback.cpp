// Loopback of the model's output words through a behavioural serializer, to test the monitor.
#include <algorithm>
#include <array>
#include <cstdio>
#include <deque>
#include <limits>
#include <map>
#include <random>
#include <stdexcept>

#include "bench.hpp"
#include "input_driver.hpp"
#include "line_code.hpp"
#include "link.hpp"

using namespace toptb;

namespace {

// Stands in for the board: each event's packets leave a few microseconds after its inputs,
// with the vertices completing in a random order, on two forwarded-clock groups of four lanes.
class Loopback : public Device {
public:
    explicit Loopback(uint64_t seed) : random_(seed) {}

    std::string name() const override { return "loopback"; }

    int64_t next_time() override
    {
        int64_t best = rgmii_time();
        for (int stream = 0; stream < 4; ++stream)
            best = std::min(best, stream_time(stream));
        return best;
    }

    void step(int64_t time_ps, const InputPins& pins) override
    {
        now_ps_ = double(time_ps);
        for (int stream = 0; stream < 4; ++stream)
            while (stream_time(stream) <= time_ps)
                emit(stream);
        receive(pins);
        while (rgmii_time() <= time_ps)
            transmit();
    }

    OutputPins outputs() override { return out_; }

    void event_sent(const PlannedEvent& event, double time_ps) override
    {
        // Any variant the checks accept may come out of the board, so pick one at random
        std::vector<ExpectedVariant> variants = event.variants;
        for (const HoldCut& cut : event.hold_cuts)
            variants.push_back(cut_form(event, cut));
        if (variants.empty())
            throw std::runtime_error("event " + std::to_string(event.number) + " has no expected form");
        const ExpectedVariant& variant =
            variants[std::uniform_int_distribution<size_t>(0, variants.size() - 1)(random_)];
        std::vector<int> order(variant.records.size());
        for (size_t i = 0; i < order.size(); ++i)
            order[i] = int(i);
        std::shuffle(order.begin(), order.end(), random_);
        double release = std::max(time_ps + 3.0e6 + std::uniform_real_distribution<double>(0.0, 3.0e6)(random_),
                                  last_release_);
        last_release_ = release;
        for (const vtx::OutputWord& word :
             vtx::format_event(event.number, variant.records, order, variant.tracks, variant.status))
            queue_.push_back({release, word});
    }

private:
    // GROUP HOLD
    // A held group keeps the words that ended at the pins before the hold was last written
    ExpectedVariant cut_form(const PlannedEvent& event, const HoldCut& cut) const
    {
        double hold = held_ps_[cut.group];
        std::array<int, group_lanes> kept{};
        bool started = false, done = true;
        for (int lane = 0; lane < group_lanes; ++lane) {
            const std::vector<double>& ends = event.word_end_ps[group_lanes * cut.group + lane];
            int count = int(std::count_if(ends.begin(), ends.end(), [&](double end) { return end <= hold; }));
            kept[lane] = std::max(0, std::min(count - 1, int(ends.size()) - 2));
            started = started || count > 0;
            done = done && count == int(ends.size());
        }
        uint16_t missing = cut.group == 0 ? vtx::status::group0_missing : vtx::status::group1_missing;
        uint16_t incomplete = cut.group == 0 ? vtx::status::group0_incomplete : vtx::status::group1_incomplete;
        if (!started)
            return cut.expect("missing", {}, missing);
        return cut.expect("cut", kept, done ? 0 : incomplete);
    }

    // REGISTER PORT
    // Answers requests from a small register set: ID, SCRATCH, RESET_HOLD mirrored in RESET_STATUS
    // and the parameter window. Every other address is accepted and echoed.
    void receive(const InputPins& pins)
    {
        if (pins.rgmii_rxc == rxc_)
            return;
        rxc_ = pins.rgmii_rxc;
        if (rxc_) {
            if (!pins.rgmii_rx_ctl && !request_.empty()) {
                answer(request_);
                request_.clear();
            }
            rx_valid_ = pins.rgmii_rx_ctl;
            rx_low_ = pins.rgmii_rxd & 0xf;
        } else if (rx_valid_) {
            request_.push_back(uint8_t(rx_low_ | (pins.rgmii_rxd & 0xf) << 4));
        }
    }

    static uint32_t fcs(const std::vector<uint8_t>& bytes, size_t count)
    {
        uint32_t crc = 0xffffffffu;
        for (size_t i = 0; i < count; ++i) {
            crc ^= bytes[i];
            for (int bit = 0; bit < 8; ++bit)
                crc = (crc & 1) ? (crc >> 1) ^ 0xedb88320u : crc >> 1;
        }
        return ~crc;
    }

    void answer(std::vector<uint8_t> frame)
    {
        frame.erase(frame.begin(), frame.begin() + 8);
        if (frame.size() < 64 || frame[12] != 0x88 || frame[13] != 0xb5)
            return;
        std::vector<uint8_t> reply(frame.begin(), frame.end() - 4);
        std::swap_ranges(reply.begin(), reply.begin() + 6, reply.begin() + 6);
        reply[15] = 0x80;
        size_t count = size_t(reply[18] << 8 | reply[19]);
        for (size_t k = 0; k < count; ++k) {
            uint8_t* operation = &reply[22 + 8 * k];
            uint16_t address = uint16_t(operation[2] << 8 | operation[3]);
            uint32_t data = uint32_t(operation[4]) << 24 | uint32_t(operation[5]) << 16 |
                            uint32_t(operation[6]) << 8 | operation[7];
            if (operation[0] == 0x02) {
                registers_[address] = data;
                if (address == 0x0008) {
                    for (int g = 0; g < 2; ++g)
                        if ((data >> (3 + g)) & 1 && !((registers_[0x0013] >> (3 + g)) & 1))
                            held_ps_[g] = now_ps_;
                    registers_[0x0013] = data;
                }
            } else {
                data = address == 0x0000 ? 0x41465658u : registers_[address];
                for (int i = 0; i < 4; ++i)
                    operation[4 + i] = uint8_t(data >> (24 - 8 * i));
            }
        }
        uint32_t check = fcs(reply, reply.size());
        for (int i = 0; i < 4; ++i)
            reply.push_back(uint8_t(check >> (8 * i)));
        for (int i = 0; i < 12; ++i)
            tx_line_.push_back({0, false});
        for (int i = 0; i < 7; ++i)
            tx_line_.push_back({0x55, true});
        tx_line_.push_back({0xd5, true});
        for (uint8_t byte : reply)
            tx_line_.push_back({byte, true});
        tx_line_.push_back({0, false});
    }

    // TXC edges fall on odd steps, 2 ns after the data of even steps
    int64_t rgmii_time() const { return 500 + 2000 * rgmii_step_; }

    void transmit()
    {
        int64_t step = rgmii_step_++;
        if (step % 2 == 1) {
            out_.rgmii_txc = (step / 2) % 2 == 0;
            return;
        }
        if ((step / 2) % 2 == 0) {
            tx_byte_ = tx_line_.empty() ? std::pair<uint8_t, bool>{0, false} : tx_line_.front();
            if (!tx_line_.empty())
                tx_line_.pop_front();
            out_.rgmii_txd = tx_byte_.first & 0xf;
        } else {
            out_.rgmii_txd = tx_byte_.first >> 4;
        }
        out_.rgmii_tx_ctl = tx_byte_.second;
    }

    struct Pending {
        double release_ps;
        vtx::OutputWord word;
    };

    // Streams 0 and 2 are the forwarded clocks of groups 0 and 1, 1 and 3 their data
    int64_t stream_time(int stream) const
    {
        static const double offset_ps[4] = {0.0, 0.0, 211.0, 650.0};
        return std::llround(double(next_bit_[stream]) * bit_period_ps + offset_ps[stream]) + 1000;
    }

    vtx::OutputWord word_of(int64_t slot)
    {
        while (slot > last_slot_) {
            ++last_slot_;
            double slot_ps = double(last_slot_) * symbol_period_ps;
            vtx::OutputWord word{0xbcbcbcbcbcbcbcbcull, 0xff};
            if (!queue_.empty() && queue_.front().release_ps <= slot_ps) {
                word = queue_.front().word;
                queue_.pop_front();
            }
            recent_[last_slot_ % 2] = word;
        }
        if (slot < last_slot_ - 1)
            throw std::logic_error("loopback group streams drifted apart");
        return recent_[slot % 2];
    }

    void emit(int stream)
    {
        int64_t bit = next_bit_[stream]++;
        int group = stream / 2;
        if (stream % 2 == 0) {
            out_.tx_clk[group] = bit % 2 == 0;
            return;
        }
        if (bit % 10 == 0) {
            vtx::OutputWord word = word_of(bit / 10);
            for (int lane = 0; lane < 4; ++lane) {
                int index = 4 * group + lane;
                LineSymbol symbol{uint8_t(word.data >> (8 * (7 - index))), bool((word.control >> (7 - index)) & 1)};
                codes_[index] = encode(symbol, running_positive_[index]);
            }
        }
        uint8_t data = 0;
        for (int lane = 0; lane < 4; ++lane)
            data |= uint8_t(((codes_[4 * group + lane] >> (bit % 10)) & 1) << lane);
        out_.tx_data[group] = data;
    }

    std::mt19937_64 random_;
    std::deque<Pending> queue_;
    double last_release_ = 0.0;
    int64_t next_bit_[4] = {0, 0, 0, 0};
    int64_t last_slot_ = -1;
    vtx::OutputWord recent_[2];
    uint16_t codes_[8] = {};
    bool running_positive_[8] = {};
    OutputPins out_;

    bool rxc_ = false;
    bool rx_valid_ = false;
    uint8_t rx_low_ = 0;
    std::vector<uint8_t> request_;
    std::map<uint16_t, uint32_t> registers_;
    double now_ps_ = 0.0;
    std::array<double, 2> held_ps_{std::numeric_limits<double>::infinity(), std::numeric_limits<double>::infinity()};
    std::deque<std::pair<uint8_t, bool>> tx_line_;
    std::pair<uint8_t, bool> tx_byte_{0, false};
    int64_t rgmii_step_ = 0;
};

}  // namespace

int main(int argc, char** argv)
{
    try {
        BenchOptions options = parse_options(argc, argv);
        Case planned = plan_case(options);
        Loopback device(planned.seed);
        return run_bench(device, planned, options);
    } catch (const std::exception& e) {
        std::printf("FAIL %s\n", e.what());
        return 2;
    }
}

// Host end of the RGMII link: register requests into the board and replies out of it.
#include "rgmii_host.hpp"

#include <cstdio>

namespace toptb {

namespace {

constexpr double half_period_ps = 4000.0;
constexpr double reply_limit_ps = 100.0e6;
const uint8_t board_mac[6] = {0x02, 0xaf, 0x56, 0x58, 0x00, 0x01};
const uint8_t host_mac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};

// Ethernet FCS, the reflected CRC-32
uint32_t fcs(const uint8_t* bytes, size_t count)
{
    uint32_t crc = 0xffffffffu;
    for (size_t i = 0; i < count; ++i) {
        crc ^= bytes[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 1) ? (crc >> 1) ^ 0xedb88320u : crc >> 1;
    }
    return ~crc;
}

std::string hex32(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}

}  // namespace

RgmiiHost::RgmiiHost(std::vector<HostRequest> requests) : requests_(std::move(requests)) {}

// REQUESTS
void RgmiiHost::start_request(double time_ps)
{
    const HostRequest& request = requests_[next_request_];
    std::vector<uint8_t> frame(board_mac, board_mac + 6);
    frame.insert(frame.end(), host_mac, host_mac + 6);
    frame.push_back(0x88);
    frame.push_back(0xb5);
    ++tag_;
    size_t count = request.accesses.size();
    uint8_t header[8] = {0x01, 0x00, uint8_t(tag_ >> 8), uint8_t(tag_), uint8_t(count >> 8), uint8_t(count), 0, 0};
    frame.insert(frame.end(), header, header + 8);
    for (const RegisterAccess& access : request.accesses) {
        uint8_t operation[8] = {uint8_t(access.write ? 0x02 : 0x01), 0, uint8_t(access.address >> 8),
                                uint8_t(access.address), uint8_t(access.data >> 24), uint8_t(access.data >> 16),
                                uint8_t(access.data >> 8), uint8_t(access.data)};
        frame.insert(frame.end(), operation, operation + 8);
    }
    while (frame.size() < 60)
        frame.push_back(0);
    uint32_t check = fcs(frame.data(), frame.size());
    for (int i = 0; i < 4; ++i)
        frame.push_back(uint8_t(check >> (8 * i)));

    for (int i = 0; i < 7; ++i) {
        line_.push_back(0x55);
        valid_.push_back(true);
    }
    line_.push_back(0xd5);
    valid_.push_back(true);
    for (uint8_t byte : frame) {
        line_.push_back(byte);
        valid_.push_back(true);
    }
    for (int i = 0; i < 12; ++i) {
        line_.push_back(0);
        valid_.push_back(false);
    }
    waiting_ = true;
    sent_ps_ = time_ps;
    bytes_left_ = 8 + frame.size();
    ++figures_.requests;
}

// RXC rises at odd multiples of 4 ns, and the data for each edge is set 2 ns before it
int64_t RgmiiHost::next_time() const
{
    return int64_t(half_period_ps / 2) + step_ * int64_t(half_period_ps / 2);
}

void RgmiiHost::advance(int64_t time_ps)
{
    while (next_time() <= time_ps) {
        int64_t step = step_++;
        if (step % 2 == 1) {
            rxc_ = (step / 2) % 2 == 0;
            continue;
        }
        bool rising_next = (step / 2) % 2 == 0;
        if (rising_next) {
            if (line_.empty() && !waiting_ && next_request_ < requests_.size() &&
                requests_[next_request_].at_ps <= double(time_ps))
                start_request(double(time_ps));
            byte_valid_ = !line_.empty() && valid_.front();
            byte_ = line_.empty() ? 0 : line_.front();
            if (!line_.empty()) {
                line_.pop_front();
                valid_.pop_front();
            }
            rxd_ = byte_ & 0xf;
        } else {
            rxd_ = byte_ >> 4;
            if (byte_valid_ && bytes_left_ > 0 && --bytes_left_ == 0)
                sent_end_ps_ = double(next_time() - int64_t(half_period_ps / 2));
        }
        rx_ctl_ = byte_valid_;
    }
    if (waiting_ && double(time_ps) - sent_ps_ > reply_limit_ps) {
        errors_.push_back("register request '" + requests_[next_request_].label + "': no reply within 100 us");
        waiting_ = false;
        ++next_request_;
    }
}

// REPLIES
void RgmiiHost::observe(double time_ps, bool txc, bool tx_ctl, uint8_t txd)
{
    if (!started_) {
        started_ = true;
        txc_ = txc;
        return;
    }
    if (txc == txc_)
        return;
    txc_ = txc;
    if (txc) {
        nibble_high_ = tx_ctl;
        low_ = txd & 0xf;
        if (!tx_ctl && in_frame_) {
            in_frame_ = false;
            reply(frame_, time_ps);
        }
        return;
    }
    if (!nibble_high_)
        return;
    if (!in_frame_)
        reply_start_ps_ = time_ps;
    in_frame_ = true;
    frame_.push_back(uint8_t(low_ | (txd & 0xf) << 4));
}

void RgmiiHost::reply(const std::vector<uint8_t>& bytes, double time_ps)
{
    std::vector<uint8_t> frame = bytes;
    frame_.clear();
    size_t start = 0;
    while (start < frame.size() && frame[start] == 0x55)
        ++start;
    if (start >= frame.size() || frame[start] != 0xd5) {
        errors_.push_back("RGMII reply without preamble and SFD");
        return;
    }
    frame.erase(frame.begin(), frame.begin() + start + 1);
    if (frame.size() < 64) {
        errors_.push_back("RGMII reply shorter than 64 bytes");
        return;
    }
    uint32_t check = fcs(frame.data(), frame.size() - 4);
    uint32_t sent = 0;
    for (int i = 0; i < 4; ++i)
        sent |= uint32_t(frame[frame.size() - 4 + i]) << (8 * i);
    if (check != sent) {
        errors_.push_back("RGMII reply with a bad FCS");
        return;
    }
    if (!waiting_) {
        errors_.push_back("RGMII reply with no request outstanding");
        return;
    }
    const HostRequest& request = requests_[next_request_];
    std::string where = "register request '" + request.label + "': ";
    bool addressed = true;
    for (int i = 0; i < 6; ++i)
        addressed = addressed && frame[i] == host_mac[i] && frame[6 + i] == board_mac[i];
    const uint8_t* payload = &frame[14];
    uint16_t tag = uint16_t(payload[2] << 8 | payload[3]);
    size_t count = size_t(payload[4] << 8 | payload[5]);
    if (!addressed || frame[12] != 0x88 || frame[13] != 0xb5 || payload[0] != 0x01 || payload[1] != 0x80)
        errors_.push_back(where + "reply header wrong");
    else if (tag != tag_ || count != request.accesses.size() || frame.size() < 14 + 8 + 8 * count + 4)
        errors_.push_back(where + "reply tag or count wrong");
    else {
        size_t errors_before = errors_.size();
        std::vector<uint32_t> values;
        for (size_t k = 0; k < count; ++k) {
            const uint8_t* operation = payload + 8 + 8 * k;
            const RegisterAccess& access = request.accesses[k];
            uint32_t data = uint32_t(operation[4]) << 24 | uint32_t(operation[5]) << 16 |
                            uint32_t(operation[6]) << 8 | operation[7];
            values.push_back(data);
            char address[8];
            std::snprintf(address, sizeof address, "%04x", access.address);
            if (operation[1] != 0)
                errors_.push_back(where + "status " + std::to_string(operation[1]) + " at address 0x" + address);
            else if (access.check && data != access.data)
                errors_.push_back(where + "address 0x" + address + " read " + hex32(data) + ", expected " +
                                  hex32(access.data));
            else if (!access.write && !access.check) {
                char text[80];
                std::snprintf(text, sizeof text, "at %.1f us 0x%s reads %s", time_ps / 1.0e6, address,
                              hex32(data).c_str());
                probes_.push_back(text);
            }
        }
        if (errors_.size() == errors_before)
            exchanges_.push_back({next_request_, sent_end_ps_, reply_start_ps_, values});
    }
    figures_.longest_reply_ps = std::max(figures_.longest_reply_ps, time_ps - sent_ps_);
    ++figures_.replies;
    waiting_ = false;
    ++next_request_;
}

void RgmiiHost::finish()
{
    if (waiting_)
        errors_.push_back("register request '" + requests_[next_request_].label + "': no reply by the end of the run");
    else if (next_request_ < requests_.size())
        errors_.push_back(std::to_string(requests_.size() - next_request_) + " register requests never sent");
}

}  // namespace toptb

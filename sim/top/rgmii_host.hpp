// Host end of the RGMII link: register requests into the board and replies out of it.
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace toptb {

struct RegisterAccess {
    bool write = false;
    uint16_t address = 0;
    uint32_t data = 0;
    bool check = false;        // a read whose value must equal data
};

struct HostRequest {
    double at_ps = 0.0;
    std::vector<RegisterAccess> accesses;
    std::string label;
    int hold = -1;             // index of the domain hold this request sets
    bool timeout_count = false;   // reads counter 4, compared with the flagged trailers seen
};

// A request answered without error: the end of its frame at RXD and the start of the reply at TXD
struct HostExchange {
    size_t request = 0;
    double sent_end_ps = 0.0;
    double reply_start_ps = 0.0;
    std::vector<uint32_t> values;   // data of each access, in request order
};

struct HostFigures {
    long requests = 0;
    long replies = 0;
    double longest_reply_ps = 0.0;
};

class RgmiiHost {
public:
    explicit RgmiiHost(std::vector<HostRequest> requests);

    // Board receive side, data 2 ns ahead of each RXC edge as an RGMII-ID PHY sends it
    int64_t next_time() const;
    void advance(int64_t time_ps);
    bool rxc() const { return rxc_; }
    bool rx_ctl() const { return rx_ctl_; }
    uint8_t rxd() const { return rxd_; }

    // Board transmit side, sampled on both TXC edges
    void observe(double time_ps, bool txc, bool tx_ctl, uint8_t txd);
    void finish();

    const std::vector<std::string>& errors() const { return errors_; }
    const std::vector<std::string>& probes() const { return probes_; }
    const std::vector<HostExchange>& exchanges() const { return exchanges_; }
    const HostRequest& request(size_t index) const { return requests_[index]; }
    const HostFigures& figures() const { return figures_; }

private:
    void start_request(double time_ps);
    void reply(const std::vector<uint8_t>& bytes, double time_ps);

    std::vector<HostRequest> requests_;
    size_t next_request_ = 0;
    bool waiting_ = false;
    double sent_ps_ = 0.0;
    size_t bytes_left_ = 0;          // of the request frame, preamble to FCS
    double sent_end_ps_ = 0.0;
    double reply_start_ps_ = 0.0;
    uint16_t tag_ = 0x5a00;

    std::deque<uint8_t> line_;       // bytes to send, preamble to FCS and gap
    std::deque<bool> valid_;
    int64_t step_ = 0;               // half-period steps of RXC
    bool rxc_ = false;
    bool rx_ctl_ = false;
    uint8_t rxd_ = 0;
    uint8_t byte_ = 0;
    bool byte_valid_ = false;

    bool txc_ = false;
    bool started_ = false;
    bool nibble_high_ = false;
    uint8_t low_ = 0;
    std::vector<uint8_t> frame_;
    bool in_frame_ = false;

    std::vector<std::string> errors_;
    std::vector<std::string> probes_;   // reads without an expected value, for the report
    std::vector<HostExchange> exchanges_;
    HostFigures figures_;
};

}  // namespace toptb

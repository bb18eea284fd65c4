// Port-level view of one update lane as the testbench drives and samples it.
#pragma once

#include <cstdint>

#include "bits.hpp"

enum RequestKind { REQ_OPEN = 0, REQ_UPDATE = 1, REQ_CLOSE = 2 };
enum ResultKind { RES_UPDATE_DONE = 0, RES_CLOSED = 1, RES_ABORTED = 2, RES_TIMED_OUT = 3 };

struct Header {
    int kind = 0;
    int ctx = 0;
    int gen = 0;
    int slot = 0;
    uint16_t evt = 0;
    int vtx = 0;
    int trk = 0;
};

// CORE SIDE
struct CoreDrive {
    bool req_valid = false;
    Header req;
    Bits req_payload;     // state for OPEN, update for UPDATE, low bits first

    bool abort_valid = false;
    int abort_ctx = 0;
    int abort_gen = 0;

    bool res_ready = false;
    bool scrub_en = true;
};

struct CoreSample {
    bool req_ready = false;
    bool abort_ready = false;

    bool res_valid = false;
    Header res;
    bool res_accepted = false;
    bool res_ecc = false;
    uint16_t res_chi2 = 0;
    Bits res_state;

    bool up = false;
    unsigned ctx_full = 0;
    unsigned ctx_empty = 0;
    bool err_double = false;
    bool scrub_sweep_done = false;
    bool result_resync = false;
};

// LANE SIDE
struct LaneSample {
    bool slot = false;    // issue slot, datapath phase 0
    bool issue = false;   // an update is issued in this lane clock
    int issue_ctx = 0;
    bool queue_resync = false;
};

class LaneDut {
public:
    virtual ~LaneDut() = default;

    virtual void set_core_clock(bool level) = 0;
    virtual void set_lane_clock(bool level) = 0;
    virtual void set_core_reset(bool active) = 0;
    virtual void set_lane_reset(bool active) = 0;
    virtual void eval() = 0;

    virtual void drive(const CoreDrive& drive) = 0;
    virtual CoreSample sample_core() = 0;
    virtual LaneSample sample_lane() = 0;

    virtual void finish() {}
};

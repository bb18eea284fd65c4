// Request and result words exchanged between the core and the update lanes.
package lane_queue_pkg;

  import lane_fmt_pkg::*;

  // SIZES
  localparam int CONTEXTS   = 4;
  localparam int LANES      = 4;
  localparam int QUEUE_AW   = 6;                   // words per context queue, log2
  localparam int QUEUE_DEPTH = 1 << QUEUE_AW;
  localparam int RESULT_AW  = 4;
  localparam int RESULT_DEPTH = 1 << RESULT_AW;
  localparam int TIMEOUT_CLOCKS = 1024;

  localparam int PAY_W = ($bits(lane_state_t) > $bits(lane_upd_t)) ?
                          $bits(lane_state_t) : $bits(lane_upd_t);

  // KINDS
  typedef enum logic [1:0] {
    REQ_OPEN   = 2'd0,
    REQ_UPDATE = 2'd1,
    REQ_CLOSE  = 2'd2,
    REQ_NONE   = 2'd3
  } req_kind_t;

  typedef enum logic [1:0] {
    RES_UPDATE_DONE = 2'd0,
    RES_CLOSED      = 2'd1,
    RES_ABORTED     = 2'd2,
    RES_TIMED_OUT   = 2'd3
  } res_kind_t;

  // CORE TO BINDER
  typedef struct packed {
    req_kind_t        kind;
    logic [2:0]       slot;
    logic [15:0]      evt;
    logic [2:0]       vtx;
    logic [7:0]       trk;
    logic [PAY_W-1:0] payload;
  } lane_work_t;

  // BINDER TO LANE
  typedef struct packed {
    req_kind_t        kind;
    logic [1:0]       ctx;
    logic [3:0]       gen;
    logic [2:0]       slot;
    logic [15:0]      evt;
    logic [2:0]       vtx;
    logic [7:0]       trk;
    logic [PAY_W-1:0] payload;
  } lane_req_t;

  // QUEUE WORD
  // The queue keeps the request without its context, and an OPEN carries its slot, event
  // and vertex in place of the state's chi-square and accepted count, which OPEN clears.
  localparam int TAG_W = 3 + 16 + 3;
  localparam int CLEARED_W = CHI2_SUM_W + NACC_W;

  typedef struct packed {
    req_kind_t        kind;
    logic [3:0]       gen;
    logic [7:0]       trk;
    logic [PAY_W-1:0] body;
  } lane_qword_t;

  localparam int QWORD_W = $bits(lane_qword_t);
  localparam int HEAD_W = 8 + PAY_W;   // trk and body, kept beside the queue head

  typedef struct packed {
    logic [2:0]  slot;
    logic [15:0] evt;
    logic [2:0]  vtx;
  } open_tag_t;

  // LANE TO CORE
  typedef struct packed {
    res_kind_t         kind;
    logic [1:0]        ctx;
    logic [3:0]        gen;
    logic [2:0]        slot;
    logic [2:0]        vtx;
    logic [7:0]        trk;
    logic              accepted;
    logic              ecc;
    logic [CHI2_W-1:0] chi2_inc;
    lane_state_t       state;
  } lane_res_t;

  localparam int RES_W = $bits(lane_res_t);

  // BINDER TO CORE
  typedef struct packed {
    logic [1:0] lane;
    logic       lost;
    lane_res_t  res;
  } lane_tagged_t;

  // PAYLOAD VIEWS
  // The payload is sized for the larger view, so the smaller one leaves bits unread
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic lane_state_t payload_state(logic [PAY_W-1:0] payload);
    return lane_state_t'(payload[$bits(lane_state_t)-1:0]);
  endfunction

  function automatic lane_upd_t payload_upd(logic [PAY_W-1:0] payload);
    return lane_upd_t'(payload[$bits(lane_upd_t)-1:0]);
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [PAY_W-1:0] state_payload(lane_state_t state);
    return PAY_W'(state);
  endfunction

  function automatic logic [PAY_W-1:0] upd_payload(lane_upd_t upd);
    return PAY_W'(upd);
  endfunction

  // The queue word drops the context and the tags of UPDATE and CLOSE, and each body view
  // reads only its own fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic lane_qword_t queue_word(lane_req_t req);
    lane_qword_t word;
    word.kind = req.kind;
    word.gen = req.gen;
    word.trk = req.trk;
    word.body = req.payload;
    if (req.kind == REQ_OPEN) word.body[TAG_W-1:0] = {req.slot, req.evt, req.vtx};
    return word;
  endfunction

  function automatic lane_state_t body_state(logic [PAY_W-1:0] body);
    return lane_state_t'({body[$bits(lane_state_t)-1:CLEARED_W], CLEARED_W'(0)});
  endfunction

  function automatic open_tag_t body_tag(logic [PAY_W-1:0] body);
    return open_tag_t'(body[TAG_W-1:0]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // POINTERS
  function automatic logic [QUEUE_AW:0] queue_gray(logic [QUEUE_AW:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [QUEUE_AW:0] queue_binary(logic [QUEUE_AW:0] gray);
    logic [QUEUE_AW:0] count;
    count[QUEUE_AW] = gray[QUEUE_AW];
    for (int i = QUEUE_AW - 1; i >= 0; i--) count[i] = count[i+1] ^ gray[i];
    return count;
  endfunction

  function automatic logic [RESULT_AW:0] result_gray(logic [RESULT_AW:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [RESULT_AW:0] result_binary(logic [RESULT_AW:0] gray);
    logic [RESULT_AW:0] count;
    count[RESULT_AW] = gray[RESULT_AW];
    for (int i = RESULT_AW - 1; i >= 0; i--) count[i] = count[i+1] ^ gray[i];
    return count;
  endfunction

  // Event a is older than event b, modulo 2^16
  function automatic logic evt_older(logic [15:0] a, logic [15:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

endpackage

// Context control and issue selection of one update lane.
module lane_issue
  import lane_queue_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 active,
  input  logic [1:0]           phase,
  input  logic                 done,
  input  logic [RESULT_AW:0]   result_used,
  input  logic [CONTEXTS-1:0]  head_valid,
  input  queue_head_t          head [CONTEXTS],
  input  logic                 arrive,
  input  logic                 arrive_claim,
  input  logic [1:0]           arrive_ctx,
  input  queue_head_t          word_head,
  input  logic [2:0]           word_slot,
  input  logic [15:0]          word_evt,
  input  logic [2:0]           word_vtx,
  input  logic [CONTEXTS-1:0]  pending,
  input  logic [CONTEXTS-1:0]  abort_toggle,
  input  logic [3:0]           abort_gen [CONTEXTS],

  output logic [CONTEXTS-1:0]  pop,
  output logic [CONTEXTS-1:0]  refetch,
  output logic                 claim,
  output logic [1:0]           claim_ctx,
  output logic                 fetch_ok,
  output logic                 load,
  output logic [1:0]           load_ctx,
  output logic                 issue,
  output logic [1:0]           issue_ctx,
  output logic                 forward,
  output logic                 retire,
  output logic [1:0]           retire_ctx,
  output logic [1:0]           state_ctx,   // context state read in this clock
  output logic                 res_write,
  output lane_res_t            res_header,  // everything but chi2_inc, accepted and state
  output logic [1:0]           res_source   // 0 zero state, 1 datapath, 2 context state
);

  // TYPES
  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    OPEN   = 2'd1,
    ENDING = 2'd2
  } mode_t;

  typedef struct packed {
    mode_t       mode;
    res_kind_t   end_kind;
    logic [3:0]  end_gen;
    logic [3:0]  gen;
    logic [15:0] aborted;     // generations aborted since the last OPEN was loaded
    logic [15:0] evt;
    logic [2:0]  slot;
    logic [2:0]  vtx;
    logic [7:0]  left;        // tracks still to issue
    logic [7:0]  completed;
    logic [9:0]  quiet;       // clocks in a row with an empty queue
    logic        ecc;
    logic        toggle_seen;
  } context_t;

  typedef struct packed {
    logic       valid;
    logic       kill;
    logic [1:0] ctx;
    logic [7:0] trk;
  } flight_t;

  // Updates are issued and return only in phase 0, six clocks apart, so two
  // flight entries that move on in phase 0 cover the whole datapath.
  typedef struct packed {
    context_t [CONTEXTS-1:0] ctx;
    flight_t                 older;       // returns in the next phase 0
    flight_t                 newer;
    logic                    cand_valid;  // claimed in phase 1 for the next slot
    logic [1:0]              cand;
  } issue_state_t;

  typedef struct packed {
    logic                        active;
    logic [1:0]                  phase;
    logic                        done;
    logic [RESULT_AW:0]          result_used;
    logic [CONTEXTS-1:0]         head_valid;
    queue_head_t [CONTEXTS-1:0]  head;
    logic                        arrive;
    logic                        arrive_claim;
    logic [1:0]                  arrive_ctx;
    queue_head_t                 word_head;
    logic [2:0]                  word_slot;
    logic [15:0]                 word_evt;
    logic [2:0]                  word_vtx;
    logic [CONTEXTS-1:0]         pending;
    logic [CONTEXTS-1:0]         abort_toggle;
    logic [CONTEXTS-1:0][3:0]    abort_gen;
  } issue_in_t;

  typedef struct packed {
    issue_state_t        next;
    logic [CONTEXTS-1:0] pop;
    logic [CONTEXTS-1:0] refetch;
    logic                claim;
    logic [1:0]          claim_ctx;
    logic                fetch_ok;
    logic                load;
    logic [1:0]          load_ctx;
    logic                issue;
    logic [1:0]          issue_ctx;
    logic                forward;
    logic                retire;
    logic [1:0]          retire_ctx;
    logic [1:0]          state_ctx;
    logic                res_write;
    res_kind_t           res_kind;
    logic [1:0]          res_ctx;
    logic [3:0]          res_gen;
    logic [2:0]          res_slot;
    logic [2:0]          res_vtx;
    logic [7:0]          res_trk;
    logic                res_ecc;
    logic [1:0]          res_source;
  } issue_out_t;

  // PRIORITY
  // Context a goes before context b: older event, then more tracks left. The
  // caller gives the lower context number as a, so a tie goes to it.
  function automatic logic goes_first(logic [15:0] a_evt, logic [7:0] a_left,
                                      logic [15:0] b_evt, logic [7:0] b_left);
    if (a_evt != b_evt) return evt_older(a_evt, b_evt);
    return a_left >= b_left;
  endfunction

  // NEXT STATE
  function automatic issue_out_t issue_step(issue_state_t s, issue_in_t in);
    issue_out_t          o;
    issue_state_t        n;
    flight_t             returning;
    logic                phase_zero;
    logic                phase_one;
    logic [CONTEXTS-1:0] busy;
    logic [CONTEXTS-1:0] busy_next_slot;
    logic [CONTEXTS-1:0] captured;
    logic [CONTEXTS-1:0] ready;
    logic [CONTEXTS-1:0] waiting;
    logic [4:0]          reserved;
    logic                room;
    logic                low_first, high_first;
    logic [15:0]         low_evt, high_evt;
    logic [7:0]          low_left, high_left;
    logic                pick_low, pick_high, pick_valid;
    logic [1:0]          best;

    o = '0;
    n = s;
    phase_zero = in.phase == 2'd0;
    phase_one = in.phase == 2'd1;
    returning = phase_zero ? s.older : '0;

    // Link down
    if (!in.active) begin
      n = '0;
      o.next = n;
      return o;
    end

    // Result queue room, counting every live update in flight
    reserved = 5'(in.result_used) + 5'(s.older.valid && !s.older.kill) + 5'(s.newer.valid && !s.newer.kill);
    room = reserved + 5'd2 <= 5'(RESULT_DEPTH);

    for (int c = 0; c < CONTEXTS; c++) begin
      busy[c] = (s.older.valid && s.older.ctx == c[1:0]) || (s.newer.valid && s.newer.ctx == c[1:0]);
      busy_next_slot[c] = s.newer.valid && s.newer.ctx == c[1:0];
      captured[c] = in.abort_toggle[c] != s.ctx[c].toggle_seen;
    end

    // Flight entries move on
    if (phase_zero) begin
      n.older = s.newer;
      n.newer = '0;
    end

    // Returning update
    if (returning.valid && !returning.kill && in.done) begin
      o.retire = 1'b1;
      o.retire_ctx = returning.ctx;
      o.res_write = 1'b1;
      o.res_kind = RES_UPDATE_DONE;
      o.res_ctx = returning.ctx;
      o.res_trk = returning.trk;
      o.res_source = 2'd1;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (returning.ctx == c[1:0]) begin
          n.ctx[c].completed = s.ctx[c].completed + 8'd1;
          o.res_gen = s.ctx[c].gen;
          o.res_slot = s.ctx[c].slot;
          o.res_vtx = s.ctx[c].vtx;
          o.res_ecc = s.ctx[c].ecc;
        end
      end
    end

    // Per context
    for (int c = 0; c < CONTEXTS; c++) begin
      queue_head_t h;
      logic        here;
      logic        valid;
      logic        fresh_open;
      logic        take_open;

      here = in.arrive && in.arrive_ctx == c[1:0];
      h = here ? in.word_head : in.head[c];
      valid = here || in.head_valid[c];
      fresh_open = h.kind == REQ_OPEN && !s.ctx[c].aborted[h.gen];
      take_open = 1'b0;
      ready[c] = 1'b0;
      waiting[c] = (s.ctx[c].mode == OPEN || (s.ctx[c].mode == ENDING && s.ctx[c].end_kind == RES_ABORTED)) &&
                   in.head_valid[c] && !in.head[c].ecc && in.head[c].kind == REQ_UPDATE &&
                   in.head[c].gen == s.ctx[c].gen;

      if (captured[c]) begin
        n.ctx[c].toggle_seen = in.abort_toggle[c];
        n.ctx[c].aborted = s.ctx[c].aborted | (16'd1 << in.abort_gen[c]);
        n.ctx[c].mode = ENDING;
        n.ctx[c].end_kind = RES_ABORTED;
        n.ctx[c].end_gen = in.abort_gen[c];
        if (n.older.ctx == c[1:0]) n.older.kill = 1'b1;
        if (n.newer.ctx == c[1:0]) n.newer.kill = 1'b1;

      end else if (s.ctx[c].mode == IDLE) begin
        if (valid) begin
          if (h.ecc) begin
            o.pop[c] = 1'b1;
            n.ctx[c].ecc = 1'b1;
          end else if (fresh_open) begin
            take_open = 1'b1;
          end else begin
            o.pop[c] = 1'b1;
          end
        end

      end else if (s.ctx[c].mode == OPEN) begin
        n.ctx[c].quiet = in.pending[c] ? '0 : s.ctx[c].quiet + 10'd1;

        if (valid) begin
          if (h.ecc) begin
            o.pop[c] = 1'b1;
            n.ctx[c].ecc = 1'b1;
          end else if (h.kind == REQ_OPEN && h.gen == s.ctx[c].gen) begin
            o.pop[c] = 1'b1;
          end else if (h.kind == REQ_OPEN) begin
            // A new generation takes over only when the old one has nothing in flight
            if (!fresh_open) o.pop[c] = 1'b1;
            else if (!busy[c]) take_open = 1'b1;
          end else if (h.gen != s.ctx[c].gen || h.kind == REQ_NONE) begin
            o.pop[c] = 1'b1;
          end else if (h.kind == REQ_CLOSE) begin
            o.pop[c] = 1'b1;
            n.ctx[c].mode = ENDING;
            n.ctx[c].end_kind = RES_CLOSED;
            n.ctx[c].end_gen = s.ctx[c].gen;
          end else begin
            ready[c] = 1'b1;
          end
        end

        if (!in.pending[c] && s.ctx[c].quiet == 10'(TIMEOUT_CLOCKS - 1)) begin
          n.ctx[c].mode = ENDING;
          n.ctx[c].end_kind = RES_TIMED_OUT;
          n.ctx[c].end_gen = s.ctx[c].gen;
          if (n.older.ctx == c[1:0]) n.older.kill = 1'b1;
          if (n.newer.ctx == c[1:0]) n.newer.kill = 1'b1;
        end
      end

      // An OPEN loads from the word as it arrives, and a held one is read again.
      // Fetched words arrive only in phases 1 and 2, when no update returns, so
      // the load never meets a retire on the state store's write port.
      if (take_open) begin
        if (here) begin
          o.pop[c] = 1'b1;
          o.load = 1'b1;
          o.load_ctx = c[1:0];
          n.ctx[c].mode = OPEN;
          n.ctx[c].gen = h.gen;
          n.ctx[c].evt = in.word_evt;
          n.ctx[c].slot = in.word_slot;
          n.ctx[c].vtx = in.word_vtx;
          n.ctx[c].left = h.trk;
          n.ctx[c].completed = '0;
          n.ctx[c].quiet = '0;
          n.ctx[c].aborted = '0;
        end else begin
          o.refetch[c] = 1'b1;
        end
      end
    end

    // Claim for the next slot, in phase 1. The RAM returns the head in phase 0.
    for (int c = 0; c < CONTEXTS; c++) ready[c] = ready[c] && !busy_next_slot[c];
    low_first = ready[0] && (!ready[1] || goes_first(s.ctx[0].evt, s.ctx[0].left, s.ctx[1].evt, s.ctx[1].left));
    high_first = ready[2] && (!ready[3] || goes_first(s.ctx[2].evt, s.ctx[2].left, s.ctx[3].evt, s.ctx[3].left));
    low_evt = low_first ? s.ctx[0].evt : s.ctx[1].evt;
    low_left = low_first ? s.ctx[0].left : s.ctx[1].left;
    high_evt = high_first ? s.ctx[2].evt : s.ctx[3].evt;
    high_left = high_first ? s.ctx[2].left : s.ctx[3].left;
    pick_low = ready[0] || ready[1];
    pick_high = ready[2] || ready[3];
    pick_valid = pick_low || pick_high;
    if (pick_low && (!pick_high || goes_first(low_evt, low_left, high_evt, high_left)))
      best = low_first ? 2'd0 : 2'd1;
    else
      best = high_first ? 2'd2 : 2'd3;

    if (phase_one) begin
      o.claim = pick_valid;
      o.claim_ctx = best;
      n.cand_valid = pick_valid;
      n.cand = best;
    end

    // Issue in phase 0 if the claimed context is still waiting. An abort taken since
    // the claim does not stop the issue, because the slot is already given away, so
    // the update runs killed like one already in flight.
    o.state_ctx = s.cand;
    if (phase_zero) begin
      n.cand_valid = 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (s.cand == c[1:0] && s.cand_valid && in.arrive_claim && room && waiting[c] && !busy_next_slot[c]) begin
          o.pop[c] = 1'b1;
          if (in.word_head.ecc) begin
            n.ctx[c].ecc = 1'b1;
          end else begin
            o.issue = 1'b1;
            o.issue_ctx = c[1:0];
            o.forward = o.retire && o.retire_ctx == c[1:0];
            n.ctx[c].left = (s.ctx[c].left == '0) ? '0 : s.ctx[c].left - 8'd1;
            n.newer.valid = 1'b1;
            n.newer.kill = captured[c] || s.ctx[c].mode != OPEN;
            n.newer.ctx = c[1:0];
            n.newer.trk = in.head[c].trk;
          end
        end
      end
    end

    // Final results, lowest context first, in clocks without an UPDATE_DONE. Those
    // carrying the state wait for a clock where the state store is not read for issue.
    if (!o.res_write && room) begin
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (s.ctx[c].mode == ENDING && !busy[c] && !captured[c] && !(o.issue && o.issue_ctx == c[1:0]) &&
            (s.ctx[c].end_kind == RES_ABORTED || !phase_zero)) begin
          o.res_write = 1'b1;
          o.res_kind = s.ctx[c].end_kind;
          o.res_ctx = c[1:0];
          o.res_gen = s.ctx[c].end_gen;
          o.res_ecc = s.ctx[c].ecc;
          if (s.ctx[c].end_kind == RES_ABORTED) begin
            o.res_slot = '0;
            o.res_vtx = '0;
            o.res_trk = '0;
            o.res_source = 2'd0;
          end else begin
            o.res_slot = s.ctx[c].slot;
            o.res_vtx = s.ctx[c].vtx;
            o.res_trk = s.ctx[c].completed;
            o.res_source = 2'd2;
          end
        end
      end
      if (o.res_write && !phase_zero) o.state_ctx = o.res_ctx;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (o.res_write && o.res_ctx == c[1:0]) begin
          n.ctx[c].mode = IDLE;
          n.ctx[c].ecc = 1'b0;
        end
      end
    end

    // Phase 1 belongs to the claim
    o.fetch_ok = !phase_one;

    o.next = n;
    return o;
  endfunction

  // STATE
  issue_state_t state;
  issue_in_t    inputs;
  issue_out_t   step;

  always_comb begin
    inputs = '0;
    inputs.active = active;
    inputs.phase = phase;
    inputs.done = done;
    inputs.result_used = result_used;
    inputs.head_valid = head_valid;
    inputs.arrive = arrive;
    inputs.arrive_claim = arrive_claim;
    inputs.arrive_ctx = arrive_ctx;
    inputs.word_head = word_head;
    inputs.word_slot = word_slot;
    inputs.word_evt = word_evt;
    inputs.word_vtx = word_vtx;
    inputs.pending = pending;
    inputs.abort_toggle = abort_toggle;
    for (int c = 0; c < CONTEXTS; c++) begin
      inputs.abort_gen[c] = abort_gen[c];
      inputs.head[c] = head[c];
    end
    step = issue_step(state, inputs);
  end

  always_ff @(posedge clk) begin
    if (rst) state <= '0;
    else state <= step.next;
  end

  // OUTPUTS
  assign pop = step.pop;
  assign refetch = step.refetch;
  assign claim = step.claim;
  assign claim_ctx = step.claim_ctx;
  assign fetch_ok = step.fetch_ok;
  assign load = step.load;
  assign load_ctx = step.load_ctx;
  assign issue = step.issue;
  assign issue_ctx = step.issue_ctx;
  assign forward = step.forward;
  assign retire = step.retire;
  assign retire_ctx = step.retire_ctx;
  assign state_ctx = step.state_ctx;
  assign res_write = step.res_write;
  assign res_source = step.res_source;

  always_comb begin
    res_header = '0;
    res_header.kind = step.res_kind;
    res_header.ctx = step.res_ctx;
    res_header.gen = step.res_gen;
    res_header.slot = step.res_slot;
    res_header.vtx = step.res_vtx;
    res_header.trk = step.res_trk;
    res_header.ecc = step.res_ecc;
  end

endmodule

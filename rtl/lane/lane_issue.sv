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
  input  lane_qword_t          head_word [CONTEXTS],
  input  logic [CONTEXTS-1:0]  head_ecc,
  input  logic [CONTEXTS-1:0]  pending,
  input  logic [CONTEXTS-1:0]  abort_toggle,
  input  logic [3:0]           abort_gen [CONTEXTS],

  output logic [CONTEXTS-1:0]  pop,
  output logic [CONTEXTS-1:0]  load,
  output logic                 issue,
  output logic [1:0]           issue_ctx,
  output logic                 forward,
  output logic                 retire,
  output logic [1:0]           retire_ctx,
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
    logic        busy;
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

  localparam int LATENCY = 6;

  typedef struct packed {
    context_t [CONTEXTS-1:0] ctx;
    flight_t  [LATENCY-1:0]  flight;
  } issue_state_t;

  typedef struct packed {
    req_kind_t   kind;
    logic [3:0]  gen;
    logic [2:0]  slot;
    logic [15:0] evt;
    logic [2:0]  vtx;
    logic [7:0]  trk;
  } head_t;

  typedef struct packed {
    logic                        active;
    logic                        phase_zero;
    logic                        done;
    logic [RESULT_AW:0]          result_used;
    logic [CONTEXTS-1:0]         head_valid;
    logic [CONTEXTS-1:0]         head_ecc;
    logic [CONTEXTS-1:0]         pending;
    logic [CONTEXTS-1:0]         abort_toggle;
    logic [CONTEXTS-1:0][3:0]    abort_gen;
    head_t [CONTEXTS-1:0]        head;
  } issue_in_t;

  typedef struct packed {
    issue_state_t        next;
    logic [CONTEXTS-1:0] pop;
    logic [CONTEXTS-1:0] load;
    logic                issue;
    logic [1:0]          issue_ctx;
    logic                forward;
    logic                retire;
    logic [1:0]          retire_ctx;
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
  // Context a goes before context b: older event, then more tracks left, then the
  // lower number, which the caller gives as a.
  function automatic logic goes_first(logic [15:0] a_evt, logic [7:0] a_left,
                                      logic [15:0] b_evt, logic [7:0] b_left);
    if (a_evt != b_evt) return evt_older(a_evt, b_evt);
    return a_left >= b_left;
  endfunction

  // NEXT STATE
  function automatic issue_out_t issue_step(issue_state_t s, issue_in_t in);
    issue_out_t   o;
    issue_state_t n;
    flight_t      returning;
    logic [CONTEXTS-1:0] busy_now;
    logic [CONTEXTS-1:0] captured;
    logic [CONTEXTS-1:0] eligible;
    logic [4:0]   reserved;
    logic         room;
    logic         best_valid;
    logic [1:0]   best;

    o = '0;
    n = s;
    returning = s.flight[LATENCY-1];
    for (int i = LATENCY - 1; i > 0; i--) n.flight[i] = s.flight[i-1];
    n.flight[0] = '0;

    // Link down
    if (!in.active) begin
      n = '0;
      o.next = n;
      return o;
    end

    // Result queue room, counting every live update in flight
    reserved = 5'(in.result_used);
    for (int i = 0; i < LATENCY; i++)
      if (s.flight[i].valid && !s.flight[i].kill) reserved = reserved + 5'd1;
    room = reserved + 5'd2 <= 5'(RESULT_DEPTH);

    // Returning update
    for (int c = 0; c < CONTEXTS; c++)
      busy_now[c] = s.ctx[c].busy && !(returning.valid && returning.ctx == c[1:0]);
    if (returning.valid) begin
      n.ctx[returning.ctx].busy = 1'b0;
      if (!returning.kill && in.done) begin
        o.retire = 1'b1;
        o.retire_ctx = returning.ctx;
        n.ctx[returning.ctx].completed = s.ctx[returning.ctx].completed + 8'd1;
        o.res_write = 1'b1;
        o.res_kind = RES_UPDATE_DONE;
        o.res_ctx = returning.ctx;
        o.res_gen = s.ctx[returning.ctx].gen;
        o.res_slot = s.ctx[returning.ctx].slot;
        o.res_vtx = s.ctx[returning.ctx].vtx;
        o.res_trk = returning.trk;
        o.res_ecc = s.ctx[returning.ctx].ecc;
        o.res_source = 2'd1;
      end
    end

    // Per context
    for (int c = 0; c < CONTEXTS; c++) begin
      head_t h;
      logic  fresh_open;
      h = in.head[c];
      captured[c] = in.abort_toggle[c] != s.ctx[c].toggle_seen;
      eligible[c] = 1'b0;
      fresh_open = h.kind == REQ_OPEN && !s.ctx[c].aborted[h.gen];

      if (captured[c]) begin
        n.ctx[c].toggle_seen = in.abort_toggle[c];
        n.ctx[c].aborted[in.abort_gen[c]] = 1'b1;
        n.ctx[c].mode = ENDING;
        n.ctx[c].end_kind = RES_ABORTED;
        n.ctx[c].end_gen = in.abort_gen[c];
        for (int i = 0; i < LATENCY; i++)
          if (n.flight[i].valid && n.flight[i].ctx == c[1:0]) n.flight[i].kill = 1'b1;

      end else if (s.ctx[c].mode == IDLE) begin
        if (in.head_valid[c]) begin
          o.pop[c] = 1'b1;
          if (in.head_ecc[c]) begin
            n.ctx[c].ecc = 1'b1;
          end else if (fresh_open) begin
            o.load[c] = 1'b1;
            n.ctx[c].mode = OPEN;
            n.ctx[c].gen = h.gen;
            n.ctx[c].evt = h.evt;
            n.ctx[c].slot = h.slot;
            n.ctx[c].vtx = h.vtx;
            n.ctx[c].left = h.trk;
            n.ctx[c].completed = '0;
            n.ctx[c].quiet = '0;
            n.ctx[c].aborted = '0;
          end
        end

      end else if (s.ctx[c].mode == OPEN) begin
        n.ctx[c].quiet = in.pending[c] ? '0 : s.ctx[c].quiet + 10'd1;

        if (in.head_valid[c]) begin
          if (in.head_ecc[c]) begin
            o.pop[c] = 1'b1;
            n.ctx[c].ecc = 1'b1;
          end else if (h.kind == REQ_OPEN && h.gen == s.ctx[c].gen) begin
            o.pop[c] = 1'b1;
          end else if (h.kind == REQ_OPEN) begin
            // A new generation takes over only when the old one has nothing in flight
            if (!fresh_open) begin
              o.pop[c] = 1'b1;
            end else if (!s.ctx[c].busy) begin
              o.pop[c] = 1'b1;
              o.load[c] = 1'b1;
              n.ctx[c].gen = h.gen;
              n.ctx[c].evt = h.evt;
              n.ctx[c].slot = h.slot;
              n.ctx[c].vtx = h.vtx;
              n.ctx[c].left = h.trk;
              n.ctx[c].completed = '0;
              n.ctx[c].quiet = '0;
              n.ctx[c].aborted = '0;
            end
          end else if (h.gen != s.ctx[c].gen || h.kind == REQ_NONE) begin
            o.pop[c] = 1'b1;
          end else if (h.kind == REQ_CLOSE) begin
            o.pop[c] = 1'b1;
            n.ctx[c].mode = ENDING;
            n.ctx[c].end_kind = RES_CLOSED;
            n.ctx[c].end_gen = s.ctx[c].gen;
          end else begin
            eligible[c] = in.phase_zero && room && !busy_now[c];
          end
        end

        if (!in.pending[c] && s.ctx[c].quiet == 10'(TIMEOUT_CLOCKS - 1)) begin
          n.ctx[c].mode = ENDING;
          n.ctx[c].end_kind = RES_TIMED_OUT;
          n.ctx[c].end_gen = s.ctx[c].gen;
          for (int i = 0; i < LATENCY; i++)
            if (n.flight[i].valid && n.flight[i].ctx == c[1:0]) n.flight[i].kill = 1'b1;
        end
      end
    end

    // Issue selection
    best_valid = 1'b0;
    best = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible[c] && (!best_valid ||
          goes_first(s.ctx[c].evt, s.ctx[c].left, s.ctx[best].evt, s.ctx[best].left))) begin
        best_valid = 1'b1;
        best = c[1:0];
      end
    end
    if (best_valid) begin
      o.issue = 1'b1;
      o.issue_ctx = best;
      o.forward = o.retire && o.retire_ctx == best;
      o.pop[best] = 1'b1;
      n.ctx[best].busy = 1'b1;
      n.ctx[best].left = (s.ctx[best].left == '0) ? '0 : s.ctx[best].left - 8'd1;
      n.flight[0].valid = 1'b1;
      n.flight[0].kill = 1'b0;
      n.flight[0].ctx = best;
      n.flight[0].trk = in.head[best].trk;
    end

    // Final results, lowest context first, in clocks without an UPDATE_DONE
    if (!o.res_write && room) begin
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (s.ctx[c].mode == ENDING && !s.ctx[c].busy && !captured[c]) begin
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
      for (int c = 0; c < CONTEXTS; c++) begin
        if (o.res_write && o.res_kind != RES_UPDATE_DONE && o.res_ctx == c[1:0]) begin
          n.ctx[c].mode = IDLE;
          n.ctx[c].ecc = 1'b0;
        end
      end
    end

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
    inputs.phase_zero = phase == 2'd0;
    inputs.done = done;
    inputs.result_used = result_used;
    inputs.head_valid = head_valid;
    inputs.head_ecc = head_ecc;
    inputs.pending = pending;
    inputs.abort_toggle = abort_toggle;
    for (int c = 0; c < CONTEXTS; c++) begin
      inputs.abort_gen[c] = abort_gen[c];
      inputs.head[c].kind = head_word[c].kind;
      inputs.head[c].gen = head_word[c].gen;
      inputs.head[c].slot = head_word[c].slot;
      inputs.head[c].evt = head_word[c].evt;
      inputs.head[c].vtx = head_word[c].vtx;
      inputs.head[c].trk = head_word[c].trk;
    end
    step = issue_step(state, inputs);
  end

  always_ff @(posedge clk) begin
    if (rst) state <= '0;
    else state <= step.next;
  end

  // OUTPUTS
  assign pop = step.pop;
  assign load = step.load;
  assign issue = step.issue;
  assign issue_ctx = step.issue_ctx;
  assign forward = step.forward;
  assign retire = step.retire;
  assign retire_ctx = step.retire_ctx;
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

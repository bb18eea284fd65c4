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
  input  req_kind_t            head_kind [CONTEXTS],
  input  logic [3:0]           head_gen [CONTEXTS],
  input  logic [CONTEXTS-1:0]  head_ecc,
  input  logic [7:0]           head_trk,    // head of body_ctx
  input  open_tag_t            head_tag,
  input  logic [CONTEXTS-1:0]  pending,
  input  logic [CONTEXTS-1:0]  abort_toggle,
  input  logic [3:0]           abort_gen [CONTEXTS],

  output logic [CONTEXTS-1:0]  pop,
  output logic [1:0]           body_ctx,    // head body read, issue in phase 0, load otherwise
  output logic                 load,
  output logic                 issue,
  output logic [1:0]           issue_ctx,
  output logic                 forward,
  output logic                 retire,
  output logic [1:0]           retire_ctx,
  output logic [1:0]           state_ctx,   // context state read, issue in phase 0, result otherwise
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

  // An update issued in one slot returns two slots later, so two entries, used in
  // turn from slot to slot, hold every update in flight.
  typedef struct packed {
    logic       valid;
    logic       kill;
    logic [1:0] ctx;
    logic [7:0] trk;
  } flight_t;

  typedef struct packed {
    context_t [CONTEXTS-1:0] ctx;
    flight_t  [1:0]          flight;
    logic                    turn;
  } issue_state_t;

  typedef struct packed {
    logic                        active;
    logic                        phase_zero;
    logic                        done;
    logic [RESULT_AW:0]          result_used;
    logic [CONTEXTS-1:0]         head_valid;
    logic [CONTEXTS-1:0]         head_ecc;
    logic [CONTEXTS-1:0][1:0]    head_kind;
    logic [CONTEXTS-1:0][3:0]    head_gen;
    logic [CONTEXTS-1:0]         pending;
    logic [CONTEXTS-1:0]         abort_toggle;
    logic [CONTEXTS-1:0][3:0]    abort_gen;
  } issue_in_t;

  typedef struct packed {
    issue_state_t        next;
    logic [CONTEXTS-1:0] pop;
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

  // Choices of one clock, made ahead of the step so that the head body read, which
  // follows them, does not feed back into them
  typedef struct packed {
    logic [CONTEXTS-1:0] busy;
    logic [CONTEXTS-1:0] captured;
    logic [CONTEXTS-1:0] fresh_open;
    logic [CONTEXTS-1:0] wants_load;
    logic [CONTEXTS-1:0] eligible;
    logic                room;
    logic                returns;       // a live update returns with its result
    logic                load;
    logic [1:0]          load_ctx;
    logic                issue;
    logic [1:0]          issue_ctx;
    logic                final_write;   // CLOSED, TIMED_OUT or ABORTED
    logic [1:0]          final_ctx;
  } choice_t;

  // PRIORITY
  // Context a goes before context b: older event, then more tracks left. The caller
  // gives the lower context number as a.
  function automatic logic goes_first(logic [15:0] a_evt, logic [7:0] a_left,
                                      logic [15:0] b_evt, logic [7:0] b_left);
    if (a_evt != b_evt) return evt_older(a_evt, b_evt);
    return a_left >= b_left;
  endfunction

  // Both functions take the whole state and inputs and read only part of them
  /* verilator lint_off UNUSEDSIGNAL */

  // CHOICES
  function automatic choice_t issue_choice(issue_state_t s, issue_in_t in);
    choice_t             k;
    flight_t             returning;
    logic [CONTEXTS-1:0] busy_now;
    logic [CONTEXTS-1:0][CONTEXTS-1:0] first;
    logic [4:0]          reserved;

    k = '0;

    // Flight entries are picked with explicit selects and the aborted sets go through
    // one-hot masks. Variable indexes into the packed state mapped about 200 cells larger.
    returning = !in.phase_zero ? '0 : s.turn ? s.flight[1] : s.flight[0];
    k.returns = returning.valid && !returning.kill && in.done;

    reserved = 5'(in.result_used);
    for (int i = 0; i < 2; i++)
      if (s.flight[i].valid && !s.flight[i].kill) reserved = reserved + 5'd1;
    k.room = reserved + 5'd2 <= 5'(RESULT_DEPTH);

    for (int c = 0; c < CONTEXTS; c++) begin
      logic open_update;
      k.busy[c] = (s.flight[0].valid && s.flight[0].ctx == c[1:0]) ||
                  (s.flight[1].valid && s.flight[1].ctx == c[1:0]);
      busy_now[c] = s.turn ? s.flight[0].valid && s.flight[0].ctx == c[1:0]
                           : s.flight[1].valid && s.flight[1].ctx == c[1:0];
      k.captured[c] = in.abort_toggle[c] != s.ctx[c].toggle_seen;
      k.fresh_open[c] = in.head_kind[c] == REQ_OPEN &&
                        (s.ctx[c].aborted & (16'd1 << in.head_gen[c])) == '0;
      k.wants_load[c] = !k.captured[c] && in.head_valid[c] && !in.head_ecc[c] && k.fresh_open[c] &&
                        (s.ctx[c].mode == IDLE ||
                         (s.ctx[c].mode == OPEN && in.head_gen[c] != s.ctx[c].gen && !k.busy[c]));
      open_update = s.ctx[c].mode == OPEN && in.head_valid[c] && !in.head_ecc[c] &&
                    in.head_kind[c] == REQ_UPDATE && in.head_gen[c] == s.ctx[c].gen;
      k.eligible[c] = in.active && in.phase_zero && k.room && !k.captured[c] && !busy_now[c] &&
                      open_update;
    end

    // One load per clock, outside phase 0, where the state RAM takes the returning state
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (in.active && !in.phase_zero && k.wants_load[c]) begin
        k.load = 1'b1;
        k.load_ctx = c[1:0];
      end
    end

    // Each pair is compared once. The choice then runs from the highest context down,
    // as a chain of comparisons with the best so far would.
    first = '0;
    for (int a = 0; a < CONTEXTS; a++)
      for (int b = a + 1; b < CONTEXTS; b++)
        first[a][b] = goes_first(s.ctx[a].evt, s.ctx[a].left, s.ctx[b].evt, s.ctx[b].left);

    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      logic beats;
      beats = !k.issue;
      for (int b = c + 1; b < CONTEXTS; b++)
        if (k.issue && k.issue_ctx == b[1:0]) beats = first[c][b];
      if (k.eligible[c] && beats) begin
        k.issue = 1'b1;
        k.issue_ctx = c[1:0];
      end
    end

    // Final results, lowest context first, in clocks without an UPDATE_DONE. One that
    // carries the context state waits for a clock outside phase 0.
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (in.active && !k.returns && k.room && s.ctx[c].mode == ENDING && !k.busy[c] &&
          !k.captured[c] && (s.ctx[c].end_kind == RES_ABORTED || !in.phase_zero)) begin
        k.final_write = 1'b1;
        k.final_ctx = c[1:0];
      end
    end

    return k;
  endfunction

  // NEXT STATE
  function automatic issue_out_t issue_step(issue_state_t s, issue_in_t in, choice_t k,
                                            logic [7:0] body_trk, open_tag_t tag);
    issue_out_t   o;
    issue_state_t n;
    flight_t      returning;

    o = '0;
    n = s;

    // Link down
    if (!in.active) begin
      n = '0;
      o.next = n;
      return o;
    end

    returning = s.turn ? s.flight[1] : s.flight[0];
    if (in.phase_zero) begin
      if (s.turn) n.flight[1] = '0;
      else n.flight[0] = '0;
      n.turn = !s.turn;
    end

    // Returning update
    if (k.returns) begin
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
      if (k.captured[c]) begin
        n.ctx[c].toggle_seen = in.abort_toggle[c];
        n.ctx[c].aborted = s.ctx[c].aborted | (16'd1 << in.abort_gen[c]);
        n.ctx[c].mode = ENDING;
        n.ctx[c].end_kind = RES_ABORTED;
        n.ctx[c].end_gen = in.abort_gen[c];
        for (int i = 0; i < 2; i++)
          if (n.flight[i].valid && n.flight[i].ctx == c[1:0]) n.flight[i].kill = 1'b1;

      end else if (k.wants_load[c]) begin
        n.ctx[c].quiet = '0;
        if (k.load && k.load_ctx == c[1:0]) begin
          o.pop[c] = 1'b1;
          n.ctx[c].mode = OPEN;
          n.ctx[c].gen = in.head_gen[c];
          n.ctx[c].evt = tag.evt;
          n.ctx[c].slot = tag.slot;
          n.ctx[c].vtx = tag.vtx;
          n.ctx[c].left = body_trk;
          n.ctx[c].completed = '0;
          n.ctx[c].aborted = '0;
        end

      end else if (s.ctx[c].mode == IDLE) begin
        if (in.head_valid[c]) begin
          o.pop[c] = 1'b1;
          if (in.head_ecc[c]) n.ctx[c].ecc = 1'b1;
        end

      end else if (s.ctx[c].mode == OPEN) begin
        n.ctx[c].quiet = in.pending[c] ? '0 : s.ctx[c].quiet + 10'd1;

        if (in.head_valid[c]) begin
          if (in.head_ecc[c]) begin
            o.pop[c] = 1'b1;
            n.ctx[c].ecc = 1'b1;
          end else if (in.head_kind[c] == REQ_OPEN) begin
            // A new generation waits until the old one has nothing in flight
            if (!k.fresh_open[c] || in.head_gen[c] == s.ctx[c].gen) o.pop[c] = 1'b1;
          end else if (in.head_gen[c] != s.ctx[c].gen || in.head_kind[c] == REQ_NONE) begin
            o.pop[c] = 1'b1;
          end else if (in.head_kind[c] == REQ_CLOSE) begin
            o.pop[c] = 1'b1;
            n.ctx[c].mode = ENDING;
            n.ctx[c].end_kind = RES_CLOSED;
            n.ctx[c].end_gen = s.ctx[c].gen;
          end
        end

        if (!in.pending[c] && s.ctx[c].quiet == 10'(TIMEOUT_CLOCKS - 1)) begin
          n.ctx[c].mode = ENDING;
          n.ctx[c].end_kind = RES_TIMED_OUT;
          n.ctx[c].end_gen = s.ctx[c].gen;
          for (int i = 0; i < 2; i++)
            if (n.flight[i].valid && n.flight[i].ctx == c[1:0]) n.flight[i].kill = 1'b1;
        end
      end
    end

    // Issue
    if (k.issue) begin
      o.issue = 1'b1;
      o.issue_ctx = k.issue_ctx;
      o.forward = k.returns && returning.ctx == k.issue_ctx;
      for (int i = 0; i < 2; i++) begin
        if (s.turn == i[0]) begin
          n.flight[i].valid = 1'b1;
          n.flight[i].kill = 1'b0;
          n.flight[i].ctx = k.issue_ctx;
          n.flight[i].trk = body_trk;
        end
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (k.issue_ctx == c[1:0]) begin
          o.pop[c] = 1'b1;
          n.ctx[c].left = (s.ctx[c].left == '0) ? '0 : s.ctx[c].left - 8'd1;
        end
      end
    end

    // Final result
    for (int c = 0; c < CONTEXTS; c++) begin
      if (k.final_write && k.final_ctx == c[1:0]) begin
        o.res_write = 1'b1;
        o.res_kind = s.ctx[c].end_kind;
        o.res_ctx = c[1:0];
        o.res_gen = s.ctx[c].end_gen;
        o.res_ecc = s.ctx[c].ecc;
        if (s.ctx[c].end_kind != RES_ABORTED) begin
          o.res_slot = s.ctx[c].slot;
          o.res_vtx = s.ctx[c].vtx;
          o.res_trk = s.ctx[c].completed;
          o.res_source = 2'd2;
        end
        n.ctx[c].mode = IDLE;
        n.ctx[c].ecc = 1'b0;
      end
    end

    o.next = n;
    return o;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // STATE
  issue_state_t state;
  issue_in_t    inputs;
  choice_t      choice;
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
      inputs.head_kind[c] = head_kind[c];
      inputs.head_gen[c] = head_gen[c];
      inputs.abort_gen[c] = abort_gen[c];
    end
  end

  assign choice = issue_choice(state, inputs);
  assign step = issue_step(state, inputs, choice, head_trk, head_tag);

  always_ff @(posedge clk) begin
    if (rst) state <= '0;
    else state <= step.next;
  end

  // OUTPUTS
  assign body_ctx = inputs.phase_zero ? choice.issue_ctx : choice.load_ctx;
  assign state_ctx = inputs.phase_zero ? choice.issue_ctx : choice.final_ctx;
  assign load = choice.load;
  assign pop = step.pop;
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

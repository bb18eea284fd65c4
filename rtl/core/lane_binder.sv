// Binds vertices to lane contexts and routes their requests and results.
module lane_binder
  import lane_queue_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Work from the core
  input  logic                in_valid,
  output logic                in_ready,
  input  lane_work_t          in,
  input  logic                abort_valid,
  input  logic [2:0]          abort_slot,

  // Results to the core
  output logic                out_valid,
  input  logic                out_ready,
  output lane_tagged_t        out,

  // Status
  output logic [LANES-1:0]    lane_up,
  output logic                drop_work,
  output logic                drop_result,

  // Lanes
  input  logic [LANES-1:0]    up,
  input  logic [CONTEXTS-1:0] ctx_full [LANES],
  input  logic [CONTEXTS-1:0] ctx_empty [LANES],
  output logic [LANES-1:0]    req_valid,
  output lane_req_t           req [LANES],
  output logic [LANES-1:0]    lane_abort_valid,
  input  logic [LANES-1:0]    lane_abort_ready,
  output logic [1:0]          lane_abort_ctx [LANES],
  output logic [3:0]          lane_abort_gen [LANES],
  input  logic [LANES-1:0]    res_valid,
  output logic [LANES-1:0]    res_ready,
  input  lane_res_t           res [LANES]
);

  localparam int ENTRIES = LANES * CONTEXTS;

  // TYPES
  typedef enum logic [1:0] {
    FREE     = 2'd0,
    BOUND    = 2'd1,
    ABORTING = 2'd2,
    LOST     = 2'd3
  } mode_t;

  typedef struct packed {
    mode_t      mode;
    logic       sent;        // abort handed to the lane
    logic [3:0] gen;
    logic [2:0] slot;
    logic [2:0] vtx;
    logic [5:0] left;        // updates still to complete
  } entry_t;

  typedef struct packed {
    entry_t [ENTRIES-1:0] entry;
    logic                 out_valid;
    logic [1:0]           turn;
  } binder_state_t;

  typedef struct packed {
    res_kind_t  kind;
    logic [1:0] ctx;
    logic [3:0] gen;
  } result_tag_t;

  typedef struct packed {
    logic                              in_valid;
    req_kind_t                         kind;
    logic [2:0]                        slot;
    logic [2:0]                        vtx;
    logic [7:0]                        trk;
    logic                              abort_valid;
    logic [2:0]                        abort_slot;
    logic                              out_ready;
    logic [LANES-1:0]                  up;
    logic [LANES-1:0][CONTEXTS-1:0]    ctx_full;
    logic [LANES-1:0][CONTEXTS-1:0]    ctx_empty;
    logic [LANES-1:0]                  abort_ready;
    logic [LANES-1:0]                  res_valid;
    result_tag_t [LANES-1:0]           res;
  } binder_in_t;

  typedef struct packed {
    binder_state_t          next;
    logic                   in_ready;
    logic [LANES-1:0]       write;
    logic [1:0]             write_ctx;
    logic [3:0]             write_gen;
    logic [LANES-1:0]       res_ready;
    logic                   load;
    logic                   load_lost;
    logic [1:0]             load_lane;
    logic [1:0]             load_ctx;
    logic [3:0]             load_gen;
    logic [2:0]             load_slot;
    logic [2:0]             load_vtx;
    logic                   drop_work;
    logic                   drop_result;
  } binder_out_t;

  // The helpers and the step function take the whole state and read only part
  // of it, so their arguments have unread bits by design.
  /* verilator lint_off UNUSEDSIGNAL */

  // HELPERS
  // Next context of a lane to hand an abort to, from the state alone
  function automatic logic [2:0] abort_pick(binder_state_t s, int lane);
    for (int c = 0; c < CONTEXTS; c++) begin
      entry_t e;
      e = s.entry[lane * CONTEXTS + c];
      if (e.mode == ABORTING && !e.sent) return {1'b1, 2'(c)};
    end
    return 3'b000;
  endfunction

  // Lowest set bit, as a one-hot vector
  function automatic logic [ENTRIES-1:0] lowest(logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] result;
    logic               seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return result;
  endfunction

  // NEXT STATE
  // Entries are picked by one-hot vectors, so that every entry has its own update logic
  // and the fields of a picked entry are gathered by an AND-OR over the entries.
  function automatic binder_out_t binder_step(binder_state_t s, binder_in_t given);
    binder_out_t        o;
    binder_state_t      n;
    logic [ENTRIES-1:0] lost;
    logic [ENTRIES-1:0] lost_pick;
    logic [LANES-1:0]   lane_pick;
    logic [ENTRIES-1:0] result_pick;
    logic [ENTRIES-1:0] match;
    logic [ENTRIES-1:0] bind_pick;
    logic [ENTRIES-1:0] bindable;
    logic [LANES-1:0]   has_free;
    logic [7:0]         work [LANES];
    logic               can_load;
    logic               found;
    logic [1:0]         pick;
    logic [7:0]         best_work;
    logic [5:0]         size;
    logic [3:0]         bind_gen;
    entry_t             hit;
    result_tag_t        r;

    o = '0;
    n = s;

    // Lanes that went down
    for (int i = 0; i < ENTRIES; i++) begin
      lost[i] = s.entry[i].mode == LOST;
      if (!given.up[i / CONTEXTS] && (s.entry[i].mode == BOUND || s.entry[i].mode == ABORTING))
        n.entry[i].mode = LOST;
    end

    // RESULTS
    can_load = !s.out_valid || given.out_ready;
    if (s.out_valid && given.out_ready) n.out_valid = 1'b0;

    lost_pick = can_load ? lowest(lost) : '0;

    found = 1'b0;
    pick = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      logic [1:0] lane;
      lane = s.turn + 2'(k);
      if (given.res_valid[lane]) begin
        found = 1'b1;
        pick = lane;
      end
    end
    lane_pick = '0;
    if (can_load && lost == '0 && found) lane_pick[pick] = 1'b1;

    r = given.res[pick];
    for (int i = 0; i < ENTRIES; i++)
      result_pick[i] = lane_pick[i / CONTEXTS] && r.ctx == 2'(i % CONTEXTS);

    hit = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (result_pick[i] || lost_pick[i]) hit = hit | s.entry[i];

    if (lost_pick != '0) begin
      o.load = 1'b1;
      o.load_lost = 1'b1;
      n.out_valid = 1'b1;
      for (int i = 0; i < ENTRIES; i++)
        if (lost_pick[i]) begin
          o.load_lane = 2'(i / CONTEXTS);
          o.load_ctx = 2'(i % CONTEXTS);
          n.entry[i].mode = FREE;
        end
    end else if (lane_pick != '0) begin
      o.res_ready = lane_pick;
      n.turn = pick + 2'd1;
      o.load_lane = pick;
      o.load_ctx = r.ctx;
      if ((hit.mode == BOUND || hit.mode == ABORTING) && hit.gen == r.gen) begin
        o.load = 1'b1;
        n.out_valid = 1'b1;
        for (int i = 0; i < ENTRIES; i++)
          if (result_pick[i])
            case (r.kind)
              RES_UPDATE_DONE: if (hit.left != '0) n.entry[i].left = hit.left - 6'd1;
              RES_ABORTED:     n.entry[i].mode = FREE;
              default:         if (hit.mode == BOUND) n.entry[i].mode = FREE;
            endcase
      end else begin
        o.drop_result = 1'b1;
      end
    end
    o.load_gen = hit.gen;
    o.load_slot = hit.slot;
    o.load_vtx = hit.vtx;

    // WORK
    // At most one bound entry holds a slot and vertex, because an OPEN of a bound pair
    // is dropped
    for (int i = 0; i < ENTRIES; i++)
      match[i] = s.entry[i].mode == BOUND && s.entry[i].slot == given.slot && s.entry[i].vtx == given.vtx;

    hit = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (match[i]) hit = hit | s.entry[i];

    size = (given.trk > 8'd63) ? 6'd63 : 6'(given.trk);

    // Issue slots a lane would need with the new vertex added, max(sum, 2 x largest),
    // because one context can use at most every second slot. The sum wraps at 8 bits.
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] part [CONTEXTS];
      logic [5:0] upper [2];
      logic [5:0] largest;
      logic [7:0] sum;
      for (int c = 0; c < CONTEXTS; c++)
        part[c] = (s.entry[lane * CONTEXTS + c].mode == BOUND) ? s.entry[lane * CONTEXTS + c].left : '0;
      sum = 8'(size) + ((8'(part[0]) + 8'(part[1])) + (8'(part[2]) + 8'(part[3])));
      upper[0] = (part[0] > part[1]) ? part[0] : part[1];
      upper[1] = (part[2] > part[3]) ? part[2] : part[3];
      largest = (upper[0] > upper[1]) ? upper[0] : upper[1];
      if (size > largest) largest = size;
      work[lane] = (sum > {1'b0, largest, 1'b0}) ? sum : {1'b0, largest, 1'b0};
    end

    for (int i = 0; i < ENTRIES; i++)
      bindable[i] = s.entry[i].mode == FREE && given.up[i / CONTEXTS] && given.ctx_empty[i / CONTEXTS][i % CONTEXTS];
    for (int lane = 0; lane < LANES; lane++)
      has_free[lane] = bindable[lane * CONTEXTS +: CONTEXTS] != '0;

    found = 1'b0;
    pick = '0;
    best_work = '1;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (has_free[lane] && (!found || work[lane] <= best_work)) begin
        found = 1'b1;
        best_work = work[lane];
        pick = 2'(lane);
      end
    end
    bind_pick = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic seen;
      seen = 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        bind_pick[lane * CONTEXTS + c] = found && pick == 2'(lane) && bindable[lane * CONTEXTS + c] && !seen;
        seen = seen || bindable[lane * CONTEXTS + c];
      end
    end
    bind_gen = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (bind_pick[i]) bind_gen = bind_gen | s.entry[i].gen;
    bind_gen = bind_gen + 4'd1;

    if (given.in_valid) begin
      if (given.kind == REQ_OPEN) begin
        if (match != '0) begin
          o.in_ready = 1'b1;
          o.drop_work = 1'b1;
        end else if (found) begin
          o.in_ready = 1'b1;
          o.write[pick] = 1'b1;
          for (int i = 0; i < ENTRIES; i++)
            if (bind_pick[i]) begin
              o.write_ctx = 2'(i % CONTEXTS);
              o.write_gen = bind_gen;
              n.entry[i].mode = BOUND;
              n.entry[i].sent = 1'b0;
              n.entry[i].gen = bind_gen;
              n.entry[i].slot = given.slot;
              n.entry[i].vtx = given.vtx;
              n.entry[i].left = size;
            end
        end

      end else if (match != '0 && given.kind != REQ_NONE) begin
        for (int i = 0; i < ENTRIES; i++)
          if (match[i]) begin
            o.in_ready = given.up[i / CONTEXTS] && !given.ctx_full[i / CONTEXTS][i % CONTEXTS];
            o.write[i / CONTEXTS] = o.in_ready;
            o.write_ctx = 2'(i % CONTEXTS);
          end
        o.write_gen = hit.gen;

      end else begin
        o.in_ready = 1'b1;
        o.drop_work = 1'b1;
      end
    end

    // ABORTS
    if (given.abort_valid)
      for (int i = 0; i < ENTRIES; i++)
        if (n.entry[i].mode == BOUND && n.entry[i].slot == given.abort_slot) begin
          n.entry[i].mode = ABORTING;
          n.entry[i].sent = 1'b0;
        end

    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] next_abort;
      next_abort = abort_pick(s, lane);
      if (next_abort[2] && given.up[lane] && given.abort_ready[lane])
        n.entry[lane * CONTEXTS + 32'(next_abort[1:0])].sent = 1'b1;
    end

    o.next = n;
    return o;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // STATE
  binder_state_t state;
  binder_in_t    inputs;
  binder_out_t   step;

  always_comb begin
    inputs = '0;
    inputs.in_valid = in_valid;
    inputs.kind = in.kind;
    inputs.slot = in.slot;
    inputs.vtx = in.vtx;
    inputs.trk = in.trk;
    inputs.abort_valid = abort_valid;
    inputs.abort_slot = abort_slot;
    inputs.out_ready = out_ready;
    inputs.up = up;
    inputs.abort_ready = lane_abort_ready;
    inputs.res_valid = res_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      inputs.ctx_full[lane] = ctx_full[lane];
      inputs.ctx_empty[lane] = ctx_empty[lane];
      inputs.res[lane].kind = res[lane].kind;
      inputs.res[lane].ctx = res[lane].ctx;
      inputs.res[lane].gen = res[lane].gen;
    end
    step = binder_step(state, inputs);
  end

  always_ff @(posedge clk) begin
    if (rst) state <= '0;
    else state <= step.next;
  end

  // LANE REQUESTS
  assign in_ready = step.in_ready;
  assign req_valid = step.write;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      req[lane].kind = in.kind;
      req[lane].ctx = step.write_ctx;
      req[lane].gen = step.write_gen;
      req[lane].slot = in.slot;
      req[lane].evt = in.evt;
      req[lane].vtx = in.vtx;
      req[lane].trk = in.trk;
      req[lane].payload = in.payload;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] pick;
      pick = abort_pick(state, lane);
      lane_abort_valid[lane] = pick[2] && up[lane];
      lane_abort_ctx[lane] = pick[1:0];
      lane_abort_gen[lane] = state.entry[lane * CONTEXTS + 32'(pick[1:0])].gen;
    end
  end

  assign res_ready = step.res_ready;

  // RESULT REGISTER
  // Context, generation, slot and vertex come from the binding table, and a lost report
  // clears the result fields.
  lane_res_t  picked;
  lane_res_t  out_res;
  res_kind_t  out_kind;
  logic [1:0] out_lane;
  logic       out_lost;
  logic [1:0] out_ctx;
  logic [3:0] out_gen;
  logic [2:0] out_slot;
  logic [2:0] out_vtx;

  assign picked = res[step.load_lane];

  always_ff @(posedge clk) begin
    if (step.load) begin
      out_res <= step.load_lost ? '0 : picked;
      out_kind <= step.load_lost ? RES_ABORTED : picked.kind;
      out_lane <= step.load_lane;
      out_lost <= step.load_lost;
      out_ctx <= step.load_ctx;
      out_gen <= step.load_gen;
      out_slot <= step.load_slot;
      out_vtx <= step.load_vtx;
    end
  end

  always_comb begin
    out.lane = out_lane;
    out.lost = out_lost;
    out.res = out_res;
    out.res.kind = out_kind;
    out.res.ctx = out_ctx;
    out.res.gen = out_gen;
    out.res.slot = out_slot;
    out.res.vtx = out_vtx;
  end

  assign out_valid = state.out_valid;
  assign lane_up = up;
  assign drop_work = step.drop_work;
  assign drop_result = step.drop_result;

endmodule

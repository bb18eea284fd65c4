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
    logic [3:0]             load_entry;   // lane and context of the result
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

  // Issue slots a lane would need with a new vertex of the given size added,
  // max(sum, 2 x largest), because one context can use at most every second slot
  function automatic logic [7:0] lane_work(binder_state_t s, int lane, logic [5:0] size);
    logic [7:0] sum;
    logic [7:0] largest;
    sum = 8'(size);
    largest = 8'(size);
    for (int c = 0; c < CONTEXTS; c++) begin
      entry_t e;
      e = s.entry[lane * CONTEXTS + c];
      if (e.mode == BOUND) begin
        sum = sum + 8'(e.left);
        if (8'(e.left) > largest) largest = 8'(e.left);
      end
    end
    largest = largest << 1;
    return (sum > largest) ? sum : largest;
  endfunction

  // NEXT STATE
  function automatic binder_out_t binder_step(binder_state_t s, binder_in_t given);
    binder_out_t   o;
    binder_state_t n;
    logic          can_load;
    logic          found;
    logic [3:0]    target;
    logic [7:0]    best_work;
    logic [5:0]    size;

    o = '0;
    n = s;

    // Lanes that went down
    for (int i = 0; i < ENTRIES; i++)
      if (!given.up[i / CONTEXTS] && (s.entry[i].mode == BOUND || s.entry[i].mode == ABORTING))
        n.entry[i].mode = LOST;

    // RESULTS
    can_load = !s.out_valid || given.out_ready;
    if (s.out_valid && given.out_ready) n.out_valid = 1'b0;

    if (can_load) begin
      found = 1'b0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (s.entry[i].mode == LOST) begin
          found = 1'b1;
          target = 4'(i);
        end
      end

      if (found) begin
        o.load = 1'b1;
        o.load_lost = 1'b1;
        o.load_entry = target;
        n.entry[target].mode = FREE;
        n.out_valid = 1'b1;
      end else begin
        for (int k = LANES - 1; k >= 0; k--) begin
          logic [1:0] lane;
          lane = s.turn + 2'(k);
          if (given.res_valid[lane]) begin
            found = 1'b1;
            target = {lane, given.res[lane].ctx};
          end
        end

        if (found) begin
          result_tag_t r;
          entry_t      e;
          r = given.res[target[3:2]];
          e = s.entry[target];
          o.res_ready[target[3:2]] = 1'b1;
          n.turn = target[3:2] + 2'd1;
          if ((e.mode == BOUND || e.mode == ABORTING) && e.gen == r.gen) begin
            o.load = 1'b1;
            o.load_entry = target;
            n.out_valid = 1'b1;
            case (r.kind)
              RES_UPDATE_DONE: if (e.left != '0) n.entry[target].left = e.left - 6'd1;
              RES_ABORTED:     n.entry[target].mode = FREE;
              default:         if (e.mode == BOUND) n.entry[target].mode = FREE;
            endcase
          end else begin
            o.drop_result = 1'b1;
          end
        end
      end
    end

    // WORK
    if (given.in_valid) begin
      found = 1'b0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (s.entry[i].mode == BOUND && s.entry[i].slot == given.slot && s.entry[i].vtx == given.vtx) begin
          found = 1'b1;
          target = 4'(i);
        end
      end

      size = (given.trk > 8'd63) ? 6'd63 : 6'(given.trk);

      if (given.kind == REQ_OPEN) begin
        if (found) begin
          o.in_ready = 1'b1;
          o.drop_work = 1'b1;
        end else begin
          best_work = '1;
          for (int lane = LANES - 1; lane >= 0; lane--) begin
            logic [7:0] work;
            logic       has_free;
            logic [1:0] free_ctx;
            work = lane_work(s, lane, size);
            has_free = 1'b0;
            free_ctx = '0;
            for (int c = CONTEXTS - 1; c >= 0; c--) begin
              if (s.entry[lane * CONTEXTS + c].mode == FREE && given.up[lane] && given.ctx_empty[lane][c]) begin
                has_free = 1'b1;
                free_ctx = 2'(c);
              end
            end
            if (has_free && (!found || work <= best_work)) begin
              found = 1'b1;
              best_work = work;
              target = {2'(lane), free_ctx};
            end
          end

          if (found) begin
            o.in_ready = 1'b1;
            o.write[target[3:2]] = 1'b1;
            o.write_ctx = target[1:0];
            o.write_gen = s.entry[target].gen + 4'd1;
            n.entry[target].mode = BOUND;
            n.entry[target].sent = 1'b0;
            n.entry[target].gen = s.entry[target].gen + 4'd1;
            n.entry[target].slot = given.slot;
            n.entry[target].vtx = given.vtx;
            n.entry[target].left = size;
          end
        end

      end else if (found && given.kind != REQ_NONE) begin
        o.in_ready = given.up[target[3:2]] && !given.ctx_full[target[3:2]][target[1:0]];
        o.write[target[3:2]] = o.in_ready;
        o.write_ctx = target[1:0];
        o.write_gen = s.entry[target].gen;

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
      logic [2:0] pick;
      pick = abort_pick(s, lane);
      if (pick[2] && given.up[lane] && given.abort_ready[lane])
        n.entry[lane * CONTEXTS + 32'(pick[1:0])].sent = 1'b1;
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
  lane_tagged_t out_word;

  logic [3:0] loaded_gen;
  logic [2:0] loaded_slot;
  logic [2:0] loaded_vtx;

  assign loaded_gen = state.entry[step.load_entry].gen;
  assign loaded_slot = state.entry[step.load_entry].slot;
  assign loaded_vtx = state.entry[step.load_entry].vtx;

  always_ff @(posedge clk) begin
    if (step.load) begin
      if (step.load_lost) begin
        out_word <= '0;
        out_word.res.kind <= RES_ABORTED;
        out_word.res.gen <= loaded_gen;
        out_word.lost <= 1'b1;
      end else begin
        out_word.res <= res[step.load_entry[3:2]];
        out_word.lost <= 1'b0;
      end
      out_word.lane <= step.load_entry[3:2];
      out_word.res.ctx <= step.load_entry[1:0];
      out_word.res.slot <= loaded_slot;
      out_word.res.vtx <= loaded_vtx;
    end
  end

  assign out_valid = state.out_valid;
  assign out = out_word;
  assign lane_up = up;
  assign drop_work = step.drop_work;
  assign drop_result = step.drop_result;

endmodule

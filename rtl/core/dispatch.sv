// Dispatch of each event's OPEN, UPDATE and CLOSE requests to the lane binder.
module dispatch
  import vtx_pkg::*;
  import seeding_pkg::*;
  import lane_queue_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Candidate lists of the next event
  input  logic                              result_valid,
  output logic                              result_ready,
  /* verilator lint_off UNUSEDSIGNAL */ // overflow flags and the cut field are not needed here
  input  assign_result_t                    result,
  input  logic [EVT_W-1:0]                  result_evt,
  input  lane_fmt_pkg::lane_state_t         result_open_state,
  input  logic [lane_fmt_pkg::CUT_W-1:0]    result_cut,
  input  logic [NUM_SLOTS-1:0]              cancel,

  // Successors of a track
  output logic [NUM_GROUPS-1:0]             next_en,
  output logic [SLOT_W-1:0]                 next_slot [NUM_GROUPS],
  output logic [TRK_W-1:0]                  next_trk [NUM_GROUPS],
  input  link_t [1:0]                       next_trk_in [NUM_GROUPS],
  input  logic [NUM_GROUPS-1:0]             next_double,

  // Track store
  output logic                              store_en,
  output logic [SLOT_W-1:0]                 store_slot,
  output logic [TRK_W-1:0]                  store_trk,
  input  logic                              store_valid,
  input  lane_fmt_pkg::lane_upd_t           store_upd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              store_bad,

  // Lane binder
  output logic                              work_valid,
  input  logic                              work_ready,
  output lane_work_t                        work,

  // Event progress
  output logic                              started,
  output logic                              finished,
  output logic [SLOT_W-1:0]                 event_slot,
  output logic                              error_valid,   // bad track or list, per vertex
  output logic [VTX_W-1:0]                  error_vtx
);

  localparam int WINDOW    = STEPS;
  localparam int OUT_DEPTH = 4;

  // A list entry, the track and the chain it came from
  typedef struct packed {
    logic [TRK_W-1:0] trk;
    logic [1:0]       chain;
  } entry_t;

  // EVENT REGISTERS
  logic                                  active;
  logic [SLOT_W-1:0]                     slot;
  logic [EVT_W-1:0]                      evt;
  lane_fmt_pkg::lane_state_t             beam_state;
  logic [lane_fmt_pkg::CUT_W-1:0]        cut;
  logic [3:0]                            count;
  logic [NUM_VERTICES-1:0][5:0]          offered;
  logic [NUM_VERTICES-1:0][CHAINS-1:0][STEPS-1:0][TRK_W-1:0] head;
  logic [3:0]                            opens;         // OPENs issued
  logic [NUM_VERTICES-1:0]               opened;
  logic [NUM_VERTICES-1:0][5:0]          left;          // UPDATEs still to issue
  logic [NUM_VERTICES-1:0]               closed;        // CLOSE issued
  logic                                  cancelled;

  assign cancelled = active && cancel[slot];

  // TRACK WINDOWS
  // Each vertex holds its next three list entries. Issuing an entry reads that track's
  // successors, and two clocks later the entry three places on joins the window, so one
  // vertex alone can issue in every clock.
  entry_t [NUM_VERTICES-1:0][WINDOW-1:0] window;
  logic [NUM_VERTICES-1:0][1:0]          fill;
  logic [NUM_VERTICES-1:0][1:0]          pending;       // successor reads in flight
  logic [3:0]                            setup;         // next vertex to take its heads

  // Successor reads in flight, one a clock
  logic [1:0]        read_stage;
  logic [2:0]        read_vtx [2];
  entry_t            read_entry [2];

  // LIST CONTINUATION
  // The first entries of the chains from a given one on, taken from the heads. A chain
  // entry must lie in the chain's group and above the entry before it.
  function automatic logic in_group(logic [TRK_W-1:0] track, logic group);
    return group ? (track >= 8'(GROUP_TRACKS) && track < 8'(MAX_TRACKS)) : track < 8'(GROUP_TRACKS);
  endfunction

  logic [2:0]                              cont_vtx;
  logic [2:0]                              cont_from;     // first chain, 4 for none
  logic [CHAINS-1:0][STEPS-1:0][TRK_W-1:0] cont_heads;
  entry_t [WINDOW-1:0]                     cont;
  logic [1:0]                              cont_count;
  logic                                    cont_error;

  always_comb begin
    cont_heads = head[cont_vtx];
    cont = '0;
    cont_count = '0;
    cont_error = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      logic ended;
      ended = 32'(cont_from) > c;
      for (int s = 0; s < STEPS; s++) begin
        logic [TRK_W-1:0] track;
        track = cont_heads[c][s];
        if (!ended && cont_count != 2'(WINDOW) && track != NO_TRACK &&
            (!in_group(track, 1'(c % 2)) || (s > 0 && track <= cont_heads[c][s-1]))) begin
          cont_error = 1'b1;
          ended = 1'b1;
        end
        if (track == NO_TRACK) ended = 1'b1;
        if (!ended && cont_count != 2'(WINDOW)) begin
          cont[cont_count] = '{trk: track, chain: 2'(c)};
          cont_count = cont_count + 2'd1;
        end
      end
    end
  end

  // SUCCESSOR RETURN
  // The link of an issued entry tells how far its own chain goes on. Where it stops short
  // of three, the list goes on with the heads of the later chains.
  logic                    returned;
  logic [2:0]              return_vtx;
  entry_t                  return_entry;
  link_t                   link;
  logic [1:0]              own;             // entries after it in its own chain, up to three
  logic                    return_error;
  logic                    extend;          // a new entry joins the window
  entry_t                  extension;

  assign returned     = read_stage[1];
  assign return_vtx   = read_vtx[1];
  assign return_entry = read_entry[1];

  always_comb begin
    link = next_trk_in[return_entry.chain[0]][return_entry.chain[1]];
    own = link.follow;
    return_error = 1'b0;
    if (next_double[return_entry.chain[0]]) begin
      own = '0;
      return_error = 1'b1;
    end else if (own == 2'(STEPS) &&
                 (!in_group(link.third, return_entry.chain[0]) || link.third <= return_entry.trk)) begin
      own = 2'(STEPS - 1);
      return_error = 1'b1;
    end

    extend = 1'b0;
    extension = '0;
    if (own == 2'(STEPS)) begin
      extend = 1'b1;
      extension = '{trk: link.third, chain: return_entry.chain};
    end else if (cont_count > 2'(STEPS - 1) - own) begin
      extend = 1'b1;
      extension = cont[2'(STEPS - 1) - own];
    end
  end

  // The continuation logic serves the window setup at the start of an event and the returns
  // after it, which never meet because no UPDATE is issued before every vertex is set up.
  logic setting_up;
  assign setting_up = active && setup < count;

  always_comb begin
    if (setting_up) begin
      cont_vtx  = setup[2:0];
      cont_from = '0;
    end else begin
      cont_vtx  = return_vtx;
      cont_from = 3'(return_entry.chain) + 3'd1;
    end
  end

  // SEQUENCER
  // OPENs first, most tracks offered first, then in every clock the CLOSE of the lowest
  // vertex with nothing left to send, or else an UPDATE of the vertex with most left. A
  // lower vertex index wins every tie.
  typedef struct packed {
    req_kind_t  kind;
    logic [2:0] vtx;
    logic [7:0] trk;
  } item_t;

  logic [2:0]  inflight;
  logic [2:0]  out_count;
  logic        room_out;
  logic        issue;
  item_t       item;
  logic        opening;
  logic        any_close;
  logic [2:0]  close_vtx;
  logic        any_pick;
  logic [2:0]  pick;
  logic        all_closed;
  logic [NUM_VERTICES-1:0] starved;   // list ran out before its offered count

  assign room_out = 32'(inflight) + 32'(out_count) < OUT_DEPTH;
  assign opening  = opens < count;

  always_comb begin
    logic [5:0] best;
    any_close = 1'b0;
    close_vtx = '0;
    all_closed = 1'b1;
    for (int v = NUM_VERTICES - 1; v >= 0; v--) begin
      if (4'(v) < count) begin
        if (!closed[v]) all_closed = 1'b0;
        if (left[v] == '0 && !closed[v]) begin
          any_close = 1'b1;
          close_vtx = 3'(v);
        end
      end
    end

    any_pick = 1'b0;
    pick = '0;
    best = '0;
    for (int v = 0; v < NUM_VERTICES; v++) begin
      logic       wanted;
      logic [5:0] amount;
      wanted = 4'(v) < count && (opening ? !opened[v] : left[v] != '0);
      amount = opening ? offered[v] : left[v];
      if (wanted && (!any_pick || amount > best)) begin
        any_pick = 1'b1;
        pick = 3'(v);
        best = amount;
      end
    end

    for (int v = 0; v < NUM_VERTICES; v++)
      starved[v] = active && !setting_up && 4'(v) < count && left[v] != '0 &&
                   fill[v] == '0 && pending[v] == '0;

    issue = 1'b0;
    item = '0;
    if (active && room_out) begin
      if (opening) begin
        issue = 1'b1;
        item.kind = REQ_OPEN;
        item.vtx = pick;
        item.trk = 8'(offered[pick]);
      end else if (any_close) begin
        issue = 1'b1;
        item.kind = REQ_CLOSE;
        item.vtx = close_vtx;
      end else if (any_pick && !setting_up && fill[pick] != '0) begin
        issue = 1'b1;
        item.kind = REQ_UPDATE;
        item.vtx = pick;
        item.trk = window[pick][0].trk;
      end
    end
  end

  logic update;
  assign update = issue && item.kind == REQ_UPDATE;

  assign store_en   = update;
  assign store_slot = slot;
  assign store_trk  = item.trk;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      next_en[g]   = update && window[pick][0].chain[0] == 1'(g);
      next_slot[g] = slot;
      next_trk[g]  = item.trk;
    end
  end

  // OUTPUT QUEUE
  // Requests wait two clocks for their track, then queue in issue order for the binder
  typedef struct packed {
    item_t                      item;
    logic [UPD_KEEP_W-1:0]      upd;
    logic                       bad;
  } out_t;

  item_t [1:0] pipe;
  logic  [1:0] pipe_valid;
  out_t        out_queue [OUT_DEPTH];
  logic [1:0]  out_head;
  logic        out_push;
  logic        out_pop;
  out_t        out_word;
  out_t        out_next;

  assign out_push = pipe_valid[1];
  assign out_pop  = work_valid && work_ready;

  always_comb begin
    out_next.item = pipe[1];
    out_next.upd  = store_upd[lane_fmt_pkg::UPD_W-1:lane_fmt_pkg::CUT_W];
    out_next.bad  = pipe[1].kind == REQ_UPDATE && store_valid && store_bad;
  end

  assign out_word = out_queue[out_head];
  assign work_valid = active && out_count != '0;

  always_comb begin
    lane_fmt_pkg::lane_upd_t upd;
    upd = lane_fmt_pkg::lane_upd_t'({out_word.upd, cut});
    work.kind = out_word.item.kind;
    work.slot = slot;
    work.evt  = evt;
    work.vtx  = out_word.item.vtx;
    work.trk  = out_word.item.trk;
    case (out_word.item.kind)
      REQ_OPEN:   work.payload = state_payload(beam_state);
      REQ_UPDATE: work.payload = upd_payload(upd);
      default:    work.payload = '0;
    endcase
  end

  // PROGRESS
  logic done;
  assign done = active && opens == count && all_closed && out_count == '0 && inflight == '0;
  assign result_ready = !active;
  assign started = result_valid && result_ready && !cancel[result.slot];
  assign finished = done;
  assign event_slot = active ? slot : result.slot;

  always_comb begin
    error_valid = 1'b0;
    error_vtx = '0;
    if (out_pop && out_word.bad) begin
      error_valid = 1'b1;
      error_vtx = out_word.item.vtx;
    end
    if (setting_up && cont_error) begin
      error_valid = 1'b1;
      error_vtx = setup[2:0];
    end
    if (returned && (return_error || (own != 2'(STEPS) && cont_error))) begin
      error_valid = 1'b1;
      error_vtx = return_vtx;
    end
    for (int v = NUM_VERTICES - 1; v >= 0; v--)
      if (starved[v]) begin
        error_valid = 1'b1;
        error_vtx = 3'(v);
      end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      slot        <= '0;
      count       <= '0;
      opens       <= '0;
      opened      <= '0;
      left        <= '0;
      closed      <= '0;
      fill        <= '0;
      pending     <= '0;
      setup       <= '0;
      read_stage  <= '0;
      pipe_valid  <= '0;
      inflight    <= '0;
      out_head    <= '0;
      out_count   <= '0;
    end else begin
      // Event start
      if (started) begin
        active     <= 1'b1;
        slot       <= result.slot;
        evt        <= result_evt;
        beam_state <= result_open_state;
        cut        <= result_cut;
        count      <= result.count;
        offered    <= result.offered;
        head       <= result.head;
        opens      <= '0;
        opened     <= '0;
        closed     <= '0;
        fill       <= '0;
        pending    <= '0;
        setup      <= '0;
        for (int v = 0; v < NUM_VERTICES; v++)
          left[v] <= (4'(v) < result.count) ? result.offered[v] : '0;
      end

      // Successor reads
      read_stage  <= {read_stage[0], update};
      read_vtx[0] <= pick;
      read_vtx[1] <= read_vtx[0];
      read_entry[0] <= window[pick][0];
      read_entry[1] <= read_entry[0];

      if (active) begin
        // Window of one vertex set up a clock, then issues and returns
        if (setting_up) begin
          setup <= setup + 4'd1;
          window[setup[2:0]] <= cont;
          fill[setup[2:0]] <= cont_count;
        end

        for (int v = 0; v < NUM_VERTICES; v++) begin
          logic                  pop;
          logic                  push;
          logic [1:0]            kept;
          entry_t [WINDOW-1:0]   next_window;
          pop  = update && pick == 3'(v);
          push = returned && extend && return_vtx == 3'(v);
          next_window = window[v];
          kept = fill[v];
          if (pop) begin
            next_window = {entry_t'('0), window[v][WINDOW-1:1]};
            kept = kept - 2'd1;
          end
          if (push) begin
            next_window[kept] = extension;
            kept = kept + 2'd1;
          end
          if (pop || push) begin
            window[v] <= next_window;
            fill[v] <= kept;
          end
          pending[v] <= pending[v] + 2'(pop) - 2'(returned && return_vtx == 3'(v));

          // A vertex whose lists ran short gives up its remaining updates
          if (starved[v]) left[v] <= '0;
        end

        if (issue) begin
          case (item.kind)
            REQ_OPEN: begin
              opens <= opens + 4'd1;
              opened[item.vtx] <= 1'b1;
            end
            REQ_CLOSE:  closed[item.vtx] <= 1'b1;
            default:    left[item.vtx] <= left[item.vtx] - 6'd1;
          endcase
        end
      end

      // Output pipeline and queue
      pipe_valid <= {pipe_valid[0], issue};
      pipe <= {pipe[0], item};
      inflight <= inflight + 3'(issue) - 3'(pipe_valid[1]);
      if (out_push) out_queue[2'(out_head + 2'(out_count))] <= out_next;
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
      if (out_pop) out_head <= out_head + 2'd1;

      if (done) active <= 1'b0;

      if (cancelled) begin
        active     <= 1'b0;
        pipe_valid <= '0;
        inflight   <= '0;
        out_count  <= '0;
        read_stage <= '0;
      end
    end
  end

endmodule

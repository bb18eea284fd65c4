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
  input  logic                              abort_valid,
  input  logic [SLOT_W-1:0]                 abort_slot,

  // Successors of a track
  output logic                              next_en,
  output logic [SLOT_W-1:0]                 next_slot,
  output logic [1:0]                        next_track,     // group, half
  output logic [ROW_W-1:0]                  next_row,
  input  link_t [1:0]                       next_trk_in,    // nearest, second
  input  logic                              next_double,

  // Chain heads
  output logic                              head_buffer,
  output logic [VTX_W-1:0]                  head_vtx,
  input  head_t [CHAINS-1:0]                head,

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
  output logic [SLOT_W-1:0]                 error_slot,
  output logic [VTX_W-1:0]                  error_vtx
);

  localparam int WINDOW    = STEPS;
  localparam int OUT_DEPTH = 4;

  // A list entry, the chain (list, group, half) and the row of its track
  typedef struct packed {
    logic [2:0]       chain;
    logic [ROW_W-1:0] row;
  } entry_t;

  function automatic logic [TRK_W-1:0] track_of(entry_t item);
    return TRK_W'(item.row) + (item.chain[1] ? TRK_W'(GROUP_TRACKS) : '0) +
           (item.chain[0] ? TRK_W'(HALF_TRACKS) : '0);
  endfunction

  // EVENT REGISTERS
  logic                                  active;
  logic [SLOT_W-1:0]                     slot;
  lane_fmt_pkg::lane_state_t             beam_state;
  logic                                  tag;           // alternates from event to event
  logic [3:0]                            count;
  logic [NUM_VERTICES-1:0][5:0]          offered;
  logic                                  buffer;
  logic [3:0]                            opens;         // OPENs issued
  logic [NUM_VERTICES-1:0]               opened;
  logic [NUM_VERTICES-1:0][5:0]          left;          // UPDATEs still to issue
  logic [NUM_VERTICES-1:0]               closed;        // CLOSE issued
  logic                                  cancelled;

  // Tail event, whose last requests still drain behind the event that issues
  logic                                  tail;
  logic                                  tail_tag;
  logic [SLOT_W-1:0]                     tail_slot;
  logic [1:0][SLOT_W-1:0]                tag_slot;
  logic [1:0][EVT_W-1:0]                 tag_evt;
  logic [1:0][lane_fmt_pkg::CUT_W-1:0]   tag_cut;
  logic [1:0]                            killed;        // cancelled, requests dropped unsent
  logic [1:0]                            held;          // requests of a tag in flight
  logic                                  open_held;
  logic                                  issued_all;
  logic                                  handoff;
  logic                                  tail_cancelled;

  // TRACK WINDOWS
  // Each vertex holds its next three list entries. Issuing an entry reads that track's
  // successors, and two clocks later the entry three places on joins the window, so one
  // vertex alone can issue in every clock. The entries sit in four slot memories by vertex,
  // and a vertex's entries run from its head slot on, modulo four.
  entry_t [3:0]                          slot_read;
  logic [NUM_VERTICES-1:0][1:0]          front;         // head slot
  logic [NUM_VERTICES-1:0][1:0]          fill;
  logic [NUM_VERTICES-1:0][1:0]          pending;       // successor reads in flight
  logic [3:0]                            setup;         // next vertex to take its heads
  entry_t                                first;         // head entry of the picked vertex

  // Successor reads in flight, one a clock
  logic [1:0]        read_stage;
  logic [2:0]        read_vtx [2];
  entry_t            read_entry [2];

  // LIST CONTINUATION
  // The first entries of the chains from a given one on, taken from the heads. A head row
  // outside its half is reported and used as it is.
  logic [2:0]                              cont_vtx;
  logic [3:0]                              cont_from;     // first chain, 8 for none
  entry_t [WINDOW-1:0]                     cont;
  logic [1:0]                              cont_count;
  logic                                    cont_error;

  assign head_buffer = buffer;
  assign head_vtx    = cont_vtx;

  // Each chain's entries go to the window slots after the entries of the chains before it
  always_comb begin
    logic [1:0] taken;
    cont = '0;
    cont_error = 1'b0;
    taken = '0;
    for (int c = 0; c < CHAINS; c++) begin
      logic [1:0] depth;
      depth = (4'(c) >= cont_from) ? head[c].depth : '0;
      for (int q = 0; q < STEPS; q++)
        if (2'(q) < depth && head[c].row[q] >= ROW_W'(HALF_TRACKS)) cont_error = 1'b1;
      for (int s = 0; s < WINDOW; s++)
        for (int q = 0; q <= s; q++)
          if (taken == 2'(s - q) && depth > 2'(q)) cont[s] |= {3'(c), head[c].row[q]};
      taken = (3'(taken) + 3'(depth) > 3'd3) ? 2'd3 : taken + depth;
    end
    cont_count = taken;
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
    link = next_trk_in[return_entry.chain[2]];
    own = link.follow;
    return_error = 1'b0;
    if (next_double) begin
      own = '0;
      return_error = 1'b1;
    end else if (own == 2'(STEPS) &&
                 (link.third >= ROW_W'(HALF_TRACKS) || link.third <= return_entry.row)) begin
      own = 2'(STEPS - 1);
      return_error = 1'b1;
    end

    extend = 1'b0;
    extension = '0;
    if (own == 2'(STEPS)) begin
      extend = 1'b1;
      extension = '{chain: return_entry.chain, row: link.third};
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
      cont_from = 4'(return_entry.chain) + 4'd1;
    end
  end

  // SEQUENCER
  // OPENs first, most tracks offered first, then in every clock the CLOSE of the lowest
  // vertex with nothing left to send, or else an UPDATE of the vertex with most left. A
  // lower vertex index wins every tie.
  typedef struct packed {
    logic       tag;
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
  end

  always_comb begin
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

    for (int v = 0; v < NUM_VERTICES; v++)
      starved[v] = active && !setting_up && 4'(v) < count && left[v] != '0 &&
                   fill[v] == '0 && pending[v] == '0;

    issue = 1'b0;
    item = '0;
    item.tag = tag;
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
        item.trk = track_of(first);
      end
    end
  end

  logic update;
  assign update = issue && item.kind == REQ_UPDATE;

  assign store_en   = update;
  assign store_slot = slot;
  assign store_trk  = item.trk;

  assign next_en    = update;
  assign next_slot  = slot;
  assign next_track = first.chain[1:0];
  assign next_row   = first.row;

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
  logic [OUT_DEPTH-1:0] queue_tag;    // copies in flip-flops, so the queue stays in LUT RAM
  logic [OUT_DEPTH-1:0] queue_open;
  logic [1:0]  out_head;
  logic        out_push;
  logic        out_pop;
  out_t        out_word;
  out_t        out_next;

  assign out_push = pipe_valid[1];
  assign out_pop  = out_count != '0 && (killed[out_word.item.tag] || work_ready);

  always_comb begin
    out_next.item = pipe[1];
    out_next.upd  = store_upd[lane_fmt_pkg::UPD_W-1:lane_fmt_pkg::CUT_W];
    out_next.bad  = pipe[1].kind == REQ_UPDATE && store_valid && store_bad;
  end

  assign out_word = out_queue[out_head];
  assign work_valid = out_count != '0 && !killed[out_word.item.tag];

  always_comb begin
    lane_fmt_pkg::lane_upd_t upd;
    upd = lane_fmt_pkg::lane_upd_t'({out_word.upd, tag_cut[out_word.item.tag]});
    work.kind = out_word.item.kind;
    work.slot = tag_slot[out_word.item.tag];
    work.evt  = tag_evt[out_word.item.tag];
    work.vtx  = out_word.item.vtx;
    work.trk  = out_word.item.trk;
    case (out_word.item.kind)
      REQ_OPEN:   work.payload = state_payload(beam_state);
      REQ_UPDATE: work.payload = upd_payload(upd);
      default:    work.payload = '0;
    endcase
  end

  // SLOT MEMORIES
  // A setup writes slots 0 to 2 of its vertex, a return writes the slot after the vertex's
  // last entry, and the two never meet.
  logic [1:0] push_slot;

  assign push_slot = front[return_vtx] + fill[return_vtx];

  for (genvar j = 0; j < 4; j++) begin : g_slots
    entry_t     entries [NUM_VERTICES];
    logic       write;
    logic [2:0] write_vtx;
    entry_t     write_entry;

    assign write       = (setting_up && j < WINDOW) || (returned && extend && push_slot == 2'(j));
    assign write_vtx   = setting_up ? setup[2:0] : return_vtx;
    assign write_entry = setting_up ? cont[j % WINDOW] : extension;

    always_ff @(posedge clk) begin
      if (write) entries[write_vtx] <= write_entry;
    end

    assign slot_read[j] = entries[pick];
  end

  assign first = slot_read[front[pick]];

  // EVENT OVERLAP
  // Once the last request of an event is issued, the event becomes the tail while its last
  // requests drain, and the next event starts issuing behind them. A tag per request picks its
  // slot, number and cut. OPENs read the beam state of the event that is issuing, so the next
  // event waits while an OPEN is in flight, which only happens for events of a few requests.
  always_comb begin
    held = '0;
    open_held = 1'b0;
    for (int p = 0; p < 2; p++)
      if (pipe_valid[p]) begin
        held[pipe[p].tag] = 1'b1;
        if (pipe[p].kind == REQ_OPEN) open_held = 1'b1;
      end
    for (int q = 0; q < OUT_DEPTH; q++)
      if (3'(2'(2'(q) - out_head)) < out_count) begin
        held[queue_tag[q]] = 1'b1;
        if (queue_open[q]) open_held = 1'b1;
      end
  end

  assign issued_all     = active && opens == count && all_closed;
  assign handoff        = issued_all && !tail && !cancelled;
  assign finished       = tail && !held[tail_tag] && !tail_cancelled;
  assign tail_cancelled = tail && cancel[tail_slot];
  assign cancelled      = active && cancel[slot];

  assign result_ready = !open_held && !held[!tag] && !finished &&
                        (tail ? !active && tail_tag == tag : !active || issued_all);
  assign started      = result_valid && result_ready && !cancel[result.slot];
  assign event_slot   = finished ? tail_slot : result.slot;

  always_comb begin
    error_valid = 1'b0;
    error_slot = slot;
    error_vtx = '0;
    if (work_valid && work_ready && out_word.bad) begin
      error_valid = 1'b1;
      error_slot = tag_slot[out_word.item.tag];
      error_vtx = out_word.item.vtx;
    end
    if (setting_up && cont_error) begin
      error_valid = 1'b1;
      error_slot = slot;
      error_vtx = setup[2:0];
    end
    if (returned && (return_error || (own != 2'(STEPS) && cont_error))) begin
      error_valid = 1'b1;
      error_slot = slot;
      error_vtx = return_vtx;
    end
    for (int v = NUM_VERTICES - 1; v >= 0; v--)
      if (starved[v]) begin
        error_valid = 1'b1;
        error_slot = slot;
        error_vtx = 3'(v);
      end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      tag         <= 1'b0;
      tail        <= 1'b0;
      killed      <= '0;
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
      // Aborts
      // cancel rises a clock after the binder takes the abort, so the abort itself kills the
      // tags of its slot. Otherwise one request of the slot passes after the abort and can bind
      // a context that nothing aborts. A free tag whose old slot matches is cleared again when
      // it is next taken.
      for (int k = 0; k < 2; k++)
        if (abort_valid && abort_slot == tag_slot[k]) killed[k] <= 1'b1;

      // Event start
      if (started) begin
        active         <= 1'b1;
        tag            <= !tag;
        slot           <= result.slot;
        beam_state     <= result_open_state;
        tag_slot[!tag] <= result.slot;
        tag_evt[!tag]  <= result_evt;
        tag_cut[!tag]  <= result_cut;
        killed[!tag]   <= abort_valid && abort_slot == result.slot;
        count          <= result.count;
        offered        <= result.offered;
        buffer         <= result.buffer;
        opens          <= '0;
        opened         <= '0;
        closed         <= '0;
        fill           <= '0;
        pending        <= '0;
        setup          <= '0;
        for (int v = 0; v < NUM_VERTICES; v++)
          left[v] <= (4'(v) < result.count) ? result.offered[v] : '0;
      end

      // Successor reads
      read_stage  <= {read_stage[0], update};
      read_vtx[0] <= pick;
      read_vtx[1] <= read_vtx[0];
      read_entry[0] <= first;
      read_entry[1] <= read_entry[0];

      if (active && !started) begin
        // Window of one vertex set up a clock, then issues and returns
        if (setting_up) begin
          setup <= setup + 4'd1;
          front[setup[2:0]] <= '0;
          fill[setup[2:0]] <= cont_count;
        end

        for (int v = 0; v < NUM_VERTICES; v++) begin
          logic pop;
          logic push;
          pop  = update && pick == 3'(v);
          push = returned && extend && return_vtx == 3'(v);
          if (pop) front[v] <= front[v] + 2'd1;
          if (pop != push) fill[v] <= push ? fill[v] + 2'd1 : fill[v] - 2'd1;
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
      if (out_push) begin
        out_queue[2'(out_head + 2'(out_count))]  <= out_next;
        queue_tag[2'(out_head + 2'(out_count))]  <= pipe[1].tag;
        queue_open[2'(out_head + 2'(out_count))] <= pipe[1].kind == REQ_OPEN;
      end
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
      if (out_pop) out_head <= out_head + 2'd1;

      // Tail and cancels
      if (handoff) begin
        tail      <= 1'b1;
        tail_tag  <= tag;
        tail_slot <= slot;
        if (!started) active <= 1'b0;
      end
      if (finished) tail <= 1'b0;

      if (tail_cancelled) begin
        tail             <= 1'b0;
        killed[tail_tag] <= 1'b1;
      end
      if (cancelled) begin
        if (!started) active <= 1'b0;
        killed[tag] <= 1'b1;
        read_stage  <= '0;
      end
    end
  end

endmodule

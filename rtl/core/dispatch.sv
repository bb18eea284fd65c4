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
  input  logic [1:0][STEPS-1:0][TRK_W-1:0]  next_trk_in [NUM_GROUPS],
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

  localparam int QUEUE  = 8;
  localparam int OUT_DEPTH = 4;

  // EVENT REGISTERS
  logic                                  active;
  logic [SLOT_W-1:0]                     slot;
  logic [EVT_W-1:0]                      evt;
  lane_fmt_pkg::lane_state_t             open_state;
  logic [lane_fmt_pkg::CUT_W-1:0]        cut;
  logic [3:0]                            count;
  logic [NUM_VERTICES-1:0][5:0]          offered;
  logic [NUM_VERTICES-1:0][CHAINS-1:0][STEPS-1:0][TRK_W-1:0] head;
  logic [NUM_VERTICES-1:0][2:0]          open_order;
  logic [3:0]                            opens;         // OPENs issued
  logic [NUM_VERTICES-1:0][5:0]          left;          // UPDATEs still to issue
  logic [NUM_VERTICES-1:0]               closed;        // CLOSE issued
  logic                                  cancelled;

  assign cancelled = active && cancel[slot];

  // OPEN ORDER
  // Most tracks offered first, lower vertex index on a tie
  logic [NUM_VERTICES-1:0][2:0] rank;

  always_comb begin
    for (int v = 0; v < NUM_VERTICES; v++) begin
      rank[v] = '0;
      for (int u = 0; u < NUM_VERTICES; u++)
        if (u != v && 4'(u) < result.count &&
            (result.offered[u] > result.offered[v] || (result.offered[u] == result.offered[v] && u < v)))
          rank[v] = rank[v] + 3'd1;
    end
  end

  // TRACK QUEUES
  logic [NUM_VERTICES-1:0][QUEUE-1:0][TRK_W-1:0] queue;
  logic [NUM_VERTICES-1:0][2:0]                  queue_head;
  logic [NUM_VERTICES-1:0][3:0]                  queue_count;

  // Fetch state of each vertex: chain in offer order, whether its heads have been taken,
  // the last track queued, tracks queued, and a successor read in flight
  logic [NUM_VERTICES-1:0][2:0]       chain;
  logic [NUM_VERTICES-1:0]            chain_started;
  logic [NUM_VERTICES-1:0][TRK_W-1:0] last;
  logic [NUM_VERTICES-1:0][5:0]       queued;
  logic [NUM_VERTICES-1:0]            waiting;

  // Successor reads in flight, per group
  logic [NUM_GROUPS-1:0][1:0]         read_stage;
  logic [NUM_GROUPS-1:0][1:0][2:0]    read_vtx;

  // FETCH STEP
  logic [NUM_VERTICES-1:0][1:0]       push_count;
  logic [NUM_VERTICES-1:0][2:0][TRK_W-1:0] push_trk;
  logic [NUM_VERTICES-1:0][2:0]       chain_new;
  logic [NUM_VERTICES-1:0]            started_new;
  logic [NUM_VERTICES-1:0][TRK_W-1:0] last_new;
  logic [NUM_VERTICES-1:0]            error_new;
  logic [NUM_VERTICES-1:0]            wants_read;
  logic [NUM_VERTICES-1:0]            returned;
  logic [NUM_GROUPS-1:0]              read_go;
  logic [NUM_GROUPS-1:0][2:0]         read_pick;

  // The chain's group is its low bit, and bit 1 chooses the second-seed links
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic chain_group(logic [2:0] c);
    return c[0];
  endfunction

  // A successor must lie in the chain's group and above the track before it
  function automatic logic plausible(logic [TRK_W-1:0] track, logic [2:0] c, logic [TRK_W-1:0] prior,
                                     logic first);
    logic in_group;
    in_group = c[0] ? (track >= 8'(GROUP_TRACKS) && track < 8'(MAX_TRACKS)) : track < 8'(GROUP_TRACKS);
    return in_group && (first || track > prior);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    read_go = '0;
    read_pick = '0;
    for (int v = 0; v < NUM_VERTICES; v++) begin
      logic [STEPS-1:0][TRK_W-1:0] found;
      logic                        have_found;
      logic [5:0]                  room;
      logic                        ended;
      logic [TRK_W-1:0]            previous;
      room = offered[v] - queued[v];
      ended = 1'b0;
      previous = last[v];
      push_count[v] = '0;
      push_trk[v] = '0;
      chain_new[v] = chain[v];
      started_new[v] = chain_started[v];
      last_new[v] = last[v];
      error_new[v] = 1'b0;
      wants_read[v] = 1'b0;
      returned[v] = 1'b0;
      have_found = 1'b0;
      found = '1;

      for (int g = 0; g < NUM_GROUPS; g++)
        if (read_stage[g][1] && read_vtx[g][1] == 3'(v)) begin
          returned[v] = 1'b1;
          have_found = 1'b1;
          found = next_trk_in[g][chain[v][1]];
          if (next_double[g]) begin
            error_new[v] = 1'b1;
            found = '1;
          end
        end

      if (active && 4'(v) < count && chain[v] < 3'(CHAINS) && queued[v] < offered[v]) begin
        if (!chain_started[v]) begin
          have_found = queue_count[v] <= 4'(QUEUE - STEPS);
          found = head[v][chain[v][1:0]];
        end else if (!waiting[v] && queue_count[v] <= 4'(QUEUE - STEPS)) begin
          wants_read[v] = 1'b1;
        end
      end

      // Queue the tracks found, up to the number offered. The chain ends at the first
      // missing track.
      if (have_found && active && chain[v] < 3'(CHAINS)) begin
        for (int s = 0; s < STEPS; s++) begin
          if (!ended && found[s] != NO_TRACK &&
              !plausible(found[s], chain[v], previous, !chain_started[v] && s == 0))
            error_new[v] = 1'b1;
          if (!ended && found[s] != NO_TRACK && plausible(found[s], chain[v], previous, !chain_started[v] && s == 0) &&
              6'(push_count[v]) < room) begin
            push_trk[v][push_count[v]] = found[s];
            push_count[v] = push_count[v] + 2'd1;
            previous = found[s];
          end else begin
            ended = 1'b1;
          end
        end
        last_new[v] = previous;
        if (ended) begin
          chain_new[v] = chain[v] + 3'd1;
          started_new[v] = 1'b0;
        end else begin
          started_new[v] = 1'b1;
        end
      end
    end

    // One successor read per group, lowest vertex first
    for (int v = NUM_VERTICES - 1; v >= 0; v--)
      if (wants_read[v]) begin
        read_go[chain_group(chain[v])] = 1'b1;
        read_pick[chain_group(chain[v])] = 3'(v);
      end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      next_en[g] = read_go[g];
      next_slot[g] = slot;
      next_trk[g] = last[read_pick[g]];
    end
  end

  // SEQUENCER
  // OPENs in order, then in every clock the CLOSE of the lowest vertex with nothing left
  // to send, or else an UPDATE of the vertex with most left, lower index on a tie.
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
  logic        any_close;
  logic [2:0]  close_vtx;
  logic [2:0]  busiest;
  logic        any_left;
  logic        all_closed;
  logic [NUM_VERTICES-1:0] starved;   // nothing more can be fetched

  assign room_out = 32'(inflight) + 32'(out_count) < OUT_DEPTH;

  always_comb begin
    any_close = 1'b0;
    close_vtx = '0;
    any_left = 1'b0;
    busiest = '0;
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
      if (4'(v) < count && left[v] != '0 && (!any_left || left[v] > left[busiest])) begin
        any_left = 1'b1;
        busiest = 3'(v);
      end
    for (int v = 0; v < NUM_VERTICES; v++)
      starved[v] = queue_count[v] == '0 && !waiting[v] &&
                   (chain[v] >= 3'(CHAINS) || queued[v] >= offered[v]) && push_count[v] == '0;

    issue = 1'b0;
    item = '0;
    if (active && room_out) begin
      if (opens < count) begin
        issue = 1'b1;
        item.kind = REQ_OPEN;
        item.vtx = open_order[opens[2:0]];
        item.trk = 8'(offered[open_order[opens[2:0]]]);
      end else if (any_close) begin
        issue = 1'b1;
        item.kind = REQ_CLOSE;
        item.vtx = close_vtx;
      end else if (any_left && queue_count[busiest] != '0) begin
        issue = 1'b1;
        item.kind = REQ_UPDATE;
        item.vtx = busiest;
        item.trk = queue[busiest][queue_head[busiest]];
      end
    end
  end

  assign store_en   = issue && item.kind == REQ_UPDATE;
  assign store_slot = slot;
  assign store_trk  = item.trk;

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
    if (pipe[1].kind != REQ_UPDATE) out_next.upd = '0;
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
      REQ_OPEN:   work.payload = state_payload(open_state);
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
    for (int v = NUM_VERTICES - 1; v >= 0; v--)
      if (active && (error_new[v] || (starved[v] && left[v] != '0 && 4'(v) < count))) begin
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
      left        <= '0;
      closed      <= '0;
      queue_head  <= '0;
      queue_count <= '0;
      chain       <= '0;
      chain_started <= '0;
      queued      <= '0;
      waiting     <= '0;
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
        open_state <= result_open_state;
        cut        <= result_cut;
        count      <= result.count;
        offered    <= result.offered;
        head       <= result.head;
        opens      <= '0;
        closed     <= '0;
        chain      <= '0;
        chain_started <= '0;
        queued     <= '0;
        waiting    <= '0;
          queue_head <= '0;
        queue_count <= '0;
        for (int v = 0; v < NUM_VERTICES; v++) begin
          open_order[rank[v]] <= 3'(v);
          left[v] <= (4'(v) < result.count) ? result.offered[v] : '0;
        end
      end

      // Successor reads
      for (int g = 0; g < NUM_GROUPS; g++) begin
        read_stage[g] <= {read_stage[g][0], read_go[g]};
        read_vtx[g] <= {read_vtx[g][0], read_pick[g]};
      end

      if (active) begin
        for (int v = 0; v < NUM_VERTICES; v++) begin
          logic [3:0] count_next;
          logic [2:0] tail;
          tail = queue_head[v] + 3'(queue_count[v]);
          for (int s = 0; s < STEPS; s++)
            if (2'(s) < push_count[v]) queue[v][3'(tail + 3'(s))] <= push_trk[v][s];
          count_next = queue_count[v] + 4'(push_count[v]);
          if (issue && item.kind == REQ_UPDATE && item.vtx == 3'(v)) begin
            queue_head[v] <= queue_head[v] + 3'd1;
            count_next = count_next - 4'd1;
          end
          queue_count[v] <= count_next;
          queued[v] <= queued[v] + 6'(push_count[v]);
          chain[v] <= chain_new[v];
          chain_started[v] <= started_new[v];
          last[v] <= last_new[v];
          if (returned[v]) waiting[v] <= 1'b0;
          if (read_go[chain_group(chain[v])] && read_pick[chain_group(chain[v])] == 3'(v) && wants_read[v])
            waiting[v] <= 1'b1;

          // A vertex whose lists ran short gives up its remaining updates
          if (starved[v] && left[v] != '0 && 4'(v) < count) left[v] <= '0;
        end

        if (issue) begin
          case (item.kind)
            REQ_OPEN:   opens <= opens + 4'd1;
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

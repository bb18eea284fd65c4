// Joins the lane frames of one event number into one of six event slots.
module event_builder
  import event_builder_pkg::*;
#(
  parameter int RX_LATENCY = 14           // core clocks from a symbol at the pins to its FIFO word
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [CFG_W-1:0]                cfg_window,
  input  logic [CFG_W-1:0]                cfg_frame_time,
  input  logic [CFG_W-1:0]                cfg_fresh,
  input  logic [CFG_W-1:0]                cfg_rejoin_lapse,
  input  logic [STAMP_W-1:0]              time_now,

  input  logic [LANES-1:0]                lane_valid,
  input  fifo_word_t [LANES-1:0]          lane_word,
  input  logic [LANES-1:0]                lane_double,
  output logic [LANES-1:0]                lane_pop,

  input  logic [GROUPS-1:0]               group_down,
  input  logic [GROUPS-1:0]               rejoin_valid,
  input  logic [GROUPS-1:0]               rejoin_any,
  input  logic [GROUPS-1:0][EVT_W-1:0]    rejoin_evt,
  output logic [EVT_W-1:0]                newest_evt,
  output logic                            newest_fresh,

  output logic [GROUPS-1:0]               trk_valid,
  output logic [GROUPS-1:0][2:0]          trk_slot,
  output logic [GROUPS-1:0][7:0]          trk_index,
  output logic [GROUPS-1:0][127:0]        trk_word,
  output logic [GROUPS-1:0][1:0]          trk_flags,

  output logic                            open_valid,
  output logic [2:0]                      open_slot,
  output logic [EVT_W-1:0]                open_evt,
  output logic                            close_valid,
  output logic [2:0]                      close_slot,
  output logic [EVT_W-1:0]                close_evt,
  output close_status_t                   close_status,
  output logic [STAMP_W-1:0]              close_stamp,
  input  logic [SLOTS-1:0]                slot_free,

  output builder_stats_t                  stats
);

  localparam logic [TIMER_W-1:0] TIMER_MAX = '1;

  function automatic logic [GROUP_LANES-1:0] lane_bit(logic [2:0] lane);
    return GROUP_LANES'(1) << lane;
  endfunction

  // Each half is two LUT4, the first passing sel[0] through when sel[1] is set, so the
  // eight-way select maps to five LUT4 per bit instead of the seven of an AND-OR.
  function automatic logic select_lane(logic [GROUP_LANES-1:0] bits, logic [2:0] sel);
    logic low_first, low, high_first, high;
    low_first  = sel[1] ? sel[0] : (sel[0] ? bits[1] : bits[0]);
    low        = sel[1] ? (low_first ? bits[3] : bits[2]) : low_first;
    high_first = sel[1] ? sel[0] : (sel[0] ? bits[5] : bits[4]);
    high       = sel[1] ? (high_first ? bits[7] : bits[6]) : high_first;
    return sel[2] ? high : low;
  endfunction

  builder_ctrl_t state;
  builder_ctrl_t next;

  logic [TIMER_W-1:0] window_limit, frame_limit, fresh_limit, lapse_limit;

  assign window_limit = timer_limit(cfg_window);
  assign frame_limit  = timer_limit(cfg_frame_time);
  assign fresh_limit  = timer_limit(cfg_fresh);
  assign lapse_limit  = timer_limit(cfg_rejoin_lapse);

  // STAGE 1 LANE SELECT
  logic [GROUPS-1:0]                  frame_start;
  logic [GROUPS-1:0]                  start_go;        // a frame start acts, never both groups
  logic [GROUPS-1:0]                  stall;
  logic [GROUPS-1:0][GROUP_LANES-1:0] eligible;
  logic [GROUPS-1:0][GROUP_LANES-1:0] skip;
  logic [GROUPS-1:0]                  pick_valid;
  logic [GROUPS-1:0][2:0]             pick;
  logic [GROUPS-1:0][GROUP_LANES-1:0] grant;
  fifo_word_t [GROUPS-1:0]            picked_word;
  logic [GROUPS-1:0]                  picked_double;
  logic [LANES-1:0]                   head_old;
  logic [LANES-1:0][STAMP_W-1:0]      head_time;
  logic [STAMP_W-1:0]                 pin_time;
  logic [GROUPS-1:0]                  picked_old;
  logic [GROUPS-1:0][STAMP_W-1:0]     picked_head;
  logic [GROUPS-1:0][STAMP_W-1:0]     picked_time;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      frame_start[g] = state.grp[g].held && !state.grp[g].held_lost && state.grp[g].held_kind == KIND_START
                       && state.grp[g].fstate == F_IDLE && state.grp[g].mode != M_DOWN;
    end
    stall[0] = 1'b0;
    stall[1] = frame_start[0] && frame_start[1];
    for (int g = 0; g < GROUPS; g++) start_go[g] = frame_start[g] && !stall[g] && !group_down[g];

    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < GROUP_LANES; l++) begin
        logic [EVT_W-1:0] head_evt;
        logic             is_start;
        logic             lane_free;
        logic             start_blocked;
        head_evt      = lane_word[g * GROUP_LANES + l].evt;
        is_start      = lane_word[g * GROUP_LANES + l].kind == KIND_START;
        lane_free     = !state.grp[g].started[l] && !state.grp[g].done[l];
        start_blocked = state.grp[g].held && state.grp[g].held_kind == KIND_START;
        if (state.grp[g].mode == M_DOWN) begin
          eligible[g][l] = lane_valid[g * GROUP_LANES + l];
          skip[g][l]     = 1'b0;
        end else if (lane_double[g * GROUP_LANES + l]) begin
          eligible[g][l] = lane_valid[g * GROUP_LANES + l] && !stall[g];
          skip[g][l]     = 1'b0;
        end else begin
          eligible[g][l] = lane_valid[g * GROUP_LANES + l] && !stall[g]
                           && (!is_start || (!start_blocked
                               && (state.grp[g].fstate == F_IDLE
                                   || (head_evt == state.grp[g].fevt && lane_free))));
          skip[g][l]     = lane_valid[g * GROUP_LANES + l] && is_start
                           && state.grp[g].fstate != F_IDLE
                           && head_evt != state.grp[g].fevt && !state.grp[g].done[l];
        end
      end
    end

    // Round robin, the lowest request above the last lane or else the lowest request. The
    // mask and the lowest bit are plain logic, because as subtractions they became carry chains
    // on the critical path.
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP_LANES-1:0] request;
      logic                   seen;
      for (int l = 0; l < GROUP_LANES; l++) request[l] = eligible[g][l] && 3'(l) > state.grp[g].last_lane;
      if (request == '0) request = eligible[g];
      seen    = 1'b0;
      pick[g] = '0;
      for (int l = 0; l < GROUP_LANES; l++) begin
        grant[g][l] = request[l] && !seen;
        if (request[l] && !seen) pick[g] = 3'(l);
        seen = seen || request[l];
      end
      pick_valid[g] = eligible[g] != '0;
    end

    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < GROUP_LANES; l++) lane_pop[g * GROUP_LANES + l] = grant[g][l];
      picked_word[g] = '0;
      for (int i = $bits(picked_word[g].track); i < $bits(fifo_word_t); i++) begin
        logic [GROUP_LANES-1:0] column;
        for (int l = 0; l < GROUP_LANES; l++) column[l] = lane_word[g * GROUP_LANES + l][i];
        picked_word[g][i] = select_lane(column, pick[g]);
      end
      for (int i = 0; i < STAMP_W; i++) begin
        logic [GROUP_LANES-1:0] column;
        for (int l = 0; l < GROUP_LANES; l++) column[l] = head_time[g * GROUP_LANES + l][i];
        picked_head[g][i] = select_lane(column, pick[g]);
      end
      picked_double[g] = select_lane(lane_double[g * GROUP_LANES +: GROUP_LANES], pick[g]);
      picked_old[g]    = select_lane(head_old[g * GROUP_LANES +: GROUP_LANES], pick[g]);
      picked_time[g]   = picked_old[g] ? picked_head[g] : pin_time;
    end
  end

  // STAGE 2 AND SLOT TABLE
  logic                       open_now;
  logic [2:0]                 open_slot_now;
  logic                       close_now;
  logic [2:0]                 close_slot_now;
  logic [GROUPS-1:0]          deliver;
  logic [GROUPS-1:0]          touch;
  logic [GROUPS-1:0][2:0]     touch_slot;
  logic [GROUPS-1:0]          lane_flags_load;
  logic [GROUPS-1:0]          mark_dropped;
  logic                       sequence_break_now;
  builder_stats_t             stats_now;
  logic [2:0]                 head;
  sstate_e                    head_state;
  logic [EVT_W-1:0]           head_evt;
  gstat_e [GROUPS-1:0]        head_gstat;
  logic                       start_group;
  logic                       join_now;
  logic [2:0]                 join_slot;
  logic                       other_wait;
  logic [GROUPS-1:0]          end_now;
  gstat_e [GROUPS-1:0]        end_status;

  always_comb begin
    next                = state;
    open_now            = 1'b0;
    open_slot_now       = '0;
    close_now           = 1'b0;
    close_slot_now      = '0;
    deliver             = '0;
    touch               = '0;
    touch_slot          = '0;
    lane_flags_load     = '0;
    mark_dropped        = '0;
    sequence_break_now  = 1'b0;
    stats_now           = '0;
    start_group         = 1'b0;
    join_now            = 1'b0;
    join_slot           = '0;
    other_wait          = 1'b0;
    end_now             = '0;
    end_status          = {G_INCOMPLETE, G_INCOMPLETE};

    // timers
    // The missing window, the frame time and the rejoin lapse are the free-running clock less
    // the clock at their start. Each acts only until it first expires, which is at most 4,095
    // clocks after its start, so the wrap of the difference is never seen.
    next.clock = state.clock + 1'b1;
    if (state.newest_age != TIMER_MAX) next.newest_age = state.newest_age + 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      if (state.grp[g].mode == M_REJOIN && expired(state.clock - state.grp[g].rejoin_from, lapse_limit))
        next.grp[g].mode = M_UP;
    end

    // stage 2 words
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0]       lane;
      logic [EVT_W-1:0] e;
      logic             in_frame;
      lane     = state.grp[g].held_lane;
      e        = state.grp[g].held_evt;
      in_frame = state.grp[g].fstate != F_IDLE && state.grp[g].started[lane]
                 && !state.grp[g].done[lane] && e == state.grp[g].fevt;
      if (state.grp[g].held && state.grp[g].held_lost && state.grp[g].mode != M_DOWN) begin
        // An uncorrectable word is dropped. A lost track marks its event, and a lost start or
        // end leaves the lane frame to the skip rule or the frame time-out.
        stats_now.lost_word = 1'b1;
        if (state.grp[g].held_kind == KIND_TRACK && state.grp[g].fstate == F_COLLECT && in_frame) begin
          touch[g]       = 1'b1;
          touch_slot[g]  = state.grp[g].fslot;
          mark_dropped[g] = 1'b1;
        end
      end else if (state.grp[g].held && !stall[g] && state.grp[g].mode != M_DOWN && !group_down[g]) begin
        case (state.grp[g].held_kind)
          KIND_START: begin
            if (state.grp[g].fstate == F_IDLE) begin
              // handled by the frame start below
            end else if (e == state.grp[g].fevt && !state.grp[g].started[lane]
                         && !state.grp[g].done[lane]) begin
              next.grp[g].started = state.grp[g].started | lane_bit(lane);
              lane_flags_load[g]  = 1'b1;
              if (state.grp[g].fstate == F_COLLECT) begin
                touch[g]      = 1'b1;
                touch_slot[g] = state.grp[g].fslot;
              end
            end else begin
              stats_now.stray_word = 1'b1;
            end
          end
          KIND_TRACK: begin
            if (in_frame && state.grp[g].fstate == F_COLLECT) begin
              if (state.grp[g].held_pos <= 4'd8) begin
                deliver[g]    = 1'b1;
                touch[g]      = 1'b1;
                touch_slot[g] = state.grp[g].fslot;
              end else begin
                stats_now.bad_position = 1'b1;
              end
            end else if (!in_frame) begin
              stats_now.stray_word = 1'b1;
            end
          end
          KIND_END: begin
            if (in_frame) begin
              next.grp[g].done = state.grp[g].done | lane_bit(lane);
              if (state.grp[g].fstate == F_COLLECT) begin
                touch[g]       = 1'b1;
                touch_slot[g]  = state.grp[g].fslot;
                mark_dropped[g] = state.grp[g].held_flags[2];
              end
            end else begin
              stats_now.stray_word = 1'b1;
            end
          end
          default: stats_now.bad_kind = 1'b1;
        endcase
      end
    end

    // frame start, at most one group per cycle
    // The table lookups of both groups are made in parallel from their own stage 2 registers,
    // and the starting group picks its results late, because a select in front of the
    // comparators lengthened the critical path.
    begin
      logic                         g;
      logic                         h;
      logic [EVT_W-1:0]             e;
      logic                         accept;
      logic                         any;
      logic [GROUPS-1:0]            found_in;
      logic [GROUPS-1:0][2:0]       found_slot_in;
      logic [GROUPS-1:0]            found_wait_in;
      logic [GROUPS-1:0]            late_in;
      logic [GROUPS-1:0]            break_in;
      logic [GROUPS-1:0]            before_own;
      logic [GROUPS-1:0]            before_other;
      logic                         found;
      logic [2:0]                   found_slot;
      logic                         found_wait;
      logic                         free_found;
      logic [2:0]                   free_slot;
      logic                         collect;
      logic [2:0]                   slot_index;
      for (int k = 0; k < GROUPS; k++) begin
        logic [EVT_W-1:0] number;
        logic [EVT_W-1:0] d;
        number           = state.grp[k].held_evt;
        found_in[k]      = 1'b0;
        found_slot_in[k] = '0;
        found_wait_in[k] = 1'b0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
          if (state.slot[s].state != S_FREE && state.slot[s].evt == number) begin
            found_in[k]      = 1'b1;
            found_slot_in[k] = 3'(s);
            found_wait_in[k] = state.slot[s].state == S_OPEN && state.slot[s].gstat[k] == G_WAIT;
          end
        end
        d               = evt_distance(number, state.newest);
        late_in[k]      = d == '0 || d >= EVT_W'(-LATE_SPAN);
        break_in[k]     = d != EVT_W'(1);
        before_own[k]   = evt_before(number, state.grp[k].rejoin_evt);
        before_other[k] = evt_before(number, state.grp[1 - k].rejoin_evt);
      end

      g           = start_go[1];
      h           = !g;
      start_group = g;
      e           = state.grp[g].held_evt;
      found       = found_in[g];
      found_slot  = found_slot_in[g];
      found_wait  = found_wait_in[g];
      accept      = 1'b1;
      any         = 1'b0;
      collect     = 1'b0;
      slot_index  = '0;
      free_found  = 1'b0;
      free_slot   = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (state.slot[s].state == S_FREE) begin
          free_found = 1'b1;
          free_slot  = 3'(s);
        end
      end

      if (start_go != '0) begin
        if (state.grp[g].mode == M_REJOIN) begin
          if (!state.grp[g].rejoin_any && before_own[g]) begin
            accept                = 1'b0;
            stats_now.rejoin_drop = 1'b1;
          end else begin
            any              = state.grp[g].rejoin_any;
            next.grp[g].mode = M_UP;
          end
        end

        if (accept && found) begin
          if (found_wait) begin
            join_now   = 1'b1;
            join_slot  = found_slot;
            collect    = 1'b1;
            slot_index = found_slot;
          end else begin
            stats_now.late_frame = 1'b1;
          end
        end else if (accept && state.newest_valid && !any && late_in[g]) begin
          stats_now.late_frame = 1'b1;
        end else if (accept) begin
          // A first header taken as it comes skips the late test because the newest
          // number is stale, but it still breaks the sequence and is flagged.
          sequence_break_now       = state.newest_valid && break_in[g];
          stats_now.sequence_break = sequence_break_now;
          next.newest              = e;
          next.newest_valid        = 1'b1;
          next.newest_age          = '0;
          if (free_found) begin
            for (int s = 0; s < SLOTS; s++) begin
              if (free_slot == 3'(s)) begin
                next.slot[s].state    = S_OPEN;
                next.slot[s].evt      = e;
                next.slot[s].opened   = next.clock;
              end
            end
            open_now      = 1'b1;
            open_slot_now = free_slot;
            other_wait    = state.grp[h].mode == M_UP
                            || (state.grp[h].mode == M_REJOIN
                                && (state.grp[h].rejoin_any || !before_other[g]));
            collect       = 1'b1;
            slot_index    = free_slot;
          end else begin
            stats_now.slot_overflow = 1'b1;
          end
        end

        next.grp[g].fstate      = collect ? F_COLLECT : F_DISCARD;
        next.grp[g].fslot       = slot_index;
        next.grp[g].fevt        = e;
        next.grp[g].started     = lane_bit(state.grp[g].held_lane);
        next.grp[g].done        = '0;
        next.grp[g].short_frame = 1'b0;
        next.grp[g].frame_from  = next.clock;
        lane_flags_load[g]      = 1'b1;
        if (collect) begin
          touch[g]      = 1'b1;
          touch_slot[g] = slot_index;
        end
      end
    end

    // frame ends
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP_LANES-1:0] done_now;
      logic                   short_now;
      logic                   slot_ok;
      done_now  = next.grp[g].done | skip[g];
      short_now = state.grp[g].short_frame || (skip[g] != '0);
      slot_ok   = 32'(state.grp[g].fslot) < SLOTS;
      if (state.grp[g].fstate != F_IDLE && !group_down[g]) begin
        next.grp[g].done        = done_now;
        next.grp[g].short_frame = short_now;
        if (done_now == '1 || expired(state.clock - state.grp[g].frame_from, frame_limit) || !slot_ok) begin
          end_now[g]    = 1'b1;
          end_status[g] = (done_now == '1 && !short_now) ? G_DONE : G_INCOMPLETE;
          next.grp[g].fstate  = F_IDLE;
          next.grp[g].started = '0;
          next.grp[g].done    = '0;
        end
      end
    end

    // close the oldest event
    head       = state.order[0];
    head_state = S_FREE;
    head_evt   = '0;
    head_gstat = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head == 3'(s)) begin
        head_state = state.slot[s].state;
        head_evt   = state.slot[s].evt;
        head_gstat = state.slot[s].gstat;
      end
    end
    if (state.order_count != '0) begin
      if (32'(head) >= SLOTS || head_state != S_OPEN) begin
        stats_now.bad_slot = 1'b1;
      end else if (gstat_final(head_gstat[0]) && gstat_final(head_gstat[1])) begin
        close_now      = 1'b1;
        close_slot_now = head;
        for (int s = 0; s < SLOTS; s++)
          if (head == 3'(s)) next.slot[s].state = S_CLOSED;
      end
      if (close_now || 32'(head) >= SLOTS || head_state != S_OPEN) begin
        for (int i = 0; i < SLOTS - 1; i++) next.order[i] = state.order[i + 1];
        next.order[SLOTS - 1] = '0;
        next.order_count      = state.order_count - 1'b1;
      end
    end
    if (open_now) begin
      if (32'(next.order_count) < SLOTS) begin
        for (int i = 0; i < SLOTS; i++)
          if (next.order_count == 3'(i)) next.order[i] = open_slot_now;
        next.order_count = next.order_count + 1'b1;
      end
    end

    // release by the scheduler
    for (int s = 0; s < SLOTS; s++) begin
      if (state.slot[s].state == S_CLOSED && slot_free[s]) next.slot[s].state = S_FREE;
    end

    // stage 1 into stage 2
    for (int g = 0; g < GROUPS; g++) begin
      if (!stall[g]) begin
        next.grp[g].held = pick_valid[g];
        if (pick_valid[g]) begin
          next.grp[g].last_lane  = pick[g];
          next.grp[g].held_lane  = pick[g];
          next.grp[g].held_kind  = picked_word[g].kind;
          next.grp[g].held_evt   = picked_word[g].evt;
          next.grp[g].held_pos   = picked_word[g].pos;
          next.grp[g].held_flags = picked_word[g].flags;
          next.grp[g].held_lost  = picked_double[g];
        end
      end
    end

    // group clock lost and rejoin
    for (int g = 0; g < GROUPS; g++) begin
      if (group_down[g]) begin
        next.grp[g].mode        = M_DOWN;
        next.grp[g].fstate      = F_IDLE;
        next.grp[g].started     = '0;
        next.grp[g].done        = '0;
        next.grp[g].held        = 1'b0;
        next.grp[g].rejoin_any  = 1'b0;
        next.grp[g].rejoin_evt  = '0;
        next.grp[g].rejoin_from = next.clock;
      end else if (rejoin_valid[g] && state.grp[g].mode == M_DOWN) begin
        next.grp[g].mode        = M_REJOIN;
        next.grp[g].rejoin_any  = rejoin_any[g];
        next.grp[g].rejoin_evt  = rejoin_evt[g];
        next.grp[g].rejoin_from = next.clock;
      end
    end

    // group status per slot, in the order join or open, frame end, missing window, group down
    for (int s = 0; s < SLOTS; s++) begin
      for (int h = 0; h < GROUPS; h++) begin
        gstat_e status;
        logic   collecting;
        status     = state.slot[s].gstat[h];
        collecting = state.grp[h].fstate == F_COLLECT && state.grp[h].fslot == 3'(s);
        if (join_now && join_slot == 3'(s) && start_group == 1'(h)) status = G_ACTIVE;
        if (open_now && open_slot_now == 3'(s))
          status = start_group == 1'(h) ? G_ACTIVE : other_wait ? G_WAIT : G_DOWN;
        if (end_now[h] && collecting) status = end_status[h];
        if (state.slot[s].state == S_OPEN && expired(state.clock - state.slot[s].opened, window_limit)
            && status == G_WAIT)
          status = G_MISSING;
        if (group_down[h]) begin
          if (collecting) status = G_INCOMPLETE;
          if (state.slot[s].state == S_OPEN && status == G_WAIT) status = G_DOWN;
        end
        next.slot[s].gstat[h] = status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
      for (int g = 0; g < GROUPS; g++) state.grp[g].mode <= M_DOWN;
    end else begin
      state <= next;
    end
  end

  assign newest_evt   = state.newest;
  assign newest_fresh = state.newest_valid && !expired(state.newest_age, fresh_limit);

  // DATAPATH
  // A word is stamped with the clock it reached the head of its lane FIFO, not
  // the clock it was taken, so that the other lanes' words queued ahead of it at
  // the end of a frame do not make the stamp late.
  logic [GROUPS-1:0][STAMP_W-1:0]      held_time;
  logic [LANES-1:0][127:0]             lane_track;
  logic [GROUPS-1:0][127:0]            held_track;
  logic [GROUPS-1:0][GROUP_LANES-1:0][1:0] lane_flags;
  logic [SLOTS-1:0][STAMP_W-1:0]       stamp;
  logic [SLOTS-1:0][3:0]               slot_flags;

  assign pin_time = time_now - STAMP_W'(RX_LATENCY);

  logic [STAMP_W-1:0] closing_stamp;
  logic [3:0]         closing_flags;

  always_comb begin
    closing_stamp = '0;
    closing_flags = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head == 3'(s)) begin
        closing_stamp = stamp[s];
        closing_flags = slot_flags[s];
      end
    end
  end

  // The track word of each lane is captured in its own register, which is cleared when another
  // lane of the group is taken. The stage 2 track is then an OR of eight registers, about half
  // the LUTs of an eight-way select, for 1,792 more flip-flops.
  always_ff @(posedge clk)
    for (int i = 0; i < LANES; i++)
      if (!stall[i / GROUP_LANES] && pick_valid[i / GROUP_LANES]) begin
        if (lane_pop[i]) lane_track[i] <= lane_word[i].track;
        else lane_track[i] <= '0;
      end

  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      held_track[g] = '0;
      for (int l = 0; l < GROUP_LANES; l++) held_track[g] = held_track[g] | lane_track[g * GROUP_LANES + l];
    end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      head_old[i] <= lane_valid[i] && !lane_pop[i];
      if (!head_old[i]) head_time[i] <= pin_time;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!stall[g] && pick_valid[g]) held_time[g] <= picked_time[g];
      if (lane_flags_load[g]) lane_flags[g][state.grp[g].held_lane] <= state.grp[g].held_flags[1:0];
    end

    for (int g = 0; g < GROUPS; g++) begin
      for (int s = 0; s < SLOTS; s++)
        if (touch[g] && touch_slot[g] == 3'(s)) stamp[s] <= held_time[g];
    end

    for (int s = 0; s < SLOTS; s++) begin
      logic [3:0] flags;
      flags = (open_now && open_slot_now == 3'(s)) ? {sequence_break_now, 3'b000} : slot_flags[s];
      for (int g = 0; g < GROUPS; g++) begin
        if (touch[g] && touch_slot[g] == 3'(s)) begin
          if (lane_flags_load[g]) flags[1:0] = flags[1:0] | state.grp[g].held_flags[1:0];
          if (mark_dropped[g]) flags[2] = 1'b1;
        end
      end
      slot_flags[s] <= flags;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_valid       <= '0;
      open_valid      <= 1'b0;
      close_valid     <= 1'b0;
      stats           <= '0;
    end else begin
      trk_valid       <= deliver;
      open_valid      <= open_now;
      close_valid     <= close_now;
      stats           <= stats_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      trk_slot[g]  <= state.grp[g].fslot;
      trk_index[g] <= 8'(72 * g) + 8'(9) * 8'(state.grp[g].held_lane) + 8'(state.grp[g].held_pos);
      trk_word[g]  <= held_track[g];
      trk_flags[g] <= lane_flags[g][state.grp[g].held_lane];
    end
    open_slot <= open_slot_now;
    open_evt  <= state.grp[0].held_evt;
    if (frame_start[1] && !stall[1]) open_evt <= state.grp[1].held_evt;
    close_slot <= close_slot_now;
    close_evt  <= head_evt;
    close_stamp <= closing_stamp;
    close_status.missing_0       <= head_gstat[0] == G_MISSING || head_gstat[0] == G_DOWN;
    close_status.missing_1       <= head_gstat[1] == G_MISSING || head_gstat[1] == G_DOWN;
    close_status.incomplete_0    <= head_gstat[0] == G_INCOMPLETE;
    close_status.incomplete_1    <= head_gstat[1] == G_INCOMPLETE;
    close_status.sequence_break  <= closing_flags[3];
    close_status.track_dropped   <= closing_flags[2];
    close_status.count_clipped   <= closing_flags[1];
    close_status.finder_overflow <= closing_flags[0];
  end

endmodule

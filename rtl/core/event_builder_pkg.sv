// Types shared by the event builder and its group monitors.
package event_builder_pkg;

  localparam int GROUPS = 2;
  localparam int GROUP_LANES = 8;
  localparam int LANES = GROUPS * GROUP_LANES;
  localparam int SLOTS = 6;
  localparam int EVT_W = 16;
  localparam int TIMER_W = 12;
  localparam int STAMP_W = 16;        // core clocks, compared modulo 2^16
  localparam int CFG_W = 16;
  localparam int LATE_SPAN = 8;        // frames this far behind the newest number are late

  // RECEIVER FIFO WORD
  localparam logic [1:0] KIND_TRACK = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  typedef struct packed {
    logic [1:0]       kind;
    logic [EVT_W-1:0] evt;
    logic [3:0]       pos;
    logic [7:0]       flags;
    logic [1:0]       reserved;
    logic [127:0]     track;
  } fifo_word_t;

  // CONTROL STATE
  typedef enum logic [2:0] {
    G_WAIT, G_ACTIVE, G_DONE, G_MISSING, G_INCOMPLETE, G_DOWN
  } gstat_e;

  typedef enum logic [1:0] {S_FREE, S_OPEN, S_CLOSED} sstate_e;
  typedef enum logic [1:0] {F_IDLE, F_COLLECT, F_DISCARD} fstate_e;
  typedef enum logic [1:0] {M_UP, M_DOWN, M_REJOIN} mode_e;

  typedef struct packed {
    sstate_e              state;
    logic [EVT_W-1:0]     evt;
    gstat_e [GROUPS-1:0]  gstat;
    logic [TIMER_W-1:0]   opened;           // clock count one after the open
  } slot_t;

  typedef struct packed {
    mode_e                  mode;
    logic                   rejoin_any;
    logic [EVT_W-1:0]       rejoin_evt;
    logic [TIMER_W-1:0]     rejoin_from;
    fstate_e                fstate;
    logic [2:0]             fslot;
    logic [EVT_W-1:0]       fevt;
    logic [GROUP_LANES-1:0] started;
    logic [GROUP_LANES-1:0] done;
    logic                   short_frame;
    logic [TIMER_W-1:0]     frame_from;
    logic [2:0]             last_lane;     // round robin
    logic                   held;          // stage 2 register
    logic [2:0]             held_lane;
    logic [1:0]             held_kind;
    logic [EVT_W-1:0]       held_evt;
    logic [3:0]             held_pos;
    logic [7:0]             held_flags;
    logic                   held_lost;     // uncorrectable word
  } group_t;

  typedef struct packed {
    group_t [GROUPS-1:0]     grp;
    slot_t [SLOTS-1:0]       slot;
    logic [SLOTS-1:0][2:0]   order;
    logic [2:0]              order_count;
    logic [EVT_W-1:0]        newest;
    logic                    newest_valid;
    logic [TIMER_W-1:0]      newest_age;
    logic [TIMER_W-1:0]      clock;            // free running, for the time-outs
  } builder_ctrl_t;

  // EVENT STATUS AT CLOSE
  typedef struct packed {
    logic missing_0;
    logic missing_1;
    logic incomplete_0;
    logic incomplete_1;
    logic finder_overflow;
    logic count_clipped;
    logic track_dropped;
    logic sequence_break;
  } close_status_t;

  // STATISTICS PULSES
  typedef struct packed {
    logic stray_word;
    logic bad_kind;
    logic bad_position;
    logic late_frame;
    logic rejoin_drop;
    logic slot_overflow;
    logic sequence_break;
    logic lost_word;
    logic bad_slot;
  } builder_stats_t;

  function automatic logic [EVT_W-1:0] evt_distance(logic [EVT_W-1:0] a, logic [EVT_W-1:0] b);
    return a - b;
  endfunction

  function automatic logic evt_before(logic [EVT_W-1:0] a, logic [EVT_W-1:0] b);
    return evt_distance(a, b) >= (1 << (EVT_W - 1));
  endfunction

  // A limit beyond the timer range is met by the saturated timer
  function automatic logic [TIMER_W-1:0] timer_limit(logic [CFG_W-1:0] limit);
    return limit > CFG_W'({TIMER_W{1'b1}}) ? '1 : limit[TIMER_W-1:0];
  endfunction

  function automatic logic expired(logic [TIMER_W-1:0] timer, logic [TIMER_W-1:0] limit);
    return timer >= limit;
  endfunction

  function automatic logic gstat_final(gstat_e s);
    return s != G_WAIT && s != G_ACTIVE;
  endfunction

endpackage

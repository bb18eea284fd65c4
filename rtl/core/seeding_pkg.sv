// Sizes and record types shared by the scheduler, seeding, assignment, track store and dispatch.
/* verilator lint_off UNUSEDPARAM */
package seeding_pkg;

  import vtx_pkg::*;

  // TIME AND SLOTS
  localparam int TIME_W         = 16;     // core clocks, compared modulo 2^16
  localparam int DEADLINE_W     = 16;     // deadline after the last input word, core clocks
  localparam int DEADLINE_CLOCKS = 864;   // 9.0 us at 96 MHz
  localparam int CLOSE_WAIT     = 16;     // complete to histogram close
  localparam int ARRIVE_LIMIT   = 1024;   // open to complete
  localparam int DRAIN_LIMIT    = 8191;   // deadline to trailer sent
  localparam int STATUS_W       = 8;

  // HISTOGRAM
  localparam int BIN_W          = 11;     // one group, 72 x 15 = 1080
  localparam int SUM_BIN_W      = 12;     // both groups
  localparam int S_W            = 13;     // 3-bin sum
  localparam int KEY_W          = S_W + SUM_BIN_W;
  localparam int BINS_PER_WORD  = 8;
  localparam int HIST_WORDS     = HIST_BINS / BINS_PER_WORD;   // 32 per slot
  localparam int HIST_AW        = 8;
  localparam int SHORTLIST      = 22;     // 8 seeds + 2 x 7 suppressed

  // ASSIGNMENT
  localparam int GROUP_TRACKS   = LANES_PER_GROUP * TRACKS_PER_LANE;   // 72
  localparam int HALF_TRACKS    = GROUP_TRACKS / 2;                    // rows per slot
  localparam int ROW_AW         = 8;
  localparam int ROW_W          = 6;
  localparam int CHAINS         = 8;      // list, group, half
  localparam int STEPS          = 3;      // heads held per chain, entries per dispatch window

  // TRACK STORE
  localparam int STORE_AW       = 9;      // 6 x 72 = 432 words
  localparam int UPD_KEEP_W     = lane_fmt_pkg::UPD_W - lane_fmt_pkg::CUT_W;
  localparam int SMOOTH_W       = lane_fmt_pkg::M0_W + lane_fmt_pkg::M1_W + 4 * lane_fmt_pkg::H_W +
                                  16 + 16 + 16 + 6;                  // smoother copy, 168 bits

  // SLOT LIFE CYCLE
  typedef enum logic [2:0] {
    SLOT_FREE     = 3'd0,
    SLOT_ARRIVING = 3'd1,
    SLOT_CLOSING  = 3'd2,   // complete, waiting for the last unpacked tracks
    SLOT_SEEDING  = 3'd3,   // waiting for or in peak search and assignment
    SLOT_FITTING  = 3'd4,   // at the dispatcher
    SLOT_DRAINING = 3'd5    // dispatched or past its deadline, waiting for the trailer
  } slot_state_t;

  // Vertex of a track in the vertex table, bit 3 set when there is one
  typedef logic [3:0] vtx_ref_t;

  // Link of a track in its chain: how many tracks follow it there, up to three, and the row
  // of the third of them
  typedef struct packed {
    logic [1:0]       follow;
    logic [ROW_W-1:0] third;
  } link_t;

  // First entries of one chain, row[0] first
  typedef struct packed {
    logic [1:0]                  depth;
    logic [STEPS-1:0][ROW_W-1:0] row;
  } head_t;

  // Result of the assignment scan for one event
  typedef struct packed {
    logic [SLOT_W-1:0]                slot;
    logic [3:0]                       count;      // seeds
    logic [NUM_VERTICES-1:0][5:0]     offered;
    logic [NUM_VERTICES-1:0]          overflow;
    logic                             buffer;     // chain heads of this event
  } assign_result_t;

  // Event a is older than event b when a - b is negative modulo 2^16
  function automatic logic time_before(logic [TIME_W-1:0] a, logic [TIME_W-1:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */

// Shared constants and core-domain record types.
/* verilator lint_off UNUSEDPARAM */
package vtx_pkg;

  // EVENT SIZES
  localparam int NUM_SLOTS     = 6;
  localparam int SLOT_W        = 3;
  localparam int NUM_VERTICES  = 8;
  localparam int VTX_W         = 3;
  localparam int MAX_TRACKS    = 144;
  localparam int TRK_W         = 8;
  localparam int MAX_CANDIDATE = 48;
  localparam int EVT_W         = 16;
  localparam int NUM_GROUPS    = 2;
  localparam int LANES_PER_GROUP = 8;
  localparam int TRACKS_PER_LANE = 9;
  localparam int HIST_BINS     = 256;

  // TRACK WORD FIELDS
  typedef struct packed {
    logic signed [15:0] qinvpt;    // LSB 2^-16 / GeV
    logic [15:0]        phi0;      // LSB 2 pi / 2^16
    logic signed [15:0] cot;       // LSB 2^-12
    logic signed [15:0] d0;        // LSB 1 um
    logic signed [15:0] z0;        // LSB 5 um
    logic [5:0]         rbin;
    logic [7:0]         quality;
    logic [33:0]        reserved;
  } track_word_t;

  // TRACK STORE RECORD
  // Written by unpack, read by dispatch and the smoothers. The cut field of upd is zero here
  // and is filled from the event's parameters at dispatch.
  typedef struct packed {
    logic [SLOT_W-1:0]       slot;
    logic [TRK_W-1:0]        trk;
    lane_fmt_pkg::lane_upd_t upd;
    logic signed [15:0]      z0;
    logic [3:0]              weight;    // histogram weight
    logic signed [15:0]      qinvpt;
    logic [15:0]             phi0;
    logic signed [15:0]      cot;
    logic [5:0]              rbin;
  } track_rec_t;

  // EVENT PARAMETERS
  // Captured from the active register set when an event opens.
  typedef struct packed {
    lane_fmt_pkg::lane_state_t     open_state;  // beam spot in lane state format
    logic [lane_fmt_pkg::CUT_W-1:0] cut;
    logic [15:0]                    seed_threshold;
    logic [15:0]                    near_window;    // z0 units
    logic [15:0]                    second_window;  // z0 units
  } evt_params_t;

endpackage
/* verilator lint_on UNUSEDPARAM */

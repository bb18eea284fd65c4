// Record types shared by the reporting rule and the formatter.
/* verilator lint_off UNUSEDPARAM */
package report_pkg;

  import vtx_pkg::*;

  // SIZES
  localparam int GEN_W       = 4;                                  // event generation of a slot
  localparam int LIST_IDX_W  = 6;                                  // entries per vertex list
  localparam int LIST_AW     = SLOT_W + VTX_W + LIST_IDX_W;
  localparam int LIST_DEPTH  = NUM_SLOTS * NUM_VERTICES * (1 << LIST_IDX_W);
  localparam int ACC_AW      = 10;
  localparam int ACC_DEPTH   = NUM_SLOTS * MAX_TRACKS;
  localparam int END_AW      = 4;                                  // vertex-end queue, 16 words
  localparam int COUNT_W     = 6;

  // Trailer status bits supplied by the scheduler (group missing and incomplete, ECC)
  localparam int EVT_STATUS_W = 6;                                 // status bits 14:9

  // LIST ENTRY
  // A vertex list keeps its nearest-seed tracks from index 0 upward and its second-seed tracks
  // from index 63 downward, both in arrival order, which is track order.
  typedef struct packed {
    logic [TRK_W-1:0] trk;
    logic [VTX_W-1:0] nearest;
  } list_entry_t;

  // ACCEPTANCE BY THE NEAREST SEED
  typedef struct packed {
    logic             accepted;
  } acc_entry_t;

  // VERTEX LIST COUNTS AND OFFER
  typedef struct packed {
    logic [COUNT_W-1:0] near_count;
    logic [COUNT_W-1:0] second_count;
    logic [COUNT_W-1:0] offered;
    logic               overflow;
  } vertex_info_t;

  // END OF A FIT
  // The final state without the off-diagonal covariance, which no record carries
  typedef struct packed {
    logic signed [lane_fmt_pkg::POS_W-1:0]      x;
    logic signed [lane_fmt_pkg::POS_W-1:0]      y;
    logic signed [lane_fmt_pkg::POS_Z_W-1:0]    z;
    logic signed [lane_fmt_pkg::COV_W-1:0]      cxx;
    logic signed [lane_fmt_pkg::COV_W-1:0]      cyy;
    logic signed [lane_fmt_pkg::COV_W-1:0]      czz;
    logic [lane_fmt_pkg::SCALE_W-1:0]           scale_t;
    logic [lane_fmt_pkg::SCALE_W-1:0]           scale_z;
    logic [lane_fmt_pkg::CHI2_SUM_W-1:0]        chi2;
    logic [lane_fmt_pkg::NACC_W-1:0]            naccepted;
  } vertex_state_t;

  typedef struct packed {
    logic [SLOT_W-1:0]         slot;
    logic [GEN_W-1:0]          gen;
    logic [VTX_W-1:0]          vtx;
    logic                      ok;          // CLOSED
    logic                      lane_timeout;
    logic                      ecc;
    vertex_state_t             state;
  } vertex_end_t;

  // SLOT VIEW FOR THE FORMATTER
  typedef struct packed {
    logic                          active;
    logic                          timed_out;
    logic [GEN_W-1:0]              gen;
    logic [EVT_W-1:0]              evt;
    logic [3:0]                    count;       // vertices
    logic [EVT_STATUS_W-1:0]       status;
    logic                          overflow;    // candidate overflow of any vertex
    logic [NUM_VERTICES-1:0]       ended;
    logic [NUM_VERTICES-1:0]       ok;
    logic [NUM_VERTICES-1:0][2:0]  rank;        // position in the order of ends
  } slot_view_t;

  function automatic logic [LIST_AW-1:0] list_addr(logic [SLOT_W-1:0] slot, logic [VTX_W-1:0] vtx,
                                                   logic [LIST_IDX_W-1:0] index);
    return {slot, vtx, index};
  endfunction

  function automatic logic [ACC_AW-1:0] acc_addr(logic [SLOT_W-1:0] slot, logic [TRK_W-1:0] trk);
    return ACC_AW'({slot, 7'b0}) + ACC_AW'({slot, 4'b0}) + ACC_AW'(trk);
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */

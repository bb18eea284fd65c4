// Number formats of the update-lane state, UPDATE payload and chi-square increment.
// Each user of the package reads only some of these constants.
/* verilator lint_off UNUSEDPARAM */
package lane_fmt_pkg;

  // LENGTHS AND WIDTHS
  // Lengths are integer counts of L = 1/8 um.
  localparam int POS_W    = 18;   // x and y, L
  localparam int POS_Z_W  = 22;   // z, L
  localparam int COV_W    = 18;   // chat entries, LSB 2^-16
  localparam int SCALE_W  = 5;    // exponents of D and of the V rows
  localparam int CHI2_W   = 14;   // increment, LSB 2^-6, saturating
  localparam int CHI2_FRAC = 6;
  localparam int CHI2_SUM_W = 16; // running sum, LSB 2^-6, saturating
  localparam int NACC_W   = 6;
  localparam int M0_W     = 20;   // d0, L
  localparam int M1_W     = 22;   // z0, L
  localparam int H_W      = 18;   // sin, cos LSB 2^-16, cot products LSB 2^-13
  localparam int CUT_W    = 14;   // LSB 2^-6

  // LANE STATE
  // C = D chat D, D = diag(2^scale_t, 2^scale_t, 2^scale_z) L.
  typedef struct packed {
    logic signed [POS_W-1:0]   x;
    logic signed [POS_W-1:0]   y;
    logic signed [POS_Z_W-1:0] z;
    logic signed [COV_W-1:0]   cxx;
    logic signed [COV_W-1:0]   cxy;
    logic signed [COV_W-1:0]   cxz;
    logic signed [COV_W-1:0]   cyy;
    logic signed [COV_W-1:0]   cyz;
    logic signed [COV_W-1:0]   czz;
    logic [SCALE_W-1:0]        scale_t;
    logic [SCALE_W-1:0]        scale_z;
    logic [CHI2_SUM_W-1:0]     chi2;
    logic [NACC_W-1:0]         naccepted;
  } lane_state_t;

  // UPDATE PAYLOAD
  // V = E vhat E, E = diag(2^v_exp0, 2^v_exp1) L. H rows (sin, -cos, 0) and (-cot_cos, -cot_sin, 1).
  typedef struct packed {
    logic signed [M0_W-1:0]  m0;
    logic signed [M1_W-1:0]  m1;
    logic signed [H_W-1:0]   sin_phi;
    logic signed [H_W-1:0]   cos_phi;
    logic signed [H_W-1:0]   cot_cos;
    logic signed [H_W-1:0]   cot_sin;
    logic signed [COV_W-1:0] v00;
    logic signed [COV_W-1:0] v01;
    logic signed [COV_W-1:0] v11;
    logic [SCALE_W-1:0]      v_exp0;
    logic [SCALE_W-1:0]      v_exp1;
    logic [CUT_W-1:0]        cut;
  } lane_upd_t;

  localparam int STATE_W = $bits(lane_state_t);  // 198
  localparam int UPD_W   = $bits(lane_upd_t);    // 192

endpackage
/* verilator lint_on UNUSEDPARAM */

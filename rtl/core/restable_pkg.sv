// Entry formats and host registers of the resolution table.
/* verilator lint_off UNUSEDPARAM */
package restable_pkg;

  localparam int BINS  = 64;
  localparam int BIN_W = 6;

  // TABLE ENTRIES
  // V in the UPDATE payload's format, V = E vhat E with E = diag(2^v_exp0, 2^v_exp1) L.
  typedef struct packed {
    logic signed [17:0] v00;
    logic signed [17:0] v01;
    logic signed [17:0] v11;
    logic [4:0]         v_exp0;
    logic [4:0]         v_exp1;
  } res_v_t;

  // One gain entry is worth mantissa 2^-shift units of 2^-4 track-word LSB per L.
  typedef struct packed {
    logic signed [17:0] mantissa;
    logic [4:0]         shift;
  } res_gain_t;

  // Element 2i + j is row i (q/pT, phi, cot) and column j (d0, z0).
  typedef res_gain_t [5:0] res_g_t;

  localparam int V_W = $bits(res_v_t);  // 64
  localparam int G_W = $bits(res_g_t);  // 138

  // HOST REGISTERS
  localparam int HOST_ADDR_W = 4;
  localparam logic [3:0] RES_V00    = 4'h0;
  localparam logic [3:0] RES_V01    = 4'h1;
  localparam logic [3:0] RES_V11    = 4'h2;
  localparam logic [3:0] RES_VEXP   = 4'h3;
  localparam logic [3:0] RES_G0     = 4'h4;  // to 4'h9
  localparam logic [3:0] RES_CMD    = 4'ha;
  localparam logic [3:0] RES_STATUS = 4'hb;

  localparam int CMD_WRITE_V = 8;
  localparam int CMD_WRITE_G = 9;
  localparam int CMD_READ    = 10;

endpackage
/* verilator lint_on UNUSEDPARAM */

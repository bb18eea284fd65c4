// Fit and seeding parameter registers, their state and next-state function.
/* verilator lint_off UNUSEDPARAM */
package param_regs_pkg;

  import open_state_pkg::*;

  // REGISTERS
  // Word addresses 0 to 14 are the staging set, 16 to 30 read the active set.
  localparam int PARAMS = 15;
  localparam int HOST_ADDR_W = 5;

  localparam logic [3:0] BEAM_X          = 4'd0;   // LSB 0.5 um, signed
  localparam logic [3:0] BEAM_Y          = 4'd1;   // LSB 0.5 um, signed
  localparam logic [3:0] BEAM_Z          = 4'd2;   // LSB 5 um, signed
  localparam logic [3:0] SIGMA_X         = 4'd3;   // LSB 2^-4 um
  localparam logic [3:0] SIGMA_Y         = 4'd4;   // LSB 2^-4 um
  localparam logic [3:0] SIGMA_Z         = 4'd5;   // LSB 1 um
  localparam logic [3:0] SLOPE_X         = 4'd6;   // LSB 2^-20, signed
  localparam logic [3:0] SLOPE_Y         = 4'd7;   // LSB 2^-20, signed
  localparam logic [3:0] CHI2_CUT        = 4'd8;   // LSB 2^-6, 14 bits
  localparam logic [3:0] SEED_THRESHOLD  = 4'd9;
  localparam logic [3:0] NEAR_WINDOW     = 4'd10;  // z0 LSB
  localparam logic [3:0] SECOND_WINDOW   = 4'd11;  // z0 LSB
  localparam logic [3:0] OUTPUT_DEADLINE = 4'd12;  // core clocks
  localparam logic [3:0] MISSING_WINDOW  = 4'd13;  // core clocks
  localparam logic [3:0] INCOMPLETE_TIME = 4'd14;  // core clocks
  localparam logic [3:0] PARAM_COMMIT    = 4'd15;

  typedef logic [PARAMS-1:0][15:0] param_set_t;

  // Beam spot of the generator, cut 9.21, 9.0 us, 0.5 us and 3.0 us at 96 MHz
  localparam param_set_t DEFAULTS = {
    16'd288, 16'd48, 16'd864, 16'd512, 16'd2048, 16'd12, 16'd589,
    16'd0, 16'd0, 16'd45000, 16'd240, 16'd240, 16'd0, 16'hff9c, 16'd200
  };

  // CONVERSION STEPS
  typedef enum logic [2:0] {
    STEP_SXX, STEP_SYY, STEP_SZZ, STEP_SCALE, STEP_CXX, STEP_CYY, STEP_CZZ, STEP_PUBLISH
  } step_t;

  // STATE
  typedef struct packed {
    param_set_t        staging;
    param_set_t        active;
    open_cov_t         active_cov;
    logic [2:0][31:0]  square;      // squares, then scaled in place
    logic [4:0]        scale_t;
    logic [4:0]        scale_z;
    logic              busy;
    step_t             step;
    logic [15:0]       rdata;
    logic              rvalid;
  } param_state_t;

  localparam param_state_t RESET_STATE = '{
    staging:    DEFAULTS,
    active:     DEFAULTS,
    active_cov: open_cov_of(DEFAULTS[SIGMA_X], DEFAULTS[SIGMA_Y], DEFAULTS[SIGMA_Z]),
    square:     '0,
    scale_t:    '0,
    scale_z:    '0,
    busy:       1'b0,
    step:       STEP_SXX,
    rdata:      '0,
    rvalid:     1'b0
  };

  typedef struct packed {
    logic                   host_valid;
    logic                   host_we;
    logic [HOST_ADDR_W-1:0] host_addr;
    logic [31:0]            host_wdata;
    logic [15:0]            host_read_value;  // register at host_addr
    logic                   capture_hold;
  } param_in_t;

  // Result of the shared conversion datapath for the current step
  typedef struct packed {
    logic [31:0] value;     // square, or scaled square
    logic [4:0]  scale_t;
    logic [4:0]  scale_z;
  } step_data_t;

  function automatic param_state_t param_next(param_state_t s, param_in_t in, step_data_t data);
    param_state_t next;
    logic [1:0]   index;
    logic         write, read;
    next  = s;
    write = in.host_valid & in.host_we;
    read  = in.host_valid & ~in.host_we;

    // Conversion
    index = s.step == STEP_CYY ? 2'd1 : s.step == STEP_CZZ ? 2'd2 : 2'd0;
    if (s.busy)
      case (s.step)
        STEP_SXX, STEP_SYY, STEP_SZZ: begin
          next.square[s.step[1:0]] = data.value;
          next.step = step_t'(s.step + 3'd1);
        end
        STEP_SCALE: begin
          next.scale_t = data.scale_t;
          next.scale_z = data.scale_z;
          next.step = STEP_CXX;
        end
        STEP_CXX, STEP_CYY, STEP_CZZ: begin
          next.square[index] = data.value;
          next.step = step_t'(s.step + 3'd1);
        end
        default:
          // The active set changes in one clock and never while a capture is under way
          if (!in.capture_hold) begin
            next.active             = s.staging;
            next.active_cov.cxx     = s.square[0][17:0];
            next.active_cov.cyy     = s.square[1][17:0];
            next.active_cov.czz     = s.square[2][17:0];
            next.active_cov.scale_t = s.scale_t;
            next.active_cov.scale_z = s.scale_z;
            next.busy               = 1'b0;
          end
      endcase

    // Host writes
    if (write && in.host_addr < 5'(PARAMS))
      next.staging[in.host_addr[3:0]] = in.host_addr[3:0] == CHI2_CUT ? {2'd0, in.host_wdata[13:0]}
                                                                      : in.host_wdata[15:0];

    // The host is held off while busy, so the staging set stays still during a conversion
    if (write && in.host_addr == {1'b0, PARAM_COMMIT}) begin
      next.busy = 1'b1;
      next.step = STEP_SXX;
    end

    next.rvalid = read;
    if (read) next.rdata = in.host_read_value;
    return next;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */

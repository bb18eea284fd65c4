// Staging and active sets of the fit and seeding parameters, with the OPEN state of the beam spot.
module param_regs
  import vtx_pkg::*;
  import lane_fmt_pkg::*;
  import open_state_pkg::*;
  import param_regs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,           // register-file reset

  // Host registers
  input  logic                   host_valid,
  output logic                   host_ready,
  input  logic                   host_we,
  input  logic [HOST_ADDR_W-1:0] host_addr,
  input  logic [31:0]            host_wdata,
  output logic [31:0]            host_rdata,
  output logic                   host_rvalid,
  output logic                   host_read_only,   // host_addr names a read-only register

  // Active set
  input  logic                   capture_hold,  // an event opening is capturing params
  output evt_params_t            params,
  output logic [15:0]            output_deadline,
  output logic [15:0]            missing_window,
  output logic [15:0]            incomplete_time,
  output logic                   commit_busy
);

  param_state_t state;
  param_state_t voted;
  param_state_t next;
  param_in_t    in;

  assign host_ready = ~rst & ~voted.busy;

  // STATE
  // Copies of this register would each take the vote of all of them.
  assign voted = state;

  always_ff @(posedge clk)
    if (rst) state <= RESET_STATE;
    else state <= next;

  // SHARED DATAPATH
  // Everything here is a function of the voted state alone, so copies of the state would share
  // one multiplier, one shifter and one read multiplexer.
  logic [15:0] operand;
  logic [31:0] product;
  logic [31:0] square;
  logic [5:0]  shift;
  logic [15:0] read_value;
  step_data_t  data;

  always_comb
    case (voted.step)
      STEP_SXX: operand = voted.staging[SIGMA_X];
      STEP_SYY: operand = voted.staging[SIGMA_Y];
      default:  operand = voted.staging[SIGMA_Z];
    endcase

  assign product = 32'(operand) * 32'(operand);

  always_comb
    case (voted.step)
      STEP_CYY: square = voted.square[1];
      STEP_CZZ: square = voted.square[2];
      default:  square = voted.square[0];
    endcase

  assign shift = voted.step == STEP_CZZ ? longitudinal_shift(voted.scale_z) : transverse_shift(voted.scale_t);

  assign data = '{
    value:   voted.step inside {STEP_SXX, STEP_SYY, STEP_SZZ} ? product : 32'(scale_square(square, shift)),
    scale_t: transverse_scale(voted.square[0], voted.square[1]),
    scale_z: longitudinal_scale(voted.square[2])
  };

  // HOST READ COPIES
  // Host reads come from two 16-word LUT RAMs that repeat the staging writes, because a read
  // multiplexer over the 30 registers in flip-flops took about 400 LUT4. Each register points
  // at the copy, or the default, that holds its staged value and its active value. A write goes
  // to the copy that does not hold the active value, and the publish only moves the pointers.
  typedef enum logic [1:0] {FROM_DEFAULT, FROM_COPY_0, FROM_COPY_1} source_e;

  source_e [PARAMS-1:0] staged_from;
  source_e [PARAMS-1:0] active_from;
  logic [15:0]          read_copy_0 [16];
  logic [15:0]          read_copy_1 [16];
  logic                 staging_write;
  logic                 publish;
  source_e              write_to;
  logic [15:0]          write_value;
  source_e              read_from;

  assign staging_write = in.host_valid && host_we && host_addr < 5'(PARAMS);
  assign publish       = voted.busy && voted.step == STEP_PUBLISH && !capture_hold;
  assign write_to      = active_from[host_addr[3:0]] == FROM_COPY_0 ? FROM_COPY_1 : FROM_COPY_0;
  assign write_value   = host_addr[3:0] == CHI2_CUT ? {2'd0, host_wdata[13:0]} : host_wdata[15:0];

  always_ff @(posedge clk) begin
    if (staging_write && write_to == FROM_COPY_0) read_copy_0[host_addr[3:0]] <= write_value;
    if (staging_write && write_to == FROM_COPY_1) read_copy_1[host_addr[3:0]] <= write_value;
  end

  always_ff @(posedge clk)
    if (rst) begin
      staged_from <= {PARAMS{FROM_DEFAULT}};
      active_from <= {PARAMS{FROM_DEFAULT}};
    end else begin
      if (staging_write) staged_from[host_addr[3:0]] <= write_to;
      if (publish) active_from <= staged_from;
    end

  always_comb begin
    read_from = host_addr[4] ? active_from[host_addr[3:0]] : staged_from[host_addr[3:0]];
    case (read_from)
      FROM_COPY_0: read_value = read_copy_0[host_addr[3:0]];
      FROM_COPY_1: read_value = read_copy_1[host_addr[3:0]];
      default:     read_value = DEFAULTS[host_addr[3:0]];
    endcase
    if (host_addr[3:0] == PARAM_COMMIT) read_value = '0;
  end

  // NEXT STATE
  assign in = '{
    host_valid:      host_valid & host_ready,
    host_we:         host_we,
    host_addr:       host_addr,
    host_wdata:      host_wdata,
    host_read_value: read_value,
    capture_hold:    capture_hold
  };

  assign next = param_next(voted, in, data);

  // OUTPUTS
  logic signed [15:0] beam_x, beam_y, beam_z;

  assign beam_x = voted.active[BEAM_X];
  assign beam_y = voted.active[BEAM_Y];
  assign beam_z = voted.active[BEAM_Z];

  always_comb begin
    params                      = '0;
    params.open_state.x         = POS_W'(beam_x) <<< 2;
    params.open_state.y         = POS_W'(beam_y) <<< 2;
    params.open_state.z         = (POS_Z_W'(beam_z) <<< 5) + (POS_Z_W'(beam_z) <<< 3);
    params.open_state.cxx       = voted.active_cov.cxx;
    params.open_state.cyy       = voted.active_cov.cyy;
    params.open_state.czz       = voted.active_cov.czz;
    params.open_state.scale_t   = voted.active_cov.scale_t;
    params.open_state.scale_z   = voted.active_cov.scale_z;
    params.cut                  = voted.active[CHI2_CUT][CUT_W-1:0];
    params.seed_threshold       = voted.active[SEED_THRESHOLD];
    params.near_window          = voted.active[NEAR_WINDOW];
    params.second_window        = voted.active[SECOND_WINDOW];
  end

  assign output_deadline = voted.active[OUTPUT_DEADLINE];
  assign missing_window  = voted.active[MISSING_WINDOW];
  assign incomplete_time = voted.active[INCOMPLETE_TIME];
  assign commit_busy     = voted.busy;
  assign host_read_only  = host_addr[4];
  assign host_rdata      = {16'd0, voted.rdata};
  assign host_rvalid     = voted.rvalid;

endmodule

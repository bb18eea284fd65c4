// Watches one input group clock and brings the group back after the clock returns.
module group_monitor
  import event_builder_pkg::*;
#(
  parameter int LOSS_CYCLES    = 19,      // 0.2 us of core clock
  parameter int STABLE_CYCLES  = 480,     // 5 us
  parameter int FLUSH_CYCLES   = 96,      // 1 us beyond stable for the flush acknowledge
  parameter int RELEASE_CYCLES = 192,     // 2 us
  parameter int TRAIN_CYCLES   = 5760,    // 60 us
  parameter int LOCK_CYCLES    = 960      // 10 us
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   group_clk,

  input  logic [GROUP_LANES-1:0] lane_trained,    // receiver status, core clock
  input  logic [GROUP_LANES-1:0] lane_locked,
  input  logic                   flush_done,
  input  logic [EVT_W-1:0]       newest_evt,
  input  logic                   newest_fresh,

  output logic                   group_reset,
  output logic                   fifo_flush,
  output logic                   train_start,
  output logic                   group_down,
  output logic                   group_up,
  output logic                   rejoin_valid,
  output logic                   rejoin_any,
  output logic [EVT_W-1:0]       rejoin_evt,

  output logic [2:0]             phase,
  output logic                   lost_pulse,
  output logic                   retry_pulse,
  output logic                   flush_timeout_pulse
);

  typedef enum logic [2:0] {
    P_LOST, P_STABLE, P_RELEASE, P_TRAIN, P_LOCK, P_REJOIN, P_RUN
  } phase_e;

  typedef struct packed {
    phase_e      phase;
    logic [12:0] timer;
    logic [4:0]  quiet;
    logic        toggle_last;
  } monitor_ctrl_t;

  // GROUP CLOCK TOGGLE
  // The divider has no reset so that it runs as soon as the clock returns,
  // whatever the state of the group domain reset.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge group_clk) divider <= divider + 1'b1;

  (* async_reg = "true" *) logic [1:0] toggle_sync;
  always_ff @(posedge clk) toggle_sync <= {toggle_sync[0], divider[1]};

  // SEQUENCE
  monitor_ctrl_t state;
  monitor_ctrl_t next;
  logic          activity;
  logic          quiet_too_long;

  assign activity       = toggle_sync[1] != state.toggle_last;
  assign quiet_too_long = 32'(state.quiet) >= LOSS_CYCLES;

  always_comb begin
    next              = state;
    next.toggle_last  = toggle_sync[1];
    next.quiet        = activity ? '0 : (state.quiet == '1 ? state.quiet : state.quiet + 1'b1);
    if (state.timer != '1) next.timer = state.timer + 1'b1;

    case (state.phase)
      P_LOST: begin
        if (activity) begin
          next.phase = P_STABLE;
          next.timer = '0;
        end
      end
      P_STABLE: begin
        if (32'(state.timer) >= STABLE_CYCLES
            && (flush_done || 32'(state.timer) >= STABLE_CYCLES + FLUSH_CYCLES)) begin
          next.phase = P_RELEASE;
          next.timer = '0;
        end
      end
      P_RELEASE: begin
        if (32'(state.timer) >= RELEASE_CYCLES) begin
          next.phase = P_TRAIN;
          next.timer = '0;
        end
      end
      P_TRAIN: begin
        if (lane_trained == '1 || 32'(state.timer) >= TRAIN_CYCLES) begin
          next.phase = P_LOCK;
          next.timer = '0;
        end
      end
      P_LOCK: begin
        if (lane_locked == '1) begin
          next.phase = P_REJOIN;
        end else if (32'(state.timer) >= LOCK_CYCLES) begin
          next.phase = lane_locked != '0 ? P_REJOIN : P_LOST;
          next.timer = '0;
        end
      end
      P_REJOIN: next.phase = P_RUN;
      P_RUN:    next.phase = P_RUN;
      default: begin
        next.phase = P_LOST;
        next.timer = '0;
      end
    endcase

    if (state.phase != P_LOST && quiet_too_long) begin
      next.phase = P_LOST;
      next.timer = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= '0;
      state.phase <= P_LOST;
    end else begin
      state <= next;
    end
  end

  // OUTPUTS
  assign group_reset  = state.phase == P_LOST || state.phase == P_STABLE;
  assign fifo_flush   = group_reset;
  assign group_down   = state.phase != P_REJOIN && state.phase != P_RUN;
  assign group_up     = !group_down;
  assign rejoin_valid = state.phase == P_REJOIN;
  assign rejoin_any   = !newest_fresh;
  assign rejoin_evt   = newest_evt + EVT_W'(2);
  assign phase        = 3'(state.phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      train_start         <= 1'b0;
      lost_pulse          <= 1'b0;
      retry_pulse         <= 1'b0;
      flush_timeout_pulse <= 1'b0;
    end else begin
      train_start         <= state.phase == P_RELEASE && next.phase == P_TRAIN;
      lost_pulse          <= state.phase != P_LOST && next.phase == P_LOST;
      retry_pulse         <= state.phase == P_LOCK && next.phase == P_LOST && !quiet_too_long;
      flush_timeout_pulse <= state.phase == P_STABLE && next.phase == P_RELEASE && !flush_done;
    end
  end

endmodule

// The four update lanes and their binder.
module lane_array
  import lane_queue_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                lane_clk,
  input  logic                lane_rst,

  // Work from the core
  input  logic                in_valid,
  output logic                in_ready,
  input  lane_work_t          in,
  input  logic                abort_valid,
  input  logic [2:0]          abort_slot,

  // Results to the core
  output logic                out_valid,
  input  logic                out_ready,
  output lane_tagged_t        out,

  // Status
  output logic [LANES-1:0]    lane_up,
  output logic                drop_work,
  output logic                drop_result,
  input  logic                scrub_en,
  output logic [LANES-1:0]    scrub_sweep_done,
  output logic [LANES-1:0]    err_double,
  output logic [QUEUE_AW+1:0] err_addr [LANES],
  output logic [LANES-1:0]    result_resync,
  output logic [LANES-1:0]    queue_resync
);

  // LANE PORTS
  logic [LANES-1:0]    up;
  logic [CONTEXTS-1:0] ctx_full [LANES];
  logic [CONTEXTS-1:0] ctx_empty [LANES];
  logic [LANES-1:0]    req_valid;
  logic [LANES-1:0]    req_ready;
  lane_req_t           req [LANES];
  logic [LANES-1:0]    abort_valid_lane;
  logic [LANES-1:0]    abort_ready_lane;
  logic [1:0]          abort_ctx [LANES];
  logic [3:0]          abort_gen [LANES];
  logic [LANES-1:0]    res_valid;
  logic [LANES-1:0]    res_ready;
  lane_res_t           res [LANES];

  // BINDER
  lane_binder binder (
    .clk(core_clk), .rst(core_rst),
    .in_valid, .in_ready, .in, .abort_valid, .abort_slot,
    .out_valid, .out_ready, .out, .lane_up, .drop_work, .drop_result,
    .up, .ctx_full, .ctx_empty, .req_valid, .req,
    .lane_abort_valid(abort_valid_lane), .lane_abort_ready(abort_ready_lane),
    .lane_abort_ctx(abort_ctx), .lane_abort_gen(abort_gen),
    .res_valid, .res_ready, .res);

  // LANES
  // The binder writes only when the lane's ready would be high, and the
  // observation ports are for the lane testbench only.
  logic [LANES-1:0] obs_slot;
  logic [LANES-1:0] obs_issue;
  logic [1:0]       obs_ctx [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    update_lane lane_inst (
      .core_clk, .core_rst, .lane_clk, .lane_rst,
      .req_valid(req_valid[lane]), .req_ready(req_ready[lane]), .req(req[lane]),
      .abort_valid(abort_valid_lane[lane]), .abort_ready(abort_ready_lane[lane]),
      .abort_ctx(abort_ctx[lane]), .abort_gen(abort_gen[lane]),
      .res_valid(res_valid[lane]), .res_ready(res_ready[lane]), .res(res[lane]),
      .up(up[lane]), .ctx_full(ctx_full[lane]), .ctx_empty(ctx_empty[lane]),
      .scrub_en, .scrub_sweep_done(scrub_sweep_done[lane]),
      .err_double(err_double[lane]), .err_addr(err_addr[lane]),
      .result_resync(result_resync[lane]),
      .obs_slot(obs_slot[lane]), .obs_issue(obs_issue[lane]), .obs_ctx(obs_ctx[lane]),
      .queue_resync(queue_resync[lane]));
  end

  logic unused;
  assign unused = ^{req_ready, obs_slot, obs_issue, obs_ctx[0], obs_ctx[1], obs_ctx[2], obs_ctx[3]};

endmodule

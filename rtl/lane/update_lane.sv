// One update lane with its request and result queues.
module update_lane
  import lane_queue_pkg::*;
  import lane_fmt_pkg::*;
(
  input  logic                core_clk,
  // The RAM wrapper resets asynchronously, the link samples the same reset
  // synchronously, and both are released on a core_clk edge.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                core_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                lane_clk,
  input  logic                lane_rst,

  // Requests
  input  logic                req_valid,
  output logic                req_ready,
  input  lane_req_t           req,

  // Abort
  input  logic                abort_valid,
  output logic                abort_ready,
  input  logic [1:0]          abort_ctx,
  input  logic [3:0]          abort_gen,

  // Results
  output logic                res_valid,
  input  logic                res_ready,
  output lane_res_t           res,

  // Status
  output logic                up,
  output logic [CONTEXTS-1:0] ctx_full,
  output logic [CONTEXTS-1:0] ctx_empty,
  input  logic                scrub_en,
  output logic                scrub_sweep_done,
  output logic                err_double,
  output logic [QUEUE_AW+1:0] err_addr,
  output logic                result_resync,


  // Observation, lane clock
  output logic                obs_slot,
  output logic                obs_issue,
  output logic [1:0]          obs_ctx,
  output logic                queue_resync
);

  // LINK
  logic core_up;
  logic core_up_at_lane;
  logic lane_up;
  logic lane_up_at_core;
  logic core_active;
  logic lane_active;

  lane_queue_link core_link (
    .own_clk(core_clk), .own_rst(core_rst), .own_up(core_up),
    .peer_clk(lane_clk), .peer_sees_up(core_up_at_lane));

  lane_queue_link lane_link (
    .own_clk(lane_clk), .own_rst(lane_rst), .own_up(lane_up),
    .peer_clk(core_clk), .peer_sees_up(lane_up_at_core));

  assign core_active = core_up && lane_up_at_core;
  assign lane_active = lane_up && core_up_at_lane;
  assign up = core_active;

  // CORE SIDE ABORTS
  logic [CONTEXTS-1:0] abort_toggle;
  logic [CONTEXTS-1:0] abort_busy;
  logic [3:0]          abort_gen_held [CONTEXTS];

  assign abort_ready = core_active && !abort_busy[abort_ctx];

  always_ff @(posedge core_clk) begin
    if (!core_active) begin
      abort_toggle <= '0;
      abort_busy <= '0;
    end else begin
      if (res_valid && res_ready && res.kind == RES_ABORTED) abort_busy[res.ctx] <= 1'b0;
      if (abort_valid && abort_ready) begin
        abort_toggle[abort_ctx] <= !abort_toggle[abort_ctx];
        abort_busy[abort_ctx] <= 1'b1;
        abort_gen_held[abort_ctx] <= abort_gen;
      end
    end
  end

  // The generation is held from the toggle until ABORTED, so the lane samples it
  // without a synchronizer once its toggle has crossed.
  (* ASYNC_REG = "TRUE" *) logic [CONTEXTS-1:0] toggle_meta, toggle_sync;

  always_ff @(posedge lane_clk) begin
    toggle_meta <= abort_toggle;
    toggle_sync <= toggle_meta;
  end

  // REQUEST QUEUE
  logic [CONTEXTS-1:0] pop;
  logic                issue;
  logic [1:0]          issue_ctx;
  logic [CONTEXTS-1:0] head_valid;
  req_kind_t           head_kind [CONTEXTS];
  logic [3:0]          head_gen [CONTEXTS];
  logic [CONTEXTS-1:0] head_ecc;
  logic [1:0]          body_ctx;
  logic [HEAD_W-1:0]   head_body;
  logic [CONTEXTS-1:0] pending;
  logic [7:0]          head_trk;
  logic [PAY_W-1:0]    head_payload;

  assign req_ready = core_active && !ctx_full[req.ctx];

  lane_queue queue (
    .core_clk, .core_rst, .core_active,
    .write(req_valid && req_ready), .write_ctx(req.ctx), .write_word(queue_word(req)),
    .ctx_full, .ctx_empty, .scrub_en, .scrub_sweep_done, .err_double, .err_addr,
    .lane_clk, .lane_active, .pop, .urgent_valid(issue), .urgent_ctx(issue_ctx),
    .head_valid, .head_kind, .head_gen, .head_ecc, .body_ctx, .head_body, .pending,
    .resync(queue_resync));

  assign {head_trk, head_payload} = head_body;

  // The OPEN tag must fit in the state bits that OPEN clears
  if (TAG_W > CLEARED_W) begin : g_tag_fits
    $error("open tag wider than the cleared state bits");
  end

  // CONTROL
  logic [1:0]          phase;
  logic                done;
  logic                load;
  logic                forward;
  logic                retire;
  logic [1:0]          retire_ctx;
  logic [1:0]          state_ctx;
  logic                res_write;
  lane_res_t           res_header;
  logic [1:0]          res_source;
  logic [RESULT_AW:0]  result_used;

  lane_issue control (
    .clk(lane_clk), .rst(lane_rst), .active(lane_active), .phase, .done, .result_used,
    .head_valid, .head_kind, .head_gen, .head_ecc,
    .head_trk, .head_tag(body_tag(head_payload)), .pending,
    .abort_toggle(toggle_sync), .abort_gen(abort_gen_held),
    .pop, .body_ctx, .load, .issue, .issue_ctx, .forward, .retire, .retire_ctx, .state_ctx,
    .res_write, .res_header, .res_source);

  // CONTEXT STATES
  // Distributed RAM with one write and one read port. The returning state is written
  // in phase 0 and an OPEN is loaded in the other phases.
  lane_state_t context_state [CONTEXTS];
  lane_state_t state_read;
  lane_state_t state_in;
  lane_state_t state_out;
  lane_upd_t   upd_in;
  logic        accepted;
  logic [CHI2_W-1:0] chi2_inc;

  always_ff @(posedge lane_clk)
    if (retire) context_state[retire_ctx] <= state_out;
    else if (load) context_state[body_ctx] <= body_state(head_payload);

  assign state_read = context_state[state_ctx];
  assign state_in = forward ? state_out : state_read;
  assign upd_in = payload_upd(head_payload);

  // DATAPATH
  lane_math math (
    .clk(lane_clk), .rst(lane_rst), .phase, .issue, .state_in, .upd_in,
    .done, .state_out, .accepted, .chi2_inc);

  // RESULT QUEUE
  lane_res_t write_result;

  always_comb begin
    // The header already carries zeros here. Setting them again keeps the state
    // multiplexer at three inputs where the control is mapped as its own module.
    write_result = res_header;
    write_result.accepted = 1'b0;
    write_result.chi2_inc = '0;
    write_result.state = '0;
    case (res_source)
      2'd1: begin
        write_result.accepted = accepted;
        write_result.chi2_inc = chi2_inc;
        write_result.state = state_out;
      end
      2'd2: write_result.state = state_read;
      default: ;
    endcase
  end

  lane_result results (
    .lane_clk, .write(res_write), .write_word(write_result), .lane_used(result_used),
    .core_clk, .core_active, .res_valid, .res_ready, .res, .resync(result_resync));

  // OBSERVATION
  assign obs_slot = lane_active && phase == 2'd0;
  assign obs_issue = issue;
  assign obs_ctx = issue_ctx;

endmodule

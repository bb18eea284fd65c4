// Seeding testbench top: seeding_top feeding the lane binder, or the testbench directly.
module seeding_lanes
  import vtx_pkg::*;
  import seeding_pkg::*;
  import lane_queue_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // Event builder
  input  logic                            open_valid,
  input  logic [SLOT_W-1:0]               open_slot,
  input  logic [EVT_W-1:0]                open_evt,
  input  logic                            complete_valid,
  input  logic [SLOT_W-1:0]               complete_slot,
  input  logic [STATUS_W-1:0]             complete_status,
  input  logic [TIME_W-1:0]               complete_stamp,
  output logic [NUM_SLOTS-1:0]            free,
  output logic [TIME_W-1:0]               now,

  // Parameter registers
  input  evt_params_t                     params,
  input  logic [DEADLINE_W-1:0]           deadline_clocks,
  input  logic                            lanes_up,

  // Unpack units
  input  logic [NUM_GROUPS-1:0]           trk_valid,
  input  track_rec_t                      trk [NUM_GROUPS],

  // Lane binder
  output logic                            work_valid,
  input  logic                            work_ready,
  output lane_work_t                      work,
  output logic                            abort_valid,
  output logic [SLOT_W-1:0]               abort_slot,
  output logic [EVT_W-1:0]                abort_evt,
  output logic [STATUS_W-1:0]             abort_status,

  // Reporting rule, one pulse per assignment result taken by the dispatcher
  output logic                            report_valid,
  output logic [SLOT_W-1:0]               report_slot,
  output logic [EVT_W-1:0]                report_evt,
  output logic [3:0]                      report_count,
  output logic [NUM_VERTICES-1:0][5:0]    report_offered,
  output logic [NUM_VERTICES-1:0]         report_overflow,
  output logic [STATUS_W-1:0]             report_status,

  // Formatter
  input  logic                            trailer_valid,
  input  logic [SLOT_W-1:0]               trailer_slot,
  output slot_state_t [NUM_SLOTS-1:0]     slot_state,
  output logic [NUM_SLOTS-1:0][EVT_W-1:0] slot_evt,
  output logic [NUM_SLOTS-1:0][STATUS_W-1:0] slot_status,
  output logic                            vertex_error_valid,   // spoiled input of one vertex
  output logic [SLOT_W-1:0]               vertex_error_slot,
  output logic [VTX_W-1:0]                vertex_error_vtx,
  output logic                            event_error_valid,    // spoiled histogram or z0 table
  output logic [SLOT_W-1:0]               event_error_slot,

  // Vertex table
  input  logic                            table_en,
  input  logic [SLOT_W-1:0]               table_slot,
  input  logic [TRK_W-1:0]                table_trk,
  output logic                            table_valid,
  output vtx_ref_t                        table_nearest,
  output vtx_ref_t                        table_second,
  output logic                            table_double,

  // Smoothers
  input  logic [1:0]                      sm_valid,
  output logic [1:0]                      sm_ready,
  input  logic [SLOT_W-1:0]               sm_slot [2],
  input  logic [TRK_W-1:0]                sm_trk [2],
  output logic [1:0]                      sm_rsp_valid,
  output track_rec_t                      sm_rsp [2],
  output logic [1:0]                      sm_rsp_bad,

  // Block RAM scrubbing and errors
  input  logic                            scrub_en,
  output logic                            scrub_sweep_done,    // every RAM swept since the last pulse
  output logic                            ram_error,
  output logic [4:0]                      ram_error_id,
  output logic [STORE_AW-1:0]             ram_error_addr,

  // Protocol errors and time-outs
  output logic                            bad_request,
  output logic                            arrive_timeout,
  output logic                            drain_timeout,
  output logic                            track_dropped,

  // Work port owner: the testbench, or the binder with lanes played by the testbench
  input  logic                            bind_lanes,
  output logic                            work_accept,

  // Lanes
  input  logic [LANES-1:0]                lane_up,
  input  logic [LANES-1:0][CONTEXTS-1:0]  lane_ctx_full,
  input  logic [LANES-1:0][CONTEXTS-1:0]  lane_ctx_empty,
  output logic [LANES-1:0]                lane_req_valid,
  output logic [LANES-1:0][1:0]           lane_req_kind,
  output logic [LANES-1:0][1:0]           lane_req_ctx,
  output logic [LANES-1:0][3:0]           lane_req_gen,
  output logic [LANES-1:0][2:0]           lane_req_slot,
  output logic [LANES-1:0][15:0]          lane_req_evt,
  output logic [LANES-1:0][2:0]           lane_req_vtx,
  output logic [LANES-1:0]                lane_abort_valid,
  input  logic [LANES-1:0]                lane_abort_ready,
  output logic [LANES-1:0][1:0]           lane_abort_ctx,
  output logic [LANES-1:0][3:0]           lane_abort_gen,
  input  logic [LANES-1:0]                lane_res_valid,
  output logic [LANES-1:0]                lane_res_ready,
  input  logic [LANES-1:0][1:0]           lane_res_kind,
  input  logic [LANES-1:0][1:0]           lane_res_ctx,
  input  logic [LANES-1:0][3:0]           lane_res_gen,
  input  logic [LANES-1:0][2:0]           lane_res_slot,
  input  logic [LANES-1:0][2:0]           lane_res_vtx,
  output logic                            binder_drop_work
);

  // CORE
  logic core_work_ready;
  logic binder_ready;

  assign core_work_ready = bind_lanes ? binder_ready : work_ready;
  assign work_accept     = core_work_ready;

  seeding_top core (.*, .work_ready(core_work_ready));

  // BINDER
  logic [CONTEXTS-1:0] ctx_full [LANES];
  logic [CONTEXTS-1:0] ctx_empty [LANES];
  lane_req_t           req [LANES];
  logic [1:0]          abort_ctx [LANES];
  logic [3:0]          abort_gen [LANES];
  lane_res_t           res [LANES];
  logic                binder_out_valid;
  lane_tagged_t        binder_out;
  logic                binder_drop_result;
  logic [LANES-1:0]    binder_lane_up;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ctx_full[lane]  = lane_ctx_full[lane];
      ctx_empty[lane] = lane_ctx_empty[lane];
      res[lane]       = '0;
      res[lane].kind  = res_kind_t'(lane_res_kind[lane]);
      res[lane].ctx   = lane_res_ctx[lane];
      res[lane].gen   = lane_res_gen[lane];
      res[lane].slot  = lane_res_slot[lane];
      res[lane].vtx   = lane_res_vtx[lane];

      lane_req_kind[lane]  = req[lane].kind;
      lane_req_ctx[lane]   = req[lane].ctx;
      lane_req_gen[lane]   = req[lane].gen;
      lane_req_slot[lane]  = req[lane].slot;
      lane_req_evt[lane]   = req[lane].evt;
      lane_req_vtx[lane]   = req[lane].vtx;
      lane_abort_ctx[lane] = abort_ctx[lane];
      lane_abort_gen[lane] = abort_gen[lane];
    end
  end

  lane_binder binder (
    .clk, .rst,
    .in_valid(bind_lanes && work_valid), .in_ready(binder_ready), .in(work),
    .abort_valid, .abort_slot,
    .out_valid(binder_out_valid), .out_ready(1'b1), .out(binder_out),
    .lane_up(binder_lane_up), .drop_work(binder_drop_work), .drop_result(binder_drop_result),
    .up(lane_up), .ctx_full, .ctx_empty, .req_valid(lane_req_valid), .req,
    .lane_abort_valid, .lane_abort_ready, .lane_abort_ctx(abort_ctx), .lane_abort_gen(abort_gen),
    .res_valid(lane_res_valid), .res_ready(lane_res_ready), .res);

  logic unused;
  assign unused = ^{binder_out_valid, binder_out, binder_drop_result, binder_lane_up};

endmodule

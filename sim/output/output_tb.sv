// Output side under test: reporting rule, two smoothers, formatter and the bonded link.
module output_tb
  import vtx_pkg::*;
  import lane_fmt_pkg::*;
  import lane_queue_pkg::*;
  import restable_pkg::*;
  import report_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst,
  input  logic                          tx_clk,
  input  logic                          tx_rst,

  // SCHEDULER
  input  logic                          open_valid,
  output logic                          open_ready,
  input  logic [SLOT_W-1:0]             open_slot,
  input  logic [EVT_W-1:0]              open_evt,
  input  logic [3:0]                    open_count,
  input  logic [47:0]                   open_offered,
  input  logic [7:0]                    open_overflow,
  input  logic [5:0]                    open_status,
  input  logic                          deadline_valid,
  input  logic [SLOT_W-1:0]             deadline_slot,
  output logic                          release_valid,
  output logic [SLOT_W-1:0]             release_slot,

  // LANE RESULTS
  input  logic                          res_valid,
  output logic                          res_ready,
  input  logic [1:0]                    res_kind,
  input  logic [SLOT_W-1:0]             res_slot,
  input  logic [VTX_W-1:0]              res_vtx,
  input  logic [TRK_W-1:0]              res_trk,
  input  logic                          res_accepted,
  input  logic                          res_lost,
  input  logic [STATE_W-1:0]            res_state,

  // VERTEX TABLE
  output logic                          table_en,
  output logic [SLOT_W-1:0]             table_slot,
  output logic [TRK_W-1:0]              table_trk,
  input  logic                          table_valid,
  input  logic [3:0]                    table_nearest,
  input  logic [3:0]                    table_second,

  // TRACK STORE AND RESOLUTION TABLE, one of each per smoother
  output logic [1:0]                    ts_valid,
  input  logic [1:0]                    ts_ready,
  output logic [SLOT_W-1:0]             ts_slot [2],
  output logic [TRK_W-1:0]              ts_trk [2],
  input  logic [1:0]                    ts_rsp_valid,
  input  logic [TRK_W-1:0]              ts_rsp_trk [2],
  input  logic [UPD_W-1:0]              ts_rsp_upd [2],
  input  logic [15:0]                   ts_rsp_qinvpt [2],
  input  logic [15:0]                   ts_rsp_phi0 [2],
  input  logic [15:0]                   ts_rsp_cot [2],
  input  logic [5:0]                    ts_rsp_rbin [2],
  output logic [1:0]                    g_en,
  output logic [BIN_W-1:0]              g_addr [2],
  input  logic [G_W-1:0]                g_data [2],

  // OUTPUT
  output logic                          word_valid,
  output logic [65:0]                   word,
  output logic [31:0]                   lanes,
  output logic                          tx_drop,
  output logic                          build_drop
);

  // REPORT
  lane_tagged_t  res;
  vertex_end_t   end_data;
  logic          end_valid, end_ready;
  slot_view_t [NUM_SLOTS-1:0] slot_view;
  logic [SLOT_W-1:0] info_slot;
  logic [VTX_W-1:0]  info_vtx;
  vertex_info_t  info;
  logic          list_en, acc_en;
  logic [LIST_AW-1:0] list_raddr;
  logic [ACC_AW-1:0]  acc_raddr;
  list_entry_t   list_data;
  acc_entry_t    acc_data;
  logic          list_double, acc_double;
  logic [SLOT_W-1:0] near_slot;
  logic [VTX_W-1:0]  near_vtx;
  logic [TRK_W-1:0]  near_bound;
  logic          ecc_seen;
  logic [SLOT_W-1:0] ecc_slot;

  always_comb begin
    res              = '0;
    res.lost         = res_lost;
    res.res.kind     = res_kind_t'(res_kind);
    res.res.slot     = res_slot;
    res.res.vtx      = res_vtx;
    res.res.trk      = res_trk;
    res.res.accepted = res_accepted;
    res.res.state    = lane_state_t'(res_state);
  end

  report u_report (
    .clk (core_clk), .rst (core_rst),
    .open_valid, .open_ready, .open_slot, .open_evt, .open_count,
    .open_offered (open_offered), .open_overflow, .open_status,
    .deadline_valid, .deadline_slot, .deadline_evt (open_evt), .deadline_status ('0),
    .release_valid, .release_slot,
    .res_valid, .res_ready, .res,
    .table_en, .table_slot, .table_trk, .table_valid, .table_nearest, .table_second,
    .table_double (1'b0),
    .end_valid, .end_ready, .end_data,
    .slot_view, .info_slot, .info_vtx, .info,
    .list_en, .list_raddr, .list_data, .list_double,
    .acc_en, .acc_raddr, .acc_data, .acc_double, .near_slot, .near_vtx, .near_bound,
    .drop_result (), .ecc_seen, .ecc_slot,
    .scrub_en (1'b1), .scrub_sweep_done (), .err_double (), .err_addr ()
  );

  // SMOOTHERS
  logic [1:0]  sm_valid, sm_ready, sm_out_valid, sm_out_bad;
  logic [SLOT_W-1:0] sm_slot;
  logic [TRK_W-1:0]  sm_trk;
  logic signed [POS_W-1:0]   sm_x, sm_y;
  logic signed [POS_Z_W-1:0] sm_z;
  logic [47:0] sm_out_entry [2];

  for (genvar i = 0; i < 2; i++) begin : g_smoother
    track_rec_t rsp;

    always_comb begin
      rsp        = '0;
      rsp.trk    = ts_rsp_trk[i];
      rsp.upd    = lane_upd_t'(ts_rsp_upd[i]);
      rsp.qinvpt = ts_rsp_qinvpt[i];
      rsp.phi0   = ts_rsp_phi0[i];
      rsp.cot    = ts_rsp_cot[i];
      rsp.rbin   = ts_rsp_rbin[i];
    end

    smoother u_smoother (
      .clk (core_clk), .rst (core_rst),
      .in_valid (sm_valid[i]), .in_ready (sm_ready[i]), .in_slot (sm_slot), .in_trk (sm_trk),
      .x (sm_x), .y (sm_y), .z (sm_z),
      .ts_valid (ts_valid[i]), .ts_ready (ts_ready[i]), .ts_slot (ts_slot[i]), .ts_trk (ts_trk[i]),
      .ts_rsp_valid (ts_rsp_valid[i]), .ts_rsp (rsp), .ts_rsp_bad (1'b0),
      .g_en (g_en[i]), .g_addr (g_addr[i]), .g_data (res_g_t'(g_data[i])), .g_double (1'b0),
      .out_valid (sm_out_valid[i]), .out_entry (sm_out_entry[i]), .out_bad (sm_out_bad[i])
    );
  end

  // FORMATTER
  logic        link_valid, link_ready, link_down;
  logic [65:0] link_data;
  logic [7:0]  link_inflight;

  formatter u_formatter (
    .clk (core_clk), .rst (core_rst),
    .end_valid, .end_ready, .end_data, .slot_view, .info_slot, .info_vtx, .info,
    .list_en, .list_raddr, .list_data, .list_double,
    .acc_en, .acc_raddr, .acc_data, .acc_double, .near_slot, .near_vtx, .near_bound, .ecc_seen, .ecc_slot,
    .release_valid, .release_slot, .trailer_timed_out (),
    .sm_valid, .sm_ready, .sm_slot, .sm_trk, .sm_x, .sm_y, .sm_z,
    .sm_out_valid, .sm_out_entry, .sm_out_bad,
    .link_valid, .link_ready, .link_data, .link_down, .link_inflight,
    .tx_drop, .build_drop,
    .scrub_en (1'b1), .scrub_sweep_done (), .err_double (), .err_addr ()
  );

  assign word_valid = link_valid && link_ready;
  assign word       = link_data;

  // LINK
  logic [1:0][3:0][3:0] data;

  tx_link u_link (
    .core_clk, .core_rst,
    .w_valid (link_valid), .w_ready (link_ready), .w_data (link_data),
    .down (link_down), .inflight (link_inflight),
    .scrub_en (1'b1), .scrub_sweep_done (), .scrub_single (), .err_double (), .err_addr (),
    .tx_clk, .tx_rst, .data, .word_taken ()
  );

  assign lanes = data;

endmodule

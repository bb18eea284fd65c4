// Board top level of archerfish-vtx: clocks, resets, I/O cells and the main event path.
module archerfish_top
  import vtx_pkg::*;
  import seeding_pkg::*;
  import lane_queue_pkg::*;
  import report_pkg::*;
  import restable_pkg::*;
(
  // REFERENCE
  input  logic       ref_clk_p,      // 40 MHz LVDS

  // INPUT GROUPS
  input  logic       rx0_clk_p,
  input  logic [7:0] rx0_data_p,
  input  logic       rx1_clk_p,
  input  logic [7:0] rx1_data_p,

  // OUTPUT GROUPS
  output logic       tx0_clk_p,
  output logic [3:0] tx0_data_p,
  output logic       tx1_clk_p,
  output logic [3:0] tx1_data_p,

  // RGMII AND MANAGEMENT
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_reset_n
);

  // CLOCKS
  logic tx_pll_clk;
  logic core_clk;
  logic lane_clk;
  logic eth_tx_clk;
  logic eth_tx_clk90;
  logic tx_pll_locked;
  logic core_pll_locked;
  logic lane_pll_locked;

  clock_gen clocks (
    .ref_clk(ref_clk_p),
    .tx_pll_clk, .core_clk, .lane_clk, .eth_tx_clk, .eth_tx_clk90,
    .tx_pll_locked, .core_pll_locked, .lane_pll_locked
  );

  // RESET CONTROL
  // Register requests: reset_hold is rx1, rx0, tx, lane, core
  logic [4:0] reset_hold;
  logic       eth_reset;
  logic       full_reset;
  logic       ref_rst;
  logic [2:0] tx_pll_hold;
  logic [2:0] core_pll_hold;
  logic [2:0] lane_pll_hold;
  logic [2:0] regs_hold;

  reset_ctrl #(.PLLS(3), .CORE_PLL(1)) resets (
    .ref_clk(ref_clk_p),
    .pll_locked({lane_pll_locked, core_pll_locked, tx_pll_locked}),
    .full_reset,
    .ref_rst,
    .pll_hold({lane_pll_hold, core_pll_hold, tx_pll_hold}),
    .regs_hold
  );

  // The tx start sequencer is a single copy, so it takes the vote of the three holds
  logic tx_pll_hold_voted;
  logic tx_hold;
  logic unused_tx_hold_mismatch;

  tmr_vote #(.WIDTH(1)) tx_hold_vote (
    .a(tx_pll_hold[0]), .b(tx_pll_hold[1]), .c(tx_pll_hold[2]),
    .q(tx_pll_hold_voted), .mismatch(unused_tx_hold_mismatch)
  );

  assign tx_hold = tx_pll_hold_voted || reset_hold[2];

  logic       core_rst;
  logic [2:0] core_rst_copy;
  logic       regs_rst;
  logic [2:0] regs_rst_copy;
  logic       lane_rst;
  logic [2:0] lane_rst_copy;
  logic       eth_tx_rst;
  logic [2:0] eth_tx_rst_copy;
  logic       eth_rx_rst;
  logic [2:0] eth_rx_rst_copy;

  tmr_reset_sync core_reset (
    .clk(core_clk), .rst_in(core_pll_hold | {3{reset_hold[0]}}),
    .rst_copy(core_rst_copy), .rst_voted(core_rst)
  );

  // The register file and the tables behind it leave reset only at power-up or a full reset
  tmr_reset_sync regs_reset (
    .clk(core_clk), .rst_in(regs_hold), .rst_copy(regs_rst_copy), .rst_voted(regs_rst)
  );

  tmr_reset_sync lane_reset (
    .clk(lane_clk), .rst_in(lane_pll_hold | {3{reset_hold[1]}}),
    .rst_copy(lane_rst_copy), .rst_voted(lane_rst)
  );

  tmr_reset_sync eth_tx_reset (
    .clk(eth_tx_clk), .rst_in(lane_pll_hold | {3{eth_reset}}),
    .rst_copy(eth_tx_rst_copy), .rst_voted(eth_tx_rst)
  );

  // The receive clock comes from the PHY, which is held in reset with the transmit side
  logic eth_rx_clk;

  tmr_reset_sync eth_rx_reset (
    .clk(eth_rx_clk), .rst_in(lane_pll_hold | {3{eth_reset}}),
    .rst_copy(eth_rx_rst_copy), .rst_voted(eth_rx_rst)
  );

  // INPUT GROUPS
  // Group 1's clock goes through the left edge-clock bridge, so that it gets ECLK1 and the second
  // left CLKDIVF. Each left CLKDIVF only takes the edge clock of its own index.
  logic [1:0]           group_hold;
  logic                 rx0_eclk;
  logic                 rx0_clk;
  logic                 rx0_rst;
  logic [2:0]           rx0_rst_copy;
  logic                 rx1_eclk;
  logic                 rx1_clk;
  logic                 rx1_rst;
  logic [2:0]           rx1_rst_copy;
  logic [1:0][7:0][3:0] rx_data;
  logic [1:0][7:0]      rx_delay_loadn;
  logic [1:0][7:0]      rx_delay_move;
  logic [1:0][7:0]      rx_delay_direction;
  logic [1:0][7:0]      rx_delay_limit;

  // A full reset restarts both input groups too
  logic regs_hold_voted;
  logic unused_regs_hold_mismatch;

  tmr_vote #(.WIDTH(1)) regs_hold_vote (
    .a(regs_hold[0]), .b(regs_hold[1]), .c(regs_hold[2]), .q(regs_hold_voted),
    .mismatch(unused_regs_hold_mismatch)
  );

  assign group_hold = reset_hold[4:3] | {2{regs_hold_voted}};

  rx_io #(.LANES(8), .BRIDGE(1'b0)) rx0_io (
    .ref_clk(ref_clk_p), .ref_rst, .hold(group_hold[0]),
    .clk_pin(rx0_clk_p), .data_pin(rx0_data_p),
    .eclk(rx0_eclk), .clk(rx0_clk), .rst(rx0_rst), .rst_copy(rx0_rst_copy),
    .data(rx_data[0]), .delay_loadn(rx_delay_loadn[0]), .delay_move(rx_delay_move[0]),
    .delay_direction(rx_delay_direction[0]), .delay_limit(rx_delay_limit[0])
  );

  rx_io #(.LANES(8), .BRIDGE(1'b1)) rx1_io (
    .ref_clk(ref_clk_p), .ref_rst, .hold(group_hold[1]),
    .clk_pin(rx1_clk_p), .data_pin(rx1_data_p),
    .eclk(rx1_eclk), .clk(rx1_clk), .rst(rx1_rst), .rst_copy(rx1_rst_copy),
    .data(rx_data[1]), .delay_loadn(rx_delay_loadn[1]), .delay_move(rx_delay_move[1]),
    .delay_direction(rx_delay_direction[1]), .delay_limit(rx_delay_limit[1])
  );

  // The receivers of a group are also reset by the group monitor, which leaves the clock running
  logic [1:0]      group_reset_held;
  logic [1:0]      group_rst;
  logic [1:0][2:0] group_rst_copy;

  tmr_reset_sync rx0_receiver_reset (
    .clk(rx0_clk), .rst_in(rx0_rst_copy | {3{group_reset_held[0]}}),
    .rst_copy(group_rst_copy[0]), .rst_voted(group_rst[0])
  );

  tmr_reset_sync rx1_receiver_reset (
    .clk(rx1_clk), .rst_in(rx1_rst_copy | {3{group_reset_held[1]}}),
    .rst_copy(group_rst_copy[1]), .rst_voted(group_rst[1])
  );

  // Lane FIFOs and status, core_clk
  logic                   scrub_en;
  logic [1:0][7:0]        rx_fifo_valid;
  logic [1:0][7:0]        rx_fifo_ready;
  logic [1:0][7:0][159:0] rx_fifo_word;
  logic [1:0][7:0]        rx_fifo_single;
  logic [1:0][7:0]        rx_fifo_double;
  logic [1:0][7:0]        rx_scrub_sweep_done;
  logic [1:0][7:0]        rx_scrub_single;
  logic [1:0][7:0]        rx_err_double;
  logic [1:0][7:0][9:0]   rx_err_addr;
  logic [1:0][7:0]        rx_locked;
  logic [1:0][7:0]        rx_trained;
  logic [1:0][7:0][6:0]   rx_tap;
  logic [1:0][7:0][15:0]  rx_code_errors;
  logic [1:0][7:0][15:0]  rx_crc_errors;
  logic [1:0][7:0][15:0]  rx_dropped;
  logic [1:0][7:0][15:0]  rx_lane_errors;

  for (genvar group = 0; group < 2; group++) begin : gen_rx
    for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
      rx_lane #(.LANE(4'(8 * group + lane))) receiver (
        .rx_clk(group == 0 ? rx0_clk : rx1_clk), .rx_rst(group_rst[group]),
        .rx_bits(rx_data[group][lane]),
        .rx_train(1'b0),
        .delay_move(rx_delay_move[group][lane]), .delay_direction(rx_delay_direction[group][lane]),
        .delay_loadn(rx_delay_loadn[group][lane]),
        .core_clk, .core_rst,
        .fifo_valid(rx_fifo_valid[group][lane]), .fifo_ready(rx_fifo_ready[group][lane]),
        .fifo_word(rx_fifo_word[group][lane]), .fifo_single(rx_fifo_single[group][lane]),
        .fifo_double(rx_fifo_double[group][lane]),
        .scrub_en, .scrub_sweep_done(rx_scrub_sweep_done[group][lane]),
        .scrub_single(rx_scrub_single[group][lane]),
        .err_double(rx_err_double[group][lane]), .err_addr(rx_err_addr[group][lane]),
        .status_locked(rx_locked[group][lane]), .status_trained(rx_trained[group][lane]),
        .status_tap(rx_tap[group][lane]), .status_code_errors(rx_code_errors[group][lane]),
        .status_crc_errors(rx_crc_errors[group][lane]), .status_dropped(rx_dropped[group][lane]),
        .status_lane_errors(rx_lane_errors[group][lane])
      );
    end
  end

  // EVENT BUILDER OUTPUTS
  logic                           open_valid;
  logic [SLOT_W-1:0]              open_slot;
  logic [EVT_W-1:0]               open_evt;
  logic                           complete_valid;
  logic [SLOT_W-1:0]              complete_slot;
  logic [STATUS_W-1:0]            complete_status;
  logic [TIME_W-1:0]              complete_stamp;
  logic [NUM_GROUPS-1:0]          unpack_valid;
  logic [NUM_GROUPS-1:0][SLOT_W-1:0] unpack_slot;
  logic [NUM_GROUPS-1:0][TRK_W-1:0]  unpack_trk;
  track_word_t                    unpack_word [NUM_GROUPS];
  logic [1:0]                     trk_valid;
  logic [1:0][2:0]                trk_slot;
  logic [1:0][7:0]                trk_index;
  logic [1:0][127:0]              trk_word;
  logic [1:0][1:0]                trk_flags;
  logic                           close_valid;
  logic [EVT_W-1:0]               close_evt;
  event_builder_pkg::close_status_t  close_status;
  event_builder_pkg::builder_stats_t builder_stats;
  logic [1:0]                     group_down;
  logic [1:0]                     rejoin_valid;
  logic [1:0]                     monitor_rejoin;
  logic [1:0]                     rejoin_any;
  logic [1:0][EVT_W-1:0]          rejoin_evt;
  logic [EVT_W-1:0]               newest_evt;
  logic                           newest_fresh;

  // PARAMETER REGISTERS
  logic                                par_valid;
  logic                                par_ready;
  logic                                par_we;
  logic [param_regs_pkg::HOST_ADDR_W-1:0] par_addr;
  logic [31:0]                         par_wdata;
  logic [31:0]                         par_rdata;
  logic                                par_rvalid;
  logic                                par_read_only;
  evt_params_t                         params;
  logic [15:0]                         output_deadline;
  logic [15:0]                         missing_window;
  logic [15:0]                         incomplete_time;
  logic                                commit_busy;

  // Parameters are captured in the clock of the opening
  param_regs parameters (
    .clk(core_clk), .rst(regs_rst),
    .host_valid(par_valid), .host_ready(par_ready), .host_we(par_we), .host_addr(par_addr),
    .host_wdata(par_wdata), .host_rdata(par_rdata), .host_rvalid(par_rvalid), .host_read_only(par_read_only),
    .capture_hold(open_valid), .params, .output_deadline, .missing_window, .incomplete_time,
    .commit_busy
  );

  // RESOLUTION TABLE
  logic [1:0]                    tbl_v_en;
  logic [restable_pkg::BIN_W-1:0] tbl_v_addr [2];
  res_v_t                        tbl_v_data [2];
  logic [1:0]                    tbl_v_double;
  logic [1:0]                    tbl_g_en;
  logic [restable_pkg::BIN_W-1:0] tbl_g_addr [2];
  res_g_t                        tbl_g_data [2];
  logic [1:0]                    tbl_g_double;
  logic                          res_valid;
  logic                          res_ready;
  logic                          res_we;
  logic [restable_pkg::HOST_ADDR_W-1:0] res_addr;
  logic [31:0]                   res_wdata;
  logic [31:0]                   res_rdata;
  logic                          res_rvalid;
  logic                          res_read_only;
  logic                          table_loaded;
  logic [1:0]                    tbl_sweep_done;
  logic [1:0]                    tbl_err_double;
  logic [restable_pkg::BIN_W-1:0] tbl_err_addr [2];

  restable resolution (
    .clk(core_clk), .rst(regs_rst),
    .v_en(tbl_v_en), .v_addr(tbl_v_addr), .v_data(tbl_v_data), .v_double(tbl_v_double),
    .g_en(tbl_g_en), .g_addr(tbl_g_addr), .g_data(tbl_g_data), .g_double(tbl_g_double),
    .host_valid(res_valid), .host_ready(res_ready), .host_we(res_we), .host_addr(res_addr),
    .host_wdata(res_wdata), .host_rdata(res_rdata), .host_rvalid(res_rvalid), .host_read_only(res_read_only),
    .loaded(table_loaded), .sweep_done(tbl_sweep_done), .err_double(tbl_err_double),
    .err_addr(tbl_err_addr)
  );

  // UNPACK
  logic [NUM_GROUPS-1:0] unpacked_valid;
  track_rec_t            unpacked [NUM_GROUPS];
  logic [NUM_GROUPS-1:0] unpacked_ecc;

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : gen_unpack
    unpack unpacker (
      .clk(core_clk), .rst(core_rst),
      .in_valid(unpack_valid[group]), .in_slot(unpack_slot[group]), .in_trk(unpack_trk[group]),
      .in_word(unpack_word[group]),
      .tbl_en(tbl_v_en[group]), .tbl_addr(tbl_v_addr[group]), .tbl_v(tbl_v_data[group]),
      .tbl_double(tbl_v_double[group]),
      .out_valid(unpacked_valid[group]), .out_rec(unpacked[group]), .out_ecc(unpacked_ecc[group])
    );
  end

  // SCHEDULER, SEEDING, ASSIGNMENT, TRACK STORE, DISPATCH
  logic [NUM_SLOTS-1:0]              slot_free;
  logic [TIME_W-1:0]                 core_time;
  logic                              work_valid;
  logic                              work_ready;
  lane_work_t                        work;
  logic                              abort_valid;
  logic [SLOT_W-1:0]                 abort_slot;
  logic [EVT_W-1:0]                  abort_evt;
  logic [STATUS_W-1:0]               abort_status;
  logic                              release_valid;
  logic [SLOT_W-1:0]                 release_slot;
  slot_state_t [NUM_SLOTS-1:0]       slot_state;
  logic [NUM_SLOTS-1:0][EVT_W-1:0]   slot_evt;
  logic [NUM_SLOTS-1:0][STATUS_W-1:0] slot_status;
  logic                              vertex_error_valid;
  logic [SLOT_W-1:0]                 vertex_error_slot;
  logic [VTX_W-1:0]                  vertex_error_vtx;
  logic                              event_error_valid;
  logic [SLOT_W-1:0]                 event_error_slot;
  logic                              vtable_en;
  logic [SLOT_W-1:0]                 vtable_slot;
  logic [TRK_W-1:0]                  vtable_trk;
  logic                              vtable_valid;
  vtx_ref_t                          vtable_nearest;
  vtx_ref_t                          vtable_second;
  logic                              vtable_double;
  logic [1:0]                        store_valid;
  logic [1:0]                        store_ready;
  logic [SLOT_W-1:0]                 store_slot [2];
  logic [TRK_W-1:0]                  store_trk [2];
  logic [1:0]                        store_rsp_valid;
  track_rec_t                        store_rsp [2];
  logic [1:0]                        store_rsp_bad;
  logic                              seeding_sweep_done;
  logic                              seeding_ram_error;
  logic [4:0]                        seeding_ram_error_id;
  logic [STORE_AW-1:0]               seeding_ram_error_addr;
  logic                              bad_request;
  logic                              arrive_timeout;
  logic                              drain_timeout;
  logic                              track_dropped;
  logic                              report_valid;
  logic [STATUS_W-1:0]               report_status;
  logic                              report_open_valid;
  logic                              report_open_ready;
  logic [SLOT_W-1:0]                 report_open_slot;
  logic [EVT_W-1:0]                  report_open_evt;
  logic [3:0]                        report_open_count;
  logic [NUM_VERTICES-1:0][5:0]      report_open_offered;
  logic [NUM_VERTICES-1:0]           report_open_overflow;
  logic [EVT_STATUS_W-1:0]           report_open_status;

  logic [LANES-1:0]         lane_up;

  seeding_top middle (
    .clk(core_clk), .rst(core_rst),
    .open_valid, .open_slot, .open_evt,
    .complete_valid, .complete_slot, .complete_status, .complete_stamp,
    .free(slot_free), .now(core_time),
    .params, .deadline_clocks(output_deadline), .lanes_up(&lane_up),
    .trk_valid(unpacked_valid), .trk(unpacked),
    .work_valid, .work_ready, .work, .abort_valid, .abort_slot, .abort_evt, .abort_status,
    .report_valid, .report_slot(report_open_slot), .report_evt(report_open_evt),
    .report_count(report_open_count), .report_offered(report_open_offered),
    .report_overflow(report_open_overflow), .report_status,
    .trailer_valid(release_valid), .trailer_slot(release_slot),
    .slot_state, .slot_evt, .slot_status,
    .vertex_error_valid, .vertex_error_slot, .vertex_error_vtx,
    .event_error_valid, .event_error_slot,
    .table_en(vtable_en), .table_slot(vtable_slot), .table_trk(vtable_trk),
    .table_valid(vtable_valid), .table_nearest(vtable_nearest), .table_second(vtable_second),
    .table_double(vtable_double),
    .sm_valid(store_valid), .sm_ready(store_ready), .sm_slot(store_slot), .sm_trk(store_trk),
    .sm_rsp_valid(store_rsp_valid), .sm_rsp(store_rsp), .sm_rsp_bad(store_rsp_bad),
    .scrub_en, .scrub_sweep_done(seeding_sweep_done),
    .ram_error(seeding_ram_error), .ram_error_id(seeding_ram_error_id),
    .ram_error_addr(seeding_ram_error_addr),
    .bad_request, .arrive_timeout, .drain_timeout, .track_dropped
  );

  // LANE BINDER AND UPDATE LANES
  logic                     result_valid;
  logic                     result_ready;
  lane_tagged_t             result;
  logic                     drop_work;
  logic                     drop_lane_result;
  logic [LANES-1:0]         lane_sweep_done;
  logic [LANES-1:0]         lane_err_double;
  logic [QUEUE_AW+1:0]      lane_err_addr [LANES];
  logic [LANES-1:0]         lane_result_resync;
  logic [LANES-1:0]         lane_queue_resync;

  lane_array lanes (
    .core_clk, .core_rst, .lane_clk, .lane_rst,
    .in_valid(work_valid), .in_ready(work_ready), .in(work),
    .abort_valid, .abort_slot,
    .out_valid(result_valid), .out_ready(result_ready), .out(result),
    .lane_up, .drop_work, .drop_result(drop_lane_result),
    .scrub_en, .scrub_sweep_done(lane_sweep_done), .err_double(lane_err_double),
    .err_addr(lane_err_addr), .result_resync(lane_result_resync),
    .queue_resync(lane_queue_resync)
  );

  // REPORTING RULE
  logic                               end_valid;
  logic                               end_ready;
  vertex_end_t                        end_data;
  slot_view_t [NUM_SLOTS-1:0]         slot_view;
  logic [SLOT_W-1:0]                  info_slot;
  logic [VTX_W-1:0]                   info_vtx;
  vertex_info_t                       info;
  logic                               list_en;
  logic [LIST_AW-1:0]                 list_raddr;
  list_entry_t                        list_data;
  logic                               list_double;
  logic                               acc_en;
  logic [ACC_AW-1:0]                  acc_raddr;
  acc_entry_t                         acc_data;
  logic                               acc_double;
  logic [SLOT_W-1:0]                  near_slot;
  logic [VTX_W-1:0]                   near_vtx;
  logic [TRK_W-1:0]                   near_bound;
  logic                               drop_report_result;
  logic                               ecc_seen;
  logic [SLOT_W-1:0]                  ecc_slot;
  logic [1:0]                         report_sweep_done;
  logic [1:0]                         report_err_double;
  logic [LIST_AW-1:0]                 report_err_addr [2];

  report reporting (
    .clk(core_clk), .rst(core_rst),
    .open_valid(report_open_valid), .open_ready(report_open_ready),
    .open_slot(report_open_slot), .open_evt(report_open_evt), .open_count(report_open_count),
    .open_offered(report_open_offered), .open_overflow(report_open_overflow),
    .open_status(report_open_status),
    .deadline_valid(abort_valid), .deadline_slot(abort_slot),
    .deadline_evt(abort_evt), .deadline_status({abort_status[7:4], 2'b00}),
    .release_valid, .release_slot,
    .res_valid(result_valid), .res_ready(result_ready), .res(result),
    .table_en(vtable_en), .table_slot(vtable_slot), .table_trk(vtable_trk),
    .table_valid(vtable_valid), .table_nearest(vtable_nearest), .table_second(vtable_second),
    .table_double(vtable_double),
    .end_valid, .end_ready, .end_data,
    .slot_view, .info_slot, .info_vtx, .info,
    .list_en, .list_raddr, .list_data, .list_double,
    .acc_en, .acc_raddr, .acc_data, .acc_double, .near_slot, .near_vtx, .near_bound,
    .drop_result(drop_report_result), .ecc_seen, .ecc_slot,
    .scrub_en, .scrub_sweep_done(report_sweep_done), .err_double(report_err_double),
    .err_addr(report_err_addr)
  );

  // FORMATTER AND SMOOTHERS
  logic [1:0]                smooth_valid;
  logic [1:0]                smooth_ready;
  logic [SLOT_W-1:0]         smooth_slot;
  logic [TRK_W-1:0]          smooth_trk;
  logic signed [lane_fmt_pkg::POS_W-1:0]   smooth_x;
  logic signed [lane_fmt_pkg::POS_W-1:0]   smooth_y;
  logic signed [lane_fmt_pkg::POS_Z_W-1:0] smooth_z;
  logic [1:0]                smoothed_valid;
  logic [47:0]               smoothed_entry [2];
  logic [1:0]                smoothed_bad;
  logic                      link_valid;
  logic                      link_ready;
  logic [65:0]               link_data;
  logic                      link_down;
  logic [7:0]                link_inflight;
  logic                      tx_drop;
  logic                      trailer_timed_out;
  logic                      build_drop;
  logic                      formatter_sweep_done;
  logic                      formatter_err_double;
  logic [9:0]                formatter_err_addr;

  formatter packets (
    .clk(core_clk), .rst(core_rst),
    .end_valid, .end_ready, .end_data, .slot_view, .info_slot, .info_vtx, .info,
    .list_en, .list_raddr, .list_data, .list_double,
    .acc_en, .acc_raddr, .acc_data, .acc_double, .near_slot, .near_vtx, .near_bound, .ecc_seen, .ecc_slot,
    .release_valid, .release_slot, .trailer_timed_out,
    .sm_valid(smooth_valid), .sm_ready(smooth_ready), .sm_slot(smooth_slot),
    .sm_trk(smooth_trk), .sm_x(smooth_x), .sm_y(smooth_y), .sm_z(smooth_z),
    .sm_out_valid(smoothed_valid), .sm_out_entry(smoothed_entry), .sm_out_bad(smoothed_bad),
    .link_valid, .link_ready, .link_data, .link_down, .link_inflight,
    .tx_drop, .build_drop,
    .scrub_en, .scrub_sweep_done(formatter_sweep_done), .err_double(formatter_err_double),
    .err_addr(formatter_err_addr)
  );

  for (genvar unit = 0; unit < 2; unit++) begin : gen_smoother
    smoother smoothing (
      .clk(core_clk), .rst(core_rst),
      .in_valid(smooth_valid[unit]), .in_ready(smooth_ready[unit]),
      .in_slot(smooth_slot), .in_trk(smooth_trk),
      .x(smooth_x), .y(smooth_y), .z(smooth_z),
      .ts_valid(store_valid[unit]), .ts_ready(store_ready[unit]),
      .ts_slot(store_slot[unit]), .ts_trk(store_trk[unit]),
      .ts_rsp_valid(store_rsp_valid[unit]), .ts_rsp(store_rsp[unit]),
      .ts_rsp_bad(store_rsp_bad[unit]),
      .g_en(tbl_g_en[unit]), .g_addr(tbl_g_addr[unit]), .g_data(tbl_g_data[unit]),
      .g_double(tbl_g_double[unit]),
      .out_valid(smoothed_valid[unit]), .out_entry(smoothed_entry[unit]),
      .out_bad(smoothed_bad[unit])
    );
  end

  // OUTPUT LINK AND GROUPS
  logic                 tx_clk;
  logic                 tx_rst;
  logic [2:0]           tx_rst_copy;
  logic [1:0][3:0][3:0] tx_data;
  logic                 tx_word_taken;
  logic                 tx_sweep_done;
  logic                 tx_scrub_single;
  logic                 tx_err_double;
  logic [8:0]           tx_err_addr;

  tx_link link (
    .core_clk, .core_rst,
    .w_valid(link_valid), .w_ready(link_ready), .w_data(link_data),
    .down(link_down), .inflight(link_inflight),
    .scrub_en, .scrub_sweep_done(tx_sweep_done), .scrub_single(tx_scrub_single),
    .err_double(tx_err_double),
    .err_addr(tx_err_addr),
    .tx_clk, .tx_rst, .data(tx_data), .word_taken(tx_word_taken)
  );

  tx_io #(.GROUPS(2), .LANES(4)) tx_io (
    .ref_clk(ref_clk_p), .ref_rst, .hold(tx_hold), .pll_clk(tx_pll_clk),
    .clk(tx_clk), .rst(tx_rst), .rst_copy(tx_rst_copy),
    .data(tx_data),
    .clk_pin({tx1_clk_p, tx0_clk_p}), .data_pin({tx1_data_p, tx0_data_p})
  );

  // RGMII
  logic [7:0] eth_rx_data;
  logic       eth_rx_dv;
  logic       eth_rx_er;
  logic [7:0] eth_tx_data;
  logic       eth_tx_en;
  logic       eth_tx_er;

  rgmii_io rgmii (
    .rxc_pin(rgmii_rxc), .rx_ctl_pin(rgmii_rx_ctl), .rxd_pin(rgmii_rxd),
    .txc_pin(rgmii_txc), .tx_ctl_pin(rgmii_tx_ctl), .txd_pin(rgmii_txd),
    .rx_clk(eth_rx_clk), .rx_data(eth_rx_data), .rx_dv(eth_rx_dv), .rx_er(eth_rx_er),
    .tx_clk(eth_tx_clk), .tx_clk90(eth_tx_clk90),
    .tx_data(eth_tx_data), .tx_en(eth_tx_en), .tx_er(eth_tx_er)
  );

  // MANAGEMENT
  logic mdio_out;
  logic mdio_enable;
  logic mdio_in;
  logic phy_reset;
  logic phy_reset_eth;

  assign mdio = mdio_enable ? mdio_out : 1'bz;
  assign mdio_in = mdio;

  sync_bit phy_reset_sync (.clk(eth_tx_clk), .rst(eth_tx_rst), .d(phy_reset), .q(phy_reset_eth));

  always_ff @(posedge eth_tx_clk) phy_reset_n <= !(eth_tx_rst || phy_reset_eth);

  // HOST BLOCK
  logic                                                spy_open_valid;
  logic [EVT_W-1:0]                                    spy_open_evt;
  logic [NUM_GROUPS-1:0]                               spy_trk_valid;
  logic [NUM_GROUPS-1:0][EVT_W-1:0]                    spy_trk_evt;
  logic [host_pkg::EVENT_COUNTERS-1:0]                 event_pulse;
  logic [host_pkg::TMR_EXTERNAL-1:0]                   tmr_mismatch;
  logic [host_pkg::ECC_SOURCES-1:0]                    ecc_single;
  logic [host_pkg::ECC_SOURCES-1:0]                    ecc_double;
  logic [host_pkg::ECC_SOURCES-1:0][3:0]               ecc_ram;
  logic [host_pkg::ECC_SOURCES-1:0][host_pkg::ECC_ADDR_W-1:0] ecc_addr;
  logic [1:0]                                          group_up;
  host_pkg::lane_status_t [15:0]                       lane_status;
  logic [4:0]                                          domain_reset_core;

  host_top host (
    .eth_rx_clk, .eth_rx_rst_copy, .eth_rx_rst, .eth_tx_clk, .eth_tx_rst_copy, .eth_tx_rst,
    .core_clk, .regs_rst_copy, .regs_rst,
    .rx_data(eth_rx_data), .rx_dv(eth_rx_dv), .rx_er(eth_rx_er),
    .tx_data(eth_tx_data), .tx_en(eth_tx_en), .tx_er(eth_tx_er),
    .mdc, .mdio_out, .mdio_enable, .mdio_in, .phy_reset,
    .par_valid, .par_ready, .par_we, .par_addr, .par_wdata, .par_rdata, .par_rvalid, .par_read_only,
    .res_valid, .res_ready, .res_we, .res_addr, .res_wdata, .res_rdata, .res_rvalid, .res_read_only,
    .spy_open_valid, .spy_open_evt, .spy_trk_valid, .spy_trk_evt,
    .spy_trk_index(unpack_trk), .spy_trk_word({unpack_word[1], unpack_word[0]}),
    .spy_out_valid(link_valid && link_ready), .spy_out_kind(link_data[65:64]),
    .spy_out_word(link_data[63:0]),
    .event_pulse, .tmr_mismatch, .ecc_single, .ecc_double, .ecc_ram, .ecc_addr,
    .pll_locked({lane_pll_locked, core_pll_locked, tx_pll_locked}), .group_up, .lane_status,
    .domain_reset({domain_reset_core, core_rst}),
    .reset_hold, .eth_reset, .full_reset
  );

  // Reset levels of the other domains, read by the host in core_clk
  sync_bit #(.WIDTH(5), .RESET_VALUE('1)) domain_reset_sync (
    .clk(core_clk), .rst(regs_rst),
    .d({eth_tx_rst || eth_rx_rst, group_rst, tx_rst, lane_rst}), .q(domain_reset_core)
  );

  // Event counters
  assign event_pulse[0] = close_valid && close_status.missing_0;
  assign event_pulse[1] = close_valid && close_status.missing_1;
  assign event_pulse[2] = close_valid && close_status.incomplete_0;
  assign event_pulse[3] = close_valid && close_status.incomplete_1;
  assign event_pulse[4] = trailer_timed_out;
  assign event_pulse[5] = report_open_valid && report_open_ready && report_open_overflow != '0;
  assign event_pulse[6] = tx_drop;
  assign event_pulse[7] = track_dropped;

  // Lane status
  for (genvar lane = 0; lane < 16; lane++) begin : gen_status
    assign lane_status[lane] = '{
      locked:      rx_locked[lane / 8][lane % 8],
      trained:     rx_trained[lane / 8][lane % 8],
      tap:         rx_tap[lane / 8][lane % 8],
      code_errors: rx_code_errors[lane / 8][lane % 8],
      crc_errors:  rx_crc_errors[lane / 8][lane % 8],
      dropped:     rx_dropped[lane / 8][lane % 8],
      lane_errors: rx_lane_errors[lane / 8][lane % 8]
    };
  end

  // ECC SOURCES
  for (genvar lane = 0; lane < 16; lane++) begin : gen_rx_ecc
    assign ecc_single[lane] = rx_scrub_single[lane / 8][lane % 8]
                              || (rx_fifo_valid[lane / 8][lane % 8] && rx_fifo_ready[lane / 8][lane % 8]
                                  && rx_fifo_single[lane / 8][lane % 8]);
    assign ecc_double[lane] = rx_err_double[lane / 8][lane % 8];
    assign ecc_ram[lane] = 4'd0;
    assign ecc_addr[lane] = 12'(rx_err_addr[lane / 8][lane % 8]);
  end

  // The table reports its two RAMs on one source. Should both report in one clock, the G error
  // is dropped, because a source takes one report per clock.
  assign ecc_single[16] = 1'b0;
  assign ecc_double[16] = |tbl_err_double;
  assign ecc_ram[16] = tbl_err_double[0] ? 4'd0 : 4'd1;
  assign ecc_addr[16] = 12'(tbl_err_double[0] ? tbl_err_addr[0] : tbl_err_addr[1]);

  assign ecc_single[17] = 1'b0;
  assign ecc_double[17] = seeding_ram_error;
  assign ecc_ram[17] = seeding_ram_error_id[3:0];
  assign ecc_addr[17] = 12'(seeding_ram_error_addr);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_ecc
    assign ecc_single[18 + lane] = 1'b0;
    assign ecc_double[18 + lane] = lane_err_double[lane];
    assign ecc_ram[18 + lane] = 4'd0;
    assign ecc_addr[18 + lane] = 12'(lane_err_addr[lane]);
  end

  assign ecc_single[22] = 1'b0;
  assign ecc_double[22] = formatter_err_double;
  assign ecc_ram[22] = 4'd0;
  assign ecc_addr[22] = 12'(formatter_err_addr);

  assign ecc_single[23] = tx_scrub_single;
  assign ecc_double[23] = tx_err_double;
  assign ecc_ram[23] = 4'd0;
  assign ecc_addr[23] = 12'(tx_err_addr);

  // The reporting rule's vertex lists and acceptance RAM take the first spare source
  assign ecc_single[24] = 1'b0;
  assign ecc_double[24] = |report_err_double;
  assign ecc_ram[24] = report_err_double[0] ? 4'd0 : 4'd1;
  assign ecc_addr[24] = 12'(report_err_double[0] ? report_err_addr[0] : report_err_addr[1]);

  // Sources 25 to 28 are spare, and 29 to 31 belong to the host block itself
  assign ecc_single[31:25] = '0;
  assign ecc_double[31:25] = '0;
  assign ecc_ram[31:25] = '0;
  assign ecc_addr[31:25] = '0;

  // EVENT BUILDER
  // The rejoin age and lapse have no parameter registers, so they are fixed at their defaults
  // of two and three event periods.
  localparam logic [event_builder_pkg::CFG_W-1:0] REJOIN_FRESH = 614;
  localparam logic [event_builder_pkg::CFG_W-1:0] REJOIN_LAPSE = 922;

  event_builder #(.RX_LATENCY(14)) builder (
    .clk(core_clk), .rst(core_rst),
    .cfg_window(missing_window), .cfg_frame_time(incomplete_time),
    .cfg_fresh(REJOIN_FRESH), .cfg_rejoin_lapse(REJOIN_LAPSE), .time_now(core_time),
    .lane_valid(rx_fifo_valid), .lane_word(rx_fifo_word), .lane_double(rx_fifo_double),
    .lane_pop(rx_fifo_ready),
    .group_down, .rejoin_valid, .rejoin_any, .rejoin_evt, .newest_evt, .newest_fresh,
    .trk_valid, .trk_slot, .trk_index, .trk_word, .trk_flags,
    .open_valid, .open_slot, .open_evt,
    .close_valid, .close_slot(complete_slot), .close_evt, .close_status,
    .close_stamp(complete_stamp), .slot_free,
    .stats(builder_stats)
  );

  // The scheduler keeps the close status as it comes, and bits 7 to 4 are trailer bits 14 to 11
  assign complete_valid  = close_valid;
  assign complete_status = close_status;

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : gen_unpack_in
    assign unpack_valid[group] = trk_valid[group];
    assign unpack_slot[group]  = trk_slot[group];
    assign unpack_trk[group]   = trk_index[group];
    assign unpack_word[group]  = trk_word[group];
  end

  // GROUP MONITORS
  // A monitor holds only the receivers of its group in reset, never the edge-clock start, because
  // the divided clock it watches stops while the start sequence is held. The lane FIFOs are
  // flushed by that reset, so the flush is done once the reset has reached the core side and
  // the group shows no word. The receivers train by themselves on leaving reset, so train_start
  // is left open.
  logic [1:0]       group_reset;
  logic [1:0]       group_up_core;
  logic [1:0][2:0]  monitor_phase;
  logic [1:0]       monitor_lost;
  logic [1:0]       monitor_retry;
  logic [1:0]       monitor_flush_timeout;
  logic [1:0]       unused_train_start;
  logic [1:0]       unused_fifo_flush;
  logic [1:0]       flush_done;
  logic [1:0]       group_rst_core;

  sync_bit #(.WIDTH(2), .RESET_VALUE('1)) group_reset_sync (
    .clk(core_clk), .rst(regs_rst), .d(group_rst), .q(group_rst_core)
  );

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : gen_monitor
    group_monitor monitor (
      .clk(core_clk), .rst(regs_rst),
      .group_clk(group == 0 ? rx0_clk : rx1_clk),
      .lane_trained(rx_trained[group]), .lane_locked(rx_locked[group]),
      .flush_done(flush_done[group]), .newest_evt, .newest_fresh,
      .group_reset(group_reset[group]), .fifo_flush(unused_fifo_flush[group]),
      .train_start(unused_train_start[group]),
      .group_down(group_down[group]), .group_up(group_up_core[group]),
      .rejoin_valid(monitor_rejoin[group]), .rejoin_any(rejoin_any[group]),
      .rejoin_evt(rejoin_evt[group]),
      .phase(monitor_phase[group]), .lost_pulse(monitor_lost[group]),
      .retry_pulse(monitor_retry[group]), .flush_timeout_pulse(monitor_flush_timeout[group])
    );

    assign flush_done[group] = group_rst_core[group] && rx_fifo_valid[group] == '0;
  end

  // Registered so that the asynchronous group reset never sees a decode glitch of the phase
  always_ff @(posedge core_clk) group_reset_held <= group_reset;

  // The monitors keep their phase through a core reset, which leaves the builder with both
  // groups down. A group that is up rejoins from its first header when the core reset ends.
  logic core_rst_last;

  always_ff @(posedge core_clk) core_rst_last <= core_rst;

  assign rejoin_valid = monitor_rejoin | ({2{core_rst_last && !core_rst}} & group_up_core);
  assign group_up     = group_up_core;

  assign spy_open_valid = open_valid;
  assign spy_open_evt   = open_evt;
  assign spy_trk_valid  = trk_valid;

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : gen_spy_evt
    assign spy_trk_evt[group] = 32'(trk_slot[group]) < NUM_SLOTS ? slot_evt[trk_slot[group]] : '0;
  end

  // REPORTING RULE OPEN
  // Trailer bits 10 and 9 are set by the formatter from the vertices and the ECC reports
  assign report_open_valid  = report_valid;
  assign report_open_status = {report_status[7:4], 2'b00};

  // TRIPLICATED UNITS NOT YET IN PLACE
  // The scheduler, binder, issue selectors and link state machines are single copies so far
  assign tmr_mismatch = '0;

  // STATUS NOT YET READ BY THE HOST
  logic unused_status;

  assign unused_status = ^{core_rst_copy, lane_rst_copy, tx_rst_copy, rx_delay_limit,
                           rx0_eclk, rx1_eclk, rx0_rst, rx1_rst, group_rst_copy,
                           rx_scrub_sweep_done, commit_busy, table_loaded, tbl_sweep_done,
                           unpacked_ecc, slot_state, slot_status, vertex_error_valid,
                           vertex_error_slot, vertex_error_vtx, event_error_valid,
                           event_error_slot, seeding_sweep_done, seeding_ram_error_id[4],
                           bad_request, arrive_timeout, drain_timeout, lane_up, drop_work,
                           drop_lane_result, lane_sweep_done, lane_result_resync,
                           lane_queue_resync, drop_report_result, report_status[3:0], abort_status[3:0],
                           report_sweep_done, build_drop, formatter_sweep_done, tx_word_taken,
                           tx_sweep_done, trk_flags, close_evt, builder_stats, monitor_phase,
                           monitor_lost, monitor_retry, monitor_flush_timeout,
                           unused_train_start, unused_fifo_flush};
  assign scrub_en = 1'b1;

endmodule

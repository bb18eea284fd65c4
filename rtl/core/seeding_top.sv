// Core middle: event slots, histogram, peak search, assignment, track store and dispatch.
module seeding_top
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
  output logic                            track_dropped
);

  // SCHEDULER
  logic [NUM_SLOTS-1:0] accept;
  logic [NUM_SLOTS-1:0] cancel;
  logic                 seed_valid;
  logic                 seed_ready;
  logic [SLOT_W-1:0]    seed_slot;
  logic                 dispatch_started;
  logic                 dispatch_finished;
  logic [SLOT_W-1:0]    dispatch_slot;
  logic [NUM_SLOTS-1:0] clear_request;
  logic [NUM_SLOTS-1:0] hist_pending;
  logic [NUM_SLOTS-1:0] assign_pending;
  logic [15:0]          seed_threshold;
  logic [15:0]          near_window;
  logic [15:0]          second_window;
  lane_fmt_pkg::lane_state_t beam_state;
  logic [lane_fmt_pkg::CUT_W-1:0] cut;
  logic [EVT_W-1:0]     dispatch_evt;
  logic                 seeds_valid;
  logic                 seeds_ready;
  logic [SLOT_W-1:0]    seeds_slot;
  logic [3:0]           seeds_count;
  logic [NUM_VERTICES-1:0][7:0] seeds_bin;
  logic                 seeds_double;
  logic                 result_valid;
  logic                 result_ready;
  assign_result_t       result;
  logic                 result_double;

  scheduler u_scheduler (
    .clk, .rst,
    .open_valid, .open_slot, .open_evt,
    .complete_valid, .complete_slot, .complete_status, .complete_stamp,
    .free, .now, .params, .deadline_clocks, .lanes_up,
    .accept, .cancel, .seed_valid, .seed_ready, .seed_slot,
    .dispatch_started, .dispatch_finished, .dispatch_slot,
    .clear_request, .clear_pending(hist_pending | assign_pending),
    .seed_param_slot(seed_slot), .seed_threshold,
    .assign_param_slot(seeds_slot), .near_window, .second_window,
    .dispatch_param_slot(result.slot), .open_state(beam_state), .cut, .dispatch_evt,
    .abort_valid, .abort_slot,
    .trailer_valid, .trailer_slot, .slot_state, .slot_evt, .slot_status,
    .bad_request, .arrive_timeout, .drain_timeout
  );

  // HISTOGRAM AND PEAK SEARCH
  logic                                    search_en;
  logic                                    search_ready;
  logic [SLOT_W-1:0]                       search_slot;
  logic [4:0]                              search_word;
  logic                                    search_valid;
  logic [BINS_PER_WORD-1:0][SUM_BIN_W-1:0] search_bins;
  logic                                    search_double;
  logic [NUM_GROUPS-1:0]                   hist_sweep;
  logic [NUM_GROUPS-1:0]                   hist_err;
  logic [HIST_AW-1:0]                      hist_err_addr [NUM_GROUPS];
  logic                                    hist_dropped;

  histogram u_histogram (
    .clk, .rst, .trk_valid, .trk, .accept, .trk_dropped(hist_dropped),
    .search_en, .search_ready, .search_slot, .search_word,
    .search_valid, .search_bins, .search_double,
    .clear_request, .clear_pending(hist_pending),
    .scrub_en, .scrub_sweep_done(hist_sweep), .err_double(hist_err), .err_addr(hist_err_addr)
  );

  seeding u_seeding (
    .clk, .rst,
    .start_valid(seed_valid), .start_ready(seed_ready), .start_slot(seed_slot),
    .threshold(seed_threshold), .cancel,
    .search_en, .search_ready, .search_slot, .search_word,
    .search_valid, .search_bins, .search_double,
    .seeds_valid, .seeds_ready, .seeds_slot, .seeds_count, .seeds_bin, .seeds_double
  );

  // ASSIGNMENT
  logic                                   next_en;
  logic [SLOT_W-1:0]                      next_slot;
  logic [1:0]                             next_track;
  logic [ROW_W-1:0]                       next_row;
  link_t [1:0]                            next_links;
  logic                                   next_double;
  logic                                   head_buffer;
  logic [VTX_W-1:0]                       head_vtx;
  head_t [CHAINS-1:0]                     head;
  logic [7:0]                             assign_sweep;
  logic [7:0]                             assign_err;
  logic [ROW_AW-1:0]                      assign_err_addr [8];
  logic                                   assign_dropped;


  assign_tracks u_assign (
    .clk, .rst, .trk_valid, .trk, .accept, .trk_dropped(assign_dropped),
    .seeds_valid, .seeds_ready, .seeds_slot, .seeds_count, .seeds_bin,
    .near_window, .second_window, .cancel,
    .result_valid, .result_ready, .result, .result_double,
    .next_en, .next_slot, .next_track, .next_row, .next_trk_out(next_links), .next_double,
    .head_buffer, .head_vtx, .head,
    .table_en, .table_slot, .table_trk, .table_valid, .table_nearest, .table_second, .table_double,
    .clear_request, .clear_pending(assign_pending),
    .scrub_en, .scrub_sweep_done(assign_sweep), .err_double(assign_err), .err_addr(assign_err_addr)
  );

  // TRACK STORE
  logic                      store_en;
  logic [SLOT_W-1:0]         store_slot;
  logic [TRK_W-1:0]          store_trk;
  logic                      store_valid;
  lane_fmt_pkg::lane_upd_t   store_upd;
  logic                      store_bad;
  logic [2*NUM_GROUPS-1:0]   store_sweep;
  logic [2*NUM_GROUPS-1:0]   store_err;
  logic [STORE_AW-1:0]       store_err_addr [2*NUM_GROUPS];
  logic                      store_dropped;

  track_store u_store (
    .clk, .rst, .trk_valid, .trk, .accept, .trk_dropped(store_dropped),
    .disp_en(store_en), .disp_slot(store_slot), .disp_trk(store_trk),
    .disp_valid(store_valid), .disp_upd(store_upd), .disp_bad(store_bad),
    .sm_valid, .sm_ready, .sm_slot, .sm_trk, .sm_rsp_valid, .sm_rsp, .sm_rsp_bad,
    .scrub_en, .scrub_sweep_done(store_sweep), .err_double(store_err), .err_addr(store_err_addr)
  );

  assign track_dropped = hist_dropped | assign_dropped | store_dropped;

  // The reporting rule opens an event aborted before dispatch from these
  assign abort_evt    = 32'(abort_slot) < NUM_SLOTS ? slot_evt[abort_slot] : '0;
  assign abort_status = 32'(abort_slot) < NUM_SLOTS ? slot_status[abort_slot] : '0;

  // DISPATCH
  // The reporting rule sees the assignment result in the clock the dispatcher takes it, so it
  // has the event's vertex counts before the first OPEN leaves. It has no ready, because its
  // 11-clock open sequence is shorter than the 41-clock scan that makes the next result.
  logic              error_valid;
  logic [SLOT_W-1:0] error_slot;
  logic [VTX_W-1:0]  error_vtx;

  assign report_valid    = result_valid && result_ready;
  assign report_slot     = result.slot;
  assign report_evt      = dispatch_evt;
  assign report_count    = result.count;
  assign report_offered  = result.offered;
  assign report_overflow = result.overflow;
  assign report_status   = 32'(result.slot) < NUM_SLOTS ? slot_status[result.slot] : '0;

  dispatch u_dispatch (
    .clk, .rst,
    .result_valid, .result_ready, .result,
    .result_evt(dispatch_evt), .result_open_state(beam_state), .result_cut(cut), .cancel,
    .abort_valid, .abort_slot,
    .next_en, .next_slot, .next_track, .next_row, .next_trk_in(next_links), .next_double,
    .head_buffer, .head_vtx, .head,
    .store_en, .store_slot, .store_trk, .store_valid, .store_upd, .store_bad,
    .work_valid, .work_ready, .work,
    .started(dispatch_started), .finished(dispatch_finished), .event_slot(dispatch_slot),
    .error_valid, .error_slot, .error_vtx
  );

  assign vertex_error_valid = error_valid;
  assign vertex_error_slot  = error_slot;
  assign vertex_error_vtx   = error_vtx;

  // A double error in the histogram or in a z0 read spoils the seeds of the whole event
  assign event_error_valid = (seeds_valid && seeds_ready && seeds_double) ||
                             (result_valid && result_ready && result_double);
  assign event_error_slot  = (seeds_valid && seeds_ready && seeds_double) ? seeds_slot : result.slot;

  // SCRUB SWEEPS AND ERRORS
  localparam int RAMS = 2 + 8 + 4;

  logic [RAMS-1:0] swept;
  logic [RAMS-1:0] sweep_pulse;
  logic [RAMS-1:0] err_pulse;
  logic [STORE_AW-1:0] err_addr_of [RAMS];

  always_comb begin
    sweep_pulse = {store_sweep, assign_sweep, hist_sweep};
    err_pulse   = {store_err, assign_err, hist_err};
    for (int g = 0; g < NUM_GROUPS; g++) err_addr_of[g] = STORE_AW'(hist_err_addr[g]);
    for (int r = 0; r < 8; r++) err_addr_of[2 + r] = STORE_AW'(assign_err_addr[r]);
    for (int r = 0; r < 2 * NUM_GROUPS; r++) err_addr_of[10 + r] = store_err_addr[r];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swept            <= '0;
      scrub_sweep_done <= 1'b0;
      ram_error        <= 1'b0;
      ram_error_id     <= '0;
      ram_error_addr   <= '0;
    end else begin
      scrub_sweep_done <= 1'b0;
      if ((swept | sweep_pulse) == '1) begin
        swept <= '0;
        scrub_sweep_done <= 1'b1;
      end else begin
        swept <= swept | sweep_pulse;
      end

      ram_error <= err_pulse != '0;
      for (int r = RAMS - 1; r >= 0; r--)
        if (err_pulse[r]) begin
          ram_error_id   <= 5'(r);
          ram_error_addr <= err_addr_of[r];
        end
    end
  end

endmodule

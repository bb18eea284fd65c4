// Event builder with its two group monitors, wired as in the core, for the testbench.
module builder_tb_top
  import event_builder_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [GROUPS-1:0]            group_clk,

  input  logic [CFG_W-1:0]             cfg_window,
  input  logic [CFG_W-1:0]             cfg_frame_time,
  input  logic [CFG_W-1:0]             cfg_fresh,
  input  logic [CFG_W-1:0]             cfg_rejoin_lapse,
  input  logic [STAMP_W-1:0]           time_now,

  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0][159:0]      lane_word,
  input  logic [LANES-1:0]             lane_double,
  output logic [LANES-1:0]             lane_pop,

  input  logic [LANES-1:0]             lane_trained,
  input  logic [LANES-1:0]             lane_locked,
  input  logic [GROUPS-1:0]            flush_done,
  output logic [GROUPS-1:0]            group_reset,
  output logic [GROUPS-1:0]            fifo_flush,
  output logic [GROUPS-1:0]            train_start,
  output logic [GROUPS-1:0]            group_down,
  output logic [GROUPS-1:0]            group_up,
  output logic [GROUPS-1:0]            rejoin_valid,
  output logic [GROUPS-1:0]            rejoin_any,
  output logic [GROUPS-1:0][EVT_W-1:0] rejoin_evt,
  output logic [GROUPS-1:0][2:0]       phase,
  output logic [GROUPS-1:0]            lost_pulse,
  output logic [GROUPS-1:0]            retry_pulse,
  output logic [GROUPS-1:0]            flush_timeout_pulse,
  output logic [EVT_W-1:0]             newest_evt,
  output logic                         newest_fresh,

  output logic [GROUPS-1:0]            trk_valid,
  output logic [GROUPS-1:0][2:0]       trk_slot,
  output logic [GROUPS-1:0][7:0]       trk_index,
  output logic [GROUPS-1:0][127:0]     trk_word,
  output logic [GROUPS-1:0][1:0]       trk_flags,

  output logic                         open_valid,
  output logic [2:0]                   open_slot,
  output logic [EVT_W-1:0]             open_evt,
  output logic                         close_valid,
  output logic [2:0]                   close_slot,
  output logic [EVT_W-1:0]             close_evt,
  output logic [7:0]                   close_status,
  output logic [STAMP_W-1:0]           close_stamp,
  input  logic [SLOTS-1:0]             slot_free,

  output logic [8:0]                   stats
);

  fifo_word_t [LANES-1:0] heads;
  close_status_t          status;
  builder_stats_t         stat_pulses;

  always_comb
    for (int l = 0; l < LANES; l++) heads[l] = fifo_word_t'(lane_word[l]);

  assign close_status = status;
  assign stats = stat_pulses;

  event_builder builder (
    .clk, .rst,
    .cfg_window, .cfg_frame_time, .cfg_fresh, .cfg_rejoin_lapse, .time_now,
    .lane_valid, .lane_word(heads), .lane_double, .lane_pop,
    .group_down, .rejoin_valid, .rejoin_any, .rejoin_evt,
    .newest_evt, .newest_fresh,
    .trk_valid, .trk_slot, .trk_index, .trk_word, .trk_flags,
    .open_valid, .open_slot, .open_evt,
    .close_valid, .close_slot, .close_evt, .close_status(status), .close_stamp,
    .slot_free,
    .stats(stat_pulses)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : gen_monitor
    group_monitor monitor (
      .clk, .rst,
      .group_clk(group_clk[g]),
      .lane_trained(lane_trained[g*GROUP_LANES +: GROUP_LANES]),
      .lane_locked(lane_locked[g*GROUP_LANES +: GROUP_LANES]),
      .flush_done(flush_done[g]),
      .newest_evt, .newest_fresh,
      .group_reset(group_reset[g]),
      .fifo_flush(fifo_flush[g]),
      .train_start(train_start[g]),
      .group_down(group_down[g]),
      .group_up(group_up[g]),
      .rejoin_valid(rejoin_valid[g]),
      .rejoin_any(rejoin_any[g]),
      .rejoin_evt(rejoin_evt[g]),
      .phase(phase[g]),
      .lost_pulse(lost_pulse[g]),
      .retry_pulse(retry_pulse[g]),
      .flush_timeout_pulse(flush_timeout_pulse[g])
    );
  end

endmodule

// Smoke test of the event builder and its two group monitors.
`timescale 1ps / 1ps

module builder_smoke_tb;
  import event_builder_pkg::*;

  localparam int RX_LATENCY = 14;
  localparam int PERIOD     = 307;            // core clocks per event
  localparam int TRACK_GAP  = 29;             // core clocks per track on a lane

  // CLOCKS
  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic [1:0] group_clk = '0;
  logic [1:0] clock_on = 2'b11;

  always #5208 clk = ~clk;
  always #3571 if (clock_on[0]) group_clk[0] = ~group_clk[0];
  always #3571 if (clock_on[1]) group_clk[1] = ~group_clk[1];

  logic [STAMP_W-1:0] time_now = '0;
  always @(posedge clk) time_now <= time_now + 1'b1;

  // LANE FIFOS
  fifo_word_t lane_queue [LANES][$];
  logic       lost_queue [LANES][$];

  logic [LANES-1:0]       lane_valid;
  fifo_word_t [LANES-1:0] lane_word;
  logic [LANES-1:0]       lane_double;
  logic [LANES-1:0]       lane_pop;

  logic [1:0] fifo_flush;

  // Words pushed at a falling edge are shown from the next rising edge.
  task automatic show_heads();
    for (int i = 0; i < LANES; i++) begin
      lane_valid[i]  = lane_queue[i].size() != 0;
      lane_word[i]   = lane_valid[i] ? lane_queue[i][0] : '0;
      lane_double[i] = lane_valid[i] ? lost_queue[i][0] : 1'b0;
    end
  endtask

  initial begin
    lane_valid  = '0;
    lane_word   = '0;
    lane_double = '0;
    forever begin
      @(posedge clk);
      for (int i = 0; i < LANES; i++) begin
        if (fifo_flush[i / GROUP_LANES]) begin
          lane_queue[i].delete();
          lost_queue[i].delete();
        end else if (lane_pop[i]) begin
          void'(lane_queue[i].pop_front());
          void'(lost_queue[i].pop_front());
        end
      end
      #1;
      show_heads();
    end
  end

  // DEVICE UNDER TEST
  logic [GROUPS-1:0]            group_down;
  logic [GROUPS-1:0]            group_up;
  logic [GROUPS-1:0]            rejoin_valid;
  logic [GROUPS-1:0]            rejoin_any;
  logic [GROUPS-1:0][EVT_W-1:0] rejoin_evt;
  logic [EVT_W-1:0]             newest_evt;
  logic                         newest_fresh;
  logic [GROUPS-1:0]            trk_valid;
  logic [GROUPS-1:0][2:0]       trk_slot;
  logic [GROUPS-1:0][7:0]       trk_index;
  logic [GROUPS-1:0][127:0]     trk_word;
  logic [GROUPS-1:0][1:0]       trk_flags;
  logic                         open_valid;
  logic [2:0]                   open_slot;
  logic [EVT_W-1:0]             open_evt;
  logic                         close_valid;
  logic [2:0]                   close_slot;
  logic [EVT_W-1:0]             close_evt;
  close_status_t                close_status;
  logic [STAMP_W-1:0]           close_stamp;
  logic [SLOTS-1:0]             slot_free;
  builder_stats_t               stats;

  event_builder #(.RX_LATENCY(RX_LATENCY)) builder (
    .clk, .rst,
    .cfg_window(16'd48), .cfg_frame_time(16'd288), .cfg_fresh(16'd614), .cfg_rejoin_lapse(16'd922),
    .time_now,
    .lane_valid, .lane_word, .lane_double, .lane_pop,
    .group_down, .rejoin_valid, .rejoin_any, .rejoin_evt, .newest_evt, .newest_fresh,
    .trk_valid, .trk_slot, .trk_index, .trk_word, .trk_flags,
    .open_valid, .open_slot, .open_evt,
    .close_valid, .close_slot, .close_evt, .close_status, .close_stamp,
    .slot_free, .stats
  );

  logic [1:0]                  group_reset;
  logic [1:0]                  train_start;
  logic [1:0][GROUP_LANES-1:0] lane_trained;
  logic [1:0][GROUP_LANES-1:0] lane_locked;
  logic [1:0][2:0]             monitor_phase;
  logic [1:0]                  lost_pulse;
  logic [1:0]                  retry_pulse;
  logic [1:0]                  flush_timeout_pulse;

  for (genvar g = 0; g < GROUPS; g++) begin : monitors
    group_monitor #(
      .STABLE_CYCLES(48), .FLUSH_CYCLES(8), .RELEASE_CYCLES(16), .TRAIN_CYCLES(96), .LOCK_CYCLES(32)
    ) monitor (
      .clk, .rst, .group_clk(group_clk[g]),
      .lane_trained(lane_trained[g]), .lane_locked(lane_locked[g]), .flush_done(fifo_flush[g]),
      .newest_evt, .newest_fresh,
      .group_reset(group_reset[g]), .fifo_flush(fifo_flush[g]), .train_start(train_start[g]),
      .group_down(group_down[g]), .group_up(group_up[g]),
      .rejoin_valid(rejoin_valid[g]), .rejoin_any(rejoin_any[g]), .rejoin_evt(rejoin_evt[g]),
      .phase(monitor_phase[g]), .lost_pulse(lost_pulse[g]), .retry_pulse(retry_pulse[g]),
      .flush_timeout_pulse(flush_timeout_pulse[g])
    );
  end

  // RECEIVER TRAINING
  // Training ends 40 clocks after the group leaves reset and lock follows 8 clocks later.
  int unsigned since_release [2];

  always @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (group_reset[g]) since_release[g] <= 0;
      else if (since_release[g] < 1000) since_release[g] <= since_release[g] + 1;
      lane_trained[g] <= {GROUP_LANES{!group_reset[g] && since_release[g] >= 40}};
      lane_locked[g]  <= {GROUP_LANES{!group_reset[g] && since_release[g] >= 48}};
    end
  end

  // SCHEDULER STAND-IN
  // A slot turns busy on its open and is freed 40 clocks after its close, unless held.
  logic [SLOTS-1:0] busy = '0;
  int unsigned      free_count [SLOTS];
  bit               hold_slots = 1'b0;

  assign slot_free = ~busy;

  always @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (free_count[s] != 0) begin
        free_count[s] <= free_count[s] - 1;
        if (free_count[s] == 1) busy[s] <= 1'b0;
      end
    end
    if (open_valid) busy[open_slot] <= 1'b1;
    if (close_valid && !hold_slots) free_count[close_slot] <= 40;
  end

  task automatic free_held_slots();
    hold_slots = 1'b0;
    for (int s = 0; s < SLOTS; s++) if (busy[s] && free_count[s] == 0) free_count[s] = 40;
  endtask

  // CHECKS
  int checks = 0;
  int failures = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // EXPECTED EVENTS
  typedef struct {
    int  evt;
    int  tracks;
    bit  missing_0;
    bit  missing_1;
    bit  incomplete_0;
    bit  incomplete_1;
    bit  track_dropped;
    bit  finder_overflow;
    bit  sequence_break;
    bit  checked;
    bit  stamp;
    bit  either;            // group 1 may have joined or be missing
  } expect_t;

  expect_t  expected [$];
  int       slot_evt [SLOTS];
  int       slot_tracks [SLOTS];
  bit       slot_open [SLOTS];
  int       closed_count = 0;
  int       overflow_seen = 0;
  int       late_seen = 0;
  int       lost_seen = 0;
  int       sweep_joined = 0;
  int       sweep_missing = 0;

  function automatic int find_expected(int evt);
    for (int i = 0; i < expected.size(); i++) if (expected[i].evt == evt && !expected[i].checked) return i;
    return -1;
  endfunction

  always @(posedge clk) begin
    if (stats.slot_overflow) overflow_seen++;
    if (stats.late_frame) late_seen++;
    if (stats.lost_word) lost_seen++;

    if (open_valid) begin
      check(!slot_open[open_slot], $sformatf("slot %0d opened twice", open_slot));
      slot_open[open_slot]   = 1'b1;
      slot_evt[open_slot]    = open_evt;
      slot_tracks[open_slot] = 0;
    end

    for (int g = 0; g < 2; g++) begin
      if (trk_valid[g]) begin
        check(slot_open[trk_slot[g]], $sformatf("track for closed slot %0d", trk_slot[g]));
        check(int'(trk_word[g][127:112]) == slot_evt[trk_slot[g]],
              $sformatf("track of event %0h in slot of event %0h", trk_word[g][127:112], slot_evt[trk_slot[g]]));
        check(trk_index[g] == trk_word[g][111:104], $sformatf("track index %0d, expected %0d",
              trk_index[g], trk_word[g][111:104]));
        slot_tracks[trk_slot[g]]++;
      end
    end

    if (close_valid) begin
      int i;
      check(slot_open[close_slot], $sformatf("close of slot %0d that is not open", close_slot));
      check(close_evt == 16'(slot_evt[close_slot]), "close event number differs from open");
      i = find_expected(close_evt);
      check(i >= 0, $sformatf("unexpected event %0h closed", close_evt));
      if (i >= 0) begin
        for (int k = 0; k < i; k++)
          check(expected[k].checked, $sformatf("event %0h closed before %0h", close_evt, expected[k].evt));
        expected[i].checked = 1'b1;
        if (expected[i].either && close_status.missing_1) begin
          expected[i].missing_1 = 1'b1;
          expected[i].tracks    = expected[i].tracks / 2;
          sweep_missing++;
        end else if (expected[i].either) begin
          sweep_joined++;
        end
        check(slot_tracks[close_slot] == expected[i].tracks,
              $sformatf("event %0h has %0d tracks, expected %0d", close_evt, slot_tracks[close_slot],
                        expected[i].tracks));
        check(close_status.missing_0 == expected[i].missing_0 && close_status.missing_1 == expected[i].missing_1
              && close_status.incomplete_0 == expected[i].incomplete_0
              && close_status.incomplete_1 == expected[i].incomplete_1
              && close_status.track_dropped == expected[i].track_dropped
              && close_status.finder_overflow == expected[i].finder_overflow
              && close_status.sequence_break == expected[i].sequence_break,
              $sformatf("event %0h status %b", close_evt, close_status));
        if (expected[i].stamp)
          check(int'(16'(close_stamp - 16'(last_push[int'(close_evt)] - RX_LATENCY))) <= 4,
                $sformatf("event %0h stamp %0d, last word pushed at %0d", close_evt, close_stamp,
                          last_push[int'(close_evt)]));
      end
      slot_open[close_slot] = 1'b0;
      closed_count++;
    end
  end

  // FRAME SOURCES
  longint last_push [int];
  bit     last_rejoin_any [2];

  always @(posedge clk) begin
    for (int g = 0; g < 2; g++) if (rejoin_valid[g]) last_rejoin_any[g] = rejoin_any[g];
  end

  task automatic push(input int lane, input fifo_word_t word, input bit lost, input int evt);
    lane_queue[lane].push_back(word);
    lost_queue[lane].push_back(lost);
    last_push[evt] = time_now;
  endtask

  task automatic send_lane(input int g, input int lane, input int evt, input int tracks, input int delay,
                           input bit cut, input bit lose_track, input bit overflow);
    fifo_word_t word;
    int         index;
    index = g * GROUP_LANES + lane;
    repeat (delay) @(negedge clk);
    if (!clock_on[g] || group_reset[g]) return;
    word = '0;
    word.kind  = KIND_START;
    word.evt   = 16'(evt);
    word.flags = {7'b0, overflow};
    push(index, word, 1'b0, evt);
    for (int p = 0; p < tracks; p++) begin
      repeat (TRACK_GAP) @(negedge clk);
      if (!clock_on[g] || group_reset[g]) return;
      word = '0;
      word.kind  = KIND_TRACK;
      word.evt   = 16'(evt);
      word.pos   = 4'(p);
      word.track = {16'(evt), 8'(72 * g + 9 * lane + p), 104'(index * 1000 + p)};
      push(index, word, lose_track && p == 0, evt);
    end
    repeat (2) @(negedge clk);
    if (cut || !clock_on[g] || group_reset[g]) return;
    word = '0;
    word.kind = KIND_END;
    word.evt  = 16'(evt);
    word.pos  = 4'(tracks);
    push(index, word, 1'b0, evt);
  endtask

  task automatic send_group(input int g, input int evt, input int tracks, input int delay,
                            input int cut_lane = -1, input int lose_lane = -1, input int overflow_lane = -1);
    for (int l = 0; l < GROUP_LANES; l++) begin
      automatic int lane = l;
      fork
        send_lane(g, lane, evt, tracks, delay + lane, lane == cut_lane, lane == lose_lane, lane == overflow_lane);
      join_none
    end
  endtask

  function automatic expect_t make_expect(int evt, int tracks);
    expect_t e;
    e = '{evt: evt & 16'hffff, tracks: tracks, missing_0: 0, missing_1: 0, incomplete_0: 0,
          incomplete_1: 0, track_dropped: 0, finder_overflow: 0, sequence_break: 0, checked: 0, stamp: 0,
          either: 0};
    return e;
  endfunction

  // One event period with both groups, group 1 skewed by the given clocks.
  task automatic send_event(input int evt, input int tracks, input int skew, input bit sequence_break = 1'b0);
    expect_t e;
    e = make_expect(evt, 16 * tracks);
    e.stamp = 1'b1;
    e.sequence_break = sequence_break;
    expected.push_back(e);
    send_group(0, evt & 16'hffff, tracks, 0);
    send_group(1, evt & 16'hffff, tracks, skew);
    repeat (PERIOD) @(negedge clk);
  endtask

  task automatic wait_up(input int g, input int limit, input string what);
    int waited;
    waited = 0;
    while (!group_up[g] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(group_up[g], what);
  endtask

  // SEQUENCE
  int evt;
  int plant = 0;
  int rejoin_number;
  int closed_before;

  initial begin
    void'($value$plusargs("plant=%d", plant));
    repeat (5) @(negedge clk);
    rst = 1'b0;
    wait_up(0, 2000, "group 0 up after reset");
    wait_up(1, 2000, "group 1 up after reset");
    @(negedge clk);
    check(last_rejoin_any[0] && last_rejoin_any[1], "first rejoin takes the first header");

    // normal events, group 1 skewed by 0.3 us
    for (evt = 16'h0100; evt < 16'h0104; evt++) send_event(evt, 3, plant == 1 ? 80 : 30);

    // group 1 missing, then late beyond the window
    expected.push_back(make_expect(16'h0104, 24));
    expected[$].missing_1 = 1'b1;
    send_group(0, 16'h0104, 3, 0);
    repeat (PERIOD) @(negedge clk);
    expected.push_back(make_expect(16'h0105, 24));
    expected[$].missing_1 = 1'b1;
    send_group(0, 16'h0105, 3, 0);
    send_group(1, 16'h0105, 3, 80);
    repeat (PERIOD) @(negedge clk);

    // a lane cut off inside its frame, and a track lost to an uncorrectable word
    expected.push_back(make_expect(16'h0106, 16 * 3));
    expected[$].incomplete_0 = 1'b1;
    send_group(0, 16'h0106, 3, 0, 3);
    send_group(1, 16'h0106, 3, 30);
    repeat (PERIOD) @(negedge clk);
    expected.push_back(make_expect(16'h0107, 16 * 3 - 1));
    expected[$].track_dropped = 1'b1;
    send_group(0, 16'h0107, 3, 0);
    send_group(1, 16'h0107, 3, 30, -1, 5);
    repeat (PERIOD) @(negedge clk);

    // group 1 reaches the builder around the clock that the window expires
    for (int skew = 44; skew <= 52; skew++) begin
      expected.push_back(make_expect(16'h0108 + skew - 44, 48));
      expected[$].either = 1'b1;
      send_group(0, 16'h0108 + skew - 44, 3, 0);
      send_group(1, 16'h0108 + skew - 44, 3, skew);
      repeat (PERIOD) @(negedge clk);
    end

    // a track finder overflow on one lane, and none in the events after it
    expected.push_back(make_expect(16'h0111, 48));
    expected[$].finder_overflow = 1'b1;
    send_group(0, 16'h0111, 3, 0, -1, -1, 2);
    send_group(1, 16'h0111, 3, 30);
    repeat (PERIOD) @(negedge clk);
    for (evt = 16'h0112; evt < 16'h0114; evt++) send_event(evt, 3, 30);

    check(sweep_joined != 0 && sweep_missing != 0,
          $sformatf("window sweep crossed the expiry (%0d joined, %0d missing)", sweep_joined, sweep_missing));

    // a break in sequence, then the wrap of the event number
    send_event(16'hfffe, 2, 30, 1'b1);
    send_event(16'hffff, 2, 30);
    send_event(32'h0000, 2, 30);
    send_event(32'h0001, 2, 30);
    check(late_seen != 0, "late frame of group 1 counted");
    check(lost_seen == 1, "uncorrectable word counted once");

    // group 1 clock lost inside a frame, group 0 keeps going
    clock_on[1] = 1'b0;
    closed_before = closed_count;
    expected.push_back(make_expect(16'h0002, 24));
    expected[$].missing_1 = 1'b1;
    send_group(0, 16'h0002, 3, 0);
    repeat (PERIOD) @(negedge clk);
    check(group_down[1], "group 1 marked down after its clock stopped");

    // clock returns, group 1 rejoins at the newest opened plus two
    clock_on[1] = 1'b1;
    rejoin_number = -1;
    for (evt = 16'h0003; evt < 16'h0008; evt++) begin
      expected.push_back(make_expect(evt, rejoin_number >= 0 && evt >= rejoin_number ? 48 : 24));
      expected[$].missing_1 = !(rejoin_number >= 0 && evt >= rejoin_number);
      send_group(0, evt, 3, 0);
      send_group(1, evt, 3, 30);
      for (int c = 0; c < PERIOD; c++) begin
        @(negedge clk);
        if (rejoin_valid[1]) begin
          rejoin_number = rejoin_evt[1];
          check(!rejoin_any[1], "rejoin named from the newest opened while group 0 is active");
          check(rejoin_evt[1] == 16'(evt + 2), $sformatf("rejoin number %0h, newest %0h", rejoin_evt[1], evt));
        end
      end
    end
    check(rejoin_number >= 0, "group 1 rejoined");
    check(closed_count - closed_before >= 5, "group 0 events kept closing while group 1 was down");

    // both clocks stop for longer than half the number range, then group 0 returns alone
    clock_on = 2'b00;
    repeat (2 * PERIOD) @(negedge clk);
    clock_on[0] = 1'b1;
    wait_up(0, 2000, "group 0 up after the long stop");
    @(negedge clk);
    check(last_rejoin_any[0], "rejoin after the long stop takes the first header");
    for (evt = 16'h0008 + 46875; evt < 16'h0008 + 46875 + 3; evt++) begin
      expected.push_back(make_expect(evt, 24));
      expected[$].missing_1 = 1'b1;
      expected[$].sequence_break = evt == 16'h0008 + 46875;
      send_group(0, evt & 16'hffff, 3, 0);
      repeat (PERIOD) @(negedge clk);
    end
    clock_on[1] = 1'b1;
    wait_up(1, 2000, "group 1 up again");
    repeat (PERIOD) @(negedge clk);

    // slots held by the scheduler, the seventh event finds none free
    hold_slots = 1'b1;
    repeat (3 * PERIOD) @(negedge clk);
    for (int k = 0; k < 7; k++) begin
      evt = 16'h0200 + k;
      if (k < 6) expected.push_back(make_expect(evt, 16));
      if (k == 0) expected[$].sequence_break = 1'b1;
      send_group(0, evt, 1, 0);
      send_group(1, evt, 1, 30);
      repeat (PERIOD) @(negedge clk);
    end
    check(overflow_seen != 0, "slot overflow counted");
    free_held_slots();
    repeat (100) @(negedge clk);
    send_event(16'h0207, 1, 30);
    repeat (PERIOD) @(negedge clk);

    for (int i = 0; i < expected.size(); i++)
      check(expected[i].checked, $sformatf("event %0h never closed", expected[i].evt));
    $display("builder smoke: %0d checks, %0d failures", checks, failures);
    if (failures != 0) $fatal(1, "builder smoke failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "builder smoke timed out");
  end

endmodule

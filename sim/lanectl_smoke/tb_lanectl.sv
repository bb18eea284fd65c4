// Smoke test of the lane control, one lane alone and the four lanes with their binder.
`timescale 1ps / 1ps

module tb_lanectl;

  import lane_queue_pkg::*;
  import lane_fmt_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  always #5208 core_clk = !core_clk;
  always #6667 lane_clk = !lane_clk;

  logic core_rst = 1'b1;
  logic lane_rst = 1'b1;
  logic array_core_rst = 1'b1;
  logic array_lane_rst = 1'b1;

  int lane_cycle = 0;
  always @(posedge lane_clk) lane_cycle <= lane_cycle + 1;

  // PLANTED FAULTS
  string plant;
  initial if (!$value$plusargs("plant=%s", plant)) plant = "";

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  // LANE UNDER TEST
  logic        req_valid = 1'b0;
  logic        req_ready;
  lane_req_t   req = '0;
  logic        abort_valid = 1'b0;
  logic        abort_ready;
  logic [1:0]  abort_ctx = '0;
  logic [3:0]  abort_gen = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  lane_res_t   res;
  logic        up;
  logic [3:0]  ctx_full;
  logic [3:0]  ctx_empty;
  logic        scrub_sweep_done;
  logic        err_double;
  logic [7:0]  err_addr;
  logic        result_resync;
  logic        obs_slot;
  logic        obs_issue;
  logic [1:0]  obs_ctx;
  logic        queue_resync;

  update_lane lane (
    .core_clk, .core_rst, .lane_clk, .lane_rst,
    .req_valid, .req_ready, .req,
    .abort_valid, .abort_ready, .abort_ctx, .abort_gen,
    .res_valid, .res_ready, .res,
    .up, .ctx_full, .ctx_empty, .scrub_en(1'b1), .scrub_sweep_done, .err_double, .err_addr,
    .result_resync, .obs_slot, .obs_issue, .obs_ctx, .queue_resync);

  // LOGS
  typedef struct {
    lane_res_t res;
    int        cycle;
  } result_entry_t;

  typedef struct {
    int cycle;
    int ctx;
  } issue_entry_t;

  result_entry_t results[$];
  issue_entry_t  issues[$];

  // The loss plant drops the first result of the back-pressure fit from the log
  logic loss_planted = 1'b0;

  always @(negedge core_clk)
    if (res_valid && res_ready) begin
      if (plant == "loss" && !loss_planted && res.ctx == 2'd3 && res.gen == 4'd15) loss_planted = 1'b1;
      else results.push_back('{res, lane_cycle});
    end

  always @(negedge lane_clk)
    if (obs_issue) issues.push_back('{lane_cycle, int'(obs_ctx)});

  // LANE DRIVERS
  function automatic lane_upd_t make_upd(int value);
    lane_upd_t upd;
    upd = '0;
    upd.m0 = 20'(value);
    upd.cut = 14'd200;
    return upd;
  endfunction

  task automatic lane_put(req_kind_t kind, int ctx, int gen, int evt, int trk);
    @(negedge core_clk);
    req = '0;
    req.kind = kind;
    req.ctx = 2'(ctx);
    req.gen = 4'(gen);
    req.evt = 16'(evt);
    req.trk = 8'(trk);
    req.slot = 3'(ctx);
    req.vtx = 3'(ctx);
    if (kind == REQ_UPDATE) req.payload = upd_payload(make_upd(trk * 7 % 400));
    req_valid = 1'b1;
    #1;
    while (!req_ready) begin
      @(negedge core_clk);
      #1;
    end
    @(posedge core_clk);
    #1;
    req_valid = 1'b0;
  endtask

  task automatic lane_abort(int ctx, int gen);
    @(negedge core_clk);
    abort_ctx = 2'(ctx);
    abort_gen = 4'(gen);
    abort_valid = 1'b1;
    #1;
    while (!abort_ready) begin
      @(negedge core_clk);
      #1;
    end
    @(posedge core_clk);
    #1;
    abort_valid = 1'b0;
  endtask

  task automatic lane_fit(int ctx, int gen, int evt, int tracks, bit close);
    lane_put(REQ_OPEN, ctx, gen, evt, tracks);
    for (int t = 0; t < tracks; t++) lane_put(REQ_UPDATE, ctx, gen, evt, t);
    if (close) lane_put(REQ_CLOSE, ctx, gen, evt, 0);
  endtask

  function automatic int find_result(res_kind_t kind, int ctx, int gen);
    foreach (results[i])
      if (results[i].res.kind == kind && results[i].res.ctx == 2'(ctx) && results[i].res.gen == 4'(gen))
        return i;
    return -1;
  endfunction

  task automatic wait_result(res_kind_t kind, int ctx, int gen, int limit, string what);
    int waited = 0;
    while (find_result(kind, ctx, gen) < 0 && waited < limit) begin
      @(negedge lane_clk);
      waited++;
    end
    if (find_result(kind, ctx, gen) < 0) fail($sformatf("%s: no %s for ctx %0d gen %0d", what, kind.name(), ctx, gen));
  endtask

  function automatic int count_results(res_kind_t kind, int ctx, int gen);
    int count = 0;
    foreach (results[i])
      if (results[i].res.kind == kind && results[i].res.ctx == 2'(ctx) && results[i].res.gen == 4'(gen))
        count++;
    return count;
  endfunction

  function automatic int last_result(int ctx, int gen);
    int last = -1;
    foreach (results[i])
      if (results[i].res.ctx == 2'(ctx) && results[i].res.gen == 4'(gen)) last = i;
    return last;
  endfunction

  // LANE TESTS
  task automatic test_lone_vertex();
    int first;
    int spacing;
    issue_entry_t mine[$];
    int opened;
    results.delete();
    issues.delete();
    opened = lane_cycle;
    lane_fit(0, 1, 100, 48, 1'b1);
    wait_result(RES_CLOSED, 0, 1, 2000, "lone vertex");
    foreach (issues[i]) if (issues[i].ctx == 0) mine.push_back(issues[i]);
    spacing = (plant == "spacing") ? 7 : 6;
    if (mine.size() != 48) fail($sformatf("lone vertex: %0d issues", mine.size()));
    for (int i = 1; i < mine.size(); i++)
      if (mine[i].cycle - mine[i-1].cycle != spacing)
        fail($sformatf("lone vertex: issue %0d after %0d clocks", i, mine[i].cycle - mine[i-1].cycle));
    first = mine.size() > 0 ? mine[0].cycle : 0;
    if (mine.size() == 48 && mine[47].cycle + 6 - first != 288)
      fail($sformatf("lone vertex: span %0d lane clocks", mine[47].cycle + 6 - first));
    if (count_results(RES_UPDATE_DONE, 0, 1) != 48) fail("lone vertex: UPDATE_DONE count");
    for (int i = 0, t = 0; i < results.size(); i++)
      if (results[i].res.kind == RES_UPDATE_DONE) begin
        if (results[i].res.trk != 8'(t)) fail($sformatf("lone vertex: track %0d out of order", t));
        t++;
      end
    if (find_result(RES_CLOSED, 0, 1) >= 0) begin
      if (results[find_result(RES_CLOSED, 0, 1)].res.trk != 8'd48) fail("lone vertex: CLOSED count");
      if (last_result(0, 1) != find_result(RES_CLOSED, 0, 1)) fail("lone vertex: CLOSED not last");
    end
    $display("lone vertex: first issue %0d lane clocks after the OPEN", first - opened);
    $display("lone vertex: %0d issues, span %0d lane clocks", mine.size(),
             mine.size() > 0 ? mine[mine.size()-1].cycle + 6 - first : 0);
  endtask

  task automatic test_two_contexts();
    int full = 0;
    results.delete();
    issues.delete();
    lane_put(REQ_OPEN, 1, 1, 200, 24);
    lane_put(REQ_OPEN, 2, 1, 200, 24);
    for (int t = 0; t < 24; t++) begin
      lane_put(REQ_UPDATE, 1, 1, 200, t);
      lane_put(REQ_UPDATE, 2, 1, 200, t);
    end
    lane_put(REQ_CLOSE, 1, 1, 200, 0);
    lane_put(REQ_CLOSE, 2, 1, 200, 0);
    wait_result(RES_CLOSED, 1, 1, 2000, "two contexts");
    wait_result(RES_CLOSED, 2, 1, 2000, "two contexts");
    for (int i = 1; i < issues.size(); i++) if (issues[i].cycle - issues[i-1].cycle == 3) full++;
    if (issues.size() != 48 || full < 46)
      fail($sformatf("two contexts: %0d issues, %0d of them one slot apart", issues.size(), full));
    $display("two contexts: %0d issues, %0d gaps of one slot", issues.size(), full);
  endtask

  // Reference of the issue rule, fed with the observed history
  task automatic test_priority();
    int left[4];
    int evt[4];
    int previous;
    int checked = 0;
    results.delete();
    issues.delete();
    evt = '{16'hFFFE, 16'h0001, 16'hFFFE, 16'h0001};
    left = '{10, 20, 12, 20};
    for (int c = 0; c < 4; c++) lane_put(REQ_OPEN, c, 2, evt[c], left[c]);
    for (int t = 0; t < 20; t++)
      for (int c = 0; c < 4; c++) if (t < left[c]) lane_put(REQ_UPDATE, c, 2, evt[c], t);
    for (int c = 0; c < 4; c++) lane_put(REQ_CLOSE, c, 2, evt[c], 0);
    for (int c = 0; c < 4; c++) wait_result(RES_CLOSED, c, 2, 4000, "priority");
    previous = -1;
    foreach (issues[i]) begin
      int best = -1;
      if (i > 0 && issues[i].cycle - issues[i-1].cycle > 3) previous = -1;
      for (int c = 0; c < 4; c++) begin
        logic older;
        if (left[c] == 0 || c == previous) continue;
        if (best < 0) begin
          best = c;
          continue;
        end
        older = 16'(evt[c] - evt[best]) >= 16'h8000;
        if (evt[c] != evt[best] ? older : (plant == "priority" ? left[c] < left[best] : left[c] > left[best]))
          best = c;
      end
      if (i >= 4) begin
        checked++;
        if (issues[i].ctx != best)
          fail($sformatf("priority: issue %0d went to ctx %0d, rule gives %0d", i, issues[i].ctx, best));
      end
      left[issues[i].ctx]--;
      previous = issues[i].ctx;
    end
    $display("priority: %0d issues, %0d checked against the rule", issues.size(), checked);
  endtask

  // Abort arrival against the last issue of context 0, peeked inside the lane
  int last_issue0 = 0;
  int stages[$];
  logic toggle_seen0 = 1'b0;

  always @(negedge lane_clk) begin
    if (obs_issue && obs_ctx == 2'd0) last_issue0 = lane_cycle;
    if (lane.toggle_sync[0] != toggle_seen0 && up) stages.push_back(lane_cycle - last_issue0);
    toggle_seen0 = lane.toggle_sync[0];
  end

  task automatic test_aborts();
    int gen = 3;
    string seen = "";
    for (int delay = 0; delay < 12; delay++) begin
      int issued;
      int aborted;
      results.delete();
      issues.delete();
      lane_fit(1, 4 + delay, 300, 12, 1'b1);
      lane_fit(0, gen, 300, 12, 1'b0);
      issued = 0;
      while (issued < 3) begin
        @(negedge lane_clk);
        issued = 0;
        foreach (issues[i]) if (issues[i].ctx == 0) issued++;
      end
      repeat (delay) @(negedge core_clk);
      lane_abort(0, gen);
      wait_result(RES_ABORTED, 0, gen, 200, "abort");
      aborted = find_result(RES_ABORTED, 0, gen);
      repeat (100) @(negedge lane_clk);
      if (plant == "abort") aborted = aborted - 1;
      if (aborted >= 0 && last_result(0, gen) != aborted)
        fail($sformatf("abort %0d: result after ABORTED", delay));
      gen++;
      lane_fit(0, gen, 301, 3, 1'b1);
      wait_result(RES_CLOSED, 1, 4 + delay, 2000, "abort neighbour");
      wait_result(RES_CLOSED, 0, gen, 2000, "abort refit");
      if (count_results(RES_UPDATE_DONE, 0, gen) != 3) fail($sformatf("abort %0d: refit count", delay));
      if (count_results(RES_UPDATE_DONE, 1, 4 + delay) != 12) fail($sformatf("abort %0d: neighbour disturbed", delay));
      gen++;
    end
    foreach (stages[i]) seen = {seen, $sformatf(" %0d", stages[i])};
    $display("aborts: arrival in lane clocks after the last issue:%s", seen);
  endtask

  task automatic test_stale_and_timeout();
    int index;
    int last_issue;
    results.delete();
    issues.delete();
    lane_put(REQ_OPEN, 2, 9, 400, 5);
    lane_put(REQ_UPDATE, 2, 9, 400, 0);
    lane_put(REQ_UPDATE, 2, 8, 400, 1);
    lane_put(REQ_CLOSE, 2, 8, 400, 0);
    lane_put(REQ_UPDATE, 2, 9, 400, 2);
    wait_result(RES_TIMED_OUT, 2, 9, 1200, "time-out");
    index = find_result(RES_TIMED_OUT, 2, 9);
    last_issue = issues.size() > 0 ? issues[issues.size()-1].cycle : 0;
    if (count_results(RES_UPDATE_DONE, 2, 9) != 2) fail("stale: good updates lost");
    if (count_results(RES_UPDATE_DONE, 2, 8) != 0 || count_results(RES_CLOSED, 2, 8) != 0)
      fail("stale: request of another generation answered");
    if (index >= 0) begin
      int delay;
      delay = results[index].cycle - last_issue;
      if (plant == "timeout") delay = delay - 100;
      // The result is logged on the core side, a few clocks after the lane writes it
      if (delay < 1025 || delay > 1036) fail($sformatf("time-out after %0d lane clocks", delay));
      if (results[index].res.trk != 8'd2) fail("time-out: count");
      $display("time-out: TIMED_OUT logged %0d lane clocks after the last issue", delay);
    end
  endtask

  task automatic test_lane_reset();
    int start;
    int gen = 12;
    results.delete();
    issues.delete();
    fork
      lane_fit(3, gen, 500, 30, 1'b1);
    join_none
    wait (issues.size() >= 10);
    @(negedge lane_clk);
    lane_rst = 1'b1;
    start = lane_cycle;
    while (up) @(negedge core_clk);
    $display("lane reset: up fell %0d lane clocks after reset", lane_cycle - start);
    repeat (5) @(negedge lane_clk);
    lane_rst = 1'b0;
    start = lane_cycle;
    disable fork;
    req_valid = 1'b0;
    @(negedge core_clk);
    #1;
    if (req_ready != (plant == "reset")) fail("lane reset: request accepted in the first core clock after reset");
    wait (up);
    $display("lane reset: up rose %0d lane clocks after release", lane_cycle - start);
    if (find_result(RES_CLOSED, 3, gen) >= 0) fail("lane reset: fit survived the reset");
    gen++;
    results.delete();
    lane_fit(3, gen, 501, 4, 1'b1);
    wait_result(RES_CLOSED, 3, gen, 2000, "lane reset refit");
    if (count_results(RES_UPDATE_DONE, 3, gen) != 4) fail("lane reset: refit count");
  endtask

  task automatic test_core_reset();
    int gen = 1;
    int start;
    results.delete();
    issues.delete();
    fork
      lane_fit(1, gen, 600, 30, 1'b1);
    join_none
    wait (issues.size() >= 10);
    @(negedge core_clk);
    core_rst = 1'b1;
    @(negedge core_clk);
    #1;
    if (req_ready || res_valid || abort_ready) fail("core reset: port open during reset");
    repeat (5) @(negedge core_clk);
    core_rst = 1'b0;
    start = lane_cycle;
    disable fork;
    req_valid = 1'b0;
    results.delete();
    @(negedge core_clk);
    #1;
    if (req_ready) fail("core reset: request accepted in the first core clock after reset");
    wait (up);
    $display("core reset: up rose %0d lane clocks after release", lane_cycle - start);
    repeat (20) @(negedge lane_clk);
    if (results.size() != 0) fail("core reset: results from before the reset");
    gen++;
    lane_fit(1, gen, 601, 4, 1'b1);
    wait_result(RES_CLOSED, 1, gen, 2000, "core reset refit");
    if (count_results(RES_UPDATE_DONE, 1, gen) != 4) fail("core reset: refit count");
    $display("core reset: refit done");
  endtask

  int double_errors = 0;
  always @(negedge core_clk) if (err_double) double_errors++;

  // Flip stored bits of the word just written for a context
  task automatic flip_last(int ctx, int bits);
    logic [7:0] address;
    address = {2'(ctx), 6'(lane.queue.write_ptr[ctx] - 1'b1)};
    for (int b = 0; b < bits; b++) lane.queue.ram.flip_bit(address, 8'(3 + 50 * b));
  endtask

  task automatic test_ecc();
    int index;
    results.delete();
    lane_put(REQ_OPEN, 2, 14, 700, 3);
    lane_put(REQ_UPDATE, 2, 14, 700, 0);
    lane_put(REQ_UPDATE, 2, 14, 700, 1);
    flip_last(2, 2);
    lane_put(REQ_UPDATE, 2, 14, 700, 2);
    flip_last(2, 1);
    lane_put(REQ_CLOSE, 2, 14, 700, 0);
    wait_result(RES_CLOSED, 2, 14, 2000, "ecc");
    index = find_result(RES_CLOSED, 2, 14);
    if (count_results(RES_UPDATE_DONE, 2, 14) != 2) fail("ecc: updates other than the damaged one lost");
    if (index >= 0 && (!results[index].res.ecc || results[index].res.trk != 8'd2)) fail("ecc: CLOSED flag or count");
    repeat (20) @(negedge core_clk);
    if (double_errors == 0) fail("ecc: double error not logged");
    $display("ecc: damaged UPDATE dropped, CLOSED flagged, %0d double error logged", double_errors);
  endtask

  task automatic test_backpressure();
    int stalled;
    results.delete();
    issues.delete();
    res_ready = 1'b0;
    lane_fit(3, 15, 800, 30, 1'b1);
    repeat (600) @(negedge lane_clk);
    stalled = issues.size();
    // Released just after a rising core edge, so the log sees the first transfer at the
    // falling edge ahead of the rising edge that takes it
    @(posedge core_clk);
    #1;
    res_ready = 1'b1;
    wait_result(RES_CLOSED, 3, 15, 2000, "back-pressure");
    if (stalled > RESULT_DEPTH) fail($sformatf("back-pressure: %0d issues with the result port held", stalled));
    if (count_results(RES_UPDATE_DONE, 3, 15) != 30) fail("back-pressure: results lost");
    $display("back-pressure: %0d issues while held, %0d of 30 results after release", stalled,
             count_results(RES_UPDATE_DONE, 3, 15));
  endtask

  // ARRAY UNDER TEST
  logic          in_valid = 1'b0;
  logic          in_ready;
  lane_work_t    in = '0;
  logic          slot_abort = 1'b0;
  logic [2:0]    slot_abort_slot = '0;
  logic          out_valid;
  lane_tagged_t  out;
  logic [3:0]    lane_up;
  logic          drop_work;
  logic          drop_result;
  logic [3:0]    array_sweep_done;
  logic [3:0]    array_err_double;
  logic [7:0]    array_err_addr [4];
  logic [3:0]    array_result_resync;
  logic [3:0]    array_queue_resync;

  lane_array array (
    .core_clk, .core_rst(array_core_rst), .lane_clk, .lane_rst(array_lane_rst),
    .in_valid, .in_ready, .in, .abort_valid(slot_abort), .abort_slot(slot_abort_slot),
    .out_valid, .out_ready(1'b1), .out, .lane_up, .drop_work, .drop_result,
    .scrub_en(1'b1), .scrub_sweep_done(array_sweep_done), .err_double(array_err_double),
    .err_addr(array_err_addr), .result_resync(array_result_resync),
    .queue_resync(array_queue_resync));

  lane_tagged_t outs[$];
  int           dropped_work = 0;

  always @(negedge core_clk) begin
    if (out_valid) outs.push_back(out);
    if (drop_work) dropped_work++;
  end

  task automatic work_put(req_kind_t kind, int slot, int evt, int vtx, int trk);
    @(negedge core_clk);
    in = '0;
    in.kind = kind;
    in.slot = 3'(slot);
    in.evt = 16'(evt);
    in.vtx = 3'(vtx);
    in.trk = 8'(trk);
    if (kind == REQ_UPDATE) in.payload = upd_payload(make_upd(trk * 5 % 300));
    in_valid = 1'b1;
    #1;
    while (!in_ready) begin
      @(negedge core_clk);
      #1;
    end
    @(posedge core_clk);
    #1;
    in_valid = 1'b0;
  endtask

  function automatic int count_outs(res_kind_t kind, int slot, bit lost);
    int count = 0;
    foreach (outs[i]) if (outs[i].res.kind == kind && outs[i].res.slot == 3'(slot) && outs[i].lost == lost) count++;
    return count;
  endfunction

  task automatic wait_outs(res_kind_t kind, int slot, bit lost, int count, string what);
    int waited = 0;
    while (count_outs(kind, slot, lost) < count && waited < 5000) begin
      @(negedge lane_clk);
      waited++;
    end
    if (count_outs(kind, slot, lost) != count)
      fail($sformatf("%s: %0d of %0d %s", what, count_outs(kind, slot, lost), count, kind.name()));
  endtask

  task automatic test_binding();
    int per_lane[4];
    outs.delete();
    for (int v = 0; v < 8; v++) work_put(REQ_OPEN, 1, 7, v, 12);
    for (int v = 0; v < 8; v++)
      for (int t = 0; t < 12; t++) work_put(REQ_UPDATE, 1, 7, v, t);
    for (int v = 0; v < 8; v++) work_put(REQ_CLOSE, 1, 7, v, 0);
    wait_outs(RES_CLOSED, 1, 1'b0, 8, "binding");
    per_lane = '{0, 0, 0, 0};
    foreach (outs[i]) if (outs[i].res.kind == RES_CLOSED) begin
      per_lane[outs[i].lane]++;
      if (outs[i].res.trk != 8'd12) fail("binding: CLOSED count");
    end
    if (plant == "binding") per_lane[0]++;
    foreach (per_lane[l]) if (per_lane[l] != 2) fail($sformatf("binding: lane %0d took %0d vertices", l, per_lane[l]));
    if (count_outs(RES_UPDATE_DONE, 1, 1'b0) != 96) fail("binding: UPDATE_DONE count");
    $display("binding: vertices per lane %0d %0d %0d %0d", per_lane[0], per_lane[1], per_lane[2], per_lane[3]);
  endtask

  task automatic test_slot_abort();
    int dropped_before;
    outs.delete();
    for (int v = 0; v < 4; v++) work_put(REQ_OPEN, 2, 8, v, 40);
    for (int t = 0; t < 10; t++)
      for (int v = 0; v < 4; v++) work_put(REQ_UPDATE, 2, 8, v, t);
    repeat (30) @(negedge lane_clk);
    @(negedge core_clk);
    slot_abort_slot = 3'd2;
    slot_abort = 1'b1;
    @(negedge core_clk);
    slot_abort = 1'b0;
    dropped_before = dropped_work;
    work_put(REQ_UPDATE, 2, 8, 0, 10);
    if (dropped_work != dropped_before + 1) fail("slot abort: later work not dropped");
    wait_outs(RES_ABORTED, 2, 1'b0, 4, "slot abort");
    repeat (50) @(negedge lane_clk);
    for (int v = 0; v < 4; v++) begin
      int last = -1;
      int aborted = -1;
      foreach (outs[i]) if (outs[i].res.vtx == 3'(v) && outs[i].res.slot == 3'd2) begin
        last = i;
        if (outs[i].res.kind == RES_ABORTED) aborted = i;
      end
      if (aborted != last) fail($sformatf("slot abort: vertex %0d has results after ABORTED", v));
    end
    $display("slot abort: %0d results, %0d ABORTED", outs.size(), count_outs(RES_ABORTED, 2, 1'b0));
  endtask

  task automatic test_array_lane_reset();
    outs.delete();
    for (int v = 0; v < 4; v++) work_put(REQ_OPEN, 3, 9, v, 20);
    for (int v = 0; v < 4; v++) work_put(REQ_UPDATE, 3, 9, v, 0);
    repeat (40) @(negedge lane_clk);
    array_lane_rst = 1'b1;
    repeat (6) @(negedge lane_clk);
    array_lane_rst = 1'b0;
    wait_outs(RES_ABORTED, 3, 1'b1, 4, "lane loss");
    wait (&lane_up);
    outs.delete();
    work_put(REQ_OPEN, 4, 10, 0, 3);
    for (int t = 0; t < 3; t++) work_put(REQ_UPDATE, 4, 10, 0, t);
    work_put(REQ_CLOSE, 4, 10, 0, 0);
    wait_outs(RES_CLOSED, 4, 1'b0, 1, "after lane loss");
    $display("lane loss: four fits reported lost, refit done");
  endtask

  // SEQUENCE
  initial begin
    repeat (10) @(negedge lane_clk);
    core_rst = 1'b0;
    lane_rst = 1'b0;
    array_core_rst = 1'b0;
    array_lane_rst = 1'b0;
    wait (up && &lane_up);

    test_lone_vertex();
    test_two_contexts();
    test_priority();
    test_aborts();
    test_stale_and_timeout();
    test_ecc();
    test_backpressure();
    test_lane_reset();
    test_core_reset();

    test_binding();
    test_slot_abort();
    test_array_lane_reset();

    if (errors != 0) $fatal(1, "%0d checks failed", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $fatal(1, "time limit reached");
  end

endmodule

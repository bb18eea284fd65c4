// Upsets and reset requests on tmr_reset_sync, checked against an undisturbed twin.
`timescale 1ns / 1ps

module sync_upset #(
  parameter int STAGES = 2,
  parameter realtime PERIOD = 10.4
) (
  output logic done,
  output int   upsets,
  output int   failures,
  output int   worst_recovery
);

  // CLOCK AND CELLS
  logic       clk = 1'b0;
  logic [2:0] rst_in = 3'b111;
  logic [2:0] dut_copy;
  logic       dut_voted;
  logic [2:0] twin_copy;
  logic       twin_voted;

  always #(PERIOD / 2) clk = !clk;

`ifdef PLANT_SHARED
  shared_reset_sync #(.STAGES(STAGES)) dut (
`else
  tmr_reset_sync #(.STAGES(STAGES)) dut (
`endif
    .clk, .rst_in, .rst_copy(dut_copy), .rst_voted(dut_voted)
  );

  tmr_reset_sync #(.STAGES(STAGES)) twin (
    .clk, .rst_in, .rst_copy(twin_copy), .rst_voted(twin_voted)
  );

  // UPSET
  // The flip is a deposit 2 ps after a rising edge, so it holds until the next edge even while
  // the chain is held in reset. In the device the asynchronous clear would undo it at once.
  task automatic flip(input int copy, input int stage);
    case (copy)
      0: dut.u_copy0.chain[stage] = !dut.u_copy0.chain[stage];
      1: dut.u_copy1.chain[stage] = !dut.u_copy1.chain[stage];
      default: dut.u_copy2.chain[stage] = !dut.u_copy2.chain[stage];
    endcase
  endtask

  // COMPARISON WITH THE TWIN
  // Both edges sample, and any change is looked at 1 ps later, so a difference that lasts
  // part of a cycle is still seen.
  logic     watching = 1'b0;
  logic     voted_differs;
  logic [2:0] copies_seen;
  realtime  last_difference;

  function automatic void compare();
    if (!watching) return;
    if (dut_voted != twin_voted) voted_differs = 1'b1;
    if ((dut_copy ^ twin_copy) != 3'b000) begin
      copies_seen |= dut_copy ^ twin_copy;
      last_difference = $realtime;
    end
  endfunction

  always @(posedge clk) compare();
  always @(negedge clk) compare();
  always @(dut_copy or dut_voted or twin_copy or twin_voted) #0.001 compare();

  // RESET REQUESTS
  int request_failures = 0;

  task automatic request_fail(input string text);
    $display("FAIL request stages=%0d: %s", STAGES, text);
    request_failures++;
  endtask

  // Assert rst_in copies MASK at a point inside the cycle, release them later inside another
  // cycle, and check that the affected copies follow together while the others stay released.
  task automatic request(input logic [2:0] mask, input realtime offset, input int cycles);
    int edges;
    logic expect_voted;

    expect_voted = $countones(mask) >= 2;
    @(posedge clk);
    #(offset);
    rst_in = mask;
    #0.001;
    if (dut_copy != mask) request_fail($sformatf("copies %b on request %b", dut_copy, mask));
    if (dut_voted != expect_voted) request_fail($sformatf("voted %b on request %b", dut_voted, mask));

    repeat (cycles) @(posedge clk);
    #(offset);
    rst_in = 3'b000;
    edges = 0;
    while (dut_copy == mask && edges < STAGES + 4) begin
      @(posedge clk);
      edges++;
      #0.001;
      if (dut_copy != mask && dut_copy != 3'b000)
        request_fail($sformatf("copies %b released apart after request %b", dut_copy, mask));
    end
    if (dut_copy != 3'b000) request_fail($sformatf("copies %b still held", dut_copy));
    if (edges != STAGES) request_fail($sformatf("release after %0d edges, expected %0d", edges, STAGES));
    if (dut_voted) request_fail("voted branch still held");
  endtask

  // SEQUENCE
  localparam int RUNNING = STAGES + 3;   // phase index of a fully released chain

  string phase_name;

  initial begin
    done = 1'b0;
    upsets = 0;
    failures = 0;
    worst_recovery = 0;

    // Power-up request, released together
    repeat (4) @(posedge clk);
    #(PERIOD * 0.3);
    rst_in = 3'b000;
    repeat (STAGES) @(posedge clk);
    #0.001;
    if (dut_copy != 3'b000 || dut_voted) request_fail("power-up reset not released");

    // Requests from the whole domain, from one copy and from two
    request(3'b111, PERIOD * 0.3, 3);
    request(3'b111, PERIOD * 0.9, 1);
    request(3'b111, PERIOD * 0.05, 5);
    for (int c = 0; c < 3; c++) request(3'b001 << c, PERIOD * 0.5, 2);
    request(3'b011, PERIOD * 0.5, 2);
    request(3'b110, PERIOD * 0.7, 2);

    // Upset of every flop in every phase. Phase 0 is inside a held chain, phase 1 is in the
    // last held cycle so that the flip outlives rst_in, phase 2 is between the release of rst_in
    // and the next edge, phase 2 + k is after the k-th edge of the release, and RUNNING is long
    // after it.
    for (int phase = 0; phase <= RUNNING; phase++) begin
      for (int copy = 0; copy < 3; copy++) begin
        for (int stage = 0; stage < STAGES; stage++) begin
          realtime upset_time;
          realtime edge_time;
          int recovery;

          rst_in = 3'b111;
          repeat (4) @(posedge clk);
          watching = 1'b1;
          voted_differs = 1'b0;
          copies_seen = 3'b000;
          last_difference = 0.0;

          if (phase < 2) begin
            edge_time = $realtime;
            #0.002 flip(copy, stage);
            upset_time = $realtime;
            if (phase == 0) repeat (2) @(posedge clk);
            #(PERIOD * 0.3 - 0.002) rst_in = 3'b000;
          end else begin
            @(posedge clk);
            #(PERIOD * 0.3) rst_in = 3'b000;
            edge_time = $realtime - PERIOD * 0.3;
            if (phase == 2) begin
              #0.002 flip(copy, stage);
            end else begin
              repeat (phase == RUNNING ? 3 * STAGES : phase - 2) @(posedge clk);
              edge_time = $realtime;
              #0.002 flip(copy, stage);
            end
            upset_time = $realtime;
          end

          repeat (STAGES + 6) @(posedge clk);
          #0.001;
          compare();
          watching = 1'b0;
          upsets++;

          phase_name = phase == RUNNING ? "running" : phase == 0 ? "held"
                     : phase == 1 ? "held last cycle" : phase == 2 ? "rst_in released" : $sformatf("release edge %0d", phase - 2);
          recovery = last_difference == 0.0 ? 0 : $rtoi((last_difference - edge_time) / PERIOD + 0.999);
          if (recovery > worst_recovery) worst_recovery = recovery;

          if (voted_differs) begin
            $display("FAIL upset stages=%0d %s copy %0d chain[%0d]: voted branch moved", STAGES,
                     phase_name, copy, stage);
            failures++;
          end
          if ($countones(copies_seen) > 1) begin
            $display("FAIL upset stages=%0d %s copy %0d chain[%0d]: copies %03b disturbed", STAGES,
                     phase_name, copy, stage, copies_seen);
            failures++;
          end
          if (recovery > STAGES) begin
            $display("FAIL upset stages=%0d %s copy %0d chain[%0d]: agreement after %0d cycles",
                     STAGES, phase_name, copy, stage, recovery);
            failures++;
          end
          if (dut_copy != twin_copy || dut_voted != twin_voted) begin
            $display("FAIL upset stages=%0d %s copy %0d chain[%0d]: still differs", STAGES,
                     phase_name, copy, stage);
            failures++;
          end
          if (copies_seen == 3'b000 && phase == RUNNING && stage == STAGES - 1) begin
            $display("FAIL upset stages=%0d %s copy %0d chain[%0d]: flip not seen at the output",
                     STAGES, phase_name, copy, stage);
            failures++;
          end
          $display("upset stages=%0d %-16s copy %0d chain[%0d] at %0.3f ns: copies %03b, voted %s, %0d cycles",
                   STAGES, phase_name, copy, stage, upset_time, copies_seen,
                   voted_differs ? "moved" : "steady", recovery);
        end
      end
    end

    failures += request_failures;
    done = 1'b1;
  end

endmodule

module tmr_sync_tb;

  logic done2;
  logic done3;
  int   upsets2;
  int   upsets3;
  int   failures2;
  int   failures3;
  int   recovery2;
  int   recovery3;

  sync_upset #(.STAGES(2), .PERIOD(10.4)) two_stages (
    .done(done2), .upsets(upsets2), .failures(failures2), .worst_recovery(recovery2)
  );

  sync_upset #(.STAGES(3), .PERIOD(7.2)) three_stages (
    .done(done3), .upsets(upsets3), .failures(failures3), .worst_recovery(recovery3)
  );

  initial begin
    fork
      wait (done2 && done3);
      #1ms;
    join_any
    if (!(done2 && done3)) begin
      $display("FAIL tmr_sync_tb: time-out");
      $fatal(1);
    end
    $display("STAGES=2: %0d upsets, %0d failures, copies agree again within %0d cycles", upsets2,
             failures2, recovery2);
    $display("STAGES=3: %0d upsets, %0d failures, copies agree again within %0d cycles", upsets3,
             failures3, recovery3);
    if (failures2 + failures3 != 0) begin
      $display("FAIL tmr_sync_tb: %0d failures", failures2 + failures3);
      $fatal(1);
    end
    $display("PASS tmr_sync_tb");
    $finish;
  end

endmodule

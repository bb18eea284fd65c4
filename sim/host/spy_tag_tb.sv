`timescale 1ns/1ps
module spy_tag_tb;

  localparam int          CLEAR_CLOCKS = 288;
  localparam int          ARM_LATE     = CLEAR_CLOCKS + 8;
  localparam int          ARM_TIMEOUT  = 2000;
  localparam int          READ_TIMEOUT = 400;
  localparam int          REARMS       = 24;
  localparam int          RESET_AFTER  = 8;
  localparam logic [15:0] SELECTED     = 16'h0305;

  logic clk, rst = 1;

  initial clk = 0;
  always #5.208 clk = ~clk;

  logic [15:0]        run = '0;
  logic               mode = 0;
  logic [15:0]        event_number = '0;
  logic [15:0]        prescale = 16'd1;
  logic               open_valid = 0;
  logic [15:0]        open_evt = '0;
  logic [1:0]         trk_valid = '0;
  logic [1:0][15:0]   trk_evt = '0;
  logic [1:0][7:0]    trk_index = '0;
  logic [1:0][127:0]  trk_word = '0;
  logic               out_valid = 0;
  logic [1:0]         out_kind = '0;
  logic [63:0]        out_word = '0;
  logic               rd_valid = 0, rd_ready;
  logic [13:0]        rd_addr = '0;
  logic               rd_rvalid;
  logic [31:0]        rd_rdata;
  logic               armed;
  logic [2:0]         regions;
  logic [3:0]         tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][16:0]   region_evt;
  logic               overrun, truncated;
  logic [10:0]        out_words;
  logic [1:0]         err_single, err_double;
  logic [1:0][9:0]    err_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  spy dut (
    .clk, .rst, .run, .mode, .event_number, .prescale,
    .open_valid, .open_evt, .trk_valid, .trk_evt, .trk_index, .trk_word,
    .out_valid, .out_kind, .out_word,
    .rd_valid, .rd_ready, .rd_addr, .rd_rvalid, .rd_rdata,
    .armed, .regions, .region_evt, .tag, .overrun, .truncated, .out_words,
    .err_single, .err_double, .err_addr
  );

  // CHECK BOOKKEEPING
  localparam string BENCH = "spy_tag_tb";
  `include "tb_checks.svh"

  // HOST READS
  `include "spy_reads.svh"

  // TRAFFIC
  // Every capture and every region gets words of its own, so an entry left over from an
  // earlier capture never matches.
  function automatic logic [127:0] track_word(int capture, int region, int index);
    logic [31:0] mix = 32'(capture) * 32'h9E37_79B1 ^ 32'(region) * 32'h0000_9E3B ^ 32'(index) * 32'h0100_0193;
    return {8'(capture), 8'(region), 8'(index), 8'h5C, mix, ~mix, mix ^ 32'h3C3C_C3C3};
  endfunction

  logic [127:0] sent [1024];
  bit           written [1024];

  task automatic clear_model();
    foreach (sent[i]) begin
      sent[i]    = '0;
      written[i] = 0;
    end
  endtask

  task automatic open(logic [15:0] number);
    @(negedge clk);
    open_valid = 1;
    open_evt   = number;
    @(negedge clk);
    open_valid = 0;
  endtask

  // Both groups in step, group 0 from index 0 and group 1 from index 72. With SKIP set,
  // indices 5 and 100 are left out. A region below zero is not entered in the model.
  task automatic deliver(logic [15:0] number, int region, int capture, bit skip);
    for (int t = 0; t < 72; t++) begin
      @(negedge clk);
      for (int g = 0; g < 2; g++) begin
        automatic int           index = 72 * g + t;
        automatic logic [127:0] word  = track_word(capture, region, index);
        trk_valid[g] = !(skip && (index == 5 || index == 100));
        trk_evt[g]   = number;
        trk_index[g] = 8'(index);
        trk_word[g]  = word;
        if (trk_valid[g] && region >= 0) begin
          sent[256 * region + index]    = word;
          written[256 * region + index] = 1;
        end
      end
    end
    @(negedge clk);
    trk_valid = '0;
  endtask

  // ARMING
  int         run_value = 0;
  logic [3:0] expected_tag = '0;

  // An input read is held up through the clearing. It must not be taken between the
  // second clock and the end of the 288, which leaves the spy one clock to see the change.
  task automatic arm(string name, logic select_mode, bit early, int capture);
    int armed_at = 0;
    int clocks   = 0;
    int taken    = 0;

    run_value++;
    expected_tag = expected_tag == 4'd15 ? 4'd1 : expected_tag + 4'd1;
    clear_model();

    start_check({name, "_clear"});
    @(negedge clk);
    mode         = select_mode;
    event_number = SELECTED;
    prescale     = 16'd1;
    run          = 16'(run_value);
    rd_valid     = 1;
    rd_addr      = 14'(8 * 5 + 4);
    fork
      begin
        while (clocks < ARM_TIMEOUT && !(armed_at != 0 && clocks >= CLEAR_CLOCKS - 1)) begin
          @(negedge clk);
          #0.1;
          clocks++;
          if (armed && armed_at == 0) armed_at = clocks;
          if (clocks >= 2 && clocks < CLEAR_CLOCKS && rd_ready) taken++;
        end
        rd_valid = 0;
      end
      if (early) begin
        repeat (16) @(negedge clk);
        open(SELECTED);
        deliver(SELECTED, -1, capture + 1000, 0);
      end
    join
    repeat (8) @(negedge clk);

    if (armed_at == 0) fail($sformatf("armed not set in %0d clocks", ARM_TIMEOUT));
    else if (armed_at < CLEAR_CLOCKS)
      fail($sformatf("armed after %0d clocks, inside the %0d of the clearing", armed_at, CLEAR_CLOCKS));
    else if (armed_at > ARM_LATE) fail($sformatf("armed only after %0d clocks", armed_at));
    if (taken != 0) fail($sformatf("input read taken in %0d clocks of the clearing", taken));
    end_check($sformatf("armed after %0d clocks, input reads held off", armed_at));

    start_check({name, "_tag"});
    if (tag !== expected_tag) fail($sformatf("tag %0d, expected %0d", tag, expected_tag));
    end_check($sformatf("tag %0d", tag));

    if (early) begin
      logic [127:0] word;
      logic [3:0]   entry_tag;
      int           stray = 0;
      start_check({name, "_early"});
      if (regions !== 3'd0 || region_evt[0][16] !== 1'b0)
        fail($sformatf("event opened before armed took a region (%0d regions)", regions));
      for (int t = 0; t < 144; t++) begin
        read_entry(t, word, entry_tag);
        if (entry_tag !== 4'd0 || word !== '0) begin
          stray++;
          if (stray <= 2) fail($sformatf("region 0 track %0d reads tag %0d word %h", t, entry_tag, word));
        end
      end
      if (stray != 0) fail($sformatf("%0d entries written by the event opened before armed", stray));
      end_check("event opened before armed not captured, region 0 reads zero");
    end
  endtask

  // CHECKS
  task automatic check_tracks(string name, int want_regions);
    logic [127:0] word;
    logic [3:0]   entry_tag;
    int           missing = 0, wrong = 0, count = 0;
    start_check({name, "_tracks"});
    if (int'(regions) != want_regions) fail($sformatf("%0d regions filled, expected %0d", regions, want_regions));
    for (int entry = 0; entry < 256 * want_regions; entry++) begin
      if (!written[entry]) continue;
      count++;
      read_entry(entry, word, entry_tag);
      if (entry_tag !== tag) begin
        missing++;
        if (missing <= 2) fail($sformatf("region %0d track %0d reads tag %0d, present tag %0d",
                                         entry / 256, entry % 256, entry_tag, tag));
      end else if (word !== sent[entry]) begin
        wrong++;
        if (wrong <= 2) fail($sformatf("region %0d track %0d reads %h, sent %h",
                                       entry / 256, entry % 256, word, sent[entry]));
      end
    end
    if (missing + wrong != 0) fail($sformatf("%0d of %0d tracks without the present tag, %0d wrong words", missing, count, wrong));
    end_check($sformatf("%0d tracks carry tag %0d and their words", count, tag));
  endtask

  // Entries 5 and 100 of region 0, and six of each other region
  task automatic check_unwritten(string name, bit region_zero);
    int           entries [$];
    int           samples [6] = '{0, 5, 71, 72, 100, 143};
    logic [127:0] word;
    logic [3:0]   entry_tag;
    start_check({name, "_unwritten"});
    if (region_zero) entries = '{5, 100};
    for (int r = 1; r < 4; r++)
      foreach (samples[i]) entries.push_back(256 * r + samples[i]);
    foreach (entries[i]) begin
      read_entry(entries[i], word, entry_tag);
      if (entry_tag === tag)
        fail($sformatf("region %0d track %0d carries the present tag %0d, word %h",
                       entries[i] / 256, entries[i] % 256, tag, word));
      else if (entry_tag !== 4'd0 || word !== '0)
        fail($sformatf("region %0d track %0d reads tag %0d word %h, not cleared",
                       entries[i] / 256, entries[i] % 256, entry_tag, word));
    end
    end_check($sformatf("%0d entries not written read tag 0 and zero", entries.size()));
  endtask

  // REGISTER-FILE RESET
  // SPY_RUN and the selection return to their reset values with the register file.
  task automatic reset_spy();
    int           kept [6] = '{0, 5, 71, 72, 100, 143};
    logic [127:0] word_before [6], word;
    logic [3:0]   tag_before [6], entry_tag;

    start_check("reset_keep");
    foreach (kept[i]) read_entry(kept[i], word_before[i], tag_before[i]);
    @(negedge clk);
    rst          = 1;
    run          = '0;
    mode         = 0;
    event_number = '0;
    prescale     = 16'd1;
    repeat (4) @(negedge clk);
    rst = 0;
    repeat (2) @(negedge clk);
    foreach (kept[i]) begin
      read_entry(kept[i], word, entry_tag);
      if (entry_tag !== tag_before[i] || word !== word_before[i])
        fail($sformatf("track %0d reads tag %0d word %h after reset, tag %0d word %h before",
                       kept[i], entry_tag, word, tag_before[i], word_before[i]));
    end
    end_check("input entries unchanged by the reset");

    start_check("reset_tag");
    if (tag !== 4'd0) fail($sformatf("tag %0d after reset", tag));
    end_check("tag 0 after reset");
    expected_tag = '0;
  endtask

  // MAIN
  initial begin
    repeat (10) @(negedge clk);
    rst = 0;
    repeat (10) @(negedge clk);
    start_check("start_tag");
    if (tag !== 4'd0) fail($sformatf("tag %0d out of reset", tag));
    end_check("tag 0 out of reset");

    // Capture A: one event of 144 tracks
    arm("a", 1'b0, 1'b0, 1);
    open(SELECTED);
    deliver(SELECTED, 0, 1, 1'b0);
    repeat (8) @(negedge clk);
    check_tracks("a", 1);
    check_unwritten("a", 1'b0);

    // Capture B: four full events in mode 1, so every region holds a track in every entry
    arm("b", 1'b1, 1'b0, 2);
    for (int e = 0; e < 4; e++) begin
      open(16'h0400 + 16'(e));
      deliver(16'h0400 + 16'(e), e, 2, 1'b0);
    end
    repeat (8) @(negedge clk);
    check_tracks("b", 4);

    // Rearms with tracks 5 and 100 held back, the tag wrapping after the reset
    for (int n = 1; n <= REARMS; n++) begin
      automatic string name  = $sformatf("arm%02d", n);
      automatic bit    early = n % 8 == 3;
      if (n == RESET_AFTER + 1) reset_spy();
      arm(name, 1'b0, early, n + 2);
      open(SELECTED);
      deliver(SELECTED, 0, n + 2, 1'b1);
      repeat (8) @(negedge clk);
      check_tracks(name, 1);
      check_unwritten(name, 1'b1);
    end

    finish_run();
  end

  initial begin
    #20ms;
    $display("FAIL spy_tag_tb: time-out");
    failed++;
    finish_run();
  end

endmodule

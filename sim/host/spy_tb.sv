`timescale 1ns/1ps
module spy_tb;

  logic clk = 0, rst = 1;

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
  logic [3:0][16:0]   region_evt;
  logic [3:0]         tag;
  logic               overrun, truncated;
  logic [10:0]        out_words;
  logic [1:0]         err_single, err_double;
  logic [1:0][9:0]    err_addr;

  spy dut (.*);

  // CHECK BOOKKEEPING
  string plant;
  int    errors = 0;

  task automatic fail(string check, string what);
    if (errors < 20) $display("FAIL %s: %s", check, what);
    errors++;
  endtask

  int double_errors = 0;
  always @(posedge clk) if (|err_double) double_errors++;

  // HOST READS
  task automatic read_word(logic [13:0] addr, output logic [31:0] data);
    @(negedge clk);
    rd_valid = 1;
    rd_addr  = addr;
    #0.1;
    while (!rd_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    rd_valid = 0;
    while (!rd_rvalid) @(negedge clk);
    data = rd_rdata;
  endtask

  task automatic read_entry(int entry, output logic [127:0] word, output logic [3:0] entry_tag);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      read_word(14'(8 * entry + k), data);
      word[127 - 32 * k -: 32] = data;
    end
    read_word(14'(8 * entry + 4), data);
    entry_tag = data[3:0];
  endtask

  // CAPTURE CONTROL AND TRAFFIC
  // Events are opened only once the input buffer is cleared and the capture is armed
  task automatic arm(string check, logic [15:0] value, logic select_mode, logic [15:0] number);
    int clocks = 0;
    @(negedge clk);
    mode         = select_mode;
    event_number = number;
    run          = value;
    @(negedge clk);
    while (!armed && clocks < 400) begin
      @(negedge clk);
      clocks++;
    end
    if (!armed) fail(check, "not armed 400 clocks after the change of SPY_RUN");
    repeat (4) @(negedge clk);
  endtask

  task automatic open(logic [15:0] number);
    @(negedge clk);
    open_valid = 1;
    open_evt   = number;
    @(negedge clk);
    open_valid = 0;
  endtask

  // Track words seen by each entry of the present capture, all ones where none was sent
  logic [127:0] sent [1024];
  bit           filled [1024];

  // Both groups deliver in every clock with their lanes in step, one position of every lane
  // in turn, for PER_LANE positions of all 16 lanes.
  task automatic deliver(logic [15:0] number, int per_lane, int region);
    for (int position = 0; position < per_lane; position++)
      for (int lane = 0; lane < 8; lane++) begin
        @(negedge clk);
        trk_valid = 2'b11;
        for (int g = 0; g < 2; g++) begin
          automatic int index = 72 * g + 9 * lane + position;
          automatic logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
          trk_evt[g]   = number;
          trk_index[g] = 8'(index);
          trk_word[g]  = word;
          if (region >= 0) begin
            sent[256 * region + index]   = word;
            filled[256 * region + index] = 1;
          end
        end
      end
    @(negedge clk);
    trk_valid = 2'b00;
  endtask

  // One packet on the output: start word naming the event, data words, end word
  logic [63:0] packets [$];

  task automatic packet(logic [15:0] number, int words, bit selected);
    for (int w = 0; w < words; w++) begin
      automatic logic [63:0] word = {$urandom, $urandom};
      if (w == 0) word[47:32] = number;
      @(negedge clk);
      out_valid = 1;
      out_kind  = w == 0 ? 2'd1 : w == words - 1 ? 2'd2 : 2'd0;
      out_word  = word;
      if (selected) packets.push_back(word);
    end
    @(negedge clk);
    out_valid = 0;
  endtask

  // CHECKS
  // Every entry of the regions filled is read back: tracks sent carry the present tag and
  // their word, the others tag 0 and a zero word.
  task automatic check_tracks(string check, int filled_regions, logic [3:0] want_tag);
    int missing = 0, wrong = 0, stray = 0;
    for (int entry = 0; entry < 256 * filled_regions; entry++) begin
      logic [127:0] word;
      logic [3:0]   entry_tag;
      automatic logic [127:0] want = sent[entry];
      if (entry % 256 >= 144) continue;
      read_entry(entry, word, entry_tag);
      if (plant == "in_step" && check == "in_step" && entry == 29) want ^= 128'd1 << 77;
      if (filled[entry]) begin
        if (entry_tag != want_tag) begin
          missing++;
          if (missing <= 4) fail(check, $sformatf("region %0d track %0d not captured (tag %0d)",
                                                  entry / 256, entry % 256, entry_tag));
        end else if (word !== want) begin
          wrong++;
          if (wrong <= 4) fail(check, $sformatf("region %0d track %0d reads %h, sent %h",
                                                entry / 256, entry % 256, word, want));
        end
      end else if (entry_tag !== 4'd0 || word !== '0) begin
        stray++;
        if (stray <= 4) fail(check, $sformatf("region %0d entry %0d reads tag %0d word %h with no track",
                                              entry / 256, entry % 256, entry_tag, word));
      end
    end
    if (missing + wrong + stray != 0)
      fail(check, $sformatf("%0d tracks missing, %0d wrong, %0d stray entries", missing, wrong, stray));
  endtask

  task automatic check_status(string check, int want_regions, bit want_truncated);
    @(negedge clk);
    if (overrun) fail(check, "overrun flag set");
    if (truncated !== want_truncated) fail(check, $sformatf("truncated flag %0d", truncated));
    if (int'(regions) != want_regions) fail(check, $sformatf("%0d regions filled, expected %0d", regions, want_regions));
    if (out_words != 11'(packets.size()))
      fail(check, $sformatf("%0d output words captured, expected %0d", out_words, packets.size()));
  endtask

  task automatic check_packets(string check);
    foreach (packets[w]) begin
      logic [31:0] high, low;
      read_word(14'h2000 + 14'(2 * w), high);
      read_word(14'h2000 + 14'(2 * w + 1), low);
      if ({high, low} !== packets[w]) fail(check, $sformatf("output word %0d reads %h, sent %h", w, {high, low}, packets[w]));
    end
  endtask

  task automatic clear_model();
    foreach (sent[i]) begin
      sent[i]   = '1;
      filled[i] = 0;
    end
    packets.delete();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    clear_model();
    repeat (10) @(negedge clk);
    rst = 0;
    repeat (10) @(negedge clk);

    // An ordinary event: 64 tracks, four per lane, between two events that are not selected
    arm("in_step", 16'd1, 1'b0, 16'h0105);
    for (int e = 0; e < 3; e++) begin
      automatic logic [15:0] number = 16'h0104 + 16'(e);
      open(number);
      deliver(number, 4, number == 16'h0105 ? 0 : -1);
      packet(number, 7, number == 16'h0105);
    end
    repeat (8) @(negedge clk);
    check_status("in_step", 1, 1'b0);
    if (region_evt[0] !== {1'b1, 16'h0105}) fail("in_step", $sformatf("region 0 holds %h", region_evt[0]));
    check_tracks("in_step", 4, 4'd1);
    check_packets("in_step");

    // Four full-load events back to back, every event taken, and a single upset in the
    // group 1 half of the next region just read by the scrubber as group 1 writes it
    clear_model();
    if (plant == "full_load") force dut.u_input.u_tdp.scrub_wb_ok = 1'b1;
    arm("full_load", 16'd2, 1'b1, 16'h0000);
    for (int e = 0; e < 4; e++) begin
      automatic logic [15:0] number = 16'h0200 + 16'(e);
      automatic int target = 256 * e + 72;
      open(number);
      dut.u_input.flip_bit(10'(target), 8'(e + 3));
      @(negedge clk);
      while (!(dut.u_input.u_tdp.scrub_ptr == 10'(target) && dut.u_input.u_tdp.scrub_state == 2'd1))
        @(negedge clk);
      deliver(number, 9, e);
      packet(number, 9, 1'b1);
    end
    repeat (8) @(negedge clk);
    check_status("full_load", 4, 1'b0);
    for (int r = 0; r < 4; r++)
      if (region_evt[r] !== {1'b1, 16'h0200 + 16'(r)}) fail("full_load", $sformatf("region %0d holds %h", r, region_evt[r]));

    // A sweep after the stale write-backs would have landed
    repeat (4000) @(negedge clk);
    check_tracks("full_load", 4, 4'd2);
    check_packets("full_load");

    // Single upsets on captured entries are scrubbed away
    for (int r = 0; r < 4; r++) begin
      dut.u_input.flip_bit(10'(256 * r + 9 * r), 8'(r));
      dut.u_input.flip_bit(10'(256 * r + 72 + 9 * r), 8'(100 + r));
    end
    repeat (4000) @(negedge clk);
    for (int r = 0; r < 4; r++)
      for (int g = 0; g < 2; g++) begin
        automatic int entry = 256 * r + 72 * g + 9 * r;
        automatic logic [140:0] stored = dut.u_input.u_tdp.u_array.peek(10'(entry));
        automatic logic [8:0] syndrome = '0;
        for (int i = 0; i < 132; i++)
          if (stored[i]) syndrome ^= 9'(secded_pkg::column(132, i));
        if (syndrome != stored[140:132]) fail("scrub", $sformatf("entry %0d not scrubbed", entry));
      end
    if (double_errors != 0) fail("scrub", $sformatf("%0d double errors reported", double_errors));

    // A smaller capture over the full-load one, which leaves 112 entries of region 0 and
    // all of regions 1 to 3 unwritten
    clear_model();
    arm("rearm", 16'd3, 1'b0, 16'h0301);
    open(16'h0301);
    deliver(16'h0301, 2, 0);
    packet(16'h0301, 5, 1'b1);
    repeat (8) @(negedge clk);
    check_status("rearm", 1, 1'b0);
    check_tracks("rearm", 4, 4'd3);
    check_packets("rearm");

    if (errors == 0) $display("PASS spy_tb");
    else $display("FAIL spy_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL spy_tb: time-out");
    $finish;
  end

endmodule

`timescale 1ns/1ps
module spy_region_tb;

  localparam int          ARM_TIMEOUT  = 2000;
  localparam int          READ_TIMEOUT = 400;
  localparam int          TRACKS       = 8;        // per group and event, a recurrence sends one more
  localparam logic [15:0] NUMBER       = 16'h0305;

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
  logic [3:0][16:0]   region_evt;
  logic [3:0]         tag;
  logic [10:0]        out_words;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               overrun, truncated;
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
  localparam string BENCH = "spy_region_tb";
  `include "tb_checks.svh"

  // HOST READS
  `include "spy_reads.svh"

  task automatic read_output(int index, output logic [63:0] word);
    logic [31:0] data;
    read_word(14'h2000 + 14'(2 * index), data);
    word[63:32] = data;
    read_word(14'h2000 + 14'(2 * index + 1), data);
    word[31:0] = data;
  endtask

  // MODEL
  // Every opening gets words of its own, so a track or packet of a later opening never
  // matches what an earlier one left.
  logic [127:0] sent [1024];
  bit           written [1024];
  logic [63:0]  packets [$];

  function automatic logic [127:0] track_word(int opening, int index);
    logic [31:0] mix = 32'(opening) * 32'h9E37_79B1 ^ 32'(index) * 32'h0100_0193;
    return {8'(opening), 8'(index), 16'hA55A, mix, ~mix, mix ^ 32'h3C3C_C3C3};
  endfunction

  task automatic clear_model();
    foreach (sent[i]) begin
      sent[i]    = '0;
      written[i] = 0;
    end
    packets.delete();
  endtask

  // TRAFFIC
  task automatic open(logic [15:0] number);
    @(negedge clk);
    open_valid = 1;
    open_evt   = number;
    @(negedge clk);
    open_valid = 0;
  endtask

  // Both groups in step, group 0 from index 0 and group 1 from index 72. A region below
  // zero means the tracks must not be captured.
  task automatic deliver(logic [15:0] number, int opening, int region, int count);
    for (int t = 0; t < count; t++) begin
      @(negedge clk);
      for (int g = 0; g < 2; g++) begin
        automatic int           index = 72 * g + t;
        automatic logic [127:0] word  = track_word(opening, index);
        trk_valid[g] = 1'b1;
        trk_evt[g]   = number;
        trk_index[g] = 8'(index);
        trk_word[g]  = word;
        if (region >= 0) begin
          sent[256 * region + index]    = word;
          written[256 * region + index] = 1;
        end
      end
    end
    @(negedge clk);
    trk_valid = '0;
  endtask

  // Start word naming the event in bits 47:32, two data words and the end word
  task automatic send_packet(logic [15:0] number, int opening, bit taken);
    logic [63:0] words [4];
    words[0] = {16'hBC00 + 16'(opening), number, 32'(opening)};
    words[1] = {32'(opening) * 32'h0001_0001, 32'hD000_0001};
    words[2] = {32'(opening) * 32'h0100_0100, 32'hD000_0002};
    words[3] = {16'hFD00 + 16'(opening), number, 32'hE000_0000 + 32'(opening)};
    for (int w = 0; w < 4; w++) begin
      @(negedge clk);
      out_valid = 1;
      out_kind  = w == 0 ? 2'd1 : w == 3 ? 2'd2 : 2'd0;
      out_word  = words[w];
      if (taken) packets.push_back(words[w]);
    end
    @(negedge clk);
    out_valid = 0;
    out_kind  = '0;
    out_word  = '0;
  endtask

  int run_value = 0;

  task automatic arm(string name, logic select_mode);
    int clocks = 0;
    run_value++;
    clear_model();
    start_check({name, "_armed"});
    @(negedge clk);
    mode         = select_mode;
    event_number = NUMBER;
    prescale     = 16'd1;
    run          = 16'(run_value);
    @(negedge clk);
    while (!armed && clocks < ARM_TIMEOUT) begin
      @(negedge clk);
      clocks++;
    end
    if (!armed) fail($sformatf("armed not set in %0d clocks", ARM_TIMEOUT));
    end_check($sformatf("armed after %0d clocks, mode %0d", clocks + 1, select_mode));
  endtask

  // CHECKS
  task automatic check_table(string name, int want_regions, logic [3:0][15:0] numbers);
    start_check({name, "_table"});
    if (int'(regions) != want_regions) fail($sformatf("%0d regions, expected %0d", regions, want_regions));
    for (int r = 0; r < 4; r++)
      if (r < want_regions && region_evt[r] !== {1'b1, numbers[r]})
        fail($sformatf("region %0d holds valid %0b event 0x%h, expected event 0x%h",
                       r, region_evt[r][16], region_evt[r][15:0], numbers[r]));
      else if (r >= want_regions && region_evt[r][16] !== 1'b0)
        fail($sformatf("region %0d holds event 0x%h, expected free", r, region_evt[r][15:0]));
    end_check($sformatf("%0d regions as selected", want_regions));
  endtask

  // Indices 0 to TRACKS of both groups in every filled region, one more than an opening of
  // its own sends
  task automatic check_tracks(string name, int want_regions);
    logic [127:0] word;
    logic [3:0]   entry_tag;
    int           count = 0;
    start_check({name, "_tracks"});
    for (int r = 0; r < want_regions; r++)
      for (int g = 0; g < 2; g++)
        for (int t = 0; t <= TRACKS; t++) begin
          automatic int entry = 256 * r + 72 * g + t;
          read_entry(entry, word, entry_tag);
          count++;
          if (written[entry] && (entry_tag !== tag || word !== sent[entry]))
            fail($sformatf("region %0d track %0d reads tag %0d word %h, expected tag %0d word %h",
                           r, entry % 256, entry_tag, word, tag, sent[entry]));
          else if (!written[entry] && (entry_tag !== 4'd0 || word !== '0))
            fail($sformatf("region %0d track %0d reads tag %0d word %h, expected tag 0 and zero",
                           r, entry % 256, entry_tag, word));
        end
    end_check($sformatf("%0d entries in %0d regions hold their own opening's words and tag %0d",
                        count, want_regions, tag));
  endtask

  task automatic check_output(string name);
    logic [63:0] word;
    start_check({name, "_output"});
    if (int'(out_words) != packets.size())
      fail($sformatf("%0d output words captured, expected %0d", out_words, packets.size()));
    foreach (packets[i]) begin
      read_output(i, word);
      if (word !== packets[i]) fail($sformatf("output word %0d reads %h, expected %h", i, word, packets[i]));
    end
    end_check($sformatf("%0d output words, those of the selecting openings", packets.size()));
  endtask

  task automatic settle();
    repeat (8) @(negedge clk);
  endtask

  // MAIN
  initial begin
    logic [3:0][15:0] numbers;

    repeat (10) @(negedge clk);
    rst = 0;
    repeat (10) @(negedge clk);

    // Mode 1, every opening taken, then the first number recurs with all regions held
    arm("mode1", 1'b1);
    for (int r = 0; r < 4; r++) begin
      numbers[r] = NUMBER + 16'(r);
      open(numbers[r]);
      deliver(numbers[r], r + 1, r, TRACKS);
      send_packet(numbers[r], r + 1, 1'b1);
    end
    settle();
    check_table("mode1_full", 4, numbers);

    open(NUMBER);
    deliver(NUMBER, 5, -1, TRACKS + 1);
    send_packet(NUMBER, 5, 1'b0);
    settle();
    check_table("mode1_recur", 4, numbers);
    check_tracks("mode1_recur", 4);
    check_output("mode1_recur");

    // Mode 0, the selected number opened twice
    arm("mode0", 1'b0);
    numbers = {4{NUMBER}};
    open(NUMBER);
    deliver(NUMBER, 11, 0, TRACKS);
    send_packet(NUMBER, 11, 1'b1);
    open(NUMBER);
    deliver(NUMBER, 12, 1, TRACKS + 1);
    send_packet(NUMBER, 12, 1'b1);
    settle();
    check_table("mode0_second", 2, numbers);
    check_tracks("mode0_second", 2);
    check_output("mode0_second");

    // Two more openings fill the table, and a fifth finds no region
    for (int r = 2; r < 4; r++) begin
      open(NUMBER);
      deliver(NUMBER, 11 + r, r, TRACKS);
      send_packet(NUMBER, 11 + r, 1'b1);
    end
    settle();
    check_table("mode0_full", 4, numbers);

    open(NUMBER);
    deliver(NUMBER, 15, -1, TRACKS + 1);
    send_packet(NUMBER, 15, 1'b0);
    settle();
    check_table("mode0_fifth", 4, numbers);
    check_tracks("mode0_fifth", 4);
    check_output("mode0_fifth");

    finish_run();
  end

  initial begin
    #5ms;
    $display("FAIL spy_region_tb: time-out");
    failed++;
    finish_run();
  end

endmodule

`timescale 1ns/1ps
module ecc_log_tb;
  import host_pkg::*;

  localparam int COUNT_TIMEOUT = 64;

  logic clk, rst = 1;

  initial clk = 0;
  always #5.208 clk = ~clk;

  logic [ECC_SOURCES-1:0]                 single = '0;
  logic [ECC_SOURCES-1:0]                 double = '0;
  logic [ECC_SOURCES-1:0][3:0]            ram = '0;
  logic [ECC_SOURCES-1:0][ECC_ADDR_W-1:0] addr = '0;
  logic                                   clear_single = 0, clear_double = 0, clear_lost = 0;
  logic [31:0]                            double_count;
  logic [$clog2(ECC_LOG)-1:0]             log_index = '0;
  logic [31:0]                            log_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                            single_count;
  logic [15:0]                            lost_count;
  /* verilator lint_on UNUSEDSIGNAL */

  ecc_monitor dut (
    .clk, .rst, .single, .double, .ram, .addr,
    .clear_single, .clear_double, .clear_lost,
    .single_count, .double_count, .lost_count, .log_index, .log_entry
  );

  // CHECK BOOKKEEPING
  localparam string BENCH = "ecc_log_tb";
  `include "tb_checks.svh"

  // MODEL
  // Entry layout: bit 31 written, 30:28 bits 6:4 of n, 24:16 RAM identifier, 11:0 address
  logic [31:0] expected [ECC_LOG];

  function automatic logic [31:0] log_word(int n, int source, logic [3:0] number, logic [11:0] address);
    logic [8:0] identifier = 9'(16 * source + int'(number));
    return {1'b1, 3'(n >> 4), 3'd0, identifier, 4'd0, address};
  endfunction

  // One double error, counted before the next is sent
  task automatic report(int source, logic [3:0] number, logic [11:0] address);
    int          clocks = 0;
    logic [31:0] counted = double_count;
    @(negedge clk);
    double[source] = 1'b1;
    ram[source]    = number;
    addr[source]   = address;
    @(negedge clk);
    double = '0;
    while (double_count == counted && clocks < COUNT_TIMEOUT) begin
      @(negedge clk);
      clocks++;
    end
    if (double_count == counted)
      fail($sformatf("source %0d not counted in %0d clocks", source, COUNT_TIMEOUT));
    else expected[int'(counted) % ECC_LOG] = log_word(int'(counted), source, number, address);
  endtask

  task automatic clear_log();
    @(negedge clk);
    clear_double = 1;
    @(negedge clk);
    clear_double = 0;
    foreach (expected[i]) expected[i] = '0;
  endtask

  task automatic read_entry(int index, output logic [31:0] data);
    @(negedge clk);
    log_index = 4'(index);
    #1;
    data = log_entry;
  endtask

  // CHECKS
  task automatic check_count(string name, int want);
    start_check(name);
    if (double_count !== 32'(want)) fail($sformatf("ECC_DOUBLE reads %0d, expected %0d", double_count, want));
    end_check($sformatf("ECC_DOUBLE reads %0d", want));
  endtask

  task automatic check_entries(string name, int first, int last);
    logic [31:0] data;
    int          zero = 0;
    start_check(name);
    for (int i = first; i <= last; i++) begin
      read_entry(i, data);
      if (data !== expected[i]) fail($sformatf("entry %0d reads %h, expected %h", i, data, expected[i]));
      if (expected[i] == '0) zero++;
    end
    end_check($sformatf("entries %0d to %0d match the log, %0d of them zero", first, last, zero));
  endtask

  // MAIN
  initial begin
    foreach (expected[i]) expected[i] = '0;
    repeat (10) @(negedge clk);
    rst = 0;
    repeat (10) @(negedge clk);

    start_check("log_three");
    report(3, 4'd0, 12'h123);
    report(17, 4'd2, 12'h456);
    report(30, 4'd0, 12'h3FF);
    end_check("three double errors counted");
    check_count("log_three_count", 3);
    check_entries("log_three_entries", 0, ECC_LOG - 1);

    clear_log();
    check_count("clear_count", 0);
    check_entries("clear_empty", 0, ECC_LOG - 1);

    start_check("after_clear");
    report(22, 4'd0, 12'hABC);
    end_check("one double error counted");
    check_count("after_clear_count", 1);
    check_entries("after_clear_entry0", 0, 0);
    check_entries("after_clear_entries1_2", 1, 2);
    check_entries("after_clear_rest", 3, ECC_LOG - 1);

    finish_run();
  end

  initial begin
    #1ms;
    $display("FAIL ecc_log_tb: time-out");
    failed++;
    finish_run();
  end

endmodule

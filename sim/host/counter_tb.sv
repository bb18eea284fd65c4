// Counter bank testbench: random pulses, reads and clears against a saturating model.
`timescale 1ns/1ps
module counter_tb;
  import host_pkg::*;

  localparam int COUNTERS = EVENT_COUNTERS + ETH_COUNTERS + TMR_UNITS;

  logic clk = 0, rst = 1;

  always #5 clk = ~clk;

  logic [COUNTERS-1:0] pulse = '0;
  logic                host = 0, write = 0;
  logic [4:0]          index = '0;
  logic [31:0]         value;

  logic [COUNTERS-1:0] selected;

  assign selected = COUNTERS'(1) << index;

  counter_bank dut (.clk, .rst, .pulse, .host, .write, .index, .selected, .value);

  // CHECK BOOKKEEPING
  string plant;
  int    errors = 0;
  int    reads = 0;

  task automatic fail(string check, string what);
    if (errors < 10) $display("FAIL %s: %s", check, what);
    errors++;
  endtask

  // MODEL
  longint unsigned model [COUNTERS];
  longint unsigned limit [COUNTERS];
  int              rate [COUNTERS];     // pulses per 16 clocks, 16 every clock

  function automatic void model_reset();
    foreach (model[i]) model[i] = 0;
  endfunction

  // One clock: the access is judged against the values before this clock's pulses
  task automatic step(bit access, bit clear, int which, string check);
    @(negedge clk);
    for (int i = 0; i < COUNTERS; i++) pulse[i] = rate[i] == 16 || $urandom_range(15) < rate[i];
    host  = access;
    write = clear;
    index = 5'(which);
    #1;
    if (access && !clear) begin
      reads++;
      if (value != 32'(model[which]))
        fail(check, $sformatf("counter %0d reads %0d, expected %0d", which, value, model[which]));
    end
    @(posedge clk);
    for (int i = 0; i < COUNTERS; i++)
      if (access && clear && i == which) model[i] = 0;
      else if (pulse[i] && model[i] != limit[i]) model[i]++;
    #1;
    host  = 0;
    write = 0;
  endtask

  // Random traffic with an access every 4 to 12 clocks, as the register file makes them
  task automatic traffic(int clocks, int clear_percent, string check);
    int gap = 0;
    for (int t = 0; t < clocks; t++) begin
      bit access = gap == 0;
      step(access, access && $urandom_range(99) < clear_percent, $urandom_range(COUNTERS - 1), check);
      gap = access ? $urandom_range(12, 4) : gap - 1;
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    for (int i = 0; i < COUNTERS; i++) begin
      limit[i] = i < EVENT_COUNTERS ? 64'hFFFF_FFFF : 64'hFFFF;
      rate[i]  = i % 5 == 0 ? 16 : i % 5 == 1 ? 0 : i % 5 == 2 ? 1 : i % 5 == 3 ? 8 : 15;
    end
    model_reset();
    if (plant == "carry") force dut.pending = '0;

    repeat (4) @(posedge clk);
    #1 rst = 0;

    // Reads in the first clocks after reset, while the high bits are still being cleared
    for (int i = 0; i < 24; i++) step(1'b1, 1'b0, COUNTERS - 1 - i, "sweep");
    traffic(5000, 0, "carry");
    traffic(5000, 20, "clear");

    // Long run without clears, so the counters that pulse every clock saturate at 16 bits
    traffic(80000, 0, "saturate");
    for (int i = 0; i < COUNTERS; i++) step(1'b1, 1'b0, i, "saturate");
    for (int i = EVENT_COUNTERS; i < COUNTERS; i++)
      if (rate[i] == 16 && model[i] != limit[i]) fail("saturate", $sformatf("model counter %0d not saturated", i));

    // Reset with garbage left in the RAM, then reads at once
    @(negedge clk);
    rst   = 1;
    pulse = '0;
    model_reset();
    repeat (3) @(negedge clk);
    rst = 0;
    traffic(2000, 10, "reset");

    if (reads < 1000) fail("coverage", $sformatf("only %0d reads", reads));
    if (errors == 0) $display("PASS counter_tb");
    else $display("counter_tb: %0d failures", errors);
    $finish;
  end

endmodule

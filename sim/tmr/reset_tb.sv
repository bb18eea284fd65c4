// One upset per harness in the reset generation, each compared with an undisturbed twin.
`timescale 1ns / 1ps

module reset_tb #(parameter int FLOPS = 1);

  // CLOCKS
  // Every edge falls on an even picosecond and the twin is sampled on odd ones, so a sample
  // never meets an edge.
  logic ref_clk = 1'b0;
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic eth_rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic sample = 1'b0;

  always #12.500 ref_clk = !ref_clk;
  always #5.208 core_clk = !core_clk;
  always #6.666 lane_clk = !lane_clk;
  always #4.000 eth_tx_clk = !eth_tx_clk;
  initial begin #1.234; forever #4.000 eth_rx_clk = !eth_rx_clk; end
  always #3.572 tx_clk = !tx_clk;
  initial begin #2.000; forever #3.572 rx_clk = !rx_clk; end
  initial begin #0.501; forever #1.500 sample = !sample; end

  // STIMULUS
  // PLL lock in the order tx, core, lane, then for the request test a loss of core lock, a full
  // reset and a loss of lane lock
  logic [2:0] pll_locked = 3'b000;
  logic       full_reset = 1'b0;
  logic       plant_fanout = 1'b0;
  logic       plant_swap = 1'b0;
  string      test = "upset";
  realtime    end_time = 20000.0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "upset";
    plant_fanout = $test$plusargs("plant=fanout");
    plant_swap = $test$plusargs("plant=swap");
    #1000 pll_locked[0] = 1'b1;
    #600 pll_locked[1] = 1'b1;
    #600 pll_locked[2] = 1'b1;
    if (test == "request") begin
      #(12000 - 2200);
      pll_locked[1] = 1'b0;
      #1000.3 pll_locked[1] = 1'b1;
      #(10000 - 1000.3);
      full_reset = 1'b1;
      #200.7 full_reset = 1'b0;
      #(10000 - 200.7);
      pll_locked[2] = 1'b0;
      #50.1 pll_locked[2] = 1'b1;
    end
  end

  // TWIN
  logic [10:0][2:0] twin_branch;
  logic [12:0]      twin_voted;

  reset_harness twin (
    .ref_clk, .core_clk, .lane_clk, .eth_tx_clk, .eth_rx_clk, .tx_clk, .rx_clk,
    .pll_locked, .full_reset, .plant_fanout(1'b0), .plant_swap,
    .upset(1'b0), .upset_unit(0), .upset_copy(0), .upset_register(0), .upset_bit(0),
    .branch(twin_branch), .voted(twin_voted)
  );

  // Rows of the branch output and bits of the voted output, for the messages
  string branch_name[11] = '{"tx_pll_hold", "core_pll_hold", "lane_pll_hold", "regs_hold",
                             "core_rst_copy", "regs_rst_copy", "lane_rst_copy", "eth_tx_rst_copy",
                             "eth_rx_rst_copy", "tx_rst_copy", "rx_rst_copy"};
  string voted_name[13] = '{"ref_rst", "tx_hold", "core_rst", "regs_rst", "lane_rst", "eth_tx_rst",
                            "eth_rx_rst", "tx_rst", "tx_stop", "tx_divider_reset", "rx_rst",
                            "rx_stop", "rx_divider_reset"};

  // TWIN CHECKS
  // The three copies of every branch of the twin must be equal at every sample, and in the
  // request test each request must reset the branches it owns.
  int      failures = 0;
  logic [10:0] asserted_rows;
  realtime release_time [11];

  always @(posedge sample) begin
    for (int row = 0; row < 11; row++) begin
      if (twin_branch[row] != 3'b000 && twin_branch[row] != 3'b111) begin
        if (failures < 20)
          $display("FAIL twin %s copies %03b at %0.3f ns", branch_name[row], twin_branch[row],
                   $realtime);
        failures++;
      end
      if (twin_branch[row] == 3'b111) asserted_rows[row] = 1'b1;
      if (twin_branch[row] == 3'b111) release_time[row] = $realtime;
    end
  end

  task automatic expect_request(input string request, input logic [10:0] rows);
    $display("request %s: rows reset %011b, expected %011b", request, asserted_rows, rows);
    for (int row = 0; row < 11; row++)
      if (rows[row] && !asserted_rows[row]) begin
        $display("FAIL request %s did not reset %s", request, branch_name[row]);
        failures++;
      end else if (!rows[row] && asserted_rows[row]) begin
        $display("FAIL request %s also reset %s", request, branch_name[row]);
        failures++;
      end else if (asserted_rows[row]) begin
        $display("request %s: %s released at %0.3f ns", request, branch_name[row], release_time[row]);
      end
    asserted_rows = '0;
  endtask

  // TIMELINE
  // The times at which the twin leaves each phase, from which the driver picks upset times
  logic [10:0][2:0] last_branch;
  logic [12:0]      last_voted;
  logic [2:0]       last_locked;

  always @(posedge sample) begin
    if (test == "timeline") begin
      for (int row = 0; row < 11; row++)
        if (twin_branch[row] != last_branch[row])
          $display("timeline %s %03b %0.3f", branch_name[row], twin_branch[row], $realtime);
      for (int bit_index = 0; bit_index < 13; bit_index++)
        if (twin_voted[bit_index] != last_voted[bit_index])
          $display("timeline %s %0d %0.3f", voted_name[bit_index], twin_voted[bit_index], $realtime);
      if (pll_locked != last_locked) $display("timeline pll_locked %03b %0.3f", pll_locked, $realtime);
    end
    last_locked <= pll_locked;
    last_branch <= twin_branch;
    last_voted <= twin_voted;
  end

  // FLOP TABLE
  // One line per flop bit, written by the driver from the Yosys netlist: unit, copy, register
  // and bit as numbered in the harness hooks
  int unit [FLOPS];
  int copy [FLOPS];
  int register [FLOPS];
  int bit_index [FLOPS];

  initial begin
    string path;
    int file;
    if (!$value$plusargs("table=%s", path)) $fatal(1, "no +table");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int i = 0; i < FLOPS; i++)
      if ($fscanf(file, "%d %d %d %d\n", unit[i], copy[i], register[i], bit_index[i]) != 4)
        $fatal(1, "flop table %s has no line %0d", path, i);
    if (!$feof(file)) $fatal(1, "flop table %s is longer than %0d lines", path, FLOPS);
    $fclose(file);
  end

  // HARNESSES
  logic [FLOPS-1:0] upset = '0;
  logic [10:0][2:0] branch [FLOPS];
  logic [12:0]      voted [FLOPS];

  for (genvar i = 0; i < FLOPS; i++) begin : gen_flop
    reset_harness harness (
      .ref_clk, .core_clk, .lane_clk, .eth_tx_clk, .eth_rx_clk, .tx_clk, .rx_clk,
      .pll_locked, .full_reset, .plant_fanout, .plant_swap,
      .upset(upset[i]), .upset_unit(unit[i]), .upset_copy(copy[i]),
      .upset_register(register[i]), .upset_bit(bit_index[i]),
      .branch(branch[i]), .voted(voted[i])
    );
  end

  // UPSET
  // Each flip lands 2 ps after an edge of the flop's own clock. The clock of every unit is
  // listed in the order of the hook numbering.
  realtime inject_time = -1.0;
  realtime edge_time [10];

  task automatic flip_on(input int first_unit, input int last_unit, ref logic clk);
    @(posedge clk);
    for (int u = first_unit; u <= last_unit; u++) edge_time[u] = $realtime;
    #0.002;
    for (int i = 0; i < FLOPS; i++)
      if (unit[i] >= first_unit && unit[i] <= last_unit) upset[i] = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("inject=%f", inject_time));
    if (inject_time >= 0.0) begin
      #(inject_time);
      fork
        flip_on(0, 2, ref_clk);
        flip_on(3, 4, core_clk);
        flip_on(5, 5, lane_clk);
        flip_on(6, 6, eth_tx_clk);
        flip_on(7, 7, eth_rx_clk);
        flip_on(8, 8, tx_clk);
        flip_on(9, 9, rx_clk);
      join
    end
  end

  // COMPARISON
  // A difference ends at the first sample without it. Samples are 3 ns apart, and the shortest
  // difference an upset can make lasts one tx_clk period of 7.1 ns.
  logic [2:0]  copies_seen [FLOPS];
  logic [2:0]  early_seen [FLOPS];
  logic [10:0] waited_rows [FLOPS];
  logic [10:0][2:0] previous_branch [FLOPS];
  logic [10:0][2:0] previous_twin;
  logic [12:0] voted_seen [FLOPS];
  logic        differs [FLOPS];
  realtime     first_difference [FLOPS];
  realtime     last_difference [FLOPS];

  initial
    for (int i = 0; i < FLOPS; i++) begin
      copies_seen[i] = '0;
      early_seen[i] = '0;
      waited_rows[i] = '0;
      voted_seen[i] = '0;
      differs[i] = 1'b0;
      first_difference[i] = -1.0;
      last_difference[i] = -1.0;
    end

  always @(posedge sample) begin
    if (inject_time >= 0.0 && $realtime > inject_time)
      for (int i = 0; i < FLOPS; i++) begin
        logic [2:0] copies;
        copies = '0;
        for (int row = 0; row < 11; row++) begin
          copies |= branch[i][row] ^ twin_branch[row];
          early_seen[i] |= twin_branch[row] & ~branch[i][row];

          // An early release that ends only when the twin releases as well
          if ((previous_twin[row] & ~previous_branch[i][row] & ~twin_branch[row]
               & ~branch[i][row]) != 3'b000)
            waited_rows[i][row] = 1'b1;
        end
        if (copies != 3'b000 || voted[i] != twin_voted) begin
          if (first_difference[i] < 0.0) first_difference[i] = $realtime;
          differs[i] = 1'b1;
        end else if (differs[i]) begin
          last_difference[i] = $realtime;
          differs[i] = 1'b0;
        end
        copies_seen[i] |= copies;
        voted_seen[i] |= voted[i] ^ twin_voted;
        previous_branch[i] = branch[i];
      end
    previous_twin = twin_branch;
  end

  // REQUESTS
  // Lock lost on the core PLL at 12 us, a full reset at 22 us and lock lost on the lane PLL at
  // 32 us. Each must reset exactly the branches below.
  initial begin
    if (test == "request") begin
      #11900 asserted_rows = '0;
      #10000 expect_request("core lock lost", 11'b00000010010);
      #10000 expect_request("full reset", 11'b11111111111);
      #10000 expect_request("lane lock lost", 11'b00111000100);
    end
  end

  // REPORT
  // Times are from the clock edge before the flip, -1 when nothing differed
  initial begin
    if (!$value$plusargs("end=%f", end_time)) end_time = 20000.0;
    #(end_time);
    if (inject_time >= 0.0)
      for (int i = 0; i < FLOPS; i++)
        $display("flop %0d %0d %0d %0d %0d edge %0.3f copies %03b voted %013b first %0.3f last %0.3f end %0d early %03b waited %011b",
                 i, unit[i], copy[i], register[i], bit_index[i], edge_time[unit[i]], copies_seen[i],
                 voted_seen[i],
                 first_difference[i] < 0.0 ? -1.0 : first_difference[i] - edge_time[unit[i]],
                 last_difference[i] < 0.0 ? -1.0 : last_difference[i] - edge_time[unit[i]],
                 differs[i], early_seen[i], waited_rows[i]);
    if (failures != 0) begin
      $display("FAIL reset_tb: %0d failures", failures);
      $fatal(1);
    end
    $display("PASS reset_tb");
    $finish;
  end

endmodule

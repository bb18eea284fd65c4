module rx_sweep_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int      PHASES       = 101;         // lane n lags the clock by n hundredths of a bit
  localparam realtime BIT_PS       = 1.0e6 / 560.0;
  localparam realtime BUDGET_PS    = 60.0e6;      // training time from the group reset release
  localparam realtime STEADY_PS    = 10.0e6;
  localparam realtime MARGIN_LIMIT = 0.3;         // bits from a sampling edge to the nearest data edge

  logic ref_clk = 0, ref_rst = 1, hold = 0;
  logic core_clk = 0, core_rst = 1;
  always #12500 ref_clk = ~ref_clk;
  always #5208 core_clk = ~core_clk;

  logic                   clk_pin = 0;
  logic [PHASES-1:0]      data_pin;
  logic                   eclk, rx_clk, rx_rst;
  logic [2:0]             unused_rst_copy;
  logic [PHASES-1:0][3:0] rx_bits;
  logic [PHASES-1:0]      delay_loadn, delay_move, delay_direction, delay_limit;
  logic [PHASES-1:0]      lane_move;

  bit plant;

  // A planted run keeps every DELAYF at its load tap while training believes it moves
  assign delay_move = plant ? '0 : lane_move;

  rx_io #(.LANES(PHASES)) io (
    .ref_clk, .ref_rst, .hold,
    .clk_pin, .data_pin,
    .eclk, .clk(rx_clk), .rst(rx_rst), .rst_copy(unused_rst_copy),
    .data(rx_bits), .delay_loadn, .delay_move, .delay_direction, .delay_limit
  );

  // CLOCK AND LINE STREAM
  // Bit k starts on forwarded clock edge k at the pins. Edge times are rounded
  // from an exact 280 MHz, so the period does not drift.
  logic stream = 0;
  logic rd = 0;
  bit   line [$];

  function automatic void put_symbol(logic k, logic [7:0] data);
    logic [10:0] coded = code8b10b_pkg::encode(data, k, rd);
    rd = coded[10];
    for (int i = 0; i < 10; i++) line.push_back(coded[i]);
  endfunction

  initial begin
    longint edge_count = 0;
    longint next;
    forever begin
      next = 7000 + longint'(real'(edge_count) * BIT_PS + 0.5);
      #(next - $time);
      if (line.size() == 0) begin
        put_symbol(1'b1, 8'hBC);
        repeat ($urandom_range(30)) put_symbol(1'b0, 8'($urandom));
      end
      clk_pin = edge_count[0] == 1'b0;
      stream  = line.pop_front();
      edge_count++;
    end
  end

  // LANES
  logic [PHASES-1:0] locked, trained;
  logic [PHASES-1:0] lane_up;   // aligned and trained in rx_clk
  logic [PHASES-1:0][6:0] lane_tap;
  logic [PHASES-1:0][6:0] tap;
  logic [PHASES-1:0][15:0] code_errors;
  realtime margin [PHASES];
  bit      measuring = 0;

  for (genvar lane = 0; lane < PHASES; lane++) begin : gen_lane
    localparam int SKEW_PS = int'(real'(lane) * BIT_PS / 100.0);

    // Forked for the same reason as in the DELAYF model, because skews reach a whole bit
    logic pin = 0;

    task automatic drive(input logic value);
      #(SKEW_PS) pin = value;
    endtask

    assign data_pin[lane] = pin;
    always @(posedge stream or negedge stream) fork drive(stream); join_none

    logic         unused_fifo_valid, unused_fifo_single, unused_fifo_double;
    logic [159:0] unused_fifo_word;
    logic         unused_sweep_done, unused_scrub_single, unused_err_double;
    logic [9:0]   unused_err_addr;
    logic [15:0]  unused_crc_errors, unused_dropped, unused_lane_errors;

    rx_lane #(.LANE(4'(lane))) receiver (
      .rx_clk, .rx_rst, .rx_bits(rx_bits[lane]), .rx_train(1'b0),
      .delay_move(lane_move[lane]), .delay_direction(delay_direction[lane]),
      .delay_loadn(delay_loadn[lane]),
      .core_clk, .core_rst,
      .fifo_valid(unused_fifo_valid), .fifo_ready(1'b1), .fifo_word(unused_fifo_word),
      .fifo_single(unused_fifo_single), .fifo_double(unused_fifo_double),
      .scrub_en(1'b1), .scrub_sweep_done(unused_sweep_done), .scrub_single(unused_scrub_single),
      .err_double(unused_err_double), .err_addr(unused_err_addr),
      .status_locked(locked[lane]), .status_trained(trained[lane]), .status_tap(tap[lane]),
      .status_code_errors(code_errors[lane]), .status_crc_errors(unused_crc_errors),
      .status_dropped(unused_dropped), .status_lane_errors(unused_lane_errors)
    );

    assign lane_up[lane]  = receiver.aligned && receiver.trained;
    assign lane_tap[lane] = receiver.tap;

    // SAMPLING MARGIN
    // Distance from every ECLK edge to the nearest edge of the delayed data, taken
    // at the DELAYF output that feeds the IDDRX2F.
    realtime last_eclk = 0;
    realtime last_data = 0;

    always @(eclk) begin
      last_eclk = $realtime;
      if (measuring && $realtime - last_data < margin[lane]) margin[lane] = $realtime - last_data;
    end

    always @(io.gen_lane[lane].delayed) begin
      last_data = $realtime;
      if (measuring && $realtime - last_eclk < margin[lane]) margin[lane] = $realtime - last_eclk;
    end
  end

  // CHECKS
  int      errors = 0;
  realtime lock_time [PHASES];

  task automatic fail(string what);
    $display("FAIL %0t: %s", $time, what);
    errors++;
  endtask

  function automatic string phase_name(int lane);
    return $sformatf("phase %0d.%02d", lane / 100, lane % 100);
  endfunction

  task automatic wait_lock(string what);
    realtime release_time;
    realtime slowest = 0;
    int      missing = 0;

    @(negedge rx_rst);
    release_time = $realtime;
    foreach (lock_time[lane]) lock_time[lane] = -1;
    // Lock is timed in rx_clk, because the core-side status keeps its last value
    // while the group is in reset
    while ($realtime - release_time < BUDGET_PS && !(&lane_up)) begin
      #1000;
      foreach (lock_time[lane])
        if (lock_time[lane] < 0 && lane_up[lane]) lock_time[lane] = $realtime - release_time;
    end

    foreach (lock_time[lane]) begin
      if (lock_time[lane] < 0) begin
        fail($sformatf("%s, %s not locked %0.1f us after the group reset, tap %0d",
                       what, phase_name(lane), BUDGET_PS / 1.0e6, lane_tap[lane]));
        missing++;
      end else if (lock_time[lane] > slowest) begin
        slowest = lock_time[lane];
      end
    end
    $display("%s: %0d of %0d phases locked, slowest after %0.1f us", what, PHASES - missing, PHASES,
             slowest / 1.0e6);
  endtask

  task automatic check_steady(string what);
    logic [PHASES-1:0][15:0] errors_before = code_errors;

    foreach (margin[lane]) margin[lane] = BIT_PS;
    measuring = 1;
    #(STEADY_PS);
    measuring = 0;

    foreach (margin[lane]) begin
      string lock_text = lock_time[lane] < 0 ? "not locked in time"
                                             : $sformatf("locked after %4.1f us", lock_time[lane] / 1.0e6);
      $display("%s %s: %s, tap %3d, margin %4.2f bit, %0d code errors", what, phase_name(lane), lock_text,
               tap[lane], margin[lane] / BIT_PS, code_errors[lane]);
      if (!locked[lane] || !trained[lane])
        fail($sformatf("%s, %s lost its lock", what, phase_name(lane)));
      if (code_errors[lane] != errors_before[lane])
        fail($sformatf("%s, %s counted %0d code errors while trained", what, phase_name(lane),
                       code_errors[lane] - errors_before[lane]));
      if (margin[lane] < MARGIN_LIMIT * BIT_PS)
        fail($sformatf("%s, %s samples %0.0f ps from a data edge at tap %0d", what, phase_name(lane),
                       margin[lane], tap[lane]));
    end
  endtask

  initial begin
    plant = $test$plusargs("plant");
    #200000;
    ref_rst  = 0;
    core_rst = 0;

    // TRAINING FROM POWER-UP
    wait_lock("power-up");
    check_steady("power-up");
    if (errors != 0) $fatal(1, "FAIL rx_sweep_tb: %0d errors after power-up", errors);

    // RELOCK AFTER A GROUP RESET
    hold = 1;
    #1000000;
    hold = 0;
    wait_lock("group reset");
    check_steady("group reset");

    if (errors != 0) $fatal(1, "FAIL rx_sweep_tb: %0d errors", errors);
    $display("PASS rx_sweep_tb");
    $finish;
  end

endmodule

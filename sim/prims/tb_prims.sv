// Self-checking testbench of the primitive models and the clock, gearing and RGMII cells built on them.
module tb_prims;
  timeunit 1ps;
  timeprecision 1ps;

  int errors = 0;
  int delay_taps = 36;   // half a 1.786 ns bit at the assumed 25 ps per tap

  task automatic fail(string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  // REFERENCE
  logic ref_clk = 1'b0;
  always #12500 ref_clk = !ref_clk;

  // PLLS
  logic tx_pll_clk, core_clk, lane_clk, eth_tx_clk, eth_tx_clk90;
  logic tx_pll_locked, core_pll_locked, lane_pll_locked;

  clock_gen clocks (
    .ref_clk, .tx_pll_clk, .core_clk, .lane_clk, .eth_tx_clk, .eth_tx_clk90,
    .tx_pll_locked, .core_pll_locked, .lane_pll_locked
  );

  // Rising edges of each PLL output, counted over a fixed window
  int edges[5];
  string clock_names[5];
  real expected_mhz[5];

  initial begin
    edges = '{0, 0, 0, 0, 0};
    clock_names = '{"tx_pll_clk", "core_clk", "lane_clk", "eth_tx_clk", "eth_tx_clk90"};
    expected_mhz = '{280.0, 96.0, 75.0, 125.0, 125.0};
  end

  always @(posedge tx_pll_clk) edges[0]++;
  always @(posedge core_clk) edges[1]++;
  always @(posedge lane_clk) edges[2]++;
  always @(posedge eth_tx_clk) edges[3]++;
  always @(posedge eth_tx_clk90) edges[4]++;

  task automatic measure_all();
    int start[5];
    real mhz;
    for (int index = 0; index < 5; index++) start[index] = edges[index];
    #100us;
    for (int index = 0; index < 5; index++) begin
      mhz = real'(edges[index] - start[index]) / 100.0;
      $display("%-13s %8.3f MHz", clock_names[index], mhz);
      if (mhz < expected_mhz[index] * 0.999 || mhz > expected_mhz[index] * 1.001)
        fail($sformatf("%s at %0.3f MHz, expected %0.3f MHz", clock_names[index], mhz, expected_mhz[index]));
    end
  endtask

  // TX GEARING
  // One lane and a forwarded clock, serialized on the tx edge clock
  logic tx_stop = 1'b0, tx_divider_reset = 1'b1;
  logic tx_eclk, tx_sclk;
  logic [14:0] prbs = 15'h7fff;
  logic [3:0] tx_word;
  logic lane_pin, clock_pin;

  ECLKSYNCB tx_gate (.ECLKI(tx_pll_clk), .STOP(tx_stop), .ECLKO(tx_eclk));
  CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_eclk), .RST(tx_divider_reset), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

  // PRBS15, four bits per word, first bit in bit 0
  function automatic logic [14:0] prbs_step(logic [14:0] state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  always @(posedge tx_sclk) begin
    logic [14:0] state;
    state = prbs;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      state = prbs_step(state);
      tx_word[bit_index] <= state[0];
    end
    prbs <= state;
  end

  ODDRX2F lane_serializer (
    .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_divider_reset),
    .D0(tx_word[0]), .D1(tx_word[1]), .D2(tx_word[2]), .D3(tx_word[3]), .Q(lane_pin)
  );

  ODDRX2F clock_serializer (
    .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_divider_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clock_pin)
  );

  // RX GEARING
  logic rx_eclk, rx_sclk, delayed, delay_flag;
  logic rx_stop, rx_divider_reset, rx_ready;
  logic rx_hold = 1'b1;
  logic delay_loadn = 1'b1, delay_move = 1'b0, delay_direction = 1'b0;
  logic [3:0] rx_word;

  eclk_start rx_start (
    .ref_clk, .ref_rst(1'b0), .hold(rx_hold),
    .eclk_stop(rx_stop), .divider_reset(rx_divider_reset), .ready(rx_ready)
  );

  ECLKSYNCB rx_gate (.ECLKI(clock_pin), .STOP(rx_stop), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(rx_eclk), .RST(rx_divider_reset), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) lane_delay (
    .A(lane_pin), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delayed), .CFLAG(delay_flag)
  );

  IDDRX2F lane_deserializer (
    .D(delayed), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(rx_divider_reset), .ALIGNWD(1'b0),
    .Q0(rx_word[0]), .Q1(rx_word[1]), .Q2(rx_word[2]), .Q3(rx_word[3])
  );

  // Received stream checked against a local PRBS15 once it has been seeded from 15 received bits
  logic [14:0] rx_history = '0;
  int rx_bits = 0;
  int bit_errors = 0;
  bit checking = 1'b0;

  always @(posedge rx_sclk) begin
    if (checking) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        logic expected;
        expected = rx_history[14] ^ rx_history[13];
        if (rx_bits >= 15 && rx_word[bit_index] != expected) bit_errors++;
        rx_history = {rx_history[13:0], rx_word[bit_index]};
        rx_bits++;
      end
    end
  end

  task automatic count_errors(output int found, input int words);
    rx_bits = 0;
    bit_errors = 0;
    checking = 1'b1;
    repeat (words) @(posedge rx_sclk);
    checking = 1'b0;
    found = bit_errors;
  endtask

  task automatic move_delay(int steps, logic direction);
    delay_direction = direction;
    repeat (steps) begin
      #1000 delay_move = 1'b1;
      #1000 delay_move = 1'b0;
    end
  endtask

  // RGMII LOOPBACK
  logic rgmii_txc, rgmii_tx_ctl, eth_rx_clk, rx_dv, rx_er;
  logic [3:0] rgmii_txd;
  logic [7:0] eth_tx_data = '0, rx_data;
  logic eth_tx_en = 1'b0;
  logic eth_tx_rst = 1'b1;

  rgmii_io rgmii (
    .rxc_pin(rgmii_txc), .rx_ctl_pin(rgmii_tx_ctl), .rxd_pin(rgmii_txd),
    .txc_pin(rgmii_txc), .tx_ctl_pin(rgmii_tx_ctl), .txd_pin(rgmii_txd),
    .rx_clk(eth_rx_clk), .rx_data, .rx_dv, .rx_er,
    .tx_clk(eth_tx_clk), .tx_clk90(eth_tx_clk90),
    .tx_data(eth_tx_data), .tx_en(eth_tx_en), .tx_er(1'b0)
  );

  always @(posedge eth_tx_clk) if (!eth_tx_rst) begin
    eth_tx_en <= 1'b1;
    eth_tx_data <= eth_tx_data + 8'd37;
  end

  // SEQUENCE
  initial begin
    realtime eclk_rise;
    realtime sclk_rise;
    realtime op_rise;
    realtime os2_rise;
    realtime hold_release;
    int found;
    int rgmii_errors;
    logic [7:0] previous;

    void'($value$plusargs("delay_taps=%d", delay_taps));

    // Lock and frequencies
    fork
      begin wait (tx_pll_locked && core_pll_locked && lane_pll_locked); end
      begin #200us fail("PLLs not locked after 200 us"); end
    join_any
    disable fork;
    $display("locked at %0t ps", $realtime);
    measure_all();

    // Phase of the 90 degree copy
    @(posedge eth_tx_clk);
    op_rise = $realtime;
    @(posedge eth_tx_clk90);
    os2_rise = $realtime;
    $display("eth_tx_clk90 lags eth_tx_clk by %0.0f ps", os2_rise - op_rise);
    if (os2_rise - op_rise < 1998 || os2_rise - op_rise > 2002)
      fail($sformatf("eth_tx_clk90 lags by %0.0f ps, expected 2000 ps", os2_rise - op_rise));

    // Feedback output aligned to the reference
    @(posedge ref_clk);
    #1;
    if (!tx_pll_clk) fail("tx PLL CLKOP not high just after a reference rising edge");

    // Divider phase after release: SCLK rises 100 ps after the first ECLK rising edge
    @(negedge tx_eclk);
    tx_divider_reset = 1'b0;
    @(posedge tx_eclk);
    eclk_rise = $realtime;
    @(posedge tx_sclk);
    sclk_rise = $realtime;
    if (sclk_rise - eclk_rise != 100)
      fail($sformatf("CLKDIVF rose %0.0f ps after ECLK, expected 100 ps", sclk_rise - eclk_rise));

    // Edge clock stop leaves no runt pulse
    fork
      begin
        realtime rise_time;
        forever begin
          @(posedge tx_eclk) rise_time = $realtime;
          @(negedge tx_eclk);
          if ($realtime - rise_time < 1780) fail($sformatf("ECLKSYNCB runt of %0.0f ps", $realtime - rise_time));
        end
      end
      begin
        #3333 tx_stop = 1'b1;
        #20000;
        if (tx_eclk) fail("ECLKSYNCB output high while stopped");
        #1111 tx_stop = 1'b0;
        #20000;
      end
    join_any
    disable fork;

    // Receive start sequence and eye at the chosen delay
    tx_divider_reset = 1'b1;
    #10000 tx_divider_reset = 1'b0;
    @(posedge ref_clk);
    rx_hold = 1'b0;
    hold_release = $realtime;
    wait (rx_ready);
    $display("eclk_start ready %0.0f reference cycles after hold fell", ($realtime - hold_release) / 25000.0);
    if ($realtime - hold_release > 1us) fail("eclk_start took longer than 1 us");
    #100ns;
    count_errors(found, 200);
    $display("tap 0: %0d bit errors in 800 bits", found);
    if (found == 0) fail("no errors with the data edge on the sampling edge, the window check is not working");
    move_delay(delay_taps, 1'b0);
    #10ns;
    count_errors(found, 2000);
    $display("tap %0d: %0d bit errors in 8000 bits", delay_taps, found);
    if (found != 0) fail($sformatf("%0d bit errors at tap %0d", found, delay_taps));

    // DELAYF range limit and load
    move_delay(200, 1'b0);
    if (!delay_flag) fail("CFLAG low at the last tap");
    delay_loadn = 1'b0;
    #1000 delay_loadn = 1'b1;
    delay_direction = 1'b1;
    #1000;
    if (!delay_flag) fail("CFLAG low at tap 0 after LOADN");

    // RGMII loopback, each byte received equals the previous plus 37
    eth_tx_rst = 1'b0;
    repeat (8) @(posedge eth_rx_clk);
    #1;
    rgmii_errors = 0;
    previous = rx_data;
    repeat (200) begin
      @(posedge eth_rx_clk);
      #1;
      if (!rx_dv || rx_er || rx_data != previous + 8'd37) begin
        rgmii_errors++;
        $display("RGMII byte %h after %h, dv %b er %b at %0t", rx_data, previous, rx_dv, rx_er, $realtime);
      end
      previous = rx_data;
    end
    $display("RGMII loopback: %0d errors in 200 bytes", rgmii_errors);
    if (rgmii_errors != 0) fail($sformatf("RGMII loopback with %0d errors", rgmii_errors));

    // Reference loss drops lock
    force ref_clk = 1'b0;
    #2us;
    if (tx_pll_locked || core_pll_locked || lane_pll_locked) fail("PLL lock held with the reference stopped");
    release ref_clk;

    if (errors != 0) $fatal(1, "FAIL tb_prims with %0d errors", errors);
    $display("PASS tb_prims");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_prims timed out");
  end
endmodule

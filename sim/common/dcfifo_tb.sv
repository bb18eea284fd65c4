module dcfifo_check #(
  parameter int  BEAT_W    = 10,
  parameter int  BEATS     = 16,
  parameter int  ADDR_W    = 10,
  parameter bit  DROP      = 1'b1,
  parameter bit  CORE_READ = 1'b1,
  parameter real W_HALF    = 3.57,
  parameter real R_HALF    = 5.2,
  parameter int  WORDS     = 3000
) (
  output logic done,
  output int   errors
);

  localparam int WORD_W = BEATS * BEAT_W;

  logic w_clk = 0, r_clk = 0, w_rst = 1, r_rst = 1;
  logic w_valid = 0, w_ready, w_drop = 0;
  logic [BEAT_W-1:0] w_data = '0;
  logic r_valid, r_ready = 0, r_single, r_double;
  logic [WORD_W-1:0] r_data;
  logic scrub_en = 1, scrub_sweep_done, scrub_single, err_double;
  logic [ADDR_W-1:0] err_addr;

  dcfifo #(
    .BEAT_W(BEAT_W), .BEATS(BEATS), .ADDR_W(ADDR_W), .DROP(DROP), .CORE_READ(CORE_READ)
  ) dut (.*);

  // DRIFTING CLOCKS
  // Each half period wanders by up to a fifth, with different rates on the two
  // sides, so the phase and the ratio of the clocks keep moving.
  real w_phase = 0.0, r_phase = 1.3;
  always begin
    #(W_HALF * (1.0 + 0.2 * $sin(w_phase)));
    w_clk = ~w_clk;
    w_phase += 0.0011;
  end
  always begin
    #(R_HALF * (1.0 + 0.2 * $sin(r_phase)));
    r_clk = ~r_clk;
    r_phase += 0.0007;
  end

  logic [WORD_W-1:0] expected [$];
  int  received = 0, written = 0, dropped = 0;
  int  read_rate = 80;
  bit  plant;
  bit  writing = 0;
  bit  upsets = 0;

  task automatic fail(string what);
    $display("FAIL dcfifo %0d x %0d, core %s: %s", BEATS, BEAT_W, CORE_READ ? "read" : "write", what);
    errors++;
  endtask

  // READER AND SCOREBOARD
  always @(posedge r_clk) begin
    if (r_valid && r_ready) begin
      if (expected.size() == 0) fail("word read from an empty scoreboard");
      else begin
        logic [WORD_W-1:0] want;
        want = expected.pop_front();
        if (r_data !== want) fail($sformatf("word %0d: %h, expected %h", received, r_data, want));
        if (r_double) fail($sformatf("word %0d flagged uncorrectable", received));
      end
      received++;
    end
    r_ready <= ($urandom_range(99) < read_rate);
  end

  // WRITER
  task automatic write_word(logic [WORD_W-1:0] word, bit drop);
    for (int b = 0; b < BEATS; b++) begin
      @(negedge w_clk);
      while ($urandom_range(9) == 0) @(negedge w_clk);
      w_valid = 1;
      w_data = word[(BEATS-1-b)*BEAT_W +: BEAT_W];
      w_drop = drop;
      @(posedge w_clk);
      while (!w_ready) @(posedge w_clk);
      #0.1;
      w_valid = 0;
    end
    if (!drop) expected.push_back(word);
    written++;
  endtask

  function automatic logic [WORD_W-1:0] random_word();
    logic [WORD_W+31:0] word;
    for (int i = 0; i < WORD_W; i += 32) word[i +: 32] = $urandom;
    return word[WORD_W-1:0];
  endfunction

  // UPSETS ON STORED ENTRIES
  // One flip every 500 read clocks, never twice on one of the last eight entries
  // hit, so that no entry collects two upsets before it is scrubbed or rewritten.
  int unsigned recent [$];
  int          upset_count = 0;
  always @(posedge r_clk)
    if (upsets && $urandom_range(499) == 0) begin
      automatic int unsigned addr = $urandom_range(2**ADDR_W - 1);
      if (!(addr inside {recent})) begin
        dut.u_ram.u_array.flip_bit(ADDR_W'(addr), $urandom_range(BEAT_W - 1));
        recent.push_back(addr);
        if (recent.size() > 8) void'(recent.pop_front());
        upset_count++;
      end
    end

  localparam int MEM_W  = BEAT_W + (DROP ? 1 : 0);
  localparam int CODE_W = MEM_W + secded_pkg::check_width(MEM_W);

  function automatic bit clean(logic [CODE_W-1:0] stored);
    logic [CODE_W-MEM_W-1:0] check = '0;
    for (int i = 0; i < MEM_W; i++)
      if (stored[i]) check ^= (CODE_W-MEM_W)'(secded_pkg::column(MEM_W, i));
    return check == stored[CODE_W-1:MEM_W];
  endfunction

  task automatic drain(int limit_ns);
    int waited = 0;
    read_rate = 100;
    while (expected.size() != 0 && waited < limit_ns) begin
      #10;
      waited += 10;
    end
    if (expected.size() != 0) fail($sformatf("%0d words never arrived", expected.size()));
    read_rate = 80;
  endtask

  initial begin
    int stalled;
    done = 0;
    errors = 0;
    plant = $test$plusargs("plant");
    #40;
    w_rst = 0;
    #13;
    r_rst = 0;

    // TRAFFIC WITH UPSETS
    upsets = 1;
    for (int n = 0; n < WORDS; n++) begin
      automatic bit drop = DROP && ($urandom_range(7) == 0);
      if (n % 500 == 250) read_rate = 5;
      if (n % 500 == 400) read_rate = 80;
      write_word(random_word(), drop);
      if (drop) dropped++;
    end
    drain(200000);
    upsets = 0;

    // WRITE SIDE RESET IN MID-TRAFFIC
    read_rate = 0;
    for (int n = 0; n < 8; n++) write_word(random_word(), 0);
    @(negedge w_clk);
    w_rst = 1;
    expected.delete();
    repeat (4) @(negedge w_clk);
    w_rst = 0;
    read_rate = 80;
    for (int n = 0; n < 20; n++) write_word(random_word(), 0);   // first beat offered in the first cycle
    drain(50000);

    // READ SIDE RESET IN MID-TRAFFIC
    read_rate = 0;
    for (int n = 0; n < 8; n++) write_word(random_word(), 0);
    @(negedge r_clk);
    r_rst = 1;
    expected.delete();
    repeat (4) @(negedge r_clk);
    r_rst = 0;
    read_rate = 100;
    for (int n = 0; n < 20; n++) write_word(random_word(), 0);
    drain(50000);

    // SCRUB OF A STALLED FIFO
    read_rate = 0;
    #200;
    for (int n = 0; n < 7; n++) write_word(random_word(), 0);
    #300;
    // The reader holds up to two words and three beats in its registers, and only
    // the entries still in the RAM are scrub candidates.
    stalled = int'(dut.w_ptr_in_r - dut.r_ptr);
    if (stalled < BEATS) fail($sformatf("only %0d entries held in the RAM", stalled));
    for (int e = 0; e < stalled; e++) begin
      automatic int addr = (int'(dut.r_ptr) + e) % (2**ADDR_W);
      dut.u_ram.u_array.flip_bit(ADDR_W'(addr), (e * 7) % BEAT_W);
      if (plant && e == 5) dut.u_ram.u_array.flip_bit(ADDR_W'(addr), (e * 7 + 1) % BEAT_W);
    end
    repeat (2) begin
      @(posedge r_clk);
      while (!scrub_sweep_done) @(posedge r_clk);
    end
    for (int e = 0; e < stalled; e++) begin
      automatic int addr = (int'(dut.r_ptr) + e) % (2**ADDR_W);
      automatic bit is_clean = clean(dut.u_ram.u_array.peek(ADDR_W'(addr)));
      if (CORE_READ && !is_clean && !(plant && e == 5)) fail($sformatf("committed entry %0d not scrubbed", addr));
      if (!CORE_READ && is_clean) fail($sformatf("entry %0d written back from the write side", addr));
    end
    drain(50000);

    $display("dcfifo %0d x %0d, core %s: %0d written, %0d dropped, %0d read, %0d upsets",
             BEATS, BEAT_W, CORE_READ ? "read" : "write", written, dropped, received, upset_count);
    done = 1;
  end

endmodule

module dcfifo_rate #(
  parameter int  BEATS  = 1,
  parameter int  ADDR_W = 9,
  parameter real W_HALF = 3.571,
  parameter real R_HALF = 5.208,
  parameter bit  STALL  = 1'b1,    // reader stalls until the FIFO is full, else it never stalls
  parameter int  CLOCKS = 400      // read clocks counted after the stall, or write clocks offered
) (
  output logic done,
  output int   errors
);

  localparam int WORD_W = BEATS * 10;

  logic w_clk = 0, r_clk = 0, w_rst = 1, r_rst = 1;
  logic w_valid = 0, w_ready, w_drop = 0;
  logic [9:0] w_data = '0;
  logic r_valid, r_ready = 0, r_single, r_double;
  logic [WORD_W-1:0] r_data;
  logic scrub_en = 1, scrub_sweep_done, scrub_single, err_double;
  logic [ADDR_W-1:0] err_addr;

  dcfifo #(.BEATS(BEATS), .ADDR_W(ADDR_W)) dut (.*);

  always #(W_HALF) w_clk = ~w_clk;
  always #(R_HALF) r_clk = ~r_clk;

  logic [WORD_W-1:0] expected [$];
  logic [WORD_W-1:0] word = '0;
  int  beat = 0;
  int  held_off = 0, offered = 0, taken = 0, counted = 0, stored = 0;
  bit  counting = 0;

  task automatic fail(string what);
    $display("FAIL dcfifo rate, %0d beats, %s: %s", BEATS, STALL ? "after a stall" : "faster reader", what);
    errors++;
  endtask

  // WRITER
  always @(posedge w_clk) begin
    if (w_valid && w_ready) begin
      automatic logic [WORD_W-1:0] next = word;
      next[(BEATS-1-beat)*10 +: 10] = w_data;
      word <= next;
      if (beat == BEATS - 1) expected.push_back(next);
      beat = beat == BEATS - 1 ? 0 : beat + 1;
      w_data <= 10'($urandom);
    end
    if (w_valid && !w_ready && !STALL) held_off++;
    if (w_valid && !STALL) offered++;
  end

  // READER
  always @(posedge r_clk) begin
    if (r_valid && r_ready) begin
      if (expected.size() == 0) fail("word read from an empty scoreboard");
      else begin
        logic [WORD_W-1:0] want;
        want = expected.pop_front();
        if (r_data !== want) fail($sformatf("word %0d: %h, expected %h", taken, r_data, want));
      end
      taken++;
    end
    if (counting) begin
      counted++;
      if (r_valid && r_ready) stored++;
    end
  end

  initial begin
    done   = 0;
    errors = 0;
    #40;
    w_rst = 0;
    r_rst = 0;
    @(negedge w_clk);
    while (!w_ready) @(negedge w_clk);
    w_valid = 1;

    if (STALL) begin
      // Writer until the FIFO refuses a word, then the reader alone
      while (w_ready || beat != 0) @(negedge w_clk);
      w_valid = 0;
      repeat (4) @(negedge r_clk);
      r_ready = 1;
      counting = 1;
      while (counted < CLOCKS) @(negedge r_clk);
      counting = 0;
      if (stored < CLOCKS / BEATS)
        fail($sformatf("%0d words in %0d read clocks, expected %0d", stored, CLOCKS, CLOCKS / BEATS));
      while (expected.size() != 0) @(negedge r_clk);
      $display("dcfifo rate, %0d beats, after a stall: %0d words in the FIFO, %0d words in %0d read clocks",
               BEATS, taken, stored, CLOCKS);
    end else begin
      // Reader ready in every clock, writer offering a beat in every clock
      r_ready = 1;
      while (offered < CLOCKS || beat != 0) @(negedge w_clk);
      w_valid = 0;
      repeat (20 + BEATS) @(negedge r_clk);
      if (held_off != 0) fail($sformatf("writer held off in %0d of %0d write clocks", held_off, offered));
      if (expected.size() != 0) fail($sformatf("%0d words never arrived", expected.size()));
      $display("dcfifo rate, %0d beats, with a faster reader: %0d words, writer held off in %0d of %0d write clocks",
               BEATS, taken, held_off, offered);
    end
    done = 1;
  end

endmodule

module dcfifo_tb;
  logic       done_lane, done_plain;
  int         errors_lane, errors_plain;
  logic [3:0] done_rate;
  int         errors_rate [4];

  dcfifo_check #(
    .BEAT_W(10), .BEATS(16), .ADDR_W(10), .DROP(1'b1), .CORE_READ(1'b1),
    .W_HALF(3.57), .R_HALF(5.21), .WORDS(1500)
  ) u_lane (.done(done_lane), .errors(errors_lane));

  dcfifo_check #(
    .BEAT_W(36), .BEATS(1), .ADDR_W(5), .DROP(1'b0), .CORE_READ(1'b0),
    .W_HALF(5.21), .R_HALF(6.67), .WORDS(20000)
  ) u_plain (.done(done_plain), .errors(errors_plain));

  // Default parameters and 16-beat words, writer at 140 MHz and reader at 96 MHz, then a
  // writer at 96 MHz and a faster reader (140 MHz, and 105 MHz for 16 beats)
  dcfifo_rate #(.W_HALF(3.571), .R_HALF(5.208), .STALL(1'b1), .CLOCKS(400)) u_stall (
    .done(done_rate[0]), .errors(errors_rate[0]));

  dcfifo_rate #(.W_HALF(5.208), .R_HALF(3.571), .STALL(1'b0), .CLOCKS(20000)) u_faster (
    .done(done_rate[1]), .errors(errors_rate[1]));

  dcfifo_rate #(.BEATS(16), .ADDR_W(10), .W_HALF(3.571), .R_HALF(5.208), .STALL(1'b1), .CLOCKS(400)) u_stall_16 (
    .done(done_rate[2]), .errors(errors_rate[2]));

  dcfifo_rate #(.BEATS(16), .ADDR_W(10), .W_HALF(5.208), .R_HALF(4.762), .STALL(1'b0), .CLOCKS(20000)) u_faster_16 (
    .done(done_rate[3]), .errors(errors_rate[3]));

  initial begin
    int total;
    wait (done_lane === 1'b1 && done_plain === 1'b1 && done_rate === 4'hF);
    total = errors_lane + errors_plain + errors_rate.sum();
    if (total != 0) $fatal(1, "FAIL dcfifo_tb: %0d errors", total);
    $display("PASS dcfifo_tb");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL dcfifo_tb: time-out");
  end
endmodule

module rx_lane_tb;

  localparam int EYE_LOW  = 38;
  localparam int EYE_HIGH = 81;

  logic rx_clk = 0, core_clk = 0, rx_rst = 1, core_rst = 1;
  logic rx_run = 1;
  always #3.571 if (rx_run) rx_clk = ~rx_clk; else rx_clk = 1'b0;
  always #5.208 core_clk = ~core_clk;

  logic [3:0]   rx_bits = '0;
  logic         rx_train = 0;
  logic         delay_move, delay_direction, delay_loadn;
  logic         fifo_valid, fifo_ready = 1, fifo_single, fifo_double;
  logic [159:0] fifo_word;
  logic         scrub_en = 1, scrub_sweep_done, err_double;
  logic [9:0]   err_addr;
  logic         status_locked, status_trained;
  logic [6:0]   status_tap;
  logic [15:0]  status_code_errors, status_crc_errors, status_dropped, status_lane_errors;

  rx_lane #(.LANE(4'd5), .FIRST_TAP(64), .SETTLE(8), .WINDOW(32)) dut (.*);

  int errors = 0;
  bit plant;

  task automatic fail(string what);
    $display("FAIL %0t: %s", $time, what);
    errors++;
  endtask

  // DELAYF AND EYE MODEL
  // Outside the eye every received bit is flipped with probability one in four.
  int tap = 0;
  always @(negedge delay_loadn) tap = 0;
  always @(posedge delay_move) begin
    if (delay_direction && tap > 0) tap--;
    else if (!delay_direction && tap < 127) tap++;
  end

  // TRANSMITTER
  typedef struct packed { logic raw; logic [9:0] code; logic k; logic [7:0] data; } symbol_t;
  symbol_t symbols [$];
  bit      bits [$];
  logic    tx_rd = 0;
  int      slip = 7;        // bits dropped from the stream before it reaches the lane

  function automatic void put(logic k, logic [7:0] data);
    symbols.push_back('{raw: 1'b0, code: '0, k: k, data: data});
  endfunction

  function automatic void put_raw(logic [9:0] code);
    symbols.push_back('{raw: 1'b1, code: code, k: 1'b0, data: '0});
  endfunction

  always @(negedge rx_clk) begin
    while (bits.size() < 8) begin
      symbol_t s;
      logic [10:0] coded;
      if (symbols.size() != 0) s = symbols.pop_front();
      else s = '{raw: 1'b0, code: '0, k: 1'b1, data: 8'hBC};
      coded = code8b10b_pkg::encode(s.data, s.k, tx_rd);
      tx_rd = coded[10];
      for (int i = 0; i < 10; i++) bits.push_back(s.raw ? s.code[i] : coded[i]);
    end
    while (slip > 0) begin
      void'(bits.pop_front());
      slip--;
    end
    for (int i = 0; i < 4; i++) begin
      automatic bit b = bits.pop_front();
      if ((tap < EYE_LOW || tap > EYE_HIGH) && $urandom_range(3) == 0) b = ~b;
      rx_bits[i] = b;
    end
  end

  // FRAMES AND EXPECTED WORDS
  logic [159:0] expected [$];
  int           frames_sent = 0;

  function automatic logic [159:0] fifo_entry(logic [1:0] kind, logic [15:0] evt, logic [3:0] pos,
                                              logic [7:0] flags, logic [127:0] track);
    return {kind, evt, pos, flags, 2'b00, track};
  endfunction

  // count_field is sent in the header. corrupt_crc and code_error name a track
  // position to spoil, or -1.
  function automatic void send_frame(logic [15:0] evt, int count_field, int corrupt_crc, int code_error);
    logic [7:0]   crc;
    logic [7:0]   header [4];
    int           sent = count_field;
    int           kept = 0;
    bit           dropped = 0;
    logic [127:0] track;

    header[0] = evt[15:8];
    header[1] = evt[7:0];
    header[2] = {4'(count_field), 4'(evt[0])};
    header[3] = 8'h05;
    crc = 8'hFF;
    put(1'b1, 8'hFB);
    for (int i = 0; i < 4; i++) begin
      put(1'b0, header[i]);
      crc = crc_pkg::crc8_byte(crc, header[i]);
    end
    put(1'b0, crc);
    expected.push_back(fifo_entry(2'd1, evt, 4'd0, {6'd0, count_field > 9, evt[0]}, '0));

    for (int t = 0; t < sent; t++) begin
      for (int i = 0; i < 4; i++) track[127 - 32*i -: 32] = $urandom;
      if (t == code_error) track[127 - 8*5 -: 8] = 8'hB5;    // D21.5, balanced
      crc = 8'hFF;
      for (int i = 0; i < 16; i++) begin
        automatic logic [7:0] b = track[127 - 8*i -: 8];
        crc = crc_pkg::crc8_byte(crc, b);
        if (t == code_error && i == 5) put_raw(10'b1111100000);   // abcdei 000001, no such code
        else if (t == corrupt_crc && i == 9) put(1'b0, b ^ 8'h10);
        else if (plant && evt == 16'd1002 && t == 1 && i == 2) put(1'b0, b ^ 8'h01);  // unannounced
        else put(1'b0, b);
      end
      put(1'b0, crc);
      if (t >= 9) dropped = 1;
      else if (t == corrupt_crc || t == code_error) dropped = 1;
      else begin
        expected.push_back(fifo_entry(2'd0, evt, 4'(t), 8'd0, track));
        kept++;
      end
    end
    put(1'b1, 8'hFD);
    for (int i = 0; i < 20; i++) put(1'b1, 8'hBC);
    expected.push_back(fifo_entry(2'd2, evt, 4'(kept), {5'd0, dropped, 2'd0}, '0));
    frames_sent++;
  endfunction

  // CORE-SIDE READER
  int words_read = 0;
  logic [159:0] last_word;
  always @(posedge core_clk)
    if (fifo_valid && fifo_ready) begin
      last_word <= fifo_word;
      words_read++;
      if (expected.size() == 0) fail($sformatf("unexpected word %h", fifo_word));
      else begin
        automatic logic [159:0] want = expected.pop_front();
        if (fifo_word !== want) fail($sformatf("word %0d: %h, expected %h", words_read, fifo_word, want));
      end
      if (fifo_double) fail("uncorrectable FIFO word");
    end

  task automatic wait_trained(int limit_us);
    int waited = 0;
    @(posedge rx_clk);
    while (!dut.trained && waited < limit_us * 1000) begin
      #10;
      waited += 10;
    end
    if (!dut.trained) fail("lane did not train");
  endtask

  task automatic wait_drained(int limit_us);
    int waited = 0;
    while ((symbols.size() != 0 || expected.size() != 0) && waited < limit_us * 1000) begin
      #10;
      waited += 10;
    end
    #500;
    if (expected.size() != 0) fail($sformatf("%0d expected words never arrived", expected.size()));
  endtask

  initial begin
    plant = $test$plusargs("plant");
    #50;
    rx_rst = 0;
    core_rst = 0;

    // TRAINING FROM AN ARBITRARY BIT PHASE
    wait_trained(400);
    #200;
    $display("trained at tap %0d, eye %0d to %0d, bit offset %0d",
             dut.tap, dut.u_train.eye_low, dut.u_train.eye_high, dut.u_align.offset);
    if (dut.tap < EYE_LOW + 5 || dut.tap > EYE_HIGH - 5) fail($sformatf("tap %0d off centre", dut.tap));
    if (status_tap != dut.tap || !status_trained || !status_locked) fail("status not carried to the core side");

    // CLEAN FRAMES, A BAD CRC, A CODE ERROR AND A CLIPPED COUNT
    for (int f = 0; f < 12; f++) begin
      automatic int count = (f == 7) ? 12 : f % 10;
      send_frame(16'(1000 + f), count, (f == 4) ? 3 : -1, (f == 9) ? 0 : -1);
    end
    wait_drained(200);
    if (status_crc_errors != 16'd1) fail($sformatf("%0d CRC errors counted", status_crc_errors));
    if (status_dropped != 16'd5) fail($sformatf("%0d dropped tracks counted", status_dropped));
    if (status_code_errors == 16'd0) fail("code error not counted");
    if (status_lane_errors != 16'd0) fail("lane number mismatch reported");

    // BIT SLIP WHILE LOCKED
    slip = 3;
    #2000;
    wait_trained(400);
    $display("relocked at tap %0d, bit offset %0d", dut.tap, dut.u_align.offset);
    for (int f = 0; f < 5; f++) send_frame(16'(1100 + f), 9, -1, -1);
    wait_drained(200);

    // CLOCK STOPPED IN MID-TRACK
    send_frame(16'd1200, 6, -1, -1);
    while (symbols.size() > 50) @(posedge rx_clk);
    rx_run = 0;
    #3000;
    begin
      // The words of the stopped frame that were committed have been read, the rest never appears
      automatic int left = expected.size();
      if (left < 2 || left > 4) fail($sformatf("%0d words outstanding after the stop", left));
      if (last_word[159:158] != 2'd0 || last_word[141:138] > 4'd4) fail("last word before the stop is not a whole track");
    end
    expected.delete();
    symbols.delete();
    rx_rst = 1;
    #100;
    rx_run = 1;
    #100;
    rx_rst = 0;
    wait_trained(400);
    for (int f = 0; f < 3; f++) send_frame(16'(1300 + f), 2, -1, -1);
    wait_drained(200);
    $display("after relock tap %0d", dut.tap);

    $display("%0d frames sent, %0d words read", frames_sent, words_read);
    if (errors != 0) $fatal(1, "FAIL rx_lane_tb: %0d errors", errors);
    $display("PASS rx_lane_tb");
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "FAIL rx_lane_tb: time-out");
  end

endmodule

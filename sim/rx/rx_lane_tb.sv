module rx_lane_tb;

  localparam int EYE_LOW  = 38;
  localparam int EYE_HIGH = 81;
  localparam int RESET_POINTS [2] = '{160, 229};  // symbols still to send at a core reset

  logic rx_clk = 0, core_clk = 0, rx_rst = 1, core_rst = 1;
  logic rx_run = 1;
  always #3.571 if (rx_run) rx_clk = ~rx_clk; else rx_clk = 1'b0;
  always #5.208 core_clk = ~core_clk;

  logic [3:0]   rx_bits = '0;
  logic         rx_train = 0;
  logic         delay_move, delay_direction, delay_loadn;
  logic         fifo_valid, fifo_ready = 1, fifo_single, fifo_double;
  logic [159:0] fifo_word;
  logic         scrub_en = 1, scrub_sweep_done, scrub_single, err_double;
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
  int           idles = 20;      // K28.5 after each end of frame
  int           tracks_sent = 0;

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
    for (int i = 0; i < idles; i++) put(1'b1, 8'hBC);
    expected.push_back(fifo_entry(2'd2, evt, 4'(kept), {5'd0, dropped, 2'd0}, '0));
    frames_sent++;
    tracks_sent += kept;
  endfunction

  // A frame cut off by the next start of frame after whole tracks and some bytes
  // of one more. The cut track is dropped and the end word carries the drop flag.
  function automatic void send_cut_frame(logic [15:0] evt, int count_field, int whole, int bytes);
    logic [7:0]   crc;
    logic [7:0]   header [4];
    logic [127:0] track;

    header[0] = evt[15:8];
    header[1] = evt[7:0];
    header[2] = {4'(count_field), 4'd0};
    header[3] = 8'h05;
    crc = 8'hFF;
    put(1'b1, 8'hFB);
    for (int i = 0; i < 4; i++) begin
      put(1'b0, header[i]);
      crc = crc_pkg::crc8_byte(crc, header[i]);
    end
    put(1'b0, crc);
    expected.push_back(fifo_entry(2'd1, evt, 4'd0, 8'd0, '0));

    for (int t = 0; t <= whole; t++) begin
      for (int i = 0; i < 4; i++) track[127 - 32*i -: 32] = $urandom;
      crc = 8'hFF;
      for (int i = 0; i < ((t < whole) ? 16 : bytes); i++) begin
        put(1'b0, track[127 - 8*i -: 8]);
        crc = crc_pkg::crc8_byte(crc, track[127 - 8*i -: 8]);
      end
      if (t < whole) begin
        put(1'b0, crc);
        expected.push_back(fifo_entry(2'd0, evt, 4'(t), 8'd0, track));
      end
    end
    expected.push_back(fifo_entry(2'd2, evt, 4'(whole), 8'h04, '0));
    frames_sent++;
    tracks_sent += whole;
  endfunction

  // CORE-SIDE READER
  // In lossy mode words may be missing. A missing start word takes its whole frame
  // with it, and an end word then counts the tracks read and flags any missing.
  int words_read = 0;
  int tracks_read = 0;
  bit lossy = 0;
  logic [159:0] last_word;

  int lossy_kept = 0;   // tracks read in the open frame
  bit lossy_gap = 0;    // a track of the open frame is missing

  task automatic check_lossy(logic [159:0] word);
    bit frame_gone = 0;
    while (expected.size() != 0) begin
      automatic logic [159:0] want = expected.pop_front();
      case (want[159:158])
        2'd1:
          if (word === want) begin
            lossy_kept = 0;
            lossy_gap  = 0;
            return;
          end else frame_gone = 1;
        2'd0:
          if (word === want) begin
            if (frame_gone) fail($sformatf("track %h of a frame without its start", word));
            lossy_kept++;
            return;
          end else lossy_gap = 1;
        default:
          if (word[159:158] == 2'd2 && word[157:142] == want[157:142]) begin
            if (frame_gone) fail($sformatf("end %h of a frame without its start", word));
            if (word[141:138] != 4'(lossy_kept) || word[132] != (want[132] | lossy_gap))
              fail($sformatf("end word %h after %0d tracks, gap %0d", word, lossy_kept, lossy_gap));
            return;
          end
      endcase
    end
    fail($sformatf("word %h matches nothing expected", word));
  endtask

  always @(posedge core_clk)
    if (fifo_valid && fifo_ready) begin
      last_word <= fifo_word;
      words_read++;
      if (fifo_word[159:158] == 2'd0) tracks_read++;
      if (expected.size() == 0) fail($sformatf("unexpected word %h", fifo_word));
      else if (lossy) check_lossy(fifo_word);
      else begin
        automatic logic [159:0] want = expected.pop_front();
        if (fifo_word !== want) fail($sformatf("word %0d: %h, expected %h", words_read, fifo_word, want));
      end
      if (fifo_double) fail("uncorrectable FIFO word");
    end

  bit random_ready = 0;
  bit stalling_ready = 0;
  int core_clocks = 0;
  int take_clock [$];

  always @(posedge core_clk) begin
    core_clocks++;
    if (fifo_valid && fifo_ready) take_clock.push_back(core_clocks);
  end

  // A beat that returns to a full assembly that cannot move would be lost
  always @(posedge core_clk)
    if (dut.r_return && dut.r_received == dut.COUNT_WORD && !dut.r_move) fail("FIFO beat returned to a full assembly");

  // Stalls of STALL_CLOCKS in every STALL_PERIOD leave a reader at one word per 20 clocks
  // 7 % above the rate of a lane that sends frames of nine tracks without idles, and one at
  // 23 clocks per word 7 % below it.
  localparam int STALL_PERIOD = 1000;
  localparam int STALL_CLOCKS = 160;

  always @(posedge core_clk) if (stalling_ready) fifo_ready <= core_clocks % STALL_PERIOD >= STALL_CLOCKS;

  // Stalls last 40 clocks on average, longer than a word takes to assemble
  always @(posedge core_clk) if (random_ready && $urandom_range(39) == 0) fifo_ready <= !fifo_ready;

  // SCRUB CHECKS
  int scrub_singles = 0;

  always @(posedge core_clk) if (scrub_single) scrub_singles++;

  function automatic bit stored_clean(logic [13:0] stored);
    logic [4:0] check = '0;
    for (int i = 0; i < 9; i++)
      if (stored[i]) check ^= 5'(secded_pkg::column(9, i));
    return check == stored[13:9];
  endfunction

  // STATUS COUNT MONITOR
  // Every event offered to the status counters is counted here and must reach
  // the core side, sampled mid-cycle to stay clear of the clock edge.
  int events_seen [4];

  always @(negedge rx_clk or posedge rx_rst)
    if (rx_rst) events_seen = '{default: 0};
    else foreach (events_seen[i]) if (dut.count_event[i]) events_seen[i]++;

  task automatic check_counts(string where);
    #2000;
    if (status_code_errors != 16'(events_seen[3]) || status_crc_errors != 16'(events_seen[2])
        || status_dropped != 16'(events_seen[1]) || status_lane_errors != 16'(events_seen[0]))
      fail($sformatf("%s: counts %0d %0d %0d %0d, events %0d %0d %0d %0d", where, status_code_errors,
                     status_crc_errors, status_dropped, status_lane_errors, events_seen[3], events_seen[2],
                     events_seen[1], events_seen[0]));
  endtask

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
    $display("trained at tap %0d, eye %0d to %0d", dut.tap, dut.u_train.eye_low, dut.u_train.eye_high);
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
    check_counts("clean frames");

    // RANDOM READ STALLS
    // The reader stalls for random stretches while dropped tracks are discarded
    // inside the FIFO, so complete words, dropped ones among them, meet a full
    // output register.
    random_ready = 1;
    for (int f = 0; f < 6; f++) send_frame(16'(1050 + f), 9, (f % 2 == 0) ? f : -1, (f == 3) ? 5 : -1);
    wait_drained(400);
    random_ready = 0;
    fifo_ready   = 1;

    // BIT SLIP WHILE LOCKED
    slip = 3;
    #2000;
    wait_trained(400);
    $display("relocked at tap %0d", dut.tap);
    for (int f = 0; f < 5; f++) send_frame(16'(1100 + f), 9, -1, -1);
    wait_drained(200);

    // FRAMES BACK TO BACK, EMPTY FRAMES AND A FRAME CUT BY THE NEXT START
    begin
      automatic int dropped_before = status_dropped;
      automatic int crc_before = status_crc_errors;
      idles = 0;
      send_frame(16'd1150, 3, -1, -1);
      send_frame(16'd1151, 0, -1, -1);
      send_cut_frame(16'd1152, 5, 2, 7);
      send_frame(16'd1153, 2, -1, -1);
      send_frame(16'd1154, 0, -1, -1);
      idles = 20;
      send_frame(16'd1155, 9, -1, -1);
      wait_drained(200);
      #2000;
      if (status_dropped != dropped_before + 1) fail($sformatf("%0d tracks dropped for the cut frame", status_dropped - dropped_before));
      if (status_crc_errors != crc_before) fail("CRC error counted for a cut track");
    end

    // READ RATE AFTER A STALL
    // The 44 words fit the FIFO. Once the reader is ready, word k must be taken within
    // RATE_LATENCY + 20 k clocks, one word per 20 beats after the first.
    begin
      localparam int RATE_LATENCY = 4;
      automatic int ready_at;
      automatic int late = 0;
      automatic int first_late = -1;
      fifo_ready = 0;
      for (int f = 0; f < 4; f++) send_frame(16'(1600 + f), 9, -1, -1);
      while (symbols.size() != 0) #100;
      #2000;
      @(negedge core_clk);
      take_clock.delete();
      ready_at = core_clocks;
      fifo_ready = 1;
      wait_drained(200);
      if (take_clock.size() != 44) fail($sformatf("read rate: %0d words taken, 44 expected", take_clock.size()));
      foreach (take_clock[k])
        if (take_clock[k] - ready_at > RATE_LATENCY + 20 * k) begin
          late++;
          if (first_late < 0) first_late = k;
        end
      if (late != 0)
        fail($sformatf("read rate: %0d of %0d words late, the first word %0d at clock %0d against %0d", late,
                       take_clock.size(), first_late, take_clock[first_late] - ready_at, RATE_LATENCY + 20 * first_late));
      if (take_clock.size() != 0)
        $display("read rate: %0d words in %0d core clocks after the stall", take_clock.size(),
                 take_clock[take_clock.size() - 1] - ready_at);
    end

    // FULL LANE RATE AGAINST A STALLING READER
    // Frames of nine tracks without idles bring a word every 25 core clocks on average. The
    // reader stalls in every period, and no word may be lost.
    begin
      localparam int FRAMES = 96;
      automatic int dropped_before = status_dropped;
      automatic int read_before = tracks_read;
      automatic int sent_before = tracks_sent;
      automatic int words_before = words_read;
      lossy = 1;
      stalling_ready = 1;
      idles = 0;
      for (int f = 0; f < FRAMES; f++) send_frame(16'(1620 + f), 9, -1, -1);
      idles = 20;
      while (symbols.size() != 0) #100;
      #20000;
      stalling_ready = 0;
      @(negedge core_clk);
      fifo_ready = 1;
      #2000;
      $display("stalling reader: %0d of %0d words read, %0d tracks counted dropped", words_read - words_before,
               11 * FRAMES, status_dropped - dropped_before);
      if (words_read - words_before != 11 * FRAMES || tracks_read - read_before != tracks_sent - sent_before
          || status_dropped != dropped_before)
        fail($sformatf("stalling reader: %0d of %0d words read, %0d of %0d tracks, %0d counted dropped",
                       words_read - words_before, 11 * FRAMES, tracks_read - read_before, tracks_sent - sent_before,
                       status_dropped - dropped_before));
      expected.delete();
      lossy = 0;
      check_counts("stalling reader");
    end

    // CORE SIDE STALLED UNTIL THE FIFO OVERFLOWS
    begin
      automatic int dropped_before = status_dropped;
      automatic int read_before = tracks_read;
      automatic int sent_before = tracks_sent;
      automatic int lost;
      fifo_ready = 0;
      lossy = 1;
      for (int f = 0; f < 7; f++) send_frame(16'(1400 + f), 9, -1, -1);
      while (symbols.size() != 0) #100;
      #2000;
      fifo_ready = 1;
      #20000;
      expected.delete();
      lossy = 0;
      lost = (tracks_sent - sent_before) - (tracks_read - read_before);
      $display("FIFO overflow: %0d of %0d tracks read, %0d counted dropped", tracks_read - read_before,
               tracks_sent - sent_before, status_dropped - dropped_before);
      if (lost < 9) fail($sformatf("only %0d tracks lost in the overflow", lost));
      if (status_dropped != dropped_before + lost) fail($sformatf("%0d tracks lost, %0d counted", lost, status_dropped - dropped_before));
      for (int f = 0; f < 2; f++) send_frame(16'(1420 + f), 4, -1, -1);
      wait_drained(200);
      check_counts("overflow");
    end

    // CORE RESET IN MID-TRAFFIC
    // Words in flight are lost, but no track may appear without its frame start.
    // The two points hit a frame between words and inside a word.
    foreach (RESET_POINTS[p]) begin
      lossy = 1;
      for (int f = 0; f < 4; f++) send_frame(16'(1430 + 10 * p + f), 9, -1, -1);
      while (symbols.size() > RESET_POINTS[p]) @(posedge rx_clk);
      core_rst = 1;
      #300;
      core_rst = 0;
      while (symbols.size() != 0) #100;
      #5000;
      expected.delete();
      lossy = 0;
      for (int f = 0; f < 2; f++) send_frame(16'(1460 + 10 * p + f), 3, -1, -1);
      wait_drained(200);
    end

    // SCRUB OF A STALLED FIFO
    // Only the entries between the read and the write pointer are committed, so
    // only they are scrubbed. The reader holds two words in its registers. The
    // window of the second pass runs past the top address.
    for (int pass = 0; pass < 2; pass++) begin
      automatic int read_at;
      automatic int write_at;
      automatic int committed [2];
      automatic int free [2];
      fifo_ready = 0;
      lossy = 1;
      for (int f = 0; f < (pass == 0 ? 1 : 5); f++) send_frame(16'(1480 + 10 * pass + f), pass == 0 ? 3 : 9, -1, -1);
      while (symbols.size() != 0) #100;
      #2000;
      read_at  = int'(dut.r_ptr);
      write_at = int'(dut.w_ptr_seen);
      if ((read_at / 1024 != write_at / 1024) != (pass == 1))
        fail($sformatf("scrub pass %0d: window from %0d to %0d has the wrong shape", pass, read_at, write_at));
      committed = '{(read_at + 5) % 1024, (write_at + 1021) % 1024};
      free      = '{(read_at + 1023) % 1024, write_at % 1024};
      foreach (committed[i]) dut.u_ram.u_array.flip_bit(10'(committed[i]), 4'(3 + 5 * i));
      foreach (free[i]) dut.u_ram.u_array.flip_bit(10'(free[i]), 4'(2 + 5 * i));
      scrub_singles = 0;
      repeat (2) begin
        @(posedge core_clk);
        while (!scrub_sweep_done) @(posedge core_clk);
      end
      foreach (committed[i])
        if (!stored_clean(dut.u_ram.u_array.peek(10'(committed[i]))))
          fail($sformatf("scrub pass %0d: committed entry %0d not scrubbed", pass, committed[i]));
      foreach (free[i])
        if (stored_clean(dut.u_ram.u_array.peek(10'(free[i]))))
          fail($sformatf("scrub pass %0d: free entry %0d written back", pass, free[i]));
      if (scrub_singles != 2) fail($sformatf("scrub pass %0d: %0d write-backs", pass, scrub_singles));
      $display("scrub pass %0d: window %0d to %0d, %0d write-backs", pass, read_at, write_at, scrub_singles);
      fifo_ready = 1;
      #20000;
      expected.delete();
      lossy = 0;
    end

    check_counts("scrub");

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
    check_counts("after the clock stop");

    // STATUS OF A LANE IN RESET
    // The core side must show no lock, no training and zero counts from the reset on, whatever
    // the status crossing held. The resets meet the crossing idle with its toggles at either
    // value, and the last two follow a clock stop, as the group monitor's reset does.
    for (int hold = 0; hold < 4; hold++) begin
      automatic int bad = 0;
      send_frame(16'(1320 + hold), 3, 1, -1);
      wait_drained(200);
      #2000;
      if (!status_locked || !status_trained || status_crc_errors == 0)
        fail($sformatf("reset %0d: status %0d %0d %0d before the reset", hold, status_locked, status_trained,
                       status_crc_errors));
      do @(negedge rx_clk);
      while (dut.u_status.request != hold[0] || dut.u_status.acknowledge != hold[0]);
      if (hold >= 2) begin
        rx_run = 0;
        #500;
      end
      rx_rst = 1;
      #100;
      repeat (40) begin
        #50;
        if (status_locked || status_trained || status_tap != 0 || status_code_errors != 0 || status_crc_errors != 0
            || status_dropped != 0 || status_lane_errors != 0)
          bad++;
      end
      if (bad != 0)
        fail($sformatf("reset %0d: lane in reset shows locked %0d, trained %0d, tap %0d, CRC errors %0d", hold,
                       status_locked, status_trained, status_tap, status_crc_errors));
      rx_run = 1;
      #100;
      rx_rst = 0;
      symbols.delete();
      wait_trained(400);
      #2000;
      if (!status_locked || !status_trained || status_tap != dut.tap)
        fail($sformatf("reset %0d: status not carried after the reset", hold));
    end
    check_counts("after the lane resets");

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

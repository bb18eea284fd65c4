module secded_check #(parameter int DATA_W = 36, parameter int EXPECT_CHECK_W = 7) (
  output logic done,
  output int   errors
);

  localparam int ADDR_W  = 4;
  localparam int CHECK_W = secded_pkg::check_width(DATA_W);
  localparam int CODE_W  = DATA_W + CHECK_W;

  logic a_clk = 0, b_clk = 0, a_rst = 1;
  logic a_en = 0, a_we = 0, b_en = 0;
  logic [ADDR_W-1:0] a_addr = '0, b_addr = '0;
  logic [DATA_W-1:0] a_wdata = '0, a_rdata, b_rdata;
  logic a_rvalid, a_single, a_double, b_rvalid, b_single, b_double;
  logic scrub_en = 0, scrub_wb_ok = 1, scrub_sweep_done, scrub_single, err_double;
  logic [ADDR_W-1:0] scrub_addr, err_addr;
  bit   plant;
  int   err_count;
  int   fix_count;
  logic [ADDR_W-1:0] last_err_addr;

  always #5 a_clk = ~a_clk;
  always #3.5 b_clk = ~b_clk;

  secded_ram #(.DATA_W(DATA_W), .ADDR_W(ADDR_W)) dut (.*);

  // ERROR LOG MONITOR
  always @(posedge a_clk) begin
    if (err_double) begin
      err_count <= err_count + 1;
      last_err_addr <= err_addr;
    end
    if (scrub_single) fix_count <= fix_count + 1;
  end

  function automatic logic [CODE_W-1:0] encode(logic [DATA_W-1:0] data);
    logic [CHECK_W-1:0] check = '0;
    for (int i = 0; i < DATA_W; i++)
      if (data[i]) check ^= CHECK_W'(secded_pkg::column(DATA_W, i));
    return {check, data};
  endfunction

  task automatic fail(string what);
    $display("FAIL width %0d: %s", DATA_W, what);
    errors++;
  endtask

  task automatic write_a(logic [ADDR_W-1:0] addr, logic [DATA_W-1:0] data);
    @(negedge a_clk);
    a_en = 1; a_we = 1; a_addr = addr; a_wdata = data;
    @(negedge a_clk);
    a_en = 0; a_we = 0;
  endtask

  task automatic read_a(logic [ADDR_W-1:0] addr, output logic [DATA_W-1:0] data,
                        output logic single, output logic double);
    @(negedge a_clk);
    a_en = 1; a_we = 0; a_addr = addr;
    @(negedge a_clk);
    a_en = 0;
    if (a_rvalid) fail("port A valid one cycle early");
    @(negedge a_clk);
    if (!a_rvalid) fail("port A valid missing two cycles after the read");
    data = a_rdata; single = a_single; double = a_double;
  endtask

  task automatic read_b(logic [ADDR_W-1:0] addr, output logic [DATA_W-1:0] data,
                        output logic single, output logic double);
    @(negedge b_clk);
    b_en = 1; b_addr = addr;
    @(negedge b_clk);
    b_en = 0;
    @(negedge b_clk);
    if (!b_rvalid) fail("port B valid missing two cycles after the read");
    data = b_rdata; single = b_single; double = b_double;
  endtask

  task automatic wait_a(int cycles);
    repeat (cycles) @(negedge a_clk);
  endtask

  task automatic sweeps(int count);
    for (int n = 0; n < count; n++) begin
      @(posedge a_clk);
      while (!scrub_sweep_done) @(posedge a_clk);
    end
    @(negedge a_clk);
  endtask

  initial begin
    logic [DATA_W-1:0] word, data;
    logic single, double;
    int   logged;

    done = 0;
    errors = 0;
    err_count = 0;
    fix_count = 0;
    plant = $test$plusargs("plant");

    // CODE CONSTRUCTION
    if (CHECK_W != EXPECT_CHECK_W) fail($sformatf("check width %0d", CHECK_W));
    for (int i = 0; i < DATA_W; i++) begin
      automatic int column = secded_pkg::column(DATA_W, i);
      if ($countones(column) < 3 || $countones(column) % 2 == 0)
        fail($sformatf("column %0d has weight %0d", i, $countones(column)));
      for (int j = 0; j < i; j++)
        if (secded_pkg::column(DATA_W, j) == column) fail($sformatf("columns %0d and %0d equal", i, j));
    end

    wait_a(3);
    a_rst = 0;
    wait_a(2);

    // SINGLE ERRORS
    for (int p = 0; p < CODE_W; p++) begin
      word = DATA_W'({$urandom, $urandom});
      write_a(4'd1, word);
      dut.flip_bit(4'd1, p[$clog2(CODE_W)-1:0]);
      if (plant && p == CODE_W / 2) dut.flip_bit(4'd1, p[$clog2(CODE_W)-1:0] + 1'b1);
      read_a(4'd1, data, single, double);
      if (data !== word || single !== 1'b1 || double !== 1'b0)
        fail($sformatf("port A single error at bit %0d: data %h, single %b, double %b", p, data, single, double));
      read_b(4'd1, data, single, double);
      if (data !== word || single !== 1'b1 || double !== 1'b0)
        fail($sformatf("port B single error at bit %0d", p));
    end

    // DOUBLE ERRORS
    for (int p = 0; p < CODE_W; p++)
      for (int q = p + 1; q < CODE_W; q++) begin
        word = DATA_W'({$urandom, $urandom});
        write_a(4'd2, word);
        dut.flip_bit(4'd2, p[$clog2(CODE_W)-1:0]);
        dut.flip_bit(4'd2, q[$clog2(CODE_W)-1:0]);
        logged = err_count;
        read_a(4'd2, data, single, double);
        if (single !== 1'b0 || double !== 1'b1)
          fail($sformatf("port A double error at bits %0d and %0d not flagged", p, q));
        wait_a(2);
        if (err_count != logged + 1 || last_err_addr != 4'd2) fail("port A double error not logged");
        read_b(4'd2, data, single, double);
        if (single !== 1'b0 || double !== 1'b1)
          fail($sformatf("port B double error at bits %0d and %0d not flagged", p, q));
        wait_a(8);
        if (err_count != logged + 2 || last_err_addr != 4'd2) fail("port B double error not logged");
      end

    // SCRUB WRITE-BACK
    for (int a = 0; a < 16; a++) begin
      automatic int position = a * 3 % CODE_W;
      write_a(a[ADDR_W-1:0], DATA_W'({$urandom, $urandom}) ^ DATA_W'(a));
      dut.flip_bit(a[ADDR_W-1:0], position[$clog2(CODE_W)-1:0]);
      #1 if (dut.u_tdp.u_array.peek(a[ADDR_W-1:0]) === encode(DATA_W'(dut.u_tdp.u_array.peek(a[ADDR_W-1:0]))))
        fail($sformatf("no error planted at address %0d", a));
    end
    logged = fix_count;
    scrub_en = 1;
    sweeps(2);
    for (int a = 0; a < 16; a++) begin
      automatic logic [CODE_W-1:0] stored = dut.u_tdp.u_array.peek(a[ADDR_W-1:0]);
      if (stored !== encode(stored[DATA_W-1:0])) fail($sformatf("scrub left address %0d uncorrected", a));
    end
    if (fix_count != logged + 16) fail($sformatf("%0d scrub corrections reported, 16 made", fix_count - logged));

    // NO WRITE-BACK WITHOUT PERMISSION
    scrub_wb_ok = 0;
    write_a(4'd3, DATA_W'(12'h5a5));
    dut.flip_bit(4'd3, 0);
    logged = fix_count;
    sweeps(2);
    if (dut.u_tdp.u_array.peek(4'd3) === encode(DATA_W'(12'h5a5))) fail("write-back without scrub_wb_ok");
    if (fix_count != logged) fail("scrub correction reported without a write-back");
    scrub_wb_ok = 1;
    sweeps(2);
    if (dut.u_tdp.u_array.peek(4'd3) !== encode(DATA_W'(12'h5a5))) fail("write-back missing after scrub_wb_ok");
    if (fix_count != logged + 1) fail("scrub correction not reported once");

    // NO WRITE-BACK OVER A NEWER WRITE
    // A read keeps port A busy in the clock after the scrub read, and the write lands on the verdict
    scrub_en = 0;
    write_a(4'd5, DATA_W'(12'h111));
    dut.flip_bit(4'd5, 1);
    @(negedge a_clk);
    scrub_en = 1;
    logged = fix_count;
    while (!(dut.u_tdp.scrub_read && dut.u_tdp.scrub_ptr == 4'd5)) @(negedge a_clk);
    @(negedge a_clk);
    if (!dut.u_tdp.scrub_read_1) fail("scrub read of address 5 not issued");
    a_en = 1; a_we = 0; a_addr = 4'd9;
    @(negedge a_clk);
    a_we = 1; a_addr = 4'd5; a_wdata = DATA_W'(12'h222);
    @(negedge a_clk);
    a_en = 0; a_we = 0;
    sweeps(1);
    if (dut.u_tdp.u_array.peek(4'd5) !== encode(DATA_W'(12'h222))) fail("write-back overwrote a newer write");
    if (fix_count != logged) fail("dropped write-back reported as a correction");

    // NO WRITE-BACK OVER A WRITE WHILE IT WAITS
    scrub_en = 0;
    write_a(4'd6, DATA_W'(12'h333));
    dut.flip_bit(4'd6, 2);
    @(negedge a_clk);
    scrub_en = 1;
    logged = fix_count;
    while (!(dut.u_tdp.scrub_read && dut.u_tdp.scrub_ptr == 4'd6)) @(negedge a_clk);
    @(negedge a_clk);
    a_en = 1; a_we = 0; a_addr = 4'd9;
    @(negedge a_clk);
    if (dut.u_tdp.scrub_found_single !== 1'b1) fail("scrub read of address 6 found no single error");
    @(negedge a_clk);
    a_we = 1; a_addr = 4'd6; a_wdata = DATA_W'(12'h444);
    @(negedge a_clk);
    a_en = 0; a_we = 0;
    sweeps(1);
    if (dut.u_tdp.u_array.peek(4'd6) !== encode(DATA_W'(12'h444))) fail("waiting write-back overwrote a newer write");
    if (fix_count != logged) fail("dropped write-back reported as a correction");

    // DOUBLE ERROR FOUND BY THE SCRUBBER
    logged = err_count;
    dut.flip_bit(4'd7, 2);
    dut.flip_bit(4'd7, 3);
    sweeps(1);
    wait_a(2);
    if (err_count == logged || last_err_addr != 4'd7) fail("scrubber did not log the double error");
    scrub_en = 0;

    $display("width %0d: %0d check bits, %0d errors", DATA_W, CHECK_W, errors);
    done = 1;
  end

endmodule

// Every single and double error and every syndrome of one width, on the coders alone.
module secded_codec_check #(parameter int DATA_W = 212) (
  output logic done,
  output int   errors
);

  localparam int CHECK_W = secded_pkg::check_width(DATA_W);
  localparam int CODE_W  = DATA_W + CHECK_W;

  logic [DATA_W-1:0] data, fixed;
  logic [CODE_W-1:0] code, received;
  logic              single, double;
  int                columns [DATA_W];
  int                owner [2**CHECK_W];   // data bit of each syndrome, or -1
  bit                plant;

  secded_enc #(.DATA_W(DATA_W)) u_enc (.data(data), .code(code));
  secded_dec #(.DATA_W(DATA_W)) u_dec (.code(received), .data(fixed), .single(single), .double(double));

  task automatic fail(string what);
    if (errors < 10) $display("FAIL codec width %0d: %s", DATA_W, what);
    errors++;
  endtask

  // Column of a stored bit, the unit vector for a check bit
  function automatic int syndrome_of(int position);
    return (position < DATA_W) ? columns[position] : 1 << (position - DATA_W);
  endfunction

  // With no column hit the data bits come out as stored
  task automatic expect_syndrome(string what, int syndrome);
    logic [DATA_W-1:0] want = received[DATA_W-1:0];
    bit want_single = $countones(syndrome) == 1 || owner[syndrome] >= 0;
    bit want_double = syndrome != 0 && !want_single;
    if (owner[syndrome] >= 0) want[owner[syndrome]] = ~want[owner[syndrome]];
    #1;
    if (fixed !== want || single !== want_single || double !== want_double)
      fail($sformatf("%s: data %h single %b double %b, expected %h %b %b",
                     what, fixed, single, double, want, want_single, want_double));
  endtask

  function automatic logic [DATA_W-1:0] random_data();
    logic [DATA_W+31:0] result;
    for (int i = 0; i < DATA_W; i += 32) result[i +: 32] = $urandom;
    return result[DATA_W-1:0];
  endfunction

  initial begin
    done = 0;
    errors = 0;
    plant = $test$plusargs("plant");
    for (int s = 0; s < 2**CHECK_W; s++) owner[s] = -1;
    for (int i = 0; i < DATA_W; i++) begin
      columns[i] = secded_pkg::column(DATA_W, i);
      owner[columns[i]] = i;
    end

    for (int n = 0; n < 3; n++) begin
      data = (n == 0) ? '0 : (n == 1) ? '1 : random_data();
      #1;

      // ENCODER
      begin
        automatic logic [CHECK_W-1:0] check = '0;
        for (int i = 0; i < DATA_W; i++) if (data[i]) check ^= CHECK_W'(columns[i]);
        if (code !== {check, data}) fail($sformatf("check bits of %h", data));
      end

      // SINGLE ERRORS
      for (int p = 0; p < CODE_W; p++) begin
        received = code;
        received[p] = ~received[p];
        expect_syndrome($sformatf("single error at bit %0d", p), syndrome_of(p));
      end

      // DOUBLE ERRORS
      for (int p = 0; p < CODE_W; p++)
        for (int q = p + 1; q < CODE_W; q++) begin
          received = code;
          received[p] = ~received[p];
          received[q] = ~received[q];
          if (plant && n == 2 && p == 0 && q == CODE_W - 1) received[1] = ~received[1];
          expect_syndrome($sformatf("double error at bits %0d and %0d", p, q), syndrome_of(p) ^ syndrome_of(q));
        end

      // EVERY SYNDROME
      for (int s = 0; s < 2**CHECK_W; s++) begin
        received = code;
        received[CODE_W-1:DATA_W] ^= CHECK_W'(s);
        expect_syndrome($sformatf("syndrome %h", s), s);
      end
    end

    $display("codec width %0d: %0d check bits, %0d errors", DATA_W, CHECK_W, errors);
    done = 1;
  end

endmodule

module secded_tb;
  localparam int CODECS = 6;
  localparam int CODEC_W [CODECS] = '{5, 9, 16, 36, 212, 232};

  logic done_wide, done_narrow;
  int   errors_wide, errors_narrow;
  logic [CODECS-1:0] done_codec;
  int   errors_codec [CODECS];

  secded_check #(.DATA_W(36), .EXPECT_CHECK_W(7)) u_wide (.done(done_wide), .errors(errors_wide));
  secded_check #(.DATA_W(12), .EXPECT_CHECK_W(6)) u_narrow (.done(done_narrow), .errors(errors_narrow));

  for (genvar k = 0; k < CODECS; k++) begin : g_codec
    secded_codec_check #(.DATA_W(CODEC_W[k])) u_check (.done(done_codec[k]), .errors(errors_codec[k]));
  end

  initial begin
    int total;
    wait (done_wide === 1'b1 && done_narrow === 1'b1 && &done_codec === 1'b1);
    total = errors_wide + errors_narrow;
    foreach (errors_codec[k]) total += errors_codec[k];
    if (total != 0) $fatal(1, "FAIL secded_tb: %0d errors", total);
    $display("PASS secded_tb");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL secded_tb: time-out");
  end
endmodule

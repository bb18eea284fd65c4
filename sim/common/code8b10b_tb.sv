module code8b10b_tb;

  logic clk = 0, rst = 1, check_rst = 1;
  always #5 clk = ~clk;

  logic       enc_valid = 0, enc_k = 0;
  logic [7:0] enc_data = '0;
  logic       code_valid;
  logic [9:0] code;
  logic       dec_in_valid;
  logic [9:0] dec_in_code;
  logic       dec_valid, dec_k, dec_code_err, dec_disp_err;
  logic [7:0] dec_data;

  logic       chk_in_valid = 0;
  logic [9:0] chk_in_code = '0;
  logic       chk_valid, chk_k, chk_code_err, chk_disp_err;
  logic [7:0] chk_data;

  int errors = 0;
  int checked = 0;
  bit plant;

  enc8b10b u_enc (
    .clk, .rst, .in_valid(enc_valid), .in_data(enc_data), .in_k(enc_k),
    .out_valid(code_valid), .out_code(code)
  );

  // Planted fault: one flipped line bit on the way to the decoder
  assign dec_in_valid = code_valid;
  assign dec_in_code  = code ^ ((plant && checked == 100) ? 10'h010 : 10'h000);

  dec8b10b u_dec (
    .clk, .rst, .in_valid(dec_in_valid), .in_code(dec_in_code),
    .out_valid(dec_valid), .out_data(dec_data), .out_k(dec_k),
    .out_code_err(dec_code_err), .out_disp_err(dec_disp_err)
  );

  dec8b10b u_check (
    .clk, .rst(check_rst), .in_valid(chk_in_valid), .in_code(chk_in_code),
    .out_valid(chk_valid), .out_data(chk_data), .out_k(chk_k),
    .out_code_err(chk_code_err), .out_disp_err(chk_disp_err)
  );

  typedef struct packed { logic [7:0] data; logic k; logic [9:0] code; } symbol_t;
  symbol_t sent [$];
  symbol_t coded [$];

  // ROUND TRIP MONITORS
  always @(posedge clk) begin
    symbol_t s;
    if (code_valid) begin
      s = sent.pop_front();
      if (code !== s.code) begin
        $display("FAIL encoder: %02h k=%0d gave %03h, expected %03h", s.data, s.k, code, s.code);
        errors++;
      end
      coded.push_back(s);
      checked++;
    end
    if (dec_valid) begin
      s = coded.pop_front();
      if (dec_data !== s.data || dec_k !== s.k || dec_code_err || dec_disp_err) begin
        $display("FAIL decoder: %03h gave %02h k=%0d code_err=%0d disp_err=%0d, expected %02h k=%0d",
                 s.code, dec_data, dec_k, dec_code_err, dec_disp_err, s.data, s.k);
        errors++;
      end
    end
  end

  initial begin
    string dir;
    int    fd, byte_value, k_value, code_value, rd_value, code_err, disp_err, n;
    int    stream_count = 0, code_count = 0;

    plant = $test$plusargs("plant");
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "FAIL code8b10b_tb: no +vectors");

    repeat (2) @(negedge clk);
    rst = 0;

    // STREAM
    fd = $fopen({dir, "/stream.txt"}, "r");
    if (fd == 0) $fatal(1, "FAIL code8b10b_tb: missing stream.txt");
    while ($fscanf(fd, "%h %d %h", byte_value, k_value, code_value) == 3) begin
      @(negedge clk);
      enc_valid = 1;
      enc_data = 8'(byte_value);
      enc_k = k_value[0];
      sent.push_back({8'(byte_value), k_value[0], 10'(code_value)});
      stream_count++;
    end
    $fclose(fd);
    @(negedge clk);
    enc_valid = 0;
    repeat (5) @(negedge clk);
    if (sent.size() != 0 || coded.size() != 0 || stream_count < 536) begin
      $display("FAIL stream: %0d symbols, %0d unchecked", stream_count, sent.size() + coded.size());
      errors++;
    end

    // EVERY CODE FROM BOTH DISPARITIES
    fd = $fopen({dir, "/codes.txt"}, "r");
    if (fd == 0) $fatal(1, "FAIL code8b10b_tb: missing codes.txt");
    while ($fscanf(fd, "%h %d %d %d %h %d", code_value, rd_value, code_err, disp_err,
                   byte_value, k_value) == 6) begin
      @(negedge clk);
      check_rst = 1;
      @(negedge clk);
      check_rst = 0;
      if (rd_value == 1) begin
        chk_in_valid = 1;
        chk_in_code = 10'h17C;            // K28.5 from negative disparity leaves it positive
        @(negedge clk);
      end
      chk_in_valid = 1;
      chk_in_code = 10'(code_value);
      @(negedge clk);
      chk_in_valid = 0;
      @(negedge clk);
      n = 0;
      while (!chk_valid && n < 4) begin @(negedge clk); n++; end
      if (rd_value == 1) @(negedge clk);
      if (chk_code_err !== code_err[0] || chk_disp_err !== disp_err[0]
          || (code_err == 0 && (chk_data !== 8'(byte_value) || chk_k !== k_value[0]))) begin
        $display("FAIL code %03h from rd %0d: code_err=%0d disp_err=%0d data=%02h k=%0d",
                 code_value, rd_value, chk_code_err, chk_disp_err, chk_data, chk_k);
        errors++;
      end
      code_count++;
    end
    $fclose(fd);
    if (code_count != 2048) begin
      $display("FAIL codes: %0d read", code_count);
      errors++;
    end

    $display("%0d symbols streamed, %0d codes classified", stream_count, code_count);
    if (errors != 0) $fatal(1, "FAIL code8b10b_tb: %0d errors", errors);
    $display("PASS code8b10b_tb");
    $finish;
  end

endmodule

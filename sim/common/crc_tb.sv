module crc_tb;

  logic clk = 0, rst = 1;
  always #5 clk = ~clk;

  logic        c8_clear = 0, c8_en = 0;
  logic [7:0]  c8_data = '0, c8_crc;
  logic        c32_clear = 0, c32_en = 0;
  logic [63:0] c32_data = '0;
  logic [3:0]  c32_bytes = '0;
  logic [31:0] c32_crc;

  crc8 u_crc8 (.clk, .rst, .clear(c8_clear), .en(c8_en), .data(c8_data), .crc(c8_crc));
  crc32 u_crc32 (.clk, .rst, .clear(c32_clear), .en(c32_en), .data(c32_data), .bytes(c32_bytes), .crc(c32_crc));

  int  errors = 0;
  bit  plant;
  byte message [$];

  task automatic read_message(int fd, output int length, output logic [31:0] expected);
    int value;
    void'($fscanf(fd, "%d %h", length, expected));
    message.delete();
    for (int i = 0; i < length; i++) begin
      void'($fscanf(fd, "%h", value));
      message.push_back(8'(value));
    end
  endtask

  task automatic run_crc8(input bit append, input logic [7:0] check, output logic [7:0] result);
    for (int i = 0; i < message.size() + (append ? 1 : 0); i++) begin
      @(negedge clk);
      c8_clear = (i == 0);
      c8_en = 1;
      c8_data = (i < message.size()) ? message[i] : check;
      if (plant && i == 3) c8_data ^= 8'h20;
    end
    @(negedge clk);
    c8_clear = 0;
    c8_en = 0;
    result = c8_crc;
  endtask

  initial begin
    string dir;
    int    fd, length, count8 = 0, count32 = 0;
    logic [31:0] expected;
    logic [7:0]  result8, residue;

    plant = $test$plusargs("plant");
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "FAIL crc_tb: no +vectors");
    repeat (2) @(negedge clk);
    rst = 0;

    // CRC-8, then the same message followed by its CRC leaves zero
    fd = $fopen({dir, "/crc8.txt"}, "r");
    if (fd == 0) $fatal(1, "FAIL crc_tb: missing crc8.txt");
    while (!$feof(fd)) begin
      read_message(fd, length, expected);
      if (length == 0) break;
      run_crc8(0, 8'h00, result8);
      if (result8 !== expected[7:0]) begin
        $display("FAIL crc8: length %0d gave %02h, expected %02h", length, result8, expected[7:0]);
        errors++;
      end
      run_crc8(1, expected[7:0], residue);
      if (residue !== 8'h00) begin
        $display("FAIL crc8: residue %02h after the check byte", residue);
        errors++;
      end
      count8++;
      length = 0;
    end
    $fclose(fd);

    // CRC-32 in 64-bit words with a partial last word
    fd = $fopen({dir, "/crc32.txt"}, "r");
    if (fd == 0) $fatal(1, "FAIL crc_tb: missing crc32.txt");
    while (!$feof(fd)) begin
      read_message(fd, length, expected);
      if (length == 0) break;
      for (int i = 0; i < length; i += 8) begin
        @(negedge clk);
        c32_clear = (i == 0);
        c32_en = 1;
        c32_bytes = 4'((length - i >= 8) ? 8 : length - i);
        c32_data = '0;
        for (int j = 0; j < 8 && i + j < length; j++) c32_data[63-8*j -: 8] = message[i+j];
        if (plant && i == 0) c32_data[40] ^= 1'b1;
      end
      @(negedge clk);
      c32_clear = 0;
      c32_en = 0;
      if (c32_crc !== expected) begin
        $display("FAIL crc32: length %0d gave %08h, expected %08h", length, c32_crc, expected);
        errors++;
      end
      count32++;
      length = 0;
    end
    $fclose(fd);

    if (count8 < 200 || count32 < 200) begin
      $display("FAIL crc_tb: only %0d and %0d messages", count8, count32);
      errors++;
    end
    $display("%0d CRC-8 and %0d CRC-32 messages", count8, count32);
    if (errors != 0) $fatal(1, "FAIL crc_tb: %0d errors", errors);
    $display("PASS crc_tb");
    $finish;
  end

endmodule

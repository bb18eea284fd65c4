// Needs tb_checks.svh, READ_TIMEOUT and the spy read port in the including module.
int read_timeouts = 0;

task automatic read_word(logic [13:0] address, output logic [31:0] data);
  int waited = 0;
  data = 'x;
  @(negedge clk);
  rd_valid = 1;
  rd_addr  = address;
  #0.1;
  while (!rd_ready && waited < READ_TIMEOUT) begin
    @(negedge clk);
    #0.1;
    waited++;
  end
  if (!rd_ready) begin
    rd_valid = 0;
    fail($sformatf("read of offset 0x%h not taken in %0d clocks", address, READ_TIMEOUT));
    // A spy that never takes a read would run the bench for hours
    read_timeouts++;
    if (read_timeouts == 4) begin
      $display("FAIL %s: reads stopped after four time-outs", check_name);
      failed++;
      finish_run();
    end
    return;
  end
  @(negedge clk);
  rd_valid = 0;
  waited   = 0;
  while (!rd_rvalid && waited < 16) begin
    @(negedge clk);
    waited++;
  end
  if (!rd_rvalid) fail($sformatf("no read data for offset 0x%h in 16 clocks", address));
  else data = rd_rdata;
endtask

task automatic read_entry(int entry, output logic [127:0] word, output logic [3:0] entry_tag);
  logic [31:0] data;
  for (int k = 0; k < 4; k++) begin
    read_word(14'(8 * entry + k), data);
    word[127 - 32 * k -: 32] = data;
  end
  read_word(14'(8 * entry + 4), data);
  entry_tag = data[3:0];
endtask

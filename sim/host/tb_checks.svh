// The including module declares BENCH, the name in its closing PASS or FAIL line.
string check_name = "";
int    faults = 0;
int    checks = 0;
int    failed = 0;

task automatic start_check(string name);
  check_name = name;
  faults     = 0;
endtask

task automatic fail(string what);
  if (faults < 4) $display("FAIL %s: %s", check_name, what);
  faults++;
endtask

task automatic end_check(string summary);
  checks++;
  if (faults == 0) $display("PASS %s: %s", check_name, summary);
  else begin
    if (faults == 1) $display("FAIL %s: 1 fault", check_name);
    else $display("FAIL %s: %0d faults", check_name, faults);
    failed++;
  end
endtask

task automatic finish_run();
  if (failed == 0) begin
    $display("PASS %s", BENCH);
    $finish;
  end else begin
    $display("FAIL %s: %0d of %0d checks failed", BENCH, failed, checks);
    $fatal(1, "%s: %0d checks failed", BENCH, failed);
  end
endtask

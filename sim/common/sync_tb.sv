// Pulse and handshake synchronizers under resets of one side alone, with each clock the faster.
`timescale 1ns/1ps
module sync_bench #(
  parameter real   SRC_HALF = 4.0,
  parameter real   DST_HALF = 5.2083,
  parameter string NAME     = ""
) (
  output bit done,
  output int errors
);

  // CLOCKS AND RESETS
  logic src_clk = 0, dst_clk = 0;
  logic src_rst = 1, dst_rst = 1;

  always #(SRC_HALF) src_clk = ~src_clk;
  always #(DST_HALF) dst_clk = ~dst_clk;

  // DEVICES
  logic        src_pulse = 0, dst_pulse;
  logic        src_valid = 0, src_ready, dst_valid, dst_ready = 0;
  logic [15:0] src_data = '0, dst_data;

  sync_pulse u_pulse (.src_clk, .src_pulse, .dst_clk, .dst_rst, .dst_pulse);

  sync_handshake #(.WIDTH(16)) u_handshake (
    .src_clk, .src_rst, .src_valid, .src_ready, .src_data,
    .dst_clk, .dst_rst, .dst_valid, .dst_ready, .dst_data
  );

  task automatic fail(string what);
    $display("FAIL %s %0t: %s", NAME, $time, what);
    errors++;
  endtask

  // PULSES
  int pulses_sent = 0;
  int pulses_seen = 0;

  always @(posedge dst_clk) if (dst_pulse) pulses_seen++;

  // One pulse, then enough time for it to cross before the next
  task automatic send_pulse();
    @(negedge src_clk);
    if (src_rst) return;
    src_pulse = 1;
    pulses_sent++;
    @(negedge src_clk);
    src_pulse = 0;
    #(16 * (SRC_HALF + DST_HALF));
  endtask

  // HANDSHAKE
  // Values are sent in rising order from 0x0100, so a value that was never sent, a repeat or a
  // reordering shows at once. Both sides drive on the falling edge and take on the rising edge,
  // where the cell's flops have not yet moved.
  bit          offering = 0;
  bit          random_ready = 0;
  logic [15:0] next_value = 16'h0100;
  logic [15:0] last_accepted = 16'h00FF;
  logic [15:0] last_taken = 16'h00FF;
  int          taken = 0;

  always @(posedge src_clk)
    if (src_valid && src_ready) begin
      last_accepted = src_data;
      next_value++;
    end

  always @(negedge src_clk) begin
    src_valid = offering && $urandom_range(3) != 0;
    src_data  = next_value;
  end

  always @(posedge dst_clk)
    if (dst_valid && dst_ready) begin
      if (dst_data <= last_taken || dst_data > last_accepted)
        fail($sformatf("value %04x taken after %04x, last accepted %04x", dst_data, last_taken, last_accepted));
      last_taken = dst_data;
      taken++;
    end

  always @(negedge dst_clk) dst_ready = !random_ready || $urandom_range(2) != 0;

  // Offers until exactly count values have been accepted
  task automatic transfer(int count);
    logic [15:0] target = last_accepted + 16'(count);
    offering = 1;
    while (last_accepted != target) @(negedge src_clk);
    offering = 0;
  endtask

  // PORTS IN RESET
  // Once the other side's reset has had time to cross, neither port may move
  bit src_closed = 0;
  bit dst_closed = 0;

  always @(negedge src_clk) if (src_closed && src_ready) fail("source ready while the destination is in reset");
  always @(negedge dst_clk) if (dst_closed && dst_valid) fail("destination valid while the source is in reset");

  // Asserted off the clock edges and released just after an edge of the side's own clock,
  // as rst_sync does
  task automatic reset_side(bit source, bit destination, int clocks);
    #(0.37 * SRC_HALF);
    if (source) src_rst = 1;
    if (destination) dst_rst = 1;
    #(8 * (SRC_HALF + DST_HALF));
    src_closed = destination;
    dst_closed = source;
    #(2 * clocks * (SRC_HALF + DST_HALF));
    src_closed = 0;
    dst_closed = 0;
    fork
      if (source) begin @(posedge src_clk); #0.1; src_rst = 0; end
      if (destination) begin @(posedge dst_clk); #0.1; dst_rst = 0; end
    join
  endtask

  task automatic settle();
    #(40 * (SRC_HALF + DST_HALF));
  endtask

  task automatic check_quiet(string where);
    if (pulses_seen != pulses_sent) fail($sformatf("%s: %0d pulses seen, %0d sent", where, pulses_seen, pulses_sent));
    if (last_taken != last_accepted)
      fail($sformatf("%s: last value taken %04x, last accepted %04x", where, last_taken, last_accepted));
  endtask

  // SEQUENCE
  bit plant;

  initial begin
    errors = 0;
    plant = $test$plusargs("plant");
    #(10 * (SRC_HALF + DST_HALF));
    fork
      begin @(posedge src_clk); #0.1; src_rst = 0; end
      begin @(posedge dst_clk); #0.1; dst_rst = 0; end
    join
    settle();

    // One transfer and one pulse before each reset, so the toggles meet every reset at both values
    for (int round = 0; round < 12; round++) begin
      automatic int  side = (round / 2) % 3;
      automatic bit  source = side != 1;
      automatic bit  destination = side != 0;
      automatic string where = $sformatf("round %0d, reset of ", round);
      if (side == 0) where = {where, "the source"};
      else if (side == 1) where = {where, "the destination"};
      else where = {where, "both sides"};
      send_pulse();
      if (plant && round == 3) pulses_sent--;
      transfer(1);
      settle();
      check_quiet({where, ", before"});
      reset_side(source, destination, round < 6 ? 4 : 20);
      settle();
      check_quiet({where, ", after"});
    end

    // Resets in mid-traffic may drop what is in flight, but never add or repeat
    random_ready = 1;
    for (int round = 0; round < 12; round++) begin
      automatic int side = round % 3;
      automatic int taken_before;
      offering = 1;
      fork
        begin
          #($urandom_range(200, 20) * 1.0);
          reset_side(side != 1, side != 0, $urandom_range(12, 3));
        end
        repeat (6) send_pulse();
      join
      offering = 0;
      settle();
      if (pulses_seen > pulses_sent)
        fail($sformatf("mid-traffic round %0d: %0d pulses seen, %0d sent", round, pulses_seen, pulses_sent));
      pulses_seen = pulses_sent;
      taken_before = taken;
      send_pulse();
      transfer(3);
      settle();
      check_quiet($sformatf("mid-traffic round %0d, after", round));
      if (taken - taken_before != 3) fail($sformatf("mid-traffic round %0d: %0d values after the reset", round,
                                                    taken - taken_before));
    end

    $display("%s: %0d pulses, %0d values taken", NAME, pulses_sent, taken);
    done = 1;
  end

endmodule

module sync_tb;

  bit done_fast_source, done_fast_destination;
  int errors_fast_source, errors_fast_destination;

  sync_bench #(.SRC_HALF(4.0), .DST_HALF(5.2083), .NAME("fast source")) u_fast_source (
    .done(done_fast_source), .errors(errors_fast_source)
  );

  sync_bench #(.SRC_HALF(5.2083), .DST_HALF(3.5714), .NAME("fast destination")) u_fast_destination (
    .done(done_fast_destination), .errors(errors_fast_destination)
  );

  initial begin
    wait (done_fast_source && done_fast_destination);
    if (errors_fast_source + errors_fast_destination == 0) $display("PASS sync_tb");
    else $display("sync_tb: %0d failures", errors_fast_source + errors_fast_destination);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout: testbench did not finish");
    $finish;
  end

endmodule

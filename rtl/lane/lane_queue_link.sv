// Link state of one domain and its acknowledge from the other domain.
module lane_queue_link #(
  parameter int SETTLE = 4
) (
  input  logic own_clk,
  input  logic own_rst,
  output logic own_up,          // own side may use the crossing
  input  logic peer_clk,
  output logic peer_sees_up     // peer side view, low also while it must hold its flush
);

  // The state walks a 2-bit Gray count, 00 and 11 down, 01 and 10 up, so the peer
  // never misses a down phase however short the reset. State and acknowledge have
  // no reset and start from their power-up values.

  /* verilator lint_off PROCASSINIT */
  logic [1:0] state = 2'b00;
  logic [1:0] ack = 2'b11;
  /* verilator lint_on PROCASSINIT */
  (* ASYNC_REG = "TRUE" *) logic [1:0] ack_meta, ack_sync;
  (* ASYNC_REG = "TRUE" *) logic [1:0] state_meta, state_sync;
  logic [$clog2(SETTLE+1)-1:0] settle;

  function automatic logic is_up(logic [1:0] code);
    return code[1] ^ code[0];
  endfunction

  function automatic logic [1:0] gray_next(logic [1:0] code);
    return {code[0], ~code[1]};
  endfunction

  // OWN SIDE
  always_ff @(posedge own_clk) begin
    ack_meta <= ack;
    ack_sync <= ack_meta;
  end

  // Hold the up step for a few clocks after the acknowledge, because the peer's
  // flushed pointers cross on their own synchronizers and may land a clock later.
  always_ff @(posedge own_clk) begin
    if (own_rst) begin
      settle <= '0;
      if (is_up(state)) state <= gray_next(state);
    end else if (!is_up(state) && ack_sync == state) begin
      if (settle == SETTLE[$bits(settle)-1:0]) begin
        state <= gray_next(state);
        settle <= '0;
      end else begin
        settle <= settle + 1'b1;
      end
    end else begin
      settle <= '0;
    end
  end

  assign own_up = is_up(state) && !own_rst;

  // PEER SIDE

  always_ff @(posedge peer_clk) begin
    state_meta <= state;
    state_sync <= state_meta;
    if (!is_up(state_sync) && state_sync != ack) ack <= state_sync;
  end

  assign peer_sees_up = is_up(state_sync);

endmodule

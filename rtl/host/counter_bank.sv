// Saturating counters of the register file, low bits in flip-flops and high bits in distributed RAM.
module counter_bank
  import host_pkg::*;
#(
  parameter int COUNTERS = EVENT_COUNTERS + ETH_COUNTERS + TMR_UNITS,
  parameter int WIDE     = EVENT_COUNTERS     // counters 0 to WIDE - 1 are 32 bits, the rest 16
) (
  input  logic                        clk,      // core_clk
  input  logic                        rst,
  input  logic [COUNTERS-1:0]         pulse,
  input  logic                        host,     // access in this clock: read, and clear if write
  input  logic                        write,
  input  logic [$clog2(COUNTERS)-1:0] index,
  input  logic [COUNTERS-1:0]         selected, // index as one-hot
  output logic [31:0]                 value
);

  localparam int INDEX_W = $clog2(COUNTERS);
  localparam int LOW_W   = 6;
  localparam int HIGH_W  = 32 - LOW_W;
  localparam int SHORT_W = 16 - LOW_W;

  // Every counter is visited once in COUNTERS clocks, plus one clock per host access. The low
  // bits must not wrap twice between visits, so 2^LOW_W must exceed that round with margin. The
  // scan number and its one-hot ring stay in step only for a power of two.
  if (COUNTERS != 2 ** INDEX_W || 2 * COUNTERS > 2 ** LOW_W) begin : gen_size_check
    $error("counter_bank: %0d counters do not suit the scan or the low bits", COUNTERS);
  end

  // LOW BITS
  // The low bits step through a 64-state feedback shift sequence instead of counting in binary,
  // which costs a LUT or two per counter in place of a carry chain. The one counter being read is
  // turned back into binary through a table. The whole bank is reset synchronously, so the reset
  // and the host's clear share the flip-flops' set/reset input.
  typedef logic [LOW_W-1:0] low_table_t [2 ** LOW_W];

  function automatic logic [LOW_W-1:0] low_step(logic [LOW_W-1:0] low_state);
    return {low_state[4:0], low_state[5] ^ low_state[4] ^ (low_state[4:0] == '0)};
  endfunction

  function automatic low_table_t low_table();
    low_table_t table_value;
    logic [LOW_W-1:0] low_state = '0;
    for (int i = 0; i < 2 ** LOW_W; i++) begin
      table_value[low_state] = LOW_W'(i);
      low_state = low_step(low_state);
    end
    return table_value;
  endfunction

  localparam logic [LOW_W-1:0] LOW_LAST   = 6'b100000;     // state after 63 steps from zero
  localparam low_table_t       LOW_BINARY = low_table();

  logic [COUNTERS-1:0][LOW_W-1:0] low;
  logic [COUNTERS-1:0]            low_last;
  logic [COUNTERS-1:0]            pending;     // low bits wrapped, high bits not yet advanced
  logic [COUNTERS-1:0]            full;        // high bits at their limit
  logic [COUNTERS-1:0]            count;
  logic [COUNTERS-1:0]            clear;

  always_comb
    for (int i = 0; i < COUNTERS; i++) begin
      low_last[i] = low[i] == LOW_LAST;
      count[i]    = pulse[i] && !(full[i] && low_last[i]);
      clear[i]    = host && write && selected[i];
    end

  always_ff @(posedge clk)
    for (int i = 0; i < COUNTERS; i++)
      if (rst || clear[i]) low[i] <= '0;
      else if (count[i]) low[i] <= low_step(low[i]);

  // HIGH BITS
  // The scan position is kept both as a number for the RAM and as a one-hot ring for the flags
  logic [HIGH_W-1:0]   high [COUNTERS];
  logic [INDEX_W-1:0]  scan;
  logic [COUNTERS-1:0] scan_ring;
  logic                sweep;                  // first round after reset, writing zeros
  logic [INDEX_W-1:0]  address;
  logic                carry;
  logic [HIGH_W-1:0]   stored;
  logic [HIGH_W-1:0]   sum;
  logic                short_counter;
  logic                at_limit;
  logic                service;

  assign address       = host ? index : scan;
  assign carry         = host ? |(pending & selected) : |(pending & scan_ring);
  assign stored        = sweep && address >= scan ? '0 : high[address];
  assign sum           = stored + HIGH_W'(carry);
  assign short_counter = address >= INDEX_W'(WIDE);
  assign at_limit      = short_counter ? &sum[SHORT_W-1:0] : &sum;
  assign service       = !host && (carry || sweep);

  always_ff @(posedge clk)
    if (host && write) high[index] <= '0;
    else if (service) high[scan] <= sum;

  always_ff @(posedge clk)
    if (rst) begin
      scan      <= '0;
      scan_ring <= COUNTERS'(1);
      sweep     <= 1'b1;
      pending   <= '0;
      full      <= '0;
    end else begin
      if (!host) begin
        scan      <= scan + 1'b1;
        scan_ring <= {scan_ring[COUNTERS-2:0], scan_ring[COUNTERS-1]};
        if (&scan) sweep <= 1'b0;
      end
      for (int i = 0; i < COUNTERS; i++)
        if (clear[i]) begin
          pending[i] <= 1'b0;
          full[i]    <= 1'b0;
        end else begin
          if (service && scan_ring[i]) pending[i] <= 1'b0;
          if (count[i] && low_last[i]) pending[i] <= 1'b1;
          if (service && scan_ring[i] && at_limit) full[i] <= 1'b1;
        end
    end

  // READ
  logic [LOW_W-1:0] low_state;
  logic [LOW_W-1:0] low_value;

  always_comb
    for (int b = 0; b < LOW_W; b++) begin
      logic [COUNTERS-1:0] terms;
      for (int i = 0; i < COUNTERS; i++) terms[i] = selected[i] & low[i][b];
      low_state[b] = |terms;
    end

  assign low_value = LOW_BINARY[low_state];
  assign value     = short_counter ? {16'd0, sum[SHORT_W-1:0], low_value} : {sum, low_value};

endmodule

// Upset counters and the double-error log of every SECDED RAM in the design.
module ecc_monitor
  import host_pkg::*;
(
  input  logic                                  clk,          // core_clk
  input  logic                                  rst,

  // One report port per RAM source, see the identifier table
  input  logic [ECC_SOURCES-1:0]                single,
  input  logic [ECC_SOURCES-1:0]                double,
  input  logic [ECC_SOURCES-1:0][3:0]           ram,
  input  logic [ECC_SOURCES-1:0][ECC_ADDR_W-1:0] addr,

  input  logic                                  clear_single,
  input  logic                                  clear_double,
  input  logic                                  clear_lost,
  output logic [31:0]                           single_count,
  output logic [31:0]                           double_count,
  output logic [15:0]                           lost_count,
  input  logic [$clog2(ECC_LOG)-1:0]            log_index,
  output logic [31:0]                           log_entry
);

  localparam int SOURCE_W = $clog2(ECC_SOURCES);
  localparam int LOG_W    = $clog2(ECC_LOG);

  // PENDING REPORTS
  // Each source keeps one report until the log takes it, so simultaneous errors are all logged
  logic [ECC_SOURCES-1:0]                 pending;
  logic [ECC_SOURCES-1:0][3:0]            pending_ram;
  logic [ECC_SOURCES-1:0][ECC_ADDR_W-1:0] pending_addr;
  logic [ECC_SOURCES-1:0]                 grant;          // lowest pending source, one-hot
  logic                                   any;
  logic [SOURCE_W-1:0]                    pick;
  logic [3:0]                             pick_ram;
  logic [ECC_ADDR_W-1:0]                  pick_addr;
  logic [ECC_SOURCES-1:0]                 overrun;
  logic [ECC_SOURCES-1:0]                 pending_next;
  logic [ECC_SOURCES-1:0]                 grant_next;

  // The grant is registered beside the pending flags, so the report multiplexer is driven from
  // flip-flops and stays a plain AND-OR.
  always_comb begin
    pending_next = (pending & ~grant) | double;
    grant_next   = '0;
    for (int i = ECC_SOURCES - 1; i >= 0; i--)
      if (pending_next[i]) grant_next = ECC_SOURCES'(1) << i;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending <= '0;
      grant   <= '0;
    end else begin
      pending <= pending_next;
      grant   <= grant_next;
    end

  assign any     = |grant;
  assign overrun = double & pending & ~grant;

  // REPORT MULTIPLEXER
  // Written as AND terms and an OR reduction per bit, which maps to about half the LUTs of an
  // indexed or chained multiplexer.
  always_comb begin
    for (int b = 0; b < SOURCE_W; b++) begin
      logic [ECC_SOURCES-1:0] terms;
      for (int i = 0; i < ECC_SOURCES; i++) terms[i] = grant[i] & i[b];
      pick[b] = |terms;
    end
    for (int b = 0; b < 4; b++) begin
      logic [ECC_SOURCES-1:0] terms;
      for (int i = 0; i < ECC_SOURCES; i++) terms[i] = grant[i] & pending_ram[i][b];
      pick_ram[b] = |terms;
    end
    for (int b = 0; b < ECC_ADDR_W; b++) begin
      logic [ECC_SOURCES-1:0] terms;
      for (int i = 0; i < ECC_SOURCES; i++) terms[i] = grant[i] & pending_addr[i][b];
      pick_addr[b] = |terms;
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < ECC_SOURCES; i++)
      if (double[i] && (!pending[i] || grant[i])) begin
        pending_ram[i]  <= ram[i];
        pending_addr[i] <= addr[i];
      end

  // LOG
  // A ring read by address. The error counted as number n (from zero) goes to entry n modulo 16.
  // The entries sit in distributed RAM, which has no reset, so a flag per entry tells a written
  // entry from one left over from before the reset.
  logic [LOG_W-1:0]   write_index;
  logic [ECC_LOG-1:0] written;
  logic [23:0]        stored [ECC_LOG];
  logic [23:0]        entry;

  assign write_index = double_count[LOG_W-1:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) written <= '0;
    else if (clear_double) written <= '0;
    else if (any) written[write_index] <= 1'b1;

  always_ff @(posedge clk)
    if (any) stored[write_index] <= {double_count[6:4], pick, pick_ram, pick_addr};

  assign entry     = stored[log_index];
  assign log_entry = written[log_index] ? {1'b1, entry[23:21], 3'd0, entry[20:12], 4'd0, entry[11:0]} : '0;

  // COUNTERS
  // Reset synchronously, so the reset and the clear share the flip-flops' set/reset input
  always_ff @(posedge clk) begin
    if (rst || clear_single) single_count <= '0;
    else if (|single && single_count != '1) single_count <= single_count + 32'd1;

    if (rst || clear_double) double_count <= '0;
    else if (any && double_count != '1) double_count <= double_count + 32'd1;

    if (rst || clear_lost) lost_count <= '0;
    else if (|overrun && lost_count != '1) lost_count <= lost_count + 16'd1;
  end

endmodule

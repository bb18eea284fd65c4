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
  output logic [ECC_LOG-1:0][31:0]              log
);

  localparam int SOURCE_W = $clog2(ECC_SOURCES);
  localparam int LOG_W    = $clog2(ECC_LOG);

  // PENDING REPORTS
  // Each source keeps one report until the log takes it, so simultaneous errors are all logged
  logic [ECC_SOURCES-1:0]                 pending;
  logic [ECC_SOURCES-1:0][3:0]            pending_ram;
  logic [ECC_SOURCES-1:0][ECC_ADDR_W-1:0] pending_addr;
  logic [SOURCE_W-1:0]                    pick;
  logic                                   any;
  logic [ECC_SOURCES-1:0]                 overrun;

  always_comb begin
    pick = '0;
    any  = 1'b0;
    for (int i = ECC_SOURCES - 1; i >= 0; i--)
      if (pending[i]) begin
        pick = SOURCE_W'(i);
        any  = 1'b1;
      end
  end

  assign overrun = double & pending & ~(any ? (ECC_SOURCES'(1) << pick) : '0);

  always_ff @(posedge clk or posedge rst)
    if (rst) pending <= '0;
    else pending <= (pending & ~(any ? (ECC_SOURCES'(1) << pick) : '0)) | double;

  always_ff @(posedge clk)
    for (int i = 0; i < ECC_SOURCES; i++)
      if (double[i] && (!pending[i] || (any && pick == SOURCE_W'(i)))) begin
        pending_ram[i]  <= ram[i];
        pending_addr[i] <= addr[i];
      end

  // LOG
  // A ring read by address. The error counted as number n (from zero) goes to entry n modulo 16.
  logic [LOG_W-1:0] write_index;
  logic [8:0]       identifier;

  assign write_index = double_count[LOG_W-1:0];
  assign identifier  = {pick, pending_ram[pick]};

  always_ff @(posedge clk or posedge rst)
    if (rst) log <= '0;
    else if (any) log[write_index] <= {1'b1, double_count[6:4], 3'd0, identifier, 4'd0, pending_addr[pick]};

  // COUNTERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      single_count <= '0;
      double_count <= '0;
      lost_count   <= '0;
    end else begin
      if (clear_single) single_count <= '0;
      else if (|single && single_count != '1) single_count <= single_count + 32'd1;

      if (clear_double) double_count <= '0;
      else if (any && double_count != '1) double_count <= double_count + 32'd1;

      if (clear_lost) lost_count <= '0;
      else if (|overrun && lost_count != '1) lost_count <= lost_count + 16'd1;
    end

endmodule

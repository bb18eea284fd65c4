// One copy of the ref_clk reset state: power-on count and a lock filter per PLL.
module reset_copy #(
  parameter int PLLS = 3,
  parameter int POWER_ON_CYCLES = 16,
  parameter int LOCK_CYCLES = 256,
  parameter int CORE_PLL = 1
) (
  input  logic            ref_clk,
  input  logic [PLLS-1:0] pll_locked,   // asynchronous
  input  logic            full_reset,   // asynchronous
  output logic            ref_rst,
  output logic [PLLS-1:0] pll_hold,
  output logic            regs_hold
);

  localparam int PowerWidth = $clog2(POWER_ON_CYCLES + 1);
  localparam int LockWidth = $clog2(LOCK_CYCLES + 1);

  // POWER-ON COUNT
  // The counter relies on its configuration value of zero, as the device has no reset pin
  /* verilator lint_off PROCASSINIT */
  logic [PowerWidth-1:0] power_count = '0;
  logic [PLLS-1:0] hold = '1;
  logic regs = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ref_clk) begin
    if (power_count != PowerWidth'(POWER_ON_CYCLES)) power_count <= power_count + 1'b1;
  end

  assign ref_rst = power_count != PowerWidth'(POWER_ON_CYCLES);

  // FULL RESET REQUEST
  (* async_reg = "true" *) logic [1:0] full_sync;

  always_ff @(posedge ref_clk) full_sync <= {full_sync[0], full_reset};

  // REGISTER FILE HOLD
  // Released at the first steady lock of the core PLL and set again only by power-up or a full
  // reset, so a later loss of lock leaves the registers as the host wrote them.
  assign regs_hold = regs;

  always_ff @(posedge ref_clk) begin
    if (ref_rst || full_sync[1]) regs <= 1'b1;
    else if (!hold[CORE_PLL])    regs <= 1'b0;
  end

  // LOCK FILTERS
  assign pll_hold = hold;

  for (genvar pll = 0; pll < PLLS; pll++) begin : gen_pll
    logic [1:0] lock_sync;
    logic [LockWidth-1:0] steady;

    always_ff @(posedge ref_clk or negedge pll_locked[pll]) begin
      if (!pll_locked[pll]) lock_sync <= 2'b00;
      else                  lock_sync <= {lock_sync[0], 1'b1};
    end

    always_ff @(posedge ref_clk) begin
      if (ref_rst || full_sync[1] || !lock_sync[1]) steady <= '0;
      else if (steady != LockWidth'(LOCK_CYCLES))   steady <= steady + 1'b1;
    end

    always_ff @(posedge ref_clk) begin
      hold[pll] <= ref_rst || steady != LockWidth'(LOCK_CYCLES);
    end
  end

endmodule

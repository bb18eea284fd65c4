// Triplicated power-on reset of the ref_clk domain and per-PLL hold requests until lock is steady.
module reset_ctrl #(
  parameter int PLLS = 3,
  parameter int POWER_ON_CYCLES = 16,
  parameter int LOCK_CYCLES = 256,    // ref_clk cycles of steady lock before release, 6.4 us
  parameter int CORE_PLL = 1          // PLL whose first lock releases the register file
) (
  input  logic                 ref_clk,
  input  logic [PLLS-1:0]      pll_locked,    // asynchronous
  input  logic                 full_reset,    // asynchronous request from the register file
  output logic                 ref_rst,       // voted, for the untriplicated ref_clk logic
  output logic [PLLS-1:0][2:0] pll_hold,      // one copy per reset synchronizer copy
  output logic [2:0]           regs_hold      // register file, one copy per synchronizer copy
);

  logic [2:0]            ref_rst_copy;
  logic [2:0][PLLS-1:0]  hold_copy;
  logic                  unused_mismatch;

  // COPIES
  // Kept apart so that synthesis cannot merge them, which would let one upset reset every copy
  for (genvar copy = 0; copy < 3; copy++) begin : gen_copy
    (* keep_hierarchy *)
    reset_copy #(
      .PLLS(PLLS), .POWER_ON_CYCLES(POWER_ON_CYCLES), .LOCK_CYCLES(LOCK_CYCLES),
      .CORE_PLL(CORE_PLL)
    ) state (
      .ref_clk, .pll_locked, .full_reset, .ref_rst(ref_rst_copy[copy]),
      .pll_hold(hold_copy[copy]), .regs_hold(regs_hold[copy])
    );
  end

  for (genvar pll = 0; pll < PLLS; pll++) begin : gen_hold
    for (genvar copy = 0; copy < 3; copy++) begin : gen_copy
      assign pll_hold[pll][copy] = hold_copy[copy][pll];
    end
  end

  // VOTE
  tmr_vote #(.WIDTH(1)) vote (
    .a(ref_rst_copy[0]), .b(ref_rst_copy[1]), .c(ref_rst_copy[2]),
    .q(ref_rst), .mismatch(unused_mismatch)
  );

endmodule

// Behavioural model of the ECP5 PLL with static dividers and phases, for simulation only.
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  // Accepted but not modelled
  /* verilator lint_off UNUSEDPARAM */
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic CLKI,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic RST,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
  timeunit 1ps;
  timeprecision 1ps;

  // Every delay below is computed from the measured reference and is never zero while running
  /* verilator lint_off ZERODLY */

  // Not modelled: CLKFB (the feedback is taken as ideal), dynamic phase steps, standby, the
  // ENCLKx gates and the trim delays. Lock follows a fixed number of steady PFD cycles, 32 unless
  // +pll_lock_pfd=<n> is given, far shorter than the silicon's lock time.

  function automatic int divider(int index);
    case (index)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic bit enabled(int index);
    case (index)
      0: return CLKOP_ENABLE == "ENABLED";
      1: return CLKOS_ENABLE == "ENABLED";
      2: return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // Output phase in eighths of a VCO period. A CPHASE of DIV - 1 is zero phase.
  function automatic longint phase_eighths(int index);
    int coarse;
    int fine;
    case (index)
      0: begin coarse = CLKOP_CPHASE;  fine = CLKOP_FPHASE;  end
      1: begin coarse = CLKOS_CPHASE;  fine = CLKOS_FPHASE;  end
      2: begin coarse = CLKOS2_CPHASE; fine = CLKOS2_FPHASE; end
      default: begin coarse = CLKOS3_CPHASE; fine = CLKOS3_FPHASE; end
    endcase
    return (longint'(coarse) - longint'(divider(index)) + 1) * 8 + longint'(fine);
  endfunction

  /* verilator lint_off WIDTHEXPAND */
  localparam int FeedbackIndex = FEEDBK_PATH == "CLKOS" ? 1
                               : FEEDBK_PATH == "CLKOS2" ? 2
                               : FEEDBK_PATH == "CLKOS3" ? 3
                               : 0;
  /* verilator lint_on WIDTHEXPAND */
  localparam int VcoPerPfd = CLKFB_DIV * divider(FeedbackIndex);

  logic [3:0] clocks;
  bit running;
  bit locked;
  int lock_pfd;
  int steady;
  int reference_edges;
  realtime last_pfd;
  realtime pfd_period;
  realtime vco_period;
  realtime anchor_time;
  longint anchor_count;   // VCO eighths elapsed at anchor_time
  realtime measured;

  initial begin
    clocks = '0;
    running = 1'b0;
    locked = 1'b0;
    lock_pfd = 32;
    steady = 0;
    reference_edges = 0;
    last_pfd = 0;
    pfd_period = 0;
    vco_period = 0;
    anchor_time = 0;
    anchor_count = 0;
    measured = 0;
    void'($value$plusargs("pll_lock_pfd=%d", lock_pfd));
  end

  task check_ranges();
    real vco_mhz;
    real pfd_mhz;
    vco_mhz = 1.0e6 / vco_period;
    pfd_mhz = 1.0e6 / pfd_period;
    if (vco_mhz < 400.0 || vco_mhz > 800.0) $error("EHXPLLL model: VCO %0.1f MHz outside 400 to 800 MHz", vco_mhz);
    if (pfd_mhz < 3.125 || pfd_mhz > 400.0) $error("EHXPLLL model: PFD %0.3f MHz outside 3.125 to 400 MHz", pfd_mhz);
  endtask

  // REFERENCE AND LOCK
  // Every CLKI_DIV reference edges is one PFD edge, which re-anchors the VCO so that the feedback
  // output stays phase-locked to CLKI while the reference drifts. The state is updated with
  // blocking assignments, so the output processes see it within the same time step.
  /* verilator lint_off BLKSEQ */
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      running = 1'b0;
      locked = 1'b0;
      steady = 0;
      reference_edges = 0;
      last_pfd = 0;
    end else begin
      reference_edges = reference_edges + 1;
      if (reference_edges % CLKI_DIV == 0) begin
        if (last_pfd > 0) begin
          measured = $realtime - last_pfd;
          if (pfd_period > 0 && (measured > pfd_period * 1.01 || measured < pfd_period * 0.99)) begin
            steady = 0;
            locked = 1'b0;
          end
          pfd_period = measured;
          vco_period = measured / VcoPerPfd;
          if (running) anchor_count = anchor_count + longint'(VcoPerPfd) * 8;
          else anchor_count = 0;
          anchor_time = $realtime;
          if (!running) check_ranges();
          running = 1'b1;
          if (steady < lock_pfd) steady = steady + 1;
          else locked = 1'b1;
        end
        last_pfd = $realtime;
      end
    end
  end
  /* verilator lint_on BLKSEQ */

  // A reference that stops for more than two PFD periods stops the outputs and drops LOCK
  always begin
    if (!running) @(posedge running);
    #(pfd_period);
    if ($realtime - last_pfd > 2.5 * pfd_period) begin
      running = 1'b0;
      locked = 1'b0;
      steady = 0;
      last_pfd = 0;
    end
  end

  // OUTPUTS
  // Output k rises at VCO eighth counts phase + 8 * DIV * j, relative to the feedback output,
  // which rises on the PFD edge.
  for (genvar index = 0; index < 4; index++) begin : gen_output
    localparam longint HalfPeriod = longint'(divider(index)) * 4;
    localparam longint Offset = phase_eighths(index) - phase_eighths(FeedbackIndex);
    longint next_toggle;
    longint now_count;
    realtime toggle_time;

    initial next_toggle = 0;

    always begin
      if (!enabled(index)) begin
        @(posedge RST);
      end else if (!running) begin
        clocks[index] = 1'b0;
        @(posedge running);
        now_count = anchor_count + longint'(($realtime - anchor_time) / vco_period * 8.0);
        next_toggle = Offset + ((now_count - Offset) / (2 * HalfPeriod) + 1) * 2 * HalfPeriod;
      end else begin
        toggle_time = anchor_time + real'(next_toggle - anchor_count) * vco_period / 8.0;
        if (toggle_time > $realtime) #(toggle_time - $realtime);
        if (running) begin
          clocks[index] = !clocks[index];
          next_toggle = next_toggle + HalfPeriod;
        end
      end
    end
  end

  /* verilator lint_on ZERODLY */

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = clocks;
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;
endmodule

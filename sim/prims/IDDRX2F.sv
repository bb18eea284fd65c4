// Behavioural model of the ECP5 1:4 input gearing cell, for simulation only.
module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"   // the models have no global set/reset
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ALIGNWD,   // not modelled, word slips come from the fabric gearbox
  /* verilator lint_on UNUSEDSIGNAL */
  output logic Q0,   // oldest bit of the word
  output logic Q1,
  output logic Q2,
  output logic Q3    // newest bit, sampled on the ECLK rising edge that starts SCLK's cycle
);
  timeunit 1ps;
  timeprecision 1ps;

  // Assumed sampling window around each ECLK edge. A D transition inside it gives a random bit,
  // so eye training sees errors at the eye edges. The hold check must finish before SCLK rises,
  // 100 ps after the ECLK edge in the CLKDIVF model.
  localparam realtime SetupTime = 60;
  localparam realtime HoldTime = 40;

  logic [3:0] samples;
  realtime last_change;
  realtime edge_time;

  initial begin
    samples = '0;
    last_change = 0;
    edge_time = 0;
    {Q3, Q2, Q1, Q0} = '0;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge D or negedge D) last_change = $realtime;

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      samples <= '0;
    end else begin
      edge_time = $realtime;
      if ($realtime - last_change < SetupTime) samples <= {1'($urandom), samples[3:1]};
      else                                     samples <= {D, samples[3:1]};
      #(HoldTime);
      if (last_change >= edge_time) samples[3] <= 1'($urandom);
    end
  end
  /* verilator lint_on BLKSEQ */

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q3, Q2, Q1, Q0} <= '0;
    else     {Q3, Q2, Q1, Q0} <= samples;
  end
endmodule

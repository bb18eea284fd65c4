// Start sequence that brings an edge clock, its CLKDIVF and the DDR cells up in a fixed phase.
module eclk_start #(
  parameter int SETTLE_CYCLES = 16   // ref_clk cycles between hold release and STOP
) (
  input  logic ref_clk,
  input  logic ref_rst,
  input  logic hold,            // asynchronous, high keeps the divider in reset
  output logic eclk_stop,       // to ECLKSYNCB.STOP
  output logic divider_reset,   // to CLKDIVF.RST and the RST of every DDR cell on this edge clock
  output logic ready            // the divided clock runs in phase
);

  typedef enum logic [2:0] {HOLDING, SETTLING, STOPPING, RELEASING, STARTING, READY} state_t;

  localparam int StepCycles = 4;
  localparam int CountWidth = $clog2(SETTLE_CYCLES + 1);

  logic [1:0] hold_sync;
  state_t state;
  logic [CountWidth-1:0] count;

  // HOLD SYNCHRONIZER
  always_ff @(posedge ref_clk or posedge hold) begin
    if (hold) hold_sync <= 2'b11;
    else      hold_sync <= {hold_sync[0], 1'b0};
  end

  // SEQUENCE
  // The divider reset is released while the edge clock is stopped, so that CLKDIVF and the
  // IDDRX2F/ODDRX2F word counters see the same first edge when STOP is released.
  always_ff @(posedge ref_clk) begin
    if (ref_rst || hold_sync[1]) begin
      state <= HOLDING;
      count <= '0;
    end else begin
      count <= count + 1'b1;
      case (state)
        HOLDING: begin
          state <= SETTLING;
          count <= '0;
        end
        SETTLING: if (count == CountWidth'(SETTLE_CYCLES - 1)) begin
          state <= STOPPING;
          count <= '0;
        end
        STOPPING: if (count == CountWidth'(StepCycles - 1)) begin
          state <= RELEASING;
          count <= '0;
        end
        RELEASING: if (count == CountWidth'(StepCycles - 1)) begin
          state <= STARTING;
          count <= '0;
        end
        STARTING: if (count == CountWidth'(StepCycles - 1)) begin
          state <= READY;
          count <= '0;
        end
        READY: count <= '0;
        default: state <= HOLDING;
      endcase
    end
  end

  // OUTPUT REGISTERS
  // Registered so that the asynchronous CLKDIVF reset never sees a decode glitch.
  always_ff @(posedge ref_clk) begin
    eclk_stop     <= state == STOPPING || state == RELEASING;
    divider_reset <= state == HOLDING || state == SETTLING || state == STOPPING || ref_rst || hold_sync[1];
    ready         <= state == READY && !hold_sync[1];
  end

endmodule

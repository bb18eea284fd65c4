// MDIO master for Clause 22 reads and writes, MDC at core_clk / 40.
module mdio_master (
  input  logic        clk,          // core_clk
  input  logic        rst,

  input  logic        start,
  /* verilator lint_off UNUSEDSIGNAL */ // bits 19:16 only make a repeated command a new value
  input  logic [31:0] command,      // op 31:30, PHY 29:25, register 24:20, data 15:0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int HALF = 20;     // core clocks per MDC half period, 2.4 MHz at 96 MHz

  logic [31:0] frame;        // sent after the 32 preamble bits
  logic [6:0]  bit_count;
  logic [5:0]  divider;
  logic        reading;
  logic        mdio_sync;

  sync_bit u_sync (.clk, .rst, .d(mdio_in), .q(mdio_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy        <= 1'b0;
      frame       <= '0;
      bit_count   <= '0;
      divider     <= '0;
      reading     <= 1'b0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
      read_data   <= '0;
    end else if (!busy) begin
      mdc <= 1'b0;
      mdio_enable <= 1'b0;
      if (start && command[31:30] inside {2'b01, 2'b10}) begin
        busy      <= 1'b1;
        reading   <= command[31];
        frame     <= {2'b01, command[31:30], command[29:20], 2'b10, command[15:0]};
        bit_count <= '0;
        divider   <= '0;
      end
    end else begin
      divider <= divider + 6'd1;

      // Data changes with MDC low, and is sampled by both ends as MDC rises
      if (divider == 6'd0) begin
        mdio_out    <= bit_count < 7'd32 || frame[31];
        mdio_enable <= !(reading && bit_count >= 7'd46);
      end

      if (divider == 6'(HALF - 1)) begin
        mdc <= 1'b1;
        if (reading && bit_count >= 7'd48) read_data <= {read_data[14:0], mdio_sync};
      end

      if (divider == 6'(2 * HALF - 1)) begin
        mdc       <= 1'b0;
        divider   <= '0;
        if (bit_count >= 7'd32) frame <= {frame[30:0], 1'b1};
        bit_count <= bit_count + 7'd1;
        if (bit_count == 7'd63) busy <= 1'b0;
      end
    end

endmodule

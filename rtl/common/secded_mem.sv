// Block RAM array behind the SECDED wrapper, with an upset hook for simulation.
module secded_mem #(
  parameter int WIDTH   = 43,
  parameter int ADDR_W  = 9,
  parameter bit B_WRITE = 1'b0
) (
  input  logic              a_clk,
  input  logic              a_en,
  input  logic              a_we,
  input  logic [ADDR_W-1:0] a_addr,
  input  logic [WIDTH-1:0]  a_wdata,
  output logic [WIDTH-1:0]  a_rdata,
  input  logic              b_clk,
  input  logic              b_en,
  /* verilator lint_off UNUSEDSIGNAL */ // write inputs unused when B_WRITE is clear
  input  logic              b_we,
  input  logic [ADDR_W-1:0] b_addr,
  input  logic [WIDTH-1:0]  b_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0]  b_rdata
);

  // Both ports write the array in a true dual-port RAM
  /* verilator lint_off MULTIDRIVEN */
  logic [WIDTH-1:0] mem [2**ADDR_W];
  /* verilator lint_on MULTIDRIVEN */

  // Block RAM powers up cleared, and all zeros is a valid codeword
  initial for (int i = 0; i < 2**ADDR_W; i++) mem[i] = '0;

  always_ff @(posedge a_clk)
    if (a_en) begin
      if (a_we) mem[a_addr] <= a_wdata;
      else a_rdata <= mem[a_addr];
    end

  if (B_WRITE) begin : g_port_b_rw
    always_ff @(posedge b_clk)
      if (b_en) begin
        if (b_we) mem[b_addr] <= b_wdata;
        else b_rdata <= mem[b_addr];
      end
  end else begin : g_port_b_ro
    always_ff @(posedge b_clk)
      if (b_en) b_rdata <= mem[b_addr];
  end

`ifndef SYNTHESIS
  // UPSET INJECTION
  task automatic flip_bit(input logic [ADDR_W-1:0] addr, input logic [$clog2(WIDTH)-1:0] index);
    mem[addr][index] <= ~mem[addr][index];
  endtask

  function automatic logic [WIDTH-1:0] peek(input logic [ADDR_W-1:0] addr);
    return mem[addr];
  endfunction
`endif

endmodule

// SECDED block RAM with a read-only port B and a scrubber on port A.
module secded_ram #(parameter int DATA_W = 36, parameter int ADDR_W = 9) (
  input  logic              a_clk,
  input  logic              a_rst,
  input  logic              a_en,
  input  logic              a_we,
  input  logic [ADDR_W-1:0] a_addr,
  input  logic [DATA_W-1:0] a_wdata,
  output logic [DATA_W-1:0] a_rdata,
  output logic              a_rvalid,
  output logic              a_single,
  output logic              a_double,
  input  logic              b_clk,
  input  logic              b_en,
  input  logic [ADDR_W-1:0] b_addr,
  output logic [DATA_W-1:0] b_rdata,
  output logic              b_rvalid,
  output logic              b_single,
  output logic              b_double,
  input  logic              scrub_en,
  output logic [ADDR_W-1:0] scrub_addr,
  input  logic              scrub_wb_ok,
  output logic              scrub_sweep_done,
  output logic              scrub_single,
  output logic              err_double,
  output logic [ADDR_W-1:0] err_addr
);

  secded_tdp #(
    .DATA_W  (DATA_W),
    .ADDR_W  (ADDR_W),
    .B_WRITE (1'b0)
  ) u_tdp (
    .a_clk            (a_clk),
    .a_rst            (a_rst),
    .a_en             (a_en),
    .a_we             (a_we),
    .a_addr           (a_addr),
    .a_wdata          (a_wdata),
    .a_rdata          (a_rdata),
    .a_rvalid         (a_rvalid),
    .a_single         (a_single),
    .a_double         (a_double),
    .b_clk            (b_clk),
    .b_rst            (1'b0),
    .b_en             (b_en),
    .b_we             (1'b0),
    .b_addr           (b_addr),
    .b_wdata          ('0),
    .b_rdata          (b_rdata),
    .b_rvalid         (b_rvalid),
    .b_single         (b_single),
    .b_double         (b_double),
    .scrub_en         (scrub_en),
    .scrub_addr       (scrub_addr),
    .scrub_rd_ok      (1'b1),
    .scrub_wb_ok      (scrub_wb_ok),
    .scrub_sweep_done (scrub_sweep_done),
    .scrub_single     (scrub_single),
    .err_double       (err_double),
    .err_addr         (err_addr)
  );

`ifndef SYNTHESIS
  // UPSET INJECTION
  task automatic flip_bit(input logic [ADDR_W-1:0] addr,
                          input logic [$clog2(DATA_W+secded_pkg::check_width(DATA_W))-1:0] index);
    u_tdp.u_array.flip_bit(addr, index);
  endtask
`endif

endmodule

// Small synchronous FIFO in distributed RAM with a combinational head.
module formatter_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_W = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [DEPTH_W:0] count
);

  logic [WIDTH-1:0]   mem [1 << DEPTH_W];
  logic [DEPTH_W-1:0] wptr;
  logic [DEPTH_W-1:0] rptr;

  always_ff @(posedge clk)
    if (push) mem[wptr] <= push_data;

  always_ff @(posedge clk)
    if (rst) begin
      wptr  <= '0;
      rptr  <= '0;
      count <= '0;
    end else begin
      if (push) wptr <= wptr + 1'b1;
      if (pop) rptr <= rptr + 1'b1;
      count <= count + (DEPTH_W+1)'(push) - (DEPTH_W+1)'(pop);
    end

  assign head = mem[rptr];

endmodule

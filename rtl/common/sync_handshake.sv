// Request and acknowledge crossing for a multi-bit value.
module sync_handshake #(parameter int WIDTH = 8) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data
);

  // The toggles, the held value and the synchronizer flops are never reset, so a reset of
  // either side alone cannot make an edge for the other side. They start from their power-up
  // values. Each side's reset reaches the other side through flops and shuts both ports, and
  // the destination takes the request as acknowledged until both sides are out of reset.
  /* verilator lint_off PROCASSINIT */
  logic                                 request = 1'b0;
  logic                                 acknowledge = 1'b0;
  logic [WIDTH-1:0]                     hold = '0;
  (* async_reg = "true" *) logic        request_meta = 1'b0;
  (* async_reg = "true" *) logic        request_chain = 1'b0;
  (* async_reg = "true" *) logic        acknowledge_meta = 1'b0;
  (* async_reg = "true" *) logic        acknowledge_chain = 1'b0;
  (* async_reg = "true" *) logic        src_rst_meta = 1'b1;
  (* async_reg = "true" *) logic [1:0]  src_rst_chain = '1;
  (* async_reg = "true" *) logic        dst_down_meta = 1'b1;
  (* async_reg = "true" *) logic [1:0]  dst_down_chain = '1;
  /* verilator lint_on PROCASSINIT */
  logic                                 src_down;
  logic                                 dst_down;

  // RESETS
  // The source's reset sets the first flop at once, and both ports shut and open on their own
  // clocks, so a port that is not in reset never sees an asynchronous change
  always_ff @(posedge dst_clk or posedge src_rst)
    if (src_rst) src_rst_meta <= 1'b1;
    else src_rst_meta <= 1'b0;

  always_ff @(posedge dst_clk) src_rst_chain <= {src_rst_chain[0], src_rst_meta};

  assign dst_down = dst_rst || src_rst_chain[1];

  // One flop more than the acknowledge path, so the source opens only after the acknowledge
  // that the destination set while down has arrived
  always_ff @(posedge src_clk) {dst_down_chain, dst_down_meta} <= {dst_down_chain[0], dst_down_meta, dst_down};

  assign src_down = src_rst || dst_down_chain[1];

  // SOURCE SIDE
  always_ff @(posedge src_clk)
    if (src_valid && src_ready) begin
      request <= ~request;
      hold    <= src_data;
    end

  always_ff @(posedge src_clk) {acknowledge_chain, acknowledge_meta} <= {acknowledge_meta, acknowledge};

  assign src_ready = !src_down && request == acknowledge_chain;

  // DESTINATION SIDE
  always_ff @(posedge dst_clk) {request_chain, request_meta} <= {request_meta, request};

  always_ff @(posedge dst_clk)
    if (dst_down) acknowledge <= request_chain;
    else if (dst_valid && dst_ready) acknowledge <= ~acknowledge;

  assign dst_valid = !dst_down && request_chain != acknowledge;

  // Held stable from the request toggle until the acknowledge returns
  assign dst_data = hold;

endmodule

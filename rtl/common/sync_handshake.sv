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

  logic             request;
  logic             acknowledge;
  logic [WIDTH-1:0] hold;
  logic             request_sync;
  logic             acknowledge_sync;

  // SOURCE SIDE
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      request <= 1'b0;
      hold    <= '0;
    end else if (src_valid && src_ready) begin
      request <= ~request;
      hold    <= src_data;
    end

  sync_bit u_ack_sync (
    .clk (src_clk),
    .rst (src_rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign src_ready = (request == acknowledge_sync);

  // DESTINATION SIDE
  sync_bit u_req_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) acknowledge <= 1'b0;
    else if (dst_valid && dst_ready) acknowledge <= ~acknowledge;

  assign dst_valid = (request_sync != acknowledge);

  // Held stable from the request toggle until the acknowledge returns
  assign dst_data = hold;

endmodule

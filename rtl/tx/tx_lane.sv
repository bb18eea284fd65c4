// One output lane: the 10:4 gearbox into the serializer.
module tx_lane #(
  parameter bit EARLY = 1'b0       // code presented one clock ahead of the bonded schedule
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] phase,        // shared by the bonded lanes, 0 to 4
  input  logic [9:0] code,         // bit 0 leaves first
  output logic [3:0] data          // bit 0 leaves first
);

  // Two symbols leave in five clocks. A late lane holds its first code in phases 0 and 1 and
  // its second in phases 2 to 4. An early lane holds them in phases 4 and 0 and in phases 1 to
  // 3, so it keeps the bits still to leave when its code moves on.
  if (EARLY) begin : g_early
    logic [5:0] held;

    always_ff @(posedge clk)
      if (rst) begin
        data <= '0;
        held <= '0;
      end else
        case (phase)
          3'd0: begin data <= code[3:0]; held <= code[9:4]; end
          3'd1: data <= held[3:0];
          3'd2: data <= {code[1:0], held[5:4]};
          3'd3: begin data <= code[5:2]; held[3:0] <= code[9:6]; end
          default: data <= held[3:0];
        endcase
  end else begin : g_late
    logic [1:0] held;

    always_ff @(posedge clk)
      if (rst) begin
        data <= '0;
        held <= '0;
      end else begin
        if (phase == 3'd1) held <= code[9:8];
        case (phase)
          3'd0:    data <= code[3:0];
          3'd1:    data <= code[7:4];
          3'd2:    data <= {code[1:0], held};
          3'd3:    data <= code[5:2];
          default: data <= code[9:6];
        endcase
      end
  end

endmodule

// One output lane: 8b/10b encoder and the 10:4 gearbox into the serializer.
module tx_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] phase,        // shared by the bonded lanes, 0 to 4
  input  logic       sym_valid,    // in phases 4 and 1
  input  logic [7:0] sym_data,
  input  logic       sym_k,
  output logic [3:0] data          // bit 0 leaves first
);

  logic       code_valid;
  logic [9:0] code;
  logic [7:0] held;

  enc8b10b u_enc (
    .clk, .rst,
    .in_valid (sym_valid),
    .in_data  (sym_data),
    .in_k     (sym_k),
    .out_valid(code_valid),
    .out_code (code)
  );

  // GEARBOX
  // Two symbols leave in five clocks. A symbol is loaded in phases 0 and 2, and the bits held
  // between loads are 6, 2, 8 and 4.
  always_ff @(posedge clk)
    if (rst) begin
      data <= '0;
      held <= '0;
    end else begin
      case (phase)
        3'd0: begin data <= code[3:0]; held <= {2'b0, code[9:4]}; end
        3'd1: begin data <= held[3:0]; held <= {6'b0, held[5:4]}; end
        3'd2: begin data <= {code[1:0], held[1:0]}; held <= code[9:2]; end
        3'd3: begin data <= held[3:0]; held <= {4'b0, held[7:4]}; end
        default: begin data <= held[3:0]; held <= '0; end
      endcase
    end

  logic unused;
  assign unused = code_valid;

endmodule

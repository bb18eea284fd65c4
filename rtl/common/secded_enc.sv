// Hsiao SECDED encoder, check bits above the data bits.
module secded_enc #(
  parameter int DATA_W = 36,
  localparam int CHECK_W = secded_pkg::check_width(DATA_W)
) (
  input  logic [DATA_W-1:0]         data,
  output logic [DATA_W+CHECK_W-1:0] code
);

  logic [CHECK_W-1:0] masked [DATA_W];
  logic [CHECK_W-1:0] check;

  for (genvar i = 0; i < DATA_W; i++) begin : g_column
    localparam logic [CHECK_W-1:0] COLUMN = CHECK_W'(secded_pkg::column(DATA_W, i));
    assign masked[i] = COLUMN & {CHECK_W{data[i]}};
  end

  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_W; i++) check ^= masked[i];
  end

  assign code = {check, data};

endmodule

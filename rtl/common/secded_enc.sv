// Hsiao SECDED encoder, check bits above the data bits.
module secded_enc #(
  parameter int DATA_W = 36,
  localparam int CHECK_W = secded_pkg::check_width(DATA_W)
) (
  input  logic [DATA_W-1:0]         data,
  output logic [DATA_W+CHECK_W-1:0] code
);

  // Data bits that feed check bit j
  function automatic logic [DATA_W-1:0] row_mask(int j);
    logic [DATA_W-1:0] result;
    for (int i = 0; i < DATA_W; i++) result[i] = 1'(secded_pkg::column(DATA_W, i) >> j);
    return result;
  endfunction

  logic [CHECK_W-1:0] check;

  // Each check bit is a reduction XOR so synthesis starts from a balanced tree. A running
  // XOR over the columns maps to a chain as deep as the word unless ABC restructures it.
  for (genvar j = 0; j < CHECK_W; j++) begin : g_check
    localparam logic [DATA_W-1:0] ROW = row_mask(j);
    assign check[j] = ^(data & ROW);
  end

  assign code = {check, data};

endmodule

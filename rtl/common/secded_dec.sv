// Hsiao SECDED decoder, corrects one flipped bit and flags two.
module secded_dec #(
  parameter int DATA_W = 36,
  localparam int CHECK_W = secded_pkg::check_width(DATA_W)
) (
  input  logic [DATA_W+CHECK_W-1:0] code,
  output logic [DATA_W-1:0]         data,
  output logic                      single,  // corrected
  output logic                      double   // uncorrectable, data not valid
);

  // Syndromes of a data column or a lone check bit
  function automatic logic [2**CHECK_W-1:0] correctable_table();
    logic [2**CHECK_W-1:0] result = '0;
    for (int i = 0; i < CHECK_W; i++) result[1 << i] = 1'b1;
    for (int i = 0; i < DATA_W; i++) result[secded_pkg::column(DATA_W, i)] = 1'b1;
    return result;
  endfunction

  localparam logic [2**CHECK_W-1:0] CORRECTABLE = correctable_table();

  // Data bits that feed check bit j
  function automatic logic [DATA_W-1:0] row_mask(int j);
    logic [DATA_W-1:0] result;
    for (int i = 0; i < DATA_W; i++) result[i] = 1'(secded_pkg::column(DATA_W, i) >> j);
    return result;
  endfunction

  logic [DATA_W-1:0]  data_in;
  logic [CHECK_W-1:0] check_in;
  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0]  flip;

  assign data_in  = code[DATA_W-1:0];
  assign check_in = code[DATA_W+CHECK_W-1:DATA_W];

  // SYNDROME
  // Reduction operators keep the tree balanced, as in the encoder
  for (genvar j = 0; j < CHECK_W; j++) begin : g_syndrome
    localparam logic [DATA_W-1:0] ROW = row_mask(j);
    assign syndrome[j] = ^(data_in & ROW) ^ check_in[j];
  end

  // CORRECTION
  for (genvar i = 0; i < DATA_W; i++) begin : g_match
    localparam logic [CHECK_W-1:0] COLUMN = CHECK_W'(secded_pkg::column(DATA_W, i));
    assign flip[i] = (syndrome == COLUMN);
  end

  assign data = data_in ^ flip;

  // VERDICT
  // The flags are looked up from the syndrome alone rather than ORed from the bit
  // comparators, which keeps them as shallow as the correction.
  assign single = CORRECTABLE[syndrome];
  assign double = (syndrome != '0) & ~single;

endmodule

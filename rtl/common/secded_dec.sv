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

  logic [DATA_W-1:0]  data_in;
  logic [CHECK_W-1:0] check_in;
  logic [CHECK_W-1:0] masked [DATA_W];
  logic [CHECK_W-1:0] recheck;
  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0]  flip;
  logic               check_hit;

  assign data_in  = code[DATA_W-1:0];
  assign check_in = code[DATA_W+CHECK_W-1:DATA_W];

  // SYNDROME
  for (genvar i = 0; i < DATA_W; i++) begin : g_column
    localparam logic [CHECK_W-1:0] COLUMN = CHECK_W'(secded_pkg::column(DATA_W, i));
    assign masked[i] = COLUMN & {CHECK_W{data_in[i]}};
  end

  always_comb begin
    recheck = '0;
    for (int i = 0; i < DATA_W; i++) recheck ^= masked[i];
  end

  assign syndrome = recheck ^ check_in;

  // CORRECTION
  for (genvar i = 0; i < DATA_W; i++) begin : g_match
    localparam logic [CHECK_W-1:0] COLUMN = CHECK_W'(secded_pkg::column(DATA_W, i));
    assign flip[i] = (syndrome == COLUMN);
  end

  // A weight-one syndrome is a flipped check bit
  assign check_hit = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);

  assign data   = data_in ^ flip;
  assign single = (|flip) | check_hit;
  assign double = (syndrome != '0) & ~single;

endmodule

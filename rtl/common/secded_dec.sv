// Hsiao SECDED decoder, corrects one flipped bit and flags two.
module secded_dec #(
  parameter int DATA_W = 36,
  localparam int CHECK_W = secded_pkg::check_width(DATA_W)
) (
  input  logic [DATA_W+CHECK_W-1:0] code,
  output logic [DATA_W-1:0]         data,
  output logic                      single,  // corrected
  /* verilator lint_off SYMRSVDWORD */
  output logic                      double   // uncorrectable, data not valid
  /* verilator lint_on SYMRSVDWORD */
);

  // The column table and the sharing plan stop at MAX_DATA_W
  if (DATA_W > secded_pkg::MAX_DATA_W) begin : g_too_wide
    $error("secded_dec: DATA_W %0d is above %0d", DATA_W, secded_pkg::MAX_DATA_W);
  end

  localparam logic [16*DATA_W-1:0] COLUMNS = (16*DATA_W)'(secded_pkg::column_table(DATA_W));
  localparam logic [16*DATA_W-1:0] PLAN    = (16*DATA_W)'(secded_pkg::share_plan(DATA_W));

  function automatic int group_count();
    int result = 0;
    for (int i = 0; i < DATA_W; i++)
      if (PLAN[16*i +: 16] != 16'(secded_pkg::NO_GROUP) && int'(PLAN[16*i +: 16]) >= result)
        result = int'(PLAN[16*i +: 16]) + 1;
    return result;
  endfunction

  localparam int GROUPS   = group_count();
  localparam int GROUPS_W = (GROUPS > 0) ? GROUPS : 1;

  function automatic logic [DATA_W-1:0] member_mask(int g);
    logic [DATA_W-1:0] result;
    for (int i = 0; i < DATA_W; i++) result[i] = int'(PLAN[16*i +: 16]) == g;
    return result;
  endfunction

  // Rows each group has in common
  function automatic logic [16*GROUPS_W-1:0] shared_table();
    logic [16*GROUPS_W-1:0] result = '1;
    for (int i = 0; i < DATA_W; i++)
      if (PLAN[16*i +: 16] != 16'(secded_pkg::NO_GROUP))
        result[16*PLAN[16*i +: 16] +: 16] &= COLUMNS[16*i +: 16];
    return result;
  endfunction

  localparam logic [16*GROUPS_W-1:0] SHARED = shared_table();

  // Data bits that feed syndrome bit j on their own
  function automatic logic [DATA_W-1:0] direct_mask(int j);
    logic [DATA_W-1:0] result;
    for (int i = 0; i < DATA_W; i++)
      result[i] = COLUMNS[16*i + j]
                  && !(PLAN[16*i +: 16] != 16'(secded_pkg::NO_GROUP) && SHARED[16*PLAN[16*i +: 16] + j]);
    return result;
  endfunction

  // Groups that feed syndrome bit j
  function automatic logic [GROUPS_W-1:0] group_mask(int j);
    logic [GROUPS_W-1:0] result = '0;
    for (int g = 0; g < GROUPS; g++) result[g] = SHARED[16*g + j];
    return result;
  endfunction

  // XOR TREES
  // Every row is built as a tree of 4-input XORs. The data bits that feed a row on their own
  // are XORed by fours, and those terms and the shared ones enter the tree together, so a
  // shared term costs no extra level.
  function automatic logic [16*DATA_W-1:0] leaf_list(int j);
    logic [16*DATA_W-1:0] result = '0;
    logic [DATA_W-1:0] direct = direct_mask(j);
    int count = 0;
    for (int i = 0; i < DATA_W; i++)
      if (direct[i]) begin
        result[16*count +: 16] = 16'(i);
        count++;
      end
    return result;
  endfunction

  function automatic logic [16*GROUPS_W-1:0] group_list(int j);
    logic [16*GROUPS_W-1:0] result = '0;
    logic [GROUPS_W-1:0] groups = group_mask(j);
    int count = 0;
    for (int g = 0; g < GROUPS; g++)
      if (groups[g]) begin
        result[16*count +: 16] = 16'(g);
        count++;
      end
    return result;
  endfunction

  // Terms at each level of a tree of the given width, ending with the root
  function automatic int level_size(int width, int level);
    int size = width;
    for (int k = 0; k < level; k++) size = (size + 3) / 4;
    return size;
  endfunction

  function automatic int level_count(int width);
    int result = 1;
    while (level_size(width, result - 1) > 1) result++;
    return result;
  endfunction

  // Syndromes of a data column or a lone check bit
  function automatic logic [2**CHECK_W-1:0] correctable_table();
    logic [2**CHECK_W-1:0] result = '0;
    for (int i = 0; i < CHECK_W; i++) result[1 << i] = 1'b1;
    for (int i = 0; i < DATA_W; i++) result[COLUMNS[16*i +: CHECK_W]] = 1'b1;
    return result;
  endfunction

  localparam logic [2**CHECK_W-1:0] CORRECTABLE = correctable_table();

  logic [DATA_W-1:0]   data_in;
  logic [CHECK_W-1:0]  check_in;
  logic [GROUPS_W-1:0] shared;
  logic [CHECK_W-1:0]  syndrome;
  logic [DATA_W-1:0]   flip;

  assign data_in  = code[DATA_W-1:0];
  assign check_in = code[DATA_W+CHECK_W-1:DATA_W];

  // SYNDROME
  if (GROUPS == 0) begin : g_no_groups
    logic unused_shared;
    assign shared        = '0;
    assign unused_shared = ^shared;
  end
  for (genvar g = 0; g < GROUPS; g++) begin : g_shared
    localparam logic [DATA_W-1:0] MEMBERS = member_mask(g);
    assign shared[g] = ^(data_in & MEMBERS);
  end

  // The check bit is the last leaf of its row
  for (genvar j = 0; j < CHECK_W; j++) begin : g_syndrome
    localparam int                       LEAVES = $countones(direct_mask(j)) + 1;
    localparam int                       QUADS  = (LEAVES + 3) / 4;
    localparam int                       TERMS  = $countones(group_mask(j));
    localparam logic [16*DATA_W-1:0]     LEAF   = leaf_list(j);
    localparam logic [16*GROUPS_W-1:0]   TERM   = group_list(j);
    localparam int                       LEVELS = level_count(QUADS + TERMS);

    for (genvar k = 0; k < LEVELS; k++) begin : g_level
      localparam int SIZE = level_size(QUADS + TERMS, k);
      logic [SIZE-1:0] term;

      if (k == 0) begin : g_first
        logic [LEAVES-1:0] leaf;
        for (genvar n = 0; n < LEAVES - 1; n++) begin : g_leaf
          localparam int INDEX = int'(LEAF[16*n +: 16]);
          assign leaf[n] = data_in[INDEX];
        end
        assign leaf[LEAVES-1] = check_in[j];

        for (genvar n = 0; n < QUADS; n++) begin : g_quad
          assign term[n] = ^leaf[4*n +: ((LEAVES - 4*n < 4) ? LEAVES - 4*n : 4)];
        end
        for (genvar n = 0; n < TERMS; n++) begin : g_shared
          localparam int INDEX = int'(TERM[16*n +: 16]);
          assign term[QUADS + n] = shared[INDEX];
        end
      end else begin : g_next
        localparam int BELOW = level_size(QUADS + TERMS, k - 1);
        for (genvar n = 0; n < SIZE; n++) begin : g_node
          assign term[n] = ^g_level[k-1].term[4*n +: ((BELOW - 4*n < 4) ? BELOW - 4*n : 4)];
        end
      end
    end

    assign syndrome[j] = g_level[LEVELS-1].term[0];
  end

  // CORRECTION
  for (genvar i = 0; i < DATA_W; i++) begin : g_match
    localparam logic [CHECK_W-1:0] COLUMN = COLUMNS[16*i +: CHECK_W];
    assign flip[i] = (syndrome == COLUMN);
  end

  assign data = data_in ^ flip;

  // VERDICT
  // The flags are looked up from the syndrome alone rather than ORed from the bit
  // comparators, which keeps them as shallow as the correction.
  assign single = CORRECTABLE[syndrome];
  assign double = (syndrome != '0) & ~single;

endmodule

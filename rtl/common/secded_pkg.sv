// Hsiao SECDED code construction shared by the encoder and decoder.
package secded_pkg;

  localparam int MAX_CHECK_W = 10;
  localparam int MAX_DATA_W  = 502;    // odd-weight columns of ten rows
  localparam int NO_GROUP    = 65535;

  function automatic int binomial(int n, int k);
    int result = 1;
    for (int i = 1; i <= k; i++) result = result * (n - k + i) / i;
    return result;
  endfunction

  // Smallest check width whose odd-weight columns (weight 3 and up) cover the data
  function automatic int check_width(int data_w);
    for (int r = 3; r < 16; r++) begin
      int capacity = 0;
      for (int w = 3; w <= r; w += 2) capacity += binomial(r, w);
      if (capacity >= data_w) return r;
    end
    return 16;
  endfunction

  // Column of data bit index: weight-3 columns first, then weight 5 and up, each in
  // ascending order
  function automatic int column(int data_w, int index);
    int r = check_width(data_w);
    int count = 0;
    for (int w = 3; w <= r; w += 2)
      for (int v = 0; v < (1 << r); v++)
        if ($countones(v) == w) begin
          if (count == index) return v;
          count++;
        end
    return 0;
  endfunction

  // Every column of the code, 16 bits each, in one pass
  function automatic logic [16*MAX_DATA_W-1:0] column_table(int data_w);
    logic [16*MAX_DATA_W-1:0] result = '0;
    int r = check_width(data_w);
    int count = 0;
    for (int w = 3; w <= r; w += 2)
      for (int v = 0; v < (1 << r); v++)
        if ($countones(v) == w && count < data_w && count < MAX_DATA_W) begin
          result[16*count +: 16] = 16'(v);
          count++;
        end
    return result;
  endfunction

  // SHARED XOR TERMS
  // Columns of one weight that differ in a single row are grouped by up to four, and the XOR
  // of a group is formed once and fed to every row the group has in common. Each member after
  // the first saves one LUT4 input in every shared row, and the group costs one LUT4, which is
  // worth three inputs. Groups are taken best saving first, then lowest key, where a key is
  // the rows in common. The plan holds the group of each column, 16 bits each.
  function automatic int share_score(int rows, int members);
    return rows * (((members < 4) ? members : 4) - 1) - 3;
  endfunction

  function automatic logic [16*MAX_DATA_W-1:0] share_plan(int data_w);
    logic [16*MAX_DATA_W-1:0] plan = '1;
    int r      = check_width(data_w);
    int size   = (r <= MAX_CHECK_W) ? 1 << r : 1;
    int width  = 0;
    int groups = 0;
    int columns [MAX_DATA_W];
    int group [MAX_DATA_W];
    int index [2**MAX_CHECK_W];    // column of each syndrome value, or -1
    int free [2**MAX_CHECK_W];     // ungrouped columns under each key

    for (int v = 0; v < size; v++) begin
      index[v] = -1;
      free[v]  = 0;
    end
    for (int w = 3; w <= r && r <= MAX_CHECK_W; w += 2)
      for (int v = 0; v < size; v++)
        if ($countones(v) == w && width < data_w) begin
          columns[width] = v;
          group[width]   = NO_GROUP;
          index[v]       = width;
          width++;
        end

    // A key is a column with one row dropped
    for (int i = 0; i < width; i++)
      for (int j = 0; j < r; j++)
        if (columns[i][j]) free[columns[i] & ~(1 << j)]++;

    // A score only falls as columns are taken, so one ascending scan of the keys per score
    // gives the same plan as picking the best group afresh every time.
    for (int score = share_score(r - 1, 4); score > 0; score--)
      for (int key = 0; key < size; key++) begin
        int rows = $countones(key);
        while (rows >= 2 && share_score(rows, free[key]) == score) begin
          int taken = 0;
          for (int j = 0; j < r; j++) begin
            int i = key[j] ? -1 : index[key | (1 << j)];
            if (i >= 0 && taken < 4 && group[i] == NO_GROUP) begin
              group[i] = groups;
              taken++;
              for (int k = 0; k < r; k++)
                if (columns[i][k]) free[columns[i] & ~(1 << k)]--;
            end
          end
          groups++;
        end
      end

    for (int i = 0; i < width; i++) plan[16*i +: 16] = 16'(group[i]);
    return plan;
  endfunction

endpackage

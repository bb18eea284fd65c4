// Hsiao SECDED code construction shared by the encoder and decoder.
package secded_pkg;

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

endpackage

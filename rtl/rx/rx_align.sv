// Receive gearbox from 4 to 10 bits and K28.5 comma alignment.
module rx_align (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,       // oldest bit in bit 0
  input  logic       hold,       // keep the present alignment and lock state
  input  logic       relock,     // drop lock and hunt for a comma
  output logic       sym_valid,
  output logic [9:0] sym,        // bit 0 received first
  output logic       locked,
  output logic [3:0] offset
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'h17C;  // K28.5 from negative disparity
  localparam logic [9:0] COMMA_POSITIVE = 10'h283;
  localparam int         LOCK_COMMAS    = 3;

  typedef enum logic [1:0] {HUNT, CHECK, LOCKED} state_t;

  logic [13:0] buffer;
  logic [3:0]  count;
  logic [16:0] merged;
  logic [9:0]  chunk;
  logic        chunk_valid;
  logic [9:0]  previous;
  logic [19:0] window;
  logic [9:0]  comma;
  logic        comma_any;
  logic [3:0]  comma_first;
  state_t      state;
  logic [1:0]  good;

  // GEARBOX
  assign merged = {3'b0, buffer} | (17'(bits) << count);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      buffer      <= '0;
      count       <= '0;
      chunk       <= '0;
      chunk_valid <= 1'b0;
    end else if (count >= 4'd6) begin
      chunk       <= merged[9:0];
      buffer      <= 14'(merged >> 10);
      count       <= count - 4'd6;
      chunk_valid <= 1'b1;
    end else begin
      buffer      <= merged[13:0];
      count       <= count + 4'd4;
      chunk_valid <= 1'b0;
    end

  // COMMA SEARCH
  assign window = {chunk, previous};

  always_comb begin
    comma_any   = 1'b0;
    comma_first = '0;
    for (int k = 9; k >= 0; k--) begin
      comma[k] = window[k +: 10] == COMMA_NEGATIVE || window[k +: 10] == COMMA_POSITIVE;
      if (comma[k]) begin
        comma_any   = 1'b1;
        comma_first = 4'(k);
      end
    end
  end

  // LOCK
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      previous  <= '0;
      sym       <= '0;
      sym_valid <= 1'b0;
      state     <= HUNT;
      offset    <= '0;
      good      <= '0;
    end else begin
      sym_valid <= chunk_valid;
      if (chunk_valid) begin
        previous <= chunk;
        sym      <= window[{1'b0, offset} +: 10];
      end

      if (relock) begin
        state <= HUNT;
        good  <= '0;
      end else if (chunk_valid && !hold) begin
        case (state)
          HUNT:
            if (comma_any) begin
              offset <= comma_first;
              state  <= CHECK;
              good   <= '0;
            end
          CHECK:
            if (comma[offset]) begin
              good <= good + 1'b1;
              if (good == 2'(LOCK_COMMAS - 1)) state <= LOCKED;
            end else if (comma_any) begin
              offset <= comma_first;
              good   <= '0;
            end
          default: ;
        endcase
      end
    end

  assign locked = (state == LOCKED);

endmodule

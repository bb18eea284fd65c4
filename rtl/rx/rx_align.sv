// Receive gearbox from 4 to 10 bits with K28.5 comma alignment.
module rx_align (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,       // oldest bit in bit 0
  input  logic       hold,       // keep the present alignment and lock state
  input  logic       relock,     // drop lock and hunt for a comma
  output logic       sym_valid,
  output logic [9:0] sym,        // bit 0 received first
  output logic       locked
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'h17C;  // K28.5 from negative disparity, inverted from positive
  localparam int         LOCK_COMMAS    = 3;

  typedef enum logic [1:0] {HUNT, CHECK, LOCKED} state_t;

  logic [12:0] window;          // newest bit on top
  logic [12:0] window_next;
  logic [3:0]  pending;         // bits received after the last symbol boundary
  logic        emit;
  logic [1:0]  depth;           // bits received after the symbol being emitted
  logic [11:0] shifted;         // window moved by the low bit of the depth
  logic        emit_kept_1;
  logic        emit_kept_2;
  logic [9:0]  sym_ready;
  logic        depth_high_1;
  logic [3:0]  span_low;        // window bits 0 to 3 equal to the comma or its inverse
  logic [3:0]  span_middle;     // bits 3 to 6
  logic [3:0]  span_high;       // bits 6 to 9
  logic [3:0]  span_low_next;
  logic [3:0]  span_middle_next;
  logic [3:0]  span_high_next;
  logic [3:0]  comma;           // K28.5 ending 0 to 3 bits below the top of the window
  logic        comma_any_1;
  logic        comma_in_step_1;  // the symbol that left was a comma
  logic [1:0]  comma_depth;
  logic [1:0]  comma_depth_1;
  logic        realign;
  state_t      state;
  logic [1:0]  good;

  // SHIFT REGISTER
  assign window_next = {bits, window[12:4]};

  always_ff @(posedge clk or posedge rst)
    if (rst) window <= '0;
    else window <= window_next;

  // COMMA SEARCH
  // Each clock tests the four windows that end in the newest four bits, so every
  // bit offset is tested once as the bits pass. A window matches when its bits
  // differ from the comma all in the same way, which three overlapping spans of
  // four bits show, and the spans are registered a clock ahead.
  always_comb
    for (int j = 0; j < 4; j++) begin
      logic [9:0] difference;
      difference          = window_next[12-j -: 10] ^ COMMA_NEGATIVE;
      span_low_next[j]    = difference[3:0] == 4'h0 || difference[3:0] == 4'hF;
      span_middle_next[j] = difference[6:3] == 4'h0 || difference[6:3] == 4'hF;
      span_high_next[j]   = difference[9:6] == 4'h0 || difference[9:6] == 4'hF;
    end

  always_ff @(posedge clk) begin
    span_low    <= span_low_next;
    span_middle <= span_middle_next;
    span_high   <= span_high_next;
  end

  assign comma = span_low & span_middle & span_high;

  // PENDING COUNT
  // The count steps by +4, or by -6 in a clock that emits a symbol, through a
  // constant table of the sixteen counts.
  function automatic logic [15:0][3:0] pending_table();
    logic [15:0][3:0] table_out;
    for (int i = 0; i < 16; i++) table_out[i] = 4'(i >= 6 ? i - 6 : i + 4);
    return table_out;
  endfunction

  localparam logic [15:0][3:0] PENDING_NEXT = pending_table();

  // SYMBOL OUTPUT
  // The symbol ends depth bits below the top of the window. The mux is split over
  // two clocks, with the low bit of the depth in the first.
  assign emit  = pending >= 4'd6;
  assign depth = 2'(pending - 4'd6);

  // The symbol passes one plain register, without an enable, before the output.
  // Synthesis folds the decoder's first registers into its table lookups, which
  // then start from this register, and any logic here would join the tables.
  always_ff @(posedge clk) begin
    shifted      <= depth[0] ? window[11:0] : window[12:1];
    depth_high_1 <= depth[1];
    if (emit_kept_1) sym_ready <= depth_high_1 ? shifted[9:0] : shifted[11:2];
    sym <= sym_ready;
  end

  // LOCK
  // A comma found in one clock lies 4 + comma_depth bits back in the next, so the
  // pending count restarts from there.
  always_comb begin
    comma_depth = 2'd0;
    for (int j = 3; j >= 0; j--)
      if (comma[j]) comma_depth = 2'(j);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      comma_any_1     <= 1'b0;
      comma_in_step_1 <= 1'b0;
      comma_depth_1   <= '0;
    end else begin
      comma_any_1     <= comma != 4'd0;
      comma_in_step_1 <= emit && comma[depth];
      comma_depth_1   <= comma_depth;
    end

  always_comb begin
    realign = 1'b0;
    if (!relock && !hold)
      case (state)
        HUNT:    realign = comma_any_1;
        CHECK:   realign = comma_any_1 && !comma_in_step_1;
        default: ;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending     <= '0;
      sym_valid   <= 1'b0;
      emit_kept_1 <= 1'b0;
      emit_kept_2 <= 1'b0;
      state       <= HUNT;
      good        <= '0;
    end else begin
      emit_kept_1 <= emit && !realign;
      emit_kept_2 <= emit_kept_1;
      sym_valid   <= emit_kept_2;
      if (realign) pending <= {2'b01, comma_depth_1};
      else pending <= PENDING_NEXT[pending];

      if (relock) begin
        state <= HUNT;
        good  <= '0;
      end else if (!hold) begin
        case (state)
          HUNT:
            if (realign) begin
              state <= CHECK;
              good  <= '0;
            end
          CHECK:
            if (comma_in_step_1) begin
              good <= good + 1'b1;
              if (good == 2'(LOCK_COMMAS - 1)) state <= LOCKED;
            end else if (realign) begin
              good <= '0;
            end
          default: ;
        endcase
      end
    end

  assign locked = (state == LOCKED);

endmodule

// DELAYF eye training on the live 8b/10b stream by counting symbol errors per tap.
module rx_train #(
  parameter int TAPS          = 128,
  parameter int LOAD_TAP      = 0,     // tap after LOADN, the DEL_VALUE of the DELAYF
  parameter int FIRST_TAP     = 64,    // starting point before any training succeeded
  parameter int SETTLE        = 8,     // symbols ignored after each move
  parameter int WINDOW        = 32,    // symbols counted per tap
  parameter int ALIGN_TIMEOUT = 1024,  // symbols to wait for comma lock at one tap
  parameter int STEP          = 8,     // taps moved when no lock is found
  parameter int STRIDE        = 8      // taps between probes until an eye edge is bracketed
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,            // retrain from the last good tap
  input  logic       sym_valid,
  input  logic       sym_error,        // code or disparity error on this symbol
  input  logic       aligned,
  output logic       delay_move,
  output logic       delay_direction,  // 1 decreases the delay
  output logic       delay_loadn,
  output logic       align_hold,
  output logic       align_relock,
  output logic       trained,
  output logic [6:0] tap,
  output logic [6:0] eye_low,
  output logic [6:0] eye_high
);

  localparam int COUNT_W = $clog2(ALIGN_TIMEOUT > SETTLE + WINDOW ? ALIGN_TIMEOUT : SETTLE + WINDOW);

  typedef enum logic [2:0] {
    LOAD,
    GOTO,
    ALIGN,
    MEASURE,
    DECIDE,
    SPLIT,
    NEXT,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    SCAN_DOWN,
    SCAN_UP,
    VERIFY
  } phase_t;

  state_t             state;
  logic               after_align;  // a move ends in ALIGN, otherwise in MEASURE
  phase_t             phase;
  logic [6:0]         target;
  logic [6:0]         start_tap;
  logic [1:0]         move_step;
  logic [COUNT_W-1:0] symbols;
  logic               dirty;
  logic               first;        // the window was taken at the tap where comma lock came
  logic               clean;        // the window just ended without an error
  logic               in_valid;
  logic               in_error;
  logic               window_end;   // the symbol count has reached the end of a window
  logic               align_end;    // and of the wait for comma lock
  logic               settled;      // and the settling symbols after a move
  logic               count_clear;
  logic               count_step;
  logic               arrive;       // the move ends in this step 0
  logic               verify_fail;  // the check at the middle of the eye failed
  logic [6:0]         bound;        // nearest tap outside the eye in the scan direction
  logic               bounded;      // and whether one has been seen
  logic               tap_at_target;   // tap compares, registered
  logic               tap_above_target;
  logic               tap_bottom;
  logic               tap_top;
  logic               start_top;
  logic               turn;            // the scan down has found its edge
  logic [6:0]         step_base;
  logic               step_up;
  logic [6:0]         step_tap;        // the next probe a stride away, or the retry tap
  logic [6:0]         split_low;
  logic [6:0]         split_high;
  logic [6:0]         split;           // halfway between the eye edge and the bound
  logic               adjacent;        // the eye edge and the bound are neighbours
  logic               split_held;      // the second clock of SPLIT

  // Kept through a group reset, so that training resumes from the last good tap.
  // The power-up value stands in for a reset.
  /* verilator lint_off PROCASSINIT */
  logic [6:0]  last_good = 7'(FIRST_TAP);
  /* verilator lint_on PROCASSINIT */

  // INPUT
  // The decoder flags are registered once more, and the compares of the symbol
  // count are kept in flip-flops beside it, so that the training decisions start
  // from registers. Symbols come at most every other clock.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid <= 1'b0;
      in_error <= 1'b0;
    end else begin
      in_valid <= sym_valid;
      in_error <= sym_error;
    end

  // TAP COMPARES
  // A move changes the tap in step 1, the compares settle in step 2 and the
  // arrival is decided in step 3 for use in step 0, so all are registered. The
  // scan compares and probe taps are read only after a whole window in which
  // the tap and the bounds held still.
  always_ff @(posedge clk) begin
    tap_at_target    <= tap == target;
    tap_above_target <= tap > target;
    tap_bottom       <= tap == 7'd0;
    tap_top          <= int'(tap) == TAPS - 1;
    start_top        <= int'(start_tap) == TAPS - 1;
  end

  // PROBE TAPS
  // While the lane waits for lock or measures, the step is the retry tap. In a
  // scan it is the next stride, except where the scan down has found its edge
  // and the step is the first stride up from the starting tap. The base is
  // registered in DECIDE, with the bound that DECIDE is setting, and the step
  // in SPLIT. Strides of eight taps only move the top four bits, so a single
  // 4-bit step up or down serves all three cases.
  if (TAPS != 128 || STEP != 8 || STRIDE != 8) begin : gen_step_check
    $error("rx_train: the probe step assumes 128 taps and strides of 8");
  end

  logic       step_wrap;    // retry tap, which wraps around
  logic       step_down;
  logic [3:0] step_high;
  logic       step_top;     // the stride up would pass the last tap
  logic       step_bottom;  // the stride down would pass tap 0

  assign turn = phase == SCAN_DOWN && (bounded || tap_bottom || (state == DECIDE && !clean));

  always_ff @(posedge clk) begin
    step_base <= turn ? start_tap : tap;
    step_up   <= turn || phase == SCAN_UP;
  end

  always_comb begin
    step_wrap   = state == ALIGN || state == MEASURE;
    step_down   = !step_wrap && !step_up;
    step_high   = (step_wrap ? tap[6:3] : step_base[6:3]) + (step_down ? 4'hF : 4'h1);
    step_top    = step_base[6:3] == 4'hF || (step_base[6:3] == 4'hE && step_base[2:0] == 3'h7);
    step_bottom = step_base[6:3] == 4'h0 || (step_base[6:3] == 4'h1 && step_base[2:0] == 3'h0);
  end

  always_ff @(posedge clk)
    if (!step_wrap && step_up && step_top) step_tap <= 7'(TAPS - 1);
    else if (step_down && step_bottom) step_tap <= 7'd0;
    else step_tap <= {step_high, step_wrap ? tap[2:0] : step_base[2:0]};

  // The split is between the eye edge and the bound of the scan, and between the
  // two eye edges once both are known. The midpoint of neighbouring taps is the
  // lower of the two.
  assign split_low  = phase == SCAN_DOWN ? eye_low : eye_high;
  assign split_high = phase == VERIFY ? eye_low : bound;

  always_ff @(posedge clk) begin
    split    <= 7'(({1'b0, split_low} + {1'b0, split_high}) >> 1);
    adjacent <= split == (phase == SCAN_UP ? eye_high : bound);
  end

  // SYMBOL COUNT
  // The clear conditions are registered a clock ahead. The end of a move is
  // decided in step 3 from compares that settled in step 2.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arrive      <= 1'b0;
      verify_fail <= 1'b0;
    end else begin
      arrive      <= state == GOTO && move_step == 2'd3 && tap_at_target;
      verify_fail <= state == MEASURE && in_valid && window_end && phase == VERIFY && (dirty || in_error);
    end

  always_comb begin
    count_clear = arrive || verify_fail || (state == ALIGN && aligned && !align_relock);
    count_step  = state == LOAD || (in_valid && (state == ALIGN || state == MEASURE));
  end

  // The count is an LFSR, because it is only ever compared with constants
  localparam logic [15:0] FEEDBACK [3:16] = '{16'h0006, 16'h000C, 16'h0014, 16'h0030, 16'h0060, 16'h00B8,
                                             16'h0110, 16'h0240, 16'h0500, 16'h0829, 16'h100D, 16'h2015,
                                             16'h6000, 16'hD008};
  localparam logic [COUNT_W-1:0] COUNT_START = COUNT_W'(1);

  function automatic logic [COUNT_W-1:0] count_next(logic [COUNT_W-1:0] count);
    return {count[COUNT_W-2:0], ^(count & FEEDBACK[COUNT_W][COUNT_W-1:0])};
  endfunction

  function automatic logic [COUNT_W-1:0] count_after(int steps);
    logic [COUNT_W-1:0] count = COUNT_START;
    for (int i = 0; i < steps; i++) count = count_next(count);
    return count;
  endfunction

  always_ff @(posedge clk)
    if (rst || count_clear) symbols <= COUNT_START;
    else if (count_step) symbols <= count_next(symbols);

  always_ff @(posedge clk)
    if (rst) begin
      window_end <= 1'b0;
      align_end  <= 1'b0;
      settled    <= 1'b0;
    end else if (count_clear) begin
      window_end <= SETTLE + WINDOW == 1;
      align_end  <= ALIGN_TIMEOUT == 1;
      settled    <= SETTLE == 0;
    end else if (count_step) begin
      window_end <= symbols == count_after(SETTLE + WINDOW - 2);
      align_end  <= symbols == count_after(ALIGN_TIMEOUT - 2);
      settled    <= settled || symbols == count_after(SETTLE - 1);
    end

  // TRAINING
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= LOAD;
      after_align     <= 1'b1;
      phase           <= SCAN_DOWN;
      target          <= '0;
      start_tap       <= '0;
      tap             <= 7'(LOAD_TAP);
      move_step       <= '0;
      dirty           <= 1'b0;
      clean           <= 1'b0;
      first           <= 1'b0;
      bound           <= '0;
      bounded         <= 1'b0;
      split_held      <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      delay_loadn     <= 1'b1;
      align_hold      <= 1'b0;
      align_relock    <= 1'b0;
      trained         <= 1'b0;
      eye_low         <= '0;
      eye_high        <= '0;
    end else begin
      align_relock <= 1'b0;

      case (state)
        // DELAY RELOAD
        LOAD: begin
          delay_loadn <= 1'b0;
          if (symbols == count_after(7)) begin
            delay_loadn <= 1'b1;
            tap         <= 7'(LOAD_TAP);
            target      <= last_good;
            after_align <= 1'b1;
            state       <= GOTO;
            move_step   <= 2'd2;
          end
        end

        // ONE TAP PER FOUR CLOCKS
        // Entry is at step 2, so that the registered tap compares have settled
        // by step 0
        GOTO: begin
          move_step <= move_step + 1'b1;
          case (move_step)
            2'd0:
              if (arrive) begin
                dirty <= 1'b0;
                state <= after_align ? ALIGN : MEASURE;
                if (after_align) align_relock <= 1'b1;
              end else begin
                delay_direction <= tap_above_target;
              end
            2'd1: begin
              delay_move <= 1'b1;
              tap        <= tap + {{6{delay_direction}}, 1'b1};
            end
            2'd2: delay_move <= 1'b0;
            default: ;
          endcase
        end

        // COMMA LOCK AT THIS TAP
        ALIGN: begin
          align_hold <= 1'b0;
          trained    <= 1'b0;
          // The relock pulse is still on in the first clock, with the old lock showing
          if (aligned && !align_relock) begin
            align_hold <= 1'b1;
            start_tap  <= tap;
            eye_high   <= tap;
            phase      <= SCAN_DOWN;
            bounded    <= 1'b0;
            first      <= 1'b1;
            dirty      <= 1'b0;
            state      <= MEASURE;
          end else if (in_valid) begin
            if (align_end) begin
              target      <= step_tap;
              after_align <= 1'b1;
              state       <= GOTO;
              move_step   <= 2'd2;
            end
          end
        end

        // ERROR COUNT AT THIS TAP
        MEASURE:
          if (in_valid) begin
            if (settled && in_error) dirty <= 1'b1;
            if (window_end) begin
              clean <= !dirty && !in_error;
              state <= DECIDE;
            end
          end

        // NEXT TAP
        // Each edge of the eye is approached a stride at a time from the
        // starting tap and then split in halves between the last clean tap and
        // the first tap with errors. The alignment is held, so a probe that has
        // jumped past the edge into the next bit shows errors as well. The
        // verdict is recorded first, and the midpoint of the eye edge and the
        // bound and the neighbour test are registered in SPLIT before NEXT uses
        // them.
        DECIDE: begin
          first <= 1'b0;
          state <= SPLIT;
          if (phase == VERIFY) begin
            after_align <= 1'b0;
            state       <= GOTO;
            move_step   <= 2'd2;
            if (clean) begin
              state      <= DONE;
              trained    <= 1'b1;
              align_hold <= 1'b0;
            end else begin
              // Retrain from the lock step at this tap
              align_hold   <= 1'b0;
              align_relock <= 1'b1;
              dirty        <= 1'b0;
              state        <= ALIGN;
            end
          end else if (first && !clean) begin
            align_hold  <= 1'b0;
            target      <= step_tap;
            after_align <= 1'b1;
            state       <= GOTO;
            move_step   <= 2'd2;
          end else if (clean) begin
            if (phase == SCAN_UP) eye_high <= tap;
            else eye_low <= tap;
          end else begin
            bound   <= tap;
            bounded <= 1'b1;
          end
        end

        // The midpoint is registered in the first clock and the neighbour test
        // in the second
        SPLIT: begin
          split_held <= !split_held;
          if (split_held) state <= NEXT;
        end

        // The eye middle is taken in the NEXT after VERIFY began
        NEXT: begin
          logic edge_found;

          edge_found  = bounded ? adjacent : (phase == SCAN_UP ? tap_top : tap_bottom);
          after_align <= 1'b0;
          state       <= GOTO;
          move_step   <= 2'd2;
          if (phase == VERIFY) begin
            target <= split;
          end else if (!edge_found) begin
            target <= bounded ? split : step_tap;
          end else if (phase == SCAN_DOWN && !start_top) begin
            phase   <= SCAN_UP;
            bounded <= 1'b0;
            target  <= step_tap;
          end else begin
            phase <= VERIFY;
            state <= SPLIT;
          end
        end

        // TRAINED
        default:
          if (start) begin
            trained     <= 1'b0;
            target      <= last_good;
            after_align <= 1'b1;
            state       <= GOTO;
            move_step   <= 2'd2;
          end
      endcase
    end

  always_ff @(posedge clk)
    if (state == DONE) last_good <= tap;

endmodule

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
    CENTER,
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
  logic               bound_next;      // the bound is one tap further out than the tap
  logic               edge_next;       // the eye edge is one tap further in than the tap
  logic [6:0]         stride_tap;      // one stride further out, clipped to the range
  logic [6:0]         start_stride;    // one stride above the starting tap, clipped
  logic [6:0]         split_bound;     // halfway between the tap and the bound
  logic [6:0]         split_edge;      // halfway between the tap and the eye edge
  logic [6:0]         tap_wrapped;
  logic [6:0]         eye_edge;
  logic [6:0]         eye_middle;

  // Kept through a group reset, so that training resumes from the last good tap.
  // The power-up value stands in for a reset.
  /* verilator lint_off PROCASSINIT */
  logic [6:0]  last_good = 7'(FIRST_TAP);
  /* verilator lint_on PROCASSINIT */

  assign tap_wrapped = 7'((int'(tap) + STEP) % TAPS);
  assign eye_middle  = 7'(({1'b0, eye_low} + {1'b0, eye_high}) >> 1);
  assign eye_edge    = phase == SCAN_UP ? eye_high : eye_low;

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
  // scan compares and probe taps are read only in DECIDE, after a whole window
  // in which the tap and the bounds held still.
  always_ff @(posedge clk) begin
    tap_at_target    <= tap == target;
    tap_above_target <= tap > target;
    tap_bottom       <= tap == 7'd0;
    tap_top          <= int'(tap) == TAPS - 1;
    start_top        <= int'(start_tap) == TAPS - 1;

    if (phase == SCAN_UP) begin
      bound_next <= bound == 7'(tap + 1'b1);
      edge_next  <= eye_high == 7'(tap - 1'b1);
      stride_tap <= int'(tap) >= TAPS - 1 - STRIDE ? 7'(TAPS - 1) : 7'(int'(tap) + STRIDE);
    end else begin
      bound_next <= bound == 7'(tap - 1'b1);
      edge_next  <= eye_low == 7'(tap + 1'b1);
      stride_tap <= int'(tap) <= STRIDE ? 7'd0 : 7'(int'(tap) - STRIDE);
    end

    start_stride <= int'(start_tap) >= TAPS - 1 - STRIDE ? 7'(TAPS - 1) : 7'(int'(start_tap) + STRIDE);
    split_bound  <= 7'(({1'b0, tap} + {1'b0, bound}) >> 1);
    split_edge   <= 7'(({1'b0, tap} + {1'b0, eye_edge}) >> 1);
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

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      symbols    <= '0;
      window_end <= 1'b0;
      align_end  <= 1'b0;
      settled    <= 1'b0;
    end else if (count_clear) begin
      symbols    <= '0;
      window_end <= SETTLE + WINDOW == 1;
      align_end  <= ALIGN_TIMEOUT == 1;
      settled    <= SETTLE == 0;
    end else if (count_step) begin
      symbols    <= symbols + 1'b1;
      window_end <= symbols == COUNT_W'(SETTLE + WINDOW - 2);
      align_end  <= symbols == COUNT_W'(ALIGN_TIMEOUT - 2);
      settled    <= symbols >= COUNT_W'(SETTLE - 1);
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
          if (&symbols[2:0]) begin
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
              tap        <= delay_direction ? tap - 1'b1 : tap + 1'b1;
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
            phase      <= SCAN_DOWN;
            bounded    <= 1'b0;
            first      <= 1'b1;
            dirty      <= 1'b0;
            state      <= MEASURE;
          end else if (in_valid) begin
            if (align_end) begin
              target      <= tap_wrapped;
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
        // jumped past the edge into the next bit shows errors as well.
        DECIDE: begin
          first       <= 1'b0;
          after_align <= 1'b0;
          state       <= GOTO;
          move_step   <= 2'd2;
          if (phase == VERIFY) begin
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
            target      <= tap_wrapped;
            after_align <= 1'b1;
          end else begin
            logic       edge_found;
            logic [6:0] probe;

            if (clean) begin
              if (phase == SCAN_UP) eye_high <= tap;
              else eye_low <= tap;
              edge_found = bounded ? bound_next : (phase == SCAN_UP ? tap_top : tap_bottom);
              probe      = bounded ? split_bound : stride_tap;
            end else begin
              bound      <= tap;
              bounded    <= 1'b1;
              edge_found = edge_next;
              probe      = split_edge;
            end

            if (!edge_found) begin
              target <= probe;
            end else if (phase == SCAN_DOWN && !start_top) begin
              phase    <= SCAN_UP;
              bounded  <= 1'b0;
              eye_high <= start_tap;
              target   <= start_stride;
            end else begin
              if (phase == SCAN_DOWN) eye_high <= start_tap;
              phase <= VERIFY;
              state <= CENTER;
            end
          end
        end

        // MIDDLE OF THE CLEAN TAPS
        CENTER: begin
          target    <= eye_middle;
          state     <= GOTO;
          move_step <= 2'd2;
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

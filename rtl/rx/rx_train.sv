// DELAYF eye training on the live 8b/10b stream by counting symbol errors per tap.
module rx_train #(
  parameter int TAPS          = 128,
  parameter int LOAD_TAP      = 0,     // tap after LOADN, the DEL_VALUE of the DELAYF
  parameter int FIRST_TAP     = 64,    // starting point before any training succeeded
  parameter int SETTLE        = 8,     // symbols ignored after each move
  parameter int WINDOW        = 32,    // symbols counted per tap
  parameter int ALIGN_TIMEOUT = 1024,  // symbols to wait for comma lock at one tap
  parameter int STEP          = 8      // taps moved when no lock is found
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

  typedef enum logic [2:0] {
    LOAD,
    GOTO,
    ALIGN,
    MEASURE,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    SCAN_DOWN,
    SCAN_UP,
    VERIFY
  } phase_t;

  state_t      state;
  state_t      after_goto;
  phase_t      phase;
  logic [6:0]  target;
  logic [6:0]  start_tap;
  logic [1:0]  move_step;
  logic [2:0]  load_count;
  logic [10:0] symbols;
  logic        dirty;
  logic        first;

  // Kept through a group reset, so that training resumes from the last good tap.
  // The power-up value stands in for a reset.
  /* verilator lint_off PROCASSINIT */
  logic [6:0]  last_good = 7'(FIRST_TAP);
  /* verilator lint_on PROCASSINIT */

  function automatic logic [6:0] wrap_up(logic [6:0] from);
    return (int'(from) + STEP >= TAPS) ? 7'(int'(from) + STEP - TAPS) : 7'(int'(from) + STEP);
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= LOAD;
      after_goto      <= ALIGN;
      phase           <= SCAN_DOWN;
      target          <= '0;
      start_tap       <= '0;
      tap             <= 7'(LOAD_TAP);
      move_step       <= '0;
      load_count      <= '0;
      symbols         <= '0;
      dirty           <= 1'b0;
      first           <= 1'b0;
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
          load_count  <= load_count + 1'b1;
          if (&load_count) begin
            delay_loadn <= 1'b1;
            tap         <= 7'(LOAD_TAP);
            target      <= last_good;
            after_goto  <= ALIGN;
            state       <= GOTO;
          end
        end

        // ONE TAP PER FOUR CLOCKS
        GOTO: begin
          move_step <= move_step + 1'b1;
          case (move_step)
            2'd0: begin
              if (tap == target) begin
                move_step <= '0;
                symbols   <= '0;
                dirty     <= 1'b0;
                state     <= after_goto;
                if (after_goto == ALIGN) align_relock <= 1'b1;
              end
              delay_direction <= tap > target;
            end
            2'd1: delay_move <= 1'b1;
            2'd2: delay_move <= 1'b0;
            default: tap <= delay_direction ? tap - 1'b1 : tap + 1'b1;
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
            first      <= 1'b1;
            symbols    <= '0;
            dirty      <= 1'b0;
            state      <= MEASURE;
          end else if (sym_valid) begin
            symbols <= symbols + 1'b1;
            if (symbols == 11'(ALIGN_TIMEOUT - 1)) begin
              target     <= wrap_up(tap);
              after_goto <= ALIGN;
              state      <= GOTO;
            end
          end
        end

        // ERROR COUNT AT THIS TAP
        MEASURE:
          if (sym_valid) begin
            symbols <= symbols + 1'b1;
            if (int'(symbols) >= SETTLE && sym_error) dirty <= 1'b1;
            if (symbols == 11'(SETTLE + WINDOW - 1)) begin
              logic clean;
              clean      = !dirty && !(sym_error);
              first      <= 1'b0;
              after_goto <= MEASURE;
              state      <= GOTO;
              case (phase)
                SCAN_DOWN:
                  if (clean) begin
                    eye_low <= tap;
                    if (tap == 7'd0) begin
                      eye_high <= start_tap;
                      phase    <= SCAN_UP;
                      target   <= (int'(start_tap) == TAPS - 1) ? start_tap : start_tap + 1'b1;
                    end else begin
                      target <= tap - 1'b1;
                    end
                  end else if (first) begin
                    align_hold <= 1'b0;
                    target     <= wrap_up(tap);
                    after_goto <= ALIGN;
                  end else begin
                    eye_high <= start_tap;
                    phase    <= SCAN_UP;
                    target   <= (int'(start_tap) == TAPS - 1) ? start_tap : start_tap + 1'b1;
                  end
                SCAN_UP:
                  if (clean && int'(tap) < TAPS - 1 && tap != eye_high) begin
                    eye_high <= tap;
                    target   <= tap + 1'b1;
                  end else begin
                    if (clean) eye_high <= tap;
                    phase  <= VERIFY;
                    target <= 7'((int'(eye_low) + (clean ? int'(tap) : int'(eye_high))) / 2);
                  end
                default:
                  if (clean) begin
                    state      <= DONE;
                    trained    <= 1'b1;
                    align_hold <= 1'b0;
                  end else begin
                    align_hold <= 1'b0;
                    after_goto <= ALIGN;
                    target     <= tap;
                  end
              endcase
            end
          end

        // TRAINED
        default:
          if (start) begin
            trained    <= 1'b0;
            target     <= last_good;
            after_goto <= ALIGN;
            state      <= GOTO;
          end
      endcase
    end

  always_ff @(posedge clk)
    if (state == DONE) last_good <= tap;

endmodule

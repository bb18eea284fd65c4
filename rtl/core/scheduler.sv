// Event slot life cycle, core time, deadlines and captured parameters.
module scheduler
  import vtx_pkg::*;
  import seeding_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // Event builder
  input  logic                            open_valid,
  input  logic [SLOT_W-1:0]               open_slot,
  input  logic [EVT_W-1:0]                open_evt,
  input  logic                            complete_valid,
  input  logic [SLOT_W-1:0]               complete_slot,
  input  logic [STATUS_W-1:0]             complete_status,
  input  logic [TIME_W-1:0]               complete_stamp,   // last input word at the pins
  output logic [NUM_SLOTS-1:0]            free,
  output logic [TIME_W-1:0]               now,

  // Parameter registers, active set
  input  evt_params_t                     params,
  input  logic [DEADLINE_W-1:0]           deadline_clocks,

  // Lane links, all up
  input  logic                            lanes_up,

  // Units of the event path
  output logic [NUM_SLOTS-1:0]            accept,           // slots taking tracks
  output logic [NUM_SLOTS-1:0]            cancel,           // slots whose work is abandoned
  output logic                            seed_valid,
  input  logic                            seed_ready,
  output logic [SLOT_W-1:0]               seed_slot,
  input  logic                            dispatch_started,
  input  logic                            dispatch_finished,
  input  logic [SLOT_W-1:0]               dispatch_slot,
  output logic [NUM_SLOTS-1:0]            clear_request,
  input  logic [NUM_SLOTS-1:0]            clear_pending,

  // Captured parameters, read by slot
  input  logic [SLOT_W-1:0]               seed_param_slot,
  output logic [15:0]                     seed_threshold,
  input  logic [SLOT_W-1:0]               assign_param_slot,
  output logic [15:0]                     near_window,
  output logic [15:0]                     second_window,
  input  logic [SLOT_W-1:0]               dispatch_param_slot,
  output lane_fmt_pkg::lane_state_t       open_state,
  output logic [lane_fmt_pkg::CUT_W-1:0]  cut,
  output logic [EVT_W-1:0]                dispatch_evt,

  // Deadline, to the lane binder and the formatter
  output logic                            abort_valid,
  output logic [SLOT_W-1:0]               abort_slot,

  // Formatter
  input  logic                            trailer_valid,
  input  logic [SLOT_W-1:0]               trailer_slot,
  output slot_state_t [NUM_SLOTS-1:0]     slot_state,
  output logic [NUM_SLOTS-1:0][EVT_W-1:0] slot_evt,
  output logic [NUM_SLOTS-1:0][STATUS_W-1:0] slot_status,

  // Protocol errors and time-outs, one pulse each
  output logic                            bad_request,
  output logic                            arrive_timeout,
  output logic                            drain_timeout
);

  localparam int TIMER_W = 13;

  // STATE
  typedef struct packed {
    slot_state_t [NUM_SLOTS-1:0]               state;
    logic [NUM_SLOTS-1:0][EVT_W-1:0]           evt;
    logic [NUM_SLOTS-1:0][TIME_W-1:0]          deadline;
    logic [NUM_SLOTS-1:0][DEADLINE_W-1:0]      allowed;     // captured deadline
    logic [NUM_SLOTS-1:0][STATUS_W-1:0]        status;
    logic [NUM_SLOTS-1:0][TIMER_W-1:0]         timer;
    logic [NUM_SLOTS-1:0]                      fired;
    logic [NUM_SLOTS-1:0]                      seeded;      // handed to the peak search
    logic [NUM_SLOTS-1:0]                      trailer;     // trailer sent, clears may be pending
    logic [NUM_SLOTS-1:0]                      spoiled;     // opened before its reset clear ended
    logic [TIME_W-1:0]                         now;
    logic                                      lanes_up;    // last value seen
  } sched_state_t;

  typedef struct packed {
    logic                      open_valid;
    logic [SLOT_W-1:0]         open_slot;
    logic [EVT_W-1:0]          open_evt;
    logic [DEADLINE_W-1:0]     deadline_clocks;
    logic                      complete_valid;
    logic [SLOT_W-1:0]         complete_slot;
    logic [STATUS_W-1:0]       complete_status;
    logic [TIME_W-1:0]         complete_stamp;
    logic                      seed_ready;
    logic                      dispatch_started;
    logic                      dispatch_finished;
    logic [SLOT_W-1:0]         dispatch_slot;
    logic [NUM_SLOTS-1:0]      clear_pending;
    logic                      trailer_valid;
    logic [SLOT_W-1:0]         trailer_slot;
    logic                      lanes_up;
  } sched_in_t;

  typedef struct packed {
    sched_state_t              next;
    logic                      seed_valid;
    logic [SLOT_W-1:0]         seed_slot;
    logic                      abort_valid;
    logic [SLOT_W-1:0]         abort_slot;
    logic [NUM_SLOTS-1:0]      clear_request;
    logic                      capture;
    logic                      bad_request;
    logic                      arrive_timeout;
    logic                      drain_timeout;
  } sched_out_t;

  function automatic logic slot_ok(logic [SLOT_W-1:0] slot);
    return 32'(slot) < NUM_SLOTS;
  endfunction

  // NEXT STATE
  function automatic sched_out_t sched_step(sched_state_t s, sched_in_t given);
    sched_out_t   o;
    sched_state_t n;
    logic         found;

    o = '0;
    n = s;
    n.now = s.now + 1'b1;

    // Builder
    if (given.open_valid) begin
      if (slot_ok(given.open_slot) && s.state[given.open_slot] == SLOT_FREE) begin
        n.state[given.open_slot]   = SLOT_ARRIVING;
        n.evt[given.open_slot]     = given.open_evt;
        n.allowed[given.open_slot] = given.deadline_clocks;
        n.status[given.open_slot]  = '0;
        n.timer[given.open_slot]   = '0;
        n.fired[given.open_slot]   = 1'b0;
        n.seeded[given.open_slot]  = 1'b0;
        n.trailer[given.open_slot] = 1'b0;
        n.spoiled[given.open_slot] = given.clear_pending[given.open_slot];
        o.capture = 1'b1;
      end else begin
        o.bad_request = 1'b1;
      end
    end

    if (given.complete_valid) begin
      if (slot_ok(given.complete_slot) && s.state[given.complete_slot] == SLOT_ARRIVING) begin
        n.state[given.complete_slot]    = SLOT_CLOSING;
        n.status[given.complete_slot]   = given.complete_status;
        n.deadline[given.complete_slot] = given.complete_stamp + TIME_W'(s.allowed[given.complete_slot]);
        n.timer[given.complete_slot]    = '0;
        // A slot opened while its tables were still being cleared after a reset took no tracks
        if (s.spoiled[given.complete_slot]) n.deadline[given.complete_slot] = s.now;
      end else begin
        o.bad_request = 1'b1;
      end
    end

    // Peak search, earliest deadline first
    found = 1'b0;
    for (int i = 0; i < NUM_SLOTS; i++)
      if (s.state[i] == SLOT_SEEDING && !s.seeded[i] && !s.fired[i] &&
          (!found || time_before(s.deadline[i], s.deadline[o.seed_slot]))) begin
        found = 1'b1;
        o.seed_slot = SLOT_W'(i);
      end
    o.seed_valid = found;
    if (found && given.seed_ready) n.seeded[o.seed_slot] = 1'b1;

    // Dispatcher
    if (given.dispatch_started && slot_ok(given.dispatch_slot) && s.state[given.dispatch_slot] == SLOT_SEEDING)
      n.state[given.dispatch_slot] = SLOT_FITTING;
    if (given.dispatch_finished && slot_ok(given.dispatch_slot) && s.state[given.dispatch_slot] == SLOT_FITTING)
      n.state[given.dispatch_slot] = SLOT_DRAINING;

    // Formatter
    if (given.trailer_valid) begin
      if (slot_ok(given.trailer_slot) && s.state[given.trailer_slot] != SLOT_FREE &&
          s.state[given.trailer_slot] != SLOT_ARRIVING) begin
        n.state[given.trailer_slot]   = SLOT_DRAINING;
        n.trailer[given.trailer_slot] = 1'b1;
      end else begin
        o.bad_request = 1'b1;
      end
    end

    // Waits and their time-outs
    for (int i = 0; i < NUM_SLOTS; i++) begin
      case (s.state[i])
        SLOT_ARRIVING: begin
          n.timer[i] = s.timer[i] + 1'b1;
          if (32'(s.timer[i]) >= ARRIVE_LIMIT - 1 && n.state[i] == SLOT_ARRIVING) begin
            // No stamp arrived, so the deadline is now
            n.state[i] = SLOT_CLOSING;
            n.deadline[i] = s.now;
            o.arrive_timeout = 1'b1;
          end
        end
        SLOT_CLOSING: begin
          n.timer[i] = s.timer[i] + 1'b1;
          if (32'(s.timer[i]) >= CLOSE_WAIT - 1 && n.state[i] == SLOT_CLOSING) n.state[i] = SLOT_SEEDING;
        end
        SLOT_DRAINING: begin
          if (s.timer[i] != '1) n.timer[i] = s.timer[i] + 1'b1;
          if (s.trailer[i] && !given.clear_pending[i]) begin
            n.state[i] = SLOT_FREE;
          end else if (32'(s.timer[i]) >= DRAIN_LIMIT - 1 && !given.clear_pending[i]) begin
            n.state[i] = SLOT_FREE;
            o.drain_timeout = 1'b1;
          end
        end
        default: ;
      endcase
    end

    // Lanes back from reset
    // Work queued while the lanes were down would hold every later event past its deadline,
    // so the events waiting for or in dispatch are given a deadline of now and time out.
    n.lanes_up = given.lanes_up;
    if (given.lanes_up && !s.lanes_up)
      for (int i = 0; i < NUM_SLOTS; i++)
        if (s.state[i] == SLOT_SEEDING || s.state[i] == SLOT_FITTING) n.deadline[i] = s.now;

    // Deadline, oldest event first, one slot a clock
    // A slot whose trailer has been taken, in this clock or before, is left alone, because that
    // trailer left without the flag.
    found = 1'b0;
    for (int i = 0; i < NUM_SLOTS; i++)
      if (!s.fired[i] && !s.trailer[i] && !(given.trailer_valid && given.trailer_slot == SLOT_W'(i)) &&
          s.state[i] != SLOT_FREE && s.state[i] != SLOT_ARRIVING && !time_before(s.now, s.deadline[i]) &&
          (!found || time_before(s.evt[i], s.evt[o.abort_slot]))) begin
        found = 1'b1;
        o.abort_slot = SLOT_W'(i);
      end
    if (found) begin
      o.abort_valid = 1'b1;
      n.fired[o.abort_slot] = 1'b1;
      if (n.state[o.abort_slot] != SLOT_FREE) n.state[o.abort_slot] = SLOT_DRAINING;
    end

    // Entry to draining clears the slot's tables
    for (int i = 0; i < NUM_SLOTS; i++)
      if (n.state[i] == SLOT_DRAINING && s.state[i] != SLOT_DRAINING) begin
        o.clear_request[i] = 1'b1;
        n.timer[i] = '0;
      end

    o.next = n;
    return o;
  endfunction

  // REGISTER
  sched_state_t state;
  sched_in_t    inputs;
  sched_out_t   step;

  always_comb begin
    inputs.open_valid        = open_valid;
    inputs.open_slot         = open_slot;
    inputs.open_evt          = open_evt;
    inputs.deadline_clocks   = deadline_clocks;
    inputs.complete_valid    = complete_valid;
    inputs.complete_slot     = complete_slot;
    inputs.complete_status   = complete_status;
    inputs.complete_stamp    = complete_stamp;
    inputs.seed_ready        = seed_ready;
    inputs.dispatch_started  = dispatch_started;
    inputs.dispatch_finished = dispatch_finished;
    inputs.dispatch_slot     = dispatch_slot;
    inputs.clear_pending     = clear_pending;
    inputs.trailer_valid     = trailer_valid;
    inputs.trailer_slot      = trailer_slot;
    inputs.lanes_up          = lanes_up;
    step = sched_step(state, inputs);
  end

  always_ff @(posedge clk) begin
    if (rst) state <= '0;
    else state <= step.next;
  end

  // OUTPUTS
  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      free[i]   = state.state[i] == SLOT_FREE;
      accept[i] = (state.state[i] == SLOT_ARRIVING || state.state[i] == SLOT_CLOSING) && !state.spoiled[i];
      cancel[i] = state.state[i] == SLOT_FREE || state.state[i] == SLOT_DRAINING || state.fired[i];
    end
  end

  assign now            = state.now;
  assign seed_valid     = step.seed_valid;
  assign seed_slot      = step.seed_slot;
  assign clear_request  = step.clear_request;
  assign abort_valid    = step.abort_valid;
  assign abort_slot     = step.abort_slot;
  assign slot_state     = state.state;
  assign slot_evt       = state.evt;
  assign slot_status    = state.status;
  assign bad_request    = step.bad_request;
  assign arrive_timeout = step.arrive_timeout;
  assign drain_timeout  = step.drain_timeout;

  // CAPTURED PARAMETERS
  // Datapath registers, written when the slot opens
  evt_params_t captured [NUM_SLOTS];

  always_ff @(posedge clk) begin
    if (step.capture) captured[open_slot] <= params;
  end

  function automatic logic [SLOT_W-1:0] safe(logic [SLOT_W-1:0] slot);
    return slot_ok(slot) ? slot : '0;
  endfunction

  assign seed_threshold = captured[safe(seed_param_slot)].seed_threshold;
  assign near_window    = captured[safe(assign_param_slot)].near_window;
  assign second_window  = captured[safe(assign_param_slot)].second_window;
  assign open_state     = captured[safe(dispatch_param_slot)].open_state;
  assign cut            = captured[safe(dispatch_param_slot)].cut;
  assign dispatch_evt   = state.evt[safe(dispatch_param_slot)];

endmodule

// Register file: own registers, counters, and the windows of the parameter set, table and spy buffers.
module host_regs
  import host_pkg::*;
#(
  parameter int WAIT_LIMIT   = 1023,       // core clocks for a unit to take or answer an access
  parameter int PULSE_DELAY  = 65536,      // core clocks from a reset request to the reset
  parameter int PULSE_LENGTH = 256,
  parameter int PHY_LENGTH   = 1048576     // core clocks of a requested PHY reset
) (
  input  logic                              clk,             // core_clk
  input  logic [2:0]                        rst_copy,        // register-file reset
  input  logic                              rst,

  // Accesses from the protocol engine
  input  logic                              acc_valid,
  output logic                              acc_ready,
  input  access_t                           acc,
  output logic                              ans_valid,
  input  logic                              ans_ready,
  output answer_t                           ans,

  // Parameter set and resolution table
  output logic                              par_valid,
  input  logic                              par_ready,
  output logic                              par_we,
  output logic [4:0]                        par_addr,
  output logic [31:0]                       par_wdata,
  input  logic [31:0]                       par_rdata,
  input  logic                              par_rvalid,
  input  logic                              par_read_only,
  output logic                              res_valid,
  input  logic                              res_ready,
  output logic                              res_we,
  output logic [3:0]                        res_addr,
  output logic [31:0]                       res_wdata,
  input  logic [31:0]                       res_rdata,
  input  logic                              res_rvalid,
  input  logic                              res_read_only,

  // Spy buffers
  output logic                              spy_valid,
  input  logic                              spy_ready,
  output logic [13:0]                       spy_addr,
  input  logic                              spy_rvalid,
  input  logic [31:0]                       spy_rdata,
  output logic [15:0]                       spy_run,
  output logic                              spy_mode,
  output logic [15:0]                       spy_event,
  output logic [15:0]                       spy_prescale,
  input  logic [31:0]                       spy_status,
  input  logic [3:0][16:0]                  spy_region,

  // Counters and logs
  input  logic [EVENT_COUNTERS-1:0]         event_pulse,
  input  logic [ETH_COUNTERS-1:0]           eth_pulse,
  input  logic [TMR_UNITS-1:0]              tmr_mismatch,
  input  logic [31:0]                       ecc_single_count,
  input  logic [31:0]                       ecc_double_count,
  input  logic [15:0]                       ecc_lost_count,
  output logic [3:0]                        ecc_log_index,
  input  logic [31:0]                       ecc_log_entry,
  output logic [2:0]                        ecc_clear,       // single, double, lost

  // Status
  input  logic [2:0]                        pll_locked,      // asynchronous: lane, core, tx
  input  logic [1:0]                        group_up,
  input  lane_status_t [15:0]               lane_status,
  input  logic [5:0]                        domain_reset,    // eth, rx1, rx0, tx, lane, core

  // Resets, MAC address and PHY management
  output logic [4:0]                        reset_hold,      // rx1, rx0, tx, lane, core
  output logic                              eth_reset,
  output logic                              full_reset,
  output logic                              phy_reset,
  output logic [47:0]                       mac,
  output logic                              mdio_start,
  output logic [31:0]                       mdio_command,
  input  logic                              mdio_busy,
  input  logic [15:0]                       mdio_read_data,
  output logic                              mismatch
);

  typedef enum logic [1:0] {RG_IDLE, RG_EXECUTE, RG_UNIT, RG_ANSWER} phase_t;
  typedef enum logic [1:0] {UNIT_PARAM, UNIT_TABLE, UNIT_SPY} unit_t;

  // STATE
  localparam int PHY_TIMER_W = $clog2(PULSE_DELAY + PHY_LENGTH);

  typedef struct packed {
    phase_t      phase;
    unit_t       unit;
    logic        offered;       // the unit has taken the access
    logic [9:0]  timer;
    logic [31:0] scratch;
    logic [47:0] mac;
    logic [4:0]  reset_hold;
    logic [15:0] reset_request;
    logic [16:0] pulse_timer;
    logic [1:0]  pulse;         // full, eth
    logic        phy_reset;     // requested or under way
    logic [PHY_TIMER_W-1:0] phy_timer;
    logic [31:0] mdio_command;
    logic        mdio_start;
    logic [15:0] spy_run;
    logic        spy_mode;
    logic [15:0] spy_event;
    logic [15:0] spy_prescale;
  } regs_state_t;

  localparam regs_state_t RESET_STATE = '{
    phase: RG_IDLE, unit: UNIT_PARAM, offered: 1'b0, timer: '0, scratch: '0, mac: MAC_RESET,
    reset_hold: '0, reset_request: '0, pulse_timer: '0, pulse: '0, phy_reset: 1'b0,
    phy_timer: '0, mdio_command: '0, mdio_start: 1'b0, spy_run: '0, spy_mode: 1'b0, spy_event: '0, spy_prescale: 16'd1
  };

  regs_state_t state;
  regs_state_t next;

  // GENERAL REGISTERS
  localparam int GENERAL = 22;

  localparam logic [15:0] GENERAL_ADDR [GENERAL] = '{
    REG_ID, REG_VERSION, REG_SCRATCH, REG_MAC_HIGH, REG_MAC_LOW, REG_RESET_HOLD, REG_RESET_PULSE,
    REG_PHY_CONTROL, REG_MDIO_COMMAND, REG_MDIO_STATUS, REG_PLL_STATUS, REG_GROUP_STATUS,
    REG_LANE_STATUS, REG_RESET_STATUS, REG_SPY_RUN, REG_SPY_MODE, REG_SPY_EVENT, REG_SPY_PRESCALE,
    REG_SPY_STATUS, REG_ECC_SINGLE, REG_ECC_DOUBLE, REG_ECC_LOST
  };

  // DECODE
  logic [15:0]        addr;
  logic               write;
  logic               in_param, in_table, in_spy_in, in_spy_out, in_event, in_eth, in_tmr, in_log, in_lane;
  logic               in_counter, in_region, to_unit;
  logic [GENERAL-1:0] general_match;
  logic [4:0]         counter_number;
  logic [1:0]         local_status;

  assign addr       = acc.addr;
  assign write      = acc.write;
  assign in_param   = addr[15:5] == PARAM_BASE[15:5];
  assign in_table   = addr[15:4] == RESTABLE_BASE[15:4];
  assign in_spy_in  = addr[15:13] == SPY_IN_BASE[15:13];
  assign in_spy_out = addr[15:11] == SPY_OUT_BASE[15:11];
  assign in_event   = addr[15:3] == EVENT_COUNT_BASE[15:3];
  assign in_eth     = addr[15:3] == ETH_COUNT_BASE[15:3];
  assign in_tmr     = addr[15:4] == TMR_COUNT_BASE[15:4];
  assign in_log     = addr[15:4] == ECC_LOG_BASE[15:4];
  assign in_lane    = addr[15:7] == LANE_BASE[15:7];
  assign in_region  = addr[15:2] == REG_SPY_REGION[15:2];
  assign in_counter = in_event || in_eth || in_tmr;
  assign to_unit    = in_param || in_table || ((in_spy_in || in_spy_out) && !write);

  assign counter_number = addr[5] ? {1'b1, addr[3:0]} : {1'b0, addr[4], addr[2:0]};

  always_comb begin
    logic read_only;
    for (int i = 0; i < GENERAL; i++) general_match[i] = addr == GENERAL_ADDR[i];
    read_only = in_log || in_lane || in_region
             || addr inside {REG_ID, REG_VERSION, REG_MDIO_STATUS, REG_PLL_STATUS, REG_GROUP_STATUS,
                             REG_LANE_STATUS, REG_RESET_STATUS, REG_SPY_STATUS};
    if (write && read_only) local_status = ACC_READ_ONLY;
    else if (!(|general_match || in_region || in_counter || in_log || (in_lane && addr[2:0] < 3'd5)))
      local_status = ACC_NO_REGISTER;
    else local_status = ACC_OK;
  end

  // REQUEST
  // An access is taken into local registers with its address decoded to one-hot selects, and is
  // executed in the next clock. The read multiplexers are then driven from flip-flops, and no
  // path runs from the handshake's hold register through the decode into the state.
  logic [3:0]         request_tag;
  logic               request_write;
  logic [15:0]        request_addr;
  logic [31:0]        request_data;
  logic [1:0]         request_status;
  logic               request_unit;
  unit_t              request_unit_kind;
  logic               request_spy_out;
  logic [2:0]         unit_hot;        // parameter set, table, spy buffers
  logic [GENERAL-1:0] general_hot;
  logic [3:0]         region_hot;
  logic [15:0]        lane_hot;
  logic [4:0]         field_hot;
  logic               counter_hot;
  logic [31:0]        counter_select;
  logic [4:0]         counter_index;
  logic               log_hot;

  always_ff @(posedge clk)
    if (state.phase == RG_IDLE && acc_valid) begin
      request_tag       <= acc.tag;
      request_write     <= write;
      request_addr      <= addr;
      request_data      <= acc.data;
      request_status    <= to_unit ? ACC_OK : (in_spy_in || in_spy_out) ? ACC_READ_ONLY : local_status;
      request_unit      <= to_unit;
      request_unit_kind <= in_param ? UNIT_PARAM : in_table ? UNIT_TABLE : UNIT_SPY;
      request_spy_out   <= in_spy_out;
      unit_hot          <= {3{to_unit}} & {!in_param && !in_table, in_table, in_param};
      general_hot       <= general_match;
      for (int r = 0; r < 4; r++) region_hot[r] <= in_region && addr[1:0] == 2'(r);
      for (int l = 0; l < 16; l++) lane_hot[l] <= addr[6:3] == 4'(l);
      for (int k = 0; k < 5; k++) field_hot[k] <= in_lane && addr[2:0] == 3'(k);
      counter_hot       <= in_counter;
      for (int i = 0; i < 32; i++) counter_select[i] <= in_counter && counter_number == 5'(i);
      counter_index     <= counter_number;
      log_hot           <= in_log;
    end

  // COUNTERS
  // Statistics only, so they are kept in one copy. A write to a counter sets it to zero.
  logic        execute;
  logic [31:0] counter_value;

  assign execute = state.phase == RG_EXECUTE;

  counter_bank u_counters (
    .clk, .rst,
    .pulse    ({tmr_mismatch, eth_pulse, event_pulse}),
    .host     (execute && counter_hot),
    .write    (request_write),
    .index    (counter_index),
    .selected (counter_select),
    .value    (counter_value)
  );

  assign ecc_clear = {3{execute && request_write}}
                   & {request_addr == REG_ECC_LOST, request_addr == REG_ECC_DOUBLE, request_addr == REG_ECC_SINGLE};

  // STATUS INPUTS
  logic [2:0] locked;

  sync_bit #(.WIDTH(3)) u_locked (.clk, .rst, .d(pll_locked), .q(locked));

  // READ VALUE
  // Every multiplexer below is written as AND terms with one-hot selects and an OR reduction per
  // bit, which maps to about half the LUTs of an indexed multiplexer or a case statement.
  logic [31:0]      general_value [GENERAL];
  logic [31:0]      lane_flags;
  logic [4:0][15:0] field;
  logic [31:0]      read_value;
  logic             waiting;

  // The units answer while the access waits in RG_UNIT, and their data joins the same multiplexer
  assign waiting       = state.phase == RG_UNIT;
  assign ecc_log_index = request_addr[3:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_flags[i]      = lane_status[i].locked;
      lane_flags[16 + i] = lane_status[i].trained;
    end
    general_value = '{
      ID_VALUE, VERSION_VALUE, state.scratch, {16'd0, state.mac[47:32]}, state.mac[31:0],
      {27'd0, state.reset_hold}, {16'd0, state.reset_request}, {31'd0, state.phy_reset},
      state.mdio_command, {mdio_busy, 15'd0, mdio_read_data}, {29'd0, locked}, {30'd0, group_up},
      lane_flags, {26'd0, domain_reset}, {16'd0, state.spy_run}, {31'd0, state.spy_mode},
      {16'd0, state.spy_event}, {16'd0, state.spy_prescale}, spy_status, ecc_single_count,
      ecc_double_count, {16'd0, ecc_lost_count}
    };

    // Lane status, by lane within each field and then by field
    for (int b = 0; b < 16; b++) begin
      logic [15:0] terms [5];
      for (int l = 0; l < 16; l++) begin
        logic [15:0] first;
        first = {7'd0, lane_status[l].tap, lane_status[l].trained, lane_status[l].locked};
        terms[0][l] = lane_hot[l] & first[b];
        terms[1][l] = lane_hot[l] & lane_status[l].code_errors[b];
        terms[2][l] = lane_hot[l] & lane_status[l].crc_errors[b];
        terms[3][l] = lane_hot[l] & lane_status[l].dropped[b];
        terms[4][l] = lane_hot[l] & lane_status[l].lane_errors[b];
      end
      for (int k = 0; k < 5; k++) field[k][b] = |terms[k];
    end

    for (int b = 0; b < 32; b++) begin
      logic [GENERAL-1:0] terms;
      logic [3:0]         region_terms;
      logic [4:0]         lane_terms;
      logic [2:0]         unit_terms;
      for (int i = 0; i < GENERAL; i++) terms[i] = general_hot[i] & general_value[i][b];
      for (int r = 0; r < 4; r++) region_terms[r] = b < 17 && region_hot[r] & spy_region[r][b % 17];
      for (int k = 0; k < 5; k++) lane_terms[k] = b < 16 && field_hot[k] & field[k][b % 16];
      unit_terms = {3{waiting}} & unit_hot & {spy_rdata[b], res_rdata[b], par_rdata[b]};
      read_value[b] = |terms || |region_terms || |lane_terms || |unit_terms
                   || (counter_hot && counter_value[b]) || (log_hot && ecc_log_entry[b]);
    end
  end

  // UNIT PORTS
  logic unit_take;
  logic unit_answer;
  logic unit_read_only;

  always_comb
    case (state.unit)
      UNIT_PARAM: begin unit_take = par_ready; unit_answer = par_rvalid; unit_read_only = par_read_only; end
      UNIT_TABLE: begin unit_take = res_ready; unit_answer = res_rvalid; unit_read_only = res_read_only; end
      default:    begin unit_take = spy_ready; unit_answer = spy_rvalid; unit_read_only = 1'b0; end
    endcase

  assign par_valid = state.phase == RG_UNIT && state.unit == UNIT_PARAM && !state.offered;
  assign res_valid = state.phase == RG_UNIT && state.unit == UNIT_TABLE && !state.offered;
  assign spy_valid = state.phase == RG_UNIT && state.unit == UNIT_SPY && !state.offered;
  assign par_we    = request_write;
  assign res_we    = request_write;
  assign par_addr  = request_addr[4:0];
  assign res_addr  = request_addr[3:0];
  assign par_wdata = request_data;
  assign res_wdata = request_data;
  assign spy_addr  = request_spy_out ? {1'b1, 2'b00, request_addr[10:0]} : {1'b0, request_addr[12:0]};

  // NEXT STATE
  logic timer_out;

  assign timer_out = state.timer == 10'(WAIT_LIMIT);

  always_comb begin
    next            = state;
    next.timer      = '0;
    next.mdio_start = 1'b0;

    case (state.phase)
      RG_IDLE:
        if (acc_valid) next.phase = RG_EXECUTE;
      RG_EXECUTE: begin
        next.offered = 1'b0;
        if (request_unit) begin
          next.phase = RG_UNIT;
          next.unit  = request_unit_kind;
        end else begin
          next.phase = RG_ANSWER;
          // Every writable register decodes to status OK, so the address alone selects the write
          if (request_write)
            case (request_addr)
              REG_SCRATCH:     next.scratch = request_data;
              REG_MAC_HIGH:    next.mac[47:32] = request_data[15:0];
              REG_MAC_LOW:     next.mac[31:0] = request_data;
              REG_RESET_HOLD:  next.reset_hold = request_data[4:0];
              REG_RESET_PULSE:
                if (request_data[15:0] != state.reset_request) begin
                  next.reset_request = request_data[15:0];
                  if (request_data[1:0] != 2'd0 && state.pulse == 2'd0) begin
                    next.pulse       = request_data[1:0];
                    next.pulse_timer = '0;
                  end
                end
              REG_PHY_CONTROL:
                if (request_data[0] && !state.phy_reset) begin
                  next.phy_reset = 1'b1;
                  next.phy_timer = '0;
                end
              REG_MDIO_COMMAND:
                if (request_data != state.mdio_command) begin
                  next.mdio_command = request_data;
                  next.mdio_start   = 1'b1;
                end
              REG_SPY_RUN:      next.spy_run = request_data[15:0];
              REG_SPY_MODE:     next.spy_mode = request_data[0];
              REG_SPY_EVENT:    next.spy_event = request_data[15:0];
              REG_SPY_PRESCALE: next.spy_prescale = request_data[15:0];
              default: ;
            endcase
        end
      end
      RG_UNIT: begin
        next.timer = state.timer + 10'd1;
        if (!state.offered && unit_take) begin
          next.offered = 1'b1;
          next.timer   = '0;
          if (request_write) next.phase = RG_ANSWER;
        end else if ((state.offered && unit_answer) || timer_out) begin
          next.phase = RG_ANSWER;
        end
      end
      default: begin
        next.timer = state.timer + 10'd1;
        if (ans_ready || timer_out) next.phase = RG_IDLE;
      end
    endcase

    // Reset pulses start after a delay, so the reply to the request leaves first
    if (state.pulse != 2'd0) begin
      next.pulse_timer = state.pulse_timer + 17'd1;
      if (state.pulse_timer == 17'(PULSE_DELAY + PULSE_LENGTH - 1)) next.pulse = 2'd0;
    end

    // The PHY reset ends by itself, because register access runs through the PHY
    if (state.phy_reset) begin
      next.phy_timer = state.phy_timer + 1'b1;
      if (state.phy_timer == PHY_TIMER_W'(PULSE_DELAY + PHY_LENGTH - 1)) next.phy_reset = 1'b0;
    end
  end

  host_tmr #(.WIDTH($bits(regs_state_t)), .RESET_VALUE(RESET_STATE)) u_state (
    .clk, .rst(rst_copy), .d(next), .q(state), .mismatch
  );

  // ANSWER
  // Held in one copy, because the handshake keeps its own copy from the clock it is taken. The
  // engine keeps the data of a write itself, so the answer carries the read value in every case.
  always_ff @(posedge clk or posedge rst)
    if (rst) ans <= '0;
    else if (execute) begin
      ans.tag    <= request_tag;
      ans.status <= request_status;
      ans.data   <= read_value;
    end else if (state.phase == RG_UNIT) begin
      if (!state.offered && unit_take && request_write && unit_read_only) ans.status <= ACC_READ_ONLY;
      else if (state.offered && unit_answer) ans.data <= read_value;
      else if (timer_out) ans.status <= ACC_TIMEOUT;
    end

  assign ans_valid = state.phase == RG_ANSWER;
  assign acc_ready = state.phase == RG_ANSWER && ans_ready;

  // OUTPUTS
  logic pulse_on;

  assign pulse_on     = state.pulse_timer >= 17'(PULSE_DELAY);
  assign reset_hold   = state.reset_hold;
  assign eth_reset    = state.pulse[0] && pulse_on;
  assign full_reset   = state.pulse[1] && pulse_on;
  assign phy_reset    = state.phy_reset && state.phy_timer >= PHY_TIMER_W'(PULSE_DELAY);
  assign mac          = state.mac;
  assign mdio_start   = state.mdio_start;
  assign mdio_command = state.mdio_command;
  assign spy_run      = state.spy_run;
  assign spy_mode     = state.spy_mode;
  assign spy_event    = state.spy_event;
  assign spy_prescale = state.spy_prescale;

endmodule

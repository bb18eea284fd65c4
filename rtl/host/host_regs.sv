// Register file: own registers, counters, and the windows of the parameter set, table and spy buffers.
module host_regs
  import host_pkg::*;
#(
  parameter int WAIT_LIMIT   = 1023,       // core clocks for a unit to take or answer an access
  parameter int PULSE_DELAY  = 65536,      // core clocks from a reset request to the reset
  parameter int PULSE_LENGTH = 256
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
  output logic                              res_valid,
  input  logic                              res_ready,
  output logic                              res_we,
  output logic [3:0]                        res_addr,
  output logic [31:0]                       res_wdata,
  input  logic [31:0]                       res_rdata,
  input  logic                              res_rvalid,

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
  input  logic [ECC_LOG-1:0][31:0]          ecc_log,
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

  typedef enum logic [1:0] {RG_IDLE, RG_UNIT, RG_ANSWER} phase_t;
  typedef enum logic [1:0] {UNIT_PARAM, UNIT_TABLE, UNIT_SPY} unit_t;

  // STATE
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
    logic        phy_reset;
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
    mdio_command: '0, mdio_start: 1'b0, spy_run: '0, spy_mode: 1'b0, spy_event: '0, spy_prescale: 16'd1
  };

  regs_state_t state;
  regs_state_t next;

  // DECODE
  logic [15:0] addr;
  logic        write;
  logic        in_param, in_table, in_spy_in, in_spy_out, in_event, in_eth, in_tmr, in_log, in_lane;
  logic        to_unit;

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
  assign to_unit    = in_param || in_table || ((in_spy_in || in_spy_out) && !write);

  // COUNTERS
  // Statistics only, so they are kept in one copy. A write to a counter sets it to zero.
  logic [EVENT_COUNTERS-1:0][31:0] event_count;
  logic [ETH_COUNTERS-1:0][15:0]   eth_count;
  logic [TMR_UNITS-1:0][15:0]      tmr_count;
  logic                            counter_write;

  assign counter_write = state.phase == RG_IDLE && acc_valid && write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_count <= '0;
      eth_count   <= '0;
      tmr_count   <= '0;
    end else begin
      for (int i = 0; i < EVENT_COUNTERS; i++)
        if (counter_write && in_event && addr[2:0] == 3'(i)) event_count[i] <= '0;
        else if (event_pulse[i] && event_count[i] != '1) event_count[i] <= event_count[i] + 32'd1;
      for (int i = 0; i < ETH_COUNTERS; i++)
        if (counter_write && in_eth && addr[2:0] == 3'(i)) eth_count[i] <= '0;
        else if (eth_pulse[i] && eth_count[i] != '1) eth_count[i] <= eth_count[i] + 16'd1;
      for (int i = 0; i < TMR_UNITS; i++)
        if (counter_write && in_tmr && addr[3:0] == 4'(i)) tmr_count[i] <= '0;
        else if (tmr_mismatch[i] && tmr_count[i] != '1) tmr_count[i] <= tmr_count[i] + 16'd1;
    end

  assign ecc_clear = {3{counter_write}} & {addr == REG_ECC_LOST, addr == REG_ECC_DOUBLE, addr == REG_ECC_SINGLE};

  // STATUS INPUTS
  logic [2:0] locked;

  sync_bit #(.WIDTH(3)) u_locked (.clk, .rst, .d(pll_locked), .q(locked));

  // READ VALUES AND ACCESS RIGHTS
  logic [31:0]  read_value;
  logic [1:0]   local_status;
  lane_status_t lane;

  assign lane = lane_status[addr[6:3]];

  always_comb begin
    read_value   = '0;
    local_status = ACC_OK;
    if (in_event) read_value = event_count[addr[2:0]];
    else if (in_eth) read_value = {16'd0, eth_count[addr[2:0]]};
    else if (in_tmr) read_value = {16'd0, tmr_count[addr[3:0]]};
    else if (in_log) begin
      read_value = ecc_log[addr[3:0]];
      if (write) local_status = ACC_READ_ONLY;
    end else if (in_lane)
      case (addr[2:0])
        3'd0: read_value = {16'd0, 7'd0, lane.tap, lane.trained, lane.locked};
        3'd1: read_value = {16'd0, lane.code_errors};
        3'd2: read_value = {16'd0, lane.crc_errors};
        3'd3: read_value = {16'd0, lane.dropped};
        3'd4: read_value = {16'd0, lane.lane_errors};
        default: local_status = ACC_NO_REGISTER;
      endcase
    else if (addr[15:2] == REG_SPY_REGION[15:2])
      read_value = {15'd0, spy_region[addr[1:0]]};
    else
      case (addr)
        REG_ID:           read_value = ID_VALUE;
        REG_VERSION:      read_value = VERSION_VALUE;
        REG_SCRATCH:      read_value = state.scratch;
        REG_MAC_HIGH:     read_value = {16'd0, state.mac[47:32]};
        REG_MAC_LOW:      read_value = state.mac[31:0];
        REG_RESET_HOLD:   read_value = {27'd0, state.reset_hold};
        REG_RESET_PULSE:  read_value = {16'd0, state.reset_request};
        REG_PHY_CONTROL:  read_value = {31'd0, state.phy_reset};
        REG_MDIO_COMMAND: read_value = state.mdio_command;
        REG_MDIO_STATUS:  read_value = {mdio_busy, 15'd0, mdio_read_data};
        REG_PLL_STATUS:   read_value = {29'd0, locked};
        REG_GROUP_STATUS: read_value = {30'd0, group_up};
        REG_LANE_STATUS: begin
          for (int i = 0; i < 16; i++) begin
            read_value[i]      = lane_status[i].locked;
            read_value[16 + i] = lane_status[i].trained;
          end
        end
        REG_RESET_STATUS: read_value = {26'd0, domain_reset};
        REG_SPY_RUN:      read_value = {16'd0, state.spy_run};
        REG_SPY_MODE:     read_value = {31'd0, state.spy_mode};
        REG_SPY_EVENT:    read_value = {16'd0, state.spy_event};
        REG_SPY_PRESCALE: read_value = {16'd0, state.spy_prescale};
        REG_SPY_STATUS:   read_value = spy_status;
        REG_ECC_SINGLE:   read_value = ecc_single_count;
        REG_ECC_DOUBLE:   read_value = ecc_double_count;
        REG_ECC_LOST:     read_value = {16'd0, ecc_lost_count};
        default:          local_status = ACC_NO_REGISTER;
      endcase

    if (write && addr inside {REG_ID, REG_VERSION, REG_MDIO_STATUS, REG_PLL_STATUS, REG_GROUP_STATUS,
                              REG_LANE_STATUS, REG_RESET_STATUS, REG_SPY_STATUS})
      local_status = ACC_READ_ONLY;
    if (write && addr[15:2] == REG_SPY_REGION[15:2]) local_status = ACC_READ_ONLY;
    if (write && in_lane) local_status = ACC_READ_ONLY;
  end

  // UNIT PORTS
  logic unit_take;
  logic unit_answer;
  logic [31:0] unit_rdata;

  always_comb
    case (state.unit)
      UNIT_PARAM: begin unit_take = par_ready; unit_answer = par_rvalid; unit_rdata = par_rdata; end
      UNIT_TABLE: begin unit_take = res_ready; unit_answer = res_rvalid; unit_rdata = res_rdata; end
      default:    begin unit_take = spy_ready; unit_answer = spy_rvalid; unit_rdata = spy_rdata; end
    endcase

  assign par_valid = state.phase == RG_UNIT && state.unit == UNIT_PARAM && !state.offered;
  assign res_valid = state.phase == RG_UNIT && state.unit == UNIT_TABLE && !state.offered;
  assign spy_valid = state.phase == RG_UNIT && state.unit == UNIT_SPY && !state.offered;
  assign par_we    = write;
  assign res_we    = write;
  assign par_addr  = addr[4:0];
  assign res_addr  = addr[3:0];
  assign par_wdata = acc.data;
  assign res_wdata = acc.data;
  assign spy_addr  = in_spy_out ? {1'b1, 2'b00, addr[10:0]} : {1'b0, addr[12:0]};

  // NEXT STATE
  logic timer_out;

  assign timer_out = state.timer == 10'(WAIT_LIMIT);

  always_comb begin
    next            = state;
    next.timer      = '0;
    next.mdio_start = 1'b0;

    case (state.phase)
      RG_IDLE:
        if (acc_valid) begin
          next.offered = 1'b0;
          if (to_unit) begin
            next.phase = RG_UNIT;
            next.unit  = in_param ? UNIT_PARAM : in_table ? UNIT_TABLE : UNIT_SPY;
          end else begin
            next.phase = RG_ANSWER;
            if (write && local_status == ACC_OK)
              case (addr)
                REG_SCRATCH:     next.scratch = acc.data;
                REG_MAC_HIGH:    next.mac[47:32] = acc.data[15:0];
                REG_MAC_LOW:     next.mac[31:0] = acc.data;
                REG_RESET_HOLD:  next.reset_hold = acc.data[4:0];
                REG_RESET_PULSE:
                  if (acc.data[15:0] != state.reset_request) begin
                    next.reset_request = acc.data[15:0];
                    if (acc.data[1:0] != 2'd0 && state.pulse == 2'd0) begin
                      next.pulse       = acc.data[1:0];
                      next.pulse_timer = '0;
                    end
                  end
                REG_PHY_CONTROL: next.phy_reset = acc.data[0];
                REG_MDIO_COMMAND:
                  if (acc.data != state.mdio_command) begin
                    next.mdio_command = acc.data;
                    next.mdio_start   = 1'b1;
                  end
                REG_SPY_RUN:      next.spy_run = acc.data[15:0];
                REG_SPY_MODE:     next.spy_mode = acc.data[0];
                REG_SPY_EVENT:    next.spy_event = acc.data[15:0];
                REG_SPY_PRESCALE: next.spy_prescale = acc.data[15:0];
                default: ;
              endcase
          end
        end
      RG_UNIT: begin
        next.timer = state.timer + 10'd1;
        if (!state.offered && unit_take) begin
          next.offered = 1'b1;
          next.timer   = '0;
          if (write) next.phase = RG_ANSWER;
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
  end

  host_tmr #(.WIDTH($bits(regs_state_t)), .RESET_VALUE(RESET_STATE)) u_state (
    .clk, .rst(rst_copy), .d(next), .q(state), .mismatch
  );

  // ANSWER
  // Held in one copy, because the handshake keeps its own copy from the clock it is taken
  always_ff @(posedge clk or posedge rst)
    if (rst) ans <= '0;
    else if (state.phase == RG_IDLE && acc_valid) begin
      ans.tag    <= acc.tag;
      ans.status <= to_unit ? ACC_OK : (in_spy_in || in_spy_out) ? ACC_READ_ONLY : local_status;
      ans.data   <= write ? acc.data : read_value;
    end else if (state.phase == RG_UNIT) begin
      if (state.offered && unit_answer) ans.data <= unit_rdata;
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
  assign phy_reset    = state.phy_reset;
  assign mac          = state.mac;
  assign mdio_start   = state.mdio_start;
  assign mdio_command = state.mdio_command;
  assign spy_run      = state.spy_run;
  assign spy_mode     = state.spy_mode;
  assign spy_event    = state.spy_event;
  assign spy_prescale = state.spy_prescale;

endmodule

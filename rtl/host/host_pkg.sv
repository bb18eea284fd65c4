// Constants, register map and Ethernet CRC of the host interface.
/* verilator lint_off UNUSEDPARAM */
package host_pkg;

  // ETHERNET
  localparam logic [15:0] ETHERTYPE       = 16'h88B5;
  localparam logic [47:0] MAC_RESET       = 48'h02AF_5658_0001;
  localparam int          MIN_FRAME       = 60;      // bytes before the FCS
  localparam int          MAX_FRAME       = 1514;    // bytes before the FCS
  localparam logic [31:0] CRC_RESIDUE     = 32'hDEBB_20E3;

  // FRAME BUFFER
  // 16-bit words keep the SECDED array at 22 bits, two block RAMs for 2 KB
  localparam int BUF_AW = 10;

  // REQUEST PAYLOAD
  localparam logic [7:0] PROTOCOL_VERSION = 8'h01;
  localparam logic [7:0] TYPE_REQUEST     = 8'h00;
  localparam logic [7:0] TYPE_REPLY       = 8'h80;
  localparam int         HEADER_WORDS     = 4;
  localparam int         OP_WORDS         = 4;
  localparam int         MAX_OPS          = 186;

  localparam logic [7:0] CMD_READ         = 8'h01;
  localparam logic [7:0] CMD_WRITE        = 8'h02;

  localparam logic [7:0] OP_OK            = 8'h00;
  localparam logic [7:0] OP_BAD_COMMAND   = 8'h01;
  localparam logic [7:0] OP_NO_REGISTER   = 8'h02;
  localparam logic [7:0] OP_READ_ONLY     = 8'h03;
  localparam logic [7:0] OP_TIMEOUT       = 8'h04;
  localparam logic [7:0] OP_ECC           = 8'h05;

  // Status returned with every register access
  localparam logic [1:0] ACC_OK           = 2'd0;
  localparam logic [1:0] ACC_NO_REGISTER  = 2'd1;
  localparam logic [1:0] ACC_READ_ONLY    = 2'd2;
  localparam logic [1:0] ACC_TIMEOUT      = 2'd3;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE        = 32'h4146_5658;   // "AFVX"
  localparam logic [31:0] VERSION_VALUE   = 32'h0001_0000;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_VERSION      = 16'h0001;
  localparam logic [15:0] REG_SCRATCH      = 16'h0002;
  localparam logic [15:0] REG_MAC_HIGH     = 16'h0003;
  localparam logic [15:0] REG_MAC_LOW      = 16'h0004;
  localparam logic [15:0] REG_RESET_HOLD   = 16'h0008;
  localparam logic [15:0] REG_RESET_PULSE  = 16'h0009;
  localparam logic [15:0] REG_PHY_CONTROL  = 16'h000A;
  localparam logic [15:0] REG_MDIO_COMMAND = 16'h000B;
  localparam logic [15:0] REG_MDIO_STATUS  = 16'h000C;
  localparam logic [15:0] REG_PLL_STATUS   = 16'h0010;
  localparam logic [15:0] REG_GROUP_STATUS = 16'h0011;
  localparam logic [15:0] REG_LANE_STATUS  = 16'h0012;
  localparam logic [15:0] REG_RESET_STATUS = 16'h0013;
  localparam logic [15:0] REG_SPY_RUN      = 16'h0020;
  localparam logic [15:0] REG_SPY_MODE     = 16'h0021;
  localparam logic [15:0] REG_SPY_EVENT    = 16'h0022;
  localparam logic [15:0] REG_SPY_PRESCALE = 16'h0023;
  localparam logic [15:0] REG_SPY_STATUS   = 16'h0024;
  localparam logic [15:0] REG_SPY_REGION   = 16'h0028;   // to 0x002B

  localparam logic [15:0] PARAM_BASE       = 16'h0100;   // 32 addresses
  localparam logic [15:0] RESTABLE_BASE    = 16'h0120;   // 16 addresses
  localparam logic [15:0] EVENT_COUNT_BASE = 16'h0200;   // 32-bit counters
  localparam logic [15:0] ETH_COUNT_BASE   = 16'h0210;   // 16-bit counters
  localparam logic [15:0] TMR_COUNT_BASE   = 16'h0220;   // 16-bit counters
  localparam logic [15:0] REG_ECC_SINGLE   = 16'h0230;
  localparam logic [15:0] REG_ECC_DOUBLE   = 16'h0231;
  localparam logic [15:0] REG_ECC_LOST     = 16'h0232;
  localparam logic [15:0] ECC_LOG_BASE     = 16'h0300;   // 16 entries
  localparam logic [15:0] LANE_BASE        = 16'h0400;   // 8 addresses per lane
  localparam logic [15:0] SPY_IN_BASE      = 16'h8000;   // 8 addresses per entry
  localparam logic [15:0] SPY_OUT_BASE     = 16'hA000;   // 2 addresses per word

  // COUNTERS
  localparam int EVENT_COUNTERS = 8;
  localparam int ETH_COUNTERS   = 8;
  localparam int TMR_UNITS      = 16;
  localparam int TMR_EXTERNAL   = 13;    // units 13 to 15 are the host's own

  localparam int ETH_RX_GOOD    = 0;
  localparam int ETH_RX_FCS     = 1;
  localparam int ETH_RX_FORMAT  = 2;
  localparam int ETH_RX_FOREIGN = 3;
  localparam int ETH_RX_BUSY    = 4;
  localparam int ETH_MALFORMED  = 5;
  localparam int ETH_REPLIES    = 6;
  localparam int ETH_TIMEOUTS   = 7;

  // ECC REPORTS
  localparam int ECC_SOURCES  = 32;
  localparam int ECC_ADDR_W   = 12;
  localparam int ECC_LOG      = 16;
  localparam int HOST_ECC_SOURCE = 29;     // frame buffer, then input and output spy

  // RECEIVER LANES
  typedef struct packed {
    logic        locked;
    logic        trained;
    logic [6:0]  tap;
    logic [15:0] code_errors;
    logic [15:0] crc_errors;
    logic [15:0] dropped;
    logic [15:0] lane_errors;
  } lane_status_t;

  // REGISTER ACCESS ACROSS THE CLOCKS
  typedef struct packed {
    logic [3:0]  tag;         // echoed, so a late answer is never taken for a later access
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
  } access_t;

  typedef struct packed {
    logic [3:0]  tag;
    logic [1:0]  status;
    logic [31:0] data;
  } answer_t;

  // ETHERNET FCS
  // Reflected CRC-32, bit 0 of each byte first, unlike the CRC of the output packets
  function automatic logic [31:0] fcs_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] state = crc;
    for (int i = 0; i < 8; i++) begin
      logic feedback = state[0] ^ data[i];
      state = {1'b0, state[31:1]} ^ (feedback ? 32'hEDB8_8320 : 32'h0);
    end
    return state;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */

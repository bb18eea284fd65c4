// Register protocol engine: walks the operations of a request in the frame buffer and sends the reply.
module reg_engine
  import host_pkg::*;
#(
  parameter int WAIT_LIMIT = 4095           // eth_tx_clk cycles for each step of an access
) (
  input  logic              clk,            // eth_tx_clk
  input  logic [2:0]        rst_copy,
  input  logic              rst,
  input  logic              rx_clk,
  input  logic              rx_rst,

  // Receiver side of the frame buffer, rx_clk
  input  logic              rx_buf_en,
  input  logic [BUF_AW-1:0] rx_buf_addr,
  input  logic [15:0]       rx_buf_wdata,
  input  logic              rx_frame_valid,
  output logic              rx_frame_ready,
  input  logic [47:0]       rx_frame_source,
  input  logic [BUF_AW-1:0] rx_frame_words,

  // Register accesses to the register file
  output logic              acc_valid,
  input  logic              acc_ready,
  output access_t           acc,
  input  logic              ans_valid,
  input  answer_t           ans,

  // Transmit MAC
  output logic              tx_start,
  output logic [47:0]       tx_destination,
  output logic [BUF_AW-1:0] tx_words,
  input  logic              tx_done,
  input  logic              tx_rd_en,
  input  logic [BUF_AW-1:0] tx_rd_addr,
  output logic [15:0]       tx_rd_data,

  // Status
  output logic              malformed,
  output logic              replied,
  output logic              timed_out,
  output logic              err_double,
  output logic [BUF_AW-1:0] err_addr,
  output logic              mismatch
);

  // FRAME HAND-OVER
  logic              frame_valid;
  logic              frame_release;
  logic [47:0]       frame_source;
  logic [BUF_AW-1:0] frame_words;

  sync_handshake #(.WIDTH(48 + BUF_AW)) u_frame (
    .src_clk   (rx_clk),
    .src_rst   (rx_rst),
    .src_valid (rx_frame_valid),
    .src_ready (rx_frame_ready),
    .src_data  ({rx_frame_source, rx_frame_words}),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_valid (frame_valid),
    .dst_ready (frame_release),
    .dst_data  ({frame_source, frame_words})
  );

  // STATE
  typedef enum logic [3:0] {
    EN_IDLE, EN_FETCH, EN_CHECK, EN_DECODE, EN_OFFER, EN_WAIT, EN_STORE, EN_CLOSE, EN_SEND, EN_RELEASE
  } phase_t;

  typedef struct packed {
    phase_t      phase;
    logic [2:0]  step;
    logic [7:0]  ops;          // operations in the request
    logic [7:0]  op;           // operation under way
    logic        header;       // the fetch is of the header
    logic        failed;       // an access timed out, the rest of the frame is not executed
    logic [3:0]  tag;
    logic [11:0] timer;
  } engine_state_t;

  localparam engine_state_t RESET_STATE = '{
    phase: EN_IDLE, step: '0, ops: '0, op: '0, header: 1'b0, failed: 1'b0, tag: '0, timer: '0
  };

  engine_state_t state;
  engine_state_t next;

  // DATAPATH REGISTERS
  logic [63:0] fetched;        // four words, first word on top
  logic        fetch_double;
  logic [7:0]  status;
  logic [31:0] data;

  // BUFFER
  logic              a_en, a_we;
  logic [BUF_AW-1:0] a_addr;
  logic [15:0]       a_wdata, a_rdata;
  logic              a_rvalid, a_double;
  logic              owned;
  logic [7:0]        op_next;
  logic [7:0]        block;        // the header, then operation k at block k + 1 of four words

  assign op_next = state.op + 8'd1;
  assign block   = state.header ? '0 : op_next;
  assign owned   = frame_valid;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_tdp #(.DATA_W(16), .ADDR_W(BUF_AW), .B_WRITE(1'b1)) u_buffer (
    .a_clk            (clk),
    .a_rst            (rst),
    .a_en             (a_en),
    .a_we             (a_we),
    .a_addr           (a_addr),
    .a_wdata          (a_wdata),
    .a_rdata          (a_rdata),
    .a_rvalid         (a_rvalid),
    .a_single         (),
    .a_double         (a_double),
    .b_clk            (rx_clk),
    .b_rst            (rx_rst),
    .b_en             (rx_buf_en),
    .b_we             (1'b1),
    .b_addr           (rx_buf_addr),
    .b_wdata          (rx_buf_wdata),
    .b_rdata          (),
    .b_rvalid         (),
    .b_single         (),
    .b_double         (),
    .scrub_en         (1'b1),
    .scrub_addr       (),
    .scrub_rd_ok      (owned),
    .scrub_wb_ok      (owned),
    .scrub_sweep_done (),
    .scrub_single     (),
    .err_double       (err_double),
    .err_addr         (err_addr)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign tx_rd_data = a_rdata;

  // PORT A
  logic [7:0] command;
  logic       reading;

  assign command = fetched[63:56];
  assign reading = command == CMD_READ;

  always_comb begin
    a_en    = 1'b0;
    a_we    = 1'b0;
    a_addr  = {block, 2'd0};
    a_wdata = '0;
    case (state.phase)
      EN_FETCH:
        if (state.step < 3'd4) begin
          a_en   = 1'b1;
          a_addr = {block, state.step[1:0]};
        end
      EN_STORE: begin
        a_en = state.step == 3'd0 || reading;
        a_we = 1'b1;
        case (state.step)
          3'd0: a_wdata = {command, status};
          3'd1: begin a_addr = {block, 2'd2}; a_wdata = data[31:16]; end
          default: begin a_addr = {block, 2'd3}; a_wdata = data[15:0]; end
        endcase
      end
      EN_CLOSE: begin
        a_en    = 1'b1;
        a_we    = 1'b1;
        a_addr  = '0;
        a_wdata = {PROTOCOL_VERSION, TYPE_REPLY};
      end
      EN_SEND: begin
        a_en   = tx_rd_en;
        a_addr = tx_rd_addr;
      end
      default: ;
    endcase
  end

  // NEXT STATE
  logic        header_good;
  logic        answer_match;
  logic        timer_out;

  // The announced operations fit when 4 + 4n words are at most frame_words, or 4n + 3 is below it
  assign header_good  = !fetch_double && fetched[63:56] == PROTOCOL_VERSION && fetched[55:48] == TYPE_REQUEST
                     && fetched[31:16] <= 16'(MAX_OPS) && {fetched[23:16], 2'b11} < frame_words;
  assign answer_match = ans_valid && ans.tag == state.tag;
  assign timer_out    = state.timer == 12'(WAIT_LIMIT);

  always_comb begin
    next = state;
    next.timer = '0;
    case (state.phase)
      EN_IDLE:
        if (frame_valid) begin
          next.phase  = EN_FETCH;
          next.step   = '0;
          next.header = 1'b1;
          next.failed = 1'b0;
          next.op     = '0;
        end
      EN_FETCH: begin
        next.step = state.step + 3'd1;
        if (state.step == 3'd5) next.phase = state.header ? EN_CHECK : EN_DECODE;
      end
      EN_CHECK: begin
        next.header = 1'b0;
        next.ops    = fetched[23:16];
        next.step   = '0;
        if (!header_good) next.phase = EN_RELEASE;
        else if (fetched[23:16] == '0) next.phase = EN_CLOSE;
        else next.phase = EN_FETCH;
      end
      EN_DECODE: begin
        next.step = '0;
        if (state.failed || fetch_double || !(command inside {CMD_READ, CMD_WRITE})) next.phase = EN_STORE;
        else next.phase = EN_OFFER;
      end
      EN_OFFER: begin
        next.timer = state.timer + 12'd1;
        if (acc_ready) begin
          next.phase = EN_WAIT;
          next.timer = '0;
        end else if (timer_out) begin
          next.phase  = EN_STORE;
          next.failed = 1'b1;
        end
      end
      EN_WAIT: begin
        next.timer = state.timer + 12'd1;
        if (answer_match || timer_out) begin
          next.phase = EN_STORE;
          next.tag   = state.tag + 4'd1;
          if (!answer_match) next.failed = 1'b1;
        end
      end
      EN_STORE: begin
        next.step = state.step + 3'd1;
        if (state.step == 3'd2) begin
          next.step = '0;
          next.op   = op_next;
          next.phase = op_next == state.ops ? EN_CLOSE : EN_FETCH;
        end
      end
      EN_CLOSE:
        next.phase = EN_SEND;
      EN_SEND:
        if (tx_done) next.phase = EN_RELEASE;
      default:
        next.phase = EN_IDLE;
    endcase
  end

  host_tmr #(.WIDTH($bits(engine_state_t)), .RESET_VALUE(RESET_STATE)) u_state (
    .clk, .rst(rst_copy), .d(next), .q(state), .mismatch
  );

  // DATAPATH
  always_ff @(posedge clk) begin
    if (state.phase == EN_FETCH && state.step == 3'd0) fetch_double <= 1'b0;
    else if (a_rvalid && a_double && state.phase != EN_SEND) fetch_double <= 1'b1;
    if (a_rvalid && state.phase != EN_SEND) fetched <= {fetched[47:0], a_rdata};

    if (state.phase == EN_DECODE) begin
      data   <= fetched[31:0];
      status <= state.failed ? OP_TIMEOUT : fetch_double ? OP_ECC : OP_BAD_COMMAND;
    end else if (state.phase == EN_WAIT && answer_match) begin
      if (reading) data <= ans.data;
      case (ans.status)
        ACC_OK:          status <= OP_OK;
        ACC_NO_REGISTER: status <= OP_NO_REGISTER;
        ACC_READ_ONLY:   status <= OP_READ_ONLY;
        default:         status <= OP_TIMEOUT;
      endcase
    end else if (state.phase inside {EN_OFFER, EN_WAIT} && timer_out) begin
      status <= OP_TIMEOUT;
    end
  end

  // OUTPUTS
  assign acc_valid      = state.phase == EN_OFFER;
  assign acc            = '{tag: state.tag, write: command == CMD_WRITE, addr: fetched[47:32], data: fetched[31:0]};
  assign tx_start       = state.phase == EN_SEND;
  assign tx_destination = frame_source;
  assign tx_words       = BUF_AW'(HEADER_WORDS) + BUF_AW'(OP_WORDS) * BUF_AW'(state.ops);
  assign frame_release  = state.phase == EN_RELEASE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      malformed <= 1'b0;
      replied   <= 1'b0;
      timed_out <= 1'b0;
    end else begin
      malformed <= state.phase == EN_CHECK && !header_good;
      replied   <= state.phase == EN_SEND && tx_done;
      timed_out <= state.phase inside {EN_OFFER, EN_WAIT} && timer_out;
    end

endmodule

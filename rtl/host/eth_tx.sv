// RGMII transmit MAC: preamble, header, payload from the frame buffer, padding and FCS.
module eth_tx
  import host_pkg::*;
(
  input  logic              clk,          // eth_tx_clk
  input  logic [2:0]        rst_copy,
  input  logic              rst,

  // Reply, held from start until done
  input  logic              start,
  input  logic [47:0]       destination,
  input  logic [47:0]       source,
  input  logic [BUF_AW-1:0] words,        // payload words in the buffer
  output logic              done,

  // Frame buffer reads, data two clocks after the request
  output logic              rd_en,
  output logic [BUF_AW-1:0] rd_addr,
  input  logic [15:0]       rd_data,

  // Byte stream to the I/O cells
  output logic [7:0]        tx_data,
  output logic              tx_en,
  output logic              tx_er,
  output logic              mismatch
);

  localparam int PREAMBLE = 8;
  localparam int GAP      = 12;

  typedef enum logic [1:0] {TX_IDLE, TX_SEND, TX_GAP} phase_t;

  typedef struct packed {
    phase_t      phase;
    logic [11:0] index;      // bytes from the first preamble byte
  } tx_state_t;

  localparam tx_state_t RESET_STATE = '{phase: TX_IDLE, index: '0};

  tx_state_t state;
  tx_state_t next;

  // FRAME POSITIONS
  logic [11:0] frame_byte;     // byte after the SFD
  logic [11:0] payload_byte;
  logic [11:0] data_end;       // first byte after the payload
  logic [11:0] frame_end;      // first FCS byte
  logic        in_preamble;
  logic        in_frame;
  logic        in_fcs;

  assign frame_byte   = state.index - 12'(PREAMBLE);
  assign payload_byte = frame_byte - 12'd14;
  assign data_end     = 12'd14 + {1'b0, words, 1'b0};
  assign frame_end    = data_end < 12'(MIN_FRAME) ? 12'(MIN_FRAME) : data_end;
  assign in_preamble  = state.index < 12'(PREAMBLE);
  assign in_frame     = !in_preamble && frame_byte < frame_end;
  assign in_fcs       = !in_preamble && !in_frame && frame_byte < frame_end + 12'd4;

  // NEXT STATE
  always_comb begin
    next = state;
    case (state.phase)
      TX_IDLE:
        if (start) begin
          next.phase = TX_SEND;
          next.index = '0;
        end
      TX_SEND: begin
        next.index = state.index + 12'd1;
        if (!in_preamble && !in_frame && !in_fcs) begin
          next.phase = TX_GAP;
          next.index = 12'd1;
        end
      end
      default: begin
        next.index = state.index + 12'd1;
        if (state.index >= 12'(GAP)) next.phase = TX_IDLE;
      end
    endcase
  end

  host_tmr #(.WIDTH($bits(tx_state_t)), .RESET_VALUE(RESET_STATE)) u_state (
    .clk, .rst(rst_copy), .d(next), .q(state), .mismatch
  );

  // BUFFER READS
  // Word n is requested at payload byte 2n - 2, so it sits in rd_data for bytes 2n and 2n + 1
  logic [11:0] fetch_byte;

  assign fetch_byte = payload_byte + 12'd2;
  assign rd_en      = state.phase == TX_SEND && !in_preamble && frame_byte >= 12'd12
                   && !fetch_byte[0] && fetch_byte < {1'b0, words, 1'b0};
  assign rd_addr    = fetch_byte[BUF_AW:1];

  // BYTE SELECT
  logic [7:0]  frame_data;
  logic [31:0] crc;

  always_comb
    if (frame_byte < 12'd6) frame_data = destination[47 - 8*frame_byte[2:0] -: 8];
    else if (frame_byte < 12'd12) frame_data = source[47 - 8*(32'(frame_byte) - 6) -: 8];
    else if (frame_byte == 12'd12) frame_data = ETHERTYPE[15:8];
    else if (frame_byte == 12'd13) frame_data = ETHERTYPE[7:0];
    else if (frame_byte < data_end) frame_data = payload_byte[0] ? rd_data[7:0] : rd_data[15:8];
    else frame_data = 8'h00;

  always_ff @(posedge clk) begin
    if (in_preamble) crc <= '1;
    else if (state.phase == TX_SEND && in_frame) crc <= fcs_byte(crc, frame_data);
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_data <= '0;
      tx_en   <= 1'b0;
    end else begin
      tx_en <= state.phase == TX_SEND && (in_preamble || in_frame || in_fcs);
      if (in_preamble) tx_data <= state.index == 12'(PREAMBLE - 1) ? 8'hD5 : 8'h55;
      else if (in_frame) tx_data <= frame_data;
      else tx_data <= ~crc[8*(frame_byte - frame_end) +: 8];
    end

  // Given with the last FCS byte, so the buffer goes back to the receiver before a host can
  // follow the reply with a new request. The gap still runs before the MAC can start again.
  assign done  = state.phase == TX_SEND && in_fcs && frame_byte == frame_end + 12'd3;
  assign tx_er = 1'b0;

endmodule

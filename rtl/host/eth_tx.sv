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

  localparam int GAP = 13;     // clocks with tx_en low after the FCS, the gap and the first idle byte

  typedef enum logic [2:0] {TX_IDLE, TX_PREAMBLE, TX_HEADER, TX_PAYLOAD, TX_PAD, TX_FCS, TX_GAP} phase_t;

  // The count is the byte within the preamble, header, FCS or gap. In the payload and the padding
  // it is the payload byte plus 2, so that a word is fetched at an even count and its address is
  // the count over 2. Word n is then requested two bytes before it is sent.
  typedef struct packed {
    phase_t      phase;
    logic [10:0] count;
  } tx_state_t;

  localparam tx_state_t RESET_STATE = '{phase: TX_IDLE, count: '0};

  tx_state_t state;
  tx_state_t next;

  // NEXT STATE
  logic [10:0] count_up;
  logic        short_reply;      // padded to the minimum frame

  assign count_up    = state.count + 11'd1;
  assign short_reply = words < BUF_AW'((MIN_FRAME - 14) / 2);

  always_comb begin
    next       = state;
    next.count = count_up;
    case (state.phase)
      TX_IDLE: begin
        next.count = '0;
        if (start) next.phase = TX_PREAMBLE;
      end
      TX_PREAMBLE:
        if (state.count == 11'd7) begin
          next.phase = TX_HEADER;
          next.count = '0;
        end
      TX_HEADER:
        if (state.count == 11'd13) begin
          next.phase = words == '0 ? TX_PAD : TX_PAYLOAD;
          next.count = 11'd2;
        end
      TX_PAYLOAD:
        if (state.count == {words, 1'b1}) begin
          next.phase = short_reply ? TX_PAD : TX_FCS;
          if (!short_reply) next.count = '0;
        end
      TX_PAD:
        if (state.count == 11'(MIN_FRAME - 14 + 1)) begin
          next.phase = TX_FCS;
          next.count = '0;
        end
      TX_FCS:
        if (state.count == 11'd3) begin
          next.phase = TX_GAP;
          next.count = '0;
        end
      default:
        if (state.count == 11'(GAP - 1)) next.phase = TX_IDLE;
    endcase
  end

  host_tmr #(.WIDTH($bits(tx_state_t)), .RESET_VALUE(RESET_STATE)) u_state (
    .clk, .rst(rst_copy), .d(next), .q(state), .mismatch
  );

  // BUFFER READS
  assign rd_en   = (state.phase == TX_HEADER && state.count == 11'd12 && words != '0)
                || (state.phase == TX_PAYLOAD && !state.count[0] && state.count[10:1] != words);
  assign rd_addr = state.phase == TX_HEADER ? '0 : state.count[10:1];

  // BYTE SELECT
  logic [13:0][7:0] header;
  logic [13:0]      header_byte;
  logic [7:0]       frame_data;
  logic             in_frame;
  logic [31:0]      crc;

  assign header   = {destination, source, ETHERTYPE};
  assign in_frame = state.phase inside {TX_HEADER, TX_PAYLOAD, TX_PAD};

  always_comb begin
    for (int i = 0; i < 14; i++) header_byte[i] = state.phase == TX_HEADER && state.count[3:0] == 4'(13 - i);
    for (int b = 0; b < 8; b++) begin
      logic [13:0] terms;
      for (int i = 0; i < 14; i++) terms[i] = header_byte[i] & header[i][b];
      frame_data[b] = |terms || (state.phase == TX_PAYLOAD && (state.count[0] ? rd_data[b] : rd_data[8 + b]));
    end
  end

  always_ff @(posedge clk) begin
    if (state.phase == TX_PREAMBLE) crc <= '1;
    else if (in_frame) crc <= fcs_byte(crc, frame_data);
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_data <= '0;
      tx_en   <= 1'b0;
    end else begin
      tx_en <= state.phase inside {TX_PREAMBLE, TX_HEADER, TX_PAYLOAD, TX_PAD, TX_FCS};
      case (state.phase)
        TX_PREAMBLE: tx_data <= state.count == 11'd7 ? 8'hD5 : 8'h55;
        TX_FCS:      tx_data <= ~crc[8*state.count[1:0] +: 8];
        default:     tx_data <= frame_data;
      endcase
    end

  // Given with the last FCS byte, so the buffer goes back to the receiver before a host can
  // follow the reply with a new request. The gap still runs before the MAC can start again.
  assign done  = state.phase == TX_FCS && state.count == 11'd3;
  assign tx_er = 1'b0;

endmodule

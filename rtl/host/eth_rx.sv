// RGMII receive MAC: preamble, address and EtherType filter, FCS check, payload into the frame buffer.
module eth_rx
  import host_pkg::*;
(
  input  logic                clk,          // eth_rx_clk
  input  logic [2:0]          rst_copy,
  input  logic                rst,

  // Byte stream from the I/O cells
  input  logic [7:0]          rx_data,
  input  logic                rx_dv,
  input  logic                rx_er,

  input  logic [47:0]         mac,          // board address, synchronized

  // Frame buffer, port B
  output logic                buf_en,
  output logic [BUF_AW-1:0]   buf_addr,
  output logic [15:0]         buf_wdata,

  // Hand-over of a good request, held until the engine gives the buffer back
  output logic                frame_valid,
  input  logic                frame_ready,  // high while the buffer belongs to the receiver
  output logic [47:0]         frame_source,
  output logic [BUF_AW-1:0]   frame_words,

  output logic [4:0]          count_pulse,  // good, FCS, format, foreign, busy
  output logic                mismatch
);

  typedef enum logic [1:0] {RX_IDLE, RX_PREAMBLE, RX_DATA, RX_DISCARD} phase_t;

  typedef struct packed {
    phase_t      phase;
    logic [10:0] count;       // bytes after the SFD
    logic        foreign;
    logic        error;
    logic        owned;
  } rx_state_t;

  localparam rx_state_t RESET_STATE = '{phase: RX_IDLE, count: '0, foreign: 1'b0, error: 1'b0, owned: 1'b0};

  rx_state_t state;
  rx_state_t next;

  // DATAPATH REGISTERS
  logic [31:0] crc;
  logic [7:0]  high_byte;
  logic [47:0] source;

  // NEXT STATE
  // The byte positions are tested for equality where a magnitude compare is not needed, so the
  // state loop carries no adder but the count's own.
  logic        frame_end;
  logic        address_byte;
  logic        type_byte;
  logic        last_byte;     // the first byte past the longest frame
  logic [7:0]  expected;

  assign address_byte = state.count[10:3] == '0 && !(state.count[2] && state.count[1]);
  assign type_byte    = state.count[10:1] == 10'd6;
  assign last_byte    = state.count == 11'(MAX_FRAME + 4);
  assign expected     = address_byte ? mac[47 - 8*state.count[2:0] -: 8]
                      : state.count[0] ? ETHERTYPE[7:0] : ETHERTYPE[15:8];
  assign frame_end    = state.phase == RX_DATA && !rx_dv;

  always_comb begin
    next = state;
    case (state.phase)
      RX_IDLE:
        if (rx_dv) next.phase = rx_data == 8'h55 ? RX_PREAMBLE : rx_data == 8'hD5 ? RX_DATA : RX_DISCARD;
      RX_PREAMBLE:
        if (!rx_dv) next.phase = RX_IDLE;
        else if (rx_data == 8'hD5) next.phase = RX_DATA;
        else if (rx_data != 8'h55) next.phase = RX_DISCARD;
      RX_DATA:
        if (!rx_dv) next.phase = RX_IDLE;
        else begin
          // A frame this long is marked in error long before the count wraps
          next.count = state.count + 11'd1;
          if ((address_byte || type_byte) && rx_data != expected) next.foreign = 1'b1;
          if (rx_er || last_byte) next.error = 1'b1;
        end
      default:
        if (!rx_dv) next.phase = RX_IDLE;
    endcase

    if (next.phase == RX_DATA && state.phase != RX_DATA) begin
      next.count   = '0;
      next.foreign = 1'b0;
      next.error   = 1'b0;
      next.owned   = frame_ready;
    end
  end

  host_tmr #(.WIDTH($bits(rx_state_t)), .RESET_VALUE(RESET_STATE)) u_state (
    .clk, .rst(rst_copy), .d(next), .q(state), .mismatch
  );

  // CRC AND CAPTURE
  always_ff @(posedge clk) begin
    if (state.phase != RX_DATA) crc <= '1;
    else if (rx_dv) crc <= fcs_byte(crc, rx_data);

    if (state.phase == RX_DATA && rx_dv) begin
      if (state.count >= 11'd6 && state.count < 11'd12) source <= {source[39:0], rx_data};
      high_byte <= rx_data;
    end
  end

  // BUFFER WRITES
  // Every payload byte pair is written, FCS bytes included, so the engine never reads a stale byte.
  // The payload starts at byte 14, an even count, so a pair ends on an odd count.
  assign buf_en    = state.phase == RX_DATA && rx_dv && state.owned && !state.error
                   && (state.count[10:4] != '0 || state.count[3:0] == 4'd15) && state.count[0];
  assign buf_addr  = BUF_AW'((state.count - 11'd14) >> 1);
  assign buf_wdata = {high_byte, rx_data};

  // END OF FRAME
  logic        bad_format;
  logic        bad_fcs;
  logic [10:0] data_bytes;

  assign bad_format = state.error || state.count < 11'(MIN_FRAME + 4);
  assign bad_fcs    = crc != CRC_RESIDUE;
  assign data_bytes = state.count - 11'd18;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_valid  <= 1'b0;
      frame_words  <= '0;
      frame_source <= '0;
      count_pulse  <= '0;
    end else begin
      frame_valid <= 1'b0;
      count_pulse <= '0;
      if (frame_end) begin
        if (bad_format) count_pulse[2] <= 1'b1;
        else if (bad_fcs) count_pulse[1] <= 1'b1;
        else if (state.foreign) count_pulse[3] <= 1'b1;
        else if (!state.owned) count_pulse[4] <= 1'b1;
        else begin
          count_pulse[0] <= 1'b1;
          frame_valid    <= 1'b1;
          frame_source   <= source;
          frame_words    <= BUF_AW'((data_bytes + 11'd1) >> 1);
        end
      end
    end

endmodule

// CRC-32 (IEEE 802.3, preset all ones, inverted) over up to eight bytes per clock.
module crc32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,   // restart from the preset, with en the word is the first one
  input  logic        en,
  input  logic [63:0] data,    // first byte in bits 63:56
  input  logic [3:0]  bytes,   // leading bytes used, 1 to 8 (0 counts as 8)
  output logic [31:0] crc      // inverted, ready to send
);

  logic [31:0] state;
  logic [31:0] chain [9];
  logic [3:0]  used;

  assign used = (bytes == 4'd0 || bytes > 4'd8) ? 4'd8 : bytes;

  always_comb begin
    chain[0] = clear ? 32'hFFFF_FFFF : state;
    for (int i = 0; i < 8; i++) chain[i+1] = crc_pkg::crc32_byte(chain[i], data[63-8*i -: 8]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) state <= 32'hFFFF_FFFF;
    else if (en) state <= chain[used];
    else if (clear) state <= 32'hFFFF_FFFF;

  assign crc = ~state;

endmodule

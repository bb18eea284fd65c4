// CRC-8 (x^8 + x^2 + x + 1, preset 0xFF) over one byte per clock.
module crc8 (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,   // restart from the preset, with en the byte is the first one
  input  logic       en,
  input  logic [7:0] data,
  output logic [7:0] crc
);

  logic [7:0] start;

  assign start = clear ? 8'hFF : crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) crc <= 8'hFF;
    else if (en) crc <= crc_pkg::crc8_byte(start, data);
    else if (clear) crc <= 8'hFF;

endmodule

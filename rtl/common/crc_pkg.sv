// Byte steps of the CRC-8 and CRC-32 used on the links, most significant bit first.
package crc_pkg;

  localparam logic [7:0]  CRC8_POLY  = 8'h07;
  localparam logic [31:0] CRC32_POLY = 32'h04C1_1DB7;

  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    logic [7:0] state = crc;
    for (int i = 7; i >= 0; i--) begin
      logic feedback = state[7] ^ data[i];
      state = {state[6:0], 1'b0} ^ (feedback ? CRC8_POLY : 8'h00);
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] state = crc;
    for (int i = 7; i >= 0; i--) begin
      logic feedback = state[31] ^ data[i];
      state = {state[30:0], 1'b0} ^ (feedback ? CRC32_POLY : 32'h0);
    end
    return state;
  endfunction

endpackage

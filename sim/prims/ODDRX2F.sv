// Behavioural model of the ECP5 4:1 output gearing cell, for simulation only.
module ODDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"   // the models have no global set/reset
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D0,   // first bit out
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q
);
  timeunit 1ps;
  timeprecision 1ps;

  logic [3:0] word;
  logic [1:0] index;
  logic loaded;
  logic started;

  initial begin
    word = '0;
    index = '0;
    loaded = 1'b0;
    started = 1'b0;
    Q = 1'b0;
  end

  // SCLK rises just after the ECLK rising edge that ends a word, so the word loaded there
  // leaves from the next ECLK falling edge on, D0 first.
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      word <= '0;
    end else begin
      word <= {D3, D2, D1, D0};
      loaded <= !loaded;
    end
  end

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      index <= '0;
      started <= loaded;
      Q <= 1'b0;
    end else if (started != loaded) begin
      started <= loaded;
      Q <= word[0];
      index <= 2'd1;
    end else begin
      Q <= word[index];
      index <= index + 1'b1;
    end
  end
endmodule

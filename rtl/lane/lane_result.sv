// Result queue from one lane to the core, a dual-clock FIFO in distributed RAM.
module lane_result
  import lane_queue_pkg::*;
(
  // Lane side
  input  logic                 lane_clk,
  input  logic                 write,
  input  lane_res_t            write_word,
  output logic [RESULT_AW:0]   lane_used,

  // Core side
  input  logic                 core_clk,
  input  logic                 core_active,
  output logic                 res_valid,
  input  logic                 res_ready,
  output lane_res_t            res,
  output logic                 resync
);

  localparam int PW = RESULT_AW + 1;

  logic [RES_W-1:0] memory [RESULT_DEPTH];

  // WRITE SIDE
  // The write pointer has no reset, so a flush moves the reader onto it instead.
  /* verilator lint_off PROCASSINIT */
  logic [PW-1:0] write_ptr = '0;
  /* verilator lint_on PROCASSINIT */
  logic [PW-1:0] write_gray;
  logic [PW-1:0] read_ptr;
  logic [PW-1:0] read_gray;
  (* ASYNC_REG = "TRUE" *) logic [PW-1:0] read_meta, read_sync;
  (* ASYNC_REG = "TRUE" *) logic [PW-1:0] write_meta, write_sync;

  always_ff @(posedge lane_clk) begin
    if (write) begin
      memory[write_ptr[RESULT_AW-1:0]] <= write_word;
      write_ptr <= write_ptr + 1'b1;
    end
    write_gray <= result_gray(write_ptr);
    read_meta <= read_gray;
    read_sync <= read_meta;
  end

  assign lane_used = write_ptr - result_binary(read_sync);

  // READ SIDE
  logic [PW-1:0] write_seen;
  logic [PW-1:0] core_used;

  assign write_seen = result_binary(write_sync);
  assign core_used = write_seen - read_ptr;
  assign resync = core_active && core_used > PW'(RESULT_DEPTH);
  assign res_valid = core_active && core_used != '0 && !resync;
  assign res = lane_res_t'(memory[read_ptr[RESULT_AW-1:0]]);

  always_ff @(posedge core_clk) begin
    write_meta <= write_gray;
    write_sync <= write_meta;
    if (!core_active || resync) read_ptr <= write_seen;
    else if (res_valid && res_ready) read_ptr <= read_ptr + 1'b1;
    read_gray <= result_gray(read_ptr);
  end

endmodule

// Request queues of one lane, four context regions in one protected block RAM.
module lane_queue
  import lane_queue_pkg::*;
(
  // Core side
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    core_active,
  input  logic                    write,
  input  logic [1:0]              write_ctx,
  input  lane_qword_t             write_word,
  output logic [CONTEXTS-1:0]     ctx_full,
  output logic [CONTEXTS-1:0]     ctx_empty,
  input  logic                    scrub_en,
  output logic                    scrub_sweep_done,
  output logic                    err_double,
  output logic [QUEUE_AW+1:0]     err_addr,

  // Lane side
  input  logic                    lane_clk,
  input  logic                    lane_active,
  input  logic [CONTEXTS-1:0]     pop,
  input  logic                    urgent_valid,     // context issued, refill it first
  input  logic [1:0]              urgent_ctx,
  output logic [CONTEXTS-1:0]     head_valid,
  output req_kind_t               head_kind [CONTEXTS],
  output logic [3:0]              head_gen [CONTEXTS],
  output logic [CONTEXTS-1:0]     head_ecc,
  input  logic [1:0]              body_ctx,
  output logic [HEAD_W-1:0]       head_body,        // trk and body of the head of body_ctx
  output logic [CONTEXTS-1:0]     pending,
  output logic                    resync
);

  localparam int PW = QUEUE_AW + 1;
  localparam int AW = QUEUE_AW + 2;

  // CORE SIDE POINTERS
  // Write pointers have no reset. A flush moves the reader onto them instead, so a
  // Gray pointer never jumps.
  /* verilator lint_off PROCASSINIT */
  logic [PW-1:0] write_ptr [CONTEXTS] = '{default: '0};
  /* verilator lint_on PROCASSINIT */
  logic [PW-1:0] write_gray [CONTEXTS];
  (* ASYNC_REG = "TRUE" *) logic [PW-1:0] read_meta [CONTEXTS];
  (* ASYNC_REG = "TRUE" *) logic [PW-1:0] read_sync [CONTEXTS];
  logic [PW-1:0] core_used [CONTEXTS];
  logic [PW-1:0] read_ptr [CONTEXTS];
  logic [PW-1:0] read_gray [CONTEXTS];

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (write && core_active && write_ctx == c[1:0]) write_ptr[c] <= write_ptr[c] + 1'b1;
      write_gray[c] <= queue_gray(write_ptr[c]);
      read_meta[c] <= read_gray[c];
      read_sync[c] <= read_meta[c];
    end
  end

  // An apparent fill above the depth is an upset or a flush in progress, so it
  // reads as full and never as empty.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      core_used[c] = write_ptr[c] - queue_binary(read_sync[c]);
      ctx_full[c] = core_used[c] >= PW'(QUEUE_DEPTH);
      ctx_empty[c] = core_used[c] == '0;
    end
  end

  // RAM
  logic              b_en;
  logic [AW-1:0]     b_addr;
  logic [QWORD_W-1:0] b_rdata;
  logic              b_rvalid;
  logic              b_single;
  logic              b_double;
  logic [QWORD_W-1:0] a_rdata;
  logic              a_rvalid;
  logic              a_single;
  logic              a_double;
  logic [AW-1:0]     scrub_addr;
  logic              scrub_single;

  secded_ram #(.DATA_W(QWORD_W), .ADDR_W(AW)) ram (
    .a_clk(core_clk), .a_rst(core_rst),
    .a_en(write && core_active), .a_we(1'b1),
    .a_addr({write_ctx, write_ptr[write_ctx][QUEUE_AW-1:0]}), .a_wdata(write_word),
    .a_rdata, .a_rvalid, .a_single, .a_double,
    .b_clk(lane_clk), .b_en, .b_addr, .b_rdata, .b_rvalid, .b_single, .b_double,
    .scrub_en, .scrub_addr, .scrub_wb_ok(1'b1), .scrub_sweep_done, .scrub_single,
    .err_double, .err_addr);

  // Port A is never read and the scrub address is not needed, because port A is
  // the only writer and every write-back is safe.
  logic unused;
  assign unused = ^{a_rdata, a_rvalid, a_single, a_double, scrub_addr, scrub_single, b_single};

  // LANE SIDE POINTERS
  (* ASYNC_REG = "TRUE" *) logic [PW-1:0] write_meta [CONTEXTS];
  (* ASYNC_REG = "TRUE" *) logic [PW-1:0] write_sync [CONTEXTS];
  logic [PW-1:0] write_seen [CONTEXTS];
  logic [PW-1:0] lane_used [CONTEXTS];
  logic [CONTEXTS-1:0] broken;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      write_seen[c] = queue_binary(write_sync[c]);
      lane_used[c] = write_seen[c] - read_ptr[c];
      broken[c] = lane_used[c] > PW'(QUEUE_DEPTH);
    end
  end

  // READ ARBITER
  logic [CONTEXTS-1:0] in_flight;
  logic [CONTEXTS-1:0] wanted;
  logic [1:0]          turn;
  logic                grant_valid;
  logic [1:0]          grant_ctx;
  logic                urgent_q;
  logic [1:0]          urgent_ctx_q;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      wanted[c] = lane_active && !head_valid[c] && !in_flight[c] && lane_used[c] != '0 && !broken[c];
    grant_valid = 1'b0;
    grant_ctx = '0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      logic [1:0] c;
      c = turn + k[1:0];
      if (wanted[c]) begin
        grant_valid = 1'b1;
        grant_ctx = c;
      end
    end
    if (urgent_q && wanted[urgent_ctx_q]) begin
      grant_valid = 1'b1;
      grant_ctx = urgent_ctx_q;
    end
  end

  assign b_en = grant_valid;
  assign b_addr = {grant_ctx, read_ptr[grant_ctx][QUEUE_AW-1:0]};

  // READ PIPE
  logic [1:0] pipe_valid;
  logic [1:0] pipe_ctx [2];
  lane_qword_t read_word;

  assign read_word = lane_qword_t'(b_rdata);

  // The bodies of the four heads are kept in distributed RAM, read by context
  logic [HEAD_W-1:0] body_memory [CONTEXTS];

  always_ff @(posedge lane_clk)
    if (pipe_valid[1]) body_memory[pipe_ctx[1]] <= {read_word.trk, read_word.body};

  assign head_body = body_memory[body_ctx];

  always_ff @(posedge lane_clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      write_meta[c] <= write_gray[c];
      write_sync[c] <= write_meta[c];
    end

    urgent_q <= urgent_valid;
    urgent_ctx_q <= urgent_ctx;

    if (!lane_active) begin
      pipe_valid <= '0;
      in_flight <= '0;
      head_valid <= '0;
      turn <= '0;
      for (int c = 0; c < CONTEXTS; c++) read_ptr[c] <= write_seen[c];
    end else begin
      pipe_valid <= {pipe_valid[0], grant_valid};
      pipe_ctx[0] <= grant_ctx;
      pipe_ctx[1] <= pipe_ctx[0];

      if (grant_valid) begin
        turn <= grant_ctx + 1'b1;
        in_flight[grant_ctx] <= 1'b1;
        read_ptr[grant_ctx] <= read_ptr[grant_ctx] + 1'b1;
      end

      for (int c = 0; c < CONTEXTS; c++) begin
        if (pop[c]) head_valid[c] <= 1'b0;
        if (broken[c]) read_ptr[c] <= write_seen[c];
      end

      if (pipe_valid[1]) begin
        in_flight[pipe_ctx[1]] <= 1'b0;
        head_valid[pipe_ctx[1]] <= b_rvalid;
        head_kind[pipe_ctx[1]] <= read_word.kind;
        head_gen[pipe_ctx[1]] <= read_word.gen;
        head_ecc[pipe_ctx[1]] <= b_double;
      end
    end

    for (int c = 0; c < CONTEXTS; c++) read_gray[c] <= queue_gray(read_ptr[c]);
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      pending[c] = head_valid[c] || in_flight[c] || lane_used[c] != '0;
  end

  assign resync = lane_active && |broken;

endmodule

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
  input  logic                    fetch_ok,         // a head may be fetched, never with a claim
  input  logic                    claim,            // read the head of claim_ctx for issue
  input  logic [1:0]              claim_ctx,
  input  logic                    urgent_valid,     // context issued, refill it first
  input  logic [1:0]              urgent_ctx,
  input  logic [CONTEXTS-1:0]     pop,
  input  logic [CONTEXTS-1:0]     refetch,          // forget the held head and read it again
  output logic [CONTEXTS-1:0]     head_valid,
  output queue_head_t             head [CONTEXTS],
  output logic                    arrive,           // a fetched head is on word
  output logic                    arrive_claim,     // a claimed head is on word
  output logic [1:0]              arrive_ctx,
  output lane_qword_t             word,
  output logic                    word_ecc,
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
  // The read pointer stays on the head until it is popped, so the core never
  // overwrites a word that the lane may read again.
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
  logic                fetch;
  logic [1:0]          fetch_ctx;
  logic                urgent_held;
  logic [1:0]          urgent_held_ctx;
  logic [1:0]          read_ctx;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      wanted[c] = lane_active && !head_valid[c] && !in_flight[c] && lane_used[c] != '0 && !broken[c];
    fetch = 1'b0;
    fetch_ctx = '0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      logic [1:0] c;
      c = turn + k[1:0];
      if (wanted[c]) begin
        fetch = 1'b1;
        fetch_ctx = c;
      end
    end
    if (urgent_held && wanted[urgent_held_ctx]) begin
      fetch = 1'b1;
      fetch_ctx = urgent_held_ctx;
    end
    fetch = fetch && fetch_ok;
  end

  assign read_ctx = claim ? claim_ctx : fetch_ctx;
  assign b_en = fetch || (claim && lane_active);
  assign b_addr = {read_ctx, read_ptr[read_ctx][QUEUE_AW-1:0]};

  // READ PIPE
  logic [1:0] pipe_fetch;
  logic [1:0] pipe_claim;
  logic [1:0] pipe_ctx [2];

  always_ff @(posedge lane_clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      write_meta[c] <= write_gray[c];
      write_sync[c] <= write_meta[c];
    end

    if (urgent_valid) begin
      urgent_held <= 1'b1;
      urgent_held_ctx <= urgent_ctx;
    end else if (fetch && fetch_ctx == urgent_held_ctx) begin
      urgent_held <= 1'b0;
    end

    if (!lane_active) begin
      pipe_fetch <= '0;
      pipe_claim <= '0;
      in_flight <= '0;
      head_valid <= '0;
      turn <= '0;
      urgent_held <= 1'b0;
      for (int c = 0; c < CONTEXTS; c++) read_ptr[c] <= write_seen[c];
    end else begin
      pipe_fetch <= {pipe_fetch[0], fetch};
      pipe_claim <= {pipe_claim[0], claim};
      pipe_ctx[0] <= read_ctx;
      pipe_ctx[1] <= pipe_ctx[0];

      if (fetch) begin
        turn <= fetch_ctx + 1'b1;
        in_flight[fetch_ctx] <= 1'b1;
      end

      if (arrive) begin
        in_flight[arrive_ctx] <= 1'b0;
        head_valid[arrive_ctx] <= 1'b1;
        head[arrive_ctx].kind <= word.kind;
        head[arrive_ctx].gen <= word.gen;
        head[arrive_ctx].trk <= word.trk;
        head[arrive_ctx].ecc <= word_ecc;
      end

      for (int c = 0; c < CONTEXTS; c++) begin
        if (pop[c] || refetch[c]) head_valid[c] <= 1'b0;
        if (pop[c]) read_ptr[c] <= read_ptr[c] + 1'b1;
        if (broken[c]) read_ptr[c] <= write_seen[c];
      end
    end

    for (int c = 0; c < CONTEXTS; c++) read_gray[c] <= queue_gray(read_ptr[c]);
  end

  assign arrive = pipe_fetch[1] && b_rvalid;
  assign arrive_claim = pipe_claim[1] && b_rvalid;
  assign arrive_ctx = pipe_ctx[1];
  assign word = lane_qword_t'(b_rdata);
  assign word_ecc = b_double;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      pending[c] = head_valid[c] || in_flight[c] || lane_used[c] != '0;
  end

  assign resync = lane_active && |broken;

endmodule

// SECDED true dual-port RAM with a scrubber in the idle cycles of port A.
module secded_tdp #(
  parameter int DATA_W  = 36,
  parameter int ADDR_W  = 9,
  parameter bit B_WRITE = 1'b1
) (
  input  logic              a_clk,
  input  logic              a_rst,
  input  logic              a_en,
  input  logic              a_we,
  input  logic [ADDR_W-1:0] a_addr,
  input  logic [DATA_W-1:0] a_wdata,
  output logic [DATA_W-1:0] a_rdata,
  output logic              a_rvalid,
  output logic              a_single,
  output logic              a_double,

  input  logic              b_clk,
  input  logic              b_rst,
  input  logic              b_en,
  input  logic              b_we,
  input  logic [ADDR_W-1:0] b_addr,
  input  logic [DATA_W-1:0] b_wdata,
  output logic [DATA_W-1:0] b_rdata,
  output logic              b_rvalid,
  output logic              b_single,
  output logic              b_double,

  input  logic              scrub_en,
  output logic [ADDR_W-1:0] scrub_addr,
  input  logic              scrub_rd_ok,
  input  logic              scrub_wb_ok,
  output logic              scrub_sweep_done,
  output logic              scrub_single,
  output logic              err_double,
  output logic [ADDR_W-1:0] err_addr
);

  localparam int CHECK_W = secded_pkg::check_width(DATA_W);
  localparam int CODE_W  = DATA_W + CHECK_W;

  typedef enum logic [1:0] {
    SCRUB_ISSUE,
    SCRUB_WAIT,
    SCRUB_CHECK,
    SCRUB_WRITEBACK
  } scrub_state_t;

  scrub_state_t      scrub_state;
  logic [ADDR_W-1:0] scrub_ptr;
  logic [DATA_W-1:0] scrub_data;
  logic              scrub_stale;
  logic              scrub_read;
  logic              scrub_write;
  logic              scrub_skip;
  logic              scrub_advance;

  logic              mem_a_en;
  logic              mem_a_we;
  logic [ADDR_W-1:0] mem_a_addr;
  logic [DATA_W-1:0] mem_a_data;
  logic [CODE_W-1:0] mem_a_wcode;
  logic [CODE_W-1:0] mem_a_rcode;
  logic [CODE_W-1:0] mem_b_wcode;
  logic [CODE_W-1:0] mem_b_rcode;

  logic              a_read_1;
  logic              scrub_read_1;
  logic [ADDR_W-1:0] a_addr_1;
  logic [ADDR_W-1:0] a_addr_2;
  logic [DATA_W-1:0] a_fixed;
  logic              a_fix_single;
  logic              a_fix_double;
  logic              scrub_found_single;
  logic              scrub_found_double;

  logic              b_read_1;
  logic [ADDR_W-1:0] b_addr_1;
  logic [ADDR_W-1:0] b_addr_2;
  logic [DATA_W-1:0] b_fixed;
  logic              b_fix_single;
  logic              b_fix_double;

  /* verilator lint_off UNUSEDSIGNAL */
  logic              b_err_ready;  // a busy crossing drops the new address
  /* verilator lint_on UNUSEDSIGNAL */
  logic              b_err_valid;
  logic [ADDR_W-1:0] b_err_addr;
  logic              a_err_now;
  logic              b_err_take;

  // PORT A REQUEST MUX
  assign scrub_read  = (scrub_state == SCRUB_ISSUE) && scrub_en && !a_en && scrub_rd_ok;
  assign scrub_skip  = (scrub_state == SCRUB_ISSUE) && scrub_en && !a_en && !scrub_rd_ok;
  assign scrub_write = (scrub_state == SCRUB_WRITEBACK) && !a_en && scrub_wb_ok && !scrub_stale;

  assign mem_a_en   = a_en | scrub_read | scrub_write;
  assign mem_a_we   = a_en ? a_we : scrub_write;
  assign mem_a_addr = a_en ? a_addr : scrub_ptr;
  assign mem_a_data = a_en ? a_wdata : scrub_data;

  secded_enc #(.DATA_W(DATA_W)) u_enc_a (.data(mem_a_data), .code(mem_a_wcode));

  // A read-only port B gets no encoder, which would otherwise stay in every netlist that
  // keeps the hierarchy.
  if (B_WRITE) begin : g_enc_b
    secded_enc #(.DATA_W(DATA_W)) u_enc_b (.data(b_wdata), .code(mem_b_wcode));
  end else begin : g_no_enc_b
    assign mem_b_wcode = '0;
    logic unused_b_wdata;
    assign unused_b_wdata = ^b_wdata;
  end

  // ARRAY
  secded_mem #(
    .WIDTH   (CODE_W),
    .ADDR_W  (ADDR_W),
    .B_WRITE (B_WRITE)
  ) u_array (
    .a_clk   (a_clk),
    .a_en    (mem_a_en),
    .a_we    (mem_a_we),
    .a_addr  (mem_a_addr),
    .a_wdata (mem_a_wcode),
    .a_rdata (mem_a_rcode),
    .b_clk   (b_clk),
    .b_en    (b_en),
    .b_we    (b_we & B_WRITE),
    .b_addr  (b_addr),
    .b_wdata (mem_b_wcode),
    .b_rdata (mem_b_rcode)
  );

  // PORT A READ PATH
  secded_dec #(.DATA_W(DATA_W)) u_dec_a (
    .code   (mem_a_rcode),
    .data   (a_fixed),
    .single (a_fix_single),
    .double (a_fix_double)
  );

  always_ff @(posedge a_clk or posedge a_rst)
    if (a_rst) begin
      a_read_1           <= 1'b0;
      scrub_read_1       <= 1'b0;
      a_rvalid           <= 1'b0;
      a_single           <= 1'b0;
      a_double           <= 1'b0;
      scrub_found_single <= 1'b0;
      scrub_found_double <= 1'b0;
    end else begin
      a_read_1           <= a_en & ~a_we;
      scrub_read_1       <= scrub_read;
      a_rvalid           <= a_read_1;
      a_single           <= a_read_1 & a_fix_single;
      a_double           <= a_read_1 & a_fix_double;
      scrub_found_single <= scrub_read_1 & a_fix_single;
      scrub_found_double <= scrub_read_1 & a_fix_double;
    end

  always_ff @(posedge a_clk) begin
    a_addr_1 <= a_addr;
    a_addr_2 <= a_addr_1;
    if (a_read_1) a_rdata <= a_fixed;
    if (scrub_read_1) scrub_data <= a_fixed;
  end

  // SCRUBBER
  // The verdict on a scrub read is taken from the registered flags a clock after the
  // data, so the scrub state and the error log stay off the block RAM output path.
  assign scrub_advance = scrub_skip
                       | (scrub_state == SCRUB_CHECK && !scrub_found_single)
                       | (scrub_state == SCRUB_WRITEBACK && !a_en);

  always_ff @(posedge a_clk or posedge a_rst)
    if (a_rst) begin
      scrub_state      <= SCRUB_ISSUE;
      scrub_ptr        <= '0;
      scrub_stale      <= 1'b0;
      scrub_sweep_done <= 1'b0;
      scrub_single     <= 1'b0;
    end else begin
      scrub_sweep_done <= 1'b0;
      scrub_single     <= scrub_write;

      case (scrub_state)
        SCRUB_ISSUE:
          if (scrub_read) begin
            scrub_state <= SCRUB_WAIT;
            scrub_stale <= 1'b0;
          end
        SCRUB_WAIT:
          scrub_state <= SCRUB_CHECK;
        SCRUB_CHECK:
          if (scrub_found_single) scrub_state <= SCRUB_WRITEBACK;
          else scrub_state <= SCRUB_ISSUE;
        SCRUB_WRITEBACK:
          if (!a_en) scrub_state <= SCRUB_ISSUE;
        default:
          scrub_state <= SCRUB_ISSUE;
      endcase

      if (a_en && a_we && a_addr == scrub_ptr) scrub_stale <= 1'b1;

      if (scrub_advance) begin
        scrub_ptr <= scrub_ptr + 1'b1;
        if (&scrub_ptr) scrub_sweep_done <= 1'b1;
      end
    end

  assign scrub_addr = scrub_ptr;

  // PORT B
  always_ff @(posedge b_clk or posedge b_rst)
    if (b_rst) begin
      b_read_1 <= 1'b0;
      b_rvalid <= 1'b0;
      b_single <= 1'b0;
      b_double <= 1'b0;
    end else begin
      b_read_1 <= b_en & ~(b_we & B_WRITE);
      b_rvalid <= b_read_1;
      b_single <= b_read_1 & b_fix_single;
      b_double <= b_read_1 & b_fix_double;
    end

  secded_dec #(.DATA_W(DATA_W)) u_dec_b (
    .code   (mem_b_rcode),
    .data   (b_fixed),
    .single (b_fix_single),
    .double (b_fix_double)
  );

  always_ff @(posedge b_clk) begin
    b_addr_1 <= b_addr;
    b_addr_2 <= b_addr_1;
    if (b_read_1) b_rdata <= b_fixed;
  end

  // DOUBLE ERROR LOG
  // A port B error found while the previous one is still crossing is flagged on
  // b_double but not logged by address.
  sync_handshake #(.WIDTH(ADDR_W)) u_b_err (
    .src_clk   (b_clk),
    .src_rst   (b_rst),
    .src_valid (b_double),
    .src_ready (b_err_ready),
    .src_data  (b_addr_2),
    .dst_clk   (a_clk),
    .dst_rst   (a_rst),
    .dst_valid (b_err_valid),
    .dst_ready (b_err_take),
    .dst_data  (b_err_addr)
  );

  assign a_err_now  = a_double | scrub_found_double;
  assign b_err_take = b_err_valid & ~a_err_now;

  always_ff @(posedge a_clk or posedge a_rst)
    if (a_rst) begin
      err_double <= 1'b0;
      err_addr   <= '0;
    end else begin
      err_double <= a_err_now | b_err_valid;
      if (a_err_now) err_addr <= scrub_found_double ? scrub_ptr : a_addr_2;
      else if (b_err_valid) err_addr <= b_err_addr;
    end

endmodule

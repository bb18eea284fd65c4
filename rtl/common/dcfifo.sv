// Dual-clock FIFO of multi-beat words on a SECDED block RAM, scrubbed from the core side.
module dcfifo #(
  parameter int BEAT_W    = 10,
  parameter int BEATS     = 1,
  parameter int ADDR_W    = 9,
  parameter bit DROP      = 1'b0,  // last beat carries a drop flag, dropped words never reach the reader
  parameter bit CORE_READ = 1'b1   // the read side is the core side, whose clock never stops
) (
  input  logic                    w_clk,
  input  logic                    w_rst,
  input  logic                    w_valid,
  output logic                    w_ready,
  input  logic [BEAT_W-1:0]       w_data,
  input  logic                    w_drop,    // with the last beat of a word

  input  logic                    r_clk,
  input  logic                    r_rst,
  output logic                    r_valid,
  input  logic                    r_ready,
  output logic [BEATS*BEAT_W-1:0] r_data,    // beat 0 in the top bits
  output logic                    r_single,
  output logic                    r_double,

  input  logic                    scrub_en,  // core-side clock
  output logic                    scrub_sweep_done,
  output logic                    scrub_single,
  output logic                    err_double,
  output logic [ADDR_W-1:0]       err_addr
);

  localparam int MEM_W  = BEAT_W + (DROP ? 1 : 0);
  localparam int DEPTH  = 2**ADDR_W;
  localparam int BEAT_I = (BEATS > 1) ? $clog2(BEATS) : 1;

  // RESETS
  // Either side's reset flushes both sides, and neither port moves a beat
  // until both have left reset.
  logic r_rst_in_w;
  logic w_rst_in_r;
  logic w_flush;
  logic r_flush;

  rst_sync u_r_rst_in_w (.clk(w_clk), .rst_in(r_rst), .rst_out(r_rst_in_w));
  rst_sync u_w_rst_in_r (.clk(r_clk), .rst_in(w_rst), .rst_out(w_rst_in_r));

  assign w_flush = w_rst | r_rst_in_w;
  assign r_flush = r_rst | w_rst_in_r;

  // WRITE SIDE
  logic [ADDR_W:0]   w_ptr;
  logic [ADDR_W:0]   w_gray;
  logic [ADDR_W:0]   r_gray;
  logic [ADDR_W:0]   unused_r_gray_in_w;
  logic [ADDR_W:0]   r_ptr_in_w;
  logic [ADDR_W:0]   w_used;
  logic [BEAT_I-1:0] w_beat;
  logic              w_push;
  logic              w_last;
  logic [MEM_W-1:0]  w_entry;

  logic [ADDR_W:0] r_ptr_seen;
  logic            w_room;
  assign w_used  = w_ptr - r_ptr_seen;
  assign w_last  = (BEATS == 1) || (w_beat == BEAT_I'(BEATS - 1));
  assign w_ready = !w_flush && (w_beat != '0 || w_room);
  always_ff @(posedge w_clk or posedge w_flush)
    if (w_flush) begin
      r_ptr_seen <= '0;
      w_room     <= 1'b0;
    end else begin
      r_ptr_seen <= r_ptr_in_w;
      w_room     <= w_used <= (ADDR_W+1)'(DEPTH - BEATS - 1);
    end
  assign w_push  = w_valid && w_ready;

  if (DROP) begin : g_drop_entry
    assign w_entry = {w_last & w_drop, w_data};
  end else begin : g_plain_entry
    assign w_entry = w_data;
    logic unused_drop;
    assign unused_drop = w_drop;
  end

  always_ff @(posedge w_clk or posedge w_flush)
    if (w_flush) begin
      w_ptr  <= '0;
      w_gray <= '0;
      w_beat <= '0;
    end else if (w_push) begin
      w_ptr  <= w_ptr + 1'b1;
      w_gray <= (w_ptr + 1'b1) ^ ((w_ptr + 1'b1) >> 1);
      w_beat <= w_last ? '0 : w_beat + 1'b1;
    end

  sync_gray #(.WIDTH(ADDR_W + 1)) u_r_ptr_sync (
    .dst_clk    (w_clk),
    .dst_rst    (w_flush),
    .gray_in    (r_gray),
    .gray_out   (unused_r_gray_in_w),
    .binary_out (r_ptr_in_w)
  );

  // READ SIDE
  // A read returns two clocks after it is issued, and the reader learns of a stall only
  // when r_ready falls, so beats still in flight when the word ahead cannot move wait in a
  // skid of three beats. Reads go on while the beats out of the RAM fit the assembly and
  // the skid, which keeps one read in every clock with the word ahead moving.
  localparam int SKID   = 3;
  localparam int HELD_W = $clog2(BEATS + SKID + 1);

  logic [ADDR_W:0]    r_ptr;
  logic [ADDR_W:0]    unused_w_gray_in_r;
  logic [ADDR_W:0]    w_ptr_in_r;
  logic [HELD_W-1:0]  r_held;          // beats read and not yet moved to r_data
  logic [BEAT_I:0]    r_received;
  logic               r_pull;
  logic               r_move;
  logic               r_return;
  logic [MEM_W-1:0]   r_entry;
  logic               r_entry_single;
  logic               r_entry_double;
  logic [1:0]         r_skid_count;
  logic [SKID-1:0][MEM_W+1:0] r_skid;  // entry with its single and double flags
  logic               r_skid_out;
  logic               r_skid_in;
  logic               r_take;
  logic [MEM_W+1:0]   r_beat;
  logic [BEAT_I:0]    r_slot;
  logic [BEATS*BEAT_W-1:0] r_assembly;
  logic               r_assembly_single;
  logic               r_assembly_double;
  logic               r_assembly_drop;

  sync_gray #(.WIDTH(ADDR_W + 1)) u_w_ptr_sync (
    .dst_clk    (r_clk),
    .dst_rst    (r_flush),
    .gray_in    (w_gray),
    .gray_out   (unused_w_gray_in_r),
    .binary_out (w_ptr_in_r)
  );

  logic [ADDR_W:0] w_ptr_seen;
  always_ff @(posedge r_clk or posedge r_flush)
    if (r_flush) w_ptr_seen <= '0;
    else w_ptr_seen <= w_ptr_in_r;
  assign r_pull = !r_flush && r_held < HELD_W'(BEATS + SKID) && r_ptr != w_ptr_seen;
  assign r_move = r_received == (BEAT_I+1)'(BEATS) && (!r_valid || r_ready || r_assembly_drop);

  // Assembly input, oldest beat first
  assign r_take     = (r_received != (BEAT_I+1)'(BEATS) || r_move) && (r_skid_count != 2'd0 || r_return);
  assign r_skid_out = r_take && r_skid_count != 2'd0;
  assign r_skid_in  = r_return && !(r_take && r_skid_count == 2'd0);
  assign r_beat     = r_skid_count != 2'd0 ? r_skid[0] : {r_entry_single, r_entry_double, r_entry};
  assign r_slot     = r_move ? '0 : r_received;

  always_ff @(posedge r_clk or posedge r_flush)
    if (r_flush) begin
      r_ptr             <= '0;
      r_gray            <= '0;
      r_held            <= '0;
      r_received        <= '0;
      r_skid_count      <= '0;
      r_assembly_single <= 1'b0;
      r_assembly_double <= 1'b0;
      r_assembly_drop   <= 1'b0;
      r_valid           <= 1'b0;
      r_single          <= 1'b0;
      r_double          <= 1'b0;
    end else begin
      if (r_pull) begin
        r_ptr  <= r_ptr + 1'b1;
        r_gray <= (r_ptr + 1'b1) ^ ((r_ptr + 1'b1) >> 1);
      end
      r_held       <= r_held + HELD_W'(r_pull) - (r_move ? HELD_W'(BEATS) : '0);
      r_skid_count <= r_skid_count + 2'(r_skid_in) - 2'(r_skid_out);

      if (r_valid && r_ready) r_valid <= 1'b0;

      if (r_move) begin
        r_received        <= '0;
        r_assembly_single <= 1'b0;
        r_assembly_double <= 1'b0;
        r_assembly_drop   <= 1'b0;
        if (!r_assembly_drop) begin
          r_valid  <= 1'b1;
          r_single <= r_assembly_single;
          r_double <= r_assembly_double;
        end
      end

      if (r_take) begin
        r_received        <= r_slot + 1'b1;
        r_assembly_single <= (r_assembly_single && !r_move) || r_beat[MEM_W+1];
        r_assembly_double <= (r_assembly_double && !r_move) || r_beat[MEM_W];
        if (DROP && r_slot == (BEAT_I+1)'(BEATS - 1)) r_assembly_drop <= r_beat[MEM_W-1];
      end
    end

  always_ff @(posedge r_clk) begin
    if (r_skid_out)
      for (int i = 0; i < SKID - 1; i++) r_skid[i] <= r_skid[i + 1];
    if (r_skid_in) r_skid[r_skid_count - 2'(r_skid_out)] <= {r_entry_single, r_entry_double, r_entry};
    if (r_take)
      r_assembly[(BEATS-1-int'(r_slot[BEAT_I-1:0]))*BEAT_W +: BEAT_W] <= r_beat[BEAT_W-1:0];
    if (r_move && !r_assembly_drop) r_data <= r_assembly;
  end

  // RAM PORTS
  // Port A sits on the core side and carries the scrubber. With the core on the
  // read side, port B only writes.
  logic              a_clk;
  logic              a_rst;
  logic              a_en;
  logic [ADDR_W-1:0] a_addr;
  logic [MEM_W-1:0]  a_rdata;
  logic              a_rvalid;
  logic              a_single;
  logic              a_double;
  logic              b_clk;
  logic              b_rst;
  logic              b_en;
  logic [ADDR_W-1:0] b_addr;
  logic [MEM_W-1:0]  b_rdata;
  logic              b_rvalid;
  logic              b_single;
  logic              b_double;
  logic [ADDR_W-1:0] scrub_addr;
  logic [ADDR_W:0]   scrub_offset;
  logic              scrub_ok;

  assign a_clk  = CORE_READ ? r_clk : w_clk;
  assign a_rst  = CORE_READ ? r_flush : w_flush;
  assign a_en   = CORE_READ ? r_pull : w_push;
  assign a_addr = CORE_READ ? r_ptr[ADDR_W-1:0] : w_ptr[ADDR_W-1:0];
  assign b_clk  = CORE_READ ? w_clk : r_clk;
  assign b_rst  = CORE_READ ? w_flush : r_flush;
  assign b_en   = CORE_READ ? w_push : r_pull;
  assign b_addr = CORE_READ ? w_ptr[ADDR_W-1:0] : r_ptr[ADDR_W-1:0];

  assign r_entry        = CORE_READ ? a_rdata : b_rdata;
  assign r_return       = CORE_READ ? a_rvalid : b_rvalid;
  assign r_entry_single = CORE_READ ? a_single : b_single;
  assign r_entry_double = CORE_READ ? a_double : b_double;

  // Scrub only committed entries not yet read, which the writer cannot reach
  // before the read pointer passes. Every other entry is rewritten before use.
  // From the write side the reader may be reading any committed entry, so the
  // scrubber there only checks and logs, and the read path corrects.
  assign scrub_offset = {1'b0, scrub_addr - r_ptr[ADDR_W-1:0]};
  assign scrub_ok     = CORE_READ && !r_flush && scrub_offset < (w_ptr_seen - r_ptr);

  secded_tdp #(.DATA_W(MEM_W), .ADDR_W(ADDR_W), .B_WRITE(CORE_READ)) u_ram (
    .a_clk            (a_clk),
    .a_rst            (a_rst),
    .a_en             (a_en),
    .a_we             (!CORE_READ),
    .a_addr           (a_addr),
    .a_wdata          (w_entry),
    .a_rdata          (a_rdata),
    .a_rvalid         (a_rvalid),
    .a_single         (a_single),
    .a_double         (a_double),
    .b_clk            (b_clk),
    .b_rst            (b_rst),
    .b_en             (b_en),
    .b_we             (CORE_READ),
    .b_addr           (b_addr),
    .b_wdata          (w_entry),
    .b_rdata          (b_rdata),
    .b_rvalid         (b_rvalid),
    .b_single         (b_single),
    .b_double         (b_double),
    .scrub_en         (scrub_en),
    .scrub_addr       (scrub_addr),
    .scrub_rd_ok      (scrub_ok || !CORE_READ),
    .scrub_wb_ok      (scrub_ok),
    .scrub_sweep_done (scrub_sweep_done),
    .scrub_single     (scrub_single),
    .err_double       (err_double),
    .err_addr         (err_addr)
  );

endmodule

// Spy buffers: input tracks and output words of selected events, read back by address.
module spy
  import host_pkg::*;
(
  input  logic                    clk,           // core_clk
  input  logic                    rst,

  // Control from the register file
  input  logic [15:0]             run,           // a new value starts a capture
  input  logic                    mode,          // 0 event number match, 1 every Nth event
  input  logic [15:0]             event_number,
  input  logic [15:0]             prescale,

  // Event openings and input tracks, one stream per group
  input  logic                    open_valid,
  input  logic [15:0]             open_evt,
  input  logic [1:0]              trk_valid,
  input  logic [1:0][15:0]        trk_evt,
  input  logic [1:0][7:0]         trk_index,
  input  logic [1:0][127:0]       trk_word,

  // Output words as they leave the formatter
  input  logic                    out_valid,
  input  logic [1:0]              out_kind,      // 0 data, 1 start, 2 end
  input  logic [63:0]             out_word,

  // Host reads
  input  logic                    rd_valid,
  output logic                    rd_ready,
  input  logic [13:0]             rd_addr,       // bit 13 selects the output buffer
  output logic                    rd_rvalid,
  output logic [31:0]             rd_rdata,

  // Status
  output logic                    armed,
  output logic [2:0]              regions,
  output logic [3:0][16:0]        region_evt,    // valid, event number
  output logic [3:0]              tag,
  output logic                    overrun,
  output logic                    truncated,
  output logic [10:0]             out_words,

  output logic [1:0]              err_single,
  output logic [1:0]              err_double,
  output logic [1:0][9:0]         err_addr
);

  localparam int IN_W = 132;     // track word and capture tag

  // ARMING, CLEARING AND SELECTION
  // An arming zeroes every input entry before the capture starts, and the tag skips 0, so
  // an entry left from an earlier capture never carries the present tag.
  logic [15:0] run_seen;
  logic [15:0] countdown;
  logic        arm;
  logic        selected;
  logic        clearing;
  logic [1:0]  clear_region;
  logic [6:0]  clear_index;    // 0 to 71, the group 0 track index

  assign arm      = run != run_seen;
  assign selected = mode ? countdown == '0 : open_evt == event_number;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_seen     <= '0;
      countdown    <= '0;
      armed        <= 1'b0;
      regions      <= '0;
      region_evt   <= '0;
      tag          <= '0;
      clearing     <= 1'b0;
      clear_region <= '0;
      clear_index  <= '0;
    end else if (arm) begin
      run_seen     <= run;
      countdown    <= '0;
      armed        <= 1'b0;
      regions      <= '0;
      region_evt   <= '0;
      tag          <= &tag ? 4'd1 : tag + 4'd1;
      clearing     <= 1'b1;
      clear_region <= '0;
      clear_index  <= '0;
    end else if (clearing) begin
      clear_index <= clear_index == 7'd71 ? '0 : clear_index + 7'd1;
      if (clear_index == 7'd71) begin
        clear_region <= clear_region + 2'd1;
        clearing     <= clear_region != 2'd3;
        armed        <= clear_region == 2'd3;
      end
    end else if (open_valid && armed && regions < 3'd4) begin
      countdown <= countdown == '0 ? prescale - 16'(prescale != '0) : countdown - 16'd1;
      if (selected) begin
        region_evt[regions[1:0]] <= {1'b1, open_evt};
        regions <= regions + 3'd1;
      end
    end

  // A region takes the tracks and packets of the opening that selected it only. A later
  // opening of the same event number, 65,536 events on, closes it.
  logic [3:0] region_live;

  always_ff @(posedge clk or posedge rst)
    if (rst) region_live <= '0;
    else if (arm) region_live <= '0;
    else if (open_valid) begin
      for (int r = 0; r < 4; r++)
        if (region_evt[r][16] && region_evt[r][15:0] == open_evt) region_live[r] <= 1'b0;
      if (armed && regions < 3'd4 && selected) region_live[regions[1:0]] <= 1'b1;
    end

  // INPUT CAPTURE
  // Group 0 writes port A of the input RAM and group 1 port B, each in the clock after
  // its track, so no track waits and none is lost.
  logic [1:0]                write;
  logic [1:0][9:0]           write_addr;
  logic [1:0][127:0]         write_word;
  logic                      write_clear;
  logic [3:0]                write_tag;
  logic [1:0]                hit;
  logic [1:0][1:0]           hit_region;

  // A group is captured only inside its own index range, so the two ports never write
  // one entry in the same clock, which a DP16KD leaves undefined.
  always_comb
    for (int g = 0; g < 2; g++) begin
      hit[g]        = 1'b0;
      hit_region[g] = '0;
      for (int r = 0; r < 4; r++)
        if (region_live[r] && region_evt[r][15:0] == trk_evt[g]) begin
          hit[g]        = 1'b1;
          hit_region[g] = 2'(r);
        end
      hit[g] = hit[g] && trk_valid[g] && trk_index[g] >= 8'(72 * g) && trk_index[g] < 8'(72 * g + 72) && !arm;
    end

  // While clearing, both ports write zeros, each over its own group's index range, and no
  // track hits because the region table is empty.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write       <= '0;
      write_clear <= 1'b0;
    end else begin
      write       <= hit | {2{clearing}};
      write_clear <= clearing;
    end

  always_ff @(posedge clk)
    for (int g = 0; g < 2; g++)
      if (clearing) begin
        write_addr[g] <= {clear_region, 8'(clear_index) + 8'(72 * g)};
        write_word[g] <= '0;
      end else if (hit[g]) begin
        write_addr[g] <= {hit_region[g], trk_index[g]};
        write_word[g] <= trk_word[g];
      end

  assign write_tag = write_clear ? 4'd0 : tag;
  assign overrun   = 1'b0;

  // OUTPUT CAPTURE
  logic       out_hit;
  logic       capturing;
  logic       out_write;

  always_comb begin
    out_hit = 1'b0;
    for (int r = 0; r < 4; r++)
      if (region_live[r] && region_evt[r][15:0] == out_word[47:32]) out_hit = 1'b1;
  end

  assign out_write = out_valid && !arm && !out_words[10]
                  && (out_kind == 2'd1 ? out_hit : capturing);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      capturing <= 1'b0;
      out_words <= '0;
      truncated <= 1'b0;
    end else if (arm) begin
      capturing <= 1'b0;
      out_words <= '0;
      truncated <= 1'b0;
    end else if (out_valid) begin
      if (out_kind == 2'd1) capturing <= out_hit && !out_words[10];
      else if (out_kind == 2'd2) capturing <= 1'b0;
      if (out_write) out_words <= out_words + 11'd1;
      else if (capturing && out_words[10]) truncated <= 1'b1;
    end

  // HOST READ PORT
  logic       rd_out;
  logic       in_busy, in_read, out_read;
  logic [6:0] rd_word, rd_word_1, rd_word_2;     // one-hot: input words 0 to 4, output high and low

  assign rd_out   = rd_addr[13];
  assign in_busy  = |write || clearing;
  assign rd_ready = rd_out ? !out_write : !in_busy;
  assign in_read  = rd_valid && !rd_out && !in_busy;
  assign out_read = rd_valid && rd_out && !out_write;

  always_comb begin
    rd_word = '0;
    if (rd_out) rd_word[5 + rd_addr[0]] = 1'b1;
    else if (rd_addr[2:0] < 3'd5) rd_word[rd_addr[2:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    rd_word_1 <= rd_word;
    rd_word_2 <= rd_word_1;
  end

  // RAMS
  logic [IN_W-1:0] in_rdata;
  logic [63:0]     out_rdata;
  logic            in_rvalid, out_rvalid;
  logic [1:0]      single_a;

  // Port B writes behind the scrubber's back, so a scrub read that meets a port B write
  // of its address is skipped, and a write-back over a port B write is dropped. Port A
  // must never read an entry in the clock that port B writes it, here and in the host read
  // above: synthesis then maps the array to DP16KD, and otherwise builds it of flip-flops
  // to keep the read-before-write order between the ports.
  logic [9:0] scrub_addr;
  logic [9:0] scrub_last;
  logic       scrub_written;   // port B wrote scrub_last while the scrubber held it
  logic       scrub_met;
  logic       scrub_stale;

  assign scrub_met   = write[1] && write_addr[1] == scrub_addr;
  assign scrub_stale = scrub_written && scrub_addr == scrub_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scrub_last    <= '0;
      scrub_written <= 1'b0;
    end else begin
      scrub_last    <= scrub_addr;
      scrub_written <= scrub_stale || scrub_met;
    end

  /* verilator lint_off PINCONNECTEMPTY */
  // A named block in place of an instance, so the array and its upset task sit where
  // they sit in a secded_ram
  if (1) begin : u_input
    secded_tdp #(.DATA_W(IN_W), .ADDR_W(10), .B_WRITE(1'b1)) u_tdp (
      .a_clk            (clk),
      .a_rst            (rst),
      .a_en             (write[0] | in_read),
      .a_we             (write[0]),
      .a_addr           (write[0] ? write_addr[0] : rd_addr[12:3]),
      .a_wdata          ({write_tag, write_word[0]}),
      .a_rdata          (in_rdata),
      .a_rvalid         (in_rvalid),
      .a_single         (single_a[0]),
      .a_double         (),
      .b_clk            (clk),
      .b_rst            (rst),
      .b_en             (write[1]),
      .b_we             (1'b1),
      .b_addr           (write_addr[1]),
      .b_wdata          ({write_tag, write_word[1]}),
      .b_rdata          (),
      .b_rvalid         (),
      .b_single         (),
      .b_double         (),
      .scrub_en         (1'b1),
      .scrub_addr       (scrub_addr),
      .scrub_rd_ok      (!scrub_met),
      .scrub_wb_ok      (!scrub_stale && !scrub_met),
      .scrub_sweep_done (),
      .scrub_single     (),
      .err_double       (err_double[0]),
      .err_addr         (err_addr[0])
    );

`ifndef SYNTHESIS
    // UPSET INJECTION
    task automatic flip_bit(input logic [9:0] addr,
                            input logic [$clog2(IN_W + secded_pkg::check_width(IN_W))-1:0] index);
      u_input.u_tdp.u_array.flip_bit(addr, index);
    endtask
`endif
  end

  secded_ram #(.DATA_W(64), .ADDR_W(10)) u_output (
    .a_clk            (clk),
    .a_rst            (rst),
    .a_en             (out_write | out_read),
    .a_we             (out_write),
    .a_addr           (out_write ? out_words[9:0] : rd_addr[10:1]),
    .a_wdata          (out_word),
    .a_rdata          (out_rdata),
    .a_rvalid         (out_rvalid),
    .a_single         (single_a[1]),
    .a_double         (),
    .b_clk            (clk),
    .b_en             (1'b0),
    .b_addr           ('0),
    .b_rdata          (),
    .b_rvalid         (),
    .b_single         (),
    .b_double         (),
    .scrub_en         (1'b1),
    .scrub_addr       (),
    .scrub_wb_ok      (1'b1),
    .scrub_sweep_done (),
    .scrub_single     (),
    .err_double       (err_double[1]),
    .err_addr         (err_addr[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign err_single = single_a;

  // READ DATA
  logic [6:0][31:0] rd_words;

  assign rd_words  = {out_rdata[31:0], out_rdata[63:32], {28'd0, in_rdata[131:128]},
                      in_rdata[31:0], in_rdata[63:32], in_rdata[95:64], in_rdata[127:96]};
  assign rd_rvalid = |rd_word_2[6:5] ? out_rvalid : in_rvalid;

  always_comb
    for (int b = 0; b < 32; b++) begin
      logic [6:0] terms;
      for (int w = 0; w < 7; w++) terms[w] = rd_word_2[w] & rd_words[w][b];
      rd_rdata[b] = |terms;
    end

endmodule

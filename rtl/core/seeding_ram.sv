// SECDED simple dual-port block RAM with a scrubber on the idle cycles of both ports.
module seeding_ram #(
  parameter int DATA_W = 36,
  parameter int ADDR_W = 9,
  parameter int DEPTH  = 512,
  parameter bit EARLY  = 1'b0     // read data one clock after r_en, straight from the decoder
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              w_en,
  input  logic [ADDR_W-1:0] w_addr,
  input  logic [DATA_W-1:0] w_data,

  input  logic              r_en,
  input  logic [ADDR_W-1:0] r_addr,
  output logic [DATA_W-1:0] r_data,    // two clocks after r_en, or one when EARLY
  output logic              r_valid,
  output logic              r_double,

  input  logic              scrub_en,
  output logic              scrub_sweep_done,
  output logic              err_double,
  output logic [ADDR_W-1:0] err_addr
);

  localparam int CHECK_W = secded_pkg::check_width(DATA_W);
  localparam int CODE_W  = DATA_W + CHECK_W;

  // ARRAY
  // Write-only and read-only ports, so the array maps to PDPW16KD at up to 36 bits a block.
  // The array is marked no_rw_check so that synthesis builds no read-first bypass around the
  // block. A read of the word written in the same clock then returns undefined data, which
  // the read path flags as a collision and every user either avoids or forwards around.
  (* no_rw_check *) logic [CODE_W-1:0] mem [DEPTH];
  logic [CODE_W-1:0] mem_rcode;
  logic [CODE_W-1:0] mem_wcode;
  logic              mem_we;
  logic [ADDR_W-1:0] mem_waddr;
  logic [DATA_W-1:0] mem_wdata;
  logic              mem_re;
  logic [ADDR_W-1:0] mem_raddr;
  logic [DATA_W-1:0] held;            // corrected word, for late reads and the write-back

  initial for (int word = 0; word < DEPTH; word++) mem[word] = '0;

  secded_enc #(.DATA_W(DATA_W)) u_enc (.data(mem_wdata), .code(mem_wcode));

  always_ff @(posedge clk) begin
    if (mem_we) mem[mem_waddr] <= mem_wcode;
  end

  always_ff @(posedge clk) begin
    if (mem_re) mem_rcode <= mem[mem_raddr];
  end

  // SCRUBBER STATE
  typedef enum logic [1:0] {
    SCRUB_ISSUE,
    SCRUB_CHECK,
    SCRUB_WRITEBACK
  } scrub_state_t;

  scrub_state_t      scrub_state;
  logic [ADDR_W-1:0] scrub_ptr;
  logic              scrub_stale;
  logic              scrub_read;
  logic              scrub_write;
  logic              scrub_blocked;

  // A write-back never lands on the word that a port read takes in the same clock
  assign scrub_read    = scrub_state == SCRUB_ISSUE && scrub_en && !r_en;
  assign scrub_blocked = w_en || (r_en && r_addr == scrub_ptr);
  assign scrub_write   = scrub_state == SCRUB_WRITEBACK && !scrub_blocked && !scrub_stale;

  // PORT MUX
  assign mem_we    = w_en | scrub_write;
  assign mem_waddr = w_en ? w_addr : scrub_ptr;
  assign mem_wdata = w_en ? w_data : held;
  assign mem_re    = r_en | scrub_read;
  assign mem_raddr = r_en ? r_addr : scrub_ptr;

  // READ PATH
  logic [DATA_W-1:0] fixed;
  logic              late_valid;
  logic              late_double;
  logic              fix_single;
  logic              fix_double;
  logic              read_1;
  logic              collide_1;       // port read met a write to its word
  logic [ADDR_W-1:0] r_addr_1;
  logic              scrub_done;

  secded_dec #(.DATA_W(DATA_W)) u_dec (
    .code(mem_rcode), .data(fixed), .single(fix_single), .double(fix_double)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_1      <= 1'b0;
      late_valid  <= 1'b0;
      late_double <= 1'b0;
    end else begin
      read_1      <= r_en;
      late_valid  <= read_1;
      late_double <= read_1 & fix_double;
    end
  end

  // The scrubbed word shares the output register with port reads. It is loaded in the clock
  // after the scrub read, when no port read is due, and r_valid stays low in the clock it shows.
  always_ff @(posedge clk) begin
    r_addr_1  <= r_addr;
    collide_1 <= r_en && mem_we && mem_waddr == r_addr;
    if (read_1 || scrub_state == SCRUB_CHECK) held <= fixed;
  end

  assign r_data   = EARLY ? fixed : held;
  assign r_valid  = EARLY ? read_1 : late_valid;
  assign r_double = EARLY ? read_1 & fix_double : late_double;

  // SCRUBBER
  // A write to the word from its read on makes the corrected copy stale, and so does a port
  // read that replaces the held copy. The write-back is then skipped.
  assign scrub_done = (scrub_state == SCRUB_CHECK && (!fix_single || scrub_stale)) ||
                      (scrub_state == SCRUB_WRITEBACK && (!scrub_blocked || scrub_stale));

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_state      <= SCRUB_ISSUE;
      scrub_ptr        <= '0;
      scrub_stale      <= 1'b0;
      scrub_sweep_done <= 1'b0;
      err_double       <= 1'b0;
      err_addr         <= '0;
    end else begin
      scrub_sweep_done <= 1'b0;
      err_double       <= 1'b0;

      case (scrub_state)
        SCRUB_ISSUE:     if (scrub_read) scrub_state <= SCRUB_CHECK;
        SCRUB_CHECK:     scrub_state <= (fix_single && !scrub_stale) ? SCRUB_WRITEBACK : SCRUB_ISSUE;
        SCRUB_WRITEBACK: if (!scrub_blocked || scrub_stale) scrub_state <= SCRUB_ISSUE;
        default:         scrub_state <= SCRUB_ISSUE;
      endcase

      if (scrub_read) scrub_stale <= w_en && w_addr == scrub_ptr;
      else if ((w_en && w_addr == scrub_ptr) || (scrub_state == SCRUB_WRITEBACK && read_1))
        scrub_stale <= 1'b1;

      if (scrub_done) begin
        if (32'(scrub_ptr) == DEPTH - 1) begin
          scrub_ptr <= '0;
          scrub_sweep_done <= 1'b1;
        end else begin
          scrub_ptr <= scrub_ptr + 1'b1;
        end
      end

      if (scrub_state == SCRUB_CHECK && fix_double && !scrub_stale) begin
        err_double <= 1'b1;
        err_addr   <= scrub_ptr;
      end else if (read_1 && fix_double && !collide_1) begin
        err_double <= 1'b1;
        err_addr   <= r_addr_1;
      end
    end
  end

`ifndef SYNTHESIS
  // UPSET INJECTION
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic flip_bit(input int addr, input int index);
    mem[addr][index] = ~mem[addr][index];
  endtask
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule

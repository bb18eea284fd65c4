// Resolution table of both groups, V for the unpack units and G for the smoothers.
module restable
  import restable_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,        // register-file reset, reloads the defaults

  // V reads of the two unpack units, data two clocks after the request
  input  logic [1:0]             v_en,
  input  logic [BIN_W-1:0]       v_addr [2],
  output res_v_t                 v_data [2],
  output logic [1:0]             v_double,

  // G reads of the two smoothers, data two clocks after the request
  input  logic [1:0]             g_en,
  input  logic [BIN_W-1:0]       g_addr [2],
  output res_g_t                 g_data [2],
  output logic [1:0]             g_double,

  // Host registers
  input  logic                   host_valid,
  output logic                   host_ready,
  input  logic                   host_we,
  input  logic [HOST_ADDR_W-1:0] host_addr,
  input  logic [31:0]            host_wdata,
  output logic [31:0]            host_rdata,
  output logic                   host_rvalid,
  output logic                   host_read_only,   // host_addr names a read-only register

  // Status
  output logic                   loaded,
  output logic [1:0]             sweep_done,  // V, G
  output logic [1:0]             err_double,
  output logic [BIN_W-1:0]       err_addr [2]
);

  // CONTROL
  logic             loading;
  logic [BIN_W-1:0] load_bin;
  logic             load_primed;  // op_v and op_g hold the default of load_bin
  logic             cmd_pending;
  logic [BIN_W-1:0] cmd_bin;
  logic             cmd_write_v, cmd_write_g, cmd_read;
  logic [1:0]       read_wait;
  logic             read_double;
  res_v_t           hold_v;
  res_g_t           hold_g;

  // DEFAULTS
  // The default table and both SECDED RAMs keep their own netlists. Flattened into this module,
  // they mapped to about 650 more LUT4 and 600 more flip-flops with synth_ecp5.
  res_v_t rom_v;
  res_g_t rom_g;

  (* keep_hierarchy *)
  restable_rom u_rom (
    .bin (load_bin),
    .v   (rom_v),
    .g   (rom_g)
  );

  // WRITE WORD
  // Registered, so that ABC never sees the table and the encoders as one cone (it ran for over
  // 20 minutes on that). Outside loading the register copies the holding registers, which stay
  // unchanged from the RES_CMD write until the command has gone to the RAMs.
  res_v_t op_v;
  res_g_t op_g;

  always_ff @(posedge clk) begin
    op_v <= loading ? rom_v : hold_v;
    op_g <= loading ? rom_g : hold_g;
  end

  // PORT A SHARING
  // The second unpack unit and the second smoother read on port A and always win it. The loader
  // and host commands go only in a clock where both port A readers are idle, so each RAM sees
  // a whole operation at once.
  logic             op_go;
  logic             op_write_v, op_write_g, op_read;
  logic [BIN_W-1:0] op_bin;

  assign op_go      = ((loading & load_primed) | cmd_pending) & ~v_en[1] & ~g_en[1];
  assign op_write_v = loading | cmd_write_v;
  assign op_write_g = loading | cmd_write_g;
  assign op_read    = ~loading & cmd_read & ~cmd_write_v & ~cmd_write_g;
  assign op_bin     = loading ? load_bin : cmd_bin;

  logic             v_a_en, v_a_we, g_a_en, g_a_we;
  logic [BIN_W-1:0] v_a_addr, g_a_addr;
  logic             v_a_double, g_a_double;
  logic             v_b_double, g_b_double;
  res_v_t           v_a_rdata, v_b_rdata;
  res_g_t           g_a_rdata, g_b_rdata;

  assign v_a_en   = v_en[1] | (op_go & (op_write_v | op_read));
  assign v_a_we   = ~v_en[1] & op_write_v;
  assign v_a_addr = v_en[1] ? v_addr[1] : op_bin;
  assign g_a_en   = g_en[1] | (op_go & (op_write_g | op_read));
  assign g_a_we   = ~g_en[1] & op_write_g;
  assign g_a_addr = g_en[1] ? g_addr[1] : op_bin;

  // RAMS
  /* verilator lint_off PINCONNECTEMPTY */
  (* keep_hierarchy *)
  secded_ram #(.DATA_W(V_W), .ADDR_W(BIN_W)) u_v (
    .a_clk            (clk),
    .a_rst            (rst),
    .a_en             (v_a_en),
    .a_we             (v_a_we),
    .a_addr           (v_a_addr),
    .a_wdata          (op_v),
    .a_rdata          (v_a_rdata),
    .a_rvalid         (),
    .a_single         (),
    .a_double         (v_a_double),
    .b_clk            (clk),
    .b_en             (v_en[0]),
    .b_addr           (v_addr[0]),
    .b_rdata          (v_b_rdata),
    .b_rvalid         (),
    .b_single         (),
    .b_double         (v_b_double),
    .scrub_en         (1'b1),
    .scrub_addr       (),
    .scrub_wb_ok      (1'b1),
    .scrub_sweep_done (sweep_done[0]),
    .scrub_single     (),
    .err_double       (err_double[0]),
    .err_addr         (err_addr[0])
  );

  (* keep_hierarchy *)
  secded_ram #(.DATA_W(G_W), .ADDR_W(BIN_W)) u_g (
    .a_clk            (clk),
    .a_rst            (rst),
    .a_en             (g_a_en),
    .a_we             (g_a_we),
    .a_addr           (g_a_addr),
    .a_wdata          (op_g),
    .a_rdata          (g_a_rdata),
    .a_rvalid         (),
    .a_single         (),
    .a_double         (g_a_double),
    .b_clk            (clk),
    .b_en             (g_en[0]),
    .b_addr           (g_addr[0]),
    .b_rdata          (g_b_rdata),
    .b_rvalid         (),
    .b_single         (),
    .b_double         (g_b_double),
    .scrub_en         (1'b1),
    .scrub_addr       (),
    .scrub_wb_ok      (1'b1),
    .scrub_sweep_done (sweep_done[1]),
    .scrub_single     (),
    .err_double       (err_double[1]),
    .err_addr         (err_addr[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign v_data[0]   = v_b_rdata;
  assign v_data[1]   = v_a_rdata;
  assign v_double[0] = v_b_double;
  assign v_double[1] = v_a_double;
  assign g_data[0]   = g_b_rdata;
  assign g_data[1]   = g_a_rdata;
  assign g_double[0] = g_b_double;
  assign g_double[1] = g_a_double;

  // HOST ACCESS
  logic host_take;
  logic host_write, host_read;

  assign host_ready     = ~rst & ~loading & ~cmd_pending & ~|read_wait;
  assign host_take      = host_valid & host_ready;
  assign host_write     = host_take & host_we;
  assign host_read      = host_take & ~host_we;
  assign host_read_only = host_addr == RES_STATUS;

  always_ff @(posedge clk) begin
    if (host_write) begin
      if (host_addr == RES_V00) hold_v.v00 <= host_wdata[17:0];
      if (host_addr == RES_V01) hold_v.v01 <= host_wdata[17:0];
      if (host_addr == RES_V11) hold_v.v11 <= host_wdata[17:0];
      if (host_addr == RES_VEXP) begin
        hold_v.v_exp0 <= host_wdata[4:0];
        hold_v.v_exp1 <= host_wdata[12:8];
      end
      for (int i = 0; i < 6; i++)
        if (host_addr == RES_G0 + 4'(i)) hold_g[i] <= '{mantissa: host_wdata[17:0], shift: host_wdata[28:24]};
    end

    if (read_wait[1]) begin
      hold_v <= v_a_rdata;
      hold_g <= g_a_rdata;
    end
  end

  // Read select
  logic [31:0] read_word [16];

  always_comb begin
    read_word = '{default: '0};
    read_word[RES_V00][17:0] = hold_v.v00;
    read_word[RES_V01][17:0] = hold_v.v01;
    read_word[RES_V11][17:0] = hold_v.v11;
    read_word[RES_VEXP]      = {19'd0, hold_v.v_exp1, 3'd0, hold_v.v_exp0};
    for (int i = 0; i < 6; i++)
      read_word[RES_G0 + 4'(i)] = {3'd0, hold_g[i].shift, 6'd0, hold_g[i].mantissa};
    read_word[RES_CMD][BIN_W-1:0] = cmd_bin;
    read_word[RES_STATUS][1:0]    = {read_double, ~loading};
  end

  always_ff @(posedge clk) host_rdata <= read_word[host_addr];

  // LOADER AND COMMANDS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loading     <= 1'b1;
      load_bin    <= '0;
      load_primed <= 1'b0;
      cmd_pending <= 1'b0;
      cmd_bin     <= '0;
      cmd_write_v <= 1'b0;
      cmd_write_g <= 1'b0;
      cmd_read    <= 1'b0;
      read_wait   <= '0;
      read_double <= 1'b0;
      host_rvalid <= 1'b0;
    end else begin
      host_rvalid <= host_read;

      load_primed <= ~(op_go & loading);
      if (op_go && loading) begin
        load_bin <= load_bin + 1'b1;
        if (&load_bin) loading <= 1'b0;
      end

      if (op_go && !loading) cmd_pending <= 1'b0;

      if (host_write && host_addr == RES_CMD) begin
        cmd_bin     <= host_wdata[BIN_W-1:0];
        cmd_write_v <= host_wdata[CMD_WRITE_V];
        cmd_write_g <= host_wdata[CMD_WRITE_G];
        cmd_read    <= host_wdata[CMD_READ];
        cmd_pending <= |host_wdata[CMD_READ:CMD_WRITE_V];
      end

      read_wait <= {read_wait[0], op_go & op_read};
      if (read_wait[1]) read_double <= v_a_double | g_a_double;
    end

  assign loaded = ~loading;

endmodule

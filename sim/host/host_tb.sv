// Host side testbench: request frames at the RGMII pins, replies checked at the transmit pins.
`timescale 1ns/1ps
module host_tb;
  import host_pkg::*;

  // CLOCKS
  // RXC runs 100 ppm fast against the board's PLL clocks
  logic eth_tx_clk = 0, eth_tx_clk90 = 0, core_clk = 0, rxc = 0;

  always #4.000 eth_tx_clk = ~eth_tx_clk;
  initial begin
    #2.0;
    forever #4.000 eth_tx_clk90 = ~eth_tx_clk90;
  end
  always #5.2083 core_clk = ~core_clk;
  always #3.9996 rxc = ~rxc;

  // RESETS
  logic regs_rst = 1, eth_tx_rst = 1, eth_rx_rst = 1;

  // PINS
  logic       rx_ctl = 0;
  logic [3:0] rxd = '0;
  logic       txc, tx_ctl;
  logic [3:0] txd;

  // DEVICE
  logic [7:0] rx_data, tx_data;
  logic       rx_dv, rx_er, tx_en, tx_er, eth_rx_clk;

  rgmii_io u_io (
    .rxc_pin(rxc), .rx_ctl_pin(rx_ctl), .rxd_pin(rxd),
    .txc_pin(txc), .tx_ctl_pin(tx_ctl), .txd_pin(txd),
    .rx_clk(eth_rx_clk), .rx_data, .rx_dv, .rx_er,
    .tx_clk(eth_tx_clk), .tx_clk90(eth_tx_clk90), .tx_data, .tx_en, .tx_er
  );

  logic        par_valid, par_ready, par_we, par_rvalid, par_read_only;
  logic [4:0]  par_addr;
  logic [31:0] par_wdata, par_rdata;
  logic        res_valid, res_ready, res_we, res_rvalid, res_read_only;
  logic [3:0]  res_addr;
  logic [31:0] res_wdata, res_rdata;

  logic                                   spy_open_valid = 0;
  logic [15:0]                            spy_open_evt = '0;
  logic [1:0]                             spy_trk_valid = '0;
  logic [1:0][15:0]                       spy_trk_evt = '0;
  logic [1:0][7:0]                        spy_trk_index = '0;
  logic [1:0][127:0]                      spy_trk_word = '0;
  logic                                   spy_out_valid = 0;
  logic [1:0]                             spy_out_kind = '0;
  logic [63:0]                            spy_out_word = '0;
  logic [EVENT_COUNTERS-1:0]              event_pulse = '0;
  logic [TMR_EXTERNAL-1:0]                tmr_mismatch = '0;
  logic [ECC_SOURCES-1:0]                 ecc_single = '0;
  logic [ECC_SOURCES-1:0]                 ecc_double = '0;
  logic [ECC_SOURCES-1:0][3:0]            ecc_ram = '0;
  logic [ECC_SOURCES-1:0][ECC_ADDR_W-1:0] ecc_addr = '0;
  lane_status_t [15:0]                    lane_status;
  logic mdc, mdio_out, mdio_enable, phy_reset, eth_reset, full_reset;
  logic [4:0] reset_hold;

  host_top dut (
    .eth_rx_clk, .eth_rx_rst_copy({3{eth_rx_rst}}), .eth_rx_rst,
    .eth_tx_clk, .eth_tx_rst_copy({3{eth_tx_rst}}), .eth_tx_rst,
    .core_clk, .regs_rst_copy({3{regs_rst}}), .regs_rst,
    .rx_data, .rx_dv, .rx_er, .tx_data, .tx_en, .tx_er,
    .mdc, .mdio_out, .mdio_enable, .mdio_in(1'b1), .phy_reset,
    .par_valid, .par_ready, .par_we, .par_addr, .par_wdata, .par_rdata, .par_rvalid, .par_read_only,
    .res_valid, .res_ready, .res_we, .res_addr, .res_wdata, .res_rdata, .res_rvalid, .res_read_only,
    .spy_open_valid, .spy_open_evt, .spy_trk_valid, .spy_trk_evt, .spy_trk_index, .spy_trk_word,
    .spy_out_valid, .spy_out_kind, .spy_out_word,
    .event_pulse, .tmr_mismatch, .ecc_single, .ecc_double, .ecc_ram, .ecc_addr,
    .pll_locked(3'b111), .group_up(2'b11), .lane_status, .domain_reset(6'd0),
    .reset_hold, .eth_reset, .full_reset
  );

  // Parameter set and resolution table, on the register-file reset
  vtx_pkg::evt_params_t params;
  logic [15:0] output_deadline, missing_window, incomplete_time;
  logic        commit_busy, table_loaded;

  param_regs u_params (
    .clk(core_clk), .rst(regs_rst),
    .host_valid(par_valid), .host_ready(par_ready), .host_we(par_we), .host_addr(par_addr),
    .host_wdata(par_wdata), .host_rdata(par_rdata), .host_rvalid(par_rvalid), .host_read_only(par_read_only),
    .capture_hold(1'b0), .params, .output_deadline, .missing_window, .incomplete_time, .commit_busy
  );

  restable_pkg::res_v_t v_data [2];
  restable_pkg::res_g_t g_data [2];
  logic [1:0] v_double, g_double, sweep_done, table_err;
  logic [5:0] table_err_addr [2];

  restable u_table (
    .clk(core_clk), .rst(regs_rst),
    .v_en(2'b00), .v_addr('{6'd0, 6'd0}), .v_data, .v_double,
    .g_en(2'b00), .g_addr('{6'd0, 6'd0}), .g_data, .g_double,
    .host_valid(res_valid), .host_ready(res_ready), .host_we(res_we), .host_addr(res_addr),
    .host_wdata(res_wdata), .host_rdata(res_rdata), .host_rvalid(res_rvalid), .host_read_only(res_read_only),
    .loaded(table_loaded), .sweep_done, .err_double(table_err), .err_addr(table_err_addr)
  );

  // CHECK BOOKKEEPING
  string plant;
  int    errors = 0;

  task automatic fail(string check, string what);
    $display("FAIL %s: %s", check, what);
    errors++;
  endtask

  // ETHERNET FCS
  function automatic logic [31:0] crc_step(logic [31:0] crc, byte unsigned data);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ (((crc[0] ^ data[i]) == 1'b1) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  function automatic logic [31:0] fcs_of(byte unsigned bytes[$]);
    logic [31:0] crc = '1;
    foreach (bytes[i]) crc = crc_step(crc, bytes[i]);
    return ~crc;
  endfunction

  // FRAMES
  localparam logic [47:0] HOST_MAC = 48'h0A00_0000_0007;

  typedef struct {
    byte unsigned cmd;
    byte unsigned status;
    logic [15:0]  addr;
    logic [31:0]  data;
  } op_t;

  function automatic void put16(ref byte unsigned q[$], input logic [15:0] value);
    q.push_back(value[15:8]);
    q.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref byte unsigned q[$], input logic [31:0] value);
    put16(q, value[31:16]);
    put16(q, value[15:0]);
  endfunction

  function automatic void put48(ref byte unsigned q[$], input logic [47:0] value);
    put16(q, value[47:32]);
    put32(q, value[31:0]);
  endfunction

  // Frame without preamble, FCS appended. A bad FCS has its last byte inverted.
  function automatic void request_frame(ref byte unsigned q[$], input logic [15:0] tag, input op_t ops[$],
                                        input logic [47:0] destination, input logic [15:0] ethertype,
                                        input bit bad_fcs);
    logic [31:0] fcs;
    q = {};
    put48(q, destination);
    put48(q, HOST_MAC);
    put16(q, ethertype);
    q.push_back(PROTOCOL_VERSION);
    q.push_back(TYPE_REQUEST);
    put16(q, tag);
    put16(q, 16'(ops.size()));
    put16(q, 16'd0);
    foreach (ops[i]) begin
      q.push_back(ops[i].cmd);
      q.push_back(8'd0);
      put16(q, ops[i].addr);
      put32(q, ops[i].data);
    end
    while (q.size() < 60) q.push_back(8'd0);
    fcs = fcs_of(q);
    for (int i = 0; i < 4; i++) q.push_back(fcs[8*i +: 8]);
    if (bad_fcs) q[q.size() - 1] = ~q[q.size() - 1];
  endfunction

  // PHY RECEIVE SIDE
  // The PHY delays RXC by 2 ns (RGMII-ID), so each nibble is set up 2 ns before its clock edge.
  // A PHY held in reset passes no frame.
  task automatic send_bytes(byte unsigned q[$], input int error_byte = -1);
    byte unsigned wire_bytes[$];
    bit           in_reset = phy_reset;
    wire_bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (q[i]) wire_bytes.push_back(q[i]);
    foreach (wire_bytes[i]) begin
      if (in_reset) begin
        repeat (2) @(posedge rxc);
        continue;
      end
      @(negedge rxc);
      #(2.0);
      rxd = wire_bytes[i][3:0];
      rx_ctl = 1'b1;
      @(posedge rxc);
      #(2.0);
      rxd = wire_bytes[i][7:4];
      // RX_ER is sent as RX_DV xor RX_ER on the falling edge
      rx_ctl = i != error_byte + 8;
    end
    @(negedge rxc);
    #(2.0);
    rx_ctl = 1'b0;
    rxd = '0;
    repeat (12) @(posedge rxc);
  endtask

  // TRANSMIT MONITOR
  byte unsigned replies[$][$];
  byte unsigned current[$];
  logic [3:0]   low_nibble;
  logic         low_ctl;

  always @(posedge txc) begin
    low_nibble <= txd;
    low_ctl    <= tx_ctl;
  end

  always @(negedge txc) begin
    if (low_ctl && !phy_reset) current.push_back({txd, low_nibble});
    else if (current.size() != 0) begin
      replies.push_back(current);
      current = {};
    end
  end

  // Wait for a reply and check its framing, addresses and FCS. Returns the payload.
  task automatic take_reply(string check, output bit got, output byte unsigned payload[$]);
    byte unsigned frame[$];
    logic [31:0]  fcs;
    got = 0;
    payload = {};
    for (int t = 0; t < 40000 && replies.size() == 0; t++) @(posedge eth_tx_clk);
    if (replies.size() == 0) return;
    frame = replies.pop_front();
    got = 1;
    if (frame.size() < 72) begin
      fail(check, $sformatf("reply of %0d bytes with preamble, below the minimum", frame.size()));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (frame[i] != 8'h55) fail(check, "reply preamble");
    if (frame[7] != 8'hD5) fail(check, "reply SFD");
    frame = frame[8:$];
    fcs = fcs_of(frame[0:frame.size() - 5]);
    for (int i = 0; i < 4; i++)
      if (frame[frame.size() - 4 + i] != fcs[8*i +: 8]) fail(check, "reply FCS");
    if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != HOST_MAC) fail(check, "reply destination");
    if ({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != dut.mac) fail(check, "reply source");
    if ({frame[12], frame[13]} != ETHERTYPE) fail(check, "reply EtherType");
    payload = frame[14:frame.size() - 5];
  endtask

  // One request and its reply, with every field of the reply compared against expect
  task automatic transact(string check, logic [15:0] tag, op_t ops[$], op_t expect_ops[$]);
    byte unsigned q[$], payload[$];
    bit got;
    request_frame(q, tag, ops, dut.mac, ETHERTYPE, 0);
    send_bytes(q);
    take_reply(check, got, payload);
    if (!got) begin
      fail(check, "no reply");
      return;
    end
    if (payload[0] != PROTOCOL_VERSION || payload[1] != TYPE_REPLY) fail(check, "reply header type");
    if ({payload[2], payload[3]} != tag) fail(check, "tag not echoed");
    if ({payload[4], payload[5]} != 16'(ops.size())) fail(check, "operation count");
    foreach (expect_ops[i]) begin
      int base = 8 + 8 * i;
      op_t got_op;
      got_op.cmd    = payload[base];
      got_op.status = payload[base + 1];
      got_op.addr   = {payload[base + 2], payload[base + 3]};
      got_op.data   = {payload[base + 4], payload[base + 5], payload[base + 6], payload[base + 7]};
      if (got_op != expect_ops[i])
        fail(check, $sformatf("op %0d: got cmd %02x status %02x addr %04x data %08x, expected %02x %02x %04x %08x",
                              i, got_op.cmd, got_op.status, got_op.addr, got_op.data,
                              expect_ops[i].cmd, expect_ops[i].status, expect_ops[i].addr, expect_ops[i].data));
    end
  endtask

  function automatic op_t make_op(byte unsigned cmd, byte unsigned status, logic [15:0] addr, logic [31:0] data);
    op_t result;
    result.cmd    = cmd;
    result.status = status;
    result.addr   = addr;
    result.data   = data;
    return result;
  endfunction

  function automatic op_t rd(logic [15:0] addr, logic [31:0] data = '0, byte unsigned status = OP_OK);
    return make_op(CMD_READ, status, addr, data);
  endfunction

  function automatic op_t wr(logic [15:0] addr, logic [31:0] data, byte unsigned status = OP_OK);
    return make_op(CMD_WRITE, status, addr, data);
  endfunction

  // Send a frame that must not be answered
  task automatic expect_silence(string check, byte unsigned q[$]);
    byte unsigned payload[$];
    bit got;
    send_bytes(q);
    for (int t = 0; t < 3000 && replies.size() == 0; t++) @(posedge eth_tx_clk);
    if (replies.size() != 0) begin
      take_reply(check, got, payload);
      fail(check, "a frame that must be dropped was answered");
    end
  endtask

  // Register read through the protocol, for counters and status
  task automatic read_reg(string check, logic [15:0] addr, output logic [31:0] value);
    byte unsigned q[$], payload[$];
    bit got;
    op_t ops[$];
    ops = {rd(addr)};
    request_frame(q, 16'hBEEF, ops, dut.mac, ETHERTYPE, 0);
    send_bytes(q);
    take_reply(check, got, payload);
    value = '0;
    if (!got) fail(check, $sformatf("no reply to a read of %04x", addr));
    else value = {payload[12], payload[13], payload[14], payload[15]};
  endtask

  task automatic write_reg(string check, logic [15:0] addr, logic [31:0] value);
    op_t ops[$];
    ops = {wr(addr, value)};
    transact(check, 16'h0001, ops, ops);
  endtask

  // TESTS
  task automatic test_basic();
    op_t ops[$], expect_ops[$];
    logic [31:0] scratch = plant == "same_frame" ? 32'h0 : 32'h1234_5678;
    ops = {rd(REG_ID), rd(REG_VERSION), wr(REG_SCRATCH, 32'h1234_5678), rd(REG_SCRATCH),
           rd(16'h7000), wr(REG_ID, 32'h0), rd(REG_MAC_LOW), make_op(8'h09, 8'h00, 16'h0, 32'h0)};
    expect_ops = {rd(REG_ID, plant == "reply" ? ID_VALUE ^ 1 : ID_VALUE), rd(REG_VERSION, VERSION_VALUE),
                  wr(REG_SCRATCH, 32'h1234_5678), rd(REG_SCRATCH, scratch),
                  rd(16'h7000, 0, OP_NO_REGISTER), wr(REG_ID, 32'h0, OP_READ_ONLY),
                  rd(REG_MAC_LOW, MAC_RESET[31:0]), make_op(8'h09, OP_BAD_COMMAND, 16'h0, 32'h0)};
    transact(plant == "same_frame" ? "same_frame" : "reply", 16'h1001, ops, expect_ops);
  endtask

  task automatic test_drops();
    byte unsigned q[$];
    op_t ops[$];
    logic [31:0] fcs_count, foreign_count;
    ops = {wr(REG_SCRATCH, 32'hDEAD_0001)};

    request_frame(q, 16'h2001, ops, dut.mac, ETHERTYPE, plant != "fcs");
    expect_silence("fcs", q);
    request_frame(q, 16'h2002, ops, dut.mac, plant == "ethertype" ? ETHERTYPE : 16'h0800, 0);
    expect_silence("ethertype", q);
    request_frame(q, 16'h2003, ops, 48'h02AF_5658_0002, ETHERTYPE, 0);
    expect_silence("address", q);

    read_reg("fcs", ETH_COUNT_BASE + ETH_RX_FCS, fcs_count);
    if (fcs_count != 1) fail("fcs", $sformatf("FCS error count %0d, expected 1", fcs_count));
    read_reg("ethertype", ETH_COUNT_BASE + ETH_RX_FOREIGN, foreign_count);
    if (foreign_count != 2) fail("ethertype", $sformatf("foreign frame count %0d, expected 2", foreign_count));
    ops = {rd(REG_SCRATCH, 32'h1234_5678)};
    transact("fcs", 16'h2004, {rd(REG_SCRATCH)}, ops);
  endtask

  // Runt, oversized and RX_ER frames are dropped and counted as format errors
  task automatic test_format();
    byte unsigned q[$];
    logic [31:0]  fcs, count;
    op_t ops[$];
    ops = {wr(REG_SCRATCH, 32'hDEAD_0002)};

    request_frame(q, 16'h2101, ops, dut.mac, ETHERTYPE, 0);
    q = q[0:58];
    fcs = fcs_of(q);
    for (int i = 0; i < 4; i++) q.push_back(fcs[8*i +: 8]);
    expect_silence("format", q);

    request_frame(q, 16'h2102, ops, dut.mac, ETHERTYPE, 0);
    q = q[0:59];
    while (q.size() < (plant == "format" ? MAX_FRAME : MAX_FRAME + 1)) q.push_back(8'd0);
    fcs = fcs_of(q);
    for (int i = 0; i < 4; i++) q.push_back(fcs[8*i +: 8]);
    expect_silence("format", q);

    request_frame(q, 16'h2103, ops, dut.mac, ETHERTYPE, 0);
    send_bytes(q, 20);
    for (int t = 0; t < 3000 && replies.size() == 0; t++) @(posedge eth_tx_clk);
    if (replies.size() != 0) fail("format", "a frame with RX_ER was answered");

    read_reg("format", ETH_COUNT_BASE + ETH_RX_FORMAT, count);
    if (count != 3) fail("format", $sformatf("format error count %0d, expected 3", count));
    transact("format", 16'h2104, {rd(REG_SCRATCH)}, {rd(REG_SCRATCH, 32'h1234_5678)});
  endtask

  // MDIO write and read: the frame bits at MDC rising edges and the read data. The PHY side is
  // a pull-up, so a read returns all ones.
  logic [63:0] mdio_bits;
  int          mdio_count = 0;

  always @(posedge mdc) begin
    mdio_bits <= {mdio_bits[62:0], mdio_enable ? mdio_out : 1'b1};
    mdio_count++;
  end

  task automatic test_mdio();
    logic [31:0] command = {2'b01, 5'd3, 5'd9, 4'd0, 16'hA5C3};
    logic [63:0] expected = {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'hA5C3};
    logic [31:0] value;
    if (plant == "mdio") expected[20] = ~expected[20];
    mdio_count = 0;
    write_reg("mdio", REG_MDIO_COMMAND, command);
    for (int t = 0; t < 200000 && mdio_count < 64; t++) @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    if (mdio_count != 64) fail("mdio", $sformatf("%0d MDC cycles for a write, expected 64", mdio_count));
    else if (mdio_bits != expected) fail("mdio", $sformatf("write frame %016x, expected %016x", mdio_bits, expected));
    read_reg("mdio", REG_MDIO_STATUS, value);
    if (value[31]) fail("mdio", "busy after the write frame");

    mdio_count = 0;
    write_reg("mdio", REG_MDIO_COMMAND, {2'b10, 5'd3, 5'd2, 4'd1, 16'h0});
    for (int t = 0; t < 200000 && mdio_count < 64; t++) @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    if (mdio_bits[63:18] != {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd3, 5'd2})
      fail("mdio", $sformatf("read frame %016x", mdio_bits));
    read_reg("mdio", REG_MDIO_STATUS, value);
    if (value != 32'h0000_FFFF) fail("mdio", $sformatf("MDIO status %08x after a read, expected 0000ffff", value));
  endtask

  // Headers the engine must refuse: a wrong version, and more operations than the frame holds.
  // A 64-byte frame holds 23 payload words, so four operations fit and five do not.
  function automatic void patch_frame(ref byte unsigned q[$], input int offset, input byte unsigned value);
    logic [31:0] fcs;
    q = q[0:q.size() - 5];
    q[offset] = value;
    fcs = fcs_of(q);
    for (int i = 0; i < 4; i++) q.push_back(fcs[8*i +: 8]);
  endfunction

  task automatic test_malformed();
    byte unsigned q[$], payload[$];
    logic [31:0]  count;
    bit           got;
    op_t ops[$];
    ops = {rd(REG_SCRATCH)};

    request_frame(q, 16'h2201, ops, dut.mac, ETHERTYPE, 0);
    patch_frame(q, 14, 8'h02);
    expect_silence("malformed", q);

    request_frame(q, 16'h2202, ops, dut.mac, ETHERTYPE, 0);
    patch_frame(q, 19, plant == "malformed" ? 8'd4 : 8'd5);
    expect_silence("malformed", q);

    request_frame(q, 16'h2203, ops, dut.mac, ETHERTYPE, 0);
    patch_frame(q, 19, 8'd4);
    send_bytes(q);
    take_reply("malformed", got, payload);
    if (!got) fail("malformed", "no reply to four operations in a 64-byte frame");
    else if (payload.size() < 40 || payload[9] != OP_OK || payload[17] != OP_BAD_COMMAND)
      fail("malformed", "reply to four operations in a 64-byte frame");

    read_reg("malformed", ETH_COUNT_BASE + ETH_MALFORMED, count);
    if (count != 2) fail("malformed", $sformatf("malformed count %0d, expected 2", count));
  endtask

  task automatic test_repeat();
    op_t ops[$], expect_ops[$];
    ops = {wr(REG_SCRATCH, 32'h5555_AAAA), rd(REG_SCRATCH), wr(REG_SPY_EVENT, 32'h42), rd(REG_SPY_EVENT)};
    expect_ops = {wr(REG_SCRATCH, 32'h5555_AAAA), rd(REG_SCRATCH, 32'h5555_AAAA),
                  wr(REG_SPY_EVENT, 32'h42), rd(REG_SPY_EVENT, 32'h42)};
    transact("repeat", 16'h3001, ops, expect_ops);
    if (plant == "repeat") expect_ops[1].data = 32'h0;
    transact("repeat", 16'h3001, ops, expect_ops);
  endtask

  task automatic test_commit();
    op_t ops[$], expect_ops[$];
    logic [15:0] cut = 16'd700;
    // Staging writes and the commit in one frame, in that order, then the active set read back
    ops = {wr(PARAM_BASE + 16'd8, 32'(cut)), wr(PARAM_BASE + 16'd9, 32'd21)};
    if (plant != "commit") ops.push_back(wr(PARAM_BASE + 16'd15, 32'd1));
    ops.push_back(rd(PARAM_BASE + 16'd24));
    ops.push_back(rd(PARAM_BASE + 16'd25));
    expect_ops = ops;
    expect_ops[expect_ops.size() - 2].data = 32'(cut);
    expect_ops[expect_ops.size() - 1].data = 32'd21;
    transact("commit", 16'h4001, ops, expect_ops);
    if (params.cut != lane_fmt_pkg::CUT_W'(cut) || params.seed_threshold != 16'd21)
      fail("commit", $sformatf("param_regs active cut %0d threshold %0d after commit", params.cut, params.seed_threshold));

    // Resolution table: a read command and the holding register through the window
    ops = {wr(RESTABLE_BASE + 16'hA, 32'h0000_0400 | 32'd5), rd(RESTABLE_BASE + 16'hB)};
    expect_ops = {ops[0], rd(RESTABLE_BASE + 16'hB, 32'd1)};
    transact("commit", 16'h4002, ops, expect_ops);
  endtask

  task automatic test_ecc();
    logic [31:0] value;
    logic [8:0]  first_id = 9'(5 * 16 + 2);
    logic [8:0]  second_id = 9'(7 * 16 + 3);

    // Two sources report in the same clock, then one source twice in a row
    @(negedge core_clk);
    ecc_double[5] = plant != "ecc";
    ecc_single[5] = plant == "ecc";
    ecc_ram[5] = 4'd2;  ecc_addr[5] = 12'h123;
    ecc_double[7] = 1;  ecc_ram[7] = 4'd3;  ecc_addr[7] = 12'h456;
    @(negedge core_clk);
    ecc_double = '0;
    ecc_single = '0;
    repeat (4) @(negedge core_clk);

    read_reg("ecc", REG_ECC_DOUBLE, value);
    if (value != 2) fail("ecc", $sformatf("double error count %0d, expected 2", value));
    read_reg("ecc", ECC_LOG_BASE, value);
    if (value != {1'b1, 3'd0, 3'd0, first_id, 4'd0, 12'h123})
      fail("ecc", $sformatf("log entry 0 is %08x", value));
    read_reg("ecc", ECC_LOG_BASE + 1, value);
    if (value != {1'b1, 3'd0, 3'd0, second_id, 4'd0, 12'h456})
      fail("ecc", $sformatf("log entry 1 is %08x", value));
  endtask

  task automatic test_spy();
    logic [31:0]  value;
    logic [127:0] track = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
    logic [63:0]  words [5];
    op_t ops[$], expect_ops[$];

    write_reg("spy", REG_SPY_MODE, 32'd0);
    write_reg("spy", REG_SPY_EVENT, 32'h0042);
    write_reg("spy", REG_SPY_RUN, 32'd1);

    // The capture is armed once the input buffer is cleared
    value = '0;
    for (int poll = 0; poll < 8 && !value[3]; poll++) read_reg("spy", REG_SPY_STATUS, value);
    if (!value[3]) fail("spy", $sformatf("not armed after a change of SPY_RUN, status %08x", value));

    // Three events open, the middle one is selected, and both groups deliver in the same clock
    for (int e = 0; e < 3; e++) begin
      @(negedge core_clk);
      spy_open_valid = 1;
      spy_open_evt = 16'h0041 + 16'(e);
      @(negedge core_clk);
      spy_open_valid = 0;
      @(negedge core_clk);
      spy_trk_valid = 2'b11;
      spy_trk_evt = {16'h0041 + 16'(e), 16'h0041 + 16'(e)};
      spy_trk_index = {8'd77, 8'd5};
      spy_trk_word = {~track ^ 128'(e), track ^ 128'(e)};
      @(negedge core_clk);
      spy_trk_valid = 2'b00;
    end

    // One vertex packet of each event on the output
    for (int e = 0; e < 3; e++) begin
      words[0] = {8'hFB, 8'h01, 16'h0041 + 16'(e), 32'h0100_0000};
      words[1] = 64'h1111_2222_3333_4444 + 64'(e);
      words[2] = 64'h5555_6666_7777_8888;
      words[3] = 64'h9999_AAAA_BBBB_CCCC;
      words[4] = 64'h1234_5678_FDFD_FDFD;
      for (int w = 0; w < 5; w++) begin
        @(negedge core_clk);
        spy_out_valid = 1;
        spy_out_kind = w == 0 ? 2'd1 : w == 4 ? 2'd2 : 2'd0;
        spy_out_word = words[w];
      end
      @(negedge core_clk);
      spy_out_valid = 0;
    end
    repeat (4) @(negedge core_clk);

    ops = {rd(SPY_IN_BASE + 16'd5 * 8), rd(SPY_IN_BASE + 16'd5 * 8 + 3), rd(SPY_IN_BASE + 16'd5 * 8 + 4),
           rd(SPY_IN_BASE + 16'd77 * 8 + 1), rd(SPY_OUT_BASE), rd(SPY_OUT_BASE + 3), rd(SPY_OUT_BASE + 9),
           rd(REG_SPY_STATUS), rd(REG_SPY_REGION), wr(SPY_OUT_BASE, 32'h0)};
    track = track ^ 128'd1;
    expect_ops = {rd(SPY_IN_BASE + 16'd5 * 8, track[127:96]), rd(SPY_IN_BASE + 16'd5 * 8 + 3, track[31:0]),
                  rd(SPY_IN_BASE + 16'd5 * 8 + 4, 32'd1), rd(SPY_IN_BASE + 16'd77 * 8 + 1, ~track[95:64]),
                  rd(SPY_OUT_BASE, {8'hFB, 8'h01, 16'h0042}), rd(SPY_OUT_BASE + 3, 32'h3333_4445),
                  rd(SPY_OUT_BASE + 9, 32'hFDFD_FDFD),
                  rd(REG_SPY_STATUS, {5'd0, 11'd5, 4'd0, 4'd1, 2'd0, 1'b0, 1'b0, 1'b1, 3'd1}),
                  rd(REG_SPY_REGION, {15'd0, 1'b1, 16'h0042}), wr(SPY_OUT_BASE, 32'h0, OP_READ_ONLY)};
    if (plant == "spy") expect_ops[1].data ^= 32'h100;
    transact("spy", 16'h5001, ops, expect_ops);

    // A double error planted in the captured track is logged against the input spy
    dut.u_spy.u_input.flip_bit(10'd5, 8'd3);
    dut.u_spy.u_input.flip_bit(10'd5, 8'd60);
    read_reg("spy", SPY_IN_BASE + 16'd5 * 8, value);
    read_reg("spy", ECC_LOG_BASE + 2, value);
    if (value[24:16] != 9'((HOST_ECC_SOURCE + 1) * 16) || value[11:0] != 12'd5)
      fail("spy", $sformatf("log entry of the spy RAM double error is %08x", value));
  endtask

  // Writes to the read-only registers of the parameter and table windows, and the staging
  // register beside them
  task automatic test_read_only();
    op_t ops[$], expect_ops[$];
    string check = "read_only";
    ops = {wr(PARAM_BASE + 16'h10, 32'h0000_0055), wr(PARAM_BASE + 16'h1E, 32'h0000_0055),
           wr(RESTABLE_BASE + 16'hB, 32'h0000_0003), wr(PARAM_BASE + 16'h1F, 32'h0000_0001),
           rd(PARAM_BASE + 16'h10), rd(PARAM_BASE + 16'h1E), rd(RESTABLE_BASE + 16'hB),
           wr(PARAM_BASE + 16'h0E, 32'h0000_0123), rd(PARAM_BASE + 16'h0E)};
    expect_ops = {wr(PARAM_BASE + 16'h10, 32'h0000_0055, OP_READ_ONLY),
                  wr(PARAM_BASE + 16'h1E, 32'h0000_0055, OP_READ_ONLY),
                  wr(RESTABLE_BASE + 16'hB, 32'h0000_0003, OP_READ_ONLY),
                  wr(PARAM_BASE + 16'h1F, 32'h0000_0001, OP_READ_ONLY),
                  rd(PARAM_BASE + 16'h10, 32'd200), rd(PARAM_BASE + 16'h1E, 32'd288),
                  rd(RESTABLE_BASE + 16'hB, 32'd1),
                  wr(PARAM_BASE + 16'h0E, 32'h0000_0123), rd(PARAM_BASE + 16'h0E, 32'h0000_0123)};
    if (plant == "read_only") expect_ops[0].status = OP_OK;
    transact(check, 16'h6001, ops, expect_ops);
    if (params.open_state.x != 800 || incomplete_time != 16'd288)
      fail(check, "active parameters changed by a write to the active set");
  endtask

  // Ethernet reset alone: counters and the error log of the register file must not move for
  // it. The crossings' toggles meet the two resets at opposite values, and the frame buffer has
  // logged one double error before them.
  task automatic read_eth_counts(string check, output logic [31:0] good, output logic [31:0] replies,
                                 output logic [31:0] doubles);
    byte unsigned q[$], payload[$];
    bit got;
    op_t ops[$];
    ops = {rd(ETH_COUNT_BASE + ETH_RX_GOOD), rd(ETH_COUNT_BASE + ETH_REPLIES), rd(REG_ECC_DOUBLE)};
    request_frame(q, 16'h7000, ops, dut.mac, ETHERTYPE, 0);
    send_bytes(q);
    take_reply(check, got, payload);
    good = '0;
    replies = '0;
    doubles = '0;
    if (!got) fail(check, "no reply to the counter read");
    else begin
      good    = {payload[12], payload[13], payload[14], payload[15]};
      replies = {payload[20], payload[21], payload[22], payload[23]};
      doubles = {payload[28], payload[29], payload[30], payload[31]};
    end
  endtask

  // The Ethernet domains are reset by the register file's request, as at the top level
  task automatic eth_reset_by_register(string check, logic [15:0] request);
    time start;
    write_reg(check, REG_RESET_PULSE, 32'(request));
    start = $time;
    while (!eth_reset && $time - start < 1ms) @(posedge core_clk);
    if (!eth_reset) begin
      fail(check, "no Ethernet reset after RESET_PULSE");
      return;
    end
    eth_tx_rst = 1;
    eth_rx_rst = 1;
    while (eth_reset) @(posedge core_clk);
    fork
      begin repeat (2) @(posedge eth_tx_clk); eth_tx_rst = 0; end
      begin repeat (2) @(posedge eth_rx_clk); eth_rx_rst = 0; end
    join
    repeat (20) @(posedge eth_tx_clk);
  endtask

  // Two bits flipped in the data word of a read while the engine waits for the frame end, so
  // its fetch finds one double error and the store rewrites the word
  task automatic frame_buffer_error(string check);
    byte unsigned q[$], payload[$];
    bit got;
    op_t ops[$];
    ops = {rd(REG_SCRATCH)};
    request_frame(q, 16'h7100, ops, dut.mac, ETHERTYPE, 0);
    fork
      send_bytes(q);
      begin
        while (!(dut.buf_en && dut.buf_addr == BUF_AW'(12))) @(posedge eth_rx_clk);
        dut.u_engine.u_buffer.u_array.flip_bit(BUF_AW'(6), 5'd1);
        dut.u_engine.u_buffer.u_array.flip_bit(BUF_AW'(6), 5'd9);
      end
    join
    take_reply(check, got, payload);
    if (!got) fail(check, "no reply to the read with a frame-buffer error");
    else if (payload[9] != OP_ECC) fail(check, $sformatf("status %02x for a read with a frame-buffer error", payload[9]));
  endtask

  task automatic test_eth_reset();
    string       check = "eth_reset";
    logic [31:0] good [3], replies [3], doubles [3];
    logic [31:0] last_entry, log_before, log_after;
    logic [31:0] upsets_before [2], upsets_after [2];
    int          first = plant == "eth_reset" ? 5 : 4;

    // The spy entry spoiled by the spy check is repaired, or its scrubber logs it on every sweep
    dut.u_spy.u_input.flip_bit(10'd5, 8'd3);
    dut.u_spy.u_input.flip_bit(10'd5, 8'd60);
    repeat (8000) @(posedge core_clk);

    // One upset in each Ethernet unit, counted as units 14 and 15
    dut.u_rx.u_state.flip_bit(0, 0);
    dut.u_engine.u_state.flip_bit(1, 0);
    repeat (20) @(posedge core_clk);
    read_reg(check, TMR_COUNT_BASE + 16'd14, upsets_before[0]);
    read_reg(check, TMR_COUNT_BASE + 16'd15, upsets_before[1]);
    if (upsets_before[0] != 1 || upsets_before[1] != 1)
      fail(check, $sformatf("disagreement counts %0d and %0d after one upset each", upsets_before[0], upsets_before[1]));

    frame_buffer_error(check);
    read_eth_counts(check, good[0], replies[0], doubles[0]);
    read_reg(check, ECC_LOG_BASE + 16'((doubles[0] - 1) % 16), last_entry);
    if (last_entry[24:16] != 9'(HOST_ECC_SOURCE * 16) || last_entry[11:0] != 12'd6)
      fail(check, $sformatf("log entry %08x for the frame-buffer error", last_entry));
    read_reg(check, ECC_LOG_BASE + 16'(doubles[0] % 16), log_before);
    eth_reset_by_register(check, 16'h0001);
    read_eth_counts(check, good[1], replies[1], doubles[1]);
    write_reg(check, REG_SCRATCH, 32'h0BAD_F00D);
    eth_reset_by_register(check, 16'h0101);
    read_eth_counts(check, good[2], replies[2], doubles[2]);
    read_reg(check, ECC_LOG_BASE + 16'(doubles[0] % 16), log_after);
    read_reg(check, TMR_COUNT_BASE + 16'd14, upsets_after[0]);
    read_reg(check, TMR_COUNT_BASE + 16'd15, upsets_after[1]);
    if (upsets_after != upsets_before)
      fail(check, $sformatf("disagreement counts %0d and %0d after the Ethernet resets, %0d and %0d before",
                            upsets_after[0], upsets_after[1], upsets_before[0], upsets_before[1]));
    $display("eth_reset: RX_GOOD %0d %0d %0d, REPLIES %0d %0d %0d, ECC_DOUBLE %0d %0d %0d", good[0], good[1],
             good[2], replies[0], replies[1], replies[2], doubles[0], doubles[1], doubles[2]);
    // Four and three requests from one counter read to the next: RX_GOOD takes the later read
    // itself, REPLIES the reply to the earlier one
    if (good[1] - good[0] != 32'(first) || good[2] - good[1] != 32'd3)
      fail(check, $sformatf("RX_GOOD moved by %0d and %0d, expected %0d and 3", good[1] - good[0], good[2] - good[1],
                            first));
    if (replies[1] - replies[0] != 32'(first) || replies[2] - replies[1] != 32'd3)
      fail(check, $sformatf("REPLIES moved by %0d and %0d, expected %0d and 3", replies[1] - replies[0],
                            replies[2] - replies[1], first));
    if (doubles[1] != doubles[0] || doubles[2] != doubles[0])
      fail(check, $sformatf("ECC_DOUBLE moved from %0d to %0d and %0d over Ethernet resets", doubles[0],
                            doubles[1], doubles[2]));
    if (log_after != log_before) fail(check, $sformatf("log entry %08x written over Ethernet resets", log_after));
  endtask

  // PHY_CONTROL bit 0: the reply leaves first, the PHY reset ends by itself after its length,
  // and requests are answered again afterwards
  localparam int PHY_DELAY  = 65536;
  localparam int PHY_LENGTH = 1048576;

  task automatic test_phy();
    string       check = "phy";
    logic [31:0] value;
    time         written, start, stop;
    longint      clocks;
    longint      want = plant == "phy" ? PHY_LENGTH / 16 : PHY_LENGTH;
    write_reg(check, REG_PHY_CONTROL, 32'd1);
    written = $time;
    read_reg(check, REG_PHY_CONTROL, value);
    if (value != 32'd1) fail(check, $sformatf("PHY_CONTROL reads %08x while the reset is pending", value));
    write_reg(check, REG_PHY_CONTROL, 32'd0);

    while (!phy_reset && $time - written < 2ms) @(posedge core_clk);
    start = $time;
    if (start - written < PHY_DELAY * 9ns || start - written > PHY_DELAY * 11ns)
      fail(check, $sformatf("PHY reset started %0t after the reply to its write", start - written));
    clocks = 0;
    while (phy_reset && clocks < want + 1000) begin
      @(posedge core_clk);
      clocks++;
    end
    stop = $time;
    if (phy_reset) fail(check, $sformatf("PHY still in reset %0d core clocks after it started", clocks));
    else if (clocks < want || clocks > want + 2)
      fail(check, $sformatf("PHY reset of %0d core clocks, expected %0d", clocks, want));
    $display("phy: reset from %0t to %0t after the write, %0d core clocks", start - written, stop - written, clocks);

    read_reg(check, REG_PHY_CONTROL, value);
    if (value != 32'd0) fail(check, $sformatf("PHY_CONTROL reads %08x after the reset", value));
    transact(check, 16'h8001, {rd(REG_ID)}, {rd(REG_ID, ID_VALUE)});
    if (phy_reset) fail(check, "PHY reset started again");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    foreach (lane_status[i]) lane_status[i] = '{locked: 1'b1, trained: i[0], tap: 7'(i), code_errors: 16'(i),
                                                crc_errors: 16'(2 * i), dropped: 16'(3 * i), lane_errors: 0};
    if (fcs_of({8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) != 32'hCBF4_3926)
      fail("reply", "testbench CRC-32 check value");

    repeat (20) @(posedge core_clk);
    regs_rst = 0;
    eth_tx_rst = 0;
    eth_rx_rst = 0;
    wait (table_loaded);
    repeat (20) @(posedge core_clk);

    test_basic();
    test_drops();
    test_format();
    test_malformed();
    test_repeat();
    test_commit();
    test_ecc();
    test_spy();
    test_mdio();
    test_read_only();

    // Long runs, left out of the planted runs of the other checks
    if (plant inside {"", "eth_reset"}) test_eth_reset();
    if (plant inside {"", "phy"}) test_phy();

    $display("simulated %0t", $time);
    if (errors == 0) $display("PASS host_tb");
    else $display("host_tb: %0d failures", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout: testbench did not finish");
    $finish;
  end

endmodule

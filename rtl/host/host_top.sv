// Host side: Ethernet MAC, register protocol, register file, spy buffers and upset counters.
module host_top
  import host_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                                   eth_rx_clk,
  input  logic [2:0]                             eth_rx_rst_copy,
  input  logic                                   eth_rx_rst,
  input  logic                                   eth_tx_clk,
  input  logic [2:0]                             eth_tx_rst_copy,
  input  logic                                   eth_tx_rst,
  input  logic                                   core_clk,
  input  logic [2:0]                             regs_rst_copy,     // power-up and full reset only
  input  logic                                   regs_rst,

  // RGMII BYTE STREAMS
  input  logic [7:0]                             rx_data,
  input  logic                                   rx_dv,
  input  logic                                   rx_er,
  output logic [7:0]                             tx_data,
  output logic                                   tx_en,
  output logic                                   tx_er,

  // PHY MANAGEMENT
  output logic                                   mdc,
  output logic                                   mdio_out,
  output logic                                   mdio_enable,
  input  logic                                   mdio_in,
  output logic                                   phy_reset,

  // PARAMETER SET AND RESOLUTION TABLE, core_clk
  output logic                                   par_valid,
  input  logic                                   par_ready,
  output logic                                   par_we,
  output logic [4:0]                             par_addr,
  output logic [31:0]                            par_wdata,
  input  logic [31:0]                            par_rdata,
  input  logic                                   par_rvalid,
  input  logic                                   par_read_only,
  output logic                                   res_valid,
  input  logic                                   res_ready,
  output logic                                   res_we,
  output logic [3:0]                             res_addr,
  output logic [31:0]                            res_wdata,
  input  logic [31:0]                            res_rdata,
  input  logic                                   res_rvalid,
  input  logic                                   res_read_only,

  // SPY TAPS, core_clk
  input  logic                                   spy_open_valid,
  input  logic [15:0]                            spy_open_evt,
  input  logic [1:0]                             spy_trk_valid,
  input  logic [1:0][15:0]                       spy_trk_evt,
  input  logic [1:0][7:0]                        spy_trk_index,
  input  logic [1:0][127:0]                      spy_trk_word,
  input  logic                                   spy_out_valid,
  input  logic [1:0]                             spy_out_kind,
  input  logic [63:0]                            spy_out_word,

  // COUNTER AND ECC REPORTS, core_clk
  input  logic [EVENT_COUNTERS-1:0]              event_pulse,
  input  logic [TMR_EXTERNAL-1:0]                tmr_mismatch,
  input  logic [ECC_SOURCES-1:0]                 ecc_single,
  input  logic [ECC_SOURCES-1:0]                 ecc_double,
  input  logic [ECC_SOURCES-1:0][3:0]            ecc_ram,
  input  logic [ECC_SOURCES-1:0][ECC_ADDR_W-1:0] ecc_addr,

  // STATUS AND RESET REQUESTS, core_clk
  input  logic [2:0]                             pll_locked,
  input  logic [1:0]                             group_up,
  input  lane_status_t [15:0]                    lane_status,
  input  logic [5:0]                             domain_reset,
  output logic [4:0]                             reset_hold,
  output logic                                   eth_reset,
  output logic                                   full_reset
);

  // BOARD ADDRESS
  logic [47:0] mac;
  logic [47:0] mac_rx;
  logic [47:0] mac_tx;

  // Bits are synchronized alone, so a frame that meets a change of address may be filtered wrongly once
  sync_bit #(.WIDTH(48), .RESET_VALUE(64'(MAC_RESET))) u_mac_rx (.clk(eth_rx_clk), .rst(eth_rx_rst), .d(mac), .q(mac_rx));
  sync_bit #(.WIDTH(48), .RESET_VALUE(64'(MAC_RESET))) u_mac_tx (.clk(eth_tx_clk), .rst(eth_tx_rst), .d(mac), .q(mac_tx));

  // RECEIVE MAC
  logic              buf_en;
  logic [BUF_AW-1:0] buf_addr;
  logic [15:0]       buf_wdata;
  logic              frame_valid;
  logic              frame_ready;
  logic [47:0]       frame_source;
  logic [BUF_AW-1:0] frame_words;
  logic [4:0]        rx_pulse;
  logic              rx_mismatch;

  eth_rx u_rx (
    .clk          (eth_rx_clk),
    .rst_copy     (eth_rx_rst_copy),
    .rst          (eth_rx_rst),
    .rx_data, .rx_dv, .rx_er,
    .mac          (mac_rx),
    .buf_en, .buf_addr, .buf_wdata,
    .frame_valid, .frame_ready, .frame_source, .frame_words,
    .count_pulse  (rx_pulse),
    .mismatch     (rx_mismatch)
  );

  // PROTOCOL ENGINE AND TRANSMIT MAC
  logic              acc_valid_tx, acc_ready_tx;
  access_t           acc_tx;
  logic              ans_valid_tx;
  answer_t           ans_tx;
  logic              tx_start, tx_done;
  logic [47:0]       tx_destination;
  logic [BUF_AW-1:0] tx_words;
  logic              tx_rd_en;
  logic [BUF_AW-1:0] tx_rd_addr;
  logic [15:0]       tx_rd_data;
  logic              malformed, replied, timed_out;
  logic              buf_double;
  logic [BUF_AW-1:0] buf_double_addr;
  logic              engine_mismatch, tx_mismatch;

  reg_engine u_engine (
    .clk             (eth_tx_clk),
    .rst_copy        (eth_tx_rst_copy),
    .rst             (eth_tx_rst),
    .rx_clk          (eth_rx_clk),
    .rx_rst          (eth_rx_rst),
    .rx_buf_en       (buf_en),
    .rx_buf_addr     (buf_addr),
    .rx_buf_wdata    (buf_wdata),
    .rx_frame_valid  (frame_valid),
    .rx_frame_ready  (frame_ready),
    .rx_frame_source (frame_source),
    .rx_frame_words  (frame_words),
    .acc_valid       (acc_valid_tx),
    .acc_ready       (acc_ready_tx),
    .acc             (acc_tx),
    .ans_valid       (ans_valid_tx),
    .ans             (ans_tx),
    .tx_start, .tx_destination, .tx_words, .tx_done, .tx_rd_en, .tx_rd_addr, .tx_rd_data,
    .malformed, .replied, .timed_out,
    .err_double      (buf_double),
    .err_addr        (buf_double_addr),
    .mismatch        (engine_mismatch)
  );

  eth_tx u_tx (
    .clk         (eth_tx_clk),
    .rst_copy    (eth_tx_rst_copy),
    .rst         (eth_tx_rst),
    .start       (tx_start),
    .destination (tx_destination),
    .source      (mac_tx),
    .words       (tx_words),
    .done        (tx_done),
    .rd_en       (tx_rd_en),
    .rd_addr     (tx_rd_addr),
    .rd_data     (tx_rd_data),
    .tx_data, .tx_en, .tx_er,
    .mismatch    (tx_mismatch)
  );

  // REGISTER ACCESS CROSSINGS
  logic    acc_valid, acc_ready;
  access_t acc;
  logic    ans_valid, ans_ready;
  answer_t ans;
  logic    unused_ans_ready;

  sync_handshake #(.WIDTH($bits(access_t))) u_access (
    .src_clk (eth_tx_clk), .src_rst (eth_tx_rst),
    .src_valid (acc_valid_tx), .src_ready (acc_ready_tx), .src_data (acc_tx),
    .dst_clk (core_clk), .dst_rst (regs_rst),
    .dst_valid (acc_valid), .dst_ready (acc_ready), .dst_data (acc)
  );

  sync_handshake #(.WIDTH($bits(answer_t))) u_answer (
    .src_clk (core_clk), .src_rst (regs_rst),
    .src_valid (ans_valid), .src_ready (ans_ready), .src_data (ans),
    .dst_clk (eth_tx_clk), .dst_rst (eth_tx_rst),
    .dst_valid (ans_valid_tx), .dst_ready (1'b1), .dst_data (ans_tx)
  );

  // ETHERNET COUNTS AND DISAGREEMENTS
  logic [ETH_COUNTERS-1:0] eth_pulse;
  logic [2:0]              host_mismatch;

  for (genvar i = 0; i < 5; i++) begin : g_rx_pulse
    sync_pulse u_pulse (
      .src_clk (eth_rx_clk), .src_pulse (rx_pulse[i]),
      .dst_clk (core_clk), .dst_rst (regs_rst), .dst_pulse (eth_pulse[i])
    );
  end

  logic [2:0] tx_pulse;
  assign tx_pulse = {timed_out, replied, malformed};

  for (genvar i = 0; i < 3; i++) begin : g_tx_pulse
    sync_pulse u_pulse (
      .src_clk (eth_tx_clk), .src_pulse (tx_pulse[i]),
      .dst_clk (core_clk), .dst_rst (regs_rst), .dst_pulse (eth_pulse[5 + i])
    );
  end

  sync_pulse u_rx_mismatch (
    .src_clk (eth_rx_clk), .src_pulse (rx_mismatch),
    .dst_clk (core_clk), .dst_rst (regs_rst), .dst_pulse (host_mismatch[1])
  );

  sync_pulse u_tx_mismatch (
    .src_clk (eth_tx_clk), .src_pulse (engine_mismatch | tx_mismatch),
    .dst_clk (core_clk), .dst_rst (regs_rst), .dst_pulse (host_mismatch[2])
  );

  // ECC REPORTS
  logic              buf_err_valid;
  logic [BUF_AW-1:0] buf_err_addr;
  logic              unused_buf_err_ready;
  logic [1:0]        spy_single;
  logic [1:0]        spy_double;
  logic [1:0][9:0]   spy_err_addr;

  sync_handshake #(.WIDTH(BUF_AW)) u_buffer_error (
    .src_clk (eth_tx_clk), .src_rst (eth_tx_rst),
    .src_valid (buf_double), .src_ready (unused_buf_err_ready), .src_data (buf_double_addr),
    .dst_clk (core_clk), .dst_rst (regs_rst),
    .dst_valid (buf_err_valid), .dst_ready (1'b1), .dst_data (buf_err_addr)
  );

  logic [ECC_SOURCES-1:0]                 all_single;
  logic [ECC_SOURCES-1:0]                 all_double;
  logic [ECC_SOURCES-1:0][3:0]            all_ram;
  logic [ECC_SOURCES-1:0][ECC_ADDR_W-1:0] all_addr;

  always_comb begin
    all_single = ecc_single;
    all_double = ecc_double;
    all_ram    = ecc_ram;
    all_addr   = ecc_addr;
    all_single[HOST_ECC_SOURCE]     = 1'b0;
    all_double[HOST_ECC_SOURCE]     = buf_err_valid;
    all_ram[HOST_ECC_SOURCE]        = '0;
    all_addr[HOST_ECC_SOURCE]       = ECC_ADDR_W'(buf_err_addr);
    for (int i = 0; i < 2; i++) begin
      all_single[HOST_ECC_SOURCE + 1 + i] = spy_single[i];
      all_double[HOST_ECC_SOURCE + 1 + i] = spy_double[i];
      all_ram[HOST_ECC_SOURCE + 1 + i]    = '0;
      all_addr[HOST_ECC_SOURCE + 1 + i]   = ECC_ADDR_W'(spy_err_addr[i]);
    end
  end

  logic [31:0]              ecc_single_count;
  logic [31:0]              ecc_double_count;
  logic [15:0]              ecc_lost_count;
  logic [3:0]               ecc_log_index;
  logic [31:0]              ecc_log_entry;
  logic [2:0]               ecc_clear;

  ecc_monitor u_ecc (
    .clk          (core_clk),
    .rst          (regs_rst),
    .single       (all_single),
    .double       (all_double),
    .ram          (all_ram),
    .addr         (all_addr),
    .clear_single (ecc_clear[0]),
    .clear_double (ecc_clear[1]),
    .clear_lost   (ecc_clear[2]),
    .single_count (ecc_single_count),
    .double_count (ecc_double_count),
    .lost_count   (ecc_lost_count),
    .log_index    (ecc_log_index),
    .log_entry    (ecc_log_entry)
  );

  // SPY BUFFERS
  logic            spy_valid, spy_ready, spy_rvalid;
  logic [13:0]     spy_addr;
  logic [31:0]     spy_rdata;
  logic [15:0]     spy_run, spy_event, spy_prescale;
  logic            spy_mode;
  logic            spy_armed, spy_overrun, spy_truncated;
  logic [2:0]      spy_regions;
  logic [3:0][16:0] spy_region;
  logic [3:0]      spy_tag;
  logic [10:0]     spy_out_words;

  spy u_spy (
    .clk          (core_clk),
    .rst          (regs_rst),
    .run          (spy_run),
    .mode         (spy_mode),
    .event_number (spy_event),
    .prescale     (spy_prescale),
    .open_valid   (spy_open_valid),
    .open_evt     (spy_open_evt),
    .trk_valid    (spy_trk_valid),
    .trk_evt      (spy_trk_evt),
    .trk_index    (spy_trk_index),
    .trk_word     (spy_trk_word),
    .out_valid    (spy_out_valid),
    .out_kind     (spy_out_kind),
    .out_word     (spy_out_word),
    .rd_valid     (spy_valid),
    .rd_ready     (spy_ready),
    .rd_addr      (spy_addr),
    .rd_rvalid    (spy_rvalid),
    .rd_rdata     (spy_rdata),
    .armed        (spy_armed),
    .regions      (spy_regions),
    .region_evt   (spy_region),
    .tag          (spy_tag),
    .overrun      (spy_overrun),
    .truncated    (spy_truncated),
    .out_words    (spy_out_words),
    .err_single   (spy_single),
    .err_double   (spy_double),
    .err_addr     (spy_err_addr)
  );

  // REGISTER FILE
  logic        mdio_start, mdio_busy;
  logic [31:0] mdio_command;
  logic [15:0] mdio_read_data;
  logic [31:0] spy_status;

  assign spy_status = {5'd0, spy_out_words, 4'd0, spy_tag, 2'd0, spy_truncated, spy_overrun, spy_armed, spy_regions};

  host_regs u_regs (
    .clk              (core_clk),
    .rst_copy         (regs_rst_copy),
    .rst              (regs_rst),
    .acc_valid, .acc_ready, .acc, .ans_valid, .ans_ready, .ans,
    .par_valid, .par_ready, .par_we, .par_addr, .par_wdata, .par_rdata, .par_rvalid, .par_read_only,
    .res_valid, .res_ready, .res_we, .res_addr, .res_wdata, .res_rdata, .res_rvalid, .res_read_only,
    .spy_valid, .spy_ready, .spy_addr, .spy_rvalid, .spy_rdata,
    .spy_run, .spy_mode, .spy_event, .spy_prescale, .spy_status,
    .spy_region       (spy_region),
    .event_pulse,
    .eth_pulse,
    .tmr_mismatch     ({host_mismatch, tmr_mismatch}),
    .ecc_single_count, .ecc_double_count, .ecc_lost_count, .ecc_log_index, .ecc_log_entry, .ecc_clear,
    .pll_locked, .group_up, .lane_status, .domain_reset,
    .reset_hold, .eth_reset, .full_reset, .phy_reset, .mac,
    .mdio_start, .mdio_command, .mdio_busy, .mdio_read_data,
    .mismatch         (host_mismatch[0])
  );

  mdio_master u_mdio (
    .clk (core_clk), .rst (regs_rst),
    .start (mdio_start), .command (mdio_command), .busy (mdio_busy), .read_data (mdio_read_data),
    .mdc, .mdio_out, .mdio_enable, .mdio_in
  );

  assign unused_ans_ready = 1'b0;

endmodule

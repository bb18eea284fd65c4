// Both unpack units with the shared resolution table, as the core connects them.
module unpack_pair
  import vtx_pkg::*;
  import restable_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   table_rst,

  input  logic [1:0]             in_valid,
  input  logic [SLOT_W-1:0]      in_slot [2],
  input  logic [TRK_W-1:0]       in_trk [2],
  input  track_word_t            in_word [2],

  output logic [1:0]             out_valid,
  output track_rec_t             out_rec [2],
  output logic [1:0]             out_ecc,

  input  logic [1:0]             g_en,
  input  logic [BIN_W-1:0]       g_addr [2],
  output res_g_t                 g_data [2],
  output logic [1:0]             g_double,

  input  logic                   host_valid,
  output logic                   host_ready,
  input  logic                   host_we,
  input  logic [HOST_ADDR_W-1:0] host_addr,
  input  logic [31:0]            host_wdata,
  output logic [31:0]            host_rdata,
  output logic                   host_rvalid,
  output logic                   loaded
);

  logic [1:0]       v_en;
  logic [BIN_W-1:0] v_addr [2];
  res_v_t           v_data [2];
  logic [1:0]       v_double;

  for (genvar group = 0; group < 2; group++) begin : g_group
    unpack u_unpack (
      .clk        (clk),
      .rst        (rst),
      .in_valid   (in_valid[group]),
      .in_slot    (in_slot[group]),
      .in_trk     (in_trk[group]),
      .in_word    (in_word[group]),
      .tbl_en     (v_en[group]),
      .tbl_addr   (v_addr[group]),
      .tbl_v      (v_data[group]),
      .tbl_double (v_double[group]),
      .out_valid  (out_valid[group]),
      .out_rec    (out_rec[group]),
      .out_ecc    (out_ecc[group])
    );
  end

  /* verilator lint_off PINCONNECTEMPTY */
  restable u_table (
    .clk         (clk),
    .rst         (table_rst),
    .v_en        (v_en),
    .v_addr      (v_addr),
    .v_data      (v_data),
    .v_double    (v_double),
    .g_en        (g_en),
    .g_addr      (g_addr),
    .g_data      (g_data),
    .g_double    (g_double),
    .host_valid  (host_valid),
    .host_ready  (host_ready),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_rdata  (host_rdata),
    .host_rvalid (host_rvalid),
    .host_read_only (),
    .loaded      (loaded),
    .sweep_done  (),
    .err_double  (),
    .err_addr    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

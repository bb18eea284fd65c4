// Track store of every open event, one SECDED block RAM bank per input group.
module track_store
  import vtx_pkg::*;
  import seeding_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // Writes from the unpack units
  input  logic [NUM_GROUPS-1:0]           trk_valid,
  input  track_rec_t                      trk [NUM_GROUPS],
  input  logic [NUM_SLOTS-1:0]            accept,
  output logic                            trk_dropped,

  // Dispatch reads, served first
  input  logic                            disp_en,
  input  logic [SLOT_W-1:0]               disp_slot,
  input  logic [TRK_W-1:0]                disp_trk,
  output logic                            disp_valid,     // two clocks after disp_en
  output lane_fmt_pkg::lane_upd_t         disp_upd,       // cut field zero
  output logic                            disp_bad,       // ECC double error or index out of range

  // Smoother reads
  input  logic [1:0]                      sm_valid,
  output logic [1:0]                      sm_ready,
  input  logic [SLOT_W-1:0]               sm_slot [2],
  input  logic [TRK_W-1:0]                sm_trk [2],
  output logic [1:0]                      sm_rsp_valid,   // two clocks after the transfer
  output track_rec_t                      sm_rsp [2],
  output logic [1:0]                      sm_rsp_bad,

  // Scrubbing
  input  logic                            scrub_en,
  output logic [NUM_GROUPS-1:0]           scrub_sweep_done,
  output logic [NUM_GROUPS-1:0]           err_double,
  output logic [STORE_AW-1:0]             err_addr [NUM_GROUPS]
);

  localparam int DEPTH = NUM_SLOTS * GROUP_TRACKS;

  function automatic logic [STORE_AW-1:0] store_addr(logic [SLOT_W-1:0] slot, logic [6:0] index);
    return STORE_AW'({slot, 6'b0}) + STORE_AW'({slot, 3'b0}) + STORE_AW'(index);
  endfunction

  // The slot, index, z0 and weight are not stored, and the cut is filled at dispatch
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [STORE_W-1:0] pack_record(track_rec_t rec);
    return {rec.upd[lane_fmt_pkg::UPD_W-1:lane_fmt_pkg::CUT_W], rec.qinvpt, rec.phi0, rec.cot, rec.rbin};
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic in_range(logic [SLOT_W-1:0] slot, logic [TRK_W-1:0] track);
    return 32'(slot) < NUM_SLOTS && track < 8'(MAX_TRACKS);
  endfunction

  function automatic logic group_of(logic [TRK_W-1:0] track);
    return track >= 8'(GROUP_TRACKS);
  endfunction

  function automatic logic [6:0] local_of(logic [TRK_W-1:0] track);
    return group_of(track) ? 7'(track - 8'(GROUP_TRACKS)) : 7'(track);
  endfunction

  // WRITES
  logic [NUM_GROUPS-1:0] write;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++)
      write[g] = trk_valid[g] && accept[trk[g].slot] && in_range(trk[g].slot, trk[g].trk) &&
                 group_of(trk[g].trk) == 1'(g);
  end

  assign trk_dropped = (trk_valid & ~write) != '0;

  // READ ARBITRATION
  // Dispatch takes its bank in every clock it asks. A smoother takes a bank that dispatch
  // leaves free, and the two smoothers alternate on a bank they both want.
  logic       turn;
  logic [1:0] sm_grant;
  logic       disp_ok;
  logic [1:0] sm_ok;

  assign disp_ok = in_range(disp_slot, disp_trk);

  always_comb begin
    for (int i = 0; i < 2; i++) sm_ok[i] = in_range(sm_slot[i], sm_trk[i]);
    sm_grant = '0;
    for (int i = 0; i < 2; i++) begin
      logic mine;
      logic other;
      mine = sm_valid[i] && !(disp_en && disp_ok && sm_ok[i] && group_of(disp_trk) == group_of(sm_trk[i]));
      other = sm_valid[1-i] && sm_ok[i] && sm_ok[1-i] && group_of(sm_trk[i]) == group_of(sm_trk[1-i]) &&
              !(disp_en && disp_ok && group_of(disp_trk) == group_of(sm_trk[1-i]));
      sm_grant[i] = mine && !(other && turn != 1'(i));
    end
  end

  assign sm_ready = sm_grant;

  always_ff @(posedge clk) begin
    if (rst) turn <= 1'b0;
    else if (sm_grant == 2'b11 || (sm_grant != '0 && sm_valid == 2'b11)) turn <= ~turn;
  end

  // BANKS
  logic [NUM_GROUPS-1:0]  read;
  logic [STORE_AW-1:0]    read_addr [NUM_GROUPS];
  logic [STORE_W-1:0]     read_data [NUM_GROUPS];
  logic [NUM_GROUPS-1:0]  read_double;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      read[g] = 1'b0;
      read_addr[g] = '0;
      if (disp_en && disp_ok && group_of(disp_trk) == 1'(g)) begin
        read[g] = 1'b1;
        read_addr[g] = store_addr(disp_slot, local_of(disp_trk));
      end else begin
        for (int i = 1; i >= 0; i--)
          if (sm_grant[i] && sm_ok[i] && group_of(sm_trk[i]) == 1'(g)) begin
            read[g] = 1'b1;
            read_addr[g] = store_addr(sm_slot[i], local_of(sm_trk[i]));
          end
      end
    end
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_bank
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    seeding_ram #(.DATA_W(STORE_W), .ADDR_W(STORE_AW), .DEPTH(DEPTH)) u_ram (
      .clk, .rst,
      .w_en(write[g]), .w_addr(store_addr(trk[g].slot, local_of(trk[g].trk))), .w_data(pack_record(trk[g])),
      .r_en(read[g]), .r_addr(read_addr[g]),
      .r_data(read_data[g]), .r_valid(unused_valid), .r_double(read_double[g]),
      .scrub_en, .scrub_sweep_done(scrub_sweep_done[g]),
      .err_double(err_double[g]), .err_addr(err_addr[g])
    );
  end

  // RESPONSES
  // Each requester remembers its bank, index and range check for the two clocks of the read
  typedef struct packed {
    logic              valid;
    logic              ok;
    logic              group;
    logic [SLOT_W-1:0] slot;
    logic [TRK_W-1:0]  trk;
  } request_t;

  request_t [2:0] request;        // dispatch, smoother 0, smoother 1
  request_t [2:0] request_1;
  request_t [2:0] request_2;

  always_comb begin
    request[0] = '{valid: disp_en, ok: disp_ok, group: group_of(disp_trk), slot: disp_slot, trk: disp_trk};
    for (int i = 0; i < 2; i++)
      request[i+1] = '{valid: sm_valid[i] && sm_grant[i], ok: sm_ok[i], group: group_of(sm_trk[i]),
                       slot: sm_slot[i], trk: sm_trk[i]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_1 <= '0;
      request_2 <= '0;
    end else begin
      request_1 <= request;
      request_2 <= request_1;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic track_rec_t unpack_record(logic [STORE_W-1:0] bits, request_t req);
    track_rec_t rec;
    rec = '0;
    rec.slot = req.slot;
    rec.trk = req.trk;
    if (req.ok) begin
      {rec.upd[lane_fmt_pkg::UPD_W-1:lane_fmt_pkg::CUT_W], rec.qinvpt, rec.phi0, rec.cot, rec.rbin} = bits;
    end
    return rec;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off UNUSEDSIGNAL */
  track_rec_t disp_rec;              // dispatch takes the update payload only
  /* verilator lint_on UNUSEDSIGNAL */

  assign disp_rec   = unpack_record(read_data[request_2[0].group], request_2[0]);
  assign disp_valid = request_2[0].valid;
  assign disp_upd   = disp_rec.upd;
  assign disp_bad   = request_2[0].valid && (!request_2[0].ok || read_double[request_2[0].group]);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sm_rsp_valid[i] = request_2[i+1].valid;
      sm_rsp[i] = unpack_record(read_data[request_2[i+1].group], request_2[i+1]);
      sm_rsp_bad[i] = request_2[i+1].valid && (!request_2[i+1].ok || read_double[request_2[i+1].group]);
    end
  end

endmodule

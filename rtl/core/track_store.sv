// Track store of every open event, one SECDED bank per input group and a smoother copy of each.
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

  // Dispatch reads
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

  // Scrubbing, dispatch banks first and then the smoother copies
  input  logic                            scrub_en,
  output logic [2*NUM_GROUPS-1:0]         scrub_sweep_done,
  output logic [2*NUM_GROUPS-1:0]         err_double,
  output logic [STORE_AW-1:0]             err_addr [2*NUM_GROUPS]
);

  localparam int DEPTH = NUM_SLOTS * GROUP_TRACKS;

  function automatic logic [STORE_AW-1:0] store_addr(logic [SLOT_W-1:0] slot, logic [6:0] index);
    return STORE_AW'({slot, 6'b0}) + STORE_AW'({slot, 3'b0}) + STORE_AW'(index);
  endfunction

  // The slot, index, z0 and weight are not stored, and the cut is filled at dispatch
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [UPD_KEEP_W-1:0] dispatch_word(track_rec_t rec);
    return rec.upd[lane_fmt_pkg::UPD_W-1:lane_fmt_pkg::CUT_W];
  endfunction

  function automatic logic [SMOOTH_W-1:0] smoother_word(track_rec_t rec);
    return {rec.upd.m0, rec.upd.m1, rec.upd.sin_phi, rec.upd.cos_phi, rec.upd.cot_cos, rec.upd.cot_sin,
            rec.qinvpt, rec.phi0, rec.cot, rec.rbin};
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
  // Dispatch has the read port of its bank to itself, and the smoothers read the copies. The
  // two smoothers alternate on a copy that both want in the same clock.
  logic       turn;
  logic       clash;
  logic [1:0] sm_grant;
  logic       disp_ok;
  logic [1:0] sm_ok;

  assign disp_ok = in_range(disp_slot, disp_trk);

  always_comb begin
    for (int i = 0; i < 2; i++) sm_ok[i] = in_range(sm_slot[i], sm_trk[i]);
    clash = sm_valid == 2'b11 && sm_ok == 2'b11 && group_of(sm_trk[0]) == group_of(sm_trk[1]);
    for (int i = 0; i < 2; i++) sm_grant[i] = sm_valid[i] && !(clash && turn != 1'(i));
  end

  assign sm_ready = sm_grant;

  always_ff @(posedge clk) begin
    if (rst) turn <= 1'b0;
    else if (clash) turn <= ~turn;
  end

  // BANKS
  logic [NUM_GROUPS-1:0]  disp_read;
  logic [STORE_AW-1:0]    disp_addr [NUM_GROUPS];
  logic [UPD_KEEP_W-1:0]  disp_data [NUM_GROUPS];
  logic [NUM_GROUPS-1:0]  disp_double;
  logic [NUM_GROUPS-1:0]  sm_read;
  logic [STORE_AW-1:0]    sm_addr [NUM_GROUPS];
  logic [SMOOTH_W-1:0]    sm_data [NUM_GROUPS];
  logic [NUM_GROUPS-1:0]  sm_double;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      disp_read[g] = disp_en && disp_ok && group_of(disp_trk) == 1'(g);
      disp_addr[g] = store_addr(disp_slot, local_of(disp_trk));
      sm_read[g] = 1'b0;
      sm_addr[g] = '0;
      for (int i = 1; i >= 0; i--)
        if (sm_grant[i] && sm_ok[i] && group_of(sm_trk[i]) == 1'(g)) begin
          sm_read[g] = 1'b1;
          sm_addr[g] = store_addr(sm_slot[i], local_of(sm_trk[i]));
        end
    end
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_bank
    logic [STORE_AW-1:0] w_addr;

    /* verilator lint_off UNUSEDSIGNAL */
    logic disp_unused_valid;
    logic sm_unused_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    assign w_addr = store_addr(trk[g].slot, local_of(trk[g].trk));

    seeding_ram #(.DATA_W(UPD_KEEP_W), .ADDR_W(STORE_AW), .DEPTH(DEPTH)) u_ram (
      .clk, .rst,
      .w_en(write[g]), .w_addr, .w_data(dispatch_word(trk[g])),
      .r_en(disp_read[g]), .r_addr(disp_addr[g]),
      .r_data(disp_data[g]), .r_valid(disp_unused_valid), .r_double(disp_double[g]),
      .scrub_en, .scrub_sweep_done(scrub_sweep_done[g]),
      .err_double(err_double[g]), .err_addr(err_addr[g])
    );

    seeding_ram #(.DATA_W(SMOOTH_W), .ADDR_W(STORE_AW), .DEPTH(DEPTH)) u_copy (
      .clk, .rst,
      .w_en(write[g]), .w_addr, .w_data(smoother_word(trk[g])),
      .r_en(sm_read[g]), .r_addr(sm_addr[g]),
      .r_data(sm_data[g]), .r_valid(sm_unused_valid), .r_double(sm_double[g]),
      .scrub_en, .scrub_sweep_done(scrub_sweep_done[NUM_GROUPS+g]),
      .err_double(err_double[NUM_GROUPS+g]), .err_addr(err_addr[NUM_GROUPS+g])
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
  function automatic track_rec_t smoother_record(logic [SMOOTH_W-1:0] bits, request_t req);
    track_rec_t rec;
    rec = '0;
    rec.slot = req.slot;
    rec.trk = req.trk;
    if (req.ok) begin
      {rec.upd.m0, rec.upd.m1, rec.upd.sin_phi, rec.upd.cos_phi, rec.upd.cot_cos, rec.upd.cot_sin,
       rec.qinvpt, rec.phi0, rec.cot, rec.rbin} = bits;
    end
    return rec;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    disp_upd = '0;
    if (request_2[0].ok) disp_upd[lane_fmt_pkg::UPD_W-1:lane_fmt_pkg::CUT_W] = disp_data[request_2[0].group];
  end

  assign disp_valid = request_2[0].valid;
  assign disp_bad   = request_2[0].valid && (!request_2[0].ok || disp_double[request_2[0].group]);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sm_rsp_valid[i] = request_2[i+1].valid;
      sm_rsp[i] = smoother_record(sm_data[request_2[i+1].group], request_2[i+1]);
      sm_rsp_bad[i] = request_2[i+1].valid && (!request_2[i+1].ok || sm_double[request_2[i+1].group]);
    end
  end

endmodule

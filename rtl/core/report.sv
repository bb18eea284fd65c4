// Reporting rule: keeps each vertex's accepted tracks and the nearest seed's decisions.
module report
  import vtx_pkg::*;
  import seeding_pkg::vtx_ref_t;
  import lane_queue_pkg::*;
  import report_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Event opening, before its first OPEN is dispatched
  input  logic                              open_valid,
  output logic                              open_ready,
  input  logic [SLOT_W-1:0]                 open_slot,
  input  logic [EVT_W-1:0]                  open_evt,
  input  logic [3:0]                        open_count,
  input  logic [NUM_VERTICES-1:0][5:0]      open_offered,
  input  logic [NUM_VERTICES-1:0]           open_overflow,
  input  logic [EVT_STATUS_W-1:0]           open_status,

  // Deadline and release
  input  logic                              deadline_valid,
  input  logic [SLOT_W-1:0]                 deadline_slot,
  input  logic [EVT_W-1:0]                  deadline_evt,
  input  logic [EVT_STATUS_W-1:0]           deadline_status,
  input  logic                              release_valid,
  input  logic [SLOT_W-1:0]                 release_slot,

  // Lane results from the binder
  input  logic                              res_valid,
  output logic                              res_ready,
  input  lane_tagged_t                      res,

  // Vertex table of the assignment
  output logic                              table_en,
  output logic [SLOT_W-1:0]                 table_slot,
  output logic [TRK_W-1:0]                  table_trk,
  input  logic                              table_valid,
  input  vtx_ref_t                          table_nearest,
  input  vtx_ref_t                          table_second,
  input  logic                              table_double,

  // Ends of fits, to the formatter
  output logic                              end_valid,
  input  logic                              end_ready,
  output vertex_end_t                       end_data,

  // Formatter reads
  output slot_view_t [NUM_SLOTS-1:0]        slot_view,
  input  logic [SLOT_W-1:0]                 info_slot,
  input  logic [VTX_W-1:0]                  info_vtx,
  output vertex_info_t                      info,
  input  logic                              list_en,
  input  logic [LIST_AW-1:0]                list_raddr,
  output list_entry_t                       list_data,       // two clocks after list_en
  output logic                              list_double,
  input  logic                              acc_en,
  input  logic [ACC_AW-1:0]                 acc_raddr,
  output acc_entry_t                        acc_data,        // two clocks after acc_en
  output logic                              acc_double,
  input  logic [SLOT_W-1:0]                 near_slot,
  input  logic [VTX_W-1:0]                  near_vtx,
  output logic [TRK_W-1:0]                  near_bound,      // one past the last nearest-seed offer

  // Status
  output logic                              drop_result,     // result that matched no open vertex
  output logic                              ecc_seen,        // pulse with the slot below
  output logic [SLOT_W-1:0]                 ecc_slot,
  input  logic                              scrub_en,
  output logic [1:0]                        scrub_sweep_done,
  output logic [1:0]                        err_double,
  output logic [LIST_AW-1:0]                err_addr [2]
);

  localparam int STAGES = 3;

  // SLOT STATE
  slot_view_t [NUM_SLOTS-1:0] slots;
  logic [NUM_SLOTS-1:0][3:0]  end_count;

  assign slot_view = slots;

  // OPEN SEQUENCE
  // The vertex counts of a slot are cleared over eight clocks once the result pipeline is empty,
  // and results wait meanwhile, because the count RAM has one write port.
  logic                            opening;
  logic [3:0]                      open_step;
  logic [SLOT_W-1:0]               init_slot;
  logic [NUM_VERTICES-1:0][5:0]    init_offered;
  logic [NUM_VERTICES-1:0]         init_overflow;
  logic                            init_write;
  logic [VTX_W-1:0]                init_vtx;

  assign open_ready = !opening;
  assign init_write = opening && open_step >= 4'(STAGES);
  assign init_vtx   = VTX_W'(open_step - 4'(STAGES));

  always_ff @(posedge clk)
    if (rst) begin
      opening   <= 1'b0;
      open_step <= '0;
    end else if (open_valid && open_ready) begin
      opening   <= 1'b1;
      open_step <= '0;
    end else if (opening) begin
      open_step <= open_step + 1'b1;
      if (open_step == 4'(STAGES + NUM_VERTICES - 1)) opening <= 1'b0;
    end

  always_ff @(posedge clk)
    if (open_valid && open_ready) begin
      init_slot     <= open_slot;
      init_offered  <= open_offered;
      init_overflow <= open_overflow;
    end

  // RESULT TAP
  logic        end_room;
  logic        take;
  lane_res_t   r;
  logic        r_update, r_end;

  assign res_ready = !opening && end_room;
  assign take      = res_valid && res_ready;
  assign r         = res.res;
  assign r_update  = r.kind == RES_UPDATE_DONE;
  assign r_end     = r.kind == RES_CLOSED || r.kind == RES_TIMED_OUT || (r.kind == RES_ABORTED && res.lost);

  assign table_en   = take && r_update;
  assign table_slot = r.slot;
  assign table_trk  = r.trk;

  function automatic logic live(logic active, logic timed_out, logic [3:0] count, logic [VTX_W-1:0] vtx);
    return active && !timed_out && {1'b0, vtx} < count;
  endfunction

  // VERTEX ENDS
  // An end is written to the queue at once but made visible to the formatter only when the
  // updates ahead of it have left the pipeline.
  logic [END_AW:0]   end_wptr;
  logic [END_AW:0]   end_vptr;
  logic [END_AW:0]   end_rptr;
  logic [STAGES-1:0] end_shift;
  logic              end_push;
  vertex_end_t       end_word;
  vertex_end_t       end_mem [1 << END_AW];
  logic [SLOT_W-1:0] r_slot;

  assign r_slot   = (32'(r.slot) < NUM_SLOTS) ? r.slot : '0;
  assign end_push = take && r_end && 32'(r.slot) < NUM_SLOTS && live(slots[r_slot].active, slots[r_slot].timed_out, slots[r_slot].count, r.vtx) &&
                    !slots[r_slot].ended[r.vtx];
  assign end_room = (end_wptr - end_rptr) < (END_AW+1)'((1 << END_AW) - STAGES - 1);

  always_comb begin
    end_word              = '0;
    end_word.slot         = r.slot;
    end_word.gen          = slots[r_slot].gen;
    end_word.vtx          = r.vtx;
    end_word.ok           = r.kind == RES_CLOSED;
    end_word.lane_timeout = r.kind != RES_CLOSED;
    end_word.ecc          = r.ecc;
    end_word.state        = '{x: r.state.x, y: r.state.y, z: r.state.z, cxx: r.state.cxx,
                              cyy: r.state.cyy, czz: r.state.czz, scale_t: r.state.scale_t,
                              scale_z: r.state.scale_z, chi2: r.state.chi2,
                              naccepted: r.state.naccepted};
  end

  always_ff @(posedge clk)
    if (end_push) end_mem[end_wptr[END_AW-1:0]] <= end_word;

  always_ff @(posedge clk)
    if (rst) begin
      end_wptr  <= '0;
      end_vptr  <= '0;
      end_rptr  <= '0;
      end_shift <= '0;
    end else begin
      if (end_push) end_wptr <= end_wptr + 1'b1;
      end_shift <= {end_shift[STAGES-2:0], end_push};
      if (end_shift[STAGES-1]) end_vptr <= end_vptr + 1'b1;
      if (end_valid && end_ready) end_rptr <= end_rptr + 1'b1;
    end

  assign end_valid = end_vptr != end_rptr;
  assign end_data  = end_mem[end_rptr[END_AW-1:0]];

  // SLOT UPDATES
  // Written slot by slot, which gives each field its own enable in synthesis
  always_ff @(posedge clk)
    if (rst) begin
      slots     <= '0;
      end_count <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (end_push && r_slot == SLOT_W'(s)) begin
          for (int v = 0; v < NUM_VERTICES; v++)
            if (r.vtx == VTX_W'(v)) begin
              slots[s].ended[v] <= 1'b1;
              slots[s].ok[v]    <= r.kind == RES_CLOSED;
              slots[s].rank[v]  <= end_count[s][2:0];
            end
          end_count[s] <= end_count[s] + 1'b1;
        end

        // An event aborted before dispatch took its lists is opened here with no vertices, so
        // that the formatter sends its flagged trailer and releases the slot as for any other
        if (deadline_valid && deadline_slot == SLOT_W'(s)) begin
          slots[s].timed_out <= 1'b1;
          if (!slots[s].active) begin
            slots[s].active   <= 1'b1;
            slots[s].gen      <= slots[s].gen + 1'b1;
            slots[s].evt      <= deadline_evt;
            slots[s].count    <= '0;
            slots[s].status   <= deadline_status;
            slots[s].overflow <= 1'b0;
            slots[s].ended    <= '0;
            slots[s].ok       <= '0;
            slots[s].rank     <= '0;
            end_count[s]      <= '0;
          end
        end

        if (release_valid && release_slot == SLOT_W'(s)) slots[s].active <= 1'b0;

        // A deadline in the clock of the open still counts
        if (open_valid && open_ready && open_slot == SLOT_W'(s)) begin
          slots[s].active    <= 1'b1;
          slots[s].timed_out <= deadline_valid && deadline_slot == SLOT_W'(s);
          slots[s].gen       <= slots[s].gen + 1'b1;
          slots[s].evt       <= open_evt;
          slots[s].count     <= (open_count > 4'(NUM_VERTICES)) ? 4'(NUM_VERTICES) : open_count;
          slots[s].status    <= open_status;
          slots[s].overflow  <= |open_overflow;
          slots[s].ended     <= '0;
          slots[s].ok        <= '0;
          slots[s].rank      <= '0;
          end_count[s]       <= '0;
        end
      end
    end

  // UPDATE PIPELINE
  typedef struct packed {
    logic              valid;
    logic [SLOT_W-1:0] slot;
    logic [VTX_W-1:0]  vtx;
    logic [TRK_W-1:0]  trk;
    logic              accepted;
    logic              ecc;
  } update_t;

  update_t [STAGES-1:0] pipe;

  always_ff @(posedge clk)
    if (rst) pipe <= '0;
    else begin
      pipe[0] <= '{valid: take && r_update && 32'(r.slot) < NUM_SLOTS && live(slots[r_slot].active, slots[r_slot].timed_out, slots[r_slot].count, r.vtx),
                   slot: r.slot, vtx: r.vtx, trk: r.trk, accepted: r.accepted, ecc: r.ecc};
      for (int i = 1; i < STAGES; i++) pipe[i] <= pipe[i-1];
    end

  // ROLE OF THE TRACK
  update_t          u;
  logic             u_live;
  logic             is_near, is_second;
  logic             append;
  vertex_info_t     u_info;
  vertex_info_t     info_mem [NUM_SLOTS * NUM_VERTICES];
  logic [5:0]       u_index;

  function automatic logic [5:0] info_index(logic [SLOT_W-1:0] slot, logic [VTX_W-1:0] vtx);
    return 6'({slot, vtx});
  endfunction

  assign u         = pipe[1];
  assign u_live    = u.valid && table_valid &&
                     live(slots[u.slot].active, slots[u.slot].timed_out, slots[u.slot].count, u.vtx);
  assign is_near   = table_nearest[3] && table_nearest[2:0] == u.vtx;
  assign is_second = !is_near && table_second[3] && table_second[2:0] == u.vtx;
  assign u_info    = info_mem[info_index(u.slot, u.vtx)];
  assign append    = u_live && u.accepted && (is_near || is_second) &&
                     32'(u_info.near_count) + 32'(u_info.second_count) < MAX_CANDIDATE;
  assign u_index   = is_near ? u_info.near_count : 6'(6'd63 - u_info.second_count);

  // COUNTS
  logic         info_we;
  logic [5:0]   info_waddr;
  vertex_info_t info_wdata;

  always_comb begin
    info_we    = 1'b0;
    info_waddr = info_index(u.slot, u.vtx);
    info_wdata = u_info;
    if (init_write) begin
      info_we    = 1'b1;
      info_waddr = info_index(init_slot, init_vtx);
      info_wdata = '{near_count: '0, second_count: '0, offered: init_offered[init_vtx],
                     overflow: init_overflow[init_vtx]};
    end else if (append) begin
      info_we = 1'b1;
      if (is_near) info_wdata.near_count = u_info.near_count + 1'b1;
      else info_wdata.second_count = u_info.second_count + 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (info_we) info_mem[info_waddr] <= info_wdata;

  assign info = info_mem[info_index(info_slot, info_vtx)];

  // NEAREST-SEED BOUND
  // A vertex is offered its nearest-seed tracks first and in track order, so a nearest-seed
  // track below the bound of an ended fit was offered and has an acceptance entry of this
  // event. One above it was never offered (candidate overflow) and keeps an older entry.
  logic             near_write;
  logic             bound_we;
  logic [5:0]       bound_waddr;
  logic [TRK_W-1:0] bound_wdata;
  logic [TRK_W-1:0] bound_mem [NUM_SLOTS * NUM_VERTICES];

  assign near_write  = u_live && is_near && 32'(u.trk) < MAX_TRACKS;
  assign bound_we    = init_write || near_write;
  assign bound_waddr = init_write ? info_index(init_slot, init_vtx) : info_index(u.slot, u.vtx);
  assign bound_wdata = init_write ? '0 : u.trk + 1'b1;

  always_ff @(posedge clk)
    if (bound_we) bound_mem[bound_waddr] <= bound_wdata;

  assign near_bound = bound_mem[info_index(near_slot, near_vtx)];

  // LIST AND ACCEPTANCE RAMS
  logic list_valid, acc_valid;

  seeding_ram #(.DATA_W($bits(list_entry_t)), .ADDR_W(LIST_AW), .DEPTH(LIST_DEPTH)) u_list (
    .clk, .rst,
    .w_en     (append),
    .w_addr   (list_addr(u.slot, u.vtx, u_index)),
    .w_data   (list_entry_t'({u.trk, table_nearest[2:0]})),
    .r_en     (list_en),
    .r_addr   (list_raddr),
    .r_data   (list_data),
    .r_valid  (list_valid),
    .r_double (list_double),
    .scrub_en,
    .scrub_sweep_done (scrub_sweep_done[0]),
    .err_double       (err_double[0]),
    .err_addr         (err_addr[0])
  );

  logic [ACC_AW-1:0] acc_err_addr;

  seeding_ram #(.DATA_W($bits(acc_entry_t)), .ADDR_W(ACC_AW), .DEPTH(ACC_DEPTH)) u_acc (
    .clk, .rst,
    .w_en     (near_write),
    .w_addr   (acc_addr(u.slot, u.trk)),
    .w_data   (acc_entry_t'(u.accepted)),
    .r_en     (acc_en),
    .r_addr   (acc_raddr),
    .r_data   (acc_data),
    .r_valid  (acc_valid),
    .r_double (acc_double),
    .scrub_en,
    .scrub_sweep_done (scrub_sweep_done[1]),
    .err_double       (err_double[1]),
    .err_addr         (acc_err_addr)
  );

  assign err_addr[1] = LIST_AW'(acc_err_addr);

  // STATUS
  always_ff @(posedge clk)
    if (rst) begin
      drop_result <= 1'b0;
      ecc_seen    <= 1'b0;
      ecc_slot    <= '0;
    end else begin
      drop_result <= (take && !r_update && !end_push && r.kind != RES_ABORTED) ||
                     (u.valid && !(u_live && (is_near || is_second)));
      ecc_seen    <= u.valid && (u.ecc || table_double);
      ecc_slot    <= u.slot;
    end

  logic unused;
  assign unused = ^{pipe[STAGES-1], res.lane, r.ctx, r.gen, r.chi2_inc, r.state.cxy, r.state.cxz,
                    r.state.cyz, list_valid, acc_valid};

endmodule

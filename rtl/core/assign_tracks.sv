// Assignment of tracks to their nearest and second seeds, four tracks a clock.
module assign_tracks
  import vtx_pkg::*;
  import seeding_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // z0 of each track, from the unpack units
  input  logic [NUM_GROUPS-1:0]           trk_valid,
  input  track_rec_t                      trk [NUM_GROUPS],
  input  logic [NUM_SLOTS-1:0]            accept,
  output logic                            trk_dropped,

  // Seeds
  input  logic                            seeds_valid,
  output logic                            seeds_ready,
  input  logic [SLOT_W-1:0]               seeds_slot,
  input  logic [3:0]                      seeds_count,
  input  logic [NUM_VERTICES-1:0][7:0]    seeds_bin,
  input  logic [15:0]                     near_window,
  input  logic [15:0]                     second_window,
  input  logic [NUM_SLOTS-1:0]            cancel,

  // Candidate lists of one event
  output logic                            result_valid,
  input  logic                            result_ready,
  output assign_result_t                  result,
  output logic                            result_double,  // ECC double error in a z0 read

  // Successors of a track, for the dispatcher, one port per group
  input  logic [NUM_GROUPS-1:0]           next_en,
  input  logic [SLOT_W-1:0]               next_slot [NUM_GROUPS],
  input  logic [TRK_W-1:0]                next_trk [NUM_GROUPS],
  output logic [1:0][STEPS-1:0][TRK_W-1:0] next_trk_out [NUM_GROUPS],  // nearest, second
  output logic [NUM_GROUPS-1:0]           next_double,

  // Vertex table, for the smoothers and the formatter
  input  logic                            table_en,
  input  logic [SLOT_W-1:0]               table_slot,
  input  logic [TRK_W-1:0]                table_trk,
  output logic                            table_valid,     // two clocks after table_en
  output vtx_ref_t                        table_nearest,
  output vtx_ref_t                        table_second,
  output logic                            table_double,

  // Clearing before reuse
  input  logic [NUM_SLOTS-1:0]                   clear_request,
  output logic [NUM_SLOTS-1:0]            clear_pending,

  // Scrubbing
  input  logic                            scrub_en,
  output logic [7:0]                      scrub_sweep_done,
  output logic [7:0]                      err_double,
  output logic [PAIR_AW-1:0]              err_addr [8]
);

  localparam int Z0_W   = 17;                   // present, z0
  localparam int LINK_W = 2 * STEPS * TRK_W;    // successors in both lists
  localparam int DEPTH  = NUM_SLOTS * PAIRS;

  typedef logic [1:0][STEPS-1:0][TRK_W-1:0] links_t;
  typedef logic [NUM_VERTICES-1:0][STEPS-1:0][TRK_W-1:0] heads_t;

  function automatic logic [PAIR_AW-1:0] pair_addr(logic [SLOT_W-1:0] slot, logic [5:0] pair);
    return PAIR_AW'({slot, 5'b0}) + PAIR_AW'({slot, 2'b0}) + PAIR_AW'(pair);
  endfunction

  // Local index and group of a track, with its range check
  function automatic logic [7:0] local_of(logic [TRK_W-1:0] track);
    return (track >= 8'(GROUP_TRACKS)) ? 8'(track - 8'(GROUP_TRACKS)) : track;
  endfunction

  // CLEAR SWEEP
  logic [NUM_SLOTS-1:0] pending;
  logic                 sweeping;
  logic [SLOT_W-1:0]    sweep_slot;
  logic [5:0]           sweep_pair;
  logic                 sweep_write;
  logic [NUM_GROUPS-1:0] z0_write;

  logic [NUM_SLOTS-1:0] done_mask;

  assign sweep_write = sweeping && z0_write == '0;

  always_comb begin
    done_mask = '0;
    if (sweep_write && sweep_pair == 6'(PAIRS - 1)) done_mask[sweep_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending    <= '0;
      sweeping   <= 1'b0;
      sweep_slot <= '0;
      sweep_pair <= '0;
    end else begin
      if (!sweeping) begin
        for (int s = NUM_SLOTS - 1; s >= 0; s--)
          if (pending[s]) begin
            sweeping   <= 1'b1;
            sweep_slot <= SLOT_W'(s);
            sweep_pair <= '0;
          end
      end else if (sweep_write) begin
        sweep_pair <= sweep_pair + 6'd1;
        if (sweep_pair == 6'(PAIRS - 1)) begin
          sweeping <= 1'b0;
        end
      end

      pending <= (pending & ~done_mask) | clear_request;
    end
  end

  assign clear_pending = pending;

  // Z0 WRITES
  logic [NUM_GROUPS-1:0] z0_drop;
  logic [7:0]            z0_local [NUM_GROUPS];

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      z0_local[g] = local_of(trk[g].trk);
      z0_write[g] = trk_valid[g] && 32'(trk[g].slot) < NUM_SLOTS && accept[trk[g].slot] &&
                    trk[g].trk < 8'(MAX_TRACKS) && (trk[g].trk >= 8'(GROUP_TRACKS)) == (g == 1);
      z0_drop[g] = trk_valid[g] && !z0_write[g];
    end
  end

  assign trk_dropped = |z0_drop;

  // SCAN CONTROL
  // Pairs are scanned from the top down, so every track finds the tracks after it in its
  // lists already at the heads.
  logic                          scanning;
  logic                          holding;
  logic [SLOT_W-1:0]             slot;
  logic [5:0]                    scan_pair;
  logic [3:0]                    count;
  logic [NUM_VERTICES-1:0][15:0] seed_z;
  logic [15:0]                   near_limit;
  logic [15:0]                   second_limit;
  logic                          cancelled;
  logic [4:0]                    stage;          // pipeline valid bits
  logic [5:0]                    stage_pair [1:4];
  logic                          z0_double;

  assign cancelled = (scanning || holding) && cancel[slot];
  assign seeds_ready = !scanning && !holding;

  // Z0 RAMS
  // Four RAMs, by group and by the parity of the local index
  logic [Z0_W-1:0]       z0_read [4];
  logic [3:0]            z0_read_double;

  for (genvar r = 0; r < 4; r++) begin : g_z0
    localparam int GROUP = r / 2;
    localparam int ODD   = r % 2;
    logic mine;
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    assign mine = z0_write[GROUP] && z0_local[GROUP][0] == 1'(ODD);

    seeding_ram #(.DATA_W(Z0_W), .ADDR_W(PAIR_AW), .DEPTH(DEPTH)) u_ram (
      .clk, .rst,
      .w_en(mine | sweep_write),
      .w_addr(mine ? pair_addr(trk[GROUP].slot, z0_local[GROUP][6:1]) : pair_addr(sweep_slot, sweep_pair)),
      .w_data(mine ? {1'b1, trk[GROUP].z0} : '0),
      .r_en(scanning && stage[0]),
      .r_addr(pair_addr(slot, scan_pair)),
      .r_data(z0_read[r]), .r_valid(unused_valid), .r_double(z0_read_double[r]),
      .scrub_en, .scrub_sweep_done(scrub_sweep_done[r]),
      .err_double(err_double[r]), .err_addr(err_addr[r])
    );
  end

  // DISTANCES
  // Tracks in the order hi0, lo0, hi1, lo1 (group 0 then group 1, odd local index first)
  logic [3:0][NUM_VERTICES-1:0][17:0] distance;   // bit 17 set for an absent seed
  logic [3:0]                         present;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [Z0_W-1:0] word;
      word = z0_read[(t / 2) * 2 + (t % 2 == 0 ? 1 : 0)];
      present[t] <= word[16];
      for (int v = 0; v < NUM_VERTICES; v++) begin
        logic signed [16:0] diff;
        diff = 17'(signed'(word[15:0])) - 17'(signed'(seed_z[v]));
        distance[t][v] <= {4'(v) >= count, diff[16] ? 17'(-diff) : 17'(diff)};
      end
    end
  end

  // NEAREST AND SECOND
  // The first two seeds in the order of distance, then vertex index, from a tree of
  // sorted pairs. The left side of every merge has the lower indices.
  typedef struct packed {
    logic [17:0] d;
    logic [2:0]  v;
  } rank_t;

  typedef struct packed {
    rank_t first;
    rank_t second;
  } pair_t;

  function automatic pair_t merge(pair_t a, pair_t b);
    pair_t merged;
    if (a.first.d <= b.first.d) begin
      merged.first = a.first;
      merged.second = (a.second.d <= b.first.d) ? a.second : b.first;
    end else begin
      merged.first = b.first;
      merged.second = (a.first.d <= b.second.d) ? a.first : b.second;
    end
    return merged;
  endfunction

  vtx_ref_t [3:0] nearest;
  vtx_ref_t [3:0] second;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      pair_t level1 [4];
      pair_t level2 [2];
      pair_t top;
      for (int i = 0; i < 4; i++) begin
        pair_t a;
        pair_t b;
        a.first = '{d: distance[t][2*i], v: 3'(2*i)};
        a.second = '{d: '1, v: 3'(2*i)};
        b.first = '{d: distance[t][2*i+1], v: 3'(2*i+1)};
        b.second = '{d: '1, v: 3'(2*i+1)};
        level1[i] = merge(a, b);
      end
      level2[0] = merge(level1[0], level1[1]);
      level2[1] = merge(level1[2], level1[3]);
      top = merge(level2[0], level2[1]);

      nearest[t] <= '0;
      second[t] <= '0;
      if (present[t] && !top.first.d[17] && top.first.d[16:0] <= 17'(near_limit)) begin
        nearest[t] <= {1'b1, top.first.v};
        if (!top.second.d[17] && top.second.d[16:0] <= 17'(second_limit))
          second[t] <= {1'b1, top.second.v};
      end
    end
  end

  // LIST HEADS
  // Each list keeps its next three tracks per group, and a track takes the heads of its
  // lists as its successors before it becomes the new head.
  heads_t [NUM_GROUPS-1:0][1:0] heads;         // group, nearest or second
  logic [NUM_VERTICES-1:0][7:0] near_count;
  logic [NUM_VERTICES-1:0][7:0] second_count;
  links_t [3:0]                 links;
  heads_t [NUM_GROUPS-1:0][1:0] heads_next;

  always_comb begin
    heads_next = heads;
    links = '0;
    for (int t = 0; t < 4; t++) begin
      int g;
      logic [TRK_W-1:0] index;
      g = t / 2;
      index = TRK_W'(g * GROUP_TRACKS) + TRK_W'({stage_pair[4], 1'b0}) + TRK_W'(t % 2 == 0 ? 1 : 0);
      links[t][0] = heads_next[g][0][nearest[t][2:0]];
      links[t][1] = heads_next[g][1][second[t][2:0]];
      if (nearest[t][3])
        heads_next[g][0][nearest[t][2:0]] = {heads_next[g][0][nearest[t][2:0]][STEPS-2:0], index};
      if (second[t][3])
        heads_next[g][1][second[t][2:0]] = {heads_next[g][1][second[t][2:0]][STEPS-2:0], index};
    end
  end

  // Tracks of the pair in stage 4 go to the link and vertex tables
  logic [NUM_GROUPS-1:0][LINK_W*2-1:0] link_word;
  logic [NUM_GROUPS-1:0][15:0]         vertex_word;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      link_word[g] = {links[2*g], links[2*g+1]};            // odd track in the upper half
      vertex_word[g] = {second[2*g], nearest[2*g], second[2*g+1], nearest[2*g+1]};
    end
  end

  // SCAN SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      scanning  <= 1'b0;
      holding   <= 1'b0;
      stage     <= '0;
      slot      <= '0;
      count     <= '0;
      scan_pair <= '0;
      z0_double <= 1'b0;
    end else begin
      stage[4:1] <= stage[3:0];
      stage_pair[1] <= scan_pair;
      stage_pair[2] <= stage_pair[1];
      stage_pair[3] <= stage_pair[2];
      stage_pair[4] <= stage_pair[3];

      if (seeds_valid && seeds_ready) begin
        scanning     <= 1'b1;
        stage[0]     <= 1'b1;
        slot         <= seeds_slot;
        count        <= (seeds_count > 4'd8) ? 4'd8 : seeds_count;
        scan_pair    <= 6'(PAIRS - 1);
        near_limit   <= near_window;
        second_limit <= second_window;
        z0_double    <= 1'b0;
        heads        <= '1;
        near_count   <= '0;
        second_count <= '0;
        for (int v = 0; v < NUM_VERTICES; v++) seed_z[v] <= {seeds_bin[v] ^ 8'h80, 8'h80};
      end

      if (scanning) begin
        if (stage[0]) begin
          if (scan_pair == '0) stage[0] <= 1'b0;
          else scan_pair <= scan_pair - 6'd1;
        end

        if (stage[2] && z0_read_double != '0) z0_double <= 1'b1;

        if (stage[4]) begin
          heads <= heads_next;
          for (int v = 0; v < NUM_VERTICES; v++) begin
            logic [2:0] near_add;
            logic [2:0] second_add;
            near_add = '0;
            second_add = '0;
            for (int t = 0; t < 4; t++) begin
              near_add += 3'(nearest[t] == {1'b1, 3'(v)});
              second_add += 3'(second[t] == {1'b1, 3'(v)});
            end
            near_count[v] <= near_count[v] + 8'(near_add);
            second_count[v] <= second_count[v] + 8'(second_add);
          end
        end

        if (stage == 5'b10000) begin
          scanning <= 1'b0;
          holding  <= 1'b1;
        end
      end

      if (holding && result_ready) holding <= 1'b0;

      if (cancelled) begin
        scanning <= 1'b0;
        holding  <= 1'b0;
        stage    <= '0;
      end
    end
  end

  // RESULT
  always_comb begin
    result.slot = slot;
    result.count = count;
    for (int v = 0; v < NUM_VERTICES; v++) begin
      logic [8:0] total;
      total = 9'(near_count[v]) + 9'(second_count[v]);
      result.offered[v] = (total > 9'(MAX_CANDIDATE)) ? 6'(MAX_CANDIDATE) : 6'(total);
      result.overflow[v] = total > 9'(MAX_CANDIDATE);
      for (int c = 0; c < CHAINS; c++)
        result.head[v][c] = heads[c % 2][c / 2][v];
    end
  end

  assign result_valid = holding && !cancelled;
  assign result_double = z0_double;

  // LINK AND VERTEX TABLES
  logic [1:0]       next_odd [NUM_GROUPS];
  logic [1:0]       table_odd;
  logic             table_group;
  logic [LINK_W*2-1:0] link_read [NUM_GROUPS];
  logic [15:0]      vertex_read [NUM_GROUPS];
  logic [NUM_GROUPS-1:0] vertex_double;
  logic [1:0]       table_stage;
  logic [1:0]       table_range;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_tables
    /* verilator lint_off UNUSEDSIGNAL */ // local indices stay under 72, reads have a fixed latency
    logic [7:0] next_local;
    logic       unused_link_valid;
    logic       unused_vertex_valid;
    logic [7:0] table_local;
    /* verilator lint_on UNUSEDSIGNAL */

    assign next_local = local_of(next_trk[g]);
    assign table_local = local_of(table_trk);

    seeding_ram #(.DATA_W(LINK_W * 2), .ADDR_W(PAIR_AW), .DEPTH(DEPTH)) u_links (
      .clk, .rst,
      .w_en(scanning && stage[4]), .w_addr(pair_addr(slot, stage_pair[4])), .w_data(link_word[g]),
      .r_en(next_en[g]), .r_addr(pair_addr(next_slot[g], next_local[6:1])),
      .r_data(link_read[g]), .r_valid(unused_link_valid), .r_double(next_double[g]),
      .scrub_en, .scrub_sweep_done(scrub_sweep_done[4 + g]),
      .err_double(err_double[4 + g]), .err_addr(err_addr[4 + g])
    );

    seeding_ram #(.DATA_W(16), .ADDR_W(PAIR_AW), .DEPTH(DEPTH)) u_vertices (
      .clk, .rst,
      .w_en(scanning && stage[4]), .w_addr(pair_addr(slot, stage_pair[4])), .w_data(vertex_word[g]),
      .r_en(table_en && table_group == 1'(g)), .r_addr(pair_addr(table_slot, table_local[6:1])),
      .r_data(vertex_read[g]), .r_valid(unused_vertex_valid), .r_double(vertex_double[g]),
      .scrub_en, .scrub_sweep_done(scrub_sweep_done[6 + g]),
      .err_double(err_double[6 + g]), .err_addr(err_addr[6 + g])
    );

    always_ff @(posedge clk) begin
      next_odd[g] <= {next_odd[g][0], next_local[0]};
    end

    assign next_trk_out[g] = next_odd[g][1] ? link_read[g][LINK_W*2-1 -: LINK_W] : link_read[g][LINK_W-1:0];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] table_local_any;       // only its parity is kept
  /* verilator lint_on UNUSEDSIGNAL */

  assign table_group = table_trk >= 8'(GROUP_TRACKS);
  assign table_local_any = local_of(table_trk);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_stage <= '0;
      table_range <= '0;
    end else begin
      table_stage <= {table_stage[0], table_en};
      table_range <= {table_range[0], 32'(table_slot) < NUM_SLOTS && table_trk < 8'(MAX_TRACKS)};
    end
    table_odd <= {table_odd[0], table_local_any[0]};
  end

  logic [1:0] table_from;

  always_ff @(posedge clk) table_from <= {table_from[0], table_group};

  always_comb begin
    logic [15:0] word;
    word = vertex_read[table_from[1]];
    {table_second, table_nearest} = table_odd[1] ? word[15:8] : word[7:0];
    if (!table_range[1]) begin
      table_nearest = '0;
      table_second  = '0;
    end
  end

  assign table_valid  = table_stage[1];
  assign table_double = table_stage[1] && vertex_double[table_from[1]];

endmodule

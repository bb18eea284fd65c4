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
  output link_t [1:0]                     next_trk_out [NUM_GROUPS],  // nearest, second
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
  localparam int LINK_W = 2 * $bits(link_t);    // links in both lists
  localparam int DEPTH  = NUM_SLOTS * PAIRS;

  typedef link_t [1:0] links_t;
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
  logic [NUM_VERTICES-1:0][7:0]  seed_bin;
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
  // A seed sits on a bin centre, so with x = z0 - 128 = 256·X + r the distance to the seed of
  // bin B is |256·(X - B) + r| = 256·a + b. Here a comes from a 9-bit difference of bins, and
  // b is r for a seed below the track and -r mod 256 for one above it. Seeds are ranked on a
  // and on which of the two offsets is larger, which gives the order of distance exactly,
  // ties included. The full distance is formed for the two winners only.
  typedef struct packed {
    logic       absent;
    logic [8:0] coarse;    // a
    logic       larger;    // this side has the larger offset
  } key_t;

  // Tracks in the order hi0, lo0, hi1, lo1 (group 0 then group 1, odd local index first)
  key_t [3:0][NUM_VERTICES-1:0] key;
  logic [3:0][NUM_VERTICES-1:0] above;            // seed above the track
  logic [3:0][7:0]              offset;           // r
  logic [3:0]                   present;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [Z0_W-1:0]   word;
      logic signed [8:0] track_bin;
      logic [7:0]        rest;
      logic              on_centre;
      logic              over;
      logic              under;
      word = z0_read[(t / 2) * 2 + (t % 2 == 0 ? 1 : 0)];
      track_bin = signed'({word[15], word[15:8]}) - 9'(!word[7]);
      rest = {~word[7], word[6:0]};
      on_centre = rest == '0;
      over = rest > 8'd128;
      under = rest != '0 && rest < 8'd128;
      present[t] <= word[16];
      offset[t] <= rest;
      for (int v = 0; v < NUM_VERTICES; v++) begin
        logic signed [8:0] diff;
        logic              negative;
        diff = track_bin - signed'({~seed_bin[v][7], ~seed_bin[v][7], seed_bin[v][6:0]});
        negative = diff[8];
        key[t][v].absent <= 4'(v) >= count;
        key[t][v].coarse <= (diff ^ {9{negative}}) + 9'(negative && on_centre);
        key[t][v].larger <= negative ? under : over;
        above[t][v] <= negative;
      end
    end
  end

  // NEAREST AND SECOND
  // The first two seeds in the order of distance, then vertex index, from a tree of
  // sorted pairs. The left side of every merge has the lower indices.
  typedef struct packed {
    key_t       k;
    logic [2:0] v;
    logic       above;
  } rank_t;

  typedef struct packed {
    rank_t first;
    rank_t second;
  } pair_t;

  function automatic pair_t merge(pair_t a, pair_t b);
    pair_t merged;
    if (a.first.k <= b.first.k) begin
      merged.first = a.first;
      merged.second = (a.second.k <= b.first.k) ? a.second : b.first;
    end else begin
      merged.first = b.first;
      merged.second = (a.first.k <= b.second.k) ? a.first : b.second;
    end
    return merged;
  endfunction

  function automatic logic [16:0] full_distance(logic [8:0] coarse, logic upper, logic [7:0] rest);
    return {coarse, upper ? 8'(-rest) : rest};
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
        a.first = '{k: key[t][2*i], v: 3'(2*i), above: above[t][2*i]};
        a.second = '{k: '1, v: 3'(2*i), above: 1'b0};
        b.first = '{k: key[t][2*i+1], v: 3'(2*i+1), above: above[t][2*i+1]};
        b.second = '{k: '1, v: 3'(2*i+1), above: 1'b0};
        level1[i] = merge(a, b);
      end
      level2[0] = merge(level1[0], level1[1]);
      level2[1] = merge(level1[2], level1[3]);
      top = merge(level2[0], level2[1]);

      nearest[t] <= '0;
      second[t] <= '0;
      if (present[t] && !top.first.k.absent && full_distance(top.first.k.coarse, top.first.above, offset[t]) <= 17'(near_limit)) begin
        nearest[t] <= {1'b1, top.first.v};
        if (!top.second.k.absent && full_distance(top.second.k.coarse, top.second.above, offset[t]) <= 17'(second_limit))
          second[t] <= {1'b1, top.second.v};
      end
    end
  end

  // LIST HEADS
  // Each list keeps its latest three tracks per group and how many it has, up to three. A
  // track takes the third head and the count as its link before it becomes the new head.
  heads_t [NUM_GROUPS-1:0][1:0] heads;         // group, nearest or second
  logic [NUM_GROUPS-1:0][1:0][NUM_VERTICES-1:0][1:0] depth;
  logic [NUM_VERTICES-1:0][7:0] listed;        // nearest and second tracks, at most 144
  links_t [3:0]                 links;
  heads_t [NUM_GROUPS-1:0][1:0] heads_next;
  logic [NUM_GROUPS-1:0][1:0][NUM_VERTICES-1:0][1:0] depth_next;

  function automatic logic [1:0] deeper(logic [1:0] d, logic [1:0] added);
    return (3'(d) + 3'(added) > 3'd3) ? 2'd3 : d + added;
  endfunction

  // Per group and list, the odd track of the pair goes in first and the even one after it.
  // Each head takes at most both, so its next value is one of four shifts.
  always_comb begin
    links = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      logic [TRK_W-1:0] index_hi;
      logic [TRK_W-1:0] index_lo;
      index_lo = TRK_W'(g * GROUP_TRACKS) + TRK_W'({stage_pair[4], 1'b0});
      index_hi = index_lo | TRK_W'(1);
      for (int l = 0; l < 2; l++) begin
        vtx_ref_t ref_hi;
        vtx_ref_t ref_lo;
        ref_hi = (l == 0) ? nearest[2*g] : second[2*g];
        ref_lo = (l == 0) ? nearest[2*g+1] : second[2*g+1];
        links[2*g][l] = '{follow: depth[g][l][ref_hi[2:0]], third: heads[g][l][ref_hi[2:0]][STEPS-1]};
        if (ref_hi[3] && ref_lo == ref_hi)
          links[2*g+1][l] = '{follow: deeper(depth[g][l][ref_hi[2:0]], 2'd1),
                              third: heads[g][l][ref_hi[2:0]][STEPS-2]};
        else
          links[2*g+1][l] = '{follow: depth[g][l][ref_lo[2:0]], third: heads[g][l][ref_lo[2:0]][STEPS-1]};

        for (int v = 0; v < NUM_VERTICES; v++) begin
          logic hit_hi;
          logic hit_lo;
          hit_hi = ref_hi == {1'b1, 3'(v)};
          hit_lo = ref_lo == {1'b1, 3'(v)};
          depth_next[g][l][v] = deeper(depth[g][l][v], 2'(hit_hi) + 2'(hit_lo));
          case ({hit_hi, hit_lo})
            2'b11:   heads_next[g][l][v] = {heads[g][l][v][STEPS-3:0], index_hi, index_lo};
            2'b10:   heads_next[g][l][v] = {heads[g][l][v][STEPS-2:0], index_hi};
            2'b01:   heads_next[g][l][v] = {heads[g][l][v][STEPS-2:0], index_lo};
            default: heads_next[g][l][v] = heads[g][l][v];
          endcase
        end
      end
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
        depth        <= '0;
        listed       <= '0;
        seed_bin     <= seeds_bin;
      end

      if (scanning) begin
        if (stage[0]) begin
          if (scan_pair == '0) stage[0] <= 1'b0;
          else scan_pair <= scan_pair - 6'd1;
        end

        if (stage[2] && z0_read_double != '0) z0_double <= 1'b1;

        if (stage[4]) begin
          heads <= heads_next;
          depth <= depth_next;
          for (int v = 0; v < NUM_VERTICES; v++) begin
            logic [2:0] added;
            added = '0;
            for (int t = 0; t < 4; t++)
              added += 3'(nearest[t] == {1'b1, 3'(v)}) + 3'(second[t] == {1'b1, 3'(v)});
            listed[v] <= listed[v] + 8'(added);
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
      result.offered[v] = (listed[v] > 8'(MAX_CANDIDATE)) ? 6'(MAX_CANDIDATE) : 6'(listed[v]);
      result.overflow[v] = listed[v] > 8'(MAX_CANDIDATE);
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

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

  // Successors of a track, for the dispatcher
  input  logic                            next_en,
  input  logic [SLOT_W-1:0]               next_slot,
  input  logic [1:0]                      next_track,     // group, half
  input  logic [ROW_W-1:0]                next_row,
  output link_t [1:0]                     next_trk_out,   // nearest, second
  output logic                            next_double,

  // Chain heads of one vertex, for the dispatcher
  input  logic                            head_buffer,
  input  logic [VTX_W-1:0]                head_vtx,
  output head_t [CHAINS-1:0]              head,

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
  output logic [ROW_AW-1:0]               err_addr [8]
);

  localparam int Z0_W   = 17;                   // present, z0
  localparam int LINK_W = 8 * $bits(link_t);    // four tracks in both lists
  localparam int DEPTH  = NUM_SLOTS * HALF_TRACKS;

  typedef link_t [1:0] links_t;

  function automatic logic [ROW_AW-1:0] row_addr(logic [SLOT_W-1:0] slot, logic [ROW_W-1:0] row);
    return ROW_AW'({slot, 5'b0}) + ROW_AW'({slot, 2'b0}) + ROW_AW'(row);
  endfunction

  // Local index of a track in its group, and its half and row there
  function automatic logic [6:0] local_of(logic [TRK_W-1:0] track);
    return (track >= 8'(GROUP_TRACKS)) ? 7'(track - 8'(GROUP_TRACKS)) : 7'(track);
  endfunction

  function automatic logic half_of(logic [6:0] index);
    return index >= 7'(HALF_TRACKS);
  endfunction

  function automatic logic [ROW_W-1:0] row_of(logic [6:0] index);
    return half_of(index) ? ROW_W'(index - 7'(HALF_TRACKS)) : ROW_W'(index);
  endfunction

  // CLEAR SWEEP
  logic [NUM_SLOTS-1:0] pending;
  logic                 sweeping;
  logic [SLOT_W-1:0]    sweep_slot;
  logic [ROW_W-1:0]     sweep_row;
  logic                 sweep_write;
  logic [NUM_GROUPS-1:0] z0_write;

  logic [NUM_SLOTS-1:0] done_mask;

  assign sweep_write = sweeping && z0_write == '0;

  always_comb begin
    done_mask = '0;
    if (sweep_write && sweep_row == ROW_W'(HALF_TRACKS - 1)) done_mask[sweep_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending    <= '1;     // tracks of events open at a reset stay behind
      sweeping   <= 1'b0;
      sweep_slot <= '0;
      sweep_row  <= '0;
    end else begin
      if (!sweeping) begin
        for (int s = NUM_SLOTS - 1; s >= 0; s--)
          if (pending[s]) begin
            sweeping   <= 1'b1;
            sweep_slot <= SLOT_W'(s);
            sweep_row  <= '0;
          end
      end else if (sweep_write) begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_row == ROW_W'(HALF_TRACKS - 1)) begin
          sweeping <= 1'b0;
        end
      end

      pending <= (pending & ~done_mask) | clear_request;
    end
  end

  assign clear_pending = pending;

  // Z0 WRITES
  logic [NUM_GROUPS-1:0] z0_drop;
  logic [6:0]            z0_local [NUM_GROUPS];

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
  // Rows are scanned from the top down, so every track finds the tracks after it in its
  // chain already at the heads.
  logic                          scanning;
  logic                          holding;
  logic [SLOT_W-1:0]             slot;
  logic [ROW_W-1:0]              scan_row;
  logic [3:0]                    count;
  logic [15:0]                   near_limit;
  logic [15:0]                   second_limit;
  logic                          cancelled;
  logic [4:0]                    stage;          // pipeline valid bits
  logic [ROW_W-1:0]              stage_row [1:4];
  logic                          z0_double;
  logic                          buffer;         // chain heads written by this scan

  assign cancelled = (scanning || holding) && cancel[slot];
  assign seeds_ready = !scanning && !holding;

  // Z0 RAMS
  // Four RAMs, by group and by half of the local index, so that the four tracks of a row
  // lie in four different chains
  logic [Z0_W-1:0]       z0_read [4];
  logic [3:0]            z0_read_double;

  for (genvar r = 0; r < 4; r++) begin : g_z0
    localparam int GROUP = r / 2;
    localparam int HALF  = r % 2;
    logic mine;
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    assign mine = z0_write[GROUP] && half_of(z0_local[GROUP]) == 1'(HALF);

    seeding_ram #(.DATA_W(Z0_W), .ADDR_W(ROW_AW), .DEPTH(DEPTH)) u_ram (
      .clk, .rst,
      .w_en(mine | sweep_write),
      .w_addr(mine ? row_addr(trk[GROUP].slot, row_of(z0_local[GROUP])) : row_addr(sweep_slot, sweep_row)),
      .w_data(mine ? {1'b1, trk[GROUP].z0} : '0),
      .r_en(scanning && stage[0]),
      .r_addr(row_addr(slot, scan_row)),
      .r_data(z0_read[r]), .r_valid(unused_valid), .r_double(z0_read_double[r]),
      .scrub_en, .scrub_sweep_done(scrub_sweep_done[r]),
      .err_double(err_double[r]), .err_addr(err_addr[r])
    );
  end

  // SEED ORDER
  // The seeds are put in bin order by a 19-comparator merge network, two levels a clock,
  // before the first z0 word is out of its RAM. Absent seeds sort last, and equal bins,
  // which the peak search never gives, are ordered by vertex.
  typedef logic signed [8:0] bin_t;              // bin - 128

  typedef struct packed {
    logic       absent;
    logic [7:0] bin;
    logic [2:0] vtx;
  } seed_t;

  localparam int LEVELS = 6;
  localparam int PAIRS  = 4;
  localparam int NONE   = 15;

  // Comparator pairs of each level, as {low, high} indices, NONE for an unused slot
  localparam logic [LEVELS-1:0][PAIRS-1:0][7:0] NETWORK = {
    {8'h12, 8'h34, 8'h56, 8'hff},
    {8'h24, 8'h35, 8'hff, 8'hff},
    {8'h04, 8'h15, 8'h26, 8'h37},
    {8'h12, 8'h56, 8'hff, 8'hff},
    {8'h02, 8'h13, 8'h46, 8'h57},
    {8'h01, 8'h23, 8'h45, 8'h67}
  };

  function automatic seed_t [NUM_VERTICES-1:0] sort_level(seed_t [NUM_VERTICES-1:0] in, int level);
    seed_t [NUM_VERTICES-1:0] out;
    out = in;
    for (int p = 0; p < PAIRS; p++) begin
      logic [3:0] low;
      logic [3:0] high;
      {low, high} = NETWORK[level][p];
      if (low != 4'(NONE) && in[low] > in[high]) begin
        out[low] = in[high];
        out[high] = in[low];
      end
    end
    return out;
  endfunction

  seed_t [2:0][NUM_VERTICES-1:0] sorting;        // after levels 2, 4 and 6
  seed_t [NUM_VERTICES-1:0]      unsorted;

  always_comb begin
    for (int v = 0; v < NUM_VERTICES; v++)
      unsorted[v] = '{absent: 4'(v) >= seeds_count, bin: seeds_bin[v], vtx: 3'(v)};
  end

  logic [2:0] sort_load;

  assign sort_load[0] = seeds_valid && seeds_ready;

  always_ff @(posedge clk) begin
    sort_load[2:1] <= sort_load[1:0];
    if (sort_load[0]) sorting[0] <= sort_level(sort_level(unsorted, 0), 1);
    if (sort_load[1]) sorting[1] <= sort_level(sort_level(sorting[0], 2), 3);
    if (sort_load[2]) sorting[2] <= sort_level(sort_level(sorting[1], 4), 5);
  end

  function automatic bin_t centred(logic [7:0] bin);
    return signed'({~bin[7], ~bin[7], bin[6:0]});
  endfunction

  // MIDPOINTS
  // The nearest seed of a track lies next to it in bin order, and its second seed is the
  // nearer of the two seeds around the nearest. Both follow from the side of a midpoint
  // between two seeds, for neighbours (gap 1) and for seeds one apart (gap 2). With
  // x = z0 - 128 = 256·X + r, the track lies above the midpoint of bins a and b when
  // 256·(2X - a - b) + 2r > 0. For m = (a + b) >> 1 that is X > m, or X = m with a fine
  // test on r that depends on the parity of a + b and on which seed wins a tie.
  typedef enum logic [1:0] {
    FINE_NEVER,           // even sum, upper seed wins a tie: below only for X < m
    FINE_CENTRE,          // even sum, lower seed wins a tie: r = 0 stays below
    FINE_LOWER,           // odd sum, upper seed wins a tie: r < 128 stays below
    FINE_HALF             // odd sum, lower seed wins a tie: r <= 128 stays below
  } fine_t;

  typedef struct packed {
    logic  present;
    bin_t  middle;        // m
    fine_t fine;
  } midpoint_t;

  function automatic midpoint_t midpoint(logic [7:0] low_bin, logic [2:0] low_vtx, seed_t high);
    logic signed [9:0] sum;
    midpoint_t point;
    sum = 10'(centred(low_bin)) + 10'(centred(high.bin));
    point.present = !high.absent;
    point.middle = sum[9:1];
    point.fine = fine_t'({sum[0], low_vtx < high.vtx});
    return point;
  endfunction

  seed_t [NUM_VERTICES-1:0]     sorted;
  bin_t [NUM_VERTICES-1:0]      sorted_bin;
  logic [NUM_VERTICES-1:0][2:0] sorted_vtx;
  logic [NUM_VERTICES-1:0]      sorted_valid;
  midpoint_t [NUM_VERTICES-2:0] gap1;        // seeds k and k + 1
  midpoint_t [NUM_VERTICES-3:0] gap2;        // seeds k and k + 2

  assign sorted = sorting[2];

  always_comb begin
    for (int k = 0; k < NUM_VERTICES; k++) begin
      sorted_bin[k] = centred(sorted[k].bin);
      sorted_vtx[k] = sorted[k].vtx;
      sorted_valid[k] = !sorted[k].absent;
    end
    for (int k = 0; k < NUM_VERTICES - 1; k++) gap1[k] = midpoint(sorted[k].bin, sorted[k].vtx, sorted[k+1]);
    for (int k = 0; k < NUM_VERTICES - 2; k++) gap2[k] = midpoint(sorted[k].bin, sorted[k].vtx, sorted[k+2]);
  end

  // SIDES
  // The offsets r are put in four classes (r = 0, 0 < r < 128, r = 128, r > 128), and every tie
  // rule passes the classes from its fine code on. A track is then above a midpoint when
  // {X, class} >= {m, fine} in offset binary. An absent midpoint sets the top bit of its key,
  // so that no track is above it.
  typedef logic [11:0] side_key_t;

  function automatic side_key_t midpoint_key(midpoint_t point);
    return {!point.present, ~point.middle[8], point.middle[7:0], point.fine};
  endfunction

  side_key_t [NUM_VERTICES-2:0] gap1_key;
  side_key_t [NUM_VERTICES-3:0] gap2_key;

  always_comb begin
    for (int k = 0; k < NUM_VERTICES - 1; k++) gap1_key[k] = midpoint_key(gap1[k]);
    for (int k = 0; k < NUM_VERTICES - 2; k++) gap2_key[k] = midpoint_key(gap2[k]);
  end

  logic [3:0]                          present;
  bin_t [3:0]                          track_bin;
  logic [3:0][1:0]                     near_edge;     // r <= l, r >= 256 - l
  logic [3:0][1:0]                     second_edge;
  logic [3:0][NUM_VERTICES-2:0]        past1;         // above the gap-1 midpoints
  side_key_t [3:0]                     track_side;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [Z0_W-1:0] word;
      bin_t            bin;
      side_key_t       side;
      logic [7:0]      rest;
      word = z0_read[t];
      bin = signed'({word[15], word[15:8]}) - 9'(!word[7]);
      side = {1'b0, ~bin[8], bin[7:0], !word[7], word[6:0] != '0};
      present[t] <= word[16];
      track_bin[t] <= bin;
      rest = {~word[7], word[6:0]};
      near_edge[t] <= {9'(rest) + 9'(near_limit[7:0]) >= 9'd256, rest <= near_limit[7:0]};
      second_edge[t] <= {9'(rest) + 9'(second_limit[7:0]) >= 9'd256, rest <= second_limit[7:0]};
      track_side[t] <= side;
      for (int k = 0; k < NUM_VERTICES - 1; k++) past1[t][k] <= side >= gap1_key[k];
    end
  end

  // NEAREST AND SECOND
  // The nearest seed in bin order is the count of gap-1 midpoints passed. The windows are
  // tested on the distance |256·c + r| with c = X - B. For c >= 0 and a = c, or c < 0 and
  // a = -c - 1, it is within W = 256·h + l when a < h, or a = h and r <= l (c >= 0) or
  // r >= 256 - l (c < 0).
  function automatic logic in_window(bin_t track, bin_t seed, logic [1:0] edge_ok, logic [7:0] high);
    logic signed [9:0] c;
    logic [8:0]        a;
    c = 10'(track) - 10'(seed);
    a = c[9] ? ~c[8:0] : c[8:0];
    return {a, !edge_ok[c[9]]} < {9'(high), 1'b1};
  endfunction

  vtx_ref_t [3:0] nearest;
  vtx_ref_t [3:0] second;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [NUM_VERTICES-1:0] first_at;
      logic [NUM_VERTICES-1:0] second_at;
      bin_t                    first_bin;
      bin_t                    second_bin;
      logic [2:0]              first_vtx;
      logic [2:0]              second_vtx;
      side_key_t               around;
      logic                    upper;
      for (int k = 0; k < NUM_VERTICES; k++) begin
        logic over_lower;
        logic under_upper;
        over_lower  = (k == 0) || past1[t][k-1];
        under_upper = (k == NUM_VERTICES - 1) || !past1[t][k];
        first_at[k] = sorted_valid[k] && over_lower && under_upper;
      end
      // Only the gap-2 midpoint around the nearest seed decides the second
      around = '0;
      for (int k = 1; k < NUM_VERTICES - 1; k++)
        if (first_at[k]) around |= gap2_key[k-1];
      upper = track_side[t] >= around;
      for (int k = 0; k < NUM_VERTICES; k++) begin
        logic from_above;
        logic from_below;
        from_above = (k < NUM_VERTICES - 1) && first_at[k+1] &&
                     (k + 2 >= NUM_VERTICES || !sorted_valid[k+2] || !upper);
        from_below = (k > 0) && first_at[k-1] && (k < 2 || upper);
        second_at[k] = sorted_valid[k] && (from_above || from_below);
      end
      first_bin = '0;
      second_bin = '0;
      first_vtx = '0;
      second_vtx = '0;
      for (int k = 0; k < NUM_VERTICES; k++) begin
        if (first_at[k]) begin
          first_bin |= sorted_bin[k];
          first_vtx |= sorted_vtx[k];
        end
        if (second_at[k]) begin
          second_bin |= sorted_bin[k];
          second_vtx |= sorted_vtx[k];
        end
      end

      nearest[t] <= '0;
      second[t] <= '0;
      if (present[t] && first_at != '0 && in_window(track_bin[t], first_bin, near_edge[t], near_limit[15:8])) begin
        nearest[t] <= {1'b1, first_vtx};
        if (second_at != '0 && in_window(track_bin[t], second_bin, second_edge[t], second_limit[15:8]))
          second[t] <= {1'b1, second_vtx};
      end
    end
  end

  // CHAIN HEADS
  // A chain is the list, group and half of its tracks, so it takes at most one track a
  // clock. Its latest three rows and how many it holds, up to three, sit in distributed RAM
  // by buffer and vertex, with a second read port for the dispatcher. A track takes the
  // third row and the count as its link before it becomes the new head.
  head_t [CHAINS-1:0]               head_old;
  head_t [CHAINS-1:0]               head_new;
  logic  [CHAINS-1:0]               head_write;
  logic  [CHAINS-1:0][VTX_W-1:0]    head_at;
  logic  [CHAINS-1:0][NUM_VERTICES-1:0] touched;        // written by this scan
  logic  [CHAINS-1:0][NUM_VERTICES-1:0] handed;         // of the result taken last
  links_t [3:0]                     links;

  for (genvar c = 0; c < CHAINS; c++) begin : g_heads
    localparam int TRACK = c % 4;
    localparam int LIST  = c / 4;
    head_t    heads [2 * NUM_VERTICES];
    head_t    scan_read;
    head_t    port_read;
    vtx_ref_t refer;

    assign refer = (LIST == 0) ? nearest[TRACK] : second[TRACK];
    assign head_at[c] = refer[2:0];
    assign head_write[c] = scanning && stage[4] && refer[3];

    always_ff @(posedge clk) begin
      if (head_write[c]) heads[{buffer, head_at[c]}] <= head_new[c];
    end

    assign scan_read = heads[{buffer, head_at[c]}];
    assign port_read = heads[{head_buffer, head_vtx}];

    always_comb begin
      head_old[c] = scan_read;
      if (!touched[c][head_at[c]]) head_old[c].depth = '0;
      head_new[c].depth = head_old[c].depth + 2'(head_old[c].depth != 2'd3);
      head_new[c].row = {head_old[c].row[STEPS-2:0], stage_row[4]};
      links[TRACK][LIST] = '{follow: head_old[c].depth, third: head_old[c].row[STEPS-1]};

      head[c] = port_read;
      if (!handed[c][head_vtx]) head[c].depth = '0;
    end
  end

  // Tracks of the row in stage 4 go to the link and vertex tables, in the order of the z0 RAMs
  logic [3:0][7:0] vertex_word;

  always_comb begin
    for (int t = 0; t < 4; t++) vertex_word[t] = {second[t], nearest[t]};
  end

  // SCAN SEQUENCE
  logic [NUM_VERTICES-1:0][7:0] listed;        // nearest and second tracks, at most 144

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning  <= 1'b0;
      holding   <= 1'b0;
      stage     <= '0;
      slot      <= '0;
      count     <= '0;
      scan_row  <= '0;
      z0_double <= 1'b0;
      buffer    <= 1'b0;
      touched   <= '0;
      handed    <= '0;
    end else begin
      stage[4:1] <= stage[3:0];
      stage_row[1] <= scan_row;
      stage_row[2] <= stage_row[1];
      stage_row[3] <= stage_row[2];
      stage_row[4] <= stage_row[3];

      if (seeds_valid && seeds_ready) begin
        scanning     <= 1'b1;
        stage[0]     <= 1'b1;
        slot         <= seeds_slot;
        count        <= (seeds_count > 4'd8) ? 4'd8 : seeds_count;
        scan_row     <= ROW_W'(HALF_TRACKS - 1);
        near_limit   <= near_window;
        second_limit <= second_window;
        z0_double    <= 1'b0;
        listed       <= '0;
        touched      <= '0;
      end

      if (scanning) begin
        if (stage[0]) begin
          if (scan_row == '0) stage[0] <= 1'b0;
          else scan_row <= scan_row - 1'b1;
        end

        if (stage[2] && z0_read_double != '0) z0_double <= 1'b1;

        if (stage[4]) begin
          for (int c = 0; c < CHAINS; c++)
            if (head_write[c]) touched[c][head_at[c]] <= 1'b1;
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

      // The heads stay with the result, so the next scan takes the other buffer
      if (holding && result_ready) begin
        holding <= 1'b0;
        buffer  <= ~buffer;
        handed  <= touched;
      end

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
    result.buffer = buffer;
    for (int v = 0; v < NUM_VERTICES; v++) begin
      result.offered[v] = (listed[v] > 8'(MAX_CANDIDATE)) ? 6'(MAX_CANDIDATE) : 6'(listed[v]);
      result.overflow[v] = listed[v] > 8'(MAX_CANDIDATE);
    end
  end

  assign result_valid = holding && !cancelled;
  assign result_double = z0_double;

  // LINK AND VERTEX TABLES
  logic [1:0][1:0]       next_from;
  links_t [3:0]          link_read;
  logic [3:0][7:0]       vertex_read;
  logic                  vertex_double;
  logic [6:0]            table_local;
  logic [1:0]            table_stage;
  logic [1:0]            table_range;
  logic [1:0][1:0]       table_from;     // group, half

  assign table_local = local_of(table_trk);

  // One vertex RAM holds the four tracks of a row, as the table port takes one track a
  // clock. RAM number 7 is unused.
  /* verilator lint_off UNUSEDSIGNAL */ // reads have a fixed latency
  logic unused_vertex_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  seeding_ram #(.DATA_W(32), .ADDR_W(ROW_AW), .DEPTH(DEPTH)) u_vertices (
    .clk, .rst,
    .w_en(scanning && stage[4]), .w_addr(row_addr(slot, stage_row[4])), .w_data(vertex_word),
    .r_en(table_en), .r_addr(row_addr(table_slot, row_of(table_local))),
    .r_data(vertex_read), .r_valid(unused_vertex_valid), .r_double(vertex_double),
    .scrub_en, .scrub_sweep_done(scrub_sweep_done[6]),
    .err_double(err_double[6]), .err_addr(err_addr[6])
  );

  assign scrub_sweep_done[7] = 1'b1;
  assign err_double[7] = 1'b0;
  assign err_addr[7] = '0;

  // One links RAM serves both groups, because the dispatcher follows one track a clock. RAM
  // number 5 is unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_link_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  seeding_ram #(.DATA_W(LINK_W), .ADDR_W(ROW_AW), .DEPTH(DEPTH)) u_links (
    .clk, .rst,
    .w_en(scanning && stage[4]), .w_addr(row_addr(slot, stage_row[4])), .w_data(links),
    .r_en(next_en), .r_addr(row_addr(next_slot, next_row)),
    .r_data(link_read), .r_valid(unused_link_valid), .r_double(next_double),
    .scrub_en, .scrub_sweep_done(scrub_sweep_done[4]),
    .err_double(err_double[4]), .err_addr(err_addr[4])
  );

  assign scrub_sweep_done[5] = 1'b1;
  assign err_double[5] = 1'b0;
  assign err_addr[5] = '0;

  always_ff @(posedge clk) next_from <= {next_from[0], next_track};

  assign next_trk_out = link_read[next_from[1]];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_stage <= '0;
      table_range <= '0;
    end else begin
      table_stage <= {table_stage[0], table_en};
      table_range <= {table_range[0], 32'(table_slot) < NUM_SLOTS && table_trk < 8'(MAX_TRACKS)};
    end
    table_from <= {table_from[0], {table_trk >= 8'(GROUP_TRACKS), half_of(table_local)}};
  end

  always_comb begin
    {table_second, table_nearest} = vertex_read[table_from[1]];
    if (!table_range[1]) begin
      table_nearest = '0;
      table_second  = '0;
    end
  end

  assign table_valid  = table_stage[1];
  assign table_double = table_stage[1] && vertex_double;

endmodule

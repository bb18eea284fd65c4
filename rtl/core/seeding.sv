// Peak search of the z0 histogram, giving up to eight seeds of one event.
module seeding
  import vtx_pkg::*;
  import seeding_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,

  // Event to search
  input  logic                                    start_valid,
  output logic                                    start_ready,
  input  logic [SLOT_W-1:0]                       start_slot,
  input  logic [15:0]                             threshold,
  input  logic [NUM_SLOTS-1:0]                    cancel,

  // Histogram reads
  output logic                                    search_en,
  input  logic                                    search_ready,
  output logic [SLOT_W-1:0]                       search_slot,
  output logic [4:0]                              search_word,
  input  logic                                    search_valid,
  input  logic [BINS_PER_WORD-1:0][SUM_BIN_W-1:0] search_bins,
  input  logic                                    search_double,

  // Seeds
  output logic                                    seeds_valid,
  input  logic                                    seeds_ready,
  output logic [SLOT_W-1:0]                       seeds_slot,
  output logic [3:0]                              seeds_count,
  output logic [NUM_VERTICES-1:0][7:0]            seeds_bin,
  output logic                                    seeds_double   // ECC double error in the histogram
);

  localparam int FIFO_DEPTH = 4;

  typedef logic [BINS_PER_WORD-1:0][SUM_BIN_W-1:0] bins_t;

  typedef struct packed {
    logic             valid;
    logic [KEY_W-1:0] key;
    logic [7:0]       bin;
  } entry_t;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    WALK,
    HOLD
  } phase_t;

  phase_t            phase;
  logic [SLOT_W-1:0] slot;
  logic [S_W-1:0]    limit;          // threshold, at least 1
  logic [5:0]        issued;         // words read
  logic [5:0]        evaluated;      // words searched for candidates
  logic [2:0]        inflight;
  logic [1:0]        flush;          // clocks left for reads of a cancelled search
  logic              double_seen;

  logic              cancelled;
  assign cancelled = phase != IDLE && cancel[slot];

  // WORD FIFO
  bins_t             fifo [FIFO_DEPTH];
  logic [1:0]        fifo_head;
  logic [2:0]        fifo_count;
  logic              fifo_pop;
  logic              issue;

  assign issue = phase == SCAN && issued < 6'(HIST_WORDS) &&
                 32'(inflight) + 32'(fifo_count) < FIFO_DEPTH;
  assign search_en   = issue;
  assign search_slot = slot;
  assign search_word = issued[4:0];

  always_ff @(posedge clk) begin
    if (search_valid && phase == SCAN) fifo[2'(fifo_head + 2'(fifo_count))] <= search_bins;
  end

  // CANDIDATES OF ONE WORD
  // A word is searched once the next word is in the FIFO, because the sums of its last
  // bins need the first bins of the next.
  bins_t                         current;
  logic [1:0][SUM_BIN_W-1:0]     previous;     // last two bins of the word before
  logic [BINS_PER_WORD-1:0]      serial_mask;
  logic [BINS_PER_WORD-1:0][KEY_W-1:0] serial_key;
  logic [4:0]                    serial_word;
  logic                          have_current;
  logic                          evaluate;
  logic                          last_word;
  bins_t                         next_word;
  logic [BINS_PER_WORD+3:0][SUM_BIN_W-1:0] h;
  logic [BINS_PER_WORD+1:0][KEY_W-1:0]     k;
  logic [BINS_PER_WORD-1:0]      found;
  logic                          serial_busy;

  assign last_word = evaluated == 6'(HIST_WORDS - 1);
  assign next_word = last_word ? '0 : fifo[fifo_head];
  assign serial_busy = (serial_mask & (serial_mask - 1'b1)) != '0;
  assign evaluate = phase == SCAN && have_current && !serial_busy &&
                    (fifo_count != 0 || last_word) && evaluated < 6'(HIST_WORDS);

  // The pair sums at odd bins serve two 3-bin sums each, so the ten sums take 15 adders
  always_comb begin
    logic [BINS_PER_WORD+2:0][S_W-1:0] pair;
    logic [S_W-1:0]                    s;
    h = {next_word[1:0], current, previous};
    pair = '0;
    for (int j = 1; j < BINS_PER_WORD + 2; j += 2) pair[j] = S_W'(h[j]) + S_W'(h[j+1]);
    for (int i = 0; i < BINS_PER_WORD + 2; i++) begin
      s = (i % 2 == 0) ? S_W'(h[i]) + pair[i+1] : pair[i] + S_W'(h[i+2]);
      k[i] = {s, h[i+1]};
    end
    for (int b = 0; b < BINS_PER_WORD; b++) begin
      logic left;
      logic right;
      left  = (evaluated == 0 && b == 0) || k[b+1] > k[b];
      right = (last_word && b == BINS_PER_WORD - 1) || k[b+1] >= k[b+2];
      found[b] = k[b+1][KEY_W-1 -: S_W] >= limit && left && right;
    end
  end

  // SHORTLIST
  // The top 22 candidates by key hold every seed, because each of the first seven seeds
  // removes at most two candidates. New candidates come in rising bin order, so an equal
  // key goes behind the entries already listed.
  entry_t [SHORTLIST-1:0] list;
  entry_t                 incoming;
  logic [2:0]             pick;

  always_comb begin
    pick = '0;
    for (int b = BINS_PER_WORD - 1; b >= 0; b--) if (serial_mask[b]) pick = 3'(b);
    incoming.valid = serial_mask != '0;
    incoming.key = serial_key[pick];
    incoming.bin = {serial_word, pick};
  end

  function automatic entry_t [SHORTLIST-1:0] insert(entry_t [SHORTLIST-1:0] old, entry_t item);
    entry_t [SHORTLIST-1:0] result;
    logic   [SHORTLIST-1:0] stays;
    for (int i = 0; i < SHORTLIST; i++) stays[i] = old[i].valid && old[i].key >= item.key;
    for (int i = 0; i < SHORTLIST; i++) begin
      if (stays[i]) result[i] = old[i];
      else if (i == 0 || stays[i-1]) result[i] = item;
      else result[i] = old[i-1];
    end
    return result;
  endfunction

  // WALK
  // Entries are taken in list order, two a clock, unless a seed already taken lies
  // within two bins.
  logic [3:0]                     count;
  logic [NUM_VERTICES-1:0][7:0]   chosen;
  logic [3:0]                     walk_pos;    // pair of entries

  function automatic logic near(logic [7:0] a, logic [7:0] b);
    logic [8:0] d;
    d = {1'b0, a} - {1'b0, b};
    return d[8] ? (d >= 9'h1fe) : (d <= 9'd2);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */ // only the bin of the entry is compared
  function automatic logic blocked(entry_t item, logic [NUM_VERTICES-1:0][7:0] seeds,
                                   logic [3:0] taken);
    logic result = 1'b0;
    for (int v = 0; v < NUM_VERTICES; v++)
      if (4'(v) < taken && near(item.bin, seeds[v])) result = 1'b1;
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  entry_t first;
  entry_t second;
  logic   take_first;
  logic   take_second;

  always_comb begin
    first  = list[2 * walk_pos];
    second = list[2 * walk_pos + 1];
    take_first  = first.valid && count < 4'd8 && !blocked(first, chosen, count);
    take_second = second.valid && (count + 4'(take_first)) < 4'd8 &&
                  !blocked(second, chosen, count) &&
                  !(take_first && near(first.bin, second.bin));
  end

  // CONTROL
  assign start_ready = phase == IDLE && flush == '0;
  assign fifo_pop = evaluate && !last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= IDLE;
      slot        <= '0;
      limit       <= '0;
      issued      <= '0;
      evaluated   <= '0;
      inflight    <= '0;
      flush       <= '0;
      fifo_head   <= '0;
      fifo_count  <= '0;
      have_current <= 1'b0;
      serial_mask <= '0;
      list        <= '0;
      count       <= '0;
      walk_pos    <= '0;
      double_seen <= 1'b0;
    end else begin
      if (flush != '0) flush <= flush - 2'd1;

      case (phase)
        IDLE: begin
          if (start_valid && start_ready) begin
            phase        <= SCAN;
            slot         <= start_slot;
            limit        <= (threshold == '0) ? S_W'(1) :
                            (threshold > 16'((1 << S_W) - 1)) ? '1 : S_W'(threshold);
            issued       <= '0;
            evaluated    <= '0;
            inflight     <= '0;
            fifo_head    <= '0;
            fifo_count   <= '0;
            have_current <= 1'b0;
            previous     <= '0;
            serial_mask  <= '0;
            list         <= '0;
            count        <= '0;
            walk_pos     <= '0;
            double_seen  <= 1'b0;
          end
        end

        SCAN: begin
          inflight <= inflight + 3'(issue && search_ready) - 3'(search_valid);
          if (issue && search_ready) issued <= issued + 6'd1;
          if (search_valid && search_double) double_seen <= 1'b1;

          // FIFO occupancy
          fifo_count <= fifo_count + 3'(search_valid) - 3'(fifo_pop || (!have_current && fifo_count != 0));
          if (fifo_pop || (!have_current && fifo_count != 0)) fifo_head <= fifo_head + 2'd1;

          if (!have_current && fifo_count != 0) begin
            current <= fifo[fifo_head];
            have_current <= 1'b1;
          end

          // Serializer, one candidate a clock into the shortlist
          if (incoming.valid) list <= insert(list, incoming);
          if (evaluate) begin
            serial_mask <= found;
            serial_key  <= k[BINS_PER_WORD:1];
            serial_word <= evaluated[4:0];
            evaluated   <= evaluated + 6'd1;
            previous    <= current[BINS_PER_WORD-1 -: 2];
            current     <= next_word;
          end else begin
            serial_mask[pick] <= 1'b0;
          end

          if (evaluated == 6'(HIST_WORDS) && serial_mask == '0) phase <= WALK;
        end

        WALK: begin
          if (take_first)  chosen[count] <= first.bin;
          if (take_second) chosen[count + 4'(take_first)] <= second.bin;
          count <= count + 4'(take_first) + 4'(take_second);
          walk_pos <= walk_pos + 4'd1;
          if (32'(walk_pos) == SHORTLIST / 2 - 1 || !second.valid) phase <= HOLD;
        end

        HOLD: if (seeds_ready) phase <= IDLE;

        default: phase <= IDLE;
      endcase

      if (cancelled) begin
        phase <= IDLE;
        flush <= 2'd3;
      end
    end
  end

  // SEEDS
  assign seeds_valid  = phase == HOLD && !cancelled;
  assign seeds_slot   = slot;
  assign seeds_count  = count;
  assign seeds_bin    = chosen;
  assign seeds_double = double_seen;

endmodule

// pT-weighted z0 histogram of every open event, one block RAM per input group.
module histogram
  import vtx_pkg::*;
  import seeding_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  // Tracks from the unpack units
  input  logic [NUM_GROUPS-1:0]                  trk_valid,
  input  track_rec_t                             trk [NUM_GROUPS],
  input  logic [NUM_SLOTS-1:0]                   accept,       // slots taking tracks
  output logic                                   trk_dropped,

  // Peak search reads
  input  logic                                   search_en,
  output logic                                   search_ready,
  input  logic [SLOT_W-1:0]                      search_slot,
  input  logic [4:0]                             search_word,
  output logic                                   search_valid,
  output logic [BINS_PER_WORD-1:0][SUM_BIN_W-1:0] search_bins,
  output logic                                   search_double,

  // Clearing before reuse
  input  logic [NUM_SLOTS-1:0]                   clear_request,
  output logic [NUM_SLOTS-1:0]                   clear_pending,

  // Scrubbing
  input  logic                                   scrub_en,
  output logic [NUM_GROUPS-1:0]                  scrub_sweep_done,
  output logic [NUM_GROUPS-1:0]                  err_double,
  output logic [HIST_AW-1:0]                     err_addr [NUM_GROUPS]
);

  localparam int WORD_W = BINS_PER_WORD * BIN_W;

  typedef logic [BINS_PER_WORD-1:0][BIN_W-1:0] hist_word_t;

  function automatic logic [HIST_AW-1:0] word_addr(logic [SLOT_W-1:0] slot, logic [4:0] word);
    return {slot, word};
  endfunction

  // CLEAR SWEEP
  logic [NUM_SLOTS-1:0] pending;
  logic                 sweeping;
  logic [SLOT_W-1:0]    sweep_slot;
  logic [4:0]           sweep_word;
  logic                 sweep_write;
  logic [NUM_GROUPS-1:0] fill_write;

  logic [NUM_SLOTS-1:0] done_mask;

  assign sweep_write = sweeping && fill_write == '0;

  always_comb begin
    done_mask = '0;
    if (sweep_write && &sweep_word) done_mask[sweep_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending    <= '1;     // tracks of events open at a reset stay behind
      sweeping   <= 1'b0;
      sweep_slot <= '0;
      sweep_word <= '0;
    end else begin
      if (!sweeping) begin
        for (int s = NUM_SLOTS - 1; s >= 0; s--)
          if (pending[s]) begin
            sweeping   <= 1'b1;
            sweep_slot <= SLOT_W'(s);
            sweep_word <= '0;
          end
      end else if (sweep_write) begin
        sweep_word <= sweep_word + 5'd1;
        if (&sweep_word) begin
          sweeping <= 1'b0;
        end
      end

      pending <= (pending & ~done_mask) | clear_request;
    end
  end

  assign clear_pending = pending;

  // FILL AND SEARCH PORTS
  logic [NUM_GROUPS-1:0] fill_go;
  logic [NUM_GROUPS-1:0] drop;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      fill_go[g] = trk_valid[g] && 32'(trk[g].slot) < NUM_SLOTS && accept[trk[g].slot];
      drop[g] = trk_valid[g] && !fill_go[g];
    end
  end

  assign search_ready = fill_go == '0;
  assign trk_dropped = |drop;

  logic                    search_1;
  logic                    search_2;
  hist_word_t              search_data [NUM_GROUPS];
  logic [NUM_GROUPS-1:0]   search_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_1 <= 1'b0;
      search_2 <= 1'b0;
    end else begin
      search_1 <= search_en && search_ready;
      search_2 <= search_1;
    end
  end

  always_comb begin
    for (int b = 0; b < BINS_PER_WORD; b++)
      search_bins[b] = SUM_BIN_W'(search_data[0][b]) + SUM_BIN_W'(search_data[1][b]);
  end

  assign search_valid = search_2;
  assign search_double = search_2 && search_err != '0;

  // GROUP RAMS
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic [7:0]         bin;
    logic [HIST_AW-1:0] fill_addr;
    logic [2:0]         fill_field;
    logic [3:0]         fill_weight;
    logic               fill_stage;
    hist_word_t         read_word;
    hist_word_t         base;
    hist_word_t         updated;
    logic [HIST_AW-1:0] recent_addr;
    hist_word_t         recent_word;
    logic               recent_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic               r_valid;      // reads have a fixed latency
    /* verilator lint_on UNUSEDSIGNAL */
    logic               r_double;
    logic [WORD_W-1:0]  w_data;
    logic [HIST_AW-1:0] w_addr;

    // z0 >> 8 plus 128
    assign bin = {~trk[g].z0[15], trk[g].z0[14:8]};

    always_ff @(posedge clk) begin
      if (rst) begin
        fill_stage   <= 1'b0;
        recent_valid <= 1'b0;
      end else begin
        fill_stage   <= fill_go[g];
        recent_valid <= fill_stage;
      end
    end

    always_ff @(posedge clk) begin
      fill_addr   <= word_addr(trk[g].slot, bin[7:3]);
      fill_field  <= bin[2:0];
      fill_weight <= trk[g].weight;
      if (fill_stage) begin
        recent_addr <= fill_addr;
        recent_word <= updated;
      end
    end

    // Read-modify-write
    // The word comes straight from the decoder, one clock after its read, and is written back
    // in the same clock. Only a write in the clock of the read can be missing from it, so the
    // write of the clock before is forwarded and no older one. An older one may since have been
    // cleared by a sweep.
    always_comb begin
      base = (recent_valid && recent_addr == fill_addr) ? recent_word : read_word;
      for (int b = 0; b < BINS_PER_WORD; b++)
        updated[b] = base[b] + ((fill_field == 3'(b)) ? BIN_W'(fill_weight) : '0);
    end

    assign fill_write[g] = fill_stage;
    assign w_addr = fill_stage ? fill_addr : word_addr(sweep_slot, sweep_word);
    assign w_data = fill_stage ? WORD_W'(updated) : '0;

    seeding_ram #(.DATA_W(WORD_W), .ADDR_W(HIST_AW), .DEPTH(NUM_SLOTS * HIST_WORDS), .EARLY(1'b1)) u_ram (
      .clk, .rst,
      .w_en(fill_stage | sweep_write), .w_addr, .w_data,
      .r_en(fill_go[g] | (search_en & search_ready)),
      .r_addr(fill_go[g] ? word_addr(trk[g].slot, bin[7:3]) : word_addr(search_slot, search_word)),
      .r_data(read_word), .r_valid, .r_double,
      .scrub_en, .scrub_sweep_done(scrub_sweep_done[g]),
      .err_double(err_double[g]), .err_addr(err_addr[g])
    );

    // The peak search takes its words a clock later, as from a plain read
    always_ff @(posedge clk) begin
      search_data[g] <= read_word;
      search_err[g]  <= r_double;
    end
  end

endmodule

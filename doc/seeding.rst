Seeding, assignment, track store and dispatch
=============================================

The core middle takes the unpacked tracks of each event, fills its z0 histogram and track store while the event arrives, finds up to eight seeds when the event is complete, assigns every track to its nearest and second seeds, and streams the event's OPEN, UPDATE and CLOSE requests into the lane binder. The scheduler keeps the six event slots, the core time and the deadline of every event. Everything runs on ``core_clk``.

``seeding_top`` holds these units.

.. list-table::
   :header-rows: 1

   * - Unit
     - File
     - Job
   * - scheduler
     - ``scheduler.sv``
     - slot life cycle, core time, deadlines, captured parameters
   * - histogram
     - ``histogram.sv``
     - pT-weighted z0 histogram of every open slot
   * - peak search
     - ``seeding.sv``
     - up to eight seeds of one event
   * - assignment
     - ``assign_tracks.sv``
     - nearest and second seed of every track, candidate lists, vertex table
   * - track store
     - ``track_store.sv``
     - ``track_rec_t`` of every (slot, track), dispatch and smoother reads
   * - dispatch
     - ``dispatch.sv``
     - request stream of one event into the binder's ``lane_work_t`` port
   * - block RAM
     - ``seeding_ram.sv``
     - SECDED simple dual-port RAM with its scrubber

An event moves through three stages that each hold one event at a time: peak search, assignment scan and dispatch. A stage hands its result on with a valid and ready pair, so the scan of one event runs while the event before it is dispatched, as the schedule model assumes. The slot number travels with every result, and each stage drops its work at once when the scheduler cancels the slot.

Event slots
-----------

A slot is free, arriving, closing, seeding, fitting or draining. The scheduler keeps all of its control state in one packed struct (``sched_state_t``), and the next state is one function of that state and the inputs (``sched_step``), so the register can be instantiated three times and voted as the lane binder is. The captured parameters are datapath registers outside the struct.

.. list-table::
   :header-rows: 1

   * - State
     - Entered on
     - Left on
   * - free
     - reset, or trailer sent and both clears done
     - ``open_valid`` for the slot
   * - arriving
     - open, with ``evt_params_t`` and the deadline captured
     - ``complete_valid`` for the slot, or 1,024 clocks without it
   * - closing
     - complete, deadline set to the stamp plus the captured deadline
     - 16 clocks later, when the last unpacked track is written
   * - seeding
     - end of closing
     - dispatch takes the event's candidate lists
   * - fitting
     - dispatch start
     - dispatch has written the event's last CLOSE
   * - draining
     - dispatch end, deadline, or an early trailer
     - trailer sent and both clears done, or 8,191 clocks

The scheduler accepts tracks for a slot only while it is arriving or closing (``accept``). The 16-clock closing wait assumes that the unpack units write every track of an event within 16 core clocks of the builder's ``complete``, which holds for their 12-clock pipeline. A track for a slot that does not accept tracks, a slot above 5, or an index outside its group is dropped and ``track_dropped`` pulses.

The core time ``now`` is a free-running 16-bit count of core clocks. The builder stamps the event's last input word in this time, referred back to the pins, and the deadline falls at stamp plus ``deadline_clocks``. Times are compared modulo 2\ :sup:`16`, so the deadline must stay below 32,768 clocks (the default is 864, 9.0 µs). In the first clock with ``now`` at or past the deadline of a slot that is not free or arriving and whose trailer has not been taken, the scheduler pulses ``abort_valid`` with the slot, once per event. When several slots are due, the oldest event number goes first, one slot per clock. The pulse goes to the binder's abort input and to the reporting rule as the time-out, with the event number and status of the slot (``abort_evt``, ``abort_status``). The slot goes to draining, and every stage working on it stops. Dispatch sends nothing of the slot to the binder after the abort clock (see Dispatch).

The reporting rule normally opens an event when dispatch takes its candidate lists. An event aborted before that, while closing or seeding, is opened there by the abort itself, with no vertices and flagged timed out. Every event the scheduler opens therefore leaves exactly one trailer, flagged timed out when it was aborted, and its slot is freed after that trailer. A trailer taken in the clock of the deadline, or before it, was sent unflagged, so that slot is not aborted.

An event that stays arriving for 1,024 clocks takes the current time as its deadline and is aborted in the next clock (``arrive_timeout``). A draining slot whose trailer never comes is freed after 8,191 clocks (``drain_timeout``). An open of a slot that is not free, a complete of a slot that is not arriving, and a trailer of a free or arriving slot are ignored and pulse ``bad_request``.

Entering draining requests the clearing of the slot's histogram and z0 table. The slot is freed only when both clears are done, which takes about 40 clocks in the idle cycles of the write ports.

A reset requests the clearing of all six slots, because the block RAMs keep the counts and z0 words of the events that were open. The sweeps take the lowest slot first, so with no fills competing slot 0 is clear 37 clocks after the reset and all six after 222 clocks (2.3 µs). The builder may open a slot before its clear has ended. Such an event takes no tracks (``accept`` stays low), gets the current time as its deadline at its complete, and leaves flagged timed out. Apart from the scrubbers (``doc/cells.rst``, SECDED RAM), no unit of the seeding block depends on the zeros that the bitstream loads into its block RAMs. The chain links, the vertex table and the track store are read only where the current event of the slot has written them.

``capture_hold`` of ``param_regs`` should be driven by ``open_valid``, because the parameters are captured in the clock of the open.

Histogram
---------

Each group has its own histogram in one SECDED RAM of 8 bins per word (88 data bits), 32 words per slot and 192 words in all. A bin of one group holds at most 72 × 15 = 1,080, so 11 bits are enough, and the two groups are added when the histogram is read. A track's bin is (z0 >> 8) + 128, which is z0 bits 15:8 with bit 15 inverted, and its weight comes from the unpack unit.

Each track is a read-modify-write. The word is read in the clock the track arrives. In the next clock the weight is added to the word as it leaves the SECDED decoder, and the word is written back in that clock. Only a write in the clock of the read can be missing from a word read this way, so the write of the clock before, if there was one, is forwarded into the addition and no older one. The peak search takes its words from a register a clock later, as from a plain two-clock read. Fills can arrive in every clock and always take the read port.

Peak search
-----------

The peak search reads one word of both groups per clock in the clocks without a fill, so it sees 8 bins of the summed histogram per clock. It searches a word for candidates once the first two bins of the next word are in, using the rule and keys of the model (``K = 4096·S + H``, candidate when ``S`` is at least the threshold, ``K(b) > K(b−1)`` and ``K(b) ≥ K(b+1)``). A threshold of 0 is taken as 1.

Candidates go one per clock into a shortlist of the 22 largest keys. Because candidates arrive in rising bin order, a new candidate goes behind the listed entries of equal key, which is the model's lower-bin-first rule. Each chosen seed removes at most two other candidates (two adjacent bins can't both be candidates), so the first eight choices of the model always lie in the top 3·8 − 2 = 22. The list is then walked two entries per clock, and an entry is taken when no seed already taken lies within two bins, until eight are taken.

Measured from the start handshake to ``seeds_valid``, the search took 43 to 46 clocks on the generated full and paired loads, up to 61 clocks on the random load and up to 64 on the crowded load, against the 48-clock budget. The time is 32 words plus about 12 clocks when tracks do not compete for the read port. A word with more than one candidate holds the search for one clock per extra candidate, and each fill during the search delays it by one clock, so the bound is 44 plus the number of candidates beyond one per word plus the fills of other events during the search.

Assignment
----------

The scan reads four tracks per clock from four z0 RAMs, one for each group and each half of the local index (0 to 35 and 36 to 71). A word holds a present bit and z0, at the row of the track in its half. The scan runs from row 35 down to 0, one row of all four RAMs per clock, and ends 41 clocks after the seeds are taken.

The distance of a track to a seed is ``|z0 − z_seed|`` with ``z_seed`` = (b − 128)·256 + 128. The model takes the nearest seed and the second seed in the order of distance, the lower vertex index first on a tie. The track is assigned to the nearest seed when that distance is within the near window, and to the second as well when that distance is within the second window.

The ranking uses the order of the seeds along z. In the three clocks before the first z0 word leaves its RAM, a merge network of 19 comparators sorts the seeds by bin, two levels per clock. In bin order the nearest seed of a track is next to it, and the second seed is the nearer of the two seeds on either side of the nearest. Which of two seeds is nearer follows from the side of their midpoint on which the track lies. With x = z0 − 128 = 256·X + r (0 ≤ r < 256) and the seed bins a and b counted from 128, the track is nearer to the upper seed when 256·(2X − a − b) + 2r > 0. For m = (a + b) >> 1 that is X > m, or X = m together with a test on r. The test depends on the parity of a + b and on which seed wins a tie.

.. list-table::
   :header-rows: 1

   * - a + b
     - Tie goes to
     - Track stays with the lower seed at X = m when
   * - even
     - upper seed
     - never
   * - even
     - lower seed
     - r = 0
   * - odd
     - upper seed
     - r < 128
   * - odd
     - lower seed
     - r ≤ 128

The offsets r are sorted into four classes: r = 0, 0 < r < 128, r = 128 and r > 128. Numbering the rows of the table 0 to 3 from the top, a track at X = m stays with the lower seed when its class is below the row number. The midpoint test is then a single comparison of {X, class} with {m, row} in offset binary, 11 bits wide. An absent seed sets a twelfth bit of the midpoint's key so that no track passes it. Each track is compared with the 7 midpoints of neighbouring seeds, and the count passed gives the nearest seed. In the next clock the midpoint of the two seeds on either side of the nearest is selected and compared, which gives the second. The windows are tested for these two seeds only. With c = X − B for the seed's bin B counted from 128, and a = c for c ≥ 0 or a = −c − 1 for c < 0, the distance |256·c + r| is within W = 256·h + l when a < h, or when a = h and r ≤ l (c ≥ 0) or r ≥ 256 − l (c < 0).

The candidate lists are held as successor chains. A chain holds the tracks of one list (nearest or second), one group and one half, so the four tracks of a row go to four different chains of each list, and a chain takes at most one track per clock. A vertex has eight chains, in offer order: nearest-seed tracks of group 0 half 0, group 0 half 1, group 1 half 0, group 1 half 1, then second-seed tracks in the same order. Since the scan runs downwards, the current heads of a chain are the tracks that follow a new track in it. Each chain keeps its latest three rows and how many tracks it holds, up to three. These heads sit in distributed RAM, one 16-word memory of 20 bits per chain, addressed by buffer and vertex, and each track reads and writes the heads of its two chains in one clock. A track stores, for both of its chains, how many tracks follow it there (up to three) and the row of the third of them, which is all that dispatch needs (see below).

Dispatch reads the heads of one vertex through a second read port of the same memories. The two buffers alternate between events, so the scan of an event writes one buffer while dispatch reads the other. A flag per chain and vertex marks the heads written by the scan, and a copy of the flags is taken when dispatch takes the result. The nearest and second counts of each vertex give the tracks offered (at most 48) and the overflow flag, as in the model.

Vertex table
~~~~~~~~~~~~

The scan also writes the nearest and second vertex of every track, before the 48-candidate limit, as the model's ``nearest`` and ``second`` arrays. One RAM word holds the four tracks of a row. The formatter and the smoothers read the table through one port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Width
     - Meaning
   * - ``table_en``
     - in
     - 1
     - read request, taken in every clock
   * - ``table_slot``, ``table_trk``
     - in
     - 3, 8
     - slot and track index
   * - ``table_valid``
     - out
     - 1
     - data two clocks after ``table_en``
   * - ``table_nearest``, ``table_second``
     - out
     - 4, 4
     - bit 3 set when the track has that vertex, bits 2:0 the vertex index. Zero for an index outside 0 to 143 or a slot above 5
   * - ``table_double``
     - out
     - 1
     - the word had an uncorrectable error

An entry is valid from the end of the slot's scan until the slot is opened again.

Track store
-----------

Each group has a dispatch bank and a smoother copy, both 432 words (6 slots × 72 tracks) and addressed by slot·72 + local index. The unpack unit of the group writes both in the same clock. The dispatch bank holds the update payload without its cut (178 data bits and 9 check bits), and the cut is filled from the event's captured parameters at dispatch. The smoother copy holds the fields that the smoothers use (168 data bits and 9 check bits): m0, m1, sin φ, cos φ, the two cot products, q/pT, φ0, cotθ and the resolution bin. The z0 and weight fields of ``track_rec_t`` are not stored and read back as zero.

Dispatch has the read port of its bank to itself, and the smoothers read the copies. The two smoothers alternate on a copy that both want in the same clock. Each RAM's scrubber reads in the idle clocks of its read port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Width
     - Meaning
   * - ``sm_valid[i]``, ``sm_ready[i]``
     - in, out
     - 1, 1
     - request handshake of smoother i
   * - ``sm_slot[i]``, ``sm_trk[i]``
     - in
     - 3, 8
     - slot and track index
   * - ``sm_rsp_valid[i]``
     - out
     - 1
     - response two clocks after the transfer
   * - ``sm_rsp[i]``
     - out
     - ``track_rec_t``
     - the copy's fields, with ``slot`` and ``trk`` of the request and every other field zero
   * - ``sm_rsp_bad[i]``
     - out
     - 1
     - uncorrectable error, or an index outside the store (the record is then zero)

Read rates
~~~~~~~~~~

We size the ports for the worst event, not the average one. An event period is 307.2 core clocks (3.2 µs at 96 MHz).

- A group holds at most 72 tracks of an event, and each is offered to at most two vertices, so dispatch reads a bank at most 144 times per event. Dispatch issues at most one request per clock, so it never asks for more than its own port gives, and a dispatch read never waits.
- The smoothers smooth each reported track once, so they read a copy at most 72 times per event, 23 % of the period. The formatter hands tracks to the two smoothers in turn, at most one per clock, so the pair asks for at most one read per clock. Two requests for one copy in the same clock wait at most one clock for the alternation, and a smoother read is otherwise granted in the clock it is made, whatever dispatch does.

One read port per bank for both readers would carry these counts (216 reads in 307 clocks) on average but not in time. Dispatch reads a vertex's tracks in offer order, group 0 before group 1, so at 288 updates it reads one bank in nearly every clock for long stretches, while the formatter walks a vertex's tracks in index order. A smoother served after dispatch then waits for most of a walk, and the formatter falls behind the event rate. The schedule model with such a port (``--shared-store``) times out all but 2 of 9,984 generated 288-update events (doc/schedule.rst). Serving a smoother ahead of dispatch does not work either, because at 288 updates dispatch needs 304 of the 307 clocks of the work port and cannot give up 72 of them.

The plan puts the store in true dual-port RAM through ``secded_ram``. We use the simple dual-port wrapper ``seeding_ram`` instead, because its read-only and write-only ports let each block be 36 bits wide (PDPW16KD) rather than 18. A second read port in true dual-port RAM would need 14 blocks for a bank of 241-bit words and a write port shared with the unpack writes. The copy costs 5 blocks per group, and the dispatch bank needs 6 rather than 7 because q/pT, φ0, cotθ and the bin are kept only in the copy, so the store takes 22 blocks against 14 for a single bank per group. Each scrubber reads on its read port and writes back on its write port in their idle clocks, and skips the write-back when the word was written after the scrub read.

Dispatch
--------

Dispatch takes an event's candidate lists as soon as it has issued every request of the event before, and sends, in this order, as the schedule model does:

- the OPENs, most tracks offered first, lower vertex index on a tie, each with the event's beam-spot state and ``trk`` set to the tracks offered,
- then in every clock the CLOSE of the lowest vertex that has sent all its UPDATEs, or else an UPDATE of the vertex with most UPDATEs left, lower index on a tie.

A vertex with no tracks offered gets its OPEN and CLOSE. An OPEN that the binder does not take holds the work port, and everything behind it waits, which is the model's default (``open_blocks``). The order therefore depends only on the candidate lists, and not on when the binder takes each request.

Each vertex holds a window of its next three list entries, each a chain and a row. The windows sit in four slot memories of distributed RAM, addressed by vertex, and a vertex's entries run from its head slot on, modulo four. At the start of an event the windows are filled from the chain heads, one vertex per clock, while the OPENs go out. Issuing an UPDATE reads the link of its track in the clock of the issue, and two clocks later the entry three places on joins the window. That entry is the link's third row when the chain goes on that far, and otherwise the first, second or third entry of the later chains' heads, so one vertex alone can send an UPDATE in every clock. The heads are read through the assignment's head port, for the vertex being set up or the one whose link returns, because only one link returns per clock. The links of all four tracks of a row are in one RAM word. An UPDATE reads its track from the store in the clock it is issued and enters a 4-entry output queue two clocks later.

With 288 updates per event the work port must carry 304 requests (288 UPDATEs, 8 OPENs and 8 CLOSEs) in every event period of 307.2 core clocks (3.2 µs at 96 MHz), so dispatch can lose at most 3 clocks per event. The issue, store read and output queue take 3 clocks between the issue of a request and its arrival at the port, and starting an event takes 2 more. If each event waited for its last CLOSE to be taken, the port would stand idle for 5 clocks between events, which is more than the margin. Dispatch therefore overlaps events:

- In the clock after the last CLOSE of an event is issued, that event becomes the tail and the next event's candidate lists are taken, so the next event's first OPEN is issued two clocks after the last CLOSE and the port is idle for one clock.
- The tail's last requests leave the queue ahead of the next event's. Every request carries a tag bit that alternates between events, and the slot, event number and cut of both events are held by tag. ``finished`` pulses for the tail one clock after its last request is taken, with ``event_slot`` giving the tail's slot. ``started`` never falls in the same clock.
- An OPEN takes the beam-spot state of the event that is issuing, so the next event is not taken while an OPEN of any event is still in flight. That happens only for events of a few requests.
- From the clock after the scheduler's abort of a slot, no request of that slot is offered at the port. Dispatch takes ``abort_valid`` and ``abort_slot`` itself and kills the tag of every event in that slot at the end of the abort clock. It does not wait for ``cancel``, which rises a clock later, because the binder aborts only the contexts bound up to the abort clock, and an OPEN passed after it would bind a context that nothing aborts. A cancel without an abort kills the tag from the clock after it rises. Killed requests leave the queue one per clock without reaching the port. A new event takes a tag only when no request of that tag is left.
- ``vertex_error_slot`` comes from the request for an UPDATE with a bad store read, and from the event that is issuing for every other vertex error.

The successor reads of the tail's last UPDATEs return by the clock the next event is taken, so the head port and the windows are free when its setup begins. With a binder that takes every request, back-to-back events of the paired load reach the port 305 clocks apart (one idle clock), against 309 before the overlap. An event still takes 308 clocks from the taking of its lists to ``finished``.

The testbench checks this rate with ``--rate-slack``, for an event whose lists were offered at least 8 clocks before the last request of the event ahead of it. From the last request of the event ahead to its own last request it may take its own number of requests plus the slack. The binder must take every request (``--ready=1 --open-refusal=0``), at least half the events must qualify, and an event that follows an aborted event is left out. The ``rate`` line of the CI list runs 60 paired events 300 clocks apart with a slack of 2 and passes with 59 events checked and at most one clock over. The dispatch before the overlap fails it in 51 events of 51, each 5 clocks over. ``--plant=rate`` holds the port for three clocks in the middle of every event and must fail the check.

A linked row that lies outside its half or does not rise, and a link word with an uncorrectable error, end the chain at that point, and the list goes on with the next chain. A head row outside its half pulses ``vertex_error_valid`` and is used as it is. A spoiled entry of a later chain can pulse ``vertex_error_valid`` again on each return that looks past it. If a vertex's chains end before its offered count, its remaining UPDATEs are dropped, its CLOSE follows, and ``vertex_error_valid`` pulses with the slot and vertex, as it does for an UPDATE whose store read had an uncorrectable error. A histogram or z0 read with an uncorrectable error pulses ``event_error_valid`` for the slot.

Block RAMs
----------

Every block RAM is a ``seeding_ram``, with SECDED over each word and a scrubber that reads one word in every idle clock of the read port. Read data normally comes from a register two clocks after the read. With the ``EARLY`` parameter set, as in the histogram, it comes straight from the decoder one clock after the read, and the register only holds the word for the scrub write-back.

The array carries the ``no_rw_check`` attribute. Without it Yosys keeps the read-old-data behaviour of the RTL with a registered copy of every write and a bypass multiplexer, about one flip-flop and one LUT per code bit. A port read of the word written in the same clock therefore returns undefined data on the device. The histogram forwards the write of the clock before over such reads, no other user reads a word while it is written, and the wrapper ignores a double error on a read that met a write. A scrub write-back waits for a clock in which the read port does not take the same word. The corrected word is held in the read data register, so a port read that arrives before the write-back makes it stale and the write-back is skipped. The next sweep then corrects the word.

.. list-table::
   :header-rows: 1

   * - RAM
     - Count
     - Data bits
     - Words
     - PDPW16KD each
   * - histogram
     - 2
     - 88
     - 192
     - 3
   * - z0 table
     - 4
     - 17
     - 216
     - 1
   * - chain links
     - 1
     - 64
     - 216
     - 2
   * - vertex table
     - 1
     - 32
     - 216
     - 2
   * - track store, dispatch banks
     - 2
     - 178
     - 432
     - 6
   * - track store, smoother copies
     - 2
     - 168
     - 432
     - 5

That is 36 blocks. The busiest read port is a dispatch bank, read in at most 144 of the 307 clocks of an event period, so a sweep of its 432 words, at most two clocks each, takes at most 2 · 432 / (0.53 · 96 MHz) = 17 µs, far inside the 10 ms limit. ``scrub_sweep_done`` pulses when every RAM has finished a sweep since the last pulse. ``ram_error`` gives the RAM number (histogram 0 and 1, z0 2 to 5, links 6, vertex table 8, dispatch banks 10 and 11, smoother copies 12 and 13, with 7 and 9 unused) and address of an uncorrectable error found by a port read or the scrubber.

Resources
---------

The figures below come from the synthesis that the FPGA flow runs for ``seeding_top`` as one of its parts (``build/flow/part_seeding_top.json``). It reads the design with the hierarchy kept, flattens it in ``synth_ecp5`` and maps it with the default ABC9 script, with the ABC9 equivalence check switched off. A run takes about two minutes. ``sim/seeding/synth.sh`` runs the same synthesis with the check left on, which took longer than 35 minutes on the shared machine, so it runs outside CI. A logic cell is a LUT4, and a CCU2C or a TRELLIS_DPR16X4 counts as two. The runs are recorded in ``runs/seeding-size.md``, and the figures of the table in ``runs/store-arbitration.md``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirements (seeding, assignment, track store)
     - ``seeding_top``
   * - block RAM
     - 24
     - 36 (DP16KD)
   * - LUT4
     - 3,000
     - 13,523
   * - carry cells (CCU2C)
     -
     - 1,865
   * - PFUMX, L6MUX21
     -
     - 1,077, 94
   * - distributed RAM (TRELLIS_DPR16X4)
     -
     - 230
   * - logic cells
     -
     - 17,713
   * - flip-flops
     -
     - 4,806

Neither requirements estimate is met. The block RAMs are set by width, not depth (192 to 432 of 512 words): the scan's four tracks per clock need the four z0 RAMs, and the store's dispatch banks and smoother copies need 6 and 5 blocks for 187- and 177-bit words. The smoother copies cost 8 blocks, 1,009 logic cells and 293 flip-flops against the single bank per group, mostly their SECDED encoders, decoders and scrubbers. Counted by the names that the flattened netlist gives its cells, which is approximate, the SECDED encoders and decoders of the 10 RAMs before the copies took about 2,650 logic cells and the wrapper ports and scrubbers about 1,950. The peak search's shortlist takes about 1,450. The distributed RAM holds the captured parameters of the six slots (read by three units), the chain heads, the dispatch windows and output queue, and the word FIFO of the peak search. It carries no ECC, like a datapath register.

Verification
------------

The testbench in ``sim/seeding`` drives ``seeding_top`` from C++ through Verilator and links the model library. It plays builder, unpack units, binder and formatter: it opens each event on the next free slot in turn (or on the lowest free slot with ``--lowest-slot``), writes its tracks in random order with gaps on both groups, completes it, takes requests with random refusals (20 % of the OPENs, and a given share of all requests), reads the vertex table of every track once the event is dispatched, and then sends the trailer. Events cross the 16-bit event-number wrap. The windows can be set with ``--near-window`` and ``--second-window``, and ``--trace`` prints every request taken with its clock, so two versions of the RTL can be compared clock by clock.

The testbench top is ``sim/seeding/seeding_lanes.sv``, which holds ``seeding_top`` and the lane binder (``lane_binder.sv``). Normally the testbench takes the work port itself and the binder sees no work. With ``--lanes`` the work port drives the binder, and the testbench plays the four lanes of four contexts each. A lane takes one request per clock from its contexts in turn, answers UPDATE_DONE and CLOSED, takes every abort at once, drops the queued requests of the aborted generation and answers ABORTED. The lane checks below are made where the binder writes to the lanes.

.. list-table::
   :header-rows: 1

   * - Check
     - Compared with the model
   * - ``seeds``
     - seed count and bins of every event, in vertex order
   * - ``overflow``
     - tracks offered and overflow flag of every vertex
   * - ``stream``
     - every request in order: kind, vertex, track, event number and the whole payload (``fixed::linearize`` with the cut, ``fixed::open_state``)
   * - ``list``
     - the UPDATE tracks of each vertex against its candidate list
   * - ``table``
     - nearest and second vertex of all 144 tracks
   * - ``deadline``
     - abort in the exact clock of stamp plus 864 for an event the binder never takes (in the OPEN-phase sweep, stamp plus the event's own deadline), nothing else aborted, requests before it in the expected order, no abort of a slot whose trailer has been taken (``--late-trailer-event`` holds one event's trailer back to the clock of its deadline)
   * - ``reuse``
     - every event leaves its slot, all six slots used (not with ``--lowest-slot``), all free at the end
   * - ``reset``
     - with ``--reset-event``, a reset 100 clocks after that event opens loses the open events, the next event is opened in the first clock after the reset on the lowest slot that was open and must be aborted in the clock after its complete without being dispatched, and the events after it must pass every other check on the slots that were open
   * - ``aborted``
     - with ``--lanes``, no OPEN, UPDATE or CLOSE of an aborted slot written to a lane from the clock after the abort until the slot opens again, and none of the aborted event after that
   * - ``unbound``
     - with ``--lanes``, every context that got an OPEN of the aborted event, before or after the abort, gets an abort with its own generation and returns ABORTED before the slot opens again (a context that took its CLOSE before the abort is left out)
   * - ``reopen``
     - with ``--lanes``, every vertex of every dispatched event opened on a lane by an OPEN of that event, and all its UPDATEs and its CLOSE written to that context
   * - ``sweep``
     - with ``--open-sweep``, every abort where the reference event places it, at least one exactly one clock before an OPEN, the sweep past the last OPEN, and the slot opened again by the next event

Each check up to ``reset`` has a planted fault (``--plant``), a corrupted expected value that must make that check fail. ``--plant=sweep`` moves every abort of the sweep 40 clocks later, among the UPDATEs, and must fail ``sweep``. The three lane checks have no planted fault. They were seen to fail when dispatch still passed work of a slot in the clock after its abort (runs/abort-binding.md). The CI list in ``tests/ci.d/seeding.txt`` lints the units, builds the testbench, and runs the loads below and every planted fault. The ties load puts tracks exactly on the midpoints between seeds and on the window edges, which the generated loads reach only now and then. The slot reuse load clears and refills one slot with no other fills in between, so the first histogram fill of an event meets the forwarding registers as the last event left them.

.. list-table::
   :header-rows: 1

   * - Run
     - Events
     - Result
   * - full load (generator, default settings)
     - 200
     - pass
   * - paired load (288 updates, binder takes every request but 20 % of OPENs)
     - 200
     - pass
   * - random tracks (up to 40 peaks, every weight)
     - 200
     - pass
   * - overflow (tracks on two positions, lists above 48)
     - 200
     - pass
   * - deadline abort of event 3
     - 12
     - pass
   * - ties (heavy seeds, light tracks on the midpoints and window edges, windows 2,100 and 700)
     - 200
     - pass
   * - crowded (40 to 80 peak positions, shortlist full)
     - 200
     - pass
   * - slot reuse (random tracks, one event at a time, every event on slot 0)
     - 200
     - pass
   * - reset while events 5 and 6 are open
     - 16
     - pass
   * - trailer of event 4 in the clock of its deadline
     - 12
     - pass
   * - deadline aborts swept over the OPEN phase, through the binder
     - 25
     - pass

The testbench opens its first event 240 clocks after the reset, once the clears of all six slots have ended.

Not run: upset injection into the scheduler register, the block RAMs or the distributed RAM of the chain heads and dispatch windows, resets other than the one above, cancellation during the peak search or the scan, the arrive and drain time-outs, smoother reads of the store, and any run with the real builder, unpack units or update lanes. The binder runs only with ``--lanes``, and only the OPEN-phase sweep uses it in CI. The paired load with a binder taking 90 % of requests builds a backlog of dispatch work and aborts events at their deadlines, which the testbench reports as failures of ``deadline``. That is a limit of the binder's rate and not of these units.

OPEN-phase sweep
~~~~~~~~~~~~~~~~

``--open-sweep`` runs the lanes through the binder and repeats the generated event of the most vertices. The CI line opens every event on the lowest free slot, 1,000 clocks apart, so each event runs alone on slot 0. Event 0 is the reference and gives the clock of its first OPEN at the lanes, counted from its stamp. Each odd event is given the deadline that puts its abort at its own offset from that clock, from 3 clocks before the first OPEN to 1 clock after the last, and the even event after it opens the slot again. The requests of an aborted event up to its abort must match the reference clock for clock, so the offsets are known to land where planned. The event of the full load with seed 1 has 8 vertices and its OPENs reach the lanes 90 to 97 clocks after the stamp, so the sweep makes 12 aborts, 9 in the OPEN phase and 8 of them exactly one clock before an OPEN.

Every one of those aborts leaves no context bound to the slot, and the next event on the slot opens each vertex with its own OPEN.

With the aborts moved among the UPDATEs (``--plant=sweep``) the lane checks pass, because the binder drops an UPDATE or CLOSE of a vertex whose context is being aborted.

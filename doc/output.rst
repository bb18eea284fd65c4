Output side
===========

The output side turns lane results into the packets of the specification. ``report`` keeps, per event slot, the tracks each vertex accepted and the nearest seed's decision on every track. When a fit ends, ``formatter`` builds the vertex packet at once, with the momenta smoothed by two ``smoother`` units, and stores it in a packet RAM. A sender takes finished packets oldest event first and hands their words to ``tx_link``, which crosses to ``tx_clk`` and drives the eight bonded lanes.

- ``report``, ``formatter`` and both smoothers run on ``core_clk``.
- ``tx_link`` holds a 16-word FIFO in distributed RAM, four 8b/10b encoders that each serve a pair of lanes, and the eight 10:4 gearboxes (``tx_lane``).
- Packets are built store-and-forward. A vertex packet is complete in the packet RAM before its first word leaves.

Reporting rule
--------------

We follow the rule of the model. A track is reported by its nearest-seed vertex if that fit accepted it, and otherwise by its second-seed vertex if that fit accepted it. A vertex that ends with TIMED_OUT or a lost ABORTED counts as having accepted nothing, and its packet carries its record with the lane time-out flag and no entries.

An entry reported by the second seed's vertex V goes in V's vertex packet when its nearest seed's fit ended before V's. Otherwise it waits for a deferred packet under V's index. "Ended before" is the order in which the results reach ``report``, so the hardware's completion order is the one to give ``format_event`` when its words are compared.

Each UPDATE_DONE looks up the track in the assignment's vertex table. The result then goes through a two-clock pipeline.

- A result of the track's nearest seed writes the decision to the acceptance RAM and sets the vertex's nearest-seed bound to one past the track index.
- An accepted result is appended to the vertex's list. Nearest-seed tracks fill the list from index 0 upward and second-seed tracks from index 63 downward, each with the track's nearest seed. Both parts are in track order because the lane returns results in the order they were offered.
- The end of a fit (CLOSED, TIMED_OUT, lost ABORTED) takes the next rank of the slot and enters a 16-word queue. It is made visible to the formatter three clocks later, after the updates ahead of it have left the pipeline.

Building
--------

For a vertex packet the builder merges the two parts of the list in track order. A second-seed track is kept when its nearest seed ended earlier and did not accept it. The nearest seed accepted the track only when its fit closed, the track lies below that vertex's nearest-seed bound and the acceptance entry is set. A vertex is offered its nearest-seed tracks first and in track order, so every nearest-seed track below the bound was offered and its entry was written in this event. A nearest-seed track at or above the bound was never offered (candidate overflow) and may hold an entry of an earlier event of the slot, so its entry is not consulted. The bounds are cleared with the vertex counts when the slot opens. Deferred packets are built once every vertex of the event has been built. They walk the second-seed parts again and keep the tracks whose nearest seed ended later and did not accept them. Deferred packets go in vertex index order.

The kept tracks are handed to the two smoothers in turn. Each smoother reads the track store's smoother copy and the G entry of the resolution table and accepts one track every second clock, so the pair smooths one track a clock. Dispatch has its own bank and never holds a smoother read (``doc/seeding.rst``, Track store). Both smoothers have the same fixed latency behind the track store's fixed two clocks, so the entries come back in the order the tracks were issued, at most one a clock, and the packer takes them as they come without a queue. Entries are packed back to back into 64-bit words and written behind the start word and the record. The start word, with the entry count, is written last and the packet is then committed to its slot.

The builder is split into a walker and a finisher, so that a vertex does not wait for the smoothers to return the entries of the vertex before it. The walker hands a packet to the finisher in the clock after its last track is issued, and then takes the next end or deferred vertex. The finisher keeps the packet's slot, base, vertex, track count and both record words, waits for the last entries, flushes the packer and writes the record and the start word. The record is taken at the handover because the next vertex reuses the divider and the variance encoder.

- The first track of a walk is held until ``ISSUE_GAP`` (6) clocks have passed since the last track of the walk before. Both walks see the same fixed smoother latency, so the next packet's first entry reaches the packer only after the finisher has written its tail (flush, two record words and the start word, at most five clocks after the last entry).
- A packet in the finisher has not yet moved its slot's commit pointer. The next packet of the same slot is placed behind it, at the end given by its entry count.
- The position of the next vertex is written in a clock that the packer and the finisher leave free.
- A deferred scan ends, and the trailer can be chosen, only when the finisher has committed the scan's last packet. A slot is not released while the finisher holds one of its packets.

By count the walker spends about 7 clocks on a vertex besides its tracks, where the builder spent about 20 when it waited for its own entries.

Each slot owns 160 words of the packet RAM. The largest event needs 8·3 + 8·1 + 108 + 12 = 152 words there, because the end words are not stored and every used track is an entry of exactly one packet. The region check is made at the handover on the entries the walk issued, which are the entries the packet holds. A list count is no bound for it, since the second-seed tracks that their nearest vertex reports are in the list but not in the packet. Entry words that would fall beyond the region are not written, and a packet whose end is beyond the region is not committed and is flagged on ``build_drop``. With the regions sized for the largest event that happens only after an upset. Above the six regions, words 960 to 1007 hold the position of every vertex of every slot. The builder writes it when a vertex packet starts and reads it back into a register at the start of every walk, so the smoothers take x, y and z from that register for vertex and deferred packets alike.

The vertex record is ``to_vertex_record`` in integers. z is ⌊(z + 20)/40⌋, worked out as ⌊(⌊(z + 20)/8⌋ + 5·2\ :sup:`17`)/5⌋ − 2\ :sup:`17` by a divider that takes five clocks. The offset keeps the dividend positive, and the low 16 bits of the quotient are those of the result. A variance of m·2\ :sup:`2s−22` µm² has the exponent max(0, msb(m) + 2s − 28), the mantissa rounded down, and saturates at exponent 31. The mantissa is m·2\ :sup:`6` shifted right by max(msb(m), 28 − 2s), and one encoder takes the three variances in turn while the divider runs.

Smoothing
---------

A smoother computes the model's ``smooth`` with seven 18×18 multipliers, four for H·x and three for G·r. Each stage holds a track for two clocks, which lets the three gain multipliers take the d0 column of G in the first clock and the z0 column in the second. Counted from the track store's response, a track goes through these clocks:

- 0: the response arrives and G is requested. The track values are registered with the rounding halves of the entry fields added.
- 1: the four H·x products, summed per row of H, and z − m1.
- 2: the residuals, rounded and saturated to 18 bits, and the G entry are registered.
- 3 and 4: the gain products of the d0 column, then of the z0 column.
- 4 and 5: each product is shifted by its exponent and added to the sums of q/pT, φ and cotθ.
- 6: the sums are truncated and saturated to the entry, which leaves in clock 7.

A term round(G·r/2\ :sup:`k`) is taken as ⌊2·G·r/2\ :sup:`k`⌋ halved, and the bit shifted out is the carry into the sum, so the rounding needs no adder. The halves of the output shifts (2\ :sup:`5` for q/pT and φ, 2\ :sup:`7` for cotθ) are added to the track values, which enter the sums shifted left by 4, so the output stage only truncates. G·r stays below 2\ :sup:`34` in magnitude, so the sums of q/pT and cotθ are 37 bits wide. The φ sum is kept modulo 2\ :sup:`20`, because the entry keeps φ modulo 2\ :sup:`14`. res1 rounds the sum cc·x + cs·y, whose negation the model rounds, so its half is 2\ :sup:`12` − 1.

Sending
-------

At each packet boundary the sender picks, in this order:

1. The trailer of the oldest event past its deadline.
2. The oldest event with a committed packet or a finished trailer. Its packets leave in the order they were committed, and its trailer after the last of them.

Events are ordered by the order in which they opened. The sender adds the event number to each start word, the CRC-32 and the end word as the words leave, so the packet RAM holds none of them. The CRC takes eight bytes a clock. The seven bytes of a start word are taken with a leading zero byte from the preset 0x9BF1A90F, which that zero byte turns into all ones. The trailer status is the scheduler's bits 14:9, the candidate overflow of any vertex, any ECC double error seen on the event's data (bit 9), the vertex count, and at a deadline bit 15 and bit 8 when fewer vertex packets left than the event has vertices.

The sender reads a packet from the packet RAM ahead of the words it emits, through a four-word skid buffer. It reads the start word and the first data word at once, because every stored packet has a data word, takes the length from the start word while it waits in the buffer, and reads on. A start word is handed to ``tx_link`` only when fewer than ``INFLIGHT_LIMIT`` (6) words are in flight, counted with a Gray count returned from ``tx_clk``, and when its next two data words, or all of them if there are fewer, are in the buffer. The rest of the packet follows at up to one word a core clock, and the end word with the CRC is loaded in the clock the last data word leaves. Inside a packet the sender waits only for room in the link FIFO. A trailer's two words leave in consecutive clocks under the same rule for its start word.

At the deadline the event's unsent packets and unbuilt vertices are dropped. A packet already picked is finished. Its start word went in behind at most five words, so a trailer queued at the deadline is behind at most 5 + 40 words and leaves after 47 word times (0.84 µs) plus the serializer. After the trailer the slot is released to the scheduler, once the builder has left it.

While the transmit domain is in reset the sender discards its words at full rate, so the core never stalls. Once a word of a packet has been discarded the rest of that packet is discarded too, even if the domain leaves reset meanwhile, so no part of a packet reaches the lanes. ``tx_drop`` pulses once for every packet discarded, trailers included.

Link
----

A word leaves every 2.5 ``tx_clk`` cycles (17.86 ns), counted by a five-phase counter shared by the lanes. The word FIFO holds 16 words in distributed RAM, written on ``core_clk`` and read asynchronously on ``tx_clk`` behind Gray pointers. ``inflight`` is the write pointer less the read pointer seen on ``core_clk``.

The FIFO is read in phases 2 and 4, so two reads are 2 or 3 clocks apart. A start word is read only when the word behind it is in the FIFO too, and any other word whenever the FIFO holds one. When no word is read every lane sends K28.5. A start word carries K27.7 on lane 0 and an end word K29.7 on lanes 4 to 7, from the 2-bit kind that travels with each word.

The words of a packet leave back to back, and K28.5 is sent only between packets. This follows from the rates across the crossing:

- The formatter writes a packet at up to one word a core clock (10.42 ns), while the lanes take one every 17.86 ns. Its start word and next two data words are written in consecutive clocks.
- A write pointer that changes just after a ``tx_clk`` edge can be seen up to two cycles (14.29 ns) later than one that changed just before it, one cycle for the edge and one for a metastable first stage.
- The start word is read once word 2 is seen. Word k (k > 2) is written (k − 2)·10.42 ns after word 2 and is read at least (k − 1)·17.86 − 3.57 ns after the start word. It is seen in time when (k − 2)·10.42 + 14.29 ≤ (k − 1)·17.86 − 3.57, which holds with 7.4 ns to spare at k = 3, and the spare grows by 7.44 ns a word.
- The formatter loses a write clock when the builder's position read takes the packet RAM port, once per walk, and when the FIFO is full. The spare allows one lost clock in every two words, and walks started at least nine clocks apart in the unit runs (runs/output-packets.md). A full FIFO holds at least 13 words, because the read pointer reaches ``core_clk`` about three clocks late.

Between packets a ready packet usually follows without a gap. Its start word goes in when fewer than six words are in flight, which leaves about two words (36 ns) to cover the write and the crossing.

Each of the four encoders serves two lanes, each lane with its own running disparity. Lane 2p + 1 is encoded in phases 3 and 0 and lane 2p in phases 4 and 1, so an encoder is busy in four phases of five. Both disparities are encoded ahead and the lane's disparity only picks one. The gearbox of an even lane loads its codes in phases 0 and 2. The code of an odd lane moves on a clock earlier, so its gearbox keeps the six bits still to leave in phase 0 and four in phase 3.

Ports
-----

``report``. Status and scrub ports are left out of the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``open_valid``, ``open_ready``, ``open_slot``, ``open_evt``, ``open_count``, ``open_offered``, ``open_overflow``, ``open_status``
     - in, out
     - an event's vertex count, candidates offered and overflow per vertex, and trailer status bits 14:9, given before its first OPEN. The slot takes 11 clocks to clear, and results wait meanwhile.
   * - ``deadline_valid``, ``deadline_slot``, ``deadline_evt``, ``deadline_status``
     - in
     - the scheduler's deadline of a slot, with the event number and trailer status bits 14:9. A slot not yet opened is opened here with no vertices and flagged timed out.
   * - ``release_valid``, ``release_slot``
     - in
     - from the formatter, the slot's trailer has left
   * - ``res_valid``, ``res_ready``, ``res``
     - in, out
     - every ``lane_tagged_t`` result passed by the binder. ``res_ready`` is low while a slot opens and while the end queue is nearly full.
   * - ``table_en``, ``table_slot``, ``table_trk``, ``table_valid``, ``table_nearest``, ``table_second``
     - out, in
     - the assignment's vertex table, data two clocks after ``table_en``
   * - ``end_valid``, ``end_ready``, ``end_data``, ``slot_view``, ``info``, ``list_*``, ``acc_*``
     - out, in
     - the formatter's view of ends, slots, counts and RAMs

``formatter``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``sm_valid``, ``sm_ready``, ``sm_slot``, ``sm_trk``, ``sm_x``, ``sm_y``, ``sm_z``
     - out, in
     - tracks to the two smoothers, with the reporting vertex's position
   * - ``sm_out_valid``, ``sm_out_entry``, ``sm_out_bad``
     - in
     - momentum entries, in request order per smoother, never stalled
   * - ``link_valid``, ``link_ready``, ``link_data``, ``link_down``, ``link_inflight``
     - out, in
     - words to ``tx_link``, with the transmit reset and the words in flight
   * - ``release_valid``, ``release_slot``
     - out
     - the trailer has left and the slot may be reused
   * - ``trailer_timed_out``
     - out
     - a trailer flagged timed out is taken by the sender, one pulse per trailer (event counter 4)
   * - ``tx_drop``, ``build_drop``
     - out
     - a packet discarded while the link was down, or one that did not fit its region

``smoother``. The track store port is the ``sm_*`` port of ``track_store`` and the G port is the ``g_*`` port of ``restable``, both with data two clocks after the request. The position inputs are held by the formatter while the vertex's tracks are in flight.

``tx_link``. The core side takes 66-bit words (kind in bits 65:64, 0 data, 1 start, 2 end) and returns ``down`` and ``inflight``. The transmit side drives ``data[group][lane]`` of ``tx_io`` with the first bit to leave in bit 0, byte 7 of a word on lane 0 of group 0. The scrub and ECC outputs are held low because the link has no block RAM.

Resources
---------

.. list-table::
   :header-rows: 1

   * - RAM
     - Words
     - Data and check bits
     - Blocks
   * - vertex lists
     - 3,072
     - 11 + 5
     - 3
   * - acceptance of the nearest seed
     - 864
     - 1 + 3
     - 1
   * - packet RAM
     - 1,008
     - 64 + 8
     - 4

The word FIFO of the link, the end queue, the list counts, the nearest-seed bounds and the small queues of the formatter are distributed RAM without ECC, like datapath registers.

Each unit was synthesized alone with the hierarchy kept and a fast LUT4 mapping (``make -f Makefile -f sim/output/output.mk output-synth``). Logic cells are LUT4 plus two for every CCU2C and every TRELLIS_DPR16X4.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Logic cells
     - Flip-flops
     - Distributed RAM (16×4)
     - Block RAMs
     - Multipliers
   * - ``smoother`` (one of two)
     - 806
     - 194
     - 1,194
     - 845
     - 0
     - 0
     - 7
   * - ``report``
     - 1,381
     - 42
     - 1,617
     - 681
     - 76
     - 4
     - 0
   * - ``formatter``
     - 3,259
     - 189
     - 3,679
     - 1,095
     - 21
     - 4
     - 0
   * - ``tx_link``
     - 490
     - 12
     - 548
     - 270
     - 17
     - 0
     - 0

The ``report`` and ``formatter`` rows come from runs/nearest-bound.md and the ``tx_link`` row from runs/output-packets.md. The smoother row predates them and was not measured again. With two smoothers the output side takes 8,232 logic cells and 8 block RAMs. The smoothers take 2,388 against the requirements' 4,000 LUTs, and the formatter, reporting rule and link 5,844 against 4,000. The finisher's copy of the record and its state take about 84 logic cells and 138 flip-flops of the formatter's figure. Of the formatter's figure, 428 are the SECDED wrapper of the packet RAM and about 350 the CRC, which takes eight bytes a clock to keep up with the link.

Verification
------------

The testbench (``sim/output``) drives ``report``, both smoothers, the formatter and ``tx_link`` together. The C++ side generates events with the model's generator, seeding and bit-exact fit, feeds their lane results with the vertices ending in a random order and interleaved across events, and plays the vertex table, the track store (with random refusals of reads) and the resolution table from the model. Every event's words are compared with ``format_event`` given the order in which the fits ended. The lanes are decoded back to words with the model's 8b/10b decoder and compared with the words written.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``events``, 12 full-load events
     - every word of every event, every used track exactly once, packet order within an event, lane decode, no K28.5 between a start word and its end word (``gaps``), no ``build_drop`` (``fit``)
   * - ``events-stalled-store``
     - as above with the track store granting 30 % of reads
   * - ``two-seed``, 8 paired events
     - every third track in two windows names its far seed as nearest, so that seed rejects it and the other accepts it. The vertices end so that deferred packets are needed (14 in the run).
   * - ``deadline``, ``deadline-late``
     - one event is left unfinished behind another's packets and its deadline is given. At most one packet may start between the deadline and its trailer, the trailer status is checked, and the other event's words are compared.
   * - ``crowded``, 4 events
     - 7 generated vertices without fakes and one more vertex that takes a track of the largest vertex as its own and that vertex's other tracks as second-seed candidates. Both accept them, and the largest reports them. The added vertex ends last, after about 130 words of its region are committed, so its packet has one entry but up to 48 accepted tracks in its list. Checks as for ``events``.
   * - ``crowded-deferred``, 4 events
     - as ``crowded``, with the added vertex ending first and one of its second-seed tracks offered last to the vertex farthest from it, which rejects it. That track leaves in a deferred packet behind every vertex packet.
   * - ``tx-down``, 4 events
     - the transmit domain held in reset throughout. No word reaches the link, and ``tx_drop`` counts every packet, trailers included.
   * - ``smoother``, 200,000 tracks
     - one smoother alone against ``fixed::smooth`` with random track words, positions, gains and exponents, half of them at the ends of their ranges, so that about two thirds of the entries have a saturated field. Every entry, its order and its bad flag.
   * - ``smoother-rate``
     - with every read granted, a track is taken every second clock

Each check has a planted run that corrupts one expected value and must fail with that check's message. In a sweep of the deadline over 43 points (delays of 40 to 124 core clocks, seed 3) the trailer's end word left the lanes at most 442 ns after the deadline (runs/output-packets.md). The bound by construction is 47 words (0.84 µs), see Sending.

What was not run:

- Resets of the core or transmit domain in mid-traffic. The transmit domain is held in reset only for a whole run (``tx-down``).
- Lane time-outs and lost contexts, ECC errors and upsets.
- A check that older events go first across events. Only the order within an event is checked.
- The track store, assignment and resolution table themselves. The testbench plays their ports from the model.

Open points
-----------

- Vertex packets do not start while their entries are still being smoothed. By count a 48-entry vertex can leave about 60 core clocks (0.6 µs) after its CLOSED, one track a clock and the smoother latency. This was not measured.
- The two smoothers serve one vertex at a time and take one track a clock between them. The schedule model gives each smoother a vertex of its own at one track a clock. In the top-level paired-load case (288 updates per event every 3.2 µs) the walker spends 20 to 27 clocks on a vertex of 16 to 19 entries (runs/store-arbitration.md).
- The deferral rule follows ``doc/model.rst`` (the nearest seed's fit has ended). The schedule model defers only until the decision on the track has arrived, which is earlier.
- The formatter, reporting rule and link take 5,192 logic cells against the requirements' 4,000. The rest of the formatter is spread over many parts (slot views, walker, packer, record, sender), none above about 250.
- The packer relies on the two smoothers having equal fixed latencies. A change to either must keep them equal, or the entries need a queue again.
- The link phase counter and the sender's state are not triplicated.
- The top-level testbench holds a flagged trailer to 0.85 µs after the deadline, which is tighter than the 0.94 µs bound of the specification, so a case that meets the worst order would fail there.

Schedule
--------

The schedule model follows every event from its first start of frame at the input pins to the last word of its trailer at the output pins. It is clocked exactly as the image is: ``core_clk`` at 96 MHz, ``lane_clk`` at 75 MHz and one bonded output word every 17.857 ns (56 MHz). Time is counted in ticks of 1/16.8 GHz (59.5 ps), the least common multiple of these rates, so a core clock is 175 ticks, a lane clock 224 and an output word 300, and the clocks keep a fixed phase to each other. Event *e* starts its frames at *e* · 3.2 µs.

An event's latency is measured from its last input word at the pins, which is the end of the K29.7 symbol of the last lane frame to finish. At full load every lane carries 9 tracks, so the frame is 160 symbols and the last word ends 2.857 µs after the start of frame.

The model is ``vtx::schedule::simulate`` in ``model/src/schedule.cpp``. The command ``build/model/schedule_main`` runs it on a stream of events and prints the latency distribution, the time-out rate, lane occupancy and the latency budget below.

Event path
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Model
   * - Receiver, track CRC, lane FIFO crossing
     - rx, core
     - a track is seen by the core 0.15 µs after its CRC symbol ends at the pins, and a frame end 0.15 µs after its K29.7
   * - Unpack and linearization
     - core
     - one unit per group takes one track per core clock from its 8 lane FIFOs, oldest first, and writes the histogram 12 clocks later
   * - Histogram close
     - core
     - 4 clocks after the later of the last histogram write and the last frame end
   * - Peak search
     - core
     - 48 clocks
   * - Assignment
     - core
     - the nearest and second seed of 4 tracks per clock, so 36 clocks at full load, then 4 clocks to the first request. The scan of the next event may start while this event is dispatched.
   * - Dispatch
     - core
     - one request per core clock through the lane binder, each request at the head of its queue 12 lane clocks and 3 core clocks after it is written
   * - Update lanes
     - lane
     - the issue grid, recursion and priority of the Update lanes section. A context may issue 10 lane clocks after its OPEN reaches the head of the queue, and CLOSED is sent 2 lane clocks after the last result.
   * - Results
     - lane, core
     - every UPDATE_DONE, CLOSED and ABORTED is seen by the core 4 core clocks after the lane writes it. The binder takes one result per core clock from the four 16-word result queues in turn, and a lane issues only with room in its queue for every update in flight.
   * - Smoothers
     - core
     - two, each taking the oldest event's vertices in CLOSED order, 12 clocks of latency and one accepted track per clock, read in index order from the track store's smoother copy of its group
   * - Formatter and link
     - core, tx
     - vertex packets start while their entries are smoothed, and every word reaches the pins 0.1 µs after it leaves the formatter

Every offered track is dispatched once per vertex that it is offered to, so the model carries per event the vertices, each track's nearest and second seed after the 48-candidate limit, and the χ² decision of each offer. These come from the model's generator, seeding and double-precision fit. A synthetic load with the same form is used for the worst 288-update case, which the generator does not produce.

Dispatch and binding
~~~~~~~~~~~~~~~~~~~~

The OPEN of a vertex carries the number of tracks offered, so dispatch of an event starts only when its assignment scan has ended. The dispatcher then works as follows:

- The OPENs go first, in order of tracks offered, largest first.
- Each OPEN binds its vertex as the lane binder does. The remaining work of a context is its tracks offered less its results returned, and the remaining work of a lane is max(S, 2·M), with S the sum over its bound contexts and M the largest of them. The lane with the least remaining work and a free context is taken, then the lowest lane and the lowest context.
- An OPEN that finds no free context stalls the binder's work port, and everything behind it waits.
- After the OPENs, each clock sends one update of the bound vertex with the most updates still to send. A vertex's CLOSE goes in the clock after its last update.
- Events are dispatched one after the other. The next event's OPENs wait until the last CLOSE of the event before it has been written.

A vertex's updates are sent in the model's offer order, its nearest-seed tracks by index and then its second-seed tracks, so the lane sees each vertex's tracks in the order the bit-exact fit uses.

The order of the OPENs and the measure of lane work decide the worst case:

- With the OPENs in vertex index order, 79 % of the synthetic 288-update events timed out. Opening the largest vertex first, the usual longest-first rule for balancing, brought this down to 1.0 %.
- The binder's max(S, 2·M) counts the time a lane needs to finish its own work. A new vertex on a lane with one large fit still gets every second slot at once, so that lane is better than it looks. Binding by the plain sum S removed the remaining time-outs and cut the worst latency of the generator's 288-update events from 9.42 to 7.67 µs.

We recommend the plain sum for the binder. The figures below use the binder as it is specified, with the sum as a separate row.

Track store
~~~~~~~~~~~

Each UPDATE reads its track from the dispatch bank of its group in the clock it is sent. A smoother reads each track from the smoother copy of the track's group, and each copy gives one read per clock, so the two smoothers alternate on a copy that both want. With ``smoother_copy`` off (``--shared-store``) the model has the single read port per bank that dispatch takes in every clock it asks, and a smoother read waits for a clock in which dispatch reads the other bank or nothing. Every generated 288-update event but two then times out, against none with the copy (see Sensitivity). The design's formatter hands one track per clock to the two smoothers for one vertex at a time, so they never ask for one copy in the same clock. The model's two smoothers each take a vertex of their own and can.

Output and deadline
~~~~~~~~~~~~~~~~~~~

A vertex packet becomes ready when its vertex starts smoothing, 16 core clocks later, and later still if the smoother would fall behind the link, counting any of its store reads that were put off. The count in its start word is fixed when it starts to leave. An accepted track whose nearest seed is this vertex is counted. A track accepted here as second seed is counted if its nearest seed has returned a rejection, and is deferred if that decision has not yet reached the core. When the event's last vertex packet has left, each vertex with deferred entries that its nearest seed rejected sends a deferred packet, and then the trailer goes.

At each word boundary with the link free, the formatter picks, in this order:

1. The trailer of the oldest event past its deadline.
2. The oldest event that has something ready: its earliest-ready vertex packet, then its deferred packets, then its trailer.

The deadline falls at the first core clock at least 9.0 µs after the event's last input word. At that clock the event's unsent requests are dropped, an abort is sent for every context of the event without a CLOSED, its smoothing and unsent packets and deferred entries are dropped, and its trailer goes next. The trailer is flagged timed out if anything was dropped. It leaves behind at most one packet already on the link (40 words), so it reaches the pins by 9.0 + 0.01 + 0.714 + 0.036 + 0.1 = 9.86 µs. An aborted context returns ABORTED once its updates in flight have ended, and only then can it be bound again.

Latency budget
~~~~~~~~~~~~~~

Each row is the part of one event's latency spent in that step, over 9,984 generated full-load events with the 6-clock recursion and the binder as specified. The worst event column is the event with the longest latency, so its rows add to its total. The rows are taken in series along the event's critical path: the first issue of any of its updates, then its last CLOSED seen by the core, then its last vertex packet ready, then its trailer.

.. list-table::
   :header-rows: 1

   * - Step
     - Plan (µs)
     - Worst event (µs)
     - Largest over events (µs)
   * - Receiver, track check, FIFO crossing
     - 0.15
     - 0.15
     - 0.15
   * - Unpack and linearization of the last track, histogram close
     - 0.25
     - 0.23
     - 0.23
   * - Peak search
     - 0.50
     - 0.50
     - 0.50
   * - Assignment to first dispatch
     - 0.20
     - 0.75
     - 0.75
   * - Fit of a 48-track vertex, 48 updates × 6 lane clocks
     - 3.84
     - 3.84
     - 3.84
   * - Sharing lanes with the previous event's last fits
     - 0.75
     - 0.11
     - 0.44
   * - Smoothing latency
     - 0.20
     - 0.38
     - 1.11
   * - Output queue
     - 2.64
     - 1.25
     - 1.60
   * - Serializer and pins
     - 0.10
     - 0.10
     - 0.10
   * - **Total**
     - **8.63**
     - **7.30**
     -

Two rows are over the plan and are paid for by the output queue:

- Assignment to first dispatch takes 0.75 µs. The scan of 144 tracks at 4 per clock takes 0.375 µs, and the OPENs, the binder and the queue crossing (up to 12 lane clocks and 3 core clocks) and the context load (up to the fourth slot) add 0.37 µs. A scan of 16 tracks per clock would take 0.29 µs off the worst event.
- Smoothing latency reaches 1.11 µs when several vertices close together, because the two smoothers take them one at a time and share a copy's read port. When the smoothers are slow, less is left in the output queue, since packets of vertices that finished earlier have already left.

At 288 updates the sharing row is not met. The generator's 288-update events spend 2.56 µs sharing lanes with the binder as specified, and 0.36 µs with the plain sum.

Results
~~~~~~~

Every run has 10,000 events, and the first 16 are left out while the pipeline fills. Generated loads come from the model's generator with seed 1, its seeding and its double-precision fit. Full load is 144 tracks per event. The generator's 288-update events have four pairs of vertices with 36 candidates each. The synthetic 288-update load puts every track in the windows of two neighbouring seeds, with uneven vertex sizes of at most 48. It has two to four vertices of 48 candidates in 92 % of its events. The generated full-load events average 129 updates, with a largest vertex of 42.5 candidates on average.

.. list-table::
   :header-rows: 1

   * - Load
     - Recursion (lane clocks)
     - Mean (µs)
     - 99 % (µs)
     - 99.9 % (µs)
     - Max (µs)
     - Timed out
     - Issue slots used
   * - generated, full
     - 6
     - 6.18
     - 6.65
     - 7.06
     - 7.30
     - 0
     - 34 to 47 %
   * - generated, full
     - 7
     - 7.83
     - 8.87
     - 9.10
     - 9.64
     - 0
     - 39 to 44 %
   * - generated, full
     - 8
     - 7.84
     - 8.88
     - 9.15
     - 9.64
     - 0
     - 38 to 44 %
   * - generated, 288 updates
     - 6
     - 7.95
     - 9.41
     - 9.42
     - 9.42
     - 0
     - 90 %
   * - generated, 288 updates
     - 7
     - 9.40
     - 9.44
     - 9.45
     - 9.47
     - 100 %
     - 90 %
   * - generated, 288 updates
     - 8
     - 9.41
     - 9.45
     - 9.47
     - 9.48
     - 100 %
     - 88 to 90 %
   * - synthetic, full
     - 6
     - 6.75
     - 7.26
     - 7.53
     - 7.79
     - 0
     - 51 to 57 %
   * - synthetic, full
     - 7
     - 8.29
     - 9.18
     - 9.45
     - 9.71
     - 1.18 %
     - 53 to 54 %
   * - synthetic, full
     - 8
     - 8.30
     - 9.18
     - 9.44
     - 9.70
     - 1.32 %
     - 53 to 54 %
   * - synthetic, 288 updates
     - 6
     - 7.88
     - 9.15
     - 9.46
     - 9.53
     - 1.01 %
     - 80 to 97 %
   * - synthetic, 288 updates
     - 7
     - 9.25
     - 9.54
     - 9.60
     - 9.64
     - 100 %
     - 87 to 88 %
   * - synthetic, 288 updates
     - 8
     - 9.25
     - 9.53
     - 9.58
     - 9.62
     - 100 %
     - 87 to 88 %
   * - generated, full, plain sum
     - 6
     - 6.13
     - 6.65
     - 7.10
     - 7.30
     - 0
     - 39 to 42 %
   * - generated, 288 updates, plain sum
     - 6
     - 7.61
     - 7.65
     - 7.67
     - 7.67
     - 0
     - 90 %
   * - synthetic, full, plain sum
     - 6
     - 6.57
     - 7.24
     - 7.36
     - 7.79
     - 0
     - 52 to 55 %
   * - synthetic, 288 updates, plain sum
     - 6
     - 7.69
     - 8.25
     - 8.47
     - 8.62
     - 0
     - 90 %

Every event in every run left within 10 µs. At full load no event timed out with the 6-clock recursion, against the specification's limit of 0.5 %. At most 4 of the 6 event slots were held at once. With the 6-clock recursion at most 102 words waited in the output queue, and 127 with a 7- or 8-clock recursion. No issue slot was lost to a full result queue at full load, and 5 were lost in the synthetic 288-update run. The figures were made at the commit named in runs/store-arbitration.md.

A 7- or 8-clock recursion costs a third issue slot per update, so each update of a vertex takes 9 lane clocks. At full load this adds about 2.3 µs to the worst latency, which reaches 9.64 µs, and 1.2 to 1.3 % of the synthetic full-load events time out, above the specification's 0.5 %. At 288 updates every event times out.

Sensitivity
~~~~~~~~~~~

We varied one setting at a time from the 6-clock runs above.

.. list-table::
   :header-rows: 1

   * - Change
     - Generated full load, max (µs)
     - Synthetic 288 updates, max (µs), timed out
     - Generated 288 updates, max (µs), timed out
   * - none
     - 7.30
     - 9.53, 1.0 %
     - 9.42, 0
   * - vertex packet waits for the whole vertex to be smoothed
     - 8.16
     - 9.58, 1.2 %
     - 9.44, 17 %
   * - smoother at 2 core clocks per track
     - 7.59
     - 9.55, 1.0 %
     - 9.48, 14 %
   * - smoothers read a store bank in the clocks dispatch leaves it free
     - 7.32
     - 9.68, 97 %
     - 9.48, 100 %
   * - peak search in 256 clocks, one bin per clock
     - 9.48
     - 9.69, 100 %
     - 9.48, 100 %
   * - assignment at 1 track per clock
     - 8.41
     - 9.69, 9.4 %
     - 9.36, 17 %
   * - assignment at 16 tracks per clock
     - 7.02
     - 9.58, 1.0 %
     - 9.14, 0
   * - group 1 starts 0.3 µs after group 0
     - 7.33
     - 9.59, 2.5 %
     - 9.46, 0.69 %
   * - OPENs in vertex index order
     - 7.30
     - 9.65, 79 %
     - 9.42, 0
   * - bound vertices go ahead of a waiting OPEN
     - 7.30
     - 9.61, 7.1 %
     - 9.42, 0
   * - plain sum for lane work
     - 7.30
     - 8.62, 0
     - 7.67, 0
   * - plain sum, whole-vertex packets
     - 
     - 9.26, 0
     - 8.01, 0
   * - plain sum, smoother at 2 core clocks per track
     - 
     - 8.94, 0
     - 7.73, 0
   * - plain sum, assignment at 1 track per clock
     - 
     - 9.54, 0.27 %
     - 8.79, 0

The full load has margin against every change. The 288-update loads have little with the binder as specified, and the peak search must stay near its 48-clock budget and the assignment scan must take several tracks per clock in any case. With group 1 starting 0.3 µs late, 0.69 % of the generated 288-update events time out, above the specification's 0.5 %. They are lost where the model's two smoothers, each on a vertex of its own, want one copy in the same clock, and with a copy port per smoother none times out.

Settings
~~~~~~~~

The lane settings come from the update-lane sections (Issue, Results, Lane binder) where those give a figure, and taking their bounds makes the model pessimistic there. The front end is not yet written, so its settings are assumed. Each one is a member of ``vtx::schedule::Parameters``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Source
   * - ``receiver_latency``
     - 0.15 µs
     - plan
   * - ``unpack_latency``, ``histogram_close``
     - 12 and 4 core clocks
     - assumed, within the plan's 0.25 µs
   * - ``peak_search``
     - 48 core clocks
     - plan's 0.5 µs budget
   * - ``assign_tracks_per_clock``, ``assign_latency``
     - 4 tracks, 4 core clocks
     - assumed
   * - ``requests_per_clock``, ``open_blocks``, ``slot_work``
     - 1, OPEN stalls the binder, max(S, 2·M)
     - Lane binder
   * - ``issue_interval``, ``recursion``
     - 3 and 6 lane clocks
     - specification
   * - ``queue_latency``
     - 12 lane clocks and 3 core clocks
     - Issue, the bound for a request to reach the head of its queue
   * - ``open_cycles``, ``close_cycles``
     - 10 and 2 lane clocks
     - Issue (first issue by the fourth slot), assumed
   * - ``result_latency``, ``result_depth``
     - 4 core clocks, 16 words
     - assumed, Results
   * - ``abort_latency``
     - 4 lane clocks
     - assumed
   * - ``smoother_copy``
     - on, one read per clock on each group's dispatch bank and smoother copy
     - Track store (``doc/seeding.rst``)
   * - ``smooth_latency``, ``smooth_per_track``
     - 12 and 1 core clocks
     - assumed
   * - ``format_latency``
     - 4 core clocks
     - assumed
   * - ``serializer_latency``
     - 0.1 µs
     - plan
   * - ``deadline``
     - 9.0 µs
     - plan

Limits of the model
~~~~~~~~~~~~~~~~~~~

- The group-missing and incomplete windows, lost clocks, CRC drops and resets are not modelled. Every event has both groups.
- The lane's own 1,024-clock context time-out is counted but does not free the context. No run counted one.
- Queue, result FIFO and output buffer depths are not bounded. The largest output queue seen is reported so that the buffer can be sized.
- A cut-through vertex packet is timed as if its reported entries came from the smoother in order. Entries that go to another vertex or are deferred can make the real smoother a little later.
- The binder's work port is 98.9 % busy at 288 updates (304 requests in 307.2 core clocks per event). A lost dispatch clock every 100 clocks would let the backlog grow, and this margin is not tested.
- The result queue occupancy is seen by the lane at once, without the pointer crossing.
- A smoother reads every accepted offer of its vertex, second-seed tracks included, which is more than the design's walker reads (each reported track once). A smoother read that is put off after its cut-through packet has started leaves no gap in the model's packet.

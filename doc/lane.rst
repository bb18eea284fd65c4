Update lane control
===================

Each update lane wraps the arithmetic datapath (``lane_math``) with four fit contexts, a request queue per context and a result queue back to the core. The lane binder in the core domain binds each vertex to one context of one lane for its whole fit, routes the vertex's requests into that context's queue and passes the results back to the core with their tags.

The lane logic runs on ``lane_clk`` (75 MHz) and the binder on ``core_clk`` (96 MHz). The queues are the only paths between them, apart from the abort handshake and the link state described under Resets.

- ``lane_array`` holds the binder and four ``update_lane`` instances.
- ``update_lane`` holds the request queue (``lane_queue``), the context control and issue selector (``lane_issue``), ``lane_math`` and the result queue (``lane_result``).
- The request queue of a lane is one SECDED block RAM (``secded_ram``) split into four regions of 64 words, one per context, each with its own Gray-coded write and read pointers. Port A is written by the core and scrubbed, port B is read by the lane.
- The lane keeps the kind, generation and ECC flag of each context's oldest request in registers, and its ``trk`` and payload in a four-word distributed RAM beside the queue, which is read by context.
- The four context states are in a distributed RAM with one write and one read port.
- The result queue is a 16-word dual-clock FIFO in distributed RAM.

Words
-----

The control header follows the specification's core-to-lane table. The kind codes are these.

.. list-table::
   :header-rows: 1

   * - Code
     - Request
     - Result
   * - 0
     - OPEN
     - UPDATE_DONE
   * - 1
     - UPDATE
     - CLOSED
   * - 2
     - CLOSE
     - ABORTED
   * - 3
     - none (dropped by the lane)
     - TIMED_OUT

A request (``lane_req_t``) holds, from the most significant end, ``kind`` (2), ``ctx`` (2), ``gen`` (4), ``slot`` (3), ``evt`` (16), ``vtx`` (3), ``trk`` (8) and ``payload``. The payload is ``PAY_W`` bits wide, the larger of ``$bits(lane_state_t)`` and ``$bits(lane_upd_t)``. OPEN carries a ``lane_state_t`` and UPDATE a ``lane_upd_t``, each in the low bits of the payload with the remaining bits zero. The payload of CLOSE is ignored.

The queue stores the request without ``ctx``, which is implied by the queue region, and without the ``slot``, ``evt`` and ``vtx`` of an UPDATE or CLOSE, which the lane takes from the OPEN. An OPEN keeps its ``slot``, ``evt`` and ``vtx`` in the low 22 bits of the payload, in place of the state's ``chi2`` and ``naccepted``, and the lane loads those two fields as zero. A queue word (``lane_qword_t``) therefore holds ``kind`` (2), ``gen`` (4), ``trk`` (8) and the 198-bit payload, 212 bits in all.

A result (``lane_res_t``) holds these fields, from the most significant end.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - UPDATE_DONE
     - CLOSED, TIMED_OUT
     - ABORTED
   * - ``kind``
     - 2
     - 0
     - 1, 3
     - 2
   * - ``ctx``
     - 2
     - context
     - context
     - context
   * - ``gen``
     - 4
     - fit generation
     - fit generation
     - generation given with the abort
   * - ``slot``
     - 3
     - from OPEN
     - from OPEN
     - zero
   * - ``vtx``
     - 3
     - from OPEN
     - from OPEN
     - zero
   * - ``trk``
     - 8
     - track index of the update
     - updates completed in the fit
     - zero
   * - ``accepted``
     - 1
     - accept decision
     - zero
     - zero
   * - ``ecc``
     - 1
     - see ECC
     - see ECC
     - see ECC
   * - ``chi2_inc``
     - ``CHI2_W``
     - χ² increment
     - zero
     - zero
   * - ``state``
     - ``$bits(lane_state_t)``
     - context state after the update (unchanged when rejected)
     - context state at the end of the fit
     - zero

The binder adds a 2-bit ``lane`` and a ``lost`` bit in front of the result (``lane_tagged_t``), and fills ``slot`` and ``vtx`` of every result from its own binding table.

Update lane
-----------

Ports
~~~~~

All resets are synchronous and active high. Every valid and ready pair transfers in a clock where both are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``core_rst``
     - in
     - 1
     -
     - core domain clock and reset
   * - ``lane_clk``, ``lane_rst``
     - in
     - 1
     -
     - lane domain clock and reset
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - core
     - request handshake
   * - ``req``
     - in
     - ``lane_req_t``
     - core
     - request, written to the queue of ``req.ctx``
   * - ``abort_valid``, ``abort_ready``
     - in, out
     - 1
     - core
     - abort handshake
   * - ``abort_ctx``, ``abort_gen``
     - in
     - 2, 4
     - core
     - context and generation to abort
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - core
     - result handshake
   * - ``res``
     - out
     - ``lane_res_t``
     - core
     - result
   * - ``up``
     - out
     - 1
     - core
     - both domains are out of reset and the link is up
   * - ``ctx_full``, ``ctx_empty``
     - out
     - 4, 4
     - core
     - per context, the queue holds 64 unread words, or none
   * - ``scrub_en``
     - in
     - 1
     - core
     - enables the request RAM scrubber
   * - ``scrub_sweep_done``
     - out
     - 1
     - core
     - pulse at the end of each scrub sweep
   * - ``err_double``, ``err_addr``
     - out
     - 1, 8
     - core
     - pulse and word address of an uncorrectable error found in the request RAM
   * - ``result_resync``
     - out
     - 1
     - core
     - pulse when the result queue's fill was out of range and the reader took over the writer's pointer
   * - ``obs_slot``
     - out
     - 1
     - lane
     - high in every issue slot (datapath phase 0) while the link is up
   * - ``obs_issue``, ``obs_ctx``
     - out
     - 1, 2
     - lane
     - an update of context ``obs_ctx`` is issued in this clock
   * - ``queue_resync``
     - out
     - 1
     - lane
     - pulse when a request queue's fill was out of range and the reader took over the writer's pointer

``req_ready`` is ``up`` and not ``ctx_full[req.ctx]``. ``abort_ready`` is ``up`` and no earlier abort of ``abort_ctx`` is still waiting for its ABORTED result at ``res``. ``res_valid`` is low while ``up`` is low.

Request handling
~~~~~~~~~~~~~~~~

A context is idle, open, or ending (its final result is waiting to be written). The lane looks at the oldest request of each context's queue. The table gives what happens to it.

.. list-table::
   :header-rows: 1

   * - Request at the head
     - Idle context
     - Open context of generation g
   * - OPEN, gen g' ≠ aborted generation
     - loads the state with ``chi2`` and ``naccepted`` zero, opens the context with g', counts cleared
     - if g' = g, dropped. Otherwise the fit of g ends without a result once its update in flight has returned, and OPEN is handled as on an idle context
   * - OPEN, gen = aborted generation
     - dropped
     - dropped
   * - UPDATE, gen g
     - dropped
     - waits for an issue slot, then issued
   * - CLOSE, gen g
     - dropped
     - the context is ending, and CLOSED is written after the UPDATE_DONE of its last update
   * - UPDATE or CLOSE of another generation, or kind 3
     - dropped
     - dropped

A dropped request leaves no result and is gone from the queue. An ending context handles no request until its final result is written and it is idle again.

One OPEN is loaded per lane clock, and never in phase 0, where the context-state RAM takes the returning state. When several contexts wait to load, the lowest context goes first.

The aborted generation of a context is the generation of its latest abort. It is forgotten when an OPEN of another generation is loaded and at every reset.

Issue
~~~~~

``lane_math`` runs a phase of 0, 1, 2 and issues only in phase 0, so there is one issue slot every 3 lane clocks. An update issued in clock t returns in clock t + 6, and its context may issue again in that clock with the returned state forwarded into ``state_in``.

A context may issue in a slot when it is open, the head of its queue is an UPDATE of its generation, it has no update in flight other than one returning in this clock, and the result queue has room (see Results). Among those the lane takes the oldest event first (``evt`` compared modulo 2\ :sup:`16`, a older than b when (a − b) mod 2\ :sup:`16` ≥ 2\ :sup:`15`), then the most tracks still to issue (``trk`` of the OPEN minus the UPDATEs issued so far, held at zero when more arrive), then the lowest context number.

The issue is visible at ``obs_issue`` and ``obs_ctx`` in the issue clock. We use these figures for verification.

- A context alone on a lane with its UPDATEs queued ahead issues every 6 lane clocks. A 48-track vertex takes 288 lane clocks from its first issue to the return of its last update.
- Two contexts with queued UPDATEs fill every slot.
- A request accepted at ``req`` is at the head of its queue within 12 lane clocks plus 3 core clocks, when the queue holds nothing older. A testbench that checks the priority rule must therefore queue the competing UPDATEs earlier than that.
- OPEN and CLOSE take no issue slot. On an idle lane the first UPDATE of a fit issues within 20 lane clocks of its OPEN being accepted (12 in our smoke test).

Results
~~~~~~~

Results of one context appear at ``res`` in the order the lane produced them. The order between contexts is the order of production, which a testbench should treat as free. An UPDATE_DONE is written in the clock its update returns (phase 0). CLOSED and TIMED_OUT read the context state, so they are written outside phase 0 in a clock without an UPDATE_DONE. ABORTED carries no state and may be written in any clock without an UPDATE_DONE.

- Every issued update of an open context gives one UPDATE_DONE, unless the context is aborted, times out or loses the core link while it is in flight.
- CLOSED follows the UPDATE_DONE of the fit's last update.
- The lane issues an update only when the result queue has room for it and for every update in flight, so a result is never lost. When the core reads ``res`` too slowly the lane stalls its issue.

Abort
~~~~~

An abort of context c with generation g, accepted at the abort port, does the following in the lane.

1. The aborted generation of c becomes g, so every request of generation g still in the queue, or arriving later, is dropped.
2. Whatever fit c holds, of any generation, ends. An update in flight is allowed to finish and its result is discarded.
3. ABORTED with ``gen`` = g is written once c has no update in flight and the result queue has room. With room, that is at most 9 lane clocks after the abort reached the lane. A final result still waiting (CLOSED or TIMED_OUT) is replaced by ABORTED.

ABORTED is the last result of generation g at ``res``. Results of generation g that were written before the abort reached the lane (UPDATE_DONE, CLOSED, TIMED_OUT) still appear ahead of it. An abort of an idle context returns ABORTED as well. The core waits for ABORTED before it aborts the same context again.

Time-out
~~~~~~~~

An open context counts the lane clocks in which its queue holds no request. A request arriving clears the count. In the 1,024th such clock in a row the context ends and TIMED_OUT is written within 3 lane clocks. For a context whose last request was an UPDATE, TIMED_OUT is therefore written between 1,025 and 1,028 lane clocks after that update's ``obs_issue``. A context that waits with an UPDATE at its head for an issue slot never times out.

Requests meeting on one context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome at ``res``
   * - CLOSE behind an update in flight
     - UPDATE_DONE, then CLOSED
   * - abort while an update is in flight
     - no UPDATE_DONE for it, then ABORTED
   * - abort after CLOSE has been taken
     - CLOSED if it was already written, then ABORTED. Otherwise ABORTED alone
   * - abort after the time-out
     - TIMED_OUT if it was already written, then ABORTED. Otherwise ABORTED alone
   * - abort with queued UPDATEs and CLOSE
     - ABORTED, and the queued requests are dropped
   * - abort of generation g while the context holds another generation
     - that fit ends without a result, then ABORTED with g
   * - OPEN of a new generation on an open context
     - the old fit ends without a result, the new fit runs
   * - requests after a time-out or CLOSED
     - dropped

Resets
~~~~~~

Each side holds a link state. A side is down in its own reset and stays down after the reset until the other side has acknowledged that it flushed. ``up`` is high when both sides are up as seen from the core. No port of the lane accepts a transfer while ``up`` is low, so no transfer enters logic that is in reset.

A flush never resets a pointer to zero. The reading side of each queue instead takes over the writer's pointer, so every unread word is discarded and a write pointer only ever counts up by one. The read pointer jumps only while the link is down, and the link comes up only after both sides have settled, so no port acts on a pointer in mid-jump.

Reset of the lane domain alone (``lane_rst``):

- Every context becomes idle, updates in flight are discarded, and the aborted generations are forgotten.
- ``up`` falls within 1 lane clock plus 4 core clocks of the first ``lane_clk`` edge with ``lane_rst`` high. Requests accepted in that window are discarded. Results read in that window were written before the reset and are valid.
- While the lane is down every request already queued is discarded, and every abort still waiting is cancelled. The core must count every fit of the lane as lost (the binder returns ABORTED with ``lost`` for each).
- After ``lane_rst`` falls, ``up`` stays low for at least 5 lane clocks and rises within 12 lane clocks plus 6 core clocks. A request offered in the first core clock after the reset ends is therefore not accepted.

Reset of the core domain alone (``core_rst``):

- ``req_ready``, ``abort_ready`` and ``res_valid`` are low from the first ``core_clk`` edge with ``core_rst`` high.
- Within 4 lane clocks the lane sees the core down. Every context becomes idle without a result, updates in flight are discarded, and the lane holds its read pointers, which follow the core's write pointers so that every queued request is discarded.
- Results not yet read are discarded.
- After ``core_rst`` falls, ``up`` stays low for at least 5 core clocks and rises within 12 core clocks plus 6 lane clocks, so a request in the first core clock after the reset is not accepted.

The figures assume a reset of at least 4 clocks of each domain. After a shorter reset the link may take one more round trip.

When both resets are asserted together each side acknowledges the other, and the link comes up after the later release.

ECC
~~~

The request RAM is protected by the SECDED wrapper. Single errors are corrected on every read. The scrubber runs on port A in clocks without a core write, and its write-back is always safe, because port A is the only writer.

A request word read by the lane with an uncorrectable error is dropped, and its context records the error. The ``ecc`` bit is set in every result of that context until its next final result (CLOSED, ABORTED or TIMED_OUT) has carried it. The core learns of a lost OPEN or CLOSE only through the missing results, and its deadline abort ends the fit.

The result queue is distributed RAM, which the SECDED rule does not cover. An upset there can spoil one result, and the binder's generation check stops a spoiled result from freeing another fit's context.

Lane binder
-----------

Ports
~~~~~

The binder runs on ``core_clk``. Its lane side connects to the core-side ports of the four lanes.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``core_clk`` and ``core_rst``
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - work handshake
   * - ``in``
     - in
     - ``lane_work_t``
     - OPEN, UPDATE or CLOSE of one vertex, with ``kind``, ``slot``, ``evt``, ``vtx``, ``trk`` and ``payload``
   * - ``abort_valid``, ``abort_slot``
     - in
     - 1, 3
     - aborts every fit of the event slot, accepted in every clock
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - result handshake
   * - ``out``
     - out
     - ``lane_tagged_t``
     - result with its lane and ``lost`` flag
   * - ``lane_up``
     - out
     - 4
     - ``up`` of each lane
   * - ``drop_work``, ``drop_result``
     - out
     - 1, 1
     - pulse for a work item that matched no fit, and for a result that matched no context

The binder has no ``ctx`` or ``gen`` on its work port. It assigns both.

Binding
~~~~~~~

A context of the binder is free, bound, aborting or lost. A free context may be bound only when its lane is up and its queue is empty as seen from the core (``ctx_empty``), so a context never receives a new fit while stale requests of the last one are still queued.

The remaining work of a bound context is the ``trk`` of its OPEN, held at 63, less the UPDATE_DONE results received for it. The remaining work of a lane is the number of issue slots it needs to finish, max(S, 2·M), where S is the sum of the remaining work of its bound contexts and M the largest of them, because one context can use at most every second slot.

On OPEN the binder counts, for every lane that has a bindable context, the remaining work the lane would have with the new vertex added, and takes the lane where that is least. A tie goes to the lowest lane number, and the vertex goes to the lowest bindable context of that lane. Counting with the new vertex added matters because a lane with one short vertex can take a second at no cost, while a third one delays all of them. Eight vertices of equal size therefore go two to each lane. The binder advances the context's generation, records ``slot`` and ``vtx``, and writes the OPEN to the lane in the same clock. ``in_ready`` is low while no context can be bound.

UPDATE and CLOSE are routed to the bound context with the same ``slot`` and ``vtx``. ``in_ready`` is low while that context's queue is full. A work item that matches no bound context is accepted and dropped (``drop_work``), and so is an OPEN whose ``slot`` and ``vtx`` are already bound. A context stays bound after its CLOSE until CLOSED arrives.

The binder accepts one work item and passes one result in every core clock, so the 288 updates and 16 OPEN and CLOSE requests of a full event fit in 304 of the 307 core clocks of an event period. The four lanes can produce up to 100 million results per second at full issue rate, slightly more than the 96 million the result port passes, so at that peak the lanes are held back by about 4 % through their result queues.

Aborts
~~~~~~

An abort of a slot turns every bound context of that slot into aborting. A work item accepted in the same clock is handled first, so an OPEN of that slot in that clock is bound and then aborted. The binder then sends one abort per lane per clock, lowest context first, with the context's generation. An aborting context becomes free when its ABORTED arrives. Dispatch sends no work of the slot after the abort clock (doc/seeding.rst, Dispatch), so every context that took an OPEN of the slot is aborted, and the next event in the slot binds its own OPENs.

Results
~~~~~~~

A result is passed to ``out`` when its context is bound or aborting with the same generation, and dropped otherwise (``drop_result``). CLOSED or TIMED_OUT frees a bound context. ABORTED frees the context in either state. An aborting context passes every result of its generation that arrives before its ABORTED.

When a lane goes down, each of its bound and aborting contexts becomes lost, and the binder passes an ABORTED for it with ``lost`` set, ``trk`` zero, and the context's ``gen``, ``slot`` and ``vtx``. The context is then free but cannot be bound until the lane is up again. Lost reports take precedence over lane results, and lane results are taken round robin.

Lane array
----------

``lane_array`` has the binder's work, abort and result ports, ``core_clk``, ``core_rst``, ``lane_clk`` and ``lane_rst`` (one reset for all four lanes), ``scrub_en``, and the ``lane_up``, ``drop_work`` and ``drop_result`` outputs. It also has one ``scrub_sweep_done``, ``err_double``, ``err_addr``, ``result_resync`` and ``queue_resync`` per lane, for the scrub and upset counters of the register file. The observation ports of the lanes are left open.

Triplication
------------

The binder keeps all of its control state in one packed struct (``binder_state_t``), and the issue selector keeps all the context control of a lane in another (``issue_state_t``), which also holds the two entries for the updates in flight. Each module computes its next state with one function of the current state and its inputs, and registers it in one place. The issue selector makes its choices of the clock (load, issue and final result) in a separate function of the same state and inputs, because the head body read that follows the choice feeds the step function. To triplicate either, the register is instantiated three times, the three outputs are voted bit by bit, and the voted value feeds the function in each copy. The function and the datapath around it need no change.

The following are not in the structs and are left to the datapath rules: the queue pointers and their synchronizers, the context-state RAM, the head registers and head-body RAM of the queue, the result word registers, the abort toggles and held generations on the core side of each lane, and the link state of each side. An upset in a queue pointer is caught by a range check (an apparent fill above the depth), after which the reader takes over the writer's pointer. The link state flops and the abort toggles should be triplicated with the selector, because a flipped link state can leave one side flushed and the other not, and a flipped toggle aborts a fit.

Resources
---------

The request RAM has a port A that reads and writes and a port B that reads, so it maps to DP16KD blocks in true dual-port mode, which are at most 18 bits wide. A queue word is 14 header bits plus ``PAY_W`` (198 with the present ``lane_state_t``), 212 bits, and the Hsiao code adds 9 check bits. The 221-bit word takes 13 blocks per lane, so four lanes need 52 of the 208 blocks, against 24 in the requirements' estimate for the whole update lane. The depth used is 256 of 1,024 words, so a narrower word with several words per request would save blocks, but one request per core clock into one lane then needs several write ports. We record this as an open point.

The head-body RAM (4 words of 206 bits) and the context-state RAM (4 words of 198 bits) take 52 and 50 TRELLIS_DPR16X4 cells, and the result queue 59.

The result queue is 16 words of ``RES_W`` bits in distributed RAM. We chose distributed RAM because the queue is short and wide, a block RAM version would cost one block per 18 bits of width for 16 words, and its reads are combinational on the core side.

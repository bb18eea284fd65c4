archerfish-vtx specification
============================

archerfish-vtx fits up to eight vertices per event on one LFE5U-85F (grade 7, CABGA554). Tracks from the track-finder boards arrive on 16 LVDS lanes in two groups, are checked, unpacked and linearized, and fill a pT-weighted z0 histogram. Seeds from the histogram pick the tracks of each vertex, and four update lanes run the Kalman updates of the vertex position and covariance. Two smoothers refit the momenta of the used tracks, and a bonded 8-lane output carries vertex records and momenta to the trigger decision board. An RGMII port gives the host register access and spy-buffer readout. Control state is triplicated and every block RAM carries SECDED ECC.

A new event arrives every 3.2 µs with up to 144 tracks, and its results must leave within 10 µs of its last input word at the pins.

The units are specified in their own documents, which form part of this specification: numerics and fixed-point formats (doc/numerics.rst), the reference model's seeding, assignment, fit and reporting rules (doc/model.rst), the update lane and binder (doc/lane.rst), the event builder (doc/event_builder.rst), unpack and parameters (doc/unpack.rst), seeding, track store and dispatch (doc/seeding.rst), smoothers, formatter and transmitters (doc/output.rst), common cells and receivers (doc/cells.rst), the schedule model (doc/schedule.rst), the pin and bank plan (doc/pins.rst), the clock and reset plan (doc/clocks.rst) and the host interface and registers (doc/interface.rst).

The 40 MHz reference enters on C25/C26 (URC_GPLL0T_IN) in bank 2, not in bank 1 as first planned, because the top banks of this package offer no LVDS input with 100 Ω termination. It is a board clock and carries no track data, so the rule that inputs sit on the left edge is kept for every track input.

Units and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Units
   * - ``rx0_eclk``, ``rx1_eclk``
     - 280 MHz
     - forwarded clock pins, ECLKSYNCB
     - IDDRX2F of each input group
   * - ``rx0_clk``, ``rx1_clk``
     - 140 MHz
     - CLKDIVF /2 of each edge clock
     - receivers of each group
   * - ``tx_eclk`` (one per output bank)
     - 280 MHz
     - PLL from ``ref_clk``, an ECLKSYNCB in each of banks 2 and 3
     - ODDRX2F of the output lanes and forwarded clocks
   * - ``tx_clk``
     - 140 MHz
     - CLKDIVF /2 of the bank 2 edge clock
     - transmitters
   * - ``core_clk``
     - 96 MHz
     - PLL from ``ref_clk``
     - event scheduler, unpack, seeding, smoothers, formatter, registers, scrubber
   * - ``lane_clk``
     - 75 MHz
     - PLL from ``ref_clk``
     - update lanes, lane issue
   * - ``eth_tx_clk``
     - 125 MHz, and a 90° copy
     - PLL from ``ref_clk``
     - RGMII transmit
   * - ``eth_rx_clk``
     - 125 MHz
     - PHY RXC
     - RGMII receive

Formats
-------

All multi-byte fields are sent most significant byte first, and bit 0 is the least significant bit. Reserved bits are sent as zero and ignored on receipt.

Track word
~~~~~~~~~~

Each track is a 128-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 127:112
     - ``qinvpt``, q/pT
     - signed, LSB 2\ :sup:`-16` GeV\ :sup:`-1` (±0.5, so pT ≥ 2 GeV)
   * - 111:96
     - ``phi0``, φ0
     - unsigned binary angle, LSB 2π/2\ :sup:`16`
   * - 95:80
     - ``cot``, cotθ
     - signed, LSB 2\ :sup:`-12` (±8)
   * - 79:64
     - ``d0``
     - signed, LSB 1 µm (±32.8 mm)
   * - 63:48
     - ``z0``
     - signed, LSB 5 µm (±163.8 mm)
   * - 47:42
     - ``rbin``, resolution bin
     - unsigned, 0 to 63
   * - 41:34
     - ``quality``
     - unsigned, carried to the spy buffer only
   * - 33:0
     - reserved
     -

The impact parameters follow the straight-line approximation near the beam line. A track with azimuth φ and polar angle θ that passes through the point (x, y, z) has d0 = x·sinφ − y·cosφ and z0 = z − cotθ·(x·cosφ + y·sinφ). The measurement is m = (d0, z0), and the rows of H are (sinφ, −cosφ, 0) and (−cotθ·cosφ, −cotθ·sinφ, 1).

A track's index in its event is 72·group + 9·lane + position, where lane is 0 to 7 within the group and position 0 to 8 within the lane frame, so indices run from 0 to 143.

Input lane frame
~~~~~~~~~~~~~~~~

Each input lane carries one 8b/10b frame per event at 56 Msymbol/s (560 Mb/s), so 179 symbols fit one 3.2 µs event period.

.. list-table::
   :header-rows: 1

   * - Symbols
     - Content
   * - 1
     - start of frame, K27.7
   * - 2
     - event number, 16 bits
   * - 1
     - track count (bits 7:4, 0 to 9) and lane flags (bits 3:0)
   * - 1
     - lane number (bits 3:0, 8·group + lane), bits 7:4 reserved
   * - 1
     - header CRC-8 over the four bytes above
   * - 17 each, up to 9
     - track word (16 bytes) and its CRC-8
   * - 1
     - end of frame, K29.7
   * - the rest
     - idle, K28.5

The CRC-8 uses the polynomial x\ :sup:`8` + x\ :sup:`2` + x + 1 (0x07), a preset of 0xFF, no reflection and no final inversion. A full frame of 9 tracks is 160 symbols (89 % of 179). A track count above 9 is clipped to 9 and flagged. A track with a bad CRC, a code error or a disparity error is dropped and counted, and the tracks around it are kept. A frame whose header CRC fails is dropped whole and its lane is flagged for the event.

Lane flags (bit 0) mark a lane whose track finder overflowed. Bits 3:1 are reserved.

Receiver FIFO word
~~~~~~~~~~~~~~~~~~

Each receiver lane hands its frames to the core through a dual-clock FIFO of 160-bit words. A word is written only once its own CRC has passed, so a clock that stops mid-frame leaves no half-written entry.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 159:158
     - ``kind``
     - 0 track, 1 frame start, 2 frame end
   * - 157:142
     - ``evt``
     - event number from the frame header
   * - 141:138
     - ``pos``
     - track: position 0 to 8 in the frame. Frame end: tracks written for this frame
   * - 137:130
     - ``flags``
     - frame start: bit 0 track-finder overflow, bit 1 track count above 9 clipped. Frame end: bit 2 a track was dropped for its CRC or a code error
   * - 129:128
     - reserved
     -
   * - 127:0
     - ``track``
     - track word (kind 0), otherwise zero


Vertex record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 127:112
     - ``x``
     - signed, LSB 0.5 µm
   * - 111:96
     - ``y``
     - signed, LSB 0.5 µm
   * - 95:80
     - ``z``
     - signed, LSB 5 µm
   * - 79:68
     - ``cxx``, variance of x
     - floating, 5-bit exponent e and 7-bit mantissa m, value m·2\ :sup:`e` µm\ :sup:`2`, saturating
   * - 67:56
     - ``cyy``
     - as ``cxx``
   * - 55:44
     - ``czz``
     - as ``cxx``
   * - 43:32
     - ``chi2``, χ² sum
     - unsigned, LSB 1/8, saturating at 511.875
   * - 31:26
     - ``naccepted``, accepted tracks (ndof = 2·naccepted)
     - unsigned
   * - 25:20
     - ``ncandidate``, tracks offered, at most 48
     - unsigned
   * - 19:16
     - flags: bit 19 candidate overflow, bit 18 aborted at the deadline, bit 17 ECC double error in its inputs, bit 16 lane time-out
     -
   * - 15:0
     - reserved
     -

Momentum entry
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 47:40
     - ``track``, track index
     - unsigned, 0 to 143
   * - 39:26
     - ``qinvpt``, smoothed q/pT
     - signed, LSB 2\ :sup:`-14` GeV\ :sup:`-1`
   * - 25:12
     - ``phi``, smoothed φ
     - unsigned binary angle, LSB 2π/2\ :sup:`14`
   * - 11:0
     - ``cot``, smoothed cotθ
     - signed, LSB 2\ :sup:`-8`

Output packets
~~~~~~~~~~~~~~

The output is one bonded channel of 8 lanes, each 8b/10b at 56 Msymbol/s, so one 64-bit word leaves every 17.86 ns. Byte 7 of a word (bits 63:56) goes on lane 0 and byte 0 on lane 7. The words of a packet leave back to back, and between packets every lane sends K28.5.

.. list-table::
   :header-rows: 1

   * - Word
     - Lanes 0 to 7
   * - start
     - lane 0 K27.7, then packet type (1 byte), event number (2 bytes), vertex index (1 byte), entry count (1 byte), status (2 bytes)
   * - data
     - 8 data bytes
   * - end
     - CRC-32 (4 bytes), then K29.7 on lanes 4 to 7

.. list-table::
   :header-rows: 1

   * - Packet
     - Type
     - Words
   * - vertex packet: start, vertex record (2 words), n momentum entries packed back to back in 48-bit slots, zero fill, end
     - 0x01
     - 4 + ⌈6n/8⌉, at most 40
   * - deferred packet: start, n deferred momentum entries of one vertex, zero fill, end
     - 0x02
     - 2 + ⌈6n/8⌉, at most 38
   * - event trailer: start, end
     - 0x03
     - 2

The CRC-32 is the IEEE 802.3 polynomial over the data bytes of the packet after the start symbol (preset all ones, result inverted, sent most significant byte first, no reflection). The status field of the trailer holds the event flags (bit 15 timed out, bit 14 group 0 missing, bit 13 group 1 missing, bit 12 group 0 incomplete, bit 11 group 1 incomplete, bit 10 candidate overflow, bit 9 ECC double error, bit 8 vertex packets dropped at the deadline, bits 3:0 vertex count). In vertex and deferred packets the status field is zero.

Every used track is reported exactly once, in the packet of the nearest-seed vertex that accepted it. If that vertex is not yet known when a vertex packet leaves, the entry waits and leaves in a deferred packet under its vertex's index. Deferred packets follow the event's vertex packets and precede its trailer. At each packet boundary the oldest event with a packet or its trailer ready goes first, so packets of different events can interleave and a receiver collects them by event number. Within an event, packets leave in completion order.

Core-to-lane requests and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request and result carries a control header, and its numeric payload is laid out in ``lane_fmt_pkg`` (see Numerics).

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``kind``
     - 2
     - request: OPEN, UPDATE, CLOSE. Result: UPDATE_DONE, CLOSED, ABORTED, TIMED_OUT
   * - ``ctx``
     - 2
     - context within the lane
   * - ``slot``
     - 3
     - event slot, 0 to 5
   * - ``gen``
     - 4
     - context generation, advanced by the core at every OPEN of that context
   * - ``evt``
     - 16
     - event number, compared modulo 2\ :sup:`16` for issue priority
   * - ``vtx``
     - 3
     - vertex index, 0 to 7
   * - ``trk``
     - 8
     - track index (UPDATE), or the number of tracks offered to the vertex (OPEN)

Update lanes
------------

Each of the four update lanes runs the gain-form Kalman update of a vertex position x and its 3×3 covariance C for up to four open contexts. A vertex is bound to one context of one lane for its whole fit.

Request protocol
~~~~~~~~~~~~~~~~

The core writes requests into a per-context queue of the lane. A fit is one OPEN, then one UPDATE per track offered, then one CLOSE, all with the same ``gen``.

.. list-table::
   :header-rows: 1

   * - Request
     - Payload
     - Lane action
     - Result
   * - OPEN
     - initial state (beam-spot position and covariance in the lane's state format), ``trk`` = tracks offered
     - loads the context, χ² = 0, ndof = 0, makes ``gen`` current
     - none
   * - UPDATE
     - measurement, H entries, V, χ² cut
     - runs one Kalman update, leaves the state unchanged when the χ² increment exceeds the cut
     - UPDATE_DONE with ``accepted`` and the χ² increment
   * - CLOSE
     - none
     - waits for the context's last update and frees the context
     - CLOSED with the final state
   * - abort (separate handshake, with ``ctx`` and ``gen``)
     - none
     - drops the context's queued work of that generation, lets updates in flight finish and discards them
     - ABORTED once nothing of that generation is in flight

A request whose ``gen`` differs from its context's current generation is dropped without a result. The core binds a new vertex to a context only after its CLOSED, ABORTED or TIMED_OUT result has arrived, so a stale update can never write a later fit's state. The lane frees a context by itself and returns TIMED_OUT when an open context has received no request for 1,024 lane clocks (13.7 µs, beyond the 10 µs event limit), which covers a core that was reset or lost a CLOSE.

Issue grid
~~~~~~~~~~

A lane issues at most one update every 3 lane clocks, on the cycles where the datapath phase is 0. An update issued in cycle t returns its new state in cycle t + 6, and the same context may issue again in that cycle, so one context updates every 6 lane clocks and two contexts share a lane at full rate. Among the contexts that may issue in a slot (open, with a queued request, and not issued in the previous slot) the lane takes the oldest event first (``evt`` compared modulo 2\ :sup:`16`), then the vertex with the most tracks still to issue, then the lowest context number.

Event flow
----------

1. Each receiver lane aligns to the commas of its 8b/10b stream, decodes it and parses frames. A frame header is committed to the lane FIFO once its CRC-8 passes, and each track once its own CRC-8 passes, so unpacking starts while the frame is still arriving.
2. The event builder joins the 16 lane frames of one event number and gives the event one of six slots. It time-stamps the event's last input word, referred back to the pins by the fixed receiver latency. A group whose start of frame has not arrived within the missing window (0.5 µs by default) after the other group's is marked missing. A group that started but does not finish within the longest frame time is marked incomplete and its committed tracks are kept.
3. Two unpack units, one per group, read the resolution table and form the UPDATE payload of each track. The tracks go into the track store, one bank per group for dispatch and a copy of the smoothers' fields beside it, and into the pT-weighted z0 histogram.
4. When the event is complete, the peak search gives up to eight seeds, and each track is assigned to its nearest seed and, inside the assignment window, to the second-nearest as well. A vertex takes at most 48 tracks.
5. The lane binder binds each vertex to a free lane context and streams OPEN, one UPDATE per track and CLOSE into its queue. The lanes return one result per update and the final state at CLOSE.
6. The smoothers refit the momenta of the used tracks to their final vertex, and the formatter sends vertex packets, deferred packets and the event trailer.
7. At 9.0 µs (programmable) after the event's last input word at the pins, the formatter drops the event's unsent packets and deferred entries, the scheduler aborts its unfinished fits, and a trailer flagged timed out goes next.

Every event that is given a slot leaves exactly one trailer, unless a core reset loses it, and the slot is free again after that trailer. An event aborted before its fits start, at its deadline, after 1,024 core clocks without completing or when the lanes return from reset, leaves a trailer flagged timed out with no vertex packets. Event counter 4 counts the trailers flagged timed out.

Fit and seeding parameters (beam spot, χ² cut, seed threshold, assignment window) are captured when an event opens and travel with its work. They are written by the host into a staging set, and a write to ``PARAM_COMMIT`` copies the whole set into the active set between two event openings, so no event starts from a half-written beam spot.

Derived sizes and margins
-------------------------

Input links
~~~~~~~~~~~

At 56 Msymbol/s a lane carries 179 symbols per 3.2 µs event period. A full frame of 9 tracks is 1 + 5 + 9·17 + 1 = 160 symbols, so at least 19 idle commas keep every lane aligned between frames. The 16 lanes carry the 144-track maximum. The receiver gearbox gives a 10-bit symbol every 2.5 group clocks at 140 MHz, and the parser takes one symbol per clock, so it runs at 40 % of its capacity.

Core throughput
~~~~~~~~~~~~~~~

An event period is 307 core clocks at 96 MHz. Each unpack unit takes the 72 tracks of its group, one every 4.3 clocks on average. Each track-store bank and its smoother copy take 72 writes. The bank's read port serves up to 144 dispatch reads (every track in two windows), 47 % of the period, and the copy's up to 72 smoother reads, 23 %. Dispatch streams up to 288 UPDATE requests and 16 OPEN and CLOSE requests at one per core clock, 99 % of the period at the 288-update maximum, so its rate is the first throughput limit after the lanes. The schedule model runs with this rate.

Event slots
~~~~~~~~~~~

An event holds its slot from its first input word until its trailer has left, at most 3.0 µs of arrival plus 10 µs. That spans ⌈13.0/3.2⌉ = 5 event periods, so six slots leave one spare and the pool cannot run out while the deadline holds.

Update lanes
~~~~~~~~~~~~

One lane issues an update every 3 lane clocks, 25 M updates per second, and four lanes give 320 updates per event period against the 288 maximum (90 %). A context issues every 6 lane clocks, so a 48-track vertex takes 48·6 = 288 lane clocks, 3.84 µs. Two contexts of a lane run at full rate together, and the other two hold fits that overlap the next event.

The requirements estimate 64 multipliers for the four lanes. At 75 MHz those give 64·240 = 15,360 multiplier-cycles per event period, 53 per update at 288 updates, while one gain-form update needs 63 products and the form with the inverse applied last about 70. The external load of 288 updates per event is kept, so the lanes need about 24 multipliers each, 96 in all, and the multiplier table in the requirements cannot be met as written. The whole design stays under 140 of the device's 156 multipliers.

Output link
~~~~~~~~~~~

One 64-bit word leaves every 17.86 ns, 179 words per event period. With every entry in its vertex packet the worst event (8 vertices, 144 entries, rounding in every packet) is 8·4 + 108 + 6 + 2 = 148 words. With every vertex also sending a deferred packet it is 8·4 + 8·2 + 2 + 108 + 12 = 170 words (3.04 µs, 95 % of the period). The longest packet is a 48-entry vertex packet of 40 words (0.71 µs), and a packet starts behind at most five words still in the link FIFO (0.09 µs), so a flagged trailer queued at the deadline leaves at most 0.09 + 0.71 + 0.04 + 0.10 µs later, by 9.94 µs.

Latency
~~~~~~~

Worst case at full load, from the event's last input word at the pins:

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
   * - receiver, track check, FIFO crossing
     - 0.15 µs
   * - unpack of the last track, histogram close
     - 0.25 µs
   * - peak search
     - 0.50 µs
   * - assignment to first dispatch
     - 0.20 µs
   * - fit of a 48-track vertex, 48 updates × 6 lane clocks
     - 3.84 µs
   * - lanes shared with the previous event's last fits
     - 0.75 µs
   * - smoothing
     - 0.20 µs
   * - output queue, all of the event's packets ahead (170 words)
     - 3.04 µs
   * - serializer and pins
     - 0.10 µs
   * - total
     - 9.03 µs

The total exceeds the 9.0 µs deadline only when every vertex of an event also sends a deferred packet and everything else is at its worst too. Such an event leaves flagged as timed out by 9.94 µs. The sharing and queue rows are bounds, and the schedule model gives the distribution and the time-out rate.

Scrub sweep
~~~~~~~~~~~

Each block RAM has its own scrubber on its core-side port (for lane queues the core writes, for receiver FIFOs the core reads), which reads one word in every idle cycle of that port. The largest RAM has 1,024 words. With the busiest port idle 1 % of the time the sweep takes 1,024 / (0.01·96 MHz) = 1.1 ms, under the 10 ms limit of the requirements.

Relock
~~~~~~

From a group clock's return: 5 µs of stable clock, 2 µs for the group domain's reset and edge-clock alignment, 60 µs of DELAYF eye training, 10 µs for frame lock and 6.4 µs (two events) to the rejoin number, 83.4 µs against the 100 µs limit.

Resets
------

Each clock domain has its own reset, released alone by a register write or by its own cause (PLL lock, clock loss and return). Each reset is synchronized by three copies of the synchronizer. Each copy of a triplicated unit takes its own copy of the reset, and untriplicated logic takes the vote of the three, so an upset in one reset flop never resets more than one copy. No port accepts a transfer while the logic behind it is in reset, and the other side of each crossing sees that reset through a synchronizer.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Effect
   * - group (``rx0_clk`` or ``rx1_clk``)
     - The group's receivers restart alignment and eye training. The group is marked down and its lane FIFOs are flushed as a whole. An event whose frame from that group was in progress closes with the group incomplete and keeps the tracks already committed, and later events report the group missing until it rejoins. The core side empties the FIFOs and holds their read pointers, and the group side leaves reset only after the core side acknowledges the flush. The group rejoins at the rejoin number.
   * - core (``core_clk``)
     - Open events, the track store and the output queue are lost and no trailer is sent for them. The histogram and z0 table of every slot are cleared before the slot takes tracks again, and an event given a slot whose clear has not ended takes no tracks and leaves flagged timed out. The receiver FIFOs' write ports accept nothing until the core leaves reset. The lanes drop their open contexts and hold their queue pointers. The register file keeps its contents, because it has its own reset, released only at power-up or by a full reset.
   * - lane (``lane_clk``)
     - The lane contexts are lost. The binder accepts no vertex for a lane in reset, flushes its queues, and reports the vertices bound to it with the lane time-out flag. When every lane is up again, the scheduler times out at once each event that is waiting for dispatch or being dispatched, because the work queued while the lanes were down would otherwise hold every later event past its deadline. Each of these events leaves a trailer flagged timed out.
   * - transmit (``tx_clk``)
     - The output lanes send nothing. The formatter discards packets while the transmit domain is in reset, counts them, and never stalls the core.
   * - Ethernet (``eth_rx_clk``, ``eth_tx_clk``)
     - Register access stops. The data path is not affected.

Event builder
=============

The event builder reads the 16 receiver lane FIFOs in ``core_clk``, joins the lane frames of one event number into an event, and gives each event one of six slots. Each input group is read by its own stream, so the tracks of both groups go to the two unpack units while the event is still arriving. The builder tells the scheduler when an event opens and when it closes, with its status and the time stamp of its last input word at the pins. A group monitor per input group watches the group clock and brings the group back after the clock returns.

Both modules keep their control state in one packed struct (``builder_ctrl_t``, ``monitor_ctrl_t``) whose next value is computed from the current value and the inputs only, so the state can be triplicated and voted later without changes to the logic. Track words, time stamps and per-slot flags are datapath registers.

The track word is not selected by stage 1. Each lane has a 128-bit capture register that takes the lane's head track when the lane is popped and is cleared when another lane of its group is popped, so the stage 2 track is the OR of the group's eight registers. The OR takes three LUT4 per bit where the eight-way select took five, at the cost of 1,792 flip-flops. The other fields of the word and the time stamp go through an eight-way select on the encoded lane number.

Normal operation
----------------

Each group has a two-stage pipeline.

- Stage 1 picks one lane of the group per clock by round robin among the lanes whose head word may be taken, pops it and loads the stage 2 register.
- Stage 2 acts on the word. A frame start with no group frame in progress starts the group frame and looks up the event table. A track of a lane that has started the current frame goes to the unpack stream, and a frame end marks its lane done.
- The group frame ends when all eight lanes are done. Its status in the slot becomes done, or incomplete when a lane skipped the frame or lost its end word. A lane frame that the receiver ends itself (a K27.7 or K29.7 inside a track, lock lost) counts as done, and the drop flag of its end word sets close status bit 1.

Stage 1 reads the frame state that stage 2 is about to change, so it follows three rules.

- Tracks and frame ends are always taken, and stage 2 drops those that do not belong to the current frame.
- A frame start is taken when no group frame is in progress, or when it carries the frame's number and its lane has not yet started. It is never taken while stage 2 holds another frame start, so a lane's next frame cannot slip in behind the start that opens the group frame.
- When both groups hold a frame start in stage 2 in the same clock, group 1 waits one clock, so the event table resolves one frame start per clock.

A track leaves on the unpack stream as (slot, track index, track word, lane flags), with the track index 72·group + 9·lane + position. Positions above 8 are dropped. The unpack stream has no ready, so the builder never pushes back on a receiver. It takes one word per clock per group, about 3.6 times the word rate of a group at full load.

Event table
~~~~~~~~~~~

A group frame start with event number *e* is resolved against the slots and the newest opened number as follows. Numbers are compared modulo 2\ :sup:`16`, and *d* = *e* − newest.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - a slot not free holds *e*, it is open and waits for this group
     - join, the group becomes active in that slot
   * - a slot not free holds *e* otherwise
     - discard the frame as late
   * - *d* = 0 or *d* ≥ 2\ :sup:`16` − 8, and the group is not taking its first header as it comes
     - discard the frame as late
   * - otherwise, a slot is free
     - open *e* in the lowest free slot, and flag a sequence break when *d* ≠ 1
   * - otherwise, no slot is free
     - discard the frame and still take *e* as the newest. The overflow is not counted

On an open, the other group waits in the slot when it is up, or when it is rejoining and *e* is not before its rejoin number. Otherwise it is marked down for that event. A number far behind the newest opens as a sequence break, so a restart of the track finders' numbering or an upset in the newest number costs at most one event. The first open after reset has no newest number and is never flagged.

The missing window starts when the slot opens. A group still waiting when the window expires is marked missing, and its frame for that number is discarded as late if it comes after. A join in the clock of the expiry wins. A slot freed in a clock can be opened from the next clock on, because the allocation sees the slots as they were before that clock's release. Events close in opening order, one per clock, once both groups are done, missing, incomplete or down. A closed slot is freed when the scheduler's ``slot_free`` bit for it is set.

Time stamp
~~~~~~~~~~

Each word carries the clock at which it reached the head of its lane FIFO, less ``RX_LATENCY``. The slot keeps the stamp of the last word taken for it, and that stamp goes with the close. Taking the head time rather than the clock of the pop matters at the end of a frame, when 16 words of one group can arrive within a few clocks and the last one waits up to 8 clocks for the round robin. The stamp is still late by the time a word spends behind earlier words of its own lane, which is at most a few clocks. When both groups take a word for one event in the same clock, group 1's word sets the stamp.

Lane frames that disagree
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane whose head is a frame start of another number while the group frame is in progress has skipped the frame (its header failed) or lost its end word. The lane is marked done at once and the frame is flagged short, so the group does not wait for the frame time-out. Its frame start stays in the FIFO until the group frame has ended. A frame start of a lane that has already ended the current frame is held in the same way.

Special cases
-------------

- **Incomplete.** A group frame not ended within ``cfg_frame_time`` after its start is abandoned and marked incomplete. Later words of that frame are dropped.
- **Lost words.** A word flagged uncorrectable by the FIFO is dropped. A lost track sets the event's track-dropped flag. A lost start or end is handled by the skip rule or the frame time-out.
- **Stray words.** Tracks and ends outside a lane frame are dropped. They are expected only after a flush or a time-out.
- **Bad slot index.** Every slot index taken from the control state is range-checked. A bad entry at the head of the order queue is removed.

The builder pulses one ``stats`` flag for each of these drops, but the top level connects ``stats`` to no counter, so the host sees none of them.

Group loss and relock
---------------------

The group monitor divides the group clock by four in the group domain with a free-running counter that has no reset, and samples its top bit through two flops. After ``LOSS_CYCLES`` without a change the group is lost. The monitor then holds the group domain in reset, flushes the core side of the group's lane FIFOs, and drives ``group_down``. The builder marks the group down in every open slot, an active frame becomes incomplete, and the group's words are dropped until it rejoins.

.. list-table::
   :header-rows: 1

   * - Phase
     - Leaves when
     - Limit (core clocks)
     - Time
   * - lost
     - the toggle moves
     - none
     -
   * - stable
     - 5 µs without a gap, and the flush acknowledged
     - 480, acknowledge waited 96 more
     - 5 µs, 6 µs at most
   * - release
     - a fixed time for the group domain to leave reset and align its clock divider
     - 192
     - 2 µs
   * - train
     - all lanes trained
     - 5,760
     - 60 µs
   * - lock
     - all lanes locked, or some locked at the limit
     - 960
     - 10 µs
   * - rejoin
     - one clock, the rejoin number is named
     -
     -

A gap of ``LOSS_CYCLES`` in any phase after lost returns the monitor to lost. A lock phase that ends with no lane locked goes back to lost and counts a retry. The group rejoins at the latest 6 + 2 + 60 + 10 µs after its clock returns, and its first event follows within two event periods (6.4 µs), 84.4 µs in all against the specification's 100 µs.

A pause of the group clock shorter than ``LOSS_CYCLES`` is not a loss, and the group stays up. A track whose symbols were in flight on a lane during the pause may be dropped as a code error, and a lane that slips bits in the pause loses its lock after 8 symbol errors within a window and retrains.

Rejoin number
~~~~~~~~~~~~~

The monitor names the rejoin number from the builder's newest opened number.

- If an event opened within ``cfg_fresh`` (two event periods), the rejoin number is the newest opened plus two. The group's frames before it are discarded, and events opened before it do not wait for the group.
- Otherwise no group is active and the newest number may be any age, so the group's first valid header is taken as it comes. It opens an event even when its number looks late against the stale newest number, and it is flagged as a sequence break unless *d* = 1. The flag follows the number and not the way the header was accepted, because it tells the trigger that events were skipped while no group delivered.
- A rejoin number lapses after ``cfg_rejoin_lapse`` (three event periods). By then the number has passed, and the group is treated as up.

The plan's rule, the newest opened plus two in every case, fails when both groups lose their clocks for longer than 2\ :sup:`15` event periods. For 150 ms of crate restart the number advances by 46,875, the returning group's numbers compare as earlier than the rejoin number, and its frames are discarded for up to 60 ms. The same happens when the other group's clock runs but it sends no headers, which is why activity is judged by the age of the newest open and not by the other group's state. It also happens without the lapse when a group rejoins and then sends no headers for half the number range.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Input or parameter
     - Default
     - Meaning
   * - ``cfg_window``
     - 48
     - missing window, 0.5 µs
   * - ``cfg_frame_time``
     - 288
     - longest frame, 3.0 µs, above the 2.86 µs of a nine-track frame and below the 3.2 µs period
   * - ``cfg_fresh``
     - 614
     - age of the newest open that still names a rejoin number, two event periods
   * - ``cfg_rejoin_lapse``
     - 922
     - life of a rejoin number, three event periods
   * - ``RX_LATENCY``
     - 14
     - core clocks from a symbol at the pins to its FIFO word
   * - ``LOSS_CYCLES``
     - 19
     - 0.2 µs without a group clock toggle

The timers are 12 bits wide and saturate, so a configuration value above 4,095 acts as 4,095. The missing window, the frame time and the rejoin lapse are not counters of their own. Each is the difference between a free-running 12-bit clock count in the control state and the count stored at its start. Each of them acts only until it first expires, which is within 4,095 clocks of its start, so the wrap of the difference is never seen. Only the age of the newest open, which drives ``newest_fresh`` at all times, is a saturating counter.

Ports
-----

.. list-table:: ``event_builder``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``lane_valid``, ``lane_word``, ``lane_double``, ``lane_pop``
     - in, in, in, out
     - lane FIFO heads, first word shown, taken when ``lane_pop`` is set
   * - ``group_down``, ``rejoin_valid``, ``rejoin_any``, ``rejoin_evt``
     - in
     - from the group monitors
   * - ``newest_evt``, ``newest_fresh``
     - out
     - to the group monitors
   * - ``trk_valid``, ``trk_slot``, ``trk_index``, ``trk_word``, ``trk_flags``
     - out
     - one unpack stream per group
   * - ``open_valid``, ``open_slot``, ``open_evt``
     - out
     - event opened
   * - ``close_valid``, ``close_slot``, ``close_evt``, ``close_status``, ``close_stamp``
     - out
     - event closed
   * - ``slot_free``
     - in
     - scheduler's free slots, must fall within two clocks of ``open_valid``
   * - ``time_now``
     - in
     - core time, the scheduler's ``now``
   * - ``stats``
     - out
     - one-clock pulses for the status counters

.. list-table:: ``close_status``
   :header-rows: 1

   * - Bit
     - Meaning
   * - 7, 6
     - group 0, group 1 missing (no frame within the window, or down)
   * - 5, 4
     - group 0, group 1 incomplete
   * - 3
     - a lane's track finder overflowed
   * - 2
     - a lane's track count was clipped to 9
   * - 1
     - a track was dropped by its receiver or lost to an uncorrectable word
   * - 0
     - the event number broke the sequence

Bits 7 to 4 are in the order of the trailer status bits 14 to 11.

.. list-table:: ``group_monitor``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``group_clk``
     - in
     - the group's divided clock
   * - ``lane_trained``, ``lane_locked``
     - in
     - receiver status, already in ``core_clk``
   * - ``flush_done``
     - in
     - the core side of the group's FIFOs is empty
   * - ``group_reset``, ``fifo_flush``
     - out
     - hold the group domain in reset, flush the FIFOs, both in lost and stable
   * - ``train_start``
     - out
     - one ``core_clk`` pulse as training may start
   * - ``group_down``, ``group_up``, ``rejoin_valid``, ``rejoin_any``, ``rejoin_evt``
     - out
     - to the builder and the status registers
   * - ``phase``, ``lost_pulse``, ``retry_pulse``, ``flush_timeout_pulse``
     - out
     - status

Model check
-----------

The joining protocol was model-checked with rumur before the RTL was written, in two Murphi models that ``make model`` runs outside CI.

- ``formal/builder_messages.m`` has one message stream per group (start, track, end). Track finders send frames of the current number, lose headers, cut frames, and restart their numbering. Group clocks are lost and return, frame lock follows after three periods, and the rejoin number is named. The window and frame time-outs fire at any time, and the scheduler releases a closed slot at any time within its life.
- ``formal/builder_pipeline.m`` follows the builder clock by clock with stage 1, the stage 2 registers, the lane flags, the slot table, the order queue and the newest number, with the RTL's round robin, its one stall (group 1 waits when both groups start a frame in the same clock) and no bypasses. Expiry, frame time-out and the scheduler's free bit are inputs of each clock.

Every number is held relative to the event now at the pins, so each state stands for itself at every point of the wrap. A word that a state does not expect stops the check. The properties are:

- ownership: a slot is opened only when free, no two slots in use hold one number, and the order queue holds exactly the open slots;
- data: a track or end goes only to an open slot that is collecting from its group and holds its number;
- order: events close in opening order;
- progress: the oldest open event always has a rule that moves it (window expiry, frame time-out or close), rumur's deadlock check is on, and in the pipeline stage 2 stalls one clock at most because the spacing rule keeps group 0 from holding two starts in a row;
- rejoin: a rejoining group drops frames only of events that had begun when the rejoin was named.

rumur's own liveness check was tried first and dropped, because with clock loss its proof did not finish within the five-minute limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Result
   * - ``msg_traffic``
     - 3 slots, modulus 8, tracks, no clock loss
     - 4,935,966
     - pass, 50 s
   * - ``msg_loss``
     - 2 slots, modulus 8, clock loss and rejoin, no track words
     - 11,400,313
     - pass, 88 s
   * - ``pipe``
     - 2 + 1 lanes, 2 slots, modulus 4, FIFO depth 1, no track words
     - 8,079,022
     - pass, 164 s
   * - ``msg_plan_rule``
     - ``msg_loss`` with the plan's rejoin rule
     -
     - fails the rejoin property, as planted
   * - ``msg_up_rule``
     - ``msg_loss``, judging activity by the other group being up
     -
     - fails the rejoin property, as planted
   * - ``msg_no_lapse``
     - ``msg_loss`` without the lapse of the rejoin number
     -
     - fails the rejoin property, as planted
   * - ``pipe_expiry``
     - ``pipe`` with the window expiry winning over a join in the same clock
     -
     - fails "collecting frame owns its slot", as planted
   * - ``pipe_spacing``
     - ``pipe`` without the spacing of frame starts
     -
     - fails "start of frame that stage 1 should have held", as planted

The times are with four threads. On a loaded machine the same runs took 61, 201 and 196 s, so the pipeline run has less than a factor of two in hand against the limit.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

With six slots the message model ran past 117 million states in ten minutes, so it was cut down.

- The message model has three slots with tracks and two with clock loss, where the RTL has six. Overflow is still reached, since the scheduler may hold a slot for up to four (three) periods.
- The number modulus is 8 in the message model and 4 in the pipeline model. The late span is 2 and 1 numbers where the RTL has 8.
- Eight lanes per group are two in group 0 and one in group 1 in the pipeline model, and one stream per group in the message model.
- The pipeline model has no track words, no clock loss and no rejoin. These are covered at message level, so the flush of a stage 2 register by ``group_down`` is not checked clock by clock.
- In the pipeline model a frame time-out fires only once a lane can deliver nothing more for the frame, which is when the programmed time matters.
- Time is abstract. The frame lock takes three periods, a frame never lags the pins by more than one period, and the missing window can expire at any clock.
- Lost words, range checks on upset indices, the time stamp and the scheduler's side of ``slot_free`` are not modelled.

What the models found and what we decided
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The plan's rejoin rule drops a returning group's frames when the newest number is stale. We take the first valid header when no event opened in the last two periods.
- Judging "no other group active" by the other group's clock is not enough, because a group with a running clock can send no headers. The age of the newest open is used instead.
- A rejoin number named from a fresh newest number goes stale if the group then sends nothing for half the number range. It lapses after three periods.
- A window expiry and a join of the same slot in one clock left a group collecting into a slot marked missing. The join wins.
- Stage 1 popped a lane's next frame start in the clock that stage 2 started the group frame from that lane's previous start. We never pop a start while stage 2 holds one.
- A lane cut off inside its frame kept the group frame waiting for the time-out, and in the model this was a deadlock. A frame start of another number now ends the lane whether or not it had started.

Cases for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is a case for the top-level testbench. The smoke test covers the first and the fourth in short form.

#. Both group clocks stop for longer than 2\ :sup:`15` periods (the numbers advance by 46,875), then group 0 returns alone. Its first frame must open an event, with group 1 missing. No frame may be dropped as before the rejoin number.
#. Group 0's clock stops while group 1's clock runs but all its headers fail, for more than ``cfg_fresh``, and the numbers advance by 46,875. Group 0 then returns. Its first frame must open an event.
#. Group 1 rejoins while group 0 is active, then sends no headers for more than ``cfg_rejoin_lapse`` while the numbers advance by more than 2\ :sup:`15`. Its next frame must be taken.
#. Group 1's first frame start reaches the builder in the clock the missing window expires. Sweep its skew from ``cfg_window`` − 2 to ``cfg_window`` + 2 clocks. The event must either have group 1 joined with all its tracks or missing with none.
#. A lane frame is cut off (no end) and the lane's next frame start follows at once. The next frame must not lose that lane, and the cut frame must be incomplete.
#. With ``cfg_frame_time`` set above one event period, a lane frame without an end is followed by the lane's next frame start. The event must close as incomplete when that start arrives, not at the time-out.

Checks and their status
-----------------------

- ``make model`` runs the three checks and the five planted faults, and fails when rumur is missing, a run takes longer than 300 s, or a check ends without "No error found". It was run once in full, and every run gave the result in the table above. After the size work it was run twice more with a load of 30 to 40 on 15 cores, and ``pipe`` was undecided at 300 s both times while the other runs gave the table's results. ``pipe`` alone then passed in 208 s. The models do not read the RTL.
- The smoke test (``sim/builder_smoke``, Verilator) drives both groups with eight lanes each and checks every track, close order, status and stamp for normal events with 0.3 µs of skew, a missing group, a late group, a cut lane, a lost track, group 1 swept across the clock of the window expiry, a track-finder overflow flag that must not outlive its event, a sequence break, the number wrap, loss and rejoin of group 1 at the newest plus two with group 0 never stalled, the long stop of both clocks with rejoin from the first header and a sequence break on its first event, and a slot overflow. It passes with 5,187 checks. With ``+plant=1`` group 1 is skewed past the window and the test fails, as it must. The builder as it was before the sequence-break fix below fails one check, on the first event after the long stop.
- The independent testbench (``sim/builder``, ``tests/ci.d/buildertb.txt``) was written from this document and the specification, with the RTL read only for its port lists. A C++ harness models the lanes, FIFOs, group clocks and scheduler around both modules, and a reference replays the event table. It runs 12 cases (one of them with three seeds), each check has a planted twin (33 in all), and every twin is caught. It found two misses.

  - After a rejoin from the first header (cases ``stop`` and ``silent``), the first event was 46,895 numbers past the newest but was not flagged as a sequence break. The builder left the flag off whenever the late test was skipped. The event table is right, since a number that breaks the sequence must be flagged however it was accepted, so the RTL was changed and both cases now pass for seeds 1 to 8.
  - In ``normal`` and ``unbalanced`` the stamp check fails when a group's last end word is taken more than 4 clocks after it reached its head. The builder is right here and the testbench's reference is not. The reference keeps only words taken within 4 clocks of the latest end-word head time, so the last word taken drops out and the stamp of an earlier word is expected. In event 65,500 the builder gave 172, the head time of lane 9's end word, which reached its head at clock 186 behind a FIFO bubble and was taken at 191. The reference expected 169, the stamp of lane 15's end word taken a clock earlier. A copy of the reference that applies the cut only to frames ended by a time-out or a group loss passes both cases for seeds 1 to 8, and still fails ``normal``, ``unbalanced`` and ``skew`` on the stamp when the builder stamps the clock of the pop. The two cases stay listed as known misses until the testbench is corrected.
- Both modules pass ``verilator --lint-only -Wall``. The monitor is linted with ``-Wno-UNUSEDPARAM`` because it uses only two constants of the builder package.
- Yosys ``read_slang`` and ``synth_ecp5`` of the builder alone give 3,885 LUT4, 961 PFUMX, 248 L6MUX21, 214 CCU2C and 3,361 flip-flops, and of one monitor 85 LUT4 and 30 flip-flops. Mapped with the hierarchy kept and the LUT4-only ABC script of ``runs/core-input-size.md``, the builder takes 3,153 LUT4 and 246 CCU2C, or 3,645 logic cells. The OR of the lane capture registers is 768 of them, and the select of the other word fields and the time stamps about 500.
- An out-of-context place and route of the builder alone (nextpnr-ecp5, grade 7, ``--placer static``, ``--freq 96``) reaches 70.9, 70.3 and 72.6 MHz on seeds 1, 2 and 3, where the builder before the size work reached 70.6, 68.9 and 73.5 MHz, so **timing is not met**. The critical paths run from the control state through the frame-start decision (late test, slot lookup, open) into the slot table, the stamp enables and the slot flags, with about 3.5 to 4 ns of logic and 10 ns of routing. The unplaced ports of an out-of-context run spread the logic, so the routing share is pessimistic. Registering the eligibility as a request vector and picking from it a clock later would shorten the stage 1 paths, but it adds a read-before-write hazard between the two stage 1 clocks, so the pipeline model must be extended with it first.
- In the top-level testbench (runs/top-tb.md) the unbalanced-group, skew and group-stop cases pass at the pins with the real receivers and I/O models. The cases listed above that stop both groups or silence one are not run at the top level. Upset injection and a four-state run are not run.

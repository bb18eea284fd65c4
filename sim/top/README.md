# Top-level testbench

The testbench runs `archerfish_top` under Verilator with timing, with the behavioural ECP5 primitives of sim/prims, and works only at its pins. A C++ harness owns simulated time. It drives the reference clock, both input groups and the RGMII receive clock, steps the model to the next pin change or the next time slot of the design, and watches the output pins after every step. Expected results come from the reference model, linked in from build/model/libvtxmodel.a and run in the same process.

`toptb.sv` is a thin shell around the top. It adds the `unlock` input, which forces the LOCK output of the tx, core or lane PLL model low to reset that domain (see Resets), and the `open_valid`, `open_slot` and `open_evt` outputs, which copy the event builder's open request by hierarchical reference. The slot of an event cannot be seen at the pins, so a case that must reuse one slot reads it there. The loopback has no such probe.

## Register port

The harness is also the host on the RGMII link (`rgmii_host`). It drives RXC at 125 MHz with the data 2 ns ahead of each edge, as an RGMII-ID PHY does, and sends the request frames of doc/interface.rst to the board's address after reset (02:AF:56:58:00:01), one at a time. Each reply is taken from the transmit pins on both TXC edges and checked for preamble, SFD, FCS, addresses, EtherType, tag and count. Every operation must return status 0, and a read given a value in the case must return it. Reads without a value are printed in the report, which is how the status registers explain a failing case from outside. A request without a reply within 100 µs fails the case.

## Input drivers

Each input group is a forwarded 280 MHz clock and eight lanes at 560 Mb/s, with bit k of every lane starting on clock edge k plus that lane's skew.

- Lane symbols are the model's lane frames (`lane_frames_of`, `encode_lane_frame`), one 179-symbol period per event, followed by any idle periods of the case, encoded to 10-bit codes by the testbench's own encoder with the running disparity carried through the whole run.
- The clock frequency is offset from 280 MHz by 250 ppm, plus a 150 ppm sine wander with a period of 37 µs on group 0 and 53 µs on group 1. The offset is against the 40 MHz reference, which is exact.
- Lane skew is drawn per lane between 0.2 and 3.5 bits (a case can change the range). Group 1 starts its stream 0.1 µs after group 0 unless the case sets another group skew.
- A clock stop freezes the clock and data pins of the group, while its streams go on in time, so the track finder is back on the same event schedule when the clock returns.
- Every case begins with warm-up events whose frames carry no tracks (30 events, 96 µs), long enough for PLL lock, the domain resets, eye training and frame lock. Their results are compared when they appear but are not required.

The driven pins are also captured back and parsed (`input_check`). Every frame must equal the planned symbols, its CRC-8 fields are recomputed independently of the model, and the number of bad track CRCs must equal the number planted by the case.

## Output monitor

Each output group is captured against its own forwarded clock, with lanes 0 to 3 on `tx0_data_p[3:0]` and lanes 4 to 7 on `tx1_data_p[3:0]`.

- Every data pin is sampled once per clock edge, half a bit away from the mean phase of its own transitions, so the capture needs no assumption about the clock-to-data relation of the transmitter. A transition within 0.15 bit of the sampling point counts as an eye violation.
- Each lane aligns on K28.5 and decodes with its own disparity. A clock gap of more than three bits drops alignment.
- Symbols of the eight lanes are paired into a 64-bit word when they lie within half a symbol of each other. Byte 7 is lane 0.
- Packets are rebuilt from the start word (K27.7 on lane 0) to the end word (K29.7 on lanes 4 to 7). The CRC-32 is recomputed and the length is checked against the type and entry count. A line code error, a stray control word or a lane that falls out of step breaks the packet, which is then reported and not checked further.

A K28.5 word between a start word and its end word is a link error and fails the case, because the specification sends K28.5 only between packets. The report counts such words.

## Checks

An event is checked when its trailer arrives.

| Check | Rule |
|---|---|
| Content | The completion order is read from the event's vertex packets, which must name every vertex once. The model formats the event in that order (`format_event`), and every packet must equal it bit for bit, start word, data words and CRC-32. Order between events is not checked, because the sender may pick a younger event when the oldest has nothing ready. |
| Variants | Where the expected result depends on timing the pins cannot show (which tracks a stopped or held group committed, when a group rejoins), the event may match any of a list of forms, each computed by the model. The report counts the matches per variant. |
| Presence | Every required event must leave a trailer. Packets of an event that was never sent, or after its trailer, are failures. |
| Latency | From the end of the last K29.7 of the event on any input lane to the last end-word symbol of its trailer, at most 10 µs. |
| Time-out | A trailer flagged timed out fails a short case, unless the case shortened the deadline. Then it must leave within 0.85 µs of the deadline, and the case may require a number of time-outs. The long run counts them and fails above 0.5 % of its events. |
| Premise | A case may name the seeds that the model must find in an event, and the number of entries that the model must defer in the vertex order the design chose. Where the seeds differ the case fails before it runs. |
| Slot | With `same_slot`, every checked event must be opened in one slot, as the slot probe shows. On the loopback this check fails. |
| Registers | Every reply as above. A read of counter 4 asked for by the case must equal the number of trailers flagged timed out seen by then. |
| Link | Any output link error outside the warm-up and outside a transmit reset fails the case. |

## Cases

Each case is a file in tests/cases/top/. Unless a case says otherwise the events are full load (144 tracks, 9 a lane) from the model's generator. A case can also write an event's tracks itself (`content`).

| Case | Drives | Compares | Review |
|---|---|---|---|
| full_load | 4 events, ID register read during traffic, status registers and event counters read for the report | every event bit for bit, latency, the ID value | 3 in part |
| corrupt_track | a data byte flipped in one track, a CRC-8 byte flipped in another | events as the model computes them without those two tracks | 3 |
| lane_counts | single lanes with no tracks, the rest with 9 | every event | |
| unbalanced_0 | 9 tracks a lane on group 0, none on group 1 | every event, no group flagged | 4 |
| unbalanced_2 | 9 against 2 tracks a lane, both ways round | every event, no group flagged | 4 |
| skew_inside | group 1 frames 0.4 µs behind group 0 | every event, no group flagged | 4 |
| skew_outside | group 1 frames 0.6 µs behind group 0 | every event without group 1's tracks and with group 1 missing | 4 |
| reset_core | core PLL lock held low for 1 µs in traffic | events clear of the reset window bit for bit, events in it may be lost or framed only | 8 |
| reset_lane | lane PLL lock held low for 1 µs in traffic | as reset_core | 9 in part |
| reset_tx | tx PLL lock held low for 1 µs in traffic | as reset_core, link errors allowed in the window | |
| group_stop | group 1 clock stopped mid-track for 6 µs, event number wrapping through 0, Poisson load | 40 events all required: the cut event as incomplete, later ones as missing, then missing or complete until 100 µs after the return, complete from then on | 7 |
| hold_rx0, hold_rx1 | the group domain held in reset by `RESET_HOLD` for 5 µs, Poisson load | as group_stop, for the held group, with the cut taken at the time the hold acted (see Resets), and the `RESET_STATUS` bit read back while held | 7 in part |
| stop_status | group 0 clock stopped for 22 µs, Poisson load, and `GROUP_STATUS`, `LANE_STATUS`, `RESET_STATUS` and the receiver registers of lanes 0 and 7 read 20 µs into the stop | as group_stop, for group 0, and the registers: group 0 down and in reset, its lanes without lock, training or counts, group 1's lanes locked and trained | |
| hold_core, hold_lane, hold_tx | the domain held in reset by `RESET_HOLD` for 2 µs | as reset_core, and the `RESET_STATUS` bit read back while held | 8, 9 in part |
| params_change | χ² cut 4.0 and `BEAM_X` 220 written with `PARAM_COMMIT` in traffic | each event equal to the model with the old or the new set, the new set required from 10 µs after the request | 9 |
| deadline | `OUTPUT_DEADLINE` cut to 200 core clocks (2.08 µs) ahead of the checked events | each trailer flagged timed out within 0.85 µs of the deadline, at least 3 time-outs | 2 |
| paired_load | 14 paired-load events (288 updates each) every 3.2 µs, `NEAR_WINDOW` and `SECOND_WINDOW` 2,560 written with `PARAM_COMMIT` ahead of them | every event bit for bit, latency, no time-out | |
| deadline_short | `OUTPUT_DEADLINE` cut to 30 core clocks, which falls in peak search or assignment | one trailer flagged timed out per event, counter 4 | 2 |
| hold_lane_long | the lane domain held by `RESET_HOLD` for 4 µs while an event waits for dispatch, 16 events | every event leaves a trailer, those outside the window bit for bit, counter 4 | 9 in part |
| arrive_timeout | `MISSING_WINDOW` 2,000 core clocks and commas in place of the last event's group 1 frames | that event's trailer flagged timed out, the others bit for bit, counter 4 | |
| deadline_steps | one event content 40 times, `OUTPUT_DEADLINE` stepped by one core clock per event from 640 to 679, across the trailer's departure | every event leaves one trailer, bit for bit unless flagged, counter 4 | |
| hold_core_reuse | the core domain held by `RESET_HOLD` for 3 µs from 1.5 µs into the second event | every event starting from 9.5 µs bit for bit, on the slots that were open at the reset | 8 |
| stale_accept | written content, threshold 1, χ² cut 16,383, near window 5,000, second window 900. One event with tracks 0 to 47 at bin 100 and 48 to 89 at bin 104, then 16 events with tracks 48 to 59 moved to bin 101, three idle periods after each. Bin 10 of the resolution table read back | the seeds at bins 100 and 104, the overflow of the vertex at bin 100, 12 deferred entries in every later event, every event in one slot, every event bit for bit, the bin read back and counter 7 (tracks dropped in the core) zero | |
| stale_accept_reset | as stale_accept, with the core domain held by `RESET_HOLD` for 3 µs after the first event's trailer and bin 10 read again after the release | as stale_accept, all 17 events in one slot | |
| long | 300 events | as full_load, time-outs counted | 2 in part |

An event counts as inside a reset window when its frames start within 10 µs before the reset or up to one event period after the domain's release, which is the 1 µs hold, the 6.4 µs lock filter and 1 µs of margin. Such an event may also leave flagged timed out, because a lane reset loses the work of its vertices, but its trailer must still leave within 0.85 µs of the deadline.

## Resets

The top has no reset pin, so each domain is reset in two ways where it can be:

- By its own cause. The core, lane and tx domains lose their PLL's lock, which the harness forces low on the PLL model (`tx_pll`, `core_pll` and `lane_pll` inside `clocks`). The lane PLL also clocks the Ethernet domains, so they are reset with the lane domain and the register port is silent meanwhile. The group domains lose their clock.
- By register. A write of one bit of `RESET_HOLD` holds that domain alone, and a second write releases it.

The inputs carry symbols in every cycle, so the first cycle after each release sees traffic, but the harness cannot tell that cycle exactly from the pins.

### Group hold

A group hold acts only after its request has crossed the register port, so the time it acts is bounded from the RGMII pins. It cannot act before the last byte of the request frame is on RXD. It has acted before the reply starts on TXD, because the same request reads the group's `RESET_STATUS` bit back and the read must return it set. In hold_rx0 and hold_rx1 this window is 0.44 µs wide.

The held group's receivers stop committing words at one time T inside the window. A lane word (header, track or frame end) that ends at the pins at time w is committed when w + d + e ≤ T. The receiver latency d lies between 0 and 14 core clocks (146 ns) and is the same for the whole group. The lane term e lies between 0 and 3.5 receiver clocks (25 ns), because each lane's gearbox gives a symbol every 2.5 clocks at its own phase. The harness records w for every word as it drives it. An event whose frame on the held group was sent before the release is judged after the reply has arrived, and every combination of per-lane word counts that some T, d and e allow is one form:

- no header committed: the group missing;
- some words committed but not every frame end: the group incomplete, with exactly the committed tracks of each lane;
- every word committed: the frame in full, or the group missing (see Open points).

Each form is computed by the model and compared bit for bit, so a reported track must lie before the cut on its own lane and every committed track must be reported. An event that needs these forms fails when the hold request was never answered without error.

## Planted faults

Each check is run once on a bad input and must fail with its own message. The loopback runs use full_load.

| Plant | Bad input | Message |
|---|---|---|
| flip | one bit of an expected vertex record | `data word 0` |
| drop | one expected packet removed | `packets, expected` |
| latency | 10 µs added to one measured latency | `after the last input word` |
| missing | one more event expected than sent | `no trailer` |
| crc | one bit of a received data word flipped before the CRC check | `CRC-32 error` |
| code | one received 10-bit code corrupted inside a packet | `line code error inside a packet` |
| lane | output lane 6 shifted by one symbol | `unexpected word` |
| input | one driven code flipped without telling the input check | `line code error in a driven frame` |
| codes | one code of the model's encoder changed before the comparison | `FAIL D26.2` |
| register | the expected ID value changed in one bit | `read 0x41465658, expected 0x41465659` |
| skew (board) | group skew of 0.6 µs on skew_inside with the expectation unchanged | `event 600x (expected):` |
| hold (loopback and board) | the hold window of hold_rx1 moved 1 µs earlier | `no form of group` |
| flip (board) | as flip, on the board top | `data word 0` |

## Loopback

`build/toptb/loopback` runs the same drivers, monitor and checks without the design. A behavioural serializer stands in for the board. It sends each event's words from the model 3 to 6 µs after its inputs, with the vertices completing in a random order, on two forwarded-clock groups whose data lag their clocks by 0 and 439 ps. It answers register requests from a small register set. A group hold takes effect when the loopback decodes the `RESET_HOLD` write, and the held group keeps the words that ended at the pins before then. This is how the harness itself was brought up and how the planted faults are shown. The loopback has no deadline, so the deadline case fails on it by design.

## Commands

| Command | Runs |
|---|---|
| `make top-tb-build` | Verilator build of the board top and harness, build/toptb/obj/Vtoptb |
| `make top-tb` | every short case, the planted faults and the line-code test |
| `make top-tb-case-NAME` | one case on the board top, log in build/toptb/NAME.log |
| `make top-tb-loopback-NAME` | one case on the loopback |
| `make top-tb-long` | the 300-event run, log in build/toptb/long.log |

The harness options are `--case=FILE`, `--events=N`, `--plant=NAME` and `--allow-timeouts`.

## Case file

| Line | Meaning |
|---|---|
| `seed N`, `load full\|poisson\|paired` | generator settings |
| `warmup N`, `events N`, `first_event N` | empty warm-up events, checked events, number of the first checked event |
| `group_skew US`, `lane_skew MIN MAX`, `drift GROUP PPM WANDER PERIOD_US` | input timing |
| `tracks E LANE COUNT`, `group_tracks E GROUP COUNT` | keep the first COUNT tracks on a lane or on every lane of a group (E is a checked event or `all`) |
| `corrupt E LANE POSITION BYTE MASK` | XOR MASK into byte BYTE (16 is the CRC-8) of a track |
| `stop GROUP FROM_US TO_US` | clock stop. Every time is counted from the nominal start of the first checked frame on group 0 |
| `reset tx\|core\|lane AT_US LENGTH_US` | PLL lock held low |
| `hold tx\|core\|lane\|rx0\|rx1 AT_US LENGTH_US` | `RESET_HOLD` set and cleared |
| `write AT_US ADDR=VALUE ...`, `read AT_US ADDR=VALUE ...` | one request frame of writes, or of reads with their expected values |
| `params AT_US NAME=VALUE ...` | staging writes and `PARAM_COMMIT` in one frame, and the expectation from then on (`beam_x`, `beam_y`, `beam_z`, `sigma_x`, `sigma_y`, `sigma_z`, `cut`, `threshold`, `near`, `second`, `deadline`, `missing`, `incomplete`, in register units) |
| `probe AT_US ADDR ...` | reads printed in the report, not checked |
| `expect_timeouts N` | at least N events must time out |
| `count_timeouts AT_US` | read counter 4 (0x0204), which must equal the trailers flagged timed out seen by the reply. The read must come after the last trailer |
| `require_trailers` | events inside a reset window must still leave a trailer, flagged timed out or not |
| `checked_after US` | events whose frames start from then on are required and compared in full, even inside a reset window |
| `repeat_content` | every checked event carries the tracks of the first, under its own event number |
| `silent E GROUP` | commas in place of checked event E's frames on every lane of the group, with its clock running. The event may leave with the group missing or flagged timed out |
| `expect_missing GROUP` | the group is expected missing in every event |
| `tail US` | time run after the last frame, 12 µs by default |
| `content E FIRST LAST Z0 BIN QINVPT` | tracks FIRST to LAST by index (72·group + 9·lane + position) with that z0, resolution bin and q/pT, and φ0, cotθ, d0 and quality zero. An event with content lines has no generated tracks. E is a checked event, a range `N-M` or `all`, and values may be hexadecimal |
| `idle E PERIODS` | event periods of commas on every lane of both groups after the event, with the clocks running and no event number used |
| `expect_vertex E BIN NEAREST CANDIDATES ACCEPTED DROPPED` | the model must seed a vertex at that histogram bin with that many nearest-seed tracks, offered candidates, accepted tracks and candidates dropped past 48, and no vertex beyond those listed |
| `expect_deferred E COUNT` | in the vertex order seen, the model must put COUNT entries in deferred packets |
| `same_slot` | every checked event must open in one slot |
| `table_check AT_US BIN` | `RES_CMD` reads the bin into the holding registers, and a second request 1 µs later reads them, each checked against the model's default table |

## Open points

- The specification does not say whether idle words may appear inside a packet. The monitor accepts them and counts them per packet.
- A group reset reports the group's tracks in open events as missing, but which events count as open is not defined. An event whose frame on that group had started before a clock stop may therefore match the group missing, besides the incomplete forms. For a hold this is allowed only for a frame that was complete when the hold acted.
- A clock stop is still modelled as a cut at the same track position on every lane, within 0.3 µs of the stop.
- The 146 ns receiver latency and the 25 ns lane spread of the group hold model are taken from the design documents and have not been measured. Because the k-th tracks of the eight lanes end within a few nanoseconds of each other, every mix of k and k + 1 kept tracks is accepted near each cut, so the 0.58 µs span of T − d gives 511 forms for the cut event of each hold case.
- The cycle in which a domain leaves reset is not visible at the pins, so the access in the first cycle after a reset is covered only by the continuous input traffic.
- Order between events is not checked (see Checks).

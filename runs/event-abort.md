# Event aborts, stale tables after a reset and the time-out counter

Three faults in the life of an event slot, found at the pins and mended in the scheduler, the reporting rule, the histogram and the assignment. "Before" is commit 9cc67bf with the testbench code and cases of c26d3b4 and 50158eb added, "after" is 50158eb (the mend is 9079c97).

## Aborted events left no trailer

The reporting rule made a slot active only when dispatch took the event's candidate lists, and it ignored the deadline of a slot that was not active. The formatter picks trailers only from active slots. An event aborted while closing or seeding, at its deadline, by the 1,024-clock arrive limit or when the lanes came back from reset, therefore never reached the formatter. No trailer left, counter 4 still counted the abort, and the scheduler kept the slot in draining for 8,191 clocks (85 µs), so later events could find no free slot.

The reporting rule now opens such a slot itself when the abort arrives, with the event number and status bits that the scheduler passes along with the abort (`abort_evt`, `abort_status`), no vertices and the time-out set. The formatter then sends its flagged trailer through its usual path and releases the slot. An open that meets the deadline in the same clock keeps the time-out, which it used to lose. When several slots are due in one clock, as after a lane release, the scheduler now aborts the oldest event first, so the slots are opened for the formatter in event order.

## Stale histogram and z0 table after a reset

A slot's histogram and z0 table were cleared only when the scheduler moved the slot into draining. A core reset (and a full reset) returned every slot to free and dropped the pending clears, so the counts and z0 words of the events open at the reset stayed in the block RAMs and were added to the next event on each of those slots.

Both units now request the clearing of all six slots at reset. The sweeps take the lowest slot first and run in the idle clocks of the write ports, 37 clocks a slot and 222 for all six with nothing else writing. The builder may open a slot before its sweep has ended. The scheduler marks such an event spoiled: it takes no tracks, gets the current time as its deadline at its complete and leaves flagged timed out. After the sweeps no unit of the seeding block depends on the zeros loaded with the bitstream, because the chain links, the vertex table and the track store are read only where the slot's current event has written them.

## Counter 4 counted events whose trailer left unflagged

Counter 4 counted every `abort_valid`. The scheduler fired the deadline for any slot that was not free or arriving, also one whose trailer had just been taken by the formatter or had left while the slot waited for its clears. Such a trailer leaves unflagged.

The scheduler no longer aborts a slot whose trailer has been taken, in that clock or before. Counter 4 now counts the trailers flagged timed out as the sender takes them (`trailer_timed_out` of the formatter), which is exactly the set of events whose trailer carries bit 15. The formatter change is two lines: the output port and

```
assign trailer_timed_out = sstate == S_TRAILER && !emit_valid && slot_view[s_slot].timed_out;
```

The abort pulse still reaches the binder and the reporting rule as before. A deadline that falls between the trailer's start word and the slot's release still marks the slot timed out, but the trailer has already left unflagged and is not counted.

## Tests

Top-level cases (tests/cases/top), each run with `make top-tb-case-NAME`:

| Case | Before | After | Run time |
|---|---|---|---|
| deadline_short (deadline 30 clocks, 3 events) | FAIL: no trailer for events 15100 to 15102, counter 4 reads 6 with 0 flagged trailers seen | PASS: 15 flagged trailers (12 of them warm-up events), counter 4 reads 15, trailers 0.69 µs after the last input word | 14 s |
| hold_lane_long (lanes held 4 µs, 16 events) | FAIL: event 19002 no trailer, counter 4 reads 2 with 1 flagged trailer seen | PASS: 16 of 16, 2 flagged, counter 4 reads 2 | 20 s |
| arrive_timeout (missing window 2,000 clocks, group 1 silent in the last event) | FAIL: event 29005 no trailer, counter 4 reads 1 with 0 flagged | PASS: 6 of 6, 1 flagged, counter 4 reads 1 | 15 s |
| hold_core_reuse (core held 3 µs, 10 events) | FAIL: event 23003 gives 8 vertex packets for 5 vertices, event 23004 a wrong entry count | PASS: 7 of 7 events after the release bit for bit | 15 s |
| deadline_steps (one content 40 times, deadline 640 to 679 clocks) | FAIL: counter 4 reads 30 with 23 flagged trailers seen | PASS: 40 of 40, 23 flagged, counter 4 reads 23 | 25 s |

Seeding testbench (`build/seeding/obj/seeding_tb`):

| Run | Before | After |
|---|---|---|
| `--events=16 --reset-event=6` | FAIL: seeds, overflow, stream and list of 2 events, 243 vertex-table entries, and the event opened during the clear not aborted | PASS, 14 events after the reset checked |
| `--events=12 --late-trailer-event=4` | FAIL: "abort of a slot whose trailer has been sent" | PASS |
| `--plant=reset` on the reset run | | fails on the reset check, as it must |

The failing lines before the mend:

```
FAIL event 15100: no trailer
FAIL counter 4 reads 6 at 115.297 us, 0 trailers flagged timed out seen
FAIL event 19002: no trailer
FAIL counter 4 reads 2 at 159.298 us, 1 trailers flagged timed out seen
FAIL event 29005: no trailer
FAIL event 23003 (expected): vertex packets name vertices 4 3 6 2 1 5 7 0, expected each of 0 to 4 once
FAIL event 23004 (expected): packet 0 (vertex, vertex 4): start word fb0159dc04110000, expected fb0159dc04100000
FAIL counter 4 reads 30 at 237.298 us, 23 trailers flagged timed out seen
check reset      1 FAILED
check table      243 FAILED
FAIL deadline: abort of a slot whose trailer has been sent
```

In deadline_steps 7 of the 40 stepped deadlines fell after the formatter had taken the event's trailer, so the abort was counted while the trailer left unflagged.

## Register holds in the top-level testbench

The testbench wrote `RESET_HOLD` in the order of its PLL controls (tx, core, lane) rather than the register's (core, lane, tx), so the hold_core case held the lanes, hold_lane the transmit domain and hold_tx the core. The bits now follow doc/interface.rst. With the right domains hold_core, hold_lane and hold_tx pass before and after the mend. Before it, hold_lane lost one event inside its window without a trailer, after it none.

## Not run or not covered

- A core reset in the 37 clocks before slot 0 is clear is shown only in the seeding testbench, where the event opened then is aborted. No top-level case opens an event that early.
- The acceptance RAM of the reporting rule tags each entry with the slot's 4-bit generation, which restarts at a core reset and wraps after 16 events. A stale entry can then match and drop a second-seed momentum whose nearest vertex overflowed. It was left as it is.
- Timing of the changed scheduler and reporting rule was not run. The other lines of the flow, tmr and planted lists were not rerun apart from `make -j4 synth` and fault 2 of tests/planted/faults.tsv.

## Size

In the flow's synthesis of `seeding_top` (`make synth`, build/flow/part_seeding_top_stat.txt) the mend adds 281 LUT4, 40 CCU2C and 6 flip-flops, 12,815 LUT4 against 12,534 on 9cc67bf. The comparison of event numbers that picks the oldest due slot takes the 40 CCU2C and 4 of the LUT4, since the same synthesis without it gives 12,811 LUT4 and 1,855 CCU2C. The other LUT4 come from the remaining scheduler changes and the multiplexers of the abort's event number and status, which were not separated further. The whole design still synthesizes (`make -j4 synth`, 5 min 20 s).

## CI

The lists tests/ci.d/seeding.txt, schedule.txt, output.txt and toptb.txt were run with `python3 scripts/run_ci.py` on a folder holding only those four lists, `--jobs 3`.
On 50158eb with the top-level build already current, 85 passed and 0 failed in 8 min 34 s. The toptb list took 513 s, of which the five new cases take 82 s (deadline_short 12 s, hold_lane_long 17 s, arrive_timeout 12 s, deadline_steps 24 s, hold_core_reuse 17 s). The three new seeding lines take under a second each. Every test of these lists that passed on 9cc67bf still passes.

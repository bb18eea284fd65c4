# Event builder testbench

The testbench in `sim/builder/` drives `event_builder` and its two `group_monitor` instances through a wrapper (`builder_tb_top.sv`) from a C++ harness built with Verilator 5.046 at `-O2`. It was written from doc/event_builder.rst, the receiver FIFO word and event flow of doc/specification.rst and the lane FIFO read side of doc/cells.rst. The RTL was read only for its port lists.

## Stimulus and reference

Each lane is modelled from its frame symbols at 56 Msymbol/s. A word is written to the lane FIFO `RX_LATENCY` (14) core clocks after its last symbol at the pins, and only for frames that start after the lane has trained. A popped word is followed by the next one on the next clock, or two clocks later on 10 % of pops in the normal and mixed cases. Both group clocks run at 140 MHz with a small offset, and a stopped clock stops the lane writes at that instant. The receivers drop training and lock while the monitor holds `group_reset`, and train 33 µs after `train_start` (59 µs in `loss-slow`). The FIFO model flushes on `fifo_flush` and answers with `flush_done`. The scheduler model lowers `slot_free` one or two clocks after `open_valid` and raises it 300 to 900 clocks after the close.

The reference runs after the simulation. It takes the words that reached the FIFO heads, the observed `group_down` and rejoin namings, and the `slot_free` releases, and replays the event table of doc/event_builder.rst frame by frame. Where a decision falls within 4 clocks of a boundary (missing window, frame time-out, a mode change, a slot release), both outcomes are allowed in the window sweep, and anywhere else the run fails with a `reference` message so that the stimulus is moved.

Checks on every event: number and open order, lowest free slot, close order and close time, the eight status bits, the time stamp, and every track (index, word, lane flags, no duplicates, nothing from a missing group, every committed track present, positions in order within a lane, events in order on each stream). Further checks: slot overflow, lost-word and sequence-break counts, rejoin drops, at most one word taken per group per clock, `newest_evt` and the rejoin rule at each naming, `group_down` within 30 clocks of a stopped clock, `train_start` 672 to 768 clocks after the clock returns, the rejoin named within 20 clocks of training, the relock time against the specification's 100 µs, and that the first event with the returning group is the rejoin number.

## Cases

| Case | What it does |
|---|---|
| `normal` | 40 events across the number wrap, group 1 0.3 µs late then group 0 0.3 µs late, 0 to 9 tracks per lane with every fifth event full, lane flags, a clipped count, a receiver drop and a lost word |
| `unbalanced` | 9 tracks per lane on group 0 against 0 and 2 on group 1, either group first by 0.3 µs |
| `skew` | skews of 0.4, 0.6 and −0.6 µs, then group 1 swept from 42 to 54 clocks behind group 0 |
| `cut`, `cut-long` | a lane cut after 4 and after 8 tracks, a lane whose header failed, a lane cut after its start word, with `cfg_frame_time` 288 and 400 |
| `loss`, `loss-slow` | group 1's clock stopped 1.5 µs into a frame for 10 µs, rejoin number named from 65,534 and 65,535 |
| `stop` | both clocks stopped, numbers advanced by 46,875, group 0 back after 20 µs and group 1 after 80 µs |
| `silent` | group 0's clock stopped while group 1 runs with every header failing, numbers advanced by 46,875 |
| `lapse` | group 1 rejoins with a number, sends no headers for 7 periods while the numbers jump by 40,000 |
| `sequence` | jumps of +105 and −64, a number 6 behind, a repeated number, then all six slots held for 13 periods |
| `mixed` | 150 events with random skew up to 0.4 µs and rare cut, skipped, lost, dropped, flagged and clipped lanes, seeds 1 to 3 |

The stop of 150 ms is compressed to 20 µs. The numbers still jump by 46,875, and the builder's 12-bit timers saturate after 4,095 clocks, so the age of the newest open is the same to the builder.

## Results

Run at commit 6906bab (`event_builder.sv` 25c20a48a7b7, `event_builder_pkg.sv` 7e7bc6ccd0bc, `group_monitor.sv` c07faf8e1fe1, first 12 hex digits of SHA-256). The whole list in tests/ci.d/buildertb.txt takes about 21 s, of which 14 s is the Verilator build. Seeds 1 to 8 gave the same failures.

| Case | Events | Tracks | Checks passed | Failed | Result |
|---|---|---|---|---|---|
| normal | 40 | 3,365 | 3,647 | 8 (stamp) | miss |
| unbalanced | 16 | 1,280 | 1,387 | 15 (stamp) | miss |
| skew | 56 | 3,023 | 3,396 | 0 | pass |
| cut | 14 | 1,000 | 1,108 | 0 | pass |
| cut-long | 14 | 1,000 | 1,108 | 0 | pass |
| loss | 45 | 2,625 | 2,941 | 0 | pass |
| loss-slow | 45 | 2,323 | 2,631 | 0 | pass |
| stop | 37 | 1,985 | 2,249 | 2 (status, sequence) | miss |
| silent | 20 | 1,283 | 1,435 | 2 (status, sequence) | miss |
| lapse | 34 | 1,643 | 1,875 | 0 | pass |
| sequence | 30 | 2,205 | 2,425 | 0 | pass |
| mixed, seeds 1 to 3 | 150 each | 10,470 to 10,755 | 11,530 to 11,815 | 0 | pass |

Relock as seen at the output, from the clock's return to the start of the first frame that joins an event:

```
loss       group 1 relock: clock back at 42.34 us, rejoin named 40.10 us later, first joined evt 0 starts 46.10 us later
loss-slow  group 1 relock: clock back at 42.34 us, rejoin named 66.10 us later, first joined evt 1 starts 71.70 us later
stop       group 0 relock: clock back at 48.84 us, rejoin named 40.11 us later, first joined evt 47899 starts 42.50 us later
stop       group 1 relock: clock back at 108.84 us, rejoin named 40.10 us later, first joined evt 47918 starts 43.60 us later
```

The window sweep split at one delay: group 1 joined when its start word reached the FIFO head up to 49 clocks after group 0's, and was missing from 50 clocks, with all or none of its tracks in every event.

### Time stamp late after a long wait at the head

When the last word of an event waits at its FIFO head for more than 4 clocks, `close_stamp` is late by the wait less 4 clocks. Over all cases the error was 0 for waits of 0 to 4 clocks, 2 for 6 and 3 for 7. The long waits happen at the end of full frames, when the end words of eight lanes arrive within a few clocks, which is the case the time stamp section of doc/event_builder.rst gives as the reason for taking the head time.

```
FAIL stamp: evt 65500 stamp 172, expected one of 169 (last word taken 7 clocks after it reached its head)
FAIL stamp: evt 65505 stamp 1706, expected one of 1703 (last word taken 7 clocks after it reached its head)
FAIL stamp: evt 65510 stamp 3242, expected one of 3240 (last word taken 6 clocks after it reached its head)
```

### No sequence break after a rejoin from any header

After both clocks stop (`stop`), or one stops while the other sends nothing (`silent`), the returning group's first frame opens its event as required, with the other group missing. The number is 46,895 (46,892 in `silent`) past the newest, but neither bit 0 of `close_status` nor the `sequence_break` pulse is set. The event table flags a sequence break whenever d ≠ 1, so we report this as a miss. If a first header taken as it comes is meant to carry no flag, the table needs a row for it.

```
FAIL status: evt 47899 status 40, expected 41 (bits 00 free)
FAIL sequence: 0 sequence breaks counted, expected 1 to 2
```

## Planted twins

Every check has a planted twin in the CI list. `expect_fail.sh` first runs the case without the plant and fails if the named check already fails there, then runs it with the plant and passes only if the run exits with 1 and the named check printed its failure. All 33 twins passed this way. The stamp twin runs in `skew`, since `normal` fails its stamp check without a plant.

Some parts of a named check have no twin of their own: the close order and the number named by the close (the twin moves the close time), the status bits for overflow and clipped counts (the twins move the missing, incomplete, dropped and sequence bits), the check that the other group stays up while one clock is stopped, the rejoin-naming time in the monitor check, and the start-up guard that both groups come up within 300 µs of reset.

## Left unclear by the documents

- Whether a discarded frame (late, or before the rejoin number) holds back the group's next frame start until it ends. The stimulus keeps such frames clear of the next start (late frames of at most 7 tracks in `skew`), and the reference fails the run if they overlap.
- The clock of the window expiry relative to the FIFO heads. Only the split at one delay and all-or-none joins are checked, not the delay at which it falls.
- Which word sets the stamp when both groups take a word of the event in the same clock, and whether lost words and words at a time-out count. Any of them is accepted.
- The meaning of `trk_flags`. We took bits 1:0 of the lane's start word (clipped count, track-finder overflow), and the builder agrees.
- Whether the counters pulse per word or per frame. Rejoin drops are checked as zero or non-zero, and the late-frame, stray, bad-position and bad-kind pulses are not checked.
- Whether the first frame after a stale rejoin is a sequence break (above).

## Not run

- Upsets in the control state and bad slot indices, positions above 8, bad kinds and stray words.
- The monitor's retry path, its flush time-out, and training or lock at their phase limits.
- A reset of the core domain in mid-traffic, a four-state run and line coverage.
- The real receiver lanes and FIFOs. The lane model follows the documents, and the 150 ms stop is compressed as described above.

## Follow-up

The two misses were then traced. The stamp miss of `normal` and `unbalanced` was in the testbench's reference: its stamp check left out any end word taken more than 4 clocks after the frame's last end word reached its head, so it expected an earlier word's stamp while the builder stamps the last word taken, as documented. The cut now applies only to frames ended by a time-out or a group loss. The sequence-break miss of `stop` and `silent` was in the builder, which left the flag off the first event after a rejoin taken from any header. The flag now follows the number. After both changes every line of tests/ci.d/buildertb.txt and tests/ci.d/builder.txt passes (52 of 52), with all planted twins failing as they must.

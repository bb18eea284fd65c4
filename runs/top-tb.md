# Top-level testbench bring-up

The pin-level testbench in sim/top was built and run first on its own loopback and then on `archerfish_top` as it stood, with the receivers, clocking and transmit link in place but no packet reaching the output lanes yet. Every board case fails for that reason. The failures are listed below as misses and none of the cases was eased.

## Loopback

The loopback replaces the board with a behavioural serializer fed by the model's words (see sim/top/README.md), which sends one of the accepted variants of each event at random. Every case except deadline passes on it, which checks the drivers, the output monitor, the variant logic and the register host against each other.

| Case | Required events | Passed | Matched variants |
|---|---|---|---|
| full_load | 4 | 4 | expected |
| corrupt_track | 3 | 3 | expected, 2 planted CRC-8 failures seen on the pins |
| lane_counts | 3 | 3 | expected |
| unbalanced_0, unbalanced_2 | 3, 4 | 3, 4 | expected |
| skew_inside, skew_outside | 3, 3 | 3, 3 | expected (group 1 missing in skew_outside) |
| reset_core, reset_lane, reset_tx | 4 each | 4 each | expected, 5 events in the window |
| hold_core, hold_lane, hold_tx | 5 each | 5 each | expected, 6 events in the window |
| group_stop | 40 | 40 | 8 frames cut by the stop, missing and full forms matched |
| hold_rx0, hold_rx1 | 40 each | 40 each | incomplete, missing and full forms matched |
| params_change | 8 | 8 | 4 with the old set and 4 with the new one, the last 3 allowed only the new one |
| long | 300 | 300 | expected, 3 deferred packets |

The deadline case fails on the loopback with "0 events timed out, the case expects at least 3", as it must, because the loopback has no deadline.

Every planted fault was caught by its own check with its own message (flip, drop, latency, missing, crc, code, lane, input, register on the loopback, and the model encoder comparison). The testbench's 8b/10b encoder agrees with the model's for all 536 symbol and disparity combinations and re-encodes the 11,456 symbols of tests/cases/model exactly.

## Board top

The Verilator build of the top with the primitive models takes about 75 s. On the top with the event builder and the host side in place, the CI list (tests/ci.d/toptb.txt) ran in 361 s with the build already done, so about 7.3 minutes with it. The board cases take 9 to 23 s each.

No packet has left the output lanes in any run, so every event case fails with "no trailer". The output link itself comes up: every lane carries aligned K28.5 from about 8 µs on, with no eye violation, code error or unpaired symbol. The register port answers, and the ID register reads 0x41465658 during traffic.

The status registers, read over RGMII at 100.7 µs (4 µs into the checked events of full_load), show where the events stop:

```
register at 100.7 us 0x0010 reads 0x00000007    PLL_STATUS, all three locked
register at 100.7 us 0x0011 reads 0x00000000    GROUP_STATUS, neither group up
register at 100.7 us 0x0012 reads 0xf77bf77b    LANE_STATUS, lanes 2, 7 and 11 neither locked nor trained
register at 100.7 us 0x0013 reads 0x00000000    RESET_STATUS, no domain in reset
```

The three lanes that do not lock are those whose data edge at the pins falls just after the forwarded clock's edge. We reran full_load with the lane skew drawn from narrow ranges to find the band (these runs are not in CI).

| Lane skew drawn from (bits) | LANE_STATUS | Lanes not locked, with their skew |
|---|---|---|
| 0.2 to 3.5 (case default) | 0xf77bf77b | 2 (3.07), 7 (3.11), 11 (1.09) |
| 0.0 to 0.1 | 0xf93bf93b | 2 (0.09), 6 (0.10), 7 (0.09), 9 (0.07), 10 (0.10) |
| 0.1 to 0.2 | 0x7fed7fed | 1 (0.11), 4 (0.10), 15 (0.11) |
| 0.3 to 0.7 | 0xffffffff | none |
| 0.85 to 1.0 | 0xffffffff | none |

A lane whose data edge lies 0.07 to 0.11 bit (125 to 200 ps) after the clock edge at the pins is not locked 100 µs after power-up, while lanes at 0.00 to 0.05 and from 0.13 bit on lock.

With every lane locked (0.3 to 0.7 bits) both groups still read down. The receiver registers of lanes 0 and 8, read at 104.4 µs, show no code, disparity or CRC error but count 4 and 9 dropped tracks, against 9 to 18 tracks received on each lane by then, and the event counters read zero at 117 µs. The tracks reach the receivers intact, some are dropped without an error count, and neither group is declared up. Why is not visible from the pins and registers.

```
register at 104.4 us 0x0400 reads 0x000000d3    lane 0 locked, trained, DELAYF tap 52
register at 104.4 us 0x0401 reads 0x00000000    no code or disparity error
register at 104.4 us 0x0402 reads 0x00000000    no header or track CRC error
register at 104.4 us 0x0403 reads 0x00000004    4 tracks dropped
register at 104.4 us 0x0443 reads 0x00000009    lane 8, 9 tracks dropped
```

| Case | Result | Seen at the pins |
|---|---|---|
| every event case | fail | no packet starts on the output lanes |
| hold_core, hold_lane, hold_tx, hold_rx0, hold_rx1 | register part passes | every request answered with status 0, and the domain's `RESET_STATUS` bit reads set while held |
| params_change, deadline | register part passes | the staging writes and `PARAM_COMMIT` answered with status 0, with no event to show their effect |
| board-plant-skew, board-plant-flip | fail | the planted message cannot appear while no packet leaves |

The input side was captured back from the driven pins in every board run (544 frames in full_load, 1,096 in group_stop with 8 cut by the stop), so the stimulus itself is as planned. The long run (1,067 µs, 300 events) took 120 s on an earlier top without the event builder and gave no packet. The speed with the whole core in place is not known, and the short set may then exceed its 8-minute share of CI.

## Not run or not covered

- Review 5 (a track rejected by its nearest seed and reported by the other) has no top-level case. With the default and the paired seeding settings the model's generator gives about one such track in 40 events, and we found no input that forces it with a few changed tracks.
- Review 10 and the upset requirements (single-bit errors in FIFO words, flips in triplicated registers) are not driven, because the top gives no pin-level way to inject them.
- The long run was started on the present top only to prove the target, and its latency figures mean nothing until packets leave.
- Order between events is not checked, and the first cycle after a domain's release is not known at the pins.

## Board top with the event builder connected

With the event builder and group monitors wired into the top level (commit edd3e91) and the receiver training fix, every lane locks (LANE_STATUS 0xffffffff) and packets reach the output pins. The board cases were run twice with the same results.

| Result | Cases |
|---|---|
| pass, every packet bit for bit against the model | full_load (latency 8.06 to 8.71 µs), corrupt_track, lane_counts, unbalanced_0, unbalanced_2, skew_inside, skew_outside, reset_core, reset_tx, group_stop, hold_core, hold_lane, hold_tx, params_change, deadline |
| fail | reset_lane, hold_rx0, hold_rx1 |

- `reset_lane` fails because losing the lane PLL lock holds the lane domain in reset for 7.4 µs. At full load the lanes run at about 90 % of their capacity, so the two events of backlog never clear and every later event is aborted at its deadline. `hold_lane`, with a 2 µs hold, recovers.
- `hold_rx0` and `hold_rx1` fail on the testbench's expectation. It takes the group hold to act when the register request starts, while the design applies it about 0.77 µs later, once the request has crossed the RGMII port, so more tracks are committed than any cut the testbench allows. It also models only a cut at the same track position on every lane, while in `hold_rx1` the reset lands as the lanes commit their fourth track. The design closes that event with group 1 incomplete, as doc/event_builder.rst and the specification's reset table say.

The three cases are listed in tests/known_misses.txt.

## Group hold expectation

The `hold_rx0` and `hold_rx1` failures above came from the testbench. It took the hold to act when the register request started, and it cut every lane of the held group at the same track position. We changed how sim/top finds the time the hold acts and how it cuts the lanes, and kept the expectation strict.

- The time the hold acts is bounded at the RGMII pins. It is after the last byte of the request frame and before the first byte of the reply, whose `RESET_STATUS` read must return the group's bit set. Both cases give 100.998 to 101.433 µs.
- The input driver records when every header, track and frame end leaves the pins. An event sent on the held group before the release is judged once the reply is in, against every per-lane cut that one hold time allows, with a receiver latency of 0 to 146 ns common to the group and up to 25 ns between lanes. A frame in progress must come out with the group incomplete and exactly the tracks its lanes had committed. A frame not yet started must come out with the group missing. Each cut is run through the model and compared bit for bit.
- The loopback applies a hold when it decodes the `RESET_HOLD` write, so it produces the new forms and passes against them.
- A new planted fault (`hold`) moves the hold window 1 µs earlier. It fails on the loopback and on the board top with its own message.

```
  register hold rx1 took effect between 100.998 and 101.433 us
  event 13001: 511 forms of the hold cut, matched as group 1 incomplete, kept 3 4 4 4 3 3 3 3
  event 13002: 1 forms of the hold cut, matched as group 1 missing
PASS hold_rx1: 0 failures
FAIL event 13001: no form of group 1 cut by a hold between 99.998 and 100.433 us matches (511 forms), ...
```

| Case | Before | After |
|---|---|---|
| hold_rx0 | fail, 39 of 40, event 16001 matched no form | pass, 40 of 40, event 16001 with group 0 incomplete and 3 4 4 3 4 3 4 4 tracks kept on lanes 0 to 7 |
| hold_rx1 | fail, 39 of 40, event 13001 matched no form | pass, 40 of 40, event 13001 with group 1 incomplete and 3 4 4 4 3 3 3 3 tracks kept |

The design keeps the tracks committed before the hold and reports the group incomplete, and later events report it missing until it rejoins, as the specification's reset table says. Both cases are removed from tests/known_misses.txt.

Some points remain open.

- The 146 ns latency and the 25 ns lane spread come from the design documents and were not measured.
- The k-th tracks of the eight lanes end within a few nanoseconds of each other, so near a cut every mix of k and k + 1 kept tracks is accepted. The window spans two track boundaries, so the cut event of each case has 511 allowed forms.
- A frame that was complete when the hold acted may still match the group missing, because which events count as open is not defined.
- `group_stop` still cuts every lane at the same track position within 0.3 µs of the clock stop. It passes, but it was not changed.

## Lane reset backlog

`reset_lane` failed because losing the lane PLL lock holds the lane domain in reset for 7.4 µs (1 µs without lock and the 6.4 µs lock filter). The events that arrived meanwhile were seeded and waited for dispatch, and when the lanes returned they took the lanes in order. At full load the lanes run at about 90 % of their capacity, so that backlog was never worked off. Every later event was cut at its deadline and left flagged timed out.

The scheduler now watches the lane links (`lanes_up`, the AND of the binder's `lane_up`). When all four are up again it gives every event that is waiting for dispatch or being dispatched a deadline of the present time, so those events leave at once, flagged timed out, and the lanes start clean on the next event. The specification's reset table says so. The testbench's rule for the reset window now also allows a timed-out trailer for an event inside the window, which must still leave within 0.85 µs of its deadline. Events outside the window are judged as before.

The case was run on a clone of commit 11cad9a with the change applied, and once with `lanes_up` tied high to show that the rule is what clears the backlog.

| Run | Required events passed | Timed out | Latency, min to max |
|---|---|---|---|
| before, `lanes_up` tied high | 0 of 4 | 9 | 9.385 to 10.087 µs |
| after | 4 of 4 | 1 (event 8000, inside the window) | 8.618 to 9.390 µs |

```
FAIL event 8007: trailer left 10.087 us after the last input word        (before)
events: 4 required, 4 passed, 0 failed, 20 optional seen, 2 optional lost, 1 timed out     (after)
PASS reset_lane: 0 failures
```

The run before the change also shows a timed-out trailer leaving 10.087 µs after its last input word, 87 ns past the limit, under sustained overload. That path is not exercised by any case after the change and is listed as a known issue. `toptb/reset-lane` is removed from tests/known_misses.txt.

## Long run at full load

`make top-tb-long` (300 checked events at full load after 30 warm-up events, 1,067.5 µs simulated, time-outs counted rather than failed) was run on the whole design for the first time, in clean clones of commits 11cad9a and c942a16. Every event's content matches the model, but most events leave flagged timed out, against the requirements' limit of 0.5 % at full load.

| Commit | Timed out | Latency min / mean / p99 / max (µs) | Trailers later than 10 µs | Wall time |
|---|---|---|---|---|
| 11cad9a | 236 of 300 | 7.560 / 9.396 / 10.322 / 10.559 | 14 | 4.5 min |
| c942a16 | 178 of 300 | 7.034 / 8.936 / 9.947 / 10.012 | 1 | 3.5 min |

```
events: 300 required, 300 passed, 0 failed, 18 optional seen, 0 optional lost, 178 timed out, 0 trailers after a newer event's
latency, last input word to trailer end: 300 events, min 7.034, mean 8.936, p99 9.947, max 10.012 us
FAIL event 12095: trailer left 10.012 us after the last input word
FAIL 178 of 300 events timed out, above 0.5 %
```

The schedule model gives no time-out and a worst latency of 7.29 µs for the same load (runs/schedule-latency.md), while the four-event full_load case already shows 8.06 to 8.71 µs at the pins. So the RTL takes longer per event than the model assumes, and at about 90 % lane load the difference builds up until events are cut at their deadline. Where the time goes (seeding, dispatch, the binder, the lanes' issue gaps or the output queue) has not been measured. A timed-out event can also leave after the 10 µs limit, by up to 0.56 µs on the older commit.

## Dispatch rate and the long run

The long run was expected to time out because dispatch loses clocks between events, and the binder's work port has only 3.2 clocks of margin per event at 288 updates. We measured dispatch in the seeding testbench and the work port in the long run. Dispatch did lose 5 clocks between back-to-back events, and it now loses one. The long run does not change, because in this case neither dispatch nor the binder limits the rate.

### Dispatch between events

With a binder that takes every request (`--ready=1 --open-refusal=0`), a paired event of 304 requests already went out in 304 consecutive clocks. The 316 clocks recorded in runs/seeding-size.md include the testbench's refusal of 20 % of the OPENs and run from the taking of the lists to `finished`. With every request taken, that span is 308 clocks. The loss was between events. Dispatch took the next event's lists only when the last CLOSE of the event before had been taken, so the port stood idle for 5 clocks, and back-to-back events took 309 clocks each against an event period of 307.2.

Dispatch now takes the next lists in the clock after the last CLOSE is issued, while the last requests drain, as described in the Dispatch section of the seeding document. The requests, their order and content are unchanged. Run side by side with `--trace` and a binder that takes every request, on eight loads (full, paired, random with two seeds, overflow, ties, crowded, slot reuse), the new dispatch sends every request in the same clock or earlier, by up to 8 clocks on the paired load. With the default random binder the sequences are the same on ten loads, and the clocks move both ways because the testbench's random draws follow the port. On two overloaded runs (paired 300 clocks apart with every request taken, and paired with half the requests taken) the two versions cut different events at their deadlines, and each event's requests are the same or one is a prefix of the other.

| Seeding testbench, paired load, binder takes every request | Before | After |
|---|---:|---:|
| Idle port clocks between back-to-back events | 5 | 1 |
| Clocks per 304-request event, last request to last request | 309 | 305 |
| Lists taken to `finished` | 308 | 308 |
| `rate` line (60 events 300 clocks apart, slack 2) | fails, 51 of 51 events 5 clocks over | passes, 59 events, at most 1 over |

The new `rate` check fails on the dispatch before the change, as in the table, and on the new dispatch with `--plant=rate` (55 events over, by up to 4 clocks). Every line of `tests/ci.d/seeding.txt` passes, and the lint is clean. With the fast mapping and kept hierarchy, dispatch went from 1,575 to 1,689 LUT4, 469 to 523 flip-flops and 60 to 61 TRELLIS_DPR16X4 (31 CCU2C in both), and `seeding_top` from 16,835 to 16,949 logic cells (LUT4 + 2·CCU2C).

### Work port in the long run

We added a counter probe on the work port and the slot states to a private copy of the testbench (not committed). The long case (`tests/cases/top/long.txt`) uses the generator's full load, about 128 requests per event, and not the 288-update load:

```
PROBE clocks 101445 taken 42350 stall_open 0 stall_other 0 idle_with_result_waiting 318 idle_active 918 idle_nothing 57859
PROBE3 draining: 318 events (18 with no CLOSED inside), dispatch end to last CLOSED mean 197 max 300, last CLOSED to trailer mean 355 max 552 clocks
```

The port carried a request in 42 % of the core clocks, and the binder never held one back. In 57 % of the clocks dispatch had no event, and it took every event's lists in the clock they were offered, so no event waited for dispatch. The time of an event is spent as follows, in core clocks over 318 events:

| Slot state | Mean | Max |
|---|---:|---:|
| arriving | 269 | 284 |
| seeding (peak search and scan) | 84 | 88 |
| fitting (at dispatch) | 137 | 163 |
| draining, to the last CLOSED | 197 | 300 |
| draining, last CLOSED to trailer | 355 | 552 |

Most of the latency lies after dispatch. The lanes return the last CLOSED about 2 µs after the last request, and the trailer leaves about 3.7 µs after that (5.75 µs at worst). The smoothers, the formatter and the output link are where the time should be looked for next.

### Long run

| Tree | Timed out | Latency min / mean / p99 / max (µs) |
|---|---|---|
| c8a6b60 | 178 of 300 | 7.034 / 8.936 / 9.947 / 10.012 |
| c8a6b60 with the new dispatch | 178 of 300 | 7.034 / 8.936 / 9.947 / 10.012 |
| f31185d | 178 of 300 | 7.034 / 8.936 / 9.947 / 10.012 |
| f31185d with the new dispatch | 178 of 300 | 7.034 / 8.936 / 9.947 / 10.012 |

```
events: 300 required, 300 passed, 0 failed, 18 optional seen, 0 optional lost, 178 timed out, 0 trailers after a newer event's
latency, last input word to trailer end: 300 events, min 7.034, mean 8.936, p99 9.947, max 10.012 us
FAIL 178 of 300 events timed out, above 0.5 %
```

Each run took about 2.5 minutes of simulation after a 2-minute build, in clean clones. The time-out count stays far above the requirements' 0.5 %.

Some points remain open.

- The cause of the time-outs is downstream of the binder and was not found. The split above comes from the probe only.
- A 288-update load was not run at the top level. Only there does the dispatch change matter, with one idle clock per event against 3.2 clocks of margin.
- A cancel of an event whose last requests are still draining behind the next event was not exercised, because the testbench's held-back event never issues all its requests.
- The out-of-context timing of the new dispatch was not run. Its start condition adds logic from the queue state to `result_ready`.

## Long run with the split builder

Most of the time between the lanes' last CLOSED and the trailer was spent waiting for the formatter's builder. It built one vertex packet at a time and took the next end only when the packet was written, about 20 fixed clocks per vertex on top of its tracks, so at full load it was busy in 98 % of the clocks and fell behind the events (runs/output-size.md, Builder rate at full load). The builder now hands each packet to a finisher once its tracks are issued and moves on to the next vertex.

| Tree | Timed out | Latency min / mean / p99 / max (µs) |
|---|---|---|
| a4e6587 | 178 of 300 | 7.034 / 8.936 / 9.947 / 10.012 |
| a4e6587 with the split builder | 0 of 300 | 6.052 / 7.182 / 7.879 / 7.916 |

```
events: 300 required, 300 passed, 0 failed, 18 optional seen, 0 optional lost, 0 timed out, 0 trailers after a newer event's
latency, last input word to trailer end: 300 events, min 6.052, mean 7.182, p99 7.879, max 7.916 us
PASS long: 0 failures
```

Both runs were made in clean clones, about 2 minutes of build and 2 of simulation each. The worst latency of 7.92 µs is above the schedule model's 7.29 µs. `make top-tb` passes on the same tree, with all 18 board cases and every planted fault caught.

## Long runs with the smoother copies and the back-to-back sender

`make top-tb-long` now runs two cases side by side: the 300-event full-load case as before and a new 150-event paired-load case (`tests/cases/top/paired_long.txt`, 288 updates an event every 3.2 µs with the paired seeding windows committed first). Both ran on the sources of commit 5823d38, which hold the track store's smoother copies (runs/store-arbitration.md), the sender that keeps a packet's words back to back (runs/output-packets.md) and the trailer of every aborted event (runs/event-abort.md), with the case files of 5ed5d56.

| Case | Timed out | Latency min / mean / p99 / max (µs) | Idle words inside packets |
|---|---|---|---|
| long, a4e6587 with the split builder | 0 of 300 | 6.052 / 7.182 / 7.879 / 7.916 | not counted |
| long, 5823d38 | 0 of 300 | 5.789 / 6.626 / 7.199 / 7.510 | 0 |
| paired_long, 5823d38 | 0 of 150 | 8.008 / 8.219 / 8.427 / 8.446 | 0 |

```
case paired_long on archerfish_top: 30 warm-up and 150 checked events, plant none, until 588.0 us
output: 32468 words, 1373 packets, 5 deferred packets, 0 unpaired lane symbols, 0 idle words inside packets
events: 150 required, 150 passed, 0 failed, 18 optional seen, 0 optional lost, 0 timed out, 0 trailers after a newer event's
latency, last input word to trailer end: 150 events, min 8.008, mean 8.219, p99 8.427, max 8.446 us
PASS paired_long: 0 failures
events: 300 required, 300 passed, 0 failed, 18 optional seen, 0 optional lost, 0 timed out, 0 trailers after a newer event's
latency, last input word to trailer end: 300 events, min 5.789, mean 6.626, p99 7.199, max 7.510 us
PASS long: 0 failures
```

The two cases took 64 s and 124 s of simulation after a 2-minute build. The paired load leaves 1.55 µs of margin to the 10 µs limit at its worst, against 2.49 µs at full load, and only one seed of each load was run.

## Long runs after the reporting and dispatch mends

Both long cases ran again on the sources of commit 752b350, which add the nearest-seed bound of the reporting rule (runs/nearest-bound.md), the abort at dispatch (runs/abort-binding.md) and the spy clearing (runs/spy-clearing.md).

| Case | Timed out | Latency min / mean / p99 / max (µs) | Idle words inside packets |
|---|---|---|---|
| long, 752b350 | 0 of 300 | 5.736 / 6.606 / 7.188 / 7.492 | 0 |
| paired_long, 752b350 | 0 of 150 | 7.982 / 8.197 / 8.409 / 8.411 | 0 |

```
latency, last input word to trailer end: 300 events, min 5.736, mean 6.606, p99 7.188, max 7.492 us
PASS long: 0 failures
latency, last input word to trailer end: 150 events, min 7.982, mean 8.197, p99 8.409, max 8.411 us
PASS paired_long: 0 failures
```

# Track store arbitration at 288 updates per event

At 288 updates per event every 3.2 µs every event left timed out at the pins. The track store had one read port per group bank. Dispatch took it in every clock it asked, and a smoother only got a bank in a clock when dispatch read the other one or nothing. Dispatch reads a vertex's tracks in offer order, group 0 before group 1, so at this load it streams from one bank for long stretches, while the formatter hands a vertex's tracks to the two smoothers in index order. The walk of a vertex then stalled on the busy bank, the formatter fell behind the event rate and the backlog reached every deadline. The average figures (144 dispatch and 72 smoother reads per bank in 307 clocks) fitted, so the old rate argument in doc/seeding.rst held on average only.

Serving a smoother ahead of dispatch was ruled out because dispatch needs 304 of the 307 clocks of an event period at 288 updates, and a second read port in true dual-port RAM would double the store to 28 blocks at 18 bits per block. We split each bank instead. The dispatch bank keeps the update payload (178 data bits, 6 blocks), and a smoother copy beside it holds the fields the smoother reads (m0, m1, the four H terms, q/pT, φ0, cotθ, bin, 168 data bits, 5 blocks). Both are written by the group's unpack unit in the same clock. Dispatch has its bank's read port to itself, and the smoothers alternate only with each other on a copy. The copies report uncorrectable errors as RAMs 12 and 13 of the seeding block.

The schedule model had no track store at all, which is why doc/schedule.rst showed no time-outs at 288 updates. It now reads the dispatch bank for every UPDATE and the smoother copy, one read per clock and group, for every smoothed track. Its `--shared-store` option gives the former port back.

Sources: the fix is commit 0a6c15b, the model change 12e59a6, both on 9cc67bf. The before runs used 9cc67bf.

## Trace

A monitor added to a private copy of `sim/top/toptb.sv` (not committed) printed each walk of the formatter on the new `paired_load` case: its core clocks, the clocks with a track offered to a smoother and not taken, how many of those had dispatch reading the same bank, and dispatch's reads per bank.

```
before: TRACE walk slot 0 vtx 2: 131 clocks, 17 tracks, 111 waiting, 111 of them on dispatch's bank
before: TRACE walk slot 0 vtx 4: 21 clocks, 18 tracks, 0 waiting, 0 of them on dispatch's bank
before: 48 walks of 16+ tracks, clocks 20 to 158, waiting total 2985, max 136; dispatch reads 2016 per bank in 14 events
after:  112 walks of 16+ tracks, clocks 20 to 27, waiting total 0
```

Every waiting clock was on the bank dispatch was reading, and dispatch read each bank 144 times per event.

## Top level

`make top-tb-case-NAME`, and `make top-tb-long` for the 300-event run. The before runs used the traced copy of the board top, which has the same RTL.

```
before paired_load: events: 14 required, 0 passed, 14 failed, ... 14 timed out
before paired_load: latency, last input word to trailer end: 14 events, min 9.356, mean 9.390, p99 9.610, max 9.610 us
before paired_load: FAIL event 21000: trailer flagged timed out   (and each of 21001 to 21013)
after  paired_load: events: 14 required, 14 passed, 0 failed, ... 0 timed out
after  paired_load: latency, last input word to trailer end: 14 events, min 8.223, mean 8.355, p99 8.459, max 8.459 us
```

| Case | Before: timed out, worst latency | After |
|---|---|---|
| paired_load (14 events, 288 updates each, every 3.2 µs) | 14 of 14, 9.61 µs, 65 packets | 0 of 14, 8.46 µs, 145 packets |
| full_load (4 events) | 0 of 4, 7.29 µs | 0 of 4, 6.77 µs |
| deadline (3 forced time-outs) | 3 flagged, 2.456 µs | 3 flagged, 2.456 µs |
| long (300 full-load events) | 0 of 300, 7.92 µs (mean 7.18, p99 7.88) | 0 of 300, 7.60 µs (mean 6.70, p99 7.25) |

The `paired_load` case takes about 15 s to run in CI (153 µs simulated). The same case with 150 events (a private copy of the case file, `--allow-timeouts`, 85 s) also timed out none, with latencies of 8.22 to 8.77 µs (mean 8.51, p99 8.75), so the backlog does not grow over the run.

## Schedule model

`build/model/schedule_main --events 10000 ...` as listed in doc/schedule.rst, each about 5 s. The rows of doc/schedule.rst (Results, Sensitivity, Latency budget) were all rerun on commit 12e59a6.

| Load, 6-clock recursion | Before the model change: max, timed out | Shared port (`--shared-store`) | Smoother copy |
|---|---|---|---|
| generated, full | 7.29 µs, 0 | 7.32 µs, 0 | 7.30 µs, 0 |
| generated, 288 updates | 9.42 µs, 0 | 9.48 µs, 99.98 % | 9.42 µs, 0 |
| synthetic, 288 updates | 9.54 µs, 1.01 % | 9.68 µs, 96.5 % | 9.53 µs, 1.01 % |

With the copy the model's two smoothers, each on a vertex of its own, still meet on one copy (95 reads put off per generated 288-update event). That moved the full-load 7-clock worst case from 9.38 to 9.64 µs and made the 0.3 µs group-skew row at 288 updates time out 0.69 % of events (0 before). With a copy port per smoother the same row has none. The design's walker gives one track per clock to the two smoothers of one vertex, so they never ask for one copy together.

## Size

The flow's part synthesis of `seeding_top` (the command of `mk/flow.mk`, `synth_ecp5` with the ABC9 check off), before and after:

| Figure | 9cc67bf | 0a6c15b |
|---|---|---|
| DP16KD | 28 | 36 |
| LUT4 | 12,534 | 13,523 |
| CCU2C | 1,855 | 1,865 |
| TRELLIS_DPR16X4 | 230 | 230 |
| logic cells (LUT4 + 2·CCU2C + 2·DPR) | 16,704 | 17,713 |
| flip-flops | 4,513 | 4,806 |

`make synth` and `make pack` on 30022eb (the pack is a listed miss, over capacity as before):

```
over capacity: TRELLIS_COMB: 117346 of 83640
Info: 	              DP16KD:     139/    208    66%
Info: 	          TRELLIS_FF:   58276/  83640    69%
```

Against 116,329 logic cells, 131 block RAMs and 57,983 flip-flops at 07a4031 (runs/pnr-size.md, same RTL as 9cc67bf), the mend costs 1,017 logic cells (0.9 %), 8 block RAMs and 293 flip-flops.

## Tests

The CI lists `seeding`, `schedule`, `output` and `toptb` were run from copies of `tests/ci.d` with `scripts/run_ci.py` on the fix and the model change: seeding, schedule and output 39 passed and 0 failed (1.5 minutes side by side), schedule again after the new unit test 4 passed, toptb 39 passed and 0 failed, with the new `paired-load` line among them (8 minutes in one list, with the board top already built). `make flow-lint` is clean. The new unit test `store_reads` of `test_schedule` runs 16 synthetic paired events both ways: 15 of 16 time out with the shared port, none with the copy. It cannot run on the model before the change, which has no store to set.

Not run: place and route, and the ABC9-checked synthesis of `sim/seeding/synth.sh`. No test injects an error into the smoother copies, and the seeding testbench does not read through the smoother port.

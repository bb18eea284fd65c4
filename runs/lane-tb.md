# Update-lane testbench, long run

We ran the lane testbench outside CI on four seeds, with 25,000 load updates and 192 aborts each, and every other test once per seed.

```
make lane-tb-long
build/lanetb/obj/lane_tb --test=all --updates=25000 --aborts=192 --seed=N    (N = 7, 8, 9, 10)
```

The run took 26 s of wall time, plus the Verilator build. The RTL was not yet committed when the run was made, so its files are identified by the first 12 hex digits of their SHA-256. The same long run was repeated on the lane control of commit bea8662 with the datapath of the commit that adds this sentence, with 0 failures on seeds 7 to 10 (100,058 load updates, 4 × 192 aborts).

| File | SHA-256 |
|---|---|
| rtl/lane/update_lane.sv | 8b4c230eefbd |
| rtl/lane/lane_issue.sv | 7764ffc4c984 |
| rtl/lane/lane_queue.sv | f5e5dcd10596 |
| rtl/lane/lane_result.sv | 8232b7ec285c |
| rtl/lane/lane_math.sv | 4e0959b1d306 |
| rtl/lane/lane_recip_table.sv | 476d5313f515 |
| model/src/fixed.cpp | 5d9dd23a9537 |
| model/src/fixed_core.cpp | dd423c5d6526 |

## Results

The run failed. The abort-queued test failed on every seed, and the random test on seed 9. Every other test passed on every seed, and every result that belonged to a live fit matched the model bit for bit.

| Seed | UPDATE_DONE compared | accepted | rejected | CLOSED compared | ABORTED | TIMED_OUT | slots with a priority choice | failures |
|---|---|---|---|---|---|---|---|---|
| 7 | 66,730 | 48,861 | 17,869 | 3,040 | 326 | 6 | 48,012 | 82 (abort-queued) |
| 8 | 66,416 | 48,114 | 18,302 | 2,981 | 334 | 6 | 48,007 | 82 (abort-queued) |
| 9 | 66,126 | 48,250 | 17,876 | 2,975 | 328 | 6 | 47,673 | 82 (abort-queued), 68 (random) |
| 10 | 66,049 | 48,330 | 17,719 | 3,000 | 343 | 6 | 47,467 | 83 (abort-queued) |

Seed 9, end of the log:

```
abort              1229         73
issue            132726         69
priority         141029          8
first abort failure: UPDATE_DONE of ctx 0 gen 2 after that generation's ABORTED
first issue failure: ctx 0 issued update 12 at lane clock 329 before it was written
FAIL lane_tb --test=all: 150 failures
```

Each UPDATE_DONE was compared with the model's accept bit, χ² increment and full state after the update, and each CLOSED with the final state. The load test alone checked 100,040 updates of full-load generated events (25,000 or a few more per seed), of which 25,076 were rejected with the cut cycling through 9.21, 4.61, 13.82 and 2.0. The reject test ran 6,264 updates per seed on the model's events of 288 updates, and its cut of 2.0 rejected about 71 % of them.

## Miss: aborted fits run after their ABORTED

A fit is bound as soon as the previous ABORTED is read, as the specification's request protocol allows, and is aborted before its OPEN has reached the head of the queue. If a later generation is aborted before that OPEN reaches the head, the OPEN is loaded and the fit runs. Its UPDATE_DONE and CLOSED results then arrive after its ABORTED.

- In abort-queued (seed 7), a 48-track fit of gen 1 is aborted after its first issue, and gen 2 and gen 3 (20 tracks each) are each bound and aborted at once, while gen 1's words are still being written and dropped. Gen 2 then issues all 20 updates and returns CLOSED, gen 3 does the same, and gen 4, bound after them, runs exactly. Both CLOSED results come about 400 and 550 core clocks after their ABORTED.
- This is what the table under Request handling in doc/lane.rst gives. The context holds only its latest aborted generation, so gen 2's OPEN is loaded once gen 3 has been aborted, and loading it forgets gen 3, whose OPEN is then loaded as well. It breaks the promises under Abort in the same document, that every request of an aborted generation still in the queue or arriving later is dropped, and that ABORTED is the last result of its generation.
- The lane binder in doc/lane.rst binds only on an empty queue (`ctx_empty`), which avoids the case. The specification's request protocol and the lane's own port description do not require it.
- The issue failures in the same run follow from it, since the testbench counts the aborted fits' issues against the fit it has bound.

Either the specification and the lane's port description state that a context may be bound only when `ctx_empty` is high, or the lane drops every queued request of any generation it has aborted, not only the latest.

We measured these figures at the lane's ports.

| Figure | Measured | Expected |
|---|---|---|
| 48-track fit alone, gaps between its `obs_issue` pulses | 47 gaps of 6 lane clocks | 6 |
| first `obs_issue` to last `obs_issue` + 6 | 288 lane clocks | 288 |
| two 48-track fits, empty slots while both issue | 0 of 94 | 0 |
| `obs_issue` to its UPDATE_DONE read at `res` | 8 to 9 lane clocks | not specified |
| last `obs_issue` to TIMED_OUT read at `res` | 1,027 to 1,028 lane clocks | written at 1,025 to 1,028 |
| OPEN taken at `req` to TIMED_OUT read at `res`, OPEN alone | 1,035 lane clocks | at least 1,024 |
| `up` low after the first `lane_clk` edge with `lane_rst` high | 23.4 to 30.9 ns | 1 lane clock plus 4 core clocks (55 ns) |
| requests taken between `lane_rst` rising and `up` falling | 3 or 4 | allowed and discarded |
| `up` high after `lane_rst` falls | 6.7 to 7.2 lane clocks | at least 5 lane clocks, within 12 lane clocks plus 6 core clocks |
| `up` high after `core_rst` falls | 6.0 core clocks | at least 5 core clocks, within 12 core clocks plus 6 lane clocks |
| OPEN to first issue, idle lane | 13 lane clocks | within 20 lane clocks |
| OPEN to first issue, behind 28 stale words of an aborted fit | 99 lane clocks | not specified |

Of 8 aborts sent 1,014 to 1,028 lane clocks after a fit's last issue, 4 gave ABORTED alone, 3 gave TIMED_OUT followed by ABORTED, and 1 came after TIMED_OUT had been read and met an idle context. The abort sweep placed aborts at the port 0 to 5 lane clocks after the victim's last issue between 14 and 24 times for each distance per seed (the stage reached in the lane also depends on the abort's crossing delay, which is not visible), 24 times with queued work not yet issued, and 48 times on a context with nothing left to issue (after CLOSE, or idle).

Line coverage from `make lane-tb-coverage` (one run of every test, 3,000 load updates, which fails in abort-queued as above) was 848 of 903 lines (93 %). By file, lane_issue.sv 172 of 182, lane_math.sv 399 of 399, lane_queue.sv 62 of 62, lane_recip_table.sv 66 of 67, secded_tdp.sv 53 of 62 and sync_handshake.sv 3 of 8. We did not read the annotated sources.

## Faults found in the testbench

Three false failures came from the testbench and were fixed before this run.

- The priority checker took a context as eligible 12 lane clocks plus 3 core clocks after its next UPDATE was written, even when words of an aborted fit were still queued ahead of it. The lane drops such words at about 3 lane clocks each, so the checker reported idle slots. A context bound on a queue that is not empty, or after a stray request, now counts as eligible only from its first issue.
- The random test first booked the requests and issues of a fit that had been replaced by the next OPEN against the fit that replaced it, and could send a timed abort to a later fit than the one it was drawn for. Both are now tied to the generation.
- The core-reset test bound its first fit while the lane could still issue for a few lane clocks before it saw the reset, so an issue of a lost fit was counted against the new one. The fit is now bound 6 lane clocks into the reset, and a separate check counts issues more than 5 lane clocks after the reset edge.

Two earlier versions of lane_math.sv, met while the testbench was being built, disagreed with the model in the χ² or the state of most updates of a short run. The version listed above agrees on every update.

## Not checked

- Upsets in the request RAM and the result queue, and the scrubber's corrections. The scrubber ran in every test and swept 141 times in each load test, and no error was reported.
- The lane array and the lane binder.
- Whether an update in flight when an abort reaches the lane is discarded, since that moment is not visible at the ports.
- Requests accepted in the window after `lane_rst` rises are discarded as doc/lane.rst allows. The requirements say that no port accepts a transfer while the logic behind it is in reset, and this window does not meet that wording.

## Long run on the reworked lane

`make lane-tb-long` was run again in a clean clone of commit c942a16, with the reworked datapath (runs/lane-ooc.md) and lane control (runs/lane-size.md). Seeds 7 to 10 passed with 0 failures in 80 s, about 25,000 load updates each compared with the model, for example on seed 7 1,220 fits with 25,018 updates (18,939 accepted, 6,079 rejected), none lost, and the 48-track spacing case at 288 lane clocks with no gap other than 6.

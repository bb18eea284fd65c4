# Nearest-seed bound of the reporting rule

A second-seed track is kept in a packet only when its nearest seed did not accept it. The formatter read that decision from the acceptance RAM of `report`, which is written when the nearest vertex returns the track's update result, and took an entry as the present event's when its 4-bit slot generation matched. A vertex with more than 48 candidates is never offered its nearest-seed tracks beyond the 48th, so their entries are not written and stay from an earlier event of the slot. Sixteen opens later the generation is the same again, and after a core reset it restarts at 0 while the RAM keeps its contents, so such an entry passed for a decision of the present event. A track that its nearest vertex had accepted in the earlier event was then dropped by the second-seed vertex as well, with no flag on the trailer.

`report` now keeps, for each slot and vertex, one past the index of the last nearest-seed track that the vertex was offered (48 bytes of distributed RAM, cleared with the vertex counts at the open, written on each nearest-seed result). A vertex is offered its nearest-seed tracks first and in track order, so every nearest-seed track below that bound was offered, and its entry was written in the same event before the vertex's end became visible. The formatter consults the entry only below the bound of the nearest vertex, read one clock ahead of the decision. The generation is no longer needed in the entry, which shrinks from 5 + 4 to 1 + 3 bits.

## Runs

The cases were written from the specification with a harness that sends written event content and idle event periods and probes the slot of each opening. All 17 events of each case opened in slot 0.

| Case (tests/cases/top) | Before, 2d72b63 with the new harness | After, 0b984db |
|---|---|---|
| stale_accept: event A, then 16 copies of B, each after the trailer of the one before | `FAIL event 41016 (expected, parameter set 1): 3 packets, expected 4 (seen vertex 1 with 30 entries, vertex 0 with 48 entries, trailer 0x0402; expected vertex 1 with 30 entries, vertex 0 with 48 entries, deferred 1 with 12 entries, trailer 0x0402)` | `PASS stale_accept: 0 failures` |
| stale_accept_reset: A, core held 3 µs by `RESET_HOLD`, then 16 copies | `FAIL event 42003 (expected, parameter set 1): 3 packets, expected 4` (same packet lists) | `PASS stale_accept_reset: 0 failures` |

In the reset case the third copy failed, not the second: event A was the 19th opening of slot 0 after 18 warm-up events, so it had generation 3, which the third copy after the reset took again. The case sends 16 copies so that some copy meets A's generation whatever the history.

At 0b984db the output unit testbench passes all its lines (events, events-stalled-store, two-seed with 14 deferred packets, deadline, deadline-late, crowded, crowded-deferred, tx-down, the eight planted runs and the smoother), and the board cases full_load, paired_load and deadline_steps pass.

## Size

| Run | Before (2d72b63) | After (0b984db) |
|---|---|---|
| `output-synth`, `report` alone, logic cells (LUT4, CCU2C, DPR16X4, FF) | 1,610 (1,394, 38, 70, 685) | 1,617 (1,381, 42, 76, 681) |
| `output-synth`, `formatter` alone, logic cells (LUT4, CCU2C, FF) | 3,671 (3,259, 185, 1,087) | 3,679 (3,259, 189, 1,095) |
| whole design, `make pack`, TRELLIS_COMB / FF / RAMW | 118,725 / 58,406 / 1,090 | 118,657 / 58,410 / 1,096 |

The `report` row of doc/output.rst predated runs/output-packets.md and read 974 logic cells. It now gives the figure above.

## Not covered

The bound assumes that a vertex whose fit closed returned a result for every nearest-seed track below it. A lane drops a request word with an uncorrectable error and the fit can still close, so that track's entry is below the bound and may be left from an earlier event. The results of that fit carry the ECC flag, and the event's trailer has bit 9 set. No run plants such an error.

# Output packets: region check, back-to-back words and discard count

Three faults of the output path were mended together, because all three sit in the formatter's builder and sender. The runs below were made on commit 9cc67bf (before) and on the commit that adds this record (after), with the new testbench and output monitor in both.

## Region check of the builder

The builder refused a packet before building it when `view_commit + 3 + entry_words(near_count + second_count)` passed the slot's 160-word region, and a deferred packet when `view_commit + 1 + entry_words(second_count)` did. The second-seed tracks that their nearest vertex accepted and reports are in a vertex's list but never in its packet, so a vertex that accepted many of them was refused after a mostly filled region, although its packet needed 3 or 4 words. It was counted as built, so the event's trailer left without it and without any flag.

The check is now made at the handover from the walker to the finisher, on the entries the walk issued, which are the entries the packet holds. Entry words that would land beyond the region are not written, and a packet whose end passes the region is not committed and pulses `build_drop`. A legal event stores at most 8·3 + 8·1 + 108 + 12 = 152 words, since every used track is the entry of exactly one packet, so the check can fail only after an upset.

The new `crowded` run (4 events) adds one vertex to the 4 to 7 seeds of an event of 7 generated vertices without fakes. It takes the first track of the largest vertex as its own and that vertex's other tracks (up to 47) as second-seed candidates, which both vertices accept, and it ends last. `crowded-deferred` lets the added vertex end first and offers one of its tracks last to the vertex farthest away, which rejects it, so it leaves in a deferred packet. Both runs also check that `build_drop` never pulses (`fit`).

```
before, crowded:
FAIL fit: 6 packets did not fit their region
FAIL words: event 1: 140 words, model 145
FAIL words: event 1 word 138: fb03000100000008/128, model fb01000107010000/128
FAIL once: event 1 track 5 reported 0 times
before, crowded-deferred:
FAIL fit: 3 packets did not fit their region
FAIL words: event 1: 144 words, model 147
FAIL words: event 1 word 142: fb03000100000008/128, model fb02000107010000/128
FAIL once: event 1 track 142 reported 0 times
```

In `crowded` three of the four events lost the added vertex's packet, and each of them also had its deferred scan refused, which carried no entry. After the mend both runs pass with every word equal to the model.

## Idle words inside packets

The sender read a packet's start word, emitted it, and only then read the data words, so the first data word reached the link FIFO about three core clocks behind it. Inside a packet it was also held whenever six words were counted in flight against a read pointer that reaches `core_clk` late, and `tx_link` sent K28.5 whenever its FIFO was empty at a fetch. Nearly every packet had K28.5 right after its start word and more between its data words.

The mend has three parts:

- The sender reads the start word and the first data word at once and takes the length while the start word waits, so the reads run ahead. The start word is handed over only when fewer than `INFLIGHT_LIMIT` (6) words are in flight and its next two data words (or all of them) are in the skid buffer. The rest of the packet follows at one word a core clock, held only by a full FIFO, and the end word is loaded in the clock the last data word leaves.
- `tx_link` reads a start word only when the word behind it is visible on `tx_clk`.
- doc/output.rst gives the rate argument: the core writes a word every 10.42 ns against one read every 17.86 ns, two pointers written a core clock apart can be seen up to 14.29 ns apart on `tx_clk`, and the third word has 7.4 ns to spare, growing by 7.44 ns a word.

The lane decode of the unit testbench now fails on K28.5 between a start word and its end word (`gaps`), and the top-level output monitor reports it as a link error, which fails the case outside the warm-up and transmit-reset windows.

| Run | K28.5 inside packets, before | after |
|---|---|---|
| `events`, 12 full-load events | 148 | 0 |
| `events-stalled-store` | 173 | 0 |
| `two-seed` | 144 | 0 |
| `deadline` | 17 | 0 |
| top level `full_load`, 4 events at the pins | 52 (24 case failures) | 0 |
| other board cases of tests/ci.d/toptb.txt | 19 to 342 per case | 0 |

```
before, top level full_load:
FAIL output link at 103.171 us: K28.5 idle word inside a packet of event 1000
...
output: 6334 words, 47 packets, 0 deferred packets, 0 unpaired lane symbols, 52 idle words inside packets
FAIL full_load: 24 failures
```

With a temporary probe in the formatter (not committed) every clock in which the sender had no word ready inside a packet came four clocks after a position read of the builder, 18 in `events`, and position reads were at least 9 clocks apart in `events`, `events-stalled-store`, `two-seed` and `crowded-deferred`. None of these holes reached the lanes.

Between packets, 38 of 85 packet boundaries of `events` with every track store read granted had no K28.5 word, 27 had 1 to 6 and 20 more. The counts of gaps up to 5 words did not change with `INFLIGHT_LIMIT` at 4, 8 or 12 (rebuilt for this run only), so the limit is not what leaves them. A deadline sweep over 43 points (delays of 40 to 124 core clocks, seed 3) gave at most 442 ns from the deadline to the trailer's end word at the lanes, where doc/output.rst gave 445 ns from an earlier sweep. The delay of `deadline-late` and of its planted run moved from 63 to 57 core clocks, the point where a packet now starts between the deadline and the trailer.

## Trailers missing from tx_drop

`tx_drop` pulsed in the vertex and deferred packet's end state only, so trailers discarded while the transmit domain was in reset were not counted. It now pulses when the end word of any packet, trailers included, is discarded. A packet that lost one word is discarded to its end even if the domain leaves reset meanwhile, so no partial packet reaches the lanes.

```
before, tx-down (4 full-load events, transmit domain held in reset):
FAIL drop: 25 packets counted on tx_drop, 29 discarded
after:
drop: 4 events, 29 packets discarded, 29 counted
```

## Size

`make -f Makefile -f sim/output/output.mk output-synth`, formatter and tx_link only:

| Unit | LUT4 | CCU2C | Logic cells | Flip-flops |
|---|---|---|---|---|
| `formatter`, before | 3,083 | 194 | 3,513 | 1,086 |
| `formatter`, after | 3,258 | 185 | 3,670 | 1,087 |
| `tx_link`, before | 486 | 12 | 544 | 265 |
| `tx_link`, after | 490 | 12 | 548 | 270 |

The start-word rule of `tx_link` first compared the FIFO level (write pointer less read pointer) with 1, and the link then routed out of context at 135.9 to 141.7 MHz on `tx_clk` (seeds 1 to 3, 140 MHz wanted), the path running from the write pointer's synchronizer through the subtraction into `take`. It now compares the write pointer with a registered read pointer plus one:

| `tx_link` out of context, seeds 1, 2, 3 | `tx_clk` (MHz) | `core_clk` (MHz) |
|---|---|---|
| 9cc67bf | 170.13, 163.59, 170.30 | 168.12, 165.95, 169.38 |
| level compared with 1 | 137.67, 141.68, 135.87 | 159.57, 152.86, 157.06 |
| after, read pointer plus one | 167.87, 163.48, 162.44 | 171.67, 163.35, 164.99 |

These come from the yosys and nextpnr-ecp5 commands of `output-ooc`, run for `tx_link` alone.

## Runs

The before runs of the top level used the strict monitor on the RTL of 9cc67bf. Two lines (line-code and line-code-planted) failed once with status 126 in our runs because they were started side by side and both build the same binary, and passed when rerun alone. CI runs the lines of a list one after another.

Commands: every line of tests/ci.d/output.txt and tests/ci.d/toptb.txt (three at a time), and `python3 scripts/plant_bugs.py run --id 2`, the planted fault in formatter.sv, which is still at line 279 and is caught by the unit's event tests (now also by `fit`).

| List | Before | After |
|---|---|---|
| tests/ci.d/output.txt, 24 lines | 8 of the run lines fail (every event and deadline run on `gaps`, and `crowded`, `crowded-deferred`, `tx-down` on their own checks too), and plant-deadline, whose delay was moved for the new timing | all pass, each run under 2 s |
| tests/ci.d/toptb.txt, 38 lines | 17 of the 18 board cases fail on K28.5 inside packets, and board-plant-hold fails for the same reason instead of its planted one. deadline passes, since its 3 such words fall in the warm-up. | all pass, 2 min 14 s with the build done |
| planted fault 2 | not run | caught |

The long top-level run (`make top-tb-long`, 300 full-load events, outside CI):

| Long run | Events passed | Timed out | K28.5 inside packets | Latency min / mean / p99 / max (µs) |
|---|---|---|---|---|
| 9cc67bf, strict monitor | 300 of 300 in content, the case fails with 1,800 link errors | 0 | 3,987 in 2,185 packets | 6.052 / 7.182 / 7.879 / 7.916 |
| after | 300 of 300, passes | 0 | 0 | 6.070 / 7.156 / 7.791 / 7.820 |

Whole-design synthesis (`make -j4 synth`, 5 min 42 s), `make flow-lint` and `make pins` pass on the mended sources. `make pack` was not run, because the design does not fit the device (a listed miss).

The new output lines add about 3 s to CI. The top-level cases cost nothing more, since the monitor only checks what it already captured.

Not checked: a transmit reset in the middle of a packet at unit level (the top-level reset_tx and hold_tx cases pass but do not count `tx_drop`), the counter behind `tx_drop` (counter input 6) at the top level, and the crossing argument against a metastable synchronizer, which the simulations do not model. The whole design was not placed and routed, and `make ci` was not run as a whole.

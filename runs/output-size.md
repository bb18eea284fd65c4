# Output side size: smoothers, reporting rule, formatter and link

The output side took 14,072 logic cells (LUT4 + 2·CCU2C + 2·DPR16X4) with both smoothers, measured unit by unit with the hierarchy kept. We cut it to 7,352 with the same ports, the same entries and packets bit for bit and the same rates. The smoothers now take 1,194 each against the 2,200 we aimed at. The formatter, reporting rule and link take 4,964 together in this measure, which misses the 4,500 we aimed at. In the whole design they take 4,444 LUT4 + 2·CCU2C, or 4,660 with the distributed RAM counted.

## Commands

Each unit alone, with the hierarchy kept and ABC9 mapping to 4-input LUTs only, so PFUMX and L6MUX21 stay at zero (`make -f Makefile -f sim/output/output.mk output-synth`):

```
yosys -p "read_slang <sim/output/rtl.f> --top T --keep-hierarchy; hierarchy -top T;
  scratchpad -set abc9.verify 0; synth_ecp5 -top T -noflatten -run begin:map_luts;
  techmap -map +/lattice/latches_map.v; abc9 -W 300 -script \"+&st;&if,-W,300,-K,4;&mfs\"; clean;
  synth_ecp5 -top T -noflatten -run map_cells:; stat"
```

The flattened figures come from `read_slang ... --top T --keep-hierarchy; scratchpad -set abc9.verify 0; synth_ecp5 -top T; stat`, which is how the image flow maps the smoother as a part. Out-of-context timing is `make -f Makefile -f sim/output/output.mk output-ooc` (stock mapping, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 96` for the smoother and `--freq 140` for the link, seeds 1 to 3). The before column is the RTL of the last commit, run with the same commands into a private build folder. Tests are the lines of `tests/ci.d/output.txt`, with the testbenches built into that folder.

## Results

| Unit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | MULT18X18D | Logic cells | Flattened |
|---|---|---|---|---|---|---|---|---|
| `smoother`, before | 1,859 | 327 | 1,256 | 0 | 0 | 7 | 2,513 | 4,242 |
| `smoother`, after | 806 | 194 | 845 | 0 | 0 | 7 | 1,194 | 1,245 |
| `formatter`, before | 4,254 | 347 | 912 | 92 | 4 | 0 | 5,132 | 4,841 |
| `formatter`, after | 3,037 | 182 | 940 | 21 | 4 | 0 | 3,443 | 3,834 |
| `report`, before | 1,285 | 38 | 685 | 83 | 4 | 0 | 1,527 | 1,521 |
| `report`, after | 761 | 38 | 685 | 70 | 4 | 0 | 977 | 1,085 |
| `tx_link`, before | 2,305 | 41 | 768 | 0 | 5 | 1 | 2,387 | 2,211 |
| `tx_link`, after | 486 | 12 | 265 | 17 | 0 | 0 | 544 | 484 |

The flattened column counts PFUMX and L6MUX21 as free, as the logic-cell figure does. Block RAMs went from 13 to 8.

In the whole design the formatter, reporting rule and link are flattened into the top level. We ran the top-level synthesis of the image flow (`syn/synth.ys` with the four parts as black boxes) into a private folder on the present tree, once with the committed output-side RTL and once with the new, and counted with `pnr/unit_resources.py`:

| Instance | LUT4 | CCU2C | DPR16X4 | LUT4 + 2·CCU2C | with 2 per DPR16X4 |
|---|---|---|---|---|---|
| `packets`, before | 3,219 | 240 | 92 | 3,699 | 3,883 |
| `packets`, after | 2,762 | 140 | 21 | 3,042 | 3,084 |
| `reporting`, before | 1,315 | 86 | 71 | 1,487 | 1,629 |
| `reporting`, after | 788 | 86 | 70 | 960 | 1,100 |
| `link`, before | 1,833 | 56 | 0 | 1,945 | 1,945 |
| `link`, after | 418 | 12 | 17 | 442 | 476 |
| three together, before | | | | 7,131 | 7,457 |
| three together, after | | | | 4,444 | 4,660 |

Other units changed in the tree between the two runs, which can move these figures by a few tens of cells. The smoother is a part of its own in the flow, so its flattened figure above (4,242 to 1,245 each) is its whole-design figure.

| Out of context, routed | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `smoother` at 96 MHz, before | 59.3 | 62.6 | 62.8 |
| `smoother` at 96 MHz, after | stopped in placement, seed 4: 101.8 | 108.2 | 108.0 |
| `tx_link` `tx_clk` at 140 MHz, before | 76.1 | 72.9 | 71.8 |
| `tx_link` `tx_clk` at 140 MHz, after | 170.1 | 163.6 | 170.3 |
| `tx_link` `core_clk`, before | 78.3 | 77.6 | 77.9 |
| `tx_link` `core_clk`, after | 168.1 | 166.0 | 169.4 |

On seed 1 the static placer of the final smoother was still iterating after more than 11,000 steps and was stopped, so seed 4 was run in its place. The same seed had placed and routed the previous version of the smoother.

## Causes and fixes

**Smoother.** Every gain term was rounded by a 40-bit shifter of its own, six of them side by side, and the track record travelled whole through six registers. Each stage now holds a track for two clocks, as the rate of one track every second clock allows, so three shifters serve the d0 column and then the z0 column. A term round(G·r/2^k) is taken as the floor of 2·G·r/2^k with its low bit as the carry into the sum, and the halves of the output rounding are added to the track values on entry, so no rounding adder is left. The φ sum is kept to 20 bits because only φ modulo 2^14 leaves. The first version routed at 90 to 94 MHz, limited by the two sums of the H·x products and the residual in one clock (11.1 ns, 6.4 of it routing):

```
Info: clk-to-q 0.46 0.46 Source cot_cos_x_TRELLIS_FF_Q_3.Q
...       res1_wide carry chain, smoother.sv:125, then the saturation, smoother.sv:49
```

The products of a row are now summed in the clock of the multipliers, z − m1 is formed a clock early, and the saturation tests the upper bits instead of comparing, which gave 108 MHz on two seeds.

**Link.** The word FIFO was a `dcfifo` of 512 words on five block RAMs, with SECDED coders on both ports, for at most six words in flight. It is now 16 words of distributed RAM behind Gray pointers, and `inflight` is taken from its read pointer. The eight encoders each computed both disparities for a symbol every 2.5 clocks. Four encoders now serve two lanes each, one lane a clock ahead of the other, and the odd lanes' gearboxes keep the bits that leave after their code moves on. With the select of the pair in front of the encoder the link routed at 130 to 136 MHz; the fetch now loads the early lane into the encoder's input register and holds the late one, which gave 164 to 170 MHz.

**Formatter.** The three variance encoders were written with integer loops and a two-way variable shift, and replacing them saved 427 cells. One encoder of about 95 cells now takes the three variances in turn, with the mantissa as m·2^6 shifted right by max(msb, 28 − 2s), checked against the old function for every m and s by a throwaway C program. The CRC cell took a byte count and kept a nine-way result select. The formatter now runs its own eight-byte CRC and takes a start word's seven bytes with a zero byte in front, from the preset 0x9BF1A90F that this byte turns into all ones. Other changes:

- The record's z no longer negates before and after the divider, and x and y round with one increment. Both were checked against the model's formula for every input.
- One slot view (`info_slot`) serves the waiting end and the slot being built, which removed a 6-way select of the 73-bit view.
- The positions for deferred packets left their 48-word distributed RAM (45 DPR16X4 and a read select) for words 960 to 1,007 of the packet RAM, read into a register when a walk starts.
- The two 8-word queues of smoothed entries were removed. Both smoothers have the same fixed latency, so the entries arrive in issue order.
- Slot registers are written slot by slot instead of through variable indexes.
- The event number of a start word is filled in by the sender, from the slot view that it selects for the trailer, instead of a second 16-bit select in the builder.

**Reporting rule.** The slot records were written through variable indexes, which Yosys turned into selects over the whole packed array. They are now written slot by slot (1,212 to 688 cells in the unit itself). The end queue no longer carries the off-diagonal covariance, which no record uses.

## Tests

All fifteen lines of `tests/ci.d/output.txt` pass, and lint is clean (`verilator --lint-only -Wall`, `read_slang`). Three lines are new: `smoother` runs 200,000 tracks through one smoother against `fixed::smooth` with random track words, positions, gains and exponents, half of them at the ends of their ranges (about two thirds of the entries have a saturated field); `smoother-rate` checks a track every second clock; `plant-smoother` corrupts one expected entry and must fail. The entry and bad-flag checks failed, as they must, on a copy of the smoother that dropped the G double-error flag, and the rate check on one whose request gap never ended. The old smoother passes the new test too. Before the test was written, the first version of the new smoother, which took its inputs in the same clocks as the old one, was compared with the old one over 1.5 million entries with extreme operands and inputs changing every clock, without a difference, and that comparison found a rounding carry planted in a copy. The final version takes z a clock earlier, which the held position allows, and was checked by the model test alone (200,000 tracks in CI and 1.2 million more on four other seeds).

The full-load event run takes 4,523 core clocks instead of 4,689, and the paired run 4,970 instead of 5,044, because the link no longer has the FIFO's read pipeline. In a sweep of the deadline over 43 points the trailer left the lanes at most 529 ns after the deadline, against 686 ns for the committed RTL on the same points.

Planted fault 2 of `tests/planted/faults.tsv` (`b_left`, `rtl/core/formatter.sv` line 259) still stands on its line and was caught by its check on a copy of the tree.

The new variance encoder and position rounding were compared with the committed functions for every 18-bit input and every scale, and the new z divider with the model's formula for every 22-bit z, through Verilator copies of the RTL, without a difference.

The top-level testbench was built from the present tree into a private folder and every board case was run once, with the formatter as it stood before its last change (the event number of the start word). full_load, corrupt_track, lane_counts, unbalanced_0, unbalanced_2, skew_inside, skew_outside, reset_core, reset_tx, group_stop, hold_rx0, hold_rx1, hold_core, hold_lane, hold_tx, params_change and deadline pass. After the change full_load, deadline, reset_tx and hold_tx were run again and pass. reset_lane fails with every event timed out, as recorded before in `runs/top-tb.md`. In full_load the latency from the last input word to the trailer end was 6.94 to 7.94 µs. Other units changed in the same tree, so that figure is not ours alone.

## Not done or not checked

- The formatter, reporting rule and link miss 4,500 logic cells by 464 in the unit measure, and by 160 in the whole design when the distributed RAM is counted. Without it they take 4,444. The largest remaining parts are the packet RAM's SECDED wrapper (428), the CRC (352), the trailer word with its slot select (235) and the second-seed decision (208). Two attempts were larger and were dropped: a copy of the decision inputs taken at the start of a walk (+29 cells) and a lane encoder that inverted one coding instead of computing both disparities (+48 cells on eight lanes).
- Of the whole design only the top-level synthesis with the parts as black boxes was run. The parts, packing and place and route were not.
- The cross of the link's data from `core_clk` to `tx_clk` now goes through an asynchronous read of distributed RAM. It is safe by the Gray pointers, but nextpnr does not time it.
- The output testbench still runs no resets, no `tx_drop`, no upsets and no ECC errors. At the board's pins reset_core, reset_tx and hold_tx cover the resets in mid-traffic.

## Builder rate at full load

The whole-design long run at full load timed out 178 of 300 events. The time was lost in the formatter's builder, which could not keep up with the event rate, so the ends of the fits waited for it and each event's packets were built later than those of the event before.

We added `$display` probes to a private copy of the formatter (not committed) and ran 120 events of `tests/cases/top/long.txt` in a private top-level build. The builder took an end, built its vertex packet and only then took the next end. It was busy in 98 % of the core clocks between the first and the last event, and spent 48 clocks per vertex packet on average (a packet of about 18 entries). Short packets show the fixed part best:

| Entry words of the packet | Packets | Clocks, mean | Clocks, min |
|---:|---:|---:|---:|
| 4 to 7 | 42 | 31.9 | 25 |
| 8 to 11 | 210 | 36.5 | 29 |
| 12 to 15 | 148 | 44.9 | 34 |
| 28 to 31 | 28 | 90.4 | 56 |

About 20 of these clocks per vertex are fixed, by count and by the shortest packets. The builder waited for its own entries to come back through the track store and the smoother (about 10 clocks) before it flushed the packer and wrote the record and the start word, and the next walk started only after that. The rest is one clock per track when the track store grants every read and more when it serves dispatch first. At about 6.3 vertices per event the builder needed about 300 of the 307 clocks between events, so any burst put it behind for good. The output link was not the limit, since about 117 words per event use 65 % of its rate. Idle words between the words of a packet were not counted.

The schedule model (`doc/schedule.rst`, Settings) assumes two smoothers that each take a vertex of its own at one track a clock with 12 clocks of latency, and vertex packets that start while their entries are smoothed. The RTL breaks both. Its two smoothers serve one vertex at a time at one track a clock together, and the builder did not take the next vertex until the previous packet was written.

### Fix

The builder is now a walker and a finisher. The walker hands the packet to the finisher in the clock after its last track is issued, with a copy of the record, the slot, the base and the track count, and takes the next end at once. The finisher waits for the last entries, flushes the packer and writes the record and the start word. The first track of the next walk is held until `ISSUE_GAP` (6) clocks have passed since the last track of the walk before, so its first entry reaches the packer after the finisher's five tail clocks. A packet in the finisher has not yet moved its slot's commit pointer, so the next packet of the same slot is placed from the finisher's end. Packets, their order, the deferral rule and the deadline rule are unchanged.

In the same probe on the new RTL the walker is busy in 75 % of the clocks and spends 35 clocks per vertex, and no event of the 120 timed out.

| Long run, 300 events | Timed out | Latency min / mean / p99 / max (µs) |
|---|---|---|
| committed RTL | 178 of 300 | 7.034 / 8.936 / 9.947 / 10.012 |
| walker and finisher | 0 of 300 | 6.052 / 7.182 / 7.879 / 7.916 |

```
events: 300 required, 300 passed, 0 failed, 18 optional seen, 0 optional lost, 0 timed out, 0 trailers after a newer event's
latency, last input word to trailer end: 300 events, min 6.052, mean 7.182, p99 7.879, max 7.916 us
PASS long: 0 failures
```

| Board case | Before, latency min / max (µs) | After, latency min / max (µs) | Result after |
|---|---|---|---|
| full_load | 6.938 / 7.936 | 6.224 / 7.293 | PASS |
| corrupt_track | 6.955 / 7.097 | 6.955 / 7.097 | PASS |
| deadline, 3 events cut as intended | 2.453 / 2.456 | 2.453 / 2.456 | PASS |
| params_change | 6.729 / 7.959 | 6.426 / 7.150 | PASS |

The formatter grows from 3,426 to 3,510 logic cells (LUT4 + 2·CCU2C + 2·DPR16X4, both measured on the same tree with `output-synth`) and from 940 to 1,078 flip-flops, mostly the finisher's copy of the two record words.

### Tests

Every line of `tests/ci.d/output.txt` passes, planted runs included, and `output-lint` is clean. `make top-tb` passes in a clean clone with the new formatter, all 18 board cases and every planted fault included. In the deadline sweep (43 points, delays 40 to 124, seed 3) the trailer left the lanes at most 445 ns after the deadline, against 529 ns for the committed RTL on the same points.

The issue gap does not bind in these runs, because the walker's own restart (end, position write, list read) already takes about seven clocks. To show that the testbench sees a gap that is too short, we lengthened the finisher's tail by five clocks in a throwaway copy. With no gap, the events test failed on the words and once checks on three of four runs (for example `FAIL words: event 0: 10 words, model 109`), and with the gap raised by the same five clocks every run passed again.

Planted fault 2 of `tests/planted/faults.tsv` names `rtl/core/formatter.sv` line 259, and the line (`b_left <= b_left - 1'b1;`) is now line 279. With the mutation applied by hand on line 279 the fault's check fails as it must (`FAIL words: event 4: 157 words, model 91`). The table's line number must be changed to 279, or `scripts/plant_bugs.py run` reports the line as gone.

### Not done or not checked

- The walker is still busy in 75 % of the clocks at the generator's full load. The 288-update load was not run at the top level.
- The smoothers still take one vertex at a time, fewer than one track a clock when dispatch holds the track store. Giving each smoother its own vertex, as the schedule model does, was not tried.
- Out-of-context timing of the formatter was not run. The finisher adds a select between its own and the walker's slot and base in front of the packet RAM's write address.
- Cut-through vertex packets were not attempted.

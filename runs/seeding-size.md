# Seeding block size

The core middle (`seeding_top` with the scheduler, histogram, peak search, assignment, track store and dispatch) had been synthesized only up to technology mapping. Mapped with the hierarchy kept, it came to 26,950 LUT4 and 32 block RAMs against the requirements' 3,000 LUTs and 24 block RAMs for seeding, assignment and track store. We cut it to 19,617 LUT4 and 30 block RAMs with the same function, rates and test results. Both targets are still missed.

## Commands

Each figure comes from one Yosys run of `seeding_top` alone, with the shared packages and SECDED cores as committed and the core files as measured:

```
yosys -p "read_slang <files of sim/seeding/files.f> --top seeding_top --keep-hierarchy;
  hierarchy -top seeding_top;
  synth_ecp5 -top seeding_top -noflatten -run begin:map_luts;
  techmap -map +/lattice/latches_map.v;
  abc9 -W 300 -script \"+&st;&if,-W,300,-K,4;&mfs\"; clean;
  synth_ecp5 -top seeding_top -noflatten -run map_cells:;
  tee -o stat.txt stat -width"
```

The default ABC9 script takes longer than 35 minutes on this design, so the lighter script above was used for both columns. It maps to LUT4 only, so PFUMX and L6MUX21 stay at zero, and the LUT4 counts are not directly comparable with figures from the default script. A run took about 3 minutes.

Tests were run with the lines of `tests/ci.d/seeding.txt`, with the testbench built by the same Verilator command as `sim/seeding/build.sh` into a private build folder.

## Causes and fixes

- **Read-first emulation in every RAM wrapper.** The wrapper read and wrote the array in one process, so Yosys kept the RTL's read-old-data behaviour across the two ports of each PDPW16KD with a registered copy of the write and a bypass multiplexer (`emulate_read_first`, `emulate_transparency` in the log). The array now carries `no_rw_check`. The scrubber also kept a second copy of the corrected word; it now writes back from the read data register. The wrappers dropped from 2,686 to 1,654 LUT4 and from 4,424 to 1,234 flip-flops. The collision that the attribute allows is handled as described in the Block RAMs section of the seeding document.
- **Dispatch queues.** Each vertex had an 8-entry track queue in flip-flops, written up to three entries a clock, with its own successor handling, and the OPEN order came from 56 comparators. Each vertex now holds a 3-entry window, a single shared unit extends the window of the one vertex whose link returns in a clock, and the OPEN order reuses the argmax that picks the busiest vertex. Dispatch went from 6,228 to 2,816 LUT4.
- **Link words.** A link held the next three tracks of both chains (96 bits a pair). Dispatch only needs how many follow (up to three) and the third, so a link is now 10 bits per chain and 40 bits a pair. That saves one block per links RAM, narrows their ECC, and shrinks the head multiplexers of the scan.
- **Assignment ranking and heads.** The 32 seed distances were 17-bit subtractions with absolute values feeding 18-bit comparators. Because a seed sits on a bin centre, the order of distance follows from a 9-bit bin difference and one offset bit, and the full distance is formed for the two winners only. The list heads were written as a loop of variable-index updates over the four tracks, and are now four explicit shifts per head. The two per-vertex counters are merged. The ranking was checked against the direct distance for every z0 and seed bin, ties included, by a throwaway C program that is not kept.

```
=== before: seeding_top ===          === after: seeding_top ===
    26950 LUT4  2608 CCU2C               19617 LUT4  1934 CCU2C
    10209 TRELLIS_FF  137 DPR16X4         6411 TRELLIS_FF  137 DPR16X4
       32 DP16KD                            30 DP16KD
```

## Figures

The first table is the whole of `seeding_top`. The unit tables include each unit's RAM wrappers and SECDED cores and leave out the top level's own 146 LUT4 and 27 flip-flops.

| Figure | Requirements | Before | After |
|---|---:|---:|---:|
| LUT4 | 3,000 | 26,950 | 19,617 |
| CCU2C | | 2,608 | 1,934 |
| PFUMX | | 0 | 0 |
| L6MUX21 | | 0 | 0 |
| Flip-flops | | 10,209 | 6,411 |
| TRELLIS_DPR16X4 | | 137 | 137 |
| Block RAM | 24 | 32 | 30 |

Before:

| Unit | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | DPR16X4 | BRAM |
|---|---:|---:|---:|---:|---:|---:|---:|
| scheduler | 1,259 | 254 | 0 | 0 | 466 | 65 | 0 |
| histogram | 2,404 | 79 | 0 | 0 | 1,291 | 0 | 6 |
| seeding | 1,990 | 643 | 0 | 0 | 1,197 | 24 | 0 |
| assign | 10,661 | 1,205 | 0 | 0 | 3,269 | 0 | 12 |
| store | 4,262 | 55 | 0 | 0 | 2,049 | 0 | 14 |
| dispatch | 6,228 | 372 | 0 | 0 | 1,910 | 48 | 0 |
| units | 26,804 | 2,608 | 0 | 0 | 10,182 | 137 | 32 |

After:

| Unit | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | DPR16X4 | BRAM |
|---|---:|---:|---:|---:|---:|---:|---:|
| scheduler | 1,259 | 254 | 0 | 0 | 466 | 65 | 0 |
| histogram | 2,230 | 79 | 0 | 0 | 713 | 0 | 6 |
| seeding | 1,990 | 643 | 0 | 0 | 1,197 | 24 | 0 |
| assign | 7,378 | 817 | 0 | 0 | 1,945 | 0 | 10 |
| store | 3,798 | 55 | 0 | 0 | 601 | 0 | 14 |
| dispatch | 2,816 | 86 | 0 | 0 | 1,462 | 48 | 0 |
| units | 19,471 | 1,934 | 0 | 0 | 6,384 | 137 | 30 |

## Remaining cost and what was not done

The SECDED encoders and decoders of the 12 RAMs take 4,390 LUT4 and the wrappers 1,654, so ECC alone is twice the LUT estimate. The two 232-bit store decoders are 869 LUT4 each, about 3.7 LUTs per data bit; we estimate that a decoder which predecodes the syndrome in groups would need nearer two, but this was not tried. That is a change to the shared SECDED decoder. Of the rest, the assignment scan keeps 5,650 LUT4 (mostly the list heads and their multiplexers), dispatch 2,816, the peak search 1,990 (its 22-entry shortlist), the scheduler 1,259 and the store's response multiplexers 754. None of these was changed beyond what is listed above.

- Every line of `tests/ci.d/seeding.txt` passes after each change, the seven planted faults included, with the same peak search (43 to 61 clocks), scan (41 clocks) and dispatch times (304 requests in 316 clocks) as before.
- `verilator --lint-only -Wall` is clean. The signal `open_state` was renamed to `beam_state` in `seeding_top` and `dispatch` because it now hides a function of the lane queue package.
- The out-of-context Fmax against 96 MHz was not run.
- `sim/seeding/synth.sh` with the default script was not run.
- The runs used the committed SECDED decoder. The working copy of that file has changed since, and its effect on these figures was not measured.
- The new collision handling, the scrub write-back skip and the error paths of the new dispatch window were not exercised, because the testbench injects no upsets.

## Second reduction: assignment and dispatch

We cut `seeding_top` from 22,832 to 18,165 logic cells (LUT4 plus two per CCU2C and per TRELLIS_DPR16X4) and from 30 to 28 block RAMs. The assignment went from 8,812 to 5,532 cells, dispatch from 3,084 to 1,789 and the histogram from 2,184 to 2,092. The other units are unchanged. Both columns were measured on the same day with the same flow, so the first column differs from the figures above, mostly because the shared SECDED decoder has changed since:

```
yosys -p "read_slang <files of sim/seeding/files.f> --top seeding_top --keep-hierarchy;
  hierarchy -top seeding_top; scratchpad -set abc9.verify 0;
  synth_ecp5 -top seeding_top -noflatten -run begin:map_luts;
  techmap -map +/lattice/latches_map.v;
  abc9 -W 300 -script \"+&st;&if,-W,300,-K,4;&mfs\"; clean;
  synth_ecp5 -top seeding_top -noflatten -run map_cells:;
  tee -o stat.txt stat -width"
```

Requests leave at the same clocks as before, with the same content. The scan still takes 41 clocks, the peak search 43 to 61 (64 on the new crowded load, as before the change), and a paired event of 304 requests is dispatched in 316 clocks.

### Causes and fixes

- **List heads in flip-flops.** Each of the four chains per vertex took two tracks a clock, so its three heads were flip-flops with a four-way shift, and the link of every track was an 8-way multiplexer over them (about 3,000 LUT4 with the counts). The z0 RAMs are now split by half of the local index instead of its parity, so the four tracks of a row belong to four different chains of each list and every chain takes at most one track a clock. A vertex now has eight chains. Their heads sit in 16-word distributed RAMs, read and written once per clock, with a second read port for dispatch. Dispatch no longer copies 768 bits of heads from the result, and the result is 64 bits wide.
- **Ranking tree.** Each track merged eight seed keys in a tree of 13 comparators with record multiplexers. The seeds are now sorted by bin in the three clocks before the first z0 word arrives, and each track is compared with the 13 midpoints of neighbouring seeds and of seeds one apart. The nearest and second seeds follow from those comparisons, and only the two windows need the seed bin. Sorting by rank and gather cost 1,200 cells, and a merge network of 19 comparators cost 820.
- **Dispatch windows.** The three-entry window of every vertex was a shift register with a variable-index push, and the continuation walked the chains in sequence. The windows now sit in four distributed-RAM slot memories with a head pointer, and the continuation places each chain's heads with prefix counts of the chains before it.
- **Histogram update.** The read-modify-write picked the bin of the track, added its weight and wrote the bin back into the word. Each bin now has its own adder, and the weight goes to the bin of the track only.
- **RAMs.** The two links RAMs are now one 64-bit RAM, since dispatch follows one track a clock, which saves two blocks. The two vertex-table RAMs are one 32-bit RAM read one track a clock. RAM numbers 7 and 9 are now unused.

```
=== before: seeding_top ===          === after: seeding_top ===
    18774 LUT4  1892 CCU2C               14167 LUT4  1770 CCU2C
     6411 TRELLIS_FF  137 DPR16X4         4561 TRELLIS_FF  229 DPR16X4
       30 DP16KD                            28 DP16KD
```

| Unit | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after | DPR16X4 before | DPR16X4 after | BRAM before | BRAM after | Cells before | Cells after |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| assignment | 7,226 | 4,118 | 793 | 627 | 1,945 | 1,088 | 0 | 80 | 10 | 8 | 8,812 | 5,532 |
| dispatch | 2,816 | 1,577 | 86 | 46 | 1,462 | 469 | 48 | 60 | 0 | 0 | 3,084 | 1,789 |
| track store | 3,254 | 3,254 | 45 | 45 | 601 | 601 | 0 | 0 | 14 | 14 | 3,344 | 3,344 |
| peak search | 1,990 | 1,990 | 643 | 643 | 1,197 | 1,197 | 24 | 24 | 0 | 0 | 3,324 | 3,324 |
| histogram | 2,042 | 1,782 | 71 | 155 | 713 | 713 | 0 | 0 | 6 | 6 | 2,184 | 2,092 |
| scheduler | 1,259 | 1,259 | 254 | 254 | 466 | 466 | 65 | 65 | 0 | 0 | 1,897 | 1,897 |
| top level | 187 | 187 | 0 | 0 | 27 | 27 | 0 | 0 | 0 | 0 | 187 | 187 |
| `seeding_top` | 18,774 | 14,167 | 1,892 | 1,770 | 6,411 | 4,561 | 137 | 229 | 30 | 28 | 22,832 | 18,165 |

PFUMX, L6MUX21 and MULT18X18D are zero in both columns. The unit figures include each unit's RAM wrappers and SECDED cores.

### Tests

- Every line of `tests/ci.d/seeding.txt` passes, with the seven planted faults caught by their checks. Three lines were added: a ties load, a crowded load and a planted fault on the ties load.
- The committed and the new RTL were run side by side with `--trace` on eight loads (full, paired with every request taken and with half, random twice, overflow, deadline, ties) and on the crowded load twice and a second ties seed. The request lines and the summaries were identical, clock for clock.
- Two mutants of the final ranking were built to see that the tests reach its corner cases. With the tie rule of the midpoints reversed, the full load failed in one event, the random load passed, and the ties load failed in 51 events with the default windows and in 39 with windows of 2,100 and 700. With the edge r ≤ l of both windows made exclusive, the full and random loads failed in one event each and the ties loads in 32 and 154 events. A mutant that evicts the wrong shortlist entry failed in 10 to 14 events of the crowded load, but in 0 to 4 events of the random load (seeds 1 and 7 to 11). The ties and crowded loads were added for this reason.
- `verilator --lint-only -Wall` is clean for `seeding_top`, and the lint of the whole design gives the same nine warnings (all in `sync_bit`) with and without these changes. Yosys `read_slang` elaborates `seeding_top`.

### Timing

`seeding_top` was placed and routed out of context for both versions with one seed, after the same fast mapping without kept hierarchy:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 96 --json seeding_top.json
```

| Figure | Before | After |
|---|---:|---:|
| TRELLIS_COMB | 24,326 | 19,910 |
| TRELLIS_FF | 6,354 | 4,520 |
| TRELLIS_RAMW | 137 | 229 |
| DP16KD | 30 | 28 |
| Fmax (MHz) | 18.45 | 19.20 |

Both miss 96 MHz by a factor of five, on the same path. It starts at the dispatch counters (`left`, `opens`), runs through the selection of the next vertex, the track index and the store read address, and ends at the collision flag of a store bank (`collide_1`), 54.2 ns before and 52.1 ns after, about two thirds of it routing. A register between the issue of an UPDATE and the store and link reads would cut it. That was not done here.

### What is left

The target of 7,000 logic cells is out of reach with this RAM plan. The SECDED encoders and decoders of the 10 RAMs take 3,430 cells, the wrapper ports and scrubbers 1,584 and the scheduler 1,897, which is 6,911 before any unit logic. Of the rest, the peak search keeps 3,324 (its 22-entry shortlist alone about 1,900), the assignment 4,138 besides its RAMs (the windows about 900, the seed sort 820, the chain heads 450), dispatch 1,789, the histogram 992 and the store's response multiplexers 824.

Tried and not kept: a shortlist whose entries keep their slots with a rank each (3,442 cells against 3,324, because the rank counters and the 22-way walk multiplexer cost more than the shifting), a peak search that compares each pair of neighbouring keys once (no change, Yosys already shares them), a sort network that compares the bin only (74 cells more), and seeds kept in bin order by insertion during the walk of the peak search (698 cells more there against 586 fewer in the assignment).

- The scrubbers, the new error paths (a head row outside its half, the slot memories) and the distributed RAMs were not exercised under upsets, because the testbench injects none.
- `sim/seeding/synth.sh` with the default ABC9 script was not run.

## Third reduction: midpoint keys, histogram read and peak-search sums

We cut `seeding_top` from 16,913 to 16,069 logic cells (LUT4 plus two per CCU2C) in the flow's own synthesis, or from 17,371 to 16,527 with two cells per TRELLIS_DPR16X4. The block RAMs stay at 28. Requests leave in the same clocks with the same content. The aim of 12,000 logic cells was not reached.

Both columns come from the command that `mk/flow.mk` runs for the part, on the same day, with the shared files as they stood in the working tree:

```
yosys -p "read_slang -f sources.f --top seeding_top --keep-hierarchy;
  hierarchy -check -top seeding_top; scratchpad -set abc9.verify 0; synth_ecp5 -top seeding_top;
  tee -q -o stat.txt stat"
```

A run took two to three minutes. We measured every change in this synthesis of the whole block, because the same synthesis of single units disagreed with it in sign on two of the changes below.

### Causes and fixes

- **Midpoint tests.** Each of the 13 midpoint tests per track was a 9-bit greater-than, a 9-bit equality and a four-way choice of fine bit. The offsets r now fall into four classes (r = 0, 0 < r < 128, r = 128, r > 128) whose order matches the four tie rules, so a test is one 12-bit comparison of `{X, class}` with `{!present, m, fine}` in offset binary. The window test became one comparison of `{a, !edge}` with `{h, 1}` in the same way. 16,913 to 16,455.
- **Second seed.** The six gap-2 tests per track were made in the first clock, though only the one around the nearest seed is used. The second clock now selects that midpoint by the nearest seed and compares it once. 16,455 to 16,325.
- **3-bin sums.** The peak search formed its 10 sums of three bins with 20 adders. Pair sums at odd bins now serve two sums each, 15 adders in all. 16,325 to 16,246.
- **Histogram read-modify-write.** The addition took the word from the wrapper's read register two clocks after the read, so the two latest writes had to be forwarded with two 88-bit registers, two address compares and a three-way multiplexer. The wrapper has a new parameter `EARLY` that gives the decoder output one clock after the read. The histogram adds the weight to it and writes the word back in that clock, so only the write of the clock before is forwarded. The peak search takes its words from a new register in the histogram a clock later, as before. 16,246 to 16,069.

The old forwarding also had a fault. It used the two latest writes of the group however old they were, so when a slot was cleared and reused with no fill of the group in between, the first fill of the new event that fell in the same word as one of the last two fills took that word as the last event had left it. The new forwarding only takes the write of the clock before. The testbench could not show this, because it took the six slots in turn and other events filled the histogram in between. It now has an option `--lowest-slot` that opens every event on the lowest free slot, and a CI line `slot-reuse` runs 200 random events one at a time on slot 0. The RTL before this change fails it in 23 events of 200 on `seeds` (22 on `list` and `stream`, 784 table entries), and in 28 events when the full load is run the same way. The new RTL passes both.

```
=== before: seeding_top ===          === after: seeding_top ===
    13153 LUT4   1880 CCU2C              12359 LUT4   1855 CCU2C
     1404 PFUMX   107 L6MUX21             1030 PFUMX    88 L6MUX21
     4521 TRELLIS_FF  229 DPR16X4         4459 TRELLIS_FF  229 DPR16X4
       28 DP16KD                            28 DP16KD
```

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 13,153 | 12,359 |
| CCU2C | 1,880 | 1,855 |
| PFUMX | 1,404 | 1,030 |
| L6MUX21 | 107 | 88 |
| TRELLIS_FF | 4,521 | 4,459 |
| TRELLIS_DPR16X4 | 229 | 229 |
| DP16KD | 28 | 28 |
| MULT18X18D | 0 | 0 |
| Logic cells (LUT4 + 2·CCU2C) | 16,913 | 16,069 |
| With 2 per DPR16X4 | 17,371 | 16,527 |

The same synthesis run on single units as top, which keeps their ports from being optimized against their neighbours, gave the assignment 5,710 before and 5,049 after, the histogram 2,986 and 3,065, and the peak search 3,822 and 3,930 logic cells. Only the whole block was taken as the measure.

Tried and not kept, each against the version it was tried on: a pairwise tree for the dispatch choice of vertex (+109), track store addresses from a slot offset table and one adder (+70), the dispatch continuation as a tree of run joins (+22), sort comparators on the bin alone (+43), the nearest seed by a three-step binary search of the midpoints (+8), gap-2 keys in registers (+215), one adder per histogram word instead of one per bin (+140), and the vertex counts from one hit bit per track with table-based z0 addresses (−9, not worth the change).

### Tests

- Every line of `tests/ci.d/seeding.txt` passes with the testbench built by the command of `sim/seeding/build.sh` into a private folder, the new `slot-reuse` line included, and the eight planted faults are caught by their checks. The lint line is clean.
- The RTL before and after this change was run side by side with `--trace` on 13 loads: full, paired with every request taken and with half, random with three seeds, overflow, deadline, ties with three seeds and both window settings, and crowded twice. The request lines and summaries are identical. The paired load with half the requests taken fails `deadline` in both, as noted in the verification section of the seeding document. The slot-reuse load was not compared, because the RTL before fails it.
- Three mutants were built to see that the tests reach the new logic. Without histogram forwarding, every check failed on the full, random, ties and crowded loads. With the two class bits swapped, all those loads failed in 5 to 136 events. With the gap-2 compare made strict, only the ties load with windows of 2,100 and 700 failed, in one event of 200. That load is a CI line, but the edge of the second-seed choice is reached by that one event only.

### Timing

The whole block was placed and routed out of context from the flow netlists (`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 96`):

| Seed | Before (MHz) | After (MHz) |
|---|---:|---:|
| 1 | 22.60 | 21.97 |
| 2 | 22.65 | 22.71 |
| 3 | 22.18 | 23.33 |

With every seed both versions fail on the same path, from the dispatch counters (`count`, `opens`) through the choice of vertex to the address of a store bank, 43 to 46 ns with about two thirds of it routing. These changes do not touch that path, and the spread between seeds is larger than the difference between the versions. The units on their own are slower, though. The histogram went from 70.4 to 49.0 MHz, because its critical path now runs from the block RAM through the decoder, the adder and the encoder back into the block RAM (20.4 ns). The assignment went from 66.9 to 57.8 MHz, because the second seed now waits for the nearest. Both are still more than twice the block's figure. If the histogram must keep its own speed, the change can be undone in `histogram.sv` alone at a cost of 177 logic cells, but the two forwarded writes must then be limited to the two clocks before, or the fault above comes back.

### What is left

- The largest costs were not touched. Counted by cell names in the flattened netlist, the SECDED encoders and decoders take about 2,650 logic cells, the wrapper ports and scrubbers about 1,950, the shortlist about 1,450 and the store's response multiplexers about 640.
- `sim/seeding/synth.sh` was not run.
- The scrubbers, the error paths and the new early read under upsets were not exercised, because the testbench injects none.

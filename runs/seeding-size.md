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

# Update-lane control, queues and binder: size

We reworked the lane's queue heads, context states, issue selector and queue word, and the binder's entry logic, with the issue rule and the behaviour at the ports of `update_lane` and `lane_array` kept. A lane without its datapath went from 9,181 to 5,465 logic cells (LUT4 + 2·CCU2C + 2·DPR16X4) with the hierarchy kept, and from 7,322 to 4,648 flattened with the stock mapping. The binder went from 3,780 to 3,382 and from 3,179 to 2,839. Neither the lane's aim of 2,000 nor the binder's of 1,500 is met.

## Commands

Per module, with the hierarchy kept and ABC9 mapping to 4-input LUTs only (PFUMX and L6MUX21 are then always zero):

```
yosys -p "read_slang <packages> <rtl/common/*.sv> rtl/lane/*.sv rtl/core/lane_binder.sv --top update_lane --keep-hierarchy; \
  blackbox lane_math*; hierarchy -check -top update_lane; scratchpad -set abc9.verify 0; \
  synth_ecp5 -noflatten -top update_lane -run begin:map_luts; techmap -map +/lattice/latches_map.v; \
  abc9 -W 300 -script \"+&st;&if,-W,300,-K,4;&mfs\"; clean; synth_ecp5 -noflatten -top update_lane -run map_cells:; stat"
```

Whole module, flattened, with the stock mapping of the image flow: the same read and black box, then `scratchpad -set abc9.verify 0; synth_ecp5 -top update_lane; stat`. The binder was run the same way with `--top lane_binder`. `rtl/common` is the committed one in both columns. The before column is the lane and binder RTL of commit 11cad9a, and the datapath is a black box in every lane figure.

## Causes

- Each context's queue head was held whole in registers (4 × 234 bits) and multiplexed into `upd_in` and into the OPEN load.
- The four context states were registers (4 × 198 bits) behind a 4-way multiplexer for `state_in` and another for the final results.
- The issue selector compared the contexts in a chain through a variable index, wrote its state through variable indexes, and kept six flight entries.
- The queue word carried the OPEN's χ² and accepted count, which OPEN clears, and the UPDATE's slot, event and vertex, which the lane never reads.
- The binder wrote its 16 entries through computed indexes from three places in a clock, and gave every entry its own generation incrementer.

## Fixes

- The lane keeps kind, generation and ECC flag of each queue head in registers, and its `trk` and payload in a 4-word distributed RAM written by the queue's read pipe. The issued context's payload is read from it straight into `upd_in`. The heads arrive as before, so the issue rule sees the same contexts in every slot.
- The context states are in a distributed RAM with one write and one read port. The returning state is written in phase 0, and an OPEN is loaded in phase 1 or 2, one context a clock. CLOSED and TIMED_OUT read the state outside phase 0.
- The issue decision stays in phase 0, from the state of that clock. The six pairs of contexts are compared once each, and the choice runs over the pair results in the order of the former chain, so it takes the same winner as the chain, wrapped events included. Two flight entries, used in turn from slot to slot, replace the six, and the busy flag is read from them.
- The choices of a clock (load, issue, final result) are made in their own function ahead of the step function, because the head-body read that follows them feeds the step.
- The queue word is 212 bits (221 with the Hsiao code, 13 blocks instead of 14). An OPEN's slot, event and vertex take the place of its χ² and accepted count, which the lane loads as zero.
- The binder picks entries with one-hot vectors and gathers a picked entry's fields with an AND-OR, so every entry has its own update logic. A bound slot and vertex pair is unique, so the work match needs no priority encoder, and the new generation is formed once.

## Results

Per module, hierarchy kept, 4-input LUTs. Logic cells (LC) are LUT4 + 2·CCU2C + 2·DPR16X4.

| Module | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after | DPR16X4 before | DPR16X4 after | LC before | LC after |
|---|---|---|---|---|---|---|---|---|---|---|
| `lane_issue` | 3,209 | 1,572 | 82 | 130 | 387 | 337 | 0 | 0 | 3,373 | 1,832 |
| `lane_queue` (own logic) | 275 | 275 | 52 | 52 | 1,183 | 271 | 0 | 52 | 379 | 483 |
| `secded_ram` with its decoders and encoders | 2,219 | 1,983 | 4 | 4 | 783 | 717 | 0 | 0 | 2,227 | 1,991 |
| `lane_result` | 27 | 27 | 12 | 12 | 40 | 40 | 59 | 59 | 169 | 169 |
| `lane_queue_link` (two) | 24 | 24 | 0 | 0 | 30 | 30 | 0 | 0 | 24 | 24 |
| `update_lane` (own logic) | 3,009 | 866 | 0 | 0 | 824 | 32 | 0 | 50 | 3,009 | 966 |
| **`update_lane`** | **8,763** | **4,747** | **150** | **198** | **3,247** | **1,427** | **59** | **161** | **9,181** | **5,465** |
| **`lane_binder`** | **3,470** | **3,192** | **155** | **95** | **546** | **546** | **0** | **0** | **3,780** | **3,382** |

DP16KD went from 14 to 13 per lane. This view keeps the port-B encoder of the RAM wrapper, whose input is a constant (285 LUT4 after), and the unused port-A read register (212 FF after). Flattening removes both.

Flattened, stock mapping:

| Unit | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | DP16KD | DPR16X4 | LC |
|---|---|---|---|---|---|---|---|---|
| `update_lane` before | 6,910 | 147 | 887 | 137 | 2,991 | 14 | 59 | 7,322 |
| `update_lane` after | 3,936 | 195 | 365 | 89 | 1,193 | 13 | 161 | 4,648 |
| `lane_binder` before | 2,877 | 151 | 706 | 173 | 546 | 0 | 0 | 3,179 |
| `lane_binder` after | 2,657 | 91 | 563 | 76 | 546 | 0 | 0 | 2,839 |

Four lanes and the binder come to 32,467 logic cells before and 21,431 after in the stock view.

The stock figures move by up to 10 % with small edits of the same logic. Removing the time-out counters of `lane_issue`, for example, raised the lane by 86 cells in this view. Differences below that are not meaningful here.

## Why the aims are missed

The SECDED RAM sets a floor for the lane. `secded_ram` alone with a 212-bit word, flattened with the stock mapping, is 1,940 LUT4, 4 CCU2C and 483 FF (1,948 cells), and 2,326 cells with the former 234-bit word. Its two decoders (one for port B, one for the scrubber on port A) are about 570 LUT4 each in the 4-input view. The rest of the lane is about 2,700 cells in the stock view, of which the three 198-bit multiplexers around the context-state RAM (write data, `state_in` forwarding, result state) are about 570 and the 161 DPR16X4 cells 322.

In the binder, the 4-way result multiplexer into the 236-bit output register is about 550 cells (stock) and the per-lane work sums with their comparisons about 730. Both are needed for the binding rule and the result rate as they stand.

## Timing

We did not place the lane with its datapath. To check that the control did not get slower, we placed `update_lane` in a pin-limited wrapper with a stand-in datapath that registers `state_in` and `upd_in` and returns them six clocks later, on one seed (`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --freq 75 --placer heap --seed 1`):

| Clock | Before (MHz) | After (MHz) |
|---|---|---|
| `lane_clk` | 25.3 | 59.2 |
| `core_clk` | 53.2 | 56.7 |

Before, the worst `lane_clk` path ran from the result queue's synchronized read pointer through the room count and the issue selection (12.2 ns logic, 27.4 ns routing). After, it is the port-B decoder of the SECDED RAM, from the block RAM output into `b_rdata` (7.7 ns logic, 9.2 ns routing). The stand-in datapath hides the paths inside `lane_math`, so these figures bound the control only.

The binder was placed the same way in its own wrapper at 96 MHz on seed 1. It went from 31.6 to 35.3 MHz, both far below the 96 MHz core clock. Before, the worst path ran from an input of the binder through the step function to the wrapper's output register (10.9 ns logic, 20.7 ns routing). After, it runs from the binder state through the step function back into the state (10.3 ns logic, 18.0 ns routing). The binder does not meet the core clock in either version.

## Checks

- `make lane-tb-long` (seeds 7 to 10, 25,000 load updates and 192 aborts each) passed with 0 failures on every seed, with 140,325 to 142,424 priority checks per seed. The load test issued as many updates on every seed as with the old control, in slot counts within two of the old ones (for example 25,018 issues in 26,009 slots on seed 7, against 26,010 slots before).
- Every line of `tests/ci.d/lanetb.txt` passed (12 tests, and each of the 21 planted faults was reported by its checker).
- Every line of `tests/ci.d/lanectl.txt` passed: lint, the `read_slang` elaboration of `lane_array`, the smoke test and its six planted runs, with the smoke test built by the Verilator command of `sim/lanectl_smoke/run.sh` into a private build folder.
- The top-level cases `full_load`, `lane_counts`, `hold_lane`, `unbalanced_0` and `deadline` passed on the working tree with these files. `reset_lane` failed as listed in tests/known_misses.txt.
- The new binder was run against the old one in one testbench, with random work, aborts, lane drops, ready and result traffic, for 400,000 clocks on each of six seeds, and every output agreed in every clock. The comparison was seen to fail from the fifth clock on a copy with the tie of the lane choice reversed. This testbench is not in the repository.

The smoke test's back-pressure step now raises `res_ready` just after a rising core-clock edge, so the result log sees the first transfer after the release. A planted run (`+plant=loss`, which drops the first logged result of that fit) fails with "FAIL back-pressure: results lost".

## Open

- The lane misses its aim by about a factor of 2.3 and the binder by about 1.9 in the stock view. A further cut of the lane needs a change in `rtl/common`. The scrubber's own decoder on port A alone is about 570 LUT4 per lane in the 4-input view.
- The lane was not placed with its datapath, and the figures above are those of a stand-in.
- An OPEN that carries a nonzero χ² or accepted count at the lane's port now opens the context with both at zero, as the specification's request table asks. The binder and the core send zero in both fields.
- The binder's work sum wraps at 8 bits, as before. When the tracks left on a lane's bound vertices and the new vertex add up to more than 255, the lane looks lightly loaded. That needs five vertices of more than 51 tracks, and a vertex takes at most 48 by the specification.

## Withdrawn

An earlier reduction chose the winner of a slot in phase 1 and read its UPDATE again from the block RAM for phase 0. The short CI runs passed, but the long run failed with 39 priority failures, such as "ctx 2 (evt 12317, 12 left) issued ahead of ctx 1 (evt 12317, 14 left)", and idle slots while a context could issue. A likely cause, which we did not reproduce, is that the body read of each phase-1 choice took the read port in the clock where the context that had just issued would have had its head refilled, so that context missed the choice of its next slot. That version was not committed, and its figures are not repeated here.

## Lane control in the part synthesis

The image flow maps `update_lane` as a part of its own, flattened, with the stock `synth_ecp5` script (`mk/flow.mk`, target `build/flow/part_update_lane.json`). In that view the lane control came out larger than its modules mapped apart. We measured it with the part command of `mk/flow.mk`, run on a private copy of the sources, in two ways:

- the whole part, less `lane_math` mapped alone with the same command;
- the part with `blackbox lane_math*` after `read_slang` (black-box view).

### Cause

In the black-box view the lane came to 5,899 cells with 1,116 PFUMX and 646 L6MUX21, although its modules mapped apart with the same script (`-noflatten`) add up to 4,973. Blackboxing one instance at a time put most of the excess into `lane_issue`, which took 1,483 cells mapped alone but about 2,600 inside the flattened lane. The rewrite brings it to 1,276 alone.

`lane_issue` selected and wrote its two flight entries through `s.turn` and read and set the aborted-generation sets through a bit index (`aborted[head_gen]`, `aborted[abort_gen]`), all variable indexes into the packed state. After the rewrite below, the flattened view has 283 PFUMX and 51 L6MUX21, so these indexes were the main source of the wide multiplexers. We did not find out why they cost so much more in the flattened lane than in the module alone.

### Fix

- The flight entries are picked with `s.turn ? ... : ...` and written in a loop over both entries.
- The aborted sets are read through a one-hot mask of the head generation and set by OR-ing in a one-hot of the abort generation.
- `update_lane` zeroes `accepted`, `chi2_inc` and `state` of the result word itself before the source case. The control already sends zeros there, but where it is mapped as its own module the constant does not cross the boundary and the state multiplexer took a fifth input (198 LUT4 and 198 PFUMX more in the kept-hierarchy view).

The state encoding of `lane_issue` is unchanged. A Yosys equivalence run (`equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq 2`, `equiv_status -assert`) proved all 1,061 compared signals of the old and new module equal. The same run on a copy with the `busy_now` select inverted failed with 4 unproven signals.

We also tried `keep_hierarchy` on the `queue` and `control` instances. It gave 4,690 cells in the black-box view, but in the whole part it saved nothing (13,000 with the kept instances and the fix above, against 12,825 for the fix alone), so it is not used.

### Results

Flow part command, flattened, stock mapping. Logic cells (LC) are LUT4 + 2·CCU2C + 2·DPR16X4. `lane_math` is the committed one in every row.

| Run | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | DPR16X4 | DP16KD | MULT18X18D | LC |
|---|---|---|---|---|---|---|---|---|---|
| Part before | 10,758 | 962 | 1,354 | 199 | 4,181 | 161 | 13 | 26 | 13,004 |
| Part after | 10,583 | 960 | 1,411 | 198 | 4,181 | 161 | 13 | 26 | 12,825 |
| `lane_math` alone | 7,390 | 753 | 1,305 | 268 | 2,988 | 0 | 0 | 26 | 8,896 |
| Black-box view before | 5,181 | 198 | 1,116 | 646 | 1,193 | 161 | 13 | 0 | 5,899 |
| Black-box view after | 3,460 | 195 | 283 | 51 | 1,193 | 161 | 13 | 0 | 4,172 |

The part less the datapath goes from 4,108 to 3,929 cells. That saving of 179 is within the spread that small edits cause in this mapping, while the black-box view moves by 1,727. The two views do not agree, and the whole part is the one that has to fit.

With the hierarchy kept and the fast 4-input mapping (datapath as a black box), the lane goes from 4,996 to 4,223 cells, `lane_issue` from 1,832 to 1,258 and the lane's own logic from 966 to 767.

### Where the rest goes

Kept-hierarchy module figures after the fix, in logic cells:

| Block | LC |
|---|---|
| SECDED RAM of the queue (two decoders 478 each, encoder 285, port-A multiplexer, scrubber and error log 279) | 1,522 |
| `lane_issue` | 1,258 |
| `update_lane` own logic (50 DPR16X4 of context state, three 198-bit multiplexers) | 767 |
| `lane_queue` own logic (52 DPR16X4 of head storage, pointers, read arbiter) | 483 |
| `lane_result` (59 DPR16X4) | 169 |
| two `lane_queue_link` | 24 |

The SECDED RAM, the 161 DPR16X4 cells and the three state multiplexers come to about 2,440 cells before any pointer or control logic, so the aim of 3,000 is out of reach with the present queue word and RAM wrapper.

- The three multiplexers choose the context-state write data (returned state or OPEN), the state forwarded into `state_in` when a context issues in the clock its update returns, and the result state (returned, stored or zero). Each is one LUT4 per bit.
- The 52 DPR16X4 of head storage cost 104 cells. Holding the four head bodies in registers would need 824 FF and a 206-bit 4-way multiplexer of about 400 LUT4, and reading the UPDATE again from the block RAM at issue broke the priority rule (see Withdrawn). They stay.
- In `lane_issue`, the four 10-bit time-out counters cost about 200 cells in the flow's mapping of the module, the six pairwise priority comparisons about 210, and the `left` and `completed` counters about 120.
- The port-A decoder of `secded_ram` serves only the scrubber here, because the queue never reads port A. A scrubber that corrects through a lighter path, or that only detects, would save part of its 478 cells and of the 212-bit write-back multiplexer and register. That needs a change in `rtl/common`.

### Checks

The checks ran on a private tree with these files and the committed `lane_math`.

- `make lane-tb-long` (seeds 7 to 10) passed with 0 failures on every seed, with 140,325 to 142,424 priority checks per seed. The load test issued 25,018 updates in 26,009 slots on seed 7, as before.
- Every line of `tests/ci.d/lanetb.txt` (12 tests and 21 planted faults) and of `tests/ci.d/lanectl.txt` (lint, `read_slang` elaboration, smoke test and its seven planted runs) passed.
- The top-level cases `full_load`, `lane_counts`, `hold_lane`, `unbalanced_0`, `deadline` and `reset_lane` passed.
- The lane was not placed and routed, so its clock rates were not measured again. The logic of `lane_issue` is proven equal to the old one, but it maps to new paths whose speed was not checked.

### Open

- The lane misses the aim of 3,000 cells by about 930 in the whole part. A further cut needs a lighter scrubber path in `rtl/common` or a narrower queue word.
- The whole-part and black-box views differ by more than 1,500 cells on the same control, so a saving in one view says little about the other.

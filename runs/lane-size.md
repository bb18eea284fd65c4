# Update-lane control, queues and binder: size

We measured `update_lane` with `lane_math` as a black box, and `lane_binder` on its own, before and after reworking the lane's queue heads, context states, issue selector and queue word. The datapath is not part of these figures.

## Commands

Per module, with the hierarchy kept and ABC9 mapping to 4-input LUTs only (so PFUMX and L6MUX21 are always zero in this view):

```
yosys -p "read_slang <packages> <rtl/common/*.sv> rtl/lane/*.sv rtl/core/lane_binder.sv --top update_lane --keep-hierarchy; \
  blackbox lane_math*; hierarchy -check -top update_lane; scratchpad -set abc9.verify 0; \
  synth_ecp5 -noflatten -top update_lane -run begin:map_luts; techmap -map +/lattice/latches_map.v; \
  abc9 -W 300 -script \"+&st;&if,-W,300,-K,4;&mfs\"; clean; synth_ecp5 -noflatten -top update_lane -run map_cells:; stat"
```

Whole module, flattened, with the stock `synth_ecp5` mapping that the image flow uses: the same read and black box, then `scratchpad -set abc9.verify 0; synth_ecp5 -top update_lane; stat`. The binder was run the same way with `--top lane_binder`.

`blackbox lane_math*` is used instead of `read_slang --blackboxed-module lane_math`, because ABC9 stopped on the latter with "Module `lane_math' is used with parameters but is not parametric". The SECDED cells in `rtl/common` were being reworked by another change while this was done, so both columns were synthesized against one copy of `rtl/common` taken mid-way (with the shallower decoder flags). The before column is the lane and binder RTL of the last commit.

## Cause

- Each context's queue head was held whole in registers (4 × 234 bits) and muxed into `upd_in` and the OPEN load.
- The four context states were registers (4 × 198 bits) behind two 4-way muxes, one for `state_in` and one for the final results.
- The issue selector compared contexts in a chain through a variable index, and wrote its state through variable indexes, which become shifters over the whole packed state.
- The queue word carried the OPEN's χ² and accepted count and the UPDATE's slot, event and vertex, none of which the lane uses.

## Fix

- The lane keeps only a 14-bit header per queue head. The read pointer stays on the head, and the lane reads the word again when it needs the body. The winner of a slot is chosen in phase 1 and its UPDATE is read for phase 0, so `upd_in` comes straight from the RAM's output register.
- The context states are in distributed RAM with one write and one read port, scheduled by phase.
- The issue selector uses a two-round comparison, two flight entries instead of six, and index compares in place of variable-index writes. The binder got the same index compares.
- The queue word is 212 bits (221 with ECC), so it fits 13 blocks instead of 14. An OPEN's slot, event and vertex overlay its χ² and accepted count, which are loaded as zero.

## Results

Per module, hierarchy kept, 4-input LUTs:

| Module | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after | DP16KD before | DP16KD after | DPR16X4 before | DPR16X4 after |
|---|---|---|---|---|---|---|---|---|---|---|
| `lane_issue` | 3,209 | 1,741 | 82 | 91 | 387 | 339 | 0 | 0 | 0 | 0 |
| `lane_queue` (own logic) | 275 | 274 | 52 | 64 | 1,183 | 305 | 0 | 0 | 0 | 0 |
| `secded_ram` with its decoders and encoders | 2,219 | 1,983 | 4 | 4 | 783 | 717 | 14 | 13 | 0 | 0 |
| `lane_result` | 27 | 27 | 12 | 12 | 40 | 40 | 0 | 0 | 59 | 59 |
| `lane_queue_link` (two) | 24 | 24 | 0 | 0 | 30 | 30 | 0 | 0 | 0 | 0 |
| `update_lane` (own logic) | 3,009 | 865 | 0 | 0 | 824 | 32 | 0 | 0 | 0 | 50 |
| **Total** | **8,763** | **4,914** | **150** | **171** | **3,247** | **1,463** | **14** | **13** | **59** | **109** |

This view keeps the port-B encoder of the RAM wrapper, whose input is a constant (331 and 285 LUT4), and the unused port-A read register (234 and 212 FF). Flattening removes both.

Flattened, stock mapping:

| Unit | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|
| `update_lane` before | 6,331 | 147 | 791 | 74 | 2,991 | 14 | 59 |
| `update_lane` after | 4,478 | 168 | 756 | 169 | 1,229 | 13 | 109 |
| `lane_binder` before | 2,877 | 151 | 706 | 173 | 546 | 0 | 0 |
| `lane_binder` after | 2,890 | 151 | 737 | 201 | 546 | 0 | 0 |

The 50 new DPR16X4 cells hold the context states. They are not in the LUT4 count, and in nextpnr's packing each takes two slices in RAM mode and a share of a write-control slice. We have not placed the lane to count the slices.

## Checks

All lines of `tests/ci.d/lanetb.txt` (12 tests, 21 planted faults) passed on the final RTL, built with `make BUILD=build/laneopt/mk lane-tb-build`. The smoke test of `tests/ci.d/lanectl.txt` passed, and each of its six planted runs printed the failure its line looks for. Lint (`verilator --lint-only -Wall`) and the `read_slang` elaboration of `lane_array` are clean. In the `load` test the lane filled the same slots as before (432 issues in 482 slots, against 481 before).

The abort test first failed with "idle slot ... while ctx 1 could issue": a context chosen in phase 1 and aborted before phase 0 left its slot empty. The claimed update now issues and is discarded, as for an abort of an update in flight.

## Open

- The smoke test's back-pressure step raises `res_ready` on a lane-clock edge and logs results on core-clock falling edges, so the first result after the release is missed whenever no falling core edge lies between the two. An intermediate version failed it with "FAIL back-pressure: results lost" for this reason alone, and the final version passes by timing. The testbench should raise `res_ready` on a core-clock edge.
- `lane_issue` is still about 1,700 LUT4 for 339 registers. An experiment without the time-out counters dropped it by 260 to 680 LUT4 depending on how the change was written, which shows how far ABC's result moves with the form of this logic.
- The binder did not shrink in the stock mapping. Most of it is the 4-way result mux into its 239-bit output register and the per-lane work sums.
- Nothing was placed or timed. The phase-1 choice takes the priority logic off the `upd_in` path, and the context-state RAM puts an asynchronous read in front of `state_in`. The effect on the lane's timing is not known.
- The lane testbench's margin of 12 lane clocks plus 3 core clocks from a request to its head was not measured on the new RTL. It was used by the testbench's priority checker in every test and no slot was flagged.

## Withdrawn

The long run of the lane testbench (`make lane-tb-long`, seeds 7 to 10) failed on this version with 39 priority failures, such as "ctx 2 (evt 12317, 12 left) issued ahead of ctx 1 (evt 12317, 14 left)" and idle slots while a context could issue. The short CI runs had passed. The same long run passes with 0 failures on the lane control before this change, so the early winner choice loses the priority rule in some slots. The lane control was returned to its earlier version, and the size figures of this record are those of a version not in the repository. The reduction has to be redone with the priority rule kept.

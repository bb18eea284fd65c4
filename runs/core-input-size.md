# Event builder, unpack and parameter register size

The event builder, the two unpack units, the resolution table and the parameter registers came to 12,526 logic cells (LUT4 plus two per CCU2C and per DPR16X4) when each was mapped alone with the hierarchy kept. We cut them to 9,335 with the same behaviour at their ports, the same rates and every test passing. The aim of 7,000 for the four together is missed by 2,335. The resolution table is unchanged, and with its SECDED cores and default table it is now the largest of the four.

## Commands

Each figure comes from one Yosys run of the module alone, with `rtl/common` and the packages as committed:

```
yosys -p "read_slang <packages> <rtl/common SECDED files for restable> <module files> --top <module> --keep-hierarchy;
  hierarchy -top <module>; scratchpad -set abc9.verify 0;
  synth_ecp5 -top <module> -noflatten -run begin:map_luts;
  techmap -map +/lattice/latches_map.v;
  abc9 -W 300 -script \"+&st;&if,-W,300,-K,4;&mfs\"; clean;
  synth_ecp5 -top <module> -noflatten -run map_cells:; stat"
```

The script maps to LUT4 only, so PFUMX and L6MUX21 stay at zero. Timing came from `synth_ecp5` with its default script and `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`, at `--freq 96` for the builder and the parameter registers and with the `unpack-ooc` settings (`--freq 128`) for one unpack unit. The tests were the lines of `tests/ci.d/builder.txt`, `buildertb.txt` and `unpack.txt`.

## Causes and fixes

- **Builder word select.** The one-hot AND-OR over eight lanes took seven LUT4 per bit. The 128-bit track now goes into a capture register per lane that is cleared when another lane of the group is popped, and stage 2 ORs the eight (three LUT4 per bit, 1,792 more flip-flops). The other fields and the head times go through an eight-way select on the encoded lane, written as two four-way halves of two LUT4 each. The head time of the picked lane is selected before the choice against the current pin time, so the sixteen per-lane choices are gone.
- **Builder slot table.** The frame-start code ran once per group and wrote the slot table from both loops, and the group status of a slot was written from five places in turn. ABC rebuilt the conditions for every bit (slot numbers took 6 LUT4 a bit, group status 13). The lookups of both groups are still made in parallel, the starting group takes its results late, and the status is now computed once per slot and group from a few shared events, in the same order of precedence.
- **Builder timers.** The window, frame time and rejoin lapse counters became a free-running 12-bit clock count with a start count per slot or group. Each timer acts only until its first expiry, within 4,095 clocks, so the wrap of the difference is never seen. The limits are clamped to the timer range once instead of in every comparison.
- **Round robin.** The mask above the last lane and the lowest request were subtractions and mapped to carry chains on the critical path. They are now plain logic, which also won back the clock that the encoded select had cost.
- **Unpack.** The 15 comparisons of the weight became carry chains of their own (236 cells). They are written bit by bit, and the weight compares the ones' complement of a negative q/pT, so the negation is gone too. The quadrant fold inverts one octant value and adds one instead of forming both negations.
- **Parameter registers.** The host read multiplexer over 30 registers took 400 LUT4. Host reads now come from two 16-word LUT RAMs that repeat the staging writes, with a pointer per register to the copy or default that holds its staged and its active value. The OPEN-state shifter adds the round bit after the shift in 17 bits instead of 49, and the scale search compares leading-one positions instead of the squares.

```
=== before ===                            === after ===
event_builder  5337 LUT4  254 CCU2C      event_builder  3153 LUT4  246 CCU2C
               1557 TRELLIS_FF                          3361 TRELLIS_FF
unpack          629 LUT4  168 CCU2C      unpack          518 LUT4   83 CCU2C
param_regs      982 LUT4   80 CCU2C      param_regs      629 LUT4   34 CCU2C  8 TRELLIS_DPR16X4
```

## Figures

Logic cells are LUT4 plus two per CCU2C and two per DPR16X4. The unpack figures include `unpack_sincos` and are for one unit.

| Module | Before LUT4 | Before CCU2C | Before FF | Before cells | After LUT4 | After CCU2C | After DPR16X4 | After FF | After cells |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| `event_builder` | 5,337 | 254 | 1,557 | 5,845 | 3,153 | 246 | 0 | 3,361 | 3,645 |
| `restable` | 3,591 | 9 | 1,189 | 3,609 | 3,591 | 9 | 0 | 1,189 | 3,609 |
| `unpack` | 629 | 168 | 1,068 | 965 | 518 | 83 | 0 | 1,067 | 684 |
| `param_regs` | 982 | 80 | 669 | 1,142 | 629 | 34 | 8 | 613 | 713 |
| all, two unpack units | 11,168 | 679 | 5,551 | 12,526 | 8,409 | 455 | 8 | 7,297 | 9,335 |

No unit changed its MULT18X18D (2, 4 per unpack unit, 1) or DP16KD (13 in `restable` in this mapping, 14 with the default script) count. With the default `synth_ecp5` script the builder went from 10,113 to 3,885 LUT4, one unpack unit from 722 LUT4 and 167 CCU2C to 742 and 82, and the parameter registers from 1,223 LUT4 and 82 CCU2C to 840 and 34.

| Out of context | Seed 1 | Seed 2 | Seed 3 |
|---|---:|---:|---:|
| `event_builder` before, MHz | 70.6 | 68.9 | 73.5 |
| `event_builder` after, MHz | 70.9 | 70.3 | 72.6 |
| `unpack` before, MHz | 148.9 | 153.1 | 145.5 |
| `unpack` after, MHz | 158.8 | 156.9 | 150.9 |
| `param_regs` before, MHz | 58.6 | 59.5 | |
| `param_regs` after, MHz | 82.7 | 88.0 | |

An intermediate builder that selected the starting group's event number in front of the slot comparators fell to 58.0 and 57.1 MHz, which is why the lookups stay per group.

## Checks

- Every line of the three test lists passes, planted twins included. `unpack.txt` has a new line, `plant-readback`. The `commit` test now also reads back random staged and active registers (about 2,800 per run) and checks them against the sets written and committed, and the planted run fails on the 100th read as it must.
- Every rewritten function was proven equal to the code it replaced, for every input, by a Yosys SAT miter (`miter -equiv -ignore_gold_x`, `sat -prove-asserts -enable_undef -set-def-inputs`): the OPEN-state shifter and scale search, the unpack weight and quadrant fold, the builder's round robin (a copy of its loop for one group), its eight-way select and its clamped time-out test. A copy of the shifter with the round bit taken one position off, and one of the fold with the wrong carry-in, fail the same proof. The restructured slot table and the timers were not proven this way.
- `make model` does not read the RTL, so it shows only that the models still run. It was run twice after the change with a load of 30 to 40 on 15 cores. Both times `msg_traffic` and `msg_loss` passed and all five planted faults were found, but `pipe` was undecided at its 300 s limit and the target failed. A third run of `model-pipe` alone passed in 208 s.
- The host testbench, which instantiates the parameter registers and the table, passes with the new parameter registers when built in a private folder.
- The top-level testbench, built in a private folder with the design as it stood, passes the cases `full_load`, `corrupt_track`, `lane_counts`, `unbalanced_0`, `unbalanced_2`, `skew_inside`, `skew_outside`, `group_stop`, `params_change`, `hold_rx1`, `reset_core` and `deadline`. Its other cases, loopback runs and planted faults were not run.
- A Yosys equivalence proof of the old and new builder (`equiv_simple`, `equiv_induct`) did not finish in 20 minutes and was dropped, so the slot table and timer changes rest on the tests alone.

## Open

- The four units stay above 7,000 cells. The rest is mostly fixed by other files. In `secded_tdp` the port B encoder of a read-only RAM encodes a constant and takes 253 LUT4 of the table when the hierarchy is kept. A generate on `B_WRITE` would remove it. The default table is 966 LUT4 of random six-input functions, and only a different table format from `model/tools/restable_tables.cpp` can make it smaller, since a ROM cannot be mapped to LUT RAM and a block RAM would have no ECC.
- The builder now has 1,804 more flip-flops than before, for about 500 fewer logic cells in the track path. The whole design used 70 % of the flip-flops at its last packing.
- The builder and the parameter registers still miss 96 MHz out of context. The builder is no slower than before on average over three seeds, but seed 3 is 0.9 MHz below its old figure.
- The read copies of the parameter registers sit outside `param_state_t`, so a triplicated register file would have to vote their pointers, and an upset in a copy shows in host reads only.

# Resolution table size

The resolution table took 3,725 logic cells (3,707 LUT4, 9 CCU2C) and 1,799 flip-flops with 14 DP16KD when `synth_ecp5` mapped it as the flow does, reading the design with the hierarchy kept and flattening it. It now takes 2,989 logic cells and 1,189 flip-flops with 13 DP16KD. In the top-level synthesis of `syn/synth.ys`, run twice on the same working tree with only `restable.sv` changed, the design lost 658 LUT4, 596 flip-flops and one DP16KD, with the same 2,478 CCU2C. The ports behave exactly as before, checked clock by clock against the old module. The aim of 2,000 logic cells is missed by 989. The two SECDED RAMs alone take 1,721 logic cells in this mapping and the default table 583, so the aim cannot be reached without changes in `rtl/common` or in the flow.

## Commands

```
yosys -p "read_slang <packages> <rtl/common SECDED files> restable_rom.sv restable.sv --top restable --keep-hierarchy;
  hierarchy -top restable; scratchpad -set abc9.verify 0; synth_ecp5 -top restable; stat"
```

This is the flow's own reading and script. `unpack-synth-table` in `sim/unpack/unpack.mk` now reads with `--keep-hierarchy` as well, and gives the same 2,971 LUT4. We also report the table read without `--keep-hierarchy`, which flattens every instance, and the LUT4-only mapping with the hierarchy kept from the first part of this record. Timing came from `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 96` on the flow-style netlist.

## Causes and fixes

- **Flattened SECDED codecs.** The flow flattens the table into the top level, and ABC then mapped the encoders and decoders of both RAMs together with the write multiplexers, the holding registers and the default table. That cost about 650 LUT4 and 610 flip-flops more than mapping each RAM and the default table alone. Yosys also split each flattened RAM into two pseudo dual-port copies (`via $__PDPW16KD_`), while a kept RAM maps as one true dual-port array (`via $__DP16KD_`). The instances `u_rom`, `u_v` and `u_g` now carry `keep_hierarchy`, and their names are unchanged for the testbenches.
- **Write word.** The default table went through a register and then through a multiplexer against the holding registers. The multiplexer now sits in front of the register, which copies the holding registers on every clock outside loading. The holding registers cannot change between the `RES_CMD` write and the clock in which the command reaches the RAMs, so the word written is the same. This saved about 30 LUT4.
- **Host access.** The holding registers were written and read through an index computed as `host_addr - RES_G0`. Each register now has its own decoded write enable, and reads go through one 16-way select of the formatted words. This saved about 20 LUT4.

The generator and the default table are unchanged. Of the table's 202 bits, 149 vary between bins and 148 of these depend on all six bin bits, so each costs four LUT4 with a PFUMX and an L6MUX21, and the 583 LUT4 are close to that bound. Splitting the fields further would not help without arithmetic that reproduces the model's rounding exactly.

```
=== before, flow mapping ===
restable                      3707 LUT4  9 CCU2C  1799 TRELLIS_FF  14 DP16KD
=== after, flow mapping ===
secded_ram$restable.u_g       1108 LUT4  3 CCU2C   481 TRELLIS_FF   9 DP16KD
secded_ram$restable.u_v        601 LUT4  3 CCU2C   259 TRELLIS_FF   4 DP16KD
restable_rom$restable.u_rom    583 LUT4
restable                       679 LUT4  3 CCU2C   449 TRELLIS_FF
```

## Figures

Logic cells are LUT4 plus two per CCU2C. No DPR16X4 or MULT18X18D is used.

| Mapping | Before LUT4 | Before CCU2C | Before FF | Before DP16KD | Before cells | After LUT4 | After CCU2C | After FF | After DP16KD | After cells |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| `synth_ecp5`, hierarchy read and flattened as in the flow | 3,707 | 9 | 1,799 | 14 | 3,725 | 2,971 | 9 | 1,189 | 13 | 2,989 |
| `synth_ecp5`, read flat | 3,768 | 9 | 1,799 | 14 | 3,786 | 3,707 | 9 | 1,854 | 14 | 3,725 |
| LUT4-only ABC script, hierarchy kept | 3,188 | 9 | 1,189 | 13 | 3,206 | 3,186 | 9 | 1,189 | 13 | 3,204 |

With the hierarchy kept the LUT4-only script maps the default table to 966 LUT4, because it cannot use PFUMX and L6MUX21, and the figure barely moves. Read flat, the new module keeps all 202 bits of the write register, since outside loading it copies the holding registers, so it has 55 more flip-flops than the old one in that mapping. PFUMX and L6MUX21, which take no logic cells of their own, went from 494 and 44 to 530 and 207 in the flow mapping.

| Out of context, `--freq 96` | Seed 1 | Seed 2 | Seed 3 |
|---|---:|---:|---:|
| `restable` before, MHz | 66.7 | 65.7 | 66.4 |
| `restable` after, MHz | 68.1 | 71.2 | 68.8 |

The table misses 96 MHz before and after. The critical path runs from the G RAM through the port A decoder of `secded_tdp` into `a_double`:

```
Info:   clk-to-q  4.85  4.85 Source u_g.u_tdp.u_array.mem.0.0.DOA2
Info:      setup  0.00 14.05 Source u_g.a_double_TRELLIS_FF_Q.M
```

## Checks

- The old module, renamed, and the new one ran side by side in Verilator on the same random inputs, with every output compared before and after every clock edge. Eight runs of 3,000,000 clocks each had about 1,500 clocks of table reset, 190,000 host commands and 1,000 upsets that `flip_bit` placed at the same bit in both copies. All eight matched. In the four runs that counted them, uncorrectable errors were flagged on 6 V reads and 100 G reads, and `err_double` was high on 722 clocks. A copy of the new module that takes `v_exp1` from bits 13:9 failed at clock 2,085 on `v_data[0]`. The bench needs the old module as its reference, so it is not part of the repository.
- Every line of `tests/ci.d/unpack.txt` passes, the planted ones included, with `BUILD` pointed at a private folder.
- The host testbench, which instantiates the table, passes.
- The top-level synthesis ran to the end with both versions. The link of the separately mapped units, placement and routing of the whole design, the top-level testbench and `sim/tmr` were not run.

## Open

- The aim of 2,000 logic cells is out of reach while the table holds two SECDED RAMs of 64 and 138 bits with a decoder on each port. The two RAMs take 1,589 LUT4 with the LUT4-only script and 1,709 with the flow's script, which maps the decoders' XOR trees partly to LUT5 and LUT6 functions.
- The table misses 96 MHz in the `secded_tdp` read path. Registering the block RAM output or splitting the decoder would need a change in `rtl/common` and would add a clock of read latency on every port.

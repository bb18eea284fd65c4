# Main path in the top level: synthesis, pack and place and route

`archerfish_top` now holds the whole main path that exists so far: the 16 receiver lanes, the parameter registers and resolution table, both unpack units, `seeding_top` (scheduler, histogram, peak search, assignment, track store, dispatch), `lane_array` (binder and four update lanes), `report`, both smoothers, the formatter, `tx_link` and `tx_io`, and the host block (`host_top`). The event builder and the group monitor are not connected, so nothing reads the receiver FIFOs or opens an event. Tools were Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, on the LFE5U-85F, grade 7, CABGA554. The sources are those of commit 03a1083.

## Synthesis time

We timed every pass with `yosys -t` and the log of each ABC call. The run of `update_lane` alone that had been stopped after 20 minutes was not slow in the mapping. ABC9 ends its script with `&verify`, a combinational equivalence check of its own result, and that step never finished. On a copy of one ABC input (13,152 AND nodes, 17 multiplier boxes) the mapping steps took 16 s and `&verify` then ran for 884 s until a 900 s limit stopped it. An ABC process of another `update_lane` run was still in `&verify` after 30 minutes.

```
elapse: 6.74 seconds, total: 15.95 seconds        (after &mfs)
+ &write -n .../output.aig
+ &verify                                          (no further output in 884 s)
```

The check is set by the scratchpad variable `abc9.verify`, so every synthesis run now sets it to 0 before `synth_ecp5`. ABC therefore no longer checks its own mapping. With the check off, a flat synthesis still grows faster than the design. Four lanes and the binder flattened together took 717 s, 323 s of it in ABC9 (172 s in `&mfs`), against 146 s for one lane with 51 s in ABC9.

The fix is hierarchical synthesis. `update_lane`, `seeding_top`, `smoother` and `host_top` are each mapped once in their own Yosys run, in parallel, and `syn/link.ys` links their netlists into the top level, which `syn/synth.ys` maps with those four as black boxes. The four lanes and the two smoothers share one netlist each. `read_slang --keep-hierarchy` keeps every instance marked `keep_hierarchy` as its own cell, which the triplicated copies need. read_slang gives a black-box instance the local parameters and genvars of the module body as parameters (`RAMS`, `WIDE`, `i`), and synthesis then stops with "is used with parameters but is not parametric", so the script removes them.

| Run (machine load about 15 on 15 cores) | Wall time |
|---|---|
| `update_lane` alone, stock ABC9 script | over 20 min, stopped |
| `update_lane` alone, `abc9.verify` 0 | 146 s |
| `lane_array` flat, `abc9.verify` 0 | 717 s |
| whole design flat except `update_lane`, `abc9.verify` 0 | 803 s for the top run, 13.4 min |
| whole design in parts, `make -j5 synth` | 429 s (7.2 min), 351 s on a later run |

In the last run the parts took 244 s (`seeding_top`), 192 s (`update_lane`), 109 s (`host_top`) and 41 s (`smoother`) beside the 414 s of the top run, and the link 11 s. The top run now spends 39 s in ABC and most of its time in `opt_expr` (81 s), `opt_clean` (52 s) and `memory_libmap` (33 s) on the flattened receivers. A part keeps the logic that constant inputs from the top would have removed, which makes the netlist slightly larger than a flat one.

## Resources

`pnr/unit_resources.py` counts the cells of each top-level instance in `build/flow/archerfish.json`. The unpack units show no cells because their inputs are tied off and the top run removes them. The receivers keep their FIFO RAMs because the host reads their status.

| Instance | LUT4 | CCU2C | Flip-flops | DP16KD | MULT18X18D | LUT4 + 2 CCU2C | Requirements' LUTs |
|---|---|---|---|---|---|---|---|
| `lanes` (binder, four update lanes) | 73,667 | 5,927 | 24,694 | 56 | 104 | 85,521 | 17,600 |
| `middle` (`seeding_top`) | 25,845 | 2,619 | 10,162 | 32 | 0 | 31,083 | 3,000 |
| `gen_rx` (16 receiver lanes) | 12,937 | 2,104 | 12,764 | 16 | 0 | 17,145 | 10,400 |
| `host` | 8,622 | 578 | 4,319 | 14 | 0 | 9,778 | 4,500 |
| `gen_smoother` (two) | 7,152 | 666 | 2,512 | 0 | 14 | 8,484 | 4,000 |
| `resolution`, `parameters` | 4,775 | 93 | 2,101 | 12 | 1 | 4,961 | part of 7,000 |
| `packets`, `reporting`, `link` | 5,351 | 359 | 1,960 | 13 | 1 | 6,069 | part of 4,000 |
| rest of the top level | 1,142 | 224 | 268 | 0 | 0 | 1,590 | |
| total | 139,491 | 12,570 | 58,780 | 143 | 120 | 164,631 | 54,700 |

The design does not fit the device. Packing (`make pack`) places 175,508 logic cells on 83,640 sites:

```
Info: 	              DP16KD:     143/    208    68%
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   58780/  83640    70%
Info: 	        TRELLIS_COMB:  175508/  83640   209%
over capacity: TRELLIS_COMB: 175508 of 83640
```

A last synthesis of the sources as they stood at the end of this work, while other units were being reduced, gave 138,257 LUT4 plus twice the CCU2C (lanes 70,606, `seeding_top` 21,256, receivers 16,980, host 9,008) and 149,854 logic cells at packing (179 %). It still does not fit, and no place and route was made of it.

The update lanes alone need most of the device. One lane is 17,925 LUT4 and 1,481 CCU2C in its own run, 10,200 of them in `lane_math`, against 4,400 per lane in the requirements. `seeding_top` is ten times its estimate. Neither can be fixed in the top level.

## Place and route of the whole design

`make pnr` (seed 1, `--placer static`) packed the netlist and started the analytic placer, which cannot spread 175,508 logic cells over 83,640 sites. After 2,240 iterations and 38 minutes the cell overlap still stood at 47 %, and the run was stopped (`seed1/status` 143). `make pnr` then fails in `scripts/pnr_report.py` on the missing report, as it should.

```
Info: iter=2240 steplen=0.796493 a=1122.750122 penalty=[1660.18, 1660.18, 1660.18, 1660.18]
Info: overlap: COMB=46.9%, FF=1.0%, RAM=0.0%, MUL=0.0%
```

Leaving only the update lanes out does not fit either. With `update_lane` empty the netlist still needs 88,128 logic cells (105 %), and all four seeds stopped in legalization after 507 to 536 s:

```
Info: 	        TRELLIS_COMB:   88128/  83640   105%
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

## Partial place and route

To time the other clocks, `make pnr-partial PARTIAL_EMPTY="update_lane seeding_top"` links the same netlists with the update lanes and `seeding_top` left as empty cells, and places and routes four seeds side by side (`--placer static`, committed LPF). That leaves 54,387 logic cells (65 %), 24,398 flip-flops, 55 DP16KD and 16 MULT18X18D. These figures are not those of the design. Nothing on `lane_clk` beyond its reset synchronizer is timed, and every path into or out of the empty cells is cut.

Seeds 2 and 4 routed in 1,036 s and 1,167 s. Seeds 1 and 3 were stopped after 26 minutes in the router, still with about 69,000 and 104,000 overused wires, so only two of the four seeds have figures. Every clock but the reference misses its target, and nextpnr reported no hold violation on either routed seed.

| Clock | Target MHz | Seed 2 MHz | Seed 4 MHz | Worst path (seed 2) | Cause |
|---|---|---|---|---|---|
| `rx0_clk` | 140 | 66.5 | 66.8 | `receiver.u_frame.track_drop` onward, 15.0 ns, 28 LUT levels | frame parser of `rx_lane`, which is being reworked for timing |
| `rx1_clk` | 140 | 68.0 | 66.9 | the same path in group 1 | as above |
| `tx_clk` | 140 | 56.7 | 59.0 | `link.u_fifo.u_ram` block RAM output through 12 levels, 17.7 ns | SECDED decode of the 74-bit word in the same clock as the FIFO read |
| `core_clk` | 96 | 34.2 | 34.4 | `lanes.binder.state` through the binder's ready logic and back, 29.2 ns, 62 levels | the binder's `in_ready` and routing of work in one clock. Its lane inputs are undriven in this run |
| `eth_tx_clk` | 125 | 64.6 | 65.4 | `host.u_tx.u_state` copy into `host.u_engine`, 15.5 ns, 19 levels | voted transmit MAC state feeding the engine |
| `eth_rx_clk` | 125 | 95.1 | 108.2 | `host.u_rx.u_state` copy to the frame buffer address and back, 10.5 ns, 19 levels | voted receive MAC state |
| `ref_clk` | 40 | 214.3 | 209.2 | reset sequencer | meets |

The first partial run, made before the host block was connected and with `seeding_top` flattened into the top, placed at 65 % too and gave the path that the second run cannot see. `core_clk` reached 22.7 MHz, limited by a 44 ns path that spends 34 ns inside `u_dispatch` (the choice of the next OPEN, CLOSE or UPDATE), then passes the track store's read arbitration and the smoother's ready into the formatter's issue logic in the same clock. In that run the receivers reached 129.7 and 133.2 MHz and `tx_clk` 76.5 MHz, so the receiver figures above reflect the receiver files as they stood during this run.

```
ERROR: Max frequency for clock                 '$glbnet$rx1_clk': 67.96 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                  '$glbnet$tx_clk': 56.65 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                 '$glbnet$rx0_clk': 66.48 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock              '$glbnet$eth_tx_clk': 64.59 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 95.06 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 34.20 MHz (FAIL at 96.01 MHz)
```

Two handshake data paths exceed one destination period: `eth_tx_clk` to `core_clk` (12.67 and 14.51 ns against 10.4 ns, the held register access used through the register file's next state) and `eth_rx_clk` to `eth_tx_clk` on seed 4 (8.64 ns against 8.0 ns). The other routed crossing bounds are listed in `doc/clocks.rst`.

The placement picture of seed 2 of this partial run has since been replaced in `runs/placement.png` by that of a later partial run (runs/pnr-size.md).

## Triplicated copies

`pnr/check_copies.py` walks the linked netlist and counts the flip-flops of every instance named as a copy (`u_copy0` to `u_copy2`, `gen_copy[0]` to `[2]`). It fails when a required unit has no three copies or the copies differ. Every run of `make synth` passes it.

| Unit | Copy 0 | Copy 1 | Copy 2 |
|---|---|---|---|
| reset synchronizers of core, register file, lane, Ethernet transmit and receive, both groups, transmit | 2 | 2 | 2 |
| `resets.gen_copy[#].state` (reset control) | 44 | 44 | 44 |
| `host.u_regs.u_state` (register file) | 218 | 218 | 218 |
| `host.u_engine.u_state` | 41 | 41 | 41 |
| `host.u_rx.u_state` | 16 | 16 | 16 |
| `host.u_tx.u_state` | 14 | 14 | 14 |

The check was seen to fail on a bad input: `make copies-plant` synthesizes `tmr_reset_sync` without `--keep-hierarchy`, the three chains lose their instances, and the check reports `u_copy#: no copy found in the netlist`. The event scheduler, the lane binder, the issue selectors and the link state machines are still single copies, so the check does not list them yet.

## Before and after

| | Before | After |
|---|---|---|
| Top level | receivers and I/O cells only | main path and host block, builder missing |
| Synthesis of the whole design | not possible in CI (one lane over 20 min) | 7.2 min with `make -j5 synth` |
| Triplicated copies after synthesis | merged, read_slang flattened the hierarchy | kept and counted, 13 units |
| `make pack` | passed at any size | fails when a cell type is over capacity |

## Not checked

- The event builder and group monitor are not connected (see the top level's tie-offs), so the unpack units and every path that only tracks reach are missing from the figures. The reporting rule's open port is tied off too, because `seeding_top` does not offer the assignment result to it.
- No run placed the whole design, and no clock has been timed with the update lanes or `seeding_top` in place apart from the first partial run's `core_clk` path.
- Only two of four seeds of the partial run have figures, and no seed meets any clock, so the release rule (committed seed and one other) is far from met.
- ABC's own equivalence check is switched off. No gate-level simulation of the synthesized netlist has been run.
- The placement regions of the triplicated copies are not constrained, and no routed check of their separation exists.
- The routed delay bounds of the lane crossings are not known, because the lanes were not placed.
- Every DP16KD of the partial netlist was seen by name inside a SECDED wrapper (`secded_tdp` or `seeding_ram`). This was looked at once and is not a check in the flow.

# Whole design against the device: size after the unit cuts

The whole design packed to 149,854 logic cells (179 %) in the last synthesis before this work, so no place and route of it was possible. Every large unit was cut in size, each by its own change with its own tests, and the whole design was synthesized and packed again. It still does not fit. The figures are from the CI run of commit 5029c0c in a clean clone (`make -j5 synth`, `make pack`), with Yosys 0.69 and nextpnr-ecp5 0.11.1, unless a line names another commit.

## Packing

```
before:   TRELLIS_COMB: 149854/ 83640   179%      TRELLIS_FF: 48374/ 83640    57%
after:    TRELLIS_COMB: 115930/ 83640   138%      TRELLIS_FF: 57783/ 83640    69%
          DP16KD:          131/   208    62%      MULT18X18D:   129/   156    82%
```

The CI run of commit 07a4031, after the formatter's rework, packed to 116,329 logic cells (139 %) and 57,983 flip-flops with the same block RAMs and multipliers.

The "before" flip-flop figure comes from the pack log of an earlier netlist than the table below (the pack was not rerun on the last netlist of that work).

## By unit

`pnr/unit_resources.py` on the linked netlist, logic cells counted as LUT4 + 2·CCU2C + 2·TRELLIS_DPR16X4. The before column is the last whole-design netlist before these changes.

| Instance | Logic cells before | after | Flip-flops before | after | DP16KD before | after | Requirements' LUTs |
|---|---|---|---|---|---|---|---|
| `lanes` (four update lanes and the binder) | 69,138 | 51,254 | 18,580 | 19,874 | 52 | 52 | 17,600 |
| `middle` (`seeding_top`) | 21,612 | 16,527 | 6,354 | 4,459 | 30 | 28 | 3,000 |
| `gen_rx` (16 receiver lanes) | 20,828 | 15,626 | 18,949 | 18,561 | 16 | 16 | 10,400 |
| `host` | 9,008 | 6,982 | 4,360 | 3,780 | 14 | 14 | 4,500 |
| `gen_smoother` (two) | 8,484 | 2,490 | 2,512 | 1,690 | 0 | 0 | 4,000 |
| `packets`, `reporting`, `link` | 7,392 | 4,617 | 2,242 | 1,870 | 13 | 8 | 4,000 |
| `builder` | 4,092 | 2,931 | 1,495 | 3,302 | 0 | 0 | |
| `resolution`, `gen_unpack`, `parameters` | 6,955 | 5,143 | 4,564 | 3,930 | 14 | 13 | 7,000 |
| rest of the top level | 997 | 985 | 336 | 317 | 0 | 0 | |
| total | 148,506 | 106,555 | 59,392 | 57,783 | 139 | 131 | 54,700 |

nextpnr counts 110,911 LUTs before packing (87,997 logic, 16,380 in carry chains and 4,356 in distributed RAM, four for each TRELLIS_DPR16X4) and 115,930 logic cells after it. The table's sum of 106,555 counts two for each TRELLIS_DPR16X4. The rest of the difference is logic LUTs that the table does not attribute to a unit and about 5,000 that packing adds, neither of which we have traced.

In the flow's synthesis one update lane went from 16,544 to 12,180 logic cells, its datapath from 12,447 to 8,242 (runs/lane-ooc.md). The first rework of the lane control made the part larger in the flow (4,097 to 4,857 around the datapath at commit c942a16), although the kept-hierarchy view of the same change showed a cut from 9,181 to 5,465 (runs/lane-size.md), and the second brought it back to about 3,900. Flattening had already removed most of what that view counted. The same gap showed on the seeding block, where the kept-hierarchy view gave 22,832 before the change against 21,612 in the flow. From here on a unit's size is judged by the flow's own synthesis.

## What is left

At commit c942a16, where the whole design packed to 122,164 logic cells, the design without the update lanes packed to 65,716 (78 %), so the four lanes took about 56,400. A fit at about 85 % of the device, which leaves the placer room, needs about 45,000 logic cells fewer than now, so no single unit can close the gap. The lanes are three times the requirements' estimate and the seeding block more than five times. The largest remaining parts are:

- the lane datapath, 8,242 per lane, about 110 logic cells per product of the update, spent in operand selects, roundings by the reciprocal's exponent, alignment shifts and overflow checks around the 26 multipliers (runs/lane-ooc.md);
- the lane request queue, 2,346 per lane, mostly the encoder, read decoder and scrubber decoder of the 212-bit SECDED RAM, whose port A is read only by the scrubber (runs/lane-size.md);
- the seeding block's SECDED encoders and decoders (about 2,650) and RAM wrappers and scrubbers (about 1,950), its assignment and its 22-entry shortlist (runs/seeding-size.md);
- the receiver lanes at about 1,000 each, of which about 190 are the SECDED FIFO cells (runs/rx-lane-ooc.md).

A fit therefore needs a leaner lane datapath and queue word and a cheaper RAM and scrub plan, for example scrubbers that detect on the idle port and correct through the read port's decoder, rather than further cuts of the same designs.

## Partial place and route without the update lanes

To time every clock but the lanes on the reduced design, `make pnr-partial PARTIAL_EMPTY=update_lane PNR_SEEDS="1 2 3"` linked the netlist of commit c942a16 with the four update lanes as empty cells and placed and routed it on three seeds side by side (`--placer static`, router1, committed LPF). The binder, the seeding block and every other unit are in place. These figures are not those of the design: nothing on `lane_clk` beyond its reset synchronizers is timed, and every path into or out of the empty lanes is cut.

```
Info: 	        TRELLIS_COMB:   65716/  83640    78%
Info: 	          TRELLIS_FF:   39117/  83640    46%
Info: 	              DP16KD:      80/    208    38%
Info: 	          MULT18X18D:      25/    156    16%
```

Seed 2 routed in 3,809 s. Seeds 1 and 3 were still in the router after about 3,000 s with 262,000 and 218,000 overused wires and were stopped. A fourth run of seed 2 with `--router router2` was started to compare the routers and was stopped after 25 iterations, with 12,755 overused wires and rising. On the older partial netlist of runs/pnr-main-path.md (65 % full) router2 routed in 242 s against 393 s for router1 from the same placement, but every clock came out 5 to 16 % slower, so the flow keeps router1.

| Clock | Target MHz | Seed 2 MHz | Before (runs/pnr-main-path.md, seed 2) | Worst path |
|---|---|---|---|---|
| `core_clk` | 96 | 22.8 | 34.2 (seeding block empty) | dispatch's open count through the next-vertex choice to the track store's bank address, 43.8 ns of which 28.8 ns routing |
| `rx0_clk` | 140 | 114.9 | 66.5 | a receiver's FIFO read pointer seen on the write side into the block RAM enable, 8.7 ns |
| `rx1_clk` | 140 | 91.8 | 68.0 | a group reset copy into a receiver's track-drop flag, 10.9 ns of which 9.2 ns routing |
| `tx_clk` | 140 | 129.7 | 56.7 | the output link's pair data into the code register, 7.7 ns |
| `eth_tx_clk` | 125 | 87.5 | 64.6 | the engine buffer's block RAM output through its SECDED decoder, 11.4 ns |
| `eth_rx_clk` | 125 | 103.3 | 95.1 | one copy of the receive MAC state to another bit of itself, 9.7 ns |
| `ref_clk` | 40 | 184.8 | 214.3 | reset control into the tx start sequencer |

Every clock but the reference still misses. The receivers and the output link gained most, from the rework of their FIFOs. `core_clk` is now set by the seeding block's dispatch, which was empty in the earlier run, at about a quarter of its target. `runs/placement.png` is the placement of seed 2: the receivers (red) fill the left third, the host block (yellow) the top middle, the seeding block (green) the right and the middle, the event builder (blue), the resolution table (orange), the smoothers (purple), the formatter (cyan) and the binder (pink) lie between them, and the empty lanes take no sites.

nextpnr reported no hold violation on seed 2. `scripts/pnr_report.py` read its crossings too. The longest routed crossing into `core_clk` is now 8.44 ns from `eth_tx_clk` (the held register access into the register file's request status), inside one core period of 10.4 ns, where the earlier run had 12.67 to 14.51 ns. The register file's access executed a clock after its decode removed that path's logic.

```
| posedge core_clk | posedge core_clk | 43.78 | middle.u_dispatch.opens_TRELLIS_FF_Q_2 | middle.u_store.g_bank[1].u_ram.mem.0.6 |
| posedge eth_tx_clk | posedge core_clk | 8.44 | host.u_access.hold_TRELLIS_FF_Q_43 | host.u_regs.request_status_TRELLIS_FF_Q |
```

Not checked in this run: the lanes and their crossings were not placed, and only one seed routed, so the release rule of a committed seed and one other is not met.

## Size after the store copies and the output, host and reset mends

`make pack` in a clean clone of commit 5823d38 (the CI run of the README) still stops over capacity. The growth since 07a4031 is mostly the track store's smoother copies (8 blocks and about 1,000 logic cells, runs/store-arbitration.md), the slot clears at reset and the abort trailers in the seeding block (runs/event-abort.md), the PHY timer and handshake reset crossings in the host (runs/host-status.md) and the sender's prefetch (runs/output-packets.md).

```
over capacity: TRELLIS_COMB 118486 of 83640 (142 %)
Info: 	          TRELLIS_IO:      44/    365    12%
Info: 	              DP16KD:     139/    208    66%
Info: 	          MULT18X18D:     129/    156    82%
Info: 	          TRELLIS_FF:   58438/  83640    69%
Info: 	        TRELLIS_COMB:  118486/  83640   141%
Info: 	        TRELLIS_RAMW:    1090/  10455    10%
```

`pnr/unit_resources.py --json build/flow/archerfish.json` on the same synthesis, largest units (LUT4 + 2·CCU2C, distributed RAM not counted):

| Instance | LUT4 | CCU2C | FF | DP16KD | MULT18X18D | LUT4 + 2·CCU2C |
|---|---|---|---|---|---|---|
| lanes (4) | 42,128 | 3,803 | 19,898 | 52 | 104 | 49,734 |
| middle (seeding block) | 13,701 | 1,905 | 4,812 | 36 | 0 | 17,511 |
| gen_rx (16) | 13,371 | 1,128 | 18,586 | 16 | 0 | 15,627 |
| host | 6,612 | 196 | 3,876 | 14 | 0 | 7,004 |
| packets (formatter) | 3,183 | 179 | 1,093 | 4 | 0 | 3,541 |
| resolution | 2,839 | 9 | 1,195 | 13 | 0 | 2,857 |
| builder | 2,453 | 198 | 3,302 | 0 | 2 | 2,849 |
| gen_smoother (2) | 1,718 | 386 | 1,690 | 0 | 14 | 2,490 |
| total | 90,349 | 8,261 | 58,438 | 139 | 129 | 106,871 |

## Packing at 752b350

`make synth pack` on the sources of commit 752b350 (the nearest-seed bound of the reporting rule, the spy clearing and regions, the ECC log clear and the abort at dispatch) against 2d72b63, whose RTL is that of 4afd75b:

| Figure | 2d72b63 | 752b350 |
|---|---|---|
| TRELLIS_COMB | 118,725 | 119,241 |
| TRELLIS_FF | 58,406 | 58,425 |
| TRELLIS_RAMW | 1,090 | 1,096 |
| DP16KD, MULT18X18D | 139, 129 | 139, 129 |
| host, LUT4 + 2·CCU2C | 7,004 | 7,476 |
| middle (seeding block) | 17,511 | 17,615 |
| reporting + packets | 700 + 3,555 | 956 + 3,282 |
| lanes, gen_rx (sources unchanged) | 50,578, 15,694 | 50,538, 15,849 |

The lanes and receivers did not change, yet moved by 40 and 155, and the reporting rule and formatter traded about 260 cells between them. Most of the host's 472 come from the mapping as well (runs/spy-clearing.md). `make pack` still stops over capacity.

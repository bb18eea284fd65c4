# Host block size

`host_top` mapped to 9,008 logic cells (LUT4 plus two per CCU2C) in the flow's own synthesis of the part, against an aim of 5,000. We cut it to 7,165 with the same registers, protocol, spy readout, rates and triplication. The aim is still missed by about 2,165 cells. Most of what remains is the register read path, the triplicated register file, the counters, the report multiplexer of the ECC monitor and the SECDED codecs of the spy buffers, and we found no further cut in them that keeps the register map and the port formats.

## Commands

Kept hierarchy with the light ABC9 script, 4-input LUTs only, so PFUMX and L6MUX21 stay at zero in this view:

```
yosys -p "read_slang -f sim/host/rtl.f --top host_top --keep-hierarchy; hierarchy -top host_top;
  scratchpad -set abc9.verify 0;
  synth_ecp5 -top host_top -noflatten -run begin:map_luts;
  techmap -map +/lattice/latches_map.v;
  abc9 -W 300 -script \"+&st;&if,-W,300,-K,4;&mfs\"; clean;
  synth_ecp5 -top host_top -noflatten -run map_cells:; stat"
```

The flow's part synthesis, flattened below the kept copies and with the stock mapping, is the command of `mk/flow.mk` for `part_host_top.json`. The same commands were run on the committed sources (before) and on the new ones (after), with one copy of `rtl/common`.

Out-of-context timing used `synth_ecp5 -top host_top -json` on the same read, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed N --freq 125` on seeds 1 to 3.

## Causes and fixes

- **Counters.** 640 counter bits sat in flip-flops, each with an incrementer, a clear and a saturation test, behind an indexed read multiplexer. `counter_bank` now keeps 6 low bits of each counter in flip-flops and the high bits in distributed RAM (32 words of 26 bits). A scan visits one counter per clock and carries a wrapped low part into the RAM. The read adds a pending carry on the fly, so a read returns the exact value. The low bits step through a 64-state feedback shift sequence instead of a binary count, so each counter needs no carry chain, and a table turns the one counter being read back into binary. Counters take the register-file reset synchronously, so reset and clear share the flip-flops' set/reset input. A sweep writes zeros into the RAM in the first 32 clocks after reset, and a read during the sweep returns zero for words not yet cleared.
- **Multiplexer coding.** An indexed read (`lane_status[addr[6:3]]`) or a case statement maps to about twice the LUTs of AND terms with one-hot selects and an OR reduction per bit, and the stock mapping grows further when the one-hot decode sits in the same cone as the AND-OR (1,876 against 874 LUT4 for the lane status alone). Every wide read multiplexer (register file, spy buffers, ECC reports, counter low bits) is now written as AND-OR from one-hot selects held in flip-flops.
- **Register access in two steps.** The register file now takes an access into local registers with its address decoded to one-hot selects and executes it one core clock later, in a new `RG_EXECUTE` phase of the triplicated state. An access takes one core clock longer. No path runs from the handshake's hold register through the decode into the state any more.
- **Double-error log.** The 16 log entries moved from 512 flip-flops and a 16-way read multiplexer into distributed RAM, with a written flag per entry in flip-flops. The ECC monitor's grant is registered one-hot beside the pending flags.
- **Transmit MAC.** The state walks preamble, header, payload, padding, FCS and gap as phases with one count, so the end of frame is an equality on the voted state alone. This removed the engine-to-MAC path of `runs/pnr-main-path.md` (voted `state.ops` through the frame length comparisons into `done`). The bytes on the pins are unchanged.
- **Smaller items.** The receive MAC tests byte positions for equality, the engine addresses the buffer by operation block instead of by multiply and add, the MDIO master keeps 32 frame bits instead of 64, and the answer to the engine carries the read value for every access (the engine keeps the data of a write itself).

The MDIO master never produced an MDC edge. Its 5-bit divider was compared against 39, which wraps to 7, so each bit lasted 8 clocks with MDC low and a read returned zero. The divider is 6 bits now, and the new `mdio` check of `host_tb` fails on the old RTL with "0 MDC cycles for a write, expected 64".

## Figures

Whole block:

| Figure | Before, kept | After, kept | Before, flow | After, flow |
|---|---:|---:|---:|---:|
| LUT4 | 9,178 | 7,577 | 7,872 | 6,763 |
| CCU2C | 571 | 178 | 568 | 181 |
| PFUMX | 0 | 0 | 854 | 807 |
| L6MUX21 | 0 | 0 | 55 | 188 |
| TRELLIS_FF | 4,714 | 4,134 | 4,360 | 3,780 |
| TRELLIS_DPR16X4 | 0 | 20 | 0 | 20 |
| DP16KD | 14 | 14 | 14 | 14 |
| MULT18X18D | 0 | 0 | 0 | 0 |
| Logic cells | 10,320 | 7,973 | 9,008 | 7,165 |

Logic cells are LUT4 + 2·CCU2C + 2·TRELLIS_DPR16X4.

Per instance, kept hierarchy, logic cells:

| Instance | Before | After | Note |
|---|---:|---:|---|
| `u_regs` | 5,320 | 3,193 | `u_counters` 661, voter of the 218-bit state 509, lane status read about 840 |
| `u_spy` | 2,611 | 2,586 | SECDED codecs 1,938, of which 868 are unused port B codecs |
| `u_ecc` | 855 | 827 | report multiplexer about 390 |
| `u_engine` | 668 | 643 | frame buffer 234 |
| `u_tx` | 432 | 347 | |
| `u_rx` | 280 | 250 | |
| `u_mdio` | 115 | 88 | |
| crossings and top level | 39 | 39 | |

The kept view counts the port B encoder and decoder of each `secded_ram` (and the port B decoder of the frame buffer), which nothing uses and which the flattened flow removes. They account for most of the gap between the two columns.

Out-of-context Fmax in MHz, seeds 1, 2 and 3:

| Clock | Target | Before | After | Worst path after |
|---|---:|---|---|---|
| `eth_tx_clk` | 125 | 66.6, 67.9, 67.5 | 86.0, 91.9, 88.6 | frame buffer block RAM through the SECDED decoder |
| `eth_rx_clk` | 125 | 102.6, 91.3, 97.1 | 101.4, 99.4, 103.2 | receive MAC state copy to copy |
| `core_clk` | 96 | 65.2, 64.4, 63.8 | 64.0, 66.6, 64.0 | input spy block RAM through its SECDED decoder |

```
before: ERROR: Max frequency for clock 'eth_tx_clk': 66.60 MHz (FAIL at 125.00 MHz)
after:  ERROR: Max frequency for clock 'eth_tx_clk': 85.96 MHz (FAIL at 125.00 MHz)
```

Every clock still fails. The transmit and core clocks are now limited inside the SECDED cells of `rtl/common`, which run from the block RAM output (4.85 ns clock to out) through the decoder in one clock.

## Tests

Every line of `tests/ci.d/host.txt` passes, and each planted fault is reported by its own check. New lines are `counters` (`counter_tb` against a saturating model, with reads during the reset sweep, carries, clears and 16-bit saturation) with the planted `carry` (lost carries), and the `host_tb` checks `format` (runt, oversized and RX_ER frames), `malformed` (wrong version, and five operations in a 64-byte frame against four that fit) and `mdio` (write frame bit for bit, read data), each with a planted run. `format` and `malformed` also pass on the old RTL.

The lines of `tests/ci.d/tmr.txt` give 12 passes and the three known misses, and `netlist-top` counts 218, 41, 16 and 14 flip-flops in each copy of the register file, engine, receive and transmit state.

The top-level testbench's board cases that use the register port (full_load, hold_core, hold_tx, hold_rx0, hold_rx1, params_change, reset_core) pass on the working tree with the new host block and with the committed one. Their longest reply grew from 2.9 to 3.0 µs.

Not run: 32-bit saturation of the event counters (it takes 2^32 pulses), upset injection into the host's triplicated state, and a gate-level simulation of the mapped netlist.

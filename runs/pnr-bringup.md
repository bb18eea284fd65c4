# First synthesis, pack and place-and-route of the board top level

These runs brought up the flow on `archerfish_top` with its clock, reset and I/O cells and the 16 receiver lanes, before the event builder, transmitters and MAC were connected. Tools were Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 and ecppack, all on the LFE5U-85F, grade 7, CABGA554. Each decision below came from a failed run.

## Reference clock pin

The plan puts the 40 MHz LVDS reference on A24/A25 (URC_GPLL1T_IN) in bank 1. nextpnr refused it:

``
ERROR: Pseudo-differential IO 'ref_clk_p$tr_io' must be output
``

The Trellis tile data of the top banks (PIOT0, PIOT1, PICT0, PICT1) offer no INPUT_LVDS mode and no DIFFRESISTOR setting, so no LVDS input with termination can be placed there. We moved the reference to C25/C26 (URC_GPLL0T_IN), the other dedicated input of the same upper-right PLL, in bank 2. The place-and-route then ran, and `pnr/gen_pins.py` now stops if a later database offers an LVDS input on A24.

## Two input groups on the left edge clocks

With both input groups in, packing failed:

``
Info: Promoted 'rx0_eclk' to bank 7 ECLK0.
Info: Promoted 'rx1_eclk' to bank 6 ECLK0.
ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI
``

Each left CLKDIVF only takes the edge clock of its own index, so the two groups need ECLK0 and ECLK1. nextpnr gives index 1 to an edge clock only when it comes through the edge-clock bridge, so group 1's clock now passes through the left ECLKBRIDGECS (`rx_io` parameter `BRIDGE`). Tying the bridge's unused CLK1 input low failed in routing (`Unable to route edge clock source '$PACKER_GND_NET'`), so both bridge inputs take the group clock pin. Packing then gave `Promoted 'rx1_eclk' to bank 6 ECLK1`.

## First routed runs with the receiver lanes

The first four-seed run reached 97 to 110 MHz on the group clocks. The worst path ran from the comma aligner into the 8b/10b decoder (9.1 to 9.5 ns, about 3 ns of it logic in 12 and 13 LUT levels). The `ref_clk` reset state was then triplicated, a change outside the receivers, and the four seeds of `make pnr-seeds` gave the figures below. The group clocks moved by 10 to 20 MHz with this unrelated change, so the receiver figures are not settled. Every seed routes with no hold violation, and every seed misses the 140 MHz group clocks. The worst paths now run from the aligner's symbol register (`u_align.chunk`) through the aligner or the decoder, 8.2 and 8.6 ns on seed 1, of which 2.1 to 2.4 ns is logic in 8 and 9 levels and the rest routing. The clock and reset cells of the I/O area meet their clocks with a wide margin.

| Seed | rx0_clk MHz | rx1_clk MHz | Hold violations | Result |
|---|---|---|---|---|
| 1 (committed) | 122.3 | 116.6 | 0 | fails 140 MHz |
| 2 | 121.1 | 122.9 | 0 | fails 140 MHz |
| 3 | 115.4 | 123.2 | 0 | fails 140 MHz |
| 4 | 120.2 | 118.8 | 0 | fails 140 MHz |

Resources are the same on all seeds: 10,422 LUT4 and carry slots, 2,612 registers, 3 PLLs, 4 edge-clock gates and 3 clock dividers. No block RAM is used, because nothing reads the lane FIFOs yet and synthesis removes them. The full figures are in `runs/pnr-figures.md`.

| | Before | After |
|---|---|---|
| Reference clock | A24, bank 1, rejected | C25, bank 2, placed |
| Group 1 edge clock | bank 6 ECLK0, pack fails | bank 6 ECLK1 through the bridge, packs and routes |
| Receiver lanes at 140 MHz | not placed | 115 to 123 MHz on four seeds, open |

## Not checked

- The receiver timing failure is open and belongs to the receiver lane logic. The clock, reset and I/O cells do not limit it.
- The tx edge clocks, core, lane and Ethernet clocks have no register paths yet, so nextpnr timed nothing on them.
- The bitstream was packed with ecppack only from the earlier run without receiver lanes (`make bit` refuses a failed run). No board was used.
- The skew between the bank 2 and bank 3 edge-clock trees and the jitter of the reference at the two PLLs fed through general routing are not analysed.

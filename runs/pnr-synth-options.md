# Synthesis options for synth_ecp5

We measured the two options the flow could set, `-abc9` and `-nowidelut`, on the whole `archerfish_top` as it stood with its 16 receiver lanes. The receivers hold most of the logic and all of the timed paths at this stage. Each variant was synthesized with Yosys 0.69 and placed and routed once with nextpnr-ecp5 0.11.1 on the committed seed (1), static placer, with the committed LPF.

## -abc9

In Yosys 0.69 `synth_ecp5` is a wrapper of `synth_lattice`, whose only LUT mapper is ABC9 (`abc9 -W 300`). The option `-abc9` is still accepted, and a run with it executes the same sequence of 164 passes as a run without it on a small test module. It has no effect, so the script leaves it out.

## -nowidelut

| Variant | LUT4 | PFUMX | L6MUX21 | LUT4 and carry slots placed | rx0_clk MHz | rx1_clk MHz |
|---|---|---|---|---|---|---|
| default (wide LUTs) | 7,851 | 1,068 | 217 | 10,422 | 122.3 | 116.6 |
| `-nowidelut` | 8,915 | 0 | 0 | 11,486 | 78.8 | 73.5 |

Without the PFU multiplexers the 8b/10b decode and alignment logic of the receivers needs more LUT levels. It uses 1,064 more LUT4 and loses about 40 MHz on both group clocks, so the script keeps the wide LUTs. Both variants miss the 140 MHz target, which `runs/pnr-bringup.md` follows up.

## Not measured

- `-dff` (ABC9 with flip-flops in the mapping) was started and stopped for time, without a result.
- A first attempt on `update_lane` alone ran ABC9 for over 20 minutes without finishing and was stopped. The update lanes will be the largest part of the design, and the synthesis time of the full design with them is not known yet. It may not fit the 10 minutes that CI allows for the flow stages.
- Each variant had one seed only.

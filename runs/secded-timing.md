# SECDED RAM read path out of context

`secded_ram` was placed alone on the LFE5U-85F, grade 7, CABGA554, at `DATA_W` 36 and 234 (43 and 243 stored bits, 512 words, 3 and 14 DP16KD). A harness outside the repository registered every input and output of the RAM on its own clock, so that every path through the cell ends on a flip-flop. Both clocks were constrained at 128 MHz, a third above the 96 MHz core clock. Yosys 0.69 ran `read_slang` and `synth_ecp5`, and nextpnr-ecp5 0.11.1 ran two seeds side by side on one core each:

```
yosys -p "read_slang -G DATA_W=<w> <secded sources> harness.sv --top secded_harness; synth_ecp5 -top secded_harness; write_json net.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed <1|2> \
  --json net.json --pre-pack clocks.py --report report.json
```

## Cause

Port A and port B return registered, corrected data two clocks after the request. The DP16KD has no output register, so its 4.85 ns clock-to-output, the decoder and, on port A, the scrubber's verdict and the error log all sat in the second clock:

```
clk-to-q  4.85  4.85 Source u_ram.u_tdp.u_array.mem.0.0.DOA4
...                         u_ram.u_tdp.a_fixed ... (8 LUT levels)
setup     0.00 13.80 Source scrub_en_q_LUT4_C_A_TRELLIS_FF_Q.M
Info: 6.93 ns logic, 6.87 ns routing
```

At 234 bits the default `synth_ecp5` did not finish in 7 minutes (ABC9), so the old sources were mapped with the ABC9 script that maps without delay optimization (`synth_ecp5 -run begin:map_luts; techmap -map +/lattice/latches_map.v; abc9 -W 300 -script "+&st;&if,-W,300,-K,4;&mfs"; clean; synth_ecp5 -run map_cells:`). The encoder and decoder built each check bit as a running XOR over the columns, and without restructuring that chain became 51 logic levels (45.9 ns).

## Fix

- The scrubber registers its found-single and found-double flags with the data, and decides one clock later in a new state. Its write-back request, pointer and stale flag and the error log no longer hang on the block RAM output. The error log takes the registered `a_double` and `b_double`, so `err_double` comes one clock later than before.
- The decoder looks up `single` and `double` from the syndrome in a constant table instead of ORing the per-bit comparators.
- The encoder and decoder form each check bit with a reduction XOR, which gives balanced trees. The default `synth_ecp5` then maps 234 bits in 31 s.
- A new output, `scrub_single`, pulses once for each corrected word that the scrubber writes back.

The decoder itself stays in the second clock. The DP16KD output register (0.84 ns clock-to-output with `OUTREG`) adds a clock in front of the decoder, so it cannot keep two clocks, and `synth_ecp5` does not set `REGMODE` when it infers the RAM. Moving the correction behind the output flip-flops keeps two clocks only by leaving it in front of every user's own logic, so it was not done.

## Results

| | Before | After |
|---|---|---|
| LUT4, 36 bits | 649 | 397 |
| Flip-flops, 36 bits | 321 | 345 |
| `a_clk` MHz, 36 bits, seeds 1 and 2 | 72.5, 72.0 | 85.0, 86.7 |
| `b_clk` MHz, 36 bits, seeds 1 and 2 | 71.6, 71.0 | 85.5, 89.8 |
| LUT4, 234 bits | 2,358 (script above) | 2,127 |
| Flip-flops, 234 bits | 1,509 | 1,533 |
| `a_clk` MHz, 234 bits, seeds 1 and 2 | 21.8, 22.8 (script above) | 65.6, 67.0 |
| `b_clk` MHz, 234 bits, seeds 1 and 2 | 22.9, 23.6 (script above) | 66.3, 68.6 |
| `a_clk` MHz, 234 bits, script above | 21.8, 22.8 | 55.5, 51.6 |

Every run fails 128 MHz, and none meets 96 MHz. The worst path after the change is the decoder alone, from the DP16KD output to the data registers:

```
36 bits:  clk-to-q 4.85 DOA6 -> 6 LUT levels -> scrub_data   11.77 ns (6.10 ns logic, 5.66 ns routing)
234 bits: clk-to-q 4.85 DOA8 -> 9 LUT levels -> scrub_data   15.24 ns (6.66 ns logic, 8.57 ns routing)
```

At 128 MHz only about 1.8 ns remain after the clock-to-output and the first route, which is about two LUT levels, and the syndrome tree alone needs three at 243 bits. Two clocks with registered outputs cannot reach 128 MHz on this device.

To size a longer latency, a timing-only trial registered the raw word from the DP16KD and decoded it in the next clock (the read valid and flags were not realigned, so it does not work as a RAM):

| Trial | `a_clk` MHz, seeds 1 and 2 | `b_clk` MHz, seeds 1 and 2 |
|---|---|---|
| 36 bits, decoder in a clock of its own | 142.3, 142.4 | 162.7, 145.4 |
| 234 bits, decoder in a clock of its own | 98.6, 97.7 | 98.4, 110.3 |

A three-clock read is therefore enough at 43 stored bits, and 243 bits would need the syndrome registered as well, for four clocks.

## Checks run

`secded_tb` passes at widths 36 and 12, and its planted run still fails. Three changes were added. The test counts `scrub_single` pulses, 16 for 16 planted errors and none for a dropped write-back. The stale test now waits until the scrub read is really issued, and a second one writes while the write-back waits. The planted scrub errors are confirmed in the array.

The old test was weaker than it looked. Its scrub loop cast the bit position to a signed 5-bit value, so bits 16 to 31 were never flipped and 5 of the 16 addresses held no error at width 36. Its stale test raised `a_en` in the clock where the scrub read was about to issue, which blocked the read, so the write-back it tested never existed. The old RAM with the stale check removed passed the old test.

Each new check was run once against a broken copy of `secded_tdp` and failed:

| Fault | Checks that failed |
|---|---|
| `scrub_single` tied low | 0 of 16 reported, correction not reported once |
| stale flag ignored | write-back over a newer write, over a write while it waits, dropped write-back reported |
| pulse on the verdict, not the write-back | correction reported without a write-back, dropped write-back reported |

In `tests/ci.d/common.txt` every line passes except `common_lint`. It fails because the `secded_tdp` instance in `dcfifo` has no `scrub_single` pin (`PINMISSING`). With that pin connected to a new `dcfifo` output, the three `dcfifo` lints pass and `rx_lane` fails the same way one level up.

## Open

- The 128 MHz goal at two clocks is not met, and neither is 96 MHz, at 43 or 243 stored bits. The limit is the 4.85 ns clock-to-output plus the decoder.
- `scrub_single` is not connected anywhere. `dcfifo`, `restable`, `reg_engine`, `spy`, `lane_queue` and the units above them need the pin, and the top must OR it into `ecc_single`.
- A scrub pass takes three clocks per address instead of two. The sweep bound in the specification, one idle clock per word, still holds.
- No full-design place and route, and no gate-level simulation, was run.

## Coder size

The decoder of the SECDED cells was cut in size with the same Hsiao columns, ports, latency and behaviour. Every block RAM of the design sits behind these cells, and in the kept-hierarchy figures below they took about 18,900 logic cells (LUT4 + 2·CCU2C) at the widths the design instantiates.

Sizes were measured two ways with Yosys 0.69. With the hierarchy kept and the fast mapping:

```
read_slang <secded sources> -G DATA_W=<w> --top <cell> --keep-hierarchy; hierarchy -top <cell>
scratchpad -set abc9.verify 0; synth_ecp5 -top <cell> -noflatten -run begin:map_luts
techmap -map +/lattice/latches_map.v; abc9 -W 300 -script "+&st;&if,-W,300,-K,4;&mfs"; clean
synth_ecp5 -top <cell> -noflatten -run map_cells:; stat
```

and flat with the default `synth_ecp5`. Timing used the harness and the nextpnr command of the first section with both clocks constrained at 96 MHz, at `DATA_W` 36 and 212 (512 words), seeds 1 to 4 at 36 bits and 1 to 5 at 212.

### Cause

At 212 data bits a `secded_ram` took 1,991 logic cells with the hierarchy kept:

| Part | Logic cells |
|---|---|
| `u_dec_a`, `u_dec_b` | 570 each |
| `u_enc_a` | 285 |
| `u_enc_b` (port B is read-only, input tied to zero) | 285 |
| `secded_tdp` itself (write-back mux, scrubber, error log) | 273 |

Each syndrome bit was a reduction XOR over its row, about 100 data bits at 212 bits, so the syndrome took close to a third of a LUT4 per row input. The rows have much in common, because a Hsiao column of weight 5 shares four rows with four other columns, but ABC does not find common XOR terms across outputs. The port B encoder of a read-only RAM disappears only when the design is flattened.

### Fix

- `secded_pkg::share_plan` groups up to four columns of one weight that differ in one row. The XOR of a group is formed once and fed to all its common rows. Groups are taken best saving first, where the saving is one input per shared row for every member after the first, less three inputs for the LUT4 of the group.
- Each syndrome bit is a tree of 4-input XORs. The data bits that enter a row on their own are XORed by fours at the same level as the shared terms, so the tree keeps its depth (four levels at 221 stored bits, from 27 terms instead of 101 inputs). Without the explicit tree the 212-bit decoder mapped to 494 instead of 478 logic cells.
- `secded_tdp` instantiates the port B encoder only when `B_WRITE` is set.
- The plan is built once per width with integer tables, which keeps elaboration within the slang step limit. A first version that searched every key on each pass hit that limit at 212 bits.

Three other changes were tried and not kept:

- The same shared terms in the encoder took it from 285 to 191 logic cells at 212 bits, but `a_clk` of the 212-bit RAM fell on all five seeds (62.9, 64.3, 65.6, 66.1, 64.9 MHz, mean 64.8 against 67.6). The worst path stayed the port A decoder into `scrub_data` with about 0.7 ns more routing. With the encoder as it was and the new decoder, `a_clk` came back (mean 67.3 MHz).
- An AND of the column's rows with a shared "weight is w" flag in place of the compare mapped to 590 against 494 logic cells at 212 bits, and a compare split in 4-bit slices to 504 against 478. ABC already maps the compare and the flags at about 1.3 LUT4 per data bit.
- A `keep` on the syndrome, and a syndrome parity formed beside the tree, left the default mapping at 8 to 9 LUT levels for the decoder. A `keep` would also hold the syndrome of every decoder whose outputs a user leaves open.

### Results

With the hierarchy kept, per instance, in logic cells:

| Cell and width | Instances | Before | After | Change |
|---|---|---|---|---|
| `secded_ram` 212, 256 words (lane queue) | 4 | 1,991 | 1,522 | −24 % |
| `secded_ram` 138, 512 words | 1 | 1,345 | 1,052 | −22 % |
| `secded_ram` 132, 1,024 words | 1 | 1,293 | 1,018 | −21 % |
| `secded_ram` 64, 1,024 words | 2 | 695 | 585 | −16 % |
| `secded_ram` 36, 512 words | 0 | 419 | 370 | −12 % |
| `secded_tdp` 16, 512 words | 1 | 230 | 240 | +4 % |
| `secded_tdp` 9, 1,024 words (receiver lane) | 16 | 175 | 171 | −2 % |
| decoder 232 (seeding) | 2 | 622 | 529 | −15 % |
| decoder 88 | 2 | 269 | 234 | −13 % |
| decoder 64 | 1 | 200 | 183 | −9 % |
| decoder 40 | 2 | 130 | 121 | −7 % |
| decoder 17 | 4 | 71 | 64 | −10 % |
| decoder 16 | 2 | 51 | 56 | +10 % |
| decoder 11 | 1 | 40 | 37 | −8 % |
| decoder 5 | 1 | 22 | 22 | 0 |
| Sum over the instances, with the seeding encoders | | 18,883 | 15,853 | −16 % |

The 212-bit RAM now has two decoders of 478, the port A encoder of 285 and 273 in `secded_tdp`. No cell uses more CCU2C or flip-flops than before. The encoder is unchanged, so the seeding encoders count the same before and after.

Flat with the default `synth_ecp5`, in logic cells:

| Cell and width | Before | After | Change |
|---|---|---|---|
| `secded_ram` 212, 256 words | 1,856 | 1,628 | −12 % |
| `secded_ram` 138, 512 words | 1,418 | 1,136 | −20 % |
| `secded_ram` 132, 1,024 words | 1,353 | 1,090 | −19 % |
| `secded_ram` 64, 1,024 words | 752 | 676 | −10 % |
| `secded_ram` 36, 512 words | 396 | 393 | −1 % |
| `secded_tdp` 16, 512 words | 279 | 262 | −6 % |
| `secded_tdp` 9, 1,024 words | 201 | 180 | −10 % |
| decoder 232 | 917 | 599 | −35 % |
| decoder 88 | 360 | 344 | −4 % |
| decoder 64 | 290 | 250 | −14 % |
| decoder 40 | 150 | 131 | −13 % |
| decoder 17 | 92 | 95 | +3 % |
| decoder 16 | 82 | 55 | −33 % |
| decoder 11 | 50 | 53 | +6 % |
| decoder 5 | 22 | 21 | −5 % |

The default mapping varies by a few percent with names alone. `rx_lane` flat went from 855 to 877 LUT4, and a trial that kept the coders of the 9-bit RAM exactly as before, changing only generate names in `secded_tdp` and the package, gave 885. With the hierarchy kept `rx_lane` went from 1,105 to 1,101 logic cells.

Out of context at 96 MHz, in MHz:

| Width | Clock | Before | After |
|---|---|---|---|
| 36 | `a_clk` | 85.0, 86.7, 85.2, 87.6 (mean 86.1) | 86.3, 87.0, 88.8, 84.1 (mean 86.6) |
| 36 | `b_clk` | 85.5, 89.8, 86.1, 86.8 (mean 87.1) | 82.5, 89.2, 85.1, 89.5 (mean 86.6) |
| 212 | `a_clk` | 66.6, 68.1, 68.0, 67.3, 68.1 (mean 67.6) | 67.6, 66.1, 68.5, 68.4, 66.0 (mean 67.3) |
| 212 | `b_clk` | 64.3, 66.2, 68.3, 65.4, 64.4 (mean 65.7) | 68.2, 68.2, 68.6, 67.5, 65.0 (mean 67.5) |

The seeds spread by up to 7 MHz, and every mean after is within 0.5 MHz of its mean before or above it. The default mapping gives the decoders 8 to 9.75 LUT levels before and after, twice the depth of the trees as written, so the shallower syndrome does not show in the clock. The worst paths are still the decoders, for example at 212 bits with seed 2:

```
a_clk: clk-to-q 4.85 DOA14 -> u_dec_a -> scrub_data   15.12 ns (6.33 ns logic, 8.80 ns routing)
b_clk: clk-to-q 5.05 DOB8  -> u_dec_b -> b_single     14.67 ns (7.52 ns logic, 7.15 ns routing)
```

### Checks run

- The lines of `tests/ci.d/common.txt` for the cells (`common_lint`, `common_synth`, `secded`, `secded_planted`, `dcfifo`, `dcfifo_planted`) and `rx_lane` with its planted run pass on the new cells, run from lists under the build area.
- `secded_tb` now also checks the encoder and decoder alone at widths 5, 9, 16, 36, 212 and 232: the check bits, every single and double error and every syndrome on three words, against flags and data computed from the columns in the testbench. Its planted run fails in every width, and a copy of the decoder with the compare of bit 150 removed at 212 bits failed it on the single error of that bit and on syndrome 0x135.
- A comparison outside the repository ran the new and the committed encoder and decoder side by side at widths 5, 9, 11, 12, 16, 17, 36, 40, 64, 88, 132, 138, 212, 232 and 247, over every single and double error and every syndrome on three words. Data and flags agree everywhere, so the decoder returns exactly what it did before for every input.
- `lane-tb-test-load` and `lane-tb-plant-ecc` of the lane testbench, and every line of `tests/ci.d/seeding.txt`, pass with the new cells.
- `verilator --lint-only -Wall` of `secded_ram` and `secded_tdp` is clean at every width the design uses, and the coders are clean at 1, 2 and 4 bits. A width above 502 stops elaboration with an error.

A full-design `verilator --lint-only` now takes 43 s and 758 MB instead of 67 s and 231 MB, because Verilator evaluates the plan functions on wide constants. Both runs report the same nine width warnings from instances of `sync_bit`.

### Open

- Neither width meets 96 MHz, as before.
- The shared encoder would save about 850 more logic cells over the design with the hierarchy kept, at the cost in `a_clk` above.
- A second level of shared terms, grouping the groups, would take the 212-bit syndrome from about 190 to about 160 LUT4 by an estimate of the XOR inputs. It was not built.
- Decoders on ports that users leave open are counted with the hierarchy kept and removed by flattening: port B of both spy buffers (132 and 64 bits), port B of the register engine buffer (16 bits) and port B of each receiver lane FIFO (9 bits, 16 lanes).
- No full-design synthesis, place and route or gate-level simulation was run.

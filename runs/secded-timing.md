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

# Receiver lane out of context: timing and size

One receiver lane (`rx_lane` with its aligner, decoder, eye training, frame parser and lane FIFO) was synthesized and placed alone on the LFE5U-85F, grade 7, CABGA554. Yosys 0.69 ran `read_slang` and `synth_ecp5` with its defaults, and nextpnr-ecp5 0.11.1 ran with `--out-of-context --placer static`, four seeds side by side on one core each. The clocks were constrained a third above their targets, `rx_clk` at 187 MHz and `core_clk` at 128 MHz, because the full device takes that margin back.

```
sh sim/rx/ooc.sh 1 2 3 4
```

The script writes to `build/rxopt/ooc` and exits non-zero when a seed misses a clock or a log lacks its figures. The figures before the changes came from the same commands on the sources of the first lane commit, with three seeds.

## Cause

The frame writer cut its 160-bit word into 10-bit beats with `word_bits[159 - 10*beat -: 10]` and tested `10 * (beat + 1) <= 32 + 8 * bytes_in`. Synthesis built both from MULT18X18D blocks and wide shifters, and the lane FIFO's read assembly indexed its word the same way. These set the worst path of both clocks:

```
rx_clk:   u_frame beat index -> multiplier -> 16:1 beat mux -> SECDED encoder -> DP16KD DIB   14.0 ns
core_clk: u_fifo read count -> MULT18X18D -> r_assembly enables                               13.2 ns
Info: Max frequency for clock   'rx_clk': 71.22 MHz (FAIL at 187.02 MHz)
Info: Max frequency for clock 'core_clk': 75.52 MHz (FAIL at 128.01 MHz)
```

The size came from the same places. The decoder re-encoded its candidate byte from both disparities (236 LUT4), the gearbox inserted each 4-bit group with a variable shift and the aligner picked the symbol with a 10:1 offset mux (251), and the parser held four tokens and a 128-bit track in flip-flops behind a 16:1 mux of 10-bit beats (878).

## Fix

- The lane FIFO now takes 20 beats of 8 bits. Each track byte goes to the FIFO as it arrives, and both beat indices are shifts. The 1,024 entries hold 51 words, against at most 11 per frame. A beat with its drop flag is 9 bits and takes 5 check bits.
- The decoder looks up its 6b and 4b sub-blocks in constant tables built from the encoder's own tables, so every flag depends on six or four inputs. Its verdicts on all 2,048 codes are unchanged.
- The gearbox is a 13-bit shift register. Each clock tests the four windows ending in the newest bits for K28.5, from three overlapping 4-bit spans registered a clock ahead, and a count of pending bits replaces the offset mux.
- The parser registers and classifies each symbol first. Frame fields stay in registers, the token queue holds 4-bit tokens in distributed RAM, and the track bytes go to a two-track buffer in distributed RAM. A frame is queued only when all of its tokens fit. The writer takes a beat as accepted and cancels the word on a refusal, so `w_ready` reaches only a few flip-flops. The check byte is compared with the running CRC, which is equivalent to a zero CRC after it.
- Eye training decides one clock after each window from registered tap and count compares, and every move starts with two settling clocks.
- The status counters only increment and stop on their own carry out. Lost tracks are paid out one per clock.

## Results

| | Before | After |
|---|---|---|
| LUT4 (`synth_ecp5`) | 1,939 | 961 |
| Carry cells CCU2C | 160 | 149 |
| LUT and carry slots (nextpnr) | 2,393 | 1,407 |
| Flip-flops | 1,309 | 1,138 |
| Distributed RAM (DPR16X4) | 0 | 5 |
| Block RAM DP16KD | 1 | 1 |
| MULT18X18D | 3 | 0 |
| `rx_clk` Fmax, seeds 1 to 4 (MHz) | 71.2, 71.4, 71.8, not run | 116.1, 109.8, 115.0, 105.6 |
| `core_clk` Fmax, seeds 1 to 4 (MHz) | 75.5, 74.2, 78.3, not run | 80.1, 80.9, 77.3, 79.0 |

| Module (`-noflatten`) | LUT4 before | LUT4 after |
|---|---|---|
| `rx_frame` with its CRC | 912 and 3 MULT18X18D | 274 |
| `rx_train` | 226 | 189 |
| `dec8b10b` | 236 | 115 |
| `rx_align` | 251 | 63 |
| `rx_lane` counters and lock monitor | 81 | 34 |
| `dcfifo` | 288 and 1 MULT18X18D | 146 |
| `secded_tdp`, its coders and pointer synchronizers | 307 | 269 |

Both clocks still fail, and neither worst path now runs through the receiver's own logic:

```
rx_clk:   u_fifo read pointer synchronizer -> Gray to binary -> w_used -> room compare -> w_ready -> DP16KD port B   8.6 ns
core_clk: DP16KD DOA (4.85 ns clock to output, no output register) -> SECDED decoder -> scrub state and error log   12.5 ns
```

The first is the write-side room check in `dcfifo`. The second is port A of `secded_tdp`, where the decoder and the scrubber sit behind the block RAM output in the same clock. It misses the 96 MHz target itself, not only the 128 MHz margin, and every SECDED RAM in the design has it.

To see what the lane gives once those two cells are changed, we placed a trial build whose two cells were modified outside the repository. In `dcfifo` the synchronized pointers were registered and the room check became a registered flag, one entry conservative. In `secded_tdp` the raw port A word was registered before its decoder, which lengthens port A by one clock. The trial passed `rx_lane_tb` and `dcfifo_tb`, and failed `secded_tb` because that test requires a port A latency of two clocks.

| Trial seed | `rx_clk` MHz | `core_clk` MHz | Worst path |
|---|---|---|---|
| 1 | 188.3 | 131.0 | both met |
| 2 | 182.0, fails | 136.7 | `dcfifo` room compare, 5.5 ns |
| 3 | 196.0 | 132.4 | both met |
| 4 | 183.8, fails | 125.8, fails | `dcfifo` room compare, and read pointer to the scrub address enable |

## Behaviour that changed

- The lane FIFO holds 51 words instead of 64.
- When the token queue cannot take a whole frame, the frame is left out and its tracks are counted as dropped. This needs several short frames in a row without idles, which the link does not send.
- Frames back to back, empty frames and a frame cut by the next K27.7 are now written whole. The old writer lost words here, and the new test phase fails on the old RTL with 19 errors.
- A core reset, synchronized into `rx_clk`, leaves out the rest of the open frame, so the core never sees a track without its start word. The end word of that frame is then missing. Without this, a core reset between two words let the frame's later tracks and an end word with a wrong track count through after the flush. The old writer was not tried with this test.
- The pipeline from the pins to the FIFO is about four `rx_clk` cycles longer. The latency was not measured.
- `rx_align` lost its unused `offset` output.

## Checks run

`rx_lane_tb` gained three phases: frames back to back with empty and cut frames, checked word for word, a stalled core side that overflows the FIFO, checked against the frames sent with the lost tracks counted, and a core reset at two points in mid-traffic followed by clean frames. A scan of the reset point over 167 positions found the two faults above, and the test keeps the two positions that showed them. With the writer's own drop counts removed the test failed on both counts, and with the flush input ignored it failed on both reset points. Its planted run still fails as before. The common lint, synthesis check and the SECDED, 8b/10b, CRC and FIFO tests with their planted runs pass.

## Open

- The lane meets neither clock with the committed FIFO cells, and the trial build misses on two of four seeds, inside those cells.
- 961 LUT4 and 149 carry cells per lane is above the estimate of 650. The FIFO cells take about 370 LUT4 in the per-module figures, less the port B decoder that flattening removes, and `synth_ecp5 -nowidelut` gives 919 LUT4.
- The full device was not placed again, and no gate-level simulation was run.

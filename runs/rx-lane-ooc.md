# Receiver lane out of context: timing and size

One receiver lane (`rx_lane` with its aligner, decoder, eye training, frame parser and lane FIFO) was synthesized and placed alone on the LFE5U-85F, grade 7, CABGA554. Yosys 0.69 ran `read_slang` and `synth_ecp5` with its defaults, and nextpnr-ecp5 0.11.1 ran with `--out-of-context --placer static`, four seeds side by side on one core each. The clocks were constrained a third above their targets, `rx_clk` at 187 MHz and `core_clk` at 128 MHz, because the full device takes that margin back.

```
sh sim/rx/ooc.sh 1 2 3 4
```

The script writes to `build/rx/ooc`, or to `OOC_DIR` when that is set, and exits non-zero when a seed misses a clock or a log lacks its figures. The figures before the changes came from the same commands on the sources of the first lane commit, with three seeds.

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

## Size cut for the full device

The whole design packed to about 150,000 logic cells against the device's 83,640, so every large unit was cut in size. The lane's share of the fit is 750 logic cells and 700 flip-flops, and the requirements estimate 650 LUTs per lane. A logic cell here is a LUT4, and a CCU2C or a TRELLIS_DPR16X4 counts as two. We counted them with the hierarchy kept and the fast abc9 LUT mapping, which `sim/rx/ooc.sh` now prints as `size_stat`. Its `synth_stat` lines are the flat default `synth_ecp5` netlist that is placed.

### Cause

- `dcfifo` writes each beat it reads into its 160-bit word with an indexed part select, which synthesis builds as a barrel shifter of the byte and of its write mask. With the fast mapping `dcfifo` alone took 576 LUT4 and 65 CCU2C. The default mapping hides much of the shifter in PFUMX and L6MUX21 cells, which is why the two counts below differ by about 480 cells before the change.
- The eye training computed every probe tap, two midpoints and two adjacency tests in every clock, in 36 CCU2C.
- Counts that are only compared with constants (the training's symbol count, the lock monitor, the FIFO read beats) were binary, with a clear mux in front of every bit.

### Fix

- The lane FIFO is now built in `rx_lane` on the same `secded_tdp`, `sync_gray` and `rst_sync` cells. Its pointers, resets, room check, drop flag and scrub window behave as in `dcfifo`, and the read word is assembled in a shift register with beat 0 ending in the top byte. The writer flags the first beat of each word (`w_first`), so the write side keeps no beat count. The scrub window takes two compares instead of two subtractions and a compare.
- The training records each verdict in DECIDE and picks the next probe two clocks later in NEXT. One registered midpoint of the eye edge and the bound serves both halving cases, and the two are neighbours when the midpoint equals the lower one. The stride, the first stride up from the starting tap and the retry tap share one registered step, and the eye middle comes from the midpoint adder once VERIFY begins.
- The training's symbol count, the lock monitor counts and the FIFO read beat counts are LFSRs. They are cleared synchronously, so the clear maps onto the flip-flops' own set and reset input. The FIFO read side's flush is then taken both ways, which needs a `SYNCASYNCNET` waiver in `rx_lane`.
- The parser reads the decoder outputs directly, because the decoder holds each symbol for at least two clocks. The token queue fill is its pointer difference, a down count of the announced tracks replaces the track position and the expected count, and the writer's two loss flags are one.

### Results

| Per lane | Before | After |
|---|---|---|
| Logic cells, hierarchy kept, fast mapping | 1,816 | 1,105 |
| LUT4 | 1,490 | 901 |
| CCU2C | 158 | 97 |
| PFUMX, L6MUX21 | 0, 0 | 0, 0 |
| Flip-flops | 1,231 | 1,205 |
| TRELLIS_DPR16X4 | 5 | 5 |
| DP16KD | 1 | 1 |
| MULT18X18D | 0 | 0 |
| Flat `synth_ecp5`: LUT4, CCU2C, flip-flops | 1,005, 161, 1,205 | 855, 100, 1,179 |
| Flat `synth_ecp5`: logic cells | 1,337 | 1,065 |

| Part, hierarchy kept, fast mapping | Logic cells before | after | Flip-flops before | after |
|---|---|---|---|---|
| `rx_lane` with the FIFO control (`dcfifo` before) | 811 | 207 | 556 | 557 |
| `secded_tdp` with its coders, `sync_gray`, `rst_sync` | 195 | 195 | 170 | 170 |
| `rx_frame` | 298 | 281 | 197 | 177 |
| `rx_train` | 321 | 231 | 124 | 117 |
| `dec8b10b` | 118 | 118 | 29 | 29 |
| `rx_align` | 67 | 67 | 74 | 74 |
| status handshake, core reset synchronizer | 6 | 6 | 81 | 81 |

Both versions were placed with `sim/rx/ooc.sh` on seeds 1 to 8, four side by side at a time.

| Seed | `rx_clk` before (MHz) | after | `core_clk` before (MHz) | after |
|---|---|---|---|---|
| 1 | 172.9 | 192.2 | 108.7 | 104.2 |
| 2 | 167.5 | 191.1 | 107.7 | 108.1 |
| 3 | 164.1 | 187.0 | 108.5 | 103.4 |
| 4 | 169.7 | 194.7 | 108.6 | 107.5 |
| 5 | 160.8 | 185.4 | 108.1 | 105.1 |
| 6 | 162.5 | 180.6 | 110.9 | 104.3 |
| 7 | 157.8 | 198.9 | 106.3 | 103.5 |
| 8 | 158.4 | 174.3 | 110.8 | 101.7 |

The worst `rx_clk` path was mostly the training's old adjacency test and is now the FIFO room check or the training's tap compare. The worst `core_clk` path is the same before and after and lies in `secded_tdp`, which was not changed. The logic is four LUTs after the block RAM output, and the difference is routing.

```
before rx_clk: u_train.tap -> +1 -> bound_next                         6.09 ns, 8 LUT levels (seed 3)
after  rx_clk: r_ptr_seen, w_ptr -> w_ptr - r_ptr_seen (carry chain) -> room compare -> w_room   5.35 ns (seed 3)
core_clk: u_ram.u_array.mem (DP16KD, 4.85 ns clock to output) -> a_fixed -> a_rdata   9.2 ns before, 9.7 ns after (seed 3)
```

The eye sweep of runs/rx-lock.md locks every phase as before (power-up slowest 34.6 µs against 34.5, after a group hold 22.1 µs against 21.9, smallest margin 0.44 bit in both).

### Checks run

- `rx_lane_tb` gained a scrub phase. With the core side stalled it flips one bit in two committed entries and in two free entries (one just read, one at the write pointer) and waits two scrub sweeps. The committed entries must come back corrected with exactly two write-backs, and the free ones must stay untouched. The second pass has the window running past the top address. With the wrap branch of the scrub window removed the test failed with 3 errors, and with every address scrubbed it failed with 6.
- `rx_lane_tb` also gained a phase in which the reader stalls for random stretches of about 40 clocks while tracks with bad CRCs and code errors are dropped inside the FIFO. With the output word overwritten whether or not it was taken, the test failed in this phase from word 79 on. Without the phase only the overflow phase caught that fault.
- `rx_lane_tb` with its planted run, `rx_sweep_tb` with its planted run, `verilator --lint-only -Wall` of `rx_lane`, `read_slang` of all cells and the DP16KD count of `synth_ecp5` pass on the new sources.
- The size report of `ooc.sh` fails when the kept-hierarchy report lacks its totals or is empty.

### Open

- Neither share is met, 1,105 logic cells and 1,205 flip-flops against 750 and 700. Of the logic cells, the common cells take 313 (`secded_tdp` with its coders 175, `dec8b10b` 118, `sync_gray` 20), the four saturating 16-bit status counters 72, the training 231 and the parser 281. Of the flip-flops, 320 hold the two 160-bit words of the FIFO read side, 210 the status counters with the handshake hold and its core-side copy, and 170 the FIFO RAM cells and pointer synchronizers.
- The kept-hierarchy count includes 48 logic cells of `secded_tdp` that the lane never uses (port B decoder, port A encoder, port B error handshake), which the flat netlist drops.
- `core_clk` is about 4 % slower out of context over eight seeds, in the unchanged `secded_tdp` path. It still meets its 96 MHz target and misses the 128 MHz margin, as before.
- `dcfifo_tb` no longer covers the lane FIFO. `rx_lane_tb` covers overflow, random read stalls, a core reset at two points, a stopped clock with a group reset and the scrub window, but not drifting clock ratios or upsets seen by the reader.
- The training takes two more clocks per probe, and the pipeline from the pins is unchanged. The latency was not measured.
- The full device, the top-level testbench and a gate-level simulation were not run.

## Second size cut

The lane had to come down from 1,087 logic cells in the flat netlist to 800. We reached 1,007. The before column was measured again with `sim/rx/ooc.sh` on the sources before this cut. Its flat LUT4 count is 22 above the figure recorded for the first cut, and we did not trace the difference.

ABC9 maps the flat netlist for delay with LUTs of up to seven inputs, and each is then split into LUT4, PFUMX and L6MUX21 cells. A seven-input LUT costs eight LUT4, so the flat count moves by up to about 25 cells between netlists that differ only in structure. Two versions with the same kept-hierarchy count gave 1,013 and 1,036 cells flat. Each change below was therefore measured both ways.

### Cause

- Each of the four status counters had its own 16-bit incrementer, 36 CCU2C in all.
- The FIFO room check synchronized the whole read pointer into `rx_clk` and compared an 11-bit difference with a constant in carry chains.
- The training computed its three probe steps (retry, stride up, stride down) in separate 7-bit adders, and moved the tap through two more.

### Fix

- The status counters work in pairs (code and CRC errors, dropped tracks and lane errors), and each pair shares one incrementer. The two counters of a pair swap between the adder and a resting register every clock. The step of the resting counter and its stop at all ones are registered a clock ahead, so the adder starts from flip-flops. An event that cannot join a step waits in a flag, which holds one event. A source must therefore never fire in three clocks in a row. Symbols come at most every other clock, and the parser now pays out lost tracks at most every other clock from a 5-bit count. The status handshake takes its value only while the first counter of each pair is at the adder, so the order at the ports is unchanged. A count reaches the handshake a few `rx_clk` cycles later than before.
- The room check works in steps of 16 entries. Only the top seven bits of the read pointer cross into `rx_clk`, as a 7-bit Gray count (the top bits of a Gray count are a Gray count themselves). A word is refused when the rounded difference exceeds 61. This happens at the earliest at 977 entries in use and always from 992, against 1,004 before, so the FIFO holds at least 48 words where it held 51.
- Strides of eight taps only change the top four bits of the tap, so the training takes all three probe steps from one 4-bit step up or down with two saturation tests. The tap moves through one adder that adds +1 or -1. The neighbour test is registered in a second clock of SPLIT, so every probe takes one more clock.
- The aligner steps its pending bit count through a constant table, and the parser's frame number, queue pointers, beat, track position and kept count step through LUT logic instead of carry chains.

### Results

| Per lane, flat `synth_ecp5` | Before | After |
|---|---|---|
| LUT4 | 877 | 859 |
| CCU2C | 100 | 69 |
| TRELLIS_DPR16X4 | 5 | 5 |
| Logic cells (LUT4 + 2 CCU2C + 2 DPR16X4) | 1,087 | 1,007 |
| PFUMX, L6MUX21 | 94, 25 | 86, 22 |
| Flip-flops | 1,179 | 1,174 |
| DP16KD, MULT18X18D | 1, 0 | 1, 0 |
| Logic cells, hierarchy kept, fast mapping | 1,101 | 1,058 |
| Flip-flops, hierarchy kept | 1,205 | 1,200 |

| Part, hierarchy kept, fast mapping | Logic cells before | after | Flip-flops before | after |
|---|---|---|---|---|
| `rx_lane` with FIFO control, status counters and lock monitor | 207 | 173 | 557 | 556 |
| `rx_train` | 231 | 226 | 117 | 119 |
| `rx_frame` | 281 | 281 | 177 | 179 |
| `dec8b10b` | 118 | 118 | 29 | 29 |
| `rx_align` | 67 | 67 | 74 | 74 |
| `sync_gray` of the read pointer | 10 | 6 | 22 | 14 |

The aligner's table gave 6 cells in the flat netlist and none with the hierarchy kept, which is within the mapping noise. The parser's LUT counters saved 6 cells with the hierarchy kept, and the paced loss payout took them back.

Both versions were placed with the commands of `sim/rx/ooc.sh` on seeds 1 to 8, four side by side at a time.

| Seed | `rx_clk` before (MHz) | after | `core_clk` before (MHz) | after |
|---|---|---|---|---|
| 1 | 172.8 | 176.7 | 104.4 | 109.5 |
| 2 | 168.3 | 190.1 | 108.3 | 106.5 |
| 3 | 175.5 | 192.8 | 109.7 | 104.3 |
| 4 | 171.3 | 191.2 | 106.6 | 106.7 |
| 5 | 183.0 | 176.7 | 105.8 | 111.8 |
| 6 | 170.4 | 193.6 | 107.6 | 107.5 |
| 7 | 164.5 | 187.9 | 105.5 | 105.5 |
| 8 | 170.1 | 196.6 | 104.2 | 110.0 |
| Mean | 172.0 | 188.2 | 106.5 | 107.7 |

The previous sources no longer reach the 174 to 199 MHz recorded after the first cut, and we did not trace why. Their worst `rx_clk` path, like that of the new sources on seeds 1 and 5, runs through the training's next-state logic:

```
before rx_clk: u_train.start_top -> NEXT decision -> tap_above_target enable   5.94 ns (seed 2)
after  rx_clk: aligned -> ALIGN decision -> training state                      5.66 ns (seed 1)
after  rx_clk: u_train.adjacent -> NEXT decision -> training state              5.66 ns (seed 5)
```

In a first placement of the paired counters without the registered step, the worst `rx_clk` path on three of four seeds ran from the all-ones test through the 16-bit adder (172 to 184 MHz). With the neighbour test left in NEXT, seed 3 reached 163.9 MHz (`u_train.split` to the neighbour compare and the target, 6.1 ns), and with it registered straight from the midpoint adder a 5.8 ns path remained. The registered step and the second SPLIT clock removed these paths. The `core_clk` path is unchanged in `secded_tdp`.

### Checks run

- `rx_lane_tb` gained a monitor that counts every event offered to the status counters and compares the counts with the four status ports after the clean frames, the overflow, the scrub passes and the stopped clock. With the waiting flag removed it failed with 5 errors, and with the loss payout every clock instead of every other clock it failed with 4. The previous sources pass it.
- `rx_lane_tb` and its planted run, `rx_sweep_tb` and its planted run, `verilator --lint-only -Wall` of `rx_lane` and the DP16KD count of the flat netlist pass on the new sources. The testbenches ran from the same scripts with their build folders moved, and `sim/common/lint.sh` and `sim/common/synth_check.sh` were not run as a whole. The overflow phase now reads 43 of 63 tracks instead of 44, because the FIFO refuses a word earlier.
- The eye sweep results are in runs/rx-lock.md.

### Open

- The target of 800 logic cells is missed by about 200. With the hierarchy kept, the parser takes 281, the training 226, the FIFO control and counters 173, the SECDED RAM with its coders, synchronizers and handshakes about 190, the decoder 118 and the aligner 67.
- We estimate that a rewrite of `dec8b10b` that registers only sub-block flags and checks the disparity in the second stage would save 10 to 20 cells, because the ones count and the 4b checks still need most of the ten inputs. It is a shared cell and was not changed.
- The two 160-bit words of the FIFO read side (320 flip-flops) remain. Merging them needs the event builder's timing for back-to-back words from one lane, which was not examined.
- doc/cells.rst still gives the lane FIFO as 51 words.
- The full device, the top-level testbench and a gate-level simulation were not run.

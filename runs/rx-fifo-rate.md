# Receiver lane FIFO read rate

The lane FIFO of `rx_lane` read a 20-beat word in 23 core clocks instead of 20, for the same cause that was mended in `dcfifo` (runs/spy-fifo.md). The reader now reads one beat per core clock while entries wait. The before runs used the RTL of commit 5823d38 with the new testbench, and the after runs the RTL of commit 766dff5.

## Cause

The read side counted the beats issued for the word in assembly (`r_issued`) and stopped at 20. Only the move of the assembled word into `fifo_word` cleared that count. The reads of the next word therefore started one clock after the move, and every word paid the two-clock RAM return and the clock in which the last beat was counted on top of its 20 reads. After a stall 44 words left in 968 core clocks. At 23 clocks per word the reader is still above a lane's full rate (about 25 clocks per word for frames of nine tracks without idles), but it catches up slowly after a stall, and a reader that stalls for a sixth of the time makes the FIFO overflow.

## Mend

The reader counts the beats that are out of the RAM and not yet moved to `fifo_word` (`r_held`, at most 23). It issues a read while an entry waits and that count is below 20, or while `fifo_word` is empty. With `fifo_word` empty a complete word moves in the clock after its last beat is counted, which is no later than the clock in which the first beat read past it returns. Every returning beat therefore finds room in the shift register, and the beat that returns in the clock of a move becomes beat 0 of the next word. With `fifo_ready` held high a word leaves every 20 core clocks. The flags of the word (`r_assembly_single`, `r_assembly_double`, `r_assembly_drop`) restart from the returning beat in the clock of a move, and a dropped word still moves without touching `fifo_word`.

The reads do not run ahead while `fifo_word` is full, so after a stall the reads of the next word start one clock after the stalled word moves. The pointers, the room check, the flush and the scrub window are unchanged, and `fifo_ready` does not reach the RAM enable.

We also built a version with the three-beat skid of `dcfifo`, which reads on while `fifo_word` is full. It gave 920 LUT4, 74 CCU2C and 1,216 flip-flops (1,078 logic cells) in `sim/rx/ooc.sh`, 48 logic cells more than the committed version, for three more beats of prefetch after a stall, so it was not kept.

## Tests

Two phases were added to `rx_lane_tb`, with a monitor.

- Read rate after a stall. The reader stalls while four frames of nine tracks (44 words) are written, and then holds `fifo_ready` high. Word k (from 0) must be taken within 4 + 20·k core clocks of `fifo_ready` rising.
- Full lane rate against a stalling reader. 96 frames of nine tracks are sent without idles, and the reader stalls for 160 clocks in every 1,000. Every word must be read and no track counted dropped.
- A beat that returns while the assembly is full and cannot move fails the test.

```
sh sim/common/run_tb.sh rx_lane_tb sim/rx/rx_lane_tb.f
```

Before (RTL of 5823d38):

```
FAIL 128916000: read rate: 35 of 44 words late, the first word 9 at clock 186 against 184
read rate: 44 words in 968 core clocks after the stall
stalling reader: 1042 of 1056 words read, 11 tracks counted dropped
FAIL 425223000: stalling reader: 1042 of 1056 words read, 853 of 864 tracks, 11 counted dropped
FAIL rx_lane_tb: exit status 1
```

After:

```
read rate: 44 words in 845 core clocks after the stall
stalling reader: 1056 of 1056 words read, 0 tracks counted dropped
PASS rx_lane_tb
```

| Check | Before | After |
|---|---|---|
| Clocks per word with `fifo_ready` high | 23 | 20 |
| 44 words after a stall | 968 core clocks, 35 words late | 845 core clocks |
| Stalling reader, 1,056 words at full lane rate | 1,042 read, 11 tracks dropped | 1,056 read, 0 dropped |

With the stalls lengthened to 220 clocks in every 1,000 the after RTL still read all 1,056 words. With the read condition changed to run ahead whenever fewer than 23 beats are out (no check of `fifo_word`), the monitor reported `FIFO beat returned to a full assembly` at 43.9 µs and the later phases lost words. The planted run (`+plant`) still fails on its spoiled track byte.

## Cost

`sh sim/rx/ooc.sh` on both sources, and the flow's part synthesis (`make build/flow/part_rx_lane.json`, flattened, ABC9 check off):

| One lane | Before | After |
|---|---:|---:|
| `synth_ecp5` flat: LUT4, CCU2C, flip-flops | 865, 69, 1,183 | 876, 72, 1,181 |
| `synth_ecp5` flat: logic cells | 1,013 | 1,030 |
| Hierarchy kept, fast mapping: logic cells, flip-flops | 1,060, 1,212 | 1,074, 1,210 |
| Flow part synthesis: LUT4, CCU2C, flip-flops | 868, 69, 1,183 | 823, 72, 1,181 |
| DP16KD, TRELLIS_DPR16X4 | 1, 5 | 1, 5 |

The read side gains a 5-bit count with its adder and loses the 7-bit issue count, so the kept-hierarchy figure moves by 14 logic cells. The flat figures move by +17 and −39 logic cells in the two syntheses, which is within the mapping noise of about 25 cells recorded in runs/rx-lane-ooc.md.

The 16 lanes were counted in the flow's top-level synthesis (`make build/flow/top_mapped.il`, then `pnr/unit_resources.py` on that netlist written as JSON), which maps them flattened into the top level with the four large parts as black boxes:

| `gen_rx`, 16 lanes | Before | After |
|---|---:|---:|
| LUT4 | 13,371 | 13,352 |
| CCU2C | 1,128 | 1,171 |
| Flip-flops | 18,586 | 18,549 |
| TRELLIS_DPR16X4, DP16KD | 80, 16 | 80, 16 |
| LUT4 + 2 CCU2C | 15,627 | 15,694 |

The receivers grow by 67 logic cells in all. The same run moved other units by more (the binder from 2,162 to 3,006 and the top level's own logic from 1,343 to 422, in LUT4 + 2 CCU2C), although their sources did not change, so only the direction of the receiver figure is meaningful.

## Timing out of context

`sim/rx/ooc.sh` places the lane with `rx_clk` at 187 MHz and `core_clk` at 128 MHz (a third above 140 and 96 MHz). Seeds 1 to 12, four side by side:

| Seed | `rx_clk` before (MHz) | after | `core_clk` before (MHz) | after |
|---|---:|---:|---:|---:|
| 1 | 177.2 | 190.0 | 105.9 | 106.8 |
| 2 | 187.1 | 164.7 | 105.9 | 106.8 |
| 3 | 186.9 | 180.2 | 103.2 | 107.7 |
| 4 | 198.3 | 178.4 | 110.3 | 102.7 |
| 5 | 192.3 | 175.2 | 106.3 | 105.1 |
| 6 | 195.8 | 190.8 | 113.3 | 110.9 |
| 7 | 191.2 | 181.2 | 105.9 | 106.0 |
| 8 | 208.9 | 184.4 | 110.2 | 104.6 |
| 9 | 190.6 | 181.4 | 107.2 | 107.4 |
| 10 | 202.1 | 190.0 | 106.1 | 106.7 |
| 11 | 204.1 | 171.1 | 105.1 | 104.3 |
| 12 | 181.9 | 187.1 | 109.4 | 104.3 |
| Mean | 193.0 | 181.2 | 107.4 | 106.1 |

`core_clk` is unchanged within the seed spread, and its worst path is the one recorded before, in `secded_tdp`:

```
core_clk: u_ram.u_array.mem (DP16KD DOA, 4.85 ns clock to output) -> a_fixed -> scrub_state   9.74 ns (after, seed 4)
```

`rx_clk` meets 187 MHz on 4 of 12 seeds after and on 9 of 12 before, and its slowest seed fell from 177.2 to 164.7 MHz, which is 18 % above 140 MHz. No `rx_clk` logic changed, but its flat mapping did. In the after netlist the worst path is the eye training's enable of `tap_above_target` on 11 of 12 seeds, with six LUT levels. In the before netlist the same enable has five levels and is the worst path on two seeds, and the worst on the others is the write side's room check into the port B enable (five seeds), the training's `delay_move` (three) or the parser (two):

```
before rx_clk: u_train.window_end -> tap_above_target enable                 5.64 ns, 5 LUT levels, 4.14 ns routing (seed 1)
before rx_clk: w_ptr -> room compare -> u_ram.b_en                           4.95 ns (seed 10)
after  rx_clk: u_align.realign -> u_train.tap_at_target -> align_end -> tap_above_target enable
                                                                             6.07 ns, 6 LUT levels, 4.35 ns routing (seed 2)
```

The training was not changed here. A flat mapping that gives that enable six levels costs the lane its `rx_clk` margin on most seeds, whatever changes elsewhere in the lane.

## Top level

`make top-tb-case-NAME` on both sources, three cases side by side:

| Case | Before | After |
|---|---|---|
| `full_load` | PASS, latency mean 6.450 µs, max 6.757 µs | PASS, mean 6.414 µs, max 6.721 µs |
| `hold_rx0` | PASS, mean 4.880 µs, max 6.728 µs | PASS, mean 4.851 µs, max 6.675 µs |
| `stop_status` | PASS, mean 4.877 µs, max 7.124 µs | PASS, mean 4.854 µs, max 7.141 µs |

The after runs took 13, 28 and 25 s once the testbench was built (2 min 16 s with four jobs). On the after sources only, `hold_rx1` (mean 5.072 µs, max 7.042 µs) and `group_stop` (mean 5.031 µs, max 6.972 µs) pass, and the planted run of `board-plant-hold` fails as it must (`no form of group 1 cut by a hold`).

## CI

`python3 scripts/run_ci.py` on a copy of `tests/ci.d/common.txt` (which holds the `rx_lane` and `rx_sweep` lines) on commit 766dff5: 16 passed, 0 failed, in 7.1 minutes with one job. No CI line was added, because the new phases are part of `rx_lane_tb`. They add about 320 µs of simulated time, and the run itself takes under half a second after its build of about 10 s.

## Not checked

- The triplication and flow lists were not run, and the whole design was not linked, packed or placed.
- The scrubber of the lane FIFO now finds an idle port A clock only when the FIFO is empty or when `fifo_word` is full and the next word has been read. No test measures the sweep time under sustained load.
- The `rx_clk` loss out of context comes from the mapping of the unchanged training logic. It was not removed, and no full-device placement shows whether it carries over.
- A placement of the flow's part netlist of the lane (`build/flow/part_rx_lane.json`) failed in nextpnr, because that netlist is written without the cell library, and was not repeated.

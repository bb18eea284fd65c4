# Spy input capture and dual-clock FIFO read rate

Two rate faults were found and mended. The input spy buffer lost tracks whenever both groups delivered in the same clocks. `dcfifo` read one word in four read clocks with single-beat words. Both mends keep the block RAM count and add some logic. The before runs were made on the RTL of commit 9cc67bf with the new testbenches, and the after runs on the RTL of commit bcdcf5b (comments changed since).

## Spy input capture

**Cause.** `spy` kept one holding register per group in front of an input RAM that wrote one track per clock, taking the groups in turn. Each group's unpack stream takes one word per clock, so both groups can deliver a track in every clock of an event. The RAM then took every second track, and the next track of the other group found its register still full and was dropped with the overrun flag set.

**Mend.** The input RAM (`secded_tdp`, 1,024 entries of 132 bits and 9 check bits) is now written on both ports, group 0 on port A and group 1 on port B, one clock after the track arrives. Two tracks per clock are taken, so a full-load event of 144 tracks is written in 72 clocks, and no track is lost. The overrun flag is never set, so `overrun` is tied low and `SPY_STATUS` bit 4 reads 0. A group is captured only inside its own index range (72·g to 72·g + 71), so the two ports never write one entry in the same clock. Host reads wait for any capture write, as before. The scrubber stays on port A. A scrub read that meets a port B write of its entry is skipped, and a write-back is dropped when port B has written the entry since the scrub read. Without that guard, the new test saw the scrubber restore an old entry over the first group 1 track of every full-load event. The RAM sits in a named block `u_input` with the `flip_bit` task of `secded_ram`, so `host_tb` reaches the array and the task by the same path as before.

**Test.** `sim/host/spy_tb.sv` drives `spy` alone with both groups in step in every clock. It runs an event of 64 tracks (four on each of the 16 lanes) between two events that are not selected, and then four full-load events back to back in mode 1. Every entry, the output words and the status are read back.

```
sh sim/common/run_tb.sh spy_tb sim/host/spy_tb.f
```

Before (9cc67bf):

```
FAIL in_step: overrun flag set
FAIL in_step: 31 tracks missing, 0 wrong, 0 stray entries
FAIL full_load: overrun flag set
FAIL full_load: 284 tracks missing, 0 wrong, 0 stray entries
FAIL spy_tb: no pass line
```

After: `PASS spy_tb`. With the write-back guard forced off (`+plant=full_load`) the test reports `region 0 track 72 not captured (tag 1)` and the same for regions 1 to 3.

## dcfifo read rate

**Cause.** A read of the next word could start only after the current word had come back from the RAM (two clocks), been counted and moved to `r_data`, because only the move cleared the count of issued beats. A beat returning in the clock of a move was also not taken. With one beat per word that is four read clocks per word. With 16 beats it is about 19.

**Mend.** The reader counts the beats that are out of the RAM and not yet in `r_data`, and issues a read in every clock in which an entry waits and that count is below `BEATS` + 3. A beat that returns while the assembled word cannot move waits in a skid register of three beats, and a beat returning in the clock of a move starts the next word. With `r_ready` high the reader issues one read per clock, so a word leaves every `BEATS` read clocks. The skid holds up to three more beats outside the RAM. The stalled-FIFO scrub check of `dcfifo_tb` therefore writes 7 words instead of 4, so that entries are still left in the RAM of the one-beat FIFO. The drop flag, `CORE_READ`, the pointers, resets and scrub window are unchanged.

**Test.** `dcfifo_rate` in `sim/common/dcfifo_tb.sv`, with the default parameters and with 16 beats. In the first case a writer at 140 MHz fills the FIFO while the 96 MHz reader stalls, and then the reader counts words over 400 read clocks. In the second a writer at 96 MHz offers a beat in every clock for 20,000 clocks to a reader that is always ready (140 MHz, and 105 MHz for 16 beats).

```
sh sim/common/run_tb.sh dcfifo_tb sim/common/dcfifo_tb.f
```

| Case | Before (9cc67bf) | After |
|---|---|---|
| 1 beat, after a stall | 101 words in 400 read clocks | 400 words in 400 read clocks |
| 16 beats, after a stall | 22 words in 400 read clocks | 26 words in 400 read clocks |
| 1 beat, faster reader | writer held off in 12,199 of 20,000 write clocks | 0 of 20,000 |
| 16 beats, faster reader | writer held off in 577 of 20,001 write clocks | 0 of 20,000 |

The held-off count for one beat is higher than the 8,292 in the first report of the fault, because here every offered clock counts, the held-off ones too.

## Cost

`yosys -p "read_slang <cells> rtl/host/host_pkg.sv rtl/host/spy.sv --top spy; synth_ecp5 -nowidelut -top spy; stat"`, and the same for `dcfifo` with its defaults and with `-G BEATS=16 -G ADDR_W=10`:

| Unit | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---:|---:|---:|---:|
| `spy`, before | 1,702 | 32 | 915 | 12 |
| `spy`, after | 1,751 | 36 | 924 | 12 |
| `dcfifo` defaults, before | 220 | 56 | 203 | 1 |
| `dcfifo` defaults, after | 293 | 56 | 242 | 1 |
| `dcfifo` 16 beats, before | 394 | 67 | 527 | 1 |
| `dcfifo` 16 beats, after | 467 | 69 | 565 | 1 |

The spy mend costs no block RAM. It adds the port B encoder and the scrub guard, and it removes the 138-bit multiplexer between the two holding registers. The image does not instantiate `dcfifo`.

The flow's own part synthesis of `host_top` (`make build/flow/part_host_top.json`, flattened, stock mapping) moves more than `spy` alone does:

| Figure | 9cc67bf | After | After, `u_spy` kept |
|---|---:|---:|---:|
| LUT4, whole `host_top` | 6,584 | 7,216 | 6,986 |
| PFUMX | 736 | 950 | 879 |
| L6MUX21 | 130 | 340 | 270 |
| LUT4 of `u_spy`, kept as its own module | 2,362 | | 2,282 |
| DP16KD | 14 | 14 | 14 |

With `u_spy` kept as its own module (`setattr -mod -set keep_hierarchy 1 spy$host_top.u_spy` before `synth_ecp5`), the rest of `host_top` maps to 4,704 LUT4 on both commits, and `spy` itself shrinks by 80 LUT4. The 632 extra LUT4 of the flattened run therefore come from how the flattened netlist maps, not from logic added to `spy`, and we did not find which cross-boundary saving of the old netlist was lost.

A trial with the scrub guard tied off showed that the guard also decides the block RAM mapping. `memory_libmap` then reports port B as "non-transparent" against the port A read instead of "don't care on collision", finds no DP16KD candidate and builds the 1,024 × 141 array of flip-flops (899,036 AND gates handed to ABC in the flattened `host_top`). The committed design maps to 8 DP16KD because port A never reads an entry in the clock that port B writes it.

## CI

`tests/ci.d/host.txt` and `tests/ci.d/common.txt` were run through `python3 scripts/run_ci.py --jobs 2` on a copy of the two lists, on commit ed2b618: 32 passed, 0 failed, in 5.2 minutes. The new lines `spy`, `plant-spy-in-step` and `plant-spy-full-load` take 10 to 14 s together, most of it the build, and `dcfifo` with its rate checks takes 15 to 22 s (two runs on a shared machine).

## Not checked

- No place and route or timing run of `spy` or `dcfifo` was made, and no CI check counts the block RAMs of `spy` or `host_top`, so a change that lets port A read alongside a port B write would pass CI with the input array in flip-flops. The scrub guard puts a 10-bit compare in front of the port A enable of the input spy RAM.
- With `CORE_READ` set, a reader that reads in every clock leaves the scrubber no idle clock until the FIFO runs empty or the reader stalls.
- The receiver lane builds its own FIFO with the same read rule (`r_issued` cleared only on a move), so each 20-beat word costs its 20 reads plus the return and the move, a few read clocks more (not measured). At 96 MHz that is still well above a lane's 2.8 million words per second, and the lane was left as it is.
- No top-level run exercises the spy buffers.

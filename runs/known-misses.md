# Known misses held to their listed failures

`scripts/run_ci.py` counted any non-zero exit of a test listed in `tests/known_misses.txt` as its known miss. The four listed tests exit non-zero for any failure at all. `sim/tmr/upsets.py` exits 1 on any failed upset and on a harness error, `sim/tmr/netlist.sh rx_io` on any shared flop and on a synthesis error, and `make pack` on any cell type over capacity and on any nextpnr error. So `flow/pack`, `tmr/upsets-copies`, `tmr/upsets-start` and `tmr/netlist-rx-io` guarded nothing beyond their one known failure. The planted fanout fault of `upsets-copies-planted` (537 failed upsets, all three copies disturbed) printed `MISS tmr/upsets-copies` and the run ended with 0 failed.

## Fix

Each listed miss now has a file `tests/cases/misses/LIST/NAME.txt` with the exact set of FAIL lines its run must print. The run counts as the miss only if it exits with a status from 1 to 127 and its FAIL lines, as a set, equal the listed ones. A pass, a status from a signal, any FAIL line not listed (`new:`) and any listed line that did not appear (`gone:`) fail the run and are printed. A listed miss whose file is missing or lists no FAIL line stops the run before any test, because an empty list would again accept any failure that prints none. In `tests/ci.d` a file without a listed miss stops it too. `scripts/run_ci.py --match LIST/NAME LOG` makes the same comparison for one log, and the planted lines use it.

We chose the listed set over a cause class because the same check then serves all four tests and needs no knowledge of their causes. A crash, a time-out inside the test or a missing report section changes the set, because each test prints its failures only when it has finished, and `upsets.py` closes them with a line of its own. The cost is that a change which moves any listed failure (a partial fix, a renamed flop, a shifted phase) fails CI until the file is written again with the command in its first line. That is intended, so the list stays true.

The tests were changed so that their FAIL lines are complete and stable.

- `sim/tmr/upsets.py` prints every failed upset, not the first 40, and names the upset time by its phase and number (`ref_rst release, upset 1 of 2`) instead of its time in ns. A late agreement reads `no agreement within the bound`, without the measured time, which stays in the report file. A failing run ends with `FAIL upsets copies: N upsets failed`.
- `make pack` runs `scripts/check_pack.py`, which reports nextpnr's exit status, every `ERROR` line of the pack log, a missing utilization table and each cell type over capacity as `FAIL over capacity: TYPE`. The figures are printed on a line of their own, so the listed line does not move with the design's size. The stamp `build/flow/pack.status` holds nextpnr's status, so a failed pack is reported again until its inputs change.

| Listed miss | Listed FAIL lines | Figures at commit 3fd427e |
|---|---|---|
| `flow/pack` | 1 | TRELLIS_COMB 116,329 of 83,640 (139 %) |
| `tmr/upsets-copies` | 45 and the closing line | `hold[1]`, `regs[0]` and `gen_pll[1].steady[5]` of each copy, at the 5 upset times before the core PLL locks |
| `tmr/upsets-start` | 567 and the closing line | 567 of 962 upsets of the 26 start-sequencer flop bits |
| `tmr/netlist-rx-io` | 48 | 16 flops (15 in `eclk_start`, and `hold_TRELLIS_FF_LSR`) in the fan-in of each of the 3 copies |
| `tmr/netlist-tx-io` | 48 | the same 16 flops in `tx_io` |

`tx_io` had no netlist check, so a new shared flop there was seen by nothing beyond the direct drivers that `netlist-top` follows. `sim/tmr/netlist.sh tx_io` now checks its fan-in as `rx_io` is checked. It fails for the same shared start sequencer and is listed as `tmr/netlist-tx-io` (on commit 9cc67bf the script answered `FAIL unknown case tx_io`).

The reset upset figures differ from runs/tmr-reset.md (72 and 610 failed, 482 for the fanout plant), which ran before the reset RTL changed in commit 1c394b1.

## Planted faults

Each check was run once on a plant of another cause. "Before" is the `run_ci.py` of commit 9cc67bf on a test list that runs the plant under the listed name, "after" is the present one.

| Listed miss | Plant | Before | After |
|---|---|---|---|
| `tmr/upsets-copies` | `--plant fanout`: copy 0 of the core hold drives all three core chains | MISS, 0 failed | FAIL, 503 new, 11 gone |
| `tmr/upsets-start` | `--plant unhooked`: the driver takes the `ready` flop of each start sequencer to have no upset hook, a harness error | MISS, 0 failed | FAIL, 1 new, 568 gone |
| `tmr/netlist-rx-io` | `netlist.sh rx_io-shared`: a flop on `clk` ahead of the group's three reset chains | MISS, 0 failed | FAIL, 3 new |
| `tmr/netlist-tx-io` | `netlist.sh tx_io-shared`, the same flop in `tx_io` | no such check | FAIL, 3 new |
| `flow/pack` | `make pack-plant`: `tests/cases/pack/eclk_bank.lpf` moves a lane of `rx0` and of `tx0` into bank 6 | MISS, 0 failed | FAIL, 4 new, 1 gone |
| `tmr/upsets-copies` | the same run under `timeout 3` | MISS | FAIL, 46 gone |
| `tmr/upsets-start` | the same run with `--jobs 0`, a Python traceback | MISS | FAIL, 568 gone |
| `tmr/netlist-rx-io` | run without `/usr/local/bin` on the path, so Yosys is missing | MISS | FAIL, 1 new, 48 gone |
| `flow/pack` | a pack log cut before its utilization table | MISS | FAIL, 1 new, 1 gone |
| `tmr/upsets-copies` | the run with the `hold[1]` lines filtered out, a partial fix | not run | FAIL, 15 gone |
| `tmr/upsets-start` | `true`, a fix | FAIL (listed but passed) | FAIL (listed but passed) |

```
FAIL flow/pack (0 s): listed as a known miss, but not with exactly the failures in tests/cases/misses/flow/pack.txt
  new: FAIL nextpnr ERROR: Packing design failed.
  new: FAIL nextpnr ERROR: Unable to promote edge clock 'rx1_eclk' for bank 6. 2/2 edge clocks already used by 'tx_io.eclk[0]' and 'rx0_eclk'.
  new: FAIL nextpnr ended with status 125
  new: FAIL no utilization table in build/flow/plant/pack/pack.log
  gone: FAIL over capacity: TRELLIS_COMB
FAIL tmr/netlist-rx-io (2 s): listed as a known miss, but not with exactly the failures in tests/cases/misses/tmr/netlist-rx-io.txt
  new: FAIL rst_copy[0]: ready_late_TRELLIS_FF_Q in the fan-in is not in copy 0
  new: FAIL rst_copy[1]: ready_late_TRELLIS_FF_Q in the fan-in is not in copy 1
  new: FAIL rst_copy[2]: ready_late_TRELLIS_FF_Q in the fan-in is not in copy 2
```

The first five plants are CI lines. Each must fail in the expected way and its `--match` output must hold the `new:` line of the plant, so a comparison that cannot run does not pass them.

| CI line | Time |
|---|---|
| `tmr/upsets-copies-planted` (changed) | 12 s |
| `tmr/upsets-start-planted` | under 1 s |
| `tmr/netlist-rx-io-planted` | 1 s |
| `tmr/netlist-tx-io` and `tmr/netlist-tx-io-planted` | 2 s each |
| `planted/pack-eclk-bank` | 13 s |

The planted lines fail with the `run_ci.py` of 9cc67bf (`run_ci.py: error: unrecognized arguments: --match`), and pass with the present one.

## CI lists

The prepare, flow, tmr and planted lists were run through `run_ci.py` as `make ci` runs them (`--jobs 8 --early flow --after tmr=flow --after planted=flow`), on a folder holding those four lists, `tests/known_misses.txt` and `tests/cases`. The first two runs gave 24 passed, 0 failed and 4 known misses. A list's time is the sum of its tests' times, the whole run's is wall time.

| Run | Commit | Flow list | Tmr list | Planted list | Whole run |
|---|---|---|---|---|---|
| clean clone, synthesis with `make -j4 synth` in place of the list's `-j5` | 5aa3668 | 7 min 36 s (synthesis 364 s, pack 24 s) | 2 min 36 s | 1 min 24 s | 10 min 25 s |
| working clone, synthesis up to date, every other build removed | 3fd427e | 1 min 21 s | 2 min 39 s | 1 min 30 s | 4 min 8 s |
| the same, with `tmr/netlist-tx-io`: 25 passed, 0 failed, 5 known misses | 4ce946a | 1 min 12 s | 2 min 37 s | 1 min 21 s | 3 min 51 s |

The new lines add about 6 s to the tmr list and 13 s to the planted list. Both lists start when the flow list ends and take less time than it does. Commit 3fd427e changed only the four planted lines against 5aa3668. The tmr list alone at commit e525f7b, with the bench built, gave 15 passed, 0 failed and 5 known misses in 62 s.

## Not checked

- Packing does not show every illegal edge-clock or divider placement. A constraint that swaps one data lane between the two input groups packed with status 0. Whether the other group's edge clock can reach that bank, and whether every CLKDIVF has a site next to its edge clock, would show only in placement and routing, which the design does not reach while it does not fit. No divider plant was run.
- `run_ci.py` sets no time limit on a test. A test that hangs holds the run until the CI job is stopped, which fails it but names no test.
- The listed lines name Yosys flop names (`start.state_TRELLIS_FF_Q_5`) and the bit patterns of the voted signals, so a change in `eclk_start`, `reset_ctrl` or the harness that keeps the cause fails CI until the file is written again.
- The `N flop bits never changed an output` warning of `upsets.py` is not a FAIL line and is not compared.

Command: `python3 scripts/run_ci.py --jobs 8 --early flow --after tmr=flow --after planted=flow DIR/tests/ci.d`, on the commits named above.

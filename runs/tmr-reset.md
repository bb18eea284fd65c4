# Upsets in the triplicated resets

We flipped every flop of the reset generation for one cycle, in each phase of the reset release, and checked that the voted branches never move, that at most one copy's branch changes, and that the copies agree again within a stated time. A second check reads the synthesized netlist and follows each copy's reset branch back to the flip-flops that drive it. The tests are listed in `tests/ci.d/tmr.txt`.

## How the upsets are made

The flop names come from Yosys, not from reading the cells. `sim/tmr/upsets.py` reads the harness with `read_slang --keep-hierarchy`, runs `proc` and `opt_clean`, and maps the Q bit of every `$dff` and `$aldff` cell to its register name and bit. These are `chain` in each `u_copyN` of `tmr_reset_sync`, and `power_count`, `full_sync`, `hold`, `regs`, `gen_pll[p].lock_sync` and `gen_pll[p].steady` in each `gen_copy[n].state` of `reset_ctrl`. In each `eclk_start` they are `count`, `state`, `hold_sync`, `divider_reset`, `eclk_stop` and `ready`. A flop without a hook in `sim/tmr/reset_harness.sv` stops the driver, and each hook checks the bit against the register's width.

A flip is a deposit 2 ps after a rising edge of the flop's own clock, so it holds until the next edge. While an asynchronous reset is asserted the device would clear the flop at once, so the simulation is the harsher case.

`sim/tmr/reset_harness.sv` wires `reset_ctrl`, the five domain synchronizers, the voted tx hold and the two start sequencers as `archerfish_top`, `tx_io` and `rx_io` do. The bench holds one harness per flop bit plus an undisturbed twin, and every run flips all the flops at one time. The driver takes the upset times from a first run of the twin. They fall in the power-on count, around the `ref_rst` release, in the rx start sequence, before lock, in each lock synchronizer and lock filter, just before each hold release, 5, 15 and 30 ns after it (the domain chains), in the tx start sequence, and in steady running. That gives 37 times. `tmr_reset_sync` alone is also run in `sim/tmr/tmr_sync_tb.sv` with 2 and 3 stages, flipping each flop while the chain is held, in the last held cycle, between the release of `rst_in` and the next edge, after each edge of the release, and long after it.

A copy must agree with the twin again within (32 + 2^w + 4) reference cycles plus three cycles of the slowest domain, where w is the width of the lock filter counter. That allows a counter that an upset pushed past its end to run once around. This gives 13.7 µs with the real filter of 256 cycles and 2.5 µs with the 32-cycle filter used in CI. A copy that is released before its PLL has locked and stays released until the others follow is a failure whatever its length, because it would wait for the PLL to lock. The bound for `tmr_reset_sync` alone is STAGES edges.

## Results

| Run | Flop bits | Upsets | Failed | Longest disagreement |
|---|---|---|---|---|
| `tmr_reset_sync` alone, 2 stages | 6 | 36 | 0 | 2 cycles |
| `tmr_reset_sync` alone, 3 stages | 9 | 63 | 0 | 3 cycles |
| reset path, `reset_copy` and all chains, lock filter 32 (CI) | 147 | 5,439 | 72 | 2.12 µs |
| reset path, `reset_copy` and all chains, lock filter 256 | 174 | 6,438 | 63 | 12.83 µs |
| start sequencers, lock filter 32 (CI) | 26 | 962 | 610 | 1.14 µs |
| start sequencers, lock filter 256 | 26 | 962 | 588 | 1.14 µs |

No upset in a `reset_copy` or a domain chain moved a voted branch, and none disturbed more than one copy. Every flop bit changed an output in at least one phase. The chains agreed again within 17 to 30 ns, about two cycles of their domain. An upset in a lock filter counter after release holds that copy's PLL hold for up to 12.8 µs, because the counter runs around its 9 bits before it releases, twice the 6.4 µs of the specification's lock filter.

```
copies: 174 flop bits, 37 upset times, 6438 upsets, 63 failed, longest disagreement 12827 ns
  (reset_copy 0 gen_pll[2].steady[0], lane_pll_hold chains), bound 13740 ns
FAIL reset_copy 0 hold[1], ref_rst release at 384 ns: regs_hold released before its PLL locked
  and stayed released until the others; regs_rst_copy released before its PLL locked and stayed
  released until the others
```

Every failure of the copies comes from one cause. Before the core PLL first locks, a flip of `hold[1]`, of `regs` or of the top bit of `gen_pll[1].steady` in any copy clears that copy's sticky register-file hold. The copy's `regs_rst_copy` then stays released while the other two are held, until the core PLL locks and they follow. In the device this lasts for the PLL's lock time. The other copies and the voted `regs_rst` do not move. A possible fix is to set the sticky bit again whenever the copy's core hold is high before the first lock, so that a lone flip clears it for one cycle only.

Every upset in an `eclk_start` that changed an output failed. Most reset all three copies of the domain together with its voted reset. A flip of `divider_reset` or `eclk_stop` alone pulses the CLKDIVF reset or the ECLKSYNCB STOP of the domain, which no vote downstream can mask. The start sequencers are single copies, which `doc/clocks.rst` lists as a weak point. These failures stay in CI as `upsets-start`, and `netlist-rx-io` shows the same sharing in the netlist.

The reset requests were a loss of core lock, a full reset and a loss of lane lock. Each reset its branches with all three copies together and released them on the same sample of every domain, except that the full reset did not reset the rx group domains. `full_reset` restarts the lock filters, which the rx groups do not wait for, and the top level does not OR it into the group holds. `doc/clocks.rst` says that every domain is reset with the registers.

```
request full reset: rows reset 01111111111, expected 11111111111
FAIL request full reset did not reset rx_rst_copy
```

## Netlist check

`pnr/check_copies.py` counts the flip-flops of each kept copy. We added `--drivers` and `--fan-in`, which run only when given. `--drivers` follows each bit of the named outputs or nets (copy = bit index mod 3) back through combinational cells to its flip-flops. Each bit must be driven only by flops of its own copy, and no flop may drive two copies. `--fan-in` also follows the path through flip-flops and requires every flop in the fan-in to belong to the same copy.

| Case (`sim/tmr/netlist.sh`) | Flip-flops per copy | Result |
|---|---|---|
| `tmr_reset_sync`, `--keep-hierarchy` | 2, 2, 2, fan-in 2 each | pass |
| `reset_ctrl`, `--keep-hierarchy` | 44, 44, 44, fan-in 44 each | pass |
| `tmr_reset_sync` with one source, `--keep-hierarchy` | 2, 2, 2 | pass |
| `archerfish_top` from `make synth`, direct drivers of 36 branch bits | 12 in each copy | pass |
| `rx_io`, `--fan-in` | 2, 2, 2, but 16 flops shared by all copies, 15 of them in `eclk_start` | fail |
| planted: one source, no `--keep-hierarchy` | 2 flops in all, `rst_voted_TRELLIS_FF_Q` drives all three | fail, as required |
| planted: three kept copies, copy 0 drives every branch | 2, 2, 2 by the count | fail, as required |

With three separate sources, `tmr_reset_sync` read without `--keep-hierarchy` still kept six flops in our run. The chains merged only when the three sources were tied, as they are in `rx_io` and `tx_io`. The count check alone passes the second planted netlist, so the driver check is what catches a wiring fault of that kind. At the top level only direct drivers are checked, because the register file's reset requests reach every copy by design.

## Planted faults

| CI test | Planted fault | Seen as |
|---|---|---|
| `sync-upsets-planted` | one chain drives all three branches (`sim/tmr/shared_reset_sync.sv`) | 96 failures, voted branch moved, copies 111 |
| `upsets-copies-planted` | copy 0 of the core hold drives all three core chains | 482 failures, copies 111 |
| `requests-planted` | copy 2 of the core chain takes the register-file hold | twin `core_rst_copy` copies 011 |
| `netlist-merged-planted` | one-source synchronizer without `--keep-hierarchy` | a flop shared by copies 0, 1 and 2 |
| `netlist-shared-planted` | copy 0 drives every branch | `u_copy0` flop shared by copies 0, 1 and 2 |

## Not checked

- The CI bench uses a 32-cycle lock filter, with a 6-bit counter, to keep each run short. The 256-cycle filter was run once, with the results above, by `python3 sim/tmr/upsets.py --lock-cycles 256`. This is outside CI.
- The simulation has no metastability or routing skew. The three lock synchronizers of a PLL can resolve its lock one reference cycle apart, and the three `rst_in` copies can reach their chains on either side of a domain clock edge. Either would release the copies one or more cycles apart. Whether the triplicated units tolerate that was not tested.
- The register-file requests (`reset_hold`, `eth_reset`) and the group monitor are not in the harness. An `eth_rx_clk` that stops was not simulated.
- Upsets were made at 37 chosen times, not at every cycle of the release.
- The harness repeats the top level's reset wiring, so a change in `archerfish_top`, `rx_io` or `tx_io` must be copied into it by hand. `netlist-top` checks the real top level, but only its direct drivers.

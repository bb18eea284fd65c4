# One-sided resets at the clock crossings

`sync_pulse` and `sync_handshake` no longer reset their toggles, so a reset of one side cannot make the other side see a pulse or a transfer (runs/host-status.md). We then read every other crossing in `rtl/` that is built from a toggle, a Gray pointer or a request and acknowledge, together with the reset, hold and status crossings of `rtl/top` and `rtl/io`. For each we asked whether a reset of either side alone can show the other side a pulse, an abort, a transfer or a pointer step that was not sent.

None can make such an event reach a port, a result or a register. In two places the receiving unit sees one inside itself without effect (an abort after a core reset, one lane clock before the lane sees the link down, and a change of the group clock watch after a register-file reset). No RTL was changed and no test was added, since there is no fault for a new test to fail on. The existing unit and top-level reset tests were run on the unchanged sources, and a simulation with the abort toggle's synchronizer shortened and lengthened measured how much skew the lane crossing tolerates. `doc/clocks.rst` now states the reset rule of each kind of crossing once, under "Resets of one side", and lists two crossings that its table was missing (the core reset level into each receiver's frame parser, and `reset_hold` and `eth_reset` into the reset synchronizers and start sequencers).

## Findings

Line numbers are those of commit 5823d38.

| Crossing | RTL | Reset of one side alone | Finding |
|---|---|---|---|
| Abort toggles, `core_clk` to `lane_clk` | `update_lane.sv` 69-97, `lane_issue.sv` 162, 224-225, 259-260, 390, `lane_queue_link.sv` 41-43, 56, 63 | Core reset: `core_active` falls with `core_rst`, and the toggles clear (77-79) on the same edge as the core link state steps down. The lane sees both in the same clock, or the toggle one clock early if its bit resolves first. It then takes the clear as an abort in its last active clock and clears the context in the next one (224-225), so nothing is written. Lane reset: the lane is down at once (56) and clears its copies (390, 224-225). The core clears its toggles in the clock in which it sends the acknowledge (63), and the lane comes up at least 5 lane clocks after that acknowledge arrives (45) | No phantom abort at any port |
| Request queues, Gray write pointer per context | `lane_queue.sv` 42-58, 99-111, 168-173, 199 | Core reset: the core writes only while active (53, 86), and the lane's reader takes over the write pointer while down (173). Lane reset: the read pointer jumps to the write pointer while the lane is down (173), and its Gray code changes in several bits (199) one lane clock after the link state, when the core is already down. `ctx_full` and `ctx_empty` are used only with `up` (`lane_binder.sv` 164, 258, 310) | No phantom transfer |
| Result queue, lane to core | `lane_result.sv` 36-40, 54-62 | Lane reset: the lane writes only while active. Core reset: the core's read pointer takes over the write pointer (60) and its Gray code may change in several bits (62) while the lane is still up for one lane clock, so the lane's room check can be wrong for that clock. Whatever the lane writes then is discarded by the core's reader until the link is up again | No phantom result at the core |
| Link state and acknowledge | `lane_queue_link.sv` 17-66 | Two-bit Gray walk without reset. It steps down only in its own reset and up only after the acknowledge and `SETTLE` clocks | No phantom up or down |
| Request RAM double-error log | `secded_tdp.sv` 243-254, `secded_ram.sv` 45 (`b_rst` tied low) | `sync_handshake`, already mended | No phantom log entry |
| Output word FIFO, `core_clk` and `tx_clk` | `tx_link.sv` 35-40, 58-75, 100-112 | Each side's reset sets the other side's `rst_sync` asynchronously, so both pointers and both `sync_gray` stages clear together. Neither side moves until both have left reset | No phantom pointer step |
| Receiver lane FIFO, `rx*_clk` and `core_clk` | `rx_lane.sv` 210-214, 238-260, 282-337 | Same rule as the output word FIFO | No fault found (file not edited) |
| Receiver lane status | `rx_lane.sv` 445-466 | `sync_handshake`, and the copies clear with the read-side flush | Already mended |
| Core reset level into the frame parser | `rx_lane.sv` 167-172 | `sync_bit`, a level | No event |
| Register access, answer, frame-buffer error | `host_top.sv` 174-186, 227-232 | `sync_handshake`, already mended | No phantom transfer |
| Frame hand-over and buffer ownership | `reg_engine.sv` 53-64, 106, `eth_rx.sv` 92, 114 | The receiver writes the buffer only while `frame_ready` is high and the engine reads it only while `frame_valid` is high, and the handshake holds both low while either side is in reset | No phantom frame |
| Ethernet counters and disagreement flags | `host_top.sv` 192-217 | `sync_pulse`, already mended | No phantom count |
| MAC address, PHY reset, PLL locks | `host_top.sv` 84-85, `archerfish_top.sv` 584-586, `host_regs.sv` 233 | `sync_bit`, levels | No event |
| `reset_hold`, `eth_reset`, group holds | `archerfish_top.sv` 95-121, 150, `eclk_start.sv` 23-25 | Reset levels, asserted asynchronously and released on the clock | No event |
| Reset status and flush acknowledge | `archerfish_top.sv` 622-625, 749-751, 768 | `sync_bit`, levels with reset value 1 | No event |
| Monitor group reset into the receivers | `archerfish_top.sv` 173-181, 772 | Registered level into `tmr_reset_sync` | No event |
| Full reset request, PLL lock filters | `reset_copy.sv` 34-36, 55-58 | Levels, the lock cleared asynchronously | No event |
| Group clock watch | `group_monitor.sv` 52-58, 66, 123-130 | The divider has no reset, and `regs_rst` clears the monitor's copy `toggle_last`. After that reset a stopped clock can show one change, which moves the monitor to P_STABLE for at most 20 core clocks. `group_reset` stays asserted throughout and `lost_pulse` is not used (`archerfish_top.sv` 814) | One phantom change, not visible outside the monitor, not mended |

The existing tests already meet a one-sided reset with an abort toggle at 1. The `reset-core` and `reset-lane` tests of the lane testbench abort context 0 once after power-up and then reset one side in mid-traffic, and the harness fails on any ABORTED "without an accepted abort". In simulation the toggle and the link state cross in the same lane clock, so these tests cannot show the skewed case, which is what the next section measures.

## Abort toggle skew

A scratch copy of `update_lane.sv` (not committed) fed `lane_issue` its abort toggles from `toggle_meta` (one flop, one lane clock ahead of the link state), from `abort_toggle` itself (no flop, two clocks ahead), or from `toggle_sync` behind n more lane-clock flops. A bench of one lane in the style of `sim/lanectl_smoke` brought context 0's toggle to 1 with one abort, reset the core for 6 core clocks, brought the toggle to 1 again and reset the lane for 1, 2 or 5 lane clocks. It counted aborts captured while the lane was active, ABORTED words written by the lane control and ABORTED results read at the core port.

| Abort toggle path in the lane | Core reset: captured, written, read | Lane reset of 1 or 2 clocks | Lane reset of 5 clocks |
|---|---|---|---|
| two flops, as built | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| one flop | 1, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| no flop | 1, 1, 0 | 0, 0, 0 | 0, 0, 0 |
| two flops and 1 to 5 more | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| two flops and 6 more | 0, 0, 0 | 2, 1, 1 | 0, 0, 0 |
| two flops and 7 or 8 more | 0, 0, 0 | 2, 2, 2 | 2, 2, 2 |

```
core reset: captures while active 1, ABORTED written by the lane 1, ABORTED read by the core 0
lane reset: captures while active 2, ABORTED written by the lane 1, ABORTED read by the core 1
```

The first line is the no-flop case, the second six more flops with a 1-clock lane reset. A core reset is therefore safe for any skew, because a phantom abort can only be written after the core has gone down, and the core's reader discards it. After a lane reset the core's clear must reach the lane within 5 lane clocks of the acknowledge sent with it. Metastability in the two synchronizers moves one against the other by at most one clock, so the margin is about four clocks, but the crossings between `core_clk` and `lane_clk` have not been placed and nextpnr does not time them (doc/clocks.rst, weak points).

## Runs

The lists below were run with `python3 scripts/run_ci.py --jobs 3` on a folder holding `lanectl.txt`, `lanetb.txt` and the toptb lines `build`, `reset-core`, `reset-lane`, `hold-lane` and `hold-lane-long`, on the sources of commit 5823d38 (this record's commit changes only `doc/clocks.rst` and this file).

| List | Result |
|---|---|
| lanectl (10 lines) | 10 passed, 0 failed (smoke 440 s with its Verilator build, beside the other two builds) |
| lanetb (34 lines) | 34 passed, 0 failed (build 40 s, each test and plant 0 to 2 s) |
| toptb `reset-core`, `reset-lane`, `hold-lane`, `hold-lane-long` | 4 passed, 0 failed (19, 18, 17 and 20 s after a 151 s build) |

The run ended with `49 passed, 0 failed`. Two more runs on the same sources covered the FIFOs and the remaining reset cases:

| List | Result |
|---|---|
| common (16 lines, `dcfifo`, `sync` and `rx_lane` among them) | 16 passed, 0 failed, 6.9 minutes |
| toptb `reset-tx`, `hold-tx`, `hold-core`, `group-stop`, `hold-rx0`, `stop-status` | 6 passed, 0 failed (15 to 27 s each) |

The skew simulation was built with `verilator --binary --timing` from `sim/lanectl_smoke/rtl.f` with the modified copy of `update_lane.sv` in place of the original. It is not part of CI.

## Not checked

- The skew simulation moves only the abort toggle against the link state. Skew of the queue pointers' Gray bits against the link state was judged from the RTL above and not simulated.
- `dcfifo` is used by no unit of the image. Its rule was read from the RTL, and its own cell test covers resets of each side alone.
- The list of crossings in `doc/clocks.rst` was collected by reading the RTL, and no tool has checked that it is complete.

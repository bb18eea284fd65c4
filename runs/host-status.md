# Host status codes, PHY reset and reset crossings

Four faults gave the host a wrong answer or cut it off: a write of `PHY_CONTROL` bit 0 held the PHY in reset for good, writes to read-only registers of the parameter and table windows answered 0x00, a reset of one side of a `sync_pulse` or `sync_handshake` made a pulse or a transfer on the other side, and the lanes of a group in reset kept showing lock, training and old counts. Each was shown by a new test that fails on commit 9cc67bf and passes after the change.

## Causes and fixes

**PHY reset.** `host_regs` kept `PHY_CONTROL` bit 0 as a plain level and the top level ORed it into `phy_reset_n`. The only register path runs through that PHY, so the reset could not be ended. The bit is now a request: a write of 1 starts a PHY reset 65,536 core clocks (683 µs) after the write, so that the reply leaves first, as for `RESET_PULSE`. The reset lasts 1,048,576 core clocks (10.9 ms), which covers the 10 ms reset pulse that common gigabit PHYs state (assumed, since the board's PHY is not named). The bit reads 1 until the reset has ended, and a write of 0, or of 1 while it reads 1, does nothing. A repeated request can therefore not start a second reset while one is pending. Without the delay the reply would be lost in the reset, and a host that repeats unanswered writes would reset the PHY again each time.

**Read-only answers.** `host_regs` answered every access to the parameter and table windows with ACC_OK, and the units had no way to say that an address is read only. `param_regs` and `restable` now drive `host_read_only` from the address (addresses 16 to 31 of the parameter set, `RES_STATUS` of the table), and the register file answers a write there with 0x03 when the unit takes it. The units already wrote nothing at those addresses.

**Reset crossings.** `sync_pulse` cleared its source toggle with the source reset and its stages with the destination reset, and `sync_handshake` reset each side's toggle and synchronizer with that side's reset alone. A reset of one side with its toggle at 1 made an edge that the other side took as a pulse or a transfer. In `host_top` that added one to an Ethernet counter per reset, a phantom access of address 0 through `u_access`, and a double-error log entry at address 0 through `u_buffer_error` after an odd number of frame-buffer errors. The toggles, the held value and the synchronizer flops of both cells now have no reset and start from their power-up values, so a reset cannot move them. `sync_pulse` gives no pulse while `dst_rst` is asserted and has no source reset. In `sync_handshake` each side's reset reaches the other side through flops on that side's clock, both ports are shut while either side is in reset, and the destination takes the synchronized request as acknowledged while shut, so the toggles agree again before the ports open. This covers every instance: the ten pulses and three handshakes of `host_top`, the frame hand-over of `reg_engine`, the status of every `rx_lane` and the port B error log of every dual-clock `secded_tdp`.

**Lane status in reset.** `rx_lane` cleared its core-side status copies only with `core_rst` and loaded them only on a handshake transfer. The group reset reached them only as a transfer of zeros, which came only when the request toggle was at 1. The copies now take the lane FIFO's core-side flush (`core_rst` or the group reset through `rst_sync`) as their asynchronous reset, so they read zero from the start of the group reset until the first status after it.

## Tests

| Test | Commit 9cc67bf | After |
|---|---|---|
| `host_tb` (all checks, 13.4 ms simulated) | 17 failures in `read_only`, `eth_reset` and `phy` | PASS |
| `sync_tb` | 479 failures (488 with the old `src_rst` connected) | PASS |
| `rx_lane_tb` | 2 failures, the two resets met with the toggles at 0 | PASS |
| top-level `stop_status` | 3 failures | PASS, 29 s |
| top-level `full_load`, `hold_rx0`, `hold_rx1` | not rerun (passed at 07a4031) | PASS, 16, 30 and 30 s |

On the old design `host_tb` was run with the new port connections (`par_read_only`, `res_read_only`, `host_read_only`) taken out, since the old units do not have them. `sync_tb` leaves the old `sync_pulse`'s `src_rst` unconnected, so its first run shows only the destination-side pulse, and a second run with `src_rst` connected shows the source side too.

```
FAIL read_only: op 0: got cmd 02 status 00 addr 0110 data 00000055, expected 02 03 0110 00000055
FAIL eth_reset: disagreement counts 2 and 2 after the Ethernet resets, 1 and 1 before
eth_reset: RX_GOOD 32 37 41, REPLIES 29 34 38, ECC_DOUBLE 6 7 7
FAIL eth_reset: RX_GOOD moved by 5 and 4, expected 4 and 3
FAIL eth_reset: ECC_DOUBLE moved from 6 to 7 and 7 over Ethernet resets
FAIL eth_reset: log entry 81d00000 written over Ethernet resets
FAIL phy: no reply
FAIL phy: PHY still in reset 1049576 core clocks after it started
FAIL fast destination 982000: value 0000 taken after 0100, last accepted 0100
FAIL fast destination 1461000: round 0, reset of the source, after: 2 pulses seen, 1 sent
FAIL 351762000: reset 0: lane in reset shows locked 1, trained 1, tap 59, CRC errors 1
FAIL register request 'read 25.0 ...': address 0x0012 read 0xffffffff, expected 0xff00ff00
FAIL register request 'read 25.0 ...': address 0x0400 read 0x0000010f, expected 0x00000000
```

After the change:

```
eth_reset: RX_GOOD 32 36 39, REPLIES 29 33 36, ECC_DOUBLE 6 6 6
phy: reset from 681966000 to 11603934000 after the write, 1048576 core clocks
PASS host_tb
```

The `eth_reset` check first repairs the double error that the `spy` check plants in the input spy buffer, because the scrubber logs it again on every sweep and `ECC_DOUBLE` would move by itself. It then flips one bit in one copy of the receive MAC's and of the engine's state, so that the disagreement counts of units 14 and 15 stand at 1 and their toggles at 1 before the first reset.

## Other lists and size

The lists `host`, `common`, `unpack`, `lanectl`, `lanetb` and `toptb` were run whole on the changed sources, and every line passed, the new ones included. `sim/host/synth.sh` (host_top alone in `synth_ecp5`) gives:

| host_top | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|
| commit 9cc67bf | 6,584 | 179 | 3,780 |
| after | 6,803 | 194 | 3,864 |

`make synth` gives the same figures for its `host_top` part, 7,191 logic cells (LUT4 plus two per CCU2C), and 88,640 LUT4, 8,229 CCU2C and 58,121 flip-flops for the whole design. The growth of 219 LUT4 and 84 flip-flops was not broken down by unit. It comes from the PHY timer with its three copies, vote and compares, the read-only answer, and the added flops and gates of the seven handshakes in the host block (three in `host_top`, the frame hand-over, and the port B error logs of the frame buffer and both spy RAMs).

## CI cost

The `host_tb` line grows from about 35 s to about 4.5 minutes, nearly all of it the 10.9 ms PHY reset. The planted runs of the other checks leave out the two long checks. New lines: `plant-read-only` 5 s, `plant-eth-reset` 26 s, `plant-phy` 35 s (host), `sync` 7 s and `sync_planted` 1 s (common), `stop-status` 30 s (toptb).

## Not checked

- No top-level case writes `PHY_CONTROL`. At the top level the reset and its delay take about 25 minutes of simulation, and the harness does not model a PHY that passes nothing while `phy_reset_n` is low. The `phy_reset_n` logic of the top level is unchanged.
- The old design shows the lane fault only for a lane whose request toggle stands at 0 when the reset comes, so `stop_status` would pass on it for a seed where every lane of group 0 stood at 1. `rx_lane_tb` sets both values on purpose and is the test that decides.
- `make synth`, `make pins`, `make flow-lint` and the `netlist-top` check of the `tmr` list passed. The other lines of the `tmr` and `flow` lists, `make pack` among them, were not run.
- The abort toggle of the update lanes (`update_lane`, `lane_issue`) is cleared on each side when the lane link goes down. Whether a core-side clear can be seen as an abort before the lane sees the link down was not examined.
- Commands: `sh sim/common/run_tb.sh host_tb sim/host/host_tb.f`, `sh sim/common/run_tb.sh sync_tb sim/common/sync_tb.f`, `sh sim/common/run_tb.sh rx_lane_tb sim/rx/rx_lane_tb.f`, `make top-tb-case-stop_status`, `sh sim/host/synth.sh` and `make -j4 synth`, on the RTL of commit c6df0fe, unchanged since, with the testbenches of this record's commit and on a worktree of 9cc67bf.

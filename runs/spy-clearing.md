# Spy capture tag, spy regions and the ECC log

The input spy buffer told the present capture's entries from older ones by a 4-bit tag, which advanced at every change of `SPY_RUN` and restarted at 0 at a register-file reset, while the entries were never cleared. A track not delivered in the present capture left an older entry in place, and after 16 arms, or after a reset, that entry could carry the present tag. An arming now clears entries 0 to 143 of all four regions, group 0's indices on port A and group 1's on port B, in 288 core clocks, and the capture is armed only when that has ended. The tag runs 1 to 15 and never takes 0, so a cleared entry never carries the present tag. Host reads of the input buffer wait during the clearing. The clearing writes pass through the capture write registers, so the scrubber's skip and write-back rules cover them unchanged.

A region matched tracks and output packets by event number for as long as the capture stood, so the event of the same number 65,536 events later wrote its tracks into a full region under the present tag, beside entries it did not rewrite, and appended its packets. A region now takes only the opening that selected it, and a later opening of the same number closes it.

Clearing `ECC_DOUBLE` restarted the double-error log at entry 0 but left the entries' written flags set, so entries logged before the clear read like present ones. The flags are now cleared with the counter.

## Runs

Each testbench was written from the interface document without the mend and run once on the earlier files.

| Testbench | Before | After |
|---|---|---|
| `spy_tag_tb`, 26 captures, tracks 5 and 100 held back, a reset after the eighth of 24 | on spy.sv of 2d72b63: `FAIL spy_tag_tb: 57 of 109 checks failed`, among them `FAIL arm10_unwritten: region 1 track 5 carries the present tag 2` (the alias after the reset) and `FAIL arm03_unwritten: region 0 track 5 carries the present tag 5` | `PASS spy_tag_tb` (109 checks, armed after 289 clocks) |
| `spy_tb` with a third capture over the full-load one | on spy.sv of 2d72b63: `FAIL rearm: 0 tracks missing, 0 wrong, 544 stray entries` | `PASS spy_tb` |
| `spy_region_tb`, a recurrence of one event number in modes 1 and 0 | on spy.sv of 9764bf9: `FAIL mode1_recur_tracks: 18 faults`, `FAIL mode1_recur_output: 20 output words captured, expected 16`, `FAIL spy_region_tb: 4 of 13 checks failed` | `PASS spy_region_tb` (13 checks) |
| `ecc_log_tb`, three errors, a clear, one error | on ecc_monitor.sv of 2d72b63: `FAIL after_clear_entries1_2: entry 1 reads 81120456, expected 00000000`, `FAIL ecc_log_tb: 2 of 10 checks failed` | `PASS ecc_log_tb` (10 checks) |

The whole host list (tests/ci.d/host.txt, with the eth_reset and phy runs) passed on 9cfc8fa before the two new testbenches were added, and `host_tb` now waits for `SPY_STATUS` bit 3 after writing `SPY_RUN` (armed at the third poll).

## Size

`host_top` with the flow's part command (`read_slang --keep-hierarchy`, `synth_ecp5`), with the spy and the ECC monitor of each version:

| Sources | LUT4 | PFUMX | L6MUX21 | CCU2C | FF |
|---|---|---|---|---|---|
| 2d72b63 | 6,612 | 595 | 87 | 196 | 3,876 |
| 9cfc8fa with the spy of 2d72b63 (only the ECC log changed) | 6,939 | 732 | 194 | 198 | 3,876 |
| 9cfc8fa with the spy of 5b9c68a (clearing, no region change) | 6,677 | 600 | 68 | 205 | 3,887 |
| 9cfc8fa (752b350 has the same host sources) | 7,070 | 781 | 190 | 203 | 3,891 |

The one-line change of the ECC log alone moves the mapping by 327 LUT4, so differences of a few hundred LUT4 here are the mapper's variation between nearly equal sources rather than the cost of the logic. The clearing adds 11 flip-flops and the region change 4. `spy` alone, before and after the clearing: LUT4 2,224 and 2,074, DP16KD 12 and 12, so the input RAM still maps to block RAM.

## Not covered

No test changes `SPY_RUN` during the clearing or lands a scrub write-back in it. The recurrence in the testbench follows the first opening at once rather than 65,536 events later. A clear of `ECC_DOUBLE` in the clock of a new report is not tested. The host block's size in doc/interface.rst names runs/host-status.md and was not measured again.

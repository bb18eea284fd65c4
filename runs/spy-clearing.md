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

`spy` alone with the flow's part command, before (2d72b63) and after the clearing (5b9c68a): LUT4 2,224 and 2,074, CCU2C 34 and 43, flip-flops 930 and 941, DP16KD 12 and 12. The drop in LUT4 comes from a different wide-multiplexer mapping (PFUMX 379 to 264), not from a saving. The region change adds 4 flip-flops and four 16-bit compares, and was not synthesized alone.

## Not covered

No test changes `SPY_RUN` during the clearing or lands a scrub write-back in it. The recurrence in the testbench follows the first opening at once rather than 65,536 events later. A clear of `ECC_DOUBLE` in the clock of a new report is not tested. The host block's size in doc/interface.rst predates these changes.

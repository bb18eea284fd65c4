# Work of an aborted slot after the abort clock

When the scheduler aborts a slot in clock t, the binder turns every context bound to that slot into aborting in the same clock, and an OPEN taken in that clock is bound first and then aborted. Dispatch stopped offering the slot's work only from t + 2, because `cancel` rises at t + 1 and sets `killed` at the end of that clock. A request offered at t + 1 was therefore passed. An OPEN passed then bound a context that nothing aborted, and the next event in the slot had its OPEN of that vertex dropped as a bound pair, so its UPDATEs and CLOSE went to the old context, which was fitted from the old event's OPEN (its beam spot and event number). A probe in the seeding testbench counted every item offered at t + 1: one at the deadline line, 174 of 175 aborts of a paired load with 90 % of requests taken (170 of the issuing event, 4 of the tail).

Dispatch now takes `abort_valid` and `abort_slot` itself and sets `killed` for every tag of that slot at the end of the abort clock, and an event started in the abort clock takes its tag already killed. No item of the slot is offered from t + 1, and the path to `work_valid` is unchanged. The new path runs from the scheduler's abort search through a 3-bit compare into two flip-flops.

## Runs

The seeding testbench now has the binder behind the work port (`--lanes`) and plays four lanes of four contexts. `--open-sweep` repeats one 8-vertex event on slot 0 and puts the deadline abort of every second copy at offsets from 3 clocks before the first OPEN to 1 clock after the last. 12 aborts, 9 in the OPEN phase, 8 exactly one clock before an OPEN.

| Run | Before (dispatch of df3564b) | After (a9d8b78) |
|---|---|---|
| `seeding_tb --open-sweep --lowest-slot --spacing=1000` | `FAIL aborted: slot 0 vertex 0: OPEN of event 65525 written to lane 0 context 0 at clock 5461, after the abort at clock 5460`, `FAIL unbound: ... got no abort after the abort at clock 5460`, `FAIL reopen: slot 0 vertex 0: event 65526 left dispatch at clock 6603 with no OPEN written to a lane`, checks aborted 8, reopen 16, unbound 8 failed | `RESULT PASS` (aborted 2,034, unbound 88, reopen 209, sweep 30 passed) |
| same with `--plant=sweep` (aborts among the UPDATEs) | `FAIL sweep: no abort landed one clock before an OPEN` | same, caught by `sweep` |
| tests/ci.d/seeding.txt and lanectl.txt | 33 passed, 0 failed | 35 passed, 0 failed (with the two new lines) |
| top cases hold_lane_long, reset_lane, deadline, deadline_short | pass | pass |

In hold_lane_long the mean latency moved from 6.182 to 6.174 µs and in reset_lane from 6.351 to 6.325 µs, with equal word and packet counts. Those cases do not compare events within one period of a lane reset, which is why they passed before.

## Not covered

No synthesis or place and route was run for this change alone. A cancel without an abort (a slot freed or draining) still lets one item pass a clock later, which the binder does not act on. An abort in the clock in which an event of the same slot starts is covered by reading only. The C++ lanes take every abort at once, unlike the update lanes.

# Update-lane testbench

The testbench drives one `update_lane` through its ports and checks everything the lane returns against the model's fixed-point fit. It was written from the specification (core-to-lane requests and results, request protocol, issue grid) and from doc/lane.rst, and it treats the lane as a black box. Only the ports of `update_lane` are used.

Verilator builds the lane as a C++ model, and a C++ harness (`lane_tb`) plays the core side. The harness binds vertex fits to the four contexts, writes OPEN, UPDATE and CLOSE into the request port at up to one request per core clock, sends aborts, reads results and watches `obs_slot`, `obs_issue` and `obs_ctx` on the lane side. `core_clk` runs at 96 MHz and `lane_clk` at 75 MHz from separate clock sources, so every test crosses two unrelated clocks.

The fits come from the model. Its generator makes full-load events (144 tracks), its seeding and assignment give each vertex's tracks in offer order, `fixed::linearize` gives the UPDATE payloads and `fixed::open_state` the OPEN state from the beam-spot registers. The expected result of every update is computed beforehand with `fixed::update`, so each UPDATE_DONE is compared with the model's accept decision, χ² increment and state after the update, and each CLOSED with the final state.

## Running

| Target | Run |
|---|---|
| `make lane-tb-build` | Verilator build of `update_lane` with the harness and build/model/libvtxmodel.a |
| `make lane-tb-short` | every test once, 400 load updates, 40 aborts |
| `make lane-tb-test-NAME` | one test of the short run (CI) |
| `make lane-tb-plant-NAME` | one planted fault, see below (CI) |
| `make lane-tb` | short run and every planted fault |
| `make lane-tb-long` | every test with 25,000 load updates and 192 aborts, for seeds 7 to 10 (outside CI) |
| `make lane-tb-coverage` | line coverage of the lane's RTL from one run of every test (outside CI), annotated sources in build/lanetb/cov/annotated |

`lane_tb --test=NAME --seed=N --updates=N --aborts=N --cut=X --plant=NAME --verbose` runs one test by hand. It exits with 0 when every check passed, 1 when a check failed and 2 when the run could not be made (bad option, missing case file, model error). Every failure is printed as `FAIL checker: message`, and the run ends with a table of checks and failures per checker.

## Tests

| Test | Stimulus | Checked |
|---|---|---|
| `load` | fits of consecutive generated events on all four contexts, each context rebound as soon as its result is in and `ctx_empty` is high, the χ² cut cycling through 9.21, 4.61, 13.82 and 2.0 from event to event | every result bit for bit, per-context order, issue grid and priority in every slot |
| `reject` | as `load` with a cut of 2.0, on the model's events of 288 updates (every track offered to two vertices) | as `load`, and at least 25 % of updates rejected, each returning the lane's previous state |
| `spacing` | one 48-track fit alone, then two 48-track fits together | first issue within 20 lane clocks of the OPEN, 48 issues exactly 6 lane clocks apart, first issue to last issue + 6 = 288 lane clocks, every slot filled while both fits issue |
| `priority` | four fits bound at once, from tests/cases/lane/priority.txt | the winner of every slot against the priority rule |
| `abort` | three contexts under load, the fourth aborted in turn while in flight, with queued work, after CLOSE, idle, and with a generation it does not hold | ABORTED arrives with the abort's generation and zero fields, nothing of that generation follows it, the next fit on the context is exact, the other contexts stay exact, aborts landed 0 to 5 lane clocks after an issue |
| `abort-queued` | a 48-track fit aborted after its first issue, then two fits each bound as soon as the last ABORTED is read and aborted while their OPENs still wait behind the dropped words, then a last fit | nothing of the two aborted fits after their ABORTED, the last fit exact |
| `stale` | UPDATE, CLOSE and kind 3 of a closed generation, strays of the wrong generation and a repeated OPEN inside a fit, requests and OPEN of an aborted generation, the next generation's OPEN queued behind the last UPDATEs of an open fit, late requests of an aborted fit with the next OPEN right behind them | no result for any stray, every issued update of a replaced fit reports and nothing else of it does, the surrounding fits exact |
| `timeout` | a fit left without CLOSE, an OPEN alone, 8 aborts sent from 1,014 to 1,028 lane clocks after a fit's last issue, then two 48-track fits with results held for 2,500 lane clocks and 40 strays queued behind one of them | TIMED_OUT with the updates completed and the state reached, read 1,025 to 1,034 lane clocks after the last issue, TIMED_OUT followed by ABORTED when the abort meets it unread, no time-out while UPDATEs wait for a full result queue, `ctx_full` seen and obeyed |
| `reset-core` | `core_rst` alone for about 18 core clocks in mid-traffic, with requests on the port | no transfer at any edge with `core_rst` high, ready and valid low after the first such edge, no issue more than 5 lane clocks after it, `up` back after 5 core clocks and within 12 core clocks plus 6 lane clocks of release, the request in the first core clock after release refused and later run exactly, no result of a lost fit, previous generations (an aborted one too) reusable |
| `reset-lane` | `lane_rst` alone for about 22 lane clocks in mid-traffic, with requests on the port | `up` low within 1 lane clock plus 4 core clocks, no issue in reset or in the first lane clock after it, `up` back after 5 lane clocks and within 12 lane clocks plus 6 core clocks of release, the request in the first core clock after release refused and later run exactly, no result of a lost fit |
| `random` | each free context draws its next fit at random: plain, aborted at a random time, with strays, replaced by the next OPEN, or an idle abort, bound by either rule, with results held now and then | as `load` |
| `two-clock` | `load` with the lane clock period swinging by ±0.5 % over 40 µs, once with the result port always ready and once stalled 15 % of core clocks | as `load` (the priority check is skipped while results are stalled) |

The abort sweep can only aim an abort at the request port. The number reported is the distance in lane clocks between the context's last `obs_issue` and the core clock in which the abort was taken. The crossing to the lane adds a delay that the testbench cannot see, so covering 0 to 5 at the port covers every stage of the recursion only if that delay is fixed.

## Checkers and planted faults

Every checker has a planted fault that corrupts one expected value, one timing expectation or one stimulus. `sim/lane/expect_fail.sh` runs the planted case and the same run without the plant, and passes only when the named checker reports more failures with the plant.

| Checker | Rule | Plant |
|---|---|---|
| `update-accept`, `update-chi2`, `update-state` | UPDATE_DONE matches the model | flip one expected accept bit, χ² bit or state bit |
| `closed` | CLOSED carries the final state, the update count, zero accept and χ² | flip one bit of the first expected final state |
| `reject` | a rejected update returns the lane's previous state | flip one bit of the previous state |
| `order` | results of one context come in issue order with the right generation, slot and vtx, none after the final result | expect the next track's index once |
| `issue` | an issue belongs to a bound fit and an UPDATE already written | hide the write of one UPDATE |
| `spacing` | at least 6 lane clocks between issues of a context, exactly 6 in the spacing test | expect 7 |
| `grid` | issues only in slots, slots 3 lane clocks apart | expect 4 |
| `priority` | in every slot the issued context beats every context sure to be eligible, and no slot is left idle while one is | compare event numbers newest first |
| `abort` | see the abort test | send the abort with another generation than the one expected |
| `stale` | strays leave nothing bound, a fit behind late requests of an aborted fit closes | leave out the CLOSE of that fit |
| `timeout` | see the timeout test | expect at least 1,100 lane clocks |
| `reset`, `reset-edge` | see the reset tests | expect the request in the first core clock after release to be taken, and count the edge before the reset as a reset edge |
| `ports` | `req_ready` is `up` and not `ctx_full[req.ctx]`, `abort_ready` is `up` and no abort of that context waiting, `res_valid` low while `up` is low, no `result_resync` or `queue_resync` outside a reset | invert one expected `req_ready` |
| `ecc` | `err_double` never rises and no result carries `ecc` | expect one `err_double` |
| `load`, `progress` | the planned number of updates was checked, every fit ends | expect 1,000 more updates, allow 50 core clocks to drain |

The priority reference lives in priority.hpp and follows the specification's rule on its own. A context counts as sure to be eligible in a slot when its OPEN and next UPDATE were written long enough before (12 lane clocks plus 3 core clocks from doc/lane.rst, and 12 lane clocks more for a first issue), it has nothing in flight, nothing ahead of that UPDATE is waiting to be dropped, and at most 8 results are outstanding. Contexts that cannot be ruled in or out are left out of the comparison, and each run prints how many slots had a real choice.

## Not checked

- Upsets in the request RAM or in the result queue, and the scrubber's correction. The scrubber runs in every test, and its sweeps are only counted.
- The lane array and the lane binder.
- The exact clock at which an abort reaches the lane, and so whether an update in flight at that moment is discarded. Only updates that returned before the abort was taken at the port are required to report.
- Where the specification and doc/lane.rst leave a time open, the testbench allows a margin or makes no claim. The result path is allowed 6 lane clocks from writing to `res` (2 to 3 were measured), and the drop rate of stale requests is only reported.

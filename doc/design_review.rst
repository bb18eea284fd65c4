Design review
=============

The plan was read against the requirements before design work by reviews that had no part in it, each working concrete cases through it. Every fault below was shown by a failing case. A second reading of the plan added rows 11 to 14. A row stays open until the test or run named beside it exists and passes. Where only a unit-level test covers a finding, the status says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - A lane issuing every 3 clocks with an 8-clock recursion lets a vertex issue only every 9 to 12 clocks, so a 48-track vertex takes 5.75 to 7.68 µs and results left after 10 µs unflagged.
     - serious
     - The recursion closes in 6 lane clocks by applying 1/det last and testing χ² as rᵀ·adj(R)·r against cut·det. Issue priority is oldest event, then largest remaining vertex.
     - Lane testbench (48-track vertex in 288 lane clocks, bit-exact). Lane out-of-context timing. Schedule model at full load and 288 updates.
     - open: the lane testbench shows 288 lane clocks and bit-exact results (runs/lane-tb.md) and the schedule model no time-out at full load (runs/schedule-latency.md), but the datapath routes at 49.3 to 50.7 MHz against 75 MHz out of context (runs/lane-ooc.md). The whole-design long run at full load times out none of 300 events, worst latency 7.92 µs (runs/top-tb.md).
   * - 2
     - With an 8.8 µs abort a fit ending at 8.75 µs left at 10.35 µs, and a flagged trailer in completion order could wait behind 148 words of the next event.
     - serious
     - Deadline applied at the output 9.0 µs after the last input word at the pins. Unsent packets are dropped and the flagged trailer goes next, behind at most one packet. Oldest event first.
     - Schedule model latency maximum. Top-level case forcing an event past its deadline.
     - closed: the schedule model's worst latency is 7.29 µs at full load, and the top-level deadline case passes at the pins (tests/ci.d/toptb.txt).
   * - 3
     - A frame-level CRC held all 144 tracks until the frame ended, and an event of vertices (48, 48, 48, 36, 36, 36, 24, 12) left at 10.04 µs.
     - serious
     - Each track and each frame header carry their own CRC-8, and a track is committed as soon as it passes. At most 9 tracks per lane.
     - Receiver unit test with a corrupted track. Top-level run measuring last word to last track stored.
     - closed in part: the rx_lane test and the top-level corrupted-track case pass. The top-level measurement from the last input word to the last track stored is not made.
   * - 4
     - A missing-group window measured between frame commits marked group 0 missing at 1.71 µs when it carried 9 tracks per lane against 2 on group 1.
     - serious
     - The window runs between the groups' start-of-frame symbols. A group that started but did not finish within the longest frame time is marked incomplete.
     - Top-level cases with unbalanced groups and group skews of 0.4 and 0.6 µs.
     - closed: the builder testbench and the top-level unbalanced and skew cases pass (runs/builder-tb.md, runs/top-tb.md).
   * - 5
     - A track nearest seed A, rejected by A and accepted by B, was used but never reported.
     - serious
     - Every used track is reported exactly once, with the nearest-seed vertex that accepted it, in a deferred packet if that vertex is undecided when the packet leaves.
     - Model test with two close seeds. Top-level case of the same.
     - closed at unit level: the model test and the formatter's two-seed test pass. No top-level case forces it.
   * - 6
     - One block exponent per vertex cannot hold C from the beam spot (C_zz/C_xx ≈ 2\ :sup:`23`), so x and y never move.
     - serious
     - C = D·Ĉ·D with separate power-of-two scales for the transverse pair and for z.
     - Range study, then the resolution and pull run.
     - closed: fixed-point resolution within 0.2 % of double, pull widths 1.02 to 1.04 on vertices at least 90 % pure (runs/model-fit.md). The z pull on every matched vertex (1.23) is listed as a known issue.
   * - 7
     - Group 1 lags group 0, so after a clock return group 0 has opened every number first and the rule "first number not yet opened" never lets group 1 rejoin.
     - serious
     - The rejoin number is two past the newest opened, compared modulo 2\ :sup:`16`. Earlier fragments are discarded.
     - Murphi model of the merge. Top-level case stopping group 1's clock mid-frame near and across the number wrap.
     - closed: make model, the builder testbench's loss case across the wrap and the top-level group-stop case pass.
   * - 8
     - A context freed at the deadline was bound to a later event and a stale update wrote the old event's state over it. A core reset alone left contexts with nobody to abort them.
     - serious
     - Requests and results carry the event slot and a context generation. Aborted contexts drain before reuse, stale results are discarded, and the lane times out its own contexts.
     - Lane testbench aborting at every recursion stage. Top-level core reset in mid-traffic.
     - closed: the lane testbench's abort at every stage and the top-level core-reset cases pass. The top-level lane-reset cases (``reset_lane``, ``hold_lane``) pass as well (runs/top-tb.md, tests/ci.d/toptb.txt).
   * - 9
     - A χ² cut written mid-traffic switched part-way through a vertex at a time set by the crossing, and a lane reset returned its copy to the default.
     - moderate
     - Fit and seeding parameters are captured when an event opens and travel with its work. The lane holds no configuration.
     - Top-level case writing the cut in mid-traffic. Lane reset test.
     - closed: the commit test, the lane-reset test and the top-level parameter-change case pass.
   * - 10
     - A scrub write-back restored a stale word over a track the group side had just written, and a FIFO behind a dead clock went unswept.
     - moderate
     - Dual-clock RAMs are scrubbed from the core-side port. A write-back goes only where no other port can touch the word, which in a FIFO means committed words not yet read.
     - Upset test injecting single-bit errors into FIFO words in traffic and during a group outage.
     - unit level: the FIFO test with stored upsets in traffic and a stalled FIFO passes (tests/ci.d/common.txt). No sweep time per RAM is reported.
   * - 11
     - Both groups lose their clocks for 150 ms. No event opens, so the newest opened number stays at n while the track finders advance 46,875 events. The rejoin number n + 2 then compares as later than every incoming number, and the builder discards fragments for 59.7 ms.
     - serious
     - When no other group is active, the rejoin number is taken from the returning group's first valid header.
     - Murphi model with the fix removed finds the fault. Builder testbench case with a number jump above 32,768.
     - closed at unit level: make model finds the fault with the fix removed, and the builder testbench rejoins after a 46,875-event jump with the sequence-break flag set. No top-level case stops both groups.
   * - 12
     - One flip of the last flop of a shared reset synchronizer resets all three copies of the scheduler and register file together. The voters see agreement, open events are lost and the beam spot and cuts return to their defaults.
     - serious
     - Reset synchronizers are triplicated, each control copy has its own reset branch, and untriplicated logic takes the voted reset. Their flops are included in upset injection and in the netlist and placement checks.
     - Upset injection into each reset synchronizer flop. Netlist check of three copies.
     - open: the reset upset tests (runs/tmr-reset.md) pass for the synchronizer chains. Of the weaknesses they found, the full reset that missed the input groups is fixed, and two stay listed as misses.
   * - 13
     - A trailer carrying 96 deferred entries is 76 words (1.36 µs). Started at 8.95 µs it cannot be cut by the deadline and ends near 10.4 µs, and an event timing out behind it waits too.
     - serious
     - Deferred entries leave in deferred packets of at most 38 words, one per vertex, and the trailer is always two words. The worst event grows from 148 to 170 words (3.04 µs).
     - Model test of the packet sizes. Schedule model with deferred packets.
     - closed: deferred packets of at most 38 words pass the formatter's tests, and the schedule model includes them.
   * - 14
     - The beam spot takes several register writes. An event that opens between the writes of x and y starts from the new x and the old y, 13σ off, and a mixed covariance need not be positive definite.
     - moderate
     - Fit and seeding parameters are written to a staging set, and a commit register makes the whole set active between event openings.
     - Register-file test committing during full traffic.
     - closed: 4,000 openings under random commits see no mixed set (tests/ci.d/unpack.txt), and the top-level parameter-change case passes.

# archerfish-vtx

archerfish-vtx is a vertex-fitting image for a collider experiment's hardware track trigger, built for an LFE5U-85F (grade 7, CABGA554) with the open ECP5 flow. Tracks arrive on 16 LVDS lanes every 3.2 µs. The image seeds up to eight vertices from a z0 histogram, runs Kalman updates of each vertex on four lanes at 75 MHz, smooths the used tracks' momenta and sends the results out on 8 LVDS lanes within 10 µs. Control is triplicated, every block RAM carries SECDED ECC, and an RGMII port carries register access and spy-buffer readout.

The design is described in [doc/specification.rst](doc/specification.rst), which lists the unit documents. The review of the plan, with the test or run that covers each finding, is in [doc/design_review.rst](doc/design_review.rst). Registers and the host protocol are in [doc/interface.rst](doc/interface.rst), pins in [doc/pins.rst](doc/pins.rst) and clocks, resets and crossings in [doc/clocks.rst](doc/clocks.rst).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the image: `top`, `io` (clock and I/O cells), `rx`, `core`, `lane`, `tx`, `host`, `common` (SECDED RAM, FIFOs, synchronizers, CRC, 8b/10b, voters), `pkg` |
| `model/` | C++17 reference model: event generator, seeding, double and bit-exact fixed-point fit, smoother, packet formatter, range and fit studies, cycle-level schedule |
| `sim/` | testbenches (Verilator and Icarus) and behavioural models of the ECP5 primitives (`sim/prims`) |
| `formal/` | Murphi models of the event builder's ordering protocol |
| `syn/`, `pnr/`, `mk/` | synthesis scripts, constraints and pin generator, make fragments |
| `tests/` | CI test lists (`tests/ci.d`), known misses, inputs written here (`tests/cases`) |
| `runs/` | records of the runs that decided something, with the tools' figures |

## Building and testing

The tools are Yosys 0.69 (with read_slang), nextpnr-ecp5 0.11, ecppack, Verilator 5.046 and Icarus Verilog 13, with g++ and Python 3. rumur (Debian package) is needed only for `make model`.

Test command (CI runs it from a clean clone through `.ci/run`):

```
make ci
```

It runs every line of `tests/ci.d/*.txt` and ends with a line `N passed, N failed`. The `prepare` list builds the shared model library first, and the other lists then run side by side, the triplication and planted-fault lists after the flow list whose netlist they read. Tests listed in `tests/known_misses.txt` still run and are reported apart as misses. A listed test counts as a miss only when its FAIL lines are exactly those in `tests/cases/misses/LIST/NAME.txt`, so a listed miss that passes, or fails in any other way, fails the run.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model-range`, `make model-fit` | range study (2,000 events) and fit study (10,000 events) |
| `make model` | the Murphi model checks of the event builder (needs rumur) |
| `make lane-tb-long` | long run of the update-lane testbench |
| `make ooc-lane-math` | out-of-context place and route of the lane datapath |
| `make synth`, `make pack`, `make pins` | whole-design synthesis, packing and pin check (also in CI) |
| `make pnr`, `make pnr-seeds` | full place and route on the committed seed, or four seeds side by side |
| `make pnr-partial PARTIAL_EMPTY="update_lane"` | place and route with the named parts left as empty cells, a diagnostic while the design does not fit |
| `make ooc-lane`, `make lane-math-size` | out-of-context place and route of a whole update lane, and the datapath's size with the hierarchy kept |
| `make top-tb-long` | long runs of the top-level testbench, 300 full-load events and 150 paired-load events of 288 updates each, side by side |
| `make -k release` | every full-size run above, from committed files |

## Status

The figures below come from the run records in `runs/`, each of which names its command and sources. This README was last brought up to date at commit 752b350. Its figures hold for the sources of that commit unless the record it cites names another.

### Met

| Target | Figure | Record |
|---|---|---|
| Fixed-point vertex resolution within 5 % of double precision | −0.08 %, +0.12 %, −0.06 % in x, y, z at full load (10,000 events) | runs/lane-ooc.md |
| Pull widths 0.9 to 1.1 (vertices at least 90 % pure, see doc/model.rst) | 1.017, 1.019, 1.041 at full load | runs/lane-ooc.md |
| Time-outs at most 0.5 % of events at full load, results within 10 µs | At the pins (commit 752b350): 0 of 300 full-load events in the long run, worst latency 7.49 µs, and 0 of 150 paired-load events of 288 updates every 3.2 µs, worst 8.41 µs (0 of 14 in the CI case `paired_load`). In the schedule model: 0 of 9,984 generated full-load and 0 of 9,984 generated 288-update events, worst 7.30 and 9.42 µs | runs/top-tb.md, runs/store-arbitration.md |
| Lane matches the model bit for bit | 0 failures on the long lane run (seeds 7 to 10) and in every lane list of CI, with the present datapath | runs/lane-ooc.md, runs/lane-tb.md |
| A 48-track vertex issues every 6 lane clocks | 288 lane clocks from first issue to last return | runs/lane-tb.md |
| Every used track reported exactly once | 1,152,145 used, 1,152,145 reported (model); formatter two-seed test; at the pins a second-seed track that its overflowing nearest vertex was never offered, over 16 reuses of one slot and across a core hold | runs/model-fit.md, tests/ci.d/output.txt, runs/nearest-bound.md |
| Event builder protocol model-checked | three rumur runs under 3 minutes each, five planted faults found | doc/event_builder.rst |
| Every port has its pin and I/O standard | pin check passes, and fails on a planted bad LPF | doc/pins.rst |
| Multipliers under 140 | 129 in the synthesized design | runs/pnr-size.md |
| Self-checking top-level testbench against the model | 27 of 27 board cases pass at the pins, bit for bit, with lane skew and drifting clocks | runs/top-tb.md, tests/ci.d/toptb.txt |
| An event that cannot finish leaves flagged as timed out | every opened event leaves one trailer, flagged when aborted by its deadline in seeding, a 4 µs lane hold or the arrive time-out, and counter 4 equals the flagged trailers (five top-level cases) | runs/event-abort.md |
| Packet words back to back, K28.5 only between packets | 0 idle words inside packets in every top-level case and in both long runs | runs/output-packets.md, runs/top-tb.md |
| Receiver eye training over any data-to-clock phase | 101 of 101 phases lock within 33.9 µs | runs/rx-lock.md |
| CI within 20 minutes | 12.3 minutes from a clean clone of commit 752b350 with an empty HOME, the test lists run side by side (296 passed, 0 failed, 5 known misses) | this README |

### Known issues

Each item is open, with its reason. Tests that fail for these reasons run in CI and are listed in `tests/known_misses.txt`.

- **The design does not fit the device, so it has not been placed and routed whole.** It packs to 119,241 logic cells on 83,640 sites (143 %) at commit 752b350 (runs/pnr-size.md, 118,725 at 4afd75b and 118,486 at 5823d38), from 149,854 at the first packing, and `make pack` fails. In the flow's synthesis of 5823d38 (LUT4 plus two per CCU2C) the four update lanes take 49,734 against the requirements' 17,600, the seeding block 17,511 against 3,000, the 16 receivers 15,627 against 10,400, the host 7,004 against 4,500, and the formatter, output link and smoothers 6,443 against 8,000. A fit with room for the placer (about 85 %) needs about 48,000 fewer logic cells, which calls for a leaner lane datapath and queue and a different RAM and ECC plan for the seeding block, not further cuts of the same designs.
- **The 288-update load has a small margin.** The paired load of 288 updates every 3.2 µs times out none of 150 events at the pins, worst 8.41 µs at commit 752b350 (runs/top-tb.md), with one seed run. In the schedule model 1.01 % of the synthetic 288-update events still time out with the binder as specified (0 with the plain sum), and 0.69 % of the generated ones when group 1 starts 0.3 µs late, because the model's two smoothers can want one store copy in the same clock (doc/schedule.rst, runs/store-arbitration.md).
- **A trailer queued at the deadline can leave up to about 0.94 µs after it**, by 9.94 µs, within the 10 µs limit but with 0.06 µs to spare, because a packet starts behind up to five words still in the link FIFO (doc/specification.rst, Output link). The top-level testbench holds trailers to 0.85 µs after the deadline, tighter than that bound. Under sustained overload a timed-out trailer could leave after the 10 µs limit in earlier commits (10.087 µs in the reset case, up to 10.56 µs in an older long run, runs/top-tb.md), and no present run has shown it.
- **The lane recursion does not close in 6 clocks at 75 MHz.** The datapath routes at 49.3 to 50.7 MHz out of context after the arithmetic was reworked (runs/lane-ooc.md), and the whole lane at about 28 MHz, limited in the lane control. Nine of 20 faults planted in the datapath's overflow checks are not caught by its testbench. A 9-clock recursion would take a 48-track vertex to 5.76 µs and miss the 10 µs limit.
- **No clock meets its target.** In a place and route of the design without the update lanes (commit c942a16, one of three seeds routed), `core_clk` reaches 22.8 MHz against 96, set by the seeding block's dispatch into the track store, the receivers 115 and 92 MHz against 140, the output link 130 against 140, and the Ethernet clocks 87 and 103 against 125, with no hold violation (runs/pnr-size.md). Out of context: the seeding block 22 to 23 MHz against 96 (dispatch counters to the track store's bank address, runs/seeding-size.md), the lane binder 35 MHz, the event builder about 71 MHz, the parameter registers 83 to 88 MHz, the SECDED read path 65 to 87 MHz, the host 86 to 92 MHz on `eth_tx_clk` against 125, while the receiver lane (164.7 to 190.8 MHz on `rx_clk` over 12 seeds, a third of margin on 4 of them, because the eye training's enable now maps to six LUT levels, runs/rx-fifo-rate.md), the smoother (102 to 108 MHz) and the output link (162 to 168 MHz, runs/output-packets.md) meet theirs alone. The receiver lane's `core_clk` side reaches 102.7 to 110.9 MHz, short of a third of margin on 96 MHz.
- **The z pull width on every matched vertex is 1.23 at full load**, outside 0.9 to 1.1, from vertices that absorb tracks of an unresolved neighbour (runs/model-fit.md). The target is met on vertices at least 90 % pure, which is the measure doc/model.rst defines.
- **The multiplier estimate of the requirements cannot carry the load.** 64 multipliers give 53 multiplier-cycles per update at 288 updates per event, against 76 products per update. The lanes use 26 each, 104 in all (doc/numerics.rst). The external load is kept.
- **Block RAMs exceed the estimate**: 139 against 128 (device 208), mostly the lane queues (13 per lane) and the seeding block (36, of which 10 are the track store's smoother copies).
- **Distributed RAM carries no ECC.** 1,096 TRELLIS_DPR16X4 (commit 752b350) hold lane queue heads and context states, the seeding block's chain heads and dispatch windows, the reporting rule's counts and nearest-seed bounds, the output link FIFO, the host's counters and error log, and parameter read-back copies. An upset there spoils one event's data or one count, and the requirement that single-bit errors in every RAM word leave the results unchanged is not met for them. The output link's words cross from the core to the tx clock through an asynchronous read of such a RAM, which nextpnr does not time.
- **Triplication is partial.** Reset synchronizers, reset control, the host register file and the MAC and engine state have three copies, checked in the netlist. The event scheduler, lane binder, issue selectors and link state machines are single copies written for triplication. No placement regions constrain the copies, and no routed check exists. The reset upset tests (runs/tmr-reset.md) found two weaknesses still listed: a register-file reset copy released early by one upset before the core PLL locks, and single-copy edge-clock start sequencers, whose flops the reset copies of both input groups and of the output groups share in the netlist (`tmr/netlist-rx-io`, `tmr/netlist-tx-io`). The parameter registers' read-back copies sit outside their state and would need a vote in a triplicated version.
- **Upset injection into every triplicated register and every RAM word of the whole design has not been run.** The SECDED cells, FIFOs and reset synchronizers are tested alone.
- **Not yet run or built:** line coverage, the gate-level smoke test, the Icarus four-state run (Icarus does not compile the receiver files), the bitstream of the whole design, timing budgets of the external interfaces, routed bounds of the core-to-lane crossings, the summed pT² field of the vertex record, a top-level test of the spy buffers, a top-level case that writes `PHY_CONTROL` (its 10.9 ms PHY reset is checked in the host testbench only, runs/host-status.md), and a top-level event opened within 37 clocks of a core reset (seeding testbench only).
- The rejoin after both groups were lost is tested at unit level only (runs/builder-tb.md). No top-level case stops both groups, and none forces a track to be reported by its second seed.
- The seeding testbench reaches the second-seed strict compare in one event of 200 only, and the new histogram read path is slower alone (49 MHz, runs/seeding-size.md). Dispatch now takes the next event while the last requests of one drain, and a cancel of an event in that state is not exercised by any test (runs/top-tb.md). A cancel without an abort still lets one queued request of the slot pass in the clock after it, which the binder does not act on (runs/abort-binding.md).
- ABC's own closing equivalence check is switched off in synthesis (runs/pnr-main-path.md), and no equivalence check replaces it. Sizes measured with the hierarchy kept differed from the flow's flattened synthesis by up to a third, so unit figures in the older records are not comparable with runs/pnr-size.md.
- The CRC-32 cell of rtl/common is no longer used by the image (the formatter computes its CRC itself) and is kept with its cell test.
- Packing does not find every illegal edge-clock or divider placement, which would show only in place and route (runs/known-misses.md). `scripts/run_ci.py` sets no time limit on a test, so a test that hangs holds the CI run until it is stopped. The FAIL lines listed for a known miss name netlist flops, so a change to the reset control or the I/O start sequencers needs those lists regenerated.
- After a core reset the seeding block clears every slot's histogram and z0 table (2.3 µs for all six), and an event given a slot still being cleared takes no tracks and leaves flagged timed out (doc/seeding.rst).
- After an uncorrectable error in a lane's request queue the lane drops that update and the fit can still close. The dropped track lies below its vertex's nearest-seed bound, so its acceptance entry, which may be left from an earlier event of the slot, decides whether its second seed reports it. That event's trailer carries the ECC flag (bit 9). No run plants such an error (runs/nearest-bound.md).
- The scrubbers, and the input spy buffer until its first arming, rely on the zeros that configuration loads into the block RAMs (doc/cells.rst). The resolution table and the lane queue allow a scrub write-back while port B reads, against the scrubber rule of doc/cells.rst, which matters only after an upset. Reads of the resolution table are not held off while it loads after a reset. Some upsets of a lane-queue read pointer are not caught by its range check.
- An MDIO write can power down or isolate the PHY through its own control register, which ends register access until reconfiguration. At power-up and in an Ethernet reset the PHY is held in reset only about as long as the Ethernet domain (about 2.7 µs), shorter than many PHYs need. The MAC address registers must hold an individual address, and the design does not check this.
- The event builder's drop flags reach no host counter. Packets already in the output link's FIFO when the transmit domain resets are lost without a `tx_drop` count. `SPY_STATUS` bit 4 (input overrun) can no longer be set. The input spy RAM maps to block RAM only because its scrubber never reads an entry while port B writes it, and no CI check counts the spy's block RAMs.
- The handshake crossings carry each side's reset to the other through flops, and a source reset that asserts exactly at the edge where it offers a value could hand over a partly updated value. The host's disagreement flags are combinational and can glitch, and be counted once, as the three copies' resets assert.
- A reset of one side of a clock crossing makes no phantom event on the other side's ports (runs/crossing-resets.md), but for the abort toggles between the core and the update lanes this holds only while the core's clear reaches the lane within 5 lane clocks of the link acknowledge. Those crossings have not been placed, so no routed bound confirms it, and no test can show the skew in simulation.

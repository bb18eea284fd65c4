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

It runs every line of `tests/ci.d/*.txt` and ends with a line `N passed, N failed`. Tests listed in `tests/known_misses.txt` still run and are reported apart as misses, and a listed miss that passes fails the run.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model-range`, `make model-fit` | range study (2,000 events) and fit study (10,000 events) |
| `make model` | the Murphi model checks of the event builder (needs rumur) |
| `make lane-tb-long` | long run of the update-lane testbench |
| `make ooc-lane-math` | out-of-context place and route of the lane datapath |
| `make synth`, `make pack`, `make pins` | whole-design synthesis, packing and pin check (also in CI) |
| `make pnr`, `make pnr-seeds` | full place and route on the committed seed, or four seeds side by side |
| `make top-tb-long` | long run of the top-level testbench |
| `make -k release` | every full-size run above, from committed files |

## Status

The figures below come from the run records in `runs/`, each of which names its command and sources. This README was last brought up to date at the commit that changed it, and its figures hold for the sources of that commit unless a record says otherwise.

### Met

| Target | Figure | Record |
|---|---|---|
| Fixed-point vertex resolution within 5 % of double precision | −0.03 %, +0.20 %, −0.03 % in x, y, z at full load (10,000 events) | runs/model-fit.md |
| Pull widths 0.9 to 1.1 (vertices at least 90 % pure, see doc/model.rst) | 1.017, 1.019, 1.041 at full load | runs/model-fit.md |
| Time-outs at most 0.5 % of events at full load | 0 of 9,984 events, worst latency 7.29 µs, in the schedule model | runs/schedule-latency.md |
| Lane matches the model bit for bit | 264,000 UPDATE_DONE and 12,000 CLOSED compared, no mismatch | runs/lane-tb.md |
| A 48-track vertex issues every 6 lane clocks | 288 lane clocks from first issue to last return | runs/lane-tb.md |
| Every used track reported exactly once | 1,152,145 used, 1,152,145 reported (model); formatter two-seed test | runs/model-fit.md, tests/ci.d/output.txt |
| Event builder protocol model-checked | three rumur runs under 3 minutes each, five planted faults found | doc/event_builder.rst |
| Every port has its pin and I/O standard | pin check passes, and fails on a planted bad LPF | doc/pins.rst |
| Multipliers under 140 | 120 in the synthesized design | runs/pnr-main-path.md |
| Self-checking top-level testbench against the model | 17 of 18 board cases pass at the pins, bit for bit, with lane skew and drifting clocks (full-load latency 8.06 to 8.71 µs) | runs/top-tb.md |
| Receiver eye training over any data-to-clock phase | 101 of 101 phases lock within 34.5 µs | runs/rx-lock.md |

### Known issues

Each item is open, with its reason. Tests that fail for these reasons run in CI and are listed in `tests/known_misses.txt`.

- **The design does not fit the device.** It packs to about 175,500 logic cells on 83,640 sites (runs/pnr-main-path.md), so no place and route of the whole design has been made and `make pack` fails. The update lanes take about 85,500 LUT-equivalents against the requirements' 17,600 (each lane datapath about 12,700, of which about 6,300 LUT4 are shifters), the seeding block 19,600 LUT4 after one reduction (runs/seeding-size.md) against 3,000, the host 9,800 against 4,500, and the smoothers 8,500 against 4,000. The receivers were halved to 961 LUT4 per lane (runs/rx-lane-ooc.md). A reduction of the lane control to 4,478 LUT4 was withdrawn because its long testbench run broke the issue priority (runs/lane-size.md).
- **The lane recursion does not close in 6 clocks at 75 MHz.** The datapath routes at 38 to 40 MHz out of context, because each stage carries about 20 ns of alignment shifts, sums and rounding after its multiplier and routing along the multiplier row takes most of the rest (runs/lane-ooc.md). A faster datapath needs a change of the arithmetic and so of the model. Three of five faults planted in the datapath's overflow checks are not caught by its testbench. A 9-clock recursion would take a 48-track vertex to 5.76 µs and miss the 10 µs limit.
- **Every clock misses in the partial place and route** (lanes and seeding block left empty, two of four seeds routed): receivers 66 to 68 MHz against 140, tx 57 to 59 against 140, core 34 against 96, Ethernet 65 and 95 to 108 against 125 (runs/pnr-main-path.md). Out of context the receiver lane reaches 106 to 116 MHz, the SECDED read path 66 to 86 MHz against 96 (runs/secded-timing.md), and the event builder 71.9 MHz against 96 (doc/event_builder.rst).
- **One of 18 top-level board cases fails** (runs/top-tb.md). A 7.4 µs lane-domain reset leaves a backlog that the lanes, at about 90 % load, never clear, so later events time out.
- **The z pull width on every matched vertex is 1.23 at full load**, outside 0.9 to 1.1, from vertices that absorb tracks of an unresolved neighbour (runs/model-fit.md). The target is met on vertices at least 90 % pure, which is the measure doc/model.rst defines.
- **The multiplier estimate of the requirements cannot carry the load.** 64 multipliers give 53 multiplier-cycles per update at 288 updates per event, against 76 products per update. The lanes use 26 each, 104 in all (doc/numerics.rst). The external load is kept.
- **Block RAMs exceed the estimate**: 143 against 128 (device 208), mostly the lane queues (13 per lane) and the seeding block (30).
- **Triplication is partial.** Reset synchronizers, reset control, the host register file and the MAC and engine state have three copies, checked in the netlist. The event scheduler, lane binder, issue selectors and link state machines are single copies written for triplication. No placement regions constrain the copies, and no routed check exists. The reset upset tests (runs/tmr-reset.md) found a full reset that did not reset the input groups, now fixed, and two weaknesses still listed: a register-file reset copy released early by one upset before the core PLL locks, and single-copy edge-clock start sequencers.
- **Upset injection into every triplicated register and every RAM word of the whole design has not been run.** The SECDED cells, FIFOs and reset synchronizers are tested alone.
- **Not yet run or built:** line coverage, the gate-level smoke test, the Icarus four-state run, the bitstream of the whole design, timing budgets of the external interfaces, routed bounds of the core-to-lane crossings, the summed pT² field of the vertex record, and a top-level test of the spy buffers.
- The rejoin after both groups were lost is tested at unit level only (runs/builder-tb.md). No top-level case stops both groups, and none forces a track to be reported by its second seed.
- A Verilator race in the lane smoke test's back-pressure check makes that check pass by the timing of its clocks, not by construction (sim/lanectl_smoke).
- ABC's own closing equivalence check is switched off in synthesis (runs/pnr-main-path.md), and no equivalence check replaces it.
- CI takes about 30 minutes from a clean clone (243 passed, 0 failed, 5 known misses in the last run), against an aim of 20. Whole-design synthesis (about 6 minutes), the top-level board cases (about 7) and the receiver phase sweep (about 3.5) take most of it.

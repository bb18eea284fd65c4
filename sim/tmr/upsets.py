#!/usr/bin/env python3
"""Flip every flop of the reset generation in every phase of the reset release."""
import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RTL = [
    "rtl/common/rst_sync.sv",
    "rtl/common/tmr_vote.sv",
    "rtl/common/tmr_reset_sync.sv",
    "rtl/io/eclk_start.sv",
    "rtl/io/reset_copy.sv",
    "rtl/io/reset_ctrl.sv",
]
HARNESS = ["sim/tmr/reset_harness.sv", "sim/tmr/reset_tb.sv"]
# Numbering of the upset hooks in reset_harness
UNITS = ["resets", "tx_start", "rx_start", "core_reset", "regs_reset", "lane_reset",
         "eth_tx_reset", "eth_rx_reset", "tx_reset", "rx_reset"]
SYNCS = UNITS[3:]
STARTS = UNITS[1:3]
COPY_REGISTERS = ["power_count", "full_sync", "hold", "regs", "gen_pll[0].lock_sync",
                  "gen_pll[1].lock_sync", "gen_pll[2].lock_sync", "gen_pll[0].steady",
                  "gen_pll[1].steady", "gen_pll[2].steady"]
START_REGISTERS = ["count", "state", "hold_sync", "divider_reset", "eclk_stop", "ready"]

# Reference cycles of 25 ns and the slowest domain clock of 13.33 ns
REF_NS = 25.0
DOMAIN_NS = 13.333
STAGES = 2


def recovery_bound(lock_cycles):
    """Longest time a copy may differ after one upset. An upset counter can run once around
    before it releases, which takes 32 cycles for the 5-bit power-on count and the whole width
    of the lock filter after it. Then come 4 cycles of lock synchronizer and hold register, and
    the domain chain."""
    filter_wrap = 1 << lock_cycles.bit_length()
    return (32 + filter_wrap + 4) * REF_NS + (STAGES + 1) * DOMAIN_NS


# PLL behind each branch row of the harness (tx, core, lane), None for the rx group
ROW_PLL = [0, 1, 2, 1, 1, 1, 2, 2, 2, 0, None]
ROW_NAMES = ["tx_pll_hold", "core_pll_hold", "lane_pll_hold", "regs_hold", "core_rst_copy",
             "regs_rst_copy", "lane_rst_copy", "eth_tx_rst_copy", "eth_rx_rst_copy", "tx_rst_copy",
             "rx_rst_copy"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    return result.returncode


def flop_table(build, lock_cycles, unhooked=()):
    """Flop bits of the harness from Yosys, as (unit, copy, register, bit)."""
    netlist = build / "harness_proc.json"
    script = (f"read_slang --keep-hierarchy -D LOCK_CYCLES={lock_cycles} {' '.join(RTL)} "
              f"sim/tmr/reset_harness.sv --top reset_harness; proc; opt_clean; "
              f"write_json {netlist}")
    if run(["yosys", "-q", "-p", script], build / "harness_proc.log") != 0:
        fail(f"yosys could not read the harness, see {build / 'harness_proc.log'}")
    modules = json.loads(netlist.read_text())["modules"]
    if "reset_harness" not in modules:
        fail("no reset_harness in the Yosys netlist")

    rows = []

    def walk(module, path):
        body = modules[module]
        names = {}
        for name, net in body["netnames"].items():
            if name.startswith("$"):
                continue
            for index, bit in enumerate(net["bits"]):
                names.setdefault(bit, (name, index))
        for cell_name, cell in body["cells"].items():
            kind = cell["type"]
            if kind in modules:
                walk(kind, path + [cell_name])
            elif "dff" in kind or "dlatch" in kind:
                for bit in cell["connections"]["Q"]:
                    if bit not in names:
                        fail(f"flop in {'.'.join(path)} without a name")
                    rows.append((".".join(path),) + names[bit])

    walk("reset_harness", [])

    table = []
    for path, name, index in rows:
        match = re.fullmatch(r"resets\.gen_copy\[([0-2])\]\.state", path)
        if match and name in COPY_REGISTERS:
            table.append((0, int(match.group(1)), COPY_REGISTERS.index(name), index))
            continue
        match = re.fullmatch(r"(\w+)\.u_copy([0-2])", path)
        if match and match.group(1) in SYNCS and name == "chain":
            table.append((UNITS.index(match.group(1)), int(match.group(2)), 0, index))
            continue
        if path in ("tx_start", "rx_start") and name in START_REGISTERS and name not in unhooked:
            table.append((UNITS.index(path), -1, START_REGISTERS.index(name), index))
            continue
        fail(f"flop {path}.{name}[{index}] has no upset hook")
    return sorted(table)


def flop_label(unit, copy, register, index):
    name = UNITS[unit]
    if unit == 0:
        return f"reset_copy {copy} {COPY_REGISTERS[register]}[{index}]"
    if name in SYNCS:
        return f"{name} u_copy{copy} chain[{index}]"
    return f"{name} {START_REGISTERS[register]}[{index}]"


def build_bench(build, flops, lock_cycles):
    binary = build / "obj" / "Vreset_tb"
    stamp = build / "obj" / "configuration.txt"
    configuration = f"{flops} {lock_cycles}"
    sources = RTL + HARNESS
    if binary.exists() and stamp.exists() and stamp.read_text() == configuration:
        if all(Path(f).stat().st_mtime < binary.stat().st_mtime for f in sources):
            return binary
    # The harness is a hierarchical block, compiled once for all its instances
    command = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "reset_tb", f"-GFLOPS={flops}",
               f"+define+LOCK_CYCLES={lock_cycles}", "--hierarchical", "--build-jobs", "1",
               "-Mdir", str(build / "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"] + sources
    if run(command, build / "build.log") != 0:
        print((build / "build.log").read_text()[-3000:])
        fail("bench did not build")
    stamp.write_text(configuration)
    return binary


def simulate(binary, table_file, arguments, log):
    status = run([str(binary), f"+table={table_file}"] + arguments, log)
    text = Path(log).read_text()
    if status != 0 or "PASS reset_tb" not in text:
        failures = [line for line in text.splitlines() if line.startswith("FAIL")]
        return False, failures or [f"FAIL simulation ended with status {status}, see {log}"], text
    return True, [], text


def simulate_or_stop(binary, table_file, arguments, log):
    passed, failures, text = simulate(binary, table_file, arguments, log)
    if not passed:
        print("\n".join(failures[:40]))
        fail(f"simulation failed, see {log}")
    return text


def timeline(binary, table_file, build, lock_cycles):
    end = 4000.0 + lock_cycles * REF_NS * 1.5
    text = simulate_or_stop(binary, table_file, ["+test=timeline", f"+end={end:.0f}"],
                            build / "timeline.log")
    events = {}
    for line in text.splitlines():
        match = re.fullmatch(r"timeline (\S+) (\S+) ([\d.]+)", line)
        if match:
            events.setdefault(match.group(1), []).append((match.group(2), float(match.group(3))))
    return events


def release_of(events, signal):
    """First time SIGNAL fell to zero, from its timeline entries."""
    for value, time in events.get(signal, []):
        if set(value) == {"0"}:
            return time
    fail(f"{signal} never released in the timeline run")


def lock_of(events, pll):
    for value, time in events.get("pll_locked", []):
        if value[2 - pll] == "1":
            return time
    fail(f"PLL {pll} never locked in the timeline run")


def upset_times(events):
    """Times in every phase of the release: the power-on count, the lock synchronizers and
    filters, each hold release and the domain chains behind it, the start sequences and
    steady running."""
    ref = release_of(events, "ref_rst")
    rx_ready = release_of(events, "rx_rst")
    tx_ready = release_of(events, "tx_rst")
    times = {
        "power-on count": [100.0, ref - 30.0],
        "ref_rst release": [ref - 5.0, ref + 10.0],
        "rx start sequence": [rx_ready - 300.0, rx_ready - 40.0, rx_ready + 5.0],
    }
    holds = ["tx_pll_hold", "core_pll_hold", "lane_pll_hold"]
    times["before lock"] = [lock_of(events, 0) - 100.0]
    for pll, hold in enumerate(holds):
        lock = lock_of(events, pll)
        release = release_of(events, hold)
        times[f"{hold} lock synchronizer"] = [lock + 30.0]
        times[f"{hold} lock filter"] = [(lock + release) / 2.0, release - 60.0]
    for hold in holds + ["regs_hold"]:
        release = release_of(events, hold)
        times[f"{hold} release"] = [release - 5.0]
        times[f"{hold} chains"] = [release + step for step in (5.0, 15.0, 30.0)]
    times["tx start sequence"] = [tx_ready - 300.0, tx_ready - 40.0, tx_ready + 5.0]
    last = max(time for moments in times.values() for time in moments)
    times["running"] = [last + 500.0]
    return times


def judge(text, phase, when, bound, locks, results):
    flops = 0
    for line in text.splitlines():
        if not line.startswith("flop "):
            continue
        fields = line.split()
        flops += 1
        unit, copy, register, index = (int(field) for field in fields[2:6])
        copies, voted = fields[9], fields[11]
        last, still, early = float(fields[15]), fields[17] == "1", fields[19] != "000"
        waited_rows = [row for row in range(11) if fields[21][10 - row] == "1"]
        edge = float(fields[7])
        problems = []
        if "1" in voted:
            problems.append(f"voted or single-copy signal moved ({voted})")
        if copies.count("1") > 1:
            problems.append(f"copies {copies} disturbed")

        # A copy released before its PLL locked, and held out of reset until the others
        # released, would wait for the lock, which no cycle count bounds
        for row in waited_rows:
            pll = ROW_PLL[row]
            if pll is not None and edge < locks[pll]:
                problems.append(f"{ROW_NAMES[row]} released before its PLL locked and stayed "
                                "released until the others")
        released = "released early, " if early else ""
        if last > bound:
            problems.append(f"{released}no agreement within the bound")
        if still:
            problems.append(f"{released}still differs at the end")
        results.append((flop_label(unit, copy, register, index), UNITS[unit], phase, when, copies,
                        voted, last, problems))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", choices=["copies", "start"], default="copies",
                        help="copies: reset_copy and every tmr_reset_sync chain; "
                             "start: the single-copy eclk_start sequencers")
    parser.add_argument("--plant", choices=["fanout", "swap", "unhooked"],
                        help="fanout: copy 0 of the core hold drives all three core chains of "
                             "every upset harness; swap: copy 2 of the core chain takes the "
                             "register-file hold, in the twin as well; unhooked: the driver "
                             "takes the start sequencers' ready flop to have no upset hook")
    parser.add_argument("--request", action="store_true", help="run the reset request test")
    parser.add_argument("--lock-cycles", type=int, default=256,
                        help="LOCK_CYCLES of reset_ctrl, shortened to keep CI runs short")
    parser.add_argument("--jobs", type=int, default=2, help="simulations run at once")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--build", default="build/tmr/reset")
    parser.add_argument("--report", help="write the per-flop results here")
    args = parser.parse_args()

    build = Path(args.build) / f"lock{args.lock_cycles}"
    build.mkdir(parents=True, exist_ok=True)
    table = flop_table(build, args.lock_cycles, ["ready"] if args.plant == "unhooked" else [])
    table_file = build / "flops.txt"
    table_file.write_text("".join(f"{u} {c} {r} {b}\n" for u, c, r, b in table))
    binary = build_bench(build, len(table), args.lock_cycles)
    print(f"{len(table)} flop bits from Yosys: " + ", ".join(
        f"{name} {sum(1 for row in table if row[0] == unit)}" for unit, name in enumerate(UNITS)))

    if args.build_only:
        return 0

    plant = [f"+plant={args.plant}"] if args.plant else []
    if args.request:
        passed, failures, text = simulate(binary, table_file, ["+test=request", "+end=42000"] + plant,
                                          build / "request.log")
        print("\n".join(line for line in text.splitlines() if line.startswith("request")))
        if not passed:
            print("\n".join(failures[:40]))
            return 1
        print("PASS reset requests: each resets its own branches, all three copies together")
        return 0

    bound = recovery_bound(args.lock_cycles)
    events = timeline(binary, table_file, build, args.lock_cycles)
    times = upset_times(events)
    locks = [lock_of(events, pll) for pll in range(3)]
    results = []
    runs = 0
    # Each run ends one bound after its upset, so a copy that has not agreed by then fails. A
    # phase with several upset times numbers them, so the FAIL lines do not move with the times.
    jobs = []
    for phase, moments in times.items():
        for number, when in enumerate(moments, 1):
            name = phase if len(moments) == 1 else f"{phase}, upset {number} of {len(moments)}"
            arguments = [f"+inject={when:.3f}", f"+end={when + bound + 100.0:.0f}"] + plant
            jobs.append((name, when, arguments, build / f"upset_{when:.0f}.log"))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        texts = list(pool.map(lambda job: simulate_or_stop(binary, table_file, job[2], job[3]),
                              jobs))
    for (phase, when, _, _), text in zip(jobs, texts):
        if judge(text, phase, when, bound, locks, results) != len(table):
            fail(f"run at {when:.0f} ns reported a different number of flops than the table")
        runs += 1

    in_scope = [r for r in results if (r[1] in STARTS) == (args.scope == "start")]
    failures = [r for r in in_scope if r[7]]
    worst = max(in_scope, key=lambda r: r[6])
    lines = [f"{label} | {phase} at {when:.0f} ns | copies {copies} | voted {voted} | "
             f"{'-' if last < 0 else f'{last:.0f} ns'} | " + ("; ".join(problems) or "ok")
             for label, _, phase, when, copies, voted, last, problems in in_scope]
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    for label, _, phase, when, copies, voted, last, problems in failures:
        print(f"FAIL {label}, {phase}: " + "; ".join(problems))
    # A flop whose upset never shows at the outputs may also be a hook that flips nothing
    hidden = sorted({r[0] for r in in_scope} - {r[0] for r in in_scope if r[4] != "000" or "1" in r[5]})
    if hidden:
        print(f"{len(hidden)} flop bits never changed an output: " + ", ".join(hidden))
    flops = len({r[0] for r in in_scope})
    print(f"{args.scope}: {flops} flop bits, {runs} upset times, {len(in_scope)} upsets, "
          f"{len(failures)} failed, longest disagreement {worst[6]:.0f} ns ({worst[0]}, {worst[2]}), "
          f"bound {bound:.0f} ns")
    if failures:
        print(f"FAIL upsets {args.scope}: {len(failures)} upsets failed")
        return 1
    print(f"PASS upsets {args.scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

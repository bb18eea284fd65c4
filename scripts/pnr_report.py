#!/usr/bin/env python3
"""Summarise nextpnr-ecp5 runs (one directory per seed) into a Markdown table of figures."""
import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = [
    ("LUT4 and carry slots", "TRELLIS_COMB"),
    ("Registers", "TRELLIS_FF"),
    ("Distributed RAM write ports", "TRELLIS_RAMW"),
    ("Block RAMs", "DP16KD"),
    ("Multipliers", "MULT18X18D"),
    ("PLLs", "EHXPLLL"),
    ("Edge-clock gates", "ECLKSYNCB"),
    ("Clock dividers", "CLKDIVF"),
    ("Global buffers", "DCCA"),
    ("I/O logic", "IOLOGIC"),
    ("Pins", "TRELLIS_IO"),
]
CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([0-9.]+) MHz")
DERIVED = re.compile(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")
CROSSING = re.compile(r"Max delay (posedge|negedge) (\S+)\s+-> (?:(posedge|negedge) (\S+)|(<async>))\s*: ([0-9.]+) ns")
HOLD = re.compile(r"(\d+) Hold/min time violations")


class RunError(Exception):
    pass


def clock_name(name):
    name = name.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def read_run(folder):
    folder = Path(folder)
    report_path, log_path, status_path = folder / "report.json", folder / "pnr.log", folder / "status"
    for path in (report_path, log_path, status_path):
        if not path.exists():
            raise RunError(f"{path} is missing")
    report = json.loads(report_path.read_text())
    log = log_path.read_text()
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            raise RunError(f"{report_path} has no '{key}' section")
    if "Program finished normally." not in log:
        raise RunError(f"{log_path} does not end normally")
    status = status_path.read_text().strip()
    errors = [line.strip() for line in log.splitlines() if line.startswith("ERROR:")]
    name = folder.name

    targets = {}
    constrained = set()
    for net, mhz in CONSTRAINED.findall(log):
        targets[clock_name(net)] = float(mhz)
        constrained.add(clock_name(net))
    for mhz, net in DERIVED.findall(log):
        targets.setdefault(clock_name(net), float(mhz))

    fmax = {}
    for net, figures in report["fmax"].items():
        fmax[clock_name(net)] = (figures["achieved"], figures["constraint"])

    # The last block of crossing lines is the routed one
    routed_log = log[log.rfind("Routing complete"):] if "Routing complete" in log else log
    crossings = {}
    for launch_edge, launch, capture_edge, capture, to_async, delay in CROSSING.findall(routed_log):
        crossings[(clock_name(launch), "<async>" if to_async else clock_name(capture))] = float(delay)

    hold = sum(int(count) for count in HOLD.findall(routed_log))
    overrides = [line for line in log.splitlines() if "Overriding derived constraint" in line]

    paths = []
    for path in report["critical_paths"]:
        delay = sum(step["delay"] for step in path["path"])
        start = path["path"][0]["from"]["cell"] if path["path"] else "?"
        end = path["path"][-1]["to"]["cell"] if path["path"] else "?"
        paths.append((clock_name(path["from"]), clock_name(path["to"]), delay, start, end))
    paths.sort(key=lambda p: -p[2])

    return {
        "name": name, "utilization": report["utilization"], "fmax": fmax, "targets": targets,
        "constrained": constrained, "status": status, "errors": errors,
        "crossings": crossings, "hold": hold, "overrides": overrides, "paths": paths,
    }


def short(name, limit=60):
    return name if len(name) <= limit else name[:40] + "..." + name[-17:]


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="Markdown file to write")
    parser.add_argument("runs", nargs="+", help="seed directories, the committed seed first")
    args = parser.parse_args()

    try:
        runs = [read_run(folder) for folder in args.runs]
    except RunError as error:
        print(f"pnr report failed: {error}")
        return 1

    names = [run["name"] for run in runs]
    out = ["# Place-and-route figures", ""]
    out += ["Written by scripts/pnr_report.py from nextpnr-ecp5 runs of " + ", ".join(names)
            + f" (the first is the committed seed).", ""]

    out += ["## Resources", ""]
    rows = []
    for label, bel in RESOURCES:
        first = runs[0]["utilization"].get(bel, {"used": 0, "available": 0})
        rows.append([label, f"{first['available']}"] + [str(run["utilization"].get(bel, {}).get("used", 0)) for run in runs])
    out += table(["Resource", "Available"] + names, rows) + [""]

    out += ["## Clocks", ""]
    failures = {run["name"]: [] for run in runs}
    # Clocks with an LPF constraint or a timed path. Derived constraints on alias and unused nets are left out.
    clocks = sorted(set().union(*(run["constrained"] for run in runs)) | set().union(*(run["fmax"] for run in runs)))
    rows = []
    for clock in clocks:
        target = runs[0]["targets"].get(clock)
        row = [clock, f"{target:.1f}" if target else "none"]
        for run in runs:
            if clock in run["fmax"]:
                achieved, constraint = run["fmax"][clock]
                passed = achieved >= constraint
                row.append(f"{achieved:.1f} {'PASS' if passed else 'FAIL'}")
                if not passed:
                    failures[run["name"]].append(f"{clock} at {achieved:.1f} MHz against {constraint:.1f} MHz")
            else:
                row.append("no register path")
        rows.append(row)
    out += table(["Clock", "Target MHz"] + [f"{n} Fmax MHz" for n in names], rows) + [""]
    out += ["A clock with no register path drives only I/O cells, PLL feedback or nothing yet, so nextpnr "
            "has nothing to time on it.", ""]

    out += ["## Hold", ""]
    out += table(["Run", "Hold violations"], [[run["name"], run["hold"]] for run in runs]) + [""]
    for run in runs:
        if run["status"] != "0":
            failures[run["name"]].append(f"nextpnr exited with status {run['status']}")
        if run["hold"]:
            failures[run["name"]].append(f"{run['hold']} hold violations")
        for line in run["overrides"]:
            failures[run["name"]].append(line.strip())

    out += ["## Clock crossings, routed maximum delay", ""]
    pairs = sorted(set().union(*(run["crossings"] for run in runs)))
    rows = [[a, b] + [f"{run['crossings'][(a, b)]:.2f}" if (a, b) in run["crossings"] else "-" for run in runs]
            for a, b in pairs]
    out += table(["Launch", "Capture"] + [f"{n} ns" for n in names], rows) + [""]

    out += [f"## Worst paths, {names[0]}", ""]
    rows = [[a, b, f"{delay:.2f}", short(start), short(end)] for a, b, delay, start, end in runs[0]["paths"][:10]]
    out += table(["From", "To", "Delay ns", "Start", "End"], rows) + [""]

    out += ["## Verdict", ""]
    passing = [name for name in names if not failures[name]]
    for name in names:
        out.append(f"- {name}: " + ("meets every constrained clock and hold" if not failures[name]
                                    else "fails: " + "; ".join(failures[name])))
    committed_ok = names[0] in passing
    others_ok = len(runs) == 1 or any(name in passing for name in names[1:])
    out.append("")
    Path(args.out).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    if not committed_ok or not others_ok:
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

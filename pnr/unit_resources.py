#!/usr/bin/env python3
"""Count the cells of each top-level instance in a synthesized netlist."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD", "MULT18X18D"]


def unit_of(cell_name):
    name = cell_name.lstrip("\\$")
    if "." not in name:
        return "top"
    return re.split(r"[.\[]", name)[0]


def count(modules, name, unit, totals, memo):
    if name not in memo:
        local = Counter()
        children = []
        for cell_name, cell in modules[name]["cells"].items():
            kind = cell["type"]
            if kind in modules and modules[kind]["cells"]:
                children.append(kind)
            else:
                local[kind] += 1
        memo[name] = (local, children)
    local, children = memo[name]
    totals[unit].update(local)
    for child in children:
        count(modules, child, unit, totals, memo)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", default="archerfish_top")
    args = parser.parse_args()

    with open(args.json) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.json}")

    totals = defaultdict(Counter)
    memo = {}
    for cell_name, cell in modules[args.top]["cells"].items():
        unit = unit_of(cell_name)
        kind = cell["type"]
        if kind in modules and modules[kind]["cells"]:
            if unit == "top":
                unit = cell_name.lstrip("\\$")
            count(modules, kind, unit, totals, memo)
        else:
            totals[unit][kind] += 1

    print("| Instance | " + " | ".join(COLUMNS) + " | LUT4 + 2 CCU2C |")
    print("|---" * (len(COLUMNS) + 2) + "|")
    grand = Counter()
    for unit in sorted(totals, key=lambda u: -(totals[u]["LUT4"] + 2 * totals[u]["CCU2C"])):
        row = totals[unit]
        grand.update(row)
        print(f"| {unit} | " + " | ".join(f"{row[c]:,}" for c in COLUMNS)
              + f" | {row['LUT4'] + 2 * row['CCU2C']:,} |")
    print("| total | " + " | ".join(f"{grand[c]:,}" for c in COLUMNS)
          + f" | {grand['LUT4'] + 2 * grand['CCU2C']:,} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())

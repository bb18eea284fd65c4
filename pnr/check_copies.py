#!/usr/bin/env python3
"""Count the flip-flops of every triplicated copy in a synthesized netlist."""
import argparse
import json
import re
import sys
from collections import defaultdict

FLOP_TYPES = {"TRELLIS_FF"}
COPY_NAME = re.compile(r"(u_copy|gen_copy\[)([0-2])(\]?)")

# Triplicated units of the top level. Each must come out of synthesis as three copies.
REQUIRED = [
    "core_reset.u_copy#",
    "regs_reset.u_copy#",
    "lane_reset.u_copy#",
    "eth_tx_reset.u_copy#",
    "eth_rx_reset.u_copy#",
    "rx0_io.reset_sync.u_copy#",
    "rx1_io.reset_sync.u_copy#",
    "tx_io.reset_sync.u_copy#",
    "resets.gen_copy[#].state",
    "host.u_regs.u_state.u_copy#",
    "host.u_engine.u_state.u_copy#",
    "host.u_rx.u_state.u_copy#",
    "host.u_tx.u_state.u_copy#",
]


def count_flops(modules, name, path, copies):
    """Flops of module `name` outside its own kept copies, recording each copy found below."""
    flops = 0
    for cell_name, cell in modules[name]["cells"].items():
        kind = cell["type"]
        if kind in FLOP_TYPES:
            flops += 1
        elif kind in modules and modules[kind]["cells"]:
            inner = f"{path}.{cell_name}" if path else cell_name
            inner_flops = count_flops(modules, kind, inner, copies)
            if COPY_NAME.search(cell_name):
                copies[inner] = inner_flops
            flops += inner_flops
    return flops


# DRIVER CHECK
# Separate from the count above: it follows each copy's output bits back through combinational
# cells to the flip-flops that drive them, so it also sees copies that merged in a flattened
# netlist or a copy that is present but does not drive its own branch.
class Netlist:
    """The hierarchy below one module, flattened into leaf cells and merged nets."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.ports = {}
        for name, port in modules[top]["ports"].items():
            self.ports[name] = (port["direction"], [self.net((), bit) for bit in port["bits"]])
        for name, net in modules[top]["netnames"].items():
            if name not in self.ports:
                self.ports[name] = ("net", [self.net((), bit) for bit in net["bits"]])
        self.expand(top, ())
        self.drivers = {}
        for cell in self.cells:
            for pin, bits in cell["connections"].items():
                if cell["directions"].get(pin) == "output":
                    for bit in bits:
                        self.drivers[self.find(self.net(cell["path"][:-1], bit))] = cell

    def net(self, path, bit):
        return bit if isinstance(bit, str) else (path, bit)

    def find(self, node):
        while self.parent.get(node, node) != node:
            node = self.parent[node]
        return node

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if isinstance(first, str):
                first, second = second, first
            self.parent[first] = second

    def expand(self, module, path):
        for cell_name, cell in self.modules[module]["cells"].items():
            kind = cell["type"]
            inner = path + (cell_name,)
            if kind in self.modules and not self.modules[kind].get("attributes", {}).get("blackbox"):
                for pin, bits in cell["connections"].items():
                    port_bits = self.modules[kind]["ports"][pin]["bits"]
                    for outer_bit, inner_bit in zip(bits, port_bits):
                        self.union(self.net(inner, inner_bit), self.net(path, outer_bit))
                self.expand(kind, inner)
            elif kind != "$scopeinfo":
                directions = cell.get("port_directions", {})
                if set(directions) != set(cell["connections"]):
                    sys.exit(f"FAIL cell {'.'.join(inner)} of type {kind} has no port directions")
                self.cells.append({"path": inner, "type": kind, "directions": directions,
                                   "connections": cell["connections"]})

    def driving_flops(self, node, through_flops=False):
        """Flip-flops that reach NODE through combinational cells, or through any cells."""
        flops, seen, work = set(), set(), [self.find(node)]
        while work:
            node = work.pop()
            if node in seen or isinstance(node, str):
                continue
            seen.add(node)
            cell = self.drivers.get(node)
            if cell is None:
                continue
            if cell["type"] in FLOP_TYPES:
                flops.add(".".join(cell["path"]))
                if not through_flops:
                    continue
            for pin, bits in cell["connections"].items():
                if cell["directions"][pin] == "input":
                    work.extend(self.find(self.net(cell["path"][:-1], bit)) for bit in bits)
        return flops


def copy_of(flop):
    matches = list(COPY_NAME.finditer(flop))
    return int(matches[-1].group(2)) if matches else None


def check_drivers(modules, top, ports, fan_in):
    """Each bit of PORTS belongs to copy (bit index mod 3). It must be driven only by flops of
    that copy, and no flop may drive bits of two copies. With FAN_IN, every flop in its
    sequential fan-in must belong to that copy as well."""
    netlist = Netlist(modules, top)
    failures = []
    lines = ["", "output bit | copy | driving flip-flops | result"]
    owners = defaultdict(set)
    per_copy = defaultdict(set)
    cone = defaultdict(set)
    for port in ports:
        if port not in netlist.ports or netlist.ports[port][0] == "input":
            failures.append(f"{port}: no such output or net in {top}")
            continue
        bits = netlist.ports[port][1]
        if len(bits) % 3:
            failures.append(f"{port}: {len(bits)} bits, not a multiple of three copies")
            continue
        for index, bit in enumerate(bits):
            copy = index % 3
            flops = netlist.driving_flops(bit)
            problems = []
            if not flops:
                problems.append("no flip-flop")
            for flop in sorted(flops):
                owners[flop].add(copy)
                per_copy[copy].add(flop)
                if copy_of(flop) != copy:
                    problems.append(f"{flop} is not in copy {copy}")
            deeper = netlist.driving_flops(bit, through_flops=True) - flops if fan_in else set()
            for flop in sorted(deeper):
                cone[copy].add(flop)
                if copy_of(flop) != copy:
                    problems.append(f"{flop} in the fan-in is not in copy {copy}")
            lines.append(f"{port}[{index}] | {copy} | " + (", ".join(sorted(flops)) or "-")
                         + (" | ok" if not problems else " | FAIL"))
            failures.extend(f"{port}[{index}]: {problem}" for problem in problems)
    for flop, copies in sorted(owners.items()):
        if len(copies) > 1:
            failures.append(f"{flop} is shared by copies {sorted(copies)}")
    counts = [len(per_copy[copy]) for copy in range(3)]
    lines.append(f"driving flip-flops per copy: {counts[0]} | {counts[1]} | {counts[2]}")
    if len(set(counts)) != 1:
        failures.append(f"driving flip-flops per copy {counts} differ")
    if fan_in:
        sizes = [len(cone[copy] | per_copy[copy]) for copy in range(3)]
        lines.append(f"flip-flops in the fan-in per copy: {sizes[0]} | {sizes[1]} | {sizes[2]}")
        if len(set(sizes)) != 1:
            failures.append(f"flip-flops in the fan-in per copy {sizes} differ")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", default="archerfish_top")
    parser.add_argument("--report", required=True)
    parser.add_argument("--require", nargs="*", default=REQUIRED,
                        help="copy names with # in place of the copy index")
    parser.add_argument("--drivers", nargs="+", metavar="PORT",
                        help="also check that each bit of these outputs or nets of --top is driven "
                             "only by flip-flops of its own copy (bit index mod 3), none shared")
    parser.add_argument("--fan-in", action="store_true",
                        help="with --drivers, require every flip-flop in the sequential fan-in of "
                             "a copy's bits to belong to that copy")
    args = parser.parse_args()

    with open(args.json) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"FAIL no module {args.top} in {args.json}")

    copies = {}
    total = count_flops(modules, args.top, "", copies)

    # Group by the name with the copy index replaced
    groups = defaultdict(dict)
    for path, flops in copies.items():
        matches = list(COPY_NAME.finditer(path))
        last = matches[-1]
        key = path[:last.start(2)] + "#" + path[last.end(2):]
        groups[key][int(last.group(2))] = flops

    failures = []
    lines = [f"flip-flops in {args.top}: {total}", "", "unit | copy 0 | copy 1 | copy 2 | result"]
    for key in sorted(groups):
        counts = groups[key]
        row = [counts.get(index) for index in range(3)]
        ok = None not in row and len(set(row)) == 1 and row[0] > 0
        lines.append(f"{key} | " + " | ".join("-" if c is None else str(c) for c in row)
                     + (" | ok" if ok else " | FAIL"))
        if not ok:
            failures.append(f"{key}: flops per copy {row}")
    for name in args.require:
        if name not in groups:
            failures.append(f"{name}: no copy found in the netlist")
            lines.append(f"{name} | - | - | - | FAIL (missing)")
    if args.drivers:
        driver_lines, driver_failures = check_drivers(modules, args.top, args.drivers, args.fan_in)
        lines.extend(driver_lines)
        failures.extend(driver_failures)

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"PASS {len(groups)} triplicated units, three equal copies each")
    return 0


if __name__ == "__main__":
    sys.exit(main())

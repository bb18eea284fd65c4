#!/usr/bin/env python3
"""Check a pack-only run of nextpnr: its exit status, its errors and the use of every cell type."""
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="holds pack.log and pack.status of the run")
    args = parser.parse_args()

    log = args.folder / "pack.log"
    status = args.folder / "pack.status"
    if not log.exists() or not status.exists():
        print(f"FAIL no pack.log or pack.status in {args.folder}")
        return 1
    failures = []
    code = status.read_text().strip()
    if code != "0":
        failures.append(f"nextpnr ended with status {code}")
    lines = log.read_text(errors="replace").splitlines()
    failures += [f"nextpnr {line.strip()}" for line in lines if line.startswith("ERROR")]

    # DEVICE UTILISATION
    # nextpnr packs a design larger than the device without complaint
    rows = []
    if "Info: Device utilisation:" in lines:
        for line in lines[lines.index("Info: Device utilisation:") + 1:]:
            match = ROW.match(line)
            if not match:
                break
            rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if not rows:
        failures.append(f"no utilization table in {log}")
    for kind, used, capacity in rows:
        if used > capacity:
            print(f"over capacity: {kind} {used} of {capacity} ({100 * used / capacity:.0f} %)")
            failures.append(f"over capacity: {kind}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS pack: {len(rows)} cell types within the device")
    return 0


if __name__ == "__main__":
    sys.exit(main())

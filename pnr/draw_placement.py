#!/usr/bin/env python3
"""Draw a placement PNG from a routed nextpnr JSON, one colour per top-level instance."""
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

COLUMNS, ROWS = 127, 96   # LFE5U-85F tile grid
SCALE = 6
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (170, 110, 40),
]
OTHER = (128, 128, 128)
BACKGROUND = (24, 24, 24)


def group_of(cell_name, cell_type):
    if cell_type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        return "pins and I/O logic"
    if cell_type in ("DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "EHXPLLL"):
        return "clock cells"
    name = cell_name.lstrip("$")
    if name.startswith(("nextpnr_", "PACKER_")):
        return "packer"
    if "." not in name:
        return "top"
    return re.split(r"[.\[]", name)[0]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    args = parser.parse_args()

    design = json.loads(Path(args.routed).read_text())
    cells = next(iter(design["modules"].values()))["cells"]
    counts = {}
    placed = []
    for name, cell in cells.items():
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if bel is None:
            raise SystemExit(f"{args.routed}: cell {name} has no placement")
        x, y = (int(v[1:]) for v in bel.split("/")[:2])
        group = group_of(name, cell["type"])
        counts[group] = counts.get(group, 0) + 1
        placed.append((x, y, group))

    ranked = sorted(counts, key=lambda g: -counts[g])
    colours = {g: PALETTE[i] if i < len(PALETTE) else OTHER for i, g in enumerate(ranked)}
    pixels = [[BACKGROUND] * (COLUMNS * SCALE) for _ in range(ROWS * SCALE)]
    for x, y, group in placed:
        for dy in range(1, SCALE - 1):
            for dx in range(1, SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colours[group]
    write_png(args.png, pixels, COLUMNS * SCALE, ROWS * SCALE)

    legend = Path(args.png).with_suffix(".txt")
    legend.write_text("".join(f"{g}\t{counts[g]} cells\trgb{colours[g]}\n" for g in ranked))
    print(f"wrote {args.png} ({len(placed)} cells) and {legend}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

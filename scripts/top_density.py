#!/usr/bin/env python3
"""Cell area and density of the top's standard cells in each horizontal band of its floorplan."""

import argparse
import re
from pathlib import Path

SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def sizes(paths):
    found, name = {}, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                found[name] = (float(words[1]), float(words[3]))
    return found


def components(path):
    units, die, placed, section = 1000, None, [], False
    for line in open(path):
        if line.startswith("UNITS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                placed.append((match[2], int(match[3]) / units, int(match[4]) / units, match[5]))
    return die, placed


def overlap(low, high, band_low, band_high):
    return max(0.0, min(high, band_high) - max(low, band_low))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=2.16, help="core margin, um")
    args = parser.parse_args()

    size = sizes(args.lef)
    die, placed = components(args.def_file)
    missing = sorted({master for master, *_ in placed if master not in size})
    if missing:
        raise SystemExit(f"no LEF size for {missing[:5]}")
    blocks = []
    for master, x, y, orient in placed:
        width, height = size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master == "pgen_lane" or master.startswith("fakeram"):
            blocks.append((master, x, y, x + width, y + height))
    lane_top = max(top for master, _, _, _, top in blocks if master == "pgen_lane")
    lane_bottom = min(bottom for master, _, bottom, _, _ in blocks if master == "pgen_lane")
    row_bottom = min(bottom for master, _, bottom, _, _ in blocks if master == "fakeram_256x128")
    row_top = max(top for master, _, _, _, top in blocks if master == "fakeram_256x128")
    macro_top = max(top for *_, top in blocks)
    core = (die[0] + args.margin, die[1] + args.margin, die[2] - args.margin, die[3] - args.margin)
    bands = [("port strip", core[1], lane_bottom), ("lane row", lane_bottom, lane_top),
             ("tree strip", lane_top, row_bottom), ("buffer row", row_bottom, row_top)]
    # A fail log that stands less than a row above the buffers leaves no band of its own
    if macro_top > row_top + 1.0:
        bands.append(("band above the row", row_top, macro_top))
        row_top = macro_top
    bands.append(("north strip", row_top, core[3]))

    print(f"{'band':20s} {'height':>7s} {'free um2':>9s} {'cells um2':>9s} {'density':>7s}")
    total = 0.0
    for name, low, high in bands:
        free = (core[2] - core[0]) * (high - low)
        for _, x0, y0, x1, y1 in blocks:
            free -= overlap(x0, x1, core[0], core[2]) * overlap(y0, y1, low, high)
        used = 0.0
        for master, x, y, _ in placed:
            if master == "pgen_lane" or master.startswith("fakeram") or master.startswith(SKIPPED):
                continue
            width, height = size[master]
            if low <= y + height / 2 < high:
                used += width * height
        total += used
        print(f"{name:20s} {high - low:7.2f} {free:9.0f} {used:9.1f} {100 * used / free if free > 0 else 0:6.1f}%")
    print(f"top's standard cells {total:.1f} um2, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")


if __name__ == "__main__":
    main()

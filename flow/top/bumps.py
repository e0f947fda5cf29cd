#!/usr/bin/env python3
"""Supply feed points of the top for sign-off's IR run: one pad of each rail at every bump, on the M9 straps under it."""

import argparse
import re
import sys
from pathlib import Path


def straps(path, layer):
    """The die's width and height, and {net: [(x, low, high)]} of the vertical straps on the layer, in um."""
    found, net, units, section, die = {}, None, 1000, False, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("SPECIALNETS"):
                section = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif section:
                head = re.match(r"\s*- (\S+)", line)
                if head:
                    net = head[1]
                shape = re.search(rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if shape and shape[1] == shape[3]:
                    x, low, high = (int(shape[index]) / units for index in (1, 2, 4))
                    found.setdefault(net, []).append((x, min(low, high), max(low, high)))
    return die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--write", metavar="TOML", help="replace the sources lists in this configuration")
    parser.add_argument("--check", metavar="TOML", help="fail unless this configuration holds these sources")
    args = parser.parse_args()

    (width, height), found = straps(args.def_file, "M9")
    # The two rails' bumps are staggered by half a pitch in both directions
    origins = {"VDD": (args.pitch / 2, args.pitch / 2), "VSS": (args.pitch, args.pitch)}
    steps = [-0.375, -0.125, 0.125, 0.375]
    text = []
    for net, (x0, y0) in origins.items():
        bumps = []
        y = y0
        while y < height:
            x = x0
            while x < width:
                points = [(strap, y + step * args.pad) for strap, low, high in found.get(net, [])
                          if abs(strap - x) <= args.pad / 2 for step in steps if low <= y + step * args.pad <= high]
                if points:
                    bumps.append(", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points))
                x += args.pitch
            y += args.pitch
        if not bumps:
            sys.exit(f"no {net} strap under any bump in {args.def_file}")
        text.append(f"sources.{net} = [\n" + ",\n".join(f"  {bump}" for bump in bumps) + "\n]")
    if args.write or args.check:
        path = Path(args.write or args.check)
        old = path.read_text()
        new = old
        for block in text:
            name = block.split(" =", 1)[0]
            pattern = re.compile(rf"^{re.escape(name)} = \[\n.*?^\]", re.S | re.M)
            if not pattern.search(new):
                sys.exit(f"{path} has no {name} list")
            new = pattern.sub(lambda _: block, new, count=1)
        if args.check:
            if new != old:
                sys.exit(f"FAIL the bumps in {path} are not those of {args.def_file}: run make top_bumps")
            print(f"the bumps in {path} are those of {args.def_file}")
        else:
            path.write_text(new)
            print(f"wrote the bumps of {args.def_file} into {path}")
    else:
        print("\n".join(text))


if __name__ == "__main__":
    main()

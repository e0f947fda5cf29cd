#!/usr/bin/env python3
"""Picture of a rail's static drop from the sign-off IR run's per-pin voltages, as a PNG."""

import argparse
import csv
import struct
import zlib


def colour(fraction):
    """Blue through green and yellow to red as the drop rises."""
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (200, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off IR run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: its drop is its voltage")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    width, height = round(args.die[0] * args.scale), round(args.die[1] * args.scale)
    worst = [[None] * width for _ in range(height)]
    count, top = 0, 0.0
    with open(args.voltages) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            column = min(width - 1, max(0, int(float(row["X location"]) * args.scale)))
            line = min(height - 1, max(0, int((args.die[1] - float(row["Y location"])) * args.scale)))
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            count += 1
            top = max(top, drop)
    if not count:
        raise SystemExit(f"no voltages in {args.voltages}")

    # Each pixel without a pin takes the worst drop of its neighbours, so the rows read as bands
    rows = []
    for line in range(height):
        pixels = []
        for column in range(width):
            value = worst[line][column]
            if value is None:
                near = [worst[y][x] for y in range(max(0, line - 2), min(height, line + 3))
                        for x in range(max(0, column - 2), min(width, column + 3)) if worst[y][x] is not None]
                value = max(near) if near else None
            pixels.append((0, 0, 0) if value is None else colour(value / top if top else 0.0))
        rows.append(pixels)
    write_png(args.output, width, height, rows)
    print(f"{args.output}: {count} pins, worst drop {1000 * top:.2f} mV ({100 * top / args.supply:.2f}% of "
          f"{args.supply} V), red at the worst and blue at none")


if __name__ == "__main__":
    main()

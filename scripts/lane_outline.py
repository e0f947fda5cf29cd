"""Lane outline, routed utilization and PHY edge, and the channels between the lanes at the top."""

import argparse
import re
import sys

PHY_PINS = re.compile(r"^(rx_data|tx_data|rx_clk|tx_fwd)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as reader:
            for line in reader:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_header(reader):
    units = None
    die = None
    for line in reader:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        if units and die:
            return units, die
    raise ValueError("no UNITS or DIEAREA")


def lane_check(def_path, lefs, low, high):
    sizes = lef_sizes(lefs)
    rows = 0.0
    cells = 0.0
    pins = {}
    with open(def_path) as reader:
        units, die = def_header(reader)
        section = None
        pin = None
        for line in reader:
            if line.startswith("ROW "):
                match = re.match(r"ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                site_width, site_height = sizes.get(match.group(1), (None, None)) if match else (None, None)
                if site_width is None:
                    row_words = line.split()
                    raise ValueError("row site %s has no size" % row_words[2])
                rows += int(match.group(2)) * int(match.group(3)) * site_width * site_height
                continue
            if line.startswith("COMPONENTS") or line.startswith("PINS"):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- \S+ (\S+)", line)
                if match and not match.group(1).startswith(("FILLER", "DECAP")):
                    if match.group(1) not in sizes:
                        raise ValueError("cell %s has no LEF size" % match.group(1))
                    width, height = sizes[match.group(1)]
                    cells += width * height
            elif section == "PINS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    pin = match.group(1)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed and pin:
                    pins[pin] = (int(placed.group(1)), int(placed.group(2)))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    utilization = 100.0 * cells / rows if rows else 0.0
    phy = {name: at for name, at in pins.items() if PHY_PINS.match(name)}
    off_south = [name for name, (x, y) in phy.items() if y - die[1] > 0.5 * units]
    results = []
    ratio = height / width
    results.append((width < height and abs(ratio - 3.0) <= 0.03, "lane_outline pgen_lane: %.3f x %.3f um, "
                    "height %.3f times the width (1:3 within 1%%)" % (width, height, ratio)))
    results.append((bool(phy) and not off_south, "lane_outline pgen_lane: %d PHY pins, %d off the south edge%s" % (
        len(phy), len(off_south), (" (first %s)" % sorted(off_south)[0]) if off_south else "")))
    results.append((low <= utilization <= high, "lane_outline pgen_lane: utilization %.1f%% of routed cells "
                    "(%.0f um2 of cells and taps in %.0f um2 of rows; band %.0f to %.0f%%)" % (
                        utilization, cells, rows, low, high)))
    return results


def channel_check(def_path, lane_lef, most):
    width, height = lef_sizes([lane_lef])["pgen_lane"]
    lanes = []
    with open(def_path) as reader:
        units, _ = def_header(reader)
        for line in reader:
            if " pgen_lane " in line:
                match = re.search(r"- (\S+) pgen_lane .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    lanes.append((int(match.group(2)) / units, int(match.group(3)) / units, match.group(4), match.group(1)))
    lanes.sort()
    if len(lanes) != 8:
        return [(False, "lane_outline pgen_top: %d placed lanes in %s, not 8" % (len(lanes), def_path))]
    gaps = [right[0] - left[0] - width for left, right in zip(lanes, lanes[1:])]
    upright = [lane[3] for lane in lanes if lane[2] not in ("N", "FN")]
    rows = {round(lane[1], 3) for lane in lanes}
    return [
        (max(gaps) <= most and min(gaps) >= 0, "lane_outline pgen_top: channels between lanes %.3f to %.3f um "
         "(at most %.0f um)" % (min(gaps), max(gaps), most)),
        (not upright and len(rows) == 1, "lane_outline pgen_top: 8 lanes in one row at y %s, orientations %s" % (
            ", ".join("%.3f" % y for y in sorted(rows)), "/".join(sorted({lane[2] for lane in lanes})))),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs of the lane")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract, as the top places it")
    parser.add_argument("--utilization", nargs=2, type=float, default=(55.0, 61.0), metavar=("LOW", "HIGH"))
    parser.add_argument("--channel-max", type=float, default=10.0)
    arguments = parser.parse_args()

    try:
        results = lane_check(arguments.lane_def, arguments.lef, *arguments.utilization)
        results += channel_check(arguments.top_def, arguments.lane_lef, arguments.channel_max)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("FAIL lane_outline: %s" % error)
        return 1
    for passed, text in results:
        print("%s %s" % ("PASS" if passed else "FAIL", text))
    return 0 if all(passed for passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())

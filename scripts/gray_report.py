"""Gray-skew report: datapath delay and spread of bit arrivals of every Gray pointer bus, at each corner."""

import argparse
import csv
import os
import re
import sys

SOURCE = re.compile(r"^(.*)\[(\d+)\](?:\$\S*)?/\w+$")
LANE = re.compile(r"^(u_lane\d+)/")


def buses(folder):
    """{(bus, start clock, end clock): [(bit, datapath, relative arrival, endpoint)]} of the multi-bit crossings."""
    groups = {}
    with open(os.path.join(folder, "sync_crossings.tsv")) as reader:
        for row in csv.DictReader(reader, delimiter="\t"):
            match = SOURCE.match(row["startpoint"])
            if not match:
                continue
            datapath = float(row["datapath_ps"])
            relative = float(row["launch_late_ps"]) + datapath - float(row["capture_late_ps"])
            key = (match.group(1), row["start_clock"], row["end_clock"])
            groups.setdefault(key, []).append((int(match.group(2)), datapath, relative, row["endpoint"]))
    return {key: sorted(bits) for key, bits in groups.items() if len(bits) > 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=2, action="append", required=True, metavar=("CORNER", "FOLDER"))
    parser.add_argument("--datapath-max", type=float, default=470.0)
    parser.add_argument("--spread-max", type=float, default=120.0)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--table", required=True)
    parser.add_argument("--excerpt", required=True)
    arguments = parser.parse_args()

    rows = []
    failed = False
    for corner, folder in arguments.session:
        try:
            found = buses(folder)
        except (OSError, KeyError, ValueError) as error:
            print("FAIL gray_report %s: %s" % (corner, error))
            return 1
        lanes = {LANE.match(bus).group(1) for bus, _, end in found if LANE.match(bus) and end == "clk_core"}
        if len(lanes) != arguments.lanes:
            print("FAIL gray_report %s: Gray pointer buses into clk_core found in %d lanes, not %d" % (
                corner, len(lanes), arguments.lanes))
            failed = True
        for (bus, start, end), bits in sorted(found.items()):
            datapath = max(bit[1] for bit in bits)
            spread = max(bit[2] for bit in bits) - min(bit[2] for bit in bits)
            passed = datapath <= arguments.datapath_max and spread <= arguments.spread_max
            failed |= not passed
            rows.append((corner, bus, start, end, bits, datapath, spread, passed))

    os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
    with open(arguments.table, "w") as writer:
        writer.write("Gray pointer buses, datapath from the launching clock pin to the synchronizer's first\n"
                     "stage, and each bit's arrival after its capture clock (launch latency plus datapath\n"
                     "less capture latency), late values, with the constraints' derates.\n\n")
        for corner, bus, start, end, bits, datapath, spread, passed in rows:
            writer.write("%s %s (%s to %s): datapath %.1f ps, spread %.1f ps, %s\n" % (
                corner, bus, start, end, datapath, spread, "PASS" if passed else "FAIL"))
            writer.write("  bit  datapath_ps  arrival_ps  endpoint\n")
            for bit, path, relative, endpoint in bits:
                writer.write("  %3d  %11.1f  %10.1f  %s\n" % (bit, path, relative, endpoint))
            writer.write("\n")

    with open(arguments.excerpt, "w") as writer:
        writer.write("Gray-skew report\n================\n\n")
        writer.write("Every Gray pointer bus that crosses into synchronizer first stages, from the flat timing of\n"
                     "the routed top with each lane's routed netlist and parasitics (``make gray_report``). The\n"
                     "datapath runs from the launching clock pin to the first stage. A bit's arrival counts from\n"
                     "the source clock's port and is taken less its capture clock's latency, so the spread holds\n"
                     "the skew of both trees. Limits: %.0f ps datapath, %.0f ps spread.\n\n" % (
                         arguments.datapath_max, arguments.spread_max))
        header = ("corner", "bus", "bits", "datapath (ps)", "spread (ps)", "result")
        table = [(corner, "``%s``" % bus, str(len(bits)), "%.1f" % datapath, "%.1f" % spread, "pass" if passed else "FAIL")
                 for corner, bus, _, _, bits, datapath, spread, passed in rows]
        widths = [max(len(line[index]) for line in table + [header]) for index in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        writer.write(rule + "\n" + " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n" + rule + "\n")
        for line in table:
            writer.write(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
        writer.write(rule + "\n")

    for corner in [session[0] for session in arguments.session]:
        mine = [row for row in rows if row[0] == corner]
        if mine:
            worst_path = max(mine, key=lambda row: row[5])
            worst_spread = max(mine, key=lambda row: row[6])
            print("%s gray_report %s: %d buses, datapath at most %.1f ps (%s), spread at most %.1f ps (%s)" % (
                "PASS" if all(row[7] for row in mine) else "FAIL", corner, len(mine), worst_path[5], worst_path[1],
                worst_spread[6], worst_spread[1]))
    print("%s gray_report: limits %.0f ps datapath, %.0f ps spread; table %s" % (
        "FAIL" if failed else "PASS", arguments.datapath_max, arguments.spread_max, arguments.table))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""Clock insertion and skew of the flat top, from the clock arrivals of the flat timing sessions."""

import argparse
import csv
import os
import re
import sys

LANE = re.compile(r"^(u_lane\d+)/")


def read_arrivals(folder):
    rows = []
    with open(os.path.join(folder, "clock_arrivals.tsv")) as reader:
        for row in csv.DictReader(reader, delimiter="\t"):
            if row["cell"].startswith("ICG"):
                continue
            rows.append((row["pin"], row["cell"], row["clock"], float(row["early_ps"]), float(row["late_ps"])))
    if not rows:
        raise ValueError("no clock arrivals in %s" % folder)
    return rows


def spread(rows):
    late = max(rows, key=lambda row: row[4])
    early = min(rows, key=lambda row: row[4])
    return late, early, late[4] - early[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=2, action="append", required=True, metavar=("CORNER", "FOLDER"))
    parser.add_argument("--core-insertion", type=float, default=595.0)
    parser.add_argument("--core-skew", type=float, default=100.0)
    parser.add_argument("--rx-insertion", type=float, default=350.0)
    parser.add_argument("--rx-skew", type=float, default=80.0)
    parser.add_argument("--lanes", type=int, default=8)
    arguments = parser.parse_args()

    failed = False
    for corner, folder in arguments.session:
        try:
            rows = read_arrivals(folder)
        except (OSError, ValueError, KeyError) as error:
            print("FAIL clock_report %s: %s" % (corner, error))
            failed = True
            continue

        # clk_core: every register and SRAM clock pin for insertion, the lanes' registers for skew
        core = [row for row in rows if row[2] == "clk_core"]
        lane_core = [row for row in core if LANE.match(row[0]) and not row[1].startswith("fakeram")]
        lanes_seen = {LANE.match(row[0]).group(1) for row in lane_core}
        if len(lanes_seen) != arguments.lanes or not core:
            print("FAIL clock_report %s: clk_core reaches registers of %d lanes, not %d" % (corner, len(lanes_seen), arguments.lanes))
            failed = True
            continue
        latest = max(core, key=lambda row: row[4])
        late, early, skew = spread(lane_core)
        insertion_ok = latest[4] <= arguments.core_insertion
        skew_ok = skew <= arguments.core_skew
        failed |= not (insertion_ok and skew_ok)
        print("%s clock_report %s clk_core: insertion %.1f ps at %s (limit %.0f), %d pins" % (
            "PASS" if insertion_ok else "FAIL", corner, latest[4], latest[0], arguments.core_insertion, len(core)))
        print("%s clock_report %s clk_core: skew %.1f ps over %d lane registers, %.1f to %.1f ps (limit %.0f)" % (
            "PASS" if skew_ok else "FAIL", corner, skew, len(lane_core), early[4], late[4], arguments.core_skew))
        for kind in ("top registers", "SRAM clock pins"):
            group = [row for row in core if not LANE.match(row[0]) and row[1].startswith("fakeram") == (kind != "top registers")]
            if group:
                print("      %s %s: %.1f to %.1f ps late, %d pins" % (
                    corner, kind, min(row[4] for row in group), max(row[4] for row in group), len(group)))

        # rx_clk of each lane: insertion from the top port and skew within the lane
        for index in range(arguments.lanes):
            clock = "rx_clk%d" % index
            group = [row for row in rows if row[2] == clock]
            if not group:
                print("FAIL clock_report %s %s: no registers" % (corner, clock))
                failed = True
                continue
            late, early, skew = spread(group)
            passed = late[4] <= arguments.rx_insertion and skew <= arguments.rx_skew
            failed |= not passed
            print("%s clock_report %s %s: insertion %.1f ps, skew %.1f ps over %d registers (limits %.0f, %.0f)" % (
                "PASS" if passed else "FAIL", corner, clock, late[4], skew, len(group), arguments.rx_insertion, arguments.rx_skew))
    print("%s clock_report" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

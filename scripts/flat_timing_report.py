"""Setup and hold of the flat top in each mode and corner, from the flat timing sessions."""

import argparse
import os
import re
import sys


def read_results(folder):
    figures = {}
    with open(os.path.join(folder, "results.txt")) as reader:
        for line in reader:
            match = re.fullmatch(r"(\w+) (-?[0-9.]+)\s*", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if key not in figures:
            raise ValueError("%s/results.txt has no %s" % (folder, key))

    # Parasitics of nets that the netlist lacks come from another run of the level
    with open(os.path.join(folder, "session.log")) as reader:
        strangers = sum(1 for line in reader if "STA-1650" in line)
    if strangers:
        raise ValueError("%d nets of the parasitics are not in the netlists; they come from different runs" % strangers)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "FOLDER"))
    arguments = parser.parse_args()

    failed = False
    print("%-11s %-6s %12s %12s %12s %12s" % ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS"))
    for mode, corner, folder in arguments.session:
        try:
            figures = read_results(folder)
        except (OSError, ValueError) as error:
            print("FAIL flat_timing %s %s: %s" % (mode, corner, error))
            failed = True
            continue
        print("%-11s %-6s %9.2f ps %9.2f ps %9.2f ps %9.2f ps   %d drivers without parasitics" % (
            mode, corner, figures["setup_wns_ps"], figures.get("setup_tns_ps", float("nan")),
            figures["hold_wns_ps"], figures.get("hold_tns_ps", float("nan")), figures.get("unannotated_drivers", -1)))
        if figures["setup_wns_ps"] < 0 or figures["hold_wns_ps"] < 0:
            failed = True
            print("FAIL flat_timing %s %s: setup %.2f ps, hold %.2f ps (see %s/paths.rpt)" % (
                mode, corner, figures["setup_wns_ps"], figures["hold_wns_ps"], folder))
    if failed:
        print("FAIL flat_timing: negative slack or a session without results")
        return 1
    print("PASS flat_timing: no negative setup or hold slack in %d sessions (func and scan_shift, SS and FF)" % (
        len(arguments.session)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

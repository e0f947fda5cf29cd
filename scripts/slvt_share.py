"""SLVT share of the standard cells at each level, from the routed netlists."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z]\w*)_ASAP7_75t_(R|L|SL|SRAM)\s+\S")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def count(path):
    flavours = {}
    with open(path) as reader:
        for line in reader:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                flavours[match.group(2)] = flavours.get(match.group(2), 0) + 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "NETLIST"))
    parser.add_argument("--max-pct", type=float, default=32.0)
    arguments = parser.parse_args()

    failed = False
    for name, path in arguments.level:
        try:
            flavours = count(path)
        except OSError as error:
            print("FAIL slvt_share %s: %s" % (name, error))
            failed = True
            continue
        total = sum(flavours.values())
        if total == 0:
            print("FAIL slvt_share %s: no standard cells in %s" % (name, path))
            failed = True
            continue
        share = 100.0 * flavours.get("SL", 0) / total
        verdict = "PASS" if share <= arguments.max_pct else "FAIL"
        failed |= verdict == "FAIL"
        mix = ", ".join("%s %d" % (flavour, flavours[flavour]) for flavour in sorted(flavours))
        print("%s slvt_share %s: %.1f%% SLVT of %d cells (limit %.0f%%; %s)" % (
            verdict, name, share, total, arguments.max_pct, mix))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""Static IR drop of the lane and the top added rail by rail, from the sign-off reports of both levels."""

import argparse
import json
import re
import sys


def level_drops(path):
    """Worst drop of one level and {rail: percent} from the ir check's items."""
    with open(path) as reader:
        report = json.load(reader)
    check = report.get("checks", {}).get("ir", {})
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    if "ir_drop_pct" not in figures:
        state = "not run" if "ir" in report.get("not_run", []) else "without figures"
        raise ValueError("%s has no ir_drop_pct (ir %s)" % (path, state))
    worst = figures["ir_drop_pct"]
    if isinstance(worst, dict):
        worst = worst["value"]
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise ValueError("%s: unparsed ir item %s: %s" % (path, item["name"], item.get("text")))
        drops[match.group(1)] = float(value.group(1))
    return float(worst), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT_JSON"))
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--max-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    levels = {}
    for name, path in arguments.report:
        try:
            levels[name] = level_drops(path)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            print("FAIL ir_sum: no IR figure of %s: %s" % (name, error))
            return 1

    failed = False
    for rail in arguments.rails:
        parts = [(name, drops.get(rail, worst)) for name, (worst, drops) in levels.items()]
        total = sum(value for _, value in parts)
        verdict = "PASS" if total <= arguments.max_pct else "FAIL"
        failed |= verdict == "FAIL"
        print("%s ir_sum %s: %.2f%% (%s; limit %.1f%%)" % (
            verdict, rail, total, " + ".join("%s %.2f%%" % part for part in parts), arguments.max_pct))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

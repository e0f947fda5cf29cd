#!/usr/bin/env python3
"""Check that a source differs from its earlier form only by added scan_en port connections."""

import argparse
import difflib
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"^\s*\.scan_en\s*\(\s*scan_en\s*\),?\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="earlier form")
    parser.add_argument("after", help="current form")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    args = parser.parse_args()

    before = Path(args.before).read_text().splitlines()
    after = Path(args.after).read_text().splitlines()
    added = 0
    others = []
    matcher = difflib.SequenceMatcher(None, before, after, autojunk=False)
    for tag, first, last, new_first, new_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        lines = after[new_first:new_last]
        if tag == "insert" and all(CONNECTION.match(line) for line in lines):
            added += len(lines)
            continue
        others.append(f"  {tag} at line {first + 1} of {args.before}, line {new_first + 1} of {args.after}")

    verdict = "fail" if others else "pass"
    words = {"pass": f"{added} scan_en connections added, no other change",
             "fail": f"other changes than scan_en connections: {len(others)}"}
    if verdict == args.expect:
        print(f"{args.after} against {args.before}: {words[verdict]}, as expected")
        return 0
    print(f"FAIL {args.after} against {args.before}: {words[verdict]}, expected {args.expect}")
    print("\n".join(others))
    return 1


if __name__ == "__main__":
    sys.exit(main())

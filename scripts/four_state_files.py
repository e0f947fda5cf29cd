"""File list of a level's RTL for the simulator, from its design JSON, with the macros' models."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/, for a changed copy")
    parser.add_argument("--first", nargs="*", default=[], help="files ahead of the RTL (packages of the models)")
    parser.add_argument("--last", nargs="*", default=[], help="models and the bench")
    arguments = parser.parse_args()

    with open(arguments.design) as reader:
        design = json.load(reader)
    files = list(arguments.first)
    for path in design["files"]:
        if path.startswith("rtl/"):
            path = os.path.join(arguments.rtl, path[len("rtl/"):])
        files.append(path)
    files += [macro["model"] for macro in design.get("macros", []) if macro.get("model")]
    files += arguments.last
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print("FAIL four_state: missing %s" % ", ".join(missing), file=sys.stderr)
        return 1
    print("\n".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())

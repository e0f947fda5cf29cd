"""Transmit latency of the routed netlists: the simulator's file list, then the table and verdict from its log."""

import argparse
import os
import re
import sys

LANE = re.compile(r"^LANE (\d+) (none|(\d+) read (-?\d+) pin (-?\d+))$")
DONE = re.compile(r"^DONE tx_latency (\d+) lanes measured, .*, (\d+) faults$")


def file_list(arguments):
    missing = [path for path in arguments.sources if not os.path.isfile(path)]
    if missing:
        print("FAIL tx_latency: missing %s" % ", ".join(missing))
        return 1
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as writer:
        writer.write("\n".join(arguments.sources) + "\n")
    return 0


def write_table(path, lanes, limit):
    rows = [("lane", "cycles", "read", "at the pins")]
    for lane, (cycles, read, pin) in sorted(lanes.items()):
        rows.append(("u_lane%d" % lane, str(cycles), "G + %d" % read, "G + %d" % pin))
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    with open(path, "w") as writer:
        writer.write("Transmit latency\n================\n\n")
        writer.write("Read-to-pin latency of every lane, from a simulation of the routed top with the routed lane\n"
                     "netlist in each lane copy (``make tx_latency``). Each lane plays one program of eight words\n"
                     "after a global start at edge G. A word's latency runs from the SRAM clock edge that reads it\n"
                     "to the edge that puts its 8b/10b code on the lane's tx_data pins, in clk_core cycles, and\n"
                     "every word of a lane must take the same. The limit is %d cycles, equal in all lanes.\n\n" % limit)
        writer.write("\n".join([rule, lines[0], rule] + lines[1:] + [rule]) + "\n")


def report(arguments):
    try:
        with open(arguments.log) as reader:
            text = reader.read()
    except OSError as error:
        print("FAIL tx_latency: no simulation log (%s)" % error)
        return 1
    lanes = {}
    unmeasured = []
    done = None
    for line in text.splitlines():
        match = LANE.match(line.strip())
        if match:
            if match.group(3) is None:
                unmeasured.append(int(match.group(1)))
            else:
                lanes[int(match.group(1))] = tuple(int(match.group(index)) for index in (3, 4, 5))
        match = DONE.match(line.strip())
        if match:
            done = int(match.group(2))
    for line in text.splitlines():
        if line.startswith("FAIL tx_latency") or line.startswith("lane "):
            print(line)

    faults = []
    if arguments.status != 0:
        faults.append("the simulation ended with exit %d" % arguments.status)
    if done is None:
        faults.append("the simulation gave no result, see %s" % arguments.log)
    elif done:
        faults.append("%d faults in the simulation, see %s" % (done, arguments.log))
    if unmeasured:
        faults.append("no latency measured in lanes %s" % ", ".join(map(str, unmeasured)))
    if len(lanes) != arguments.lanes:
        faults.append("%d of %d lanes measured" % (len(lanes), arguments.lanes))
    cycles = sorted({value[0] for value in lanes.values()})
    for lane, (value, _, _) in sorted(lanes.items()):
        print("lane %d: %d cycles from program read to tx_data pins" % (lane, value))
        if value > arguments.limit:
            faults.append("lane %d takes %d cycles, more than %d" % (lane, value, arguments.limit))
    if len(cycles) > 1:
        faults.append("the lanes differ, %s cycles" % " to ".join(map(str, (cycles[0], cycles[-1]))))
    if faults:
        print("FAIL tx_latency: %s" % "; ".join(faults))
        return 1
    write_table(arguments.table, lanes, arguments.limit)
    print("PASS tx_latency: %d lanes, %d cycles each from program read to tx_data pins, limit %d; table %s" % (
        len(lanes), cycles[0], arguments.limit, arguments.table))
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    files = steps.add_parser("files", help="file list of the simulation")
    files.add_argument("--out", required=True)
    files.add_argument("sources", nargs="+")
    result = steps.add_parser("report", help="table and verdict from the simulation log")
    result.add_argument("--log", required=True)
    result.add_argument("--status", type=int, required=True, help="exit code of the simulation")
    result.add_argument("--lanes", type=int, default=8)
    result.add_argument("--limit", type=int, default=9)
    result.add_argument("--table", required=True)
    arguments = parser.parse_args()
    return file_list(arguments) if arguments.step == "files" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())

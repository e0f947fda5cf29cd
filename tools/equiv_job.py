#!/usr/bin/env python3
"""Job file and netlist copy for eqcheck: the layout's netlist against the RTL reference."""

import argparse
import os
import re
from pathlib import Path


def drop_ports(text, ports):
    """The netlist with these output ports turned into plain wires."""
    for port in ports:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{port}\s*;", rf"wire\1 {port};", text)
        if count != 1:
            raise SystemExit(f"port {port} not found in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="working folder; the reference lies in its in/")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at a value, as NAME=0")
    parser.add_argument("--reset", nargs="*", default=[], help="reset inputs at their active level, as NAME=0")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--drop-ports", nargs="*", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    folder = Path(args.folder)
    netlist = drop_ports(Path(args.netlist).read_text(), args.drop_ports)
    (folder / "in" / "net.v").write_text(netlist)

    held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.hold))
    resets = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.reset))
    libraries = ", ".join(f"'{lib}'" for lib in os.environ["LIB_FILES"].split())
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"reset: {{{resets}}}",
        f"reset_cycles: {args.reset_cycles}",
        # The reference holds x where the RTL reads past the end of a vector
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clocks)}]",
        # Several clocks: pulses and crossings are left to the crossing check of sign-off
        "control_rule: off",
        f"constants: {{{held}}}",
        "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L]",
        "hints: ['in/stages']",
        f"threads: {os.environ.get('NUM_CORES', '8')}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()

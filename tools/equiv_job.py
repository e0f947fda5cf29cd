#!/usr/bin/env python3
"""Job files for eqcheck, in a folder of their own, with the inputs one folder below.

Two proofs cover a layout: the synthesized netlist against the RTL reference (registers free,
from reset, guided by the synthesis stages), and the layout's netlist against the synthesized
one, register by register. Scan outputs are plain wires in both netlists, and scan_en is held.
"""

import argparse
import os
import re
import shutil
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


def pairs(items):
    return ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in items))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="working folder, emptied first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top2", help="the candidate's top, where it differs")
    parser.add_argument("--netlist", required=True, help="the netlist to prove")
    golden = parser.add_mutually_exclusive_group(required=True)
    golden.add_argument("--reference", help="RTL reference of the synthesis step; its .boxes and stages/ lie beside it")
    golden.add_argument("--golden", help="a gate netlist with the same registers")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at a value, as NAME=0")
    parser.add_argument("--reset", nargs="*", default=[], help="reset inputs at their active level, as NAME=0")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--drop-ports", nargs="*", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--from-reset", action="store_true",
                        help="against a netlist: free registers, compared after --reset, unreset ones starting alike")
    args = parser.parse_args()

    folder = Path(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "in").mkdir(parents=True)
    netlist = drop_ports(Path(args.netlist).read_text(), args.drop_ports)
    (folder / "in" / "net.v").write_text(netlist)

    libraries = ", ".join(f"'{lib}'" for lib in os.environ["LIB_FILES"].split())
    job = [f"verilog_design1_top: '{args.top}'", f"verilog_design2_top: '{args.top2 or args.top}'", f"liberty_files: [{libraries}]"]
    if args.reference:
        reference = Path(args.reference)
        shutil.copy(reference, folder / "in" / "ref.v")
        shutil.copy(f"{reference}.boxes", folder / "in" / "ref.v.boxes")
        shutil.copytree(reference.parent / "stages", folder / "in" / "stages")
        job += [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            "mode: replace",
            f"reset: {{{pairs(args.reset)}}}",
            f"reset_cycles: {args.reset_cycles}",
            # The reference holds x where the RTL reads past the end of a vector
            "golden_x: dont_care",
            "coarse_cells: true",
            "hints: ['in/stages']",
        ]
    else:
        golden_netlist = drop_ports(Path(args.golden).read_text(), args.drop_ports)
        (folder / "in" / "golden.v").write_text(golden_netlist)
        job += ["input_paths:", "  - ['in/golden.v']", "  - ['in/net.v']"]
        if args.from_reset:
            job += [
                "mode: reset",
                "registers: free",
                f"reset: {{{pairs(args.reset)}}}",
                f"reset_cycles: {args.reset_cycles}",
                "unset_registers: coupled",
                "golden_x: free",
            ]
        else:
            job.append("mode: strict")
    job += [
        f"clock: [{', '.join(args.clocks)}]",
        # Several clocks: pulses and crossings are left to the crossing check of sign-off
        "control_rule: off",
        f"constants: {{{pairs(args.hold)}}}",
        "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L]",
        f"threads: {os.environ.get('NUM_CORES', '8')}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()

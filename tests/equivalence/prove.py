#!/usr/bin/env python3
"""Sequential equivalence of two modules from a start of zeros, by a miter and PDR."""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

MITER = """read_slang {sources} --top {golden}{elaboration}
proc
{cuts}
rename {golden} golden_top
design -stash golden
read_slang {candidate_sources} --top {candidate}{elaboration}
proc
{cuts}
rename {candidate} candidate_top
{holds}
design -stash candidate
design -copy-from golden -as golden_top golden_top
design -copy-from candidate -as candidate_top candidate_top
miter -equiv -flatten -make_assert golden_top candidate_top miter
hierarchy -top miter
# Memories become registers, so that they too start at zero
memory
{clocking}
setundef -undriven -anyseq
setundef -init -zero
opt_clean
write_rtlil miter.il
"""

JOB = """[options]
mode prove
{options}
[engines]
abc {prepare}pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="working folder, emptied first")
    parser.add_argument("--golden", required=True, help="golden module")
    parser.add_argument("--candidate", required=True,
                        help="candidate module, with the golden's ports and those of --hold")
    parser.add_argument("--sources", nargs="+", required=True, help="sources of the golden")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="OLD=NEW: the candidate reads NEW in place of OLD")
    parser.add_argument("--hold", nargs="*", default=[],
                        help="PORT=VALUE: the candidate's input PORT, which the golden lacks, is "
                             "taken off its ports and tied to VALUE (a sized constant, 1'b0)")
    parser.add_argument("--cut", nargs="*", default=[],
                        help="module whose instances are removed on both sides: their inputs "
                             "are compared as outputs, their outputs are free inputs shared by "
                             "both sides (the module's sources may declare its pins only)")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--gated-clocks", action="store_true",
                        help="the modules hold clock gates: every clock edge and latch is modelled "
                             "as a step of its own (clk2fflogic) in place of one step a cycle")
    parser.add_argument("--scorr", action="store_true",
                        help="merge the registers and nodes that signal correspondence proves equal "
                             "(ABC's scorr) before PDR")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    folder = Path(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    swaps = dict(item.split("=", 1) for item in args.replace)
    missing = [old for old in swaps if old not in args.sources]
    if missing:
        sys.exit(f"not among the sources: {' '.join(missing)}")
    candidate_sources = [swaps.get(name, name) for name in args.sources]
    root = Path.cwd()
    elaboration = "".join(f" --blackboxed-module {name}" for name in args.cut)
    cuts = "\n".join(["flatten"] + [f"expose -evert t:{name}" for name in args.cut]) if args.cut else ""
    holds = []
    for item in args.hold:
        port, value = item.split("=", 1)
        holds += [f"select -assert-count 1 candidate_top/i:{port}",
                  f"delete -port candidate_top/{port}",
                  "cd candidate_top", f"connect -set {port} {value}", "cd"]
    script = MITER.format(sources=" ".join(str(root / name) for name in args.sources),
                          candidate_sources=" ".join(str(root / name) for name in candidate_sources),
                          golden=args.golden, candidate=args.candidate,
                          elaboration=elaboration, cuts=cuts, holds="\n".join(holds),
                          clocking="clk2fflogic" if args.gated_clocks else "async2sync")
    (folder / "miter.ys").write_text(script)
    (folder / "proof.sby").write_text(JOB.format(options="multiclock on\n" if args.gated_clocks else "",
                                                 prepare="scorr; " if args.scorr else ""))

    with open(folder / "miter.log", "w") as log:
        built = subprocess.run(["yosys", "-q", "-s", "miter.ys"], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not (folder / "miter.il").exists():
        sys.exit(f"FAIL miter of {args.golden} and {args.candidate} not built, see {folder}/miter.log")

    start = time.monotonic()
    # The solvers run in process groups of their own, so a timeout stops sby with SIGTERM, on
    # which it ends them, and never with SIGKILL
    with open(folder / "proof.log", "w") as log:
        proof = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
        try:
            status = proof.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            proof.terminate()
            proof.wait()
            sys.exit(f"FAIL proof of {args.golden} against {args.candidate}: no answer in {args.timeout} s")
    text = (folder / "proof.log").read_text()
    if "DONE (PASS" in text and status == 0:
        verdict = "pass"
    elif "DONE (FAIL" in text:
        verdict = "fail"
    else:
        sys.exit(f"FAIL proof of {args.golden} against {args.candidate} ended without a verdict, see {folder}/proof.log")
    seconds = round(time.monotonic() - start)
    words = {"pass": "equivalent", "fail": "not equivalent (counterexample in proof/engine_0/trace.vcd)"}
    print(f"{args.golden} against {args.candidate} in {folder}: {words[verdict]}, as expected, {seconds} s"
          if verdict == args.expect
          else f"FAIL {args.golden} against {args.candidate} in {folder}: {words[verdict]}, "
               f"expected {args.expect}, {seconds} s")
    return 0 if verdict == args.expect else 1


if __name__ == "__main__":
    sys.exit(main())

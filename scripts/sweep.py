#!/usr/bin/env python3
"""Seed sweep of the lane and top testbenches, with a summary per test and ppm."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

BENCHES = {
    "lane": {"design": "designs/pgen_lane.json", "seeds": 240, "seed_plusarg": True},
    "top": {"design": "design.json", "seeds": 40, "seed_plusarg": True},
}

# Every test runs at both ends of the receive clock range. A test listed at 0 ppm runs there
# too, since none of them depends on equal clocks, and a test listed as mixed keeps its mixed
# run as well, because only there do the lanes of one top run at different rates.
SWEEP_PPM = ["300", "-5300"]
LISTED_PPM_KEPT = {"mixed"}

# Seeds that failed at a depth of 12 or before the bench fixes, run whatever the seed range
KNOWN_SEEDS = [
    ("lane", "test=prbs130", "-5300", [22, 47, 93, 179]),
    ("lane", "test=phases", "300", [6, 18, 125, 233]),
    ("lane", "test=phases", "-5300", [9, 11, 133, 164]),
    ("lane", "test=workload", "-5300", [7, 9, 11]),
]

TIMEOUT_S = 900
SEEDS_SHOWN = 12
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)")


def read_design(path):
    with open(path) as handle:
        return json.load(handle)


def file_list(design):
    files = []
    for macro in design.get("macros", []):
        if "model" in macro:
            files.append(macro["model"])
        elif "design" in macro:
            files += read_design(macro["design"])["files"]
    files += design["files"] + design["bench"]["files"] + ["scripts/icg_sim_model.v"]
    unique = []
    for name in files:
        if name not in unique:
            unique.append(name)
    return unique


def parse_plusargs(line):
    words = {}
    for word in line.split():
        key, _, value = word.lstrip("+").partition("=")
        words[key] = value
    return words


def configurations(design):
    """Test settings without ppm and seed, each with its ppm values, in listed order."""
    found = {}
    for line in design["bench"]["plusargs"]:
        words = parse_plusargs(line)
        listed = words.pop("ppm", "0")
        words.pop("seed", None)
        key = " ".join(f"{k}={v}" for k, v in words.items())
        ppms = found.setdefault(key, [])
        wanted = ([listed] if listed in LISTED_PPM_KEPT else []) + SWEEP_PPM
        for ppm in wanted:
            if ppm not in ppms:
                ppms.append(ppm)
    return found


def runs_of(benches, seed_counts, pattern):
    runs = []
    for bench in benches:
        design = read_design(BENCHES[bench]["design"])
        for key, ppms in configurations(design).items():
            if pattern and not re.search(pattern, key):
                continue
            for ppm in ppms:
                seeds = list(range(1, seed_counts[bench] + 1))
                for known_bench, known_key, known_ppm, known in KNOWN_SEEDS:
                    if (known_bench, known_key, known_ppm) == (bench, key, ppm):
                        seeds += [seed for seed in known if seed not in seeds]
                runs += [(bench, key, ppm, seed) for seed in seeds]
    return runs


def run_one(run, simulate, lists, out):
    bench, key, ppm, seed = run
    design = read_design(BENCHES[bench]["design"])
    command = simulate.format(files=lists[bench], top=design["bench"]["top"], seed=seed)
    plusargs = [f"+{word}" for word in key.split()] + [f"+ppm={ppm}"]
    if BENCHES[bench]["seed_plusarg"]:
        plusargs.append(f"+seed={seed}")
    folder = os.path.join(out, bench, key.replace(" ", "_").replace("=", "-") + f"_ppm{ppm}")
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, f"seed{seed}.log")
    start = time.time()
    try:
        result = subprocess.run(shlex.split(command) + plusargs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + f"\ntimeout after {TIMEOUT_S} s\n"
        status = -1
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.split(command) + plusargs) + "\n" + text)

    figures = {}
    message = ""
    verdict = "none"
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
        if line.startswith("BENCH FAIL") and not message:
            message = line
        if line.startswith("BENCH PASS"):
            verdict = "pass"
    if message:
        verdict = "fail"
    if verdict == "pass" and status != 0:
        verdict = "fail"
        message = f"exit status {status}"
    if verdict == "none":
        message = "no result line" + (f" (exit status {status})" if status else "")
    return {"bench": bench, "test": key, "ppm": ppm, "seed": seed, "verdict": verdict,
            "message": message, "figures": figures, "seconds": round(time.time() - start, 2),
            "log": log}


def fill_range(results, name, pick):
    values = [int(r["figures"][name]) for r in results if name in r["figures"]]
    return str(pick(values)) if values else "-"


def summary(results, wall_s, jobs):
    groups = {}
    for result in results:
        groups.setdefault((result["bench"], result["test"], result["ppm"]), []).append(result)
    rows = []
    for (bench, test, ppm), members in groups.items():
        failed = sorted(r["seed"] for r in members if r["verdict"] != "pass")
        shown = " ".join(str(seed) for seed in failed[:SEEDS_SHOWN]) or "-"
        if len(failed) > SEEDS_SHOWN:
            shown += f" and {len(failed) - SEEDS_SHOWN} more"
        rows.append([bench, test, ppm, str(len(members)), str(len(failed)), shown,
                     fill_range(members, "eb_fill_min", min), fill_range(members, "eb_fill_max", max)])
    header = ["bench", "test", "ppm", "runs", "failures", "failing seeds", "fill min", "fill max"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = ["Seed sweep", "==========", "",
             f"{len(results)} runs in {wall_s / 60:.1f} minutes with {jobs} jobs, "
             f"{sum(r['verdict'] != 'pass' for r in results)} failed.", "", rule,
             " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    failures = [r for r in results if r["verdict"] != "pass"]
    if failures:
        lines += ["Failures", "--------", ""]
        lines += [f"* {r['bench']} {r['test']} ppm {r['ppm']} seed {r['seed']}: {r['message']}" for r in failures]
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/sweep")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--bench", action="append", choices=sorted(BENCHES), help="default: both")
    parser.add_argument("--lane-seeds", type=int, default=BENCHES["lane"]["seeds"])
    parser.add_argument("--top-seeds", type=int, default=BENCHES["top"]["seeds"])
    parser.add_argument("--tests", default="", help="regular expression on the test settings")
    parser.add_argument("--report", action="store_true", help="write the summary of the last sweep again")
    args = parser.parse_args()

    if args.report:
        with open(os.path.join(args.out, "results.json")) as handle:
            saved = json.load(handle)
        text = summary(saved["results"], saved["seconds"], saved["jobs"])
        with open(os.path.join(args.out, "summary.rst"), "w") as handle:
            handle.write(text)
        print(text)
        return 1 if any(r["verdict"] != "pass" for r in saved["results"]) else 0

    simulate = os.environ.get("SWEEP_SIMULATE", "")
    if "{files}" not in simulate:
        sys.exit("SWEEP_SIMULATE must hold the simulator command with {files}, {top} and {seed}")
    benches = args.bench or ["lane", "top"]
    os.makedirs(args.out, exist_ok=True)
    lists = {}
    for bench in benches:
        lists[bench] = os.path.join(args.out, f"{bench}.f")
        with open(lists[bench], "w") as handle:
            handle.write("\n".join(file_list(read_design(BENCHES[bench]["design"]))) + "\n")

    runs = runs_of(benches, {"lane": args.lane_seeds, "top": args.top_seeds}, args.tests)
    if not runs:
        sys.exit("no runs selected")
    print(f"{len(runs)} runs, {args.jobs} at a time", flush=True)
    start = time.time()
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(lambda run: run_one(run, simulate, lists, args.out), runs):
            results.append(result)
            if result["verdict"] != "pass":
                print(f"{result['bench']} {result['test']} ppm {result['ppm']} seed {result['seed']}: "
                      f"{result['message']}", flush=True)

    seconds = time.time() - start
    with open(os.path.join(args.out, "results.json"), "w") as handle:
        json.dump({"seconds": seconds, "jobs": args.jobs, "results": results}, handle, indent=1)
    text = summary(results, seconds, args.jobs)
    with open(os.path.join(args.out, "summary.rst"), "w") as handle:
        handle.write(text)
    print(text)
    return 1 if any(r["verdict"] != "pass" for r in results) else 0


if __name__ == "__main__":
    sys.exit(main())

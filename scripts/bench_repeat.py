#!/usr/bin/env python3
"""Repeat the runs of a sign-off bench folder and give their CPU times.

Usage: scripts/bench_repeat.py BENCH_FOLDER [REPEATS]

BENCH_FOLDER is the bench folder that `signoff run CONFIG --only bench --out OUT`
leaves (OUT/bench). Each run there has a .cmd file beside its log, which repeats
it as sign-off ran it. This script runs every .cmd file REPEATS times (default 3),
one run at a time, reads the CPU time that Verilator prints at the end of each
run, and prints for each run the least, the greatest and all times, and whether
every repeat ended with BENCH PASS and no BENCH FAIL. The last lines give the sum
of the least times, the sum of the greatest, and the figure that sign-off's own
run of the same folder reported (rtl_simulation_s in OUT/report.json).

It judges nothing: it measures how far the testbench time moves between repeats
of the same build. It exits 1 if a run's time cannot be read or a run does not
pass, so that a figure is never taken from a broken run.
"""

import glob
import json
import os
import re
import subprocess
import sys

CPU = re.compile(r"^- Verilator: cpu ([0-9.]+) s", re.MULTILINE)


def run_once(cmd_file):
    result = subprocess.run(["bash", cmd_file], capture_output=True, text=True)
    text = result.stdout + result.stderr
    match = CPU.search(text)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    passed = ("BENCH FAIL" not in result.stdout
              and any(line.strip() == "BENCH PASS" for line in lines))
    return (float(match.group(1)) if match else None), passed


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    folder = os.path.abspath(sys.argv[1])
    repeats = int(sys.argv[2]) if len(sys.argv) == 3 else 3
    cmd_files = sorted(glob.glob(os.path.join(folder, "run.*.log.cmd")))
    if not cmd_files:
        print(f"no run.*.log.cmd in {folder}", file=sys.stderr)
        return 1
    broken = False
    least_sum = 0.0
    greatest_sum = 0.0
    for cmd_file in cmd_files:
        name = os.path.basename(cmd_file)[len("run."):-len(".log.cmd")]
        times = []
        all_passed = True
        for _ in range(repeats):
            seconds, passed = run_once(cmd_file)
            all_passed = all_passed and passed
            if seconds is None:
                broken = True
            else:
                times.append(seconds)
        if not times or len(times) != repeats or not all_passed:
            broken = True
        shown = " ".join(f"{t:.3f}" for t in times)
        least = min(times) if times else float("nan")
        greatest = max(times) if times else float("nan")
        least_sum += least
        greatest_sum += greatest
        verdict = "pass" if all_passed else "FAIL"
        print(f"{name}: least {least:.3f} s, greatest {greatest:.3f} s ({shown}) {verdict}")
    print(f"sum of least times: {least_sum:.3f} s")
    print(f"sum of greatest times: {greatest_sum:.3f} s")
    report = os.path.join(os.path.dirname(folder), "report.json")
    if os.path.exists(report):
        figure = json.load(open(report))["figures"].get("rtl_simulation_s")
        print(f"sign-off's figure for this folder: {figure} s")
    else:
        print("sign-off's figure for this folder: no report.json beside it")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())

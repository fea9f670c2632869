#!/usr/bin/env python3
"""Margin of the HINIT phase of the top testbench (run restart +outputs=a +cut_line), which writes HINIT
a fixed number of cclk cycles after the link carries a frame's first word. The phase must pass on the
design and kill partition control draw 102 (word_sof stuck at 1 where the gearbox loads frame_hinit).

prepare: scratch copies of the testbench with the delay replaced, one for each delay, a scratch copy of
the RTL with the mutant, and a job list of every run. judge: the result of every run and the margin of
the bench's own delay on every seed."""
import argparse
import json
import pathlib
import re
import shutil
import sys

BENCH_DELAY = 7
DELAY_LINE = re.compile(r"^(\s*)repeat \((\d+)\) @\(negedge cclk\);\s*$")
HINIT_FAIL = "check failed: output 0: HINIT written after the first word of source frame"


def phase_line(lines):
    """Index of the delay line of hinit_after_first_word, which must be found exactly once."""
    start = [i for i, line in enumerate(lines) if "task automatic hinit_after_first_word" in line]
    if len(start) != 1:
        sys.exit("the HINIT phase is not found in the testbench")
    end = next(i for i in range(start[0], len(lines)) if lines[i].strip() == "endtask")
    found = [i for i in range(start[0], end) if DELAY_LINE.match(lines[i])]
    if len(found) != 1:
        sys.exit(f"{len(found)} delay lines in the HINIT phase, expected 1")
    if int(DELAY_LINE.match(lines[found[0]]).group(2)) != BENCH_DELAY:
        sys.exit(f"the HINIT phase waits {DELAY_LINE.match(lines[found[0]]).group(2)} cycles, not {BENCH_DELAY}")
    return found[0]


def mutate(gearbox):
    """word_sof stuck at 1 in the condition of the block that loads frame_hinit"""
    lines = gearbox.read_text().splitlines(keepends=True)
    load = [i for i, line in enumerate(lines) if re.search(r"\bframe_hinit\s*<=\s*hinit\s*;", line)]
    if len(load) != 1:
        sys.exit(f"{len(load)} loads of frame_hinit in {gearbox}, expected 1")
    # the condition reads "if (word_sof)" alone, or "if (load && word_sof)" behind a clock gate
    term = re.compile(r"(\bif \((?:\w+ && )?)word_sof\)")
    condition = next((i for i in range(load[0], -1, -1) if term.search(lines[i])), None)
    if condition is None:
        sys.exit(f"no condition on word_sof above the load of frame_hinit in {gearbox}")
    lines[condition] = term.sub(r"\g<1>1'b1)", lines[condition], count=1)
    gearbox.write_text("".join(lines))
    return condition + 1


def prepare(args):
    out = pathlib.Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    design = json.load(open("design.json"))
    rtl = pathlib.Path(args.rtl).resolve()

    # the RTL as it stands and the mutant
    variants = {"design": rtl, "mutant": out / "mutant_rtl"}
    shutil.copytree(rtl, variants["mutant"])
    line = mutate(variants["mutant"] / "pixel_gearbox.sv")
    print(f"mutant: pixel_gearbox.sv:{line}, word_sof stuck at 1 where frame_hinit is loaded")

    # one testbench for each delay, its includes beside it
    bench = pathlib.Path("tb/shelduck_scl_tb.sv")
    lock = pathlib.Path("tb/shelduck_scl_tb_lock.svh")
    lines = lock.read_text().splitlines(keepends=True)
    index = phase_line(lines)
    for delay in args.delays:
        folder = out / f"bench_{delay}"
        folder.mkdir()
        for include in bench.parent.glob("shelduck_scl_tb_*.svh"):
            shutil.copy(include, folder / include.name)
        shutil.copy(bench, folder / bench.name)
        changed = list(lines)
        indent = DELAY_LINE.match(changed[index]).group(1)
        changed[index] = f"{indent}repeat ({delay}) @(negedge cclk);\n"
        (folder / lock.name).write_text("".join(changed))

    # file lists and jobs
    jobs = []
    for variant, source in variants.items():
        for delay in args.delays:
            files = [str(source / pathlib.Path(name).name) for name in design["files"]]
            for name in design["bench"]["files"]:
                path = out / f"bench_{delay}" / bench.name if pathlib.Path(name) == bench else pathlib.Path(name).resolve()
                files.append(str(path))
            files += [str(pathlib.Path(name).resolve()) for name in args.extra]
            listing = out / f"{variant}_{delay}.f"
            listing.write_text("\n".join(files) + "\n")
            for seed in args.seeds:
                jobs.append(f"{out / f'{variant}_{delay}_seed{seed}'} {listing} {seed}")
    (out / "jobs.txt").write_text("\n".join(jobs) + "\n")
    print(f"{len(jobs)} runs: design and mutant, delays {args.delays[0]} to {args.delays[-1]}, seeds {args.seeds[0]} to {args.seeds[-1]}")
    return 0


def verdict(out, name, limit):
    """pass, hinit (the phase's own failure), fail (any other), time (time-out) or none (no result)"""
    log = out / f"{name}.log"
    rc = out / f"{name}.rc"
    if not log.exists() or not rc.exists():
        return "none"
    status = rc.read_text().strip()
    lines = log.read_text(errors="replace").splitlines()
    if status == "124":
        return "time"
    if any(HINIT_FAIL in line for line in lines):
        first = next(line for line in lines if "check failed" in line)
        return "hinit" if HINIT_FAIL in first else "fail"
    if status == "0" and "BENCH PASS" in lines:
        return "pass"
    return "fail" if any(line.startswith("BENCH FAIL") for line in lines) else "none"


def judge(args):
    out = pathlib.Path(args.out).resolve()
    marks = {"pass": ".", "hinit": "H", "fail": "F", "time": "T", "none": "?"}
    results = {(variant, delay, seed): verdict(out, f"{variant}_{delay}_seed{seed}", args.limit)
               for variant in ("design", "mutant") for delay in args.delays for seed in args.seeds}
    problems = []
    if BENCH_DELAY not in args.delays:
        problems.append(f"the bench's delay of {BENCH_DELAY} cycles is not among the delays")

    print("design (. passes, H fails the HINIT check, F fails otherwise, T timed out, ? no result)")
    print("  seed  " + " ".join(f"{delay:>3}" for delay in args.delays))
    for seed in args.seeds:
        print(f"  {seed:>4}  " + " ".join(f"{marks[results[('design', d, seed)]]:>3}" for d in args.delays))
    print("mutant (H killed by the HINIT check, . survives)")
    print("  seed  " + " ".join(f"{delay:>3}" for delay in args.delays))
    for seed in args.seeds:
        print(f"  {seed:>4}  " + " ".join(f"{marks[results[('mutant', d, seed)]]:>3}" for d in args.delays))

    for key, result in results.items():
        if result in ("fail", "time", "none"):
            problems.append(f"{key[0]}, delay {key[1]}, seed {key[2]}: {dict(fail='failed another check', time='timed out', none='no result')[result]}")

    # margin of the bench's delay: how much earlier the design still passes, how much later the mutant still dies
    below = []
    above = []
    print(f"margin of the delay of {BENCH_DELAY} cycles")
    print("  seed  design passes from  mutant killed up to  below  above")
    for seed in args.seeds:
        low = BENCH_DELAY
        while low - 1 in args.delays and results[("design", low - 1, seed)] == "pass":
            low -= 1
        high = BENCH_DELAY
        while high + 1 in args.delays and results[("mutant", high + 1, seed)] == "hinit":
            high += 1
        works = results[("design", BENCH_DELAY, seed)] == "pass" and results[("mutant", BENCH_DELAY, seed)] == "hinit"
        if not works:
            problems.append(f"seed {seed}: the delay of {BENCH_DELAY} cycles does not pass the design and kill the mutant")
            print(f"  {seed:>4}  {'-':>18}  {'-':>19}  {'-':>5}  {'-':>5}")
            continue
        low_text = f"{'<=' if low == args.delays[0] else ''}{low}"
        high_text = f"{'>=' if high == args.delays[-1] else ''}{high}"
        below.append((BENCH_DELAY - low, low == args.delays[0]))
        above.append((high - BENCH_DELAY, high == args.delays[-1]))
        print(f"  {seed:>4}  {low_text:>18}  {high_text:>19}  {BENCH_DELAY - low:>5}  {high - BENCH_DELAY:>5}")
    if below and above:
        least_below = min(below)
        least_above = min(above)
        print(f"least margin over seeds {args.seeds[0]} to {args.seeds[-1]}, in cclk cycles: "
              f"{'at least ' if least_below[1] else ''}{least_below[0]} earlier, "
              f"{'at least ' if least_above[1] else ''}{least_above[0]} later")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{len(results)} runs, {len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--delays", type=int, nargs="+", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--extra", nargs="*", default=[], help="further files of every run, such as memory models")
    parser.add_argument("--limit", type=int, default=0)
    args = parser.parse_args()
    args.delays = sorted(args.delays)
    args.seeds = sorted(args.seeds)
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Margin of the HINIT sweep of the top testbench (run restart +outputs=a +cut_line), which writes HINIT
a set number of cclk cycles after the link carries the first word of each of a few source frames. The
sweep must pass on the design and kill partition control draw 102 (word_sof stuck at 1 where the
gearbox loads frame_hinit).

prepare: scratch copies of the testbench with the whole sweep shifted, one for each offset, a scratch
copy of the RTL with the mutant, and a job list of every run. judge: the result of every run, the
frames that failed, and how far the bench's own sweep can move on every seed."""
import argparse
import json
import pathlib
import re
import shutil
import sys

BENCH_SWEEP = [6, 7, 8]
SWEEP_LINE = re.compile(r"^(\s*)int delays \[(\d+)\] = '\{([0-9, ]+)\};\s*$")
HINIT_FAIL = re.compile(r"check failed: output 0: HINIT written (\d+) cycles after the first word of source frame (\d+)")


def sweep_line(lines):
    """Index of the delay list of hinit_after_first_word, which must be found exactly once."""
    start = [i for i, line in enumerate(lines) if "task automatic hinit_after_first_word" in line]
    if len(start) != 1:
        sys.exit("the HINIT phase is not found in the testbench")
    end = next(i for i in range(start[0], len(lines)) if lines[i].strip() == "endtask")
    found = [i for i in range(start[0], end) if SWEEP_LINE.match(lines[i])]
    if len(found) != 1:
        sys.exit(f"{len(found)} delay lists in the HINIT phase, expected 1")
    match = SWEEP_LINE.match(lines[found[0]])
    delays = [int(value) for value in match.group(3).split(",")]
    if delays != BENCH_SWEEP or int(match.group(2)) != len(delays):
        sys.exit(f"the HINIT phase sweeps {match.group(3).strip()} cycles, not {', '.join(map(str, BENCH_SWEEP))}")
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

    # one testbench for each offset of the sweep, its includes beside it
    bench = pathlib.Path("tb/shelduck_scl_tb.sv")
    lock = pathlib.Path("tb/shelduck_scl_tb_lock.svh")
    lines = lock.read_text().splitlines(keepends=True)
    index = sweep_line(lines)
    for offset in args.offsets:
        folder = out / f"bench_{offset}"
        folder.mkdir()
        for include in bench.parent.glob("shelduck_scl_tb_*.svh"):
            shutil.copy(include, folder / include.name)
        shutil.copy(bench, folder / bench.name)
        changed = list(lines)
        indent = SWEEP_LINE.match(changed[index]).group(1)
        delays = ", ".join(str(delay + offset) for delay in BENCH_SWEEP)
        changed[index] = f"{indent}int delays [{len(BENCH_SWEEP)}] = '{{{delays}}};\n"
        (folder / lock.name).write_text("".join(changed))

    # file lists and jobs
    jobs = []
    for variant, source in variants.items():
        for offset in args.offsets:
            files = [str(source / pathlib.Path(name).name) for name in design["files"]]
            for name in design["bench"]["files"]:
                path = out / f"bench_{offset}" / bench.name if pathlib.Path(name) == bench else pathlib.Path(name).resolve()
                files.append(str(path))
            files += [str(pathlib.Path(name).resolve()) for name in args.extra]
            listing = out / f"{variant}_{offset}.f"
            listing.write_text("\n".join(files) + "\n")
            for seed in args.seeds:
                jobs.append(f"{out / f'{variant}_{offset}_seed{seed}'} {listing} {seed}")
    (out / "jobs.txt").write_text("\n".join(jobs) + "\n")
    print(f"{len(jobs)} runs: design and mutant, sweep {BENCH_SWEEP} shifted by {args.offsets[0]} to {args.offsets[-1]}, "
          f"seeds {args.seeds[0]} to {args.seeds[-1]}")
    return 0


def verdict(out, name):
    """pass, hinit (the sweep's own failure) or fail, time, none, with the delays whose frames failed"""
    log = out / f"{name}.log"
    rc = out / f"{name}.rc"
    if not log.exists() or not rc.exists():
        return "none", []
    status = rc.read_text().strip()
    lines = log.read_text(errors="replace").splitlines()
    if status == "124":
        return "time", []
    failed = [int(match.group(1)) for match in map(HINIT_FAIL.search, lines) if match]
    checks = [line for line in lines if "check failed" in line]
    if checks:
        return ("hinit" if len(failed) == len(checks) else "fail"), failed
    if status == "0" and "BENCH PASS" in lines:
        return "pass", []
    return ("fail" if any(line.startswith("BENCH FAIL") for line in lines) else "none"), []


def judge(args):
    out = pathlib.Path(args.out).resolve()
    marks = {"pass": ".", "hinit": "H", "fail": "F", "time": "T", "none": "?"}
    results = {}
    frames = {}
    for variant in ("design", "mutant"):
        for offset in args.offsets:
            for seed in args.seeds:
                results[(variant, offset, seed)], frames[(variant, offset, seed)] = \
                    verdict(out, f"{variant}_{offset}_seed{seed}")
    problems = []
    if 0 not in args.offsets:
        problems.append("the bench's own sweep (offset 0) is not among the offsets")

    print(f"sweep {BENCH_SWEEP} shifted by each offset in cclk cycles")
    print("design (. passes, H fails the HINIT check, F fails otherwise, T timed out, ? no result)")
    print("  seed  " + " ".join(f"{offset:>3}" for offset in args.offsets))
    for seed in args.seeds:
        print(f"  {seed:>4}  " + " ".join(f"{marks[results[('design', o, seed)]]:>3}" for o in args.offsets))
    print("mutant (H killed by the HINIT check, . survives)")
    print("  seed  " + " ".join(f"{offset:>3}" for offset in args.offsets))
    for seed in args.seeds:
        print(f"  {seed:>4}  " + " ".join(f"{marks[results[('mutant', o, seed)]]:>3}" for o in args.offsets))

    for key, result in results.items():
        if result in ("fail", "time", "none"):
            problems.append(f"{key[0]}, offset {key[1]}, seed {key[2]}: "
                            f"{dict(fail='failed another check', time='timed out', none='no result')[result]}")

    # how far the sweep moves: earlier until a frame reaches the design, later until no frame kills the mutant
    earlier = []
    later = []
    print(f"margin of the sweep {BENCH_SWEEP}")
    print("  seed  design passes from  mutant killed up to  earlier  later  frames killing the mutant")
    for seed in args.seeds:
        low = 0
        while low - 1 in args.offsets and results[("design", low - 1, seed)] == "pass":
            low -= 1
        high = 0
        while high + 1 in args.offsets and results[("mutant", high + 1, seed)] == "hinit":
            high += 1
        works = results[("design", 0, seed)] == "pass" and results[("mutant", 0, seed)] == "hinit"
        if not works:
            problems.append(f"seed {seed}: the sweep {BENCH_SWEEP} does not pass the design and kill the mutant")
            print(f"  {seed:>4}  {'-':>18}  {'-':>19}  {'-':>7}  {'-':>5}  -")
            continue
        low_text = f"{'<=' if low == args.offsets[0] else ''}{low:+d}"
        high_text = f"{'>=' if high == args.offsets[-1] else ''}{high:+d}"
        earlier.append((-low, low == args.offsets[0]))
        later.append((high, high == args.offsets[-1]))
        killing = " ".join(str(delay) for delay in frames[("mutant", 0, seed)])
        print(f"  {seed:>4}  {low_text:>18}  {high_text:>19}  {-low:>7}  {high:>5}  {killing}")
    if earlier and later:
        least_earlier = min(earlier)
        least_later = min(later)
        print(f"least margin over seeds {args.seeds[0]} to {args.seeds[-1]}, in cclk cycles: "
              f"{'at least ' if least_earlier[1] else ''}{least_earlier[0]} earlier, "
              f"{'at least ' if least_later[1] else ''}{least_later[0]} later")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{len(results)} runs, {len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--offsets", type=int, nargs="+", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--extra", nargs="*", default=[], help="further files of every run, such as memory models")
    args = parser.parse_args()
    args.offsets = sorted(args.offsets)
    args.seeds = sorted(args.seeds)
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Judge the log of the partition testbench's long run: the run passes, the write count wraps with the
output compared across it, an output restarts with the count in its upper half, every restart shows a
correct frame within three source frames, and the progress assertion reports no failure."""
import argparse
import re
import sys

COUNT_RANGE = 1 << 22
HALF_COUNT = 1 << 21
MOST_FRAMES = 3

SUMMARY = re.compile(r"^long run: (\d+) words written, (\d+) source frames, highest write count (\d+), "
                     r"(\d+) wraps of the write count, (\d+) decoded in the pixel domain$")
WRAP = re.compile(r"^long run: wrap (\d+) in source frame (\d+), (.+)$")
CLEARED = re.compile(r"^\d+: long run: restart (\d+): STOP cleared with the write count at (\d+) \((upper|lower) half\)")
RESULT = re.compile(r"^\d+: long run: restart (\d+): write count (\d+) at the release, "
                    r"first correct frame of source frame (-?\d+), source frames to it: (-?\d+)$")
PROGRESS = re.compile(r"^source progress \S+: (\d+) pclk cycles checked, (\d+) failures$")
ORIGIN = re.compile(r"^frame origin \S+: (\d+) frame origins taken, least progress at one (\d+) words, "
                    r"(\d+) pclk cycles before the first after a reset, (\d+) of them clamped$")
FINISH = re.compile(r"^(\d+): run long_run case \S+: (\d+) frames checked, (\d+) settling, (\d+) write count cycles checked, (\d+) errors$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--exit", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--limit", type=int, required=True, help="seconds the simulation was allowed")
    parser.add_argument("--seconds", type=int, default=-1, help="seconds the simulation took")
    args = parser.parse_args()

    reasons = []
    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"FAIL {args.log}: {error}")
        return 1

    if args.exit == 124:
        reasons.append(f"timed out after {args.limit} s")
    elif args.exit != 0:
        reasons.append(f"simulator exit {args.exit}")
    if "RUN PASSED" not in lines or "RUN FAILED" in lines:
        reasons.append("no RUN PASSED")
    errors = [line for line in lines if re.search(r"\bERROR\b|\$error|[Aa]ssertion failed", line)]
    if errors:
        reasons.append(f"{len(errors)} error lines, first: {errors[0]}")

    summary = [match for match in map(SUMMARY.match, lines) if match]
    if len(summary) != 1:
        reasons.append(f"{len(summary)} summary lines, expected 1")
    else:
        words, frames, highest, wraps, decoded = (int(value) for value in summary[0].groups())
        print(f"words written {words}, source frames {frames}, highest write count {highest}, "
              f"wraps {wraps}, decoded in the pixel domain {decoded}")
        if words < COUNT_RANGE:
            reasons.append(f"only {words} words written, fewer than 2^22")
        if highest != COUNT_RANGE - 1:
            reasons.append(f"highest write count {highest}, not {COUNT_RANGE - 1}")
        if wraps < 1 or decoded < 1:
            reasons.append("the write count did not wrap")

    wrap_lines = [match for match in map(WRAP.match, lines) if match]
    for match in wrap_lines:
        print(f"wrap {match.group(1)} in source frame {match.group(2)}: {match.group(3)}")
    if not any(match.group(3) == "compared exactly with the output running" for match in wrap_lines):
        reasons.append("no wrap compared with the output running")

    cleared = {int(match.group(1)): int(match.group(2)) for match in map(CLEARED.match, lines) if match}
    results = {int(match.group(1)): match for match in map(RESULT.match, lines) if match}
    upper = 0
    for number, count in sorted(cleared.items()):
        result = results.get(number)
        if result is None:
            reasons.append(f"restart {number} has no result line")
            continue
        frames_to = int(result.group(4))
        half = "upper" if count >= HALF_COUNT else "lower"
        print(f"restart {number}: write count {count} ({half} half), first correct frame of source frame "
              f"{result.group(3)}, source frames to it {frames_to}")
        if frames_to < 1 or frames_to > MOST_FRAMES:
            reasons.append(f"restart {number}: {frames_to} source frames to a correct frame")
        elif count >= HALF_COUNT:
            upper += 1
    if upper == 0:
        reasons.append("no restart with the write count in its upper half and a correct frame after it")

    progress = [match for match in map(PROGRESS.match, lines) if match]
    origin = [match for match in map(ORIGIN.match, lines) if match]
    if len(progress) != 1 or len(origin) != 1:
        reasons.append(f"{len(progress)} progress and {len(origin)} origin lines of the assertion, expected 1 each")
    else:
        checked, failures = (int(value) for value in progress[0].groups())
        origins, least, before, clamped = (int(value) for value in origin[0].groups())
        print(f"progress assertion: {checked} pclk cycles checked, {failures} failures, {origins} frame origins, "
              f"least progress at one {least} words, {before} cycles before the first origin after a reset, "
              f"{clamped} of them clamped")
        if checked == 0 or origins == 0:
            reasons.append("the progress assertion judged nothing")
        if failures:
            reasons.append(f"{failures} progress assertion failures")

    finish = [match for match in map(FINISH.match, lines) if match]
    if finish:
        simulated_ms = int(finish[0].group(1)) / 1e9
        print(f"simulated {simulated_ms:.1f} ms, {finish[0].group(2)} output frames checked, "
              f"{finish[0].group(3)} settling" + (f", {args.seconds} s" if args.seconds >= 0 else ""))
    else:
        reasons.append("no closing line of the run")

    if reasons:
        print(f"FAIL {args.log}")
        for reason in reasons:
            print(f"  {reason}")
        return 1
    print(f"pass {args.log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

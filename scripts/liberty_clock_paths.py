#!/usr/bin/env python3
"""Minimum and maximum clock tree path of each clock pin in Liberty views,
rising edge, at the first input transition of the table's template."""
import argparse
import re
import sys


def read_groups(text):
    """Yield (pin, timing_type, rise values, template) for each clock tree path arc."""
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if index:
            templates[name] = [float(v) for v in index.group(1).split(",")]
    pin = None
    depth = 0
    pin_depth = None
    timing = None
    position = 0
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{|timing\(\)\s*\{|\{|\}', text):
        token = match.group(0)
        if token.startswith("pin("):
            depth += 1
            pin = match.group(1)
            pin_depth = depth
        elif token.startswith("timing("):
            depth += 1
            timing = match.end()
        elif token == "{":
            depth += 1
        else:
            if timing is not None and depth == pin_depth + 1:
                body = text[timing:match.start()]
                kind = re.search(r"timing_type\s*:\s*(\w+)", body)
                rise = re.search(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)', body)
                if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
                    if not rise:
                        raise ValueError(f"pin {pin}: {kind.group(1)} without cell_rise")
                    if rise.group(1) not in templates:
                        raise ValueError(f"pin {pin}: unknown template {rise.group(1)}")
                    values = [float(v) for v in rise.group(2).split(",")]
                    yield pin, kind.group(1), values, templates[rise.group(1)]
                timing = None
            if pin_depth is not None and depth == pin_depth:
                pin = None
                pin_depth = None
            depth -= 1
        position = match.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", help="CORNER=FILE.lib")
    parser.add_argument("--clocks", nargs="+", required=True)
    arguments = parser.parse_args()

    table = {}
    for view in arguments.views:
        corner, path = view.split("=", 1)
        with open(path) as handle:
            text = handle.read()
        for pin, kind, values, index in read_groups(text):
            if index[0] != 0.0:
                raise ValueError(f"{path}: table of {pin} starts at {index[0]} ns, not 0")
            table[(corner, pin, kind)] = values[0]

    corners = [view.split("=", 1)[0] for view in arguments.views]
    missing = [(corner, clock) for corner in corners for clock in arguments.clocks
               for kind in ("min_clock_tree_path", "max_clock_tree_path")
               if (corner, clock, kind) not in table]
    if missing:
        print(f"no clock tree path for {missing}", file=sys.stderr)
        return 1
    print("clock " + " ".join(f"{corner:>16}" for corner in corners))
    for clock in arguments.clocks:
        cells = [f"{table[(corner, clock, 'min_clock_tree_path')]:.3f} to {table[(corner, clock, 'max_clock_tree_path')]:.3f}"
                 for corner in corners]
        print(f"{clock} " + " ".join(f"{cell:>16}" for cell in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys

# findings of the reference under which an x of the RTL may take any value
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}

PHYSICAL_CELLS = [
    "sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8",
    "sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_antennanp",
]


def without_port(text, top, port):
    header = re.compile(r"(module\s+%s\s*(?:#\s*\(.*?\)\s*)?\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"module {top} not found in the netlist")
    names = [name.strip() for name in found.group(2).split(",")]
    if port not in names:
        sys.exit(f"port {port} not found in module {top}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:found.start(2)] + kept + text[found.end(2):]

    # the port becomes an internal wire of the same width
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} in module {top}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder).resolve()
    inputs = folder / "in"
    reference = inputs / "ref.v"
    if not reference.is_file() or not (inputs / "ref.v.boxes").is_file():
        sys.exit(f"no reference in {inputs}")

    # candidate without its scan outputs, which the reference lacks too
    netlist = pathlib.Path(arguments.netlist).read_text()
    (inputs / "net.v").write_text(without_port(netlist, arguments.top, "scan_out"))

    stages = pathlib.Path(arguments.stages).resolve()
    if not stages.is_dir():
        sys.exit(f"no synthesis stages in {stages}")
    shutil.copytree(stages, inputs / "stages")

    kinds = set()
    findings = inputs / "ref.findings"
    if findings.is_file():
        kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"

    clocks = arguments.clock or ["cclk", "pclk"]
    libraries = [str(pathlib.Path(library).resolve()) for library in arguments.libraries]
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "constants: {scan_en: 0}",
        "control_rule: off",
        f"ignored_cells: {quoted(PHYSICAL_CELLS)}",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'equiv.json'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold the placed partition and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

LINE_BUFFER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
COEFFICIENT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
HALO = 40.0
MACRO_GAP = (38.0, 42.0)
UTILIZATION = (48.0, 60.0)
CHAIN_LIMIT = 1000
TOP_SIGNAL_LAYER = "Metal5"
PIN_LAYERS = {"Metal2", "Metal3"}
WEST_PORTS = re.compile(r"^(cclk|crst_n|in_\w+|cfg_\w+|scan_\w+|test_mode)(\[\d+\])?$")
EAST_PORTS = re.compile(r"^(pclk|prst_n|out_\w+)(\[\d+\])?$")
CLOCK_PORTS = {"cclk", "pclk"}
FIRST_STAGE = re.compile(r"(^|[./])stage1([\[$]|$)")
EPSILON = 0.002


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.is_block = False
        self.pins = {}
        self.pin_y = []


def read_lef(path, macros):
    macro = None
    pin = None
    for raw in Path(path).read_text().splitlines():
        words = raw.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = Macro(words[1])
            macros[macro.name] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro.is_block = words[1] == "BLOCK"
        elif words[0] == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            macro.pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            macro.pins[pin]["use"] = words[1]
        elif pin and words[0] == "RECT" and macro.pins[pin]["use"] == "SIGNAL":
            macro.pin_y.append((float(words[2]) + float(words[4])) / 2)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro.name:
                macro = None


def statements(lines):
    text = " ".join(lines)
    return [part.split() for part in text.split(";") if part.strip()]


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    body = []
    for raw in Path(path).read_text().splitlines():
        words = raw.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, statements(body))
            section = None
        else:
            body.append(raw)
    return design


def parse_section(design, section, items):
    dbu = design["dbu"]
    for words in items:
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            entry = {"master": words[2]}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["status"] = word
                    entry["x"] = float(words[index + 2]) / dbu
                    entry["y"] = float(words[index + 3]) / dbu
                    entry["orient"] = words[index + 5]
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"layers": set(), "special": "SPECIAL" in words}
            for index, word in enumerate(words):
                if word == "LAYER":
                    entry["layers"].add(words[index + 1])
                elif word in ("PLACED", "FIXED"):
                    entry["x"] = float(words[index + 2]) / dbu
                    entry["y"] = float(words[index + 3]) / dbu
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
            design["pins"][name] = entry
        elif section == "NETS":
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = members


def plain(name):
    return name.replace("\\", "")


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def box_of(component, macros):
    width, height = macros[component["master"]].size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/scaler_partition/placed.def")
    parser.add_argument("--chains", default="build/scaler_partition/scan_chains.txt")
    parser.add_argument("--flow", default="flow/partition")
    args = parser.parse_args()

    checks = Checks()
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            kit / f"sg13g2_sram/lef/{LINE_BUFFER}.lef",
            kit / f"sg13g2_sram/lef/{COEFFICIENT}.lef"]
    missing = [str(path) for path in lefs + [Path(args.def_file), Path(args.chains)] if not path.is_file()]
    if missing:
        checks.report("inputs", False, "missing " + ", ".join(missing))
        return 1
    macros = {}
    for lef in lefs:
        read_lef(lef, macros)
    design = read_def(args.def_file)
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    unplaced = [name for name, c in components.items() if "x" not in c]
    checks.report("cells", not unknown and not unplaced,
                  f"{len(components)} placed" if not unknown and not unplaced
                  else f"masters without a LEF {unknown[:5]}, unplaced {unplaced[:5]}")
    if unknown or unplaced:
        return 1

    blocks = {name: c for name, c in components.items() if macros[c["master"]].is_block}
    boxes = [box_of(c, macros) for c in blocks.values()]
    for row in design["rows"]:
        x, y = float(row[3]) / design["dbu"], float(row[4]) / design["dbu"]
        count = int(row[7])
        step = float(row[11]) / design["dbu"]
        boxes.append((x, y, x + count * step, y + macros_site_height(macros)))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"core {core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f} um "
          f"({core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}), from the rows and macros")

    # utilization
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for b in (box_of(c, macros) for c in components.values()))
    utilization = 100.0 * used / core_area
    checks.report("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                  f"{utilization:.1f}% of the core in cells and macros, band {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%")

    # macros
    def macros_of(master):
        found = [(name, c) for name, c in blocks.items() if c["master"] == master]
        return sorted(found, key=lambda item: item[1]["x"])

    def faces(component):
        macro = macros[component["master"]]
        low = sum(macro.pin_y) / len(macro.pin_y) < macro.size[1] / 2
        return "south" if low == (component["orient"] in ("N", "FN")) else "north"

    buffers = macros_of(LINE_BUFFER)
    coefficients = macros_of(COEFFICIENT)
    checks.report("macro count", len(buffers) == 3 and len(coefficients) == 2,
                  f"{len(buffers)} line buffers, {len(coefficients)} coefficient macros")
    if len(buffers) == 3 and len(coefficients) == 2:
        problems = []
        buffer_boxes = [box_of(c, macros) for _, c in buffers]
        for (name, component), box in zip(buffers, buffer_boxes):
            if component["orient"] != "N":
                problems.append(f"{name} is {component['orient']}")
            if faces(component) != "south":
                problems.append(f"{name} pins face {faces(component)}")
            if abs(box[3] - core[3]) > EPSILON:
                problems.append(f"{name} top at {box[3]:.3f}, core top {core[3]:.3f}")
        if abs(buffer_boxes[0][0] - core[0]) > EPSILON:
            problems.append(f"{buffers[0][0]} is not on the west edge")
        if abs(buffer_boxes[2][2] - core[2]) > EPSILON:
            problems.append(f"{buffers[2][0]} is not on the east edge")
        gaps = [buffer_boxes[i + 1][0] - buffer_boxes[i][2] for i in range(2)]
        # the core's width comes from its aspect, so the row may be spread
        if not all(gap >= MACRO_GAP[0] for gap in gaps):
            problems.append(f"gaps {gaps[0]:.2f} and {gaps[1]:.2f} um, under one halo")
        checks.report("line buffers", not problems,
                      "; ".join(problems) or f"R0 along the north edge, west and east flush, gaps {gaps[0]:.2f} and {gaps[1]:.2f} um, pins south")

        problems = []
        coefficient_boxes = [box_of(c, macros) for _, c in coefficients]
        for (name, component), box in zip(coefficients, coefficient_boxes):
            if component["orient"] != "FS":
                problems.append(f"{name} is {component['orient']}")
            if faces(component) != "north":
                problems.append(f"{name} pins face {faces(component)}")
            if abs(box[1] - core[1]) > EPSILON:
                problems.append(f"{name} bottom at {box[1]:.3f}, core bottom {core[1]:.3f}")
        if abs(coefficient_boxes[0][0] - core[0]) > EPSILON:
            problems.append(f"{coefficients[0][0]} is not in the west corner")
        gap = coefficient_boxes[1][0] - coefficient_boxes[0][2]
        if not MACRO_GAP[0] <= gap <= MACRO_GAP[1]:
            problems.append(f"gap {gap:.2f} um")
        checks.report("coefficient macros", not problems,
                      "; ".join(problems) or f"MX along the south edge from the west corner, gap {gap:.2f} um, pins north, east end at x {coefficient_boxes[1][2]:.1f}")

    # halos
    halos = [(name, box_of(c, macros)) for name, c in blocks.items()]
    intruders = []
    for name, component in components.items():
        if name in blocks:
            continue
        box = box_of(component, macros)
        for macro_name, macro_box in halos:
            if (box[0] < macro_box[2] + HALO - EPSILON and box[2] > macro_box[0] - HALO + EPSILON
                    and box[1] < macro_box[3] + HALO - EPSILON and box[3] > macro_box[1] - HALO + EPSILON):
                intruders.append(f"{plain(name)} near {plain(macro_name)}")
    checks.report("halos", not intruders,
                  f"{len(intruders)} cells within {HALO:.0f} um of a macro, such as {intruders[:3]}" if intruders
                  else f"no standard cell within {HALO:.0f} um of a macro")

    # pin sides
    die = design["die"]
    die_box = [value / design["dbu"] for value in (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))]
    problems = []
    counts = {"west": 0, "east": 0}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        name = plain(name)
        side = None
        if abs(pin.get("x", -1) - die_box[0]) < 1.0:
            side = "west"
        elif abs(pin.get("x", -1) - die_box[2]) < 1.0:
            side = "east"
        wanted = "west" if WEST_PORTS.match(name) else "east" if EAST_PORTS.match(name) else None
        if wanted is None:
            problems.append(f"{name} belongs to no group")
        elif side != wanted:
            problems.append(f"{name} on {side or 'no edge'}, wanted {wanted}")
        else:
            counts[side] += 1
        if not pin["layers"] <= PIN_LAYERS:
            problems.append(f"{name} on {sorted(pin['layers'])}")
    buses = {}
    for name, pin in design["pins"].items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", plain(name))
        if match and "y" in pin:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), pin["y"]))
    for bus, bits in buses.items():
        order = [y for _, y in sorted(bits)]
        if not (all(a > b for a, b in zip(order, order[1:])) or all(a < b for a, b in zip(order, order[1:]))):
            problems.append(f"{bus} bits out of order")
    checks.report("pins", not problems,
                  "; ".join(problems[:6]) or f"{counts['west']} west, {counts['east']} east, on Metal2 or Metal3, buses in bit order")

    # routing layers
    settings = sorted(Path(args.flow).glob("*.tcl"))
    ranges = []
    for script in settings:
        for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+(\w+)-(\w+)", script.read_text()):
            ranges.append((script.name, match.group(2)))
    wrong = [f"{name} ends on {top}" for name, top in ranges if top != TOP_SIGNAL_LAYER]
    checks.report("routing layers", bool(ranges) and not wrong,
                  "; ".join(wrong) if wrong else f"highest signal layer {TOP_SIGNAL_LAYER} in {', '.join(n for n, _ in ranges)}"
                  if ranges else f"no set_routing_layers in {args.flow}")

    check_chains(checks, design, macros, args.chains)
    print(f"{checks.failed} checks failed" if checks.failed else "all checks passed")
    return 1 if checks.failed else 0


def macros_site_height(macros):
    return macros["sg13g2_inv_1"].size[1]


def check_chains(checks, design, macros, chain_file):
    components = design["components"]
    pin_net = {}
    net_members = {}
    for net, members in design["nets"].items():
        net_members[net] = members
        for owner, pin in members:
            pin_net[(plain(owner), pin)] = net
    plain_components = {plain(name): c for name, c in components.items()}

    def driver(net):
        for owner, pin in net_members.get(net, []):
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", plain(pin))
                continue
            master = macros[components[owner]["master"]]
            if master.pins.get(pin, {}).get("direction") == "OUTPUT":
                return (plain(owner), pin)
        return None

    def through_buffers(net):
        # follow buffers back to the real source of a net
        for _ in range(64):
            source = driver(net)
            if source is None or source[0] == "PIN":
                return source
            master = macros[plain_components[source[0]]["master"]]
            inputs = [p for p, info in master.pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            if "buf" not in master.name or len(inputs) != 1:
                return source
            net = pin_net.get((source[0], inputs[0]))
            if net is None:
                return None
        return None

    def clock_port(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = macros[plain_components[source[0]]["master"]]
            inputs = [p for p, info in master.pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            if "CLK" in inputs:
                inputs = ["CLK"]
            if len(inputs) != 1:
                return None
            net = pin_net.get((source[0], inputs[0]))
        return None

    chains = []
    for raw in Path(chain_file).read_text().splitlines():
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 6:
            chains.append({"index": int(words[1]), "clock": words[2], "in": words[3], "out": words[4],
                           "length": int(words[5]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(plain(words[0]))
    scan_ports = [plain(name) for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", plain(name))]
    checks.report("chain count", len(chains) == len(scan_ports) and len(chains) > 0,
                  f"{len(chains)} chains for {len(scan_ports)} scan_in ports")

    scan_flops = {name for name, c in plain_components.items() if "SCD" in macros[c["master"]].pins}
    seen = set()
    problems = []
    lengths = []
    for chain in chains:
        flops = chain["flops"]
        lengths.append(len(flops))
        label = f"chain {chain['index']}"
        if len(flops) != chain["length"]:
            problems.append(f"{label} lists {len(flops)} flops, header says {chain['length']}")
        if len(flops) > CHAIN_LIMIT:
            problems.append(f"{label} holds {len(flops)} flops")
        if chain["clock"] not in CLOCK_PORTS:
            problems.append(f"{label} clock {chain['clock']}")
        clocks = {clock_port(flop) for flop in flops}
        if clocks != {chain["clock"]}:
            problems.append(f"{label} flops on {sorted(str(c) for c in clocks)}")
        if flops and FIRST_STAGE.search(flops[-1]):
            problems.append(f"{label} ends on the synchronizer stage {flops[-1]}")
        source = ("PIN", chain["in"])
        for flop in flops:
            if flop not in scan_flops:
                problems.append(f"{label}: {flop} is no scan flop")
                break
            if flop in seen:
                problems.append(f"{label}: {flop} is in two chains")
            seen.add(flop)
            if through_buffers(pin_net.get((flop, "SCD"))) != source:
                problems.append(f"{label}: SCD of {flop} is not fed from {source}")
                break
            source = (flop, "Q")
        out_net = pin_net.get(("PIN", chain["out"]))
        if flops and (out_net is None or through_buffers(out_net) != source):
            problems.append(f"{label}: {chain['out']} is not fed from the last flop")
    left_out = scan_flops - seen
    if left_out:
        problems.append(f"{len(left_out)} scan flops in no chain, such as {sorted(left_out)[:3]}")
    checks.report("chains", not problems and bool(chains),
                  "; ".join(problems[:6]) if problems else
                  f"{len(seen)} flops, lengths {min(lengths)} to {max(lengths)} (limit {CHAIN_LIMIT}), "
                  f"each chain on one clock, stitched as listed, no chain ends on a first stage")


if __name__ == "__main__":
    sys.exit(main())

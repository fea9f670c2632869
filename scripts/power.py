#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

PARTITION_MODULE = "scaler_partition"
TOP_MODULE = "shelduck_scl"
COPIES = ["u_partition0", "u_partition1", "u_partition2", "u_partition3"]
KINDS = ["clock", "register", "logic", "SRAM"]
SPLIT_UNITS = {"u_pixel_side"}
UNASSIGNED = "unassigned"
FILLER = "filler"
LEAST_ANNOTATED = 95.0


class Failure(Exception):
    pass


def need(path, what):
    if not path or not Path(path).is_file():
        raise Failure(f"{what} {path} is missing")
    return Path(path)


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(path.read_text()) if not token.startswith("/*")]
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Failure(f"cannot parse {path}: unbalanced braces near token {position}")
            position += 1
            continue
        if token in (";", "\\"):
            position += 1
            continue
        if position + 1 >= len(tokens):
            raise Failure(f"cannot parse {path}: file ends inside a statement")
        following = tokens[position + 1]
        if following == ":":
            end = position + 2
            value = []
            while end < len(tokens) and tokens[end] not in (";", "}") and not (
                    end + 1 < len(tokens) and tokens[end + 1] in (":", "(") and value):
                value.append(tokens[end])
                end += 1
            stack[-1].attributes[token] = " ".join(value).strip('"')
            position = end
            continue
        if following == "(":
            end = position + 2
            args = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] not in (",", "\\"):
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            position = end
            continue
        raise Failure(f"cannot parse {path}: unexpected token {token!r}")
    if len(stack) != 1:
        raise Failure(f"cannot parse {path}: {len(stack) - 1} groups left open")
    return root


class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = "combinational"
        self.gate_clock = None
        self.gate_output = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def repeats(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        pin = inputs[0]
        return function in (pin, "!" + pin, pin + "'")


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(need(path, "Liberty file"))
        if not library.groups or library.groups[0].kind != "library":
            raise Failure(f"cannot parse {path}: no library group")
        types = {}
        for group in library.groups[0].groups:
            if group.kind == "type" and group.args:
                low = int(group.attributes.get("bit_to", 0))
                high = int(group.attributes.get("bit_from", 0))
                types[group.args[0]] = (high, low)
        for group in library.groups[0].groups:
            if group.kind != "cell" or not group.args:
                continue
            cell = LibCell(group.args[0])
            if "clock_gating_integrated_cell" in group.attributes:
                cell.kind = "clock_gate"
            for member in group.groups:
                if member.kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell.kind != "clock_gate":
                    cell.kind = "sequential"
                if member.kind == "memory" or group.attributes.get("is_macro_cell") == "true":
                    cell.kind = "macro"
                if member.kind == "pin" and member.args:
                    add_pin(cell, member.args[0], member)
                if member.kind == "bus" and member.args:
                    bus_type = member.attributes.get("bus_type")
                    if bus_type not in types:
                        raise Failure(f"cannot parse {path}: bus {member.args[0]} of {cell.name} has no type")
                    high, low = types[bus_type]
                    step = 1 if high >= low else -1
                    for bit in range(low, high + step, step):
                        add_pin(cell, f"{member.args[0]}[{bit}]", member)
            if group.attributes.get("is_macro_cell") == "true":
                cell.kind = "macro"
            if cell.kind == "clock_gate" and not (cell.gate_clock and cell.gate_output):
                raise Failure(f"cannot parse {path}: clock gate {cell.name} names no clock or output pin")
            cells[cell.name] = cell
    return cells


def add_pin(cell, name, group):
    direction = group.attributes.get("direction")
    if direction is None:
        return
    cell.directions[name] = direction
    if "function" in group.attributes:
        cell.functions[name] = group.attributes["function"]
    if group.attributes.get("clock") == "true":
        cell.clock_pins.add(name)
    if group.attributes.get("clock_gate_clock_pin") == "true":
        cell.gate_clock = name
        cell.clock_pins.add(name)
    if group.attributes.get("clock_gate_out_pin") == "true":
        cell.gate_output = name


# verilog netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


def vector_bit(base, index):
    return f"{base}\\[{index}\\]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [vector_bit(name, bit) for bit in range(high, low + step, step)]


def constant_bits(token):
    size, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise Failure(f"cannot parse the constant {token}")
    number = int(digits, base)
    return ["1" if (number >> bit) & 1 else "0" for bit in range(int(size) - 1, -1, -1)]


class Parser:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"cannot parse {self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token is not None and "'" in token:
            self.take()
            return constant_bits(token)
        escaped = token is not None and token.startswith("\\")
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [vector_bit(name, bit) for bit in range(high, low + step, step)]
        if not escaped and name in module.widths:
            return module.port_bits(name)
        return [name]


def read_netlist(path):
    text = need(path, "netlist").read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    parser = Parser(path, VERILOG_TOKEN.findall(text))
    modules = {}
    while parser.peek() is not None:
        parser.take("module")
        module = Module(parser.name())
        parser.take("(")
        while parser.peek() != ")":
            token = parser.take()
            if token != ",":
                module.ports.append(token[1:] if token.startswith("\\") else token)
        parser.take(")")
        parser.take(";")
        while parser.peek() != "endmodule":
            keyword = parser.take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if parser.peek() == "[":
                    parser.take("[")
                    high = int(parser.take())
                    parser.take(":")
                    low = int(parser.take())
                    parser.take("]")
                    width = (high, low)
                while True:
                    name = parser.name()
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if parser.peek() == ",":
                        parser.take(",")
                        continue
                    parser.take(";")
                    break
            elif keyword == "assign":
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                parser.take(";")
                if len(left) != len(right):
                    raise Failure(f"cannot parse {path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = keyword[1:] if keyword.startswith("\\") else keyword
                name = parser.name()
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    if parser.peek() == ",":
                        parser.take(",")
                        continue
                    parser.take(".")
                    pin = parser.name()
                    parser.take("(")
                    bits = [] if parser.peek() == ")" else parser.expression(module)
                    parser.take(")")
                    pins[pin] = bits
                parser.take(")")
                parser.take(";")
                module.instances.append((name, cell, pins))
        parser.take("endmodule")
        modules[module.name] = module
    return modules


def pin_bits(pin, bits, widths):
    if len(bits) == 1 and pin not in widths:
        return [(pin, bits[0])]
    if pin not in widths:
        raise Failure(f"pin {pin} takes {len(bits)} bits and is no bus")
    high, low = widths[pin]
    step = -1 if high >= low else 1
    names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
    if len(names) != len(bits):
        raise Failure(f"bus {pin} has {len(names)} bits and is given {len(bits)}")
    return list(zip(names, bits))


def cell_buses(cell):
    widths = {}
    for pin in cell.directions:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            high, low = widths.get(match.group(1), (int(match.group(2)), int(match.group(2))))
            bit = int(match.group(2))
            widths[match.group(1)] = (max(high, bit), min(low, bit))
    return widths


# connectivity of one level

class Level:
    def __init__(self, module, cells, partition=None):
        self.module = module
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.boundary = set()
        alias = {}

        def root(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            alias[root(left)] = root(right)
        for name in module.ports:
            direction = module.directions.get(name)
            for bit in module.port_bits(name):
                net = root(bit)
                if direction == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        buses = {}
        for name, cell_name, connections in module.instances:
            if partition is not None and cell_name == partition.name:
                self.boundary.add(name)
                directions = partition.directions
                widths = partition.widths
            elif cell_name in cells:
                directions = None
                if cell_name not in buses:
                    buses[cell_name] = cell_buses(cells[cell_name])
                widths = buses[cell_name]
            else:
                raise Failure(f"instance {name} of {module.name} is a {cell_name}, which no Liberty file holds")
            self.cells[name] = cell_name
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                for bit_pin, bit in pin_bits(pin, bits, widths):
                    net = root(bit) if bit not in ("0", "1") else bit
                    pins[bit_pin] = net
                    if directions is not None:
                        direction = directions.get(pin)
                    else:
                        direction = cells[cell_name].directions.get(bit_pin)
                    if direction is None:
                        raise Failure(f"pin {bit_pin} of {name} ({cell_name}) is not in its cell")
                    if net in ("0", "1"):
                        continue
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, bit_pin))
                    else:
                        self.drivers[net] = (name, bit_pin)
            self.pins[name] = pins


def unit_of(name):
    parts = [part for part in re.split(r"[./]", name) if part]
    if len(parts) < 2:
        return None
    if parts[0] in SPLIT_UNITS and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def classify(level, cells, clock_ports):
    kinds = {}
    units = {}

    # clock network from the clock ports through buffers, inverters and clock gates
    def clock_output(instance, pin):
        cell = cells[level.cells[instance]]
        if cell.kind == "clock_gate" and pin == cell.gate_clock:
            return level.pins[instance].get(cell.gate_output), True
        if cell.kind == "combinational" and cell.repeats():
            return level.pins[instance].get(cell.outputs()[0]), True
        return None, False

    # a clock gate without hierarchy in its name belongs to the one unit that its clock reaches
    def sink_unit(net):
        found = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in level.loads.get(current, []):
                if instance == "port" or instance in level.boundary:
                    continue
                output, passes = clock_output(instance, pin)
                if passes:
                    if output:
                        stack.append(output)
                elif unit_of(instance):
                    found.add(unit_of(instance))
        return found.pop() if len(found) == 1 else None

    owners = {}
    queue = []
    for port in clock_ports:
        if ("port", port) not in level.drivers.values():
            raise Failure(f"clock port {port} is no input of {level.module.name}")
        queue.append((port, f"clock tree {port}"))
    seen = set()
    while queue:
        net, owner = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in level.loads.get(net, []):
            if instance == "port" or instance in level.boundary:
                continue
            cell = cells[level.cells[instance]]
            if cell.kind == "clock_gate" and pin == cell.gate_clock:
                output = level.pins[instance].get(cell.gate_output)
                named = unit_of(instance) or (sink_unit(output) if output else None)
                kinds[instance] = "clock"
                owners[instance] = named or owner
                if output:
                    queue.append((output, named or owner))
            elif cell.kind == "combinational" and cell.repeats():
                kinds[instance] = "clock"
                owners[instance] = unit_of(instance) or owner
                output = level.pins[instance].get(cell.outputs()[0])
                if output:
                    queue.append((output, owner))
    units.update(owners)

    for instance, cell_name in level.cells.items():
        if instance in level.boundary or instance in kinds:
            continue
        kind = cells[cell_name].kind
        kinds[instance] = {"sequential": "register", "macro": "SRAM"}.get(kind, "logic")

    # units of the cells that carry no hierarchy in their names
    named = {}
    for instance in level.cells:
        if instance not in level.boundary:
            unit = unit_of(instance)
            if unit:
                named[instance] = unit
    index = {}
    for unit in sorted(set(named.values())):
        index[unit] = 1 << len(index)

    def follow(instance):
        return (instance not in named and instance not in level.boundary and instance != "port"
                and kinds.get(instance) == "logic" and cells[level.cells[instance]].kind == "combinational")

    forward = {}
    backward = {}

    def reach(net, memo, step):
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            base, following = step(current)
            if expanded:
                mask = base
                for other in following:
                    mask |= memo.get(other, 0)
                memo[current] = mask
                open_nets.discard(current)
            else:
                stack.append((current, True))
                open_nets.add(current)
                for other in following:
                    if other not in memo and other not in open_nets:
                        stack.append((other, False))
        return memo[net]

    def forward_step(net):
        mask = 0
        following = []
        for instance, pin in level.loads.get(net, []):
            if instance in named:
                mask |= index[named[instance]]
            elif follow(instance):
                cell = cells[level.cells[instance]]
                following += [level.pins[instance][out] for out in cell.outputs() if level.pins[instance].get(out)]
        return mask, following

    def backward_step(net):
        driver = level.drivers.get(net)
        if driver is None:
            return 0, []
        instance = driver[0]
        if instance in named:
            return index[named[instance]], []
        if follow(instance):
            cell = cells[level.cells[instance]]
            return 0, [level.pins[instance][pin] for pin in cell.inputs()
                       if level.pins[instance].get(pin) not in (None, "0", "1")]
        return 0, []

    names = {bit: unit for unit, bit in index.items()}
    for instance in level.cells:
        if instance in level.boundary or instance in units:
            continue
        if instance in named:
            units[instance] = named[instance]
            continue
        cell = cells[level.cells[instance]]
        if not cell.directions:
            units[instance] = FILLER
            continue
        pins = level.pins[instance]
        mask = 0
        for out in cell.outputs():
            if pins.get(out) not in (None, "0", "1"):
                mask |= reach(pins[out], forward, forward_step)
        if mask and mask & (mask - 1) == 0:
            units[instance] = names[mask]
            continue
        mask = 0
        for pin in cell.inputs():
            if pins.get(pin) not in (None, "0", "1"):
                mask |= reach(pins[pin], backward, backward_step)
        units[instance] = names[mask] if mask and mask & (mask - 1) == 0 else UNASSIGNED
    return kinds, units


# activity

SAIF_NET = re.compile(r"^\s*\((\S+)\s+((?:\(\w+ \d+\)\s*)+)\)\s*$")
SAIF_STATE = re.compile(r"\((\w+) (\d+)\)")


def read_activity(path, scope):
    header = []
    scopes = {}
    stack = []
    duration = None
    with open(need(path, "activity file")) as saif:
        for number, line in enumerate(saif, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            if not stack and not stripped.startswith("(INSTANCE"):
                if stripped.startswith("(DURATION"):
                    duration = int(stripped.split()[1].rstrip(")"))
                if stripped not in ("(SAIFILE", ")"):
                    header.append(stripped)
                continue
            if stripped.startswith("(INSTANCE"):
                fields = stripped.split()
                if len(fields) != 2:
                    raise Failure(f"cannot parse {path}:{number}: {stripped}")
                stack.append(fields[1])
            elif stripped == "(NET":
                stack.append("(NET")
            elif stripped == ")":
                if not stack:
                    raise Failure(f"cannot parse {path}:{number}: unbalanced parenthesis")
                stack.pop()
            else:
                match = SAIF_NET.match(line)
                if not match or not stack or stack[-1] != "(NET":
                    raise Failure(f"cannot parse {path}:{number}: {stripped[:80]}")
                path_name = "/".join(stack[:-1])
                if path_name == scope or path_name.startswith(scope + "/"):
                    states = dict((state, int(value)) for state, value in SAIF_STATE.findall(match.group(2)))
                    scopes.setdefault(path_name, {})[match.group(1)] = states
    if stack:
        raise Failure(f"cannot parse {path}: {len(stack)} groups left open")
    if duration is None:
        raise Failure(f"{path} gives no DURATION")
    if scope not in scopes:
        raise Failure(f"{path} holds no scope {scope}")
    return header, duration, scopes


def timescale(header):
    for row in header:
        match = re.match(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", row)
        if match:
            return int(match.group(1)) * {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match.group(2)]
    raise Failure("the activity file gives no TIMESCALE")


def saif_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$\[\].]*", name):
        return name
    quoted = name.replace("\\", "\\\\").replace("/", "\\\\/").replace('"', '\\"')
    return f'"{quoted}" cell'


def write_pin_activity(path, header, duration, scopes, scope, levels):
    missing = []

    def states_of(nets, net):
        if net == "0":
            return {"T0": duration, "T1": 0, "TC": 0}
        if net == "1":
            return {"T0": 0, "T1": duration, "TC": 0}
        return nets.get(net)

    def line(pin, states, indent):
        return (f"{indent}({pin} (T0 {states.get('T0', 0)}) (T1 {states.get('T1', 0)}) "
                f"(TX {states.get('TX', 0)}) (TZ {states.get('TZ', 0)}) (TC {states.get('TC', 0)}))\n")

    def cells_of(out, level, nets, indent):
        for instance, pins in level.pins.items():
            if instance in level.boundary:
                continue
            rows = []
            for pin, net in pins.items():
                states = states_of(nets, net)
                if states is None:
                    missing.append(net)
                    continue
                rows.append(line(pin.replace("[", "\\[").replace("]", "\\]"), states, indent + "  "))
            if rows:
                out.write(f"{indent}(INSTANCE {saif_name(instance)}\n{indent} (NET\n")
                out.writelines(rows)
                out.write(f"{indent} )\n{indent})\n")

    parts = scope.split("/")
    with open(path, "w") as out:
        out.write("(SAIFILE\n")
        for row in header:
            out.write(row + "\n")
        for depth, part in enumerate(parts):
            out.write(" " * depth + f"(INSTANCE {part}\n")
        indent = " " * len(parts)
        top, partition = levels
        nets = scopes[scope]
        out.write(f"{indent}(NET\n")
        for name in top.module.ports:
            for bit in top.module.port_bits(name):
                if bit in nets:
                    out.write(line(bit, nets[bit], indent + " "))
        out.write(f"{indent})\n")
        cells_of(out, top, nets, indent)
        for copy in COPIES:
            copy_nets = scopes.get(f"{scope}/{copy}")
            if copy_nets is None:
                raise Failure(f"the activity file holds no scope {scope}/{copy}")
            out.write(f"{indent}(INSTANCE {copy}\n")
            cells_of(out, partition, copy_nets, indent + " ")
            out.write(f"{indent})\n")
        for depth in range(len(parts) - 1, -1, -1):
            out.write(" " * depth + ")\n")
        out.write(")\n")
    return missing


# power of every instance

def run_analysis(args, out, activity):
    environment = dict(os.environ)
    environment.update({
        "POWER_TOP_NETLIST": str(Path(args.top_netlist).resolve()),
        "POWER_PARTITION_NETLIST": str(Path(args.partition_netlist).resolve()),
        "POWER_TOP_SPEF": str(Path(args.top_spef).resolve()),
        "POWER_PARTITION_SPEF": str(Path(args.partition_spef).resolve()),
        "POWER_ACTIVITY": str(activity.resolve()),
        "POWER_SCOPE": args.scope,
        "POWER_SDC": str(Path(args.sdc).resolve()),
        "POWER_OUT": str(out.resolve()),
    })
    script = Path(__file__).resolve().parent / "power.tcl"
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
    with open(out / "analysis.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (out / "analysis.log").read_text()
    errors = [row for row in text.splitlines() if row.startswith("Error") or row.startswith("power: ") and "written" not in row]
    if status != 0 or errors or not re.search(r"^power: \d+ instances written", text, re.M):
        shown = "; ".join(errors[:3]) or f"exit status {status}"
        raise Failure(f"the power analysis failed ({shown}), see {out / 'analysis.log'}")


def read_annotation(path):
    counts = {}
    for row in need(path, "annotation report").read_text().splitlines():
        fields = row.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    if "unannotated" not in counts:
        raise Failure(f"cannot parse {path}: no count of unannotated pins")
    total = sum(counts.values())
    annotated = sum(value for origin, value in counts.items() if origin in ("saif", "vcd"))
    if total == 0:
        raise Failure(f"{path} counts no pins")
    return annotated, total


def read_instances(path):
    rows = []
    with open(need(path, "instance power table")) as table:
        reader = csv.reader(table, delimiter="\t")
        heading = next(reader, None)
        if heading is None or heading[:2] != ["instance", "cell"] or "total_w" not in heading:
            raise Failure(f"cannot parse {path}: unexpected heading {heading}")
        for number, row in enumerate(reader, 2):
            try:
                powers = [float(row[heading.index(column)]) for column in
                          ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (ValueError, IndexError):
                raise Failure(f"cannot parse {path}:{number}: {row}")
            if any(value != value for value in powers):
                raise Failure(f"{path}:{number}: {row[0]} has no power figure")
            rows.append((row[0], row[1], powers))
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def aggregate(rows, levels, classes, place):
    totals = {}
    counts = {}
    for name, cell, powers in rows:
        level_name, label, local = place(name)
        level = levels[level_name]
        if local not in level.cells:
            raise Failure(f"instance {name} is not in the {level_name} netlist")
        if level.cells[local] != cell:
            raise Failure(f"instance {name} is a {cell} in the power table and a {level.cells[local]} in the netlist")
        if local in level.boundary:
            # a partition's abstract view carries no power, which its own run gives
            if any(powers):
                raise Failure(f"partition instance {name} carries power in the power table")
            continue
        kinds, units = classes[level_name]
        key = (label, units[local], kinds[local])
        entry = totals.setdefault(key, [0.0, 0.0, 0.0, 0.0])
        for position, value in enumerate(powers):
            entry[position] += value * 1000.0
        counts[key] = counts.get(key, 0) + 1
    return totals, counts


def write_units(path, run, totals, counts):
    with open(path, "w") as table:
        table.write("run\tlevel\tunit\tkind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for (level, unit, kind) in sorted(totals):
            internal, switching, leakage, total = totals[(level, unit, kind)]
            table.write(f"{run}\t{level}\t{unit}\t{kind}\t{counts[(level, unit, kind)]}\t"
                        f"{internal:.6f}\t{switching:.6f}\t{leakage:.6f}\t{total:.6f}\n")


def read_units(path):
    totals = {}
    with open(need(path, "unit table")) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            try:
                key = (row["level"], row["unit"], row["kind"])
                totals[key] = [float(row[column]) for column in
                               ("internal_mw", "switching_mw", "leakage_mw", "total_mw")]
                totals[key].append(int(row["cells"]))
            except (KeyError, ValueError, TypeError):
                raise Failure(f"cannot parse {path}: {row}")
    if not totals:
        raise Failure(f"{path} lists no unit")
    return totals


def level_totals(totals):
    sums = {}
    for (level, unit, kind), values in totals.items():
        sums[level] = sums.get(level, 0.0) + values[3]
    return sums


def load_design(args):
    cells = read_cells(args.liberty)
    partition_modules = read_netlist(args.partition_netlist)
    top_modules = read_netlist(args.top_netlist)
    if PARTITION_MODULE not in partition_modules:
        raise Failure(f"{args.partition_netlist} holds no module {PARTITION_MODULE}")
    if TOP_MODULE not in top_modules:
        raise Failure(f"{args.top_netlist} holds no module {TOP_MODULE}")
    partition_module = partition_modules[PARTITION_MODULE]
    partition = Level(partition_module, cells)
    top = Level(top_modules[TOP_MODULE], cells, partition_module)
    copies = sorted(name for name, cell in top.cells.items() if cell == PARTITION_MODULE)
    if copies != COPIES:
        raise Failure(f"the top holds partition copies {copies}, expected {COPIES}")
    classes = {
        "partition": classify(partition, cells, args.partition_clocks),
        "top": classify(top, cells, args.top_clocks),
    }
    return cells, partition, top, classes


def measure(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("units.tsv", "instances.tsv", "annotation.txt", "report_power.txt"):
        (out / stale).unlink(missing_ok=True)
    for path, what in ((args.top_spef, "top SPEF"), (args.partition_spef, "partition SPEF"), (args.sdc, "constraints")):
        need(path, what)
    cells, partition, top, classes = load_design(args)

    header, duration, scopes = read_activity(args.activity, args.scope)
    seconds = duration * timescale(header)
    activity = out / "pins.saif"
    missing = write_pin_activity(activity, header, duration, scopes, args.scope, (top, partition))
    if missing:
        shown = ", ".join(sorted(set(missing))[:5])
        print(f"power: {len(missing)} pin connections have no net in the activity file, first {shown}")

    run_analysis(args, out, activity)
    annotated, total = read_annotation(out / "annotation.txt")
    share = 100.0 * annotated / total
    print(f"power: {annotated} of {total} pins annotated from the activity file ({share:.2f}%)")
    if share < LEAST_ANNOTATED:
        raise Failure(f"only {share:.2f}% of the pins are annotated, at least {LEAST_ANNOTATED:.0f}% are needed")

    rows = read_instances(out / "instances.tsv")
    totals, counts = aggregate(rows, {"partition": partition, "top": top}, classes,
                               lambda name: split_flat(name, top))
    expected = len(COPIES) * len(partition.cells) + len(top.cells) - len(top.boundary)
    if sum(counts.values()) != expected:
        raise Failure(f"the power table gives {sum(counts.values())} leaf instances, the netlists hold {expected}")
    write_units(out / "units.tsv", args.run, totals, counts)
    sums = level_totals(totals)
    for level in COPIES + ["top"]:
        print(f"power {args.run} {level}: {sums.get(level, 0.0):.3f} mW")
    print(f"power {args.run} block: {sum(sums.values()):.3f} mW over {seconds * 1e6:.1f} us")
    (out / "duration.txt").write_text(f"{seconds * 1e9:.0f} ns\n")



def split_flat(name, top):
    match = re.match(r"^(u_partition\d+)/(.+)$", name)
    if match and name not in top.cells:
        return "partition", match.group(1), match.group(2)
    return "top", "top", name


def check(args):
    sums = level_totals(read_units(args.run))
    if args.workload_mw is not None:
        reference = {COPIES[number]: args.workload_mw for number in args.stopped}
        source = f"given as {args.workload_mw:.3f} mW"
    elif args.workload:
        workload = level_totals(read_units(args.workload))
        reference = {COPIES[number]: workload.get(COPIES[number]) for number in args.stopped}
        source = f"from {args.workload}"
    else:
        raise Failure("the check needs the workload figure: give --workload or --workload-mw")
    if not args.stopped or any(number not in range(len(COPIES)) for number in args.stopped):
        raise Failure(f"stopped partition copies {args.stopped} are not among 0 to {len(COPIES) - 1}")
    failed = []
    for number in args.stopped:
        copy = COPIES[number]
        base = reference.get(copy)
        if not base or base <= 0.0:
            raise Failure(f"no workload power of {copy} {source}")
        if copy not in sums:
            raise Failure(f"{args.run} gives no power of {copy}")
        share = 100.0 * sums[copy] / base
        verdict = "pass" if share <= args.limit_percent else "FAIL"
        print(f"stopped {copy}: {sums[copy]:.3f} mW, {share:.1f}% of its workload {base:.3f} mW ({source}), "
              f"limit {args.limit_percent:.1f}%: {verdict}")
        if share > args.limit_percent:
            failed.append(copy)
    if failed:
        raise Failure(f"{len(failed)} stopped partitions draw more than {args.limit_percent:.1f}% of their workload "
                      f"power ({', '.join(failed)})")
    print(f"stopped outputs: PASS, {len(args.stopped)} partitions within {args.limit_percent:.1f}% of their workload power")


# tables of both runs

def signoff_units(args, partition, top, classes):
    runs = {}
    for path, level in ((args.signoff_partition, partition), (args.signoff_top, top)):
        if not path:
            continue
        name = "partition" if level is partition else "top"
        rows = read_instances(Path(path))
        totals, counts = aggregate(rows, {name: level}, classes, lambda instance: (name, name, instance))
        runs.update({key: values + [counts[key]] for key, values in totals.items()})
    return runs


def by_unit(totals, level):
    table = {}
    for (row_level, unit, kind), values in totals.items():
        if row_level == level:
            table.setdefault(unit, {})[kind] = values[3]
    return table


def unit_order(tables):
    weight = {}
    for table in tables:
        for unit, kinds in table.items():
            weight[unit] = max(weight.get(unit, 0.0), sum(kinds.values()))
    special = [unit for unit in weight if unit.startswith("clock tree")]
    tail = [unit for unit in (UNASSIGNED, FILLER) if unit in weight]
    units = sorted((unit for unit in weight if unit not in special and unit not in tail), key=lambda unit: -weight[unit])
    return sorted(special) + units + tail


def figure(value):
    return f"{value:.3f}"


def list_table(lines, heading, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [heading] + rows:
        for position, cell in enumerate(row):
            mark = "*" if position == 0 else " "
            text = f"``{cell}``" if position == 0 and re.match(r"^u_", str(cell)) else str(cell)
            lines.append(f"   {mark} - {text}" if text else f"   {mark} -")
    lines.append("")


def kind_rows(table, units, kinds, extra=None):
    rows = []
    sums = {kind: 0.0 for kind in kinds}
    extra_sum = 0.0
    for unit in units:
        kinds_of = table.get(unit, {})
        row = [unit]
        if extra is not None:
            value = sum(extra.get(unit, {}).values())
            extra_sum += value
            row.append(figure(value) if unit in extra else "")
        for kind in kinds:
            value = kinds_of.get(kind, 0.0)
            sums[kind] += value
            row.append(figure(value) if kind in kinds_of else "")
        row.append(figure(sum(kinds_of.values())))
        rows.append(row)
    total = ["total"] + ([figure(extra_sum)] if extra is not None else []) + [figure(sums[kind]) for kind in kinds]
    total.append(figure(sum(sums.values())))
    rows.append(total)
    return rows


def with_totals(rows, other, units):
    totals = [figure(sum(other.get(unit, {}).values())) for unit in units]
    totals.append(figure(sum(sum(kinds.values()) for kinds in other.values())))
    return [row + [total] for row, total in zip(rows, totals)]


def table(args):
    cells, partition, top, classes = load_design(args)
    workload = read_units(args.workload)
    stopped = read_units(args.stopped_run)
    signoff = signoff_units(args, partition, top, classes)
    stopped_copies = [COPIES[number] for number in args.stopped]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "power_table.tsv", "w") as tsv:
        tsv.write("run\tlevel\tunit\tkind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for run, totals in (("signoff", signoff), ("workload", workload), ("stopped", stopped)):
            for key in sorted(totals):
                values = totals[key]
                tsv.write(f"{run}\t{key[0]}\t{key[1]}\t{key[2]}\t{values[4]}\t" +
                          "\t".join(f"{value:.6f}" for value in values[:4]) + "\n")

    work_sums = level_totals(workload)
    stop_sums = level_totals(stopped)
    sign_sums = level_totals(signoff)
    lines = []
    if args.command_line:
        lines += [f".. generated by {args.command_line}", ""]

    # totals of each run
    rows = []
    for copy in COPIES:
        share = 100.0 * stop_sums.get(copy, 0.0) / work_sums[copy] if work_sums.get(copy) else 0.0
        note = ""
        if copy in stopped_copies:
            note = "pass" if share <= args.limit_percent else "FAIL"
            note = f"{share:.1f}% ({note})"
        signed = figure(sign_sums["partition"]) if copy == COPIES[0] and "partition" in sign_sums else ""
        rows.append([copy, signed, figure(work_sums.get(copy, 0.0)), figure(stop_sums.get(copy, 0.0)),
                     note or f"{share:.1f}%"])
    top_signed = figure(sign_sums["top"]) if "top" in sign_sums else ""
    rows.append(["top's own cells", top_signed, figure(work_sums.get("top", 0.0)), figure(stop_sums.get("top", 0.0)),
                 f"{100.0 * stop_sums.get('top', 0.0) / work_sums['top']:.1f}%" if work_sums.get("top") else ""])
    block_signed = ""
    if "partition" in sign_sums and "top" in sign_sums:
        block_signed = figure(len(COPIES) * sign_sums["partition"] + sign_sums["top"])
    work_block = sum(work_sums.values())
    stop_block = sum(stop_sums.values())
    rows.append(["block", block_signed, figure(work_block), figure(stop_block), f"{100.0 * stop_block / work_block:.1f}%"])
    list_table(lines, ["Level", "Sign-off, workload (mW)", "Workload (mW)", "Outputs stopped (mW)",
                       f"Stopped against workload (limit {args.limit_percent:g}% for a stopped partition)"], rows)

    # partition by unit and kind, the sign-off figures first where they are given
    reference = COPIES[0]
    shown = stopped_copies[0] if stopped_copies else COPIES[1]
    tables = [by_unit(workload, reference), by_unit(stopped, shown), by_unit(signoff, "partition")]
    units = unit_order(tables)
    if tables[2]:
        lines.append(f"The partition in the workload run by unit and kind (mW): the sign-off power check of the "
                     f"partition, whose activity is that of ``{reference}``, and the script's total for ``{reference}``.")
        lines.append("")
        list_table(lines, ["Unit"] + [f"sign-off {kind}" for kind in KINDS] + ["sign-off total", "script total"],
                   with_totals(kind_rows(tables[2], units, KINDS), tables[0], units))
    lines.append(f"Partition copy ``{reference}`` in the workload run, by unit and kind (mW).")
    lines.append("")
    list_table(lines, ["Unit"] + KINDS + ["total"], kind_rows(tables[0], units, KINDS))
    lines.append(f"Partition copy ``{shown}`` in the run with outputs 1 to 3 stopped, by unit and kind (mW).")
    lines.append("")
    list_table(lines, ["Unit"] + KINDS + ["total"], kind_rows(tables[1], units, KINDS))

    # every copy by unit
    copy_units = unit_order([by_unit(workload, copy) for copy in COPIES] + [by_unit(stopped, copy) for copy in COPIES])
    rows = []
    for unit in copy_units:
        row = [unit]
        for totals in (workload, stopped):
            for copy in COPIES:
                row.append(figure(sum(by_unit(totals, copy).get(unit, {}).values())))
        rows.append(row)
    rows.append(["total"] + [figure(work_sums.get(copy, 0.0)) for copy in COPIES] +
                [figure(stop_sums.get(copy, 0.0)) for copy in COPIES])
    lines.append("Every partition copy by unit (mW), workload run and run with outputs 1 to 3 stopped.")
    lines.append("")
    list_table(lines, ["Unit"] + [f"workload {number}" for number in range(len(COPIES))] +
               [f"stopped {number}" for number in range(len(COPIES))], rows)

    # top by unit and kind
    top_tables = [by_unit(workload, "top"), by_unit(stopped, "top"), by_unit(signoff, "top")]
    top_units = unit_order(top_tables)
    top_kinds = [kind for kind in KINDS if any(kind in kinds for table in top_tables for kinds in table.values())]
    if top_tables[2]:
        lines.append("The top's own cells in the workload run by unit and kind (mW): the sign-off power check of the "
                     "top, and the script's total.")
        lines.append("")
        list_table(lines, ["Unit"] + [f"sign-off {kind}" for kind in top_kinds] + ["sign-off total", "script total"],
                   with_totals(kind_rows(top_tables[2], top_units, top_kinds), top_tables[0], top_units))
    rows = []
    work_rows = kind_rows(top_tables[0], top_units, top_kinds)
    stop_rows = kind_rows(top_tables[1], top_units, top_kinds)
    for work_row, stop_row in zip(work_rows, stop_rows):
        rows.append(work_row + stop_row[1:])
    lines.append("The top's own cells by unit and kind (mW), in the workload run and in the run with outputs 1 to 3 "
                 "stopped.")
    lines.append("")
    list_table(lines, ["Unit"] + [f"workload {kind}" for kind in top_kinds] + ["workload total"] +
               [f"stopped {kind}" for kind in top_kinds] + ["stopped total"], rows)

    lines.append(NOTES)
    (out / "power_table.rst").write_text("\n".join(lines) + "\n")
    print(f"power table: {out / 'power_table.tsv'} and {out / 'power_table.rst'}")
    for copy in COPIES:
        print(f"  {copy}: workload {work_sums.get(copy, 0.0):.3f} mW, stopped {stop_sums.get(copy, 0.0):.3f} mW")
    print(f"  top: workload {work_sums.get('top', 0.0):.3f} mW, stopped {stop_sums.get('top', 0.0):.3f} mW")
    print(f"  block: workload {work_block:.3f} mW, stopped {stop_block:.3f} mW")


NOTES = """Kinds: clock network is every buffer, inverter and clock gate reached from a clock port through
buffers, inverters and clock gates, register is every other cell with a flip-flop or latch in its
Liberty, SRAM is the macros, and logic is the rest. Units: a cell whose name carries hierarchy
belongs to the module instance that the name gives (``u_pixel_side`` is split into its own
instances). A clock gate without hierarchy belongs to the one unit whose registers its clock
reaches, and any other clock network cell without hierarchy to the unit of the nearest clock gate
above it, or else to the tree of its clock port. Any other cell without hierarchy belongs to the
one unit whose registers, clock gates or SRAMs its outputs reach through combinational cells; where
they reach none or several, to the one unit whose such cells drive its inputs; else it is
unassigned. Ports and partition pins belong to no unit, so the port buffers, the scan, test and
reset trees that fan out to several units and the partition diodes are unassigned. Fill cells are
listed apart. Figures are at the typical corner (1.20 V, 25 C) with zero-delay activity, so glitch
power is left out."""


def main():
    parser = argparse.ArgumentParser(description="power by unit and kind of the final netlists of both levels")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("measure", help="power of one simulated run")
    run.add_argument("--run", required=True)
    run.add_argument("--top-netlist", required=True)
    run.add_argument("--partition-netlist", required=True)
    run.add_argument("--top-spef", required=True)
    run.add_argument("--partition-spef", required=True)
    run.add_argument("--liberty", nargs="+", required=True)
    run.add_argument("--sdc", required=True)
    run.add_argument("--activity", required=True, help="SAIF of a simulation of the final netlists")
    run.add_argument("--scope", default="shelduck_scl_tb/dut")
    run.add_argument("--top-clocks", nargs="+", default=["lclk", "cclk", "pclk0", "pclk1", "pclk2", "pclk3"])
    run.add_argument("--partition-clocks", nargs="+", default=["cclk", "pclk"])
    run.add_argument("--sta", default="sta")
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--out", required=True)
    run.set_defaults(handler=measure)

    bound = commands.add_parser("check", help="stopped partitions against their workload power")
    bound.add_argument("--run", required=True, help="unit table of the run with stopped outputs")
    bound.add_argument("--stopped", type=int, nargs="+", required=True, help="partition copies stopped in the run")
    bound.add_argument("--workload", help="unit table of the workload run")
    bound.add_argument("--workload-mw", type=float, help="workload power of every stopped partition, in mW")
    bound.add_argument("--limit-percent", type=float, required=True)
    bound.set_defaults(handler=check)

    report = commands.add_parser("table", help="tables of the workload run and the run with outputs stopped")
    report.add_argument("--top-netlist", required=True)
    report.add_argument("--partition-netlist", required=True)
    report.add_argument("--liberty", nargs="+", required=True)
    report.add_argument("--top-clocks", nargs="+", default=["lclk", "cclk", "pclk0", "pclk1", "pclk2", "pclk3"])
    report.add_argument("--partition-clocks", nargs="+", default=["cclk", "pclk"])
    report.add_argument("--workload", required=True, help="unit table of the workload run")
    report.add_argument("--stopped-run", required=True, help="unit table of the run with outputs stopped")
    report.add_argument("--stopped", type=int, nargs="+", default=[1, 2, 3])
    report.add_argument("--limit-percent", type=float, default=10.0)
    report.add_argument("--signoff-partition", help="instance table of the partition's sign-off power check")
    report.add_argument("--signoff-top", help="instance table of the top's sign-off power check")
    report.add_argument("--command-line", help="the command that made the table, for its first line")
    report.add_argument("--out", required=True)
    report.set_defaults(handler=table)

    args = parser.parse_args()
    try:
        args.handler(args)
    except Failure as failure:
        print(f"power: FAIL, {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()

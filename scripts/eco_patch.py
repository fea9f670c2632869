#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

sys.setrecursionlimit(200000)


# liberty

def liberty_groups(path):
    """Cells of a Liberty file as {name: {pin: (direction, function)}, plus
    the flag sequential}, from a plain scan of its groups."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'"[^"]*"|[A-Za-z_][\w.\[\]!]*|[{}();:,]|[^\s]')
    tokens = token.findall(text)
    cells = {}
    stack = []
    cell = None
    position = 0
    pending = []
    while position < len(tokens):
        word = tokens[position]
        if word == "{":
            name, args = pending[0] if pending else ("", [])
            stack.append((name, args))
            if name == "cell":
                cell = {"pins": {}, "sequential": False}
                cells[args[0].strip('"')] = cell
            elif cell is not None and name in ("ff", "latch", "statetable", "memory"):
                cell["sequential"] = True
            elif cell is not None and name in ("pin", "bus"):
                pin_name = args[0].strip('"')
                cell["pins"].setdefault(pin_name, ["", ""])
            pending = []
            position += 1
        elif word == "}":
            name, args = stack.pop()
            if name == "cell":
                cell = None
            pending = []
            position += 1
        elif word == ";":
            pending = []
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [t for t in tokens[position + 2:end] if t != ","]
            pending = [(word, args)]
            position = end + 1
        elif position + 1 < len(tokens) and tokens[position + 1] == ":":
            value = tokens[position + 2]
            if cell is not None and stack:
                group, args = stack[-1]
                if word == "clock_gating_integrated_cell":
                    cell["sequential"] = True
                if group in ("pin", "bus"):
                    pin = cell["pins"][args[0].strip('"')]
                    if word == "direction":
                        pin[0] = value.strip('"')
                    elif word == "function":
                        pin[1] = value.strip('"')
            position += 3
        else:
            position += 1
    return cells


class Function:
    """A Liberty function as a Python expression over its pin names."""

    def __init__(self, text):
        expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        expression = expression.replace("^", " != ")
        self.text = text
        self.pins = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"not", "and", "or"})
        self.code = compile(expression.strip(), text, "eval")

    def __call__(self, values):
        return bool(eval(self.code, {}, values))

    def bitwise(self, values, full):
        """The function on truth tables held as integers."""
        if not hasattr(self, "bitwise_code"):
            expression = self.text.replace("!", "~").replace("*", " & ").replace("+", " | ")
            self.bitwise_code = compile(expression.strip(), self.text, "eval")
        return eval(self.bitwise_code, {"full": full}, values) & full


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def db_name(name):
    """Name as the database holds it: an escaped identifier loses its
    backslash, and brackets in it are escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


def register_name(name):
    """Instance name of a register without the suffix that synthesis adds."""
    return re.sub(r"\$_.*$", "", plain_name(name))


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        self.parse(path)

    def parse(self, path):
        tokens = [t for t in TOKEN.findall(open(path).read()) if not t.startswith(("/*", "//"))]
        position = 0
        buses = {}

        def expression(start):
            """Bits of a connection, MSB first, and the position after it."""
            word = tokens[start]
            if word == "{":
                bits = []
                start += 1
                while tokens[start] != "}":
                    part, start = expression(start)
                    bits.extend(part)
                    if tokens[start] == ",":
                        start += 1
                return bits, start + 1
            if re.match(r"\d+'", word):
                width, value = word.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))], start + 1
            if tokens[start + 1] == "[":
                index = tokens[start + 2]
                if tokens[start + 3] == ":":
                    high, low = int(index), int(tokens[start + 4])
                    step = -1 if high >= low else 1
                    return [f"{word}[{i}]" for i in range(high, low + step, step)], start + 6
                return [f"{word}[{index}]"], start + 4
            if word in buses:
                high, low = buses[word]
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)], start + 1
            return [word], start + 1

        while position < len(tokens):
            word = tokens[position]
            if word in ("module",):
                position = tokens.index(";", position) + 1
            elif word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                body = tokens[position + 1:end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in [t for t in body if t != ","]:
                    if width:
                        buses[name] = width
                    if word != "wire":
                        high, low = width if width else (None, None)
                        bits = [name] if width is None else [
                            f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                        for bit in bits:
                            self.ports[bit] = word
                position = end + 1
            elif word in ("endmodule",):
                position += 1
            elif word == "assign":
                end = tokens.index(";", position)
                left, after = expression(position + 1)
                right, _ = expression(after + 1)
                for target, source in zip(left, right):
                    self.instances[f"assign:{target}"] = ("assign", {"A": source, "X": target})
                position = end + 1
            else:
                master, name = word, tokens[position + 1]
                position += 2
                if tokens[position] == "#":
                    raise SystemExit(f"parameters on {name} are not supported")
                assert tokens[position] == "(", (master, name, tokens[position])
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    assert tokens[position] == ".", tokens[position:position + 5]
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        position += 1
                        continue
                    bits, position = expression(position)
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                position += 1
                assert tokens[position] == ";"
                position += 1
                self.instances[name] = (master, pins)

        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))

    def direction(self, master, pin):
        if master == "assign":
            return "output" if pin == "X" else "input"
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"no Liberty cell {master}")
        base = pin.split("[")[0]
        if base not in cell["pins"]:
            raise SystemExit(f"no pin {pin} on {master}")
        return cell["pins"][base][0]

    def is_sequential(self, name):
        master = self.instances[name][0]
        return master != "assign" and self.cells[master]["sequential"]


# signatures

class Signatures:
    """Hash-consed functions of nets. Two nets with one signature compute
    the same function of the same registers, ports and constants."""

    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.keys = []
        self.functions = {}

    def node(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def negate(self, sig):
        key = self.keys[sig]
        if key[0] == "not":
            return key[1]
        if key[0] == "const":
            return self.node(("const", 1 - key[1]))
        return self.node(("not", sig))

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            self.functions[(master, pin)] = Function(self.cells[master]["pins"][pin][1])
        return self.functions[(master, pin)]

    def gate(self, master, output, inputs):
        """Signature of a gate's output from its inputs' signatures: a
        truth table over the inputs' positive signatures in a fixed order,
        so that pin order, input inverters and output polarity drop out."""
        function = self.function(master, output)
        leaves = []
        for pin in function.pins:
            sig = inputs[pin]
            negated = self.keys[sig][0] == "not"
            leaves.append((pin, self.keys[sig][1] if negated else sig, negated))
        order = sorted(set(leaf for _, leaf, _ in leaves))
        if len(order) > 10:
            raise SystemExit(f"{master} has too many inputs")
        table = 0
        for row, values in enumerate(itertools.product((False, True), repeat=len(order))):
            value_of = dict(zip(order, values))
            if function({pin: value_of[leaf] != negated for pin, leaf, negated in leaves}):
                table |= 1 << row
        # inputs that the table does not depend on drop out
        for position in reversed(range(len(order))):
            step = 1 << (len(order) - 1 - position)
            rows = 1 << len(order)
            low = [row for row in range(rows) if not row & step]
            if all(((table >> row) & 1) == ((table >> (row | step)) & 1) for row in low):
                table = sum(((table >> row) & 1) << index for index, row in enumerate(low))
                order.pop(position)
        if not order:
            return self.node(("const", table & 1))
        if len(order) == 1:
            return order[0] if table == 2 else self.negate(order[0])
        inverted = table & 1
        if inverted:
            table ^= (1 << (1 << len(order))) - 1
        sig = self.node(("gate", tuple(order), table))
        return self.negate(sig) if inverted else sig


SMALL_SUPPORT = 12


def patterns(count):
    """Truth tables of the variables of a function of count inputs."""
    rows = 1 << count
    return [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]


PATTERNS = {count: patterns(count) for count in range(SMALL_SUPPORT + 1)}


def net_signatures(netlist, signatures, leaf_name):
    """Signature of every net, with registers, macros, clock gates and ports
    as leaves named by leaf_name. A net whose function depends on few
    leaves is known by its truth table over them, so that any structure
    that computes it matches; above that size the structure decides."""
    result = {}
    supports = {}

    def leaf(net, sig):
        result[net] = sig
        supports[net] = frozenset([sig])
        return sig

    def table(net, order, memo):
        """Truth table of a net over the leaves in order."""
        if net in memo:
            return memo[net]
        sig = result[net]
        if sig in order:
            value = PATTERNS[len(order)][order.index(sig)]
        elif supports[net] == frozenset([sig]):
            # a leaf that the function does not depend on
            value = 0
        elif net.startswith("1'b"):
            value = (1 << (1 << len(order))) - 1 if net.endswith("1") else 0
        else:
            name, pin = netlist.drivers[net]
            master, pins = netlist.instances[name]
            if master == "assign":
                value = table(pins["A"], order, memo)
            else:
                function = signatures.function(master, pin)
                values = {p: table(pins[p], order, memo) for p in function.pins}
                value = function.bitwise(values, (1 << (1 << len(order))) - 1)
        memo[net] = value
        return value

    def functional(net, support):
        order = sorted(support)
        truth = table(net, order, {})
        rows = 1 << len(order)
        full = (1 << rows) - 1
        kept = []
        for index, pattern in enumerate(PATTERNS[len(order)]):
            step = 1 << index
            low = full & ~pattern
            if ((truth >> step) & low) != (truth & low):
                kept.append(order[index])
        if len(kept) < len(order):
            order = kept
            truth = table(net, order, {}) if order else (truth & 1) * 1
        if not order:
            return signatures.node(("const", truth & 1))
        if len(order) == 1:
            return order[0] if truth == 2 else signatures.negate(order[0])
        full = (1 << (1 << len(order))) - 1
        if truth & 1:
            return signatures.negate(signatures.node(("table", tuple(order), truth ^ full)))
        return signatures.node(("table", tuple(order), truth))

    def sig_of(net):
        if net in result:
            return result[net]
        if net.startswith("1'b"):
            result[net] = signatures.node(("const", int(net[-1])))
            supports[net] = frozenset()
            return result[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            return leaf(net, signatures.node(("undriven", net)))
        if driver[0] == "port":
            return leaf(net, signatures.node(("port", net)))
        name, pin = driver
        master, pins = netlist.instances[name]
        if master == "assign":
            sig = sig_of(pins["A"])
            result[net] = sig
            supports[net] = supports[pins["A"]]
            return sig
        if netlist.is_sequential(name) or not netlist.cells[master]["pins"][pin][1]:
            return leaf(net, signatures.node(("leaf", leaf_name(name), pin)))
        function = signatures.function(master, pin)
        inputs = {}
        support = frozenset()
        for p in function.pins:
            if p in pins:
                inputs[p] = sig_of(pins[p])
                part = supports[pins[p]]
            else:
                inputs[p] = signatures.node(("open", name, p))
                part = None
            support = None if part is None or support is None else support | part
        if support is not None and len(support) > SMALL_SUPPORT:
            support = None
        result[net] = signatures.gate(master, pin, inputs)
        supports[net] = support
        if support is not None and len(support) > 1:
            result[net] = functional(net, support)
        return result[net]

    for net in list(netlist.drivers) + list(netlist.loads):
        sig_of(net)
    return result


# patch

def matches(name, pattern):
    """Wildcard match in which * is the only special character."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def tcl_word(text):
    return "{" + text + "}"


# wires

def def_wires(path):
    """Routing of each signal net of a DEF file, as its text without spaces."""
    wires = {}
    in_nets = False
    name = None
    parts = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not in_nets or not words:
            continue
        if words[0] == "-":
            name = words[1]
            parts = []
        elif name is not None:
            parts.append(" ".join(words))
        if name is not None and line.rstrip().endswith(";"):
            text = " ".join(parts)
            start = text.find("+ ROUTED")
            wires[name] = text[start:] if start >= 0 else ""
            name = None
    return wires


def compare_wires(base_path, eco_path, routed_path, report_path):
    base = def_wires(base_path)
    eco = def_wires(eco_path)
    routed = set()
    if routed_path:
        routed = set(open(routed_path).read().split())
    kept = sorted(set(base) & set(eco))
    changed = [net for net in kept if base[net] != eco[net]]
    moved = [net for net in changed if net not in routed]
    lines = [
        f"nets in the base: {len(base)}, in the ECO: {len(eco)}",
        f"nets removed: {len(set(base) - set(eco))}, added: {len(set(eco) - set(base))}",
        f"nets of both with other wires: {len(changed)}",
        f"of which routed on purpose: {len(changed) - len(moved)}",
        f"of which moved by the router alone: {len(moved)}",
    ]
    lines.extend(f"  {net}" for net in moved)
    with open(report_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))


def main():
    parser = argparse.ArgumentParser(description="Copies the changed registers' cones of a new netlist into a routed one.")
    parser.add_argument("--base", help="netlist of the routed database")
    parser.add_argument("--new", help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--changed", action="append", default=[],
                        help="existing registers whose function changed, * as wildcard")
    parser.add_argument("--output", help="patch script for the database")
    parser.add_argument("--compare-wires", nargs=2, metavar=("BASE_DEF", "ECO_DEF"),
                        help="count the nets whose wires changed between two DEF files instead")
    parser.add_argument("--routed", help="with --compare-wires, nets that the ECO routed on purpose")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.compare_wires:
        compare_wires(*arguments.compare_wires, arguments.routed, arguments.report)
        return
    for option in ("base", "new", "output"):
        if getattr(arguments, option) is None:
            parser.error(f"--{option} is required")
    if not arguments.liberty:
        parser.error("--liberty is required")

    cells = {}
    for path in arguments.liberty:
        cells.update(liberty_groups(path))
    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)
    signatures = Signatures(cells)

    def leaf_name(name):
        return register_name(name)

    base_sigs = net_signatures(base, signatures, leaf_name)
    new_sigs = net_signatures(new, signatures, leaf_name)

    # base nets by signature, physical cells aside
    by_sig = {}
    for net, sig in base_sigs.items():
        if net.startswith("1'b") or (net not in base.loads and net not in base.ports):
            continue
        by_sig.setdefault(sig, []).append(net)

    def sequential(netlist):
        return {register_name(name): name for name in netlist.instances
                if netlist.instances[name][0] != "assign" and netlist.is_sequential(name)}

    base_registers = sequential(base)
    new_registers = sequential(new)
    missing = sorted(set(base_registers) - set(new_registers))
    if missing:
        raise SystemExit(f"registers of the base missing in the new netlist: {' '.join(missing[:20])}")
    added = sorted(set(new_registers) - set(base_registers))
    listed = sorted(name for name in base_registers
                    if any(matches(name, pattern) for pattern in arguments.changed))
    for pattern in arguments.changed:
        if not any(matches(name, pattern) for name in base_registers):
            raise SystemExit(f"no register matches {pattern}")

    lines = []
    report = []
    copied = {}
    counter = itertools.count()
    reused = set()

    def data_pins(netlist, name):
        master, pins = netlist.instances[name]
        return [(pin, net) for pin, net in sorted(pins.items())
                if netlist.direction(master, pin) != "output"]

    def map_net(net):
        """Database net, or group of candidate nets, for a net of the new netlist."""
        if net in copied:
            return copied[net]
        sig = new_sigs[net]
        if sig in by_sig:
            copied[net] = ("base", sig)
            reused.add(sig)
            return copied[net]
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {net} of the new netlist has no counterpart in the base")
        name, pin = driver
        master, pins = new.instances[name]
        if master == "assign":
            copied[net] = map_net(pins["A"])
            return copied[net]
        if new.is_sequential(name):
            if register_name(name) not in added:
                raise SystemExit(f"output {pin} of {name} has no counterpart in the base")
            target = f"eco_{register_name(name)}_{pin}".replace(".", "_")
            target = re.sub(r"[^\w]", "_", target)
            copied[net] = ("new", target)
            return copied[net]
        function = cells[master]["pins"][pin][1]
        inputs = [p for p, _ in data_pins(new, name)]
        if function in ("A",) and len(inputs) == 1:
            copied[net] = map_net(pins[inputs[0]])
            return copied[net]
        index = next(counter)
        cell = f"eco_cell_{index}"
        target = f"eco_net_{index}"
        copied[net] = ("new", target)
        lines.append(f"eco_cell {cell} {master}")
        lines.append(f"eco_net {target}")
        lines.append(f"eco_connect {cell} {pin} {target}")
        for input_pin in inputs:
            connect(cell, input_pin, map_net(pins[input_pin]))
        return copied[net]

    groups = {}

    def group(sig):
        if sig not in groups:
            groups[sig] = f"group_{len(groups)}"
            nets = " ".join(tcl_word(db_name(n)) for n in sorted(by_sig[sig]))
            lines.append(f"eco_group {groups[sig]} {{{nets}}}")

    def connect(cell, pin, target):
        kind, value = target
        if kind == "new":
            lines.append(f"eco_connect {tcl_word(cell)} {pin} {value}")
            return
        group(value)
        lines.append(f"eco_connect_group {tcl_word(cell)} {pin} {groups[value]}")

    # new registers
    for name in added:
        instance = new_registers[name]
        master, pins = new.instances[instance]
        lines.append(f"eco_register {tcl_word(db_name(instance))} {master}")
        for pin, net in pins.items():
            if new.direction(master, pin) == "output":
                target = map_net(net)
                lines.append(f"eco_net {target[1]}")
                lines.append(f"eco_connect {tcl_word(db_name(instance))} {pin} {target[1]}")
    report.append(f"registers added: {len(added)}")
    report.extend(f"  {name} {new.instances[new_registers[name]][0]}" for name in added)

    # inputs of the changed registers
    changed_inputs = 0
    unchanged = []
    for name in added + listed:
        instance = new_registers[name]
        master, pins = new.instances[instance]
        database_name = db_name(instance if name in added else base_registers[name])
        base_pins = base.instances[base_registers[name]][1] if name in listed else {}
        differs = False
        for pin, net in data_pins(new, instance):
            if pin == "CLK":
                if name in added and new_sigs[net] == signatures.node(("port", "cclk")):
                    lines.append(f"eco_join_clock {tcl_word(database_name)} {pin} cclk")
                elif name in added:
                    # a gated clock joins the tree below the base's gate of the same name
                    driver = new.drivers.get(net)
                    gate = register_name(driver[0]) if driver and driver[0] != "port" else None
                    if gate is None or gate not in base_registers or not new.is_sequential(driver[0]):
                        raise SystemExit(f"{name} is clocked neither by cclk nor by a gate of the base")
                    lines.append(f"eco_join_gated_clock {tcl_word(database_name)} {pin} "
                                 f"{tcl_word(db_name(base_registers[gate]))}")
                continue
            if name in listed:
                if base_sigs.get(base_pins.get(pin)) == new_sigs[net]:
                    continue
                if pin not in ("D", "GATE"):
                    raise SystemExit(f"{name}/{pin} changed, only D or a clock gate's GATE may")
                differs = True
                lines.append(f"eco_sweep_after {tcl_word(database_name)} {pin}")
            if pin == "RESET_B":
                sig = new_sigs[net]
                if sig not in by_sig:
                    raise SystemExit(f"reset of {name} has no counterpart in the base")
                group(sig)
                lines.append(f"eco_join_reset {tcl_word(database_name)} {pin} {groups[sig]}")
                continue
            connect(database_name, pin, map_net(net))
            changed_inputs += 1
        if name in listed and not differs:
            unchanged.append(name)

    # ports
    ports_added = []
    for port, direction in sorted(new.ports.items()):
        if port in base.ports:
            if direction == "output" and base_sigs[port] != new_sigs[port]:
                driver = new.drivers.get(port)
                if driver is None or register_name(driver[0]) not in added + listed:
                    report.append(f"warning: output {port} differs and is not driven by a changed register")
            continue
        if direction != "output":
            raise SystemExit(f"new input port {port} is not supported")
        target = map_net(port)
        lines.append(f"eco_output_port {tcl_word(port)} {target[1]}")
        ports_added.append(port)

    # registers not listed whose next state the signatures cannot match; the
    # equivalence check decides them
    others = []
    for name, instance in new_registers.items():
        if name in added or name in listed:
            continue
        master, pins = new.instances[instance]
        base_master, base_pins = base.instances[base_registers[name]]
        for pin, net in data_pins(new, instance):
            if pin in base_pins and base_sigs.get(base_pins[pin]) != new_sigs[net]:
                others.append(f"{name}/{pin}")

    cell_count = sum(1 for line in lines if line.startswith("eco_cell "))
    report.append(f"registers listed as changed: {len(listed)}, of which unchanged in structure: {len(unchanged)}")
    report.extend(f"  unchanged {name}" for name in unchanged)
    report.append(f"ports added: {' '.join(ports_added) or 'none'}")
    report.append(f"gates copied: {cell_count}")
    report.append(f"base nets reused: {len(reused)}")
    report.append(f"registers not listed whose inputs the base matches in neither structure nor truth table: {len(others)}")
    report.extend(f"  {name}" for name in others[:50])

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()

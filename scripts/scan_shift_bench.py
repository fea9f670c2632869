#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PARTITION_MODULE = "scaler_partition"
CLOCK_PERIOD_NS = 40
SCAN_CELL = re.compile(r"^sg13g2_sdf\w*$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


class Chain:
    def __init__(self, index, clock, scan_in, scan_out, length, prefix=""):
        self.index = index
        self.clock = clock
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.prefix = prefix
        self.flops = []


def bit_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        sys.exit(f"scan port {port} is not a bit of a bus")
    return match.group(1), int(match.group(2))


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) == 6:
                index = int(fields[1])
                fields = fields[2:]
            elif len(fields) == 5:
                index = bit_of(fields[2])[1]
                fields = fields[1:]
            else:
                sys.exit(f"{path}:{number}: chain header needs index, clock, scan_in, scan_out and length")
            chains.append(Chain(index, fields[0], fields[1], fields[2], int(fields[3])))
        elif not chains:
            sys.exit(f"{path}:{number}: flop before the first chain header")
        else:
            chains[-1].flops.append(line.replace("\\", ""))
    for chain in chains:
        if len(chain.flops) != chain.length:
            sys.exit(f"{path}: chain {chain.index} states length {chain.length} and lists {len(chain.flops)} flops")
    return chains


def split_modules(text):
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    modules = {}
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        modules[name] = text[start:end]
    return modules


def read_ports(body):
    ports = []
    for direction, msb, lsb, names in PORT.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    return ports


def read_instances(body):
    return [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(body)
            if cell not in ("module", "input", "output", "inout", "wire", "assign")]


def pick_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            sys.exit(f"module {wanted} is not in the netlist")
        return wanted
    instantiated = {cell for body in modules.values() for cell, _ in read_instances(body)}
    roots = [name for name in modules if name not in instantiated]
    if len(roots) != 1:
        sys.exit(f"cannot tell the top among {', '.join(roots)}: give --top")
    return roots[0]


def escaped(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def partition_chains(top_instances, path, top_chains):
    blocks = sorted((name for cell, name in top_instances if cell == PARTITION_MODULE),
                    key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    block_chains = read_chains(path)
    width = len(block_chains)
    listed = {chain.index for chain in top_chains}
    chains = []
    for block in blocks:
        number = int(re.search(r"(\d+)$", block).group(1))
        for inner in block_chains:
            index = width * number + inner.index
            if index in listed:
                continue
            clock = f"pclk{number}" if inner.clock == "pclk" else inner.clock
            chain = Chain(index, clock, f"scan_in[{index}]", f"scan_out[{index}]", inner.length, block + ".")
            chain.flops = inner.flops
            chains.append(chain)
    return blocks, chains


def main():
    parser = argparse.ArgumentParser(description="write a scan shift testbench for a scan-inserted netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--out", required=True, help="folder for the bench and its file list")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    args = parser.parse_args()

    modules = split_modules(Path(args.netlist).read_text())
    top = pick_top(modules, args.top)
    body = modules[top]
    ports = read_ports(body)
    instances = read_instances(body)
    chains = read_chains(args.chains)
    netlists = [args.netlist]

    # partitions of the top
    blocks = []
    block_flops = set()
    if any(cell == PARTITION_MODULE for cell, _ in instances):
        if not (args.partition_netlist and args.partition_chains):
            sys.exit(f"{top} holds {PARTITION_MODULE}: give --partition-netlist and --partition-chains")
        blocks, inner = partition_chains(instances, args.partition_chains, chains)
        chains += inner
        block_modules = split_modules(Path(args.partition_netlist).read_text())
        if PARTITION_MODULE not in block_modules:
            sys.exit(f"{args.partition_netlist} holds no {PARTITION_MODULE}")
        block_flops = {name for cell, name in read_instances(block_modules[PARTITION_MODULE]) if SCAN_CELL.match(cell)}
        netlists.append(args.partition_netlist)
    chains.sort(key=lambda chain: chain.index)

    # chain list against the netlist
    problems = []
    scan_flops = {name for cell, name in instances if SCAN_CELL.match(cell)}
    for block in blocks:
        scan_flops |= {block + "." + name for name in block_flops}
    chained = {}
    for chain in chains:
        for flop in chain.flops:
            name = chain.prefix + flop
            if name in chained:
                problems.append(f"flop {name} is in chains {chained[name]} and {chain.index}")
            chained[name] = chain.index
            if name not in scan_flops:
                problems.append(f"chain {chain.index} lists {name}, which is no scan flop of the netlist")
    for name in sorted(scan_flops - set(chained)):
        problems.append(f"scan flop {name} is in no chain")
    indices = [chain.index for chain in chains]
    if len(set(indices)) != len(indices):
        problems.append("a chain index is listed twice")
    scan_width = next((width for direction, name, width in ports if name == "scan_in"), 0)
    if sorted(indices) != list(range(scan_width)):
        problems.append(f"chains {sorted(indices)} do not cover scan_in[{scan_width - 1}:0]")
    for problem in problems[:20]:
        print(problem)
    if problems:
        sys.exit(f"{len(problems)} problems in the chain list, no bench written")

    clocks = sorted({chain.clock for chain in chains} | {name for _, name, _ in ports if re.fullmatch(r"[lcp]clk\d*", name)})
    longest = max(chain.length for chain in chains)
    lines = write_bench(top, ports, chains, clocks, longest, args.margin)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")
    files = [str(Path(model).resolve()) for model in args.models]
    files += [str(Path(netlist).resolve()) for netlist in netlists]
    files.append(str((out / "scan_shift_tb.sv").resolve()))
    (out / "scan_shift.f").write_text("\n".join(files) + "\n")
    flop_total = sum(chain.length for chain in chains)
    print(f"{top}: {len(chains)} chains, {flop_total} flops, longest {longest}, clocks {' '.join(clocks)}")


def write_bench(top, ports, chains, clocks, longest, margin):
    count = len(chains)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int PHASE = LONGEST + {margin};",
        "  localparam int CYCLES = 3 * PHASE + LONGEST;",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain.length) for chain in chains)}}};",
        f"  localparam int SCAN_BIT [CHAINS] = '{{{', '.join(str(bit_of(chain.scan_in)[1]) for chain in chains)}}};",
        f"  localparam int OUT_BIT [CHAINS] = '{{{', '.join(str(bit_of(chain.scan_out)[1]) for chain in chains)}}};",
        f"  localparam string CLOCK [CHAINS] = '{{{', '.join(chr(34) + chain.clock + chr(34) for chain in chains)}}};",
        "",
        "  logic test_clock = 1'b0;",
    ]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire  {vector}{name};")
        elif name in clocks:
            lines.append(f"  wire  {name} = test_clock;")
        elif name.endswith("rst_n") or re.fullmatch(r"[lcp]rst\d*_n", name):
            lines.append(f"  wire  {name} = 1'b1;")
        elif name in ("test_mode", "scan_en"):
            lines.append(f"  wire  {name} = 1'b1;")
        elif name == "scan_in":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire  {vector}{name} = '0;")
    lines += [
        "",
        f"  always #{CLOCK_PERIOD_NS // 2} test_clock = ~test_clock;",
        "",
        f"  {top} dut (",
    ]
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines += [
        "  );",
        "",
        "  bit stream [CHAINS][CYCLES];",
        "  int errors [CHAINS];",
        "  int first_error [CHAINS];",
        "  int flop_errors [CHAINS];",
        "  int first_flop_error [CHAINS];",
        "",
        "  // after n rising edges, the flop at position p from scan_in holds bit n - 1 - p of its stream",
        "  task automatic check_flop(input int chain, input int position, input int edges, input logic value);",
        "    if (value !== stream[chain][edges - 1 - position]) begin",
        "      if (flop_errors[chain] == 0)",
        "        first_flop_error[chain] = position;",
        "      flop_errors[chain]++;",
        "    end",
        "  endtask",
        "",
        "  task automatic check_flops(input int edges);",
    ]
    for number, chain in enumerate(chains):
        for position, flop in enumerate(chain.flops):
            path = "dut." + (chain.prefix if chain.prefix else "") + escaped(flop)
            lines.append(f"    check_flop({number}, {position}, edges, {path}.Q);")
    lines += [
        "  endtask",
        "",
        "  // patterns",
        "  initial begin",
        "    int passed;",
        "    int failed;",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      for (int cycle = 0; cycle < CYCLES; cycle++)",
        "        case (cycle / PHASE)",
        "          0: stream[chain][cycle] = cycle % 2;",
        "          1: stream[chain][cycle] = (cycle / 2) % 2;",
        "          default: stream[chain][cycle] = $urandom_range(1);",
        "        endcase",
        "",
        "    // shift, inputs change on the falling edge",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[SCAN_BIT[chain]] = stream[chain][cycle];",
        "      @(posedge test_clock);",
        "      @(negedge test_clock);",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        if (cycle + 1 >= LENGTH[chain] && scan_out[OUT_BIT[chain]] !== stream[chain][cycle + 1 - LENGTH[chain]]) begin",
        "          if (errors[chain] == 0)",
        "            first_error[chain] = cycle + 1;",
        "          errors[chain]++;",
        "        end",
        "      // every flop at the end of each pattern, so that a list out of order is seen too",
        "      if ((cycle + 1) % PHASE == 0 && cycle + 1 <= 3 * PHASE)",
        "        check_flops(cycle + 1);",
        "    end",
        "",
        "    // results",
        "    passed = 0;",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] == 0 && flop_errors[chain] == 0) begin",
        "        passed++;",
        "        $display(\"chain %0d %s length %0d pass\", OUT_BIT[chain], CLOCK[chain], LENGTH[chain]);",
        "      end else begin",
        "        failed++;",
        "        $display(\"chain %0d %s length %0d FAIL\", OUT_BIT[chain], CLOCK[chain], LENGTH[chain]);",
        "        if (errors[chain] != 0)",
        "          $display(\"  scan_out: %0d of %0d bits wrong, first after %0d clocks\",",
        "                   errors[chain], CYCLES + 1 - LENGTH[chain], first_error[chain]);",
        "        if (flop_errors[chain] != 0)",
        "          $display(\"  flops: %0d wrong in 3 checks, first at position %0d from scan_in\",",
        "                   flop_errors[chain], first_flop_error[chain]);",
        "      end",
        "    end",
        "    $display(\"%0d passed, %0d failed\", passed, failed);",
        "    if (failed != 0)",
        "      $error(\"scan shift failed on %0d chains\", failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return lines


if __name__ == "__main__":
    main()

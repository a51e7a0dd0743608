#!/usr/bin/env python3
# Scan chain trace of a placed netlist

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.widths = {}         # wire and port name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # (left bits, right bits)


# Read the netlist into modules
def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


def statements(text):
    current = []
    for token in tokens(text):
        if token == ";":
            yield current
            current = []
        elif token in ("endmodule",):
            if current:
                yield current
            yield [token]
            current = []
        else:
            current.append(token)


def parse_range(items, position):
    if position < len(items) and items[position] == "[":
        close = items.index("]", position)
        msb, lsb = int(items[position + 1]), int(items[position + 3])
        return (msb, lsb), close + 1
    return None, position


def expand(module, items):
    """Bits of one connection expression, most significant first."""
    bits = []
    position = 0
    if items and items[0] == "{":
        items = items[1:-1]
    while position < len(items):
        token = items[position]
        if token == ",":
            position += 1
            continue
        if re.match(r"\d+'[bB]", token):
            value = token.split("'")[1][1:].replace("_", "")
            bits.extend("1'b" + bit for bit in value)
            position += 1
            continue
        name = token
        position += 1
        if position < len(items) and items[position] == "[":
            close = items.index("]", position)
            index = items[position + 1:close]
            position = close + 1
            if ":" in index:
                msb, lsb = int(index[0]), int(index[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
            else:
                bits.append(f"{name}[{index[0]}]")
        elif name in module.widths and module.widths[name] is not None:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
        else:
            bits.append(name)
    return bits


def parse_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    module = None
    for items in statements(text):
        if not items:
            continue
        keyword = items[0]
        if keyword == "module":
            module = Module(items[1])
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            width, position = parse_range(items, 1)
            for name in items[position:]:
                if name == ",":
                    continue
                module.widths[name] = width
                if keyword != "wire":
                    msb, lsb = width if width else (None, None)
                    module.ports[name] = (keyword, msb, lsb)
        elif keyword == "assign":
            equal = items.index("=")
            module.assigns.append((expand(module, items[1:equal]), expand(module, items[equal + 1:])))
        elif len(items) >= 3 and items[2] == "(":
            cell, name = items[0], items[1]
            pins = {}
            position = 3
            while position < len(items):
                if items[position] == ".":
                    pin = items[position + 1]
                    depth = 0
                    start = position + 3
                    end = start
                    while end < len(items):
                        if items[end] == "(":
                            depth += 1
                        elif items[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = items[start:end]
                    position = end + 1
                else:
                    position += 1
            module.instances.append((cell, name, pins))
    return modules


# Pin directions of the cell and macro models
def model_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|\binput\b|\boutput\b)", body):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for word in re.split(r"[\s,]+", words):
                    if word and word not in ("logic", "wire", "reg", "signed"):
                        directions[name][word] = declaration.group(1)
    return directions


class Netlist:
    """Connectivity of one module, nets merged through assign statements."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = defaultdict(list)     # net -> [(instance, pin)]
        self.driver = {}                   # net -> (instance, pin)
        self.inputs = {}                   # net -> input port bit
        self.outputs = defaultdict(list)   # net -> [output port bits]
        self.multiple = []                 # (net, first driver, second driver)
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            block = modules.get(cell)
            for pin, expression in pins.items():
                bits = expand(module, expression)
                if block is not None:
                    direction, msb, lsb = block.ports.get(pin, ("input", None, None))
                    names = [pin] if msb is None else [f"{pin}[{i}]" for i in self.span(msb, lsb)]
                else:
                    direction = directions.get(cell, {}).get(pin, "input")
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in reversed(range(len(bits)))]
                for pin_bit, bit in zip(names, bits):
                    net = self.find(bit)
                    if direction == "output":
                        if net in self.driver:
                            self.multiple.append((net, self.driver[net][0], name))
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for port, (direction, msb, lsb) in module.ports.items():
            for bit in ([port] if msb is None else [f"{port}[{i}]" for i in self.span(msb, lsb)]):
                if direction == "output":
                    self.outputs[self.find(bit)].append(bit)
                else:
                    self.inputs[self.find(bit)] = bit

    @staticmethod
    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb

    def pin_net(self, instance, pin):
        cell, pins = self.instances[instance]
        bits = expand(self.module, pins.get(pin, []))
        return self.find(bits[0]) if bits else None

    # Follow a clock pin back through gates, buffers and inverters to a port
    def clock_root(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in self.driver:
                name, pin = self.driver[net]
                cell = self.instances[name][0]
                if CLOCK_GATE.match(cell):
                    net = self.pin_net(name, "CLK")
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    net = self.pin_net(name, "A")
                else:
                    return None
            else:
                return self.inputs.get(net)
        return None

    # Next chain element after a net, through buffers and inverters
    def successors(self, net, segments):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in self.outputs.get(current, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inversions, None))
            for name, pin in self.loads.get(current, []):
                cell = self.instances[name][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions, self.pin_net(name, "QN")))
                elif (name, pin) in segments:
                    out_pin = segments[(name, pin)]
                    base, index = re.match(r"(\w+)\[(\d+)\]", out_pin).groups()
                    cell_pins = self.instances[name][1]
                    bits = expand(self.module, cell_pins.get(base, []))
                    block = self.module_of(name)
                    msb, lsb = block.ports[base][1], block.ports[base][2]
                    position = list(self.span(msb, lsb)).index(int(index))
                    found.append(("block", (name, pin, out_pin), inversions, self.find(bits[position])))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.pin_net(name, "Y"), inversions))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.pin_net(name, "Y"), inversions + 1))
        return found

    def module_of(self, instance):
        return self.modules[self.instances[instance][0]]


def settings_chains(level):
    script = (f"source flow/{level}_settings.tcl\n"
              "foreach chain $scan_chains {\n"
              "  set line \"[lindex $chain 0] [lindex $chain 1]\"\n"
              "  foreach segment [lindex $chain 2] { append line \" [join $segment :]\" }\n"
              "  puts $line\n"
              "}\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    chains = []
    for line in output.splitlines():
        fields = line.split()
        segments = [tuple(field.split(":")) for field in fields[2:]]
        chains.append((int(fields[0]), fields[1], segments))
    return chains


# Trace every chain of a level from its scan input to its scan output
def trace_level(level, netlist, chains, block_chains, problems):
    census = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        if SCAN_FLOP.match(cell):
            census[netlist.clock_root(name)].append(name)
    for root, flops in sorted(census.items(), key=lambda item: str(item[0])):
        print(f"{level}: {len(flops)} scan flops on {root}")
    if None in census:
        problems.append(f"{level}: {len(census[None])} scan flops with a clock that reaches no port, "
                        f"first {census[None][0]}")

    # Report nets with two drivers. A net that keeps the name of a port bit (scan_out[0])
    # after the port was moved off it reads back as that port in Verilog.
    for net, first, second in netlist.multiple[:5]:
        problems.append(f"{level}: net {net} is driven by both {first} and {second}")
    if len(netlist.multiple) > 5:
        problems.append(f"{level}: {len(netlist.multiple) - 5} more nets with two drivers")

    results = {}
    placed = {}
    for index, clock, segments in chains:
        segment_pins = {(instance, in_pin): out_pin for instance, in_pin, out_pin in segments}
        net = netlist.find(f"scan_in[{index}]")
        flops = 0
        length = 0
        inversions = 0
        inverters = 0
        last = f"scan_in[{index}]"
        visited = set()
        complete = False
        used_segments = []
        while True:
            found = netlist.successors(net, segment_pins)
            if len(found) == 0:
                problems.append(f"{level} chain {index}: cut after {last}")
                break
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                problems.append(f"{level} chain {index}: forks after {last} into {names}")
                break
            kind, item, path_inversions, next_net = found[0]
            inversions += path_inversions
            inverters += path_inversions
            if kind == "port":
                if item != f"scan_out[{index}]":
                    problems.append(f"{level} chain {index}: ends at {item}")
                else:
                    complete = True
                break
            if item in visited:
                problems.append(f"{level} chain {index}: loops back to {item}")
                break
            visited.add(item)
            if kind == "flop":
                flops += 1
                length += 1
                inversions += 1
                root = netlist.clock_root(item)
                if root != clock:
                    problems.append(f"{level} chain {index}: {item} is clocked by {root}, not {clock}")
                if item in placed:
                    problems.append(f"{level} chain {index}: {item} is also in chain {placed[item]}")
                placed[item] = index
            else:
                instance, in_pin, out_pin = item
                segment_length, segment_inversions = block_chains[(in_pin, out_pin)]
                length += segment_length
                inversions += segment_inversions
                used_segments.append(instance)
            last = item if kind == "flop" else f"{item[0]}/{item[2]}"
            net = next_net
        for instance, in_pin, out_pin in segments:
            if instance not in used_segments and complete:
                problems.append(f"{level} chain {index}: misses the chain of {instance}")
        traced = length if complete else -1

        # The only chain of a clock must hold every scan flop of that clock, a count that does
        # not depend on the stitching. Chains that share a clock keep their traced length, and
        # the census below checks that together they hold every flop of the clock.
        expected = traced
        segment_inversions = 0
        if sum(1 for other in chains if other[1] == clock) == 1:
            expected = len(census.get(clock, []))
            for instance, in_pin, out_pin in segments:
                segment_length, segment_invert = block_chains[(in_pin, out_pin)]
                expected = -1 if segment_length < 0 or expected < 0 else expected + segment_length
                segment_inversions += segment_invert
            if complete and expected != traced:
                problems.append(f"{level} chain {index}: traced {traced} flops, {expected} expected")
        invert = inversions % 2
        if expected >= 0 and expected != traced:
            invert = (len(census.get(clock, [])) + segment_inversions + inverters) % 2
        results[index] = dict(clock=clock, flops=flops, length=expected, traced=traced,
                              invert=invert, inverters=inverters, complete=complete)

    # Every scan flop must sit in exactly one chain of its own clock
    for root, flops in census.items():
        missing = [name for name in flops if name not in placed]
        if missing:
            problems.append(f"{level}: {len(missing)} scan flops on {root} in no chain, first {missing[0]}")
    return results


def describe(level, index, result):
    traced = (f"{result['traced']} traced ({result['flops']} of this level)" if result["complete"]
              else f"trace broken after {result['flops']} flops of this level")
    print(f"{level} chain {index} on {result['clock']}: {result['length']} flops expected, {traced}, "
          f"{result['inverters']} inverters, output {'inverted' if result['invert'] else 'true'}")


def instance_lines(module, clocks, resets):
    lines = [f"  {module.name} dut ("]
    connections = []
    for port, (direction, msb, lsb) in module.ports.items():
        if direction != "input":
            if port == "scan_out":
                connections.append(f"    .{port} (scan_out)")
            continue
        if port in clocks:
            value = f"clock[{clocks.index(port)}]"
        elif port in resets:
            value = "1'b0" if resets[port] == "high" else "1'b1"
        elif port == "scan_en":
            value = "scan_en"
        elif port == "test_mode":
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="netlist of port_sched, for the top")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = model_directions(args.models)
    modules = {}
    problems = []
    block_chains = {}
    if args.partition:
        parse_netlist(args.partition, modules)
        partition = Netlist(modules["port_sched"], modules, directions)
        print(f"port_sched: {len(partition.instances)} instances in {args.partition}")
        partition_results = trace_level("port_sched", partition, settings_chains("port_sched"), {}, problems)
        for index, result in partition_results.items():
            describe("port_sched", index, result)
            block_chains[(f"scan_in[{index}]", f"scan_out[{index}]")] = (result["length"], result["invert"])

    top_modules = parse_netlist(args.netlist, {})
    modules.update({name: module for name, module in top_modules.items() if name == args.level})
    if args.level not in modules:
        print(f"no module {args.level} in {args.netlist}")
        return 2
    netlist = Netlist(modules[args.level], modules, directions)
    print(f"{args.level}: {len(netlist.instances)} instances in {args.netlist}")
    chains = settings_chains(args.level)
    results = trace_level(args.level, netlist, chains, block_chains, problems)

    # Chain table for the bench and the instance of the design
    design = json.load(open(f"designs/{args.level}.json"))
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
    width = max(index for index, _, _ in chains) + 1
    with open(f"{args.out}/chains.txt", "w") as table:
        for index, clock, _ in chains:
            result = results[index]
            table.write(f"{index} {clocks.index(clock)} {result['length']} {result['invert']} {clock}\n")
            describe(args.level, index, result)
    with open(f"{args.out}/scan_flush_sizes.svh", "w") as header:
        header.write(f"localparam int CLOCKS = {len(clocks)};\n")
        header.write(f"localparam int WIDTH = {width};\n")
    with open(f"{args.out}/scan_flush_dut.svh", "w") as header:
        header.write(instance_lines(modules[args.level], clocks, resets))
    with open(f"{args.out}/trace_problems.txt", "w") as handle:
        for problem in problems:
            handle.write(problem + "\n")
    for problem in problems[:20]:
        print(f"ERROR trace: {problem}")
    print(f"trace: {len(chains)} chains, {len(problems)} problems")
    return 0


if __name__ == "__main__":
    sys.exit(main())

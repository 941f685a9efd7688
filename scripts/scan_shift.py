#!/usr/bin/env python3
"""Scan chains of a placed netlist, traced for the scan shift simulation."""

import argparse
import os
import re
import sys

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"BUF")
INVERTER = re.compile(r"INV")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#=]")
MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLD_FLAVOURS = ["R", "L", "SL"]
PHYSICAL_CELLS = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
RESULT = re.compile(r"SCAN chain (\d+) length (\d+) inverted (\d) checked (\d+) mismatches (\d+) early (\d+)")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(literal):
    width, _, rest = literal.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(width) if width else 32
    if re.search("[xXzZ]", digits):
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(value >> shift) & 1}" for shift in range(width - 1, -1, -1)]


class Parser:
    """Structural Verilog as the layout tool writes it: declarations, instances and plain assigns."""

    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0
        self.modules = {}
        while self.position < len(self.items):
            if self.take() == "module":
                module = self.module()
                self.modules[module.name] = module

    def take(self, expected=None):
        item = self.items[self.position]
        self.position += 1
        if expected is not None and item != expected:
            raise ChainError(f"netlist: expected '{expected}', found '{item}' at token {self.position}")
        return item

    def peek(self):
        return self.items[self.position]

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(item)
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire"):
                self.declaration(module, item)
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, item)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if kind != "wire":
                module.direction[name] = kind
            if bounds:
                module.ranges[name] = bounds
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            depth = 0
            while True:
                item = self.take()
                depth += item == "("
                depth -= item == ")"
                if item == ")" and depth == 0:
                    break
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in item:
            return constant_bits(item)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{item}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{item}[{high}]"]
        return module.bits(item)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules)
    return modules


class Level:
    """Drivers of every net of one module, and its chains traced from each scan output back to a scan input."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.driver = {}
        for instance in module.instances:
            block = modules.get(instance.master)
            for pin, bits in instance.pins.items():
                if block is not None:
                    output = block.direction.get(pin) == "output"
                else:
                    output = pin in CELL_OUTPUTS
                if not output:
                    continue
                block_bits = block.bits(pin) if block is not None else [pin]
                for net, block_bit in zip(bits, block_bits):
                    self.driver[net] = (instance, pin, block_bit)
        for left, right in module.assigns:
            self.driver[left] = (None, "assign", right)
        self.flops = {instance.name for instance in module.instances if SCAN_FLOP.match(instance.master)}
        self.cache = {}
        self.blocks = {}

    def chain_count(self):
        if "scan_in" not in self.module.ranges or "scan_out" not in self.module.ranges:
            raise ChainError(f"{self.module.name} has no scan_in and scan_out buses")
        return len(self.module.bits("scan_out"))

    def trace(self, output_bit):
        """Returns the input port bit a chain starts from, its flops from first to last and its inverters."""
        if output_bit in self.cache:
            return self.cache[output_bit]
        flops, inverters = [], 0
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"{self.module.name}: chain to {output_bit} loops at net {net}")
            seen.add(net)
            if self.module.direction.get(net.split("[")[0]) == "input":
                break
            if net not in self.driver:
                raise ChainError(f"{self.module.name}: chain to {output_bit} breaks at net {net}, which has no driver")
            instance, pin, source = self.driver[net]
            if instance is None:
                net = source
            elif SCAN_FLOP.match(instance.master) and pin == "QN":
                flops.append(instance.name)
                net = self.input_bit(instance, "SI")
            elif BUFFER.match(instance.master):
                net = self.input_bit(instance, "A")
            elif INVERTER.match(instance.master):
                inverters += 1
                net = self.input_bit(instance, "A")
            elif instance.master in self.modules:
                if instance.master not in self.blocks:
                    self.blocks[instance.master] = Level(self.modules[instance.master], self.modules)
                block = self.blocks[instance.master]
                start, block_flops, block_inverters = block.trace(source)
                flops.extend(f"{instance.name}/{flop}" for flop in reversed(block_flops))
                inverters += block_inverters
                port, _, index = start.partition("[")
                bits = instance.pins.get(port, [])
                names = block.module.bits(port)
                if start not in names or len(bits) != len(names):
                    raise ChainError(f"{self.module.name}: {instance.name} pin {port} is not fully connected")
                net = bits[names.index(start)]
            else:
                raise ChainError(f"{self.module.name}: chain to {output_bit} passes through "
                                 f"{instance.master} {instance.name} pin {pin}, which is not a scan flop, buffer or inverter")
        result = (net, list(reversed(flops)), inverters)
        self.cache[output_bit] = result
        return result

    def input_bit(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise ChainError(f"{self.module.name}: {instance.master} {instance.name} has no net on {pin}")
        return bits[0]

    def chains(self):
        """Every chain from scan_in[i] to scan_out[i], and every scan flop of this level on exactly one of them."""
        table = []
        problems = []
        on_chain = {}
        for index in range(self.chain_count()):
            try:
                start, flops, inverters = self.trace(f"scan_out[{index}]")
            except ChainError as error:
                problems.append(str(error))
                continue
            if start != f"scan_in[{index}]":
                problems.append(f"{self.module.name}: chain to scan_out[{index}] starts at {start}")
            for flop in flops:
                if flop in on_chain:
                    problems.append(f"{self.module.name}: {flop} is on chains {on_chain[flop]} and {index}")
                on_chain[flop] = index
            table.append((index, len(flops), (len(flops) + inverters) % 2, inverters, flops))
        left_out = sorted(self.flops - set(on_chain))
        if left_out:
            problems.append(f"{self.module.name}: {len(left_out)} scan flops on no chain, such as {left_out[0]}")
        return table, problems


def cell_models(arguments):
    source = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    pieces = []
    for family in MODEL_FILES:
        names = [name for name in os.listdir(source) if name.startswith(f"asap7sc7p5t_{family}_RVT_TT")]
        if len(names) != 1:
            raise ChainError(f"no single model file of {family} in {source}")
        with open(os.path.join(source, names[0])) as handle:
            text = handle.read()
        # Flop and latch outputs change 10 ps after the clock. Without that, a flop behind
        # a clock gate or tree buffer can take its neighbour's new value in a zero-delay
        # run, depending on the simulator's order of events.
        if family == "SEQ":
            text, count = re.subn(r"\bbuf \((QN?), ", r"buf #(0.01) (\1, ", text)
            if count == 0:
                raise ChainError("no flop outputs found in the sequential models")
        for flavour in THRESHOLD_FLAVOURS:
            pieces.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} "))
    for flavour in THRESHOLD_FLAVOURS:
        for cell in PHYSICAL_CELLS:
            pieces.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(pieces))
    return 0


def prepare(arguments):
    modules = read_modules(arguments.netlist)
    if arguments.level not in modules:
        raise ChainError(f"no module {arguments.level} in {' '.join(arguments.netlist)}")
    level = Level(modules[arguments.level], modules)
    table, problems = level.chains()
    for index, length, inverted, inverters, flops in table:
        print(f"chain {index}: {length} flops, {inverters} inverters, "
              f"{'inverted' if inverted else 'true'} at the output")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        handle.write("# chain length inverted inverters first last\n")
        for index, length, inverted, inverters, flops in table:
            ends = f"{flops[0]} {flops[-1]}" if flops else "- -"
            handle.write(f"{index} {length} {inverted} {inverters} {ends}\n")
    with open(os.path.join(arguments.out, "plusargs.f"), "w") as handle:
        handle.write(f"+scan_tail={arguments.tail}\n")
        for index, length, inverted, _, _ in table:
            handle.write(f"+scan_length_{index}={length}\n+scan_inverted_{index}={inverted}\n")
    return 0


def break_chain(arguments):
    """A copy of the netlist with the middle flop of chain 0 rewired, on its scan input or its scan enable."""
    with open(arguments.netlist) as handle:
        text = handle.read()
    modules = Parser(text).modules
    level = Level(modules[arguments.level], modules)
    _, flops, _ = level.trace("scan_out[0]")
    if len(flops) < 3:
        raise ChainError("chain 0 is too short to break")
    name = flops[len(flops) // 2]
    instance = next(instance for instance in level.module.instances if instance.name == name)
    if arguments.fault == "scan-input":
        pin, net = "SI", instance.pins["D"][0]
    else:
        pin, net = "SE", "1'b0"
    pattern = re.compile(r"(?<=\s)(" + re.escape(name) + r"\s*\((?:[^;]*?))\." + pin + r"\(([^)]*)\)", re.S)
    text, count = pattern.subn(lambda match: f"{match.group(1)}.{pin}({net})", text, count=1)
    if count != 1:
        raise ChainError(f"pin {pin} of {name} not found in the netlist text")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"rewired {pin} of {name} (chain 0, flop {len(flops) // 2 + 1} of {len(flops)}) to {net}")
    return 0


def judge(arguments):
    """Every traced chain must report the same length and polarity, every pattern bit seen and no mismatch."""
    expected = {}
    tail = None
    with open(arguments.plusargs) as handle:
        for line in handle:
            name, _, value = line.strip().lstrip("+").partition("=")
            if name == "scan_tail":
                tail = int(value)
    with open(arguments.chains) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            index, length, inverted = (int(field) for field in line.split()[:3])
            expected[index] = (length, inverted)
    seen = {}
    passed = False
    with open(arguments.log, errors="replace") as handle:
        for line in handle:
            match = RESULT.search(line)
            if match:
                seen[int(match.group(1))] = tuple(int(field) for field in match.groups()[1:])
            passed |= "SCAN PASS" in line
    problems = []
    if not expected or tail is None:
        problems.append("no chains to check")
    for index, (length, inverted) in sorted(expected.items()):
        if index not in seen:
            problems.append(f"chain {index}: no result in the simulation log")
            continue
        got_length, got_inverted, checked, mismatches, early = seen[index]
        chain_problems = []
        if (got_length, got_inverted) != (length, inverted):
            chain_problems.append(f"chain {index}: simulated as length {got_length}, inverted {got_inverted}")
        if checked != length + tail:
            chain_problems.append(f"chain {index}: {checked} bits compared of {length + tail}")
        if mismatches or early:
            chain_problems.append(f"chain {index}: {mismatches} bits wrong, {early} known before shift {length}")
        if not chain_problems:
            print(f"chain {index}: {length} flops, {'inverted' if inverted else 'true'}, {checked} bits shifted through")
        problems.extend(chain_problems)
    if not passed:
        problems.append("the simulation did not end with SCAN PASS")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="cell models of every threshold flavour")
    models.add_argument("--out", required=True)
    trace = commands.add_parser("prepare", help="trace the chains and write the simulation's plusargs")
    trace.add_argument("--level", required=True)
    trace.add_argument("--netlist", nargs="+", required=True, help="the level's netlist and those of its blocks")
    trace.add_argument("--tail", type=int, default=32)
    trace.add_argument("--out", required=True)
    fault = commands.add_parser("break", help="a copy of a netlist with one chain broken")
    fault.add_argument("--level", required=True)
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--fault", choices=["scan-input", "scan-enable"], required=True)
    fault.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="compare the simulation log with the traced chains")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--plusargs", required=True)
    verdict.add_argument("--log", required=True)
    arguments = parser.parse_args()
    handlers = {"models": cell_models, "prepare": prepare, "break": break_chain, "judge": judge}
    try:
        return handlers[arguments.command](arguments)
    except (ChainError, OSError, KeyError, StopIteration) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

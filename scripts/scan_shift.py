#!/usr/bin/env python3
"""Scan shift check of a stitched gate netlist: trace every chain, then shift patterns through it in Icarus Verilog.

Exit status: 0 when every chain shifts as traced, 1 when a chain is broken or shifts wrongly, 2 when the check
cannot run.
"""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODEL = ROOT / "rtl/macros/fakeregfile_128x64.sv"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VOLTAGE_THRESHOLDS = ("RVT", "LVT", "SLVT")
CLOCK_PERIOD_NS = 10
PATTERN_MARGIN = 16

BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class CannotRun(Exception):
    pass


class Rejected(Exception):
    pass


# Netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}
        self.loads = None
        self.outputs = None

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    # Nets joined by assign statements share one representative.
    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A port keeps its own name as the representative.
        if second[0] in self.direction:
            first, second = second, first
        self.parent[second] = first


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def constant_bits(token):
    match = CONSTANT.fullmatch(token)
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base.lower()]
    if per_digit == 0:
        value = format(int(digits), "b")
    else:
        value = "".join(ch * per_digit if ch in "xz?" else format(int(ch, 16), "0%db" % per_digit) for ch in digits)
    width = int(width) if width else len(value)
    value = value.rjust(width, "0")[-width:]
    return [("'const", ch) for ch in value]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def error(self, message):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        raise CannotRun(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.error(f"expected {expected or 'more text'}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error("expected a number")
        return int(token)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.error("parameterised modules are not expected in a netlist")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.error("assign with unequal widths")
                module.assigns.append((left, right))
            elif token is None:
                self.error("missing endmodule")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if width is not None or name not in module.ranges:
                module.ranges[name] = width
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.error("parameterised instances are not expected in a netlist")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                self.error(f"instance {name} connects by position")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if CONSTANT.fullmatch(token):
            return constant_bits(self.take())
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as reason:
            raise CannotRun(f"cannot read {path}: {reason}")
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise CannotRun(f"module {name} is defined twice")
            modules[name] = module
    for module in modules.values():
        for left, right in module.assigns:
            for first, second in zip(left, right):
                if second[0] != "'const" and first[0] != "'const":
                    module.union(first, second)
    return modules


# Cell models

def liberty_files(flow_home):
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for group in LIBERTY_GROUPS:
        for threshold in VOLTAGE_THRESHOLDS:
            found = sorted(glob.glob(str(folder / f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")))
            if not found:
                raise CannotRun(f"no {group} {threshold} typical Liberty file in {folder}")
            files.append(found[-1])
    return files


def cell_ports(models_text):
    ports = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", models_text, re.S | re.M):
        directions = dict((name, kind) for kind, name in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;",
                                                                  match.group(3), re.M))
        ports[match.group(1)] = directions
    return ports


# An enable that is unknown at a rising clock edge gives no pulse and a report. In shift mode SE holds
# every gate open, so such an enable is a fault, and an X clock would let the flops behind it shift anyway.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  reg reported = 1'b0;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  always @(posedge CLK)
    if (enable !== 1'b0 && enable !== 1'b1 && !reported) begin
      $display("scan_shift: clock gate %m has an unknown enable");
      reported = 1'b1;
    end
  assign GCLK = CLK & (enable === 1'b1);
endmodule
"""


def write_models(modules, flow_home, work, log):
    if shutil.which("yosys") is None:
        raise CannotRun("yosys is not on the path")
    models = work / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files(flow_home))
    result = run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"], log, 600)
    if result.returncode != 0 or not models.is_file():
        raise CannotRun(f"yosys could not write the cell models, see {log}")
    text = models.read_text()
    models.write_text("// Written by scripts/scan_shift.py from the platform's typical Liberty files through yosys\n" + text)
    ports = cell_ports(text)

    # Clock gates have a statetable in Liberty, which yosys leaves out, and physical cells have no function.
    extra = ["// Written by scripts/scan_shift.py: clock gates and physical cells"]
    used = {}
    for module in modules.values():
        for instance in module.instances:
            used.setdefault(instance.cell, []).append(instance)
    for cell, instances in sorted(used.items()):
        if cell in modules or cell in ports or cell == MACRO_MODEL.stem:
            continue
        if CLOCK_GATE.match(cell):
            extra.append(CLOCK_GATE_MODEL.format(name=cell))
            ports[cell] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        elif all(not bits for instance in instances for bits in instance.pins.values()):
            extra.append(f"module {cell} ();\nendmodule\n")
            ports[cell] = {}
        else:
            raise CannotRun(f"no model for cell {cell}")
    (work / "cells_extra.v").write_text("\n".join(extra) + "\n")
    return [models, work / "cells_extra.v"], ports


# Chain trace

def loads(module, ports):
    if module.loads is None:
        module.loads = {}
        for instance in module.instances:
            directions = ports.get(instance.cell, {})
            for pin, bits in instance.pins.items():
                if directions.get(pin) != "input":
                    continue
                for position, bit in enumerate(bits):
                    if bit[0] != "'const":
                        module.loads.setdefault(module.find(bit), []).append((instance, pin, position))
        module.outputs = {}
        for name, kind in module.direction.items():
            if kind == "output":
                for position, bit in enumerate(module.bits(name)):
                    module.outputs.setdefault(module.find(bit), []).append((name, position))
    return module.loads


def pin_net(module, instance, pin, position=0):
    bits = instance.pins.get(pin, [])
    if position >= len(bits) or bits[position][0] == "'const":
        return None
    return module.find(bits[position])


class Tracer:
    def __init__(self, modules, ports, top):
        self.modules = modules
        self.ports = dict(ports)
        for name, module in modules.items():
            self.ports[name] = module.direction
        self.top = top

    # Scan inputs and top outputs reached from a net through buffers, inverters and hierarchy.
    # A frame is (module name, instance path, instance in the parent); the stack runs from the top down.
    def reach(self, stack, net):
        hits = []
        seen = set()
        queue = deque([(stack, net, 0)])
        while queue:
            stack, net, inversions = queue.popleft()
            key = (tuple(frame[1] for frame in stack), net)
            if key in seen:
                continue
            seen.add(key)
            module = self.modules[stack[-1][0]]
            for instance, pin, position in loads(module, self.ports).get(net, []):
                if instance.cell in self.modules:
                    child = self.modules[instance.cell]
                    if len(child.bits(pin)) != len(instance.pins[pin]):
                        raise CannotRun(f"{instance.name}: pin {pin} of {child.name} connects {len(instance.pins[pin])} bits")
                    bit = child.bits(pin)[position]
                    frame = (child.name, f"{stack[-1][1]}{instance.name}/", instance)
                    queue.append((stack + (frame,), child.find(bit), inversions))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    hits.append(("flop", stack, instance, inversions))
                elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
                    output = pin_net(module, instance, "Y")
                    if output is not None:
                        queue.append((stack, output, inversions + bool(INVERTER.match(instance.cell))))
            for name, position in module.outputs.get(net, []):
                if len(stack) == 1:
                    if name == "scan_out":
                        hits.append(("port", stack, (name, module.bits(name)[position][1]), inversions))
                    continue
                parent = self.modules[stack[-2][0]]
                upper = pin_net(parent, stack[-1][2], name, position)
                if upper is not None:
                    queue.append((stack[:-1], upper, inversions))
        return hits

    def chain(self, index):
        top = self.modules[self.top]
        start = top.find(("scan_in", index))
        stack = ((self.top, "", None),)
        net = start
        length = 0
        inversions = 0
        visited = set()
        first = None
        last = f"scan_in[{index}]"
        while True:
            hits = self.reach(stack, net)
            if not hits:
                raise Rejected(f"chain {index} is open after {last}")
            if len(hits) > 1:
                names = ", ".join(describe(hit) for hit in hits[:3])
                raise Rejected(f"chain {index} forks after {last} into {len(hits)} scan inputs ({names})")
            kind, stack, target, path_inversions = hits[0]
            inversions += path_inversions
            if kind == "port":
                if target != ("scan_out", index):
                    raise Rejected(f"chain {index} ends at {target[0]}[{target[1]}], not at scan_out[{index}]")
                if length == 0:
                    raise Rejected(f"chain {index} has no flops")
                return length, inversions % 2, first, last
            flop = stack[-1][1] + target.name
            if flop in visited:
                raise Rejected(f"chain {index} loops back to {flop}")
            visited.add(flop)
            first = first or flop
            length += 1
            last = flop
            module = self.modules[stack[-1][0]]
            if "QN" in target.pins:
                net, inversions = pin_net(module, target, "QN"), inversions + 1
            else:
                net = pin_net(module, target, "Q")
            if net is None:
                raise Rejected(f"chain {index} is open at the output of {flop}")


def describe(hit):
    kind, stack, target, _ = hit
    if kind == "port":
        return f"port {target[0]}[{target[1]}]"
    return stack[-1][1] + target.name


def scan_flop_count(modules, top):
    def count(name):
        total = 0
        for instance in modules[name].instances:
            if instance.cell in modules:
                total += count(instance.cell)
            elif SCAN_FLOP.match(instance.cell):
                total += 1
        return total
    return count(top)


# Shift simulation

def run(command, log, seconds, cwd=None):
    try:
        with open(log, "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, text=True, timeout=seconds, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{Path(command[0]).name} timed out after {seconds} s, see {log}")


def write_bench(top, clocks, resets, chains, cycles, work):
    lines = [
        "// Written by scripts/scan_shift.py: shift-mode bench",
        "`timescale 1ns / 1ps",
        "module scan_shift_tb;",
        f"  reg [{chains - 1}:0] patterns [0:{cycles - 1}];",
        "  integer cycle, result;",
    ]
    connections = []
    for name in top.ports:
        kind = top.direction.get(name)
        width = top.ranges.get(name)
        bus = f"[{width[0]}:{width[1]}] " if width else ""
        if kind == "output":
            lines.append(f"  wire {bus}{name};")
        elif kind == "input":
            lines.append(f"  reg {bus}{name};")
        else:
            raise CannotRun(f"top port {name} is {kind or 'undeclared'}")
        connections.append(f".{name}({name})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")

    inputs = [name for name in top.ports if top.direction[name] == "input"]
    held = [name for name in inputs if name not in clocks + resets + ["scan_in", "scan_en", "test_mode"]]
    half = CLOCK_PERIOD_NS / 2
    lines += [
        "  initial begin",
        '    $readmemb("patterns.mem", patterns);',
        '    result = $fopen("scan_out.txt", "w");',
        "    scan_en = 1'b1;",
        "    test_mode = 1'b1;",
    ]
    lines += [f"    {name} = 1'b0;" for name in clocks]
    lines += [f"    {name} = 0;" for name in held]
    lines += [f"    {name} = 1'b1;" for name in resets]
    # Each cycle samples scan_out and drives scan_in while the clocks are low, a quarter period ahead of the
    # rising edge.
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{half / 2};",
        '      $fwrite(result, "%b\\n", scan_out);',
        "      scan_in = patterns[cycle];",
        f"      #{half / 2};",
    ]
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines.append(f"      #{half};")
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines += [
        "    end",
        "    $fclose(result);",
        '    $display("scan_shift: done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (work / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")


def simulate(files, work, seconds):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on the path (Debian package iverilog)")
    image = work / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    (work / "scan_out.txt").unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + [str(path) for path in files]
    result = run(command, work / "compile.log", seconds)
    if result.returncode != 0 or not image.is_file():
        raise CannotRun(f"iverilog failed, see {work / 'compile.log'}")
    result = run(["vvp", "-n", str(image)], work / "sim.log", seconds, cwd=work)
    log = (work / "sim.log").read_text()
    if result.returncode != 0 or "scan_shift: done" not in log:
        raise CannotRun(f"simulation did not finish, see {work / 'sim.log'}")
    gates = re.findall(r"^scan_shift: clock gate (\S+) has an unknown enable", log, re.M)
    if gates:
        raise Rejected(f"{len(gates)} clock gates have an unknown enable in shift mode, first {gates[0]}")
    return [line.strip() for line in (work / "scan_out.txt").read_text().split()]


def compare(index, length, inverted, pattern, samples):
    cycles = len(pattern)
    observed = [sample[-1 - index] for sample in samples]
    unknown = [cycle for cycle in range(length, cycles) if observed[cycle] not in "01"]
    if unknown:
        return f"chain {index}: scan_out is {observed[unknown[0]]} at cycle {unknown[0]} ({len(unknown)} unknown samples)"
    wrong = [cycle for cycle in range(length, cycles) if int(observed[cycle]) != pattern[cycle - length] ^ inverted]
    if not wrong:
        return None

    # Find the shift that the chain really has, for the report. Bit c of each word is cycle c.
    sent = sum(bit << cycle for cycle, bit in enumerate(pattern))
    seen = sum(1 << cycle for cycle in range(cycles) if observed[cycle] == "1")
    known = sum(1 << cycle for cycle in range(cycles) if observed[cycle] in "01")
    best = None
    for delay in range(cycles // 2 + 1):
        window = known & ~((1 << delay) - 1)
        errors = bin((seen ^ (sent << delay)) & window).count("1")
        for flip, count in ((0, errors), (1, bin(window).count("1") - errors)):
            if best is None or count < best[0]:
                best = (count, delay, flip)
    count, delay, flip = best
    return (f"chain {index}: scan_out differs from the traced {length} stages{' inverted' if inverted else ''} "
            f"at {len(wrong)} cycles from cycle {wrong[0]}, best fit a delay of {delay}{' inverted' if flip else ''} "
            f"with {count} errors")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", type=Path, help="gate netlists, the top's and those of its blocks")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--chains", required=True, type=int, help="number of chains, on scan_in[i] and scan_out[i]")
    parser.add_argument("--clocks", default="clk,pclk", help="clock ports driven in shift mode (those present)")
    parser.add_argument("--resets", default="rst_n,cold_rst_n,presetn",
                        help="active-low resets held high (those present), so that no clock gate is open for reset")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan_shift", help="folder for the bench and logs")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    try:
        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise CannotRun(f"module {args.top} is not in the netlists")
        top = modules[args.top]
        if top.ranges.get("scan_in") is None or top.ranges.get("scan_out") is None:
            raise CannotRun(f"{args.top} has no scan_in and scan_out buses")
        clocks = [name for name in args.clocks.split(",") if top.direction.get(name) == "input"]
        if not clocks:
            raise CannotRun(f"none of the clocks {args.clocks} is an input of {args.top}")
        resets = [name for name in args.resets.split(",") if top.direction.get(name) == "input"]
        model_files, ports = write_models(modules, args.flow_home, work, work / "models.log")

        # trace
        if len(top.bits("scan_in")) != args.chains:
            raise Rejected(f"{args.top} has {len(top.bits('scan_in'))} scan inputs, not {args.chains}")
        tracer = Tracer(modules, ports, args.top)
        chains = [tracer.chain(index) for index in range(args.chains)]
        with open(work / "chains.txt", "w") as table:
            table.write("# Written by scripts/scan_shift.py\nchain flops inverting first last\n")
            for index, (length, inverted, first, last) in enumerate(chains):
                table.write(f"{index} {length} {inverted} {first} {last}\n")
        on_chains = sum(chain[0] for chain in chains)
        scan_flops = scan_flop_count(modules, args.top)
        if on_chains != scan_flops:
            raise Rejected(f"{on_chains} of {scan_flops} scan flops are on the chains")

        # Every chain is flushed twice: the pattern runs for twice the longest chain and a margin.
        longest = max(chain[0] for chain in chains)
        cycles = 2 * longest + PATTERN_MARGIN
        generator = random.Random(args.seed)
        patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(args.chains)]
        with open(work / "patterns.mem", "w") as memory:
            memory.write("// Written by scripts/scan_shift.py: scan_in per cycle, chain 0 rightmost\n")
            for cycle in range(cycles):
                memory.write("".join(str(patterns[index][cycle]) for index in reversed(range(args.chains))) + "\n")
        write_bench(top, clocks, resets, args.chains, cycles, work)

        # shift
        files = model_files + [MACRO_MODEL] + [path.resolve() for path in args.netlists] + [work / "scan_shift_tb.v"]
        samples = simulate(files, work, args.timeout)
        if len(samples) != cycles or any(len(sample) != args.chains for sample in samples):
            raise CannotRun(f"scan_out record has {len(samples)} samples, {cycles} expected")
        faults = [fault for index, (length, inverted, _, _) in enumerate(chains)
                  if (fault := compare(index, length, inverted, patterns[index], samples))]
        (work / "faults.txt").write_text("".join(fault + "\n" for fault in faults))
        if faults:
            where = f" (all in {work / 'faults.txt'})" if len(faults) > 1 else ""
            raise Rejected(f"{len(faults)} of {args.chains} chains shift wrongly, {faults[0]}{where}")
    except CannotRun as reason:
        print(f"scan-shift: ERROR, {reason}")
        return 2
    except Rejected as reason:
        print(f"scan-shift: FAIL, {reason}")
        return 1

    lengths = sorted(chain[0] for chain in chains)
    inverted = sum(chain[1] for chain in chains)
    print(f"scan-shift: PASS, {args.chains} chains of {lengths[0]} to {lengths[-1]} flops ({on_chains} in all, "
          f"{inverted} inverting) shifted {cycles} cycles as traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())

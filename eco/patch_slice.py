#!/usr/bin/env python3
"""Late change on the routed slice: find the sketch adders' nets in the base netlist, write the edits.

The adders of the base netlist are kept. Each row's 32 sum nets and its counter's top bit are found by
simulating the netlist on random register values, and the edits put an OR (or an AND, for an inverted
sum net) behind each sum net and add the meter-saturated flop with its set and clear logic. The edits
are OpenROAD Tcl for the patch stage (flow/scripts/route_patch.tcl).
"""

import argparse
import gzip
import random
import re
import sys

ROWS = 4
WIDTH = 256
MASK = (1 << WIDTH) - 1
ROW = "u_sketch.g_row[{row}].u_row."


def read_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions over pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", chunk):
                continue
            outputs = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', chunk, re.S):
                body = pin.group(2)
                function = re.search(r'function\s*:\s*"([^"]*)"', body)
                if "direction : output" in body and function:
                    expression = function.group(1).strip()
                    if expression == "1":
                        expression = "MASK"
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b(?!MASK\b)([A-Za-z]\w*)\b", r"v['\1']", expression)
                    outputs[pin.group(1)] = compile(expression, name, "eval")
            if outputs:
                functions[name] = outputs
    return functions


def read_netlist(path):
    """Cells, pin connections and drivers of the flat netlist that write_verilog gives."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or master.startswith(("SDF", "DFF", "ICG")) and pin in ("QN", "Q", "GCLK"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_logic(self, net):
        if net not in self.driver:
            return False
        name, pin = self.driver[net]
        return pin in self.functions.get(self.cells[name][0], {})

    def evaluate(self, net, values, leaf):
        """Value of a net, with leaf(net) giving register, macro and port values."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if not self.is_logic(current):
                values[current] = leaf(current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            missing = [pins[p] for p in pins if p != pin and pins[p] not in values and p not in self.functions[master]]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values[n] for p, n in pins.items() if n in values}
            values[current] = eval(self.functions[master][pin], {"MASK": MASK}, {"v": inputs}) & MASK
            stack.pop()
        return values[net]

    def cone(self, net, depth=40):
        seen = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in seen or not self.is_logic(current):
                    continue
                seen.add(current)
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                following += [n for p, n in pins.items() if p not in self.functions[master]]
            frontier = following
        return seen

    def endpoints(self, net):
        """Sequential, macro and port pins reached from a net through logic."""
        found = set()
        seen = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                master, pins = self.cells[name]
                outputs = self.functions.get(master)
                if outputs:
                    frontier += [pins[p] for p in outputs if p in pins]
                else:
                    found.add(f"{name}/{pin}")
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("edits")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    cells = read_netlist(arguments.netlist)
    netlist = Netlist(cells, functions)
    generator = random.Random(arguments.seed)
    leaves = {}

    def leaf(net):
        if net not in leaves:
            leaves[net] = generator.getrandbits(WIDTH)
        return leaves[net]

    def pin_net(cell, pin):
        if cell not in cells:
            sys.exit(f"patch_slice: no cell {cell} in {arguments.netlist}")
        return cells[cell][1][pin]

    def roots(candidates):
        """Candidates that no other candidate drives through logic."""
        found = []
        for net in candidates:
            name, pin = netlist.driver[net]
            master, pins = cells[name]
            if not any(n in candidates for p, n in pins.items() if p not in functions[master]):
                found.append(net)
        return sorted(found)

    def matches(reference, within):
        plain = {net for net in within if base[net] == reference}
        inverted = {net for net in within if base[net] == reference ^ MASK}
        return plain, inverted

    # Values of every net on one set of random leaves
    base = {}
    for net in list(netlist.driver):
        if netlist.is_logic(net):
            netlist.evaluate(net, base, leaf)

    edits = []
    row_carries = []
    patched = 0
    for row in range(ROWS):
        prefix = ROW.format(row=row)
        data = {bit: pin_net(f"{prefix}s4_word[{bit}]_reg", "D") for bit in range(64)}
        index_low = pin_net(f"{prefix}s3_index[0]_reg", "QN")
        # Synthesis keeps one copy of the length registers for all rows
        lengths = [pins["QN"] for name, (master, pins) in cells.items()
                   if re.match(r"u_sketch\.g_row\[\d\]\.u_row\.s3_length\[\d+\]_reg$", name)]
        if len(lengths) < 14:
            sys.exit(f"patch_slice: {len(lengths)} length registers, 14 expected")

        # The lower half takes the sum when index bit 0 is low (QN high)
        def low_half(net, zero_length=False):
            values = {index_low: MASK}
            if zero_length:
                values.update({length: MASK for length in lengths})
            forced = dict(values)
            return netlist.evaluate(net, values, lambda n: forced.get(n, leaf(n)))

        # Sum nets
        # A net that carries a sum bit for both halves is patched once. Where a half's logic merges the sum
        # with the half select, so that no net of that half carries the sum alone, the half's data input is
        # patched with the carry qualified by the select.
        sums = {}
        for bit in range(32):
            reference = low_half(data[bit])
            allowed = {f"{prefix}s4_word[{bit}]_reg/D", f"{prefix}s4_word[{bit + 32}]_reg/D"}
            patches = []
            for half, register_bit in (("low", bit), ("high", bit + 32)):
                within = netlist.cone(data[register_bit]) - {data[bit], data[bit + 32]}
                plain, inverted = matches(reference, within)
                found = [net for net in roots(plain | inverted) if netlist.endpoints(net) <= allowed]
                if found:
                    patches += [(net, net in plain, "all") for net in found]
                else:
                    patches.append((data[register_bit], True, half))
            sums[bit] = list(dict.fromkeys(patches))

        counter_reference = low_half(data[31], zero_length=True)
        plain, inverted = matches(counter_reference, netlist.cone(data[31]) - {data[31]})
        counters = roots(plain | inverted)
        if not counters:
            sys.exit(f"patch_slice: row {row}: no net for the counter's top bit")
        counter = counters[0]
        top_sums = [(net, plain_sum) for net, plain_sum, half in sums[31] if half == "all"]
        if not top_sums:
            sys.exit(f"patch_slice: row {row}: no net for the sum's top bit")
        sum_top, sum_top_plain = top_sums[0]
        edits.append(f"# row {row}: counter top bit {counter}, sum top bit {sum_top}")
        edits.append(f"set carry [row_carry {row} [net_of {driver_ref(netlist, counter)}] "
                     f"{int(counter in plain)} [net_of {driver_ref(netlist, sum_top)}] {int(sum_top_plain)}]")
        edits.append(f"dict set carry index [net_of {driver_ref(netlist, index_low)}]")
        for bit in range(32):
            for net, plain_sum, half in sums[bit]:
                edits.append(f"saturate {row} {bit} [net_of {driver_ref(netlist, net)}] {int(plain_sum)} carry {half}")
                patched += 1
        edits.append(f"lappend carries $carry")
        row_carries.append(row)

    # Meter-saturated flop
    valid = pin_net(f"{ROW.format(row=0)}s3_valid_reg", "QN")
    current = pin_net("u_sketch.s3_current_reg", "QN")
    reset_q = pin_net("rst_n_q_reg", "QN")
    live_reference = (base.get(valid, leaf(valid)) | base.get(current, leaf(current))) ^ MASK
    test_mode = leaf("test_mode")
    reset_reference = (test_mode & leaf("rst_n")) | (~test_mode & (leaf(reset_q) ^ MASK))
    logic = {net for net in base if netlist.is_logic(net)}
    live = roots(set().union(*matches(live_reference, logic)))
    reset = roots(set().union(*matches(reset_reference & MASK, logic)))
    if not reset:
        sys.exit("patch_slice: no net for the slice's local reset")
    reset_net = reset[0]
    reset_plain = base[reset_net] == reset_reference & MASK
    live_args = (f"[net_of {driver_ref(netlist, live[0])}] {int(base[live[0]] == live_reference)}" if live else
                 f"[live_from [net_of {driver_ref(netlist, valid)}] [net_of {driver_ref(netlist, current)}]]")
    edits.append(f"meter_flop $carries {live_args} [net_of {driver_ref(netlist, reset_net)}] {int(reset_plain)}")

    with open(arguments.edits, "w") as handle:
        handle.write("# Late change on the routed slice, written by eco/patch_slice.py from the base netlist\n\n")
        handle.write("source eco/patch_slice_procs.tcl\n")
        handle.write("set carries {}\n")
        handle.write("\n".join(edits) + "\n")
    print(f"patch_slice: {patched} sum nets in {len(row_carries)} rows, live net "
          f"{live[0] if live else 'built from its registers'}, reset net {reset_net}")


def driver_ref(netlist, net):
    """Tcl words that name a net by the cell pin that drives it."""
    name, pin = netlist.driver[net]
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return f"{{{escaped}}} {pin}"


if __name__ == "__main__":
    main()

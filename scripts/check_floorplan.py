# Floorplan and scan rules of a placed database, run as: openroad -python -exit scripts/check_floorplan.py LEVEL ODB
import sys

import odb

SLICE_UTILISATION = (0.48, 0.56)
MACRO_KEEPOUT_UM = 2.0
CHANNEL_MAX_UM = 12.0
DIE_ASPECT = (1.6 * 0.98, 1.6 * 1.02)
TOP_LAYER = {"dispatcher_slice": "M6", "dispatcher": "M7"}
SUPPLY_TOP_LAYER = {"dispatcher_slice": "M6", "dispatcher": "M9"}
SLVT_SHARE_MAX = 0.35
# Own scan chains of each level: scan port index and clock port
CHAINS = {"dispatcher_slice": {index: "clk" for index in range(4)},
          "dispatcher": {**{index: "clk" for index in range(32, 36)}, 36: "pclk"}}

failures = []
passes = []


def check(condition, text):
    (passes if condition else failures).append(text)


def microns(value):
    return value / block.getDbUnitsPerMicron()


def is_fill(master):
    return master.isFiller() or master.getName().startswith(("DECAP", "FILLER"))


def layer_number(name):
    return int(name[1:]) if name.startswith("M") and name[1:].isdigit() else 0


level, path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()

# Cell and macro areas
cell_area = 0.0
macro_area = 0.0
macros = []
flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = microns(master.getWidth()) * microns(master.getHeight())
    if master.isBlock():
        macros.append(inst)
        macro_area += area
        continue
    if is_fill(master):
        continue
    cell_area += area
    if master.isSequential() and not master.getName().startswith("ICG"):
        flops.append(inst)

# Scan flops
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
check(len(flops) > 0 and not plain,
      f"scan: {len(flops) - len(plain)} of {len(flops)} flops are scan flops" + (f", first plain one {plain[0]}" if plain else ""))

# Supply and signal layers
highest_supply = 0
for net in block.getNets():
    if not net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None:
                highest_supply = max(highest_supply, layer_number(layer.getName()))
check(0 < highest_supply <= layer_number(SUPPLY_TOP_LAYER[level]),
      f"layers: supply straps reach M{highest_supply}, at most {SUPPLY_TOP_LAYER[level]}")


def pin_boxes(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            yield box


pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND") for box in pin_boxes(bterm)}
check(all(layer_number(name) <= layer_number(TOP_LAYER[level]) for name in pin_layers),
      f"layers: signal pins on {sorted(pin_layers)}, at most {TOP_LAYER[level]}")


def edge_of(bterm):
    edges = set()
    for box in pin_boxes(bterm):
        if box.yMin() <= die.yMin():
            edges.add("south")
        elif box.yMax() >= die.yMax():
            edges.add("north")
        elif box.xMin() <= die.xMin():
            edges.add("west")
        elif box.xMax() >= die.xMax():
            edges.add("east")
        else:
            edges.add("inside")
    return edges


signal_terms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
unplaced = [bterm.getName() for bterm in signal_terms if not list(pin_boxes(bterm))]
check(not unplaced, f"pins: {len(signal_terms) - len(unplaced)} of {len(signal_terms)} signal pins placed")

# Keep-outs around macros
keepout = int(MACRO_KEEPOUT_UM * block.getDbUnitsPerMicron())
intruders = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_fill(master) or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    box = inst.getBBox()
    for macro in macros:
        outer = macro.getBBox()
        if (box.xMax() > outer.xMin() - keepout and box.xMin() < outer.xMax() + keepout
                and box.yMax() > outer.yMin() - keepout and box.yMin() < outer.yMax() + keepout):
            intruders.append(inst.getName())
            break
check(not intruders, f"keep-outs: {len(intruders)} cells within {MACRO_KEEPOUT_UM} um of a macro"
      + (f", first {intruders[0]}" if intruders else ""))

if level == "dispatcher_slice":
    utilisation = (cell_area + macro_area) / (microns(core.dx()) * microns(core.dy()))
    check(SLICE_UTILISATION[0] <= utilisation <= SLICE_UTILISATION[1],
          f"utilisation: {100 * utilisation:.1f}% of the core, planned 52% (window {100 * SLICE_UTILISATION[0]:.0f} to {100 * SLICE_UTILISATION[1]:.0f}%)")

    off_edge = [bterm.getName() for bterm in signal_terms if edge_of(bterm) != {"south"}]
    check(not off_edge, f"pins: {len(signal_terms) - len(off_edge)} of {len(signal_terms)} on the south edge"
          + (f", first elsewhere {off_edge[0]}" if off_edge else ""))

    # Macro pairs along the north edge
    srams = sorted((m for m in macros if m.getMaster().getName() == "fakeregfile_128x64"), key=lambda m: m.getBBox().xMin())
    check(len(srams) == 6, f"macros: {len(srams)} register files, 6 planned")
    tops = {microns(core.yMax() - m.getBBox().yMax()) for m in srams}
    check(srams and max(tops) < 1.0, f"macros: distance from the core's north edge {max(tops, default=0):.2f} um, under 1 um")
    orients = [str(m.getOrient()) for m in srams]
    check(orients == ["MY", "R0"] * 3, f"macros: orientations west to east {orients}, facing pairs MY R0")
    names = [m.getName().replace("\\", "") for m in srams]
    expected = ["g_row[0]", "g_row[1]", "g_row[2]", "g_row[3]", "g_bank[0]", "g_bank[1]"]
    check(len(names) == 6 and all(key in name for key, name in zip(expected, names)),
          f"macros: order west to east {', '.join(n.split('.')[1] if '.' in n else n for n in names)}")

if level == "dispatcher":
    aspect = microns(die.dx()) / microns(die.dy())
    check(DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1], f"outline: die {microns(die.dx()):.1f} x {microns(die.dy()):.1f} um, aspect {aspect:.3f}, planned 1.6")

    slices = sorted((m for m in macros if m.getMaster().getName() == "dispatcher_slice"), key=lambda m: m.getName())
    check(len(slices) == 8, f"slices: {len(slices)} placed, 8 planned")
    rows = {}
    for inst in slices:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    check(len(rows) == 2 and all(len(row) == 4 for row in rows.values()), "slices: two rows of four")
    if len(rows) == 2:
        south_y, north_y = sorted(rows)
        check(all(str(m.getOrient()) == "R0" for m in rows[north_y]), "slices: north row placed R0")
        check(all(str(m.getOrient()) == "MX" for m in rows[south_y]), "slices: south row placed MX")
        widest = 0.0
        for row in rows.values():
            ordered = sorted(row, key=lambda m: m.getBBox().xMin())
            for west, east in zip(ordered, ordered[1:]):
                widest = max(widest, microns(east.getBBox().xMin() - west.getBBox().xMax()))
        check(0 < widest <= CHANNEL_MAX_UM, f"channels: widest {widest:.2f} um between slices, at most {CHANNEL_MAX_UM}")

    sides = {"pb_": "south", "eng_": "north"}
    for prefix, side in sides.items():
        terms = [b for b in signal_terms if b.getName().startswith(prefix)]
        wrong = [b.getName() for b in terms if edge_of(b) != {side}]
        check(terms and not wrong, f"pins: {len(terms) - len(wrong)} of {len(terms)} {prefix}* pins on the {side} edge")
    west_terms = [b for b in signal_terms if not any(b.getName().startswith(p) for p in sides)]
    half = die.yMin() + die.dy() // 2
    wrong = [b.getName() for b in west_terms
             if edge_of(b) != {"west"} or max(box.yMax() for box in pin_boxes(b)) > half]
    check(west_terms and not wrong, f"pins: {len(west_terms) - len(wrong)} of {len(west_terms)} clock, reset, APB and test pins on the west edge, south half")

# Threshold voltage mix of the standard cells
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not is_fill(inst.getMaster())
         and inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP")]
slvt = [inst for inst in logic if inst.getMaster().getName().endswith("_SL")]
share = len(slvt) / max(len(logic), 1)
check(logic and share <= SLVT_SHARE_MAX, f"cells: SLVT {100 * share:.1f}% of {len(logic)} cells, at most {100 * SLVT_SHARE_MAX:.0f}%")


# Scan chains, traced from each scan input through port buffers and SI to QN links
def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        net = drivers[0].findITerm("A" if drivers[0].findITerm("A") else "CLK").getNet()
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def next_on_chain(net, port, depth=0):
    """The next flop whose SI the net reaches, or the scan output port, through buffers that repair added.

    The routed top drives a far scan output through up to a few tens of repeaters (chain 35 of run T15b
    passed more than eight), so buffers are followed to a depth of 64, as for the scan ports below.
    """
    if net is None:
        return None
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return port
    loads = sinks(net)
    for iterm in loads:
        if iterm.getMTerm().getName() == "SI":
            return iterm.getInst()
    if depth < 64:
        for iterm in loads:
            if is_buffer(iterm.getInst()):
                found = next_on_chain(iterm.getInst().findITerm("Y").getNet(), port, depth + 1)
                if found is not None:
                    return found
    return None


if any(flop.findITerm("SI").getNet() for flop in flops):
    on_chain = set()
    for index, clock in CHAINS[level].items():
        port = f"scan_out[{index}]"
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        chain = []
        ends_at_port = False
        while len(chain) <= len(flops):
            found = next_on_chain(net, port)
            if found == port:
                ends_at_port = True
                break
            if found is None or found.getName() in on_chain:
                break
            chain.append(found)
            on_chain.add(found.getName())
            net = found.findITerm("QN").getNet()
        clocks = {clock_port(flop) for flop in chain}
        check(chain and ends_at_port, f"chains: chain {index} runs {len(chain)} flops from scan_in[{index}] to scan_out[{index}]")
        check(clocks == {clock}, f"chains: chain {index} on clocks {sorted(c or '?' for c in clocks)}, planned {clock}")
        check(chain and "stage1_q" not in chain[-1].getName(), f"chains: chain {index} does not end on a synchroniser's first stage")
    loose = [flop.getName() for flop in flops if flop.getName() not in on_chain]
    check(not loose, f"chains: {len(flops) - len(loose)} of {len(flops)} scan flops on a chain"
          + (f", first loose {loose[0]}" if loose else ""))
else:
    check(False, "chains: no scan flop has its SI connected, so the database is not stitched")

# Scan ports
# The functional mode leaves the scan ports untimed, which holds only while a scan input reaches nothing
# but the SI pin at the head of its chain (or a slice's scan input) and a scan output is driven by nothing
# but the end of its chain. Buffers are followed to a depth of 64, because the routed top drives a far
# slice's scan output to the west edge through a repeater chain longer than eight (run T9).
def port_loads(net, depth=0):
    found = []
    for iterm in sinks(net):
        inst = iterm.getInst()
        if is_buffer(inst) and depth < 64:
            found += port_loads(inst.findITerm("Y").getNet(), depth + 1)
        else:
            found.append(iterm)
    return found


def port_driver(net, depth=0):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if len(drivers) != 1:
        return None
    inst = drivers[0].getInst()
    if is_buffer(inst) and depth < 64:
        return port_driver(inst.findITerm("A").getNet(), depth + 1)
    return drivers[0]


stray = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if name.startswith("scan_in["):
        loads = port_loads(bterm.getNet())
        if not loads or any(not (iterm.getMTerm().getName() == "SI" or
                                 (iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in[")))
                            for iterm in loads):
            stray.append(name)
    elif name.startswith("scan_out["):
        driver = port_driver(bterm.getNet())
        if driver is None or not (driver.getMTerm().getName() == "QN" or
                                  (driver.getInst().getMaster().isBlock() and driver.getMTerm().getName().startswith("scan_out["))):
            stray.append(name)
check(not stray, "scan ports: every scan input reaches only chain heads and every scan output is driven by a chain end"
      + (f", first stray port {stray[0]}" if stray else ""))

for text in passes:
    print(f"PASS  {text}")
for text in failures:
    print(f"FAIL  {text}")
print(f"FLOORPLAN {'FAIL' if failures else 'PASS'} {level}: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)

# Picture of the routed top from its final GDS: slice and macro outlines, M6 and M7 signal wires
# klayout -zz -r gds_image.py -rd gds=FILE -rd png=FILE [-rd lef=FILE]
import os
import re

import pya

if "lef" not in globals():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef = os.path.join(flow_home, "platforms/asap7/lef/fakeregfile_128x64.lef")

source = pya.Layout()
source.read(gds)
top = source.top_cell()
die_area = source.find_layer(235, 0)

picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
styles = {
    "die": ("#5a6270", None),
    "slice": ("#8a94a6", "#262b33"),
    "M6": ("#3d8fe0", None),
    "M7": ("#e09a3c", None),
    "macro": ("#d8dde6", "#7d8796"),
}
layers = {name: picture.layer(index, 0) for index, name in enumerate(styles)}

# Die
die = next(top.shapes(die_area).each()).dbbox()
cell.shapes(layers["die"]).insert(die)

# Slices and their macros
# The register files are abstracts in the kit, so their GDS cells are empty and the outline comes from
# the LEF. A slice is any child cell that carries its own die area.
with open(lef) as text:
    macro_sizes = {
        name: pya.DBox(0, 0, float(width), float(height))
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.S)
    }
for instance in top.each_inst():
    block = instance.cell
    if block.shapes(die_area).is_empty():
        continue
    placement = instance.dcplx_trans
    cell.shapes(layers["slice"]).insert(next(block.shapes(die_area).each()).dbbox().transformed(placement))
    for child in block.each_inst():
        if child.cell.name in macro_sizes:
            outline = macro_sizes[child.cell.name].transformed(placement * child.dcplx_trans)
            cell.shapes(layers["macro"]).insert(outline)
if cell.shapes(layers["macro"]).is_empty():
    raise RuntimeError(f"no slice with a macro of {lef} in {gds}")

# Top-level signal wires
# Power straps are 0.288 um (M6) and 0.608 um (M7) wide, signal wires 0.032 um and the clock trunk
# 0.096 um, so every shape of 0.2 um or more across is left out.
for name, number in (("M6", 60), ("M7", 70)):
    for shape in top.shapes(source.find_layer(number, 0)).each():
        box = shape.dbbox()
        if min(box.width(), box.height()) < 0.2:
            cell.shapes(layers[name]).insert(shape.dpolygon)

# Drawing
# Layers are drawn in the order given, so the macros come last and are not hidden by the M7 wires.
view = pya.LayoutView()
view.set_config("background-color", "#14171c")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = top.name
for name, (frame, fill) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(name)}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int((fill or frame)[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(png, 900, 562, 0, 3, 0, die.enlarged(3.0, 3.0), False)

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
parser = argparse.ArgumentParser()
parser.add_argument("--top", default=os.environ.get("TOP_GDS", "build/barcoo_sf_eco/6_final.gds"))
parser.add_argument("--bank", default=os.environ.get("BANK_GDS", "build/sf_bank_fix/6_final.gds"))
parser.add_argument("--xbar", default=os.environ.get("XBAR_GDS", "build/sf_xbar_eco/6_final.gds"))
parser.add_argument("--plan", default="flow/barcoo_sf/plan.mk")
parser.add_argument("--sram-lef", default=os.path.join(platform, "lef/fakeram_256x64.lef"))
parser.add_argument("--png", default="runs/img/barcoo_sf_merged.png")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.top)
top = layout.cell("barcoo_sf")

# partitions from their own final layouts; a cell of the same name is replaced, not added to
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in (arguments.bank, arguments.xbar):
    layout.read(path, options)

# fillers, decaps and taps would fill every row, so only logic cells are drawn
for cell in layout.each_cell():
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell.name):
        cell.clear()

# the kit's sram has no layout, so its outline comes from its abstract
sram = layout.layer(1000, 0)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(arguments.sram_lef).read(), re.M)
layout.cell("fakeram_256x64").shapes(sram).insert(db.DBox(0, 0, float(size.group(1)), float(size.group(2))))

# the top's own wires, m2 to m5
wires = layout.layer(1003, 0)
for number in (20, 30, 40, 50):
    top.shapes(wires).insert(top.shapes(layout.layer(number, 0)))

# partition outlines
outline = layout.layer(1001, 0)
for instance in top.each_inst():
    if instance.cell.name in ("sf_bank", "sf_xbar"):
        top.shapes(outline).insert(instance.dbbox())
top.shapes(outline).insert(top.dbbox())

# sensor keep-out from the slice plan
plan = dict(re.findall(r"^export\s+(\w+)\s*=\s*(.*)$", open(arguments.plan).read(), re.M))
die_width, die_height = float(plan["DIE_WIDTH"]), float(plan["DIE_HEIGHT"])
centre_x, centre_y = (float(value) for value in plan["KEEPOUT_CENTRE"].split()[:2])
width, height = (float(value) for value in plan["KEEPOUT_SIZE"].split()[:2])
left, bottom = die_width * centre_x - width / 2, die_height * centre_y - height / 2
top.shapes(layout.layer(1002, 0)).insert(db.DBox(left, bottom, left + width, bottom + height))

view = lay.LayoutView()
view.cellview(view.show_layout(layout, False)).cell = top
view.max_hier()
view.clear_layers()

# name, layer, fill, frame, hollow, line width
shown = (
    ("wires", "1003/0", 0xa0a0a0, 0xa0a0a0, False, 0),
    ("SRAM", "1000/0", 0xc6dbef, 0x2171b5, False, 1),
    ("LVT", "98/0", 0x41ab5d, 0x41ab5d, False, 0),
    ("SLVT", "97/0", 0xd7301f, 0xd7301f, False, 0),
    ("partitions", "1001/0", 0x404040, 0x404040, True, 1),
    ("keep-out", "1002/0", 0xff00ff, 0xff00ff, True, 2),
)
for name, source, fill, frame, hollow, line in shown:
    properties = lay.LayerPropertiesNode()
    properties.source = source + "@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")

# oversampled, so that rows of small cells read as a shade
box = top.dbbox().enlarged(2, 2)
view.save_image_with_options(arguments.png, arguments.width, round(arguments.width * box.height() / box.width()),
                             0, 2, 0, box, False)

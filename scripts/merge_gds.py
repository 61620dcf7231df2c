import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--partition", action="append", required=True, help="NAME=GDS")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"merge gds: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


# cell counts and shapes per layer, enough to tell one layout of a partition from another
def signature(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    figures = []
    for index in [cell.cell_index()] + sorted(cell.called_cells()):
        child = layout.cell(index)
        shapes = sorted((str(layout.get_info(layer)), child.shapes(layer).size()) for layer in layout.layer_indexes() if child.shapes(layer).size())
        figures.append((child.name, child.child_instances(), tuple(shapes)))
    return figures[:1] + sorted(figures[1:])


layout = db.Layout()
layout.read(arguments.top)
if len(layout.top_cells()) != 1:
    fail(f"{arguments.top} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + 1

# the flow's top may carry an older layout of a partition; the partition's own final GDS replaces it
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for entry in arguments.partition:
    name, path = entry.split("=", 1)
    if not placed.get(name):
        fail(f"{arguments.top} places no {name}")
    own = db.Layout()
    own.read(path)
    if own.top_cell().name != name:
        fail(f"{path} has the top cell {own.top_cell().name}, not {name}")
    wanted = signature(own, name)
    held = signature(layout, name)
    if held == wanted:
        state = "held the same layout"
    elif held is None or all(not shapes for _, _, shapes in held):
        state = "held no layout"
    else:
        own_cell = "the same" if held[0] == wanted[0] else "another"
        differing = len(set(held) ^ set(wanted)) // 2
        state = f"held {own_cell} {name} cell, and {differing} of its {len(wanted) - 1} cells differed"
    layout.read(path, options)
    if signature(layout, name) != wanted:
        fail(f"{name} in the merged top differs from {path}")
    print(f"merge gds: {name} from {path}, placed {placed[name]} times; the flow's top {state}")

# cells that only the replaced layouts used
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    fail("the merged layout has more than one top cell")
layout.write(arguments.out)
print(f"merge gds: {top.name} written to {arguments.out}")

# Hardened blocks in a level's GDS

import re
import sys

import pya

failures = 0


def check(passed, message):
    global failures
    print(f"  {'pass' if passed else 'FAIL'}  {message}")
    if not passed:
        failures += 1


# Read the placements of the block from the routed DEF
placements = {}
with open(def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found and found.group(2) == block:
            name, _, x, y, orientation = found.groups()
            placements[name] = (int(x) / def_units, int(y) / def_units, orientation)
print(f"Checking {gds} against {def_file}: {len(placements)} placements of {block}")
check(len(placements) > 0, f"the DEF places {block}")

# Read the level's GDS and the block's own
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
check(tops == [design_name], f"one top cell, {design_name} (found {', '.join(tops)})")
top = layout.cell(design_name)
placed = layout.cell(block)
check(placed is not None, f"{gds} holds a cell {block}")

own = pya.Layout()
own.read(block_gds)
original = own.cell(block)
check(original is not None, f"{block_gds} holds a cell {block}")
if top is None or placed is None or original is None:
    print(f"FAIL: {failures} checks failed")
    sys.exit(1)
units = layout.dbu


# Count the shapes of a cell by layer, and its instances by child cell
def contents(cell):
    source = cell.layout()
    shapes = {}
    for index in source.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = source.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


# Compare the block in the level with the block's own GDS
placed_shapes, placed_children = contents(placed)
original_shapes, original_children = contents(original)
check(placed.dbbox() == original.dbbox(),
      f"{block} spans {original.dbbox()} as in its own GDS (here {placed.dbbox()})")
check(placed_shapes == original_shapes,
      f"{block} has its own GDS's {sum(original_shapes.values())} shapes on {len(original_shapes)} layers"
      f" (here {sum(placed_shapes.values())} on {len(placed_shapes)})")
check(placed_children == original_children,
      f"{block} has its own GDS's {sum(original_children.values())} instances of"
      f" {len(original_children)} cells (here {sum(placed_children.values())} of {len(placed_children)})")
empty = [layout.cell(index).name for index in placed.called_cells() if layout.cell(index).is_empty()]
check(not empty or set(empty) <= set(own.cell(index).name for index in original.called_cells()
                                     if own.cell(index).is_empty()),
      f"no cell under {block} lost its shapes ({len(empty)} empty, as in its own GDS)")

# Check each placement: orientation, and the lower-left corner of the placed outline
orientations = {"N": "r0", "S": "r180", "FN": "m90", "FS": "m0", "E": "r270", "W": "r90", "FE": "m135", "FW": "m45"}
instances = [instance for instance in top.each_inst() if instance.cell.name == block]
check(len(instances) == len(placements),
      f"{design_name} places {block} {len(instances)} times, the DEF {len(placements)} times")
unmatched = list(instances)
for name, (x, y, orientation) in sorted(placements.items()):
    match = None
    for instance in unmatched:
        box = instance.dbbox()
        rotation = instance.dcplx_trans.to_s().split()[0]
        if rotation == orientations[orientation] and abs(box.left - x) < units and abs(box.bottom - y) < units:
            match = instance
            break
    if match is not None:
        unmatched.remove(match)
    check(match is not None, f"{name} at ({x}, {y}) in {orientation}")

if failures:
    print(f"FAIL: {failures} checks failed")
    sys.exit(1)
print(f"PASS: {len(placements)} placements of {block} in {design_name}, each as its own GDS")

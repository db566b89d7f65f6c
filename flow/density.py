# Global density of each layer of a GDS

import pya

# Drawn shapes and fill of each layer, as the kit's density rules count them
LAYERS = [
    ("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
    ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134),
]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Take the outline from the placement boundary
boundary = layout.find_layer(189, 4)
if boundary is None:
    raise RuntimeError(f"density: no placement boundary (189/4) in {gds}")
outline = pya.Region(top.begin_shapes_rec(boundary))
outline.merge()
area = outline.area()
if area == 0:
    raise RuntimeError(f"density: empty placement boundary in {gds}")
print(f"density: {gds}, top cell {top.name}, {area * layout.dbu ** 2:.0f} um2", flush=True)

# Every shape must lie within the outline, which the figures divide by
if not top.bbox().inside(outline.bbox()):
    raise RuntimeError(f"density: shapes reach beyond the placement boundary: {top.bbox()}")

# Measure each layer with and without its fill
# A hardened block's shapes are merged once in its own cell and counted at each placement, less
# what the level's own shapes overlap of them there, since flattening four placements is slow.
block_names = blocks.split() if "blocks" in globals() else []
placements = [instance for instance in top.each_inst() if instance.cell.name in block_names]


def merged(cell, index, skip):
    iterator = cell.begin_shapes_rec(index)
    for name in skip:
        iterator.unselect_cells(name)
    return pya.Region(iterator).merged()


def layer_area(index):
    own = merged(top, index, block_names)
    total = own.area()
    by_block = {}
    for instance in placements:
        if instance.cell.name not in by_block:
            by_block[instance.cell.name] = merged(instance.cell, index, [])
        block = by_block[instance.cell.name].transformed(instance.cplx_trans)
        total += block.area()
        inside = own & pya.Region(instance.bbox())
        if not inside.is_empty():
            total -= (inside & block).area()
    return total


with open(report, "w") as output:
    output.write(f"{'layer':10} {'drawn_pct':>10} {'fill_pct':>10} {'total_pct':>10}\n")
    for name, number in LAYERS:
        areas = []
        indexes = [layout.find_layer(number, datatype) for datatype in (0, 22)]
        for index in indexes:
            areas.append(0 if index is None else layer_area(index))
        both = layout.layer(number, 99)
        for index in indexes:
            if index is not None:
                for cell in layout.each_cell():
                    cell.shapes(both).insert(cell.shapes(index))
        areas.append(layer_area(both))
        layout.clear_layer(both)
        drawn, fill, total = areas
        line = (f"{name:10} {100.0 * drawn / area:10.2f} {100.0 * fill / area:10.2f} "
                f"{100.0 * total / area:10.2f}")
        output.write(line + "\n")
        print(f"density: {line}", flush=True)

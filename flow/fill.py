# Metal and Activ fill of one level

import time

import pya

# Layers, as GDS layer numbers: drawn shapes on datatype 0, fill on datatype 22
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
FILL_DATATYPE = 22

# Fill shapes and distances in um, as the specification derives them (section Fill)
#   size, gap: largest fill square and the space between fill shapes
#   minimum, area: narrowest fill shape, and smallest area where the kit gives one for the layer
#   space: to any drawn shape of the layer; clock: to clock wires on the layer and the metal layers
#   above and below it; pin: to the block's pins
#   edge: to the outline of the level and of every block that uses the layer
METAL = dict(size=5.0, gap=0.6, minimum=1.0, area=0.144, space=0.6, clock=2.0, pin=1.0, edge=0.5)
TOP_METAL = dict(size=10.0, gap=3.0, minimum=5.0, space=3.0, clock=3.0, pin=3.0, edge=3.0)
RULES = {
    "Metal1": METAL, "Metal2": METAL, "Metal3": METAL, "Metal4": METAL, "Metal5": METAL,
    "TopMetal1": TOP_METAL, "TopMetal2": TOP_METAL,
}
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Device layers fill only where no cell stands, and keep clear of every instance by the widest of
# the Activ fill rules (1.1 um to gate poly and contacts, 1.0 um to an n-well edge)
ACTIV = dict(size=5.0, gap=1.0, minimum=1.0, area=0.122, cell=1.1, edge=1.0)
GATPOLY = dict(size=5.0, gap=0.8, minimum=0.7, area=0.09, cell=1.1, edge=1.0, activ=1.1)

# Stop on a bad input with an error, since KLayout ends a script that calls sys.exit with a message
# with exit code 0

# Settings from the command line
gds_in = globals()["gds_in"]
plan_file = globals()["plan"]
gds_out = globals()["gds_out"]
rects_out = globals()["rects_out"]
report_file = globals()["report"]
fill_layers = globals()["layers"].split()

started = time.time()
layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def log(text):
    print(f"fill: {text} ({time.time() - started:.0f} s)", flush=True)


log(f"read {gds_in}, top cell {top.name}")

# Read the query of the final database
die = None
macros = []
pins = {}
clocks = {}
with open(plan_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "units":
            plan_units = int(words[1])
            scale = 1.0 / (plan_units * dbu)
        elif words[0] == "die":
            die = pya.Box(*[int(round(int(word) * scale)) for word in words[1:5]])
        elif words[0] == "macro":
            box = pya.Box(*[int(round(int(word) * scale)) for word in words[3:7]])
            macros.append((words[1], words[2], box, set(words[7:])))
        elif words[0] in ("pin", "clock"):
            box = pya.Box(*[int(round(int(word) * scale)) for word in words[3:7]])
            target = pins if words[0] == "pin" else clocks
            target.setdefault(words[2], pya.Region()).insert(box)
        else:
            raise RuntimeError(f"fill: unknown line in {plan_file}: {line.strip()}")
if die is None:
    raise RuntimeError(f"fill: no outline in {plan_file}")
if die != top.bbox() and not die.contains(top.bbox()):
    raise RuntimeError(f"fill: the GDS extends beyond the outline {die}: {top.bbox()}")
log(f"{len(macros)} blocks, {sum(r.count() for r in pins.values())} pin shapes, "
    f"{sum(r.count() for r in clocks.values())} clock shapes")

# Find each block's instances in the GDS, whose outline may reach past the abstract's
macro_masters = {master for _, master, _, _ in macros}
macro_boxes = {}
for instance in top.each_inst():
    if instance.cell.name in macro_masters:
        macro_boxes.setdefault(instance.cell.name, []).append(instance.bbox())
for name, master, box, _ in macros:
    if master not in macro_boxes:
        raise RuntimeError(f"fill: block {name} ({master}) is not in {gds_in}")


def blocked_by_macros(layer):
    blocked = pya.Region()
    for _, master, box, layers in macros:
        if layer in layers:
            blocked.insert(box)
            for gds_box in macro_boxes[master]:
                if gds_box.overlaps(box):
                    blocked.insert(gds_box)
    return blocked


def drawn(layer):
    # Shapes of the level itself and of its standard cells; the blocks are cut out by their outlines
    iterator = top.begin_shapes_rec(layout.layer(LAYERS[layer], 0))
    for master in macro_masters:
        iterator.unselect_cells(master)
    region = pya.Region(iterator)
    region.merge()
    return region


def largest_rectangle(polygon, minimum, least_area):
    # Search the grid of the polygon's own coordinates for the largest rectangle inside it
    xs = sorted({x for edge in polygon.each_edge() for x in (edge.x1, edge.x2)})
    ys = sorted({y for edge in polygon.each_edge() for y in (edge.y1, edge.y2)})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    inside = [[False] * (len(xs) - 1) for _ in range(len(ys) - 1)]
    for slab in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
        box = slab.bbox()
        for j in range(row[box.bottom], row[box.top]):
            for i in range(column[box.left], column[box.right]):
                inside[j][i] = True
    best = None
    best_area = 0
    for bottom in range(len(ys) - 1):
        open_columns = [True] * (len(xs) - 1)
        for top in range(bottom, len(ys) - 1):
            open_columns = [a and b for a, b in zip(open_columns, inside[top])]
            if not any(open_columns):
                break
            height = ys[top + 1] - ys[bottom]
            if height < minimum:
                continue
            start = None
            for i, is_open in enumerate(open_columns + [False]):
                if is_open and start is None:
                    start = i
                elif not is_open and start is not None:
                    width = xs[i] - xs[start]
                    if width >= minimum and width * height >= max(least_area, best_area + 1):
                        best = pya.Box(xs[start], ys[bottom], xs[i], ys[top + 1])
                        best_area = width * height
                    start = None
    return best


def rectangles(pieces, gap, minimum, least_area):
    # Take the largest rectangle, clear the gap around it, and repeat on what is left
    found = []
    left = pya.Region()
    for piece in pieces:
        left.insert(piece)
    while not left.is_empty():
        polygon = next(iter(left.each_merged()))
        if polygon.is_box():
            box = polygon.bbox()
            if min(box.width(), box.height()) < minimum or box.area() < least_area:
                box = None
        else:
            box = largest_rectangle(polygon, minimum, least_area)
        if box is None:
            left -= pya.Region(polygon)
            continue
        found.append(box)
        left -= pya.Region(box.enlarged(gap, gap))
    return found


def grid_fill(free, rule):
    # Cut the free area by a grid of gaps into squares of the largest fill size, then draw each
    # piece as rectangles of at least the minimum width and area
    # The grid starts at the outline's corner, so that a later change of the wiring moves only the
    # fill around it. Rectangles let a later change remove and restore fill shape by shape.
    box = die
    gap = units(rule["gap"])
    pitch = units(rule["size"]) + gap
    cuts = pya.Region()
    x = box.left
    while x < box.right:
        cuts.insert(pya.Box(x, box.bottom, x + gap, box.top))
        x += pitch
    y = box.bottom
    while y < box.top:
        cuts.insert(pya.Box(box.left, y, box.right, y + gap))
        y += pitch
    minimum = units(rule["minimum"])
    least_area = int(round(rule.get("area", 0.0) / dbu / dbu))
    # Cut the pieces of one square together, since two pieces that a keep-out separates can still
    # come closer than the gap at their corners
    squares = {}
    for piece in (free - cuts).each_merged():
        corner = piece.bbox().p1
        squares.setdefault(((corner.x - box.left) // pitch, (corner.y - box.bottom) // pitch), []).append(piece)
    boxes = []
    for pieces in squares.values():
        boxes += rectangles(pieces, gap, minimum, least_area)
    return boxes


def instance_outlines():
    # Every placed cell, block and SRAM; the router's vias are cells of the GDS too, but no device
    outlines = pya.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            outlines.insert(instance.bbox())
    outlines.merge()
    return outlines


def region_of(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(box)
    return region


area = die.width() * die.height()
results = []
fills = {}

# Fill the metal layers
for layer in [name for name in fill_layers if name in RULES]:
    rule = RULES[layer]
    shapes = drawn(layer)
    keep_out = shapes.sized(units(rule["space"]))
    # Keep fill off the clock wires of the metal layers above and below too. Fill over and under a
    # clock wire delayed the clock more than the fill beside it.
    level = STACK.index(layer)
    near_clocks = pya.Region()
    for other in STACK[max(level - 1, 0):level + 2]:
        if other in clocks:
            near_clocks += clocks[other]
    keep_out |= near_clocks.sized(units(rule["clock"]))
    if layer in pins:
        keep_out |= pins[layer].sized(units(rule["pin"]))
    keep_out |= blocked_by_macros(layer).sized(units(rule["edge"]))
    free = pya.Region(die.enlarged(-units(rule["edge"]), -units(rule["edge"]))) - keep_out
    fills[layer] = grid_fill(free, rule)
    fill_area = sum(box.area() for box in fills[layer])
    results.append((layer, shapes.area(), fill_area, len(fills[layer])))
    log(f"{layer}: drawn {100.0 * shapes.area() / area:.2f} %, fill {100.0 * fill_area / area:.2f} %")

# Fill Activ, then gate poly in what Activ fill leaves
if "Activ" in fill_layers or "GatPoly" in fill_layers:
    outlines = instance_outlines()
    log(f"{outlines.count()} merged instance outlines")
for layer, rule in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
    if layer not in fill_layers:
        continue
    keep_out = outlines.sized(units(rule["cell"]))
    if layer == "GatPoly" and "Activ" in fills:
        keep_out |= region_of(fills["Activ"]).sized(units(rule["activ"]))
    free = pya.Region(die.enlarged(-units(rule["edge"]), -units(rule["edge"]))) - keep_out
    fills[layer] = grid_fill(free, rule)
    fill_area = sum(box.area() for box in fills[layer])
    results.append((layer, None, fill_area, len(fills[layer])))
    log(f"{layer}: fill {100.0 * fill_area / area:.2f} %")

# Put the fill into the level's own cell and write the GDS
for layer, boxes in fills.items():
    target = top.shapes(layout.layer(LAYERS[layer], FILL_DATATYPE))
    for box in boxes:
        target.insert(box)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)
log(f"written {gds_out}")

# Write the fill rectangles for the parasitic comparison
count = 0
with open(rects_out, "w") as output:
    for layer, boxes in fills.items():
        for box in boxes:
            output.write(f"{layer} {int(round(box.left * dbu * plan_units))} {int(round(box.bottom * dbu * plan_units))} "
                         f"{int(round(box.right * dbu * plan_units))} {int(round(box.top * dbu * plan_units))}\n")
            count += 1
log(f"written {count} rectangles to {rects_out}")

# Check the fill of the written GDS: polygons with more than four corners, and pairs of edges
# closer than the gap or narrower than the minimum width
written = pya.Layout()
written.read(gds_out)
faults = {}
for layer in fills:
    rule = RULES.get(layer) or {"Activ": ACTIV, "GatPoly": GATPOLY}[layer]
    index = written.find_layer(LAYERS[layer], FILL_DATATYPE)
    region = pya.Region() if index is None else pya.Region(written.top_cell().begin_shapes_rec(index))
    corners = 0
    for polygon in region.each():
        if polygon.num_points() > 4:
            corners += 1
    faults[layer] = (corners, region.space_check(units(rule["gap"])).count(),
                     region.width_check(units(rule["minimum"])).count())
log(f"{sum(sum(counts) for counts in faults.values())} fill faults in {gds_out}")

# Report drawn and fill area per layer, with the faults
with open(report_file, "w") as output:
    output.write(f"{'layer':10} {'drawn_pct':>10} {'fill_pct':>10} {'fill_um2':>12} {'shapes':>8} "
                 f"{'over_4_corners':>15} {'below_gap':>10} {'below_width':>12}\n")
    for layer, drawn_area, fill_area, shapes in results:
        drawn_text = "-" if drawn_area is None else f"{100.0 * drawn_area / area:.2f}"
        corners, close, narrow = faults[layer]
        output.write(f"{layer:10} {drawn_text:>10} {100.0 * fill_area / area:10.2f} "
                     f"{fill_area * dbu * dbu:12.0f} {shapes:8d} {corners:15d} {close:10d} {narrow:12d}\n")
log(f"written {report_file}")

# Stop on any fault of the fill
bad = [f"{layer} {counts}" for layer, counts in faults.items() if sum(counts)]
if bad:
    raise RuntimeError(f"fill: polygons with more than four corners, edges closer than the gap or narrower "
                       f"than the minimum width: {', '.join(bad)}")

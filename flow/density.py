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
    raise SystemExit(f"density: no placement boundary (189/4) in {gds}")
outline = pya.Region(top.begin_shapes_rec(boundary))
outline.merge()
area = outline.area()
if area == 0:
    raise SystemExit(f"density: empty placement boundary in {gds}")
print(f"density: {gds}, top cell {top.name}, {area * layout.dbu ** 2:.0f} um2", flush=True)

# Measure each layer with and without its fill
with open(report, "w") as output:
    output.write(f"{'layer':10} {'drawn_pct':>10} {'fill_pct':>10} {'total_pct':>10}\n")
    for name, number in LAYERS:
        regions = []
        for datatype in (0, 22):
            index = layout.find_layer(number, datatype)
            region = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
            region.merge()
            regions.append(region & outline)
        drawn, fill = regions
        total = (drawn + fill).merged()
        line = (f"{name:10} {100.0 * drawn.area() / area:10.2f} {100.0 * fill.area() / area:10.2f} "
                f"{100.0 * total.area() / area:10.2f}")
        output.write(line + "\n")
        print(f"density: {line}", flush=True)

# GDS merge of one level

import re
import sys

import pya

# Read the routed DEF with the cells' LEF views
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top = layout.cell(design_name)
print(f"Read {in_def}: {layout.cells()} cells")

# Turn every cell that the DEF took from a LEF view into a bare reference; the GDS files fill them
# The router's own vias keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# Read the cells, the SRAMs and the hardened blocks, each cell once
# A hardened block's GDS holds the cells and SRAMs that it uses, and the kit's SRAMs share the
# names of their common cells, whose shapes are alike. A cell that is in the layout already is
# skipped, so that none gets its shapes twice, and the block's own cell is kept as it was written.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in libraries.split() + blocks.split():
    layout.read(gds, options)
    print(f"Merged {gds}")

# Check that every cell under the top has shapes
# The SRAMs' empty bit-cell views may stay empty.
used = top.called_cells()
empty_allowed = re.compile(allow_empty) if allow_empty else None
empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
missing = [name for name in empty if not (empty_allowed and empty_allowed.match(name))]
for name in missing:
    print(f"Error: cell {name} has no GDS")
if missing:
    sys.exit(1)

# Write the top cell and all below it, without time stamps, so that a rebuild gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
options.select_cell(top.cell_index())
layout.write(out_file, options)
print(f"Written {out_file}: {len(used) + 1} cells, {len(empty)} of them empty bit-cell views")

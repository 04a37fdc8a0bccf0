# GDS of a routed block from its DEF

import sys

import pya

# Settings from klayout -rd: top, def_file, tech_file, gds_files, empty_cells, out_file
print(f"stream_gds: reading {def_file} with {tech_file}")
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top_cell = layout.cell(top)

# Empty the cells made from the LEF abstracts, keeping the vias, and read
# the cells' layouts into them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    print(f"stream_gds: reading {gds}")
    layout.read(gds)

# Copy the block and the cells below it into a layout of their own
stream = pya.Layout()
stream.dbu = layout.dbu
block = stream.create_cell(top)
block.copy_tree(top_cell)

# Stop on a cell without layout, and on a block without the router's vias,
# which KLayout drops with only a warning when it misses the technology LEF
# Macros that ship without a layout stay empty, as black boxes
allowed = set(empty_cells.split())
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name not in allowed]
if empty:
    print(f"stream_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)
via_layer = stream.find_layer(21, 0)
vias = 0
if via_layer is not None:
    shapes = block.begin_shapes_rec(via_layer)
    while not shapes.at_end() and vias < 1000:
        vias += 1
        shapes.next()
if vias < 1000:
    print(f"stream_gds: only {vias} shapes on V1, so the DEF's vias were lost")
    sys.exit(1)

stream.write(out_file)
print(f"stream_gds: wrote {out_file} with {sum(1 for _ in stream.each_cell())} cells")

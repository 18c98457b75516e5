# ============================================================================
# merge_gds.py
# GDS of ipm_top with cell, SRAM and tile layouts
# ============================================================================

import os
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


for path in [def_path, *lef_paths.split(), *gds_paths.split()]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# ---------------------------------------------------------------- read the layout
technology = pya.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_paths.split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
tops = list(layout.top_cells())
if len(tops) != 1:
    fail(f"{def_path} gives {len(tops)} top cells")
top = tops[0]

# ---------------------------------------------------------------- layouts of cells and macros
# Every abstract is cleared and made a ghost cell, which the first file that
# holds a cell of that name fills. The tile's GDS holds the library cells
# too, so later copies of a cell are skipped and never drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear_shapes()
        cell.ghost_cell = True

load = pya.LoadLayoutOptions()
load.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_paths.split():
    layout.read(path, load)

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    if cell.is_ghost_cell() or cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

for name in macro_names.split():
    if layout.cell(name) is None:
        fail(f"macro {name} is not in the layout")

# ---------------------------------------------------------------- pins
# The top's pin shapes are drawn on datatype 16 only, and the decks read
# datatype 20, so the shapes are copied there.
copied = 0
for number in pin_layers.split():
    pins = layout.find_layer(int(number), 16)
    if pins is None:
        continue
    drawing = layout.layer(int(number), 20)
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
if copied == 0:
    fail("no pin shapes found on datatype 16")

# ---------------------------------------------------------------- write
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out_path, save)
print(f"merge_gds: {top.name}, {len(list(top.called_cells()))} cells, {copied} pin shapes copied to datatype 20")

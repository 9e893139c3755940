import fnmatch
import sys

import pya


# KLayout ends a script with status 0 and no word on sys.exit(message), so failures go through here.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


options = pya.Technology.technology_from_xml(open(lyt).read()).load_layout_options
# The technology's LEF paths count from the DEF's folder, so every LEF is given by full path.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"merge_gds: no cell {top} in the DEF")

# CELL LAYOUTS
# The abstracts of the cells are emptied, vias aside, and filled from the kit's GDS.
abstracts = [cell for cell in layout.each_cell() if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA")]
for cell in abstracts:
    cell.clear()
for path in gds.split():
    layout.read(path)

# EMPTY CELLS
# Cells without a layout stay as black boxes only where allowed (the SRAM models have none).
allowed = empty_allowed.split()
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or not cell.is_empty():
        continue
    if cell.parent_cells() == 0:
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
        print(f"merge_gds: {cell.name} has no layout and stays a black box")
    else:
        empty.append(cell.name)
if empty:
    fail(f"merge_gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

# PINS
# Pins stream to datatype 251, which the kit's deck and a parent's extraction don't take for
# metal, so their shapes are drawn on the metal itself too.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        top_cell.shapes(layout.layer(info.layer, 0)).insert(top_cell.shapes(index))

# OUTPUT
for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()
layout.write(out)
print(f"merge_gds: wrote {out}")

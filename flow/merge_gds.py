# ----------------------------------------------------------------------------
# merge_gds.py : final DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------
# Run by klayout -zz -rd design=DEF -rd gds=OUT -rd lyt=FILE -rd lefs="FILES"
#        -rd cells="FILES" -rd empty=REGEX -r merge_gds.py

import os
import re
import sys

import klayout.db as db

pin_datatype = 251
drawn_datatype = 0

# ----------------------------------------------------------------------------
# Routed design, read through the platform's layer map
# ----------------------------------------------------------------------------
# The LEF files are named in full, because the technology file's own list counts
# from the DEF's folder and would lose the vias without an error.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Every cell but the top and the router's vias is emptied of its LEF abstract and
# filled from the kit's GDS. Cells matched by the empty pattern (macros without a
# layout) stay empty, as black boxes.
def is_via(cell):
    return cell.name.startswith("VIA") or cell.name.startswith("via")

libraries = []
for path in cells.split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or is_via(cell):
        continue
    cell.clear()
    source = None
    for library in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            break
    if source is not None:
        cell.copy_tree(source)
    elif not re.fullmatch(empty, cell.name):
        missing.append(cell.name)

if missing:
    print("merge_gds: no layout for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))
    sys.exit(1)

# Cells that the libraries brought along but the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_tree()

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The DEF reader draws the block's pins on the pin datatype alone. They are copied
# to the drawn datatype, so the metal under each label is real.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, drawn_datatype)
    region = db.Region(top.shapes(index))
    top.shapes(drawn).insert(region)
    copied += region.count()
print("merge_gds: %d pin shapes copied to the drawn layers" % copied)

layout.write(gds)
print("merge_gds: wrote %s, top cell %s, %d cells" % (gds, top.name, layout.cells()))

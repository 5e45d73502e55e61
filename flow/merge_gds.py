# ----------------------------------------------------------------------------
# merge_gds.py : final DEF, cell layouts and hardened blocks into one GDS
# ----------------------------------------------------------------------------
# Run by klayout -zz -rd design=DEF -rd gds=OUT -rd lyt=FILE -rd lefs="FILES"
#        -rd cells="FILES" -rd empty=REGEX [-rd block=NAME -rd block_gds=FILE] -r merge_gds.py

import os
import re
import sys

import klayout.db as db

pin_datatype = 251
drawn_datatype = 0

# A level without a hardened block is given no block variables.
block = globals().get("block", "")
block_gds = globals().get("block_gds", "")
if block and not block_gds:
    print("merge_gds: block %s is given without its GDS" % block)
    sys.exit(1)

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
# layout) stay empty, as black boxes. The block's abstract is kept aside for its GDS.
def is_via(cell):
    return cell.name.startswith("VIA") or cell.name.startswith("via")

libraries = []
for path in cells.split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)

missing = []
abstract = None
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or is_via(cell):
        continue
    cell.clear()
    if block and cell.name == block:
        abstract = cell
        continue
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
if block and abstract is None:
    print("merge_gds: the design places no %s" % block)
    sys.exit(1)

# Cells that the libraries brought along but the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_tree()

# ----------------------------------------------------------------------------
# Hardened block
# ----------------------------------------------------------------------------
# The block's GDS is read into the same layout. Cells it shares with the design by
# name (the kit's cells and vias) keep the design's copy, so each name stays once.
# The block's instances then move from its abstract to its layout.
if block:
    abstract.name = block + "_abstract"
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(block_gds, block_options)
    if not layout.has_cell(block):
        print("merge_gds: %s holds no cell %s" % (block_gds, block))
        sys.exit(1)
    block_cell = layout.cell(block)
    if block_cell.bbox().empty():
        print("merge_gds: cell %s of %s is empty" % (block, block_gds))
        sys.exit(1)

    placed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block_cell.cell_index()
            placed += 1
    abstract.delete()
    print("merge_gds: %d instances of %s from %s" % (placed, block, block_gds))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            print("merge_gds: %s is left outside the top cell" % cell.name)
            sys.exit(1)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The DEF reader draws the design's pins on the pin datatype alone. They are copied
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

# ----------------------------------------------------------------------
# gds.py    Top GDS from its DEF, the cells and the slice
# ----------------------------------------------------------------------

# Run by KLayout (klayout -zz -r), with design, def_file, lefs, cell_gds,
# block_gds, black_boxes, layer_map and gds_file given by -rd. A fault
# raises an exception, since KLayout ends a script that calls sys.exit
# with status 0.

import pya

# ----------------------------------------------------------------------
# Reader settings of the platform
# ----------------------------------------------------------------------

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config

# The platform's LEF paths count from the folder of the DEF, so every LEF
# is named here in full instead.
config.lef_files = lefs.split()

libraries = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_resolution_mode = 0
config.macro_layouts = libraries

# ----------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)

top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: the DEF holds no cell {design}")

# A hardened block's GDS fills the empty cell that the DEF left for it,
# which is marked as a placeholder for that. Cells of the kit that the
# block shares keep the top's copy.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
block_names = set()
for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    for block_top in block.top_cells():
        placeholder = layout.cell(block_top.name)
        if placeholder is None or not placeholder.is_empty():
            raise RuntimeError(f"gds: the DEF has no empty cell {block_top.name} for {path}")
        placeholder.ghost_cell = True
        block_names.add(block_top.name)
    layout.read(path, block_options)

# The DEF reader placed each block while its cell was still empty, so a
# mirrored block was turned about its DEF location instead of filling its
# box from there. Each block instance is moved back onto the box whose
# lower-left corner is that location.
moved = 0
for instance in list(top.each_inst()):
    if layout.cell(instance.cell_index).name not in block_names:
        continue
    location = instance.dcplx_trans.disp
    box = instance.dbbox()
    shift = pya.DVector(location.x - box.left, location.y - box.bottom)
    if shift.length() > 0:
        instance.transform(pya.DTrans(shift))
        moved += 1
print(f"gds: {moved} mirrored block instances moved onto their DEF boxes")

# Every placed master must now have a layout, or be a black box.
allowed = tuple(black_boxes.split())
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
unexpected = [name for name in empty if not name.startswith(allowed)]
if unexpected:
    raise RuntimeError(f"gds: no layout for {', '.join(unexpected[:10])}")

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [design]:
    raise RuntimeError(f"gds: top cells {top_cells}, expected {design} alone")

layout.write(gds_file)
print(f"gds: {gds_file} written, black boxes: {', '.join(empty)}")

# ----------------------------------------------------------------------
# gds.py    GDS from the DEF and the cells' layouts
# ----------------------------------------------------------------------

# Run by KLayout (klayout -zz -r), with design, def_file, lefs, cell_gds,
# layer_map and gds_file given by -rd. A fault raises an exception, since
# KLayout ends a script that calls sys.exit with status 0.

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

# Cells take their drawn layout from the kit's GDS files. The SRAMs have
# none and stay empty, as black boxes with the DEF's wires to their pins.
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

# Every placed master must have come from a GDS file or be an SRAM.
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
unexpected = [name for name in empty if not name.startswith("fakeram_")]
if unexpected:
    raise RuntimeError(f"gds: no layout for {', '.join(unexpected[:10])}")

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [design]:
    raise RuntimeError(f"gds: top cells {top_cells}, expected {design} alone")

layout.write(gds_file)
print(f"gds: {gds_file} written, SRAMs as black boxes: {', '.join(empty)}")

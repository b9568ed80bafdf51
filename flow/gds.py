# GDS of the routed block

import pya

# views listed by the final stage
map_file = None
lef_files = []
layout_files = []
for line in open(views_file):
    kind, path = line.split()
    if kind == "map":
        map_file = path
    elif kind == "lef":
        lef_files.append(path)
    elif kind == "gds":
        layout_files.append(path)

# The DEF's wires and vias go to the kit's layers by the platform's map, and
# every cell and SRAM is taken whole from its GDS in place of its LEF view.
config = pya.LEFDEFReaderConfiguration()
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = lef_files
config.map_file = map_file
config.macro_resolution_mode = 2
config.macro_layout_files = layout_files
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file} with {len(lef_files)} LEF and {len(layout_files)} GDS files")

# one top cell, named as the design
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top:
    raise RuntimeError(f"gds: top cells {[cell.name for cell in tops]}, expected {top}")

# every master placed in the DEF must have come with drawn shapes
empty = []
for index in tops[0].each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA") and cell.bbox().empty():
        empty.append(cell.name)
if empty:
    raise RuntimeError(f"gds: no layout for {sorted(empty)}")

# Leave the time of writing out of the library and cell headers, so that a
# rebuild of the same layout gives the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file}, {layout.cells()} cells")

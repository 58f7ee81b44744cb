# klayout -b -r stream.py -rd def=DEF -rd gds=GDS -rd top=CELL -rd tech=LYT -rd lefs=LEFS -rd cells=GDS_FILES
# -rd empty=REGEX, where empty names the cells that may have no layout
import re

import pya

settings = dict(globals())
def_path = settings["def"]
gds_path = settings["gds"]
top = settings["top"]

technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"stream: the DEF has no cell {top}")

# The cells' LEF views are dropped, and their drawn layouts are read in their place. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in settings["cells"].split():
    layout.read(path)

allowed = re.compile(settings["empty"])
missing = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"stream: {len(missing)} cells have no layout, such as {missing[:5]}")

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
strays = [cell.name for cell in output.top_cells() if cell.name != top]
if strays:
    raise RuntimeError(f"stream: cells outside the design: {strays[:5]}")

# without dates, so that the same layout streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(gds_path, save_options)
print(f"stream: wrote {gds_path} with {output.cells()} cells")

# ============================================================================
# stream_gds.py  DEF and cell layouts merged into the GDS
# ============================================================================

import os
import sys

import klayout.db as db

design  = os.environ["DESIGN"]
build   = os.environ["BUILD_DIR"]
tech    = os.environ["PLATFORM_DIR"] + "/sg13g2.lyt"
layers  = os.environ["PLATFORM_DIR"] + "/sg13g2.map"
lefs    = [os.path.abspath(path) for path in os.environ["STREAM_LEFS"].split()]
layouts = os.environ["STREAM_GDS"].split()

# LEF paths are given in full, because the technology's own list counts
# from the folder of the DEF and loses the vias silently elsewhere
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = layers
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(f"{build}/10_final.def", options)
top = layout.cell(design)

# ============================================================================
# Cell abstracts replaced by their layouts
# ============================================================================

abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstracts.add(cell.name)

for path in layouts:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

errors = 0
# Some SRAM cells are empty in the kit's own layout, so only the cells
# placed from the DEF must have one
for cell in final.each_cell():
    if cell.name in abstracts and cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1

# Every component of the DEF is placed in the GDS
with open(f"{build}/10_final.def") as channel:
    for line in channel:
        if line.startswith("COMPONENTS"):
            components = int(line.split()[1])
            break
placed = sum(1 for inst in final.cell(design).each_inst() if not inst.cell.name.startswith("VIA"))
print(f"components {components}, placed {placed}")
if placed != components:
    print(f"error: {components - placed} components of the DEF are not in the GDS")
    errors += 1

vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
print(f"cells {final.cells()}, via cells {vias}")
if vias == 0:
    print("error: the layout has no via cells")
    errors += 1

final.write(f"{build}/10_final.gds")
sys.exit(1 if errors else 0)

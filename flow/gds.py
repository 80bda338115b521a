# ---------------------------------------------------------------
# gds.py    Routed DEF merged with the cell layouts
# ---------------------------------------------------------------

import glob
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
DESIGN = "hru"

# The kit ships no layout for the SRAM, so it stays an empty cell and
# the sign-off decks take it as a black box.
EMPTY_ALLOWED = {"fakeram7_256x256"}

# ===============================================================
# Routed DEF
# ===============================================================

# The technology's LEF paths count from the DEF's folder, so every LEF
# is named in full here to keep the vias.
technology = db.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))),
    os.path.join(PLATFORM, "lef", "fakeram7_256x256.lef"),
]

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(DESIGN)
if top is None:
    sys.exit(f"gds: no cell {DESIGN} in the DEF")

# Cell abstracts from LEF are emptied, so that the kit's layouts fill
# them. Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ===============================================================
# Cell layouts
# ===============================================================

for path in sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    print(f"gds: reading {path}")
    layout.read(path)

# Only the tree under the top cell is written, so the cells of the
# libraries that are not used stay out.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(DESIGN).copy_tree(top)

# ===============================================================
# Checks
# ===============================================================

errors = 0
for cell in merged.each_cell():
    if cell.name == DESIGN:
        continue
    if cell.is_empty() and cell.name not in EMPTY_ALLOWED:
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} faults")

instances = sum(1 for _ in merged.cell(DESIGN).each_inst())
print(f"gds: {instances} instances under {DESIGN}, {merged.cells()} cells")
merged.write(os.environ["GDS_OUT"])

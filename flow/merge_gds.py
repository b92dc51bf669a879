import glob
import os
import sys

import pya

# inputs come as klayout -rd options
design = globals()["design"]
def_file = os.path.abspath(globals()["def_file"])
gds_file = os.path.abspath(globals()["gds_file"])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# technology
# the LEF files are given with absolute paths, because the technology file would look for them beside the DEF
# and a missing LEF only drops the vias with a warning
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef")))
for path in lef_files:
    if not os.path.isfile(path):
        sys.exit(f"missing LEF {path}")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"the DEF has no cell {design}")

# cell views
# every cell below the top but the vias is emptied and filled again from the kit's GDS
used = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and "_VIA" not in cell.name:
        cell.clear()
        used.add(cell.name)

gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in sorted(used) if name.startswith("RM_IHPSG13_")]
for path in gds_files:
    if not os.path.isfile(path):
        sys.exit(f"missing GDS {path}")
    layout.read(path)

# the macros' GDS holds bit cells that are empty by design
empty = []
for cell in layout.each_cell():
    if cell.name in used and cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT") \
            and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        empty.append(cell.name)
if empty:
    sys.exit(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:10])}")

# only the design's own hierarchy is written
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"wrote {gds_file}: {len(used)} cell views from {len(gds_files)} GDS files")

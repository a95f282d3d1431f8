import os
import re
import sys

import pya

# Run as: klayout -zz -r flow/gds.py -rd level=LEVEL
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
rams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
folder = os.path.join("build", level, "final")

lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", ram + ".lef") for ram in rams]
layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(kit, "sg13g2_sram", "gds", ram + ".gds") for ram in rams]
if level == "pnc_top":
    lefs.append(os.path.join("build", "pnc_part", "views", "pnc_part.lef"))
    layouts.append(os.path.join("build", "pnc_part", "views", "pnc_part.gds"))

# DEF WITH EMPTY MACROS
# Every cell of the DEF comes in as an empty cell of its name, which the cells' own layouts then fill
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(os.path.join(folder, "final.def"), options)
top = layout.top_cell()

# CELL LAYOUTS
# A cell that is already drawn is kept. The partition's layout brings the standard cells and RAMs once more.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layouts:
    layout.read(path, merge)

# The libraries' layouts bring cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# EMPTY CELLS
# A cell still without shapes or instances would be a missing layout, and the GDS would pass its checks blind.
# The RAMs' bit-cell kit holds a few empty cells of its own.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name)]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

# No time stamps, so that the same database always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(folder, "final.gds"), save)
print("wrote %s, %d cells" % (os.path.join(folder, "final.gds"), layout.cells()))

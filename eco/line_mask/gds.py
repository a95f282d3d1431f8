import os
import re
import sys

import pya

# The ECO top takes the released partition views, since the partitions are not rebuilt
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
rams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
partition = os.path.join("build", "pnc_part", "views")
folder = os.path.join("build", "eco", "line_mask", "final")

lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", ram + ".lef") for ram in rams]
lefs.append(os.path.join(partition, "pnc_part.lef"))
layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(kit, "sg13g2_sram", "gds", ram + ".gds") for ram in rams]
layouts.append(os.path.join(partition, "pnc_part.gds"))

# DEF WITH EMPTY MACROS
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

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# EMPTY CELLS
# The RAMs' bit-cell kit holds a few empty cells of its own
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name)]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(folder, "final.gds"), save)
print("wrote %s, %d cells" % (os.path.join(folder, "final.gds"), layout.cells()))

# ============================================================================
# gds.py  Stream the final DEF with the kit's cell layouts
# ============================================================================

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# The technology's LEF and map paths are given whole, since KLayout would
# look for them beside the DEF and silently drop the vias.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
lefdef.macro_layout_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
] + [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell that the DEF places must come with its drawn layout.
empty = [
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).bbox().empty()
]
if empty:
    sys.exit("gds: cells without layout: " + " ".join(sorted(empty)[:10]))

layout.write(gds_file)
print("gds: wrote %s, top %s, %d cells" % (gds_file, top.name, layout.cells()))

# Merge the routed DEF with the cells' and macros' layouts into one GDS

import os
import sys

import klayout.db as db

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
lib = os.path.join(pdk, "libs.ref")
tech_dir = os.path.join(pdk, "libs.tech", "klayout", "tech")
def_path, gds_path = sys.argv[1], sys.argv[2]

# Read the DEF with every LEF, mapping layers as the kit's technology does
technology = db.Technology.create_technology("stowe_csc")
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    os.path.join(lib, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(lib, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(lib, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(lib, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
sources = [
    os.path.join(lib, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(lib, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
    os.path.join(lib, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x32_c2_bm_bist.gds"),
]
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.read_lef_with_def = False
config.macro_layout_files = sources
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print("def2gds: read %s, top cell %s" % (def_path, top.name))

# Fail on any cell that came without a layout
missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if missing:
    sys.exit("def2gds: no layout for %d cells, first %s" % (len(missing), ", ".join(missing[:5])))

# Keep only the design and what it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_path)
print("def2gds: wrote %s with %d cells" % (gds_path, layout.cells()))

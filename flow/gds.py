# GDS merge of pchd

import os
import sys

import klayout.db as db

design = "pchd"
flow_dir = os.environ["FLOW_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macro_masters = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
def_file = os.path.join(flow_dir, "final.def")
gds_file = os.path.join(flow_dir, "final.gds")

# Give the reader every LEF by its full path
# The technology file lists its LEFs relative to the DEF's folder, and a DEF read with LEFs that
# are not found loses its vias with only a warning.
lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit_dir, "sg13g2_sram", "lef", master + ".lef") for master in macro_masters]
gds_sources = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit_dir, "sg13g2_sram", "gds", master + ".gds") for master in macro_masters
]
for path in lef_files + gds_sources + [def_file]:
    if not os.path.isfile(path):
        sys.exit(f"GDS merge failed: {path} is missing")

# Load the platform's layer map and reader options
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")

# Read the routed DEF
print(f"Reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"GDS merge failed: no cell {design} in {def_file}")

# Empty the cell views that came from LEF, keeping the vias
used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge in the layouts of the cells and macros
for path in gds_sources:
    print(f"Merging {path}")
    layout.read(path)

# Fail on any placed cell that has no layout
# The SRAM layouts hold a few empty helper cells of their own, which are not placed by the DEF.
missing = sorted(
    name for name in used
    if not name.startswith("VIA") and layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0
)
for name in missing:
    print(f"No layout for {name}")
if missing:
    sys.exit(f"GDS merge failed: {len(missing)} placed cell(s) have no layout")

# Drop the cells that nothing uses and write the GDS
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()
layout.write(gds_file)
print(f"Wrote {gds_file} with {layout.cells()} cells")

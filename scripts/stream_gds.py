import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
def_path = os.path.abspath(os.environ["DEF"])
gds_path = os.environ["GDS"]

# reader settings and layer map of the platform
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The platform's settings give the LEF paths relative to the DEF, so absolute ones are set here.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))

# hardened blocks, each given as its abstract and its own GDS
macros = os.environ.get("MACROS", "").split()
lefs += [os.path.abspath(path) for path in macros if path.endswith(".lef")]

config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 0
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_path, options)

# Each block's drawing replaces the abstract that the DEF reader made of it. Cells of the
# kit that the block also holds are overwritten with the same drawing, not copied.
merging = pya.LoadLayoutOptions()
merging.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in macros:
    if path.endswith(".gds"):
        layout.read(path, merging)

# every cell of the kit must have come with its drawn layout
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name.endswith(("_L", "_SL", "_R"))]
if empty:
    raise SystemExit(f"cells without layout: {', '.join(sorted(empty)[:10])}")

# no time stamps, so that the same layout streams to the same bytes
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
layout.write(gds_path, saving)
print(f"{gds_path}: top cell {top.name}, {len(list(layout.each_cell()))} cells")

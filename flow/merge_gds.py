# GDS merge

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
cell_layouts = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
macros = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x28", "fakeregfile_128x64"]

# The fakerams ship no layout, so they stay empty cells that the checks treat as black boxes.
black_boxes = re.compile(r"^fake(ram|regfile)")

# Take the layer map and reader settings from the platform
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", name) for name in cell_lefs]
    + [os.path.join(platform, "lef", macro + ".lef") for macro in macros]
)

# Take every cell from its own layout, never from its LEF outline
lefdef.macro_layout_files = [os.path.join(platform, "gds", name) for name in cell_layouts]
lefdef.macro_resolution_mode = 2

# Read the routed design
print(f"gds: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Check that only the black boxes are empty
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).bbox().empty()
)
unexpected = [name for name in empty if not black_boxes.match(name)]
print(f"gds: {len(empty)} empty cells kept as black boxes: {', '.join(empty)}")
if unexpected:
    sys.exit(f"gds: cells without a layout: {', '.join(unexpected)}")

# Write the merged layout
layout.write(gds_file)
print(f"gds: wrote {gds_file}, top cell {top.name}, {len(list(top.each_inst()))} instances")

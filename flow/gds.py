import os
import re
import sys

import klayout.db as db

design, def_file, out_file = sys.argv[1:4]
gds_files = sys.argv[4:]
platform = os.environ["PLATFORM_DIR"]

# DEF with the platform's layer map and every LEF at its full path
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cell layouts in place of the LEF outlines
# A cell of the same name is overwritten, so the standard cells inside a block's GDS are read only once.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for gds in gds_files:
    layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and not (allowed and re.match(allowed, layout.cell(index).name)))
if empty:
    sys.exit("gds: no layout for " + " ".join(empty))

# The file carries no date, so that one layout always gives the same GDS.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"gds: {out_file}, {top.child_instances()} instances, {len(list(top.called_cells()))} cells")

# GDS of a level from its final DEF: the platform's layer map from its KLayout
# technology, the cells' own layouts from the platform's GDS, hardened blocks
# from their own GDS, and black boxes left empty. Run in KLayout (klayout -zz -r).

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
macro_lefs = [os.path.abspath(path) for path in os.environ.get("MACRO_LEFS", "").split()]
block_gds = os.environ.get("BLOCK_GDS", "").split()
black_boxes = os.environ.get("BLACK_BOXES", "").split()

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given in full, since relative ones count from the DEF's folder
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += macro_lefs
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

# Cell layouts replace the LEF views that the DEF reader drew; a block's GDS
# brings its own copy of every cell it uses, which is the same layout
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds + block_gds:
    layout.read(path, replace)
    print(f"read {path}")

# Black boxes keep their name and place, and no shapes
for name in black_boxes:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"black box {name} is not in the layout")
    cell.clear()
    print(f"black box {name}")

# Every cell that the design places must have a layout by now
used = set()
for index in top.each_child_cell():
    used.add(index)
empty = [layout.cell(index).name for index in used
         if layout.cell(index).is_empty() and layout.cell(index).name not in black_boxes]
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

# Only the design's own tree goes out: cells of the libraries that it never uses stay behind
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No time stamps, so that the same layout streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"wrote {gds_file}: {layout.cells()} cells")

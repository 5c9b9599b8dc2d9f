# GDS from a routed DEF

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# Read the DEF by the platform's layer map, with every LEF named by its full path
# The technology file names its LEFs relative to the DEF's folder, which would drop the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
]
options.lefdef_config.read_lef_with_def = False

# Take the DEF, the output and the top cell's name from KLayout's -rd settings def_file, gds_file and top
# A level above the partition also names the blocks' GDS files in blocks and the macros that have no
# layout in black_boxes, each a comma-separated list.
blocks = [path for path in globals().get("blocks", "").split(",") if path]
black_boxes = [name for name in globals().get("black_boxes", "").split(",") if name]
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"gds: the DEF has no cell {top}")

# Empty every cell that a LEF drew, so that the cells' own GDS fills them
# The router's vias are cells of the DEF too, and keep their shapes.
standard_cells = []
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        standard_cells.append(cell.name)

for vt in ("L", "R", "SL"):
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds"))
for path in blocks:
    print(f"gds: reading block {path}")
    layout.read(path)

# Stop on any cell that the GDS left empty
# KLayout ends a script that calls sys.exit with status 0, so every stop raises.
empty = [name for name in standard_cells if layout.cell(name).is_empty() and name not in black_boxes]
if empty:
    raise RuntimeError(f"gds: {len(empty)} cells have no layout, {' '.join(sorted(empty)[:10])}")

# Keep the level and what it instantiates, as instances
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
result.write(gds_file)
print(f"gds: wrote {gds_file}, {len(standard_cells)} cells under {top}")

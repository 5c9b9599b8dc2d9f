# GDS from a routed DEF

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# Read the DEF by the platform's layer map, with every LEF named by its full path
# The technology file names its LEFs relative to the DEF's folder, which would drop the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# A level above the partition adds the abstracts of its blocks and macros in lefs, a comma-separated
# list.
extra_lefs = [path for path in globals().get("lefs", "").split(",") if path]
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + extra_lefs
options.lefdef_config.read_lef_with_def = False
instance_names = "instance_name"
options.lefdef_config.produce_instance_names = True
options.lefdef_config.instance_property_name = instance_names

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

# Put every instance of a macro from the lefs list on its DEF place
# The reader places a mirrored instance of some FOREIGN macros as if the outline were empty, so the
# mirrored partitions of the south row landed one partition height too low. The DEF gives the lower
# left corner of each placed outline.
outlines = {}
for path in extra_lefs:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            outlines[name] = pya.DBox(0, 0, float(words[1]), float(words[3]))
def_text = open(def_file).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
corners = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \S+ ;", def_text, re.M):
    if master in outlines:
        corners[name.replace("\\", "")] = pya.DPoint(float(x) / units, float(y) / units)
moved = 0
for instance in list(top_cell.each_inst()):
    if instance.cell.name not in outlines:
        continue
    name = instance.property(instance_names)
    if name is None or name not in corners:
        raise RuntimeError(f"gds: no DEF place for an instance of {instance.cell.name} ({name})")
    placed = outlines[instance.cell.name].transformed(instance.dcplx_trans)
    shift = corners[name] - placed.p1
    if shift.length() > 1e-6:
        instance.dcplx_trans = pya.DCplxTrans(shift) * instance.dcplx_trans
        moved += 1
print(f"gds: {moved} of {len(corners)} macro instances put back on their DEF places")

# Drop the instance names again, which the GDS does not keep
for instance in list(top_cell.each_inst()):
    instance.prop_id = 0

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

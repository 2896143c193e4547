import os
import sys

import klayout.db as db

def_file, output = sys.argv[1], sys.argv[2]
views = sys.argv[3:]   # macro LEFs
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
black_boxes = ("fakeram", "thermal_sensor")

# TECHNOLOGY
# The platform's layer map is used as it stands; its LEF list counts from the DEF's folder, so it is replaced here.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")
] + views
lefdef.macro_resolution_mode = 2

# DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
gds_dir = os.path.join(platform, "gds")
library = db.Layout()
for name in sorted(os.listdir(gds_dir)):
    if name.endswith(".gds"):
        library.read(os.path.join(gds_dir, name))

missing = []
for cell in layout.each_cell():
    # Vias of the DEF come in as cells of their own, already drawn.
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    source = library.cell(cell.name)
    if source is None:
        if not cell.name.startswith(black_boxes):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    sys.exit("no layout for cells: " + " ".join(sorted(missing)))

layout.write(output)
print("GDS %s: top %s, %d cells" % (output, top.name, layout.cells()))

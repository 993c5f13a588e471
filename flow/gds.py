import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file, picture_file = sys.argv[1:4]

# layer map and reader settings from the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef = os.path.join(platform, "lef")

# The technology names its LEF relative to the DEF's folder, and a LEF that is not found only costs
# the vias with a warning. Every LEF is given here by its full path.
options.lefdef_config.lef_files = [
    os.path.join(lef, "asap7_tech_1x_201209.lef"),
    os.path.join(lef, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef, os.environ.get("BUFFER_MACRO", "fakeram_256x128") + ".lef"),
    os.path.join(lef, "fakeram_256x64.lef"),
]
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
# Each cell that the DEF placed takes the kit's layout in place of its LEF view, and stays an instance.
used = {layout.cell(index).name for index in top.called_cells()}
drawn = set()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", name))
    for cell in library.each_cell():
        if cell.name not in used or cell.name in drawn:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)

# The SRAM macros have no layout in the kit and stay as their LEF views.
missing = sorted(name for name in used - drawn if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")))
if missing:
    sys.exit("no layout for cells " + " ".join(missing))

layout.write(gds_file)
print(f"wrote {gds_file}: {len(drawn)} cell layouts, {len(used - drawn)} cells from LEF or DEF")

# picture
# The routing layers alone, each in its own colour, with the power mesh and the cells' inner layers left
# out so that the floorplan and the wiring stay readable at a thousand pixels.
colours = {20: 0x3060ff, 30: 0x30c030, 40: 0xe04040, 50: 0xe0c020, 60: 0xc040c0, 70: 0x30c0c0, 235: 0xffffff}
view = lay.LayoutView()
view.set_config("background-color", "#000000")
index = view.load_layout(gds_file, False)
shown = view.cellview(index).layout()
for number in sorted(colours):
    for info in shown.layer_infos():
        if info.layer != number or info.datatype != 0:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colours[number]
        node.frame_color = colours[number]
        node.dither_pattern = 1 if number == 235 else 0
        view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = shown.top_cell().bbox()
width = 1000
height = int(round(width * box.height() / box.width()))
view.save_image(picture_file, width, height)
print(f"wrote {picture_file}: {width} x {height}")

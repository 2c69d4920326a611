# Picture of the cells that an ECO added

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

start_def, eco_def, picture = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
width = int(os.environ.get("PICTURE_WIDTH", "600"))
mark = float(os.environ.get("PICTURE_MARK_UM", "12"))


# Read the placed cells of a DEF
def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, flags=re.M):
        placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return placed


start = components(start_def)
eco = components(eco_def)
added = {name: value for name, value in eco.items() if name not in start and not value[0].startswith("sg13g2_fill")}
print(f"eco picture: {len(added)} cells added, fill aside")

# Read the ECO's DEF with the technology, cell and SRAM abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", name) for name in sorted(os.listdir(os.path.join(sram_dir, "lef")))
     if name.startswith(("RM_IHPSG13_1P_512x64_c2", "RM_IHPSG13_1P_256x32_c2"))]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.read_lef_with_def = False
view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(eco_def, options, True)
view.max_hier()

# Mark each added cell with a square, since the cells themselves are a few microns wide
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marks = layout.layer(db.LayerInfo(1000, 0, "ECO"))
scale = layout.dbu
half = mark / 2 / scale
for name, (master, x, y) in added.items():
    centre_x = x / 1000.0 / scale
    centre_y = y / 1000.0 / scale
    top.shapes(marks).insert(db.Box(int(centre_x - half), int(centre_y - half), int(centre_x + half), int(centre_y + half)))
view.add_missing_layers()

# Draw outlines, the upper grid faintly and the marks in red
colours = {"OUTLINE": 0x5b7fa6, "ECO": 0xd7191c, "Metal3.PIN": 0x27ae60, "Metal4.PIN": 0x27ae60}
node = view.begin_layers()
while not node.at_end():
    layer = node.current().dup()
    name = layer.source_name
    layer.visible = name in colours or name.startswith("TopMetal1") and "LABEL" not in name
    if layer.visible:
        colour = colours.get(name, 0xdddddd)
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0 if name == "ECO" else (1 if name == "OUTLINE" else 5)
    view.set_layer_properties(node, layer)
    node.next()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"eco picture: {picture} ({width} x {height})")

# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
width = int(os.environ.get("PICTURE_WIDTH", "600"))

# Read the DEF with the technology, cell and SRAM abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", name) for name in sorted(os.listdir(os.path.join(sram_dir, "lef")))
     if name.startswith(("RM_IHPSG13_1P_1024x64_c2", "RM_IHPSG13_1P_512x64_c2", "RM_IHPSG13_1P_256x32_c2"))]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.read_lef_with_def = False
print(f"layout picture: reading {def_file}")

# Draw cell outlines, blockages, pins and the upper grid, without rails and labels
view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(def_file, options, True)
view.max_hier()
colours = {"OUTLINE": 0x5b7fa6, "PLACEMENT_BLK": 0xe8a33d, "Metal5": 0x9b59b6, "TopMetal1": 0xc0392b,
           "Metal3.PIN": 0x27ae60, "Metal4.PIN": 0x27ae60}
node = view.begin_layers()
while not node.at_end():
    layer = node.current().dup()
    name = layer.source_name
    layer.visible = name in colours or name.startswith(("Metal5", "TopMetal1")) and "LABEL" not in name
    if layer.visible:
        colour = colours.get(name, colours.get(name.split(".")[0], 0x777777))
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 1 if name == "OUTLINE" else 5
    view.set_layer_properties(node, layer)
    node.next()
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"layout picture: {picture} ({width} x {height})")

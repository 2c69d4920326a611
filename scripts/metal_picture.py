# Picture of a metal-only change: used spare cells and the wires of the changed nets

import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_def, table, changed_list, picture = sys.argv[1:5]
platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
width = int(os.environ.get("PICTURE_WIDTH", "600"))
mark = float(os.environ.get("PICTURE_MARK_UM", "8"))
line = float(os.environ.get("PICTURE_LINE_UM", "3"))

# Read the used spares and the changed nets
used = []
for entry in open(table):
    words = entry.split("#")[0].split()
    if words and words[0] == "use":
        used.append(words[1])
changed = {name.strip().replace("\\", "") for name in open(changed_list) if name.strip()}
print(f"metal picture: {len(used)} used spare cells, {len(changed)} changed nets")

# Read the DEF with net names on its wires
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
config.net_property_name = "net"
config.instance_property_name = "instance"
view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(layout_def, options, True)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
scale = layout.dbu

# Trace the changed nets' wires as lines of even width
wires = layout.layer(db.LayerInfo(1001, 0, "CHANGED"))
traced = set()
half_line = int(line / 2 / scale)
for info in layout.layer_infos():
    if not info.name.startswith("Metal") or "." in info.name:
        continue
    index = layout.layer(info)
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net is None or str(net).replace("\\", "") not in changed:
            continue
        traced.add(str(net))
        box = shape.bbox()
        if box.width() > box.height():
            centre = box.center().y
            top.shapes(wires).insert(db.Box(box.left, centre - half_line, box.right, centre + half_line))
        else:
            centre = box.center().x
            top.shapes(wires).insert(db.Box(centre - half_line, box.bottom, centre + half_line, box.top))
print(f"metal picture: wires of {len(traced)} changed nets traced")

# Mark each used spare with a square
marks = layout.layer(db.LayerInfo(1000, 0, "SPARE"))
half = int(mark / 2 / scale)
found = 0
for instance in top.each_inst():
    name = instance.property("instance")
    if name is not None and str(name).replace("\\", "") in used:
        centre = instance.bbox().center()
        top.shapes(marks).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        found += 1
if found != len(used):
    sys.exit(f"metal picture: FAIL, {found} of {len(used)} used spare cells found in {layout_def}")
view.add_missing_layers()

# Draw outlines, the upper grid faintly, the wires in orange and the spares in red
colours = {"OUTLINE": 0x5b7fa6, "CHANGED": 0xf39c12, "SPARE": 0xd7191c}
node = view.begin_layers()
while not node.at_end():
    layer = node.current().dup()
    name = layer.source_name
    layer.visible = name in colours or name.startswith("TopMetal1") and "LABEL" not in name
    if layer.visible:
        colour = colours.get(name, 0xdddddd)
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0 if name in ("CHANGED", "SPARE") else (1 if name == "OUTLINE" else 5)
    view.set_layer_properties(node, layer)
    node.next()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"metal picture: {picture} ({width} x {height})")

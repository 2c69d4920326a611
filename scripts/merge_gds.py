# GDS merge of the routed block

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
srams = os.environ.get("MERGE_SRAMS", "RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist").split()
top_metal2 = (134, 0)

# Read the DEF with the technology, cell and SRAM abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", name + ".lef") for name in srams]
config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge gds: read {def_file}, top cell {top.name}")

# Empty the abstracts of the placed masters, which the kit's layouts replace
masters = set()
for inst in top.each_inst():
    cell = inst.cell
    if not cell.name.startswith("VIA") and "_DEF_" not in cell.name:
        masters.add(cell.name)
for name in masters:
    layout.cell(name).clear()
print(f"merge gds: {len(masters)} masters to take from the kit")

# Read the cell and SRAM layouts, which join the masters of the same name
sources = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
sources += [os.path.join(sram_dir, "gds", name + ".gds") for name in srams]
for source in sources:
    layout.read(source)
    print(f"merge gds: merged {source}")

# Drop the kit's cells that the block does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Check that every master has a layout and that TopMetal2 stays empty
empty = sorted(name for name in masters if layout.cell(name).is_empty())
if empty:
    sys.exit(f"merge gds: no layout for {', '.join(empty)}")
top_metal2_index = layout.find_layer(*top_metal2)
if top_metal2_index is not None:
    shapes = top.begin_shapes_rec(top_metal2_index)
    if not shapes.at_end():
        sys.exit("merge gds: shapes on TopMetal2, which is left to the chip")

layout.write(gds_file)
print(f"merge gds: wrote {gds_file} with {layout.cells()} cells")

# GDS of a routed block: its DEF streamed with the platform's layer map, merged with the cells' and macros' GDS
# klayout -zz -r flow/stream_gds.py -rd def_file=DEF -rd gds_file=GDS -rd tech_file=LYT -rd top=NAME
#   -rd lefs="LEF ..." -rd gds_files="GDS ..."
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# Blockages are the tools' business and stay out of the mask layers
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# Cells from the DEF are empty abstracts until their GDS is read over them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Block pins come out on the pin datatype (16) alone; the same shapes go on the drawing
# datatype (20) so that the metal is drawn under every pin.
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 16 or info.layer not in (68, 69, 70, 71, 72):
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top_cell.shapes(layer_index)
    for shape in shapes.each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
        top_cell.shapes(drawing).insert(shape)
        copied += 1
print(f"copied {copied} pin shapes to the drawing datatype")

# Only the top's tree is kept, and every cell it uses must have a layout
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != top]
if empty:
    sys.exit(f"{len(empty)} cells have no layout, for example {empty[:5]}")
orphans = [cell.name for cell in output.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"{len(orphans)} cells are not used by {top}, for example {orphans[:5]}")
output.write(gds_file)
print(f"wrote {gds_file}")

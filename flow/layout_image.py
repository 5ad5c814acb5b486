# Picture of a placed block from its DEF and LEF views
# klayout -zz -r flow/layout_image.py -rd def_file=DEF -rd lefs="LEF ..." -rd image=PNG -rd width=800
import re

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = True
config.produce_blockages = True
config.produce_via_geometry = False
config.produce_special_routing = True
config.produce_routing = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The die goes on a layer of its own, and the macros on another
outline = layout.find_layer("OUTLINE")
die = layout.layer("DIE")
macro = layout.layer("MACRO")
top.shapes(die).insert(top.bbox_per_layer(outline))
top.shapes(outline).clear()

# Cells are drawn as their density over tiles, in four shades; taps and vias are left out.
# Standard cells come in without geometry, so their areas are taken from the LEF sizes.
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, width_um, height_um in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = float(width_um) * float(height_um)
tile = 12.0
area = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_sram"):
        top.shapes(macro).insert(instance.bbox())
    elif name in sizes and "tapvpwrvgnd" not in name:
        origin = instance.dtrans.disp
        key = (int(origin.x // tile), int(origin.y // tile))
        area[key] = area.get(key, 0.0) + sizes[name]
shades = [layout.layer(f"DENSITY{level}") for level in range(4)]
for (column, row), used in area.items():
    level = min(3, int(4 * used / (tile * tile)))
    top.shapes(shades[level]).insert(pya.DBox(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.add_missing_layers()

# Cell density grey, macros blue-grey, the keep-out and channel blockages hatched red
styles = {
    "DIE": (0x000000, 0xffffff, 0),
    "DENSITY0": (0xd8d8d8, 0xd8d8d8, 0),
    "DENSITY1": (0xa8a8a8, 0xa8a8a8, 0),
    "DENSITY2": (0x787878, 0x787878, 0),
    "DENSITY3": (0x404040, 0x404040, 0),
    "MACRO": (0x303030, 0x9098a8, 0),
    "PLACEMENT_BLK": (0xc00000, 0xff9090, 9),
}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source_name or ""
    style = next((styles[key] for key in styles if name == key), None)
    if style is None:
        props.visible = False
    else:
        props.frame_color, props.fill_color, props.dither_pattern = style
    view.set_layer_properties(layers, props)
    layers.next()

# Layers later in the list are drawn over earlier ones, so the die goes first
layers = view.begin_layers()
while not layers.at_end() and layers.current().source_name != "DIE":
    layers.next()
die_props = layers.current().dup()
view.delete_layer(layers)
view.insert_layer(view.begin_layers(), die_props)

view.zoom_fit()
box = top.dbbox()
size = int(width)
view.save_image(image, size, max(1, round(size * box.height() / box.width())))
print(f"Wrote {image}")

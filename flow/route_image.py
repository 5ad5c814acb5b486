# Picture of a routed block from its DEF: signal wires by layer over the macros and the keep-out
# klayout -zz -r flow/route_image.py -rd def_file=DEF -rd lefs="LEF ..." -rd image=PNG -rd width=800
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = False
config.produce_blockages = False
config.produce_via_geometry = False
config.produce_special_routing = False
config.produce_routing = True
config.produce_pins = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_lef_labels = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The die and the macros go on layers of their own; standard cells are not drawn
outline = layout.find_layer("OUTLINE")
die = layout.layer("DIE")
macro = layout.layer("MACRO")
top.shapes(die).insert(top.bbox_per_layer(outline))
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_sram"):
        top.shapes(macro).insert(instance.bbox())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index():
        cell.clear()

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.add_missing_layers()

# Wires on met1 to met4 in four colours, macros grey, the keep-out hatched red
styles = {
    "DIE": (0x000000, 0xffffff, 1),
    "MACRO": (0x303030, 0xb8c0cc, 0),
    "met1": (0x3060d0, 0x3060d0, 0),
    "met2": (0xd04040, 0xd04040, 0),
    "met3": (0x30a030, 0x30a030, 0),
    "met4": (0xb070d0, 0xb070d0, 0),
    "PLACEMENT_BLK": (0xc00000, 0xff9090, 9),
}
order = ["DIE", "MACRO", "met1", "met2", "met3", "met4", "PLACEMENT_BLK"]
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = (props.source_name or "").split(".")[0]
    if name in styles and "." not in (props.source_name or "").replace(name, "", 1).lstrip("."):
        props.frame_color, props.fill_color, props.dither_pattern = styles[name]
        props.visible = True
    else:
        props.visible = False
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
box = top.dbbox()
size = int(width)
view.save_image(image, size, max(1, round(size * box.height() / box.width())))
print(f"Wrote {image}")

# Layout picture
#
# Run as: klayout -zz -r flow/picture.py -rd def=DEF -rd lefs="LEF ..." -rd png=PNG [-rd routes=1]

import pya

def_file = globals()["def"]
lef_files = lefs.split()
routes = globals().get("routes", "0") == "1"
picture = png
width = int(globals().get("width", "900"))

# Read the placed DEF over the kit's LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = False
config.macro_resolution_mode = 1
if routes:
    config.produce_special_routing = False
layout = pya.Layout()
print(f"picture: reading {def_file}")
layout.read(def_file, options)

# Draw cell outlines, macros, straps and pins
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Draw the signal routes in place of the straps where asked (-rd routes=1)
layers = [
    ("OUTLINE", 0x4a6fa5, 1),
    ("M4.OBS", 0x7f7f7f, 0),
]
if routes:
    layers += [
        ("M2", 0x1f77b4, 0),
        ("M3", 0x2ca02c, 0),
        ("M4", 0x9467bd, 0),
        ("M5", 0xd62728, 0),
        ("M6", 0xff7f0e, 0),
        ("M7", 0x8c564b, 0),
    ]
else:
    layers += [
        ("PLACEMENT_BLK", 0xf2c14e, 2),
        ("M5", 0xd62728, 1),
        ("M4.PIN", 0x2ca02c, 0),
        ("M5.PIN", 0x2ca02c, 0),
    ]
for name, color, pattern in layers:
    info = next((layout.get_info(index) for index in layout.layer_indexes() if layout.get_info(index).name == name), None)
    if info is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

top = layout.top_cell()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"picture: wrote {picture} ({width} x {height})")

# Picture of the placed layout, for klayout -b -r
import os

import pya

build = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]

technology = pya.Technology.create_technology("asap7")
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() \
    + os.environ["MACRO_LEFS"].split()
lefdef.dbu = 0.001
lefdef.macro_resolution_mode = 1
lefdef.layer_map = pya.LayerMap()
lefdef.produce_cell_outlines = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(os.environ.get("LAYOUT_IMAGE_DEF", f"{build}/place.def"), options, "asap7")
layout = view.cellview(0).layout()
view.clear_layers()

# Cell pins show the cells, the placement blockages the macros with their
# keep-outs, and M5 the pins. A routed layout shows its wires from M2 to M7.
layers = (("M1.PIN", 0x4f9a6e), ("PLACEMENT_BLK", 0x3060c0), ("M5.PIN", 0xe04040))
if os.environ.get("LAYOUT_IMAGE_ROUTED"):
    layers = (("PLACEMENT_BLK", 0x3060c0), ("M2", 0x9fc5a8), ("M3", 0x7fa7d8), ("M4", 0xd8b070),
              ("M5", 0xc07fc0), ("M6", 0x70c0c0), ("M7", 0xe08060))
for name, colour in layers:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            layer = pya.LayerPropertiesNode()
            layer.source = f"{info.layer}/{info.datatype}"
            layer.fill_color = colour
            layer.frame_color = colour
            layer.dither_pattern = 0
            view.insert_layer(view.end_layers(), layer)

for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("ghost-cells-visible", "false")):
    view.set_config(key, value)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ.get("LAYOUT_IMAGE_PNG", f"{build}/reports/place.png"), 1600, 1040)

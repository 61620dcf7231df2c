import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, False)
view.max_hier()
view.clear_layers()

# srams, cells by flavour and the m5 straps
shown = (
    ("OUTLINE", 31, 0, 0x404040, 1),
    ("sram", 18, 3, 0x9ecae1, 0),
    ("LVT", 1, 3, 0x238b45, 0),
    ("SLVT", 5, 3, 0xd7301f, 0),
    ("M5", 20, 0, 0xc0c0c0, 1),
)
for name, layer, datatype, color, hollow in shown:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 760, 560)

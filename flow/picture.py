import os
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in os.environ["VT_LIST"].split()]
lefs += [f"{macro}.lef" for macro in ("fakeram7_64x256", "fakeregfile_64x64", "fakeram7_128x64")]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_routing = True
config.produce_special_routing = True

stage = sys.argv[1]

# placed: cell rows by their M1; routed: the signal layers. Both show the
# keep-out and the bump pins; macros stay blank.
style = {
    "OUTLINE": (0x404040, 0x404040, 1),
    "PLACEMENT_BLK": (0xc02020, 0xe04040, 2),
    "M9.PIN": (0x20a020, 0x40c040, 0),
}
if stage == "4_place":
    style["M1"] = (0x909090, 0x909090, 0)
else:
    style.update({
        "M2": (0x8080c0, 0x8080c0, 0),
        "M3": (0x80b080, 0x80b080, 0),
        "M4": (0xc0a060, 0xc0a060, 0),
        "M5": (0xc07070, 0xc07070, 0),
        "M6": (0x60a0c0, 0x60a0c0, 0),
        "M7": (0xa070c0, 0xa070c0, 0),
    })
view = lay.LayoutView()
view.load_layout(os.path.join(build, f"{stage}.def"), options, "", True)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name in style:
        frame, fill, dither = style[properties.source_name]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, "reports", f"{stage}.png"), 900, 730)

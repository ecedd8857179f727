# Layout picture for the README and runs/: cell and macro outlines of a DEF,
# and optionally the wires of some routing layers on top
# klayout -zz -r flow/picture.py -rd placed=PLACED.def -rd png=OUT.png [-rd wires="M6 M7"]
import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + name + ".lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_obstructions = False
wires = globals().get("wires", "").split()
options.lefdef_config.produce_routing = bool(wires)
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(placed, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# outlines in blue, the chosen wires in orange
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    wire = layer.source_name.split(".")[0] in wires and not layer.source_name.endswith("OUTLINE")
    layer.visible = layer.source_name == "OUTLINE" or wire
    layer.fill_color = 0xe07020 if wire else 0x2060a0
    layer.frame_color = 0xe07020 if wire else 0x2060a0
    layer.dither_pattern = 0 if wire else 1
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.zoom_fit()
view.save_image(png, 900, 510)

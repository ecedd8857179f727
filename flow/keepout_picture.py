# Picture of the trunk keep-out, second part: a window round a group of
# trunk cells, with every cell's outline, the trunk cells, their pins and
# the keep-out blockages
# klayout -zz -r flow/keepout_picture.py -rd placed=GRT.def -rd cells=TRUNK_CELLS.txt -rd png=OUT.png
import glob
import os
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + name + ".lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
width_um, height_um = 14.0, 7.0


def fail(message):
    print(f"keep-out picture: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


with open(cells) as file:
    trunk = {line.strip().replace("\\", "") for line in file if line.strip()}
if not trunk:
    fail(f"{cells} names no cells")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_lef_pins = True
options.lefdef_config.produce_pins = True
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_blockages = False
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config.produce_fills = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False
design = pya.Layout()
design.read(placed, options)
top = design.top_cell()
dbu = design.dbu

blk_index = design.find_layer(pya.LayerInfo("PLACEMENT_BLK"))
if blk_index is None:
    fail(f"no placement blockages in {placed}")
keepouts = [shape.bbox() for shape in top.shapes(blk_index).each()]
if not keepouts:
    fail(f"no placement blockages in {placed}")

# Instances: trunk cells by their DEF names, which the reader keeps as a
# property
boxes = []
trunk_boxes = []
for instance in top.each_inst():
    box = instance.bbox()
    if box.empty() or box.height() * dbu > 1.0:
        continue
    name = str(instance.property(1) or "").replace("\\", "")
    (trunk_boxes if name in trunk else boxes).append((box, instance))
if not trunk_boxes:
    fail("no trunk cell found by name in the DEF")

# The window that holds the most trunk cells, centred on one of them
w, h = int(width_um / dbu), int(height_um / dbu)
best = None
for box, _ in trunk_boxes:
    c = box.center()
    window = pya.Box(c.x - w // 2, c.y - h // 2, c.x + w // 2, c.y + h // 2)
    count = sum(1 for other, _ in trunk_boxes if window.contains(other.center()))
    if best is None or count > best[0]:
        best = (count, window)
count, window = best

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("keepout")
styles = {
    "cells": (0xd6dce6, 0x8090a0, 1, 0),
    "trunk": (0xd01010, 0x801010, 1, 0),
    "keepout": (0x2050d0, 0x2050d0, 1, 2),
    "pins": (0x108030, 0x108030, 0, 0),
    "frame": (0xffffff, 0x404040, 1, 1),
}
layers = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, name in enumerate(styles)}
canvas.shapes(layers["frame"]).insert(window)
for group, layer in ((boxes, "cells"), (trunk_boxes, "trunk")):
    for box, instance in group:
        if box.overlaps(window):
            canvas.shapes(layers[layer]).insert(box & window)
for box in keepouts:
    if box.overlaps(window):
        canvas.shapes(layers["keepout"]).insert(box & window)
pins = 0
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.name and info.name.startswith("M1") and "PIN" in info.name:
        region = pya.Region(top.begin_shapes_rec_touching(index, window)) & pya.Region(window)
        canvas.shapes(layers["pins"]).insert(region)
        pins += region.count()

view = pya.LayoutView()
view.show_layout(picture, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    fill, frame, line, dither = styles[picture.get_info(layer.layer_index()).name]
    layer.fill_color = fill
    layer.frame_color = frame
    layer.width = line
    layer.dither_pattern = dither
    view.set_layer_properties(iterator, layer)
    iterator.next()
view.zoom_box(pya.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu))
view.save_image(png, 1400, 700)
print(f"keep-out picture: {count} trunk cells, {len(keepouts)} blockages in all, {pins} M1 pin shapes in the window "
      f"({window.left * dbu:.1f}, {window.bottom * dbu:.1f}) - ({window.right * dbu:.1f}, {window.top * dbu:.1f}) um, written to {png}")

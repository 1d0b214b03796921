# Layout picture from a DEF, for the README
import fnmatch
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"

# read the DEF with the kit's technology, cell and SRAM abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [pdk + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
                    pdk + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + \
    sorted(glob.glob(pdk + "/sg13g2_sram/lef/RM_IHPSG13_*.lef"))
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.net_property_name = "net"
config.instance_property_name = "instance"

# The SRAM LEFs carry FOREIGN, which otherwise leaves their cells empty.
config.macro_resolution_mode = 1

print("layout_picture: reading", def_path)
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()
um = int(round(1 / source.dbu))

# sort cells, macros, pins and clock trunk onto picture layers
names = ["die", "cells", "macros", "pins", "trunk"]
layers = {name: db.Region() for name in names}
counts = dict.fromkeys(["cells", "macros", "pins", "wires", "buffers"], 0)
layers["die"].insert(top.bbox())

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13_"):
        layers["macros"].insert(instance.bbox())
        counts["macros"] += 1
    elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
        layers["cells"].insert(instance.bbox())
        counts["cells"] += 1
    label = str(instance.property("instance"))
    if fnmatch.fnmatch(label, "clk_trunk_*_buf") or fnmatch.fnmatch(label, "clk_tap_*_buf"):
        layers["trunk"].insert(instance.bbox().enlarged(5 * um))
        counts["buffers"] += 1

for index in source.layer_indexes():
    info = source.get_info(index)
    for shape in top.shapes(index).each():
        net = str(shape.property("net"))
        if info.name.endswith(".PIN") and net not in ("VDD", "VSS"):
            layers["pins"].insert(db.Box(shape.bbox().center(), shape.bbox().center()).enlarged(7 * um))
            counts["pins"] += 1
        elif fnmatch.fnmatch(net, "clk_trunk_*_net"):
            layers["trunk"].insert(shape.polygon)
            counts["wires"] += 1

# Close the gaps between cells and widen the trunk wires, so both survive scaling down.
layers["cells"] = layers["cells"].sized(5 * um).sized(-5 * um)
layers["trunk"] = layers["trunk"].sized(3 * um)
print("layout_picture: %(cells)d cells, %(macros)d macros, %(pins)d pins, "
      "%(wires)d trunk wires, %(buffers)d trunk buffers" % counts)

# copy the layers into a flat picture layout
picture = db.Layout()
picture.dbu = source.dbu
sheet = picture.create_cell(top.name)
for number, name in enumerate(names):
    sheet.shapes(picture.layer(number + 1, 0, name)).insert(layers[name])

# draw the picture layers with their own colours
view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = {"die": (0xffffff, 0x404040, 1),
          "cells": (0xaebccb, 0xaebccb, 0),
          "macros": (0x5b7fb3, 0x1f3a66, 2),
          "pins": (0xf08c00, 0xb05000, 1),
          "trunk": (0xe0007a, 0xe0007a, 1)}
for number, name in enumerate(names):
    fill, frame, frame_width = styles[name]
    properties = lay.LayerProperties()
    properties.source = "%d/0@1" % (number + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = frame_width
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = sheet.dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1)) + 20)
view.save_image_with_options(png_path, width, height, 0, 3, 0)
print("layout_picture: wrote", png_path, width, "x", height)

# Congestion picture of the partition

import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

definition, report, picture = sys.argv[1], sys.argv[2], sys.argv[3]
# LEF paths count from the DEF's folder, so make them absolute
lefs = [os.path.abspath(path) for path in sys.argv[4:]]

# read the DEF over the technology, cell and SRAM LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# Draw each overflow marker of the congestion report on a layer of its own
markers = layout.layer(db.LayerInfo(1000, 0, "overflow"))
box = re.compile(r"bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)")
count = 0
if os.path.exists(report):
    with open(report) as lines:
        for line in lines:
            found = box.search(line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                top.shapes(markers).insert(db.DBox(x0, y0, x1, y1))
                count += 1
print(f"picture: {count} overflow markers from {report}")

# Show the cell outlines, the SRAM obstructions and the markers
view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
colours = {"OUTLINE": 0x40a060, "Metal4.OBS": 0x909090, "overflow": 0xd02020}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    label = str(props.source)
    match = [key for key in colours if key in label]
    props.visible = bool(match)
    if match:
        props.fill_color = colours[match[0]]
        props.frame_color = colours[match[0]]
        # cell outlines hollow, obstructions and markers filled
        props.dither_pattern = 1 if match[0] == "OUTLINE" else 0
    view.set_layer_properties(layers, props)
    layers.next()
view.zoom_fit()
view.save_image(picture, 900, 1300)
print(f"picture: wrote {picture}")

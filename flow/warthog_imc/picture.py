# Layout picture of a top stage

import os
import sys
import klayout.db as db
import klayout.lay as lay

definition, picture, content = sys.argv[1], sys.argv[2], sys.argv[3]
# LEF paths count from the DEF's folder, so make them absolute
lefs = [os.path.abspath(path) for path in sys.argv[4:]]

# read the DEF over the technology, cell, SRAM and partition LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the macros with either the supply grid or the placed cells, each layer in its own colour.
if content == "grid":
    colours = {"Metal4.OBS": 0x909090, "TopMetal1 ": 0x2060c0, "TopMetal2 ": 0xd08020}
elif content == "wires":
    colours = {"Metal4.OBS": 0x909090, "Metal2 ": 0x3070d0, "Metal3 ": 0x30a050, "Metal4 ": 0xd09020,
               "Metal5 ": 0xc03030}
else:
    colours = {"Metal4.OBS": 0x909090, "OUTLINE": 0x20a040}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source_name if hasattr(props, "source_name") else props.name
    label = str(props.source) + " "
    match = [key for key in colours if key in label]
    props.visible = bool(match)
    if match:
        props.fill_color = colours[match[0]]
        props.frame_color = colours[match[0]]
        props.dither_pattern = 1 if "OBS" in match[0] else 2
    view.set_layer_properties(layers, props)
    layers.next()
view.zoom_fit()
view.save_image(picture, 1600, 650)
print(f"picture: wrote {picture}")

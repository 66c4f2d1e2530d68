# Layout picture of a GDS

import sys
import klayout.db as db
import klayout.lay as lay

gds, picture, properties = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900

# load the layout with the kit's layer colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()

# hide fill and the lowest layers so the routing stays readable
hidden = ("Activ", "GatPoly", "Cont", "pSD", "nSD", "NWell", "PWell", "ThickGateOx", "Substrate")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if any(name in node.name for name in hidden) or node.source_datatype in (22, 23):
        node.visible = False
    iterator.next()

# write the picture at the layout's aspect ratio
box = view.cellview(index).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"picture: {picture} {width} x {height} from {gds}")

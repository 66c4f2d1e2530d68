# Layout picture of a top stage

import os
import re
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


def add_layer(number, colour, width, dither):
    layer = layout.layer(db.LayerInfo(number, 0))
    props = lay.LayerProperties()
    props.source_layer = number
    props.source_datatype = 0
    props.fill_color = colour
    props.frame_color = colour
    props.width = width
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
    return layer


def add_label(text, box, height, upright=False):
    outline = generator.text(text, layout.dbu, height / generator.dheight())
    if upright:
        outline.transform(db.Trans(db.Trans.R90))
    size = outline.bbox()
    margin = round(height / 3 / layout.dbu)
    centre = box.to_itype(layout.dbu).center()
    outline.move(centre.x - size.center().x, centre.y - size.center().y)
    top.shapes(backing).insert(outline.bbox().enlarged(margin, margin))
    top.shapes(lettering).insert(outline)


# Draw the floorplan over the routed wires
if content == "wires":
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    outline_layer = layout.find_layer(db.LayerInfo(config.cell_outline_layer))

    # find the partitions and the average SRAMs
    partitions = []
    srams = []
    for instance in top.each_inst():
        master = instance.cell
        if master.name not in ("imc_lane", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
            continue
        name = instance.property(config.instance_property_name)
        number = re.findall(r"\d+", name)[-1]
        box = instance.dbbox(outline_layer)
        if master.name == "imc_lane":
            partitions.append((f"lane {number}", box))
        else:
            srams.append((f"SRAM {number}", box))
    partitions.sort(key=lambda entry: entry[1].left)
    print(f"picture: {len(partitions)} partitions and {len(srams)} SRAMs")

    # The DEF reader keeps no rows, so the core's west, south and east edges are read from the ROW
    # statements ahead of the components.
    rows = re.compile(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)")
    units = 1000
    edges = []
    with open(definition) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                break
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = rows.match(line)
            if found:
                x, y, sites, step = (int(value) for value in found.groups())
                edges.append((x / units, y / units, (x + sites * step) / units))
    west = min(edge[0] for edge in edges)
    floor = min(edge[1] for edge in edges)
    east = max(edge[2] for edge in edges)

    # derive the centre column and the south strip
    north = max(box.top for _, box in partitions)
    south = min(box.bottom for _, box in partitions)
    column = db.DBox(partitions[1][1].right, south, partitions[2][1].left, north)
    strip = db.DBox(west, floor, east, south)

    # draw outlines and labels, labels uppermost
    regions = add_layer(1001, 0x000000, 3, 1)
    macros = add_layer(1002, 0x8020a0, 3, 1)
    blocks = add_layer(1003, 0x000000, 3, 1)
    backing = add_layer(1004, 0xffffff, 1, 0)
    lettering = add_layer(1005, 0x000000, 1, 0)
    generator = db.TextGenerator.default_generator()
    height = 0.02 * top.dbbox().width()
    for text, box in partitions:
        top.shapes(blocks).insert(box)
        add_label(text, box, height)
    for text, box in srams:
        top.shapes(macros).insert(box)
        across = min(box.width(), box.height())
        add_label(text, box, min(height, across / 2), box.height() > box.width())
    top.shapes(regions).insert(column)
    top.shapes(regions).insert(strip)
    add_label("column", column, height)
    add_label("strip", strip, height)

view.zoom_fit()
view.save_image(picture, 1600, 650)
print(f"picture: wrote {picture}")

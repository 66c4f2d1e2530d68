# GDS of a routed DEF

import argparse
import os
import re
import sys
import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("definition")
parser.add_argument("output")
parser.add_argument("layer_map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
arguments = parser.parse_args()

# SRAM layouts hold these empty placeholder cells
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# Name the generated via cells after the design. Both levels' DEFs make cells such as VIA_Via1_XY, and a
# merge of their layouts by name would keep one level's definition for both.
via_prefix = f"{arguments.design}_VIA_"

# Read the DEF over the LEFs, every layer through the kit's map. LEF paths are made absolute,
# because KLayout counts relative ones from the DEF's folder and drops the vias it cannot find.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(arguments.layer_map)
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.via_cellname_prefix = via_prefix
layout = db.Layout()
layout.read(arguments.definition, options)
print(f"stream: read {arguments.definition} with {len(arguments.lef)} LEFs")
top = layout.cell(arguments.design)
if top is None:
    sys.exit(f"stream: {arguments.definition} has no cell {arguments.design}")

# Empty the cells that came from the LEFs, so that the layouts fill them. The first layout that holds
# a cell fills it and later ones are skipped, since a partition's layout repeats the kit's cells.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
        cell.clear()
        cell.ghost_cell = True
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in arguments.gds:
    layout.read(path, merge_options)
    print(f"stream: merged {path}")

# Keep the design's own tree only
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(arguments.design)
output_top.copy_tree(top)

# Fail on any cell that no layout filled, and on any orphan
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"stream: error: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, {arguments.output} not written")

# Count the top cell's pin shapes and labels by layer
pins = {}
for index in output.layer_indexes():
    info = output.get_info(index)
    shapes = output_top.shapes(index)
    texts = sum(1 for shape in shapes.each() if shape.is_text())
    if texts or info.datatype == 2:
        pins[f"{info.layer}/{info.datatype}"] = (shapes.size() - texts, texts)
for layer, (boxes, texts) in sorted(pins.items()):
    print(f"stream: layer {layer}: {boxes} shapes, {texts} labels in {arguments.design}")

output.write(arguments.output)
print(f"stream: wrote {arguments.output}, {output.cells()} cells")

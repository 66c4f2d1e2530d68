# Cell definitions across merged GDS files

import argparse
import collections
import hashlib
import sys
import klayout.db as db

parser = argparse.ArgumentParser(description="Fail when a cell name has different definitions in GDS files that are merged together.")
parser.add_argument("gds", nargs="+", help="layouts that are merged, or a merged layout and its sources")
arguments = parser.parse_args()
if len(arguments.gds) < 2:
    sys.exit("check_gds_cells: FAIL, give two or more GDS files")


def describe(shape):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    return f"other {shape}"


def digest(lines):
    checksum = hashlib.sha256()
    for line in sorted(lines):
        checksum.update(line.encode())
        checksum.update(b"\n")
    return checksum.hexdigest()


# Digest a cell's own shapes by layer and its instances by child name. Shape properties (net names) are
# left out, since they change no geometry.
def definition(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            info = layout.get_info(index)
            layers[f"{info.layer}/{info.datatype}"] = (shapes.size(), digest(describe(shape) for shape in shapes.each()))
    instances = [f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
                 for instance in cell.each_inst()]
    return layers, (len(instances), digest(instances))


# Read every file
layouts = {}
for path in arguments.gds:
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"check_gds_cells: FAIL, {path} is not a readable layout: {str(error)[:200]}")
    if layout.cells() == 0:
        sys.exit(f"check_gds_cells: FAIL, {path} holds no cell")
    layouts[path] = layout
    print(f"check_gds_cells: read {path}: {layout.cells()} cells, database unit {layout.dbu} um", flush=True)

units = {layout.dbu for layout in layouts.values()}
if len(units) > 1:
    sys.exit(f"check_gds_cells: FAIL, the files have different database units: {sorted(units)}")

# Compare each name that more than one file defines
holders = collections.defaultdict(list)
for path, layout in layouts.items():
    for cell in layout.each_cell():
        holders[cell.name].append(path)
shared = sorted(name for name, paths in holders.items() if len(paths) > 1)
print(f"check_gds_cells: {len(holders)} cell names, {len(shared)} of them in more than one file", flush=True)

differing = 0
for name in shared:
    definitions = {path: definition(layouts[path], layouts[path].cell(name)) for path in holders[name]}
    first, *others = holders[name]
    if all(definitions[path] == definitions[first] for path in others):
        continue
    differing += 1
    print(f"check_gds_cells: error: {name} has different definitions")
    for path in holders[name]:
        layers, (count, _) = definitions[path]
        shapes = sum(size for size, _ in layers.values())
        print(f"    {path}: {shapes} shapes on {len(layers)} layers, {count} instances")
    for path in others:
        layers, instances = definitions[path]
        reference_layers, reference_instances = definitions[first]
        changed = sorted(layer for layer in set(layers) | set(reference_layers) if layers.get(layer) != reference_layers.get(layer))
        if changed:
            print(f"    {path} against {first}: shapes differ on {', '.join(changed)}")
        if instances != reference_instances:
            print(f"    {path} against {first}: instances differ")

if differing:
    sys.exit(f"check_gds_cells: FAIL, {differing} of {len(shared)} shared cell names have different definitions")
print(f"check_gds_cells: PASS, {len(shared)} shared cell names, each defined alike in every file")

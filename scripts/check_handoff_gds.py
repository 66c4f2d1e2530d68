# Hand-off layout read-back in KLayout

import argparse
import re
import sys
import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("design")
arguments = parser.parse_args()
design = arguments.design
name = f"{design}/{design}.gds"
problems = []

# Load the layout and find its top cell
layout = db.Layout()
try:
    layout.read(f"{arguments.folder}/{name}")
except RuntimeError as error:
    problems.append(f"error: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    problems.append(f"top cells {tops}, not {design} alone")
top = layout.cell(design)

# Hold the top cell's extent against the abstract's size
try:
    with open(f"{arguments.folder}/{design}/{design}.lef") as file:
        abstract = file.read()
    size = re.search(rf"MACRO {design}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", abstract, re.S)
    width, height = float(size.group(1)), float(size.group(2))
except (OSError, AttributeError) as error:
    problems.append(f"no size from the abstract: {error}")
    width = height = None
if top is not None and width is not None:
    box = top.dbbox()
    if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.001:
        problems.append(f"top cell spans {box}, the abstract {width} x {height} um")

# Find a drawn cell for every cell type that the netlist places
masters = set()
try:
    with open(f"{arguments.folder}/{design}/{design}.v") as file:
        for line in file:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.add(match.group(1))
except OSError as error:
    problems.append(f"no netlist to compare: {error}")
if not masters:
    problems.append("no cell type found in the netlist")
for master in sorted(masters):
    cell = layout.cell(master)
    if cell is None:
        problems.append(f"no cell {master}, which the netlist places")
    elif cell.bbox().empty():
        problems.append(f"cell {master} is empty")

if problems:
    print(f"check_handoff: {name}: FAIL, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
    for line in problems[:10]:
        print(f"  {line}")
    sys.exit(1)
print(f"check_handoff: {name}: PASS, top cell {design} of {width} x {height} um as the abstract, "
      f"{layout.cells()} cells, all {len(masters)} cell types of the netlist drawn")

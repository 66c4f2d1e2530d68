# Hand-off manifest

import argparse
import csv
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("sources", nargs="+", help="FILE=SOURCE, FILE relative to the folder")
arguments = parser.parse_args()

views = [
    (r"_budgets\.txt$", "port budgets"),
    (r"\.gds$", "layout"),
    (r"\.lef$", "abstract"),
    (r"\.lib$", "timing model"),
    (r"\.v$", "netlist"),
    (r"\.spef$", "parasitics"),
    (r"\.sdc$", "constraints"),
]
corners = ("slow", "typ", "fast")
modes = ("func", "shift", "bist")

# Describe each file from its name
rows = []
errors = 0
for entry in arguments.sources:
    name, _, source = entry.partition("=")
    path = os.path.join(arguments.folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"handoff: error: {path} is missing or empty")
        errors += 1
        continue
    level = name.split("/")[0]
    view = next((label for pattern, label in views if re.search(pattern, name)), None)
    if view is None:
        print(f"handoff: error: {name} is no known kind of view")
        errors += 1
        continue
    words = re.split(r"[_.]", os.path.basename(name))
    corner = next((word for word in words if word in corners), "")
    mode = next((word for word in words if word in modes), "")
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    rows.append([name, level, view, corner, mode, os.path.getsize(path), digest.hexdigest(),
                 os.path.abspath(source), arguments.run, arguments.commit])

# Refuse files in the level folders that the list does not name, since they would pass for hand-off views
listed = {entry.partition("=")[0] for entry in arguments.sources}
for level in sorted({name.split("/")[0] for name in listed}):
    for file in sorted(os.listdir(os.path.join(arguments.folder, level))):
        if f"{level}/{file}" not in listed:
            print(f"handoff: error: {level}/{file} is in the hand-off folder but not in its list")
            errors += 1
if errors:
    sys.exit(f"handoff: {errors} errors, manifest not written")

manifest = os.path.join(arguments.folder, "manifest.csv")
with open(manifest, "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["file", "level", "view", "corner", "mode", "bytes", "sha256", "source", "run", "commit"])
    writer.writerows(rows)
print(f"handoff: wrote {manifest}, {len(rows)} files, run {arguments.run}, commit {arguments.commit}")

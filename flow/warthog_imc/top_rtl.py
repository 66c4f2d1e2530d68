# RTL files of the top's own synthesis

import json
import os
import re
import sys

root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))["files"]
lane = json.load(open(os.path.join(root, "designs/imc_lane.json")))["files"]

# Keep the top's files, then add each partition file whose module the kept files instantiate.
kept = [path for path in design if path not in lane]
changed = True
while changed:
    changed = False
    text = "\n".join(open(os.path.join(root, path)).read() for path in kept)
    for path in lane:
        module = os.path.splitext(os.path.basename(path))[0]
        if path not in kept and module != "imc_lane" and re.search(rf"\b{module}\b", text):
            kept.append(path)
            changed = True
print(" ".join(os.path.join(root, path) for path in design if path in kept))

# Copy of a netlist with one scan chain cut

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--order", required=True, help="chain order written by scan_trace.py")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--out", required=True, help="directory for the copies")
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

# pick the flop in the middle of the chain
flops = []
for line in open(args.order):
    chain, position, name = line.split(maxsplit=2)
    if int(chain) == args.chain:
        flops.append(name.strip())
if not flops:
    sys.exit(f"break: chain {args.chain} has no flops")
target = flops[len(flops) // 2]

# A flop inside a partition is named in its module without the instance prefix.
local = re.sub(r"^u_lane\d+\.", "", target)
declaration = re.compile(r"(\\" + re.escape(local) + r" |\b" + re.escape(local) + r"\b)\s*\(")

# Tie its scan data input low, in the file that declares it
os.makedirs(args.out, exist_ok=True)
found = False
for path in args.netlists:
    text = open(path).read()
    match = declaration.search(text) if not found else None
    if match:
        end = text.index(");", match.end())
        cell = text[match.end():end]
        cut, count = re.subn(r"\.SCD\(\s*[^()]*?\s*\)", ".SCD(1'b0)", cell, count=1)
        if count != 1:
            sys.exit(f"break: {target} has no SCD connection")
        text = text[:match.end()] + cut + text[end:]
        found = True
        print(f"break: chain {args.chain} cut at flop {len(flops) // 2} of {len(flops)}, {target}, SCD tied low in {path}")
    with open(os.path.join(args.out, os.path.basename(path)), "w") as copy:
        copy.write(text)
if not found:
    sys.exit(f"break: {target} is not declared in the netlists")

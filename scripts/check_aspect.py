#!/usr/bin/env python3
"""Top outline against its aspect ratio"""

import argparse
import re
import sys


def fail(message):
    print(f"check_aspect: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="The top's outline against the aspect ratio and tolerance of doc/plan.rst")
    parser.add_argument("--def", dest="def_file", default="build/warthog_imc/final.def", help="the top's final DEF")
    parser.add_argument("--plan", default="doc/plan.rst", help="document that states the ratio and its tolerance")
    args = parser.parse_args()

    # Read the ratio and its tolerance from the plan
    try:
        plan = " ".join(open(args.plan).read().split())
    except OSError as error:
        fail(f"cannot read {args.plan}: {error.strerror}")
    rules = re.findall(r"outline must be ([0-9.]+):1 within ([0-9.]+), long side south", plan)
    if len(rules) != 1:
        fail(f"{args.plan} states the top's aspect rule {len(rules)} times, not once")
    ratio, tolerance = (float(value) for value in rules[0])

    # Read the outline from the DEF
    units = None
    area = None
    try:
        stream = open(args.def_file)
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error.strerror}")
    with stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", line)
            if match:
                area = [int(value) for value in match.groups()]
                break
    if units is None or area is None:
        fail(f"{args.def_file} gives no {'UNITS' if units is None else 'rectangular DIEAREA'}")
    width = (area[2] - area[0]) / units
    height = (area[3] - area[1]) / units
    if width <= 0 or height <= 0:
        fail(f"{args.def_file}: empty outline {width} x {height} um")

    # Judge the long side and the ratio
    print(f"check_aspect: outline {width:.2f} x {height:.2f} um, {width / height:.2f}:1 against {ratio}:1 within {tolerance}")
    if width < height:
        fail("the long side runs north to south, not along the south edge")
    if abs(width / height - ratio) > tolerance:
        fail(f"{width / height:.2f}:1 lies {abs(width / height - ratio):.2f} from {ratio}:1, beyond {tolerance}")
    print("check_aspect: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""IR hot spots on a static drop map"""

import argparse
import csv
import math
import sys
from collections import defaultdict

STRAP_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}


def fail(message):
    print(f"ir_hotspots: FAIL: {message}")
    sys.exit(1)


def read_rows(path, columns):
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        header = [name.strip() for name in header]
        missing = [name for name in columns if name not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = [header.index(name) for name in columns]
        count = 0
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
            yield number, [row[i] for i in index]
            count += 1
        if count == 0:
            fail(f"{path} holds a header only")


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}:{line}: '{text}' is not finite")
    return value


def read_drops(path, net, supply, scale, offset):
    pins = []
    for line, (instance, x, y, volts) in read_rows(path, ["Instance", "X location", "Y location", "Voltage"]):
        volts = number(path, line, volts)
        drop = (supply - volts if net == "VDD" else volts) * 1000.0
        if drop < -0.01:
            fail(f"{path}:{line}: {net} at {volts} V lies beyond the supply")
        pins.append((number(path, line, x), number(path, line, y), scale * drop + offset, instance))
    return pins


def read_currents(path, scale):
    segments = []
    for line, fields in read_rows(path, ["Node0 Layer", "Node0 X location", "Node0 Y location",
                                         "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]):
        layer0, x0, y0, layer1, x1, y1, amps = fields
        segments.append((layer0.strip(), number(path, line, x0), number(path, line, y0), layer1.strip(),
                         number(path, line, x1), number(path, line, y1), scale * abs(number(path, line, amps))))
    return segments


def percentile(values, share):
    if not values:
        return 0.0
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Hot spots of a static IR drop map, by the rule in doc/plan.rst (Power)")
    parser.add_argument("--voltage", required=True, help="pin voltages: Instance, Terminal, Layer, X location, Y location, Voltage")
    parser.add_argument("--current", required=True, help="grid segment currents of the same solution")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--level", required=True, help="name printed with each row")
    parser.add_argument("--scale", type=float, default=1.0, help="power factor to apply to the map (1.25 for a map at the workload's power)")
    parser.add_argument("--offset-mv", type=float, default=0.0, help="drop added to every pin, already at the map's scale")
    parser.add_argument("--share-mv", type=float, required=True, help="the level's share of the drop limit at 1.25 times the power")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--table", help="append the hot spots to this tab-separated file")
    parser.add_argument("--fail-on-hot", action="store_true", help="exit non-zero when a hot spot is found")
    parser.add_argument("--required-margin-mv", type=float, default=0.0,
                        help="with --fail-on-hot, also fail when the worst pin is closer than this to the threshold")
    args = parser.parse_args()

    # Level figures
    pins = read_drops(args.voltage, args.net, args.supply, args.scale, args.offset_mv)
    mean = sum(pin[2] for pin in pins) / len(pins)
    worst = max(pins, key=lambda pin: pin[2])
    threshold = max(1.5 * mean, 0.25 * args.share_mv)
    print(f"ir_hotspots: {args.level} {args.net}: {len(pins)} pins, mean {mean:.2f} mV, worst {worst[2]:.2f} mV "
          f"at ({worst[0]:.1f}, {worst[1]:.1f}) {worst[3]}; a tile is hot at {threshold:.2f} mV "
          f"(1.5 x mean {1.5 * mean:.2f}, a quarter of the {args.share_mv:.1f} mV share {0.25 * args.share_mv:.2f})")

    # Hot tiles, joined where they touch
    tiles = {}
    for x, y, drop, instance in pins:
        key = (int(x // args.tile), int(y // args.tile))
        if key not in tiles or drop > tiles[key][0]:
            tiles[key] = (drop, x, y, instance)
    hot = {key for key, entry in tiles.items() if entry[0] >= threshold}
    spots = []
    seen = set()
    for start in sorted(hot):
        if start in seen:
            continue
        group = []
        stack = [start]
        seen.add(start)
        while stack:
            tile = stack.pop()
            group.append(tile)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    neighbour = (tile[0] + dx, tile[1] + dy)
                    if neighbour in hot and neighbour not in seen:
                        seen.add(neighbour)
                        stack.append(neighbour)
        spots.append(group)

    # Feed currents: a via stack is all via segments at one place, a strap segment one piece of Metal5 or above
    segments = read_currents(args.current, args.scale)
    stacks = defaultdict(float)
    straps = []
    for layer0, x0, y0, layer1, x1, y1, amps in segments:
        if layer0 != layer1:
            key = (round(x0 * 2), round(y0 * 2))
            stacks[key] = max(stacks[key], amps)
        elif layer0 in STRAP_LAYERS:
            straps.append(((x0 + x1) / 2, (y0 + y1) / 2, amps))
    if not stacks:
        fail(f"{args.current} holds no via segment")
    if not straps:
        fail(f"{args.current} holds no strap segment on {', '.join(sorted(STRAP_LAYERS))}")
    stack_p99 = percentile(list(stacks.values()), 0.99)
    strap_p99 = percentile([amps for _, _, amps in straps], 0.99)
    print(f"ir_hotspots: {args.level} {args.net}: 99th percentile {1e3 * stack_p99:.3f} mA in a via stack, "
          f"{1e3 * strap_p99:.3f} mA in a strap segment")

    rows = []
    for group in spots:
        x0 = min(tile[0] for tile in group) * args.tile
        y0 = min(tile[1] for tile in group) * args.tile
        x1 = (max(tile[0] for tile in group) + 1) * args.tile
        y1 = (max(tile[1] for tile in group) + 1) * args.tile
        peak = max((tiles[tile] for tile in group), key=lambda entry: entry[0])
        margin = args.tile
        stack = max((amps for (sx, sy), amps in stacks.items()
                     if x0 - margin <= sx / 2 <= x1 + margin and y0 - margin <= sy / 2 <= y1 + margin), default=0.0)
        strap = max((amps for sx, sy, amps in straps
                     if x0 - margin <= sx <= x1 + margin and y0 - margin <= sy <= y1 + margin), default=0.0)
        rows.append((peak[0], x0, y0, x1, y1, len(group), peak, stack, strap))
    rows.sort(reverse=True)

    for drop, x0, y0, x1, y1, count, peak, stack, strap in rows:
        print(f"ir_hotspots: {args.level} {args.net}: hot spot ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um, "
              f"{count} tiles, worst {drop:.2f} mV ({drop / mean:.2f} x mean) at ({peak[1]:.1f}, {peak[2]:.1f}) {peak[3]}; "
              f"via stack {1e3 * stack:.3f} mA ({stack / stack_p99:.2f} x p99), strap {1e3 * strap:.3f} mA ({strap / strap_p99:.2f} x p99)")
    if args.table:
        with open(args.table, "a") as table:
            for drop, x0, y0, x1, y1, count, peak, stack, strap in rows:
                table.write("\t".join([args.level, args.net, f"{x0:.0f}", f"{y0:.0f}", f"{x1:.0f}", f"{y1:.0f}", str(count),
                                       f"{drop:.2f}", f"{drop / mean:.2f}", f"{1e3 * stack:.3f}", f"{1e3 * strap:.3f}"]) + "\n")
    print(f"ir_hotspots: {args.level} {args.net}: {len(rows)} hot spots; margin of the worst pin "
          f"{threshold - worst[2]:+.2f} mV to the threshold")
    if args.fail_on_hot and rows:
        print("ir_hotspots: FAIL")
        sys.exit(1)
    if args.fail_on_hot and threshold - worst[2] < args.required_margin_mv:
        print(f"ir_hotspots: FAIL: the worst pin is {threshold - worst[2]:+.2f} mV from the threshold, "
              f"{args.required_margin_mv:.2f} mV required")
        sys.exit(1)
    print("ir_hotspots: PASS" if args.fail_on_hot else "ir_hotspots: done")


if __name__ == "__main__":
    main()

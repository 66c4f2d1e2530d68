#!/usr/bin/env python3
"""IR drop map picture"""

import argparse
import csv
import struct
import sys
import zlib

# 3 x 5 glyphs, one string of three bits a row
FONT = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111",
    "3": "111 001 111 001 111", "4": "101 101 111 001 001", "5": "111 100 111 001 111",
    "6": "111 100 111 101 111", "7": "111 001 001 001 001", "8": "111 101 111 101 111",
    "9": "111 101 111 001 111", ".": "000 000 000 000 010", " ": "000 000 000 000 000",
    "-": "000 000 111 000 000", "X": "101 101 010 101 101", "_": "000 000 000 000 111", "x": "000 101 010 101 000",
    "A": "010 101 111 101 101", "C": "011 100 100 100 011", "D": "110 101 101 101 110",
    "E": "111 100 110 100 111", "F": "111 100 110 100 100", "G": "011 100 101 101 011",
    "H": "101 101 111 101 101", "I": "111 010 010 010 111", "L": "100 100 100 100 111",
    "M": "101 111 111 101 101", "N": "110 101 101 101 101", "O": "010 101 101 101 010",
    "P": "110 101 110 100 100", "R": "110 101 110 101 101", "S": "011 100 010 001 110",
    "T": "111 010 010 010 010", "U": "101 101 101 101 111", "V": "101 101 101 101 010",
    "W": "101 101 111 111 101", "m": "000 110 111 101 101",
}
STOPS = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]


def colour(share):
    if share > 1.0:
        return (255, 0, 255)
    position = 4.0 * max(0.0, share)
    low = min(3, int(position))
    part = position - low
    return tuple(round(a + part * (b - a)) for a, b in zip(STOPS[low], STOPS[low + 1]))


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a static IR drop map from a pin voltage file")
    parser.add_argument("voltage", help="Instance, Terminal, Layer, X location, Y location, Voltage")
    parser.add_argument("png")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--title", required=True, help="text above the scale, for example 'IMC_LANE L8 VDD'")
    parser.add_argument("--scale", type=float, default=1.0, help="power factor to apply to the map")
    parser.add_argument("--full-mv", type=float, default=24.0, help="drop shown in red")
    parser.add_argument("--pixel", type=float, default=4.0, help="um a pixel")
    parser.add_argument("--supply", type=float, default=1.2)
    args = parser.parse_args()

    # Worst drop of the pins in each pixel
    worst = {}
    count = 0
    try:
        stream = open(args.voltage, newline="")
    except OSError as error:
        sys.exit(f"ir_map: FAIL: cannot read {args.voltage}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        try:
            xi, yi, vi = header.index("X location"), header.index("Y location"), header.index("Voltage")
        except ValueError:
            sys.exit(f"ir_map: FAIL: {args.voltage} has no X location, Y location and Voltage columns")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[xi]), float(row[yi]), float(row[vi])
            except (ValueError, IndexError):
                sys.exit(f"ir_map: FAIL: {args.voltage}:{number}: unreadable line")
            drop = args.scale * 1000.0 * (args.supply - volts if args.net == "VDD" else volts)
            key = (int(x // args.pixel), int(y // args.pixel))
            worst[key] = max(worst.get(key, 0.0), drop)
            count += 1
    if count == 0:
        sys.exit(f"ir_map: FAIL: {args.voltage} holds no pin")

    # Map, then the scale bar under it
    map_width = max(key[0] for key in worst) + 1
    map_height = max(key[1] for key in worst) + 1
    width = max(map_width, 330)
    bar = 50
    height = map_height + bar
    pixels = bytearray([255]) * (width * height * 3)

    def put(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    def text(x, y, string, size=2):
        for character in string:
            glyph = FONT.get(character, FONT[" "]).split()
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(size):
                            for dx in range(size):
                                put(x + column * size + dx, y + row * size + dy, (0, 0, 0))
            x += 4 * size

    # Rows of cells are not a whole number of pixels apart, so fill a pixel between two drawn ones
    for (px, py) in [key for key in worst]:
        for gap in (py - 1, py + 1):
            if (px, gap) not in worst and (px, gap - 1 if gap < py else gap + 1) in worst:
                worst[(px, gap)] = worst[(px, py)]
    for (px, py), drop in worst.items():
        put(px, map_height - 1 - py, colour(drop / args.full_mv))
    for x in range(256):
        for y in range(12):
            put(10 + x, map_height + 8 + y, colour(x / 255))
    for mark in range(5):
        value = args.full_mv * mark / 4
        text(10 + round(255 * mark / 4) - 4, map_height + 24, f"{value:g}")
    text(10 + 255 + 12, map_height + 24, "mV")
    peak = max(worst.values())
    text(10, map_height + 38, f"{args.title} WORST {peak:.2f} mV".upper().replace("MV", "mV"), 2)
    write_png(args.png, width, height, pixels)
    print(f"ir_map: wrote {args.png}, {args.pixel} um a pixel, {width} x {height}, worst {peak:.2f} mV")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------
# congestion_picture.py    Global route congestion drawn over the floorplan
# ---------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

SRAM_MASTER = "fakeram7_256x256"
SRAM_SIZE = (33.25, 84.0)

BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
MACRO = (150, 170, 200)
# congestion over the adjusted capacity: 1-2, 3-4, 5 and more tracks
LEVELS = [(1, (255, 200, 0)), (3, (255, 120, 0)), (5, (200, 0, 0))]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit("congestion_picture: the DEF has no DIEAREA")
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    macros = []
    pattern = re.compile(r"-\s+\S+\s+" + SRAM_MASTER + r"\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for match in pattern.finditer(text):
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        macros.append((x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1]))
    if len(macros) != 10:
        sys.exit(f"congestion_picture: found {len(macros)} SRAMs in the DEF, expected 10")
    return width, height, macros


def read_report(path):
    boxes = []
    congestion = None
    for line in open(path):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            congestion = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if congestion is None:
                sys.exit(f"congestion_picture: box without a congestion figure in {path}")
            boxes.append((congestion, *map(float, found.groups())))
            congestion = None
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    die_width, die_height, macros = read_def(args.def_path)
    boxes = read_report(args.report)
    width, height = int(die_width * args.scale) + 1, int(die_height * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, color):
        x0, y0, x1, y1 = box
        for py in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(color)

    fill((1.08, 1.08, die_width - 1.08, die_height - 1.08), CORE)
    for macro in macros:
        fill(macro, MACRO)
    for congestion, *box in sorted(boxes):
        color = [tone for least, tone in LEVELS if congestion >= least][-1]
        fill(box, color)
    write_png(args.png, pixels, width, height)
    print(f"congestion_picture: {len(boxes)} gcells over capacity, {width} x {height} pixels")


if __name__ == "__main__":
    main()

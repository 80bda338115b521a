#!/usr/bin/env python3
# ---------------------------------------------------------------
# layout_picture.py    Placed cells by unit, macros, pins and routing
# ---------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

import numpy

BACKGROUND = (16, 16, 20)
CORE = (44, 44, 50)
MACRO = (96, 104, 120)
MACRO_EDGE = (200, 204, 214)
PIN = (255, 255, 255)
ROUTE = (235, 235, 235)
OTHER = (120, 120, 120)

# first match wins; the names are the flat instance names of the layout
UNITS = [
    ("input stage", r"u_input\.", (240, 140, 40)),
    ("line store", r"u_line\.", (230, 210, 60)),
    ("window accumulator", r"u_window\.", (60, 200, 220)),
    ("solver, lane 0", r"g_lane\[0\]\.u_solver\.", (70, 110, 230)),
    ("solver, lane 1", r"g_lane\[1\]\.u_solver\.", (150, 90, 220)),
    ("reconstruction", r"g_lane\[[01]\]\.u_reconstruct\.", (70, 190, 90)),
    ("control and registers", r"(u_stripe|u_config|u_regs|u_apb|u_core|u_free|u_root)\.", (220, 70, 70)),
]

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ROUTE_LAYERS = ("M4", "M5", "M6", "M7")


# ===============================================================
# Reading
# ===============================================================

def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"layout_picture: the DEF has no {name} section")
    return text[start:end]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit("layout_picture: the DEF has no DIEAREA")
    die = [int(value) / units for value in die.groups()]

    components = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for match in pattern.finditer(section(text, "COMPONENTS")):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))

    pins = []
    for block in section(text, "PINS").split(";"):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if place and "USE POWER" not in block and "USE GROUND" not in block:
            pins.append((int(place.group(1)) / units, int(place.group(2)) / units))

    segments = []
    wire = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\S*\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\S*\s*\)")
    for match in wire.finditer(section(text, "NETS")):
        layer, x1, y1, x2, y2 = match.groups()
        if layer not in ROUTE_LAYERS:
            continue
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        segments.append((x1 / units, y1 / units, x2 / units, y2 / units))

    rows = re.findall(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text)
    core = None
    if rows:
        xs = [int(x) / units for x, _, _, _ in rows]
        ys = [int(y) / units for _, y, _, _ in rows]
        right = max(int(x) + int(count) * int(step) for x, _, count, step in rows) / units
        core = (min(xs), min(ys), right, max(ys) + 0.27)
    return die, core, components, pins, segments


# ===============================================================
# Drawing
# ===============================================================

def write_png(path, image, note):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00" + note.encode()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells by unit over the routed layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=480, help="picture width in pixels")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, core, components, pins, segments = read_def(args.def_path)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))

    # colour sums and covered area per pixel, so that small cells blend
    colour = numpy.zeros((height, width, 3))
    cover = numpy.zeros((height, width))

    def box_pixels(x1, y1, x2, y2):
        left = int(x1 * scale)
        right = max(left + 1, int(round(x2 * scale)))
        top = int(height - y2 * scale)
        bottom = max(top + 1, int(round(height - y1 * scale)))
        return slice(max(top, 0), min(bottom, height)), slice(max(left, 0), min(right, width))

    unit_patterns = [(re.compile(pattern), rgb) for _, pattern, rgb in UNITS]
    macros = []
    counts = {name: 0 for name, _, _ in UNITS}
    unknown = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if PHYSICAL.match(master):
            continue
        if w > 10 and h > 10:
            macros.append((x, y, x + w, y + h))
            continue
        rgb = OTHER
        for (unit, _, _), (pattern, unit_rgb) in zip(UNITS, unit_patterns):
            if pattern.match(name):
                rgb = unit_rgb
                counts[unit] += 1
                break
        rows, columns = box_pixels(x, y, x + w, y + h)
        area = w * h * scale * scale
        colour[rows, columns] += numpy.array(rgb) * area
        cover[rows, columns] += area
    if unknown:
        sys.exit(f"layout_picture: no LEF size for {', '.join(sorted(unknown)[:5])}")

    image = numpy.zeros((height, width, 3))
    image[:, :] = BACKGROUND
    if core:
        image[box_pixels(*core)] = CORE
    placed = cover > 0
    blend = numpy.minimum(cover, 1.0)[..., None]
    mean = colour / numpy.maximum(cover, 1e-9)[..., None]
    image = numpy.where(placed[..., None], image * (1 - blend) + mean * blend, image)

    for box in macros:
        rows, columns = box_pixels(*box)
        image[rows, columns] = MACRO
        image[rows.start, columns] = MACRO_EDGE
        image[rows.stop - 1, columns] = MACRO_EDGE
        image[rows, columns.start] = MACRO_EDGE
        image[rows, columns.stop - 1] = MACRO_EDGE

    # upper-layer routing as a light veil whose strength follows wire density
    density = numpy.zeros((height, width))
    for x1, y1, x2, y2 in segments:
        rows, columns = box_pixels(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        density[rows, columns] += 1
    veil = numpy.minimum(density / 6.0, 1.0)[..., None] * 0.45
    image = image * (1 - veil) + numpy.array(ROUTE) * veil

    # pins sit on the die edge, so their marks are drawn just inside it
    reach = 2.0
    for x, y in pins:
        x = min(max(x, die[0] + reach / 2), die[2] - reach / 2)
        y = min(max(y, die[1] + reach / 2), die[3] - reach / 2)
        rows, columns = box_pixels(x - reach / 2, y - reach / 2, x + reach / 2, y + reach / 2)
        image[rows, columns] = PIN

    note = f"Generated by scripts/layout_picture.py from {args.def_path}"
    write_png(args.png, numpy.clip(image, 0, 255).astype(numpy.uint8), note)
    summary = ", ".join(f"{unit} {count}" for unit, count in counts.items())
    print(f"layout_picture: {width} x {height} px, {len(macros)} macros, {len(pins)} pins, "
          f"{len(segments)} wires on {'-'.join((ROUTE_LAYERS[0], ROUTE_LAYERS[-1]))}; cells by unit: {summary}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_picture.py : placement picture coloured by unit
# ------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

PIXELS_PER_UM = 4.0
BACKGROUND = (20, 20, 20)
MACRO = (90, 90, 90)
OTHER = (150, 150, 150)

# Unit, instance name pattern and colour, in the order of the legend.
UNITS = [
    ("lane 0",         r"u_decision\.g_lane\[0\]\.", (255, 80, 80)),
    ("lane 1",         r"u_decision\.g_lane\[1\]\.", (255, 160, 60)),
    ("lane 2",         r"u_decision\.g_lane\[2\]\.", (230, 230, 60)),
    ("lane 3",         r"u_decision\.g_lane\[3\]\.", (140, 220, 60)),
    ("context",        r"u_decision\.u_context\.", (60, 200, 200)),
    ("configuration",  r"u_config\.", (80, 120, 255)),
    ("search",         r"u_search\.", (200, 90, 255)),
    ("readout",        r"u_readout\.", (255, 120, 200)),
    ("buffer control", r"u_buffer_ctrl\.", (240, 240, 240)),
    ("decoder",        r"u_decoder\.", (120, 255, 160)),
]


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--lanes", type=int, default=4)
    arguments = parser.parse_args()
    units = [unit for unit in UNITS if not unit[0].startswith("lane ") or int(unit[0].split()[1]) < arguments.lanes]

    text = open(arguments.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    width = int(int(die.group(3)) / dbu * PIXELS_PER_UM) + 1
    height = int(int(die.group(4)) / dbu * PIXELS_PER_UM) + 1
    pixels = bytearray(BACKGROUND * (width * height))
    sizes = cell_sizes(arguments.lefs)
    patterns = [(label, re.compile(pattern), colour) for label, pattern, colour in units]

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = {label: 0 for label, _, _ in units}
    unknown = set()
    for found in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", components, re.S | re.M):
        name, master, rest = found.groups()
        name = name.replace("\\", "")
        place = re.search(r"(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        colour = MACRO if cell_width > 10 else OTHER
        for label, pattern, unit_colour in patterns:
            if pattern.match(name):
                colour = unit_colour
                counts[label] += 1
                break
        x = int(place.group(2)) / dbu
        y = int(place.group(3)) / dbu
        left, bottom = int(x * PIXELS_PER_UM), int(y * PIXELS_PER_UM)
        right = max(left + 1, int((x + cell_width) * PIXELS_PER_UM))
        top = max(bottom + 1, int((y + cell_height) * PIXELS_PER_UM))
        for row in range(bottom, min(top, height)):
            start = ((height - 1 - row) * width + left) * 3
            pixels[start:start + (min(right, width) - left) * 3] = bytes(colour) * (min(right, width) - left)

    if unknown:
        sys.exit(f"unit picture: no LEF size for {', '.join(sorted(unknown))}")
    if not all(counts.values()):
        sys.exit(f"unit picture: no cells of {', '.join(label for label, count in counts.items() if not count)}")
    write_png(arguments.picture, width, height, pixels)
    for label, _, colour in units:
        print(f"unit picture: {label:15s} rgb{colour} {counts[label]} cells")


if __name__ == "__main__":
    main()

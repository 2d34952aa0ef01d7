#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_units.py : layout picture with units, macros and pins
# ------------------------------------------------------------------

# Runs with a Python that has the klayout module. The supply mesh and the
# wires are left out, so that the cells, the macros and the pins show.

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Unit, instance name pattern and colour, in the order of the legend
UNITS = [
    ("lanes 0 and 1",   r"u_decision\.g_lane\[[01]\]\.", 0xE04848),
    ("lanes 2 and 3",   r"u_decision\.g_lane\[[23]\]\.", 0xF09030),
    ("context",         r"u_decision\.u_context\.", 0x40C8C8),
    ("decision, other", r"u_decision\.", 0x2E8B57),
    ("configuration",   r"u_config\.", 0x5078FF),
    ("search",          r"u_search\.", 0xC05AFF),
    ("readout",         r"u_readout\.", 0xFF78C8),
    ("buffer control",  r"u_buffer_ctrl\.", 0xE8E8E8),
    ("decoder",         r"u_decoder\.", 0x78FFA0),
    ("spare cells",     r"spare_", 0xFFD800),
    ("clock and other", r".", 0x808080),
]

MACRO_COLOUR = 0x505050
PIN_GROUPS = [
    ("in_*", r"in_", 0xFFFF00),
    ("out_*", r"out_", 0x00FFFF),
    ("scan_*", r"scan_", 0xFFFFFF),
    ("clk, reset, test, status", r".", 0xFF4040),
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--lanes", type=int, default=4)
    arguments = parser.parse_args()
    units = UNITS
    if arguments.lanes == 2:
        units = [("lane 0", r"u_decision\.g_lane\[0\]\.", units[0][2]),
                 ("lane 1", r"u_decision\.g_lane\[1\]\.", units[1][2])] + units[2:]

    text = open(arguments.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = cell_sizes(arguments.lefs)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("drogue_rdoq")
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]
    macro_layer = layout.layer(30, 0)
    pin_layers = [layout.layer(40 + index, 0) for index in range(len(PIN_GROUPS))]
    text_layer = layout.layer(50, 0)
    die_layer = layout.layer(60, 0)
    patterns = [re.compile(pattern) for _, pattern, _ in units]

    top.shapes(die_layer).insert(db.Box(*die))

    # Cells
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = [0] * len(units)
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
        width, height = sizes[master]
        x, y = int(place.group(2)), int(place.group(3))
        box = db.Box(x, y, x + int(round(width * dbu)), y + int(round(height * dbu)))
        if width > 10:
            top.shapes(macro_layer).insert(box)
            found = re.match(r"u_(cost|level)_ram(\d)", name)
            label = f"{found.group(1)} {found.group(2)}" if found else name
            top.shapes(text_layer).insert(db.Text(label, db.Trans(box.left + dbu, box.center().y)))
            continue
        for index, pattern in enumerate(patterns):
            if pattern.match(name):
                top.shapes(unit_layers[index]).insert(box)
                counts[index] += 1
                break
    if unknown:
        sys.exit(f"layout picture: no LEF size for {', '.join(sorted(unknown))}")
    if not all(counts[:-1]):
        sys.exit("layout picture: a unit has no cells: " +
                 ", ".join(label for (label, _, _), count in zip(units, counts) if not count))

    # Signal pins, drawn larger than they are so that they show
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    pin_count = 0
    mark = 2 * dbu
    for found in re.finditer(r"^\s+- (\S+) \+ NET \S+(.*?);", pins, re.S | re.M):
        name, rest = found.groups()
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if "USE POWER" in rest or "USE GROUND" in rest or not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        for index, (_, pattern, _) in enumerate(PIN_GROUPS):
            if re.match(pattern, name):
                top.shapes(pin_layers[index]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
                break
        pin_count += 1
    if pin_count == 0:
        sys.exit("layout picture: no signal pins in the DEF")

    # Legend to the east of the die
    left = die[2] + 8 * dbu
    row = die[3] - 6 * dbu
    entries = [(label, unit_layers[index]) for index, (label, _, _) in enumerate(units)]
    entries += [("SRAM macro", macro_layer)]
    entries += [("pins " + label, pin_layers[index]) for index, (label, _, _) in enumerate(PIN_GROUPS)]
    for label, layer in entries:
        top.shapes(layer).insert(db.Box(left, row, left + 5 * dbu, row + 4 * dbu))
        top.shapes(text_layer).insert(db.Text(label, db.Trans(left + 7 * dbu, row + 2 * dbu)))
        row -= 8 * dbu

    # The fit takes in the legend's text through this mark
    top.shapes(die_layer).insert(db.Box(die[2] + 75 * dbu, die[1], die[2] + 75 * dbu + 1, die[1] + 1))

    handle, path = tempfile.mkstemp(suffix=".oas")
    os.close(handle)
    layout.write(path)

    view = lay.LayoutView()
    view.set_config("background-color", "#141414")
    view.set_config("text-color", "#f0f0f0")
    view.set_config("default-text-size", "3.0")
    view.set_config("text-font", "0")
    view.set_config("grid-visible", "false")
    view.load_layout(path, False)
    view.clear_layers()
    colours = [(unit_layers[index], colour) for index, (_, _, colour) in enumerate(units)]
    colours += [(macro_layer, MACRO_COLOUR)]
    colours += [(pin_layers[index], colour) for index, (_, _, colour) in enumerate(PIN_GROUPS)]
    for layer, colour in colours:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for layer, colour in [(die_layer, 0xA0A0A0), (text_layer, 0xF0F0F0)]:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1] + 20 * dbu) / (die[2] - die[0] + 85 * dbu))
    view.save_image(arguments.picture, arguments.width, height)
    os.remove(path)
    for (label, _, colour), count in zip(units, counts):
        print(f"layout picture: {label:16s} #{colour:06x} {count} cells")
    print(f"layout picture: {pin_count} signal pins")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# rename_faults.py : renamed views with one planted fault
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

FAULTS = ["liberty-number", "lef-rect", "netlist-pin", "layout-shape", "extra-name"]


def link_views(source_dir, target_dir):
    os.makedirs(target_dir)
    for entry in sorted(os.listdir(source_dir)):
        source = os.path.join(source_dir, entry)
        target = os.path.join(target_dir, entry)
        try:
            os.link(source, target)
        except OSError:
            shutil.copy2(source, target)


# The faulty file replaces its link, so the renamed set itself is never
# written through.
def replace_lines(path, change):
    lines = open(path, "rb").read().decode("latin-1").splitlines(keepends=True)
    number, before, after = change(lines)
    lines[number - 1] = after
    with open(path + ".new", "wb") as output:
        output.write("".join(lines).encode("latin-1"))
    os.replace(path + ".new", path)
    return f"line {number}: '{before.strip()}' -> '{after.strip()}'"


def first_line(lines, pattern, after=0):
    for index in range(after, len(lines)):
        match = re.search(pattern, lines[index])
        if match:
            return index, match
    sys.exit(f"rename_faults: no line matching {pattern}")


# ------------------------------------------------------------------
# faults
# ------------------------------------------------------------------

def liberty_number(lines, cell):
    start, _ = first_line(lines, rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)')
    index, match = first_line(lines, r'values\s*\(\s*"(-?\d+\.(\d+))', start)
    value, decimals = match.group(1), len(match.group(2))
    changed = f"{float(value) + 10 ** -decimals:.{decimals}f}"
    line = lines[index]
    return index + 1, line, line[:match.start(1)] + changed + line[match.end(1):]


def lef_rect(lines, cell):
    start, _ = first_line(lines, r"^\s*PIN\s")
    index, match = first_line(lines, r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", start)
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    line = lines[index]
    moved = f"RECT  {x1 + 0.048:g} {y1:g} {x2 + 0.048:g} {y2:g}"
    return index + 1, line, line[:match.start()] + moved + line[match.end():]


def netlist_pin(lines, cell):
    connection = r"^\s*\w+\s+\S+\s+\(\.\w+\(([^()\s]+)\)"
    index, first = first_line(lines, connection)
    later, second = first_line(lines, connection, index + 1)
    while second.group(1) == first.group(1):
        later, second = first_line(lines, connection, later + 1)
    line = lines[index]
    return index + 1, line, line[:first.start(1)] + second.group(1) + line[first.end(1):]


def extra_name(lines, cell):
    index, match = first_line(lines, r"^\s*\w+\s+(\w+)\s+\(\.")
    line = lines[index]
    return index + 1, line, line[:match.start(1)] + cell + match.group(1) + line[match.end(1):]


def layout_shape(path, layer_text):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    layer_number, datatype = (int(value) for value in layer_text.split("/"))
    layer = layout.find_layer(layer_number, datatype)
    if layer is None:
        sys.exit(f"rename_faults: no layer {layer_text} in {path}")
    top = layout.top_cell()
    shape = next((item for item in top.shapes(layer).each() if not item.is_text()), None)
    if shape is None:
        sys.exit(f"rename_faults: no shape on {layer_text} in {top.name}")
    before = str(shape)
    step = int(round(0.1 / layout.dbu))
    shape.transform(db.Trans(0, step))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.dbu = layout.dbu
    options.gds2_write_timestamps = False
    options.gds2_libname = layout.meta_info_value("libname") or "LIB"
    layout.write(path + ".new", options)
    os.replace(path + ".new", path)
    return f"{top.name} layer {layer_text}: '{before}' moved up 0.1 um"


# ------------------------------------------------------------------
# main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="copy a renamed view set with one fault in one view")
    parser.add_argument("renamed_dir")
    parser.add_argument("fault_dir")
    parser.add_argument("--cell", required=True, help="the new cell name")
    parser.add_argument("--fault", required=True, choices=FAULTS)
    parser.add_argument("--layer", default="30/0", help="layer of the layout-shape fault")
    args = parser.parse_args()

    if os.path.exists(args.fault_dir):
        sys.exit(f"rename_faults: {args.fault_dir} exists")
    files = {
        "liberty-number": f"{args.cell}_ss.lib",
        "lef-rect": f"{args.cell}.lef",
        "netlist-pin": f"{args.cell}.v",
        "extra-name": f"{args.cell}.v",
        "layout-shape": f"{args.cell}.gds",
    }
    target = os.path.join(args.fault_dir, files[args.fault])
    if not os.path.isfile(os.path.join(args.renamed_dir, files[args.fault])):
        sys.exit(f"rename_faults: {files[args.fault]} is missing in {args.renamed_dir}")
    link_views(args.renamed_dir, args.fault_dir)

    if args.fault == "layout-shape":
        change = layout_shape(target, args.layer)
    else:
        edit = {"liberty-number": liberty_number, "lef-rect": lef_rect,
                "netlist-pin": netlist_pin, "extra-name": extra_name}[args.fault]
        change = replace_lines(target, lambda lines: edit(lines, args.cell))
    print(f"{args.fault}: {files[args.fault]} {change}")


if __name__ == "__main__":
    main()

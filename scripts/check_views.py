#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py : hand-off views against the routed layout
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_LAYER = "M9"


def def_ports(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    ports = {}
    for pin in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.S | re.M):
        name, _, body = pin.groups()
        use = re.search(r"\+ USE (\S+)", body)
        placed = re.search(r"\( (-?\d+) (-?\d+) \)", body[body.find("PLACED"):] if "PLACED" in body else body[body.find("FIXED"):])
        ports[name.replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "at": (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu) if placed else None,
        }
    return die, ports


def lef_macro(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\b(.*?)^END {re.escape(top)}\b", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    size = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()]
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin_body = pin.groups()
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found and layer:
                shapes.append((layer, [float(value) for value in found.groups()]))
        pins[name.replace("\\", "")] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    section = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    layer = None
    for line in section.group(1).splitlines() if section else []:
        layer_line = re.match(r"\s*LAYER (\S+) ;\s*$", line)
        rect_line = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$", line)
        if layer_line:
            layer = layer_line.group(1)
            obstructions.setdefault(layer, [])
        elif rect_line and layer:
            obstructions[layer].append([float(value) for value in rect_line.groups()])
        elif line.strip():
            obstructions.setdefault(None, []).append(line.strip())
    return size, pins, obstructions


def wide_spacing(path, layer):
    """Spacing that the technology asks of a layer's widest shapes."""
    text = open(path).read()
    found = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.S | re.M)
    if not found:
        return None
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^W]*((?:WIDTH\s+[\d.\s]+)+);", found.group(1))
    if table:
        return float(re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1))[-1].split()[-1])
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", found.group(1), re.M)
    return float(spacing.group(1)) if spacing else None


def nm(rect):
    return tuple(round(value * 1000) for value in rect)


def union_area(rects):
    """Area of a union of rectangles, in nm2."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def access_region(rect, edge, size, clearance):
    """Cut-out that a pin needs: from its edge to past its inner end, and
    the clearance wider on each side."""
    x1, y1, x2, y2 = rect
    width, height = size
    region = {
        "west": [0.0, y1 - clearance, x2 + clearance, y2 + clearance],
        "east": [x1 - clearance, y1 - clearance, width, y2 + clearance],
        "south": [x1 - clearance, 0.0, x2 + clearance, y2 + clearance],
        "north": [x1 - clearance, y1 - clearance, x2 + clearance, height],
    }[edge]
    return [max(region[0], 0.0), max(region[1], 0.0), min(region[2], width), min(region[3], height)]


def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if x1 <= 0.001:
        return "west"
    if x2 >= width - 0.001:
        return "east"
    if y1 <= 0.001:
        return "south"
    if y2 >= height - 0.001:
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    views, top = arguments.views, arguments.top
    faults = []

    # ------------------------------------------------------------------
    # files
    # ------------------------------------------------------------------

    libraries = [f"{top}{mode}_{corner}" for mode in ("", "_shift") for corner in ("ss", "ff")]
    expected = [f"{name}.lib" for name in libraries] + [
        f"{top}.lef", f"{top}_ss.spef", f"{top}_ff.spef", f"{top}.v", f"{top}_func.sdc", f"{top}_shift.sdc",
        f"{top}.gds", "model_timing.rst"]
    for name in expected:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{name} is missing or empty")
    if faults:
        sys.exit("VIEWS FAIL " + "; ".join(faults))

    die, ports = def_ports(arguments.def_file)
    signal_ports = {name for name, port in ports.items() if port["use"] not in ("POWER", "GROUND")}

    # ------------------------------------------------------------------
    # abstract
    # ------------------------------------------------------------------

    macro = lef_macro(os.path.join(views, f"{top}.lef"), top)
    if macro is None:
        sys.exit(f"VIEWS FAIL {top}.lef has no macro {top}")
    size, pins, obstructions = macro
    if abs(size[0] - (die[2] - die[0])) > 0.001 or abs(size[1] - (die[3] - die[1])) > 0.001:
        faults.append(f"LEF size {size[0]} x {size[1]} differs from the die")
    for name in sorted(signal_ports):
        pin = pins.get(name)
        if pin is None or not pin["shapes"]:
            faults.append(f"LEF lacks pin {name}")
            continue
        layer, rect = pin["shapes"][0]
        edge = edge_of(rect, size)
        if edge is None:
            faults.append(f"pin {name} is not on an edge")
        elif EDGE_LAYERS[edge] != layer:
            faults.append(f"pin {name} on the {edge} edge is on {layer}, not {EDGE_LAYERS[edge]}")
    for name in sorted(set(pins) - signal_ports - {"VDD", "VSS"}):
        faults.append(f"LEF pin {name} is no port of the layout")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"LEF lacks supply pin {name} of use {use}")
        elif not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, _ in pin["shapes"]):
            faults.append(f"supply pin {name} has shapes off {SUPPLY_LAYER}")
    for line in obstructions.pop(None, []):
        faults.append(f"obstruction line '{line}' can't be read")
    missing = [layer for layer in OBSTRUCTED if not obstructions.get(layer)]
    if missing:
        faults.append(f"no obstruction on {', '.join(missing)}")
    if SUPPLY_LAYER in obstructions:
        faults.append(f"an obstruction on {SUPPLY_LAYER} covers the supply pins")

    # ------------------------------------------------------------------
    # obstructions and pin access
    # ------------------------------------------------------------------

    # Each signal pin needs its cut-out from the edge, and the rest of the
    # outline must stay obstructed on M1 to M8.
    outline = [0.0, 0.0, size[0], size[1]]
    clearances = {}
    for layer in sorted(set(EDGE_LAYERS.values())):
        clearances[layer] = wide_spacing(arguments.tech_lef, layer)
        if clearances[layer] is None:
            faults.append(f"the technology LEF gives no spacing for {layer}")
    regions = {layer: [] for layer in OBSTRUCTED}
    for name in sorted(signal_ports & set(pins)):
        if not pins[name]["shapes"]:
            continue
        layer, rect = pins[name]["shapes"][0]
        edge = edge_of(rect, size)
        if edge is None or clearances.get(layer) is None:
            continue
        region = nm(access_region(rect, edge, size, clearances[layer]))
        regions[layer].append(region)
        covering = [obstruction for obstruction in obstructions.get(layer, []) if overlap(nm(obstruction), region)]
        if covering:
            faults.append(f"{layer} obstruction {' '.join(f'{value:g}' for value in covering[0])} "
                          f"covers the access of pin {name} from the {edge} edge")
    for layer in OBSTRUCTED:
        rects = obstructions.get(layer, [])
        outside = [rect for rect in rects if rect[0] < -0.0005 or rect[1] < -0.0005
                   or rect[2] > size[0] + 0.0005 or rect[3] > size[1] + 0.0005]
        if outside:
            faults.append(f"{layer} obstruction {' '.join(f'{value:g}' for value in outside[0])} leaves the outline")
        if not rects:
            continue
        covered = union_area([nm(rect) for rect in rects])
        opened = union_area(regions[layer])
        if covered + opened != union_area([nm(outline)]):
            faults.append(f"{layer} obstructions and cut-outs cover {(covered + opened) / 1e6:.6f} um2 "
                          f"of the outline's {union_area([nm(outline)]) / 1e6:.6f} um2")

    # ------------------------------------------------------------------
    # timing models and parasitics
    # ------------------------------------------------------------------

    for library in libraries:
        text = open(os.path.join(views, f"{library}.lib")).read()
        if not re.search(rf"library\s*\(\s*\"?{library}\"?\s*\)", text):
            faults.append(f"{library}.lib is not library {library}")
        if not re.search(rf"cell\s*\(\s*\"?{top}\"?\s*\)", text):
            faults.append(f"{library}.lib has no cell {top}")
        if "Arcs widened to the block sign-off timing" not in text:
            faults.append(f"{library}.lib is not widened to the sign-off timing")
        model_pins = set(re.findall(r"\bpin\s*\(\s*\"?([^)\"\s]+)\"?\s*\)", text))
        buses = set(re.findall(r"\bbus\s*\(\s*\"?([^)\"\s]+)\"?\s*\)", text))
        for name in sorted(signal_ports):
            base = re.sub(r"\[\d+\]$", "", name)
            if name not in model_pins and base not in buses:
                faults.append(f"{library}.lib lacks pin {name}")
                break
    for suffix in ("ss", "ff"):
        spef = open(os.path.join(views, f"{top}_{suffix}.spef")).read(4096)
        if not re.search(rf'\*DESIGN\s+"?{top}"?', spef):
            faults.append(f"{top}_{suffix}.spef is not of design {top}")

    if faults:
        print("\n".join(f"VIEWS FAIL {fault}" for fault in faults[:30]))
        if len(faults) > 30:
            print(f"VIEWS FAIL and {len(faults) - 30} faults more")
        sys.exit(1)
    cutouts = sum(len(found) for found in regions.values())
    print(f"VIEWS PASS {len(signal_ports)} signal pins on their edges with {cutouts} cut-outs open to them, "
          f"supply pins on {SUPPLY_LAYER}, obstructions on {', '.join(sorted(obstructions))} covering the rest, "
          f"func and shift models and parasitics at ss and ff")


if __name__ == "__main__":
    main()

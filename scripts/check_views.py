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
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructed = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return size, pins, obstructed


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
    arguments = parser.parse_args()
    views, top = arguments.views, arguments.top
    faults = []

    # ------------------------------------------------------------------
    # files
    # ------------------------------------------------------------------

    expected = [f"{top}.lef", f"{top}_ss.lib", f"{top}_ff.lib", f"{top}_ss.spef", f"{top}_ff.spef",
                f"{top}.v", f"{top}_func.sdc", f"{top}_shift.sdc", f"{top}.gds"]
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
    size, pins, obstructed = macro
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
    missing = [layer for layer in OBSTRUCTED if layer not in obstructed]
    if missing:
        faults.append(f"no obstruction on {', '.join(missing)}")
    if SUPPLY_LAYER in obstructed:
        faults.append(f"an obstruction on {SUPPLY_LAYER} covers the supply pins")

    # ------------------------------------------------------------------
    # timing models and parasitics
    # ------------------------------------------------------------------

    for suffix in ("ss", "ff"):
        text = open(os.path.join(views, f"{top}_{suffix}.lib")).read()
        if not re.search(rf"library\s*\(\s*\"?{top}_{suffix}\"?\s*\)", text):
            faults.append(f"{top}_{suffix}.lib is not library {top}_{suffix}")
        if not re.search(rf"cell\s*\(\s*\"?{top}\"?\s*\)", text):
            faults.append(f"{top}_{suffix}.lib has no cell {top}")
        model_pins = set(re.findall(r"\bpin\s*\(\s*\"?([^)\"\s]+)\"?\s*\)", text))
        buses = set(re.findall(r"\bbus\s*\(\s*\"?([^)\"\s]+)\"?\s*\)", text))
        for name in sorted(signal_ports):
            base = re.sub(r"\[\d+\]$", "", name)
            if name not in model_pins and base not in buses:
                faults.append(f"{top}_{suffix}.lib lacks pin {name}")
                break
        spef = open(os.path.join(views, f"{top}_{suffix}.spef")).read(4096)
        if not re.search(rf'\*DESIGN\s+"?{top}"?', spef):
            faults.append(f"{top}_{suffix}.spef is not of design {top}")

    if faults:
        print("\n".join(f"VIEWS FAIL {fault}" for fault in faults[:30]))
        sys.exit(1)
    print(f"VIEWS PASS {len(signal_ports)} signal pins on their edges, supply pins on {SUPPLY_LAYER}, "
          f"obstructions on {', '.join(sorted(obstructed))}, models and parasitics at ss and ff")


if __name__ == "__main__":
    main()

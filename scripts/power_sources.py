#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_sources.py : M9 strap feed points for the sign-off drop
# ------------------------------------------------------------------

import argparse
import re
import sys

INSET_UM = 0.25


def straps(def_text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", def_text, re.S | re.M)
    if not units or not section:
        sys.exit("power sources: no units or special nets in the DEF")
    dbu = int(units.group(1))

    found = {"VDD": [], "VSS": []}
    for net in re.finditer(r"^\s*- (\S+)(.*?);", section.group(0), re.S | re.M):
        name, body = net.groups()
        if name not in found:
            continue
        for shape in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", body):
            x1, y1, x2, y2 = shape.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                sys.exit(f"power sources: {name} has an M9 stripe that is not vertical")
            found[name].append((int(x1) / dbu, min(int(y1), int(y2)) / dbu, max(int(y1), int(y2)) / dbu))
    for name, shapes in found.items():
        if len(shapes) < 2:
            sys.exit(f"power sources: {len(shapes)} M9 straps on {name}, expected the grid's")
    return found


def block(found, source):
    lines = [f"# Feed points at both ends of every M9 strap, written by",
             f"# scripts/power_sources.py from {source}"]
    for name in ("VDD", "VSS"):
        points = []
        for x, low, high in sorted(found[name]):
            points.append(f'["M9", {x:7.2f}, {low + INSET_UM:7.2f}], ["M9", {x:7.2f}, {high - INSET_UM:7.2f}]')
        lines.append(f"sources.{name} = [")
        lines.extend(f"    {pair}," for pair in points)
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        found = straps(handle.read())
    with open(arguments.config) as handle:
        config = handle.read()

    pattern = re.compile(r"(?:^# Feed points.*\n^# scripts/power_sources.py.*\n)?^sources\.VDD = \[.*?^\]\n^sources\.VSS = \[.*?^\]\n",
                         re.S | re.M)
    if len(pattern.findall(config)) != 1:
        sys.exit(f"power sources: {arguments.config} has no single sources.VDD and sources.VSS block")
    config = pattern.sub(lambda match: block(found, arguments.def_file), config)

    with open(arguments.config, "w") as handle:
        handle.write(config)
    print(f"power sources: {len(found['VDD'])} VDD and {len(found['VSS'])} VSS straps, "
          f"{2 * (len(found['VDD']) + len(found['VSS']))} feed points")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_spares.py : spare cells used and left, by unit and kind
# ------------------------------------------------------------------

import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="routed netlist")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# A spare is in use once its output drives a net; tie cells are counted
# apart, since they serve the group and not a change.
OUTPUTS = ("Y", "QN", "H", "L")
used = defaultdict(int)
left = defaultdict(int)
units = []
kinds = []
for match in re.finditer(r"^\s*(\S+)\s+\\?(spare_(\w+?)_g\d+_([a-z0-9]+)_\d+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, unit, kind, pins = match.groups()
    if kind in ("tielo", "tiehi"):
        continue
    driven = any(re.search(rf"\.{pin}\(\s*[^\s)]", pins) for pin in OUTPUTS)
    (used if driven else left)[(unit, kind)] += 1
    if unit not in units:
        units.append(unit)
    if kind not in kinds:
        kinds.append(kind)

if not units:
    raise SystemExit(f"spares: no spare cell in {args.netlist}")

width = max(len(unit) for unit in units) + 2
print("Unit".ljust(width) + "".join(kind.rjust(7) for kind in kinds) + "   Left   Used")
for unit in units:
    row = [left[(unit, kind)] for kind in kinds]
    print(unit.ljust(width) + "".join(str(value).rjust(7) for value in row)
          + str(sum(row)).rjust(7) + str(sum(used[(unit, kind)] for kind in kinds)).rjust(7))
totals = [sum(left[(unit, kind)] for unit in units) for kind in kinds]
print("Total".ljust(width) + "".join(str(value).rjust(7) for value in totals)
      + str(sum(totals)).rjust(7) + str(sum(used.values())).rjust(7))
for (unit, kind), count in sorted(item for item in used.items() if item[1]):
    print(f"used: {count} {kind} of {unit}")

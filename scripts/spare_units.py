#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_units.py : spare cells of a layout by unit
# ------------------------------------------------------------------
"""Count the spare cells of a DEF by unit and group.

Spare cells are named spare_UNIT_gN_KIND_M by the flow's spare cell
step. The script prints, for each unit, its groups, cells and
flip-flops, and the total, and fails on a DEF without spare cells or
with a spare cell whose name it cannot read.

Usage: spare_units.py DEF
"""

import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"spare_units: FAIL, no COMPONENTS section in {sys.argv[1]}")
    cells = defaultdict(int)
    flops = defaultdict(int)
    groups = defaultdict(set)
    for match in re.finditer(r"^\s*- (spare_\S+) (\S+)", text[start:end], re.M):
        name, master = match.groups()
        parts = re.match(r"spare_(.+?)_g(\d+)_(.+)$", name)
        if not parts:
            sys.exit(f"spare_units: FAIL, cannot read the spare cell name {name}")
        unit = parts.group(1)
        cells[unit] += 1
        groups[unit].add(int(parts.group(2)))
        if master.startswith(("SDF", "DFF")):
            flops[unit] += 1
    if not cells:
        sys.exit(f"spare_units: FAIL, no spare cells in {sys.argv[1]}")
    print(f"spare cells of {sys.argv[1]} by unit")
    print(f"{'unit':10} {'groups':>6} {'cells':>6} {'flops':>6}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        print(f"{unit:10} {len(groups[unit]):>6} {cells[unit]:>6} {flops[unit]:>6}")
    print(f"{'all':10} {sum(len(g) for g in groups.values()):>6} {sum(cells.values()):>6} {sum(flops.values()):>6}")
    print("SPARE UNITS DONE")


if __name__ == "__main__":
    main()

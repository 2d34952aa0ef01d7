#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_compare.py : two power records by clock branch and group
# ------------------------------------------------------------------
"""Sets the tables by clock branch and cell group of two power records
(power.txt of power_groups.tcl) side by side, window by window."""

import argparse
import re
import sys

TITLE = "Power of the {} window by clock branch and cell group (mW)"
ROW = re.compile(r"(\S.*?)\s{2,}(-|\d+)\s+(-|[\d.]+)\s+(-|[\d.]+)\s+(-|[\d.]+)\s+([\d.]+)\s+([\d.]+)%$")


def fail(message):
    print(f"POWER COMPARE FAIL {message}")
    sys.exit(1)


def read_table(path, window):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    title = TITLE.format(window)
    if title not in lines:
        fail(f"{path} has no table '{title}'")
    rows = {}
    rules = 0
    for line in lines[lines.index(title) + 1:]:
        if line.startswith("---"):
            rules += 1
            if rules == 3:
                break
            continue
        if rules < 2:
            continue
        match = ROW.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line!r}")
        rows[match.group(1)] = float(match.group(6))
    if rules < 3 or not rows:
        fail(f"the {window} table of {path} is cut short")
    for name in ("sum of the groups", "standard cells, as the power-ratio check"):
        if name not in rows:
            fail(f"the {window} table of {path} has no row '{name}'")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="power.txt of the reference, such as the routed record")
    parser.add_argument("stage", help="power.txt of the build to set against it")
    parser.add_argument("--labels", default="routed,stage", help="column labels, two separated by a comma")
    args = parser.parse_args()
    labels = args.labels.split(",")
    if len(labels) != 2:
        fail(f"--labels {args.labels!r} does not give two labels")

    tables = {}
    for window in ("idle", "load"):
        reference = read_table(args.reference, window)
        stage = read_table(args.stage, window)
        if list(reference) != list(stage):
            fail(f"the {window} tables have different groups: {sorted(set(reference) ^ set(stage))}")
        tables[window] = reference, stage

    for window, (reference, stage) in tables.items():
        width = max(len(name) for name in reference)
        print(f"\n{window} window (mW)")
        header = f"{'Group':{width}}  {labels[0]:>9}  {labels[1]:>9}  {'Change':>9}  {'Change %':>8}"
        print(header)
        print("-" * len(header))
        for name, before in reference.items():
            after = stage[name]
            percent = f"{100.0 * (after - before) / before:+.1f}" if before > 0 else "-"
            print(f"{name:{width}}  {before:9.4f}  {after:9.4f}  {after - before:+9.4f}  {percent:>8}")
        print("-" * len(header))
    print("POWER COMPARE DONE")


if __name__ == "__main__":
    main()

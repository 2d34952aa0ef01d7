#!/usr/bin/env python3
# ------------------------------------------------------------------
# energy_by_unit.py : standard-cell energy per block, by unit
# ------------------------------------------------------------------
"""Energy of the standard cells per 32x32 block and per 4:2:0 group, by
unit, for one or more builds measured by the power record.

Each build is given as LABEL=RECORD_DIR,WINDOW_FILE,GROUP_CYCLES where
RECORD_DIR holds power.txt of 'make record' (the load window's table by
unit and sub-unit), WINDOW_FILE is the power-ratio check's
load_window.txt ('+test=workload from ... , START to END ns') and
GROUP_CYCLES is the bench's cycles per 4:2:0 group.

The bench's load window runs from the end of block 5 to the end of
block 35 of the workload test, 30 blocks of 32x32, so the energy per
block is the window's power times its length over 30. The energy per
4:2:0 group is the same power times the group's cycles and the clock
period: the power of a 4:2:0 stream was not measured, so this figure
takes the 32x32 workload's power for it.

The rows of the table are summed into units; the sum must equal the
standard-cell total of the record within 0.1%, or the script fails.

Usage: energy_by_unit.py --period-ns P LABEL=DIR,WINDOW,GROUP_CYCLES ...
"""

import argparse
import re
import sys

BLOCKS_IN_WINDOW = 30

# unit, row pattern; the first that matches takes the row
UNITS = [
    ("lanes",                  r"u_decision\.g_lane\["),
    ("context tracker",        r"u_decision\.u_context"),
    ("decision, other",        r"u_decision(\.|$)"),
    ("region search",          r"u_search(\.|$)"),
    ("buffer control",         r"u_buffer_ctrl(\.|$)"),
    ("readout",                r"u_readout(\.|$)"),
    ("packet decoder",         r"u_decoder(\.|$)"),
    ("configuration store",    r"u_config(\.|$)"),
    ("RAM wrappers",           r"u_(level|cost)_ram\d"),
    ("clock tree",             r"top: clock tree$"),
    ("repair, hold and ports", r"top: (timing repair|hold buffers|port buffers)$"),
    ("root gates, reset, top", r"(u_gate_|u_reset_sync|top: )"),
]


def fail(message):
    sys.exit(f"energy_by_unit: FAIL, {message}")


def read_units(power_txt):
    text = open(power_txt).read()
    start = text.find("Power of the load window by unit and sub-unit")
    if start < 0:
        fail(f"{power_txt} has no load window table by unit and sub-unit")
    total = re.search(r"standard cells, sum of the groups\s+-\s+-\s+-\s+([\d.]+)",
                      text[text.find("Power of the load window by cell group"):])
    if not total:
        fail(f"{power_txt} has no standard-cell sum of the load window")
    lines = text[start:].splitlines()
    sums = {name: 0.0 for name, _ in UNITS}
    rows = 0
    dashes = 0
    for line in lines[1:]:
        if line.startswith("---"):
            dashes += 1
            if dashes == 3:
                break
            continue
        if dashes < 2 or not line.strip() or line.startswith("Unit"):
            continue
        match = re.match(r"(.+?)\s{2,}(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)%$", line)
        if not match:
            fail(f"unparsed line in {power_txt}: {line!r}")
        name = match.group(1).strip()
        for unit, pattern in UNITS:
            if re.match(pattern, name):
                sums[unit] += float(match.group(8))
                break
        else:
            fail(f"row {name!r} of {power_txt} belongs to no unit")
        rows += 1
    if dashes < 3 or rows == 0:
        fail(f"the table of {power_txt} is cut short")
    total = float(total.group(1))
    if abs(sum(sums.values()) - total) > 0.001 * total:
        fail(f"units of {power_txt} sum to {sum(sums.values()):.4f} mW, the record to {total:.4f} mW")
    return sums, total


def read_window(window_txt):
    match = re.search(r"(\d+) to (\d+) ns", open(window_txt).read())
    if not match:
        fail(f"no window in {window_txt}")
    return int(match.group(2)) - int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("builds", nargs="+")
    args = parser.parse_args()

    builds = []
    for build in args.builds:
        label, _, rest = build.partition("=")
        parts = rest.split(",")
        if len(parts) != 3:
            fail(f"build {build!r} is not LABEL=DIR,WINDOW,GROUP_CYCLES")
        record, window, group = parts
        sums, total = read_units(f"{record}/power.txt")
        window_ns = read_window(window)
        builds.append((label, sums, total, window_ns, int(group)))

    print(f"Standard-cell power of the load window and energy per 32x32 block, by unit "
          f"(clock period {args.period_ns} ns)")
    header = f"{'unit':24}" + "".join(f" {label + ' mW':>12} {label + ' nJ':>11}" for label, *_ in builds)
    print(header)
    print("-" * len(header))
    for unit, _ in UNITS:
        line = f"{unit:24}"
        for label, sums, total, window_ns, group in builds:
            energy = sums[unit] * window_ns / BLOCKS_IN_WINDOW / 1000.0
            line += f" {sums[unit]:12.4f} {energy:11.4f}"
        print(line)
    print("-" * len(header))
    line = f"{'standard cells':24}"
    for label, sums, total, window_ns, group in builds:
        line += f" {total:12.4f} {total * window_ns / BLOCKS_IN_WINDOW / 1000.0:11.4f}"
    print(line)
    print()
    for label, sums, total, window_ns, group in builds:
        cycles = window_ns / BLOCKS_IN_WINDOW / args.period_ns
        block = total * window_ns / BLOCKS_IN_WINDOW / 1000.0
        group_energy = total * group * args.period_ns / 1000.0
        print(f"{label}: {total:.4f} mW over {window_ns} ns ({BLOCKS_IN_WINDOW} blocks, {cycles:.1f} cycles a block): "
              f"{block:.3f} nJ a 32x32 block, {group_energy:.3f} nJ a 4:2:0 group of {group} cycles "
              f"(at the workload's power)")
    print("ENERGY BY UNIT DONE")


if __name__ == "__main__":
    main()

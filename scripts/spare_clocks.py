#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_clocks.py : clock source of every spare flip-flop
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="routed netlist")
parser.add_argument("--gate", action="append", default=[], metavar="UNIT=GATE",
                    help="root gate expected for a unit's spare flip-flops; units not given expect clk")
args = parser.parse_args()

expected = {}
for entry in args.gate:
    unit, _, gate = entry.partition("=")
    expected[unit] = gate

with open(args.netlist) as handle:
    text = handle.read()

# instances, their pins and the driver of each net
CLOCK_OUTPUTS = {"Y", "GCLK"}
drivers = {}
flops = []
for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict((pin, net.strip().lstrip("\\").strip()) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    for pin in CLOCK_OUTPUTS & pins.keys():
        drivers[pins[pin]] = (master, name, pins)
    if re.match(r"spare_\w+_g\d+_flop_\d+$", name):
        flops.append((name, pins.get("CLK", "")))

if not flops:
    sys.exit("spare clocks: FAIL, no spare flip-flops in the netlist")


def source(net):
    """Root gate or port at the top of a clock net, and the buffers on the way."""
    buffers = 0
    while net in drivers:
        master, name, pins = drivers[net]
        if master.startswith("ICG"):
            return name.rsplit(".", 1)[0], buffers
        if not (master.startswith("BUF") or master.startswith("INV")) or "A" not in pins:
            return f"{name} ({master})", buffers
        buffers += 1
        net = pins["A"]
    return net, buffers


faults = []
by_unit = defaultdict(lambda: defaultdict(list))
for name, net in flops:
    unit = re.match(r"spare_(\w+?)_g\d+_", name).group(1)
    root, buffers = source(net)
    by_unit[unit][root].append(buffers)
    want = expected.get(unit, "clk")
    if root != want:
        faults.append(f"{name} clocked from {root}, expected {want}")

print(f"{'unit':10s} {'flops':>5s}  {'clock source':18s} {'buffers':>9s}")
for unit, roots in by_unit.items():
    for root, depths in roots.items():
        print(f"{unit:10s} {len(depths):5d}  {root:18s} {min(depths):4d} to {max(depths)}")
for fault in faults[:10]:
    print(f"fault: {fault}")
if faults:
    print(f"SPARE CLOCKS FAIL, {len(faults)} of {len(flops)} spare flip-flops on another clock")
    sys.exit(1)
print(f"SPARE CLOCKS PASS, {len(flops)} spare flip-flops on their units' clocks")

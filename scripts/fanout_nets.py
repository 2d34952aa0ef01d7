#!/usr/bin/env python3
# ------------------------------------------------------------------
# fanout_nets.py : nets above a fanout limit in a netlist
# ------------------------------------------------------------------
"""Usage: fanout_nets.py NETLIST LIMIT LEF...

Counts the sink pins of every net of a flat gate-level netlist, with
pin directions from the LEF files, and lists the nets above LIMIT by
the unit of their driver."""

import collections
import re
import sys


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                    directions[(macro, pin.split("[")[0])] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, limit, lefs = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
    directions = pin_directions(lefs)
    text = open(netlist).read()
    module = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S).group(0)
    ports = dict(re.findall(r"\b(input|output)\b[^;]*?(\\?\S+)\s*;", module))

    sinks = collections.defaultdict(int)
    sink_units = collections.defaultdict(collections.Counter)
    drivers = {}
    clock = set()
    unknown = set()
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", module, re.S):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            direction = directions.get((cell, pin))
            if direction is None:
                unknown.add(cell)
                continue
            for net in nets.strip().strip("{}").split(","):
                net = net.strip()
                if not net or net.startswith(("1'b", "0'b")):
                    continue
                if direction == "OUTPUT":
                    drivers[net] = name.lstrip("\\")
                else:
                    sinks[net] += 1
                    sink_units[net][name.lstrip("\\").split(".")[0]] += 1
                    if pin == "CLK" or pin == "clk":
                        clock.add(net)
    if unknown:
        sys.exit("fanout_nets: no LEF pins for " + ", ".join(sorted(unknown)[:5]))

    over = sorted(((count, net) for net, count in sinks.items() if count > limit), reverse=True)
    groups = collections.Counter()
    for count, net in over:
        unit = sink_units[net].most_common(1)[0][0]
        if not unit.startswith("u_"):
            unit = "top level"
        groups[("clock" if net in clock else "data", unit)] += 1

    print(f"nets {len(sinks)} above {limit} sinks: {len(over)}")
    for (kind, unit), count in sorted(groups.items()):
        print(f"  {kind:5s} {unit:30s} {count}")
    for count, net in over[:10]:
        print(f"  largest {count} sinks: {net} from {drivers.get(net, 'a port')}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_plan.py : connections of a mapped patch for the layout
# ------------------------------------------------------------------

import argparse
import json
import re
import sys

from eco_netlist import Netlist

parser = argparse.ArgumentParser()
parser.add_argument("patch", help="patch.json of eco_find_patch.py")
parser.add_argument("mapped", help="the patch mapped onto spare masters")
parser.add_argument("plan", help="plan to write")
parser.add_argument("--prefix", required=True, help="name prefix of the nets that the patch adds")
args = parser.parse_args()

with open(args.patch) as handle:
    patch = json.load(handle)
mapped = Netlist(args.mapped, "eco_patch")

ports = {item["port"]: item["net"] for item in patch["inputs"]}
outputs = {item["port"]: item for item in patch["registers"]}

# An output port of the mapped patch may be driven through an assign, or
# be equal to an input, which would need no cell at all.
sources = {}
for name, source in mapped.assigns.items():
    sources[name] = source


def reference(net):
    net = sources.get(net, net)
    if net in ("1'b0", "1'b1"):
        return "tie:" + ("low" if net == "1'b0" else "high")
    if net in ports:
        return "old:" + ports[net]
    return "new:" + args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")


lines = []
for index, inst in enumerate(sorted(mapped.instances.values(), key=lambda item: item.name)):
    connections = " ".join(f"{pin}={reference(net)}" for pin, net in sorted(inst.pins.items()))
    lines.append(f"cell\tpatch_{index}\t{inst.master}\t{connections}")
for port, item in sorted(outputs.items()):
    source = reference(port)
    if source.startswith("tie:") or source.startswith("old:"):
        sys.exit(f"plan: {port} is {source}, which a cell of the patch does not drive")
    lines.append(f"rewire\t{item['name']}\t{item['pin']}\t{source}")

with open(args.plan, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"plan: {len(mapped.instances)} cells, {len(outputs)} register inputs rewired, "
      f"{len(ports)} nets of the layout read")

#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_splice.py : changed nets' wiring into the patched DEF
# ------------------------------------------------------------------

import argparse
import collections
import sys

from eco_def import Technology, join_entry, read_nets, split_entry, touch, unescape

parser = argparse.ArgumentParser()
parser.add_argument("patched", help="DEF with the new connections and the pruned wiring of kept nets")
parser.add_argument("routed", help="DEF of the routing session")
parser.add_argument("pins", help="pins kept, lost and gained by each changed net")
parser.add_argument("joins", help="parts of kept nets that the routing session joined")
parser.add_argument("out")
parser.add_argument("--lef", required=True, help="technology LEF")
args = parser.parse_args()

technology = Technology(args.lef, args.patched)
patched_lines, patched = read_nets(args.patched)
routed_lines, routed = read_nets(args.routed)
by_name = {unescape(name): name for name in patched}

new_nets = []
pins = collections.defaultdict(list)
with open(args.pins) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[1] == "new":
            new_nets.append(fields[0])
        elif fields[1] in ("kept", "gained"):
            values = fields[4].split()
            pins[fields[0]].append([(values[index], tuple(int(value) for value in values[index + 1:index + 5]))
                                    for index in range(0, len(values), 5)])
with open(args.joins) as handle:
    joined = sorted({line.split("\t")[0] for line in handle if line.strip()})


def routed_pieces(name):
    key = by_name.get(name)
    if key is None or key not in routed:
        sys.exit(f"splice: net {name} is missing from one of the DEFs")
    first, last = routed[key]
    head, pieces = split_entry(routed_lines[first:last], f"{args.routed}: {name}")
    if not pieces:
        sys.exit(f"splice: net {name} has no wiring in {args.routed}")
    return key, head, pieces


def joins_pins(name, pieces):
    """Whether the wiring joins every pin of the net."""
    shapes = [technology.piece_shapes(piece) for piece in pieces] + pins[name]
    parent = list(range(len(shapes)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(len(pieces)):
        for second in range(first + 1, len(shapes)):
            if touch(shapes[first], shapes[second]):
                parent[find(first)] = find(second)
    return len({find(len(pieces) + pin) for pin in range(len(pins[name]))}) <= 1


# New nets take the routed entry whole; joined nets keep their pruned
# wiring and gain the routed pieces after it.
replacements = {}
for name in new_nets:
    key, _, _ = routed_pieces(name)
    first, last = routed[key]
    replacements[patched[key][0]] = (patched[key][1], routed_lines[first:last])
added = 0
for name in joined:
    key, _, pieces = routed_pieces(name)
    head, kept = split_entry(patched_lines[patched[key][0]:patched[key][1]], f"{args.patched}: {name}")
    if not joins_pins(name, kept + pieces):
        sys.exit(f"splice: the wiring of {name} does not join its pins")
    replacements[patched[key][0]] = (patched[key][1], join_entry(head, kept + pieces))
    added += len(pieces)

out = []
index = 0
while index < len(patched_lines):
    if index in replacements:
        end, text = replacements[index]
        out.extend(text)
        index = end
    else:
        out.append(patched_lines[index])
        index += 1
with open(args.out, "w") as handle:
    handle.writelines(out)
print(f"splice: {len(new_nets)} new nets and {added} pieces on {len(joined)} joined nets taken from {args.routed}")

#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_splice.py : changed nets' wiring into the patched DEF
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

from eco_def import Technology, join_entry, read_nets, split_entry, touch, unescape

parser = argparse.ArgumentParser()
parser.add_argument("patched", help="DEF with the new connections and the pruned wiring of kept nets")
parser.add_argument("routed", help="DEF of the routing session")
parser.add_argument("pins", help="pins kept, lost and gained by each changed net")
parser.add_argument("joins", help="parts of kept nets that the routing session joined")
parser.add_argument("out")
parser.add_argument("--lef", required=True, help="technology LEF")
parser.add_argument("--top-layer", required=True, help="top routing layer of the change")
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


# ------------------------------------------------------------------
# redundant and mid-segment joins
# ------------------------------------------------------------------

SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*$")
POINTS = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \)")


def segment(line):
    """A piece that is one straight wire, as (prefix, layer, start, end)."""
    match = SEGMENT.match(line)
    if not match:
        return None
    prefix, layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    return prefix, layer, (x1, y1), (x2, y2)


def write_segment(prefix, layer, start, end):
    if start[1] == end[1]:
        return f"{prefix}{layer} ( {start[0]} {start[1]} ) ( {end[0]} * )\n"
    return f"{prefix}{layer} ( {start[0]} {start[1]} ) ( * {end[1]} )\n"


def along(start, end):
    """Axis and fixed coordinate of a straight wire, and its span."""
    if start[1] == end[1]:
        return 0, start[1], tuple(sorted((start[0], end[0])))
    return 1, start[0], tuple(sorted((start[1], end[1])))


def piece_points(line):
    """Layers and points at which a piece may meet other wiring."""
    found = []
    match = segment(line)
    if match:
        _, layer, start, end = match
        return [(layer, start), (layer, end)]
    match = POINTS.match(line)
    if match:
        layer, x, y = match.groups()
        point = (int(x), int(y))
        found.append((layer, point))
        via = re.search(r"\)\s+(\S+)\s*$", line)
        if via and via.group(1) in technology.vias:
            found.append((technology.other_layer(via.group(1), layer), point))
    return found


def merge(kept, pieces, top_layer):
    """Routed pieces of a joined net that its kept wiring already covers
    are dropped, and a kept wire that a routed piece meets between its
    ends is cut there, so that every join is at a node of the wiring and
    the extracted network of the net has no loop. Wires above the top
    routing layer are never cut."""
    straight = {index: segment(line) for index, line in enumerate(kept) if segment(line)}
    cuts = collections.defaultdict(set)
    routed = []
    for line in pieces:
        match = segment(line)
        if match:
            prefix, layer, start, end = match
            axis, fixed, (low, high) = along(start, end)
            for index, (_, kept_layer, kept_start, kept_end) in straight.items():
                kept_axis, kept_fixed, (kept_low, kept_high) = along(kept_start, kept_end)
                if kept_layer != layer or kept_axis != axis or kept_fixed != fixed:
                    continue
                if high <= kept_low or low >= kept_high:
                    continue
                for value in (low, high):
                    if kept_low < value < kept_high:
                        cuts[index].add(value)
                if low < kept_low:
                    high = kept_low
                elif high > kept_high:
                    low = kept_high
                else:
                    low = high
            if low == high:
                continue
            first = (low, fixed) if axis == 0 else (fixed, low)
            second = (high, fixed) if axis == 0 else (fixed, high)
            line = write_segment(prefix, layer, first, second)
        routed.append(line)
    for line in routed:
        for layer, point in piece_points(line):
            for index, (_, kept_layer, kept_start, kept_end) in straight.items():
                axis, fixed, (low, high) = along(kept_start, kept_end)
                value = point[axis]
                if kept_layer == layer and point[1 - axis] == fixed and low < value < high:
                    cuts[index].add(value)
    merged = []
    for index, line in enumerate(kept):
        if index not in cuts or technology.order.index(straight[index][1]) > technology.order.index(top_layer):
            merged.append(line)
            continue
        prefix, layer, start, end = straight[index]
        axis, fixed, (low, high) = along(start, end)
        values = [low] + sorted(cuts[index]) + [high]
        for first, second in zip(values, values[1:]):
            merged.append(write_segment("      NEW ", layer, (first, fixed) if axis == 0 else (fixed, first),
                                        (second, fixed) if axis == 0 else (fixed, second)))
    return merged, routed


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
    kept, pieces = merge(kept, pieces, args.top_layer)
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

#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_prune.py : released wiring of changed nets, less lost branches
# ------------------------------------------------------------------
"""Each net that the change keeps gets its released wiring back in the
patched DEF, piece for piece as the released DEF wrote it, less the
branches that served only pins it lost. Removal starts at the pieces on
a lost pin and spreads only through pieces whose removal leaves the
pieces they touch still joined, so that patches and stubs elsewhere
stay as they are. For each part of a net that is left, one wire, or a
kept pin where the part has none, is written for the router to join to
the other parts and to the gained pins."""

import argparse
import collections
import re
import sys

from eco_def import Technology, join_entry, read_nets, split_entry, touch, unescape

parser = argparse.ArgumentParser()
parser.add_argument("start", help="released DEF")
parser.add_argument("patched", help="DEF with the new connections and no wiring on the changed nets")
parser.add_argument("pins", help="pins kept, lost and gained by each changed net")
parser.add_argument("out", help="patched DEF with the pruned wiring")
parser.add_argument("joins", help="where new wiring joins each part of a net, a part a line")
parser.add_argument("--lef", required=True, help="technology LEF")
parser.add_argument("--top-layer", required=True, help="highest layer that the change may alter")
args = parser.parse_args()

technology = Technology(args.lef, args.start)
above_top = set(technology.order[technology.order.index(args.top_layer) + 1:])


# ------------------------------------------------------------------
# pins
# ------------------------------------------------------------------

def shapes(fields):
    values = fields.split()
    return [(values[index], tuple(int(value) for value in values[index + 1:index + 5]))
            for index in range(0, len(values), 5)]


def center(boxes):
    return (sum(box[0] + box[2] for _, box in boxes) // (2 * len(boxes)),
            sum(box[1] + box[3] for _, box in boxes) // (2 * len(boxes)))


pins = collections.defaultdict(lambda: collections.defaultdict(list))
with open(args.pins) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[1] != "new":
            name, change, instance, term, boxes = fields
            pins[name][change].append((f"{instance}\t{term}", shapes(boxes)))


# ------------------------------------------------------------------
# graph of the pieces
# ------------------------------------------------------------------

def joined_without(pieces, neighbours):
    """Whether the pieces touch one another, directly or in a chain."""
    pieces = set(pieces)
    if len(pieces) < 2:
        return True
    seen = {min(pieces)}
    stack = [min(pieces)]
    while stack:
        piece = stack.pop()
        for other in neighbours[piece] & pieces:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return seen == pieces


def components(count, edges):
    parent = list(range(count))

    def find(vertex):
        while parent[vertex] != vertex:
            parent[vertex] = parent[parent[vertex]]
            vertex = parent[vertex]
        return vertex

    for first, second in edges:
        parent[find(first)] = find(second)
    return [find(vertex) for vertex in range(count)]


# straight wires on the routing layers above that of the pins
SEGMENT = re.compile(r"\s*(\+ ROUTED|NEW) \S+ \( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \)\s*;?\s*$")
wire_layers = [layer for layer in technology.order[:technology.order.index(args.top_layer) + 1]
               if layer in technology.width][1:]


def distance(box, points):
    """Distance from a box to the nearest point."""
    return min((max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]) for x, y in points), default=0)


def prune(name, lines):
    """Pieces to remove, and where new wiring joins each part left."""
    piece_shapes = [technology.piece_shapes(line) for line in lines]
    kept = pins[name]["kept"]
    lost = pins[name]["lost"]
    gained = pins[name]["gained"]
    count = len(lines)
    edges = [(first, second) for first in range(count) for second in range(first + 1, count)
             if touch(piece_shapes[first], piece_shapes[second])]
    neighbours = collections.defaultdict(set)
    for first, second in edges:
        neighbours[first].add(second)
        neighbours[second].add(first)

    def on_pins(pin_list):
        return [(piece, count + pin) for pin, (_, boxes) in enumerate(pin_list)
                for piece in range(count) if touch(piece_shapes[piece], boxes)]

    kept_edges = on_pins(kept)
    lost_edges = [(piece, pin + len(kept)) for piece, pin in on_pins(lost)]
    lost_pieces = {piece for piece, _ in lost_edges}

    # Pins that the released wiring does not join show a shape read wrongly.
    joined = components(count + len(kept) + len(lost), edges + kept_edges + lost_edges)
    if len({joined[count + pin] for pin in range(len(kept) + len(lost))}) > 1:
        sys.exit(f"prune: the released wiring of {name} does not join its pins as read")

    # Wiring above the top layer stays, even where it served only lost
    # pins, and so do the top-layer wires under its vias, which give a
    # via's pad its minimum area.
    upper = {piece for piece in range(count) if any(layer in above_top for layer, _ in piece_shapes[piece])}
    pads = [(layer, box) for piece in upper for layer, box in piece_shapes[piece] if layer == args.top_layer]
    protected = upper | {piece for piece in range(count) if touch(piece_shapes[piece], pads)
                         and all(layer == args.top_layer for layer, _ in piece_shapes[piece])}
    if lost_pieces & upper:
        sys.exit(f"prune: {name} has wiring above {args.top_layer} on a lost pin")
    protected -= lost_pieces
    on_kept = {piece for piece, _ in kept_edges}

    # A piece goes when the pieces it touches still touch each other
    # without it; a piece on a kept pin only when it touches none.
    removed = set()

    def trim(start):
        queue = collections.deque(sorted(start))
        while queue:
            piece = queue.popleft()
            live = neighbours[piece] - removed
            if piece in removed or piece in protected or (piece in on_kept and live):
                continue
            if joined_without(live, neighbours):
                removed.add(piece)
                queue.extend(sorted(live))

    trim(lost_pieces)

    # Wiring that runs over a lost pin where its via stood keeps the pin's
    # new net from reaching it, so it goes too, with the stubs that this
    # leaves, and the parts of the net left are joined again by the router.
    access = [shape for piece in lost_pieces for shape in piece_shapes[piece]]
    cleared = {piece for piece in range(count) if piece not in removed and piece not in protected
               and touch(piece_shapes[piece], access)} | (lost_pieces - removed)
    removed |= cleared
    trim({other for piece in cleared for other in neighbours[piece]})

    # Wiring left without a kept pin goes.
    left = [piece for piece in range(count) if piece not in removed]
    left_edges = [(first, second) for first, second in edges if first not in removed and second not in removed]
    left_edges += [edge for edge in kept_edges if edge[0] not in removed]
    joined = components(count + len(kept), left_edges)
    parts = {joined[count + pin] for pin in range(len(kept))}
    loose = {piece for piece in left if joined[piece] not in parts}
    if loose & upper:
        sys.exit(f"prune: {name} keeps wiring above {args.top_layer} that no kept pin reaches")
    removed |= loose

    # Each part is joined by the router at one of its wires on a routing
    # layer, nearest the gained pins or the cleared wiring, which stands
    # in for a pin there. Kept pins would do too, but their own frozen
    # vias and those of neighbours often leave them no way in.
    joins = []
    if gained or len(parts) > 1:
        targets = [center(boxes) for _, boxes in gained]
        targets += [center(piece_shapes[piece]) for piece in cleared]
        for part in sorted(parts):
            wires = [piece for piece in left if piece not in loose and joined[piece] == part
                     and SEGMENT.match(lines[piece]) and piece_shapes[piece][0][0] in wire_layers]
            if wires:
                best = min(wires, key=lambda piece: distance(piece_shapes[piece][0][1], targets))
                layer, box = piece_shapes[best][0]
                joins.append(f"wire\t{layer} {' '.join(map(str, box))}")
            else:
                pins_in_part = [pin for pin in range(len(kept)) if joined[count + pin] == part]
                best = min(pins_in_part, key=lambda pin: min(distance(box, targets) for _, box in kept[pin][1]))
                joins.append(f"pin\t{kept[best][0]}")
    return removed, joins


# ------------------------------------------------------------------
# patched DEF
# ------------------------------------------------------------------

start_lines, start = read_nets(args.start)
patched_lines, patched = read_nets(args.patched)
by_name = {unescape(name): name for name in patched}
start_names = {unescape(name): name for name in start}

replacements = {}
layers = collections.Counter()
join_lines = []
for name in sorted(pins):
    key = by_name.get(name)
    if key is None or name not in start_names:
        sys.exit(f"prune: net {name} is missing from one of the DEFs")
    first, last = start[start_names[name]]
    _, lines = split_entry(start_lines[first:last], f"{args.start}: {name}")
    head, wiring = split_entry(patched_lines[patched[key][0]:patched[key][1]], f"{args.patched}: {name}")
    if wiring:
        sys.exit(f"prune: {name} has wiring in {args.patched} already")
    removed, joins = prune(name, lines)
    for piece in removed:
        layers.update({layer for layer, _ in technology.piece_shapes(lines[piece])})
    kept_lines = [line for index, line in enumerate(lines) if index not in removed]
    replacements[patched[key][0]] = (patched[key][1], join_entry(head, kept_lines))
    join_lines += [f"{name}\t{pin}\n" for pin in joins]
    print(f"prune: {name:28s} {len(kept_lines):4d} of {len(lines):4d} pieces kept, "
          f"{len(pins[name]['lost'])} pins lost, {len(pins[name]['gained'])} gained, {len(joins)} parts to join")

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
with open(args.joins, "w") as handle:
    handle.writelines(join_lines)
print(f"prune: released wiring of {len(replacements)} nets restored, pieces removed on "
      f"{', '.join(sorted(layers, key=technology.order.index)) or 'no layer'}")

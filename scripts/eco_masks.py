#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_masks.py : wiring pieces removed and added, by layer
# ------------------------------------------------------------------

import argparse
import collections
import sys

from eco_def import Technology, read_nets, split_entry, unescape

parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF before the change")
parser.add_argument("final", help="DEF after the change")
parser.add_argument("--lef", required=True, help="technology LEF")
args = parser.parse_args()

technology = Technology(args.lef, args.final)


def pieces(path):
    lines, entries = read_nets(path)
    found = {}
    for name, (first, last) in entries.items():
        _, wiring = split_entry(lines[first:last], f"{path}: {name}")
        found[unescape(name)] = collections.Counter(
            line.strip().replace("+ ROUTED ", "NEW ", 1).rstrip(";").strip() for line in wiring)
    return found


start = pieces(args.start)
final = pieces(args.final)
removed = collections.Counter()
added = collections.Counter()
nets = set()
for name in set(start) | set(final):
    before = start.get(name, collections.Counter())
    after = final.get(name, collections.Counter())
    if before == after:
        continue
    nets.add(name)
    for line, count in (before - after).items():
        for layer in {layer for layer, _ in technology.piece_shapes("NEW " + line[4:])}:
            removed[layer] += count
    for line, count in (after - before).items():
        for layer in {layer for layer, _ in technology.piece_shapes("NEW " + line[4:])}:
            added[layer] += count

layers = [layer for layer in technology.order if removed[layer] or added[layer]]
print(f"masks: {len(nets)} nets with changed wiring")
for name in sorted(nets):
    print(f"net: {name}")
print(f"{'Layer':8s}{'Removed':>9s}{'Added':>8s}")
for layer in layers:
    print(f"{layer:8s}{removed[layer]:9d}{added[layer]:8d}")
print("masks: changed " + " ".join(layers) if layers else "masks: no wiring changed")
if not layers:
    sys.exit(1)

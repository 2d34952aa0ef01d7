#!/usr/bin/env python3
# ------------------------------------------------------------------
# extraction_gap.py : port slack of two extractions, arc by arc
# ------------------------------------------------------------------

import argparse
import os
import sys

KINDS = ("setup", "hold", "bound", "latest", "earliest")


def fail(message):
    print(f"EXTRACTION GAP FAIL {message}")
    sys.exit(1)


def read_arcs(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    arcs = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("figure", "port", "constant"):
            continue
        if fields[0] != "arc" or len(fields) != 5 or fields[2] not in KINDS:
            fail(f"{path}:{number} can't be read: {line.strip()}")
        try:
            arcs[(fields[1], fields[2])] = float(fields[3])
        except ValueError:
            fail(f"{path}:{number} has no slack: {line.strip()}")
    if not arcs:
        fail(f"{path} holds no arc")
    return arcs


parser = argparse.ArgumentParser()
parser.add_argument("views", help="folder of the block timing on the views' extraction")
parser.add_argument("signoff", help="folder of the block timing on the sign-off extraction")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
arguments = parser.parse_args()

# The gap of an arc is its slack on the views' extraction less that on
# the sign-off extraction, so a positive gap is slack the models must
# give up to hold on the sign-off extraction.
worst = {}
rows = []
for mode in arguments.modes:
    for corner in ("ss", "ff"):
        name = f"block_{mode}_{corner}.tsv"
        views = read_arcs(os.path.join(arguments.views, name))
        signoff = read_arcs(os.path.join(arguments.signoff, name))
        if set(views) != set(signoff):
            fail(f"{name}: the two timings have different arcs")
        for key in sorted(views):
            gap = views[key] - signoff[key]
            kind = key[1]
            if kind not in worst or gap > worst[kind][0]:
                worst[kind] = (gap, key[0], mode, corner.upper())
        rows.append((mode, corner.upper(), len(views)))

for mode, corner, count in rows:
    print(f"{mode} {corner}: {count} arcs on both extractions")
print("Largest gap of each arc kind, views' extraction less sign-off extraction (ps):")
for kind in KINDS:
    if kind in worst:
        gap, port, mode, corner = worst[kind]
        print(f"  {kind:9s} {gap:+7.2f}  {port} ({mode} {corner})")
        print(f"METRIC extraction_gap_{kind}_ps {gap:.2f}")
print("EXTRACTION GAP DONE")

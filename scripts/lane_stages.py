#!/usr/bin/env python3
# ------------------------------------------------------------------
# lane_stages.py : where each lane's pipeline stages stand in a layout
# ------------------------------------------------------------------
"""Print, for each lane of a placed or routed DEF, where the registers of
each pipeline stage stand and how far apart the stages are.

A lane's registers are named u_decision.g_lane[N].u_lane.sK_* for stage
K. For each stage the script prints the register count, the centroid,
and the box that holds the middle 80% of the registers in x and in y.
It then prints the distance (Manhattan, um) between the centroids of
consecutive stages, and the lane's span from its first stage to its
last. The combinational cells of the lane carry no stage in their
names, so they count in the lane's box alone.

Usage: lane_stages.py DEF [--lanes N]
"""

import argparse
import re
import sys
from collections import defaultdict

NAME = re.compile(r"u_decision\.g_lane\[(\d+)\]\.u_lane\.(.*)")
STAGE = re.compile(r"s(\d+)_")


def read_placement(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"lane_stages: no UNITS in {path}")
    dbu = int(units.group(1))
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"lane_stages: no COMPONENTS section in {path}")
    placed = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.S)
    for match in placed.finditer(text, start, end):
        yield match.group(1).replace("\\", ""), int(match.group(3)) / dbu, int(match.group(4)) / dbu


def middle(values, share=0.8):
    values = sorted(values)
    low = values[int(len(values) * (1 - share) / 2)]
    high = values[min(len(values) - 1, int(len(values) * (1 + share) / 2))]
    return low, high


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lanes", type=int, default=None, help="lanes expected (fails on another count)")
    args = parser.parse_args()

    stages = defaultdict(list)
    cells = defaultdict(list)
    for name, x, y in read_placement(args.def_file):
        match = NAME.match(name)
        if not match:
            continue
        lane = int(match.group(1))
        cells[lane].append((x, y))
        stage = STAGE.match(match.group(2))
        if stage:
            stages[(lane, int(stage.group(1)))].append((x, y))

    lanes = sorted(cells)
    if not lanes:
        sys.exit("lane_stages: FAIL, no lane cells in the DEF")
    if args.lanes is not None and len(lanes) != args.lanes:
        sys.exit(f"lane_stages: FAIL, {len(lanes)} lanes found, {args.lanes} expected")

    print(f"lane stages of {args.def_file} (um of the die; box: middle 80% in x and y)")
    print(f"{'lane':>4} {'stage':>5} {'regs':>5} {'x':>7} {'y':>7}  {'box x':>13}  {'box y':>13}  {'to next':>7}")
    for lane in lanes:
        numbers = sorted(stage for (owner, stage) in stages if owner == lane)
        if not numbers:
            sys.exit(f"lane_stages: FAIL, lane {lane} has no stage registers")
        centroids = {}
        for number in numbers:
            points = stages[(lane, number)]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            centroids[number] = (sum(xs) / len(xs), sum(ys) / len(ys))
        for index, number in enumerate(numbers):
            points = stages[(lane, number)]
            x, y = centroids[number]
            x1, x2 = middle([p[0] for p in points])
            y1, y2 = middle([p[1] for p in points])
            step = ""
            if index + 1 < len(numbers):
                nx, ny = centroids[numbers[index + 1]]
                step = f"{abs(nx - x) + abs(ny - y):7.1f}"
            print(f"{lane:>4} {'s' + str(number):>5} {len(points):>5} {x:7.1f} {y:7.1f}  "
                  f"{x1:6.1f}-{x2:6.1f}  {y1:6.1f}-{y2:6.1f}  {step:>7}")
        xs = [p[0] for p in cells[lane]]
        ys = [p[1] for p in cells[lane]]
        x1, x2 = middle(xs)
        y1, y2 = middle(ys)
        path = sum(abs(centroids[b][0] - centroids[a][0]) + abs(centroids[b][1] - centroids[a][1])
                   for a, b in zip(numbers, numbers[1:]))
        print(f"lane {lane}: {len(cells[lane])} cells, box {x1:.1f}-{x2:.1f} x {y1:.1f}-{y2:.1f} um, "
              f"stage path {path:.1f} um from s{numbers[0]} to s{numbers[-1]}")
    print("LANE STAGES DONE")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_windows.py : die windows judged by layout-rule runs
# ------------------------------------------------------------------

import argparse
import contextlib
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

# Window layouts keep every shape that touches the window whole, and the
# windows reach about 0.6 um past the grid lines. A layer votes for a grid
# place only where its extent fits within this reach of it.
REACH_UM = 1.0
VOTE_MARGIN = 2.0

PHYSICAL_CELL = re.compile(r"FILLER|DECAP|TAPCELL")
ORIENT = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ESTCAP", "PATTERN",
               "ORIGINAL", "FREQUENCY", "XTALK", "FIXEDBUMP", "SHIELDNET"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class ParseError(Exception):
    pass


# ------------------------------------------------------------------
# Window layouts
# ------------------------------------------------------------------

def layer_extents(path):
    layout = db.Layout()
    try:
        layout.read(path)
        top = layout.top_cell()
    except RuntimeError as error:
        sys.exit(f"drc_windows: can't read {path}: {error}")
    if top is None:
        sys.exit(f"drc_windows: {path} has no single top cell")
    extents = []
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if not extent.empty():
            info = layout.get_info(index)
            extents.append((info.layer, info.datatype, round(extent.left, 4), round(extent.bottom, 4),
                            round(extent.right, 4), round(extent.top, 4)))
    if not extents:
        sys.exit(f"drc_windows: {path} is empty")
    return tuple(sorted(extents))


def read_runs(folders):
    runs = []
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"drc_windows: no window layouts in {folder}")
        found = {layer_extents(path) for path in paths}
        if len(found) != len(paths):
            sys.exit(f"drc_windows: {folder} holds {len(paths)} windows but only {len(found)} differ")
        runs.append((folder, found))
    return runs


# ------------------------------------------------------------------
# Window grid
# ------------------------------------------------------------------

def grid_shape(total, width, height):
    shapes = [(columns, total // columns) for columns in range(1, total + 1) if total % columns == 0]
    return min(shapes, key=lambda shape: abs(math.log((width / shape[0]) / (height / shape[1]))))


def axis_place(spans, pitch, count, what, cuts=()):
    votes = [0.0] * count
    for low, high in spans:
        if high - low > pitch + 2 * REACH_UM:
            continue
        for index in range(count):
            if low >= index * pitch - REACH_UM and high <= (index + 1) * pitch + REACH_UM:
                votes[index] += high - low + 0.001
    # A cut is far smaller than the reach, so the cuts of a window lie
    # within its reach: a place that leaves a cut outside is no place of
    # the window. Cells and wires that touch a window are kept whole, and
    # on their own may vote for the neighbouring place.
    for low, high in cuts:
        for index in range(count):
            if low < index * pitch - REACH_UM or high > (index + 1) * pitch + REACH_UM:
                votes[index] = 0.0
    ranked = sorted(range(count), key=lambda index: -votes[index])
    best, second = votes[ranked[0]], votes[ranked[1]] if count > 1 else 0.0
    if best == 0.0 or best < VOTE_MARGIN * second:
        raise ParseError(f"{what} fits no single place on the grid (votes {best:.2f} and {second:.2f})")
    return ranked[0]


# GDS layers of the kit's cuts, V1 to V9
CUT_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}


def window_place(signature, grid, what):
    columns, rows, pitch_x, pitch_y = grid
    cuts = [entry for entry in signature if entry[0] in CUT_LAYERS and entry[1] == 0]
    column = axis_place([(left, right) for _, _, left, _, right, _ in signature], pitch_x, columns,
                        f"{what} in x", [(left, right) for _, _, left, _, right, _ in cuts])
    row = axis_place([(bottom, top) for _, _, _, bottom, _, top in signature], pitch_y, rows,
                     f"{what} in y", [(bottom, top) for _, _, _, bottom, _, top in cuts])
    return row * columns + column


# ------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------

def read_lefs(paths):
    files = []
    for path in paths:
        files += sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
    masters = {}
    for path in files:
        name = pin = None
        master = {}
        for number, line in enumerate(open(path, errors="replace"), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, pin, master = words[1], None, {}
            elif name is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                master.setdefault("size", None)
                masters.setdefault(name, []).append(master)
                name = None
            elif pin is None and words[0] == "CLASS" and "class" not in master:
                master["class"] = words[1].rstrip(";")
            elif pin is None and words[0] == "SIZE":
                try:
                    master["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    sys.exit(f"drc_windows: {path}:{number}: can't read {line.strip()!r}")
    return masters


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def statements(lines):
    tokens, first = [], None
    for number, line in lines:
        words = line.split()
        if words and words[0] == "END":
            if tokens:
                raise ParseError(f"line {first}: statement not closed before line {number}")
            return
        for word in words:
            if first is None:
                first = number
            if word == ";":
                yield first, tokens
                tokens, first = [], None
            elif word.endswith(";"):
                tokens.append(word[:-1])
                yield first, tokens
                tokens, first = [], None
            else:
                tokens.append(word)
    raise ParseError("file ends inside a section")


def placement(tokens, start):
    for index in range(start, len(tokens) - 6):
        if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENT:
                raise ParseError(f"placement of {tokens[1]} can't be read")
            return int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
    raise ParseError(f"{tokens[1]} is not placed")


class Wires:
    def __init__(self, grid, scale):
        self.columns, self.rows, pitch_x, pitch_y = grid
        self.pitch_x, self.pitch_y = pitch_x * scale, pitch_y * scale
        self.scale = scale
        self.layers = {}
        self.totals = {}

    def column(self, x):
        return min(max(int(x // self.pitch_x), 0), self.columns - 1)

    def row(self, y):
        return min(max(int(y // self.pitch_y), 0), self.rows - 1)

    def add(self, layer, x1, y1, x2, y2):
        cells = self.layers.setdefault(layer, [0.0] * (self.columns * self.rows))
        self.totals[layer] = self.totals.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
        if y1 == y2:
            low, high, pitch, fixed = min(x1, x2), max(x1, x2), self.pitch_x, self.row(y1) * self.columns
            place = lambda index: fixed + index
            first, last = self.column(low), self.column(high)
        elif x1 == x2:
            low, high, pitch, fixed = min(y1, y2), max(y1, y2), self.pitch_y, self.column(x1)
            place = lambda index: index * self.columns + fixed
            first, last = self.row(low), self.row(high)
        else:
            raise ParseError(f"{layer} segment ({x1} {y1}) ({x2} {y2}) is not orthogonal")

        # Clip at window edges
        for index in range(first, last + 1):
            start = low if index == first else index * pitch
            end = high if index == last else (index + 1) * pitch
            cells[place(index)] += (end - start) / self.scale


def net_wires(tokens, wires):
    index, length = 2, len(tokens)
    while index < length and tokens[index] != "+":
        index += 1
    while index < length:
        if tokens[index] != "+" or index + 1 >= length:
            raise ParseError(f"net {tokens[1]}: unexpected {tokens[index]!r}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRING:
            index = wiring(tokens, index, wires)
        elif keyword in NET_OPTIONS:
            while index < length and tokens[index] != "+":
                index += 1
        else:
            raise ParseError(f"net {tokens[1]}: option {keyword} is not handled")


def point(tokens, index, last):
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if tokens[index] != "(" or len(values) not in (2, 3) or ("*" in values[:2] and last is None):
        raise ParseError(f"net {tokens[1]}: point {' '.join(tokens[index:close + 1])} can't be read")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return close + 1, x, y


def wiring(tokens, index, wires):
    length = len(tokens)
    while True:
        layer = tokens[index]
        index += 1
        while index < length and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if tokens[index] == "TAPER" else 2
        last, via = None, False
        while index < length and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                if via:
                    raise ParseError(f"net {tokens[1]}: wire goes on after a via on {layer}")
                index, x, y = point(tokens, index, last)
                if last is not None:
                    wires.add(layer, last[0], last[1], x, y)
                last = (x, y)
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ParseError(f"net {tokens[1]}: RECT can't be read")
                index += 7
            elif word == "VIRTUAL":
                index, x, y = point(tokens, index + 1, last)
                last = (x, y)
            elif last is not None and re.fullmatch(r"[A-Za-z_][\w\[\]$.\\]*", word):
                via = True
                index += 2 if index + 1 < length and tokens[index + 1] in ORIENT else 1
            else:
                raise ParseError(f"net {tokens[1]}: {word!r} can't be read on {layer}")
        if index >= length or tokens[index] == "+":
            return index
        index += 1


@contextlib.contextmanager
def located(line):
    try:
        yield
    except (ParseError, ValueError, IndexError) as error:
        raise ParseError(f"line {line}: {error}") from error


def component(tokens, masters, scale):
    if tokens[0] != "-" or len(tokens) < 3:
        raise ParseError("component can't be read")
    if tokens[2] not in masters or None in {master["size"] for master in masters[tokens[2]]}:
        raise ParseError(f"no LEF gives the size of {tokens[2]}")
    if len({master["size"] for master in masters[tokens[2]]}) > 1:
        raise ParseError(f"the LEFs give {tokens[2]} more than one size")
    x, y, orient = placement(tokens, 3)
    return tokens[1], tokens[2], x / scale, y / scale, orient


def read_def(path, total, masters):
    digest = hashlib.sha256()

    def lines():
        with open(path, "rb") as stream:
            for number, raw in enumerate(stream, 1):
                digest.update(raw)
                yield number, raw.decode("utf-8", "replace")

    source = lines()
    scale = die = grid = wires = None
    cells, pins, nets = [], [], {"all": 0, "clock": 0, "supply": 0}
    try:
        for number, line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if scale is None or len(points) < 4 or len(points) % 2:
                    raise ParseError(f"line {number}: DIEAREA can't be read")
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
                if die[0] != 0 or die[1] != 0:
                    raise ParseError(f"line {number}: the die does not start at the origin")
                width, height = die[2] / scale, die[3] / scale
                grid = grid_shape(total, width, height)
                grid = (grid[0], grid[1], width / grid[0], height / grid[1])
                wires = Wires(grid, scale)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and wires is None:
                raise ParseError(f"line {number}: {words[0]} comes before UNITS and DIEAREA")
            elif words[0] == "COMPONENTS":
                for first, tokens in statements(source):
                    with located(first):
                        cells.append(component(tokens, masters, scale))
            elif words[0] == "PINS":
                for first, tokens in statements(source):
                    with located(first):
                        if tokens[0] != "-" or len(tokens) < 2:
                            raise ParseError("pin can't be read")
                        x, y, _ = placement(tokens, 2)
                        pins.append((tokens[1], x / scale, y / scale))
            elif words[0] == "SPECIALNETS":
                for _ in statements(source):
                    pass
            elif words[0] == "NETS":
                for first, tokens in statements(source):
                    with located(first):
                        if tokens[0] != "-" or len(tokens) < 2:
                            raise ParseError("net can't be read")
                        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
                        if use in ("POWER", "GROUND"):
                            nets["supply"] += 1
                            continue
                        nets["all"] += 1
                        nets["clock"] += use == "CLOCK"
                        net_wires(tokens, wires)
    except (ParseError, ValueError, IndexError) as error:
        sys.exit(f"drc_windows: {path}: {error}")
    if wires is None or not cells or not wires.layers:
        sys.exit(f"drc_windows: {path} has no die, components or routed nets")
    return digest.hexdigest(), grid, wires, cells, pins, nets


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def check_layout(folder, digest):
    report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    try:
        with open(report) as stream:
            inputs = json.load(stream).get("inputs", {})
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"drc_windows: can't tell which layout {folder} judged: {error}")
    layouts = [value for key, value in inputs.items() if key.endswith(".def")]
    if not layouts:
        sys.exit(f"drc_windows: {report} names no DEF")
    if digest not in layouts:
        sys.exit(f"drc_windows: {folder} judged another layout than the DEF given")


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def unit_of(name):
    found = re.match(r"(u_\w+?)(\.|$)", name)
    return found.group(1) if found else "top level"


def cell_places(cells, masters, grid):
    columns, rows, pitch_x, pitch_y = grid
    logic, physical, macros = [], [], []
    for name, master, x, y, orient in cells:
        entry = masters[master][0]
        width, height = entry["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if entry.get("class") in ("BLOCK", "RING", "PAD", "COVER"):
            covered = {}
            for column in range(int(x // pitch_x), min(int((x + width) // pitch_x), columns - 1) + 1):
                for row in range(int(y // pitch_y), min(int((y + height) // pitch_y), rows - 1) + 1):
                    overlap_x = min(x + width, (column + 1) * pitch_x) - max(x, column * pitch_x)
                    overlap_y = min(y + height, (row + 1) * pitch_y) - max(y, row * pitch_y)
                    if overlap_x > 0 and overlap_y > 0:
                        covered[row * columns + column] = overlap_x * overlap_y
            macros.append((name, master, x, y, width * height, covered))
            continue
        column = min(int((x + width / 2) // pitch_x), columns - 1)
        row = min(int((y + height / 2) // pitch_y), rows - 1)
        (physical if PHYSICAL_CELL.search(master) else logic).append((name, row * columns + column))
    return logic, physical, macros


def bus_names(names):
    groups = {}
    for name in names:
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        groups.setdefault(base, []).append(name)
    return ", ".join(members[0] if len(members) == 1 else f"{base} ({len(members)} bits)"
                     for base, members in sorted(groups.items()))


def clusters(never, columns, rows):
    left, found = set(never), []
    while left:
        stack, group = [left.pop()], []
        while stack:
            place = stack.pop()
            group.append(place)
            row, column = divmod(place, columns)
            for next_row, next_column in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                neighbour = next_row * columns + next_column
                if 0 <= next_row < rows and 0 <= next_column < columns and neighbour in left:
                    left.remove(neighbour)
                    stack.append(neighbour)
        found.append(group)
    return found


def grid_places(union, grid):
    places = {}
    try:
        for signature in union:
            place = window_place(signature, grid, "a window")
            if place in places:
                row, column = divmod(place, grid[0])
                raise ParseError(f"two different windows fall on grid place ({column},{row})")
            places[place] = signature
    except ParseError as error:
        sys.exit(f"drc_windows: {error}; the grid of {grid[0]} x {grid[1]} windows does not fit the window layouts")
    return places


def print_wiring(runs, places, wires, nets, per_place):
    total = sum(per_place)
    judged = set(places)
    columns, rows = wires.columns, wires.rows
    print()
    print(f"grid: {columns} x {rows} windows of {wires.pitch_x / wires.scale:.3f} x "
          f"{wires.pitch_y / wires.scale:.3f} um")
    print(f"signal wiring: {nets['all']} nets of the NETS section ({nets['clock']} clock), "
          f"{total:.1f} um; SPECIALNETS left out")
    for folder, found in runs:
        inside = sum(per_place[place] for place, signature in places.items() if signature in found)
        print(f"{folder}: {percent(inside, total):.1f}% of the signal wiring")

    print()
    print(f"{'layer':<8}{'die um':>12}{'judged um':>12}{'judged':>9}{'never um':>12}{'never':>8}")
    layers = sorted(wires.layers, key=lambda name: (len(name), name))
    for layer in layers + ["all"]:
        values = per_place if layer == "all" else wires.layers[layer]
        whole = sum(values)
        inside = sum(values[place] for place in judged)
        print(f"{layer:<8}{whole:>12.1f}{inside:>12.1f}{percent(inside, whole):>8.1f}%"
              f"{whole - inside:>12.1f}{percent(whole - inside, whole):>7.1f}%")


def print_cells(logic, physical, never):
    units, unit_never = {}, {}
    for name, place in logic:
        unit = unit_of(name)
        units[unit] = units.get(unit, 0) + 1
        unit_never[unit] = unit_never.get(unit, 0) + (place in never)
    physical_never = sum(place in never for _, place in physical)
    print()
    print("Standard cells by the window of their centre, fillers, decaps and taps apart")
    print(f"{'unit':<18}{'cells':>8}{'never':>8}{'share':>8}")
    for unit in sorted(units, key=lambda unit: -units[unit]):
        print(f"{unit:<18}{units[unit]:>8}{unit_never[unit]:>8}{percent(unit_never[unit], units[unit]):>7.1f}%")
    logic_never = sum(unit_never.values())
    print(f"{'all':<18}{len(logic):>8}{logic_never:>8}{percent(logic_never, len(logic)):>7.1f}%")
    print(f"{'physical only':<18}{len(physical):>8}{physical_never:>8}{percent(physical_never, len(physical)):>7.1f}%")


def print_macros_and_pins(macros, pins, never, wires):
    print()
    print("Macros")
    print(f"{'instance':<24}{'master':<18}{'x um':>9}{'y um':>9}{'windows':>9}{'never':>7}{'area never':>12}")
    for name, master, x, y, area, covered in macros:
        out = [place for place in covered if place in never]
        print(f"{name:<24}{master:<18}{x:>9.3f}{y:>9.3f}{len(covered):>9}{len(out):>7}"
              f"{percent(sum(covered[place] for place in out), area):>11.1f}%")

    pin_places = {}
    for name, x, y in pins:
        place = wires.row(y * wires.scale) * wires.columns + wires.column(x * wires.scale)
        if place in never:
            pin_places.setdefault(place, []).append(name)
    print()
    print(f"Pins: {sum(len(names) for names in pin_places.values())} of {len(pins)} in never-judged windows")
    for place in sorted(pin_places):
        row, column = divmod(place, wires.columns)
        print(f"  ({column},{row}): {bus_names(pin_places[place])}")


def print_areas(never, per_place, logic, macros, grid, top):
    columns, rows, pitch_x, pitch_y = grid
    total = sum(per_place)
    logic_count = {}
    for _, place in logic:
        logic_count[place] = logic_count.get(place, 0) + 1
    macro_at = {place: name for name, _, _, _, _, covered in macros for place in covered}

    def corners(first, last):
        return (f"{first[0] * pitch_x:.1f},{first[1] * pitch_y:.1f}",
                f"{(last[0] + 1) * pitch_x:.1f},{(last[1] + 1) * pitch_y:.1f}")

    print()
    print("Never-judged windows with the most signal wire")
    print(f"{'window':<9}{'from um':>14}{'to um':>14}{'wire um':>10}{'cells':>7}  macro")
    for place in sorted(never, key=lambda place: -per_place[place])[:top]:
        row, column = divmod(place, columns)
        start, end = corners((column, row), (column, row))
        print(f"{f'({column},{row})':<9}{start:>14}{end:>14}{per_place[place]:>10.1f}"
              f"{logic_count.get(place, 0):>7}  {macro_at.get(place, '')}")

    groups = sorted(clusters(never, columns, rows), key=lambda group: -sum(per_place[place] for place in group))
    print()
    print("Never-judged areas, windows joined at their edges")
    print(f"{'windows':>8}{'from um':>14}{'to um':>14}{'wire um':>10}{'share':>8}{'cells':>8}")
    for group in groups[:top]:
        wire = sum(per_place[place] for place in group)
        start, end = corners((min(place % columns for place in group), min(place // columns for place in group)),
                             (max(place % columns for place in group), max(place // columns for place in group)))
        print(f"{len(group):>8}{start:>14}{end:>14}{wire:>10.1f}{percent(wire, total):>7.1f}%"
              f"{sum(logic_count.get(place, 0) for place in group):>8}")

    print()
    print("Map, top row first (# judged, . never judged; M and O where a macro lies)")
    for row in reversed(range(rows)):
        marks = ""
        for column in range(columns):
            place = row * columns + column
            marks += ("O" if place in never else "M") if place in macro_at else ("." if place in never else "#")
        print(f"  {row:>3} {marks}")


def report_wiring(arguments, runs, union):
    masters = read_lefs(arguments.lef)
    digest, grid, wires, cells, pins, nets = read_def(arguments.def_file, arguments.windows, masters)
    for folder, _ in runs:
        check_layout(folder, digest)
    columns, rows = grid[0], grid[1]
    places = grid_places(union, grid)
    never = set(range(columns * rows)) - set(places)

    per_place = [sum(cells_of_layer[place] for cells_of_layer in wires.layers.values())
                 for place in range(columns * rows)]
    for layer, values in wires.layers.items():
        if abs(sum(values) - wires.totals[layer] / wires.scale) > 1e-6 * max(1.0, sum(per_place)):
            sys.exit(f"drc_windows: {layer} wiring does not add up over the windows")
    print_wiring(runs, places, wires, nets, per_place)

    logic, physical, macros = cell_places(cells, masters, grid)
    never_wire = sum(per_place[place] for place in never)
    over_macros = never & {place for *_, covered in macros for place in covered}
    print()
    print(f"never judged: {len(never)} of {columns * rows} windows ({percent(len(never), columns * rows):.1f}%), "
          f"{len(over_macros)} of them over macros; {never_wire:.1f} um of signal wire "
          f"({percent(never_wire, sum(per_place)):.1f}%)")
    print_cells(logic, physical, never)
    print_macros_and_pins(macros, pins, never, wires)
    print_areas(sorted(never), per_place, logic, macros, grid, arguments.top)
    if arguments.changed:
        print_changed(arguments.changed, arguments.def_file, grid, places)


# ------------------------------------------------------------------
# Wiring of a metal change
# ------------------------------------------------------------------

def net_entries(path):
    """Each net's routing lines, by name, as written in the DEF."""
    entries, name, inside = {}, None, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                entries[name] = []
            if name is not None:
                entries[name].append(line.strip().rstrip(";").strip())
    return entries


def print_changed(start_path, final_path, grid, places):
    columns, rows, pitch_x, pitch_y = grid
    scale = None
    with open(final_path) as stream:
        for line in stream:
            if line.startswith("UNITS"):
                scale = int(line.split()[3])
                break
    start, final = net_entries(start_path), net_entries(final_path)
    changed = {}
    for name, lines in final.items():
        before = set(start.get(name, []))
        for line in lines[1:]:
            if line in before or not re.match(r"(\+ ROUTED|NEW) ", line):
                continue
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)", re.sub(r"RECT \([^)]*\)", "", line)):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                column = min(int(x / scale // pitch_x), columns - 1)
                row = min(int(y / scale // pitch_y), rows - 1)
                changed.setdefault(row * columns + column, set()).add(name)
    removed = {name for name in start if name not in final}
    print()
    print(f"changed wiring: {sum(1 for name in final if set(final[name][1:]) != set(start.get(name, [])[1:]))} nets, "
          f"{len(removed)} removed, in {len(changed)} windows")
    for place in sorted(changed):
        row, column = divmod(place, columns)
        judged = "judged" if place in places else "NOT JUDGED"
        print(f"  window ({column},{row}) at {column * pitch_x:.1f} {row * pitch_y:.1f} um: {judged}, "
              f"{len(changed[place])} nets")
    missing = [place for place in changed if place not in places]
    print(f"changed wiring: {len(changed) - len(missing)} of {len(changed)} windows judged")


def main():
    parser = argparse.ArgumentParser(description="Windows judged by layout-rule runs on one layout, "
                                                 "and the signal wiring that they hold.")
    parser.add_argument("windows", type=int, help="windows in the die")
    parser.add_argument("folders", nargs="+", help="drc folders of the runs")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files or folders for cell sizes")
    parser.add_argument("--top", type=int, default=10, help="rows in the lists of never-judged windows")
    parser.add_argument("--changed", metavar="START_DEF",
                        help="the layout before a metal change: list the windows that hold its changed wiring")
    arguments = parser.parse_args()
    if arguments.def_file and not arguments.lef:
        parser.error("--def needs --lef for the sizes of cells and macros")
    if arguments.changed and not arguments.def_file:
        parser.error("--changed needs --def, the layout after the change")

    runs = read_runs(arguments.folders)
    union = set()
    for folder, found in runs:
        new = found - union
        union |= found
        print(f"{folder}: {len(found)} windows, {len(new)} not judged by an earlier run")
    total = arguments.windows
    print(f"all: {len(union)} of {total} windows ({percent(len(union), total):.1f}% of the die)")

    if arguments.def_file:
        report_wiring(arguments, runs, union)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_views.py : LEF and Liberty views of two releases
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from statistics import median

MODELS = [("func SS", "", "ss"), ("func FF", "", "ff"), ("shift SS", "_shift", "ss"), ("shift FF", "_shift", "ff")]
HEADER_STATEMENTS = ["CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"]
PIN_LIMITS = ["capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
              "fall_capacitance_range", "max_transition", "max_capacitance", "min_capacitance", "min_transition"]
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}


class ParseError(Exception):
    pass


def columns(rows, indent="  "):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    return [indent + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{where}: '{text}' is not a number")


# ------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------

class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        for line_number, line in enumerate(open(path), 1):
            line = line.split("#", 1)[0]
            self.tokens += [(word, line_number) for word in re.findall(r'"[^"]*"|;|[^\s;]+', line)]
        self.position = 0

    def where(self):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        return f"{self.path}:{line}"

    def next(self):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path} ends inside the macro")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self, keyword):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return tuple(words)
            if word == "END":
                raise ParseError(f"{self.where()}: {keyword} statement has no ';'")
            words.append(word)

    def geometry(self, dbu):
        shapes = []
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement(keyword)
            if keyword == "LAYER":
                if not words:
                    raise ParseError(f"{self.where()}: LAYER without a name")
                layer = words[0]
            elif layer is None:
                raise ParseError(f"{self.where()}: {keyword} before any LAYER")
            elif keyword == "RECT":
                values = list(words[2:] if words[:1] == ("MASK",) else words)
                if len(values) != 4:
                    raise ParseError(f"{self.where()}: RECT with {len(values)} coordinates")
                x1, y1, x2, y2 = [round(number(value, self.where()) * dbu) for value in values]
                shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                shapes.append((layer, keyword, words))


def read_lef(path, top):
    if not os.path.isfile(path):
        raise ParseError(f"{path} is missing")
    reader = LefReader(path)
    words = [word for word, _ in reader.tokens]
    dbu = 1000
    for index, word in enumerate(words[:-2]):
        if word == "DATABASE" and words[index + 1] == "MICRONS":
            dbu = int(number(words[index + 2], path))
    starts = [index for index, word in enumerate(words[:-1]) if word == "MACRO" and words[index + 1] == top]
    if len(starts) != 1:
        raise ParseError(f"{path} has {len(starts)} macros named {top}")
    reader.position = starts[0] + 2

    macro = {"dbu": dbu, "statements": {}, "pins": {}, "obstructions": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            name = reader.next()
            if name != top:
                raise ParseError(f"{reader.where()}: END {name} closes macro {top}")
            rest = words[reader.position:]
            if rest[:2] != ["END", "LIBRARY"] and "MACRO" not in rest:
                raise ParseError(f"{path} has no END LIBRARY after its last macro")
            return macro
        if keyword == "PIN":
            name = reader.next()
            pin = {"statements": {}, "ports": []}
            while True:
                word = reader.next()
                if word == "END":
                    closing = reader.next()
                    if closing != name:
                        raise ParseError(f"{reader.where()}: END {closing} closes pin {name}")
                    break
                if word == "PORT":
                    pin["ports"].append(sorted(reader.geometry(dbu)))
                else:
                    pin["statements"].setdefault(word, []).append(reader.statement(word))
            macro["pins"][name.replace("\\", "")] = pin
        elif keyword == "OBS":
            macro["obstructions"] += reader.geometry(dbu)
        else:
            macro["statements"].setdefault(keyword, []).append(reader.statement(keyword))


def spelled(statements, keyword):
    found = statements.get(keyword)
    return "; ".join(" ".join(words) for words in found) if found else "(none)"


def compare_lef(old_path, new_path, top, report):
    old, new = read_lef(old_path, top), read_lef(new_path, top)
    report.append("LEF")
    report.append("===")
    if old["dbu"] != new["dbu"]:
        report.append(f"LEF: DATABASE MICRONS {old['dbu']} -> {new['dbu']}")
    dbu = old["dbu"]

    # Macro header
    keywords = HEADER_STATEMENTS + sorted((set(old["statements"]) | set(new["statements"])) - set(HEADER_STATEMENTS))
    same = []
    for keyword in keywords:
        before, after = spelled(old["statements"], keyword), spelled(new["statements"], keyword)
        if before != after:
            report.append(f"LEF: {keyword} {before} -> {after}")
        else:
            same.append(f"{keyword} {before}")
    if same:
        report.append("LEF: unchanged " + ", ".join(same))

    # Pins
    differences = []
    for name in sorted(set(old["pins"]) - set(new["pins"])):
        differences.append(f"LEF: pin {name} only in the old view")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        differences.append(f"LEF: pin {name} only in the new view")
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        before, after = old["pins"][name], new["pins"][name]
        for keyword in sorted(set(before["statements"]) | set(after["statements"])):
            if spelled(before["statements"], keyword) != spelled(after["statements"], keyword):
                differences.append(f"LEF: pin {name} {keyword} {spelled(before['statements'], keyword)} -> "
                                   f"{spelled(after['statements'], keyword)}")
        layers = [sorted({shape[0] for port in pin["ports"] for shape in port}) for pin in (before, after)]
        if layers[0] != layers[1]:
            differences.append(f"LEF: pin {name} layers {' '.join(layers[0])} -> {' '.join(layers[1])}")
        if len(before["ports"]) != len(after["ports"]):
            differences.append(f"LEF: pin {name} has {len(before['ports'])} -> {len(after['ports'])} ports")
        shapes = [sorted(shape for port in pin["ports"] for shape in port) for pin in (before, after)]
        if shapes[0] != shapes[1]:
            removed = [shape for shape in shapes[0] if shape not in shapes[1]]
            added = [shape for shape in shapes[1] if shape not in shapes[0]]
            differences.append(f"LEF: pin {name} shapes {shape_text(removed, dbu)} -> {shape_text(added, dbu)}")
    if differences:
        report += differences
    else:
        report.append(f"LEF: pins and shapes identical ({len(old['pins'])} pins)")

    # Obstructions
    rows = [["Layer", "Old rects", "New rects", "Old area (um2)", "New area (um2)", "Rects"]]
    changed = False
    for layer in sorted({shape[0] for shape in old["obstructions"] + new["obstructions"]}, key=str):
        sides = [[shape for shape in view["obstructions"] if shape[0] == layer] for view in (old, new)]
        areas = [sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for _, kind, rect in side if kind == "RECT")
                 / dbu / dbu for side in sides]
        identical = sorted(sides[0]) == sorted(sides[1])
        changed = changed or not identical
        rows.append([layer, len(sides[0]), len(sides[1]), f"{areas[0]:.3f}", f"{areas[1]:.3f}",
                     "identical" if identical else "differ"])
    report.append(f"LEF: obstructions {'differ' if changed else 'identical'}")
    report += columns(rows)
    report.append("")


def shape_text(shapes, dbu):
    return ", ".join(f"{layer} {kind} " + " ".join(f"{value / dbu:g}" if kind == "RECT" else value
                                                   for value in values)
                     for layer, kind, values in shapes) or "(none)"


# ------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind, self.arguments, self.line = kind, arguments, line
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        found = self.attributes.get(name)
        return found[-1] if found else default

    def name(self):
        return self.arguments[0] if self.arguments else ""


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position, line = 0, 1
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            raise ParseError(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        token = found.group(0)
        if token.startswith("/*") and not token.endswith("*/") or token.startswith('"') and not token.endswith('"'):
            raise ParseError(f"{path}:{line}: unterminated comment or string")
        if not token.isspace() and not token.startswith("/*") and not token.startswith("\\"):
            tokens.append((token[1:-1] if token.startswith('"') else token, line))
        line += token.count("\n")
        position = found.end()
    return tokens


def read_liberty(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path} is missing")
    tokens = liberty_tokens(path)
    position = 0
    opened = []

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            inside = " in ".join(f"{kind}({name}) of line {line}" for kind, name, line in reversed(opened))
            raise ParseError(f"{path} ends inside {inside or 'a statement'}")
        token, line = tokens[position]
        if expected and token != expected:
            raise ParseError(f"{path}:{line}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def statement(parent):
        line = tokens[position][1]
        name = take()
        mark = take()
        if mark == ":":
            words = []
            while take() != ";":
                if tokens[position - 1][0] in ("{", "}", ":"):
                    raise ParseError(f"{path}:{line}: attribute {name} has no ';'")
                words.append(tokens[position - 1][0])
            if not words:
                raise ParseError(f"{path}:{line}: attribute {name} has no value")
            parent.attributes.setdefault(name, []).append(" ".join(words))
            return
        if mark != "(":
            raise ParseError(f"{path}:{line}: '{name}' is followed by '{mark}'")
        arguments, current = [], []
        while True:
            token = take()
            if token == ")":
                break
            if token in ("{", "}", ";", ":"):
                raise ParseError(f"{path}:{line}: {name} has an unclosed argument list")
            if token == ",":
                arguments.append(" ".join(current))
                current = []
            else:
                current.append(token)
        if current or arguments:
            arguments.append(" ".join(current))
        ending = take()
        if ending == ";":
            parent.attributes.setdefault(name, []).append(tuple(arguments))
        elif ending == "{":
            group = Group(name, arguments, line)
            opened.append((name, ",".join(arguments), line))
            while position < len(tokens) and tokens[position][0] != "}":
                statement(group)
            take("}")
            opened.pop()
            parent.groups.append(group)
        else:
            raise ParseError(f"{path}:{line}: {name}(...) is followed by '{ending}'")

    root = Group("file", [], 0)
    while position < len(tokens):
        statement(root)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.attributes:
        raise ParseError(f"{path} holds {len(libraries)} library groups and {len(root.attributes)} loose attributes")
    return libraries[0]


def unit_scale(text, units, where):
    found = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text or "")
    if not found or found.group(2).lower() not in units:
        raise ParseError(f"{where}: unit '{text}' is not known")
    return float(found.group(1)) * units[found.group(2).lower()]


def table_of(group, templates, time_scale, capacitance_scale, where):
    """Values of one lookup table in ps, by row, with its index axes."""
    template = templates.get(group.name())
    if group.name() not in ("scalar", "") and template is None:
        raise ParseError(f"{where}: table {group.kind} names no template {group.name()}")
    axes, variables = [], []
    for axis in ("1", "2", "3"):
        source = group.value(f"index_{axis}") or (template.value(f"index_{axis}") if template else None)
        if source:
            variable = template.value(f"variable_{axis}", f"index_{axis}") if template else f"index_{axis}"
            scale = capacitance_scale if "capacitance" in variable else time_scale if "transition" in variable else 1.0
            points = [number(value, where) * scale for value in ",".join(source).split(",")]
            if any(later <= earlier for earlier, later in zip(points, points[1:])):
                raise ParseError(f"{where}: index_{axis} of table {group.kind} does not rise")
            axes.append(points)
            variables.append(variable)
    rows = [[number(value, where) * time_scale for value in text.split(",")] for text in group.value("values", ())]
    if not rows or any(len(row) != len(rows[0]) for row in rows):
        raise ParseError(f"{where}: table {group.kind} has no values or ragged rows")
    if len(axes) > 2:
        raise ParseError(f"{where}: table {group.kind} has {len(axes)} axes")
    expected = (len(axes[0]), len(axes[1])) if len(axes) == 2 else (1, len(axes[0]) if axes else 1)
    if expected != (len(rows), len(rows[0])):
        raise ParseError(f"{where}: table {group.kind} of {len(rows)} x {len(rows[0])} values "
                         f"does not fit its {len(axes)} axes")
    return {"axes": axes, "variables": variables, "rows": rows}


def read_model(path, top):
    library = read_liberty(path)
    where = os.path.basename(path)
    time_scale = unit_scale(library.value("time_unit"), TIME_UNITS, where)
    load = library.value("capacitive_load_unit")
    if not load or len(load) != 2:
        raise ParseError(f"{where}: no capacitive_load_unit")
    capacitance_scale = unit_scale(" ".join(load), CAPACITANCE_UNITS, where)
    templates = {group.name(): group for group in library.groups if group.kind.endswith("_template")}
    cells = [group for group in library.groups if group.kind == "cell" and group.name() == top]
    if len(cells) != 1:
        raise ParseError(f"{where} has {len(cells)} cells named {top}")
    cell = cells[0]

    model = {"library": library.attributes, "cell": cell.attributes, "pins": {}, "buses": {}, "arcs": {},
             "tables": {}, "other": [], "power": {}}

    def scaled(name, value):
        if "capacitance" in name:
            return value * capacitance_scale
        if "transition" in name:
            return value * time_scale
        return value

    def pin_attributes(group):
        found = {}
        for name, values in group.attributes.items():
            value = values[-1]
            if isinstance(value, tuple):
                try:
                    found[name] = tuple(scaled(name, float(part)) for part in value)
                except ValueError:
                    found[name] = value
            else:
                try:
                    found[name] = scaled(name, float(value))
                except ValueError:
                    found[name] = value
        return found

    def read_pin(group):
        name = group.name()
        if name in model["pins"]:
            raise ParseError(f"{where}:{group.line}: pin {name} is given twice")
        model["pins"][name] = pin_attributes(group)
        for child in group.groups:
            if child.kind == "timing":
                read_arc(name, child)
            elif child.kind == "internal_power":
                model["power"].setdefault(name, []).append(child)
            else:
                model["other"].append(f"pin {name} group {child.kind}")

    def read_arc(pin, group):
        condition = group.value("sdf_cond") or group.value("when") or ""
        arc = (pin, group.value("related_pin", "-"), group.value("timing_type", "combinational"),
               group.value("timing_sense", "-"), condition)
        serial = 1
        while arc + (serial,) in model["arcs"]:
            serial += 1
        arc = arc + (serial,)
        model["arcs"][arc] = group.line
        for child in group.groups:
            if "values" not in child.attributes:
                model["other"].append(f"pin {pin} timing group {child.kind}")
                continue
            model["tables"][arc + (child.kind,)] = table_of(child, templates, time_scale, capacitance_scale,
                                                          f"{where}:{child.line}")

    for group in cell.groups:
        if group.kind == "pin":
            read_pin(group)
        elif group.kind in ("bus", "bundle"):
            model["buses"][group.name()] = pin_attributes(group)
            for child in group.groups:
                if child.kind == "pin":
                    read_pin(child)
                else:
                    model["other"].append(f"{group.kind} {group.name()} group {child.kind}")
        elif group.kind == "pg_pin":
            model["buses"][f"pg_pin {group.name()}"] = pin_attributes(group)
        elif group.kind == "leakage_power":
            key = f"leakage_power {group.value('when', '')}".strip()
            model["cell"] = dict(model["cell"], **{key: [group.value("value", "")]})
        else:
            model["other"].append(f"cell group {group.kind}")
    if not model["tables"]:
        raise ParseError(f"{where} has no timing table")
    return model


# ------------------------------------------------------------------
# Liberty comparison
# ------------------------------------------------------------------

def arc_name(key):
    pin, related, timing_type, sense, condition, serial = key[:6]
    text = f"{pin} <- {related} {timing_type}"
    if sense != "-":
        text += f" {sense}"
    if condition:
        text += f" cond {condition}"
    if serial > 1:
        text += f" #{serial}"
    return text


# Tables whose index points differ are compared as a timer reads them:
# both are interpolated at every index point of either table that lies
# inside the ranges of both, so that no value is extrapolated.
def common_grid(old_axes, new_axes):
    grid = [()]
    for old_axis, new_axis in zip(old_axes, new_axes):
        low, high = max(old_axis[0], new_axis[0]), min(old_axis[-1], new_axis[-1])
        points = sorted(value for value in set(old_axis) | set(new_axis) if low <= value <= high)
        if not points:
            return None
        grid = [point + (value,) for point in grid for value in points]
    return grid


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    lower = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    return lower, lower + 1, (value - axis[lower]) / (axis[lower + 1] - axis[lower])


def lookup(table, point):
    axes, rows = table["axes"], table["rows"]
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        first, second, share = bracket(axes[0], point[0])
        return rows[0][first] + share * (rows[0][second] - rows[0][first])
    top, bottom, row_share = bracket(axes[0], point[0])
    left, right, column_share = bracket(axes[1], point[1])
    upper = rows[top][left] + column_share * (rows[top][right] - rows[top][left])
    lower = rows[bottom][left] + column_share * (rows[bottom][right] - rows[bottom][left])
    return upper + row_share * (lower - upper)


def index_text(table, point):
    if not point:
        return "scalar"
    found = [axis.index(value) if value in axis else None for axis, value in zip(table["axes"], point)]
    return "[" + ",".join("~" if index is None else str(index) for index in found) + "]"


def numeric_change(before, after):
    if isinstance(before, float) and isinstance(after, float):
        return after - before
    if isinstance(before, tuple) and isinstance(after, tuple) and len(before) == len(after) \
            and all(isinstance(value, float) for value in before + after):
        return max((b - a for a, b in zip(before, after)), key=abs)
    return None


def value_text(value):
    if isinstance(value, float):
        return f"{value:g}"
    if isinstance(value, tuple):
        return "(" + ", ".join(value_text(part) for part in value) + ")"
    return str(value)


def compare_attributes(label, before, after, report):
    for name in sorted(set(before) | set(after)):
        old_value, new_value = before.get(name, ["(none)"]), after.get(name, ["(none)"])
        if old_value != new_value:
            report.append(f"  {label} {name}: {'; '.join(map(value_text, old_value))} -> "
                          f"{'; '.join(map(value_text, new_value))}")


def compare_model(title, old, new, limit, report):
    report.append(title)
    report.append("=" * len(title))

    # Library and cell attributes
    changes = len(report)
    compare_attributes("library", old["library"], new["library"], report)
    compare_attributes("cell", old["cell"], new["cell"], report)
    if len(report) == changes:
        report.append("  library and cell attributes identical (cell area "
                      f"{old['cell'].get('area', ['(none)'])[-1]})")
    for view, side in (("old", old), ("new", new)):
        for item in sorted(set(side["other"])):
            report.append(f"  not compared in the {view} view: {item}")
        if side["power"]:
            report.append(f"  not compared in the {view} view: internal_power of {len(side['power'])} pins")

    # Arcs in one view only
    old_arcs, new_arcs = set(old["arcs"]), set(new["arcs"])
    old_tables, new_tables = set(old["tables"]), set(new["tables"])
    report.append(f"  arcs: {len(old_arcs)} old, {len(new_arcs)} new, {len(old_arcs & new_arcs)} paired; "
                  f"tables: {len(old_tables)} old, {len(new_tables)} new, {len(old_tables & new_tables)} paired")
    for view, keys in (("old", sorted(old_tables - new_tables)), ("new", sorted(new_tables - old_tables))):
        if keys:
            report.append(f"  {len(keys)} tables only in the {view} view:")
            report += [f"    {arc_name(key)} {key[6]}" for key in keys[:limit]]
            if len(keys) > limit:
                report.append(f"    and {len(keys) - limit} more")

    # Table values
    largest = []
    classes = {}
    incomparable = []
    axes_changed = resized = 0
    for key in sorted(old_tables & new_tables):
        before, after = old["tables"][key], new["tables"][key]
        kind = (key[2], key[6], "cond" if key[4] else "")
        summary = classes.setdefault(kind, {"tables": 0, "changed": 0, "up": 0.0, "down": 0.0, "changes": []})
        summary["tables"] += 1
        if before["variables"] != after["variables"]:
            summary["changed"] += 1
            incomparable.append(f"    {arc_name(key)} {key[6]}: axes {', '.join(before['variables']) or 'scalar'} -> "
                                f"{', '.join(after['variables']) or 'scalar'}")
            continue
        if before["axes"] != after["axes"]:
            axes_changed += 1
            if [len(axis) for axis in before["axes"]] != [len(axis) for axis in after["axes"]]:
                resized += 1
        grid = common_grid(before["axes"], after["axes"])
        if grid is None:
            summary["changed"] += 1
            incomparable.append(f"    {arc_name(key)} {key[6]}: index ranges do not overlap")
            continue
        worst = None
        for point in grid:
            old_value, new_value = lookup(before, point), lookup(after, point)
            change = new_value - old_value
            summary["up"] = max(summary["up"], change)
            summary["down"] = min(summary["down"], change)
            summary["changes"].append(change)
            if worst is None or abs(change) > abs(worst[0]):
                worst = (change, old_value, new_value, point)
        if abs(worst[0]) > 1e-9:
            summary["changed"] += 1
            largest.append((abs(worst[0]), key, worst, before, after))

    report.append(f"  {sum(value['changed'] for value in classes.values())} of "
                  f"{len(old_tables & new_tables)} paired tables changed, {axes_changed} with other index points "
                  f"({resized} of them with another number of points)")
    if incomparable:
        report.append(f"  {len(incomparable)} paired tables can't be compared:")
        report += incomparable
    rows = [["Timing type", "Table", "Cond", "Tables", "Changed", "Most up (ps)", "Most down (ps)", "Median (ps)"]]
    for kind in sorted(classes):
        summary = classes[kind]
        middle = f"{median(summary['changes']):+.2f}" if summary["changes"] else "n/a"
        rows.append(list(kind) + [summary["tables"], summary["changed"], f"{summary['up']:+.2f}",
                                  f"{summary['down']:+.2f}", middle])
    report += columns(rows)

    if largest:
        largest.sort(key=lambda item: (-item[0], item[1]))
        report.append(f"  Largest changes, {min(limit, len(largest))} of {len(largest)} tables, at the index "
                      "[row,column] of the point in each table, and the point in ps or fF:")
        rows = [["Arc", "Table", "Old (ps)", "New (ps)", "Change", "Old index", "New index", "Point"]]
        for _, key, (change, old_value, new_value, point), before, after in largest[:limit]:
            rows.append([arc_name(key), key[6], f"{old_value:.2f}", f"{new_value:.2f}", f"{change:+.2f}",
                         index_text(before, point), index_text(after, point),
                         "(" + ", ".join(f"{value:g}" for value in point) + ")" if point else "scalar"])
        report += columns(rows, "    ")
    else:
        report.append("  every paired table identical")

    # Pins and their limits
    old_pins, new_pins = set(old["pins"]), set(new["pins"])
    for view, names in (("old", sorted(old_pins - new_pins)), ("new", sorted(new_pins - old_pins))):
        if names:
            report.append(f"  {len(names)} pins only in the {view} view: {' '.join(names[:limit])}"
                          + (" ..." if len(names) > limit else ""))
    for name in sorted(set(old["buses"]) | set(new["buses"])):
        if name not in old["buses"] or name not in new["buses"]:
            report.append(f"  {name} only in the {'old' if name in old['buses'] else 'new'} view")
            continue
        before, after = old["buses"][name], new["buses"][name]
        for attribute in sorted(set(before) | set(after)):
            if before.get(attribute) != after.get(attribute):
                report.append(f"  {name} {attribute}: {value_text(before.get(attribute, '(none)'))} -> "
                              f"{value_text(after.get(attribute, '(none)'))}")
    names = sorted({attribute for pin in old_pins & new_pins
                    for attribute in set(old["pins"][pin]) | set(new["pins"][pin])},
                   key=lambda attribute: (attribute not in PIN_LIMITS, attribute))
    unchanged = []
    for attribute in names:
        changed = []
        for pin in sorted(old_pins & new_pins):
            before, after = old["pins"][pin].get(attribute), new["pins"][pin].get(attribute)
            if before != after:
                change = numeric_change(before, after)
                changed.append((abs(change) if change is not None else float("inf"), pin, before, after, change))
        if not changed:
            unchanged.append(attribute)
            continue
        changed.sort(key=lambda item: (-item[0], item[1]))
        report.append(f"  {attribute}: {len(changed)} of {len(old_pins & new_pins)} pins changed, largest:")
        for _, pin, before, after, change in changed[:5]:
            report.append(f"    {pin} {value_text(before) if before is not None else '(none)'} -> "
                          f"{value_text(after) if after is not None else '(none)'}"
                          + (f" ({change:+.4g})" if change is not None else ""))
    if unchanged:
        report.append(f"  unchanged on all {len(old_pins & new_pins)} paired pins: {', '.join(unchanged)}")
    report.append("")
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=int, default=15)
    arguments = parser.parse_args()
    top = arguments.top

    report = [f"Views compared: {arguments.old} (old) and {arguments.new} (new)", ""]
    try:
        compare_lef(os.path.join(arguments.old, f"{top}.lef"), os.path.join(arguments.new, f"{top}.lef"), top, report)
        models = []
        for title, mode, corner in MODELS:
            name = f"{top}{mode}_{corner}.lib"
            old = read_model(os.path.join(arguments.old, name), top)
            new = read_model(os.path.join(arguments.new, name), top)
            models.append((title, name, old, new))
        counts = []
        for title, name, old, new in models:
            largest = compare_model(f"Liberty {title} ({name})", old, new, arguments.limit, report)
            counts.append(f"{title} {len(largest)}")
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print("\n".join(report))
        print(f"COMPARE VIEWS FAIL {error}")
        sys.exit(1)
    report.append("COMPARE VIEWS DONE changed tables: " + ", ".join(counts))
    print("\n".join(report))


if __name__ == "__main__":
    main()

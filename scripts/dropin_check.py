#!/usr/bin/env python3
# ------------------------------------------------------------------
# dropin_check.py : new release against an earlier one's drop-in bounds
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

from compare_views import MODELS, ParseError, arc_name, columns, index_text, lookup, read_lef, read_model

BOUND_PS = 5.0
KINDS = ["earliest", "latest", "setup", "hold"]
EDGES = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable")
SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_TYPES = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
UNBOUNDED_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
CORNERS = ["SS", "FF"]


class Result:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def add(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.lines.append(f"FAIL {text}")
        self.failures += 1


def heading(result, title):
    result.add(title)
    result.add("=" * len(title))


# ------------------------------------------------------------------
# Liberty arcs
# ------------------------------------------------------------------

# The model writer puts an output's earliest arc in a timing group of its
# own with an sdf_cond and its latest arc in one without. An output
# without such a pair has one arc that serves as both.
def kinds_of(key, paired_outputs):
    pin, related, timing_type, _, condition, _, table = key
    if table in ("rise_transition", "fall_transition") or timing_type in UNBOUNDED_TYPES:
        return []
    if timing_type in SETUP_TYPES and table in ("rise_constraint", "fall_constraint"):
        return ["setup"]
    if timing_type in HOLD_TYPES and table in ("rise_constraint", "fall_constraint"):
        return ["hold"]
    if timing_type in DELAY_TYPES and table in ("cell_rise", "cell_fall"):
        if condition:
            return ["earliest"]
        return ["latest"] if (pin, related, timing_type) in paired_outputs else ["earliest", "latest"]
    return None


def worsening(kind, old_value, new_value):
    return old_value - new_value if kind == "earliest" else new_value - old_value


# Tables with other index points are compared as a timer reads them: at
# every index point of either table, each interpolated or extrapolated
# from its own points. Equal indexes give exactly every table point.
def union_grid(old_axes, new_axes):
    grid = [()]
    for old_axis, new_axis in zip(old_axes, new_axes):
        grid = [point + (value,) for point in grid for value in sorted(set(old_axis) | set(new_axis))]
    return grid


def judge_model(title, old, new, result):
    heading(result, title)
    old_tables, new_tables = set(old["tables"]), set(new["tables"])
    old_arcs, new_arcs = set(old["arcs"]), set(new["arcs"])
    result.add(f"  arcs: {len(old_arcs)} old, {len(new_arcs)} new, {len(old_arcs & new_arcs)} compared")

    for view, keys in (("old", sorted(old_tables - new_tables)), ("new", sorted(new_tables - old_tables))):
        for key in keys:
            result.fail(f"{title}: {arc_name(key)} {key[6]} only in the {view} model")

    paired_outputs = {(key[0], key[1], key[2]) for key in old_tables | new_tables if key[2] in DELAY_TYPES and key[4]}
    summary = {(kind, edge): {"tables": 0, "points": 0, "worst": None, "best": None}
               for kind in KINDS for edge in ("rise", "fall")}
    unbounded = {"tables": 0, "largest": None}
    regridded = 0
    past = []

    for key in sorted(old_tables & new_tables):
        before, after = old["tables"][key], new["tables"][key]
        kinds = kinds_of(key, paired_outputs)
        if kinds is None:
            result.fail(f"{title}: {arc_name(key)} {key[6]} has no drop-in bound")
            continue
        if before["variables"] != after["variables"]:
            result.fail(f"{title}: {arc_name(key)} {key[6]} can't be compared, axes "
                        f"{', '.join(before['variables']) or 'scalar'} -> {', '.join(after['variables']) or 'scalar'}")
            continue
        if before["axes"] != after["axes"]:
            regridded += 1
        grid = union_grid(before["axes"], after["axes"])
        values = [(point, lookup(before, point), lookup(after, point)) for point in grid]

        if not kinds:
            unbounded["tables"] += 1
            for point, old_value, new_value in values:
                if unbounded["largest"] is None or abs(new_value - old_value) > abs(unbounded["largest"][0]):
                    unbounded["largest"] = (new_value - old_value, key, point)
            continue

        for kind in kinds:
            entry = summary[(kind, EDGES[key[6]])]
            entry["tables"] += 1
            entry["points"] += len(values)
            worst = None
            for point, old_value, new_value in values:
                change = worsening(kind, old_value, new_value)
                found = (change, key, point, old_value, new_value, before)
                if worst is None or change > worst[0]:
                    worst = found
                if entry["worst"] is None or change > entry["worst"][0]:
                    entry["worst"] = found
                if entry["best"] is None or change < entry["best"][0]:
                    entry["best"] = found
            if worst[0] > BOUND_PS + 1e-6:
                past.append((kind, worst))

    result.add(f"  tables compared at every index point of either model, rise and fall; "
               f"{regridded} with other index points, read as a timer interpolates them")
    result.add("  Changes in ps, positive where the new model is worse (earlier earliest, later latest, "
               "larger setup and hold):")
    rows = [["Kind", "Edge", "Tables", "Points", "Worst", "Pin", "Related", "Index", "Best"]]
    for (kind, edge), entry in summary.items():
        if not entry["tables"]:
            rows.append([kind, edge, 0, 0, "n/a", "", "", "", "n/a"])
            continue
        change, key, point, _, _, before = entry["worst"]
        rows.append([kind, edge, entry["tables"], entry["points"], f"{change:+.2f}", key[0], key[1],
                     index_text(before, point), f"{entry['best'][0]:+.2f}"])
    result.lines += columns(rows)
    for (kind, edge), entry in summary.items():
        if not entry["tables"]:
            result.fail(f"{title}: no {kind} {edge} table was compared")

    if unbounded["largest"] is not None:
        change, key, point = unbounded["largest"]
        result.add(f"  not bounded: {unbounded['tables']} tables of output transition, clock tree path, pulse "
                   f"width and period, largest change {change:+.2f} ps ({arc_name(key)} {key[6]})")

    if past:
        result.add(f"  {len(past)} tables past the {BOUND_PS:g} ps bound:")
    else:
        result.add(f"  no arc past the {BOUND_PS:g} ps bound")
    for kind, (change, key, point, old_value, new_value, before) in past:
        result.fail(f"{title}: {kind} {arc_name(key)} {key[6]} {change:+.2f} ps at {index_text(before, point)} "
                    f"(old {old_value:.2f}, new {new_value:.2f})")
    result.add()


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def microns(shapes, dbu):
    return sorted((layer, kind, tuple(round(value / dbu, 6) for value in values) if kind == "RECT" else values)
                  for layer, kind, values in shapes)


def shape_list(shapes):
    return ", ".join(f"{layer} {kind} " + " ".join(f"{value:g}" if kind == "RECT" else value for value in values)
                     for layer, kind, values in shapes) or "(none)"


def spelled(statements, keyword):
    return "; ".join(" ".join(words) for words in statements.get(keyword, [])) or "(none)"


def judge_lef(old_path, new_path, top, result):
    heading(result, f"LEF ({os.path.basename(new_path)})")
    old, new = read_lef(old_path, top), read_lef(new_path, top)

    # die
    for keyword in ("SIZE", "ORIGIN"):
        before, after = spelled(old["statements"], keyword), spelled(new["statements"], keyword)
        if before != after:
            result.fail(f"LEF die {keyword} {before} -> {after}")
        else:
            result.add(f"  die {keyword} {before} in both")
    for keyword in sorted((set(old["statements"]) | set(new["statements"])) - {"SIZE", "ORIGIN"}):
        before, after = spelled(old["statements"], keyword), spelled(new["statements"], keyword)
        if before != after:
            result.add(f"  not bounded: {keyword} {before} -> {after}")

    # pin names and uses
    if not old["pins"]:
        result.fail(f"LEF {old_path} has no pin")
    failures = result.failures
    for view, names in (("old", sorted(set(old["pins"]) - set(new["pins"]))),
                        ("new", sorted(set(new["pins"]) - set(old["pins"])))):
        for name in names:
            result.fail(f"LEF pin {name} only in the {view} view")
    paired = sorted(set(old["pins"]) & set(new["pins"]))
    for name in paired:
        before, after = old["pins"][name]["statements"], new["pins"][name]["statements"]
        for keyword in ("DIRECTION", "USE"):
            if spelled(before, keyword) != spelled(after, keyword):
                result.fail(f"LEF pin {name} {keyword} {spelled(before, keyword)} -> {spelled(after, keyword)}")
    if result.failures == failures:
        result.add(f"  pins: {len(paired)} in both, names, directions and uses identical")

    # pin layers and shapes
    failures = result.failures
    layers = set()
    rectangles = 0
    for name in paired:
        shapes = [microns([shape for port in view["pins"][name]["ports"] for shape in port], view["dbu"])
                  for view in (old, new)]
        used = [sorted({shape[0] for shape in side}) for side in shapes]
        layers.update(used[0])
        rectangles += len(shapes[0])
        if not shapes[0]:
            result.fail(f"LEF pin {name} has no shape in the old view")
        if used[0] != used[1]:
            result.fail(f"LEF pin {name} layers {' '.join(used[0]) or '(none)'} -> {' '.join(used[1]) or '(none)'}")
        elif shapes[0] != shapes[1]:
            removed = [shape for shape in shapes[0] if shape not in shapes[1]]
            added = [shape for shape in shapes[1] if shape not in shapes[0]]
            result.fail(f"LEF pin {name} shapes {shape_list(removed)} -> {shape_list(added)}")
    if result.failures == failures:
        result.add(f"  pin layers identical ({' '.join(sorted(layers))}), pin shapes identical ({rectangles} shapes)")

    # obstructions
    used = [sorted({shape[0] for shape in view["obstructions"]}) for view in (old, new)]
    if used[0] != used[1]:
        result.fail(f"LEF obstruction layers {' '.join(used[0]) or '(none)'} -> {' '.join(used[1]) or '(none)'}")
    else:
        same = microns(old["obstructions"], old["dbu"]) == microns(new["obstructions"], new["dbu"])
        result.add(f"  obstruction layers identical ({' '.join(used[0]) or 'none'}), "
                   f"obstruction shapes {'identical' if same else 'changed, not bounded'}")
    result.add()


# ------------------------------------------------------------------
# mean register arrival
# ------------------------------------------------------------------

def spef_program(path):
    if not os.path.isfile(path):
        raise ParseError(f"parasitics {path} are missing")
    with open(path) as spef:
        for line_number, line in enumerate(spef):
            found = re.match(r'\s*\*PROGRAM\s+"([^"]*)"', line)
            if found:
                return found.group(1)
            if line_number > 50:
                break
    raise ParseError(f"{path} names no *PROGRAM in its header")


def read_clock_log(path, corner):
    if not os.path.isfile(path):
        raise ParseError(f"clock log {path} is missing")
    figures = {}
    for line in open(path):
        found = re.match(r"clock figures at (\w+) \(\w+\), in ps, on (.+)$", line.rstrip("\n"))
        if found:
            figures["corner"], figures["spef"] = found.groups()
        found = re.match(r"METRIC (clock_registers|clock_insertion_mean_ps) (\S+)\s*$", line)
        if found:
            try:
                figures[found.group(1)] = float(found.group(2))
            except ValueError:
                raise ParseError(f"{path}: '{line.strip()}' has no number")
        if line.startswith("CLOCK FIGURES DONE"):
            figures["done"] = True
    missing = [name for name in ("corner", "clock_registers", "clock_insertion_mean_ps", "done") if name not in figures]
    if missing:
        raise ParseError(f"{path} lacks {', '.join(missing)}")
    if figures["corner"] != corner:
        raise ParseError(f"{path} holds the figures of {figures['corner']}, not {corner}")
    if figures["clock_registers"] < 1:
        raise ParseError(f"{path} counts no register")
    figures["program"] = spef_program(figures["spef"])
    return figures


def judge_arrival(old_logs, new_logs, result):
    heading(result, "Mean register arrival")
    rows = [["Corner", "Old (ps)", "New (ps)", "Change (ps)", "Old registers", "New registers"]]
    measured = []
    for corner, old_log, new_log in zip(CORNERS, old_logs, new_logs):
        try:
            old, new = read_clock_log(old_log, corner), read_clock_log(new_log, corner)
        except (ParseError, OSError, UnicodeDecodeError) as error:
            result.fail(f"arrival at {corner}: {error}")
            continue
        change = new["clock_insertion_mean_ps"] - old["clock_insertion_mean_ps"]
        rows.append([corner, f"{old['clock_insertion_mean_ps']:.2f}", f"{new['clock_insertion_mean_ps']:.2f}",
                     f"{change:+.2f}", int(old["clock_registers"]), int(new["clock_registers"])])
        measured.append((corner, old, new, change))
    if not measured:
        result.add()
        return
    result.add("  Late clock arrival at the register clock pins, averaged over all registers, clock gates apart:")
    result.lines += columns(rows)
    for corner, old, new, change in measured:
        result.add(f"  {corner}: old on {old['spef']}, new on {new['spef']}")
        if old["program"] != new["program"]:
            result.fail(f"arrival at {corner}: parasitics extracted by {old['program']} (old) and {new['program']} (new)")
        if abs(change) > BOUND_PS + 1e-6:
            result.fail(f"arrival at {corner}: mean moved {change:+.2f} ps, more than {BOUND_PS:g} ps")
    result.add()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--old-clock", nargs=2, required=True, metavar=("SS_LOG", "FF_LOG"))
    parser.add_argument("--new-clock", nargs=2, required=True, metavar=("SS_LOG", "FF_LOG"))
    arguments = parser.parse_args()
    top = arguments.top

    result = Result()
    result.add(f"Drop-in check of {arguments.new} (new) against {arguments.old} (old), bound {BOUND_PS:g} ps")
    result.add()
    steps = [lambda: judge_lef(os.path.join(arguments.old, f"{top}.lef"), os.path.join(arguments.new, f"{top}.lef"),
                               top, result)]
    for title, mode, corner in MODELS:
        name = f"{top}{mode}_{corner}.lib"
        steps.append(lambda title=title, name=name: judge_model(
            f"Liberty {title} ({name})", read_model(os.path.join(arguments.old, name), top),
            read_model(os.path.join(arguments.new, name), top), result))
    steps.append(lambda: judge_arrival(arguments.old_clock, arguments.new_clock, result))

    # Every part is judged even after one could not be read.
    for step in steps:
        try:
            step()
        except (ParseError, OSError, UnicodeDecodeError) as error:
            result.fail(str(error))
            result.add()

    print("\n".join(result.lines))
    if result.failures:
        print(f"DROPIN FAIL {result.failures} findings")
        sys.exit(1)
    print("DROPIN PASS")


if __name__ == "__main__":
    main()

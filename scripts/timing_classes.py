#!/usr/bin/env python3
# ------------------------------------------------------------------
# timing_classes.py : setup endpoints of a timing record by class
# ------------------------------------------------------------------

import argparse
import re
import sys

DESIGN_COLUMNS = ["database", "clocks", "wires", "period_ps", "bound_ps"]
ENDPOINT_COLUMNS = ["endpoint", "end_cell", "end_unit", "slack_ps", "startpoint", "start_cell", "start_unit",
                    "check", "depth", "cell_ps", "wire_ps", "pin_load_ff", "wire_load_ff", "arrival_ps",
                    "required_ps", "launch_ps", "launch_arc_ps", "capture_ps", "setup_ps", "crpr_ps",
                    "slvt_cells", "units"]
UNIT_COLUMNS = ["unit", "cells", "slvt_cells"]

REAL_COLUMNS = ["slack_ps", "cell_ps", "wire_ps", "pin_load_ff", "wire_load_ff", "arrival_ps", "required_ps",
                "launch_arc_ps"]
CLOCK_COLUMNS = ["launch_ps", "capture_ps", "setup_ps", "crpr_ps"]
COUNT_COLUMNS = ["depth", "slvt_cells"]
CHECKS = {"setup", "output", "max_delay"}

LANE_STAGE = re.compile(r"^s(\d)_")
UNIT_LIST = re.compile(r"^[a-z0-9_]+=\d+(,[a-z0-9_]+=\d+)*$")

# Classes in the order in which they are tried. A path belongs to the
# first whose rule it meets.
CLASSES = [
    ("clock gate enable", "enable pin of a root, table or inferred clock gate"),
    ("scan input", "SI pin of a scan flip-flop"),
    ("ports", "from an input or to an output port"),
    ("cost SRAM", "into or out of u_cost_ram0 and u_cost_ram1"),
    ("level SRAM", "into or out of u_level_ram0 to u_level_ram2"),
    ("configuration broadcast", "from u_config to the registers that read it"),
    ("lane rate", "lane stage 7: rates added, costs compared, saving selected, and stage 8 onwards"),
    ("lane distortion", "lane stages 5 and 6: squares, ceilings, Exp-Golomb terms and cost adders"),
    ("lane quantizer", "lane stages 1 to 4: weight select, scale, partial products, shift"),
    ("context rate tables", "u_context: bin rates, lambda products, rate sets and lane copies"),
    ("search sum loop", "sum3, column3 and the row and column banks"),
    ("search best loop", "best_key, best_x and the result registers"),
    ("search reduction", "key4, x4, key5 and x5"),
    ("search operands", "the rest of u_search: pre-adds, selects, bound costs, scan order"),
    ("other", "everything else, by capturing unit"),
]
CLASS_NAMES = [name for name, _ in CLASSES]

LANE_UNITS = {"lane0", "lane1", "lane2", "lane3"}
SEARCH_UNITS = {"search", "search_banks"}


class RecordError(Exception):
    pass


def fail(message):
    print(f"timing classes: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------
# reading the record
# ------------------------------------------------------------------

def number(text, column, allow_dash=False):
    if allow_dash and text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{column} is '{text}', not a number") from None


def count(text, column):
    if not text.isdigit():
        raise RecordError(f"{column} is '{text}', not a count")
    return int(text)


def parse_endpoint(fields):
    row = dict(zip(ENDPOINT_COLUMNS, fields))
    for column in REAL_COLUMNS:
        row[column] = number(row[column], column)
    for column in CLOCK_COLUMNS:
        row[column] = number(row[column], column, allow_dash=True)
    for column in COUNT_COLUMNS:
        row[column] = count(row[column], column)
    if row["check"] not in CHECKS:
        raise RecordError(f"check is '{row['check']}'")
    if row["units"] == "-":
        row["units"] = {}
    elif UNIT_LIST.match(row["units"]):
        row["units"] = {unit: int(cells) for unit, cells in
                        (item.split("=") for item in row["units"].split(","))}
    else:
        raise RecordError(f"units are '{row['units']}'")
    if sum(row["units"].values()) != row["depth"]:
        raise RecordError(f"the units hold {sum(row['units'].values())} cells, the depth is {row['depth']}")
    return row


def read_record(path):
    design = None
    endpoints = []
    units = {}
    ended = False
    headers = {"design": DESIGN_COLUMNS, "endpoint": ENDPOINT_COLUMNS, "unit": UNIT_COLUMNS}
    with open(path) as file:
        for number_in_file, line in enumerate(file, 1):
            try:
                if not line.endswith("\n"):
                    raise RecordError("the line has no end")
                fields = line[:-1].split("\t")
                kind = fields[0]
                if ended:
                    raise RecordError("a line follows the end line")
                if kind == "#":
                    if fields[1:] not in headers.values():
                        raise RecordError("unknown column header")
                    continue
                if kind == "end":
                    if len(fields) != 3:
                        raise RecordError("the end line has no counts")
                    expected = (count(fields[1], "endpoints"), count(fields[2], "units"))
                    if expected != (len(endpoints), len(units)):
                        raise RecordError(f"the end line counts {expected[0]} endpoints and {expected[1]} units, "
                                          f"the record holds {len(endpoints)} and {len(units)}")
                    ended = True
                    continue
                if kind not in headers:
                    raise RecordError(f"unknown record '{kind}'")
                if len(fields) != len(headers[kind]) + 1:
                    raise RecordError(f"{len(fields) - 1} fields, a {kind} line has {len(headers[kind])}")
                if kind == "design":
                    if design is not None:
                        raise RecordError("a second design line")
                    design = dict(zip(DESIGN_COLUMNS, fields[1:]))
                    design["period_ps"] = number(design["period_ps"], "period_ps")
                    design["bound_ps"] = number(design["bound_ps"], "bound_ps")
                elif kind == "endpoint":
                    endpoints.append(parse_endpoint(fields[1:]))
                else:
                    name = fields[1]
                    cells, slvt = count(fields[2], "cells"), count(fields[3], "slvt_cells")
                    if name in units or slvt > cells:
                        raise RecordError(f"unit {name} is repeated or has more SLVT cells than cells")
                    units[name] = (cells, slvt)
            except RecordError as error:
                fail(f"{path}, line {number_in_file}: {error}")
    if design is None:
        fail(f"{path}: no design line")
    if not ended:
        fail(f"{path}: no end line, so the record is cut short")
    if not endpoints:
        fail(f"{path}: no endpoint")
    return design, endpoints, units


# ------------------------------------------------------------------
# path classes
# ------------------------------------------------------------------

def local_name(pin, unit):
    """Register name inside its unit, without bit indices or cell suffix."""
    name = pin.rsplit("/", 1)[0]
    for prefix in (r"^u_decision\.g_lane\[\d\]\.u_lane\.", r"^u_decision\.u_context\.", r"^u_[a-z_]+\d?\."):
        if re.match(prefix, name):
            name = re.sub(prefix, "", name)
            break
    return re.split(r"[\[$]", name, maxsplit=1)[0]


def lane_stage(pin, unit):
    if unit not in LANE_UNITS:
        return None
    match = LANE_STAGE.match(local_name(pin, unit))
    return int(match.group(1)) if match else None


def classify(row):
    end, start = row["endpoint"], row["startpoint"]
    end_unit, start_unit = row["end_unit"], row["start_unit"]
    if row["end_cell"].startswith("ICG"):
        return "clock gate enable"
    if end.endswith("/SI"):
        return "scan input"
    if row["start_cell"] == "port" or row["end_cell"] == "port":
        return "ports"
    if "cost_ram" in (start_unit, end_unit):
        return "cost SRAM"
    if "level_ram" in (start_unit, end_unit):
        return "level SRAM"
    if start_unit == "config" and end_unit != "config":
        return "configuration broadcast"

    end_stage = lane_stage(end, end_unit)
    start_stage = lane_stage(start, start_unit)
    if end_stage == 7 or (end_stage is None and start_stage == 7):
        return "lane rate"
    if end_stage in (5, 6):
        return "lane distortion"
    if end_stage in (1, 2, 3, 4):
        return "lane quantizer"
    if end_unit == "context":
        return "context rate tables"

    if end_unit in SEARCH_UNITS:
        register = local_name(end, end_unit)
        if end_unit == "search_banks" or register in ("sum3", "column3"):
            return "search sum loop"
        if register in ("best_key", "best_x", "result_x", "result_y", "result_valid"):
            return "search best loop"
        if register in ("key4", "x4", "key5", "x5"):
            return "search reduction"
        return "search operands"
    return "other"


# ------------------------------------------------------------------
# report
# ------------------------------------------------------------------

def figures(rows):
    failing = [row for row in rows if row["slack_ps"] < 0]
    worst = min(row["slack_ps"] for row in rows) if rows else None
    return len(rows), len(failing), worst, sum(row["slack_ps"] for row in failing)


def table_line(label, rows, width=26):
    total, failing, worst, tns = figures(rows)
    return f"{label:<{width}} {total:>9} {failing:>8} {worst:>9.2f} {tns:>11.1f}"


def table_head(first, width=26):
    return f"{first:<{width}} {'endpoints':>9} {'failing':>8} {'worst ps':>9} {'TNS ps':>11}"


def wire_share(row):
    load = row["pin_load_ff"] + row["wire_load_ff"]
    return 100.0 * row["wire_load_ff"] / load if load else 0.0


def optional(value):
    return "-" if value is None else f"{value:.1f}"


def report(design, endpoints, units, label):
    for row in endpoints:
        row["class"] = classify(row)

    total, failing, worst, tns = figures(endpoints)
    print(f"timing record {label}: {design['database']}")
    print(f"SS, period {design['period_ps']:.1f} ps, {design['clocks']} clocks, wires {design['wires']}")
    print(f"{total} setup endpoints below {design['bound_ps']:g} ps, {failing} failing, "
          f"worst {worst:.2f} ps, TNS {tns:.1f} ps")
    if design["bound_ps"] < 0:
        print("The bound is below zero, so the failing counts and TNS cover only the endpoints below it.")

    print("\nby capturing unit")
    print(table_head("unit"))
    for unit in sorted({row["end_unit"] for row in endpoints},
                       key=lambda name: figures([r for r in endpoints if r["end_unit"] == name])[3]):
        print(table_line(unit, [row for row in endpoints if row["end_unit"] == unit]))
    print(table_line("all", endpoints))

    print("\nby path class")
    print(table_head("class"))
    for name in CLASS_NAMES:
        rows = [row for row in endpoints if row["class"] == name]
        if rows:
            print(table_line(name, rows))
    print(table_line("all", endpoints))

    print("\nclasses")
    for name, rule in CLASSES:
        print(f"{name:<26} {rule}")

    others = [row for row in endpoints if row["class"] == "other"]
    if others:
        print("\nother, by capturing unit and register")
        print(table_head("unit and register", 40))
        groups = {}
        for row in others:
            key = f"{row['end_unit']}: {local_name(row['endpoint'], row['end_unit'])}"
            groups.setdefault(key, []).append(row)
        for key in sorted(groups, key=lambda name: figures(groups[name])[2])[:12]:
            print(table_line(key, groups[key], 40))

    print("\nworst path of each class in ps: cell delays include the launch arc (arc), load is the")
    print("wire share of the capacitance that the path drives, skew is capture less launch, crpr")
    print("the common path credit and net their sum")
    print(f"{'class':<26} {'slack':>7} {'depth':>5} {'cell':>7} {'arc':>6} {'wire':>6} {'load':>5} {'SLVT':>4} "
          f"{'launch':>7} {'capture':>7} {'skew':>6} {'crpr':>5} {'net':>6} {'setup':>6}")
    for name in CLASS_NAMES:
        rows = [row for row in endpoints if row["class"] == name]
        if not rows:
            continue
        row = min(rows, key=lambda r: r["slack_ps"])
        skew = net = None
        if row["launch_ps"] is not None and row["capture_ps"] is not None:
            skew = row["capture_ps"] - row["launch_ps"]
            net = skew + row["crpr_ps"]
        print(f"{name:<26} {row['slack_ps']:>7.1f} {row['depth']:>5} {row['cell_ps']:>7.1f} "
              f"{row['launch_arc_ps']:>6.1f} {row['wire_ps']:>6.1f} {wire_share(row):>4.0f}% {row['slvt_cells']:>4} "
              f"{optional(row['launch_ps']):>7} {optional(row['capture_ps']):>7} {optional(skew):>6} "
              f"{optional(row['crpr_ps']):>5} {optional(net):>6} {optional(row['setup_ps']):>6}")
        cells = ", ".join(f"{unit} {cells}" for unit, cells in sorted(row["units"].items()))
        print(f"    {row['startpoint']} -> {row['endpoint']}" + (f" ({cells})" if cells else ""))

    print("\nfailing paths of each class, medians")
    print(f"{'class':<26} {'paths':>6} {'depth':>6} {'cell ps':>8} {'wire ps':>8} {'load':>6} {'SLVT':>6}")
    for name in CLASS_NAMES:
        rows = [row for row in endpoints if row["class"] == name and row["slack_ps"] < 0]
        if rows:
            print(f"{name:<26} {len(rows):>6} {median([r['depth'] for r in rows]):>6.1f} "
                  f"{median([r['cell_ps'] for r in rows]):>8.1f} {median([r['wire_ps'] for r in rows]):>8.1f} "
                  f"{median([wire_share(r) for r in rows]):>5.0f}% {median([r['slvt_cells'] for r in rows]):>6.1f}")

    print("\nSLVT share of the standard cells by unit")
    print(f"{'unit':<26} {'cells':>7} {'SLVT':>6} {'share':>7}")
    lanes = [units[name] for name in sorted(LANE_UNITS) if name in units]
    rows = sorted(units.items())
    if lanes:
        rows.append(("lanes, together", (sum(c for c, _ in lanes), sum(s for _, s in lanes))))
    rows.append(("all", (sum(c for c, _ in units.values()), sum(s for _, s in units.values()))))
    for name, (cells, slvt) in rows:
        share = 100.0 * slvt / cells if cells else 0.0
        print(f"{name:<26} {cells:>7} {slvt:>6} {share:>6.2f}%")
    print("TIMING CLASSES DONE")


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def main():
    parser = argparse.ArgumentParser(description="Setup endpoints of a timing record by unit and path class.")
    parser.add_argument("record", help="TSV written by scripts/timing_record.tcl")
    parser.add_argument("--label", default="", help="name of the database in the heading")
    arguments = parser.parse_args()
    try:
        design, endpoints, units = read_record(arguments.record)
    except OSError as error:
        fail(str(error))
    report(design, endpoints, units, arguments.label or arguments.record)


if __name__ == "__main__":
    main()

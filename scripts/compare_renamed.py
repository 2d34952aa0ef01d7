#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_renamed.py : renamed views against the signed-off views
# ------------------------------------------------------------------

import argparse
import collections
import fnmatch
import os
import re
import sys
import time

KINDS = [
    ("layout", r"\.gds"),
    ("lef", r"\.lef"),
    ("netlist", r"\.v"),
    ("liberty", r"(_\w+)?\.lib"),
    ("spef", r"(_\w+)?\.spef"),
    ("sdc", r"(_\w+)?\.sdc"),
]

# Lines that may carry the cell name. The group "name" is replaced when
# it holds the old name exactly, or for a Liberty library, the old name
# followed by "_".
NAME_LINES = {
    "netlist": [(r"\s*module\s+(?P<name>[^\s(;]+)", False)],
    "lef": [(r"\s*MACRO\s+(?P<name>\S+)\s*$", False),
            (r"\s*FOREIGN\s+(?P<name>\S+)\s", False),
            (r"\s*END\s+(?P<name>\S+)\s*$", False)],
    "liberty": [(r'\s*library\s*\(\s*"?(?P<name>[^"\s)]+)"?\s*\)', True),
                (r'\s*cell\s*\(\s*"?(?P<name>[^"\s)]+)"?\s*\)', False)],
    "spef": [(r'\*DESIGN\s+"(?P<name>[^"]*)"', False)],
    "sdc": [(r"\s*current_design\s+\{?(?P<name>[^\s}]+)\}?\s*$", False)],
}

# Number of places each kind must name the cell at
PLACES = {
    "netlist": range(1, 2),
    "lef": range(2, 4),
    "liberty": range(1, 3),
    "spef": range(1, 2),
    "sdc": range(0, 100),
}


def view_kind(file_name, cell):
    if not file_name.startswith(cell):
        return None
    rest = file_name[len(cell):]
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, rest):
            return kind
    return None


def columns(rows, indent="  "):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    return [indent + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


# ------------------------------------------------------------------
# text views
# ------------------------------------------------------------------

def expected_lines(kind, lines, old, new):
    rules = [(re.compile(pattern), prefix) for pattern, prefix in NAME_LINES[kind]]
    expected, places = [], 0
    for line in lines:
        for rule, prefix in rules:
            match = rule.match(line)
            if not match:
                continue
            name = match.group("name")
            if name == old or (prefix and name.startswith(old + "_")):
                line = line[:match.start("name")] + new + name[len(old):] + line[match.end("name"):]
                places += 1
            break
        expected.append(line)
    return expected, places


def compare_text(kind, signed_path, renamed_path, old, new):
    signed = open(signed_path, "rb").read().decode("latin-1").splitlines(keepends=True)
    renamed = open(renamed_path, "rb").read().decode("latin-1").splitlines(keepends=True)
    expected, places = expected_lines(kind, signed, old, new)

    reasons = []
    if places not in PLACES[kind]:
        reasons.append(f"the signed-off file names {old} at {places} places")
    if len(signed) == len(renamed):
        changed = sum(1 for before, after in zip(signed, renamed) if before != after)
    else:
        changed = "-"
        reasons.append(f"{len(renamed)} lines, {len(signed)} expected")

    if expected != renamed:
        found = sum(line.count(new) for line in renamed)
        wanted = sum(line.count(new) for line in expected)
        if found != wanted:
            reasons.append(f"{new} appears {found} times, {wanted} expected")
        for number, (want, got) in enumerate(zip(expected, renamed), 1):
            if want != got:
                reasons.append(f"line {number} differs outside the name places: '{got.strip()[:60]}'")
                break
        if changed != "-" and changed != places:
            reasons.append(f"{changed} lines changed, {places} expected")
    return changed, places, reasons


# ------------------------------------------------------------------
# layout
# ------------------------------------------------------------------

def hierarchy(layout):
    children = {}
    for cell in layout.each_cell():
        counts = collections.Counter()
        for instance in cell.each_inst():
            counts[instance.cell_index] += instance.size()
        children[cell.cell_index()] = counts
    return children


def multiplicities(layout, top, children):
    copies = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        for child, count in children[index].items():
            copies[child] += copies[index] * count
    return copies


def layer_key(info):
    return (info.layer, info.datatype, str(info))


def flat_shapes(layout, copies, layer):
    return sum(count * layout.cell(index).shapes(layer).size() for index, count in copies.items() if count)


def flat_texts(db, layout, top, layer):
    texts = collections.Counter()
    cells = [layout.cell(index) for index in layout.each_cell_top_down()]
    if not any(next(iter(cell.shapes(layer).each(db.Shapes.STexts)), None) for cell in cells):
        return texts
    iterator = db.RecursiveShapeIterator(layout, top, layer)
    iterator.shape_flags = db.Shapes.STexts
    for item in iterator.each():
        texts[item.shape().text.transformed(item.trans())] += 1
    return texts


def compare_layout(signed_path, renamed_path, old, new, out):
    try:
        import klayout.db as db
    except ImportError:
        return ["the klayout Python module is not available (run with $PYTHON_EXE)"]

    start = time.time()
    signed, renamed = db.Layout(), db.Layout()
    try:
        signed.read(signed_path)
        renamed.read(renamed_path)
    except RuntimeError as error:
        return [f"unreadable: {error}"]
    reasons = []
    rows = [("check", "signed-off", "renamed", "result")]

    def check(label, left, right, passed, reason):
        rows.append((label, left, right, "pass" if passed else "FAIL"))
        if not passed:
            reasons.append(reason)

    # Names and units
    signed_tops = [cell.name for cell in signed.top_cells()]
    renamed_tops = [cell.name for cell in renamed.top_cells()]
    check("top cell", " ".join(signed_tops), " ".join(renamed_tops),
          signed_tops == [old] and renamed_tops == [new], f"top cells {signed_tops} and {renamed_tops}, {old} and {new} expected")
    check("database unit", signed.dbu, renamed.dbu, signed.dbu == renamed.dbu, "database units differ")
    signed_library = signed.meta_info_value("libname")
    renamed_library = renamed.meta_info_value("libname")
    check("library name", signed_library, renamed_library, signed_library == renamed_library,
          f"library name {renamed_library}, {signed_library} expected")
    if reasons:
        out.extend(columns(rows))
        return reasons

    # Hierarchy, by name
    top = signed.top_cell()
    renamed_top = renamed.top_cell()
    signed_names = {cell.name for cell in signed.each_cell()} - {old}
    renamed_names = {cell.name for cell in renamed.each_cell()} - {new}
    check("other cells", len(signed_names), len(renamed_names), signed_names == renamed_names,
          f"cells in one layout only: {' '.join(sorted(signed_names ^ renamed_names)[:5])}")

    signed_children = hierarchy(signed)
    renamed_children = hierarchy(renamed)

    def named(layout, children, index, top_name):
        name = layout.cell_name(index)
        return (old if name == top_name else name,
                {layout.cell_name(child): count for child, count in children[index].items()})

    signed_tree = dict(named(signed, signed_children, index, old) for index in signed_children)
    renamed_tree = dict(named(renamed, renamed_children, index, new) for index in renamed_children)
    differing = sorted(name for name in signed_tree if signed_tree[name] != renamed_tree.get(name))
    instances = sum(sum(counts.values()) for counts in signed_children.values())
    renamed_instances = sum(sum(counts.values()) for counts in renamed_children.values())
    check("instances", instances, renamed_instances, not differing,
          f"instances differ in {' '.join(differing[:5])}")
    signed_ghosts = sorted(cell.name for cell in signed.each_cell() if cell.is_ghost_cell())
    renamed_ghosts = sorted(cell.name for cell in renamed.each_cell() if cell.is_ghost_cell())
    check("cells without layout", len(signed_ghosts), len(renamed_ghosts), signed_ghosts == renamed_ghosts,
          "cells without layout differ")

    # Cell by cell, with texts and properties, under the old top name
    renamed.rename_cell(renamed_top.cell_index(), old)
    # The handlers take no arguments, because an event passes as many as
    # its handler declares. Single differences are only reported in
    # verbose mode.
    differences = collections.Counter()

    def counter(event):
        return lambda: differences.update([event])

    diff = db.LayoutDiff()
    for method in dir(diff):
        if method.startswith("on_") and (method.endswith("_only") or method.endswith("_differs")):
            getattr(diff, method)(counter(method[3:]))
    same = diff.compare(signed, renamed, db.LayoutDiff.Verbose)
    renamed.rename_cell(renamed_top.cell_index(), new)
    check("cell by cell", "", f"{sum(differences.values())} differences", same and not differences,
          "cell by cell: " + (", ".join(f"{event} {count}" for event, count in sorted(differences.items())) or "differ"))
    out.extend(columns(rows))
    out.append(f"  read and compared cell by cell in {time.time() - start:.0f} s")
    out.append("")

    # Flattened top, layer by layer
    start = time.time()
    signed_copies = multiplicities(signed, top, signed_children)
    renamed_copies = multiplicities(renamed, renamed_top, renamed_children)
    store = db.DeepShapeStore()
    store.threads = 1
    layers = [("layer", "shapes", "renamed", "texts", "renamed", "xor", "result")]
    signed_layers = {layer_key(signed.get_info(index)): index for index in signed.layer_indexes()}
    renamed_layers = {layer_key(renamed.get_info(index)): index for index in renamed.layer_indexes()}
    for key in sorted(set(signed_layers) | set(renamed_layers)):
        name = key[2]
        if key not in signed_layers or key not in renamed_layers:
            layers.append((name, "-", "-", "-", "-", "-", "FAIL"))
            reasons.append(f"layer {name} is in one layout only")
            continue
        left, right = signed_layers[key], renamed_layers[key]
        shapes = flat_shapes(signed, signed_copies, left)
        renamed_shapes = flat_shapes(renamed, renamed_copies, right)
        texts = flat_texts(db, signed, top, left)
        renamed_texts = flat_texts(db, renamed, renamed_top, right)

        xor = db.Region(top.begin_shapes_rec(left), store) ^ db.Region(renamed_top.begin_shapes_rec(right), store)
        xor_count = 0 if xor.is_empty() else xor.count()

        passed = shapes == renamed_shapes and texts == renamed_texts and xor_count == 0
        layers.append((name, shapes, renamed_shapes, sum(texts.values()), sum(renamed_texts.values()), xor_count,
                       "pass" if passed else "FAIL"))
        if shapes != renamed_shapes:
            reasons.append(f"layer {name} holds {renamed_shapes} shapes, {shapes} expected")
        if texts != renamed_texts:
            reasons.append(f"layer {name} texts differ")
        if xor_count:
            reasons.append(f"layer {name} XOR holds {xor_count} shapes")
    out.extend(columns(layers))
    out.append(f"  flattened layers compared in {time.time() - start:.0f} s")
    return reasons


# ------------------------------------------------------------------
# main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="show that renamed views differ from the signed-off views in the cell name alone")
    parser.add_argument("signed_dir")
    parser.add_argument("renamed_dir")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN",
                        help="leave out entries of SIGNED_DIR matching this pattern, which are not views")
    args = parser.parse_args()

    failures = []
    pairs = []
    for folder in (args.signed_dir, args.renamed_dir):
        if not os.path.isdir(folder):
            failures.append(f"{folder} is no folder")
    if not failures:
        for entry in sorted(os.listdir(args.signed_dir)):
            path = os.path.join(args.signed_dir, entry)
            kind = view_kind(entry, args.old) if os.path.isfile(path) else None
            if kind:
                pairs.append((entry, args.new + entry[len(args.old):], kind))
            elif not any(fnmatch.fnmatch(entry, pattern) for pattern in args.skip):
                failures.append(f"{entry}: not a known view of {args.old}")
        expected = {renamed for _, renamed, _ in pairs}
        for entry in sorted(os.listdir(args.renamed_dir)):
            if entry not in expected:
                failures.append(f"{entry}: unexpected in {args.renamed_dir}")
        if not pairs:
            failures.append(f"no views of {args.old} in {args.signed_dir}")

    print(f"Renamed views, {args.old} to {args.new}")
    print(f"  signed-off  {args.signed_dir}")
    print(f"  renamed     {args.renamed_dir}")
    print()

    rows = [("view", "lines changed", "expected", "result")]
    layout_report = []
    for signed_name, renamed_name, kind in pairs:
        signed_path = os.path.join(args.signed_dir, signed_name)
        renamed_path = os.path.join(args.renamed_dir, renamed_name)
        if not os.path.isfile(renamed_path):
            rows.append((renamed_name, "-", "-", "FAIL"))
            failures.append(f"{renamed_name}: missing")
            continue
        try:
            if kind == "layout":
                layout_report.append(f"Layout {renamed_name}")
                reasons = compare_layout(signed_path, renamed_path, args.old, args.new, layout_report)
                changed, places = "top cell", "top cell"
            else:
                changed, places, reasons = compare_text(kind, signed_path, renamed_path, args.old, args.new)
        except Exception as error:
            changed, places, reasons = "-", "-", [f"unreadable: {error}"]
        rows.append((renamed_name, changed, places, "FAIL" if reasons else "pass"))
        failures += [f"{renamed_name}: {reason}" for reason in reasons]

    print("\n".join(columns(rows)))
    if layout_report:
        print()
        print("\n".join(layout_report))
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("RENAMED VIEWS FAIL" if failures else "RENAMED VIEWS PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

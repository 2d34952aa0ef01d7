#!/usr/bin/env python3
# ------------------------------------------------------------------
# rename_views.py : hand-off views under a new cell name
# ------------------------------------------------------------------

import argparse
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


class RenameError(Exception):
    pass


def view_kind(file_name, old):
    if not file_name.startswith(old):
        return None
    rest = file_name[len(old):]
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, rest):
            return kind
    return None


def substitute(pattern, replacement, text, where, allowed):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count not in allowed:
        raise RenameError(f"{where}: {count} places found, {' or '.join(map(str, allowed))} expected")
    return result, count


# ------------------------------------------------------------------
# text views
# ------------------------------------------------------------------

def rename_netlist(text, old, new, where):
    if re.search(rf"^\s*module\s+{re.escape(new)}(?=[\s(;])", text, re.M):
        raise RenameError(f"{where}: a module {new} is present already")
    if re.search(rf"^\s*{re.escape(old)}\s+\S+\s*\(", text, re.M):
        raise RenameError(f"{where}: {old} is instantiated, so it is not the top module")
    return substitute(rf"^(\s*module\s+){re.escape(old)}(?=[\s(;])", rf"\g<1>{new}", text, where, [1])


def rename_lef(text, old, new, where):
    if re.search(rf"^\s*MACRO\s+{re.escape(new)}[ \t]*$", text, re.M):
        raise RenameError(f"{where}: a macro {new} is present already")
    start = re.search(rf"^\s*MACRO\s+{re.escape(old)}[ \t]*$", text, re.M)
    end = re.search(rf"^\s*END\s+{re.escape(old)}[ \t]*$", text, re.M)
    if not start or not end or end.start() < start.end():
        raise RenameError(f"{where}: no MACRO {old} ... END {old}")
    head, body, tail = text[:start.start()], text[start.start():end.end()], text[end.end():]

    body, macro = substitute(rf"^(\s*MACRO\s+){re.escape(old)}(?=[ \t]*$)", rf"\g<1>{new}", body, where + " MACRO", [1])
    body, closing = substitute(rf"^(\s*END\s+){re.escape(old)}(?=[ \t]*$)", rf"\g<1>{new}", body, where + " END", [1])
    body, foreign = substitute(rf"^(\s*FOREIGN\s+){re.escape(old)}(?=\s)", rf"\g<1>{new}", body, where + " FOREIGN", [0, 1])
    for other in (head, tail):
        if re.search(rf"^\s*MACRO\s+{re.escape(old)}\s", other, re.M):
            raise RenameError(f"{where}: more than one MACRO {old}")
    return head + body + tail, macro + closing + foreign


def rename_liberty(text, old, new, where):
    library = re.compile(r'^(\s*library\s*\(\s*"?)([^"\s)]+)(?="?\s*\))', re.M)
    names = library.findall(text)
    if len(names) != 1:
        raise RenameError(f"{where}: {len(names)} library groups, 1 expected")
    count = 0
    name = names[0][1]
    if name == old or name.startswith(old + "_"):
        text = library.sub(lambda match: match.group(1) + new + match.group(2)[len(old):], text)
        count += 1

    if re.search(rf'^\s*cell\s*\(\s*"?{re.escape(new)}"?\s*\)', text, re.M):
        raise RenameError(f"{where}: a cell {new} is present already")
    text, cells = substitute(rf'^(\s*cell\s*\(\s*"?){re.escape(old)}(?="?\s*\))', rf"\g<1>{new}", text, where + " cell", [1])
    return text, count + cells


def rename_spef(text, old, new, where):
    return substitute(rf'^(\*DESIGN\s+"){re.escape(old)}(?=")', rf"\g<1>{new}", text, where, [1])


def rename_sdc(text, old, new, where):
    return re.subn(rf"^(\s*current_design\s+\{{?){re.escape(old)}(?=\}}?[ \t]*$)", rf"\g<1>{new}", text, flags=re.M)


TEXT_RENAMES = {"netlist": rename_netlist, "lef": rename_lef, "liberty": rename_liberty,
                "spef": rename_spef, "sdc": rename_sdc}


def rename_text(kind, source, target, old, new):
    try:
        text = open(source, "rb").read().decode("latin-1")
    except OSError as error:
        raise RenameError(f"{source}: {error.strerror}")
    text, count = TEXT_RENAMES[kind](text, old, new, os.path.basename(source))
    with open(target, "wb") as output:
        output.write(text.encode("latin-1"))
    return count


# ------------------------------------------------------------------
# layout
# ------------------------------------------------------------------

# Timestamps are left out of the written stream, so that the same input
# always gives the same file. The library name and database unit are
# those of the input.
def rename_layout(source, target, old, new):
    try:
        import klayout.db as db
    except ImportError:
        raise RenameError("the klayout Python module is not available (run with $PYTHON_EXE)")

    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        raise RenameError(f"{source}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise RenameError(f"{source}: top cells {tops}, only {old} expected")
    if layout.has_cell(new):
        raise RenameError(f"{source}: a cell {new} is present already")
    layout.rename_cell(layout.cell_by_name(old), new)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.dbu = layout.dbu
    options.gds2_write_timestamps = False
    options.gds2_write_cell_properties = True
    options.gds2_write_file_properties = True
    libname = layout.meta_info_value("libname")
    if libname:
        options.gds2_libname = libname
    layout.write(target, options)
    return 1


# ------------------------------------------------------------------
# main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="write a set of hand-off views under a new cell name")
    parser.add_argument("old_dir")
    parser.add_argument("new_dir")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN",
                        help="leave out entries of OLD_DIR matching this pattern, which are not views")
    args = parser.parse_args()

    for name in (args.old, args.new):
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            sys.exit(f"rename_views: '{name}' is no plain cell name")
    if args.old == args.new:
        sys.exit("rename_views: the old and new names are the same")
    if not os.path.isdir(args.old_dir):
        sys.exit(f"rename_views: {args.old_dir} is no folder")
    if os.path.exists(args.new_dir) and os.listdir(args.new_dir):
        sys.exit(f"rename_views: {args.new_dir} is not empty")
    if os.path.exists(args.new_dir) and os.path.samefile(args.old_dir, args.new_dir):
        sys.exit("rename_views: the two folders are the same")

    # Classify every entry before writing
    views, skipped, unknown = [], [], []
    for entry in sorted(os.listdir(args.old_dir)):
        path = os.path.join(args.old_dir, entry)
        kind = view_kind(entry, args.old) if os.path.isfile(path) else None
        if kind:
            views.append((entry, kind))
        elif any(fnmatch.fnmatch(entry, pattern) for pattern in args.skip):
            skipped.append(entry)
        else:
            unknown.append(entry)
    if unknown:
        sys.exit(f"rename_views: not a known view of {args.old} in {args.old_dir}: {' '.join(unknown)}")
    if not views:
        sys.exit(f"rename_views: no views of {args.old} in {args.old_dir}")

    os.makedirs(args.new_dir, exist_ok=True)
    rows = [("view", "written as", "places", "seconds")]
    for entry, kind in views:
        source = os.path.join(args.old_dir, entry)
        written = args.new + entry[len(args.old):]
        target = os.path.join(args.new_dir, written)
        start = time.time()
        try:
            if kind == "layout":
                count = rename_layout(source, target, args.old, args.new)
            else:
                count = rename_text(kind, source, target, args.old, args.new)
        except RenameError as error:
            for row in rows[1:]:
                os.remove(os.path.join(args.new_dir, row[1]))
            if os.path.exists(target):
                os.remove(target)
            sys.exit(f"rename_views: {error}")
        rows.append((entry, written, count, f"{time.time() - start:.1f}"))

    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    print(f"Views of {args.old} written as {args.new} into {args.new_dir}")
    for row in rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    if skipped:
        print(f"  left out, not views: {' '.join(skipped)}")


if __name__ == "__main__":
    main()

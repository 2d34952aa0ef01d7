#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_picture.py : changed wiring of a metal-only change
# ------------------------------------------------------------------

# Runs with a Python that has the klayout module. Labels use the view's
# bitmap font, which keeps its pixel size at any zoom, so their extent is
# worked out from the picture's scale.

import argparse
import collections
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

from drc_windows import grid_shape
from eco_def import Technology, read_nets, split_entry, unescape

UM = 1000
METALS = ["M1", "M2", "M3"]
SPARE = re.compile(r"spare_([a-z0-9]+)_g(\d+)_([a-z0-9]+)_\d+$")
OUTPUTS = ("Y", "QN")
TIES = ("tielo", "tiehi")

# M1 holds little more than the via landings on the pins, which are
# drawn at least this many pixels wide so that they show
LANDING = 5

# Bitmap font of size 3, measured in pixels
FONT_SIZE = 3
CHAR_WIDTH = 13
TEXT_LOW = 6
TEXT_HIGH = 26

# ------------------------------------------------------------------
# Colours, bottom to top
# ------------------------------------------------------------------

BACKGROUND = 0x141414
STYLES = [
    ("die",              None,     0xA0A0A0, 1, None),
    ("macro",            0x505050, None,     1, None),
    ("overview unit",    0x78FFA0, None,     1, None),
    ("other",            0x242424, 0x343434, 1, None),
    ("unit",             0x2E4636, 0x46664F, 1, None),
    ("spare",            0x3E3A1C, 0x5E5628, 1, None),
    ("kept M2",          0x6E2A5A, None,     1, None),
    ("kept M3",          0x1E5474, None,     1, None),
    ("added M2",         0xFF50C8, None,     1, None),
    ("added M3",         0x40C0FF, None,     1, None),
    ("kept M1",          0x8A5C22, None,     1, None),
    ("added M1",         0xFFA030, None,     1, None),
    ("removed",          None,     0xFF3030, 1, None),
    ("window",           None,     0xA0A0A0, 1, 1),
    ("window text",      0x9A9A9A, None,     1, None),
    ("mark",             None,     0xFFFFFF, 2, 2),
    ("panel",            None,     0x707070, 1, None),
    ("view",             None,     0xFFFFFF, 2, None),
    ("used",             None,     0xFFE000, 3, None),
    ("rewired",          None,     0xFFFFFF, 3, None),
    ("dead",             None,     0xB070FF, 3, None),
    ("leader",           0xB0B0B0, None,     1, None),
    ("backing",          BACKGROUND, None,   1, None),
    ("text",             0xF0F0F0, None,     1, None),
]


# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------

def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_cells(path, sizes):
    text = open(path).read()
    die = db.Box(*[int(value) for value in
                   re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()])
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    unknown = set()
    for found in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", components, re.S | re.M):
        name, master, rest = found.groups()
        place = re.search(r"(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(2)), int(place.group(3))
        cells[unescape(name)] = (master, db.Box(x, y, x + round(width * UM), y + round(height * UM)))
    if unknown:
        sys.exit(f"eco picture: no LEF size for {', '.join(sorted(unknown))}")
    return die, cells


def read_wiring(path):
    lines, entries = read_nets(path)
    wiring = {}
    for name, (first, last) in entries.items():
        head, pieces = split_entry(lines[first:last], f"{path}: {name}")
        pins = {(unescape(cell), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))}
        wiring[unescape(name)] = (pins, collections.Counter(
            line.strip().replace("+ ROUTED ", "NEW ", 1).rstrip(";").strip() for line in pieces))
    return wiring


def shapes_of(technology, pieces):
    found = collections.defaultdict(list)
    for line in pieces:
        for layer, box in technology.piece_shapes(line):
            found[layer].append(db.Box(*box))
    return found


def bounds(boxes):
    total = db.Box()
    for box in boxes:
        total += box
    return total


def clusters(boxes, reach):
    """Groups of names whose boxes lie within reach of each other."""
    groups = []
    for name, box in sorted(boxes.items()):
        near = [group for group in groups if any(box.enlarged(reach, reach).overlaps(boxes[other]) for other in group)]
        merged = [name] + [member for group in near for member in group]
        groups = [group for group in groups if group not in near] + [merged]
    return [sorted(group) for group in groups]


# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

class Canvas:
    def __init__(self, pixels_per_um):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / UM
        self.top = self.layout.create_cell("eco_picture")
        self.pixel = UM / pixels_per_um
        self.layers = {name: self.layout.layer(index + 1, 0) for index, (name, *_) in enumerate(STYLES)}
        self.labels = db.Box()

    def box(self, style, box, clip=None, place=db.ICplxTrans(), least=0):
        if clip is not None:
            box = box & clip
            if box.empty():
                return
        box = box.transformed(place)
        grow_x = max(0, round((least * self.pixel - box.width()) / 2))
        grow_y = max(0, round((least * self.pixel - box.height()) / 2))
        self.top.shapes(self.layers[style]).insert(box.enlarged(grow_x, grow_y))

    def line(self, start, end):
        points = [db.Point(round(x), round(y)) for x, y in (start, end)]
        self.top.shapes(self.layers["leader"]).insert(db.Path(points, round(1.5 * self.pixel)))

    def extent(self, string, x, y, align="left"):
        """Box of a label whose anchor row is at y."""
        width = len(string) * CHAR_WIDTH * self.pixel
        left = x - {"left": 0, "centre": width / 2, "right": width}[align]
        return db.Box(round(left), round(y + TEXT_LOW * self.pixel), round(left + width),
                      round(y + TEXT_HIGH * self.pixel))

    def text(self, string, x, y, align="left", style="text", backed=False):
        box = self.extent(string, x, y, align)
        if backed:
            self.box("backing", box.enlarged(round(3 * self.pixel), round(2 * self.pixel)))
        self.top.shapes(self.layers[style]).insert(db.Text(string, db.Trans(box.left, round(y))))
        self.labels += box
        return box

    def render(self, path, frame):
        handle, scratch = tempfile.mkstemp(suffix=".oas")
        os.close(handle)
        self.layout.write(scratch)
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-font", "0")
        view.set_config("default-font-size", str(FONT_SIZE))
        view.load_layout(scratch, False)
        view.clear_layers()
        for name, fill, frame_colour, width, line_style in STYLES:
            info = self.layout.get_info(self.layers[name])
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill if fill is not None else frame_colour
            node.frame_color = frame_colour if frame_colour is not None else fill
            node.dither_pattern = 0 if fill is not None else 1
            node.width = width
            if line_style is not None:
                node.line_style = line_style
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_box(db.DBox(frame.left / UM, frame.bottom / UM, frame.right / UM, frame.top / UM))
        width, height = round(frame.width() / self.pixel), round(frame.height() / self.pixel)
        view.save_image(path, width, height)
        os.remove(scratch)
        return width, height


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def", help="DEF before the change")
    parser.add_argument("final_def", help="DEF after the change")
    parser.add_argument("picture")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--unit", default="u_decoder.", help="instance prefix of the unit drawn light")
    parser.add_argument("--unit-name", default="decoder", help="name of that unit in the legend")
    parser.add_argument("--windows", type=int, help="layout-rule windows of the die, drawn as a grid")
    parser.add_argument("--mark-window", help="window column,row to outline")
    parser.add_argument("--margin", type=float, default=2.0, help="um around the changed wiring")
    parser.add_argument("--scale", type=float, default=28.0, help="pixels per um of the main panel")
    arguments = parser.parse_args()

    die, cells = read_cells(arguments.final_def, cell_sizes(arguments.lefs))
    start = read_wiring(arguments.start_def)
    final = read_wiring(arguments.final_def)
    start_technology = Technology(arguments.tech_lef, arguments.start_def)
    final_technology = Technology(arguments.tech_lef, arguments.final_def)
    nothing = (set(), collections.Counter())

    # Changed nets and their wiring
    changed = sorted(name for name in set(start) | set(final)
                     if start.get(name, nothing)[1] != final.get(name, nothing)[1])
    added, kept, removed = (collections.defaultdict(list) for _ in range(3))
    for name in changed:
        before, after = start.get(name, nothing)[1], final.get(name, nothing)[1]
        for layer, boxes in shapes_of(final_technology, after - before).items():
            added[layer] += boxes
        for layer, boxes in shapes_of(final_technology, after & before).items():
            kept[layer] += boxes
        for layer, boxes in shapes_of(start_technology, before - after).items():
            removed[layer] += boxes
    strays = sorted(layer for layer in set(added) | set(removed) if layer not in METALS + ["V1", "V2"])
    if strays:
        sys.exit(f"eco picture: the change has wiring on {', '.join(strays)}, which is not drawn")
    if not any(added[layer] or removed[layer] for layer in METALS):
        sys.exit("eco picture: the two DEFs have the same wiring")

    # Cells of the change
    used, rewired, dead = set(), set(), set()
    for name in changed:
        pins_before, pins_after = start.get(name, nothing)[0], final.get(name, nothing)[0]
        for cell, pin in pins_after:
            spare = SPARE.match(cell)
            if spare and spare.group(3) not in TIES and pin in OUTPUTS:
                used.add(cell)
        for cell, pin in pins_after - pins_before:
            if not cell.startswith("spare_") and cell in cells:
                rewired.add(cell)
        for cell, pin in pins_before - pins_after:
            if not cell.startswith("spare_") and pin in OUTPUTS and cell in cells:
                dead.add(cell)
    rewired -= dead
    if not used:
        sys.exit("eco picture: no spare cell drives a changed net")
    kinds = {name: "used" for name in used}
    kinds.update({name: "rewired" for name in rewired})
    kinds.update({name: "dead" for name in dead})

    def short(name, group=None):
        if group:
            return name[len(group):]
        if name.startswith("spare_"):
            return name[len("spare_"):]
        name = re.sub(r"\$.*", "", name)
        return name[len(arguments.unit):] if name.startswith(arguments.unit) else name

    canvas = Canvas(arguments.scale)
    pixel = canvas.pixel
    change = bounds(box for layer in METALS for box in added[layer] + removed[layer])
    crop = change.enlarged(round(arguments.margin * UM), round(arguments.margin * UM))

    def draw_area(source, place=db.ICplxTrans()):
        for name, (_, box) in cells.items():
            if box.overlaps(source) and box.width() < 10 * UM:
                style = "unit" if name.startswith(arguments.unit) else "spare" if name.startswith("spare_") else "other"
                canvas.box(style, box, source, place)
        for layer in METALS:
            least = LANDING if layer == "M1" else 0
            for box in kept[layer]:
                canvas.box("kept " + layer, box, source, place, least)
            for box in added[layer]:
                canvas.box("added " + layer, box, source, place, least)
            for box in removed[layer]:
                canvas.box("removed", box, source, place, least)
        canvas.box("panel", source, None, place)

    # Main panel
    draw_area(crop)
    if arguments.windows:
        columns, rows = grid_shape(arguments.windows, die.width() / UM, die.height() / UM)
        pitch_x, pitch_y = die.width() / columns, die.height() / rows
        for column in range(columns):
            for row in range(rows):
                window = db.Box(round(column * pitch_x), round(row * pitch_y),
                                round((column + 1) * pitch_x), round((row + 1) * pitch_y))
                if not window.overlaps(crop):
                    continue
                canvas.box("window", window, crop)
                inside = window & crop
                label = f"({column},{row})"
                if canvas.extent(label, 0, 0).width() < inside.width() - 8 * pixel and inside.height() > 40 * pixel:
                    canvas.text(label, inside.left + 4 * pixel, inside.top - 30 * pixel, style="window text")
                if arguments.mark_window == f"{column},{row}":
                    canvas.box("mark", window, crop)
    for name, kind in kinds.items():
        canvas.box(kind, cells[name][1], crop)
    bar = db.Box(crop.left + UM, crop.bottom + UM, crop.left + 6 * UM, crop.bottom + UM + round(4 * pixel))
    canvas.box("text", bar)
    canvas.text("5 um", bar.left, bar.top + 2 * pixel, backed=True)

    # Cells close together get a magnified view, the others a label
    groups = clusters({name: cells[name][1] for name in kinds}, 2 * UM)
    views = []
    callouts = []
    for members in sorted(groups, key=lambda members: -bounds(cells[name][1] for name in members).top):
        if len(members) == 1:
            callouts.append(members[0])
            continue
        spares = {SPARE.match(name).groups()[:2] for name in members if SPARE.match(name)}
        if len(spares) == 1 and all(kinds[name] == "used" for name in members):
            unit, group = spares.pop()
            title = f"{unit} spare group {group}"
            prefix = f"spare_{unit}_"
        else:
            parts = [short(name) for name in members if kinds[name] == "rewired"]
            parts = [" and ".join(parts) + " rewired"] if parts else []
            parts += [f"{sum(1 for name in members if kinds[name] == kind)} {kind}"
                      for kind in ("used", "dead") if any(kinds[name] == kind for name in members)]
            title = ", ".join(parts).replace(" dead", " left dead")
            prefix = None
        source = bounds(cells[name][1] for name in members).enlarged(600, 600)
        views.append((chr(ord("A") + len(views)), title, prefix, members, source))

    # Labels of the main panel, to its right
    right = crop.right + round(8 * pixel)
    floor = crop.top
    width = 0
    for name in sorted(callouts, key=lambda name: -cells[name][1].center().y):
        box = cells[name][1]
        y = min(box.center().y - 16 * pixel, floor)
        label = canvas.text(short(name), right, y)
        canvas.line((box.right, box.center().y), (right - 2 * pixel, label.center().y))
        floor = label.bottom - 14 * pixel
        width = max(width, label.right - crop.right)
    for letter, title, _, _, source in views:
        canvas.box("view", source, crop)
        canvas.text(letter, source.left - 6 * pixel, source.center().y - 16 * pixel, "right", backed=True)

    # Magnified views
    column = crop.right + width + 3 * UM
    overhead = 150 * pixel
    scale = 1.0
    if views:
        scale = (crop.height() - len(views) * overhead) / sum(source.height() for *_, source in views)
        scale = min(8.0, scale, 30 * UM / max(source.width() for *_, source in views))
    top = crop.top
    view_right = column
    for letter, title, prefix, members, source in views:
        height = round(source.height() * scale)
        area = db.Box(column, top - round(76 * pixel) - height, column + round(source.width() * scale),
                      top - round(76 * pixel))
        place = db.ICplxTrans(scale, 0, False, area.left - source.left * scale, area.bottom - source.bottom * scale)
        draw_area(source, place)
        for name in members:
            canvas.box(kinds[name], cells[name][1], None, place)
        canvas.text(f"{letter}  {title}, x{scale:.1f}", area.left, top - 28 * pixel)

        # The upper half of the cells is labelled above the view, the rest below
        ranked = sorted(members, key=lambda name: (-cells[name][1].center().y, cells[name][1].center().x))
        upper = (len(ranked) + 1) // 2
        for above, row_members in ((True, ranked[:upper]), (False, ranked[upper:])):
            row_members.sort(key=lambda name: cells[name][1].center().x)
            if not row_members:
                continue
            slot = max(area.width(), canvas.extent("x" * 12, 0, 0).width() * len(row_members)) / len(row_members)
            for index, name in enumerate(row_members):
                box = cells[name][1].transformed(place)
                x = area.left + (index + 0.5) * slot
                y = area.top + 6 * pixel if above else area.bottom - 30 * pixel
                label = canvas.text(short(name, prefix), x, y, "centre")
                end = label.bottom - 2 * pixel if above else label.top + 2 * pixel
                canvas.line((x, end), (box.center().x, box.center().y))
                view_right = max(view_right, label.right, area.right)
        top = area.bottom - round(74 * pixel)

    # Die overview
    left = view_right + 3 * UM
    width = 14 * UM
    overview = width / die.width()
    area = db.Box(left, crop.top - 40 * pixel - round(die.height() * overview), left + width, crop.top - 40 * pixel)
    place = db.ICplxTrans(overview, 0, False, area.left, area.bottom)
    canvas.box("die", die, None, place)
    for name, (_, box) in cells.items():
        if box.width() > 10 * UM:
            canvas.box("macro", box, None, place)
        elif name.startswith(arguments.unit):
            canvas.box("overview unit", box, None, place)
    canvas.box("view", crop, None, place)
    canvas.text(f"die {die.width() / UM:.2f} x {die.height() / UM:.2f} um", area.left, area.top + 4 * pixel)

    # Legend
    row = area.bottom - 2 * UM
    entries = [([f"added {layer}", f"kept {layer}"], f"{layer} added, kept") for layer in METALS]
    entries[0] = (entries[0][0], entries[0][1] + ", enlarged")
    entries += [
        (["removed"], "wiring removed"),
        (["used"], "spare cell used"),
        (["rewired"], "cell rewired"),
        (["dead"], "cell left dead, inputs tied"),
        (["spare"], "spare cell left"),
        (["unit"], f"{arguments.unit_name} cell"),
        (["other"], "other cell"),
        (["overview unit"], f"{arguments.unit_name}, in the die view"),
    ]
    if arguments.windows:
        entries += [(["window"], "layout-rule window")]
    if arguments.mark_window:
        entries += [(["mark"], f"window ({arguments.mark_window})")]
    swatch = round(26 * pixel)
    for styles, label in entries:
        for index, style in enumerate(styles):
            x = left + index * (swatch + round(6 * pixel))
            canvas.box(style, db.Box(x, row, x + swatch, row + round(18 * pixel)))
        canvas.text(label, left + 2 * swatch + round(20 * pixel), row - 6 * pixel)
        row -= round(34 * pixel)

    frame = (canvas.top.bbox() + canvas.labels).enlarged(round(20 * pixel), round(20 * pixel))
    width, height = canvas.render(arguments.picture, frame)

    # Report
    print(f"eco picture: {len(changed)} nets with changed wiring, "
          f"{sum(1 for name in changed if name in final)} of them in the changed layout")
    for layer in METALS:
        print(f"eco picture: {layer} {len(added[layer])} shapes added, {len(kept[layer])} kept, "
              f"{len(removed[layer])} removed")
    for name, kind in sorted(kinds.items(), key=lambda item: (item[1], item[0])):
        box = cells[name][1]
        print(f"eco picture: {kind:8s} {name} {cells[name][0]} at ({box.left / UM:.3f}, {box.bottom / UM:.3f})")
    for letter, title, _, members, source in views:
        print(f"eco picture: view {letter}, {title}, {len(members)} cells, x{scale:.1f}")
    print(f"eco picture: changed wiring x {change.left / UM:.2f} to {change.right / UM:.2f} um, "
          f"y {change.bottom / UM:.2f} to {change.top / UM:.2f} um")
    print(f"eco picture: {arguments.picture} {width} x {height} pixels")


if __name__ == "__main__":
    main()

# ------------------------------------------------------------------
# eco_def.py : DEF net entries and the shapes of their wiring
# ------------------------------------------------------------------

import re
import sys


# ------------------------------------------------------------------
# net entries
# ------------------------------------------------------------------

def read_nets(path):
    """The file as lines, and the NETS entries by name with their spans."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"{path}:{index + 1}: not the start of a net")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return lines, entries


def unescape(name):
    return name.replace("\\", "")


WIRING = re.compile(r"\s*(\+ ROUTED|NEW) ")


def split_entry(text, where):
    """Connection lines and wiring lines of an entry, without its closing
    semicolon. Each wiring line must hold one routed piece, as the
    database writes them."""
    first = next((index for index, line in enumerate(text) if WIRING.match(line)), len(text))
    head = list(text[:first])
    pieces = list(text[first:])
    last = pieces if pieces else head
    last[-1] = re.sub(r"\s*;\s*$", "", last[-1]) + "\n"
    for line in pieces:
        if not WIRING.match(line):
            sys.exit(f"{where}: wiring line not understood: {line.strip()}")
        if re.search(r"\s(NEW|\+)\s", line[WIRING.match(line).end():]):
            sys.exit(f"{where}: more than one piece on a line: {line.strip()}")
    return head, pieces


def join_entry(head, pieces):
    """An entry from connection lines and wiring lines in any order."""
    lines = list(head)
    for index, line in enumerate(pieces):
        keyword = WIRING.match(line).group(1)
        if index == 0 and keyword == "NEW":
            line = line.replace("NEW", "+ ROUTED", 1)
        elif index > 0 and keyword != "NEW":
            line = line.replace(keyword, "NEW", 1)
        lines.append(line)
    lines[-1] = lines[-1].rstrip("\n").rstrip() + " ;\n"
    return lines


# ------------------------------------------------------------------
# geometry
# ------------------------------------------------------------------

class Technology:
    """Routing layer widths, layer order and via shapes, in DEF units."""

    def __init__(self, lef_path, def_path, units=1000):
        self.order = []
        self.width = {}
        self.vias = {}
        self._read_lef(lef_path, units)
        self._read_def_vias(def_path)

    def _read_lef(self, path, units):
        with open(path) as handle:
            text = re.sub(r"#.*", "", handle.read())
        for name, body in re.findall(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1", text, re.M | re.S):
            if re.search(r"TYPE\s+(ROUTING|CUT|MASTERSLICE)", body):
                self.order.append(name)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if width and re.search(r"TYPE\s+ROUTING", body):
                self.width[name] = round(float(width.group(1)) * units)
        for name, body in re.findall(r"^\s*VIA (\S+).*?\n(.*?)^\s*END \1", text, re.M | re.S):
            shapes = []
            for layer, rects in re.findall(r"LAYER (\S+)\s*;(.*?)(?=LAYER|\Z)", body, re.S):
                for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                    x1, y1, x2, y2 = (round(float(value) * units) for value in rect.split())
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            self.vias[name] = shapes

    def _read_def_vias(self, path):
        text = []
        with open(path) as handle:
            for line in handle:
                if line.startswith("VIAS "):
                    text.append(line)
                elif text:
                    text.append(line)
                    if line.startswith("END VIAS"):
                        break
                elif line.startswith(("COMPONENTS", "NETS")):
                    break
        for entry in re.findall(r"-\s+(\S+)(.*?);", "".join(text), re.S):
            name, body = entry
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            if "+ VIARULE" in body:
                shapes = self._generated(body)
            self.vias[name] = shapes

    @staticmethod
    def _generated(body):
        def numbers(key, count):
            match = re.search(rf"\+ {key}((?:\s+-?\d+){{{count}}})", body)
            return [int(value) for value in match.group(1).split()] if match else [0] * count

        bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body).groups()
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2) if "+ ROWCOL" in body else (1, 1)
        origin_x, origin_y = numbers("ORIGIN", 2)
        bottom_dx, bottom_dy, top_dx, top_dy = numbers("OFFSET", 4)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        x1, y1 = origin_x - width // 2, origin_y - height // 2
        x2, y2 = x1 + width, y1 + height
        return [
            (bottom, (x1 - bottom_x + bottom_dx, y1 - bottom_y + bottom_dy, x2 + bottom_x + bottom_dx, y2 + bottom_y + bottom_dy)),
            (cut, (x1, y1, x2, y2)),
            (top, (x1 - top_x + top_dx, y1 - top_y + top_dy, x2 + top_x + top_dx, y2 + top_y + top_dy)),
        ]

    def other_layer(self, via, layer):
        layers = sorted({shape[0] for shape in self.vias[via]}, key=self.order.index)
        return layers[-1] if layer == layers[0] else layers[0]

    def piece_shapes(self, line):
        """Shapes of one wiring piece as (layer, (x1, y1, x2, y2))."""
        tokens = re.findall(r"\(|\)|[^\s()]+", line[WIRING.match(line).end():])
        layer = tokens.pop(0)
        shapes = []
        point = None
        virtual = False
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                half = self.width[layer] // 2
                extension = int(values[2]) if len(values) > 2 else half
                if point is not None and not virtual:
                    start_extension = point[2]
                    x1, x2 = sorted((point[0], x))
                    y1, y2 = sorted((point[1], y))
                    if y1 == y2:
                        low, high = (start_extension, extension) if point[0] <= x else (extension, start_extension)
                        shapes.append((layer, (x1 - low, y1 - half, x2 + high, y2 + half)))
                    else:
                        low, high = (start_extension, extension) if point[1] <= y else (extension, start_extension)
                        shapes.append((layer, (x1 - half, y1 - low, x2 + half, y2 + high)))
                point = (x, y, extension)
                virtual = False
                index = close + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                index += 7
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token in self.vias:
                for via_layer, (x1, y1, x2, y2) in self.vias[token]:
                    shapes.append((via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
                layer = self.other_layer(token, layer)
                index += 1
            else:
                sys.exit(f"wiring not understood at {token}: {line.strip()}")
            if token not in ("(", "VIRTUAL"):
                virtual = False
        if point is not None and not shapes:
            half = self.width[layer] // 2
            shapes.append((layer, (point[0] - half, point[1] - half, point[0] + half, point[1] + half)))
        return shapes


def touch(first, second):
    """Whether two shape lists share a layer on which boxes meet or overlap."""
    for layer, (ax1, ay1, ax2, ay2) in first:
        for other, (bx1, by1, bx2, by2) in second:
            if layer == other and ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                return True
    return False

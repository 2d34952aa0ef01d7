#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_record.py : cells, inversions and hold buffers of a netlist
# ------------------------------------------------------------------

import argparse
import collections
import gzip
import re
import sys

STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;.:=])
""", re.S | re.X)


class RecordError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.area = 0.0
        self.sequential = False
        self.latch = False
        self.clock_gate = False
        self.leakage = []


LEAKAGE_UNITS = {"1pW": 1e-6, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        handle = opener(path, "rt")
        lines = handle.read().splitlines()
        handle.close()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error}")

    stack = []
    cell = None
    pin = None
    leakage = None
    unit = None
    found = 0
    for number, line in enumerate(lines, 1):
        line = re.sub(r"/\*.*?\*/", "", line).strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            depth = len(stack)
            if kind == "cell" and depth == 1:
                cell = cells.setdefault(name, Cell(name))
                found += 1
            elif kind in ("pin", "bus") and depth == 2 and cell:
                pin = name
            elif kind == "ff" and depth == 2 and cell:
                cell.sequential = True
            elif kind == "latch" and depth == 2 and cell:
                cell.latch = True
            elif kind == "leakage_power" and depth == 2 and cell:
                leakage = {"value": None, "when": None}
            stack.append(kind)
            line = line[group.end():]
        attribute = re.match(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;?\s*$", line)
        if attribute and cell:
            key, value = attribute.group(1), attribute.group(2).strip().strip('"')
            if key == "area" and len(stack) == 2:
                cell.area = float(value)
            elif key == "clock_gating_integrated_cell" and len(stack) == 2:
                cell.clock_gate = True
            elif key == "direction" and len(stack) == 3 and pin:
                cell.pins[pin] = value
            elif key == "clock" and value == "true" and len(stack) == 3 and pin:
                cell.clock_pins.add(pin)
            elif key in ("value", "when") and len(stack) == 3 and leakage is not None:
                leakage[key] = value
        elif attribute and attribute.group(1) == "leakage_power_unit" and len(stack) == 1:
            unit = attribute.group(2).strip().strip('"')
        for _ in range(line.count("}")):
            if not stack:
                raise RecordError(f"{path}:{number}: unbalanced brace")
            kind = stack.pop()
            if kind in ("pin", "bus") and len(stack) == 2:
                pin = None
            if kind == "leakage_power" and len(stack) == 2 and leakage is not None:
                if leakage["value"] is None:
                    raise RecordError(f"{path}:{number}: leakage_power of {cell.name} without a value")
                scale = LEAKAGE_UNITS.get(unit)
                if scale is None:
                    raise RecordError(f"{path}:{number}: leakage_power_unit {unit!r} is not known")
                cell.leakage.append((float(leakage["value"]) * scale, leakage["when"]))
                leakage = None
            if kind == "cell" and len(stack) == 1:
                cell = None
    if stack:
        raise RecordError(f"{path}: ends inside a {stack[-1]} group")
    if not found:
        raise RecordError(f"{path}: no cells")


# ------------------------------------------------------------------
# netlist
# ------------------------------------------------------------------

class Instance:
    __slots__ = ("name", "master", "pins", "kind", "family")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.kind = None
        self.family = None


class Netlist:
    def __init__(self):
        self.top = None
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        self.scalars = set()
        self.aliases = []


def tokens_of(text, path):
    position = 0
    line = 1
    tokens = []
    for found in TOKEN.finditer(text):
        if found.start() != position:
            raise RecordError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = found.lastgroup
        value = found.group()
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = found.end()
    if position != len(text):
        raise RecordError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        if self.index < len(self.tokens):
            line = self.tokens[self.index][2]
            raise RecordError(f"{self.path}:{line}: {message}, at {self.tokens[self.index][1]!r}")
        raise RecordError(f"{self.path}: {message}, at the end of the file")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail(f"expected {expected!r}" if expected else "expected more text")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value[1:]
        if kind != "name":
            self.index -= 1
            self.fail("expected a name")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            self.index -= 1
            self.fail("expected a number")
        return int(value)

    def declaration(self, netlist, keyword):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds:
                netlist.vectors[name] = bounds
                bits = [f"{name}[{bit}]" for bit in bit_range(*bounds)]
            else:
                netlist.scalars.add(name)
                bits = [name]
            if keyword == "input":
                netlist.inputs.update(bits)
            elif keyword == "output":
                netlist.outputs.update(bits)
            elif keyword == "inout":
                self.fail("inout ports are not expected")
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, netlist):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(netlist)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "constant":
            self.take()
            return ["'const"]
        if kind == "number":
            self.fail("bare numbers are not expected in connections")
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                return [f"{name}[{bit}]" for bit in bit_range(first, last)]
            self.take("]")
            if name not in netlist.vectors:
                self.fail(f"bit select of {name}, which is not a declared vector")
            return [f"{name}[{first}]"]
        if name in netlist.vectors:
            return [f"{name}[{bit}]" for bit in bit_range(*netlist.vectors[name])]
        if name not in netlist.scalars:
            self.fail(f"net {name} is not declared")
        return [name]

    def instance(self, netlist, master):
        name = self.identifier()
        if name in netlist.instances:
            self.fail(f"instance {name} appears twice")
        instance = Instance(name, master)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(netlist)
            self.take(")")
            if pin in instance.pins:
                self.fail(f"pin {pin} of {name} is connected twice")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail("expected ',' or ')' between connections")
        self.take(")")
        self.take(";")
        netlist.instances[name] = instance

    def module(self):
        netlist = Netlist()
        self.take("module")
        netlist.top = self.identifier()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.identifier()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail("no endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(netlist, word)
            elif word == "assign":
                self.take()
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                netlist.aliases.extend(zip(left, right))
            elif self.tokens[self.index][0] in ("name", "escaped"):
                master = self.identifier()
                self.instance(netlist, master)
            else:
                self.fail("expected a declaration, an assign or an instance")
        if self.index != len(self.tokens):
            self.fail("a flat netlist of one module is expected")
        return netlist


def bit_range(first, last):
    step = -1 if first >= last else 1
    return range(first, last + step, step)


# ------------------------------------------------------------------
# connectivity
# ------------------------------------------------------------------

def family_of(master):
    base = STD_CELL.sub("", master)
    found = re.match(r"(.+?)x(p?\d)", base)
    return found.group(1) if found else base


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.std = []
        self.spares = []
        self.macros = []
        self.link()

    def link(self):
        netlist = self.netlist
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in netlist.aliases:
            if right == "'const":
                continue
            left, right = root(left), root(right)
            if left != right:
                alias[left] = right

        unknown = set()
        for instance in netlist.instances.values():
            master = instance.master
            physical = master.startswith(PHYSICAL) and STD_CELL.search(master)
            if master not in self.cells:
                if physical and not instance.pins:
                    instance.kind = "physical"
                    continue
                unknown.add(master)
                continue
            cell = self.cells[master]
            if physical:
                instance.kind = "physical"
                continue
            instance.family = family_of(master)
            if not STD_CELL.search(master):
                instance.kind = "macro"
                self.macros.append(instance)
            else:
                if cell.clock_gate:
                    instance.kind = "gate"
                elif cell.sequential or cell.latch:
                    instance.kind = "flop"
                elif instance.family in ("INV", "BUF", "HB1", "HB2", "HB3", "HB4"):
                    instance.kind = "inverter" if instance.family == "INV" else "buffer"
                elif instance.family.startswith("TIE"):
                    instance.kind = "tie"
                else:
                    instance.kind = "logic"
                if name_is_spare(instance.name):
                    self.spares.append(instance)
                else:
                    self.std.append(instance)
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise RecordError(f"{instance.name}: {master} has no pin {pin} in the Liberty files")
                bits = [root(bit) for bit in bits]
                instance.pins[pin] = bits
                for bit in bits:
                    if bit == "'const":
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            other = self.driver[bit]
                            raise RecordError(f"net {bit} has two drivers, {other[0]} and {instance.name}")
                        self.driver[bit] = (instance.name, pin)
                    elif direction == "input":
                        self.loads[bit].append((instance.name, pin))
                    else:
                        raise RecordError(f"{master} pin {pin} has direction {direction}")
        if unknown:
            raise RecordError("no Liberty cell for " + ", ".join(sorted(unknown)[:8]))
        for port in netlist.inputs:
            port = root(port)
            if port in self.driver:
                raise RecordError(f"input port {port} is also driven by {self.driver[port][0]}")
            self.driver[port] = ("'port", port)
        for port in netlist.outputs:
            self.loads[root(port)].append(("'port", port))

    def instance(self, name):
        return self.netlist.instances[name]

    def net(self, name, pin):
        bits = self.netlist.instances[name].pins.get(pin)
        if not bits or bits[0] == "'const":
            return None
        return bits[0]

    def output_net(self, instance):
        cell = self.cells[instance.master]
        for pin, bits in instance.pins.items():
            if cell.pins[pin] == "output" and bits and bits[0] != "'const":
                return bits[0]
        return None

    def input_nets(self, instance):
        cell = self.cells[instance.master]
        return [bits[0] for pin, bits in instance.pins.items()
                if cell.pins[pin] == "input" and bits and bits[0] != "'const"]


# ------------------------------------------------------------------
# naming and tables
# ------------------------------------------------------------------

def name_is_spare(name):
    return name.startswith("spare_")


TOP_GROUPS = [
    (r"hold\d+$", "hold buffers"),
    (r"(clkbuf|clkload|clkinv|delaybuf)", "clock tree"),
    (r"(input|output)\d+$", "port buffers"),
    (r"(rebuffer|split|load_slew|max_cap|max_length|wire|place|gain)\d*", "timing repair"),
    (r"_\d+_$", "synthesis, top level"),
]


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    for pattern, label in TOP_GROUPS:
        if re.match(pattern, name):
            return "top: " + label
    return "top: other"


def subunit_of(name):
    parts = name.split(".")
    if len(parts) > 2:
        return parts[0] + "." + parts[1]
    return unit_of(name) + ("" if "." not in name else ", own logic")


def table(title, header, rows, note=None):
    lines = ["", title, "=" * len(title)]
    if note:
        lines.append(note)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(text).ljust(width) if column == 0 else str(text).rjust(width)
                           for column, (text, width) in enumerate(zip(header, widths))))
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) if column == 0 else str(text).rjust(width)
                               for column, (text, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# ------------------------------------------------------------------
# cells by type and unit
# ------------------------------------------------------------------

def cell_tables(design):
    std = design.std
    total = len(std)
    area = sum(design.cells[i.master].area for i in std)
    out = []

    by_master = collections.Counter(i.master for i in std)
    area_by_master = collections.Counter()
    for i in std:
        area_by_master[i.master] += design.cells[i.master].area
    rows = []
    for master, count in by_master.most_common(30):
        rows.append((master, count, share(count, total), f"{area_by_master[master]:.1f}"))
    rest = total - sum(count for _, count in by_master.most_common(30))
    rest_area = area - sum(area_by_master[m] for m, _ in by_master.most_common(30))
    rows.append((f"other {len(by_master) - 30} types", rest, share(rest, total), f"{rest_area:.1f}"))
    rows.append(("all standard cells", total, "100.0%", f"{area:.1f}"))
    out.append(table("Cells by type", ("Cell", "Count", "Share", "Area um2"), rows,
                     "Fill, decap and tap cells and the SRAM macros are left out."))

    by_family = collections.Counter(i.family for i in std)
    rows = [(family, count, share(count, total)) for family, count in by_family.most_common(20)]
    rest = total - sum(count for _, count in by_family.most_common(20))
    rows.append((f"other {max(0, len(by_family) - 20)} families", rest, share(rest, total)))
    out.append(table("Cells by family", ("Family", "Count", "Share"), rows))

    out.append(unit_table(design, "Cells by unit", unit_of))
    out.append(unit_table(design, "Cells by unit and sub-unit", subunit_of))
    return "\n".join(out)


def unit_table(design, title, key):
    std = design.std
    counts = collections.defaultdict(collections.Counter)
    areas = collections.Counter()
    for i in std:
        unit = key(i.name)
        counts[unit][i.kind] += 1
        counts[unit]["all"] += 1
        areas[unit] += design.cells[i.master].area
    rows = []
    for unit in sorted(counts, key=lambda name: -counts[name]["all"]):
        kinds = counts[unit]
        rows.append((unit, kinds["all"], share(kinds["all"], len(std)), kinds["flop"], kinds["gate"],
                     kinds["inverter"], kinds["buffer"], kinds["logic"] + kinds["tie"], f"{areas[unit]:.1f}"))
    totals = sum(counts.values(), collections.Counter())
    rows.append(("all", len(std), "100.0%", totals["flop"], totals["gate"], totals["inverter"],
                 totals["buffer"], totals["logic"] + totals["tie"], f"{sum(areas.values()):.1f}"))
    return table(title, ("Unit", "Cells", "Share", "Flops", "Gates", "INV", "BUF", "Other", "Area um2"),
                 rows, "Top-level cells are grouped by the name that the flow gives them.")


# ------------------------------------------------------------------
# inverters
# ------------------------------------------------------------------

def pin_class(design, load):
    name, pin = load
    if name == "'port":
        return "port"
    instance = design.instance(name)
    cell = design.cells[instance.master]
    if instance.kind == "macro":
        return "macro"
    if instance.kind == "flop":
        if pin in cell.clock_pins:
            return "flop clock"
        if pin in ("D", "SI", "SE"):
            return f"flop {pin}"
        return "flop other"
    if instance.kind == "gate":
        return "gate clock" if pin in cell.clock_pins else "gate enable"
    if instance.kind in ("inverter", "buffer"):
        return "inverter or buffer"
    return "logic"


def driver_class(design, net):
    source = design.driver.get(net)
    if source is None:
        return "undriven"
    name, pin = source
    if name == "'port":
        return "port"
    instance = design.instance(name)
    if instance.kind == "macro":
        return "macro pin"
    if instance.kind == "flop":
        return f"flop {pin}"
    if instance.kind == "gate":
        return "clock gate"
    return instance.family


def is_qn(design, net):
    source = design.driver.get(net)
    if not source or source[0] == "'port":
        return None
    instance = design.instance(source[0])
    return instance if instance.kind == "flop" and source[1] == "QN" else None


def inverter_tables(design):
    inverters = [i for i in design.std if i.kind == "inverter"]
    out = []

    drivers = collections.Counter()
    for i in inverters:
        drivers[driver_class(design, design.net(i.name, "A"))] += 1
    fixed = ["flop QN", "clock gate", "port", "macro pin", "undriven"]
    families = [(kind, count) for kind, count in drivers.most_common() if kind not in fixed]
    rows = [(kind, drivers[kind], share(drivers[kind], len(inverters))) for kind in fixed]
    rows += [(f"{kind} cell", count, share(count, len(inverters))) for kind, count in families[:14]]
    rest = sum(count for _, count in families[14:])
    if rest:
        rows.append((f"other {len(families) - 14} families", rest, share(rest, len(inverters))))
    rows.append(("all inverters", len(inverters), "100.0%"))
    out.append(table("Inverters by what drives their input", ("Driver", "Inverters", "Share"), rows))

    pins = collections.Counter()
    categories = collections.Counter()
    for i in inverters:
        net = design.output_net(i)
        kinds = set()
        for load in design.loads.get(net, []):
            kind = pin_class(design, load)
            pins[kind] += 1
            kinds.add(kind)
        categories[" + ".join(sorted(kinds)) if kinds else "nothing"] += 1
    fixed = ["flop D", "flop SI", "flop SE", "flop clock", "gate clock", "gate enable", "logic",
             "inverter or buffer", "port", "macro"]
    rows = [(kind, pins[kind]) for kind in fixed + sorted(set(pins) - set(fixed))]
    rows.append(("all pins", sum(pins.values())))
    out.append(table("Pins that inverters drive", ("Pin", "Count"), rows))
    rows = [(kind, count, share(count, len(inverters))) for kind, count in categories.most_common(12)]
    rest = len(inverters) - sum(count for _, count in categories.most_common(12))
    if rest:
        rows.append(("other mixes", rest, share(rest, len(inverters))))
    out.append(table("Inverters by the kinds of pin they drive", ("Readers", "Inverters", "Share"), rows))

    # inverters on QN
    on_qn = [i for i in inverters if is_qn(design, design.net(i.name, "A"))]
    phase = collections.Counter()
    fanouts = collections.defaultdict(collections.Counter)
    absorbable = 0
    for i in on_qn:
        loads = design.loads.get(design.output_net(i), [])
        kinds = {pin_class(design, load) for load in loads}
        if not kinds:
            label = "drive nothing"
        elif kinds <= {"logic"}:
            label = "logic only"
        elif kinds <= {"flop D"}:
            label = "flop D only"
        elif kinds <= {"logic", "flop D"}:
            label = "logic and flop D"
        else:
            label = "also flop SI, clock, port, macro or buffer"
        phase[label] += 1
        if label in ("logic only", "flop D only", "logic and flop D"):
            absorbable += 1
        bucket = fanout_bucket(len(loads))
        fanouts[label][bucket] += 1
    buckets = ["1", "2", "3-4", "5-8", "9+"]
    rows = []
    for label, count in phase.most_common():
        rows.append((label, count) + tuple(fanouts[label][bucket] for bucket in buckets))
    rows.append(("all on a flop QN", len(on_qn)) +
                tuple(sum(fanouts[label][bucket] for label in fanouts) for bucket in buckets))
    out.append(table("Inverters on a flip-flop QN, by their readers and fanout",
                     ("Readers", "Inverters") + tuple(f"fo {b}" for b in buckets), rows,
                     f"{absorbable} of {len(on_qn)} drive only logic inputs or flop D pins, which "
                     "could take the other phase."))

    flops = [i for i in design.std if i.kind == "flop"]
    both = 0
    through_only = 0
    direct_only = 0
    unread = 0
    scan_only = 0
    for flop in flops:
        net = design.net(flop.name, "QN")
        loads = design.loads.get(net, []) if net else []
        inverted = [load for load in loads if load[0] != "'port" and design.instance(load[0]).kind == "inverter"]
        direct = [load for load in loads if load not in inverted and pin_class(design, load) != "flop SI"]
        if inverted and direct:
            both += 1
        elif inverted:
            through_only += 1
        elif direct:
            direct_only += 1
        elif loads:
            scan_only += 1
        else:
            unread += 1
    rows = [
        ("QN read directly and through an inverter", both, share(both, len(flops))),
        ("QN read through inverters only", through_only, share(through_only, len(flops))),
        ("QN read directly only", direct_only, share(direct_only, len(flops))),
        ("QN read by a scan input only", scan_only, share(scan_only, len(flops))),
        ("QN unread", unread, share(unread, len(flops))),
        ("all flip-flops", len(flops), "100.0%"),
    ]
    out.append(table("Flip-flop QN nets by phase read", ("QN net", "Flops", "Share"), rows,
                     "Scan inputs are not counted as readers of either phase."))

    units = collections.Counter(unit_of(i.name) if unit_of(i.name) != "u_decision" else subunit_of(i.name)
                                for i in on_qn)
    rows = [(unit, count) for unit, count in units.most_common(12)]
    out.append(table("Inverters on a flip-flop QN by unit", ("Unit", "Inverters"), rows))
    registers = collections.Counter(register_group(design.driver[design.net(i.name, "A")][0]) for i in on_qn)
    rows = [(register, count) for register, count in registers.most_common(15)]
    out.append(table("Inverters on a flip-flop QN by register", ("Register", "Inverters"), rows,
                     "Lanes are taken together, and bit and row indices are dropped."))
    return "\n".join(out)


def fanout_bucket(count):
    if count <= 2:
        return str(max(1, count))
    if count <= 4:
        return "3-4"
    if count <= 8:
        return "5-8"
    return "9+"


# ------------------------------------------------------------------
# hold buffers
# ------------------------------------------------------------------

class Clocks:
    def __init__(self, design):
        self.design = design
        self.cache = {}

    def gates_of(self, net):
        """Clock gates from the leaf up to the root, and the source."""
        if net in self.cache:
            return self.cache[net]
        design = self.design
        chain = []
        seen = set()
        start = net
        source = "undriven"
        while net is not None and net not in seen:
            seen.add(net)
            driver = design.driver.get(net)
            if driver is None:
                source = "undriven"
                break
            name, pin = driver
            if name == "'port":
                source = f"port {pin}"
                break
            instance = design.instance(name)
            if instance.kind == "gate":
                chain.append(name)
                net = design.net(name, "CLK")
            elif instance.kind in ("buffer", "inverter"):
                net = design.net(name, "A")
            else:
                source = f"cell {name}"
                break
        self.cache[start] = (tuple(chain), source)
        return self.cache[start]

    def domain(self, flop):
        chain, source = self.gates_of(self.design.net(flop, "CLK"))
        if chain:
            return chain[0]
        return "free" if source.startswith("port") else "cut"


def trace_forward(design, net, depth_limit=6):
    ends = []
    through = False
    seen = set()
    frontier = [(net, 0)]
    while frontier:
        net, depth = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in design.loads.get(net, []):
            name, pin = load
            if name == "'port":
                ends.append(("port", pin, pin))
                continue
            instance = design.instance(name)
            if instance.kind in ("flop", "gate", "macro"):
                ends.append((instance.kind, name, pin))
            elif instance.kind in ("buffer", "inverter"):
                frontier.append((design.output_net(instance), depth))
            elif depth < depth_limit:
                through = True
                frontier.append((design.output_net(instance), depth + 1))
            else:
                ends.append(("cut", name, pin))
    return ends, through


def trace_backward(design, net, depth_limit=6):
    starts = []
    through = False
    seen = set()
    frontier = [(net, 0)]
    while frontier:
        net, depth = frontier.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            starts.append(("undriven", net, ""))
            continue
        name, pin = driver
        if name == "'port":
            starts.append(("port", pin, pin))
            continue
        instance = design.instance(name)
        if instance.kind in ("flop", "gate", "macro"):
            starts.append((instance.kind, name, pin))
        elif instance.kind in ("buffer", "inverter"):
            frontier.append((design.net(name, "A"), depth))
        elif instance.kind == "tie":
            starts.append(("tie", name, pin))
        elif depth < depth_limit:
            through = True
            for input_net in design.input_nets(instance):
                frontier.append((input_net, depth + 1))
        else:
            starts.append(("cut", name, pin))
    return starts, through


NOT_FLOP = {"port": "port", "macro": "macro", "gate": "gate enable"}


def pair_kind(launch, capture):
    def side(domain):
        if domain == "free":
            return "free"
        if domain in NOT_FLOP:
            return NOT_FLOP[domain]
        if domain in ("cut", "undriven", "tie"):
            return "other"
        return "gated"

    first, second = side(launch), side(capture)
    if first == "gated" and second == "gated":
        return "gated -> same gate" if launch == capture else "gated -> other gate"
    return f"{first} -> {second}"


def hold_tables(design, details):
    clocks = Clocks(design)
    named = [i for i in design.std if re.fullmatch(r"hold\d+", i.name)]
    wrong = [i.name for i in named if i.kind != "buffer"]
    if wrong:
        raise RecordError(f"hold buffer names on cells that are not buffers: {', '.join(wrong[:5])}")
    hold_names = {i.name for i in named}

    kinds = collections.Counter()
    paths = collections.Counter()
    leaves = collections.Counter()
    gates = collections.Counter()
    roots = collections.Counter()
    chains = collections.Counter()
    by_unit = collections.Counter()
    through_logic = 0
    lines = []
    for buffer in sorted(named, key=lambda i: int(i.name[4:])):
        ends, forward_logic = trace_forward(design, design.output_net(buffer))
        starts, backward_logic = trace_backward(design, design.net(buffer.name, "A"))
        through_logic += forward_logic or backward_logic

        end_pins = {pin for kind, _, pin in ends if kind == "flop"}
        if not ends:
            path = "no endpoint"
        elif {kind for kind, _, _ in ends} != {"flop"}:
            path = "other end"
        elif end_pins == {"SI"}:
            path = "scan (SI)"
        elif end_pins == {"D"}:
            path = "functional (D)"
        else:
            path = "scan and functional"
        paths[path] += 1

        launch_flops = [name for kind, name, _ in starts if kind == "flop"]
        capture_flops = [name for kind, name, _ in ends if kind == "flop"]
        launch = {clocks.domain(name) if kind == "flop" else kind for kind, name, _ in starts}
        capture = {clocks.domain(name) if kind == "flop" else kind for kind, name, _ in ends}
        pairs = {pair_kind(first, second) for first in launch for second in capture}
        kind = pairs.pop() if len(pairs) == 1 else ("mixed" if pairs else "none")
        kinds[(kind, path)] += 1

        launch_leaves = {design.net(name, "CLK") for name in launch_flops}
        capture_leaves = {design.net(name, "CLK") for name in capture_flops}
        if launch_leaves and capture_leaves:
            leaves[(path, "same leaf" if launch_leaves == capture_leaves and len(launch_leaves) == 1
                    else "other leaf")] += 1

        for name in capture_flops[:1]:
            chain, _ = clocks.gates_of(design.net(name, "CLK"))
            gates[chain[0] if chain else "free"] += 1
            roots[chain[-1] if chain else "free"] += 1
        in_chain = any(load[0] in hold_names for load in design.loads.get(design.output_net(buffer), []))
        chains["feeds another hold buffer" if in_chain else "last of its chain"] += 1
        by_unit[unit_of(capture_flops[0]) if capture_flops else "no flip-flop end"] += 1
        if details is not None:
            lines.append("\t".join((
                buffer.name, buffer.master, kind, path,
                ",".join(sorted(f"{n}/{p}" for k, n, p in starts))[:400],
                ",".join(sorted(f"{n}/{p}" for k, n, p in ends))[:400],
                ",".join(sorted(launch)), ",".join(sorted(capture)))))

    out = []
    note = (f"{len(named)} cells carry the name hold<N> that the router's hold repair gives the buffers it "
            f"inserts, and every one is a {', '.join(sorted({i.family for i in named}))} cell. Each is traced "
            "forward through buffers and inverters, and up to six levels of logic, to flip-flop pins, and "
            "backward to the launching flip-flops. The domain of a flip-flop is the nearest clock gate above "
            "it, or free where its clock comes from the port through buffers alone. "
            f"{through_logic} buffers have logic on the path.")
    order = ["free -> free", "free -> gated", "gated -> free", "gated -> same gate", "gated -> other gate"]
    path_order = ["scan (SI)", "functional (D)", "scan and functional", "other end", "no endpoint"]
    rows = []
    for kind in order + sorted({k for k, _ in kinds} - set(order)):
        counts = [kinds[(kind, path)] for path in path_order]
        rows.append((kind,) + tuple(counts) + (sum(counts),))
    rows.append(("all",) + tuple(paths[path] for path in path_order) + (len(named),))
    out.append(table("Hold buffers by launch and capture domain",
                     ("Launch -> capture", "Scan SI", "Func D", "Both", "Other end", "None", "All"),
                     rows, note))

    rows = [(path, leaves[(path, "same leaf")], leaves[(path, "other leaf")]) for path in path_order[:3]]
    out.append(table("Hold buffers between flip-flops, by clock leaf net",
                     ("Path", "Same leaf", "Other leaf"), rows))

    rows = [(gate, count) for gate, count in gates.most_common(12)]
    rest = sum(gates.values()) - sum(count for _, count in gates.most_common(12))
    if rest:
        rows.append((f"other {len(gates) - 12} gates", rest))
    out.append(table("Hold buffers by the nearest clock gate of the capturing flip-flop",
                     ("Gate", "Buffers"), rows))
    rows = [(root, count) for root, count in roots.most_common()]
    out.append(table("Hold buffers by the root clock gate of the capturing flip-flop",
                     ("Root gate", "Buffers"), rows))
    rows = [(unit, count) for unit, count in by_unit.most_common()]
    rows += [(label, count) for label, count in chains.most_common()]
    out.append(table("Hold buffers by the unit of the capturing flip-flop, and in chains",
                     ("Unit or place", "Buffers"), rows))
    if details is not None:
        with open(details, "w") as handle:
            handle.write("# buffer\tcell\tlaunch -> capture\tpath\tlaunch pins\tcapture pins\t"
                         "launch domains\tcapture domains\n")
            handle.write("\n".join(lines) + "\n")
    return "\n".join(out), clocks


# ------------------------------------------------------------------
# clock tree and clock gates
# ------------------------------------------------------------------

def clock_tables(design, clocks):
    flops = [i for i in design.std if i.kind == "flop"]
    gates = [i for i in design.std if i.kind == "gate"]
    below = collections.Counter()
    levels = collections.Counter()
    sources = set()
    for flop in flops:
        net = design.net(flop.name, "CLK")
        chain, source = clocks.gates_of(net)
        below[chain[0] if chain else "free"] += 1
        sources.add(source)
        buffers = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = design.driver.get(net)
            if driver is None or driver[0] == "'port":
                break
            instance = design.instance(driver[0])
            if instance.kind not in ("buffer", "inverter", "gate"):
                break
            buffers += instance.kind != "gate"
            net = design.net(instance.name, "CLK" if instance.kind == "gate" else "A")
        levels[(len(chain), buffers)] += 1

    # the tree is everything that the clock ports reach through buffers, inverters and gates
    tree = set()
    frontier = [source.split()[1] for source in sources if source.startswith("port ")]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if name == "'port":
                continue
            instance = design.instance(name)
            if instance.kind in ("buffer", "inverter"):
                tree.add(name)
                frontier.append(design.output_net(instance))
            elif instance.kind == "gate" and pin in design.cells[instance.master].clock_pins:
                frontier.append(design.output_net(instance))

    out = []
    masters = collections.Counter(design.instance(name).master for name in tree)
    rows = [(master, count) for master, count in masters.most_common()]
    rows.append(("all", len(tree)))
    out.append(table("Clock tree buffers and inverters", ("Cell", "Count"), rows,
                     "Cells that the clock port reaches through buffers, inverters and clock gates."))
    rows = [(f"{gates} gates, {buffers} buffers", count, share(count, len(flops)))
            for (gates, buffers), count in sorted(levels.items())]
    out.append(table("Flip-flops by the clock cells above them", ("Clock path", "Flops", "Share"), rows))

    units = collections.defaultdict(list)
    for gate in gates:
        chain, _ = clocks.gates_of(design.net(gate.name, "CLK"))
        label = "root gates" if gate.name.startswith("u_gate_") else subunit_of(gate.name)
        units[label].append(below[gate.name])
    rows = []
    for unit in sorted(units, key=lambda u: -len(units[u])):
        counts = sorted(units[unit])
        rows.append((unit, len(counts), sum(counts), counts[0], counts[len(counts) // 2], counts[-1]))
    rows.append(("free-running clock", "-", below["free"], "-", "-", "-"))
    out.append(table("Clock gates by unit, and the flip-flops right below them",
                     ("Unit", "Gates", "Flops", "Least", "Median", "Most"), rows,
                     "A flip-flop counts for the nearest gate above it."))
    buckets = [(0, 0), (1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 10 ** 9)]
    rows = []
    for low, high in buckets:
        count = sum(1 for gate in gates if not gate.name.startswith("u_gate_") and low <= below[gate.name] <= high)
        label = str(low) if low == high else (f"{low}-{high}" if high < 10 ** 9 else f"{low} and more")
        rows.append((label, count))
    out.append(table("Inferred clock gates by the flip-flops right below them", ("Flops", "Gates"), rows))
    return "\n".join(out)


# ------------------------------------------------------------------
# AO32 cells with A2 and A3 on one net
# ------------------------------------------------------------------

def buffered_sources(design, net):
    """Nets that reach this one through buffers and inverters alone."""
    sources = set()
    while net is not None and net not in sources:
        sources.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == "'port" or design.instance(driver[0]).kind not in ("buffer", "inverter"):
            break
        net = design.net(driver[0], "A")
    return sources


def ao32_tables(design, clocks):
    cells = [i for i in design.std if i.family == "AO32"]
    tied = [i for i in cells if design.net(i.name, "A2") and design.net(i.name, "A2") == design.net(i.name, "A3")]
    roles = collections.Counter()
    domains = collections.Counter()
    units = collections.Counter()
    for cell in tied:
        loads = design.loads.get(design.output_net(cell), [])
        flops = []
        other = False
        for name, pin in loads:
            if name != "'port" and design.instance(name).kind == "flop" and pin == "D":
                flops.append(name)
            elif name != "'port" and design.instance(name).kind == "buffer":
                for inner_name, inner_pin in design.loads.get(design.output_net(design.instance(name)), []):
                    if inner_name != "'port" and design.instance(inner_name).kind == "flop" and inner_pin == "D":
                        flops.append(inner_name)
                    else:
                        other = True
            else:
                other = True
        own = False
        for flop in flops:
            qn = design.net(flop, "QN")
            for pin in ("A1", "A2", "B1", "B2"):
                if qn in buffered_sources(design, design.net(cell.name, pin)):
                    own = True
        if flops and own and not other:
            role = "hold multiplexer of its own flip-flop"
        elif flops and not other:
            role = "data multiplexer into a flip-flop D"
        elif flops:
            role = "flip-flop D and logic"
        else:
            role = "logic only"
        roles[role] += 1
        units[unit_of(cell.name) if unit_of(cell.name) != "u_decision" else subunit_of(cell.name)] += 1
        if flops and role == "hold multiplexer of its own flip-flop":
            chain, _ = clocks.gates_of(design.net(flops[0], "CLK"))
            if not chain:
                domains["free-running clock"] += 1
            elif chain[0].startswith("u_gate_"):
                domains["root gate only (" + chain[0].split(".")[0] + ")"] += 1
            else:
                domains["behind an inferred gate"] += 1

    out = []
    note = (f"{len(cells)} AO32 cells, {len(tied)} of them with A2 and A3 on one net, where the cell works as "
            f"AO22: Y = A1&A2 | B1&B2. AO22 cells in the netlist: "
            f"{sum(1 for i in design.std if i.family == 'AO22')}.")
    rows = [(role, count, share(count, len(tied))) for role, count in roles.most_common()]
    out.append(table("AO32 cells with A2 tied to A3, by what they feed", ("Role", "Cells", "Share"), rows, note))
    rows = [(domain, count) for domain, count in domains.most_common()]
    out.append(table("Hold multiplexers by the clock of their flip-flop", ("Clock", "Cells"), rows))
    rows = [(unit, count) for unit, count in units.most_common(12)]
    out.append(table("AO32 cells with A2 tied to A3 by unit", ("Unit", "Cells"), rows))
    return "\n".join(out)


# ------------------------------------------------------------------
# cells placed in the area of another unit
# ------------------------------------------------------------------

def read_placement(path):
    places = {}
    dbu = None
    inside = False
    pending = ""
    try:
        handle = open(path)
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if dbu is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    dbu = int(found.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             pending, re.S)
            if found:
                name = found.group(1).replace("\\", "")
                places[name] = (int(found.group(3)), int(found.group(4)))
            pending = ""
    if dbu is None or not places:
        raise RecordError(f"{path}: no units or no placed components")
    if inside:
        raise RecordError(f"{path}: ends inside COMPONENTS")
    return places, dbu


def area_unit(name):
    found = re.match(r"u_decision\.g_lane\[(\d+)\]\.", name)
    if found:
        return f"lane {found.group(1)}"
    return unit_of(name) if name.startswith("u_") else "top level"


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"g_lane\[\d+\]", "g_lane[n]", name)
    return re.sub(r"\[\d+\]", "", name)


def stray_tables(design, def_path, region_unit, bin_um, reach_um):
    places, dbu = read_placement(def_path)
    missing = [i.name for i in design.std if i.name not in places]
    if missing:
        raise RecordError(f"{len(missing)} cells of the netlist have no place in {def_path}, e.g. {missing[0]}")
    size = int(bin_um * dbu)
    reach = max(1, int(round(reach_um / bin_um)))

    def bin_of(instance):
        x, y = places[instance.name]
        return (x // size, y // size)

    bins = collections.defaultdict(collections.Counter)
    for i in design.std:
        bins[bin_of(i)][area_unit(i.name)] += 1
    owned = {key for key, counter in bins.items() if counter.most_common(1)[0][0] == region_unit}
    if not owned:
        raise RecordError(f"no {bin_um:g} um square of the core is held mostly by {region_unit}")

    # squares held by others but closed in by the unit on all four sides
    def closed_in(key):
        x, y = key
        return all(any((x + step * dx, y + step * dy) in owned for step in range(1, reach + 1))
                   for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1)))

    region = owned | {key for key in bins if key not in owned and closed_in(key)}
    inside = [i for i in design.std if bin_of(i) in region]
    foreign = [i for i in inside if area_unit(i.name) != region_unit]

    out = []
    counts = collections.Counter(area_unit(i.name) for i in foreign)
    rows = [(unit, count) for unit, count in counts.most_common(12)]
    rows.append((f"{region_unit} itself", len(inside) - len(foreign)))
    out.append(table(f"Cells in the area of {region_unit}", ("Unit", "Cells"), rows,
                     f"The core is cut into {bin_um:g} um squares. The area is every square where {region_unit} "
                     f"has most cells ({len(owned)} squares), and every square that such squares close in "
                     f"within {reach_um:g} um on all four sides ({len(region) - len(owned)} squares)."))

    lanes = [i for i in foreign if area_unit(i.name).startswith("lane")]
    if not lanes:
        return "\n".join(out)
    xs = [places[i.name][0] / dbu for i in lanes]
    ys = [places[i.name][1] / dbu for i in lanes]
    families = collections.Counter(i.family for i in lanes)
    launches = collections.Counter()
    captures = collections.Counter()
    inputs = collections.Counter()
    for i in lanes:
        starts, _ = trace_backward(design, design.output_net(i), depth_limit=8)
        for group in sorted({register_group(name) for kind, name, _ in starts if kind == "flop"}):
            launches[group] += 1
        ends, _ = trace_forward(design, design.output_net(i), depth_limit=8)
        for group in sorted({register_group(name) for kind, name, _ in ends if kind == "flop"}):
            captures[group] += 1
        for net in design.input_nets(i):
            driver = design.driver.get(net)
            if driver and driver[0] != "'port":
                inputs[area_unit(driver[0]) if area_unit(driver[0]) != area_unit(i.name) else "same lane"] += 1
    rows = [(family, count) for family, count in families.most_common(10)]
    out.append(table(f"Lane cells in the area of {region_unit}, by family", ("Family", "Cells"), rows,
                     f"{len(lanes)} cells between x {min(xs):.1f} and {max(xs):.1f} um and "
                     f"y {min(ys):.1f} and {max(ys):.1f} um."))
    rows = [(unit, count) for unit, count in inputs.most_common(8)]
    out.append(table("Units that drive their input pins", ("Driver", "Pins"), rows))
    rows = [(group, count) for group, count in launches.most_common(10)]
    out.append(table("Registers in their input cone", ("Register", "Cells"), rows,
                     "Each cell counts once for every register that reaches it through up to eight levels."))
    main_register = captures.most_common(1)[0][0] if captures else None
    feeding = collections.Counter()
    for i in design.std:
        if not area_unit(i.name).startswith("lane") or i.kind == "flop":
            continue
        ends, _ = trace_forward(design, design.output_net(i), depth_limit=8)
        if {register_group(name) for kind, name, _ in ends if kind == "flop"} == {main_register}:
            feeding["in the area" if bin_of(i) in region else "elsewhere"] += 1
    rows = [(group, count) for group, count in captures.most_common(10)]
    out.append(table("Registers that their outputs reach", ("Register", "Cells"), rows,
                     f"Of the {sum(feeding.values())} lane cells whose outputs reach {main_register} alone, "
                     f"{feeding['in the area']} are in the area of {region_unit}."))
    return "\n".join(out)


# ------------------------------------------------------------------
# spare cells
# ------------------------------------------------------------------

def tied_level(design, net):
    source = design.driver.get(net)
    if source is None or source[0] == "'port":
        return None
    family = design.instance(source[0]).family
    return {"TIEHI": True, "TIELO": False}.get(family)


def spare_leakage(design, instance):
    """Leakage in uW, the mean of the Liberty states that the tied inputs allow."""
    cell = design.cells[instance.master]
    levels = {}
    for pin, bits in instance.pins.items():
        if cell.pins.get(pin) == "input" and bits and bits[0] != "'const":
            level = tied_level(design, bits[0])
            if level is not None:
                levels[pin] = level
    states = collections.defaultdict(float)
    plain = 0.0
    for value, when in cell.leakage:
        if when is None:
            plain += value
            continue
        literals = re.findall(r"(!?)(\w+)", when)
        if all(levels.get(name, not negated) == (not negated) for negated, name in literals):
            states[when] += value
    return sum(states.values()) / len(states) if states else plain


def spare_tables(design):
    if not design.spares:
        raise RecordError("the netlist has no spare cells (spare_*)")
    counts = collections.Counter()
    areas = collections.Counter()
    leakages = collections.Counter()
    for instance in design.spares:
        unit = instance.name.split("_")[1]
        counts[unit] += 1
        areas[unit] += design.cells[instance.master].area
        leakages[unit] += spare_leakage(design, instance)
    rows = [(unit, counts[unit], f"{areas[unit]:.1f}", f"{leakages[unit]:.3f}") for unit in counts]
    rows.append(("all spare cells", len(design.spares), f"{sum(areas.values()):.1f}",
                 f"{sum(leakages.values()):.3f}"))
    return table("Spare cells by unit", ("Unit", "Cells", "Area um2", "Leakage uW"), rows,
                 "Spare cells are left out of every other table. Leakage is that of the state that the tie "
                 "cells hold, from the Liberty files given.")


# ------------------------------------------------------------------
# main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cell, inverter and hold buffer tables of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--hold-list")
    parser.add_argument("--region-unit", default="u_config")
    parser.add_argument("--bin-um", type=float, default=5.0)
    parser.add_argument("--reach-um", type=float, default=15.0)
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        try:
            text = open(arguments.netlist).read()
        except OSError as error:
            raise RecordError(f"cannot read {arguments.netlist}: {error}")
        netlist = Parser(tokens_of(text, arguments.netlist), arguments.netlist).module()
        design = Design(netlist, cells)
        if not design.std:
            raise RecordError(f"{arguments.netlist}: no standard cells")

        print(f"cell record of {arguments.netlist}, module {netlist.top}: {len(design.std)} standard cells, "
              f"{len(design.macros)} macros, "
              f"{sum(1 for i in netlist.instances.values() if i.kind == 'physical')} fill, decap and tap cells")
        print(cell_tables(design))
        print(inverter_tables(design))
        text, clocks = hold_tables(design, arguments.hold_list)
        print(text)
        print(clock_tables(design, clocks))
        print(ao32_tables(design, clocks))
        print(spare_tables(design))
        if arguments.def_file:
            print(stray_tables(design, arguments.def_file, arguments.region_unit, arguments.bin_um,
                               arguments.reach_um))
    except RecordError as error:
        print(f"cell record: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    print("\nCELL RECORD DONE")


if __name__ == "__main__":
    main()

# ------------------------------------------------------------------
# eco_netlist.py : gate netlists and their random-pattern signatures
# ------------------------------------------------------------------

import gzip
import random
import re
import sys

sys.setrecursionlimit(100000)


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def _expression(text):
    """Liberty function text as a Python expression over pin names."""
    text = text.replace('"', "").strip()
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)\s*'", r"(!\1)", text)
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b1\b", "ONES", text)
    return text.strip()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.gate = None
        self.macro = False
        self.text = {}

    def verilog(self, pin, terms):
        """The output's function in Verilog, with each input replaced by
        its term."""
        text = re.sub(r"\b[A-Za-z_][A-Za-z0-9_]*\b",
                      lambda match: "1'b1" if match.group(0) == "ONES" else terms[match.group(0)],
                      self.text[pin])
        return re.sub(r"\s+", " ", text).strip()

    @property
    def sequential(self):
        return self.state is not None


def read_liberty(paths, macros=(), needed=None):
    cells = {}
    for path in paths:
        with _open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells or (needed is not None and name not in needed):
                continue
            body = _group(text, match.end() - 1)
            cells[name] = _cell(name, body, name in macros)
    return cells


def _group(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def _cell(name, body, macro):
    cell = Cell(name)
    cell.macro = macro
    ff = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if ff and ff.group(1) == "ff":
        group = _group(body, ff.end() - 1)
        state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", group)
        cell.state = (ff.group(2), ff.group(3))
        cell.next_state = _expression(state.group(1))
    if "clock_gating_integrated_cell" in body:
        cell.gate = {}
    for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        group = _group(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
        direction = direction.group(1) if direction else ""
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
        if cell.gate is not None:
            for role in ("enable", "test", "clock", "out"):
                if re.search(rf"clock_gate_{role}_pin\s*:\s*true", group):
                    cell.gate[role] = pin
        if "[" in pin and pin.split("[")[0] in cell.inputs + list(cell.outputs):
            continue
        if direction == "input":
            cell.inputs.append(pin)
        elif direction == "output":
            cell.outputs[pin] = _expression(function.group(1)) if function else None
    for pin in list(cell.outputs):
        if cell.outputs[pin] is not None:
            cell.text[pin] = cell.outputs[pin]
            cell.outputs[pin] = compile(cell.outputs[pin], f"{name}.{pin}", "eval")
    if cell.next_state is not None:
        cell.next_state = compile(cell.next_state, f"{name}.next", "eval")
    return cell


# ------------------------------------------------------------------
# Verilog netlists
# ------------------------------------------------------------------

_NAME = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"


def net_name(text):
    text = text.strip()
    if not text:
        return None
    if re.fullmatch(r"1'b[01]", text):
        return text
    match = re.fullmatch(r"\\?(\S+?)\s*(\[\d+\])?", text)
    if not match:
        raise ValueError(f"net expression not understood: {text}")
    return match.group(1) + (match.group(2) or "")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.assigns = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if not start:
            raise ValueError(f"{path}: no module {top}")
        body = text[start.end():text.index("endmodule", start.end())]
        body = body[body.index(";") + 1:]
        for statement in self._statements(body):
            self._statement(statement)

    @staticmethod
    def _statements(body):
        statement = []
        escaped = False
        for char in body:
            if escaped:
                statement.append(char)
                escaped = not char.isspace()
                continue
            if char == "\\":
                escaped = True
                statement.append(char)
            elif char == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)

    def _statement(self, text):
        if not text:
            return
        word = text.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire"):
            rest = text[len(word):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*", rest)
            names = rest[width.end():] if width else rest
            for name in names.split(","):
                name = net_name(name)
                bits = [name] if not width else [f"{name}[{bit}]" for bit in
                                                 range(min(int(width.group(1)), int(width.group(2))),
                                                       max(int(width.group(1)), int(width.group(2))) + 1)]
                if word == "input":
                    self.inputs.extend(bits)
                elif word == "output":
                    self.outputs.extend(bits)
            return
        if word == "assign":
            left, right = text[len(word):].split("=", 1)
            self.assigns[net_name(left)] = net_name(right)
            return
        match = re.match(rf"(\S+)\s+({_NAME})\s*\((.*)\)\s*$", text, re.S)
        if not match:
            raise ValueError(f"{self.path}: statement not understood: {text[:120]}")
        master = match.group(1)
        name = net_name(match.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{}").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = net
                continue
            net = net_name(value)
            if net is not None:
                pins[pin.group(1)] = net
        self.instances[name] = Instance(name, master, pins)


# ------------------------------------------------------------------
# signatures
# ------------------------------------------------------------------

class Signatures:
    """Values of every net over WIDTH random cycles, with every register,
    input and macro output drawn at random from a seed by its name, so
    that two netlists of one design draw the same values."""

    def __init__(self, netlist, cells, width=8192, seed=1, constants=None, bias=0):
        self.netlist = netlist
        self.bias = bias
        self.cells = cells
        self.width = width
        self.ones = (1 << width) - 1
        self.seed = seed
        self.constants = constants or {}
        self.values = {"1'b0": 0, "1'b1": self.ones}
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        for inst in netlist.instances.values():
            cell = cells.get(inst.master)
            if cell is None and not inst.pins:
                continue
            if cell is None:
                raise ValueError(f"{netlist.path}: no Liberty for {inst.master} ({inst.name})")
            for pin, net in inst.pins.items():
                if pin in cell.outputs or pin.split("[")[0] in cell.outputs:
                    if net in self.drivers:
                        raise ValueError(f"{netlist.path}: {net} has several drivers")
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
            if cell.sequential:
                self.registers[inst.name] = inst
        for name in netlist.inputs:
            self.values[name] = self.constants[name] * self.ones if name in self.constants else self.draw(name)

    def draw(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def state(self, inst):
        """A register's value; with a bias the registers are mostly low
        (1) or mostly high (2), which reaches the rare states of control
        logic that even patterns miss."""
        value = self.draw("register:" + inst.name)
        if self.bias == 1:
            value &= self.draw("low:" + inst.name)
        elif self.bias == 2:
            value |= self.draw("high:" + inst.name)
        return value

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.assigns.get(current)
            if source is not None:
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            cell = self.cells[inst.master]
            if cell.sequential:
                stored = self.state(inst)
                names = {cell.state[0]: stored, cell.state[1]: ~stored & self.ones, "ONES": self.ones}
                self.values[current] = eval(cell.outputs[pin], {}, names) & self.ones
                stack.pop()
                continue
            if cell.macro or cell.gate is not None or cell.outputs[pin] is None:
                self.values[current] = self.draw(f"output:{inst.name}/{pin}")
                stack.pop()
                continue
            missing = [inst.pins[input] for input in cell.inputs
                       if input in inst.pins and inst.pins[input] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            names = {input: self.values.get(inst.pins.get(input), 0) for input in cell.inputs}
            names["ONES"] = self.ones
            self.values[current] = eval(cell.outputs[pin], {}, names) & self.ones
            stack.pop()
        return self.values[net]

    def enable(self, inst):
        """The clock enable of a register: the product of the gates on its
        clock path, through the tree's buffers and inverters."""
        cell = self.cells[inst.master]
        clock_pin = next((pin for pin in ("CLK", "CK", "clk") if pin in inst.pins), None)
        net = inst.pins.get(clock_pin)
        enable = self.ones
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            net = self.netlist.assigns.get(net, net)
            driver = self.drivers.get(net)
            if driver is None:
                break
            gate, pin = driver
            gate_cell = self.cells[gate.master]
            if gate_cell.gate is not None:
                terms = self.value(gate.pins[gate_cell.gate["enable"]])
                if "test" in gate_cell.gate and gate_cell.gate["test"] in gate.pins:
                    terms |= self.value(gate.pins[gate_cell.gate["test"]])
                enable &= terms
                net = gate.pins.get(gate_cell.gate["clock"])
            elif len(gate_cell.inputs) == 1 and not gate_cell.sequential:
                net = gate.pins.get(gate_cell.inputs[0])
            else:
                break
        return enable

    def next_state(self, inst):
        cell = self.cells[inst.master]
        names = {input: self.value(inst.pins[input]) if input in inst.pins else 0 for input in cell.inputs}
        names["ONES"] = self.ones
        stored = self.state(inst)
        names[cell.state[0]] = stored
        names[cell.state[1]] = ~stored & self.ones
        loaded = eval(cell.next_state, {}, names) & self.ones
        enable = self.enable(inst)
        return (loaded & enable) | (stored & ~enable & self.ones)

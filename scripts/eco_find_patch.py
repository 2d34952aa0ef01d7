#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_find_patch.py : logic that a functional change adds to a layout
# ------------------------------------------------------------------
"""Compares the routed netlist of a release with a synthesis of the
changed RTL. Registers whose data input differs, and clock gates whose
enable differs, are found on random patterns; the cone of each, in the
new netlist, is cut where its nets equal nets of the routed netlist, and
the rest is written as a module over those nets for mapping onto spare
cells. The equivalence proof of the patched layout decides the result,
not these patterns."""

import argparse
import fnmatch
import json
import sys

from eco_netlist import Netlist, Signatures, read_liberty


# ------------------------------------------------------------------
# arguments
# ------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="routed netlist of the release")
parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--macro", action="append", default=[])
parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held in function mode")
parser.add_argument("--inserted", action="append", default=[], help="output ports that only the layout drives")
parser.add_argument("--rounds", type=int, default=8)
parser.add_argument("--width", type=int, default=8192)
parser.add_argument("--out", required=True, help="folder for patch.json and patch.v")
args = parser.parse_args()

old = Netlist(args.old, args.top)
new = Netlist(args.new, args.top)
needed = {inst.master for netlist in (old, new) for inst in netlist.instances.values()}
cells = read_liberty(args.lib, macros=set(args.macro), needed=needed)
held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}

# ------------------------------------------------------------------
# changed registers and outputs
# ------------------------------------------------------------------

# Rounds take turns at even, mostly low and mostly high register values.
def signatures(seed):
    bias = seed % 3
    return (Signatures(old, cells, width=args.width, seed=seed, constants=held, bias=bias),
            Signatures(new, cells, width=args.width, seed=seed, constants=held, bias=bias))


old_sig, new_sig = signatures(1)
missing = sorted(set(new_sig.registers) - set(old_sig.registers))
if missing:
    sys.exit(f"patch: {len(missing)} registers of the new netlist are not in the layout, such as {missing[0]}; "
             "a new register needs a spare flip-flop, which this script does not place")
if set(new.outputs) != set(old.outputs) or set(new.inputs) != set(old.inputs):
    sys.exit("patch: the ports differ")

# Clock gates of both netlists by name, with their enable pins
def clock_gates(netlist):
    found = {}
    for inst in netlist.instances.values():
        cell = cells.get(inst.master)
        if cell is not None and cell.gate is not None:
            found[inst.name] = (inst, cell.gate["enable"])
    return found


old_gates = clock_gates(old)
new_gates = clock_gates(new)
if set(new_gates) - set(old_gates):
    sys.exit(f"patch: clock gates {sorted(set(new_gates) - set(old_gates))[:5]} are not in the layout")


def loaded(signature, inst):
    """A register's next state with its clock on, from its data inputs"""
    cell = signature.cells[inst.master]
    names = {pin: signature.value(inst.pins[pin]) if pin in inst.pins else 0 for pin in cell.inputs}
    names["ONES"] = signature.ones
    stored = signature.state(inst)
    names[cell.state[0]] = stored
    names[cell.state[1]] = ~stored & signature.ones
    return eval(cell.next_state, {}, names) & signature.ones


# Without a changed clock gate, a register changes where its next state
# does; with one, where its data input does, and its enable may change
# only behind that gate.
changed = {}
gates_changed = {}
enables_changed = set()
outputs = set()
for round_index in range(args.rounds):
    if round_index:
        old_sig, new_sig = signatures(round_index + 1)
    for name, (inst, pin) in new_gates.items():
        old_inst, old_pin = old_gates[name]
        difference = new_sig.value(inst.pins[pin]) ^ old_sig.value(old_inst.pins[old_pin])
        if difference:
            gates_changed[name] = gates_changed.get(name, 0) + bin(difference).count("1")
old_sig, new_sig = signatures(1)
for round_index in range(args.rounds):
    if round_index:
        old_sig, new_sig = signatures(round_index + 1)
    for name, inst in new_sig.registers.items():
        old_inst = old_sig.registers[name]
        if gates_changed:
            difference = loaded(new_sig, inst) ^ loaded(old_sig, old_inst)
            if new_sig.enable(inst) != old_sig.enable(old_inst):
                enables_changed.add(name)
        else:
            difference = new_sig.next_state(inst) ^ old_sig.next_state(old_inst)
        if difference:
            changed[name] = changed.get(name, 0) + bin(difference).count("1")
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if new_sig.value(port) != old_sig.value(port):
            outputs.add(port)
if outputs:
    sys.exit(f"patch: outputs {sorted(outputs)} change in the same cycle; only register inputs are patched here")
if not changed and not gates_changed:
    sys.exit(f"patch: no register or clock gate differs on {args.rounds * args.width} patterns")


# A register's clock enable may change only through a clock gate whose
# enable is patched.
def gates_on_clock(signature, inst):
    names = set()
    clock_pin = next((pin for pin in ("CLK", "CK", "clk") if pin in inst.pins), None)
    net = inst.pins.get(clock_pin)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        net = signature.netlist.assigns.get(net, net)
        driver = signature.drivers.get(net)
        if driver is None:
            break
        gate, _ = driver
        gate_cell = signature.cells[gate.master]
        if gate_cell.gate is not None:
            names.add(gate.name)
            net = gate.pins.get(gate_cell.gate["clock"])
        elif len(gate_cell.inputs) == 1 and not gate_cell.sequential:
            net = gate.pins.get(gate_cell.inputs[0])
        else:
            break
    return names


for name in sorted(enables_changed):
    if not gates_on_clock(new_sig, new_sig.registers[name]) & set(gates_changed):
        sys.exit(f"patch: the clock enable of {name} changes, and no clock gate on its clock path is patched")
if not gates_changed:
    for name in changed:
        if new_sig.enable(new_sig.registers[name]) != old_sig.enable(old_sig.registers[name]):
            sys.exit(f"patch: the clock enable of {name} changes; only its data input is patched here")

# ------------------------------------------------------------------
# cones of the changed registers
# ------------------------------------------------------------------

def fan_in(signature, start):
    nets = set()
    stack = list(start)
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = signature.drivers.get(net)
        if driver is None:
            continue
        inst, _ = driver
        cell = signature.cells[inst.master]
        if cell.sequential or cell.macro or cell.gate is not None:
            continue
        stack.extend(inst.pins[pin] for pin in cell.inputs if pin in inst.pins)
    return nets


# Each patched pin: a register's data input or a clock gate's enable
endpoints = {name: ("D", new_sig.registers[name].pins["D"], old_sig.registers[name].pins["D"], changed[name])
             for name in changed}
for name in gates_changed:
    inst, pin = new_gates[name]
    old_inst, old_pin = old_gates[name]
    endpoints[name] = (pin, inst.pins[pin], old_inst.pins[old_pin], gates_changed[name])
data_pins = {name: endpoint[1] for name, endpoint in endpoints.items()}
new_cone = fan_in(new_sig, data_pins.values())

# Each net of the new cone keeps the layout's nets that equal it, or its
# inverse, on every round.
candidates = None
for round_index in range(args.rounds):
    old_sig, new_sig = signatures(100 + round_index)
    table = {}
    for net in list(old_sig.drivers) + old.inputs:
        value = old_sig.value(net)
        table.setdefault(value, []).append((net, False))
        table.setdefault(~value & old_sig.ones, []).append((net, True))
    found = {net: set(table.get(new_sig.value(net), [])) for net in new_cone}
    candidates = found if candidates is None else {net: candidates[net] & found[net] for net in new_cone}

# ------------------------------------------------------------------
# cut
# ------------------------------------------------------------------

# A net that the layout already has ends the cut. Its own polarity comes
# first, then a net of the same unit as the changed register, so that
# the patch's wires stay short.
units = {name.split(".")[0] for name in endpoints}
patch_cells = {}
leaves = {}


def support(signature, net, cache):
    """Registers, inputs and macro outputs that a net depends on."""
    if net in cache:
        return cache[net]
    leaves_found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = signature.netlist.assigns.get(current)
        if source is not None:
            stack.append(source)
            continue
        driver = signature.drivers.get(current)
        if driver is None:
            leaves_found.add(current)
            continue
        inst, _ = driver
        cell = signature.cells[inst.master]
        if cell.sequential or cell.macro or cell.gate is not None:
            leaves_found.add(inst.name)
            continue
        stack.extend(inst.pins[pin] for pin in cell.inputs if pin in inst.pins)
    cache[net] = frozenset(leaves_found - {"1'b0", "1'b1"} - set(held))
    return cache[net]


old_support = {}
new_support = {}


# Patterns can miss a rare difference, so a net of the layout stands for
# a net of the new netlist only if it also depends on the same registers
# and inputs.
def choose(net):
    def rank(candidate):
        name, inverted = candidate
        driver = old_sig.drivers.get(name)
        owner = driver[0].name if driver else name
        return (inverted, owner.split(".")[0] not in units, name.startswith("spare_"), name)
    matching = [candidate for candidate in candidates[net]
                if support(old_sig, candidate[0], old_support) == support(new_sig, net, new_support)]
    return sorted(matching, key=rank)[0] if matching else None


def walk(net, top):
    if net in leaves or net in patch_cells:
        return
    if not top and candidates.get(net):
        choice = choose(net)
        if choice is not None:
            leaves[net] = choice
            return
    if net in ("1'b0", "1'b1"):
        leaves[net] = (net, False)
        return
    driver = new_sig.drivers.get(net)
    if driver is None:
        sys.exit(f"patch: {net} of the new netlist has no driver and no equal in the layout")
    inst, pin = driver
    cell = cells[inst.master]
    if cell.sequential or cell.macro or cell.gate is not None:
        sys.exit(f"patch: {net} comes from {inst.name}, which the layout has no equal of")
    patch_cells[net] = (inst, pin)
    for input_pin in cell.inputs:
        if input_pin in inst.pins:
            walk(inst.pins[input_pin], False)


for name, net in data_pins.items():
    walk(net, True)

# ------------------------------------------------------------------
# patch module
# ------------------------------------------------------------------

# One input for each net of the layout; a leaf that equals its inverse
# reads it through an inverter of the patch.
inputs = {}
for net in sorted(leaves, key=lambda item: leaves[item]):
    source = leaves[net][0]
    if source not in ("1'b0", "1'b1") and source not in inputs:
        inputs[source] = f"in_{len(inputs)}"
names = {}
for net, (source, inverted) in leaves.items():
    if source in ("1'b0", "1'b1"):
        names[net] = source
    else:
        names[net] = ("~" if inverted else "") + inputs[source]
for index, net in enumerate(sorted(patch_cells)):
    names[net] = f"node_{index}"

ports = [f"  input  wire {port}," for port in inputs.values()]
ports += [f"  output wire next_{index}" + ("," if index < len(endpoints) - 1 else "")
          for index in range(len(endpoints))]
lines = []
for net in sorted(patch_cells):
    inst, pin = patch_cells[net]
    cell = cells[inst.master]
    terms = {input_pin: names.get(inst.pins.get(input_pin, "1'b0"), inst.pins.get(input_pin, "1'b0"))
             for input_pin in cell.inputs}
    lines.append(f"  wire {names[net]};")
    lines.append(f"  assign {names[net]} = {cell.verilog(pin, terms)};")
for index, name in enumerate(sorted(endpoints)):
    lines.append(f"  assign next_{index} = {names[data_pins[name]]};")

with open(f"{args.out}/patch.v", "w") as handle:
    handle.write("// logic of the change, written by scripts/eco_find_patch.py\n")
    handle.write("module eco_patch (\n" + "\n".join(ports) + "\n);\n\n" + "\n".join(lines) + "\n\nendmodule\n")

record = {
    "old": args.old,
    "new": args.new,
    "patterns": args.rounds * args.width,
    "registers": [{"name": name, "pin": endpoints[name][0], "port": f"next_{index}", "old_net": endpoints[name][2],
                   "differing_patterns": endpoints[name][3]}
                  for index, name in enumerate(sorted(endpoints))],
    "inputs": [{"port": port, "net": net} for net, port in inputs.items()],
    "new_cells": [{"net": net, "instance": patch_cells[net][0].name, "master": patch_cells[net][0].master}
                  for net in sorted(patch_cells)],
}
with open(f"{args.out}/patch.json", "w") as handle:
    json.dump(record, handle, indent=2)

# Masters of the free spare logic cells, for the mapping
free = sorted({inst.master for inst in old.instances.values()
               if inst.name.startswith("spare_") and inst.master in cells
               and not cells[inst.master].sequential
               and all(inst.pins.get(pin) is None for pin in cells[inst.master].outputs)
               and cells[inst.master].inputs})
with open(f"{args.out}/spare_masters.txt", "w") as handle:
    handle.write("\n".join(free) + "\n")

print(f"patch: {len(changed)} register inputs and {len(gates_changed)} clock gate enables change "
      f"on {args.rounds * args.width} patterns: "
      + ", ".join(f"{name}/{endpoints[name][0]} ({endpoints[name][3]})" for name in sorted(endpoints)))
print(f"patch: {len(patch_cells)} cells of the new netlist over {len(leaves)} nets of the layout")
for net, port in inputs.items():
    print(f"patch:   {port:6s} {net}")

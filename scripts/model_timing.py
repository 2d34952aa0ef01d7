#!/usr/bin/env python3
# ------------------------------------------------------------------
# model_timing.py : timing models widened to the sign-off timing
# ------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

CORNERS = {"ss": "SS, 0.63 V, 100 C", "ff": "FF, 0.77 V, 0 C"}
KINDS = ["setup", "hold", "bound", "latest", "earliest"]
KIND_NAMES = {
    "setup": "Input setup",
    "hold": "Input hold",
    "bound": "Reset bound",
    "latest": "Output, latest",
    "earliest": "Output, earliest",
}

# Rows of the main table: label, ports, arc kind.
MAIN_ARCS = {
    "func": [
        ("``in_data`` setup", "in_data", "setup"),
        ("``in_data`` hold", "in_data", "hold"),
        ("``in_valid`` setup (control gate enable)", "in_valid", "setup"),
        ("``in_valid`` hold", "in_valid", "hold"),
        ("``out_ready`` setup", "out_ready", "setup"),
        ("``out_ready`` hold", "out_ready", "hold"),
        ("``scan_in`` hold", "scan_in", "hold"),
        ("``rst_n`` bound of 1 ns", "rst_n", "bound"),
        ("``clk`` to ``in_ready``, latest", "in_ready", "latest"),
        ("``clk`` to ``in_ready``, earliest", "in_ready", "earliest"),
        ("``clk`` to ``out_data``, latest", "out_data", "latest"),
        ("``clk`` to ``out_data``, earliest", "out_data", "earliest"),
        ("``clk`` to ``status_error``, latest", "status_error", "latest"),
    ],
    "shift": [
        ("``scan_in`` setup", "scan_in", "setup"),
        ("``scan_in`` hold", "scan_in", "hold"),
        ("``rst_n`` setup", "rst_n", "setup"),
        ("``rst_n`` hold", "rst_n", "hold"),
        ("``clk`` to ``scan_out``, latest", "scan_out", "latest"),
        ("``clk`` to ``scan_out``, earliest", "scan_out", "earliest"),
    ],
}

# Clock figures of the block timing, with the symbols of the margins.
FIGURES = [
    ("M", "mean", "mean register arrival"),
    ("Re", "reference_early", "reference register's clock, early"),
    ("Rl", "reference_late", "reference register's clock, late"),
    ("Ce", "clock_port_early", "clk port to its first cell, early"),
    ("Cl", "clock_port_late", "clk port to its first cell, late"),
    ("De", "driver_early", "data port to its first cell, least"),
    ("Dl", "driver_late", "data port to its first cell, most"),
    ("Pl", "shared_latest", "least common clock credit of an output, latest"),
    ("Pe", "shared_earliest", "least common clock credit of an output, earliest"),
    ("L", "bound_clock_early", "clock of the bound's register, early"),
]
FORMULAS = {
    "setup": "Rl - M - Ce + Dl",
    "hold": "M - Re + Cl - De",
    "bound": "Rl - M - Ce + Dl + L",
    "latest": "M - Re + Cl - Pl",
    "earliest": "Rl - M - Ce - Pe",
}

# Margins are rounded up to whole ps, and 1 ps is added for the
# interpolation of the model's tables between their slew points. Each
# arc kind takes more for the sign-off command's own extraction of the
# layout, whose slacks came below those of the views' extraction by up to
# 7.2 ps (setup, in_valid into the control gate enable), 5.5 ps (hold,
# scan_in), 3.3 ps (latest), 6.5 ps (earliest, scan_out) and 4.1 ps
# (rst_n bound) on the layout of release 1.1, and by up to 7.6 ps
# (setup, in_valid), 3.9 ps (hold, scan_in), 4.2 ps (latest, scan_out),
# 7.6 ps (earliest, scan_out) and 0.9 ps (rst_n bound) on the layout of
# release 1.2. The larger of the two, rounded up, is taken here. On
# the layout of run 26 the output arcs came up to 17.0 ps (latest) and
# 16.3 ps (earliest) below at FF, and the widened models still time no
# arc above the block on the sign-off extraction (make model-signoff).
# A layout of another configuration gives its own allowances with
# --extraction KIND=PS, measured in the same way.
GUARD_PS = 1.0
EXTRACTION_PS = {"setup": 8.0, "hold": 6.0, "bound": 5.0, "latest": 5.0, "earliest": 8.0}


def fail(message):
    print(f"MODEL TIMING FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# port timing files
# ------------------------------------------------------------------

def read_timing(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    figures, arcs, constants, ports = {}, {}, set(), set()
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "port" and len(fields) == 2:
                ports.add(fields[1])
            elif fields[0] == "figure" and len(fields) == 3:
                figures[fields[1]] = float(fields[2])
            elif fields[0] == "arc" and len(fields) == 5 and fields[2] in KINDS:
                arcs[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "constant" and len(fields) == 2:
                constants.add(fields[1])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number} can't be read: {line.strip()}")
    if not ports:
        fail(f"{path} lists no port")
    untimed = sorted(ports - constants - {port for port, _ in arcs})
    if untimed:
        fail(f"{path}: {', '.join(untimed[:10])} {'has' if len(untimed) == 1 else 'have'} no arc")
    return figures, arcs, constants, ports


# ------------------------------------------------------------------
# margins
# ------------------------------------------------------------------

def margins(figures):
    """Margin in ps of each arc kind, and the derate of the output arcs."""
    try:
        launch_late = figures["reference_late"] - figures["mean"]
        launch_early = figures["mean"] - figures["reference_early"]
        exact = {
            "setup": launch_late - figures["clock_port_early"] + figures["driver_late"],
            "hold": launch_early + figures["clock_port_late"] - figures["driver_early"],
            "latest": launch_early + figures["clock_port_late"] - figures["shared_latest"],
            "earliest": launch_late - figures["clock_port_early"] - figures["shared_earliest"],
        }
        if "bound_clock_early" in figures:
            exact["bound"] = exact["setup"] + figures["bound_clock_early"]
        derates = {"late": figures["derate_late"], "early": figures["derate_early"]}
    except KeyError as missing:
        fail(f"the block's timing lacks the figure {missing}")
    rounded = {kind: max(0.0, math.ceil(value) + GUARD_PS + EXTRACTION_PS.get(kind, 0.0))
               for kind, value in exact.items()}
    return exact, rounded, derates


def scaled(line, change):
    return re.sub(r'"([^"]*)"', lambda quoted: '"' + ",".join(
        f"{change(float(value)):.2f}" for value in quoted.group(1).split(",")) + '"', line)


# Which margin each Liberty timing type takes, and in which tables.
TIMING_TYPES = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "output", "falling_edge": "output",
    "min_pulse_width": None, "minimum_period": None,
    "max_clock_tree_path": None, "min_clock_tree_path": None,
}
TABLES = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
          "output": ("cell_rise", "cell_fall")}


def widen(raw_path, block_path, out_path):
    figures, arcs, _, _ = read_timing(block_path)
    _, margin, derate = margins(figures)
    bounds = {port for port, kind in arcs if kind == "bound"}
    if bounds and "bound" not in margin:
        fail(f"{block_path} has bounds but no clock figure for them")

    # The writer puts an output's early arc in the group with an sdf_cond.
    def change(kind, pin, early):
        if kind == "setup":
            return lambda value: value + margin["bound" if pin in bounds else "setup"]
        if kind == "hold":
            return lambda value: value + margin["hold"]
        if early:
            return lambda value: value * derate["early"] - margin["earliest"]
        return lambda value: value * derate["late"] + margin["latest"]

    output = []
    stack = []
    pin = timing_type = None
    early = in_values = False
    changed = 0
    for line in open(raw_path).read().split("\n"):
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            stack.append(group.group(1))
            if group.group(1) == "pin":
                pin = group.group(2)
            elif group.group(1) == "timing":
                timing_type, early = None, False
        elif stack and stack[-1] == "timing":
            found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found:
                timing_type = found.group(1)
            if re.match(r"\s*sdf_cond\s*:", line):
                early = True

        if "timing" in stack and stack[-1] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            if timing_type not in TIMING_TYPES:
                fail(f"{raw_path}: pin {pin} has an arc of type {timing_type}, which has no margin")
            kind = TIMING_TYPES[timing_type]
            if kind and stack[-1] in TABLES[kind] and ("values(" in line or in_values):
                line = scaled(line, change(kind, pin, early))
                in_values = not line.rstrip().endswith(");")
                changed += 1
        output.append(line)
        if not group and "}" in line:
            stack = stack[:max(0, len(stack) - line.count("}"))]
    if stack:
        fail(f"{raw_path}: unbalanced groups")
    if not changed:
        fail(f"{raw_path}: no arc was widened")

    note = ", ".join(
        [f"setup +{margin['setup']:g} ps", f"hold +{margin['hold']:g} ps"]
        + ([f"reset bound +{margin['bound']:g} ps"] if bounds else [])
        + [f"clock to output x{derate['late']:g} +{margin['latest']:g} ps latest",
           f"x{derate['early']:g} -{margin['earliest']:g} ps earliest"])
    text = "\n".join(output)
    text, count = re.subn(r'(\n\s*comment\s*:\s*)"[^"]*"', rf'\1"Arcs widened to the block sign-off timing: {note}"',
                          text, count=1)
    if count != 1:
        fail(f"{raw_path}: no library comment")
    open(out_path, "w").write(text)
    print(f"model margins {os.path.basename(out_path)}: {note}")


# ------------------------------------------------------------------
# comparison
# ------------------------------------------------------------------

def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return ([title, ""] if title else []) + lines + [""]


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(views, modes, block_dir=None, out=None):
    timing = os.path.join(views, "timing")
    block_dir = block_dir or timing
    faults = []
    text = []
    summary = {}
    for mode in modes:
        for corner in CORNERS:
            block_figures, block, block_constants, block_ports = read_timing(
                os.path.join(block_dir, f"block_{mode}_{corner}.tsv"))
            _, model, model_constants, model_ports = read_timing(os.path.join(timing, f"model_{mode}_{corner}.tsv"))
            where = f"{mode} {corner}"

            # Every port and arc read on both sides
            for port in sorted(block_ports ^ model_ports):
                faults.append(f"{where}: port {port} is missing from the {'model' if port in block_ports else 'block'}")
            for port in sorted(block_constants ^ model_constants):
                faults.append(f"{where}: {port} is constant on one side only")
            for key in sorted(set(block) ^ set(model)):
                side = "model" if key in block else "block"
                faults.append(f"{where}: {key[0]} {key[1]} can't be read from the {side}")

            # Model slack against block slack
            differences = {}
            for key in sorted(set(block) & set(model)):
                difference = model[key][0] - block[key][0]
                if difference > 0:
                    faults.append(f"{where}: {key[0]} {key[1]} model slack {model[key][0]:.1f} ps exceeds "
                                  f"block slack {block[key][0]:.1f} ps by {difference:.1f} ps")
                differences.setdefault(key[1], []).append((difference, key[0]))
            worst = {kind: max(found) + (len(found),) for kind, found in differences.items()}
            summary[(mode, corner)] = (worst, block_figures)

            rows = []
            for label, ports, kind in MAIN_ARCS[mode]:
                keys = [key for key in model if group_of(key[0]) == ports and key[1] == kind and key in block]
                if not keys:
                    faults.append(f"{where}: no {kind} arc on {ports} for the table")
                    continue
                bit = min(keys, key=lambda key: model[key][0])
                rows.append([label, f"{model[bit][1]:.1f}", f"{model[bit][0]:.1f}",
                             f"{min(block[key][0] for key in keys):.1f}"])
            text += rst_table(f"Main arcs, {mode} mode:",
                              [CORNERS[corner], "Arc (ps)", "Model slack", "Block slack"], rows)

    for mode in modes:
        rows = []
        for kind in KINDS:
            cells = []
            for corner in CORNERS:
                worst = summary[(mode, corner)][0].get(kind)
                cells += [f"{worst[2]}", f"{worst[0]:.1f} ({worst[1]})"] if worst else ["0", "n/a"]
            if cells.count("n/a") < len(CORNERS):
                rows.append([KIND_NAMES[kind]] + cells)
        text += rst_table(f"Worst difference of model and block slack over all bits, {mode} mode:",
                          ["Arc kind", "Bits SS", "Worst SS (ps)", "Bits FF", "Worst FF (ps)"], rows)

        rows = []
        for symbol, name, meaning in FIGURES:
            values = [summary[(mode, corner)][1].get(name) for corner in CORNERS]
            if any(value is not None for value in values):
                rows.append([symbol, meaning] + ["n/a" if value is None else f"{value:.1f}" for value in values])
        text += rst_table(f"Clock figures of the block timing, {mode} mode:",
                          ["Symbol", "Figure", "SS (ps)", "FF (ps)"], rows)

        rows = []
        for kind in KINDS:
            values = []
            for corner in CORNERS:
                exact, rounded, derate = margins(summary[(mode, corner)][1])
                values += [f"{exact[kind]:.1f}", f"{rounded[kind]:g}"] if kind in exact else ["n/a", "n/a"]
            if values.count("n/a") < len(values):
                rows.append([KIND_NAMES[kind], FORMULAS[kind]] + values)
        text += rst_table(f"Margins of the {mode} models (ps), the output arcs first scaled by "
                          f"{derate['late']:g} (latest) and {derate['early']:g} (earliest):",
                          ["Arc kind", "Margin", "Derived SS", "Applied SS", "Derived FF", "Applied FF"], rows)

    arcs = sum(value[2] for worst, _ in summary.values() for value in worst.values())
    verdict = [f"MODEL TIMING FAIL {fault}" for fault in faults] or [
        f"MODEL TIMING PASS {arcs} arcs in {len(modes)} modes at SS and FF, no model slack above the block slack"]
    open(out or os.path.join(views, "model_timing.rst"), "w").write("\n".join(text + ["..", ""] + [f"   {line}" for line in verdict]) + "\n")
    print("\n".join(text + verdict))
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    widen_command = commands.add_parser("widen")
    widen_command.add_argument("raw")
    widen_command.add_argument("block")
    widen_command.add_argument("out")
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("views")
    compare_command.add_argument("--modes", nargs="+", default=["func", "shift"])
    compare_command.add_argument("--block-dir")
    compare_command.add_argument("--out")
    for command in (widen_command, compare_command):
        command.add_argument("--extraction", action="append", default=[], metavar="KIND=PS")
    arguments = parser.parse_args()
    for entry in arguments.extraction:
        kind, _, value = entry.partition("=")
        if kind not in EXTRACTION_PS:
            fail(f"--extraction {entry}: no arc kind {kind}")
        EXTRACTION_PS[kind] = float(value)
    if arguments.command == "widen":
        widen(arguments.raw, arguments.block, arguments.out)
    else:
        compare(arguments.views, arguments.modes, arguments.block_dir, arguments.out)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_open.py : root clock gate open cycles by enable term
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

# gate, gated clock, the terms ORed at the instance, and the parts of a
# term that is itself an OR of signals
SEARCH_VALIDS = [f"u_search.valid{stage}" for stage in range(1, 6)]

GATES = [
    ("u_gate_decision", "decision_clk", ["rst", "decision_busy", "hdr_valid", "beat_valid", "wr_valid"], {}),
    ("u_gate_search", "search_clk", ["rst", "search_busy", "word_valid", "result_valid"],
     {"search_busy": SEARCH_VALIDS + ["result_valid"]}),
    ("u_gate_readout", "readout_clk", ["rst", "readout_busy", "region_valid"], {}),
    ("u_gate_ram", "ram_clk", ["rst", "ram_active"],
     {"ram_active": ["u_buffer_ctrl.wr_valid", "u_buffer_ctrl.search_active", "u_buffer_ctrl.read_enable",
                     "u_buffer_ctrl.access_1"]}),
    ("u_gate_config", "config_clk", ["rst", "cfg_write_context", "cfg_write_scale", "cfg_write_lambda"], {}),
    ("u_gate_control", "control_clk", ["in_valid", "control_busy"],
     {"control_busy": ["rst", "rst_early", "decoder_busy", "buffer_busy", "port_busy", "decision_busy",
                       "search_busy", "readout_busy"]}),
]

SEARCH_DATA = ["word_valid"] + SEARCH_VALIDS + ["result_valid"]
BUFFER = ["u_buffer_ctrl.search_active", "u_buffer_ctrl.search_read", "u_buffer_ctrl.wr_valid"]

PICOSECONDS = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1}


class GateError(Exception):
    pass


def read_header(handle, wanted):
    scopes = []
    codes = {}
    widths = {}
    timescale = None
    pending = ""
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale" or pending:
            pending += " " + line
            if "$end" not in line:
                continue
            found = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps)\s+\$end", pending)
            if not found:
                raise GateError(f"cannot read the VCD time scale {pending.strip()!r}")
            timescale = int(found.group(1)) * PICOSECONDS[found.group(2)]
            pending = ""
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            name = ".".join(scopes + [words[4]])
            if name in wanted:
                codes.setdefault(words[3], []).append(name)
                widths[name] = int(words[2])
        elif words[0] == "$enddefinitions":
            if timescale is None:
                raise GateError("the VCD has no time scale")
            return codes, widths, timescale
    raise GateError("the VCD ends inside its header")


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule]
    for row in [header, None] + rows + [None]:
        if row is None:
            lines.append(rule)
            continue
        lines.append("  ".join(str(text).ljust(width) if i == 0 else str(text).rjust(width)
                               for i, (text, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def share(count, total):
    return f"{100.0 * count / total:.1f}%" if total else "-"


def main():
    parser = argparse.ArgumentParser(description="Open cycles of the root clock gates and the enable terms behind them.")
    parser.add_argument("vcd")
    parser.add_argument("--dut", default="gate_window.bench.dut")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--blocks", type=int, required=True)
    parser.add_argument("--max-open", action="append", default=[], metavar="GATE=PERCENT",
                        help="fail where the gate is open in more of the window's cycles")
    arguments = parser.parse_args()
    limits = {}
    for item in arguments.max_open:
        gate, _, percent = item.partition("=")
        try:
            limits[gate] = float(percent)
        except ValueError:
            sys.exit(f"gate open: FAIL cannot read the limit {item}")
        if gate not in [name for name, _, _, _ in GATES]:
            sys.exit(f"gate open: FAIL no root gate {gate}")
    if arguments.to_ns <= arguments.from_ns or arguments.blocks < 1:
        sys.exit(f"gate open: FAIL empty window, {arguments.from_ns:g} to {arguments.to_ns:g} ns "
                 f"over {arguments.blocks} blocks")
    start_ps = arguments.from_ns * 1000
    end_ps = arguments.to_ns * 1000

    # A search gate that opens for words and for a block's last word
    # (the derivative's change) has search_drain in place of search_busy.
    try:
        with open(arguments.vcd) as handle:
            header = ""
            for line in handle:
                header += line
                if "$enddefinitions" in line:
                    break
    except OSError as error:
        sys.exit(f"gate open: FAIL cannot read {arguments.vcd}: {error}")
    if re.search(r"\$var\s+\S+\s+\S+\s+\S+\s+search_drain\b", header):
        GATES[1] = ("u_gate_search", "search_clk", ["rst", "search_drain", "word_valid", "result_valid"], {})
    print(f"search gate terms: {' '.join(GATES[1][2])}")

    # every signal read, by its name under the DUT
    local = {"clk", "scan_en"} | set(SEARCH_DATA) | set(BUFFER)
    for _, clock, terms, parts in GATES:
        local |= {clock} | set(terms) | {part for names in parts.values() for part in names}
    full = {name: f"{arguments.dut}.{name}" for name in local}
    clocks = {clock for _, clock, _, _ in GATES}

    try:
        handle = open(arguments.vcd)
    except OSError as error:
        sys.exit(f"gate open: FAIL cannot read {arguments.vcd}: {error}")

    edges = 0
    open_cycles = collections.Counter()
    open_runs = collections.Counter()
    term_true = collections.Counter()
    term_only = collections.Counter()
    mismatches = collections.Counter()
    stray_edges = collections.Counter()
    unknown = collections.Counter()
    counts = collections.Counter()
    was_open = {}

    try:
        with handle:
            codes, widths, scale = read_header(handle, set(full.values()))
            found = {name for names in codes.values() for name in names}
            missing = sorted(name for name, path in full.items() if path not in found)
            if missing:
                raise GateError(f"not in the VCD: {', '.join(missing)}")
            wide = sorted(name for name, path in full.items() if widths[path] != 1)
            if wide:
                raise GateError(f"not single bits: {', '.join(wide)}")
            short = {path: name for name, path in full.items()}
            by_code = {code: [short[path] for path in paths] for code, paths in codes.items()}

            values = {name: "x" for name in local}
            before = {}
            rises = set()
            time = 0

            def settle():
                nonlocal edges
                if "clk" not in rises:
                    for clock in clocks & rises:
                        if start_ps < time <= end_ps:
                            stray_edges[clock] += 1
                    return
                if not start_ps < time <= end_ps:
                    return
                edges += 1

                # The gates latch their enables while clk is low, so every
                # term is taken as it stood before the edge.
                sample = {}
                for name in local:
                    value = before.get(name, values[name])
                    if value not in "01":
                        unknown[name] += 1
                    sample[name] = value == "1"
                if sample["scan_en"]:
                    counts["scan_en"] += 1

                for gate, clock, terms, parts in GATES:
                    is_open = clock in rises
                    held = [term for term in terms if sample[term]]
                    if is_open != bool(held):
                        mismatches[gate] += 1
                    for term, names in parts.items():
                        if sample[term] != any(sample[name] for name in names):
                            mismatches[f"{gate} {term}"] += 1
                    if is_open:
                        open_cycles[gate] += 1
                        if not was_open.get(gate):
                            open_runs[gate] += 1
                        for term in held:
                            term_true[gate, term] += 1
                        if len(held) == 1:
                            term_only[gate, held[0]] += 1
                        for term, names in parts.items():
                            leaves = {name for name in terms if name != term} | set(names)
                            leaves_held = [name for name in leaves if sample[name]]
                            for name in names:
                                if sample[name]:
                                    term_true[gate, f"{term}.{name}"] += 1
                            if len(leaves_held) == 1 and leaves_held[0] in names:
                                term_only[gate, f"{term}.{leaves_held[0]}"] += 1
                    was_open[gate] = is_open

                search_open = "search_clk" in rises
                if search_open and not any(sample[name] for name in SEARCH_DATA):
                    counts["search_open_empty"] += 1
                if search_open and not sample["word_valid"]:
                    counts["search_open_no_word"] += 1
                if sample["word_valid"]:
                    counts["words"] += 1
                active = sample["u_buffer_ctrl.search_active"]
                read = sample["u_buffer_ctrl.search_read"]
                if active and not read:
                    counts["search_held"] += 1
                if read:
                    counts["search_reads"] += 1
                if sample["u_buffer_ctrl.wr_valid"]:
                    counts["cost_writes"] += 1

            for line in handle:
                if not line.strip():
                    continue
                head = line[0]
                if head == "#":
                    if not line[1:].strip().isdigit():
                        raise GateError(f"cannot read the VCD time {line.strip()!r}")
                    settle()
                    before = {}
                    rises = set()
                    time = int(line[1:]) * scale
                    continue
                if head in "01xzXZ":
                    value, code = head.lower(), line[1:].strip()
                elif head in "bB":
                    words = line.split()
                    if len(words) != 2:
                        raise GateError(f"cannot read the VCD line {line.strip()!r}")
                    value, code = words[0][-1].lower(), words[1]
                elif head in "rR" or head == "$":
                    continue
                else:
                    raise GateError(f"cannot read the VCD line {line.strip()!r}")
                for name in by_code.get(code, ()):
                    if name not in before:
                        before[name] = values[name]
                    if values[name] == "0" and value == "1":
                        rises.add(name)
                    values[name] = value
            settle()
            if time < end_ps:
                raise GateError(f"the VCD ends at {time / 1000:g} ns, before the window ends")
    except GateError as error:
        sys.exit(f"gate open: FAIL {error}")

    faults = []
    if edges == 0:
        faults.append("no clk edge in the window")
    faults += [f"{name} unknown at {count} edges" for name, count in sorted(unknown.items())]
    if counts["scan_en"]:
        faults.append(f"scan_en high at {counts['scan_en']} edges")
    faults += [f"{gate} clock does not follow its enable terms at {count} edges"
               for gate, count in sorted(mismatches.items())]
    faults += [f"{clock} rises {count} times without clk" for clock, count in sorted(stray_edges.items())]
    if faults:
        for fault in faults:
            print(f"gate open: FAIL {fault}")
        sys.exit(1)

    blocks = arguments.blocks
    print(f"root clock gates in {arguments.vcd} from {arguments.from_ns:g} to {arguments.to_ns:g} ns: "
          f"{edges} clk edges, {blocks} blocks, {edges / blocks:.1f} cycles per block")

    print("\nOpen cycles by gate")
    print("Open counts the clk edges that the gated clock passes, and Runs the separate stretches of them.")
    rows = [(gate, clock, open_cycles[gate], share(open_cycles[gate], edges),
             f"{open_cycles[gate] / blocks:.1f}", open_runs[gate])
            for gate, clock, _, _ in GATES]
    print(table(("Gate", "Clock", "Open", "Share", "Per block", "Runs"), rows))

    print("\nEnable terms in the open cycles")
    print("True counts the open cycles in which the term is true, and Only those in which no other term is.")
    print("Indented rows are the parts of the term above them, their Only counted against the other terms.")
    for gate, _, terms, parts in GATES:
        rows = []
        for term in terms:
            rows.append((term, term_true[gate, term], share(term_true[gate, term], open_cycles[gate]),
                         term_only[gate, term]))
            for name in parts.get(term, []):
                key = f"{term}.{name}"
                rows.append(("  " + name, term_true[gate, key], share(term_true[gate, key], open_cycles[gate]),
                             term_only[gate, key]))
        print(f"\n{gate}, open {open_cycles[gate]} cycles")
        print(table(("Term", "True", "Share", "Only"), rows))

    print("\nSearch gate and buffer control")
    print("The search is empty when none of word_valid, valid1 to valid5 and result_valid is true.")
    rows = [
        ("search gate open, search empty", counts["search_open_empty"]),
        ("search gate open, no word_valid", counts["search_open_no_word"]),
        ("word_valid", counts["words"]),
        ("search_read", counts["search_reads"]),
        ("search_active without search_read", counts["search_held"]),
        ("wr_valid (cost RAM write)", counts["cost_writes"]),
    ]
    print(table(("Cycles", "Count", "Per block"),
                [(label, count, f"{count / blocks:.1f}") for label, count in rows]))

    print()
    print(f"METRIC gate_window_cycles {edges}")
    for gate, _, _, _ in GATES:
        unit = gate[len("u_gate_"):]
        print(f"METRIC gate_{unit}_open_cycles {open_cycles[gate]}")
        print(f"METRIC gate_{unit}_open_share {open_cycles[gate] / edges:.4f}")
        print(f"METRIC gate_{unit}_open_per_block {open_cycles[gate] / blocks:.1f}")
        print(f"METRIC gate_{unit}_open_runs {open_runs[gate]}")
    print(f"METRIC search_open_empty_cycles {counts['search_open_empty']}")
    print(f"METRIC search_open_no_word_cycles {counts['search_open_no_word']}")
    print(f"METRIC search_word_cycles {counts['words']}")
    print(f"METRIC search_read_cycles {counts['search_reads']}")
    print(f"METRIC search_held_cycles {counts['search_held']}")
    print(f"METRIC cost_write_cycles {counts['cost_writes']}")
    for gate, percent in sorted(limits.items()):
        found = 100.0 * open_cycles[gate] / edges
        if found > percent:
            sys.exit(f"gate open: FAIL {gate} is open in {found:.1f}% of the window, above {percent:g}%")
        print(f"gate open: {gate} is open in {found:.1f}% of the window, at most {percent:g}%")
    print("\nGATE OPEN DONE")


if __name__ == "__main__":
    main()

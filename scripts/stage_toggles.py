#!/usr/bin/env python3
# ------------------------------------------------------------------
# stage_toggles.py : register toggles of lanes and search by stage valid
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

# Pipeline registers of each stage and the valid bit of the data that
# the stage holds after the clock edge. A lane stage k holds valid data
# when bit 5 of control_stage[k] is set. The pre-added sums of search
# stage 2 are unpacked arrays, which $dumpvars leaves out, so they are
# not counted.
LANE_STAGES = {
    1: ["s1_abs", "s1_weight", "s1_far", "s1_sign", "s1_qscale"],
    2: ["s2_abs", "s2_scale", "s2_far", "s2_sign"],
    3: ["s3_product_low", "s3_product_high", "s3_qshift", "s3_far", "s3_sign"],
    4: ["s4_p8", "s4_far", "s4_sign"],
    5: ["s5_ceiling", "s5_ceiling_less1", "s5_dist_upper", "s5_dist_lower", "s5_dist_zero",
        "s5_log_upper", "s5_log_lower", "s5_lambda", "s5_far", "s5_sign"],
    6: ["s6_cost_upper", "s6_cost_lower", "s6_dist_zero", "s6_upper_zero", "s6_upper_one", "s6_upper_two",
        "s6_level_upper", "s6_level_lower"],
    7: ["s7_pick_upper", "s7_pick_lower", "s7_saving", "s7_level_upper", "s7_level_lower"],
}
SEARCH_STAGES = {
    "valid1": ["first1", "last1", "saving1"],
    "valid2": ["first2", "last2", "lambda2", "x2", "y2", "bound_bits2",
               "rect_bypass2", "column_bypass2", "left_bypass2", "rect_bank2", "column_bank2", "left_bank2",
               "row_read_select2", "column_read_select2"],
    "valid3": ["first3", "last3", "x3", "y3", "sum3", "column3", "bound_cost3", "area3"],
    "valid4": ["first4", "last4", "key4", "x4"],
    "valid5": ["first5", "last5", "key5", "x5"],
}


class ToggleError(Exception):
    pass


PICOSECONDS = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1}


def read_header(handle, wanted, widths):
    scopes = []
    codes = {}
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
            if not found or found.group(2) not in PICOSECONDS:
                raise ToggleError(f"cannot read the VCD time scale {pending.strip()!r}")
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
                raise ToggleError("the VCD has no time scale")
            return codes, timescale
    raise ToggleError("the VCD ends inside its header")


# A VCD vector leaves out leading zeros, and leading x or z stand for
# as many more.
def padded(value, width):
    value = value.lower()
    fill = value[0] if value[0] in "xz" else "0"
    return value.rjust(width, fill)


# Changes to or from x or z are not counted, since neither value is known.
def toggled(now, before):
    if "x" in now or "z" in now or "x" in before or "z" in before:
        return sum(1 for a, b in zip(now, before) if a != b and a in "01" and b in "01")
    return bin(int(now, 2) ^ int(before, 2)).count("1")


def main():
    parser = argparse.ArgumentParser(description="Register toggles of the lanes and the search by stage valid.")
    parser.add_argument("vcd")
    parser.add_argument("--dut", default="rdoq_tb.dut")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--lanes", type=int, default=4)
    arguments = parser.parse_args()
    dut = arguments.dut

    # registers and the valid signal of each
    registers = {}
    for lane in range(arguments.lanes):
        scope = f"{dut}.u_decision.g_lane[{lane}].u_lane"
        for stage, names in LANE_STAGES.items():
            for name in names:
                registers[f"{scope}.{name}"] = ("lanes", f"stage {stage}", ("control", stage))
    registers[f"{dut}.u_decision.beat"] = ("lanes", "beat register", ("signal", f"{dut}.u_decision.beat_full"))
    for valid, names in SEARCH_STAGES.items():
        for name in names:
            registers[f"{dut}.u_search.{name}"] = ("search", valid, ("signal", f"{dut}.u_search.{valid}"))
    clocks = {"root": f"{dut}.clk", "lanes": f"{dut}.u_decision.clk", "search": f"{dut}.u_search.clk"}
    control = f"{dut}.u_decision.control_stage"
    wanted = set(registers) | set(clocks.values()) | {control} | \
        {source[1] for _, _, source in registers.values() if source[0] == "signal"}

    try:
        handle = open(arguments.vcd)
    except OSError as error:
        sys.exit(f"stage toggles: FAIL cannot read {arguments.vcd}: {error}")
    try:
        with handle:
            widths = {}
            codes, scale = read_header(handle, wanted, widths)
            found = {name for names in codes.values() for name in names}
            missing = sorted(wanted - found)
            if missing:
                raise ToggleError(f"not in the VCD: {', '.join(missing[:6])}")
            values = {name: "x" * widths[name] for name in found}
            previous = {}
            toggles = collections.Counter()
            unused = collections.Counter()
            edges = collections.Counter()
            empty_edges = collections.Counter()
            unknown_edges = collections.Counter()
            time = 0
            rises = set()

            stages = sorted({(unit, stage, source) for unit, stage, source in registers.values()})

            def settle():
                if "root" not in rises or not (arguments.from_ns * 1000 <= time <= arguments.to_ns * 1000):
                    return
                edges["root"] += 1
                for unit in ("lanes", "search"):
                    if unit in rises:
                        edges[unit] += 1
                stage_bits = values[control]
                valid = {}
                for unit, stage, source in stages:
                    if source[0] == "control":
                        position = len(stage_bits) - 1 - ((source[1] - 1) * 6 + 5)
                        valid[stage, unit] = 0 <= position < len(stage_bits) and stage_bits[position] == "1"
                    else:
                        valid[stage, unit] = values[source[1]] == "1"
                    if unit in rises and not valid[stage, unit]:
                        empty_edges[(unit, stage)] += 1
                unknown = set()
                for name, (unit, stage, source) in registers.items():
                    now = values[name]
                    if "x" in now or "z" in now:
                        unknown.add((unit, stage))
                    before = previous.get(name)
                    previous[name] = now
                    if before is None:
                        continue
                    changed = toggled(now, before)
                    toggles[(unit, stage, name)] += changed
                    if not valid[stage, unit]:
                        unused[(unit, stage, name)] += changed
                for key in unknown:
                    unknown_edges[key] += 1

            for line in handle:
                if not line.strip():
                    continue
                head = line[0]
                words = line.split()
                if head == "#":
                    if not line[1:].strip().isdigit():
                        raise ToggleError(f"cannot read the VCD time {line.strip()!r}")
                    settle()
                    rises = set()
                    time = int(line[1:]) * scale
                    continue
                if head in "01xzXZ":
                    value, code = line[0], line[1:].strip()
                elif head in "bB" and len(words) == 2:
                    value, code = words[0][1:], words[1]
                elif head in "rR":
                    continue
                elif line.startswith("$"):
                    continue
                else:
                    raise ToggleError(f"cannot read the VCD line {line.strip()!r}")
                for name in codes.get(code, []):
                    if name in clocks.values() and values[name] == "0" and value == "1":
                        for label, clock in clocks.items():
                            if clock == name:
                                rises.add(label)
                    values[name] = padded(value, widths[name])
            settle()
            if time < arguments.to_ns * 1000:
                raise ToggleError(f"the VCD ends at {time / 1000:g} ns, before the window ends")
    except ToggleError as error:
        sys.exit(f"stage toggles: FAIL {error}")
    if edges["root"] == 0:
        sys.exit("stage toggles: FAIL no clock edge in the window")

    print(f"register toggles of {arguments.vcd} from {arguments.from_ns:g} to {arguments.to_ns:g} ns: "
          f"{edges['root']} clock edges, {edges['lanes']} on the decision branch, {edges['search']} on the search branch")
    rows = []
    for unit in ("lanes", "search"):
        stages = sorted({stage for u, stage, _ in registers.values() if u == unit})
        for stage in stages:
            names = [n for n, r in registers.items() if r[:2] == (unit, stage)]
            width = sum(widths.get(n, 0) for n in names)
            total = sum(toggles[(unit, stage, n)] for n in names)
            lost = sum(unused[(unit, stage, n)] for n in names)
            empty = empty_edges[(unit, stage)]
            rows.append((unit, stage, width, total, lost, f"{100.0 * lost / total:.1f}%" if total else "-",
                         edges[unit], empty, f"{100.0 * empty / edges[unit]:.1f}%" if edges[unit] else "-",
                         unknown_edges[(unit, stage)]))
    header = ("Unit", "Stage", "Bits", "Toggles", "Empty", "Share", "Clocked", "Empty", "Share", "X edges")
    widths_out = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("-" * w for w in widths_out)
    print("\nRegister toggles and clocked edges by stage")
    print("Toggles counts bit changes; Empty counts those at edges after which the stage holds no valid data.")
    print("Clocked counts the edges of the branch clock, and Empty those after which the stage is empty.")
    print("X edges counts the edges after which a register of the stage holds x or z bits, whose changes")
    print("are not counted.")
    print(rule)
    for row in [header, None] + rows + [None]:
        if row is None:
            print(rule)
            continue
        print("  ".join(str(text).ljust(w) if i < 2 else str(text).rjust(w)
                        for i, (text, w) in enumerate(zip(row, widths_out))))

    ranked = sorted(((toggles[key], key) for key in toggles), reverse=True)[:20]
    print("\nMost toggling registers")
    for count, (unit, stage, name) in ranked:
        share = 100.0 * unused[(unit, stage, name)] / count if count else 0.0
        print(f"  {name[len(dut) + 1:]:45s} {widths[name]:4d} bits {count:8d} toggles "
              f"{count / widths[name] / edges['root']:.3f} per bit and cycle, {share:.1f}% while empty")
    print("\nSTAGE TOGGLES DONE")


if __name__ == "__main__":
    main()

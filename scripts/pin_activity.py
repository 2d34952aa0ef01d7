#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_activity.py : net activity of a flat netlist onto cell pins
# ------------------------------------------------------------------

# The simulator writes toggle counts for the nets of the netlist's top
# only, while the timer reads activity by instance pin. Each pin here
# takes the counts of the net on it.

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]")
NET_ENTRY = re.compile(r"^\((\S+)\s+(\(T0 \d+\)\s*\(T1 \d+\)\s*\(TX \d+\)\s*\(TC \d+\).*)\)\s*$")


def unescape_saif(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape_saif(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def plain(identifier):
    return identifier[1:] if identifier.startswith("\\") else identifier


# ------------------------------------------------------------------
# netlist
# ------------------------------------------------------------------

def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"pin_activity: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    tokens = TOKEN.findall(text[start.end():end])

    position = tokens.index(";") + 1
    instances = []
    while position < len(tokens):
        statement_end = position
        depth = 0
        while statement_end < len(tokens) and not (tokens[statement_end] == ";" and depth == 0):
            depth += tokens[statement_end] == "("
            depth -= tokens[statement_end] == ")"
            statement_end += 1
        statement = tokens[position:statement_end]
        position = statement_end + 1
        if not statement or statement[0] in ("input", "output", "inout", "wire", "supply0", "supply1", "assign"):
            continue
        instances.append(parse_instance(statement, path))
    return instances


def parse_expression(tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        items, current, depth = [], [], 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                items.append(current)
                current = []
                continue
            depth += token in "{["
            depth -= token in "}]"
            current.append(token)
        items.append(current)
        bits = []
        for item in items:
            bits.extend(parse_expression(item))
        return bits
    if "'" in tokens[0]:
        return [None]
    name = plain(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 1:
        return [name]
    sys.exit(f"pin_activity: cannot read the connection {' '.join(tokens)}")


def parse_instance(statement, path):
    cell, name = statement[0], plain(statement[1])
    if statement[2] != "(" or statement[-1] != ")":
        sys.exit(f"pin_activity: cannot read instance {name} in {path}")
    pins = {}
    body = statement[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            sys.exit(f"pin_activity: instance {name} connects by order, which is not read")
        pin = plain(body[index + 1])
        depth, close = 0, index + 2
        while True:
            depth += body[close] == "("
            depth -= body[close] == ")"
            if depth == 0:
                break
            close += 1
        bits = parse_expression(body[index + 3:close])
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for offset, net in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
        index = close + 1
    return cell, name, pins


# ------------------------------------------------------------------
# activity
# ------------------------------------------------------------------

def read_activity(path, scope):
    header = []
    nets = {}
    depth = 0
    inside = False
    wanted = scope.split("/")
    path_now = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not path_now and stripped.startswith(("(SAIFVERSION", "(DIRECTION", "(DESIGN", "(PROGRAM_NAME",
                                                      "(DIVIDER", "(TIMESCALE", "(DURATION")):
                header.append(stripped)
                continue
            if stripped.startswith("(INSTANCE"):
                path_now.append(unescape_saif(stripped.split(None, 1)[1]))
                inside = path_now == wanted
                continue
            if stripped == "(NET":
                depth = 1
                continue
            if stripped == ")":
                if depth:
                    depth = 0
                elif path_now:
                    path_now.pop()
                    inside = path_now == wanted
                continue
            if depth and inside:
                match = NET_ENTRY.match(stripped)
                if not match:
                    sys.exit(f"pin_activity: unreadable line in {path}: {stripped}")
                nets[unescape_saif(match.group(1))] = match.group(2)
    if not nets:
        sys.exit(f"pin_activity: no nets under the scope {scope} in {path}")
    return header, nets


def check_duration(header, expected_ns, path):
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    text = " ".join(header)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\s*\)", text)
    if not timescale or timescale.group(2) not in units or not duration:
        sys.exit(f"pin_activity: unreadable TIMESCALE or DURATION in {path}")
    duration_ns = int(duration.group(1)) * int(timescale.group(1)) * units[timescale.group(2)]
    if abs(duration_ns - expected_ns) > 0.01 * expected_ns + 1.0:
        sys.exit(f"pin_activity: {path} covers {duration_ns:.1f} ns, not the window of {expected_ns:.1f} ns")
    print(f"pin_activity: {path} covers {duration_ns:.1f} ns")


# ------------------------------------------------------------------
# output
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="write a SAIF file with the activity of each cell pin")
    parser.add_argument("netlist")
    parser.add_argument("activity", help="SAIF file with the nets of the netlist's top")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist's top in the SAIF file, with /")
    parser.add_argument("--duration-ns", type=float, required=True, help="length of the window that the file covers")
    args = parser.parse_args()

    instances = read_netlist(args.netlist, args.top)
    header, nets = read_activity(args.activity, args.scope)
    check_duration(header, args.duration_ns, args.activity)

    # top nets, then each instance with its pins
    mapped = 0
    missing = []
    with open(args.output, "w") as target:
        target.write("(SAIFILE\n")
        for line in header:
            target.write(line + "\n")
        for part in args.scope.split("/"):
            target.write(f"(INSTANCE {escape_saif(part)}\n")
        target.write("(NET\n")
        for name, counts in nets.items():
            target.write(f"({escape_saif(name)} {counts})\n")
        target.write(")\n")
        for _, name, pins in instances:
            lines = []
            for pin, net in pins.items():
                if net is None:
                    continue
                counts = nets.get(net)
                if counts is None:
                    missing.append(f"{name}/{pin} on {net}")
                    continue
                lines.append(f"({escape_saif(pin)} {counts})\n")
            if lines:
                target.write(f"(INSTANCE {escape_saif(name)}\n(NET\n")
                target.writelines(lines)
                target.write(")\n)\n")
                mapped += len(lines)
        target.write(")\n" * len(args.scope.split("/")))
        target.write(")\n")

    print(f"pin_activity: {len(instances)} instances, {mapped} pins from {len(nets)} nets, "
          f"{len(missing)} pins on nets without activity")
    if missing:
        for entry in missing[:10]:
            print(f"pin_activity: no activity for {entry}")
        sys.exit(1)


if __name__ == "__main__":
    main()

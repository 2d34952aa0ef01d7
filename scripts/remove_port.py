#!/usr/bin/env python3
# ------------------------------------------------------------------
# remove_port.py : turn top-level output ports into wires
# ------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with some output ports made internal wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port: no module {args.top} in {args.netlist}")

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"remove_port: {port} is no port of {args.top}")
    kept = [name for name in ports if name not in args.port]
    body_start = header.end()
    body = text[body_start:]

    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"remove_port: no output declaration of {port}")

    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    with open(args.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body)


if __name__ == "__main__":
    main()

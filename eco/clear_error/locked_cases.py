#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# locked_cases.py : no clear header in the locked cases
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

TYPE_BLOCK = 0x1
TYPE_CLEAR = 0x6
PAYLOAD_BEATS = {0x2: 3, 0x3: 16, 0x4: 16}
MAX_WORDS = 16000
MASK64 = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Memory file
# ----------------------------------------------------------------------------

def read_memory(path):
    """Words by address, as the testbench's $readmemh loads them."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    words = {}
    address = 0
    for token in text.split():
        token = token.replace("_", "").lower()
        if token.startswith("@"):
            address = int(token[1:], 16)
            continue
        if re.search(r"[xz?]", token):
            raise ValueError(f"unknown digits in word {address}")
        words[address] = int(token, 16)
        address += 1
    return words


def input_beats(path):
    """(data, last) of every beat the testbench sends from one case."""
    words = read_memory(path)
    if 0 not in words:
        raise ValueError("no count word")
    count = words[0] & 0xFFFFFFFF
    if count <= 0 or count >= MAX_WORDS:
        raise ValueError(f"count {count} out of range")
    missing = [index for index in range(1, count + 1) if index not in words]
    if missing:
        raise ValueError(f"{len(missing)} of {count} beats missing, first {missing[0]}")
    return [(words[index] & MASK64, (words[index] >> 64) & 1) for index in range(1, count + 1)]


# ----------------------------------------------------------------------------
# Packet framing
# ----------------------------------------------------------------------------

def header_beats(beats):
    """Indices of the beats that the packet decoder takes as headers.

    Payload lengths follow the type: N*N/4 coefficient beats for a block of
    legal size, 3 or 16 for configuration, none for anything else. A packet
    ends at in_last, early or not; past its payload, beats are dropped up to
    in_last. A block header with size 4 to 7 is dropped as an unknown type."""
    headers = []
    state = "header"
    left = 0
    for index, (data, last) in enumerate(beats):
        kind = data >> 60
        if state == "header":
            headers.append(index)
            if kind == TYPE_BLOCK and not (data >> 59) & 1:
                left = 4 << (2 * ((data >> 57) & 3))
                state = "header" if last else "payload"
            elif kind in PAYLOAD_BEATS:
                left = PAYLOAD_BEATS[kind]
                state = "header" if last else "payload"
            else:
                state = "header" if last else "drop"
        elif state == "payload":
            left -= 1
            if last:
                state = "header"
            elif left == 0:
                state = "drop"
        elif last:
            state = "header"
    return headers


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="find type 0x6 headers in testbench case inputs")
    parser.add_argument("paths", nargs="+", help="case folders or .in.hex files")
    args = parser.parse_args()

    files = []
    for path in args.paths:
        if os.path.isdir(path):
            files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".in.hex"))
        else:
            files.append(path)

    problems = []
    if not files:
        problems.append(f"no .in.hex file in {' '.join(args.paths)}")

    beats_total = 0
    headers_total = 0
    for path in files:
        try:
            beats = input_beats(path)
        except (OSError, ValueError) as error:
            problems.append(f"{path}: {error}")
            continue
        headers = header_beats(beats)

        # Every packet ends at in_last, so the headers must be the first beat
        # and the beats after in_last. A difference is a fault of this script.
        expected = [0] + [index + 1 for index, (_, last) in enumerate(beats[:-1]) if last]
        if headers != expected:
            problems.append(f"{path}: framing walk disagrees with the in_last boundaries")

        for index in headers:
            data, last = beats[index]
            if data >> 60 == TYPE_CLEAR:
                form = "with" if last else "without"
                problems.append(f"{path}: beat {index + 1} is a type 0x6 header {form} in_last "
                                f"({data:016x})")
        beats_total += len(beats)
        headers_total += len(headers)

    for problem in problems:
        print(f"locked-cases: {problem}")
    if problems:
        findings = "finding" if len(problems) == 1 else "findings"
        print(f"locked-cases: FAIL, {len(problems)} {findings} in {len(files)} case inputs")
        return 1
    print(f"locked-cases: PASS, {len(files)} case inputs, {beats_total} beats, {headers_total} headers, "
          f"none of type 0x6")
    return 0


if __name__ == "__main__":
    sys.exit(main())

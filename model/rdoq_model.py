#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rdoq_model.py : Drogue-RDOQ bit-exact reference model
# ----------------------------------------------------------------------------

import argparse
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

MAX32 = (1 << 32) - 1
SAVING_MIN = -(1 << 22)
SAVING_MAX = (1 << 22) - 1
P8_MAX = 8388352

TYPE_BLOCK = 0x1
TYPE_CONTEXT = 0x2
TYPE_SCALE = 0x3
TYPE_LAMBDA = 0x4
TYPE_CLEAR = 0x6
PAYLOAD_BEATS = {TYPE_CONTEXT: 3, TYPE_SCALE: 16, TYPE_LAMBDA: 16}

RATE_TABLE = [
    1792, 1386, 1198, 1073,  980,  906,  845,  792,
     746,  705,  668,  634,  603,  575,  548,  524,
     501,  479,  458,  439,  420,  403,  386,  370,
     355,  340,  326,  312,  299,  286,  274,  262,
     250,  239,  228,  218,  207,  197,  188,  178,
     169,  160,  151,  143,  134,  126,  118,  110,
     102,   95,   87,   80,   73,   66,   59,   53,
      46,   40,   33,   27,   21,   15,    9,    3,
]


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

class Config:
    def __init__(self):
        self.states = [24 if t % 12 < 8 else 16 for t in range(24)]
        self.scales = [16] * 128
        self.lambdas = [256 + 64 * i for i in range(64)]

    def copy(self):
        other = Config()
        other.states = list(self.states)
        other.scales = list(self.scales)
        other.lambdas = list(self.lambdas)
        return other

    def write_beat(self, kind, beat, data):
        if kind == TYPE_CONTEXT:
            for m in range(8):
                self.states[8 * beat + m] = (data >> (8 * m)) & 0x3F
        elif kind == TYPE_SCALE:
            for m in range(8):
                self.scales[8 * beat + m] = (data >> (8 * m)) & 0xFF
        elif kind == TYPE_LAMBDA:
            for m in range(4):
                self.lambdas[4 * beat + m] = (data >> (16 * m)) & 0xFFFF


# ----------------------------------------------------------------------------
# Scan order and region bits
# ----------------------------------------------------------------------------

def zigzag(size):
    order = []
    for diagonal in range(2 * size - 1):
        low = max(0, diagonal - size + 1)
        high = min(diagonal, size - 1)
        columns = range(low, high + 1) if diagonal % 2 == 0 else range(high, low - 1, -1)
        for x in columns:
            order.append((x, diagonal - x))
    return order


def reverse_positions(size):
    """Position (x, y) of every reverse zigzag index."""
    return list(reversed(zigzag(size)))


def bound_code(t):
    if t < 4:
        return t
    lg = t.bit_length() - 1
    return 2 * lg + ((t >> (lg - 1)) & 1)


def bound_bits(t, size):
    code = bound_code(t)
    code_max = bound_code(size - 1)
    prefix = code + 1 if code < code_max else code_max
    suffix = 0 if code < 4 else t.bit_length() - 2
    return prefix + suffix


# ----------------------------------------------------------------------------
# Decision
# ----------------------------------------------------------------------------

def distortion(p8, level):
    error = abs(p8 - 256 * level)
    if error >= 1 << 20:
        return MAX32
    return (error * error) >> 8


def weighted_rate(level, lam, state_sig, state_gt):
    def rate(state, bin_value):
        return RATE_TABLE[state] if bin_value else RATE_TABLE[63 - state]

    if level == 0:
        return (lam * rate(state_sig, 0)) >> 8
    sig_one = (lam * rate(state_sig, 1)) >> 8
    if level == 1:
        return sig_one + lam + ((lam * rate(state_gt, 0)) >> 8)
    golomb = 2 * ((level - 1).bit_length() - 1) + 1
    return sig_one + lam + ((lam * rate(state_gt, 1)) >> 8) + lam * golomb


def decide(coeff, x, y, log2_size, header, config, count):
    """Chosen signed level and saving of one coefficient."""
    comp = header["component"]
    u = (8 * x) >> log2_size
    v = (8 * y) >> log2_size
    weight = config.scales[64 * comp + 8 * v + u]
    q = min((header["qscale"] * weight + 8) >> 4, 65535)

    magnitude = min(abs(coeff), 32767)
    p = magnitude * q
    p8 = min(p >> (header["qshift_code"]), P8_MAX)
    ceiling = (p8 + 255) >> 8

    context = min(count, 3)
    sig_context = context + (0 if x + y < 3 else 4)
    state_sig = config.states[12 * comp + sig_context]
    state_gt = config.states[12 * comp + 8 + context]

    lam = header["lambda"]
    candidates = [0]
    if ceiling >= 1:
        candidates.append(ceiling)
    if ceiling >= 2:
        candidates.append(ceiling - 1)

    best_level = None
    best_cost = None
    for level in sorted(candidates):
        cost = min(distortion(p8, level) + weighted_rate(level, lam, state_sig, state_gt), MAX32)
        if best_cost is None or cost < best_cost:
            best_level, best_cost = level, cost

    saving = distortion(p8, 0) - best_cost
    saving = max(SAVING_MIN, min(SAVING_MAX, saving))
    level = -best_level if coeff < 0 else best_level
    return level, saving


def decide_block(header, coeffs, config):
    """Levels and savings by reverse zigzag index."""
    size = header["size"]
    log2_size = size.bit_length() - 1
    positions = reverse_positions(size)
    levels = []
    savings = []
    nonzero_per_group = []
    for group in range(size * size // 4):
        count = sum(nonzero_per_group[:max(group - 1, 0)])
        nonzero = 0
        for lane in range(4):
            index = 4 * group + lane
            x, y = positions[index]
            level, saving = decide(coeffs[index], x, y, log2_size, header, config, count)
            levels.append(level)
            savings.append(saving)
            nonzero += level != 0
        nonzero_per_group.append(nonzero)
    return levels, savings


# ----------------------------------------------------------------------------
# Region search
# ----------------------------------------------------------------------------

def region_costs(header, savings):
    """Cost K of every region, as a dict keyed by (X, Y)."""
    size = header["size"]
    grid = [[0] * size for _ in range(size)]
    for index, (x, y) in enumerate(reverse_positions(size)):
        grid[y][x] = savings[index]

    lam = header["lambda"]
    costs = {}
    column_sums = [0] * size
    for y in range(size):
        row_sum = 0
        for x in range(size):
            column_sums[x] += grid[y][x]
            row_sum += column_sums[x]
            costs[(x, y)] = lam * (bound_bits(x, size) + bound_bits(y, size)) - row_sum
    return costs


def search_region(header, savings):
    costs = region_costs(header, savings)
    return min(costs, key=lambda r: (costs[r], (r[0] + 1) * (r[1] + 1), r[1]))


# ----------------------------------------------------------------------------
# Block result and readout
# ----------------------------------------------------------------------------

def process_block(header, coeffs, config):
    levels, savings = decide_block(header, coeffs, config)
    region_x, region_y = search_region(header, savings)
    positions = reverse_positions(header["size"])
    beats = []
    count = len(levels) // 4
    for beat in range(count):
        data = 0
        for lane in range(4):
            index = 4 * beat + lane
            x, y = positions[index]
            level = levels[index] if x <= region_x and y <= region_y else 0
            data |= (level & 0xFFFF) << (16 * lane)
        beats.append((data, beat == count - 1, region_x, region_y))
    return beats


def parse_header(data, config):
    return {
        "size": 4 << ((data >> 57) & 7),
        "component": (data >> 56) & 1,
        "qscale": (data >> 40) & 0xFFFF,
        "qshift_code": (data >> 36) & 0xF,
        "lambda_index": (data >> 30) & 0x3F,
        "lambda": config.lambdas[(data >> 30) & 0x3F],
    }


# ----------------------------------------------------------------------------
# Packet decoder
# ----------------------------------------------------------------------------

class Rdoq:
    def __init__(self):
        self.reset()

    def reset(self):
        self.config = Config()
        self.status_error = False
        self.mode = "header"
        self.header = None
        self.block_config = None
        self.coeffs = []
        self.kind = None
        self.payload_beat = 0

    def finish_block(self):
        coeffs = self.coeffs + [0] * (self.header["size"] ** 2 - len(self.coeffs))
        return process_block(self.header, coeffs, self.block_config)

    def beat(self, data, last):
        """Take one input beat; return the output beats of a finished block, if any."""
        if self.mode == "drop":
            if last:
                self.mode = "header"
            return []

        if self.mode == "header":
            return self.header_beat(data, last)

        if self.mode == "block":
            self.coeffs.extend(to_signed16(data >> (16 * lane)) for lane in range(4))
            full = len(self.coeffs) == self.header["size"] ** 2
            if not full and not last:
                return []
            if full != last:
                self.status_error = True
            self.mode = "header" if last else "drop"
            return self.finish_block()

        self.config.write_beat(self.kind, self.payload_beat, data)
        self.payload_beat += 1
        full = self.payload_beat == PAYLOAD_BEATS[self.kind]
        if full != last:
            self.status_error = True
        if full or last:
            self.mode = "header" if last else "drop"
        return []

    def header_beat(self, data, last):
        kind = (data >> 60) & 0xF

        if kind == TYPE_BLOCK and (data >> 57) & 7 < 4:
            self.header = parse_header(data, self.config)
            self.block_config = self.config.copy()
            self.coeffs = []
            if last:
                self.status_error = True
                return self.finish_block()
            self.mode = "block"
            return []

        if kind in PAYLOAD_BEATS:
            self.kind = kind
            self.payload_beat = 0
            if last:
                self.status_error = True
            else:
                self.mode = "config"
            return []

        # A clear header without in_last is malformed, as an unknown type is
        if kind == TYPE_CLEAR and last:
            self.status_error = False
            return []

        self.status_error = True
        if not last:
            self.mode = "drop"
        return []


def run_stream(beats):
    """Output beats and final status_error of a stream of (data, last) beats."""
    rdoq = Rdoq()
    outputs = []
    for data, last in beats:
        outputs.extend(rdoq.beat(data, last))
    return outputs, rdoq.status_error


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

# Input word: control kind [87:84], control value [83:68], settle flags [66:65],
# last [64], data [63:0].
# Expected word: last [80], region y [76:72], region x [68:64], data [63:0].
# The first word of either file is a count, and status_error is bit 32 of the
# expected file's count word. Settle flags, set only at a settle control:
# bit 65 is the status_error expected once every beat ahead is taken, and
# bit 66 asks for a single status_error pulse of one cycle up to the next
# settle control.

CONTROL_GAP = 0
CONTROL_HOLD = 1


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.extend(int(token, 16) for token in text.split())
    return words


def read_input(path):
    """Input beats of a case file as (data, last, control kind, control value)."""
    words = read_words(path)
    count = words[0] & 0xFFFFFFFF
    beats = []
    for word in words[1:1 + count]:
        beats.append((word & ((1 << 64) - 1), (word >> 64) & 1,
                      (word >> 84) & 0xF, (word >> 68) & 0xFFFF))
    return beats


def format_input(beats, title):
    lines = [f"// {title}", f"{len(beats):022x}"]
    for entry in beats:
        data, last, kind, value = entry[:4]
        settle = entry[4] if len(entry) > 4 else 0
        lines.append(f"{(kind << 84) | (value << 68) | (settle << 65) | (last << 64) | data:022x}")
    return "\n".join(lines) + "\n"


def format_expected(outputs, status_error, title):
    lines = [f"// {title}", f"{(int(status_error) << 32) | len(outputs):021x}"]
    for data, last, region_x, region_y in outputs:
        lines.append(f"{(int(last) << 80) | (region_y << 72) | (region_x << 64) | data:021x}")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Drogue-RDOQ reference model")
    parser.add_argument("input", help="input beat file (case format)")
    parser.add_argument("-o", "--output", help="expected output file (default: standard output)")
    args = parser.parse_args()

    beats = [(data, last) for data, last, _, _ in read_input(args.input)]
    outputs, status_error = run_stream(beats)
    text = format_expected(outputs, status_error, "Generated by model/rdoq_model.py, do not edit")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()

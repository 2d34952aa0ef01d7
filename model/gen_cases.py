#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : testbench cases and expected outputs
# ----------------------------------------------------------------------------

import argparse
import itertools
import math
import os
import random
import sys

# Keep the model's bytecode out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rdoq_model as model

SIZE_CODE = {4: 0, 8: 1, 16: 2, 32: 3}
MASK64 = (1 << 64) - 1

# The testbench resets the block once a beat with this control is taken,
# with as many blocks in flight as its value
CONTROL_RESET = 2

# The testbench holds out_ready low for as many cycles as its value once a
# beat with this control is taken
CONTROL_STALL = 3

# The testbench holds a beat with this control until as many output beats
# as its value have left and the block has drained, and then checks
# status_error against the settle flags of the beat
CONTROL_SETTLE = 4

# One CTU stage and the groups that fill the pipeline ahead of it
C420_GROUPS = 20


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def beat(data, last=False, gap=0):
    return (data & MASK64, int(last), model.CONTROL_GAP, gap)


def hold(entry, outputs):
    return (entry[0], entry[1], model.CONTROL_HOLD, outputs)


def delay(entry, cycles):
    return (entry[0], entry[1], model.CONTROL_GAP, cycles)


def header_word(size, component, qscale, qshift_code, lambda_index, size_code=None):
    code = SIZE_CODE[size] if size_code is None else size_code
    return ((model.TYPE_BLOCK << 60) | (code << 57) | (component << 56) | (qscale << 40)
            | (qshift_code << 36) | (lambda_index << 30))


def grid_to_coeffs(grid):
    return [grid[y][x] for x, y in model.reverse_positions(len(grid))]


def coeff_beats(coeffs):
    words = []
    for group in range(len(coeffs) // 4):
        data = 0
        for lane in range(4):
            data |= (coeffs[4 * group + lane] & 0xFFFF) << (16 * lane)
        words.append(data)
    return words


class Block:
    def __init__(self, size, component, qscale, qshift_code, lambda_index, grid):
        self.size = size
        self.component = component
        self.qscale = qscale
        self.qshift_code = qshift_code
        self.lambda_index = lambda_index
        self.grid = grid

    def header(self):
        return header_word(self.size, self.component, self.qscale, self.qshift_code, self.lambda_index)

    def beats(self):
        words = coeff_beats(grid_to_coeffs(self.grid))
        return [beat(self.header())] + [beat(w, i == len(words) - 1) for i, w in enumerate(words)]

    def output(self, config):
        header = model.parse_header(self.header(), config)
        return model.process_block(header, grid_to_coeffs(self.grid), config)

    def result(self, config):
        """Levels, savings and region of this block under a configuration."""
        header = model.parse_header(self.header(), config)
        levels, savings = model.decide_block(header, grid_to_coeffs(self.grid), config)
        return levels, savings, model.search_region(header, savings)


def context_packet(states, beats_sent=3, last_at=None):
    words = []
    for b in range(3):
        words.append(sum((states[8 * b + m] & 0x3F) << (8 * m) for m in range(8)))
    return config_packet(model.TYPE_CONTEXT, words, beats_sent, last_at)


def scale_packet(scales, beats_sent=16, last_at=None):
    words = []
    for b in range(16):
        words.append(sum((scales[8 * b + m] & 0xFF) << (8 * m) for m in range(8)))
    return config_packet(model.TYPE_SCALE, words, beats_sent, last_at)


def lambda_packet(lambdas, beats_sent=16, last_at=None):
    words = []
    for b in range(16):
        words.append(sum((lambdas[4 * b + m] & 0xFFFF) << (16 * m) for m in range(4)))
    return config_packet(model.TYPE_LAMBDA, words, beats_sent, last_at)


def config_packet(kind, words, beats_sent, last_at):
    """Header and payload; last_at is the payload beat carrying in_last."""
    if last_at is None:
        last_at = beats_sent - 1
    payload = [words[i % len(words)] for i in range(beats_sent)]
    packet = [beat(kind << 60, last_at < 0)]
    packet += [beat(w, i == last_at) for i, w in enumerate(payload)]
    return packet


# ----------------------------------------------------------------------------
# Coefficients
# ----------------------------------------------------------------------------

def clip16(value):
    return max(-32768, min(32767, value))


def natural_grid(rng, size, amplitude):
    """Large low frequencies, mostly small or zero high frequencies."""
    grid = [[0] * size for _ in range(size)]
    for y in range(size):
        for x in range(size):
            frequency = (x + y) * 32 / size
            sigma = amplitude * math.exp(-0.18 * frequency)
            value = 0
            if rng.random() < math.exp(-0.05 * frequency):
                value = int(rng.expovariate(1 / sigma))
            grid[y][x] = clip16(value if rng.random() < 0.5 else -value)
    return grid


def uniform_grid(rng, size, limit):
    return [[rng.randint(-limit, limit) for _ in range(size)] for _ in range(size)]


def sparse_grid(rng, size, limit, density):
    return [[rng.randint(-limit, limit) if rng.random() < density else 0 for _ in range(size)]
            for _ in range(size)]


def random_grid(rng, size):
    style = rng.randrange(5)
    if style == 0:
        return natural_grid(rng, size, rng.choice([100, 400, 1500, 6000]))
    if style == 1:
        return uniform_grid(rng, size, rng.choice([3, 40, 600]))
    if style == 2:
        return uniform_grid(rng, size, 32767)
    if style == 3:
        return sparse_grid(rng, size, rng.choice([50, 2000, 32767]), rng.choice([0.05, 0.3]))
    grid = [[0] * size for _ in range(size)]
    grid[0][0] = rng.choice([-32768, 32767, rng.randint(-5000, 5000)])
    return grid


def natural_block(rng, size, component, amplitude=None):
    if amplitude is None:
        amplitude = rng.choice([300, 600, 1000, 1600])
    return Block(size, component, rng.randint(2000, 9000), 6, rng.randint(6, 40),
                 natural_grid(rng, size, amplitude))


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------

class Case:
    title = "Generated by model/gen_cases.py from model/rdoq_model.py, do not edit"

    def __init__(self, name):
        self.name = name
        self.beats = []

    def add(self, entries):
        self.beats.extend(entries)
        return self

    def expected(self):
        return model.run_stream([(data, last) for data, last, _, _ in self.beats])

    def entries(self):
        return self.beats


def write_case(directory, case):
    outputs, status_error = case.expected()
    title = case.title
    with open(os.path.join(directory, case.name + ".in.hex"), "w") as handle:
        handle.write(model.format_input(case.entries(), title))
    with open(os.path.join(directory, case.name + ".out.hex"), "w") as handle:
        handle.write(model.format_expected(outputs, status_error, title))
    blocks = sum(1 for output in outputs if output[1])
    regions = sorted({(x, y) for _, last, x, y in outputs if last})
    print(f"{case.name:24s} {len(case.beats):6d} in {len(outputs):6d} out {blocks:4d} blocks "
          f"error {int(status_error)} regions {len(regions)}")


def require(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


# ----------------------------------------------------------------------------
# Throughput cases
# ----------------------------------------------------------------------------

def case_workload():
    rng = random.Random(101)
    case = Case("workload")
    for _ in range(40):
        case.add(natural_block(rng, 32, 0).beats())
    return [case]


def case_c420():
    rng = random.Random(102)
    case = Case("c420")
    for _ in range(C420_GROUPS):
        case.add(natural_block(rng, 32, 0).beats())
        case.add(natural_block(rng, 16, 1).beats())
        case.add(natural_block(rng, 16, 1).beats())
    mixed = Case("c32_4x4")
    for _ in range(10):
        mixed.add(natural_block(rng, 32, 0).beats())
        mixed.add(natural_block(rng, 4, 1).beats())
        mixed.add(natural_block(rng, 4, 1).beats())
    return [case, mixed]


def case_c420_stall():
    """4:2:0 groups for a run under output back-pressure. A third of the
    blocks take the coefficient styles and quantizer ranges of the random
    cases, and every fourth group changes the lambda table. Halfway, 60 4x4
    blocks arrive while out_ready is held low for 2,000 cycles, which fills
    the result queue of 32 blocks and the level buffers of 16 blocks each."""
    rng = random.Random(104)
    case = Case("c420_stall")
    for group in range(18):
        if group % 4 == 3:
            case.add(lambda_packet([rng.randint(64, 9000) for _ in range(64)]))
        if group == 9:
            flood = [natural_block(rng, 4, rng.randrange(2)).beats() for _ in range(60)]
            flood[0][0] = (flood[0][0][0], flood[0][0][1], CONTROL_STALL, 2000)
            for beats in flood:
                case.add(beats)
        for size, component in ((32, 0), (16, 1), (16, 1)):
            if rng.random() < 0.33:
                quantizer = random_block(rng)
                block = Block(size, component, quantizer.qscale, quantizer.qshift_code,
                              quantizer.lambda_index, random_grid(rng, size))
            else:
                block = natural_block(rng, size, component)
            case.add(block.beats())
    return [case]


def input_gap(rng):
    """Idle cycles ahead of a beat: mostly none, some short, a few long."""
    draw = rng.random()
    if draw < 0.80:
        return 0
    if draw < 0.95:
        return rng.randint(1, 3)
    return rng.randint(4, 60)


def with_gaps(rng, beats):
    return [delay(entry, input_gap(rng)) for entry in beats]


def case_mixed_traffic():
    """Blocks of every size back to back, so that each size follows each
    other size, then 4:2:0 groups with random input gaps, so that the
    decision stage writes the cost ring while the search reads it at shifting
    word offsets. A lambda table and a context packet stand between two
    groups, and the groups after them use the new values."""
    rng = random.Random(805)
    case = Case("mixed_traffic")
    sizes = [4, 4, 8, 4, 16, 4, 32, 8, 8, 16, 8, 32, 16, 16, 32, 32, 4]
    pairs = set(zip(sizes, sizes[1:]))
    require(len(pairs) == 16, f"size pairs missing: {16 - len(pairs)}")
    for size in sizes:
        case.add(natural_block(rng, size, rng.randrange(2)).beats())

    for group in range(10):
        if group == 5:
            case.add(lambda_packet([rng.randint(100, 8000) for _ in range(64)]))
            case.add(context_packet([rng.randrange(64) for _ in range(24)]))
        for size, component in ((32, 0), (16, 1), (16, 1)):
            case.add(with_gaps(rng, natural_block(rng, size, component).beats()))
    return [case]


def case_latency_mix():
    """Rounds of a 32x32 luma block, a smaller chroma block and two more
    32x32 blocks, back to back, the small size going 4x4, 8x8, 16x16 in
    turn. The small block holds a level buffer alone, so the last 32x32
    block of a round waits for the buffer of the first after its header
    and first beats are taken."""
    rng = random.Random(806)
    case = Case("latency_mix")
    for small in (4, 8, 16, 4, 8, 16):
        case.add(natural_block(rng, 32, 0).beats())
        case.add(natural_block(rng, small, 1).beats())
        case.add(natural_block(rng, 32, 0).beats())
        case.add(natural_block(rng, 32, 0).beats())
    return [case]


def case_idle():
    rng = random.Random(103)
    first = natural_block(rng, 32, 0).beats()
    second = natural_block(rng, 32, 0).beats()
    second[0] = hold(second[0], 256)
    return [Case("idle").add(first + second)]


# ----------------------------------------------------------------------------
# Random sizes, components and configuration
# ----------------------------------------------------------------------------

def random_config_packet(rng):
    kind = rng.randrange(3)
    if kind == 0:
        return context_packet([rng.randrange(64) for _ in range(24)])
    if kind == 1:
        if rng.random() < 0.5:
            return scale_packet([rng.randint(1, 255) for _ in range(128)])
        return scale_packet([min(255, 12 + 2 * (e % 8) + 2 * ((e // 8) % 8)) for e in range(128)])
    if rng.random() < 0.3:
        return lambda_packet([rng.randrange(65536) for _ in range(64)])
    return lambda_packet([rng.randint(64, 6000) for _ in range(64)])


def random_block(rng):
    size = rng.choice([4, 8, 16, 32, 4, 8, 16])
    component = rng.randrange(2)
    qshift_code = rng.randrange(16)
    choice = rng.random()
    if choice < 0.1:
        qscale = rng.choice([0, 1, 65535])
    elif choice < 0.6:
        qshift_code = 6
        qscale = rng.randint(500, 9000)
    else:
        qscale = rng.randint(1 << qshift_code >> 2, min(65535, 64 << qshift_code))
    return Block(size, component, qscale, qshift_code, rng.randrange(64), random_grid(rng, size))


def case_random():
    cases = []
    for name, seed in (("random_a", 201), ("random_b", 202)):
        rng = random.Random(seed)
        case = Case(name)
        for _ in range(48):
            if rng.random() < 0.3:
                case.add(random_config_packet(rng))
            case.add(random_block(rng).beats())
        cases.append(case)
    return cases


# ----------------------------------------------------------------------------
# Configuration changes under blocks in flight
# ----------------------------------------------------------------------------

def region_for_lambda(block, config, value):
    trial = config.copy()
    trial.lambdas[block.lambda_index] = value
    return block.result(trial)[2]


def find_lambda_tie(rng, config):
    """A 32x32 block and a lambda at which one more unit changes its region."""
    for _ in range(200):
        block = natural_block(rng, 32, 0)
        block.lambda_index = 5
        low, high = 256, 4096
        region_low = region_for_lambda(block, config, low)
        region_high = region_for_lambda(block, config, high)
        if region_low == region_high:
            continue
        while high - low > 1:
            middle = (low + high) // 2
            if region_for_lambda(block, config, middle) == region_low:
                low = middle
            else:
                high = middle
        return block, low
    raise SystemExit("gen_cases: no lambda tie found")


def case_config():
    cases = []
    rng = random.Random(301)

    # lambda entry changed by one unit while block A is searched
    config = model.Config()
    block, tie_lambda = find_lambda_tie(rng, config)
    table = list(config.lambdas)
    table[5] = tie_lambda
    config.lambdas[5] = tie_lambda
    first = block.result(config)
    config.lambdas[5] = tie_lambda + 1
    second = block.result(config)
    require(first[2] != second[2], "lambda tie does not move the region")
    case = Case("lambda_change_tie")
    case.add(lambda_packet(table))
    case.add(block.beats())
    table[5] = tie_lambda + 1
    case.add(lambda_packet(table))
    case.add(block.beats())
    table[5] = 4 * tie_lambda
    case.add(lambda_packet(table))
    case.add(block.beats())
    cases.append(case)
    print(f"lambda_change_tie: lambda {tie_lambda} region {first[2]}, "
          f"lambda {tie_lambda + 1} region {second[2]}")

    # 32x32 luma then 4x4 chroma with another lambda, no gap
    case = Case("luma_then_chroma")
    states = [rng.randrange(64) for _ in range(24)]
    scales = [16] * 64 + [rng.randint(4, 60) for _ in range(64)]
    config = model.Config()
    config.states = list(states)
    config.scales = list(scales)
    case.add(context_packet(states))
    case.add(scale_packet(scales))
    for lambda_index in (3, 12, 30):
        chroma = natural_block(rng, 4, 1)
        chroma.lambda_index = 63 - lambda_index
        for _ in range(50):
            luma = natural_block(rng, 32, 0, amplitude=rng.choice([60, 120, 200]))
            luma.lambda_index = lambda_index
            swapped = Block(32, 0, luma.qscale, luma.qshift_code, chroma.lambda_index, luma.grid)
            if luma.result(config)[0][-40:] != swapped.result(config)[0][-40:]:
                break
        else:
            raise SystemExit("gen_cases: no luma block sensitive to the chroma lambda")
        case.add(luma.beats())
        case.add(chroma.beats())
    cases.append(case)

    # block straight after reset, and one after a full configuration
    case = Case("block_after_reset")
    case.add(natural_block(rng, 32, 0).beats())
    cases.append(case)
    case = Case("config_then_block")
    case.add(context_packet([(7 * t + 3) % 64 for t in range(24)]))
    case.add(scale_packet([8 + (e * 5) % 40 for e in range(128)]))
    case.add(lambda_packet([300 + 97 * i for i in range(64)]))
    case.add(natural_block(rng, 32, 0).beats())
    cases.append(case)

    # two blocks 1,000 idle cycles apart
    case = Case("idle_gap_1000")
    case.add(natural_block(rng, 32, 0).beats())
    second = natural_block(rng, 32, 1).beats()
    second[0] = beat(second[0][0], False, gap=1000)
    case.add(second)
    cases.append(case)

    # context states changed between two equal blocks
    case = Case("context_change")
    states = [rng.randrange(64) for _ in range(24)]
    config = model.Config()
    changed = config.copy()
    changed.states = list(states)
    for _ in range(50):
        block = natural_block(rng, 32, 0, amplitude=rng.choice([40, 80, 160]))
        if block.output(config) != block.output(changed):
            break
    else:
        raise SystemExit("gen_cases: no block sensitive to the context states")
    case.add(block.beats())
    case.add(context_packet(states))
    case.add(block.beats())
    cases.append(case)
    return cases


# ----------------------------------------------------------------------------
# Malformed packets
# ----------------------------------------------------------------------------

def case_errors():
    rng = random.Random(401)
    cases = []

    def good(size=8, lambda_index=None, component=0):
        block = natural_block(rng, size, component, amplitude=600)
        if lambda_index is not None:
            block.lambda_index = lambda_index
        return block.beats()

    case = Case("err_unknown_type")
    case.add([beat(0x7 << 60), beat(header_word(4, 0, 3000, 6, 9)), beat(0x1234, True)])
    case.add(good())
    cases.append(case)

    case = Case("err_unknown_header_last")
    case.add([beat(0x0, True), beat(0xF << 60 | 0x55, True), beat(0x5 << 60, True)])
    case.add(good())
    cases.append(case)

    case = Case("err_illegal_size")
    for size_code in (4, 5, 6, 7):
        header = header_word(4, 0, 3000, 6, 9, size_code=size_code)
        case.add([beat(header)] + [beat(header_word(4, 0, 3000, 6, 9))] * 3 + [beat(0, True)])
    case.add([beat(header_word(4, 1, 3000, 6, 9, size_code=6), True)])
    case.add(good())
    cases.append(case)

    case = Case("err_block_short")
    short = good(8)
    short = short[:11]
    short[-1] = beat(short[-1][0], True)
    case.add(short)
    case.add(good(16))
    cases.append(case)

    case = Case("err_block_long")
    long_block = good(4)
    long_block[-1] = beat(long_block[-1][0], False)
    extra = good(4)
    extra[-1] = beat(extra[-1][0], False)
    case.add(long_block + extra[:3] + [beat(0x0123456789ABCDEF, True)])
    case.add(good(8))
    cases.append(case)

    case = Case("err_block_header_last")
    case.add([beat(header_word(16, 0, 4000, 6, 20), True)])
    case.add(good(8))
    cases.append(case)

    states = [rng.randrange(64) for _ in range(24)]
    scales = [rng.randint(2, 120) for _ in range(128)]
    lambdas = [rng.randint(100, 9000) for _ in range(64)]
    headers = {
        "context": context_packet(states)[0],
        "scale": scale_packet(scales)[0],
        "lambda": lambda_packet(lambdas)[0],
    }

    case = Case("err_context_short")
    case.add(context_packet(states, beats_sent=2))
    case.add(good(8, component=0) + good(8, component=1))
    cases.append(case)

    case = Case("err_context_long")
    case.add(context_packet(states, beats_sent=5))
    case.add(good(8, component=1))
    cases.append(case)

    case = Case("err_scale_short")
    case.add(scale_packet(scales, beats_sent=7))
    case.add(good(32, component=0) + good(8, component=1))
    cases.append(case)

    case = Case("err_scale_long")
    case.add(scale_packet(scales, beats_sent=18))
    case.add(good(16, component=1))
    cases.append(case)

    case = Case("err_lambda_short")
    case.add(lambda_packet(lambdas, beats_sent=5))
    case.add(good(8, lambda_index=6) + good(8, lambda_index=20))
    cases.append(case)

    case = Case("err_lambda_long")
    packet = lambda_packet(lambdas, beats_sent=16, last_at=17)
    packet += [beat(headers["scale"][0]), beat(header_word(4, 0, 3000, 6, 9)), beat(7, True)]
    case.add(packet)
    case.add(good(8, lambda_index=63))
    cases.append(case)

    case = Case("err_config_header_last")
    for name in ("lambda", "scale", "context"):
        case.add([beat(headers[name][0], True)])
    case.add(good(8, lambda_index=40))
    cases.append(case)

    for case in cases:
        require(case.expected()[1], f"{case.name} does not set status_error")
    return cases


# ----------------------------------------------------------------------------
# Saturation, region and ties
# ----------------------------------------------------------------------------

def case_extremes():
    cases = []
    rng = random.Random(501)

    case = Case("extreme_dc_4x4")
    grid = [[0] * 4 for _ in range(4)]
    grid[0][0] = 32767
    grid[3][3] = -20000
    block = Block(4, 0, 65535, 0, 0, grid)
    case.add(block.beats())
    grid = [[0] * 4 for _ in range(4)]
    grid[0][0] = -32768
    grid[3][3] = 9000
    case.add(Block(4, 1, 30000, 2, 1, grid).beats())
    cases.append(case)
    require(block.result(model.Config())[2] == (3, 3), "saturated 4x4 drops (3,3)")

    case = Case("extreme_full_32x32")
    case.add(scale_packet([255] * 128))
    table = [256 + 64 * i for i in range(64)]
    table[1] = 0
    case.add(lambda_packet(table))
    for lambda_index in (0, 1):
        grid = [[rng.choice([-32767, 32767]) for _ in range(32)] for _ in range(32)]
        component = lambda_index
        case.add(Block(32, component, 65535, 0, lambda_index, grid).beats())
    cases.append(case)

    case = Case("extreme_zero")
    for size in (32, 4):
        case.add(Block(size, 0, 5000, 6, 10, [[0] * size for _ in range(size)]).beats())
    cases.append(case)

    case = Case("extreme_zero_levels")
    block = Block(32, 0, 4000, 8, 63, uniform_grid(rng, 32, 60))
    levels, _, region = block.result(model.Config())
    require(not any(levels), "zero-level block has a level")
    require(any(any(row) for row in block.grid), "zero-level block has no coefficient")
    case.add(block.beats())
    cases.append(case)

    return cases


def case_region():
    cases = []
    rng = random.Random(502)

    case = Case("region_corner")
    grid = [[0] * 32 for _ in range(32)]
    grid[0][0] = 6000
    grid[31][31] = 8
    block = Block(32, 0, 4096, 6, 0, grid)
    levels, _, region = block.result(model.Config())
    corner = model.reverse_positions(32).index((31, 31))
    require(abs(levels[corner]) == 1, f"corner level is {levels[corner]}")
    require(region[0] < 4 and region[1] < 4, f"corner block region is {region}")
    case.add(block.beats())
    print(f"region_corner: region {region}")
    cases.append(case)

    # a few levels separated by long runs of zero levels
    case = Case("region_sparse")
    for size in (8, 16, 32, 32, 16, 32):
        grid = sparse_grid(rng, size, rng.choice([40, 150, 800]), rng.choice([0.02, 0.06]))
        grid[0][0] = rng.randint(-3000, 3000)
        case.add(Block(size, rng.randrange(2), rng.randint(2000, 8000), 6,
                       rng.randint(0, 30), grid).beats())
    cases.append(case)

    cases.append(case_ties())
    return cases


def candidate_ties(block, config):
    """Positions of a block whose chosen candidate ties another candidate."""
    header = model.parse_header(block.header(), config)
    size = block.size
    log2_size = size.bit_length() - 1
    coeffs = grid_to_coeffs(block.grid)
    levels = block.result(config)[0]
    ties = 0
    nonzero = []
    for group in range(size * size // 4):
        count = sum(nonzero[:max(group - 1, 0)])
        for lane in range(4):
            index = 4 * group + lane
            x, y = model.reverse_positions(size)[index]
            costs = candidate_costs(coeffs[index], x, y, log2_size, header, config, count)
            if len(set(costs.values())) < len(costs):
                ties += 1
        nonzero.append(sum(1 for lane in range(4) if levels[4 * group + lane]))
    return ties


def candidate_costs(coeff, x, y, log2_size, header, config, count):
    comp = header["component"]
    weight = config.scales[64 * comp + 8 * ((8 * y) >> log2_size) + ((8 * x) >> log2_size)]
    q = min((header["qscale"] * weight + 8) >> 4, 65535)
    p8 = min(min(abs(coeff), 32767) * q >> header["qshift_code"], model.P8_MAX)
    ceiling = (p8 + 255) >> 8
    context = min(count, 3)
    state_sig = config.states[12 * comp + context + (0 if x + y < 3 else 4)]
    state_gt = config.states[12 * comp + 8 + context]
    costs = {}
    for level in {0, ceiling, max(ceiling - 1, 0)}:
        rate = model.weighted_rate(level, header["lambda"], state_sig, state_gt)
        costs[level] = min(model.distortion(p8, level) + rate, model.MAX32)
    return costs


def region_tie(block, config):
    """Kind of tie at the lowest region cost, or None."""
    header = model.parse_header(block.header(), config)
    costs = model.region_costs(header, block.result(config)[1])
    best = min(costs.values())
    areas = sorted((x + 1) * (y + 1) for (x, y), cost in costs.items() if cost == best)
    if len(areas) < 2:
        return None
    return "row" if areas[0] == areas[1] else "area"


def tie_coefficient(rng, x, y, log2_size, header, config, count):
    """A coefficient whose candidates tie, if one is found quickly."""
    for _ in range(400):
        coeff = rng.randint(1, 3000)
        costs = candidate_costs(coeff, x, y, log2_size, header, config, count)
        if len(set(costs.values())) < len(costs):
            return coeff if rng.random() < 0.5 else -coeff
    return 0


def case_ties():
    rng = random.Random(601)
    case = Case("ties")
    config = model.Config()

    # equal candidate costs, built group by group along the scan
    for size, qscale, lambda_index in ((8, 1000, 2), (16, 700, 0), (32, 1300, 1)):
        block = Block(size, 0, qscale, 4, lambda_index, [[0] * size for _ in range(size)])
        header = model.parse_header(block.header(), config)
        log2_size = size.bit_length() - 1
        positions = model.reverse_positions(size)
        nonzero = []
        for group in range(size * size // 4):
            count = sum(nonzero[:max(group - 1, 0)])
            for lane in range(4):
                x, y = positions[4 * group + lane]
                if rng.random() < 0.6:
                    block.grid[y][x] = tie_coefficient(rng, x, y, log2_size, header, config, count)
            levels = block.result(config)[0]
            nonzero.append(sum(1 for lane in range(4) if levels[4 * group + lane]))
        ties = candidate_ties(block, config)
        require(ties >= size * size // 4, f"only {ties} candidate ties in {size}x{size}")
        print(f"ties: {size}x{size} has {ties} candidate ties")
        case.add(block.beats())

    # equal region costs, at different position counts and at equal ones
    table = list(config.lambdas)
    table[1] = 0
    case.add(lambda_packet(table))
    config.lambdas[1] = 0
    found = {"area": 0, "row": 0}
    for _ in range(3):
        grid = sparse_grid(rng, 8, 300, 0.1)
        block = Block(8, 0, 2000, 4, 1, grid)
        found[region_tie(block, config)] += 1
        case.add(block.beats())
    for size in (4, 8):
        for coeff in range(1, 4000):
            grid = [[0] * size for _ in range(size)]
            grid[0][0] = 700
            grid[0][1] = coeff
            grid[1][0] = coeff
            block = Block(size, 0, 300, 4, 0, grid)
            if region_tie(block, config) == "row":
                found["row"] += 1
                case.add(block.beats())
                break

    # a saving of exactly lambda at (0,1) ties regions (0,0) and (0,1)
    for size in (4, 8):
        log2_size = size.bit_length() - 1
        lam = config.lambdas[0]
        search = [(qscale, coeff) for qscale in range(100, 3000, 7) for coeff in range(1, 64)]
        for qscale, coeff in search:
            header = {"component": 0, "qscale": qscale, "qshift_code": 4, "lambda": lam}
            if model.decide(coeff, 0, 1, log2_size, header, config, 0)[1] == lam:
                break
        grid = [[0] * size for _ in range(size)]
        grid[0][0] = 700
        grid[1][0] = coeff
        block = Block(size, 0, qscale, 4, 0, grid)
        if region_tie(block, config) == "area":
            found["area"] += 1
            case.add(block.beats())
    require(found["row"] >= 2 and found["area"] >= 5, f"region ties not found: {found}")
    print(f"ties: region ties {found}")
    return case


# ----------------------------------------------------------------------------
# Near-tie blocks
# ----------------------------------------------------------------------------

# A near tie is a coefficient whose two cheapest candidates differ by less
# than a tolerance. With the lower level chosen, a cost change of at least the
# tolerance in favour of the upper level flips the choice, and the other way
# round. At lambda = 256 k a rate table entry one unit off moves a weighted
# rate by exactly k, so k is the tolerance.

TIE_CACHE = {}


def pair_name(lower, upper):
    if lower == 0:
        return f"0-{upper}" if upper < 3 else "0-n"
    return "1-2" if lower == 1 else "n-n"


def near_ties(lam, state_sig, state_gt, p8_limit=32767, tolerance=1):
    """p8 values of near ties that involve a rate, keyed by pair and outcome."""
    key = (lam, state_sig, state_gt, p8_limit, tolerance)
    if key in TIE_CACHE:
        return TIE_CACHE[key]

    rate_zero = model.weighted_rate(0, lam, state_sig, state_gt)
    rate_one = model.weighted_rate(1, lam, state_sig, state_gt)
    rate_more = model.weighted_rate(2, lam, state_sig, state_gt) - lam
    limit = min(p8_limit, 1024 + 96 * math.isqrt(lam + 1))
    found = {}
    for p8 in range(1, limit + 1):
        ceiling = (p8 + 255) >> 8
        costs = [(min(model.distortion(p8, 0) + rate_zero, model.MAX32), 0)]
        for level in ((ceiling, ceiling - 1) if ceiling >= 2 else (ceiling,)):
            if level == 1:
                rate = rate_one
            else:
                rate = rate_more + lam * (2 * ((level - 1).bit_length() - 1) + 1)
            costs.append((min(model.distortion(p8, level) + rate, model.MAX32), level))
        costs.sort()
        gap = costs[1][0] - costs[0][0]
        lower, upper = sorted((costs[0][1], costs[1][1]))
        pair = pair_name(lower, upper)
        if pair == "n-n" or gap > tolerance or (gap == tolerance and costs[0][1] == lower):
            continue
        outcome = "upper" if costs[0][1] == upper else "lower"
        found.setdefault((pair, outcome), []).append(p8)
    TIE_CACHE[key] = found
    return found


def coefficient_for(p8, q, qshift_code):
    """Smallest magnitude that gives p8, or None."""
    magnitude = -(-(p8 << qshift_code) // q)
    if magnitude > 32767 or (magnitude * q) >> qshift_code != p8:
        return None
    return magnitude


class TieBlock(Block):
    """Block of near ties, with anchors at (d,0) and (0,d) that keep every
    tie inside the region. Without a diagonal d = N-1 and ties may stand
    anywhere, and with one they stand on the anti-diagonals up to d only."""

    def __init__(self, rng, size, component, qscale, qshift_code, lambda_index, config,
                 density, tolerance=1, diagonal=None, anchor=30000):
        super().__init__(size, component, qscale, qshift_code, lambda_index,
                         [[0] * size for _ in range(size)])
        header = model.parse_header(self.header(), config)
        lam = header["lambda"]
        log2_size = size.bit_length() - 1
        positions = model.reverse_positions(size)
        last = size - 1 if diagonal is None else diagonal
        anchors = {(last, 0), (0, last)}
        self.ties = []
        nonzero = []
        for group in range(size * size // 4):
            count = sum(nonzero[:max(group - 1, 0)])
            context = min(count, 3)
            chosen = 0
            for lane in range(4):
                x, y = positions[4 * group + lane]
                weight = config.scales[64 * component + 8 * ((8 * y) >> log2_size)
                                       + ((8 * x) >> log2_size)]
                q = min((qscale * weight + 8) >> 4, 65535)
                magnitude = 0
                if (x, y) in anchors:
                    magnitude = anchor
                elif (diagonal is None or x + y <= diagonal) and rng.random() < density:
                    sig_context = context + (0 if x + y < 3 else 4)
                    state_sig = config.states[12 * component + sig_context]
                    state_gt = config.states[12 * component + 8 + context]
                    p8_limit = min(model.P8_MAX, (32767 * q) >> qshift_code)
                    ties = near_ties(lam, state_sig, state_gt, p8_limit, tolerance)
                    if ties:
                        kind = rng.choice(sorted(ties))
                        p8 = rng.choice(ties[kind])
                        magnitude = coefficient_for(p8, q, qshift_code) or 0
                        if magnitude:
                            self.ties.append((x, y, component, sig_context, context,
                                              state_sig, state_gt, kind))
                coeff = magnitude if rng.random() < 0.5 else -magnitude
                self.grid[y][x] = coeff
                level, _ = model.decide(coeff, x, y, log2_size, header, config, count)
                chosen += level != 0
            nonzero.append(chosen)
        self.full = self.result(config)[2] == (last, last)


# A near tie is counted by the table uses that differ between its two
# levels, with the context, the state and the sign of a table change that
# would flip it. W(0) takes sig0, W(1) sig1 and gt0, and W(L) sig1 and gt1.
RATE_USES = {0: {"sig0"}, 1: {"sig1", "gt0"}, 2: {"sig1", "gt1"}}


def tie_bins(tie):
    _, _, component, sig_context, context, state_sig, state_gt, (pair, outcome) = tie
    lower, upper = (2 if level == "n" else int(level) for level in pair.split("-"))
    bins = set()
    for use in RATE_USES[upper] ^ RATE_USES[lower]:
        in_upper = use in RATE_USES[upper]
        sign = 1 if in_upper == (outcome == "upper") else -1
        index = sig_context if use.startswith("sig") else context
        state = state_sig if use.startswith("sig") else state_gt
        bins.add((component, use, index, state, sign))
    return bins


def output_changes(block, config, lambda_index, delta):
    value = config.lambdas[lambda_index] + delta
    if not 0 <= value <= 65535:
        return True
    trial = config.copy()
    trial.lambdas[lambda_index] = value
    return block.output(trial) != block.output(config)


def tie_block(rng, size, component, lambda_index, config, density, tolerance=1,
              diagonal=None, tries=20):
    """Near-tie block at unit p8 steps (qscale 1, qshift 8, reset scales)."""
    for _ in range(tries):
        block = TieBlock(rng, size, component, 1, 0, lambda_index, config, density, tolerance,
                         diagonal)
        if block.full:
            return block
    raise SystemExit(f"gen_cases: no tie block of {size}x{size} with its region at the anchors")


def case_fine_contexts():
    """Every context state takes all 64 values, each followed by near-tie
    blocks of both components, at lambdas that are multiples of 256 and at
    lambdas below 256."""
    rng = random.Random(901)
    case = Case("fine_contexts")
    config = model.Config()
    config.lambdas = ([256 * index for index in range(1, 33)]
                      + [8 * index for index in range(1, 33)])
    case.add(lambda_packet(config.lambdas))
    orders = [rng.sample(range(64), 64) for _ in range(24)]
    bins = set()
    ties = 0
    for step in range(64):
        config.states = [orders[t][step] for t in range(24)]
        case.add(context_packet(config.states))
        for component in (0, 1):
            lambda_index = rng.randrange(32)
            tolerance = config.lambdas[lambda_index] >> 8
            blocks = [tie_block(rng, 4, component, lambda_index, config, rng.uniform(0.3, 1.0),
                                tolerance) for _ in range(6)]
            blocks.append(tie_block(rng, 8, component, lambda_index, config,
                                    rng.uniform(0.2, 0.6), tolerance))
            small = rng.randrange(32, 64)
            blocks += [tie_block(rng, size, component, small, config, rng.uniform(0.3, 1.0))
                       for size in (4, 4, 8)]
            for block in blocks:
                case.add(block.beats())
                ties += len(block.ties)
                for tie in block.ties:
                    bins |= tie_bins(tie)
    print(f"fine_contexts: {ties} near ties in {len(bins)} rate table bins")
    return [case]


def p8_saving(p8, lam, state_sig, state_gt):
    ceiling = (p8 + 255) >> 8
    best = model.MAX32
    for level in {0, ceiling, max(ceiling - 1, 0)}:
        rate = model.weighted_rate(level, lam, state_sig, state_gt)
        best = min(best, model.distortion(p8, level) + rate)
    return max(model.SAVING_MIN, min(model.SAVING_MAX, model.distortion(p8, 0) - best))


def saving_table(lam, state_sig, state_gt, low, high):
    """Positive savings up to 'high' by value, each with a p8 that gives it."""
    start, end = 1, 32767
    while end - start > 1:
        middle = (start + end) // 2
        if p8_saving(middle, lam, state_sig, state_gt) < low:
            start = middle
        else:
            end = middle
    table = {}
    p8 = start
    while p8 <= 32767:
        saving = p8_saving(p8, lam, state_sig, state_gt)
        if saving > high:
            break
        if saving >= low:
            table.setdefault(saving, p8)
        p8 += 1
    return table


def lambda_step(p8):
    """Least rise of W(L) per unit of lambda at the level that p8 rounds to."""
    level = max(((p8 + 255) >> 8) - 1, 1)
    return 1 if level < 2 else 2 + 2 * ((level - 1).bit_length() - 1)


def lambda_tie_block(rng, config, lambda_index, component, direction, tries=4000):
    """4x4 block whose region moves from (0,3) to (0,0) when its lambda rises
    by one unit (direction 1), or from (0,0) to (0,3) when it falls by one.

    K(0,3) - K(0,0) = 2 lambda - s(0,1) - s(0,2) - s(0,3). A unit of lambda
    moves it by 2 plus the rise of each W(L), which sets the window."""
    lam = config.lambdas[lambda_index]
    base = 12 * component
    far = saving_table(lam, config.states[base + 4], config.states[base + 8], 1, lam)
    near = saving_table(lam, config.states[base + 1], config.states[base + 9], 1, 2 * lam)
    if not far or not near:
        raise SystemExit(f"gen_cases: no savings for lambda {lam}")
    far_values = sorted(far)
    first_values = [saving for saving in near if saving < lam]
    for _ in range(tries):
        third = rng.choice(far_values)
        first = rng.choice(first_values)
        for offset in range(1, 200):
            total = 2 * lam + offset if direction > 0 else 2 * lam + 1 - offset
            second = total - first - third
            if second not in near:
                continue
            width = 2 + sum(lambda_step(p8) for p8 in (near[first], near[second], far[third]))
            if offset > width:
                break
            grid = [[0] * 4 for _ in range(4)]
            grid[1][0] = near[first] * rng.choice([-1, 1])
            grid[2][0] = near[second] * rng.choice([-1, 1])
            grid[3][0] = far[third] * rng.choice([-1, 1])
            block = Block(4, component, 1, 0, lambda_index, grid)
            if output_changes(block, config, lambda_index, direction):
                return block
    raise SystemExit(f"gen_cases: no region tie for lambda {lam}")


def case_fine_lambdas():
    """Every lambda entry, at reset and after two table packets, used by a
    block that a one-unit change of that entry would alter."""
    rng = random.Random(902)
    case = Case("fine_lambdas")
    config = model.Config()
    tables = [None,
              [rng.randint(1, 12000) for _ in range(64)],
              [rng.randrange(65536) for _ in range(64)]]
    for table in tables:
        if table is not None:
            case.add(lambda_packet(table))
            config.lambdas = list(table)
        for lambda_index in rng.sample(range(64), 64):
            for direction in (1, -1):
                if 0 <= config.lambdas[lambda_index] + direction <= 65535:
                    component = rng.randrange(2)
                    block = lambda_tie_block(rng, config, lambda_index, component, direction)
                    case.add(block.beats())
    return [case]


def case_fine_tails():
    """Blocks whose only levels are near ties in their last anti-diagonals,
    so that the first contexts still hold there, each followed at once by a
    block of the other component and another lambda. The next block's rates
    are formed while the tail is decided."""
    rng = random.Random(903)
    case = Case("fine_tails")
    config = model.Config()
    config.lambdas = [rng.choice([64, 256, 1024, 4096, 9000, 20000]) + rng.randrange(64)
                      for _ in range(64)]
    case.add(lambda_packet(config.lambdas))
    component = 0
    for step in range(96):
        if step % 16 == 0:
            config.states = [rng.randrange(64) for _ in range(24)]
            case.add(context_packet(config.states))
        size = rng.choice([4, 8, 8, 16, 32])
        diagonal = rng.randint(2, min(size - 1, 5))
        lambda_index = rng.randrange(64)
        block = tie_block(rng, size, component, lambda_index, config, rng.uniform(0.4, 1.0),
                          max(1, config.lambdas[lambda_index] >> 8), diagonal)
        case.add(block.beats())
        component ^= 1
    return [case]


def region_margin(block, config):
    """Cost gap between the best region and the next one."""
    header = model.parse_header(block.header(), config)
    costs = sorted(model.region_costs(header, block.result(config)[1]).values())
    return costs[1] - costs[0]


def region_changes(grid, component, config, top=2000, step=20):
    """Lambdas just below each change of the best region of a 4x4 block,
    with the regions ranked there."""
    def ranking(lam):
        trial = config.copy()
        trial.lambdas[0] = lam
        block = Block(4, component, 1, 0, 0, grid)
        header = model.parse_header(block.header(), trial)
        costs = model.region_costs(header, block.result(trial)[1])
        return sorted(costs, key=lambda r: (costs[r], (r[0] + 1) * (r[1] + 1), r[1]))

    changes = []
    previous = ranking(0)
    for high in range(step, top + 1, step):
        current = ranking(high)
        if current[0] != previous[0]:
            low = high - step
            while high - low > 1:
                middle = (low + high) // 2
                if ranking(middle)[0] == previous[0]:
                    low = middle
                else:
                    high = middle
            changes.append((low, ranking(low)))
        previous = current
    return changes


def case_fine_regions():
    """Blocks of small savings of both signs whose best region beats the
    next by at most 16 units. In two thirds of them the best region reaches
    the last row or the last column, where the search links sums inside a
    word, and beats the next by at most 64 units."""
    rng = random.Random(904)
    case = Case("fine_regions")
    config = model.Config()
    config.lambdas = [rng.randint(0, 600) for _ in range(64)]
    case.add(lambda_packet(config.lambdas))
    margins = []
    for step in range(36):
        if step % 6 == 0:
            config.states = [rng.randrange(64) for _ in range(24)]
            case.add(context_packet(config.states))
        size = [8, 16, 8, 32][step % 4]
        edge = step % 3
        component = rng.randrange(2)
        for _ in range(1000):
            lambda_index = rng.randrange(64)
            lam = config.lambdas[lambda_index]
            base = 12 * component
            low, high = 1, 32767
            while high - low > 1:
                middle = (low + high) // 2
                if p8_saving(middle, lam, config.states[base + 7], config.states[base + 11]) < 0:
                    low = middle
                else:
                    high = middle
            density = rng.uniform(0.2, 1.0)
            grid = [[0] * size for _ in range(size)]
            for y in range(size):
                for x in range(size):
                    on_edge = (edge == 1 and y == size - 1) or (edge == 2 and x == size - 1)
                    limit = 3 * high if on_edge else 2 * high
                    if on_edge or rng.random() < density:
                        grid[y][x] = rng.randint(-limit, limit)
            block = Block(size, component, 1, 0, lambda_index, grid)
            region = block.result(config)[2]
            if edge == 1 and region[1] != size - 1 or edge == 2 and region[0] != size - 1:
                continue
            margin = region_margin(block, config)
            if margin <= (16 if edge == 0 else 64):
                break
        else:
            raise SystemExit(f"gen_cases: no close region costs in {size}x{size}")
        margins.append(margin)
        case.add(block.beats())
    print(f"fine_regions: region cost margins {sorted(margins)}")

    # 4x4 blocks at lambdas where their best region changes, so that it
    # beats the next by a few units. Every region is taken at least once as
    # the best and once as the next best.
    wanted = {(region, place) for region in itertools.product(range(4), repeat=2)
              for place in (0, 1)}
    chosen = []
    for _ in range(3000):
        if not wanted:
            break
        limit = rng.choice([300, 1000, 3000])
        grid = [[rng.randint(-limit, limit) for _ in range(4)] for _ in range(4)]
        component = rng.randrange(2)
        for lam, ranked in region_changes(grid, component, config):
            taken = {(ranked[0], 0), (ranked[1], 1)} & wanted
            if taken:
                wanted -= taken
                chosen.append((lam, component, grid))
    require(not wanted, f"regions never close to the best: {sorted(wanted)}")
    for start in range(0, len(chosen), 64):
        table = [lam for lam, _, _ in chosen[start:start + 64]]
        config.lambdas[:len(table)] = table
        case.add(lambda_packet(config.lambdas))
        for index, (_, component, grid) in enumerate(chosen[start:start + 64]):
            case.add(Block(4, component, 1, 0, index, grid).beats())
    print(f"fine_regions: {len(chosen)} 4x4 blocks at a change of their best region")
    return [case]


# ----------------------------------------------------------------------------
# Reset and deadlock cases
# ----------------------------------------------------------------------------

def case_reset():
    rng = random.Random(701)
    before = Case("reset_traffic")
    before.add(lambda_packet([rng.randint(100, 6000) for _ in range(64)]))
    before.add(scale_packet([rng.randint(2, 80) for _ in range(128)]))
    before.add(context_packet([rng.randrange(64) for _ in range(24)]))
    before.add([beat(0x9 << 60, True)])
    for _ in range(14):
        before.add(natural_block(rng, rng.choice([4, 8, 16, 32]), rng.randrange(2)).beats())

    after = Case("reset_after")
    for size in (32, 8, 4, 16, 32):
        after.add(natural_block(rng, size, rng.randrange(2)).beats())

    # A 32x32 block in the search and a 16x16 block half written when the
    # reset comes, after a configuration that the reset must undo
    two = Case("reset_two")
    two.add(lambda_packet([rng.randint(100, 6000) for _ in range(64)]))
    two.add(natural_block(rng, 32, 0).beats())
    second = natural_block(rng, 16, 1).beats()
    second[33] = (second[33][0], second[33][1], CONTROL_RESET, 2)
    two.add(second)
    two.add(natural_block(rng, 8, 0).beats())
    return [before, after, two]


def case_packing():
    rng = random.Random(801)
    case = Case("packing")
    first = natural_block(rng, 16, 0).beats()
    second = natural_block(rng, 32, 0).beats()
    third = natural_block(rng, 8, 1).beats()
    case.add(first + second[:1])
    case.add([hold(second[1], 64)] + second[2:])
    case.add(third[:1] + [hold(third[1], 64 + 256)] + third[2:])
    return [case, case_packing_full(), case_packing_alone(), case_packing_gaps()]


def case_packing_gaps():
    """Pairs of small blocks with 0 to 32 idle cycles between the first
    block's last beat and the second header, which moves the second block's
    first beat across the write of the first block's last word."""
    rng = random.Random(804)
    case = Case("packing_gaps")
    for first_size, second_size in [(4, 4), (8, 4), (4, 8), (8, 8)]:
        for gap in range(33):
            first = natural_block(rng, first_size, rng.randrange(2)).beats()
            second = natural_block(rng, second_size, rng.randrange(2)).beats()
            second[0] = beat(second[0][0], False, gap=gap)
            case.add(first + second)
    return case


def case_packing_alone():
    """Blocks of every size, each sent alone once the one before has left, so
    every stage drains between blocks."""
    rng = random.Random(803)
    case = Case("packing_alone")
    outputs = 0
    for size in [4, 8, 4, 16, 4, 32, 8, 16, 4, 8, 32, 4]:
        beats = natural_block(rng, size, rng.randrange(2)).beats()
        if outputs:
            beats[0] = hold(beats[0], outputs)
        case.add(beats)
        outputs += size * size // 4
    return case


def case_packing_full():
    """Buffers filled to exactly 1,024 coefficients in several size mixes.

    The last block of each buffer sends its first coefficient beat at once
    and holds the rest until every block ahead of it has left, which the
    blocks ahead must do without its beats. The next block's first
    coefficient beat is held until the full buffer has left."""
    rng = random.Random(802)
    case = Case("packing_full")
    mixes = [
        [16, 16, 16, 16],
        [8] * 16,
        [4, 16, 16, 16, 8, 8, 8, 4, 4, 4],
        [8, 16, 16, 16, 8, 8, 4, 4, 4, 4],
        [16] + [8] * 12,
        [4, 4, 4, 4, 16, 16, 16, 8, 8, 8],
        [32],
        [4, 8, 16, 16, 16, 8, 4, 4, 4, 4, 4, 4, 4],
    ]
    outputs = 0
    for mix in mixes:
        require(sum(size * size // 4 for size in mix) == 256, f"mix {mix} does not fill a buffer")
        group_start = outputs
        for position, size in enumerate(mix):
            beats = natural_block(rng, size, rng.randrange(2)).beats()
            if position == 0 and group_start > 0:
                beats[1] = hold(beats[1], group_start)
            if position == len(mix) - 1:
                beats[2] = hold(beats[2], outputs)
            case.add(beats)
            outputs += size * size // 4
    return case


# ----------------------------------------------------------------------------
# Clear-error packets
# ----------------------------------------------------------------------------

RESERVED = (1 << 60) - 1
UNKNOWN_TYPES = [0x0, 0x5, 0x7, 0x8, 0x9, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF]


class ClearCase(Case):
    """Case with settle checks. A check holds the beat added after it until
    the block has drained, and states the status_error the case means to
    have reached there; None leaves the value to the model. With pulse set,
    the flag must rise once, for one cycle, before the next check."""

    title = "Generated by model/gen_cases.py with eco/clear_error/model.patch, do not edit"

    def __init__(self, name, final=None):
        super().__init__(name)
        self.final = final
        self.pending = None

    def add(self, entries):
        entries = list(entries)
        if self.pending is not None and entries:
            entries[0] = (entries[0][0], entries[0][1], CONTROL_SETTLE, self.pending)
            self.pending = None
        return super().add(entries)

    def check(self, error=None, pulse=False):
        require(self.pending is None, f"{self.name}: two checks without a beat between them")
        self.pending = (-1 if error is None else int(error), int(pulse))
        return self

    def entries(self):
        """Beats with each settle control given the output count and the
        status_error of the model once the beats ahead of it are taken."""
        rdoq = model.Rdoq()
        outputs = 0
        entries = []
        for data, last, kind, value in self.beats:
            if kind == CONTROL_SETTLE:
                error = int(rdoq.status_error)
                intended, pulse = value
                require(intended in (-1, error), f"{self.name}: status_error {error} ahead of beat "
                        f"{len(entries) + 1}, {intended} intended")
                entries.append((data, last, kind, outputs, error | pulse << 1))
            else:
                entries.append((data, last, kind, value))
            outputs += len(rdoq.beat(data, last))
        return entries


def write_clear_case(directory, case):
    error = int(case.expected()[1])
    require(case.final in (None, error), f"{case.name} ends with status_error {error}")
    require(case.pending is None or case.pending[0] in (-1, error), f"{case.name}: last check does not match the end")
    write_case(directory, case)


def clear_packet(reserved=0, gap=0):
    return [beat((model.TYPE_CLEAR << 60) | (reserved & RESERVED), True, gap)]


def any_reserved(rng):
    return rng.choice([0, RESERVED, rng.getrandbits(60)])


def unknown_packet(kind, payload=(), reserved=0):
    """Header of any type and a payload; the header alone carries in_last
    when the payload is empty."""
    words = [(kind << 60) | (reserved & RESERVED)] + list(payload)
    return [beat(word, i == len(words) - 1) for i, word in enumerate(words)]


def short_block(block, beats_sent):
    """Block whose in_last comes on coefficient beat beats_sent - 1."""
    require(0 < beats_sent < block.size ** 2 // 4, f"short block of {beats_sent} beats")
    packet = block.beats()[:1 + beats_sent]
    packet[-1] = beat(packet[-1][0], True)
    return packet


def long_block(block, tail):
    """Block without in_last on its last beat, then a tail that ends in one."""
    packet = block.beats()
    packet[-1] = beat(packet[-1][0], False)
    return packet + [beat(word, i == len(tail) - 1) for i, word in enumerate(tail)]


def long_config(packet, tail):
    """Configuration packet without in_last on its last beat, then a tail."""
    packet = list(packet)
    packet[-1] = beat(packet[-1][0], False)
    return packet + [beat(word, i == len(tail) - 1) for i, word in enumerate(tail)]


def header_last(packet):
    return [beat(packet[0][0], True)]


def clear_words(rng, count):
    """Payload words of type 0x6, each with random lower bits."""
    return [(model.TYPE_CLEAR << 60) | rng.getrandbits(60) for _ in range(count)]


def coeffs_to_grid(size, coeffs):
    grid = [[0] * size for _ in range(size)]
    for index, (x, y) in enumerate(model.reverse_positions(size)):
        grid[y][x] = coeffs[index]
    return grid


def clear_type_block(rng, size):
    """Block whose every coefficient beat has type 0x6 in its top lane."""
    coeffs = []
    for _ in range(size * size // 4):
        coeffs += [rng.randint(-900, 900) for _ in range(3)] + [0x6000 | rng.getrandbits(12)]
    return Block(size, rng.randrange(2), rng.randint(1000, 6000), 6, rng.randrange(64),
                 coeffs_to_grid(size, coeffs))


def some_block(rng, size=None):
    size = rng.choice([4, 8, 8, 16]) if size is None else size
    return natural_block(rng, size, rng.randrange(2))


def error_packets(rng):
    """One malformed packet of every class of section 8 and the headers
    with in_last, by name."""
    states = [rng.randrange(64) for _ in range(24)]
    scales = [rng.randint(2, 120) for _ in range(128)]
    lambdas = [rng.randint(100, 9000) for _ in range(64)]
    illegal = header_word(4, 0, rng.randint(1000, 9000), 6, rng.randrange(64),
                          size_code=rng.randint(4, 7))
    return {
        "unknown": unknown_packet(rng.choice(UNKNOWN_TYPES), [rng.getrandbits(64)], any_reserved(rng)),
        "unknown_last": unknown_packet(rng.choice(UNKNOWN_TYPES), reserved=any_reserved(rng)),
        "illegal_size": [beat(illegal), beat(rng.getrandbits(64), True)],
        "block_short": short_block(some_block(rng, 8), rng.randint(1, 15)),
        "block_long": long_block(some_block(rng, 4), [rng.getrandbits(64)]),
        "block_header_last": header_last(some_block(rng, 4).beats()),
        "context_short": context_packet(states, beats_sent=2),
        "scale_long": long_config(scale_packet(scales), [rng.getrandbits(64)] * 2),
        "lambda_short": lambda_packet(lambdas, beats_sent=9),
        "config_header_last": header_last(lambda_packet(lambdas)),
        "clear_without_last": unknown_packet(model.TYPE_CLEAR, [rng.getrandbits(64)], any_reserved(rng)),
    }


# ----------------------------------------------------------------------------
# Clear after each error class
# ----------------------------------------------------------------------------

def case_clear_errors():
    rng = random.Random(1101)
    cases = []

    def cleared(case, packet):
        case.check(0).add(packet)
        case.check(1).add(clear_packet(any_reserved(rng)))

    case = ClearCase("clear_unknown", final=0)
    for kind in UNKNOWN_TYPES:
        payload = [rng.getrandbits(64) for _ in range(rng.randint(1, 3))]
        cleared(case, unknown_packet(kind, payload, any_reserved(rng)))
        cleared(case, unknown_packet(kind, reserved=any_reserved(rng)))
    case.check(0).add(some_block(rng).beats())
    cases.append(case)

    case = ClearCase("clear_illegal_size", final=0)
    for size_code in (4, 5, 6, 7):
        header = header_word(4, rng.randrange(2), rng.randint(1000, 9000), 6, rng.randrange(64),
                             size_code=size_code)
        payload = [rng.getrandbits(64) for _ in range(rng.randint(1, 4))]
        cleared(case, [beat(header)] + [beat(word) for word in payload[:-1]] + [beat(payload[-1], True)])
        cleared(case, [beat(header, True)])
    case.check(0).add(some_block(rng).beats())
    cases.append(case)

    case = ClearCase("clear_block_short", final=0)
    for size in (4, 8, 16, 32):
        count = size * size // 4
        for beats_sent in sorted({1, rng.randint(2, count - 1), count - 1}):
            cleared(case, short_block(some_block(rng, size), beats_sent))
    case.check(0).add(some_block(rng).beats())
    cases.append(case)

    case = ClearCase("clear_block_long", final=0)
    for size in (4, 8, 16, 32):
        for tail in (1, rng.randint(2, 5)):
            cleared(case, long_block(some_block(rng, size), [rng.getrandbits(64) for _ in range(tail)]))
    case.check(0).add(some_block(rng).beats())
    cases.append(case)

    case = ClearCase("clear_config_short", final=0)
    for make, entries, limit, payload in ((context_packet, 24, 63, 3), (scale_packet, 128, 255, 16),
                                          (lambda_packet, 64, 65535, 16)):
        for beats_sent in sorted({1, rng.randint(2, payload - 1)}):
            cleared(case, make([rng.randint(1, limit) for _ in range(entries)], beats_sent=beats_sent))
            case.check(0).add(some_block(rng).beats())
            case.add(some_block(rng).beats())
    cases.append(case)

    case = ClearCase("clear_config_long", final=0)
    for make, entries, limit in ((context_packet, 24, 63), (scale_packet, 128, 255),
                                 (lambda_packet, 64, 65535)):
        for tail in (1, rng.randint(2, 4)):
            packet = make([rng.randint(1, limit) for _ in range(entries)])
            cleared(case, long_config(packet, [rng.getrandbits(64) for _ in range(tail)]))
            case.check(0).add(some_block(rng).beats())
    cases.append(case)

    case = ClearCase("clear_header_last", final=0)
    for size in (4, 8, 16, 32):
        cleared(case, header_last(some_block(rng, size).beats()))
    for make, entries in ((context_packet, 24), (scale_packet, 128), (lambda_packet, 64)):
        cleared(case, header_last(make([rng.randint(1, 63) for _ in range(entries)])))
    case.check(0).add(some_block(rng).beats())
    cases.append(case)
    return cases


# ----------------------------------------------------------------------------
# Clear against errors next to it
# ----------------------------------------------------------------------------

def case_clear_order():
    rng = random.Random(1102)
    cases = []

    # Clears with no error set, between blocks in flight and configuration
    case = ClearCase("clear_no_error", final=0)
    case.check(0).add(clear_packet())
    case.check(0).add(clear_packet(RESERVED) + clear_packet(rng.getrandbits(60)) + clear_packet(0x5A5A5A5A5A5A5A5))
    case.check(0).add(some_block(rng, 32).beats())
    case.add(clear_packet())
    case.add(some_block(rng, 16).beats())
    case.add(clear_packet(RESERVED))
    case.add(some_block(rng, 4).beats())
    case.add(clear_packet(rng.getrandbits(60)) + clear_packet(rng.getrandbits(60)))
    case.add(some_block(rng, 8).beats())
    case.check(0).add(lambda_packet([rng.randint(100, 9000) for _ in range(64)]))
    case.add(clear_packet(RESERVED))
    case.add(context_packet([rng.randrange(64) for _ in range(24)]))
    case.add(clear_packet())
    case.add(scale_packet([rng.randint(2, 120) for _ in range(128)]))
    case.add(clear_packet(rng.getrandbits(60), gap=40))
    for size in (32, 16, 8, 4):
        case.add(some_block(rng, size).beats())
        case.add(clear_packet(any_reserved(rng)))
    case.check(0).add(some_block(rng, 8).beats())
    cases.append(case)

    # Each error class straight behind a clear, which must not hide it
    case = ClearCase("clear_then_error", final=1)
    case.check(0).add(unknown_packet(0x7))
    for kind in (0x7, 0xE, 0x0, 0x5, 0xF):
        case.check(1).add(clear_packet(any_reserved(rng)) + unknown_packet(kind, reserved=any_reserved(rng)))
    for packet in error_packets(rng).values():
        case.check(1).add(clear_packet(any_reserved(rng)) + packet)
    case.check(1).add(clear_packet())
    case.check(0).add(unknown_packet(0xE, [rng.getrandbits(64)]))
    case.check(1).add(clear_packet(RESERVED) + unknown_packet(0x7))
    case.check(1).add(some_block(rng).beats())
    cases.append(case)

    # Each error class straight ahead of a clear, which must clear it
    case = ClearCase("error_then_clear", final=0)
    for kind in (0x7, 0xE, 0x0, 0x5, 0xF):
        case.check(0, pulse=True).add(unknown_packet(kind, reserved=any_reserved(rng))
                                      + clear_packet(any_reserved(rng)))
    for packet in error_packets(rng).values():
        case.check(0).add(packet + clear_packet(any_reserved(rng)))
    packets = list(error_packets(rng).values())
    case.check(0).add(packets[0] + clear_packet() + packets[1])
    case.check(1).add(packets[2] + clear_packet() + packets[3] + clear_packet())
    case.check(0).add(packets[4])
    case.check(1).add(packets[5] + clear_packet(RESERVED))
    case.check(0).add(some_block(rng).beats())
    cases.append(case)
    return cases


# ----------------------------------------------------------------------------
# Error and clear waiting together in the input queue
# ----------------------------------------------------------------------------

def case_clear_queue():
    """Every step leaves the decoder waiting with the input queue full:
    behind a configuration header that waits for the decision stage, behind
    the zero beats of a block header with in_last, or behind a block whose
    first beat waits for a level buffer while out_ready is held low. The
    testbench requires the input to be refused in every step."""
    rng = random.Random(1103)
    case = ClearCase("clear_queue", final=0)
    states = [rng.randrange(64) for _ in range(24)]
    scales = [rng.randint(2, 120) for _ in range(128)]
    lambdas = [rng.randint(100, 9000) for _ in range(64)]

    zero = header_last(some_block(rng, 32).beats())
    case.add(zero + header_last(lambda_packet(lambdas)) + clear_packet() + some_block(rng, 4).beats())
    case.check(0).add(zero + context_packet(states, beats_sent=1) + clear_packet(RESERVED))
    case.add(some_block(rng, 8).beats())
    case.check(0).add(zero + long_config(scale_packet(scales), [rng.getrandbits(64)] * 2) + clear_packet())
    case.add(some_block(rng, 4).beats())
    case.check(0).add(zero + clear_packet(rng.getrandbits(60)) + unknown_packet(0x7))
    case.add(some_block(rng, 4).beats())
    case.check(1).add(some_block(rng, 32).beats() + zero + clear_packet() + unknown_packet(0xE))
    case.add(some_block(rng, 4).beats())
    case.check(1).add(zero + header_last(context_packet(states)) + clear_packet(RESERVED))
    case.add(some_block(rng, 8).beats())
    case.check(0).add(zero + unknown_packet(0x9, [rng.getrandbits(64)]) + clear_packet() + unknown_packet(0x7)
                      + clear_packet())
    case.add(some_block(rng, 4).beats())
    case.check(0, pulse=True).add(some_block(rng, 32).beats() + lambda_packet(lambdas) + unknown_packet(0x7)
                                  + clear_packet(RESERVED) + some_block(rng, 4).beats())

    # Three 32x32 blocks hold every level buffer while out_ready is low, so
    # that the first beat of the block behind them waits
    def held(tail):
        blocks = [some_block(rng, 32).beats() for _ in range(3)]
        blocks[0][1] = (blocks[0][1][0], blocks[0][1][1], CONTROL_STALL, 2500)
        return blocks[0] + blocks[1] + blocks[2] + tail

    case.check(0, pulse=True).add(held(some_block(rng, 4).beats() + unknown_packet(0x7) + clear_packet()
                                       + some_block(rng, 4).beats()))
    case.check(0).add(held(short_block(some_block(rng, 4), 2) + clear_packet() + some_block(rng, 4).beats()))
    case.check(0).add(held(some_block(rng, 4).beats() + clear_packet(RESERVED) + unknown_packet(0x7)))
    case.check(1).add(held(long_block(some_block(rng, 4), [rng.getrandbits(64)]) + clear_packet()
                           + some_block(rng, 4).beats()))
    return [case]


# ----------------------------------------------------------------------------
# Type 0x6 beats that are not clear packets
# ----------------------------------------------------------------------------

def case_clear_payload():
    rng = random.Random(1104)
    cases = []

    # Clear headers without in_last are malformed and dropped
    case = ClearCase("clear_without_last", final=1)
    fake = some_block(rng, 4).beats()
    case.check(0).add(unknown_packet(model.TYPE_CLEAR, [fake[0][0], fake[1][0], rng.getrandbits(64)]))
    case.check(1).add(clear_packet())
    case.check(0).add(unknown_packet(model.TYPE_CLEAR, clear_words(rng, 1)))
    case.check(1).add(clear_packet())
    case.check(0).add(unknown_packet(model.TYPE_CLEAR, [rng.getrandbits(64) for _ in range(20)], RESERVED))
    case.check(1).add(some_block(rng, 8).beats())
    case.add(clear_packet())
    case.check(0).add(some_block(rng, 4).beats())
    case.add(unknown_packet(model.TYPE_CLEAR, clear_words(rng, 3), rng.getrandbits(60)))
    case.check(1).add(some_block(rng, 16).beats())
    case.add(clear_packet(RESERVED))
    case.check(0).add(unknown_packet(model.TYPE_CLEAR, [rng.getrandbits(64)]))
    cases.append(case)

    # Type 0x6 beats as block coefficients and configuration entries
    case = ClearCase("clear_in_payload", final=0)
    states = [0x20 | rng.getrandbits(4) if t % 8 == 7 else rng.randrange(64) for t in range(24)]
    scales = [0x60 | rng.getrandbits(4) if e % 8 == 7 else rng.randint(1, 255) for e in range(128)]
    lambdas = [0x6000 | rng.getrandbits(12) if i % 4 == 3 else rng.randint(64, 9000) for i in range(64)]
    context = context_packet(states)
    context = context[:1] + [beat(word | (0x40 << 56), last) for word, last, _, _ in context[1:]]
    for error in (1, 0):
        if error:
            case.check(0).add(unknown_packet(0x9))
        for size in (4, 8, 16):
            case.check(error).add(clear_type_block(rng, size).beats())
        case.check(error).add(lambda_packet(lambdas))
        case.check(error).add(scale_packet(scales))
        case.check(error).add(context)
        for size in (32, 8, 4):
            case.check(error).add(some_block(rng, size).beats())
        case.check(error).add(clear_type_block(rng, 32).beats())
        if error:
            case.check(1).add(clear_packet())
    case.check(0).add(short_block(clear_type_block(rng, 8), 5))
    case.check(1).add(clear_packet())
    cases.append(case)

    # Type 0x6 beats in the dropped tails of malformed packets
    case = ClearCase("clear_in_tail", final=1)
    case.check(0).add(unknown_packet(0x9, clear_words(rng, 3)))
    case.check(1).add(long_block(some_block(rng, 8), clear_words(rng, 2)))
    case.check(1).add(clear_packet())
    case.check(0).add(long_block(some_block(rng, 4), clear_words(rng, 1)))
    case.check(1).add(clear_packet())
    size_seven = header_word(4, 0, 3000, 6, 9, size_code=7)
    case.check(0).add([beat(size_seven)] + [beat(word, i == 2) for i, word in enumerate(clear_words(rng, 3))])
    case.check(1).add(clear_packet())
    case.check(0).add(long_config(context_packet([rng.randrange(64) for _ in range(24)]), clear_words(rng, 1)))
    case.check(1).add(clear_packet())
    case.check(0).add(long_config(lambda_packet([rng.randint(64, 9000) for _ in range(64)]),
                                  clear_words(rng, 2)))
    case.check(1).add(clear_packet())
    case.check(0).add(unknown_packet(model.TYPE_CLEAR, clear_words(rng, 2)))
    case.check(1).add(some_block(rng, 8).beats())
    cases.append(case)
    return cases


# ----------------------------------------------------------------------------
# Clears among blocks in flight
# ----------------------------------------------------------------------------

def traffic_block(rng):
    size = rng.choice([4, 4, 8, 8, 16, 32])
    if rng.random() < 0.5:
        return natural_block(rng, size, rng.randrange(2))
    quantizer = random_block(rng)
    return Block(size, quantizer.component, quantizer.qscale, quantizer.qshift_code,
                 quantizer.lambda_index, random_grid(rng, size))


def case_clear_traffic():
    cases = []

    # Random blocks, configuration, errors and clears back to back
    rng = random.Random(1105)
    case = ClearCase("clear_traffic")
    for step in range(64):
        if step % 8 == 7:
            case.check()
        draw = rng.random()
        if draw < 0.1:
            case.add(random_config_packet(rng))
        elif draw < 0.2:
            case.add(rng.choice(list(error_packets(rng).values())))
        case.add(traffic_block(rng).beats())
        if rng.random() < 0.5:
            case.add(clear_packet(any_reserved(rng)))
    case.check().add(clear_packet())
    cases.append(case)

    # 4:2:0 groups with a clear behind every block, and an error ahead of
    # some of the clears
    rng = random.Random(1106)
    case = ClearCase("clear_groups")
    for group in range(8):
        if group % 2 == 0:
            case.check()
        for size, component in ((32, 0), (16, 1), (16, 1)):
            case.add(natural_block(rng, size, component).beats())
            if rng.random() < 0.3:
                case.add(unknown_packet(rng.choice(UNKNOWN_TYPES), reserved=any_reserved(rng)))
            case.add(clear_packet(any_reserved(rng)))
        if group % 3 == 2:
            case.add(unknown_packet(0x7))
    cases.append(case)
    return cases


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="write the Drogue-RDOQ testbench cases")
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default, help="case folder")
    parser.add_argument("--clear-out", help="folder for the clear-error cases, written only if given")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    groups = [case_workload, case_idle, case_c420, case_c420_stall, case_mixed_traffic,
              case_latency_mix, case_random, case_config,
              case_errors, case_extremes, case_region, case_reset, case_packing,
              case_fine_contexts, case_fine_lambdas, case_fine_tails, case_fine_regions]
    for group in groups:
        for case in group():
            write_case(args.out, case)

    if args.clear_out:
        os.makedirs(args.clear_out, exist_ok=True)
        for group in (case_clear_errors, case_clear_order, case_clear_queue, case_clear_payload,
                      case_clear_traffic):
            for case in group():
                write_clear_case(args.clear_out, case)


if __name__ == "__main__":
    main()

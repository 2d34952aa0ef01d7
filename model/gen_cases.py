#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : testbench cases and expected outputs
# ----------------------------------------------------------------------------

import argparse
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


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def beat(data, last=False, gap=0):
    return (data & MASK64, int(last), model.CONTROL_GAP, gap)


def hold(entry, outputs):
    return (entry[0], entry[1], model.CONTROL_HOLD, outputs)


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
    def __init__(self, name):
        self.name = name
        self.beats = []

    def add(self, entries):
        self.beats.extend(entries)
        return self

    def expected(self):
        return model.run_stream([(data, last) for data, last, _, _ in self.beats])


def write_case(directory, case):
    outputs, status_error = case.expected()
    title = "Generated by model/gen_cases.py from model/rdoq_model.py, do not edit"
    with open(os.path.join(directory, case.name + ".in.hex"), "w") as handle:
        handle.write(model.format_input(case.beats, title))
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
    for _ in range(12):
        case.add(natural_block(rng, 32, 0).beats())
        case.add(natural_block(rng, 16, 1).beats())
        case.add(natural_block(rng, 16, 1).beats())
    mixed = Case("c32_4x4")
    for _ in range(10):
        mixed.add(natural_block(rng, 32, 0).beats())
        mixed.add(natural_block(rng, 4, 1).beats())
        mixed.add(natural_block(rng, 4, 1).beats())
    return [case, mixed]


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
    return [before, after]


def case_packing():
    rng = random.Random(801)
    case = Case("packing")
    first = natural_block(rng, 16, 0).beats()
    second = natural_block(rng, 32, 0).beats()
    third = natural_block(rng, 8, 1).beats()
    case.add(first + second[:1])
    case.add([hold(second[1], 64)] + second[2:])
    case.add(third[:1] + [hold(third[1], 64 + 256)] + third[2:])
    return [case]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="write the Drogue-RDOQ testbench cases")
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default, help="case folder")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    groups = [case_workload, case_idle, case_c420, case_random, case_config,
              case_errors, case_extremes, case_region, case_reset, case_packing]
    for group in groups:
        for case in group():
            write_case(args.out, case)


if __name__ == "__main__":
    main()

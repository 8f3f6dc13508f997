# Synthetic scenes and default configuration

import math
import random

import stowe_model as stowe

CLEAR_LAND, WATER, SNOW, CLOUD = 0, 1, 2, 3
CLASS_NAMES = ("clear land", "water", "snow", "cloud")

# Calibrated radiance of each cover in bands 0 to 3
SPECTRA = {
    CLEAR_LAND: (520, 760, 1850, 1250),
    WATER: (640, 470, 160, 90),
    SNOW: (3350, 3250, 3050, 620),
    CLOUD: (3050, 3100, 3050, 2550),
}


def _hash(seed, x, y):
    value = (x * 0x9E3779B1 + y * 0x85EBCA77 + seed * 0xC2B2AE3D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    value = (value * 0x297A2D39) & 0xFFFFFFFF
    value ^= value >> 15
    return value / 4294967296.0


def _fade(t):
    return t * t * (3.0 - 2.0 * t)


def _smoothstep(low, high, value):
    t = min(max((value - low) / (high - low), 0.0), 1.0)
    return _fade(t)


def value_noise(seed, row, start, width, cell_rows, cell_columns):
    """Return one row of smooth noise in 0..1 over columns start..start+width-1."""
    grid_row = row / cell_rows
    y0 = math.floor(grid_row)
    fy = _fade(grid_row - y0)
    corners = {}
    values = []
    for column in range(start, start + width):
        grid_column = column / cell_columns
        x0 = math.floor(grid_column)
        if x0 not in corners:
            corners[x0] = (_hash(seed, x0, y0), _hash(seed, x0 + 1, y0),
                           _hash(seed, x0, y0 + 1), _hash(seed, x0 + 1, y0 + 1))
        top_left, top_right, bottom_left, bottom_right = corners[x0]
        fx = _fade(grid_column - x0)
        top = top_left + (top_right - top_left) * fx
        bottom = bottom_left + (bottom_right - bottom_left) * fx
        values.append(top + (bottom - top) * fy)
    return values


class Scene:
    """Cloud fields over land, water and snow, with sensor noise.

    cloud_bias moves the cloud cover up or down, and coverage_period sets
    how fast the cover changes across the columns so that neighbouring
    tiles see different amounts of cloud.
    """

    def __init__(self, seed, cloud_bias=0.0, coverage_period=900.0, noise=28.0):
        self.seed = seed
        self.cloud_bias = cloud_bias
        self.coverage_period = coverage_period
        self.noise = noise

    def row(self, row, start, width):
        """Return (calibrated bands, true class) for every pixel of a line."""
        seed = self.seed
        cover = value_noise(seed, row, start, width, 40, 150)
        texture = value_noise(seed + 1, row, start, width, 6, 9)
        large = value_noise(seed + 2, row, start, width, 30, 70)
        small = value_noise(seed + 3, row, start, width, 7, 12)
        holes = value_noise(seed + 4, row, start, width, 4, 5)
        rng = random.Random(seed * 100003 + row)
        pixels = []
        for k in range(width):
            column = start + k

            # Pick the ground cover
            if cover[k] < 0.52:
                ground = CLEAR_LAND
            elif cover[k] < 0.70:
                ground = WATER
            else:
                ground = SNOW
            shade = 0.85 + 0.3 * texture[k]
            surface = [value * shade for value in SPECTRA[ground]]

            # Shape the cloud with soft edges and holes
            trend = 0.16 * math.sin(2 * math.pi * column / self.coverage_period + seed)
            field = 0.65 * large[k] + 0.35 * small[k] + trend + self.cloud_bias
            density = _smoothstep(0.50, 0.62, field)
            if holes[k] > 0.80:
                density *= 0.25
            truth = CLOUD if density >= 0.5 else ground

            # Mix and add sensor noise, with rare outliers
            bands = []
            for band in range(4):
                value = surface[band] * (1 - density) + SPECTRA[CLOUD][band] * density
                bands.append(value + rng.gauss(0.0, self.noise))
            outlier = rng.random()
            if outlier < 0.004:
                bands = [value + rng.gauss(0.0, 60.0) for value in SPECTRA[CLOUD]]
            elif outlier < 0.007:
                bands = [value * 0.6 for value in surface]
            pixels.append(([min(max(int(round(v)), 0), 4095) for v in bands], truth))
        return pixels


# Column coefficients

def coefficient_table(seed=2048):
    """Return the default bank A and bank B data words of every column.

    The upper 24 bits of a word (odd band gain bits 15:4 and offset)
    change only every eight columns, so that a load can keep the staged
    high half. The even band and the low gain bits differ in every column.
    """
    rng = random.Random(seed)
    group_values = {}
    bank_a, bank_b = [], []
    for column in range(stowe.COLUMNS):
        group = column >> 3
        if group not in group_values:
            group_values[group] = [
                (4096 + int(230 * math.sin(2 * math.pi * group / 97 + band)) + rng.randint(-40, 40),
                 rng.randint(-32, 32)) for band in (1, 3)]
        words = []
        for bank, band in ((0, 0), (1, 2)):
            gain = 4096 + int(260 * math.sin(2 * math.pi * column / 731 + band)) + rng.randint(-48, 48)
            offset = rng.randint(-40, 40)
            high_gain, high_offset = group_values[group][bank]
            high_gain = (high_gain & ~0xF) | ((column * 7 + 3 * bank) & 0xF)
            words.append(stowe.pack_coefficients(gain, offset, high_gain, high_offset))
        bank_a.append(words[0])
        bank_b.append(words[1])
    return bank_a, bank_b


def raw_pixel(bands, word_a, word_b):
    """Invert the calibration of one column so that the block sees the scene."""
    coefficients = stowe.unpack_coefficients(word_a) + stowe.unpack_coefficients(word_b)
    raw = []
    for value, (gain, offset) in zip(bands, coefficients):
        raw.append(min(max(round((value - offset) * 4096 / gain), 0), 4095))
    return raw


def pixel_payload(raw):
    return raw[0] | raw[1] << 12 | raw[2] << 24 | raw[3] << 36


# Default classifier

# Normalized-difference tests: band a, band b, threshold (256 means 1.0)
ND_TESTS = [
    (2, 1, 26),     # vegetation, near-infrared over green
    (1, 3, 90),     # snow, green over band 3
    (2, 3, 60),     # near-infrared over band 3
    (0, 2, 0),      # water, blue over near-infrared
]

# Features used by the tree
CAL0, CAL1, CAL2, CAL3 = 0, 1, 2, 3
D01, D02, D03, D12, D13, D23 = 4, 5, 6, 7, 8, 9
VEGETATION, SNOW_INDEX, NIR_INDEX, WATER_INDEX = 10, 11, 12, 13


def leaf(pixel_class, ambiguous=False):
    return ("leaf", pixel_class, ambiguous)


def node(select, threshold, left, right):
    return ("node", select, threshold, left, right)


TREE = node(CAL1, 1900,
    node(VEGETATION, 0,
        node(CAL2, 700,
            node(CAL0, 1100,
                node(CAL2, 190, leaf(WATER), leaf(WATER, True)),
                leaf(WATER, True)),
            node(CAL3, 1300, leaf(CLEAR_LAND, True), leaf(CLOUD, True))),
        node(CAL0, 1050,
            node(CAL3, 1750,
                node(CAL2, 1990, leaf(CLEAR_LAND), leaf(CLEAR_LAND, True)),
                leaf(CLEAR_LAND, True)),
            node(D12, -450, leaf(CLEAR_LAND, True), leaf(CLOUD, True)))),
    node(SNOW_INDEX, 0,
        node(CAL3, 1700,
            node(WATER_INDEX, 0, leaf(CLOUD, True), leaf(WATER, True)),
            node(D03, 900,
                node(CAL1, 3040, leaf(CLOUD, True), leaf(CLOUD)),
                leaf(CLOUD, True))),
        node(CAL3, 1200,
            node(CAL0, 2600, leaf(SNOW, True), leaf(SNOW)),
            leaf(SNOW, True))))


def flatten_tree(tree, depth=5):
    """Lay a tree out in heap order, filling short branches to full depth.

    A filler node compares feature 14, which is always 0, with threshold
    0, so that it always takes the left child.
    """
    nodes = [None] * stowe.TREE_NODES
    leaves = [None] * stowe.TREE_LEAVES

    def place(item, n, level):
        if level == depth:
            if item[0] != "leaf":
                raise ValueError("tree deeper than five levels")
            leaves[n - stowe.TREE_NODES] = item
            return
        if item[0] == "leaf":
            nodes[n] = (14, 0)
            place(item, 2 * n + 1, level + 1)
            place(item, 2 * n + 2, level + 1)
        else:
            nodes[n] = (item[1], item[2])
            place(item[3], 2 * n + 1, level + 1)
            place(item[4], 2 * n + 2, level + 1)

    place(tree, 0, 0)
    return nodes, leaves


# Network inputs f0 to f3 are the bands shifted down by 4, and f4 to f7 the
# differences d01, d12, d23 and d03 shifted down by 4 plus 128. Outputs
# follow the class numbers.
HIDDEN_WEIGHTS = [
    [3, 3, 0, 0, 0, 0, 0, 0],       # visible brightness
    [0, 0, 0, 6, 0, 0, 0, 0],       # band 3 brightness
    [0, 0, 0, 0, 0, 0, 4, 0],       # band 3 drop
    [0, 0, 0, 0, 0, -5, 0, 0],      # vegetation
    [0, 0, -6, 0, 0, 0, 0, 0],      # dark near-infrared
    [0, 0, 0, 0, 0, 0, 0, 3],       # blue over band 3
    [0, 0, 0, 0, 0, 4, 0, 0],       # flat green to near-infrared
    [0, 4, -4, 0, 0, 0, 0, 0],      # green over near-infrared
]
HIDDEN_BIASES = [-360, -360, -760, 550, 240, -435, -472, 0]
OUTPUT_WEIGHTS = [
    [-2, 1, 0, 7, -4, 0, 0, 0],     # clear land
    [-2, -3, 0, -4, 7, 2, 2, 3],    # water
    [3, -4, 6, 0, 0, 3, 0, 0],      # snow
    [2, 5, -6, -4, -3, -2, 0, 0],   # cloud
]
OUTPUT_BIASES = [40, 30, 0, 0]

CLOUD_CLASSES = 0x8
DROP_THRESHOLD = 0x60


def classifier_registers(hidden_units=6):
    """Return (address, value) writes for the default classifier."""
    writes = []
    for k, (band_a, band_b, threshold) in enumerate(ND_TESTS):
        writes.append((stowe.ND_TEST + k, band_a | band_b << 2 | (threshold & 0x1FF) << 16))
    nodes, leaves = flatten_tree(TREE)
    for n, (select, threshold) in enumerate(nodes):
        writes.append((stowe.TREE_NODE + n, select | (threshold & 0x1FFF) << 4))
    for m, (_, pixel_class, ambiguous) in enumerate(leaves):
        writes.append((stowe.TREE_LEAF + m, pixel_class | ambiguous << 2))
    for j in range(hidden_units):
        weights = HIDDEN_WEIGHTS[j] if j < len(HIDDEN_WEIGHTS) else [0] * 8
        bias = HIDDEN_BIASES[j] if j < len(HIDDEN_BIASES) else 0
        writes.append((stowe.HIDDEN_WEIGHT + j, sum((w & 0xF) << (4 * i) for i, w in enumerate(weights))))
        writes.append((stowe.HIDDEN_BIAS + j, bias & 0xFFFF))
    for k in range(4):
        weights = OUTPUT_WEIGHTS[k] + [0] * max(0, hidden_units - 8)
        low = sum((v & 0xF) << (4 * j) for j, v in enumerate(weights[:min(hidden_units, 8)]))
        writes.append((stowe.OUTPUT_WEIGHT + k, low))
        if hidden_units > 8:
            high = sum((v & 0xF) << (4 * j) for j, v in enumerate(weights[8:hidden_units]))
            writes.append((stowe.OUTPUT_WEIGHT_HIGH + k, high))
        writes.append((stowe.OUTPUT_BIAS + k, OUTPUT_BIASES[k] & 0xFFFF))
    return writes


def default_registers(hidden_units=6):
    """Return the classifier writes followed by the strip settings."""
    return classifier_registers(hidden_units) + [
        (stowe.CLOUD_CLASSES, CLOUD_CLASSES),
        (stowe.DROP_THRESHOLD, DROP_THRESHOLD),
    ]

#!/usr/bin/env python3
# Stowe-CSC model self checks

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import scenes
import stowe_model as stowe

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def pixel(bands, flags=0):
    return flags | scenes.pixel_payload(bands)


def write(address, data):
    return stowe.KIND_WRITE << 48 | data << 16 | address


def read(address):
    return stowe.KIND_READ << 48 | address


def unity_model(hidden_units=8):
    """Return a model with gain 1.0 and offset 0 in every column."""
    model = stowe.StoweModel(hidden_units)
    word = stowe.encode(stowe.pack_coefficients(4096, 0, 4096, 0))
    model.banks = [[word] * stowe.COLUMNS, [word] * stowe.COLUMNS]
    return model


def responses(model):
    return [entry[1] for entry in model.responses if entry[0] == stowe.ENTRY_OUTPUT]


# Hsiao code

@check
def hsiao_columns():
    expect(len(stowe.HSIAO_COLUMNS) == 56, "56 data columns")
    expect(stowe.HSIAO_COLUMNS[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13], "first columns in order")
    expect(stowe.encode(0) >> 56 == 0x03, "check bits 1:0 stored inverted")
    expect(stowe.decode(0) == (0, stowe.DOUBLE), "all-zero word is a double error")


@check
def hsiao_single_errors():
    rng = random.Random(1)
    for _ in range(200):
        data = rng.getrandbits(56)
        word = stowe.encode(data)
        expect(stowe.decode(word) == (data, stowe.GOOD), "clean word decodes")
        for bit in range(64):
            expect(stowe.decode(word ^ 1 << bit) == (data, stowe.SINGLE), f"single error at bit {bit}")


@check
def hsiao_double_errors():
    rng = random.Random(2)
    for _ in range(40):
        data = rng.getrandbits(56)
        word = stowe.encode(data)
        for first in range(64):
            for second in range(first + 1, 64):
                corrupted = word ^ 1 << first ^ 1 << second
                decoded, status = stowe.decode(corrupted)
                expect(status == stowe.DOUBLE, f"double error at bits {first} and {second}")
                expect(decoded == corrupted & stowe.DATA_MASK, "double error keeps stored data")


# Arithmetic

@check
def calibration_clamps():
    expect(stowe.calibrate(1000, 4096, 0) == 1000, "unity gain")
    expect(stowe.calibrate(1000, 6144, -12) == 1488, "gain 1.5, offset -12")
    expect(stowe.calibrate(4095, 0xFFFF, 2047) == 4095, "clamp high")
    expect(stowe.calibrate(10, 4096, -2048) == 0, "clamp low")
    expect(stowe.calibrate(3, 2730, 0) == 1, "floor of the product")


@check
def tree_walk_by_hand():
    values = {address: 0 for address in range(0x10, 0x90)}
    for n in range(stowe.TREE_NODES):
        values[stowe.TREE_NODE + n] = 14

    # Root compares cal0 with 100, node 2 compares d23 with -5, node 5 takes
    # ND test 1 and node 12 always goes right; every other node goes left
    values[stowe.TREE_NODE + 0] = 0 | (100 << 4)
    values[stowe.TREE_NODE + 2] = 9 | ((-5 & 0x1FFF) << 4)
    values[stowe.TREE_NODE + 5] = 11
    values[stowe.TREE_NODE + 12] = 14 | ((-1 & 0x1FFF) << 4)
    values[stowe.ND_TEST + 1] = 1 | 3 << 2 | (64 << 16)
    values[stowe.TREE_LEAF + 22] = 3 | 4
    values[stowe.TREE_LEAF + 24] = 2
    values[stowe.OUTPUT_BIAS + 1] = 5
    classifier = stowe.Classifier(values, 8)

    # cal0 = 200 > 100 goes to 2, d23 = 0 > -5 goes to 6, then left to 13,
    # 27 and 55, leaf 24
    expect(classifier.walk(classifier.features([200, 50, 10, 10])[0]) == 24, "path to leaf 24")
    expect(classifier.classify([200, 50, 10, 10]) == (2, False), "leaf class")

    # d23 = -10 goes left to 5, ND test 1 gives (300 - 50) * 256 > 64 * 350,
    # so right to 12, right to 26, left to 53, leaf 22
    expect(classifier.walk(classifier.features([200, 300, 40, 50])[0]) == 22, "path to leaf 22")
    expect(classifier.classify([200, 300, 40, 50]) == (1, True), "ambiguous leaf uses the network")


@check
def network_sum_by_hand():
    values = {address: 0 for address in range(0x10, 0x90)}
    values[stowe.HIDDEN_WEIGHT + 0] = 0x0000000F | 2 << 4      # w = -1, 2
    values[stowe.HIDDEN_BIAS + 0] = 100
    values[stowe.HIDDEN_WEIGHT + 1] = 7 << 28                  # w[1][7] = 7
    values[stowe.HIDDEN_BIAS + 1] = -900 & 0xFFFF
    values[stowe.OUTPUT_WEIGHT + 0] = 0x00000001                # v[0][0] = 1
    values[stowe.OUTPUT_WEIGHT + 2] = 0x00000030                # v[2][1] = 3
    values[stowe.OUTPUT_WEIGHT + 3] = 0x000000F8                # v[3][0] = -8, v[3][1] = -1
    values[stowe.OUTPUT_BIAS + 3] = 40
    classifier = stowe.Classifier(values, 8)

    # f = (cal >> 4) and clamp((d >> 4) + 128); with cal 800, 1600, 400, 80:
    # f0 = 50, f1 = 100, d03 = 720 gives f7 = 173.
    features = classifier.features([800, 1600, 400, 80])[1]
    expect(features == [50, 100, 25, 5, 78, 203, 148, 173], f"network features {features}")

    # h0 = (100 - 50 + 200) >> 4 = 15; h1 = (-900 + 1211) >> 4 = 19
    # o = [15, 0, 57, 40 - 120 - 19 = -99], class 2
    expect(classifier.network(features) == 2, "class 2 wins")

    # A tie between outputs 1 and 2 goes to the lower class
    values[stowe.OUTPUT_BIAS + 1] = 57
    expect(stowe.Classifier(values, 8).network(features) == 1, "tie goes to class 1")


def sweep_classifier(writes, tests=()):
    values = {address: 0 for address in range(0x10, 0x90)}
    for address, data in list(writes) + list(tests):
        values[address] = data
    return stowe.Classifier(values, 6)


@check
def search_tree_bins():
    rng = random.Random(4)
    for select, base in ((0, 0), (3, 4064), (4, -4095), (9, -16), (6, 1370)):
        low, high = (0, 4095) if select < 4 else (-4095, 4095)
        classifier = sweep_classifier(make_cases.search_nodes(select, base))
        for value in range(max(low, base - 2), min(high, base + 33) + 1):
            bands = make_cases.feature_bands(rng, select, value)
            expect(classifier.features(bands)[0][select] == value, f"feature {select} is {value}")
            leaf = classifier.walk(classifier.features(bands)[0])
            expect(leaf == min(max(value - base, 0), 31), f"feature {select} value {value} in leaf {leaf}")


@check
def nd_thresholds_cover_booth_digits():
    seen = set()
    for threshold in make_cases.ND_THRESHOLDS:
        bits = [0] + [(threshold >> i) & 1 for i in range(9)] + [(threshold >> 8) & 1]
        seen |= {(digit, bits[2 * digit + 2] << 2 | bits[2 * digit + 1] << 1 | bits[2 * digit])
                 for digit in range(5)}
    expect(len(seen) == 32, f"{len(seen)} of 32 digit patterns")


@check
def test_tree_combines_results():
    rng = random.Random(5)
    order = [2, 0, 3, 1]
    tests = [(stowe.ND_TEST + k, rng.randrange(4) | rng.randrange(4) << 2 | (rng.randrange(512) << 16))
             for k in range(4)]
    classifier = sweep_classifier(make_cases.test_nodes(order)
                                  + make_cases.leaf_writes(make_cases.test_leaf_class), tests)
    for _ in range(200):
        bands = [rng.randrange(4096) for _ in range(4)]
        results = classifier.features(bands)[0][10:14]
        first, second, third, fourth = (results[k] for k in order)
        expected = (first ^ third) << 1 | (second ^ fourth)
        expect(classifier.classify(bands) == (expected, False), f"results {results}")


@check
def boundary_bands_near_threshold():
    rng = random.Random(6)
    for band_a, band_b, threshold in ((0, 1, 34), (3, 2, -256), (1, 3, 255), (2, 0, -1)):
        for _ in range(50):
            bands = make_cases.boundary_bands(rng, band_a, band_b, threshold)
            a, b = bands[band_a], bands[band_b]
            margin = (a - b) * 256 - threshold * (a + b)
            expect(abs(margin) <= 4 * 256 + abs(threshold), f"margin {margin}")


# Morphology

def brute_force(mask, rows, width):
    def m(r, c):
        return mask[r][c] if 0 <= r < rows and 0 <= c < width else 0

    def e(r, c):
        if not (0 <= r < rows and 0 <= c < width):
            return 0
        return int(all(m(r + i, c + j) for i in (-1, 0, 1) for j in (-1, 0, 1)))

    return [[2 * e(r, c) + int(any(e(r + i, c + j) for i in range(-2, 3) for j in range(-2, 3)))
             for c in range(width)] for r in range(rows)]


def strip_codes(mask, start=0):
    rows, width = len(mask), len(mask[0])
    strip = stowe.Strip(start, width, 0x8, 0x80)
    for row in mask:
        strip.line = [(3 if bit else 0, None) for bit in row]
        strip.end_line()
    cleaned, tiles, _ = strip.outputs(True, False)
    codes = [(word >> 1) & 3 for word, _, _ in cleaned]
    return [codes[r * width:(r + 1) * width] for r in range(rows)], cleaned, tiles


@check
def morphology_by_hand():
    mask = [[0] * 8 for _ in range(6)]
    for r in range(1, 4):
        for c in range(2, 5):
            mask[r][c] = 1
    codes, _, _ = strip_codes(mask)
    expected = [[0] * 8 for _ in range(6)]
    for r in range(0, 5):
        for c in range(1, 6):
            expected[r][c] = 1
    expected[2][3] = 3
    expect(codes == expected, f"3x3 block cleaned to {codes}")

    # A block on the border erodes to nothing
    mask = [[1] * 8 for _ in range(2)]
    codes, _, _ = strip_codes(mask)
    expect(codes == [[0] * 8] * 2, "two-row strip erodes away")


@check
def morphology_random():
    rng = random.Random(3)
    for trial in range(30):
        rows, width = rng.randint(1, 9), rng.choice([8, 16, 24])
        density = rng.random()
        mask = [[int(rng.random() < density) for _ in range(width)] for _ in range(rows)]
        codes, _, _ = strip_codes(mask)
        expect(codes == brute_force(mask, rows, width), f"random mask {trial}")


@check
def tile_records():
    mask = [[1] * 72 for _ in range(5)]
    _, cleaned, tiles = strip_codes(mask, start=40)
    expect(len(cleaned) == 5 * 72, "one code per pixel")
    expect(cleaned[-1][0] >> 3 & 3 == 3, "last pixel flags end of line and strip")

    # Window 40..111 covers 24 columns of tile 0 and 48 of tile 1
    expect(len(tiles) == 2, "two tiles")
    for record, tile, width in zip(tiles, (0, 1), (24, 48)):
        expect(record & 3 == 0 and record >> 3 & 1 == 1, "record type and strip end")
        expect(record >> 16 & 0x1F == tile, "tile column")
        expect(record >> 34 & 0x1FFF == 5 * width, "count")
        expect(record >> 21 & 0x1FFF == 5 * width, "all cloud after dilation")
        expect(record >> 2 & 1 == 1, "drop over half")


# Streams

@check
def registers_and_reads():
    model = stowe.StoweModel(8)
    for beat in (read(stowe.ID), read(stowe.WIN_WIDTH), read(0x0003), read(0x0084),
                 write(stowe.WIN_START, 0xFFFFFFFF), read(stowe.WIN_START),
                 write(stowe.ID, 0), read(stowe.ID), read(stowe.CONTROL), read(stowe.COEF_COMMIT)):
        model.beat(beat)
    expect(responses(model) == [
        0x5C5C0008 << 32 | stowe.ID << 16 | 1,
        0x800 << 32 | stowe.WIN_WIDTH << 16 | 1,
        0x0003 << 16 | 4 | 1,
        0x0084 << 16 | 4 | 1,
        0x7F8 << 32 | stowe.WIN_START << 16 | 1,
        0x5C5C0008 << 32 | stowe.ID << 16 | 1,
        stowe.CONTROL << 16 | 1,
        stowe.COEF_COMMIT << 16 | 1,
    ], "register responses")
    expect(stowe.StoweModel(12).register_value(stowe.ID) == 0x5C5C000C, "ID carries HIDDEN_UNITS")
    expect(stowe.OUTPUT_WEIGHT_HIGH in stowe.register_map(12), "high weights present above 8 units")


@check
def window_limits():
    model = stowe.StoweModel()
    model.beat(write(stowe.WIN_START, 2040))
    expect(model.window == (2040, 8), "W clamped to 2048 - S")
    model.beat(write(stowe.WIN_START, 100))
    model.beat(write(stowe.WIN_WIDTH, 3))
    expect(model.window == (96, 8), "S rounded down and W at least 8")


@check
def lines_and_padding():
    model = unity_model()
    model.beat(write(stowe.WIN_START, 16))
    model.beat(write(stowe.WIN_WIDTH, 8))
    model.beat(pixel([1, 2, 3, 4], stowe.SOS | stowe.SOL))
    model.beat(pixel([1, 2, 3, 4], stowe.EOL))
    model.beat(pixel([1, 2, 3, 4]))
    for k in range(10):
        model.beat(pixel([1, 2, 3, 4], stowe.SOL if k == 0 else 0))
    model.beat(write(stowe.CONTROL, 1))
    expect(model.frame_errors == 3, "one pixel outside a line and two beyond W")
    unfiltered = [entry[1] for entry in model.unfiltered]
    expect([word >> 5 for word in unfiltered] == [16, 17] + list(range(16, 24)), "columns")
    expect(unfiltered[1] >> 3 & 1 == 1, "eol tag copied")
    expect(len(model.cleaned) == 16, "two lines of eight cleaned codes")
    expect([entry[2] for entry in model.cleaned[:4]] == [0, 1, stowe.NO_INDEX, stowe.NO_INDEX],
           "padding has no index")


@check
def ecc_counters_and_flags():
    model = unity_model()
    good = stowe.pack_coefficients(4096, 0, 4096, 0)
    model.banks[0][1] = stowe.encode(good) ^ 1 << 7
    model.banks[1][2] = stowe.encode(good) ^ 1 << 7 ^ 1 << 9
    model.banks[1][3] = 0
    model.beat(write(stowe.WIN_WIDTH, 8))
    for k in range(4):
        model.beat(pixel([100, 100, 100, 100], stowe.SOL if k == 0 else 0))
    model.beat(read(stowe.ECC_CORRECTED))
    model.beat(read(stowe.ECC_DOUBLE))
    flags = [entry[1] >> 4 & 1 for entry in model.unfiltered]
    expect(flags == [0, 0, 1, 1], "double errors flagged")
    expect([value >> 32 for value in responses(model)] == [1, 2], "counters")


@check
def bist_refused_and_passed():
    model = unity_model()
    model.beat(write(stowe.WIN_WIDTH, 8))
    model.beat(pixel([1, 1, 1, 1], stowe.SOL))
    model.beat(write(stowe.BIST_CTRL, 1))
    expect(model.bist_status == 3, "refused inside a strip")
    model.beat(write(stowe.CONTROL, 1))
    model.beat(write(stowe.BIST_CTRL, 1))
    expect(model.bist_status == 6, "passed")
    model.beat(pixel([1, 1, 1, 1], stowe.SOL))
    expect(model.unfiltered[-1][1] >> 4 & 1 == 1 and model.ecc_double == 2, "zeroed words flagged")
    model.beat(write(stowe.BIST_CTRL, 1))
    expect(model.bist_status == 7, "a refusal after a pass keeps the pass bit")


@check
def reset_keeps_memory():
    model = unity_model()
    model.beat(write(stowe.WIN_WIDTH, 8))
    model.beat(write(stowe.COEF_STAGE_LOW, 0x1234))
    model.beat(write(stowe.COEF_COMMIT, 5), cycle=100)
    model.beat(pixel([1, 1, 1, 1], stowe.SOL), cycle=110)
    model.reset(cycle=140)
    expect(model.values[stowe.WIN_WIDTH] == 0x800 and model.kept == 0, "registers and index cleared")
    expect(model.banks[0][5] == stowe.encode(0x1234), "memory kept")
    model.beat(write(stowe.COEF_COMMIT, 6), cycle=200)
    model.reset(cycle=203)
    expect(model.banks[0][6] == "undefined", "word under write is undefined")
    expect([entry[0] for entry in model.unfiltered] == [stowe.ENTRY_OUTPUT, stowe.ENTRY_RESET,
                                                        stowe.ENTRY_RESET], "reset entries")


@check
def default_configuration():
    writes = scenes.default_registers(8)
    model = stowe.StoweModel(8)
    for address, data in writes:
        model.beat(write(address, data))
    classifier = stowe.Classifier(model.values, 8)
    expected = {scenes.CLEAR_LAND: 0, scenes.WATER: 1, scenes.SNOW: 2, scenes.CLOUD: 3}
    for cover, bands in scenes.SPECTRA.items():
        expect(classifier.classify(list(bands))[0] == expected[cover],
               f"{scenes.CLASS_NAMES[cover]} spectrum")


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {function.__name__}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

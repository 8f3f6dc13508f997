# Stowe-CSC reference model

KIND_PIXEL = 0
KIND_WRITE = 1
KIND_READ = 2
KIND_IGNORED = 3

SOL = 1 << 50
EOL = 1 << 51
SOS = 1 << 52
EOS = 1 << 53

COLUMNS = 2048
NO_INDEX = 0xFFFFFFFF
COUNTER_MAX = 0xFFFF

ENTRY_OUTPUT = 0x00
ENTRY_RESET = 0x01

GOOD = 0
SINGLE = 1
DOUBLE = 2

# Register addresses
ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
WIN_START = 0x0004
WIN_WIDTH = 0x0005
CLOUD_CLASSES = 0x0006
DROP_THRESHOLD = 0x0007
ECC_CORRECTED = 0x0008
ECC_DOUBLE = 0x0009
FRAME_ERRORS = 0x000A
ND_TEST = 0x0010
TREE_NODE = 0x0020
TREE_LEAF = 0x0040
HIDDEN_WEIGHT = 0x0060
HIDDEN_BIAS = 0x0070
OUTPUT_WEIGHT = 0x0080
OUTPUT_WEIGHT_HIGH = 0x0084
OUTPUT_BIAS = 0x0088
COEF_STAGE_LOW = 0x0100
COEF_STAGE_HIGH = 0x0101
COEF_RAW = 0x0102
COEF_COMMIT = 0x0103
COEF_READ_ADDR = 0x0104
COEF_READ_LOW = 0x0105
COEF_READ_HIGH = 0x0106
BIST_CTRL = 0x0110
BIST_STATUS = 0x0111

TREE_NODES = 31
TREE_LEAVES = 32
ND_TESTS = 4
CLASSIFIER_ADDRESSES = range(ND_TEST, OUTPUT_BIAS + 4)

# Cycles before reset entry in which a commit or a memory test leaves
# memory undefined. The commit window is twice the eight cycles allowed
# because the callers give estimated cycles.
COMMIT_HAZARD_CYCLES = 16
BIST_HAZARD_CYCLES = 12000


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# Hsiao (64,56) code

HSIAO_COLUMNS = [n for n in range(256) if bin(n).count("1") == 3]
HSIAO_DATA_BIT = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}
DATA_MASK = (1 << 56) - 1
CHECK_INVERT = 0x03


def _byte_tables():
    tables = []
    for byte in range(7):
        table = []
        for value in range(256):
            check = 0
            for bit in range(8):
                if value >> bit & 1:
                    check ^= HSIAO_COLUMNS[8 * byte + bit]
            table.append(check)
        tables.append(table)
    return tables


_CHECK_TABLES = _byte_tables()


def check_bits(data):
    check = 0
    for byte, table in enumerate(_CHECK_TABLES):
        check ^= table[(data >> (8 * byte)) & 0xFF]
    return check


def encode(data):
    data &= DATA_MASK
    return data | (check_bits(data) ^ CHECK_INVERT) << 56


def syndrome(word):
    return check_bits(word & DATA_MASK) ^ (word >> 56) ^ CHECK_INVERT


def decode(word):
    data = word & DATA_MASK
    value = syndrome(word)
    if value == 0:
        return data, GOOD
    if value & (value - 1) == 0:
        return data, SINGLE
    if value in HSIAO_DATA_BIT:
        return data ^ (1 << HSIAO_DATA_BIT[value]), SINGLE
    return data, DOUBLE


# Coefficient word fields

def pack_coefficients(gain_low, offset_low, gain_high, offset_high):
    return ((gain_low & 0xFFFF) | (offset_low & 0xFFF) << 16
            | (gain_high & 0xFFFF) << 28 | (offset_high & 0xFFF) << 44)


def unpack_coefficients(data):
    return ((data & 0xFFFF, signed(data >> 16, 12)),
            ((data >> 28) & 0xFFFF, signed(data >> 44, 12)))


# Register map

class Register:
    def __init__(self, name, access, mask, reset=0):
        self.name = name
        self.access = access
        self.mask = mask
        self.reset = reset


def register_map(hidden_units=6):
    registers = {
        ID: Register("ID", "R", 0xFFFFFFFF, 0x5C5C0000 + hidden_units),
        CONTROL: Register("CONTROL", "W", 0x3),
        STATUS: Register("STATUS", "R", 0x3),
        WIN_START: Register("WIN_START", "RW", 0x7F8),
        WIN_WIDTH: Register("WIN_WIDTH", "RW", 0xFF8, 0x800),
        CLOUD_CLASSES: Register("CLOUD_CLASSES", "RW", 0xE, 0x8),
        DROP_THRESHOLD: Register("DROP_THRESHOLD", "RW", 0xFF, 0x80),
        ECC_CORRECTED: Register("ECC_CORRECTED", "R", 0xFFFF),
        ECC_DOUBLE: Register("ECC_DOUBLE", "R", 0xFFFF),
        FRAME_ERRORS: Register("FRAME_ERRORS", "R", 0xFFFF),
        COEF_STAGE_LOW: Register("COEF_STAGE_LOW", "RW", 0xFFFFFFFF),
        COEF_STAGE_HIGH: Register("COEF_STAGE_HIGH", "RW", 0xFFFFFF),
        COEF_RAW: Register("COEF_RAW", "RW", 0x1FF),
        COEF_COMMIT: Register("COEF_COMMIT", "W", 0x17FF),
        COEF_READ_ADDR: Register("COEF_READ_ADDR", "RW", 0x17FF),
        COEF_READ_LOW: Register("COEF_READ_LOW", "R", 0xFFFFFFFF),
        COEF_READ_HIGH: Register("COEF_READ_HIGH", "R", 0xFFFFFFFF),
        BIST_CTRL: Register("BIST_CTRL", "W", 0x1),
        BIST_STATUS: Register("BIST_STATUS", "R", 0x1FFF),
    }
    for k in range(ND_TESTS):
        registers[ND_TEST + k] = Register(f"ND_TEST{k}", "RW", 0x01FF000F)
    for n in range(TREE_NODES):
        registers[TREE_NODE + n] = Register(f"TREE_NODE{n}", "RW", 0x1FFFF)
    for m in range(TREE_LEAVES):
        registers[TREE_LEAF + m] = Register(f"TREE_LEAF{m}", "RW", 0x7)
    for j in range(hidden_units):
        registers[HIDDEN_WEIGHT + j] = Register(f"HIDDEN_WEIGHT{j}", "RW", 0xFFFFFFFF)
        registers[HIDDEN_BIAS + j] = Register(f"HIDDEN_BIAS{j}", "RW", 0xFFFF)
    for k in range(4):
        low_units = min(hidden_units, 8)
        registers[OUTPUT_WEIGHT + k] = Register(
            f"OUTPUT_WEIGHT{k}", "RW", (1 << (4 * low_units)) - 1)
        if hidden_units > 8:
            registers[OUTPUT_WEIGHT_HIGH + k] = Register(
                f"OUTPUT_WEIGHT_HIGH{k}", "RW", (1 << (4 * (hidden_units - 8))) - 1)
        registers[OUTPUT_BIAS + k] = Register(f"OUTPUT_BIAS{k}", "RW", 0xFFFF)
    return registers


# Classifier

class Classifier:
    def __init__(self, values, hidden_units):
        self.tests = []
        for k in range(ND_TESTS):
            value = values[ND_TEST + k]
            self.tests.append((value & 3, (value >> 2) & 3, signed(value >> 16, 9)))
        self.nodes = []
        for n in range(TREE_NODES):
            value = values[TREE_NODE + n]
            self.nodes.append((value & 0xF, signed(value >> 4, 13)))
        self.leaves = []
        for m in range(TREE_LEAVES):
            value = values[TREE_LEAF + m]
            self.leaves.append((value & 3, bool(value & 4)))
        self.hidden = []
        for j in range(hidden_units):
            value = values[HIDDEN_WEIGHT + j]
            weights = [signed(value >> (4 * i), 4) for i in range(8)]
            self.hidden.append((weights, signed(values[HIDDEN_BIAS + j], 16)))
        self.outputs = []
        for k in range(4):
            weights = []
            for j in range(hidden_units):
                if j < 8:
                    word = values[OUTPUT_WEIGHT + k] >> (4 * j)
                else:
                    word = values[OUTPUT_WEIGHT_HIGH + k] >> (4 * (j - 8))
                weights.append(signed(word, 4))
            self.outputs.append((weights, signed(values[OUTPUT_BIAS + k], 16)))

    def features(self, cal):
        c0, c1, c2, c3 = cal
        d01, d02, d03 = c0 - c1, c0 - c2, c0 - c3
        d12, d13, d23 = c1 - c2, c1 - c3, c2 - c3
        tests = []
        for band_a, band_b, threshold in self.tests:
            a, b = cal[band_a], cal[band_b]
            tests.append(1 if (a - b) * 256 > threshold * (a + b) else 0)
        tree = [c0, c1, c2, c3, d01, d02, d03, d12, d13, d23] + tests + [0, 0]
        network = [c0 >> 4, c1 >> 4, c2 >> 4, c3 >> 4]
        for difference in (d01, d12, d23, d03):
            network.append(clamp((difference >> 4) + 128, 0, 255))
        return tree, network

    def walk(self, tree_features):
        n = 0
        for _ in range(5):
            select, threshold = self.nodes[n]
            n = 2 * n + 2 if tree_features[select] > threshold else 2 * n + 1
        return n - TREE_NODES

    def network(self, inputs):
        hidden = []
        for weights, bias in self.hidden:
            total = bias + sum(w * f for w, f in zip(weights, inputs))
            hidden.append(clamp(total >> 4, 0, 255))
        best_class, best_score = 0, None
        for k, (weights, bias) in enumerate(self.outputs):
            score = bias + sum(v * h for v, h in zip(weights, hidden))
            if best_score is None or score > best_score:
                best_class, best_score = k, score
        return best_class

    def classify(self, cal):
        tree_features, network_features = self.features(cal)
        leaf_class, ambiguous = self.leaves[self.walk(tree_features)]
        if ambiguous:
            return self.network(network_features), True
        return leaf_class, False


def calibrate(value, gain, offset):
    return clamp(((value * gain) >> 12) + offset, 0, 4095)


# Strip and morphology

class Strip:
    def __init__(self, start, width, cloud_classes, drop_threshold):
        self.start = start
        self.width = width
        self.cloud_classes = cloud_classes & 0xE
        self.drop_threshold = drop_threshold
        self.rows = []
        self.line = []

    def line_full(self):
        return len(self.line) >= self.width

    def end_line(self):
        self.line.extend([(0, None)] * (self.width - len(self.line)))
        self.rows.append(self.line)
        self.line = []

    def outputs(self, ended, line_open):
        """Return cleaned entries, tile records and statistics.

        Before the strip ends, only the row-major prefix whose 7x7
        neighbourhood has been seen is returned, with the tile records
        that it completes.
        """
        width = self.width
        full = (1 << width) - 1
        rows = list(self.rows)
        seen_rows, seen_pixels = len(self.rows), len(self.line) if line_open else 0
        if not ended and line_open:
            rows.append(self.line + [(0, None)] * (width - len(self.line)))
        count = len(rows)

        # Build cloud masks
        masks = []
        for row in rows:
            mask = 0
            for k, (pixel_class, _) in enumerate(row):
                if self.cloud_classes >> pixel_class & 1:
                    mask |= 1 << k
            masks.append(mask)

        # Erode 3x3 and dilate 5x5
        def at(values, r):
            return values[r] if 0 <= r < count else 0
        narrow = [m & (m << 1) & (m >> 1) & full for m in masks]
        eroded = [at(narrow, r - 1) & narrow[r] & at(narrow, r + 1) for r in range(count)]
        wide = [(e | e << 1 | e << 2 | e >> 1 | e >> 2) & full for e in eroded]
        dilated = [at(wide, r - 2) | at(wide, r - 1) | wide[r] | at(wide, r + 1) | at(wide, r + 2)
                   for r in range(count)]

        # Tile spans in window pixels
        spans = []
        for tile in range(self.start >> 6, ((self.start + width - 1) >> 6) + 1):
            low = max(tile * 64, self.start) - self.start
            high = min(tile * 64 + 64, self.start + width) - self.start
            spans.append((tile, low, high, ((1 << high) - 1) ^ ((1 << low) - 1)))

        cleaned = []
        tiles = []
        stats = {"codes": [0, 0, 0, 0], "eroded_away": 0, "dilated_in": 0,
                 "tiles": 0, "dropped": 0}
        for r in range(count):

            # Find how much of the row is settled
            if ended or r + 3 < seen_rows:
                row_limit = width
            elif r + 3 == seen_rows and seen_pixels:
                row_limit = width if seen_pixels >= width else max(0, seen_pixels - 3)
            else:
                row_limit = 0
            if row_limit == 0:
                break

            # Emit cleaned codes
            mask, erode, dilate = masks[r], eroded[r], dilated[r]
            below = rows[r + 3] if r + 3 < count else None
            last_row = ended and r == count - 1
            for k in range(row_limit):
                e = erode >> k & 1
                d = dilate >> k & 1
                code = 2 * e + d
                word = (1 | code << 1 | (k == width - 1) << 3
                        | (last_row and k == width - 1) << 4 | (self.start + k) << 5)
                index = rows[r][k][1]
                below_index = below[k][1] if below is not None else None
                cleaned.append((word, NO_INDEX if index is None else index,
                                NO_INDEX if below_index is None else below_index))
                stats["codes"][code] += 1
                if mask >> k & 1 and not e:
                    stats["eroded_away"] += 1
                if d and not mask >> k & 1:
                    stats["dilated_in"] += 1

            # Close the tiles of a finished tile row
            if r % 64 == 63 or last_row:
                first_row = r - r % 64
                for tile, low, high, tile_mask in spans:
                    if high > row_limit:
                        break
                    cloud = sum((dilated[row] & tile_mask).bit_count()
                                for row in range(first_row, r + 1))
                    pixels = (r + 1 - first_row) * (high - low)
                    drop = cloud * 256 > self.drop_threshold * pixels
                    tiles.append(drop << 2 | last_row << 3 | ((r >> 6) & 0xFF) << 8
                                 | tile << 16 | cloud << 21 | pixels << 34)
                    stats["tiles"] += 1
                    stats["dropped"] += drop
            if row_limit < width:
                break
        return cleaned, tiles, stats


# Block model

class StoweModel:
    def __init__(self, hidden_units=6):
        if not 1 <= hidden_units <= 16:
            raise ModelError("HIDDEN_UNITS must be 1 to 16")
        self.hidden_units = hidden_units
        self.map = register_map(hidden_units)
        self.banks = [[None] * COLUMNS, [None] * COLUMNS]
        self.unfiltered = []
        self.cleaned = []
        self.tiles = []
        self.responses = []
        self.stats = {"kept": 0, "classes": [0, 0, 0, 0], "network": 0,
                      "codes": [0, 0, 0, 0], "eroded_away": 0, "dilated_in": 0,
                      "tiles": 0, "dropped": 0, "discarded": 0, "ecc_flagged": 0}
        self.last_commit = None
        self.last_bist = None
        self._clear()

    def _clear(self):
        self.values = {address: register.reset for address, register in self.map.items()
                       if register.access == "RW"}
        self.ecc_corrected = 0
        self.ecc_double = 0
        self.frame_errors = 0
        self.coef_read = 0
        self.bist_status = 0
        self.strip = None
        self.line_open = False
        self.kept = 0
        self._classifier = None
        self._decoded = [{}, {}]

    # Public state

    @property
    def strip_open(self):
        return self.strip is not None

    @property
    def window(self):
        start = 8 * ((self.values[WIN_START] >> 3) & 0xFF)
        width = min(max(8 * ((self.values[WIN_WIDTH] >> 3) & 0x1FF), 8), COLUMNS - start)
        return start, width

    def line_fill(self):
        return len(self.strip.line) if self.strip and self.line_open else 0

    # Beats

    def beat(self, word, cycle=None):
        """Take one accepted beat and return the kept pixel index or None."""
        kind = (word >> 48) & 3
        if kind == KIND_PIXEL:
            return self._pixel(word)
        if kind == KIND_WRITE:
            self._write(word & 0xFFFF, (word >> 16) & 0xFFFFFFFF, cycle)
        elif kind == KIND_READ:
            self._read(word & 0xFFFF)
        return None

    def reset(self, cycle=None):
        """Enter and leave reset; cycle is the edge that enters it."""
        if self.strip is not None:
            self._emit_strip(ended=False)
        if self.last_commit is not None and cycle is not None:
            bank, column, commit_cycle = self.last_commit
            if cycle - commit_cycle < COMMIT_HAZARD_CYCLES:
                self.banks[bank][column] = "undefined"
        if self.last_bist is not None and cycle is not None:
            if cycle - self.last_bist < BIST_HAZARD_CYCLES:
                self.banks = [["undefined"] * COLUMNS, ["undefined"] * COLUMNS]
                self._decoded = [{}, {}]
        self.last_commit = self.last_bist = None
        for stream in (self.unfiltered, self.cleaned, self.tiles, self.responses):
            stream.append((ENTRY_RESET,))
        self._clear()

    # Pixels

    def _pixel(self, word):
        sol, eol = bool(word & SOL), bool(word & EOL)
        sos, eos = bool(word & SOS), bool(word & EOS)

        # Start a strip
        if sos or (sol and self.strip is None):
            if self.strip is not None:
                self._end_strip()
            start, width = self.window
            self.strip = Strip(start, width, self.values[CLOUD_CLASSES],
                               self.values[DROP_THRESHOLD])

        # Start a line or discard
        if sol:
            if self.line_open:
                self.strip.end_line()
            self.line_open = True
        elif not self.line_open or self.strip.line_full():
            self.frame_errors = min(self.frame_errors + 1, COUNTER_MAX)
            self.stats["discarded"] += 1
            return None

        # Classify the kept pixel
        column = self.strip.start + len(self.strip.line)
        bands = [(word >> (12 * b)) & 0xFFF for b in range(4)]
        pixel_class, flagged = self._classify(column, bands)
        index = self.kept
        self.kept += 1
        self.strip.line.append((pixel_class, index))
        self.unfiltered.append((ENTRY_OUTPUT, 1 | pixel_class << 1 | eol << 3 | flagged << 4
                                | column << 5, index))

        # End the line or strip
        if eos:
            self._end_strip()
        elif eol:
            self.strip.end_line()
            self.line_open = False
        return index

    def _coefficients(self, bank, column):
        cached = self._decoded[bank].get(column)
        if cached is None:
            stored = self.banks[bank][column]
            if not isinstance(stored, int):
                raise ModelError(f"pixel uses bank {'AB'[bank]} column {column}, "
                                 f"whose word is {stored or 'unwritten'}")
            data, status = decode(stored)
            cached = (unpack_coefficients(data), status)
            self._decoded[bank][column] = cached
        return cached

    def _classify(self, column, bands):
        (band0, band1), status_a = self._coefficients(0, column)
        (band2, band3), status_b = self._coefficients(1, column)
        for status in (status_a, status_b):
            if status == SINGLE:
                self.ecc_corrected = min(self.ecc_corrected + 1, COUNTER_MAX)
            elif status == DOUBLE:
                self.ecc_double = min(self.ecc_double + 1, COUNTER_MAX)
        cal = [calibrate(value, gain, offset)
               for value, (gain, offset) in zip(bands, (band0, band1, band2, band3))]
        if self._classifier is None:
            self._classifier = Classifier(self.values, self.hidden_units)
        pixel_class, through_network = self._classifier.classify(cal)
        flagged = DOUBLE in (status_a, status_b)
        self.stats["kept"] += 1
        self.stats["classes"][pixel_class] += 1
        self.stats["network"] += through_network
        self.stats["ecc_flagged"] += flagged
        return pixel_class, flagged

    def _end_strip(self):
        if self.line_open:
            self.strip.end_line()
            self.line_open = False
        self._emit_strip(ended=True)
        self.strip = None

    def _emit_strip(self, ended):
        cleaned, tiles, stats = self.strip.outputs(ended, self.line_open)
        self.cleaned.extend((ENTRY_OUTPUT,) + entry for entry in cleaned)
        self.tiles.extend((ENTRY_OUTPUT, record) for record in tiles)
        for key in ("eroded_away", "dilated_in", "tiles", "dropped"):
            self.stats[key] += stats[key]
        for code in range(4):
            self.stats["codes"][code] += stats["codes"][code]

    # Configuration

    def _write(self, address, data, cycle):
        register = self.map.get(address)
        if register is None or register.access == "R":
            return
        if register.access == "RW":
            self.values[address] = data & register.mask
        if address in CLASSIFIER_ADDRESSES:
            self._classifier = None
        if address == CONTROL:
            if data & 1 and self.strip is not None:
                self._end_strip()
            if data & 2:
                self.ecc_corrected = self.ecc_double = self.frame_errors = 0
        elif address == COEF_COMMIT:
            self._commit(data, cycle)
        elif address == COEF_READ_ADDR:
            stored = self.banks[(data >> 12) & 1][data & 0x7FF]
            self.coef_read = stored if isinstance(stored, int) else None
        elif address == BIST_CTRL and data & 1:
            self._bist(cycle)

    def _commit(self, data, cycle):
        bank, column = (data >> 12) & 1, data & 0x7FF
        staged = (self.values[COEF_STAGE_HIGH] << 32 | self.values[COEF_STAGE_LOW]) & DATA_MASK
        raw = self.values[COEF_RAW]
        if raw & 0x100:
            word = staged | (raw & 0xFF) << 56
            self.values[COEF_RAW] = raw & 0xFF
        else:
            word = encode(staged)
        self.banks[bank][column] = word
        self._decoded[bank].pop(column, None)
        self.last_commit = (bank, column, cycle)

    def _bist(self, cycle):
        if self.strip is not None:
            self.bist_status |= 3
            return
        for bank in self.banks:
            bank[:] = [0] * COLUMNS
        self._decoded = [{}, {}]
        self.bist_status = 2 | 4
        self.last_bist = cycle

    def register_value(self, address):
        register = self.map[address]
        if register.access == "RW":
            return self.values[address]
        if address == ID:
            return register.reset
        if address == STATUS:
            return int(self.strip is not None) | int(self.line_open) << 1
        if address == ECC_CORRECTED:
            return self.ecc_corrected
        if address == ECC_DOUBLE:
            return self.ecc_double
        if address == FRAME_ERRORS:
            return self.frame_errors
        if address in (COEF_READ_LOW, COEF_READ_HIGH):
            if self.coef_read is None:
                raise ModelError("read-back of an unwritten or undefined coefficient word")
            return self.coef_read & 0xFFFFFFFF if address == COEF_READ_LOW else self.coef_read >> 32
        if address == BIST_STATUS:
            return self.bist_status
        return 0

    def _read(self, address):
        if address in self.map:
            response = 1 | address << 16 | self.register_value(address) << 32
        else:
            response = 1 | 1 << 2 | address << 16
        self.responses.append((ENTRY_OUTPUT, response))

import math
import random

# CODE SIZES

CIRCULANT = 64
COLUMNS = 5
INFORMATION_COLUMNS = 4
COUPLING = 3
EDGES = COUPLING * COLUMNS
WINDOW = 6
LLR_BEATS = 40
CONFIG_BEATS = 3
PAGE_QUOTA = 8
CHAINS = 6
KNOWN_ZERO = 63
CODE_RATE = INFORMATION_COLUMNS / COLUMNS

# INPUT AND OUTPUT TYPES

TYPE_LLR = 0
TYPE_CONFIG = 1
TYPE_END = 2
TYPE_ERROR = 3

OUT_DECODED = 0
OUT_STATUS = 1

KIND_ROW = 0
KIND_ERROR = 1

# ERROR CODES

ERROR_TYPE = 1
ERROR_CHAIN = 2
ERROR_UNCONFIGURED = 3
ERROR_SHORT = 4
ERROR_LONG = 5
ERROR_CONFIG_LENGTH = 6
ERROR_CONFIG_OFFSET = 7
ERROR_NO_BLOCK = 8

# ISSUE SLOT ORDER
# Lists of (k, j) per pair, majority first. Slot 2m takes the majority
# list's entry m and slot 2m+1 the minority list's entry m.

EVEN_MAJORITY = [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2)]
EVEN_MINORITY = [(0, 3), (0, 4), (1, 2), (1, 3), (1, 4), (2, 3), (2, 4)]
ODD_MAJORITY = [(0, 2), (0, 3), (0, 4), (1, 3), (1, 4), (2, 2), (2, 3), (2, 4)]
ODD_MINORITY = [(0, 0), (0, 1), (1, 0), (1, 1), (1, 2), (2, 0), (2, 1)]


def interleave_slots(majority, minority):
    slots = []
    for m in range(len(majority)):
        slots.append(majority[m])
        if m < len(minority):
            slots.append(minority[m])
    return slots


SLOT_EDGES = [
    interleave_slots(EVEN_MAJORITY, EVEN_MINORITY),
    interleave_slots(ODD_MAJORITY, ODD_MINORITY),
]


# ARITHMETIC

def sat7(value):
    return min(max(value, -64), 63)


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def check_messages(record, offset):
    minimum1, minimum2, index, signs = record
    sign_all = bin(signs).count("1") & 1
    magnitude1 = max(minimum1 - offset, 0)
    magnitude2 = max(minimum2 - offset, 0)
    messages = []
    for e in range(EDGES):
        magnitude = magnitude2 if e == index else magnitude1
        if sign_all ^ ((signs >> e) & 1):
            magnitude = -magnitude
        messages.append(magnitude)
    return messages


class Configuration:
    def __init__(self, shifts, offset):
        self.shifts = [list(row) for row in shifts]
        self.offset = offset

    def copy(self):
        return Configuration(self.shifts, self.offset)


def random_configuration(rng, offset=None):
    shifts = [[rng.randrange(CIRCULANT) for j in range(COLUMNS)] for k in range(COUPLING)]
    if offset is None:
        offset = rng.randrange(3)
    return Configuration(shifts, offset)


# ENCODER
# Positions are lists of five columns, each a list of 64 bits.

def encode_chain(rng, configuration, count):
    positions = []
    for t in range(count):
        columns = [[rng.getrandbits(1) for i in range(CIRCULANT)] for j in range(INFORMATION_COLUMNS)]
        columns.append([0] * CIRCULANT)
        positions.append(columns)
        parity_shift = configuration.shifts[0][4]

        for i in range(CIRCULANT):
            total = 0
            for k in range(COUPLING):
                if t - k < 0:
                    continue
                for j in range(COLUMNS):
                    if k == 0 and j == 4:
                        continue
                    total ^= positions[t - k][j][(i + configuration.shifts[k][j]) % CIRCULANT]
            columns[4][(i + parity_shift) % CIRCULANT] = total
    return positions


def unsatisfied_checks(positions, configuration):
    count = 0
    for r in range(len(positions)):
        for i in range(CIRCULANT):
            total = 0
            for k in range(COUPLING):
                if r - k < 0:
                    continue
                for j in range(COLUMNS):
                    total ^= positions[r - k][j][(i + configuration.shifts[k][j]) % CIRCULANT]
            count += total
    return count


# CHANNEL
# BPSK over AWGN. The LLR 2y/sigma^2 is scaled by llr_scale and rounded
# to the 5-bit range. A scale of 1.5 keeps the mean channel LLR near 10
# at 3 dB, which uses the 5-bit range without saturating most values.

def channel_llrs(rng, positions, ebn0_db, llr_scale=1.5):
    variance = 1.0 / (2.0 * CODE_RATE * 10.0 ** (ebn0_db / 10.0))
    deviation = math.sqrt(variance)
    result = []
    for columns in positions:
        llr_columns = []
        for bits in columns:
            llr_column = []
            for bit in bits:
                received = (1.0 - 2.0 * bit) + deviation * gaussian(rng)
                llr = 2.0 * received / variance * llr_scale
                llr_column.append(min(max(int(math.floor(llr + 0.5)), -16), 15))
            llr_columns.append(llr_column)
        result.append(llr_columns)
    return result


def gaussian(rng):
    # Box-Muller from rng.random(), whose sequence is fixed for a seed
    u1 = 1.0 - rng.random()
    u2 = rng.random()
    return math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)


# INPUT BEATS
# A beat is (data, chain, type, last, idle), idle being the cycles the
# sender waits before offering it.

def llr_packet(chain, llr_columns, length=LLR_BEATS, idle=0, junk=None):
    beats = []
    for b in range(length):
        data = 0
        if b < LLR_BEATS:
            j = b // 8
            for n in range(8):
                data |= (llr_columns[j][8 * (b % 8) + n] & 31) << (5 * n)
        elif junk is not None:
            data = junk.getrandbits(40)
        beat_chain = chain
        beat_type = TYPE_LLR
        if junk is not None and b > 0:
            beat_chain = junk.randrange(8)
            beat_type = junk.randrange(4)
        beats.append((data, beat_chain, beat_type, int(b == length - 1), idle if b == 0 else 0))
    return beats


def config_packet(chain, configuration, length=CONFIG_BEATS, offset=None, idle=0, junk=None):
    if offset is None:
        offset = configuration.offset
    beats = []
    for b in range(length):
        data = 0
        if junk is not None:
            data = junk.getrandbits(8) << 32
            if b > 0:
                data |= junk.getrandbits(2) << 30
        if b < COUPLING:
            for j in range(COLUMNS):
                data |= configuration.shifts[b][j] << (6 * j)
        if b == 0:
            data |= offset << 30
        beats.append((data, chain, TYPE_CONFIG, int(b == length - 1), idle if b == 0 else 0))
    return beats


def plain_packet(chain, packet_type, length=1, idle=0, junk=None):
    beats = []
    for b in range(length):
        data = junk.getrandbits(40) if junk is not None else 0
        beats.append((data, chain, packet_type, int(b == length - 1), idle if b == 0 else 0))
    return beats


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[3]:
            packets.append(current)
            current = []
    if current:
        raise ValueError("input ends inside a packet")
    return packets


# OUTPUT BEATS
# An output beat is (data, chain, type, last).

def status_packet(chain, kind, value, index):
    return [
        ((kind << 14) | (value & 0xff), chain, OUT_STATUS, 0),
        (index & 0xffff, chain, OUT_STATUS, 1),
    ]


def decoded_packet(chain, position, bits):
    beats = [(position & 0xffff, chain, OUT_DECODED, 0)]
    for m in range(16):
        data = 0
        for n in range(16):
            b = 16 * m + n
            data |= bits[b // CIRCULANT][b % CIRCULANT] << n
        beats.append((data, chain, OUT_DECODED, int(m == 15)))
    return beats


# CHAIN STATE

class Chain:
    def __init__(self):
        self.configured = False
        self.shadow = None
        self.working = None
        self.active = False
        self.loaded = 0
        self.last = None
        self.sweep = 0
        self.row = 0
        self.posterior = {}
        self.records = [None] * WINDOW


# DECODER
# Runs each chain's layers as soon as their positions are loaded. The
# output of a chain does not depend on when its layers run, so the
# decoder needs no cycle timing. With 32 lanes every layer is two
# passes, each of which reads and writes all fifteen words.

class Decoder:
    def __init__(self, lanes=64):
        if lanes not in (32, 64):
            raise ValueError("lanes must be 32 or 64")
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.chains = [Chain() for c in range(CHAINS)]
        self.outputs = [[] for c in range(CHAINS)]
        self.errors = []

    def run(self, beats):
        for packet in split_packets(beats):
            self.packet(packet)
        return self.outputs, self.errors

    # PACKET CHECKS

    def packet(self, beats):
        data, chain, packet_type, last, idle = beats[0]
        length = len(beats)

        if chain >= CHAINS:
            self.error(chain, ERROR_CHAIN, 0)
            return
        if packet_type == TYPE_ERROR:
            self.error(chain, ERROR_TYPE, 0)
            return

        state = self.chains[chain]
        if packet_type == TYPE_LLR:
            if not state.configured:
                self.error(chain, ERROR_UNCONFIGURED, 0)
                return
            position = self.load_position(chain, beats)
            if length < LLR_BEATS:
                self.error(chain, ERROR_SHORT, position)
            elif length > LLR_BEATS:
                self.error(chain, ERROR_LONG, position)
            self.advance(chain)
        elif packet_type == TYPE_CONFIG:
            if length != CONFIG_BEATS:
                self.error(chain, ERROR_CONFIG_LENGTH, 0)
                return
            offset = (data >> 30) & 3
            if offset == 3:
                self.error(chain, ERROR_CONFIG_OFFSET, 0)
                return
            shifts = [[(beats[k][0] >> (6 * j)) & 63 for j in range(COLUMNS)] for k in range(COUPLING)]
            state.shadow = Configuration(shifts, offset)
            state.configured = True
        else:
            if not state.active or state.last is not None:
                self.error(chain, ERROR_NO_BLOCK, 0)
                return
            state.last = state.loaded - 1
            self.advance(chain)

    def error(self, chain, code, index):
        self.errors.extend(status_packet(chain, KIND_ERROR, code, index))

    # LOADING

    def load_position(self, chain, beats):
        state = self.chains[chain]
        if not state.active:
            state.active = True
            state.working = state.shadow.copy()
            state.loaded = 0
            state.last = None
            state.sweep = 0
            state.row = 0
            state.posterior = {}
            state.records = [None] * WINDOW

        columns = [[0] * CIRCULANT for j in range(COLUMNS)]
        for b in range(min(len(beats), LLR_BEATS)):
            j = b // 8
            for n in range(8):
                columns[j][8 * (b % 8) + n] = sign_extend(beats[b][0] >> (5 * n), 5)
        position = state.loaded
        state.posterior[position] = columns
        state.loaded += 1
        return position

    # LAYER ORDER

    def advance(self, chain):
        state = self.chains[chain]
        while state.active:
            if state.last is not None and state.sweep > state.last + 5:
                self.finish(chain)
                return
            high = state.sweep if state.last is None else min(state.sweep, state.last)
            if state.row > high:
                state.sweep += 1
                state.row = max(0, state.sweep - 5)
                continue
            if state.row >= state.loaded:
                return
            self.layer(chain, state.row, state.sweep - state.row + 1)
            state.row += 1

    def finish(self, chain):
        state = self.chains[chain]
        state.active = False
        state.last = None
        state.posterior = {}
        state.records = [None] * WINDOW

    def layer(self, chain, row, update):
        state = self.chains[chain]
        if update == 1:
            state.records[row % WINDOW] = [None] * CIRCULANT
        if self.lanes == 64:
            unsatisfied = self.layer_pass(state, row, update, range(CIRCULANT))
        else:
            unsatisfied = self.layer_pass(state, row, update, range(32))
            unsatisfied += self.layer_pass(state, row, update, range(32, CIRCULANT))
        if update < WINDOW:
            return

        state.records[row % WINDOW] = None
        self.outputs[chain].extend(status_packet(chain, KIND_ROW, unsatisfied, row))
        retiring = []
        if row - 2 >= 0:
            retiring.append(row - 2)
        if row == state.last:
            retiring.extend(p for p in (row - 1, row) if p >= 0)
        for position in retiring:
            bits = [[int(value < 0) for value in state.posterior[position][j]] for j in range(INFORMATION_COLUMNS)]
            self.outputs[chain].extend(decoded_packet(chain, position, bits))
            del state.posterior[position]

    # ONE PASS OF OFFSET MIN-SUM

    def layer_pass(self, state, row, update, checks):
        edges = SLOT_EDGES[row % 2]
        offset = state.working.offset
        first = update == 1
        final = update == WINDOW

        # Read words and shifts
        words = []
        shifts = []
        for k, j in edges:
            position = row - k
            shifts.append(state.working.shifts[k][j])
            if position < 0:
                words.append(None)
            else:
                words.append(list(state.posterior[position][j]))

        records = state.records[row % WINDOW]
        unsatisfied = 0
        zeros = [0] * EDGES

        for i in checks:
            # Variable to check
            old = zeros if first else check_messages(records[i], offset)
            v2c = []
            signs = 0
            parity = 0
            for e in range(EDGES):
                word = words[e]
                if word is None:
                    value_in = KNOWN_ZERO
                else:
                    value_in = word[(i + shifts[e]) % CIRCULANT]
                parity ^= int(value_in < 0)
                value = sat7(value_in - old[e])
                v2c.append(value)
                if value < 0:
                    signs |= 1 << e

            # Two minima, lowest slot wins a tie
            magnitudes = [min(abs(value), 7) for value in v2c]
            minimum1 = min(magnitudes)
            index = magnitudes.index(minimum1)
            minimum2 = min(magnitudes[e] for e in range(EDGES) if e != index)
            record = (minimum1, minimum2, index, signs)

            # Check to variable and posterior update
            new = check_messages(record, offset)
            for e in range(EDGES):
                word = words[e]
                if word is None:
                    continue
                word[(i + shifts[e]) % CIRCULANT] = sat7(v2c[e] + new[e])

            if final:
                unsatisfied += parity
            else:
                records[i] = record

        # Write back every word read
        for e, (k, j) in enumerate(edges):
            if words[e] is not None:
                state.posterior[row - k][j] = words[e]
        return unsatisfied


# VECTOR FILES

def input_word(beat):
    data, chain, packet_type, last, idle = beat
    if idle > 0xffff:
        raise ValueError("idle count too large")
    return (data & ((1 << 40) - 1)) | (chain << 40) | (packet_type << 43) | (last << 45) | (idle << 48)


def output_word(beat):
    data, chain, out_type, last = beat
    return data | (chain << 16) | (out_type << 19) | (last << 20)


def write_input(path, beats):
    with open(path, "w") as handle:
        for beat in beats:
            handle.write("%016x\n" % input_word(beat))
        handle.write("ffffffffffffffff\n")


def write_expect(path, beats):
    with open(path, "w") as handle:
        for beat in beats:
            handle.write("%08x\n" % output_word(beat))
        handle.write("ffffffff\n")


def read_input(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            word = int(line, 16)
            if word == (1 << 64) - 1:
                return beats
            if (word >> 46) & 3:
                raise ValueError("%s: reserved bits set in %s" % (path, line))
            beats.append((word & ((1 << 40) - 1), (word >> 40) & 7, (word >> 43) & 3, (word >> 45) & 1, word >> 48))
    raise ValueError("%s: no end marker" % path)


def read_expect(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            word = int(line, 16)
            if word == 0xffffffff:
                return beats
            beats.append((word & 0xffff, (word >> 16) & 7, (word >> 19) & 1, (word >> 20) & 1))
    raise ValueError("%s: no end marker" % path)


# BIT ERRORS

def decoded_bits(outputs, chain):
    result = {}
    beats = [beat for beat in outputs[chain]]
    b = 0
    while b < len(beats):
        data, beat_chain, out_type, last = beats[b]
        if out_type == OUT_STATUS:
            b += 2
            continue
        position = data
        bits = [[0] * CIRCULANT for j in range(INFORMATION_COLUMNS)]
        for m in range(16):
            word = beats[b + 1 + m][0]
            for n in range(16):
                bit = 16 * m + n
                bits[bit // CIRCULANT][bit % CIRCULANT] = (word >> n) & 1
        result[position] = bits
        b += 17
    return result


def bit_errors(outputs, chain, positions):
    decoded = decoded_bits(outputs, chain)
    errors = 0
    for p, columns in enumerate(positions):
        for j in range(INFORMATION_COLUMNS):
            errors += sum(a != b for a, b in zip(decoded[p][j], columns[j]))
    return errors


def channel_errors(llrs, positions):
    errors = 0
    for p, columns in enumerate(positions):
        for j in range(INFORMATION_COLUMNS):
            errors += sum(int(llr < 0) != bit for llr, bit in zip(llrs[p][j], columns[j]))
    return errors


def new_rng(seed):
    return random.Random(seed)

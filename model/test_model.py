import filecmp
import os

import pytest

import make_cases
import schedule
from twister_model import (
    CHAINS, COLUMNS, EDGES, INFORMATION_COLUMNS, OUT_DECODED, OUT_STATUS, SLOT_EDGES, TYPE_CONFIG,
    TYPE_END, TYPE_ERROR, Configuration, Decoder, bit_errors, channel_errors, channel_llrs,
    config_packet, encode_chain, llr_packet, new_rng, plain_packet, random_configuration,
    read_expect, read_input, unsatisfied_checks, write_expect, write_input,
)

CASES = make_cases.CASES
CASE_NAMES = [name for name, build in make_cases.RUNS]


def stream(configuration, llrs, chain=0):
    beats = config_packet(chain, configuration)
    for columns in llrs:
        beats += llr_packet(chain, columns)
    return beats + plain_packet(chain, TYPE_END)


def packets(beats):
    result = []
    b = 0
    while b < len(beats):
        data, chain, out_type, last = beats[b]
        length = 17 if out_type == OUT_DECODED else 2
        result.append(beats[b:b + length])
        b += length
    return result


# INDEPENDENT REFERENCE
# A second decoder written per variable, with its edges in (k, j) order
# instead of the issue slot order. Outputs must not depend on that order.

def sat7(value):
    return min(max(value, -64), 63)


def reference_decode(configuration, llrs):
    last = len(llrs) - 1
    posterior = {}
    for p, columns in enumerate(llrs):
        for j in range(COLUMNS):
            for i in range(64):
                posterior[(p, j, i)] = columns[j][i]
    edges = [(k, j) for k in range(3) for j in range(COLUMNS)]
    records = {}
    events = []

    def message(record, e):
        minimum1, minimum2, index, signs = record
        magnitude = max((minimum2 if e == index else minimum1) - configuration.offset, 0)
        sign = (bin(signs).count("1") + (signs >> e)) & 1
        return -magnitude if sign else magnitude

    for t in range(last + 6):
        for r in range(max(0, t - 5), min(t, last) + 1):
            update = t - r + 1
            unsatisfied = 0
            for i in range(64):
                variables = [(r - k, j, (i + configuration.shifts[k][j]) % 64) for k, j in edges]
                values_in = [posterior[v] if v[0] >= 0 else 63 for v in variables]
                olds = [0 if update == 1 else message(records[(r, i)], e) for e in range(EDGES)]
                v2c = [sat7(values_in[e] - olds[e]) for e in range(EDGES)]
                magnitudes = [min(abs(v), 7) for v in v2c]
                order = sorted(range(EDGES), key=lambda e: magnitudes[e])
                signs = sum(1 << e for e in range(EDGES) if v2c[e] < 0)
                record = (magnitudes[order[0]], magnitudes[order[1]], order[0], signs)
                for e, variable in enumerate(variables):
                    if variable[0] >= 0:
                        posterior[variable] = sat7(v2c[e] + message(record, e))
                records[(r, i)] = record
                unsatisfied += sum(int(v < 0) for v in values_in) & 1
            if update == 6:
                events.append(("row", r, unsatisfied))
                done = [r - 2] if r >= 2 else []
                if r == last:
                    done += [p for p in (r - 1, r) if p >= 0]
                for p in done:
                    events.append(("position", p, [[int(posterior[(p, j, i)] < 0) for i in range(64)]
                                                   for j in range(INFORMATION_COLUMNS)]))
    return events


# CODE AND ENCODER

def test_slot_lists_cover_every_edge_in_the_right_pair():
    for parity in (0, 1):
        slots = SLOT_EDGES[parity]
        assert sorted(slots) == [(k, j) for k in range(3) for j in range(COLUMNS)]
        for e, (k, j) in enumerate(slots):
            position_class = (parity - k) % 2
            page = 32 * position_class
            bank, address = schedule.page_word(page, j)
            assert bank // 2 == (parity + e) % 2


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_encoder_satisfies_every_check(seed):
    rng = new_rng(seed)
    configuration = random_configuration(rng)
    positions = encode_chain(rng, configuration, 10)
    assert unsatisfied_checks(positions, configuration) == 0


def test_decoder_corrects_noisy_blocks():
    # Random shifts leave a few short cycles in the graph, so a small
    # error floor remains. Position T-2 onwards is weakly protected.
    before = 0
    after = 0
    for seed in range(11, 17):
        rng = new_rng(seed)
        configuration = random_configuration(rng, offset=1)
        positions = encode_chain(rng, configuration, 16)
        llrs = channel_llrs(rng, positions, 4.0)
        outputs, errors = Decoder().run(stream(configuration, llrs))
        assert errors == []
        before += channel_errors(llrs, positions[:13])
        after += bit_errors(outputs, 0, positions[:13])
    assert before > 300
    assert after * 20 < before


@pytest.mark.parametrize("offset", [0, 1, 2])
def test_model_matches_the_independent_reference(offset):
    rng = new_rng(20 + offset)
    configuration = random_configuration(rng, offset=offset)
    positions = encode_chain(rng, configuration, 8)
    llrs = channel_llrs(rng, positions, 2.5)
    outputs, errors = Decoder().run(stream(configuration, llrs))
    expected = reference_decode(configuration, llrs)
    seen = []
    for packet in packets(outputs[0]):
        if packet[0][2] == OUT_STATUS:
            seen.append(("row", packet[1][0], packet[0][0] & 0xff))
        else:
            bits = [[0] * 64 for j in range(INFORMATION_COLUMNS)]
            for m in range(16):
                for n in range(16):
                    b = 16 * m + n
                    bits[b // 64][b % 64] = (packet[1 + m][0] >> n) & 1
            seen.append(("position", packet[0][0], bits))
    assert seen == expected
    assert any(entry[2] > 0 for entry in seen if entry[0] == "row")


# LANES

@pytest.mark.parametrize("name", ["malformed", "short", "restart"])
def test_32_and_64_lanes_agree(name):
    beats = dict(make_cases.RUNS)[name]()
    assert Decoder(32).run(beats) == Decoder(64).run(beats)


# INPUT CHECKS

def error_codes(beats):
    outputs, errors = Decoder().run(beats)
    return [(errors[b][1], errors[b][0] & 0xff, errors[b + 1][0]) for b in range(0, len(errors), 2)]


def test_error_checks_come_in_order():
    rng = new_rng(30)
    configuration = random_configuration(rng)
    zero = [[0] * 64 for j in range(COLUMNS)]
    beats = config_packet(7, configuration, length=1, offset=3)
    beats += plain_packet(6, TYPE_ERROR)
    beats += llr_packet(2, zero, length=5)
    beats += config_packet(2, configuration, length=2, offset=3)
    beats += plain_packet(1, TYPE_END)
    beats += config_packet(1, configuration)
    beats += llr_packet(1, zero, length=3)
    beats += llr_packet(1, zero, length=41)
    beats += plain_packet(1, TYPE_END) + plain_packet(1, TYPE_END)
    assert error_codes(beats) == [(7, 2, 0), (6, 2, 0), (2, 3, 0), (2, 6, 0), (1, 8, 0),
                                  (1, 4, 0), (1, 5, 1), (1, 8, 0)]


def test_later_block_takes_the_new_configuration():
    rng = new_rng(31)
    first = random_configuration(rng, offset=0)
    second = random_configuration(rng, offset=2)
    first_llrs = channel_llrs(rng, encode_chain(rng, first, 4), 3.0)
    second_llrs = channel_llrs(rng, encode_chain(rng, second, 5), 3.0)
    together = stream(first, first_llrs, chain=2)
    together += config_packet(2, second) + config_packet(2, first, offset=3)
    for columns in second_llrs:
        together += llr_packet(2, columns)
    together += plain_packet(2, TYPE_END)
    outputs, errors = Decoder().run(together)
    alone_first = Decoder().run(stream(first, first_llrs, chain=2))[0][2]
    alone_second = Decoder().run(stream(second, second_llrs, chain=2))[0][2]
    assert outputs[2] == alone_first + alone_second


# FAULTS THE DIRECTED CASES MUST SEE
# Each faulty decoder below does what a design would do with one hazard left
# open. The case must give other outputs than the model, or it could not fail.

class BlockDecoder(Decoder):
    def reset(self):
        super().reset()
        self.configurations = [[] for c in range(CHAINS)]
        self.lengths = [[] for c in range(CHAINS)]

    def load_position(self, chain, beats):
        if not self.chains[chain].active:
            self.configurations[chain].append(self.chains[chain].shadow.copy())
            self.lengths[chain].append(0)
        self.lengths[chain][-1] += 1
        return super().load_position(chain, beats)

    def blocks(self, chain):
        result = []
        start = 0
        for length in self.lengths[chain]:
            result.append(self.outputs[chain][start:start + 19 * length])
            start += 19 * length
        return result


class NextConfigurationInFlush(BlockDecoder):
    # A block's last layer runs with the configuration of the block after it,
    # as when the configuration is copied before the flush has ended.
    def __init__(self, following):
        self.following = following
        super().__init__()

    def layer(self, chain, row, update):
        state = self.chains[chain]
        block = len(self.lengths[chain]) - 1
        if update == 6 and row == state.last and block + 1 < len(self.following[chain]):
            own = state.working
            state.working = self.following[chain][block + 1]
            super().layer(chain, row, update)
            state.working = own
        else:
            super().layer(chain, row, update)


class StaleRepeatedRow(BlockDecoder):
    # A layer that updates the same row as the chain's layer before it reads
    # the records as they were before that layer wrote them. The store keeps
    # its contents across blocks, and a slot never written reads as zeros.
    def reset(self):
        super().reset()
        self.memory = {}
        self.before = {}
        self.previous_row = [None] * CHAINS

    def layer(self, chain, row, update):
        state = self.chains[chain]
        slot = (chain, row % 6)
        unwritten = [(0, 0, 0, 0)] * 64
        if update > 1 and self.previous_row[chain] == row:
            state.records[row % 6] = list(self.before.get(slot, unwritten))
        if update < 6:
            self.before[slot] = self.memory.get(slot, unwritten)
        super().layer(chain, row, update)
        if update < 6:
            self.memory[slot] = list(state.records[row % 6])
        self.previous_row[chain] = row


def changed_blocks(faulty, correct, chain):
    return [n for n, (seen, expected) in enumerate(zip(faulty.blocks(chain), correct.blocks(chain)))
            if seen != expected]


@pytest.mark.parametrize("name", ["handover", "handover_busy"])
def test_handover_cases_see_a_configuration_copied_in_the_flush(name):
    beats = dict(make_cases.RUNS)[name]()
    correct = BlockDecoder()
    correct.run(beats)
    faulty = NextConfigurationInFlush(correct.configurations)
    faulty.run(beats)
    assert correct.lengths[0] == list(make_cases.HANDOVER_COUNTS)
    assert changed_blocks(faulty, correct, 0) == list(range(len(make_cases.HANDOVER_COUNTS) - 1))


@pytest.mark.parametrize("name", ["staging_one", "staging_two", "staging_three"])
def test_staging_cases_see_a_stale_repeated_row(name):
    beats = dict(make_cases.RUNS)[name]()
    correct = BlockDecoder()
    correct.run(beats)
    faulty = StaleRepeatedRow()
    faulty.run(beats)
    # The first block after reset reads slots never written, whose contents
    # are unknown, so only the later blocks must show the fault.
    for chain in range(CHAINS):
        if correct.lengths[chain]:
            assert correct.lengths[chain] == list(make_cases.STAGING_COUNTS)
            assert set(range(1, len(make_cases.STAGING_COUNTS))) <= set(changed_blocks(faulty, correct, chain))


def test_malformed_case_holds_every_error_code():
    errors = read_expect(os.path.join(CASES, "malformed", "expect_errors.hex"))
    codes = {(errors[b][0] & 0xff) for b in range(0, len(errors), 2)}
    assert codes == set(range(1, 9))
    indexed = [errors[b + 1][0] for b in range(0, len(errors), 2) if errors[b][0] & 0xff in (4, 5)]
    assert any(index > 0 for index in indexed)


# VECTOR FILES

def test_vector_words(tmp_path):
    path = str(tmp_path / "input.hex")
    write_input(path, [(0x12_3456_789a, 5, TYPE_CONFIG, 1, 7)])
    assert open(path).read().split() == ["00072d123456789a", "ffffffffffffffff"]
    assert read_input(path) == [(0x12_3456_789a, 5, TYPE_CONFIG, 1, 7)]
    path = str(tmp_path / "expect.hex")
    write_expect(path, [(0xbeef, 6, OUT_STATUS, 1)])
    assert open(path).read().split() == ["001ebeef", "ffffffff"]
    assert read_expect(path) == [(0xbeef, 6, OUT_STATUS, 1)]


def compare_trees(left, right):
    comparison = filecmp.dircmp(left, right)
    differences = comparison.left_only + comparison.right_only + comparison.diff_files
    for name in comparison.common_dirs:
        differences += [os.path.join(name, item) for item in compare_trees(
            os.path.join(left, name), os.path.join(right, name))]
    return differences


def test_cases_are_repeatable_and_committed(tmp_path):
    make_cases.make(str(tmp_path / "first"))
    make_cases.make(str(tmp_path / "second"))
    assert compare_trees(str(tmp_path / "first"), str(tmp_path / "second")) == []
    committed = [name for name in compare_trees(str(tmp_path / "first"), CASES) if name != "README.rst"]
    assert committed == []


# SCHEDULE

def chain_order(outputs):
    order = []
    for packet in packets(outputs):
        if packet[0][2] == OUT_STATUS:
            order.append(("status", packet[0][1], packet[1][0]))
        else:
            order.append(("position", packet[0][1], packet[0][0]))
    return order


@pytest.mark.parametrize("reads_first", [False, True])
@pytest.mark.parametrize("name", CASE_NAMES + ["reset"])
def test_schedule_keeps_its_invariants(name, reads_first):
    suffixes = ["_a", "_b"] if name == "reset" else [""]
    for suffix in suffixes:
        beats = read_input(os.path.join(CASES, name, "input%s.hex" % suffix))
        engine = schedule.Engine(beats, reads_first=reads_first).run()
        outputs, errors = Decoder().run(beats)
        for c in range(CHAINS):
            assert engine.chain_order[c] == chain_order(outputs[c])


def test_schedule_catches_a_short_guard(monkeypatch):
    monkeypatch.setattr(schedule, "GUARD", 20)
    beats = read_input(os.path.join(CASES, "single", "input.hex"))
    with pytest.raises(schedule.ScheduleError, match="in flight|not written"):
        schedule.Engine(beats).run()


def test_schedule_catches_a_lost_page(monkeypatch):
    original = schedule.Engine.free_page

    def keep_page_zero(engine, chain, position, page):
        if page != 0:
            original(engine, chain, position, page)

    monkeypatch.setattr(schedule.Engine, "free_page", keep_page_zero)
    beats = read_input(os.path.join(CASES, "single", "input.hex"))
    with pytest.raises(schedule.ScheduleError, match="no progress"):
        schedule.Engine(beats).run()


def test_schedule_catches_a_page_held_twice(monkeypatch):
    def return_without_release(engine, chain, position, page):
        engine.free_pages.add(page)
        engine.chains[chain].held -= 1

    monkeypatch.setattr(schedule.Engine, "free_page", return_without_release)
    beats = read_input(os.path.join(CASES, "single", "input.hex"))
    with pytest.raises(schedule.ScheduleError, match="allocated twice"):
        schedule.Engine(beats).run()

import os
import shutil
import sys

from twister_model import (
    CHAINS, TYPE_CONFIG, TYPE_END, TYPE_ERROR, TYPE_LLR,
    Decoder, channel_llrs, config_packet, encode_chain, llr_packet, new_rng, plain_packet,
    random_configuration, write_expect, write_input,
)

CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))


# TRAFFIC

class Block:
    def __init__(self, rng, chain, count, ebn0, offset=None, configuration=None):
        self.chain = chain
        self.configuration = configuration or random_configuration(rng, offset)
        self.positions = encode_chain(rng, self.configuration, count)
        self.llrs = channel_llrs(rng, self.positions, ebn0)

    def config(self, **options):
        return config_packet(self.chain, self.configuration, **options)

    def position(self, p, **options):
        return llr_packet(self.chain, self.llrs[p], **options)

    def end(self, **options):
        return plain_packet(self.chain, TYPE_END, **options)


def round_robin(blocks, first, last, idle_rng=None):
    beats = []
    for p in range(first, last):
        for block in blocks:
            if p < len(block.llrs):
                idle = idle_rng.randrange(4) if idle_rng is not None else 0
                beats += block.position(p, idle=idle)
    return beats


# CASES

def workload():
    rng = new_rng(1001)
    levels = [3.0, 3.5, 4.0, 4.5, 3.25, 3.75]
    blocks = [Block(rng, c, 32, levels[c], offset=c % 3) for c in range(CHAINS)]
    beats = []
    for block in blocks:
        beats += block.config()
    beats += round_robin(blocks, 0, 32)
    for block in blocks:
        beats += block.end()
    return beats


def single():
    rng = new_rng(1002)
    block = Block(rng, 3, 20, 3.5, offset=1)
    return block.config() + round_robin([block], 0, 20) + block.end()


def offsets():
    rng = new_rng(1003)
    blocks = [Block(rng, chain, 12, 3.25, offset=offset) for chain, offset in ((1, 0), (4, 1), (5, 2))]
    beats = []
    for block in blocks:
        beats += block.config()
    beats += round_robin(blocks, 0, 12, idle_rng=rng)
    for block in blocks:
        beats += block.end()
    return beats


def malformed():
    rng = new_rng(1004)
    junk = new_rng(2004)
    good = Block(rng, 0, 6, 3.5, offset=1)
    broken = Block(rng, 1, 6, 3.5, offset=2)
    kept = Block(rng, 3, 4, 3.5, offset=0)
    stranger = Block(rng, 2, 2, 3.5)
    unused = Block(rng, 4, 1, 3.5)
    other = random_configuration(rng, 1)

    beats = good.config(junk=junk) + broken.config() + kept.config(junk=junk)
    beats += good.position(0) + broken.position(0, junk=junk)

    # Chains 6 and 7 and the unknown type
    beats += llr_packet(6, good.llrs[0])
    beats += good.position(1)
    beats += config_packet(7, other)
    beats += plain_packet(7, TYPE_ERROR, length=2, junk=junk)
    beats += plain_packet(6, TYPE_END, junk=junk)
    beats += plain_packet(2, TYPE_ERROR, length=5, junk=junk)
    beats += broken.position(1, idle=3)

    # LLR data for an unconfigured chain, which leaves it unconfigured
    beats += stranger.position(0)
    beats += stranger.position(1, length=10)
    beats += stranger.end()
    beats += good.position(2)

    # Short and long packets in an active chain
    beats += broken.position(2, length=21)
    beats += good.position(3, junk=junk)
    beats += broken.position(3)
    beats += broken.position(4, length=47, junk=junk)
    beats += broken.position(5, length=1)
    beats += broken.end(length=3, junk=junk)

    # Bad configurations leave the shadow alone
    beats += kept.config(length=2) + config_packet(3, other, length=4)
    beats += config_packet(4, other, length=1, offset=3)
    beats += config_packet(3, other, offset=3, junk=junk)
    beats += unused.position(0)
    beats += kept.position(0, length=8) + kept.position(1) + good.position(4)
    beats += kept.position(2, idle=2) + kept.position(3)

    # End of chain without a block
    beats += plain_packet(5, TYPE_END, length=2)
    beats += kept.end()
    beats += kept.end(junk=junk)
    beats += good.position(5) + good.end()

    # The chain whose LLR packets were dropped starts its first block at position 0
    beats += stranger.config() + stranger.position(0) + stranger.position(1) + stranger.end()
    return beats


def restart():
    rng = new_rng(1005)
    first = [Block(rng, c, 10 + c, 3.5, offset=c % 3) for c in range(CHAINS)]
    second = [Block(rng, c, 4 + (2 * c) % 5, 3.5, offset=(c + 1) % 3) for c in range(CHAINS)]

    # Every chain loads ahead to its page quota. As each first block ends, its new configuration
    # arrives in the flush and its second block joins the rotation while the longer ones still load.
    steps = []
    for one, two in zip(first, second):
        chain_steps = [one.position(p) for p in range(len(one.llrs))]
        chain_steps.append(one.end() + two.config() + two.position(0))
        chain_steps += [two.position(p) for p in range(1, len(two.llrs))]
        chain_steps.append(two.end())
        steps.append(chain_steps)

    beats = []
    for block in first:
        beats += block.config()
    for p in range(max(len(chain_steps) for chain_steps in steps)):
        for chain_steps in steps:
            if p < len(chain_steps):
                beats += chain_steps[p]
    return beats


def backpressure():
    rng = new_rng(1006)
    blocks = [Block(rng, chain, 12, 3.5) for chain in (0, 2, 4)]
    beats = []
    for block in blocks:
        beats += block.config()
    beats += round_robin(blocks, 0, 12, idle_rng=rng)
    for block in blocks:
        beats += block.end()
    return beats


def reset():
    rng = new_rng(1007)
    before = [Block(rng, chain, 10, 3.5) for chain in (0, 1, 3)]
    beats_a = []
    for block in before:
        beats_a += block.config()
    beats_a += round_robin(before, 0, 10)
    for block in before:
        beats_a += block.end()

    # After reset every chain is unconfigured again, chain 0 included
    after = [Block(rng, chain, 6, 3.5) for chain in (1, 2)]
    beats_b = after[0].config() + before[0].position(0) + after[1].config()
    beats_b += round_robin(after, 0, 6)
    for block in after:
        beats_b += block.end()
    return beats_a, beats_b


def parity():
    rng = new_rng(1008)
    long_block = Block(rng, 2, 24, 3.5, offset=1)
    late = Block(rng, 4, 8, 3.5, offset=2)
    beats = long_block.config() + late.config()
    beats += round_robin([long_block], 0, 12)
    for p in range(8):
        beats += long_block.position(12 + p) + late.position(p)
    beats += round_robin([long_block], 20, 24)
    return beats + late.end() + long_block.end()


def quota():
    rng = new_rng(1009)
    ahead = Block(rng, 5, 16, 3.5)
    others = [Block(rng, chain, 8, 3.5) for chain in (0, 3)]
    beats = ahead.config()
    for block in others:
        beats += block.config()
    beats += round_robin(others, 0, 1)
    beats += round_robin([ahead], 0, 12)
    beats += round_robin(others, 1, 4)
    for p in range(4, 8):
        beats += round_robin(others, p, p + 1) + ahead.position(8 + p)
    for block in others + [ahead]:
        beats += block.end()
    return beats


def short():
    rng = new_rng(1010)
    beats = []
    blocks = [Block(rng, 0, count, 3.5) for count in (1, 1, 1, 1, 1, 1, 3, 3, 2, 6)]
    singles = [Block(rng, chain, count, 3.5) for chain, count in ((1, 1), (2, 2), (5, 3))]
    for block in singles:
        beats += block.config() + round_robin([block], 0, len(block.llrs)) + block.end()
    for block in blocks:
        beats += block.config() + round_robin([block], 0, len(block.llrs)) + block.end()
    return beats


def block_steps(blocks, early=()):
    # One chain's blocks back to back. A block's configuration comes between
    # the end of the block before it and its own first position, or halfway
    # through the block before it when the block's number is in early.
    steps = []
    for n, block in enumerate(blocks):
        following = blocks[n + 1] if n + 1 < len(blocks) else None
        for p in range(len(block.llrs)):
            step = block.position(p)
            if p == 0 and n == 0:
                step = block.config() + step
            if p == len(block.llrs) // 2 and following is not None and n + 1 in early:
                step += following.config()
            if p > 0 or n == 0:
                steps.append(step)
            else:
                steps[-1] += step
        steps.append(block.end())
        if following is not None and n + 1 not in early:
            steps[-1] += following.config()
    return steps


def interleave(chain_steps):
    beats = []
    for s in range(max(len(steps) for steps in chain_steps)):
        for steps in chain_steps:
            if s < len(steps):
                beats += steps[s]
    return beats


def handover_blocks(rng, chain, counts):
    blocks = []
    for n, count in enumerate(counts):
        block = Block(rng, chain, count, 3.5, offset=n % 3)
        if blocks and block.configuration.shifts == blocks[-1].configuration.shifts:
            raise ValueError("two blocks in a row share their shifts")
        blocks.append(block)
    return blocks


HANDOVER_COUNTS = (10, 9, 1, 2, 3, 10)


def handover():
    rng = new_rng(1011)
    blocks = handover_blocks(rng, 0, HANDOVER_COUNTS)
    return interleave([block_steps(blocks, early={1})])


def handover_busy():
    rng = new_rng(1012)
    handed = handover_blocks(rng, 0, HANDOVER_COUNTS)
    second = handover_blocks(rng, 3, (9, 10))
    long_blocks = [[Block(rng, chain, 30, 3.5)] for chain in (1, 5)]
    chain_steps = [block_steps(handed, early={1}), block_steps(second)]
    chain_steps += [block_steps(blocks) for blocks in long_blocks]
    return interleave(chain_steps)


# Every chain starts, ends and starts again at the same time as the others,
# so the first two updates of row 0 and the last two of row T meet one, two or
# three chains in the rotation. T = 0 runs all six updates of row 0 in a row.
STAGING_COUNTS = (8, 1, 3)


def staging(seed, chains):
    rng = new_rng(seed)
    beats = []
    for count in STAGING_COUNTS:
        blocks = [Block(rng, chain, count, 3.0) for chain in chains]
        for block in blocks:
            beats += block.config()
        beats += round_robin(blocks, 0, count)
        for block in blocks:
            beats += block.end()
    return beats


def staging_one():
    return staging(1013, (4,))


def staging_two():
    return staging(1014, (1, 4))


def staging_three():
    return staging(1015, (0, 2, 5))


# LONG RUNS
# The wrap run takes one chain past 65,536 positions, where the position and
# row indices wrap, and then starts a short block on the same chain. Its
# vectors are far too large to commit, so make() writes only its definition
# into tests/cases and --long writes the vectors into a build folder.

WRAP_BLOCKS = (
    # chain, positions, offset, seed
    (2, 65600, 1, 1016),
    (2, 4, 2, 1017),
)


def wrap():
    beats = []
    for chain, count, offset, seed in WRAP_BLOCKS:
        block = Block(new_rng(seed), chain, count, 3.5, offset=offset)
        beats += block.config() + round_robin([block], 0, count) + block.end()
    return beats


def write_definition(folder, blocks):
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("Written by python3 model/make_cases.py, which writes the vectors with --long FOLDER.\n")
        handle.write("Blocks in the order they are sent, at an Eb/N0 of 3.5 dB:\n")
        handle.write("chain  positions  offset  seed\n")
        for chain, count, offset, seed in blocks:
            handle.write("%-6d %-10d %-7d %d\n" % (chain, count, offset, seed))


LONG_RUNS = [
    ("wrap", wrap, WRAP_BLOCKS),
]


# FILES

def expectations(beats, lanes=64):
    decoder = Decoder(lanes)
    return decoder.run(beats)


def write_phase(folder, beats, suffix=""):
    outputs, errors = expectations(beats)
    write_input(os.path.join(folder, "input%s.hex" % suffix), beats)
    for c in range(CHAINS):
        write_expect(os.path.join(folder, "expect_c%d%s.hex" % (c, suffix)), outputs[c])
    write_expect(os.path.join(folder, "expect_errors%s.hex" % suffix), errors)
    return len(beats), sum(len(chain) for chain in outputs), len(errors)


RUNS = [
    ("workload", workload),
    ("single", single),
    ("offsets", offsets),
    ("malformed", malformed),
    ("restart", restart),
    ("backpressure", backpressure),
    ("parity", parity),
    ("quota", quota),
    ("short", short),
    ("handover", handover),
    ("handover_busy", handover_busy),
    ("staging_one", staging_one),
    ("staging_two", staging_two),
    ("staging_three", staging_three),
]


def make(root=CASES):
    summary = []
    for name, build in RUNS:
        folder = os.path.join(root, name)
        os.makedirs(folder, exist_ok=True)
        summary.append((name, write_phase(folder, build())))

    folder = os.path.join(root, "reset")
    os.makedirs(folder, exist_ok=True)
    beats_a, beats_b = reset()
    summary.append(("reset a", write_phase(folder, beats_a, "_a")))
    summary.append(("reset b", write_phase(folder, beats_b, "_b")))

    for name, build, blocks in LONG_RUNS:
        folder = os.path.join(root, name)
        os.makedirs(folder, exist_ok=True)
        write_definition(folder, blocks)
    return summary


# The files go to a scratch folder first, so an interrupted run leaves no
# partial set behind.
def make_long(root):
    summary = []
    for name, build, blocks in LONG_RUNS:
        folder = os.path.join(root, name)
        scratch = folder + ".partial"
        shutil.rmtree(scratch, ignore_errors=True)
        os.makedirs(scratch)
        summary.append((name, write_phase(scratch, build())))
        write_definition(scratch, blocks)
        shutil.rmtree(folder, ignore_errors=True)
        os.rename(scratch, folder)
    return summary


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--long"]:
        if len(arguments) != 2:
            sys.exit("usage: make_cases.py [FOLDER] | --long FOLDER")
        summary = make_long(arguments[1])
    else:
        summary = make(arguments[0] if arguments else CASES)
    for name, (inputs, outputs, errors) in summary:
        print("%-14s %7d input beats %7d chain beats %4d error beats" % (name, inputs, outputs, errors))


if __name__ == "__main__":
    main()

import argparse
import os

from twister_model import (
    CHAINS, CIRCULANT, COLUMNS, CONFIG_BEATS, INFORMATION_COLUMNS, LLR_BEATS, PAGE_QUOTA,
    SLOT_EDGES, TYPE_CONFIG, TYPE_END, TYPE_ERROR, TYPE_LLR, WINDOW,
    config_packet, llr_packet, new_rng, plain_packet, random_configuration, read_input,
)

# PIPELINE TIMING

LAYER_SLOTS = 15
WRITE_BACK = 25
GUARD = 40
NOMINAL_CYCLES = 90

# Timing of our own choosing where the interfaces leave it open. Each is
# a cycle count relative to the start cycle s of a layer or to a request.
SELECT_AT = 1            # first selection attempt for the next layer, s + 1
IDLE_SETUP = 2           # selection to first issue when the engine is idle
RECORD_WRITE = 20        # first record write, the minimum is final at E19
STAGE_REQUEST = 1        # selection to the first staging read
STAGE_RELEASE = 4        # staged records move into the lanes at E3
STAGE_LATENCY = 2        # last staging read to stage_done
WORD_BUFFERS = 2
EGRESS_SLOTS = 8
EGRESS_LATENCY = 2       # egress read accepted to word returned
PAGE_BUFFERS = 2
DESCRIPTOR_DELAY = 1     # last write-back edge to descriptor at the egress
STALL_LIMIT = 5000       # cycles without an issue, input beat or output beat

# CHECK STORE WORDS
# At 64 lanes a layer's records fill seven west words and six east words.
# At 32 lanes each pass keeps its records in one macro, seven words.

def record_words(lanes, pass_index):
    if lanes == 64:
        return 7, 6
    return (7, 0) if pass_index == 0 else (0, 7)


# PAGE MAPPING

def page_word(page, j):
    index = page & 31
    if page >> 5 == 0:
        if j <= 2:
            pair, word = 0, 3 * index + j
        else:
            pair, word = 1, 2 * index + (j - 3)
    else:
        if j <= 1:
            pair, word = 0, 78 + 2 * index + j
        else:
            pair, word = 1, 52 + 3 * index + (j - 2)
    return 2 * pair + (word & 1), word >> 1


def all_pages():
    return [e for e in range(26)] + [32 + o for o in range(25)]


class ScheduleError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ScheduleError(message)


# CHAIN STATE

class Chain:
    def __init__(self, number):
        self.number = number
        self.configured = False
        self.state = "idle"
        self.started = 0
        self.loaded = 0
        self.last = None
        self.sweep = 0
        self.row = 0
        self.pass_index = 0
        self.last_start = None
        self.pages = {}
        self.held = 0
        self.layers_done = False

    def start_block(self):
        self.state = "loading"
        self.started = 0
        self.loaded = 0
        self.last = None
        self.sweep = 0
        self.row = 0
        self.pass_index = 0
        self.layers_done = False


# ENGINE

class Engine:
    def __init__(self, beats, lanes=64, stage_buffers=1, reads_first=False, record_write=RECORD_WRITE,
                 out_ready=None, cycle_limit=200000):
        require(lanes in (32, 64), "lanes must be 32 or 64")
        self.beats = beats
        self.lanes = lanes
        self.passes = 1 if lanes == 64 else 2
        self.stage_buffers = stage_buffers
        self.out_ready = out_ready if out_ready is not None else (lambda cycle: True)
        self.cycle_limit = cycle_limit

        self.chains = [Chain(c) for c in range(CHAINS)]
        self.free_pages = set(all_pages())
        self.page_owner = {}
        self.word_owner = {}
        self.pending_write = {}
        self.write_backs = {}

        # Ingress
        self.beat_index = 0
        self.wait = beats[0][4] if beats else 0
        self.packet_first = None
        self.packet_beats = 0
        self.packet_position = None
        self.padding = []
        self.word_queue = []

        # Issue
        self.current = None
        self.pending = None
        self.last_chain = CHAINS - 1
        self.stage_free = [0] * stage_buffers
        self.reads_first = reads_first
        self.record_write = record_write
        self.stage_requests = []
        self.record_writes = []
        self.slot_written = {}

        # Egress
        self.descriptors = []
        self.arriving = {}
        self.errors = []
        self.egress_room = EGRESS_SLOTS
        self.sending = None
        self.sent_beats = 0
        self.turn_errors = False
        self.read_cycles = {}
        self.reset_packet = True

        # Records
        self.decoded_starts = []
        self.chain_order = [[] for c in range(CHAINS)]
        self.layer_log = []
        self.empty_log = []
        self.store_log = []
        self.progress = 0
        self.pages_in_use = []
        self.waiting_pages = []
        self.store_accesses = []
        self.cycle = 0

    # LAYER ORDER

    def next_layer(self, chain):
        while True:
            if chain.state == "idle" or chain.layers_done:
                return None
            if chain.last is not None and chain.sweep > chain.last + 5:
                chain.layers_done = True
                return None
            high = chain.sweep if chain.last is None else min(chain.sweep, chain.last)
            if chain.row > high:
                chain.sweep += 1
                chain.row = max(0, chain.sweep - 5)
                continue
            return chain.row, chain.sweep - chain.row + 1, chain.pass_index

    def step_layer(self, chain):
        chain.pass_index += 1
        if chain.pass_index == self.passes:
            chain.pass_index = 0
            chain.row += 1

    def retiring(self, chain, row):
        positions = []
        if row - 2 >= 0:
            positions.append(row - 2)
        if row == chain.last:
            positions.extend(p for p in (row - 1, row) if p >= 0)
        return positions

    def waiting_for_input(self, chain):
        layer = self.next_layer(chain)
        return layer is not None and chain.last is None and layer[0] >= chain.loaded

    # SELECTION

    def select(self, cycle):
        if self.current is not None and cycle < self.current["start"] + SELECT_AT:
            return
        boundary = cycle + IDLE_SETUP
        if self.current is not None:
            boundary = max(boundary, self.current["start"] + LAYER_SLOTS)

        ready = []
        for step in range(1, CHAINS + 1):
            chain = self.chains[(self.last_chain + step) % CHAINS]
            layer = self.next_layer(chain)
            if layer is None:
                continue
            row, update, pass_index = layer
            if row >= chain.loaded:
                continue
            releases = update == WINDOW and pass_index == self.passes - 1
            needed = 1 + len(self.retiring(chain, row)) if releases else 0
            if needed > self.egress_room:
                continue
            start = boundary if row % 2 == boundary % 2 else boundary + 1
            if chain.last_start is not None and start < chain.last_start + GUARD:
                continue
            ready.append((chain, layer, start, needed))
        if not ready:
            return

        fitting = [entry for entry in ready if entry[2] == boundary]
        chain, layer, start, needed = fitting[0] if fitting else ready[0]
        row, update, pass_index = layer
        reason = "setup" if fitting else "parity"

        # Stage records before the layer
        west, east = record_words(self.lanes, pass_index)
        stage = None
        if update > 1:
            free = [b for b in range(self.stage_buffers) if self.stage_free[b] is not None]
            if not free:
                return
            buffer = min(free, key=lambda b: self.stage_free[b])
            earliest = max(cycle + STAGE_REQUEST, self.stage_free[buffer])
            stage = {"buffer": buffer, "slot": (chain.number, row % WINDOW, pass_index), "done": None,
                     "west": west, "east": east, "earliest": earliest, "last": earliest - 1}
            self.stage_requests.append(stage)
            self.stage_free[buffer] = None

        self.egress_room -= needed
        self.pending = {"chain": chain, "row": row, "update": update, "pass": pass_index,
                        "start": start, "reason": reason, "west": west, "east": east, "stage": stage}
        chain.last_start = start
        self.last_chain = chain.number
        self.step_layer(chain)

    # ISSUE

    def issue(self, cycle, banks, read_bus):
        if self.current is not None and cycle >= self.current["start"] + LAYER_SLOTS:
            self.current = None
        if self.pending is not None and self.pending["start"] == cycle:
            stage = self.pending["stage"]
            if stage is not None and (stage["done"] is None or stage["done"] > cycle - 1):
                self.pending["start"] += 2
                self.pending["reason"] = "staging"
        if self.pending is not None and self.pending["start"] == cycle:
            layer = self.pending
            self.pending = None
            self.current = layer
            chain = layer["chain"]
            chain.last_start = cycle
            self.layer_log.append((cycle, chain.number, layer["row"], layer["update"], layer["pass"]))
            if layer["stage"] is not None:
                self.stage_free[layer["stage"]["buffer"]] = cycle + STAGE_RELEASE
            if layer["update"] < WINDOW:
                slot = (chain.number, layer["row"] % WINDOW, layer["pass"])
                self.record_writes.append({"slot": slot, "ready": cycle + self.record_write,
                                           "west": layer["west"], "east": layer["east"]})
                self.slot_written[slot] = None
            reads = layer["west"] if layer["update"] > 1 else 0
            writes = layer["west"] if layer["update"] < WINDOW else 0
            self.store_accesses.append(reads + writes)

        layer = self.current
        if layer is None:
            return False

        slot = cycle - layer["start"]
        chain = layer["chain"]
        row = layer["row"]
        if slot == LAYER_SLOTS - 1 and layer["update"] == WINDOW and layer["pass"] == self.passes - 1:
            self.release(cycle + WRITE_BACK + DESCRIPTOR_DELAY, chain, row)

        k, j = SLOT_EDGES[row % 2][slot]
        position = row - k
        if position < 0:
            return True
        page = chain.pages[position]
        bank, address = page_word(page, j)
        require(bank // 2 == cycle % 2, "cycle %d: read of pair %d on the wrong parity" % (cycle, bank // 2))
        self.use_bank(banks, bank, cycle, "decoder read")
        read_bus[bank // 2] = True
        require((bank, address) not in self.pending_write,
                "cycle %d: read of bank %d word %d with its write-back in flight" % (cycle, bank, address))
        require(self.word_owner.get((bank, address)) == (chain.number, position, j),
                "cycle %d: read of bank %d word %d before it was loaded" % (cycle, bank, address))
        self.pending_write[(bank, address)] = cycle + WRITE_BACK
        self.write_backs.setdefault(cycle + WRITE_BACK, []).append((bank, address))
        return True

    # CHECK STORE
    # One access a macro a cycle. With writes first, a layer's record
    # writes land in the middle of the next layer, where the staging reads
    # for the layer after it must also go, and the staging runs late. With
    # reads first, the records wait in a write buffer for a free cycle.

    def check_store(self, cycle):
        for macro in ("west", "east"):
            read = None
            for stage in self.stage_requests:
                if stage[macro] > 0 and stage["earliest"] <= cycle:
                    require(self.slot_written.get(stage["slot"], 0) is not None,
                            "cycle %d: staging of a slot whose records are not written" % cycle)
                    read = stage
                    break
            write = None
            for request in self.record_writes:
                if request[macro] > 0 and request["ready"] <= cycle:
                    write = request
                    break
            if read is not None and (self.reads_first or write is None):
                read[macro] -= 1
                read["last"] = cycle
                if macro == "west":
                    self.store_log.append(cycle)
            elif write is not None:
                write[macro] -= 1
                if macro == "west":
                    self.store_log.append(cycle)

        for stage in list(self.stage_requests):
            if stage["west"] == 0 and stage["east"] == 0:
                stage["done"] = stage["last"] + STAGE_LATENCY
                self.stage_requests.remove(stage)
        for request in list(self.record_writes):
            if request["west"] == 0 and request["east"] == 0:
                require(cycle - request["ready"] < 4 * LAYER_SLOTS, "record writes starved")
                self.slot_written[request["slot"]] = cycle
                self.record_writes.remove(request)

    def release(self, cycle, chain, row):
        entries = [("status", chain.number, row, None)]
        for position in self.retiring(chain, row):
            entries.append(("position", chain.number, position, chain.pages[position]))
        if row == chain.last:
            chain.layers_done = True
        self.arriving.setdefault(cycle, []).extend(entries)
        for entry in entries:
            self.chain_order[chain.number].append(entry[:3])

    def use_bank(self, banks, bank, cycle, user):
        require(bank not in banks, "cycle %d: bank %d used by %s and %s" % (cycle, bank, banks.get(bank), user))
        banks[bank] = user

    # INGRESS

    def ingress(self, cycle, banks, write_bus):
        # Word writes on a free bank of a pair with an idle write bus
        if self.word_queue:
            chain_number, position, j = self.word_queue[0]
            chain = self.chains[chain_number]
            bank, address = page_word(chain.pages[position], j)
            if not write_bus[bank // 2] and bank not in banks:
                self.use_bank(banks, bank, cycle, "ingress write")
                write_bus[bank // 2] = True
                require((bank, address) not in self.pending_write,
                        "cycle %d: ingress write over a write-back in flight" % cycle)
                self.word_owner[(bank, address)] = (chain_number, position, j)
                self.word_queue.pop(0)
                if j == COLUMNS - 1:
                    chain.loaded = position + 1

        # Padding words of a short packet
        if self.padding:
            if len(self.word_queue) < WORD_BUFFERS:
                self.word_queue.append(self.padding.pop(0))
            return

        if self.beat_index >= len(self.beats):
            return
        if self.wait > 0:
            self.wait -= 1
            return

        beat = self.beats[self.beat_index]
        first = self.packet_first is None
        if first:
            chain_number, packet_type = beat[1], beat[2]
        else:
            chain_number, packet_type = self.packet_first
        beat_number = self.packet_beats
        is_position = packet_type == TYPE_LLR and chain_number < CHAINS and self.chains[chain_number].configured

        if is_position and first:
            chain = self.chains[chain_number]
            if not self.chain_open(chain):
                return
            if chain.state == "idle":
                chain.start_block()
            position = chain.started
            chain.started += 1
            self.allocate(chain, position)
            self.packet_position = position
        if is_position and beat_number < LLR_BEATS and beat_number % 8 == 7:
            if len(self.word_queue) >= WORD_BUFFERS:
                return
            self.word_queue.append((chain_number, self.packet_position, beat_number // 8))

        # Beat accepted
        self.progress = cycle
        if first:
            self.packet_first = (chain_number, packet_type)
        self.packet_beats += 1
        self.beat_index += 1
        if self.beat_index < len(self.beats):
            self.wait = self.beats[self.beat_index][4]
        if not beat[3]:
            return

        length = self.packet_beats
        self.packet_first = None
        self.packet_beats = 0
        if chain_number >= CHAINS or packet_type == TYPE_ERROR:
            self.errors.append(cycle)
        elif packet_type == TYPE_LLR:
            if not is_position:
                self.errors.append(cycle)
                return
            if length < LLR_BEATS:
                self.padding = [(chain_number, self.packet_position, j) for j in range(length // 8, COLUMNS)]
                self.errors.append(cycle)
            elif length > LLR_BEATS:
                self.errors.append(cycle)
        elif packet_type == TYPE_CONFIG:
            offset = (self.beats[self.beat_index - length][0] >> 30) & 3
            if length != CONFIG_BEATS or offset == 3:
                self.errors.append(cycle)
            else:
                self.chains[chain_number].configured = True
        else:
            chain = self.chains[chain_number]
            if chain.state == "loading":
                chain.last = chain.started - 1
                chain.state = "ended"
            else:
                self.errors.append(cycle)

    def chain_open(self, chain):
        return chain.state != "ended" and chain.held < PAGE_QUOTA

    def allocate(self, chain, position):
        wanted = [page for page in sorted(self.free_pages) if page >> 5 == position % 2]
        require(wanted, "no free page of class %d for chain %d" % (position % 2, chain.number))
        page = wanted[0]
        require(page not in self.page_owner, "page %d allocated twice" % page)
        self.free_pages.remove(page)
        self.page_owner[page] = (chain.number, position)
        chain.pages[position] = page
        chain.held += 1
        require(chain.held <= PAGE_QUOTA, "chain %d holds more than its quota" % chain.number)

    def free_page(self, chain_number, position, page):
        require(self.page_owner.get(page) == (chain_number, position), "page %d freed by a wrong owner" % page)
        del self.page_owner[page]
        self.free_pages.add(page)
        chain = self.chains[chain_number]
        del chain.pages[position]
        chain.held -= 1
        for j in range(COLUMNS):
            self.word_owner.pop(page_word(page, j), None)
        if chain.state == "ended" and chain.layers_done and chain.held == 0:
            chain.state = "idle"

    # EGRESS

    def egress(self, cycle, banks, read_bus):
        self.descriptors.extend(self.arriving.pop(cycle, []))

        # Page reads on a free bank of a pair with an idle read bus
        buffers = PAGE_BUFFERS - int(self.sending is not None and self.sending[0] == "position")
        for descriptor in [entry for entry in self.descriptors if entry[0] == "position"][:buffers]:
            reads = self.reads_of(descriptor)
            if len(reads) == INFORMATION_COLUMNS:
                continue
            j = len(reads)
            bank, address = page_word(descriptor[3], j)
            if not read_bus[bank // 2] and bank not in banks:
                self.use_bank(banks, bank, cycle, "egress read")
                read_bus[bank // 2] = True
                require((bank, address) not in self.pending_write,
                        "cycle %d: egress read with a write-back in flight" % cycle)
                require(self.word_owner.get((bank, address)) == (descriptor[1], descriptor[2], j),
                        "cycle %d: egress read of a word that is not the page's" % cycle)
                reads.append(cycle + EGRESS_LATENCY)
                if j == INFORMATION_COLUMNS - 1:
                    self.free_page(descriptor[1], descriptor[2], descriptor[3])
            break

        # Output port
        if self.sending is None:
            self.sending = self.next_packet(cycle)
            self.sent_beats = 0
        if self.sending is None or not self.out_ready(cycle):
            return
        kind, beats = self.sending[0], self.sending[1]
        if self.sent_beats == 0 and kind == "position":
            descriptor = self.sending[2]
            self.decoded_starts.append((cycle, descriptor[1], descriptor[2]))
        self.sent_beats += 1
        self.progress = cycle
        if self.sent_beats == beats:
            if kind in ("status", "position"):
                self.egress_room += 1
            self.sending = None

    def reads_of(self, descriptor):
        return self.read_cycles.setdefault((descriptor[1], descriptor[2], descriptor[3]), [])

    def next_packet(self, cycle):
        if self.reset_packet:
            self.reset_packet = False
            return ("reset", 2)
        descriptor_ready = False
        if self.descriptors:
            head = self.descriptors[0]
            reads = self.reads_of(head) if head[0] == "position" else []
            descriptor_ready = head[0] == "status" or (
                len(reads) == INFORMATION_COLUMNS and reads[-1] <= cycle)
        error_ready = bool(self.errors)
        if error_ready and (self.turn_errors or not descriptor_ready):
            self.errors.pop(0)
            self.turn_errors = False
            return ("error", 2)
        if descriptor_ready:
            head = self.descriptors.pop(0)
            self.turn_errors = True
            if head[0] == "status":
                return ("status", 2)
            del self.read_cycles[(head[1], head[2], head[3])]
            return ("position", 17, head)
        return None

    # CYCLE LOOP

    def busy(self):
        if self.beat_index < len(self.beats) or self.padding or self.word_queue:
            return True
        if self.current is not None or self.pending is not None:
            return True
        if self.descriptors or self.arriving or self.errors or self.sending is not None:
            return True
        if self.write_backs or self.record_writes or self.stage_requests:
            return True
        return any(chain.state != "idle" for chain in self.chains)

    def run(self):
        while self.busy() or self.reset_packet:
            cycle = self.cycle
            require(cycle < self.cycle_limit, "no end after %d cycles" % cycle)
            require(cycle - self.progress < STALL_LIMIT, "no progress since cycle %d" % self.progress)
            banks = {}
            read_bus = [False, False]
            write_bus = [False, False]

            # Write-backs due this cycle
            for bank, address in self.write_backs.pop(cycle, []):
                require(bank // 2 != cycle % 2, "cycle %d: write-back into the pair being read" % cycle)
                self.use_bank(banks, bank, cycle, "write-back")
                write_bus[bank // 2] = True
                del self.pending_write[(bank, address)]

            self.check_store(cycle)
            issued = self.issue(cycle, banks, read_bus)
            if self.pending is None:
                self.select(cycle)
            if issued:
                self.progress = cycle
            else:
                self.count_empty(cycle)

            self.egress(cycle, banks, read_bus)
            self.ingress(cycle, banks, write_bus)
            self.sample(cycle)
            self.cycle += 1
        self.finish_checks()
        return self

    def count_empty(self, cycle):
        reason = self.pending["reason"] if self.pending is not None else "idle"
        self.empty_log.append((cycle, reason))

    def sample(self, cycle):
        in_use = len(self.page_owner)
        self.pages_in_use.append(in_use)
        active = [chain for chain in self.chains if chain.state == "loading"]
        if active and all(self.waiting_for_input(chain) for chain in active) and self.current is None:
            self.waiting_pages.append(in_use)

    def finish_checks(self):
        require(not self.page_owner, "pages still held at the end: %s" % sorted(self.page_owner))
        require(len(self.free_pages) == 51, "pages lost")
        require(not self.pending_write, "write-backs still pending at the end")
        require(self.egress_room == EGRESS_SLOTS, "egress room not returned")

    # FIGURES

    def sustained(self, first=8, last=24):
        starts = {}
        for cycle, chain, position in self.decoded_starts:
            starts.setdefault((chain, position), cycle)
        chains = sorted({chain for cycle, chain, position in self.decoded_starts})
        require(chains, "no decoded packets")
        c0 = max(starts[(chain, first)] for chain in chains)
        c1 = min(starts[(chain, last)] for chain in chains)
        require(c1 > c0, "measuring window is empty")
        count = sum(1 for cycle, chain, position in self.decoded_starts if c0 <= cycle < c1)
        return 100.0 * NOMINAL_CYCLES * count / (c1 - c0), c0, c1, count

    def empty_in(self, c0, c1):
        counts = {"idle": 0, "parity": 0, "staging": 0, "setup": 0}
        for cycle, reason in self.empty_log:
            if c0 <= cycle < c1:
                counts[reason] += 1
        return counts

    def store_share(self, c0, c1):
        return sum(1 for cycle in self.store_log if c0 <= cycle < c1) / (c1 - c0)


# STREAMS

def workload_stream(positions=32, chains=CHAINS, idle=0, seed=5):
    rng = new_rng(seed)
    zero = [[0] * CIRCULANT for j in range(COLUMNS)]
    beats = []
    for c in range(chains):
        beats += config_packet(c, random_configuration(rng))
    for p in range(positions):
        for c in range(chains):
            beats += llr_packet(c, zero, idle=idle)
    for c in range(chains):
        beats += plain_packet(c, TYPE_END)
    return beats


# REPORT

def describe(options):
    return "%d lanes, check store %s first, records written from s + %d, %d staging buffer%s" % (
        options["lanes"], "reads" if options["reads_first"] else "writes", options["record_write"],
        options["stage_buffers"], "" if options["stage_buffers"] == 1 else "s")


def build(beats, options):
    return Engine(beats, lanes=options["lanes"], stage_buffers=options["stage_buffers"],
                  reads_first=options["reads_first"], record_write=options["record_write"]).run()


def report_workload(options):
    engine = build(workload_stream(), options)
    percent, c0, c1, count = engine.sustained()
    empty = engine.empty_in(c0, c1)
    window = c1 - c0
    accesses = engine.store_accesses
    print("workload, %s" % describe(options))
    print("  %d cycles, %d layers, window %d..%d with %d decoded packets" % (
        engine.cycle, len(engine.layer_log), c0, c1, count))
    print("  sustained_pct %.1f" % percent)
    if options["lanes"] == 32:
        print("  against the 32-lane rate of %d cycles a position %.1f" % (2 * NOMINAL_CYCLES, 2 * percent))
    print("  empty issue cycles %.1f%% (%s)" % (
        100.0 * sum(empty.values()) / window,
        ", ".join("%s %d" % (reason, empty[reason]) for reason in sorted(empty))))
    print("  pages in use, maximum %d" % max(engine.pages_in_use))
    print("  west check store, %d accesses a layer at most, %.2f on average, busy %.1f%% of the window" % (
        max(accesses), sum(accesses) / len(accesses), 100.0 * engine.store_share(c0, c1)))


def report_waiting(options):
    engine = build(workload_stream(positions=16, idle=600), options)
    settled = max(set(engine.waiting_pages), key=engine.waiting_pages.count)
    print("waiting for input, %s" % describe(options))
    print("  %d cycles, pages in use while every chain waits %d, at most %d" % (
        engine.cycle, settled, max(engine.waiting_pages)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=(32, 64), default=64)
    parser.add_argument("--reads-first", action="store_true")
    parser.add_argument("--record-write", type=int, default=RECORD_WRITE)
    parser.add_argument("--stage-buffers", type=int, choices=(1, 2), default=1)
    parser.add_argument("--case", default=None)
    arguments = parser.parse_args()
    options = {"lanes": arguments.lanes, "reads_first": arguments.reads_first,
               "record_write": arguments.record_write, "stage_buffers": arguments.stage_buffers}

    if arguments.case is None:
        report_workload(options)
        report_waiting(options)
        return

    found = False
    for name in ("input.hex", "input_a.hex", "input_b.hex"):
        path = os.path.join(arguments.case, name)
        if os.path.exists(path):
            found = True
            engine = build(read_input(path), options)
            print("%s: %d cycles, %d layers" % (path, engine.cycle, len(engine.layer_log)))
    if not found:
        raise SystemExit("%s: no input file" % arguments.case)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import sys

# PARAMETERS

SETS_PER_FRAME = 512
CHANNELS = 8
SAMPLES = 64
INPUTS = 16
TILES = 4
BEAMS = 4
PRODUCTS = 34
BLOCK_BEATS = 68
WEIGHT_WORDS = 256

BEAM_FIRST_BEAT = 11          # cycles from the edge that takes the set
FEED_DELAY = 4                # spine register launches the feed at edge a + 4
READ_DELAY = 1                # corner-turn read at edge a + 1
RELEASE_EDGES = 3             # a beat is taken from the third edge with rst_n high

# Window margins for outcomes that the interface leaves open. A request that falls
# inside one of them is reported as order free, so the case generator can keep clear
# of it.
CONFIG_MARGIN = 8             # edges around a fetch or a reset that make a weight write uncertain
DRAIN_OPEN_LATEST = 16        # first beat of a block written by start + 16
DRAIN_CLOSE_EARLIEST = 136    # 136 requests at one per cycle
DRAIN_CLOSE_LATEST = 160      # last beat written by start + 160 with TREADY high


class ModelError(Exception):
    pass


class OrderFree(ModelError):
    pass


def set_interval(mac_units):
    if not 6 <= mac_units <= 10:
        raise ModelError(f"MAC_UNITS {mac_units} outside 6 to 10")
    return -(-30 // mac_units)


# RECIPROCAL TABLE

RECIPROCAL = (
    0, 65536, 65536, 87381, 65536, 104858, 87381, 74898,
    65536, 116508, 104858, 95325, 87381, 80660, 74898, 69905,
    65536, 123362, 116508, 110376, 104858, 99864, 95325, 91181,
    87381, 83886, 80660, 77672, 74898, 72316, 69905, 67650,
    65536, 127100, 123362, 119837, 116508, 113360, 110376, 107546,
    104858, 102300, 99864, 97542, 95325, 93207, 91181, 89241,
    87381, 85598, 83886, 82241, 80660, 79138, 77672, 76260,
    74898, 73584, 72316, 71090, 69905, 68759, 67650, 66576,
    65536,
)


def reciprocal_shift(count):
    return (count - 1).bit_length() if count > 0 else 0


def reciprocal_formula(count):
    if count == 0:
        return 0
    scaled = 1 << (16 + reciprocal_shift(count))
    return (2 * scaled + count) // (2 * count)


def reciprocal_errors(table=RECIPROCAL):
    errors = []
    if len(table) != SAMPLES + 1:
        errors.append(f"table has {len(table)} entries, not {SAMPLES + 1}")
    for count, value in enumerate(table):
        if value != reciprocal_formula(count):
            errors.append(f"R({count}) = {value}, formula gives {reciprocal_formula(count)}")
        if count > 0 and not (1 << 16) <= value < (1 << 17):
            errors.append(f"R({count}) = {value} outside [2^16, 2^17)")
    return errors


def normalize(value, count, table=RECIPROCAL):
    if count == 0:
        return 0
    shift = 8 + reciprocal_shift(count)
    magnitude = (abs(value) * table[count] + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


# BEAM ROUNDING

def round_beam(total):
    quotient = total >> 7
    remainder = total - (quotient << 7)
    if remainder > 64 or (remainder == 64 and quotient & 1):
        quotient += 1
    return max(-128, min(127, quotient))


# FIELDS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_set(data):
    return [(signed(data >> (8 * k), 4), signed(data >> (8 * k + 4), 4)) for k in range(INPUTS)]


def pack_set(samples):
    data = 0
    for k, (real, imag) in enumerate(samples):
        data |= ((real & 15) | ((imag & 15) << 4)) << (8 * k)
    return data


def unpack_weight_word(word):
    return [(signed(word >> (16 * j), 8), signed(word >> (16 * j + 8), 8)) for j in range(4)]


def pack_weight_word(weights):
    word = 0
    for j, (real, imag) in enumerate(weights):
        word |= ((real & 255) | ((imag & 255) << 8)) << (16 * j)
    return word


def weight_address(bank, channel, tile, beam):
    return (bank << 7) | (channel << 4) | (tile << 2) | beam


OPCODE_THRESHOLDS = 0x01
OPCODE_WEIGHT = 0x02
OPCODE_BANK = 0x03


def config_thresholds(low, high):
    return (OPCODE_THRESHOLDS << 120) | ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def config_weight(bank, channel, tile, beam, word):
    return (OPCODE_WEIGHT << 120) | (weight_address(bank, channel, tile, beam) << 64) | word


def config_bank(bank):
    return (OPCODE_BANK << 120) | (bank & 1)


# CORNER-TURN ADDRESS

def rotl9(value, amount):
    amount %= 9
    return ((value << amount) | (value >> (9 - amount))) & 0x1FF


def write_address(n, frame):
    return rotl9(n, 3 * (frame % 3))


# FEED AND PRODUCTS

def feed_inputs(tile):
    own = [4 * tile + j for j in range(4)]
    following = [4 * ((tile + 1) % 4) + j for j in range(4)]
    order = (0, 1, 2, 3) if tile < 2 else (1, 0, 3, 2)
    opposite = [4 * ((tile + 2) % 4) + j for j in order]
    return own + following + opposite


def product_slots():
    slots = [("auto", j, j) for j in range(4)]
    slots += [("own", a, b) for a in range(4) for b in range(a + 1, 4)]
    slots += [("next", a, 4 + b) for a in range(4) for b in range(4)]
    slots += [("opposite", a, 8 + b) for a in range(4) for b in range(4) if (a + b) % 2 == 0]
    return slots


PRODUCT_SLOTS = product_slots()


def product_inputs(tile, product):
    _, slot_x, slot_y = PRODUCT_SLOTS[product]
    inputs = feed_inputs(tile)
    return inputs[slot_x], inputs[slot_y]


def product_table_text():
    widths = (3, 8, 6, 6, 7, 7, 7, 7)
    rule = "  ".join("=" * width for width in widths)

    def row(fields):
        return "  ".join(str(field).ljust(width) for field, width in zip(fields, widths)).rstrip()

    lines = [rule, row(("p", "kind", "slot x", "slot y", "tile 0", "tile 1", "tile 2", "tile 3")), rule]
    for product, (kind, slot_x, slot_y) in enumerate(PRODUCT_SLOTS):
        pairs = ["%d,%d" % product_inputs(tile, product) for tile in range(TILES)]
        lines.append(row([product, kind, slot_x, slot_y] + pairs))
    lines.append(rule)
    return "\n".join(lines)


# STIMULUS

class Beat:
    __slots__ = ("cycle", "user", "last", "data")

    def __init__(self, cycle, user, last, data):
        self.cycle = cycle
        self.user = user
        self.last = last
        self.data = data


class Stimulus:
    def __init__(self, mac_units=8):
        self.mac_units = mac_units
        self.beats = {}
        self.resets = []
        self.fabric_resets = []
        self.ready = []
        self.end = None

    def beat(self, cycle, user, last, data):
        if cycle in self.beats:
            raise ModelError(f"two beats in cycle {cycle}")
        self.beats[cycle] = Beat(cycle, int(user), int(last), data)

    def sample_set(self, cycle, samples, last=False):
        self.beat(cycle, 0, last, pack_set(samples))

    def config(self, cycle, data, last=False):
        self.beat(cycle, 1, last, data)

    def text(self, header):
        lines = [header] if header else []
        lines += [f"rst {start} {length}" for start, length in sorted(self.resets)]
        lines += [f"frst {start} {length}" for start, length in sorted(self.fabric_resets)]
        lines += [f"ready {cycle} {value}" for cycle, value in sorted(self.ready)]
        for cycle in sorted(self.beats):
            beat = self.beats[cycle]
            lines.append(f"beat {cycle} {beat.user} {beat.last} {beat.data:032x}")
        lines.append(f"end {self.end}")
        return "\n".join(lines) + "\n"

    @classmethod
    def parse(cls, text, mac_units=8):
        stimulus = cls(mac_units)
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind, values = fields[0], fields[1:]
            if kind == "beat" and len(values) == 4:
                stimulus.beat(int(values[0]), int(values[1]), int(values[2]), int(values[3], 16))
            elif kind == "rst" and len(values) == 2:
                stimulus.resets.append((int(values[0]), int(values[1])))
            elif kind == "frst" and len(values) == 2:
                stimulus.fabric_resets.append((int(values[0]), int(values[1])))
            elif kind == "ready" and len(values) == 2:
                stimulus.ready.append((int(values[0]), int(values[1])))
            elif kind == "end" and len(values) == 1:
                stimulus.end = int(values[0])
            else:
                raise ModelError(f"line {number} not understood: {line}")
        if stimulus.end is None:
            raise ModelError("no end line")
        return stimulus


# RESULTS

class BeamSet:
    __slots__ = ("cycle", "first", "second", "user", "read_edge", "feed_edge", "split", "sums", "bus", "frame",
                 "n")

    def line(self):
        if self.split:
            return f"split {self.cycle} {self.first:08x} {self.user}"
        return f"{self.cycle} {self.first:08x} {self.second:08x} {self.user}"


class Block:
    def __init__(self, seq, channel, feed_cycle, start, frame, values):
        self.seq = seq
        self.channel = channel
        self.feed_cycle = feed_cycle    # sample 63 on feed_data (k63)
        self.start = start              # first drain request
        self.frame = frame
        self.values = values        # 136 of (re, im, count, out_re, out_im)
        self.lost = None
        self.cut = False

    def beats(self):
        words = []
        for beat in range(BLOCK_BEATS):
            word = 0
            for half in range(2):
                _, _, _, out_re, out_im = self.values[2 * beat + half]
                word |= ((out_re & 0xFFFF) | ((out_im & 0xFFFF) << 16)) << (32 * half)
            words.append(word)
        return words

    def line(self):
        if self.cut:
            return f"cut {self.seq} {self.channel}"
        data = " ".join(f"{word:016x}" for word in self.beats())
        return f"block {self.seq} {self.channel} {int(self.lost)} {data}"


class WeightWord:
    __slots__ = ("value", "doubt")

    def __init__(self, value, doubt=None):
        self.value = value
        self.doubt = doubt          # why the stored value is not certain


# TILE

class Tile:
    def __init__(self):
        self.pending = [None] * BEAMS
        self.active = [None] * BEAMS
        self.sums = None
        self.taken = None

    def first_sample(self):
        self.active = list(self.pending)
        self.sums = [[0, 0, 0] for _ in range(PRODUCTS)]
        self.taken = 0

    def accumulate(self, slots):
        if self.sums is None:
            return
        for product, (_, slot_x, slot_y) in enumerate(PRODUCT_SLOTS):
            (ar, ai, flag_x), (br, bi, flag_y) = slots[slot_x], slots[slot_y]
            entry = self.sums[product]
            entry[0] += ar * br + ai * bi
            entry[1] += ai * br - ar * bi
            if not flag_x and not flag_y:
                entry[2] += 1
        self.taken += 1

    def partial_beams(self, slots, where):
        beams = []
        for beam in range(BEAMS):
            word = self.active[beam]
            real = imag = 0
            for j in range(4):
                xr, xi, _ = slots[j]
                if xr == 0 and xi == 0:
                    continue
                if word is None or word.value is None:
                    raise ModelError(f"undefined weight used at {where}")
                if word.doubt:
                    raise OrderFree(f"{word.doubt} used at {where}")
                wr, wi = unpack_weight_word(word.value)[j]
                real += wr * xr - wi * xi
                imag += wr * xi + wi * xr
            beams.append((real, imag))
        return beams


# CORE

HUNT = "hunt"
RUN = "run"


class Model:
    def __init__(self, mac_units=8):
        self.interval = set_interval(mac_units)
        self.weight_sram = [None] * WEIGHT_WORDS
        self.corner_sram = {"n0": [None] * 256, "n1": [None] * 256, "s0": [None] * 256, "s1": [None] * 256}
        self.ingest_sram = [[None] * 64 for _ in range(8)]
        self.tiles = [Tile() for _ in range(TILES)]
        self.beams = []
        self.blocks = []
        self.lost_events = []
        self.weight_writes = []
        self.fetches = []
        self.reads = []
        self.flag_log = []
        self.restarts = []
        self.cancelled = []

    # reset and restart

    def compute_reset(self, cycle):
        # a write still in flight when rst_n falls may or may not land
        for edge, address in self.weight_writes:
            if cycle - CONFIG_MARGIN <= edge <= cycle:
                stored = self.weight_sram[address]
                self.weight_sram[address] = WeightWord(stored.value if stored else None,
                                                       f"weight {address:02x} written at edge {edge} as rst_n fell")

        # beat 1 of a set in the cycle before the reset leaves alone
        for beam in self.beams:
            if beam.cycle == cycle - 1:
                beam.split = True
        self.beams = [beam for beam in self.beams if beam.cycle < cycle]

        kept = []
        for block in self.blocks:
            if block.start >= cycle:
                continue
            if block.cut or block.start + DRAIN_CLOSE_LATEST < cycle:
                kept.append(block)
                continue
            age = cycle - block.start
            if DRAIN_OPEN_LATEST < age < DRAIN_CLOSE_EARLIEST:
                block.cut = True
                kept.append(block)
                continue
            raise OrderFree(f"reset in cycle {cycle} too close to the start or end of block {block.channel}")
        self.blocks = kept

        self.lost_events.append(cycle)
        self.low = 0
        self.high = 0xFFFF
        self.latched_thresholds = (self.low, self.high)
        self.bank_select = 0
        self.latched_bank = 0
        self.tiles = [Tile() for _ in range(TILES)]
        self.last_set_edge = None
        self.restart_state()

    def restart_state(self):
        self.state = HUNT
        self.set_number = 0
        self.frame = 0
        self.flags = [[[[0, 0] for _ in range(CHANNELS)] for _ in range(INPUTS)] for _ in range(2)]
        self.fetches = []
        for tile in self.tiles:
            tile.sums = None

    def restart(self, edge, kind):
        self.restarts.append((edge, kind))

        # Feeds launched by this edge go on and later ones are cancelled. A block
        # whose sample 63 was launched by this edge drains whole.
        self.cancelled += [beam for beam in self.beams if beam.feed_edge > edge]
        self.beams = [beam for beam in self.beams if beam.feed_edge <= edge]
        self.blocks = [block for block in self.blocks if block.feed_cycle <= edge]
        self.restart_state()

    # beats

    def run(self, stimulus):
        if not stimulus.resets or min(stimulus.resets)[0] != 0:
            raise ModelError("the case must start with a compute reset in cycle 0")
        dropped = set()
        reset_at = {}
        for start, length in stimulus.resets:
            dropped.update(range(start, start + length + RELEASE_EDGES - 1))
            reset_at[start] = length
        for cycle in range(stimulus.end + 1):
            if cycle in reset_at:
                self.compute_reset(cycle)
            beat = stimulus.beats.get(cycle)
            if beat is None or cycle in dropped:
                continue
            edge = cycle + 1
            if beat.user:
                self.config(edge, beat.data)
            else:
                self.sample_set(edge, beat.last, beat.data)
        self.finish(stimulus.end)
        return self

    def config(self, edge, data):
        opcode = data >> 120
        if opcode == OPCODE_THRESHOLDS:
            self.low = data & 0xFFFF
            self.high = (data >> 16) & 0xFFFF
        elif opcode == OPCODE_WEIGHT:
            address = (data >> 64) & 0xFF
            word = WeightWord(data & ((1 << 64) - 1))
            self.weight_sram[address] = word
            self.weight_writes.append((edge, address))
            for fetch_edge, bank, channel, words in self.fetches:
                if fetch_edge - CONFIG_MARGIN <= edge <= fetch_edge + 16 * self.interval + CONFIG_MARGIN:
                    if address >> 4 == (bank << 3) | channel:
                        words[address & 15].doubt = f"weight {address:02x} written during its fetch"
        elif opcode == OPCODE_BANK:
            self.bank_select = data & 1

    def sample_set(self, edge, last, data):
        # the interval counts from the previous set beat, dropped or not
        early = self.last_set_edge is not None and edge - self.last_set_edge < self.interval
        self.last_set_edge = edge

        if self.state == HUNT:
            if early:
                self.restart(edge, "early")
            elif last:
                self.state = RUN
            return

        n = self.set_number
        if early:
            self.restart(edge, "early")
            return
        if last and n % 8 != 7:
            self.restart(edge, "tlast")
            self.state = RUN
            return
        if not last and n % 8 == 7:
            self.restart(edge, "no tlast")
            return

        self.take_set(edge, n, self.frame, data)
        self.set_number = (n + 1) % SETS_PER_FRAME
        if self.set_number == 0:
            self.frame += 1

    # set n of frame f

    def take_set(self, edge, n, frame, data):
        if n in (248, 504):
            self.latched_thresholds = (self.low, self.high)
        address = write_address(n, frame)
        if frame >= 1:
            word = self.corner_read(address)
            if word is None:
                raise ModelError(f"corner turn read of an unwritten address {address}")
            self.reads.append((frame, n, word))
            self.feed(edge, n, frame, word)
        self.corner_write(address, data)
        self.ingest(edge, n, frame, data)
        if n % 64 == 0:
            self.fetch(edge, n // 64)

    def corner_read(self, address):
        side = str(address >> 8)
        row = address & 255
        low, high = self.corner_sram["n" + side][row], self.corner_sram["s" + side][row]
        if low is None or high is None:
            return None
        return low | (high << 64)

    def corner_write(self, address, data):
        side = str(address >> 8)
        row = address & 255
        self.corner_sram["n" + side][row] = data & ((1 << 64) - 1)
        self.corner_sram["s" + side][row] = data >> 64

    # ingest and flagger

    def ingest(self, edge, n, frame, data):
        spectrum, channel = n // 8, n % 8
        sub_block = spectrum // 32
        slot = (2 * frame + sub_block) % 8
        address = (channel << 3) | slot
        first = spectrum % 32 == 0
        samples = unpack_set(data)
        for sram in range(8):
            previous = self.ingest_sram[sram][address]
            word = 0
            for half in range(2):
                real, imag = samples[2 * sram + half]
                invalid = real == -8 or imag == -8
                power = 0 if invalid else real * real + imag * imag
                if first or previous is None:
                    if not first:
                        raise ModelError("ingest read of an unwritten word")
                    s1, s2, bad = power, power * power, int(invalid)
                else:
                    field = (previous >> (32 * half)) & 0xFFFFFFFF
                    s1 = ((field >> 1) & 0xFFF) + power
                    s2 = (field >> 13) + power * power
                    bad = (field & 1) | int(invalid)
                if s1 >= 1 << 12 or s2 >= 1 << 19:
                    raise ModelError("ingest sum overflow")
                word |= ((s2 << 13) | (s1 << 1) | bad) << (32 * half)
            self.ingest_sram[sram][address] = word

        if spectrum % 32 == 31:
            for sram in range(8):
                word = self.ingest_sram[sram][address]
                for half in range(2):
                    field = (word >> (32 * half)) & 0xFFFFFFFF
                    low, high = self.latched_thresholds
                    flag = flag_test(field & 1, (field >> 1) & 0xFFF, field >> 13, low, high)
                    self.flags[frame % 2][2 * sram + half][channel][sub_block] = flag
                    self.flag_log.append((frame, 2 * sram + half, channel, sub_block, flag))

    # weights

    def fetch(self, edge, set_channel):
        if set_channel == 7:
            self.latched_bank = self.bank_select
        channel = (set_channel + 1) % CHANNELS
        bank = self.latched_bank
        words = []
        for index in range(16):
            address = weight_address(bank, channel, index >> 2, index & 3)
            stored = self.weight_sram[address]
            word = WeightWord(stored.value, stored.doubt) if stored is not None else WeightWord(None)
            for write_edge, write_address_ in self.weight_writes:
                if write_address_ == address and edge - CONFIG_MARGIN <= write_edge <= edge:
                    word.doubt = f"weight {address:02x} written during its fetch"
            words.append(word)
            self.tiles[index >> 2].pending[index & 3] = word
        self.fetches = [f for f in self.fetches if f[0] + 16 * self.interval + CONFIG_MARGIN >= edge]
        self.fetches.append((edge, bank, channel, words))

    # read path

    def feed(self, edge, n, frame, word):
        channel, sample = n // 64, n % 64
        flags = self.flags[(frame - 1) % 2]
        bus = []
        for k, (real, imag) in enumerate(unpack_set(word)):
            if real == -8 or imag == -8 or flags[k][channel][sample // 32]:
                bus.append((0, 0, 1))
            else:
                bus.append((real, imag, 0))

        where = f"frame {frame} set {n}"
        totals = [[0, 0] for _ in range(BEAMS)]
        for tile_number, tile in enumerate(self.tiles):
            slots = [bus[k] for k in feed_inputs(tile_number)]
            if sample == 0:
                tile.first_sample()
            for beam, (real, imag) in enumerate(tile.partial_beams(slots, where)):
                totals[beam][0] += real
                totals[beam][1] += imag
            tile.accumulate(slots)

        parts = []
        for real, imag in totals:
            parts.append((round_beam(imag) & 0xFF) << 8 | (round_beam(real) & 0xFF))
        beam = BeamSet()
        beam.cycle = edge + BEAM_FIRST_BEAT
        beam.first = parts[0] | (parts[1] << 16)
        beam.second = parts[2] | (parts[3] << 16)
        beam.user = int(n == 0)
        beam.read_edge = edge + READ_DELAY
        beam.feed_edge = edge + FEED_DELAY
        beam.split = False
        beam.sums = totals
        beam.bus = bus
        beam.frame = frame - 1
        beam.n = n
        self.beams.append(beam)

        if sample == SAMPLES - 1 and all(tile.taken == SAMPLES for tile in self.tiles):
            values = []
            for tile in self.tiles:
                for real, imag, count in tile.sums:
                    values.append((real, imag, count, normalize(real, count), normalize(imag, count)))
            feed_cycle = edge + FEED_DELAY
            start = feed_cycle + self.interval + 2
            self.blocks.append(Block(None, channel, feed_cycle, start, frame - 1, values))

    # end of run

    def finish(self, end):
        for beam in self.beams:
            if beam.cycle + 1 > end:
                raise ModelError(f"beam set in cycle {beam.cycle} after the end")
        for block in self.blocks:
            if block.start + DRAIN_CLOSE_LATEST > end:
                raise ModelError(f"block of channel {block.channel} still draining at the end")

        # A restart marks the first block whose sample 63 reaches the feed after its
        # edge. Resets and cut blocks mark the first block that starts after them.
        restart_marks = set()
        for edge, _ in self.restarts:
            later = [seq for seq, block in enumerate(self.blocks) if block.feed_cycle > edge]
            if later:
                restart_marks.add(later[0])

        previous_cut = False
        previous_start = None
        for seq, block in enumerate(self.blocks):
            block.seq = seq
            lost = previous_cut or previous_start is None or seq in restart_marks
            for event in self.lost_events:
                if (previous_start is None or event > previous_start) and event < block.start:
                    lost = True
            block.lost = lost
            previous_cut = block.cut
            previous_start = block.start

    # figures

    def figures(self):
        cycles = [beam.cycle for beam in self.beams if not beam.split]
        gaps = [b - a for a, b in zip(cycles, cycles[1:])]
        interval = sum(gaps) / len(gaps) if gaps else None
        latency = max((beam.cycle + 1 - beam.read_edge + 1 for beam in self.beams), default=None)
        return interval, latency


def flag_test(invalid, s1, s2, low, high):
    if invalid or s1 == 0:
        return 0
    a = 33 * (32 * s2 - s1 * s1) * 4096
    b = 31 * s1 * s1
    return int(a < low * b or a > high * b)


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Reference model of the gudja-bfc core")
    parser.add_argument("--product-table", action="store_true", help="print the product table")
    parser.add_argument("--reciprocal-table", action="store_true", help="print the reciprocal table")
    parser.add_argument("--stim", help="run a stim.txt and print the beam and visibility lines")
    parser.add_argument("--mac-units", type=int, default=8)
    arguments = parser.parse_args()

    errors = reciprocal_errors()
    if errors:
        for error in errors:
            print("reciprocal table:", error, file=sys.stderr)
        return 1

    if arguments.product_table:
        print(product_table_text())
    if arguments.reciprocal_table:
        for count, value in enumerate(RECIPROCAL):
            print(count, reciprocal_shift(count) if count else "--", value)
    if arguments.stim:
        with open(arguments.stim) as handle:
            stimulus = Stimulus.parse(handle.read(), arguments.mac_units)
        model = Model(arguments.mac_units).run(stimulus)
        for beam in model.beams:
            print(beam.line())
        for block in model.blocks:
            print(block.line())
    return 0


if __name__ == "__main__":
    sys.exit(main())

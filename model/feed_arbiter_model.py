#!/usr/bin/env python3
"""Packet-level reference model of the feed arbiter."""

import argparse
import random
import sys
from pathlib import Path

FIELD_POLY = 0x11D
ALPHA = 0x02
CRC_POLY = 0x1021
CRC_INIT = 0xFFFF

SLOTS = 12
DATA_SLOTS = 8
SLOT_WORDS = 32
REGIONS = 4
CHANNELS = 16
WINDOW_WORDS = 64
WORD_MASK = (1 << 26) - 1
BLOCK_MASK = 0xFFFF

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# GF(2^8)

def _tables():
    exp = [0] * 512
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLY
    for power in range(255, 512):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = _tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[255 - LOG[a]]


def gf_pow(a, n):
    result = 1
    for _ in range(n):
        result = gf_mul(result, a)
    return result


def locator(slot):
    return gf_pow(ALPHA, slot)


# link word

def crc16(value, bits=48):
    crc = CRC_INIT
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16_bytes(data):
    value = int.from_bytes(data, "big")
    return crc16(value, 8 * len(data))


def link_word(block, slot, reserved=0):
    low = ((reserved & 0xFFFFFFF) << 20) | ((slot & 0xF) << 16) | (block & BLOCK_MASK)
    return (crc16(low) << 48) | low


def parse_link(word):
    low = word & ((1 << 48) - 1)
    block = word & BLOCK_MASK
    slot = (word >> 16) & 0xF
    valid = crc16(low) == (word >> 48) and slot < SLOTS
    return valid, block, slot


def block_later(a, b):
    return 1 <= ((a - b) & BLOCK_MASK) <= 32767


# packet header

def header_word(feed, seq, length):
    return ((feed & 0xFFFF) << 48) | ((seq & 0xFFFFFFFF) << 16) | (length & 0xFFFF)


def parse_header(word):
    return (word >> 48) & 0xFFFF, (word >> 16) & 0xFFFFFFFF, word & 0xFFFF


def copy_shape(length):
    """Words delivered for a radio or rebuilt copy, and dec_empty on its last word."""
    effective = min(max(length, 8), 256)
    return (effective + 7) // 8, (8 - effective % 8) % 8


def egress_copy(slot, good):
    """Egress words of a forwarded radio or rebuilt copy as (data, end, error, empty). A copy of one word sends
    its header at once and ends on an all-zero word when the slot's CRC result is known."""
    count, empty = copy_shape(slot[0] & 0xFFFF)
    words = [(word, False, False, 0) for word in slot[:count]]
    if count == 1:
        words.append((0, True, not good, 0))
    else:
        words[-1] = (slot[count - 1], True, not good, empty)
    return words


def make_slot(feed, seq, length, payload_seed):
    """A data slot: header, payload, and zero padding to 256 bytes."""
    generator = random.Random(payload_seed)
    count, empty = copy_shape(length)
    words = [header_word(feed, seq, length)]
    for _ in range(1, count):
        words.append(generator.getrandbits(64))
    if count > 1 and empty:
        words[-1] &= ~((1 << (8 * empty)) - 1) & ((1 << 64) - 1)
    words += [0] * (SLOT_WORDS - count)
    return words


# Reed-Solomon code

def symbol(word, byte):
    return (word >> (8 * (7 - byte))) & 0xFF


def with_symbol(word, byte, value):
    shift = 8 * (7 - byte)
    return (word & ~(0xFF << shift)) | (value << shift)


def syndromes(symbols):
    """symbols maps slot index to the column's symbol, over the slots received good."""
    result = [0, 0, 0, 0]
    for slot, value in symbols.items():
        x = locator(slot)
        power = 1
        for j in range(4):
            result[j] ^= gf_mul(value, power)
            power = gf_mul(power, x)
    return result


def coefficients(erasures, target):
    """a_j = p_j / P_e(X_e) for erased slot target, p_j the coefficients of prod (x + X_k)."""
    poly = [1]
    for slot in erasures:
        if slot == target:
            continue
        root = locator(slot)
        shifted = [0] + poly
        scaled = [gf_mul(root, c) for c in poly] + [0]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    poly += [0] * (4 - len(poly))
    x = locator(target)
    value = 0
    power = 1
    for c in poly:
        value ^= gf_mul(c, power)
        power = gf_mul(power, x)
    scale = gf_inv(value)
    return [gf_mul(c, scale) for c in poly]


def solve_column(syndrome, erasures, target):
    a = coefficients(erasures, target)
    value = 0
    for j in range(4):
        value ^= gf_mul(a[j], syndrome[j])
    return value


def solve_words(received, erasures, targets):
    """received maps slot to its 32 words; returns the rebuilt words of each target slot."""
    if len(erasures) > 4:
        raise ValueError("more than four erasures")
    rebuilt = {slot: [0] * SLOT_WORDS for slot in targets}
    for w in range(SLOT_WORDS):
        for b in range(8):
            column = {slot: symbol(words[w], b) for slot, words in received.items()}
            syndrome = syndromes(column)
            for slot in targets:
                rebuilt[slot][w] = with_symbol(rebuilt[slot][w], b, solve_column(syndrome, erasures, slot))
    return rebuilt


def encode_row(data):
    """Parity words 8 to 11 for one slot word of the eight data slots."""
    received = {slot: [data[slot]] + [0] * (SLOT_WORDS - 1) for slot in range(DATA_SLOTS)}
    parity = solve_words(received, list(range(DATA_SLOTS, SLOTS)), list(range(DATA_SLOTS, SLOTS)))
    return [parity[slot][0] for slot in range(DATA_SLOTS, SLOTS)]


def encode_block(data_slots):
    received = {slot: data_slots[slot] for slot in range(DATA_SLOTS)}
    parity = solve_words(received, list(range(DATA_SLOTS, SLOTS)), list(range(DATA_SLOTS, SLOTS)))
    return [list(data_slots[slot]) for slot in range(DATA_SLOTS)] + [parity[slot] for slot in range(DATA_SLOTS, SLOTS)]


def check_block(slots):
    for w in range(SLOT_WORDS):
        for b in range(8):
            if any(syndromes({slot: symbol(slots[slot][w], b) for slot in range(SLOTS)})):
                return False
    return True


# block rules

FREE, PENDING, OPEN, CLOSED = "free", "pending", "open", "closed"

STORE, INVALID, DUPLICATE, BUSY, LATE_DATA, LATE_PARITY = range(6)

CLOSE_EIGHTH, CLOSE_SLOT11, CLOSE_LATER, CLOSE_TIMEOUT = range(1, 5)


class Region:
    def __init__(self):
        self.state = FREE
        self.block = 0
        self.held = False
        self.good = [False] * SLOTS
        self.spoiled = [False] * SLOTS


class Close:
    def __init__(self, region, block, erasures, reason):
        self.region = region
        self.block = block
        self.erasures = erasures
        self.reason = reason

    @property
    def mask(self):
        return sum(1 << slot for slot in self.erasures)

    @property
    def data_erasures(self):
        return [slot for slot in self.erasures if slot < DATA_SLOTS]

    @property
    def recoverable(self):
        return len(self.erasures) <= 4


class BlockTracker:
    """Region states, store and drop decisions, close rules and the counters they drive."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.regions = [Region() for _ in range(REGIONS)]
        self.received = 0
        self.rebuilt = 0
        self.unrecoverable = 0
        self.dropped = 0
        self.current = None

    def link(self, word):
        """A radio packet starts; returns the store decision."""
        valid, block, slot = parse_link(word)
        self.current = None
        if not valid:
            self.dropped += 1
            return INVALID
        index = block % REGIONS
        region = self.regions[index]
        decision = None
        if region.state == FREE:
            if not region.held or block_later(block, region.block):
                decision = STORE
            else:
                decision = None
        elif region.state == PENDING:
            decision = DUPLICATE if region.block == block and region.spoiled[slot] else STORE
        elif region.state == OPEN and region.block == block:
            decision = DUPLICATE if region.good[slot] or region.spoiled[slot] else STORE
        elif block_later(block, region.block):
            decision = BUSY
        if decision is None:
            decision = LATE_DATA if slot < DATA_SLOTS else LATE_PARITY
        if decision == STORE and (region.state == FREE or region.block != block):
            region.state = PENDING
            region.block = block
            region.held = True
            region.good = [False] * SLOTS
            region.spoiled = [False] * SLOTS
        if decision in (DUPLICATE, BUSY, LATE_DATA):
            self.dropped += 1
        self.current = (valid, block, slot, decision)
        return decision

    def end(self, good, words=SLOT_WORDS):
        """The packet that link() started ends after `words` slot words; returns the blocks it closes. A stored
        parity slot that ends bad after at least one word stays erased for the rest of its block."""
        if self.current is None:
            return []
        _, block, slot, decision = self.current
        self.current = None
        closes = []
        if good:
            for index in self._by_age():
                region = self.regions[index]
                if region.state == OPEN and block_later(block, region.block):
                    closes.append(self._close(index, CLOSE_LATER))
        if decision != STORE:
            return closes
        index = block % REGIONS
        region = self.regions[index]
        if not good and slot >= DATA_SLOTS and words > 0:
            region.spoiled[slot] = True
        if good:
            self.received += 1
            region.good[slot] = True
            region.state = OPEN
            if sum(region.good) == DATA_SLOTS:
                closes.append(self._close(index, CLOSE_EIGHTH))
            elif slot == SLOTS - 1:
                closes.append(self._close(index, CLOSE_SLOT11))
        return closes

    def timeout(self, index):
        region = self.regions[index]
        if region.state != OPEN:
            return None
        return self._close(index, CLOSE_TIMEOUT)

    def release(self, index):
        """The merger has finished every slot of a closed block."""
        region = self.regions[index]
        if region.state == CLOSED:
            region.state = FREE

    def _by_age(self):
        """Open regions, oldest block first."""
        open_regions = [i for i in range(REGIONS) if self.regions[i].state == OPEN]

        def newer_than(i):
            return sum(block_later(self.regions[i].block, self.regions[k].block) for k in open_regions)

        return sorted(open_regions, key=newer_than)

    def _close(self, index, reason):
        region = self.regions[index]
        region.state = CLOSED
        erasures = [slot for slot in range(SLOTS) if not region.good[slot]]
        close = Close(index, region.block, erasures, reason)
        if close.recoverable:
            self.rebuilt += len(close.data_erasures)
        else:
            self.unrecoverable += len(close.data_erasures)
        return close


# merger window and bitmap

class Merger:
    def __init__(self):
        self.channel_map = [(False, 0)] * CHANNELS
        self.reset()

    def reset(self):
        self.started = [False] * CHANNELS
        self.base = [0] * CHANNELS
        self.valid = [[False] * WINDOW_WORDS for _ in range(CHANNELS)]
        self.bitmap = [[0] * WINDOW_WORDS for _ in range(CHANNELS)]
        self.dropped = 0
        self.late = 0

    def channel(self, feed):
        for index, (enable, identifier) in enumerate(self.channel_map):
            if enable and identifier == feed:
                return index
        return None

    def _distance(self, channel, seq):
        return ((seq >> 6) - self.base[channel]) & WORD_MASK

    def bit_set(self, channel, seq):
        """Header check: True when the copy is dropped (late or already delivered)."""
        if self.started[channel] and self._distance(channel, seq) >= 1 << 25:
            return True
        return self.duplicate(channel, seq)

    def duplicate(self, channel, seq):
        """The number lies inside the window and has ended good."""
        if not self.started[channel] or self._distance(channel, seq) >= WINDOW_WORDS:
            return False
        address = (seq >> 6) % WINDOW_WORDS
        return self.valid[channel][address] and bool((self.bitmap[channel][address] >> (seq & 63)) & 1)

    def header(self, feed, seq):
        """Returns (forward, channel)."""
        channel = self.channel(feed)
        if channel is None:
            return False, None
        return not self.bit_set(channel, seq), channel

    def fiber_header(self, feed, seq, room=True):
        """A fiber copy's header; returns (forward, channel). A copy dropped because its number has ended good is
        counted as late and not as dropped, even where the egress has no room for it either."""
        forward, channel = self.header(feed, seq)
        if channel is not None and self.duplicate(channel, seq):
            self.late += 1
            return False, channel
        if not (forward and room):
            self.dropped += 1
            return False, channel
        return True, channel

    def fiber_cut(self):
        """A forwarded fiber copy that the egress cuts for lack of room."""
        self.dropped += 1

    def end_good(self, channel, seq):
        """A forwarded copy ends good at the port; returns True when it ends good at the egress."""
        word = seq >> 6
        if not self.started[channel]:
            self.started[channel] = True
            self.base[channel] = (word - (WINDOW_WORDS - 1)) & WORD_MASK
            self.valid[channel] = [False] * WINDOW_WORDS
        else:
            distance = self._distance(channel, seq)
            if distance >= 1 << 25:
                return False
            if distance >= WINDOW_WORDS:
                shift = distance - (WINDOW_WORDS - 1)
                if distance >= 2 * WINDOW_WORDS - 1:
                    self.valid[channel] = [False] * WINDOW_WORDS
                else:
                    for k in range(shift):
                        self.valid[channel][(self.base[channel] + k) % WINDOW_WORDS] = False
                self.base[channel] = (word - (WINDOW_WORDS - 1)) & WORD_MASK
        address = word % WINDOW_WORDS
        if not self.valid[channel][address]:
            self.valid[channel][address] = True
            self.bitmap[channel][address] = 0
        if (self.bitmap[channel][address] >> (seq & 63)) & 1:
            return False
        self.bitmap[channel][address] |= 1 << (seq & 63)
        return True


# vector files

def _write(path, lines, title):
    text = "// generated by model/feed_arbiter_model.py --write-vectors, do not edit\n"
    text += "// " + title + "\n"
    text += "\n".join(lines) + "\n"
    path.write_text(text)


def _hex(value, digits=16):
    return format(value, "0{}x".format(digits))


def link_vectors():
    generator = random.Random(1)
    lines = []
    fixed = [(0, 0, 0), (0xFFFF, 11, 0), (0x1234, 5, 0), (0xFFFF, 15, 0xFFFFFFF), (1, 1, 1)]
    for block, slot, reserved in fixed:
        lines.append(_hex(link_word(block, slot, reserved)))
    while len(lines) < 64:
        lines.append(_hex(link_word(generator.getrandbits(16), generator.getrandbits(4), generator.getrandbits(28))))
    return lines


def rs_vectors():
    """Rows of 12 slot words with an erasure mask of 1 to 5 slots."""
    generator = random.Random(2)
    lines = []
    for row in range(64):
        if row == 0:
            data = [0] * DATA_SLOTS
        elif row == 1:
            data = [(1 << 64) - 1] * DATA_SLOTS
        else:
            data = [generator.getrandbits(64) for _ in range(DATA_SLOTS)]
        words = data + encode_row(data)
        count = 1 + row % 5
        erasures = generator.sample(range(SLOTS), count)
        if row < 12:
            erasures = sorted(set([row] + erasures[:3]))
        mask = sum(1 << slot for slot in erasures)
        lines += [_hex(w) for w in words] + [_hex(mask)]
    return lines


OP_END, OP_PACKET, OP_TIMEOUT, OP_RELEASE, OP_RESET = 0, 1, 2, 3, 4


def block_script():
    """Radio packet events that walk every region state, with random traffic after."""
    generator = random.Random(3)
    events = []

    def packet(block, slot, good=True, valid=True):
        events.append((OP_PACKET, block & BLOCK_MASK, slot, good, valid))

    for slot in range(SLOTS):
        if slot != 3:
            packet(100, slot)
    for slot in [0, 1, 2, 4, 5]:
        packet(101, slot)
    packet(101, 5)
    packet(101, 3, good=False)
    packet(101, 3)
    packet(105, 2)
    packet(101, 6, valid=False)
    for slot in range(6, SLOTS):
        packet(101, slot)
    events.append((OP_RELEASE, 0))
    events.append((OP_RELEASE, 1))
    packet(104, 0)
    packet(100, 1)
    for slot in [1, 3, 5, 8, 10]:
        packet(102, slot, good=False)
    packet(102, 11)
    events.append((OP_TIMEOUT, 0))
    packet(106, 8, good=False)
    packet(110, 3)
    for slot in [0, 2, 3, 4, 6, 7]:
        packet(111, slot)
    packet(111, 8, good=False)
    packet(111, 8)
    packet(111, 9)
    packet(111, 11)
    packet(111, 10)
    for slot in range(SLOTS):
        packet(0xFFFE + slot // 6, slot, good=(slot % 5 != 2))
    events.append((OP_RESET,))
    packet(50, 0)
    packet(49, 1)
    for _ in range(300):
        roll = generator.random()
        if roll < 0.03:
            events.append((OP_TIMEOUT, generator.randrange(REGIONS)))
        elif roll < 0.10:
            events.append((OP_RELEASE, generator.randrange(REGIONS)))
        elif roll < 0.11:
            events.append((OP_RESET,))
        else:
            packet(200 + generator.randrange(-3, 9), generator.randrange(16),
                   good=generator.random() < 0.8, valid=generator.random() < 0.95)
    return events


def block_vectors():
    tracker = BlockTracker()
    lines = []
    for event in block_script():
        op = event[0]
        closes = []
        decision = 0
        if op == OP_PACKET:
            _, block, slot, good, valid = event
            word = link_word(block, slot)
            if not valid:
                word ^= 1 << 50
            decision = tracker.link(word)
            closes = tracker.end(good)
            lines.append(_hex((op << 60) | (int(good) << 56)))
            lines.append(_hex(word))
        elif op == OP_TIMEOUT:
            close = tracker.timeout(event[1])
            closes = [close] if close else []
            lines.append(_hex((op << 60) | event[1]))
        elif op == OP_RELEASE:
            tracker.release(event[1])
            lines.append(_hex((op << 60) | event[1]))
        else:
            tracker.reset()
            lines.append(_hex(op << 60))
        lines.append(_hex((decision << 60) | (len(closes) << 56)))
        lines.append(_hex((tracker.received << 48) | (tracker.rebuilt << 32) | (tracker.unrecoverable << 16)
                          | tracker.dropped))
        for close in closes:
            lines.append(_hex((close.reason << 32) | (close.mask << 16) | close.block))
    lines.append(_hex(OP_END << 60))
    return lines


W_END, W_HEADER, W_GOOD, W_RESET = 0, 1, 2, 3


def window_script():
    generator = random.Random(4)
    events = []
    channel = 5
    for seq in [1000, 1001, 1000, 1064, 1000, 1000 + 64 * 63, 1000, 999, 959, 5096, 1000 + 64 * 64]:
        events.append((W_HEADER, channel, seq))
        events.append((W_GOOD, channel, seq))
    events += [(W_GOOD, 6, 640), (W_GOOD, 6, 650), (W_HEADER, 6, 640), (W_HEADER, 6, 650), (W_HEADER, 6, 651)]
    base = 0xFFFFFF00
    for k in range(0, 600, 37):
        events.append((W_HEADER, 7, (base + k) & 0xFFFFFFFF))
        events.append((W_GOOD, 7, (base + k) & 0xFFFFFFFF))
    for seq in [20, 20 + 4096, 20, 21, 20 + 4096 + 64 * 127, 25 + 4096]:
        events.append((W_HEADER, 9, seq))
        events.append((W_GOOD, 9, seq))
    events.append((W_RESET,))
    events.append((W_HEADER, 5, 1000))
    events.append((W_GOOD, 5, 1000))
    heads = [generator.getrandbits(32) for _ in range(CHANNELS)]
    for _ in range(1500):
        c = generator.randrange(CHANNELS)
        roll = generator.random()
        if roll < 0.02:
            heads[c] = (heads[c] + generator.choice([4096, 4032, 4160, 1 << 20, 1 << 31])) & 0xFFFFFFFF
        step = generator.randrange(-300, 200)
        seq = (heads[c] + step) & 0xFFFFFFFF
        if step > 0:
            heads[c] = seq
        events.append((generator.choice([W_HEADER, W_GOOD, W_GOOD]), c, seq))
    return events


def window_vectors():
    merger = Merger()
    lines = []
    for event in window_script():
        op = event[0]
        if op == W_RESET:
            merger.reset()
            lines.append(_hex(op << 60))
            continue
        _, channel, seq = event
        if op == W_HEADER:
            result = not merger.bit_set(channel, seq)
        else:
            result = merger.end_good(channel, seq)
        lines.append(_hex((op << 60) | (int(result) << 56) | (channel << 32) | seq))
    lines.append(_hex(W_END << 60))
    return lines


VECTORS = {
    "link_crc.hex": (link_vectors, "link words, CRC-16 in bits 63:48"),
    "rs_rows.hex": (rs_vectors, "per row: slot words 0 to 11 of one column set, then the erasure mask"),
    "block_rules.hex": (block_vectors, "events (packet events add the link word), each followed by decision, counters and closes"),
    "window_rules.hex": (window_vectors, "header checks and good ends with the expected result"),
}


def write_vectors(directory):
    directory.mkdir(parents=True, exist_ok=True)
    for name, (build, title) in VECTORS.items():
        _write(directory / name, build(), title)


def read_vectors(path):
    lines = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            lines.append(line)
    return lines


# self-test

def self_test(directory):
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    expect(crc16_bytes(b"123456789") == 0x29B1, "CRC-16 check value of 123456789 is not 0x29B1")
    expect(EXP[8] == 0x1D, "alpha^8 is not 0x1d")
    expect(len(set(EXP[:255])) == 255, "alpha is not primitive")
    for a in range(1, 256):
        if gf_mul(a, gf_inv(a)) != 1:
            failures.append("inverse of {:#x} is wrong".format(a))
            break
    expect(gf_mul(0x80, 0x02) == 0x1D, "0x80 * 0x02 is not 0x1d")

    generator = random.Random(7)
    for trial in range(4):
        data = [make_slot(0x1000 + trial, trial * 77, generator.randrange(1, 300), trial) for _ in range(DATA_SLOTS)]
        slots = encode_block(data)
        expect(check_block(slots), "encoded block has nonzero syndromes")
        for count in range(1, 5):
            erasures = sorted(generator.sample(range(SLOTS), count))
            received = {s: slots[s] for s in range(SLOTS) if s not in erasures}
            targets = [s for s in erasures if s < DATA_SLOTS]
            rebuilt = solve_words(received, erasures, targets)
            for s in targets:
                expect(rebuilt[s] == slots[s], "slot {} not rebuilt from erasures {}".format(s, erasures))

    expect(copy_shape(0) == (1, 0) and copy_shape(9) == (2, 7) and copy_shape(300) == (32, 0),
           "copy length rule")
    short = make_slot(0x1000, 5, 3, 1)
    expect(egress_copy(short, True) == [(short[0], False, False, 0), (0, True, False, 0)],
           "one-word copy ends on an all-zero word")
    long = make_slot(0x1000, 6, 20, 1)
    expect(egress_copy(long, False)[2] == (long[2], True, True, 4) and len(egress_copy(long, False)) == 3,
           "copy of three words ends on its last word")
    valid, block, slot = parse_link(link_word(0xBEEF, 11))
    expect(valid and block == 0xBEEF and slot == 11, "link word round trip")
    expect(not parse_link(link_word(1, 12))[0], "slot index 12 accepted")
    expect(not parse_link(link_word(1, 2) ^ (1 << 30))[0], "reserved bit error accepted")
    expect(block_later(0, 0xFFFF) and not block_later(0xFFFF, 0) and not block_later(5, 5), "serial compare")

    tracker = BlockTracker()
    for s in range(SLOTS):
        if s not in (3, 11):
            tracker.link(link_word(40, s))
            closes = tracker.end(True)
            if s == 8:
                expect(len(closes) == 1 and closes[0].erasures == [3, 9, 10, 11], "eighth good slot close")
    expect(tracker.link(link_word(40, 9)) == LATE_PARITY, "slot after close is late")
    tracker.end(True)
    expect(tracker.link(link_word(44, 0)) == BUSY, "region held by block 40 not busy")
    expect(tracker.end(True) == [], "busy packet closed something")
    expect(tracker.rebuilt == 1 and tracker.dropped == 1, "counters after close")
    tracker.release(0)
    for s in range(DATA_SLOTS):
        tracker.link(link_word(48, s))
        tracker.end(s != 0)
    tracker.link(link_word(48, 8))
    tracker.end(False)
    for s in [9, 10]:
        tracker.link(link_word(48, s))
        tracker.end(False)
    closes = []
    for s in [0, 1]:
        tracker.link(link_word(49, s))
        closes += tracker.end(True)
    expect(len(closes) == 1 and closes[0].block == 48 and len(closes[0].erasures) == 5, "later block close")
    expect(tracker.unrecoverable == 1, "unrecoverable count")

    tracker = BlockTracker()
    for s in [0, 2, 3, 4, 6, 7]:
        tracker.link(link_word(52, s))
        tracker.end(True)
    tracker.link(link_word(52, 8))
    tracker.end(False)
    expect(tracker.link(link_word(52, 8)) == DUPLICATE, "parity slot stored again after a bad copy")
    tracker.end(True)
    tracker.link(link_word(52, 9))
    tracker.end(True)
    tracker.link(link_word(52, 11))
    closes = tracker.end(True)
    expect(len(closes) == 1 and closes[0].erasures == [1, 5, 8, 10] and closes[0].reason == CLOSE_EIGHTH,
           "parity slot kept erased")
    expect(tracker.link(link_word(53, 8)) == STORE, "parity slot of the next block not stored")
    tracker.end(False, 0)
    expect(tracker.link(link_word(53, 8)) == STORE, "parity slot cut before its first word kept erased")
    tracker.end(True)
    tracker.link(link_word(53, 1))
    tracker.end(False)
    expect(tracker.link(link_word(53, 1)) == STORE, "data slot not stored again after a bad copy")
    tracker.end(True)
    expect(tracker.dropped == 1 and tracker.received == 10, "counters with slots sent again")

    merger = Merger()
    expect(merger.end_good(0, 1000) and not merger.end_good(0, 1000), "second good copy")
    expect(merger.end_good(0, 1000 + 4096) and merger.bit_set(0, 1000), "jump of 4096 leaves 1000 late")
    expect(merger.end_good(0, 1000 + 4096 + 4096 - 64), "word reused after the window moved")

    merger = Merger()
    merger.channel_map[2] = (True, 0xA222)
    expect(merger.fiber_header(0xA222, 500) == (True, 2) and merger.end_good(2, 500), "first fiber copy")
    expect(merger.fiber_header(0xA222, 500) == (False, 2), "late fiber copy forwarded")
    expect(merger.fiber_header(0xA222, 500, room=False) == (False, 2), "late fiber copy without room forwarded")
    expect(merger.fiber_header(0x5555, 500) == (False, None), "unmapped fiber copy forwarded")
    expect(merger.fiber_header(0xA222, 501, room=False) == (False, 2), "fiber copy without room forwarded")
    expect(merger.fiber_header(0xA222, 500 - 4096 + (1 << 32)) == (False, 2),
           "fiber copy behind the window forwarded")
    expect(merger.fiber_header(0xA222, 502) == (True, 2), "new fiber copy dropped")
    merger.fiber_cut()
    expect(merger.late == 2, "late fiber copies counted {} times, expected 2".format(merger.late))
    expect(merger.dropped == 4, "dropped fiber copies counted {} times, expected 4, late copies left out".format(
        merger.dropped))

    for name, (build, _) in VECTORS.items():
        path = directory / name
        if not path.exists():
            failures.append("{} is missing".format(path))
            continue
        if read_vectors(path) != build():
            failures.append("{} differs from the model".format(path))

    for message in failures:
        print("FAIL " + message)
    print("self-test: {} failed".format(len(failures)) if failures else "self-test: pass")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--write-vectors", action="store_true")
    parser.add_argument("--cases", type=Path, default=CASES)
    arguments = parser.parse_args()
    if arguments.write_vectors:
        write_vectors(arguments.cases)
    if arguments.self_test:
        return 0 if self_test(arguments.cases) else 1
    if not arguments.write_vectors:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())

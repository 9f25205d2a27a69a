"""Bit-exact, untimed reference model of the Leopon-HCU lane and top."""

import math
from collections import namedtuple
from types import SimpleNamespace

SQRT_WIDTH = 16
ENERGY_MAX = (1 << 14) - 1
PIXELS = 1024

FLAG_OVF = 1 << 0
FLAG_EPOCH = 1 << 1
FLAG_COEF = 1 << 2
FLAG_RANGE = 1 << 3
FLAG_LATE = 1 << 4


# Bit fields

def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def _put(value, low, width, name, signed=False):
    if signed:
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            raise ValueError(f"{name} = {value} does not fit {width} signed bits")
        value &= (1 << width) - 1
    elif not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit {width} bits")
    return value << low


# Coefficient words

EnergyCoef = namedtuple("EnergyCoef", "a b t c inv2a")
WalkCoef = namedtuple("WalkCoef", "p0 p1 p2")


def pack_energy(a, b, t, c, inv2a):
    return (_put(a, 0, 12, "a")
            | _put(b, 12, 12, "b", signed=True)
            | _put(t, 24, 12, "t")
            | _put(c, 36, 16, "c")
            | _put(inv2a, 52, 12, "inv2a"))


def unpack_energy(word):
    return EnergyCoef(a=bits(word, 0, 12),
                      b=to_signed(bits(word, 12, 12), 12),
                      t=bits(word, 24, 12),
                      c=bits(word, 36, 16),
                      inv2a=bits(word, 52, 12))


def pack_walk(p0, p1, p2):
    return (_put(p0, 0, 20, "p0")
            | _put(p1, 20, 14, "p1")
            | _put(p2, 34, 16, "p2", signed=True))


def unpack_walk(word):
    return WalkCoef(p0=bits(word, 0, 20),
                    p1=bits(word, 20, 14),
                    p2=to_signed(bits(word, 34, 16), 16))


def inv2a_for(a):
    """Coded 1/(2a), 11 fraction bits, for a gain with 10 fraction bits."""
    if a <= 0:
        raise ValueError("gain must be positive")
    return (2 * (1 << 20) + a) // (2 * a)


# Energy

def energy_steps(tot, energy_word, width=SQRT_WIDTH):
    if not 0 <= tot < (1 << 11):
        raise ValueError(f"ToT {tot} does not fit 11 bits")
    coef = unpack_energy(energy_word)
    s = SimpleNamespace()

    s.u = tot - coef.b
    s.at = (coef.a * coef.t) >> 8
    s.ac4 = (coef.a * coef.c) >> 4
    s.v = 4 * s.u - s.at

    v_limit = (1 << width) - 1
    s.v_clamp = abs(s.v) > v_limit
    s.vmag = min(abs(s.v), v_limit)

    disc_limit = (1 << (2 * width)) - 1
    s.disc_clamp = s.vmag * s.vmag + s.ac4 > disc_limit
    s.disc = min(s.vmag * s.vmag + s.ac4, disc_limit)
    s.root = math.isqrt(s.disc)

    s.num = 4 * s.u + s.at + s.root
    s.no_root = s.num <= 0
    if s.no_root:
        s.rounded = 0
    else:
        s.rounded = (s.num * coef.inv2a + (1 << 12)) >> 13
    s.e_clamp = s.rounded > ENERGY_MAX
    s.energy = min(s.rounded, ENERGY_MAX)

    s.range = s.v_clamp or s.disc_clamp or s.no_root or s.e_clamp
    return s


def energy(tot, energy_word, width=SQRT_WIDTH):
    s = energy_steps(tot, energy_word, width)
    return s.energy, s.range


# Walk correction

SEED = [((1 << 18) + 129 + 2 * i) // (2 * (129 + 2 * i)) for i in range(64)]


def reciprocal(d):
    """Return (r1, lz) with r1 / 2^29 close to 2^-lz / d, for d in 1 to 2^14 - 1."""
    if not 0 < d < (1 << 14):
        raise ValueError(f"divisor {d} outside 1 to 16383")
    lz = 14 - d.bit_length()
    dn = (d << lz) & 0x3FFF
    r0 = SEED[bits(dn, 7, 6)]
    x = (dn * r0) >> 8
    r1 = (r0 * ((1 << 16) - x)) >> 9
    return r1, lz


def walk_steps(energy_value, walk_word, timestamp):
    coef = unpack_walk(walk_word)
    s = SimpleNamespace(lz=None, r1=None)

    s.d = energy_value - coef.p1
    s.range = s.d <= 0
    if s.range:
        s.q = 0
    else:
        s.r1, s.lz = reciprocal(s.d)
        s.q = (coef.p0 * s.r1) >> (29 - s.lz)

    s.walk = s.q + coef.p2
    s.unwrapped = timestamp - s.walk
    s.time = s.unwrapped % (1 << 32)
    return s


def walk(energy_value, walk_word, timestamp):
    s = walk_steps(energy_value, walk_word, timestamp)
    return s.time, s.range


# Link words

KIND_HIT = 0b01
KIND_EPOCH = 0b10

COARSE_LOW_END = 1024
COARSE_HIGH_START = 3072
LATE_WINDOW_EDGES = 1024


def binary_to_gray(value):
    return value ^ (value >> 1)


def gray_to_binary(gray):
    value = 0
    while gray:
        value ^= gray
        gray >>= 1
    return value


def link_hit(pixel, coarse, fine, tot):
    """Hit word with the coarse time given in binary."""
    if not 0 <= coarse < 4096:
        raise ValueError(f"coarse time {coarse} does not fit 12 bits")
    return ((KIND_HIT << 38)
            | _put(pixel, 28, 10, "pixel")
            | _put(binary_to_gray(coarse), 16, 12, "coarse")
            | _put(fine, 11, 5, "fine")
            | _put(tot, 0, 11, "ToT"))


def link_epoch(number):
    return (KIND_EPOCH << 38) | _put(number, 23, 15, "epoch")


def link_error(kind=0b00, payload=0):
    if kind not in (0b00, 0b11):
        raise ValueError("error words have kind 00 or 11")
    return (kind << 38) | _put(payload, 0, 38, "payload")


def timestamp_of(epoch, coarse, fine):
    return (bits(epoch, 0, 15) << 17) | (bits(coarse, 0, 12) << 5) | bits(fine, 0, 5)


# Each word read from a lane's FIFO, with its marks. discard is set when the
# word was read while the lane was disabled, in BIST or flushing after a link
# reset. window is set when the FIFO took the word at one of the first
# LATE_WINDOW_EDGES link edges after the last epoch word that it took.
LinkEntry = namedtuple("LinkEntry", "word drop epoch_drop discard window",
                       defaults=(False, False, False, True))


def link_fifo_entries(arrivals):
    """Marked FIFO contents from arrivals, and the drop count.

    An arrival is (word, dropped) or (word, dropped, edge), edge being the
    number of the link edge that took the word. Without edges every entry is
    in the late window.
    """
    entries = []
    drops = 0
    drop_pending = False
    epoch_drop_pending = False
    epoch_edge = None
    for word, dropped, *rest in arrivals:
        window = True
        if rest:
            edge = rest[0]
            window = epoch_edge is not None and 0 < edge - epoch_edge <= LATE_WINDOW_EDGES
            # A dropped epoch word restarts the count too. Its epoch-drop
            # mark unlocks the tracker, so no hit can tell.
            if bits(word, 38, 2) == KIND_EPOCH:
                epoch_edge = edge
        if dropped:
            drops += 1
            drop_pending = True
            if bits(word, 38, 2) == KIND_EPOCH:
                epoch_drop_pending = True
            continue
        entries.append(LinkEntry(word, drop_pending, epoch_drop_pending, window=window))
        drop_pending = False
        epoch_drop_pending = False
    return entries, drops


# Epoch tracking

def coarse_region(coarse):
    if coarse < COARSE_LOW_END:
        return "LOW"
    if coarse >= COARSE_HIGH_START:
        return "HIGH"
    return "MID"


class EpochTracker:

    def __init__(self):
        self.epoch = 0
        self.locked = False
        self.fresh = False
        self.seen_high = False

    def load(self, number):
        self.epoch = number
        self.locked = True
        self.fresh = True
        self.seen_high = False

    def unlock(self):
        """Unlock, and return True when this was a change from locked."""
        was_locked = self.locked
        self.locked = False
        return was_locked

    def hit(self, coarse, window=True):
        """Return (epoch, flags, lost) for a hit with binary coarse time.

        window is the hit's late-window bit from the link FIFO.
        """
        if not self.locked:
            return self.epoch, FLAG_EPOCH, False

        region = coarse_region(coarse)
        if self.fresh and window:
            if region == "HIGH":
                return (self.epoch - 1) % (1 << 15), FLAG_LATE, False
            if region == "MID":
                self.fresh = False
            return self.epoch, 0, False

        self.fresh = False
        if region == "HIGH":
            self.seen_high = True
        elif region == "LOW" and self.seen_high:
            self.locked = False
            return self.epoch, FLAG_EPOCH, True
        return self.epoch, 0, False


# Calibrated hit word

HitWord = namedtuple("HitWord", "present lane pixel time energy flags")


def pack_hit(lane, pixel, time, energy_value, flags, present=1):
    return (_put(present, 63, 1, "present")
            | _put(lane, 61, 2, "lane")
            | _put(pixel, 51, 10, "pixel")
            | _put(time, 19, 32, "time")
            | _put(energy_value, 5, 14, "energy")
            | _put(flags, 0, 5, "flags"))


def unpack_hit(word):
    return HitWord(present=bits(word, 63, 1),
                   lane=bits(word, 61, 2),
                   pixel=bits(word, 51, 10),
                   time=bits(word, 19, 32),
                   energy=bits(word, 5, 14),
                   flags=bits(word, 0, 5))


def calibrate(tot, timestamp, energy_word, walk_word, width=SQRT_WIDTH):
    """Return (E, corrected time, flags) for one hit, flags holding RANGE only."""
    energy_value, energy_range = energy(tot, energy_word, width)
    time, walk_range = walk(energy_value, walk_word, timestamp)
    flags = FLAG_RANGE if energy_range or walk_range else 0
    return energy_value, time, flags


# Lane

class Lane:

    def __init__(self, lane_id=0, width=SQRT_WIDTH):
        self.lane_id = lane_id
        self.width = width
        self.energy_bank = [None] * PIXELS
        self.walk_bank = [None] * PIXELS
        self.coef_valid = False
        self.tracker = EpochTracker()
        self.ovf_pending = False
        self.err_words = 0
        self.discards = 0
        self.epoch_lost = 0

    # coefficient commands, in slot order
    def write_coef(self, pixel, energy_word, walk_word):
        self.energy_bank[pixel] = energy_word
        self.walk_bank[pixel] = walk_word

    def set_coef_valid(self, flag):
        self.coef_valid = bool(flag)

    def leave_bist(self):
        self.coef_valid = False

    def hold_unlocked(self):
        """Lane disabled, in BIST or seeing a link reset: unlocked, not counted."""
        self.tracker.unlock()

    def process(self, entry):
        """Decode one FIFO word and return its hit word, or None."""
        if entry.discard:
            self.hold_unlocked()
        if entry.epoch_drop and self.tracker.unlock():
            self.epoch_lost += 1
        if entry.drop:
            self.ovf_pending = True

        if entry.discard:
            self.discards += 1
            return None

        kind = bits(entry.word, 38, 2)
        if kind == KIND_EPOCH:
            self.tracker.load(bits(entry.word, 23, 15))
            return None
        if kind != KIND_HIT:
            self.err_words += 1
            return None

        pixel = bits(entry.word, 28, 10)
        coarse = gray_to_binary(bits(entry.word, 16, 12))
        fine = bits(entry.word, 11, 5)
        tot = bits(entry.word, 0, 11)

        epoch, flags, lost = self.tracker.hit(coarse, entry.window)
        if lost:
            self.epoch_lost += 1
        if self.ovf_pending:
            flags |= FLAG_OVF
            self.ovf_pending = False
        if not self.coef_valid:
            flags |= FLAG_COEF

        energy_word = self.energy_bank[pixel]
        walk_word = self.walk_bank[pixel]
        if energy_word is None or walk_word is None:
            raise ValueError(f"lane {self.lane_id} pixel {pixel} has no coefficients")

        timestamp = timestamp_of(epoch, coarse, fine)
        energy_value, time, range_flags = calibrate(tot, timestamp, energy_word,
                                                    walk_word, self.width)
        return pack_hit(self.lane_id, pixel, time, energy_value, flags | range_flags)

    def run(self, entries):
        hits = []
        for entry in entries:
            if not isinstance(entry, LinkEntry):
                entry = LinkEntry(entry)
            hit = self.process(entry)
            if hit is not None:
                hits.append(hit)
        return hits


def run_lane(entries, coefficients, coef_valid, lane_id=0, width=SQRT_WIDTH):
    """Ordered hit words of one lane.

    coefficients maps a pixel to its (energy word, walk word). Plain integers
    in entries are taken as unmarked words.
    """
    lane = Lane(lane_id, width)
    for pixel, (energy_word, walk_word) in coefficients.items():
        lane.write_coef(pixel, energy_word, walk_word)
    lane.set_coef_valid(coef_valid)
    return lane.run(entries)


# Configuration packets

SYNC_REQUEST = 0xA5
SYNC_RESPONSE = 0x5A

PACKET_COEF_WRITE = 1
PACKET_REG_WRITE = 2
PACKET_REG_READ = 3
PACKET_BIST = 4
PACKET_LENGTH = {PACKET_COEF_WRITE: 4, PACKET_REG_WRITE: 1, PACKET_REG_READ: 0, PACKET_BIST: 1}

RESPONSE_READ = 3
RESPONSE_ERROR = 14

ERROR_CHECK = 1
ERROR_TYPE = 2
ERROR_LENGTH = 3
ERROR_BUSY = 4
ERROR_BIST_REFUSED = 5
ERROR_REGISTER = 6

BIST_KEY = 0xB1570001


def check_word(words):
    folded = 0
    for word in words:
        folded ^= word
    return ~folded & 0xFFFFFFFF


def header(packet_type, length, argument):
    return ((SYNC_REQUEST << 24)
            | _put(packet_type, 20, 4, "type")
            | _put(length, 16, 4, "len")
            | _put(argument, 0, 16, "argument"))


def encode_packet(packet_type, argument, data, length=None):
    """Header, data words and check word. length overrides len for bad packets."""
    if length is None:
        length = len(data)
    words = [header(packet_type, length, argument)] + [_put(w, 0, 32, "data") for w in data]
    return words + [check_word(words)]


def coef_write_packet(lane, pixel, energy_word, walk_word):
    argument = _put(lane, 10, 2, "lane") | _put(pixel, 0, 10, "pixel")
    data = [energy_word & 0xFFFFFFFF, energy_word >> 32,
            walk_word & 0xFFFFFFFF, walk_word >> 32]
    return encode_packet(PACKET_COEF_WRITE, argument, data)


def reg_write_packet(address, value):
    return encode_packet(PACKET_REG_WRITE, _put(address, 0, 8, "address"), [value])


def reg_read_packet(address):
    return encode_packet(PACKET_REG_READ, _put(address, 0, 8, "address"), [])


def bist_packet(key=BIST_KEY):
    return encode_packet(PACKET_BIST, 0, [key])


def read_response(address, value):
    return [(SYNC_RESPONSE << 24) | (RESPONSE_READ << 20) | (1 << 16) | address, value]


def error_response(code):
    return [(SYNC_RESPONSE << 24) | (RESPONSE_ERROR << 20) | code]


# Registers

REG_ID = 0x00
REG_CTRL = 0x01
REG_COEF_VALID = 0x02
REG_STATUS = 0x03
REG_BIST_FAIL = 0x04
REG_OUT_HITS = 0x08
REG_MERGE_DISCARDS = 0x09
REG_DROPS = 0x10
REG_ERR_WORDS = 0x14
REG_DISCARDS = 0x18
REG_EPOCH_LOST = 0x1C

ID_VALUE = 0x48435501
LANE_COUNTERS = {"drops": REG_DROPS, "err_words": REG_ERR_WORDS,
                 "discards": REG_DISCARDS, "epoch_lost": REG_EPOCH_LOST}


class Registers:
    """Register file after a core reset. drained and buffer_empty follow the design."""

    def __init__(self):
        self.ctrl = 0
        self.coef_valid = [False] * 4
        self.drained = [True] * 4
        self.buffer_empty = True
        self.bist_running = False
        self.bist_done = False
        self.bist_fail = 0
        self.out_hits = 0
        self.merge_discards = 0
        self.lane_counts = {name: [0] * 4 for name in LANE_COUNTERS}

    # counters
    def count_lane(self, name, lane, events=1):
        counts = self.lane_counts[name]
        counts[lane] = min(counts[lane] + events, 0xFFFF)

    def count_out_hits(self, events=1):
        self.out_hits = (self.out_hits + events) & 0xFFFFFFFF

    def count_merge_discards(self, events=1):
        self.merge_discards = (self.merge_discards + events) & 0xFFFFFFFF

    def status(self):
        drained = sum(1 << k for k in range(4) if self.drained[k])
        bist_pass = self.bist_done and self.bist_fail == 0
        return (drained
                | int(self.buffer_empty) << 4
                | int(self.bist_running) << 5
                | int(self.bist_done) << 6
                | int(bist_pass) << 7)

    def read(self, address):
        """Register value, or None for an unknown address."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_COEF_VALID:
            return sum(1 << k for k in range(4) if self.coef_valid[k])
        if address == REG_STATUS:
            return self.status()
        if address == REG_BIST_FAIL:
            return self.bist_fail
        if address == REG_OUT_HITS:
            return self.out_hits
        if address == REG_MERGE_DISCARDS:
            return self.merge_discards
        for name, base in LANE_COUNTERS.items():
            if base <= address < base + 4:
                return self.lane_counts[name][address - base]
        return None

    def writable(self, address):
        return address in (REG_CTRL, REG_COEF_VALID)

    def can_start_bist(self):
        return (not self.bist_running
                and bits(self.ctrl, 0, 4) == 0
                and all(self.drained)
                and self.buffer_empty)

    def finish_bist(self, fail_bits):
        self.bist_running = False
        self.bist_done = True
        self.bist_fail = fail_bits & 0xFFFFF
        self.coef_valid = [False] * 4


# Packet decoder

class ConfigDecoder:
    """feed() takes one word and returns the response words it causes.

    Accepted commands are appended to effects. A lane in blocked_lanes does
    not return its command credit within the 4,096-cycle wait.
    """

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else Registers()
        self.blocked_lanes = set()
        self.effects = []
        self.packet = None

    def feed(self, word):
        if self.packet is None:
            return self._header(word)

        self.packet.append(word)
        if len(self.packet) < PACKET_LENGTH[self._type()] + 2:
            return []

        packet = self.packet
        self.packet = None
        if packet[-1] != check_word(packet[:-1]):
            return error_response(ERROR_CHECK)
        return self._execute(packet[0], packet[1:-1])

    def run(self, words):
        responses = []
        for word in words:
            responses += self.feed(word)
        return responses

    def _type(self):
        return bits(self.packet[0], 20, 4)

    def _header(self, word):
        if bits(word, 24, 8) != SYNC_REQUEST:
            return []
        packet_type = bits(word, 20, 4)
        if packet_type not in PACKET_LENGTH:
            return error_response(ERROR_TYPE)
        if bits(word, 16, 4) != PACKET_LENGTH[packet_type]:
            return error_response(ERROR_LENGTH)
        self.packet = [word]
        return []

    def _execute(self, head, data):
        registers = self.registers
        packet_type = bits(head, 20, 4)
        argument = bits(head, 0, 16)

        if packet_type == PACKET_COEF_WRITE:
            lane = bits(argument, 10, 2)
            if registers.bist_running or lane in self.blocked_lanes:
                return error_response(ERROR_BUSY)
            energy_word = data[0] | data[1] << 32
            walk_word = data[2] | data[3] << 32
            self.effects.append(("coef_write", lane, bits(argument, 0, 10), energy_word, walk_word))
            return []

        if packet_type == PACKET_REG_WRITE:
            address = bits(argument, 0, 8)
            if registers.bist_running:
                return error_response(ERROR_BUSY)
            if not registers.writable(address):
                return error_response(ERROR_REGISTER)
            self.effects.append(("reg_write", address, data[0]))
            if address == REG_CTRL:
                registers.ctrl = bits(data[0], 0, 5)
            else:
                for lane in range(4):
                    flag = bool(bits(data[0], lane, 1))
                    self.effects.append(("coef_flag", lane, flag))
                    registers.coef_valid[lane] = flag
            return []

        if packet_type == PACKET_REG_READ:
            address = bits(argument, 0, 8)
            value = registers.read(address)
            if value is None:
                return error_response(ERROR_REGISTER)
            return read_response(address, value)

        if data[0] != BIST_KEY or not registers.can_start_bist():
            return error_response(ERROR_BIST_REFUSED)
        registers.bist_running = True
        registers.bist_done = False
        registers.bist_fail = 0
        self.effects.append(("bist_start",))
        return []


# Output beats

def stamp_lane(hit, lane):
    return (hit & ~(0b11 << 61)) | _put(lane, 61, 2, "lane")


def pack_beat(slot0, slot1=None):
    if not bits(slot0, 63, 1):
        raise ValueError("slot 0 of a beat must hold a hit")
    if slot1 is None:
        slot1 = 0
    elif not bits(slot1, 63, 1):
        raise ValueError("a hit in slot 1 must have its present bit set")
    return slot0 | slot1 << 64


def unpack_beat(beat):
    """Return the hits of a beat in order, slot 0 first."""
    slot0 = bits(beat, 0, 64)
    slot1 = bits(beat, 64, 64)
    if not bits(slot0, 63, 1):
        raise ValueError(f"beat {beat:032x} has no hit in slot 0")
    if bits(slot1, 63, 1):
        return [slot0, slot1]
    if slot1:
        raise ValueError(f"beat {beat:032x} has an empty slot 1 that is not zero")
    return [slot0]


def hits_by_lane(beats):
    """Split a beat sequence into the ordered hits of each lane."""
    lanes = {k: [] for k in range(4)}
    for beat in beats:
        for hit in unpack_beat(beat):
            lanes[bits(hit, 61, 2)].append(hit)
    return lanes

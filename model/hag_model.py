import argparse
import re
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "hag_pkg.sv"


# PACKAGE CONSTANTS

def read_package(path=PACKAGE):
    text = Path(path).read_text()
    values = {}
    pattern = re.compile(r"parameter\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
    for name, value in pattern.findall(text):
        value = value.strip()
        sized = re.fullmatch(r"\d*'([hdb])([0-9a-fA-F_]+)", value)
        if sized:
            base = {"h": 16, "d": 10, "b": 2}[sized.group(1)]
            values[name] = int(sized.group(2).replace("_", ""), base)
        elif re.fullmatch(r"\d+", value):
            values[name] = int(value)
    return values


PACKAGE_VALUES = read_package()
TAPS = PACKAGE_VALUES["TAPS"]
INTEGRATOR_DEPTH = PACKAGE_VALUES.get("INTEG_STAGES", 0)   # not given in the specification

# GEOMETRY AND FORMATS
NUM_PMT = 31
NUM_PART = 4
LANES = 8
SAMPLE_MAX = 1023
BASE_FRAC = 6
CHARGE_W = 18
TOT_MAX = 255
STAMP_MASK = (1 << 32) - 1
TIME_MASK = (1 << 48) - 1
PROD_SHIFT = 8
SUM_W = 23
DELTA_W = 28
BASE_WORD_LIMIT = 63              # words after a FULL_TIME or SLICE before the next HIT needs one

ITEM_HIT, ITEM_SLICE, ITEM_GAP = 0, 1, 2
PK_HIT, PK_FULL_TIME, PK_SLICE, PK_COINC_A, PK_COINC_B, PK_GAP = 1, 2, 3, 4, 5, 6

RAW_RING_WORDS = 512
PACKED_RING_WORDS = 2048
RING_MARGIN = 64
RINGS = 5
PACKED_RING = 4
BURST_MAX = 32
BURST_TAG = 0xA0
FILLER = (1 << 64) - 1
COUNT_MAX = 65535


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def earlier(a, b):
    return signed(a - b, 32) < 0


# INTERPRETATION SWITCHES

@dataclass(frozen=True)
class Options:
    """Readings of the specification that the model has to choose between.

    The defaults are the model's readings. The other values exist so that a
    case can be checked for whether its expectations depend on the choice.
    """
    freeze_closing_sample: bool = False   # closing sample of a pulse also frozen
    saturate_on_reach: bool = False       # close saturated on the 255th sample itself
    dead_time_exclusive: bool = False     # more than TAPS samples between crossings
    base_word_limit: int = BASE_WORD_LIMIT


# REGISTER FILE
# Release 1.4 adds COINC_COUNT at 0x028 and its own ID value.
ID_VALUE = {"1.3": 0x4841_4701, "1.4": 0x4841_4702, "1.5": 0x4841_4703}
COINC_COUNT_ADDRESS = 0x028
COINC_COUNT_MAX = 0xFFFF


class Config:
    def __init__(self, release="1.5"):
        if release not in ID_VALUE:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.ring_enable = 0
        self.merge_enable = False
        self.window = 16
        self.thr_high = 384
        self.thr_low = 128
        self.thr_period = 1024
        self.thr_ctrl = 4
        self.drop_mark = 448
        self.perf_ctrl = 0
        self.neighbour = [0] * NUM_PMT
        self.dir_weight = [0] * NUM_PMT
        self.channel_enable = [False] * (NUM_PART * LANES)
        self.threshold = [32] * (NUM_PART * LANES)
        self.shift = [4] * (NUM_PART * LANES)
        self.weights = [[1] * 8 for _ in range(NUM_PART * LANES)]

    @classmethod
    def from_writes(cls, writes):
        config = cls()
        for address, data in writes:
            if not config.write(address, data):
                raise ValueError(f"write to 0x{address:03x} is not a writable register")
        return config

    def write(self, address, data):
        """Apply one AXI write, or return False where the slave answers SLVERR."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address >= 0x800:
            return self._write_partition((address - 0x800) >> 8, address & 0xFF, data)
        simple = {
            0x004: "ctrl", 0x00C: "window", 0x010: "thr_high", 0x014: "thr_low",
            0x018: "thr_period", 0x01C: "thr_ctrl", 0x020: "drop_mark", 0x180: "perf_ctrl",
        }
        if address in simple:
            name = simple[address]
            if name == "ctrl":
                self.ring_enable = data & 0x1F
                self.merge_enable = bool(data >> 8 & 1)
            elif name == "window":
                self.window = data & 0xFFFF
            elif name == "thr_period":
                self.thr_period = data & 0xFFFF
            elif name == "thr_ctrl":
                self.thr_ctrl = data & 0x13F
            elif name == "perf_ctrl":
                self.perf_ctrl = data & 1
            else:
                setattr(self, name, data & 0x3FF)
            return True
        if 0x080 <= address < 0x080 + 4 * NUM_PMT:
            self.neighbour[(address - 0x080) >> 2] = data & 0x7FFFFFFF
            return True
        if 0x100 <= address < 0x100 + 4 * NUM_PMT:
            self.dir_weight[(address - 0x100) >> 2] = data & 0xFFFFFF
            return True
        return False

    def id_value(self):
        return ID_VALUE[self.release]

    def has_coinc_count(self):
        return self.release != "1.3"

    def _write_partition(self, part, offset, data):
        if part >= NUM_PART:
            return False
        if offset == 0x00:
            for lane in range(LANES):
                channel = LANES * part + lane
                if channel < NUM_PMT:
                    self.channel_enable[channel] = bool(data >> lane & 1)
            return True
        if offset in (0x04, 0x08):
            return True
        if 0x20 <= offset < 0x20 + 0x10 * LANES:
            channel = LANES * part + ((offset - 0x20) >> 4)
            register = offset & 0xF
            if register == 0x0:
                self.threshold[channel] = data & 0x3FF
            elif register == 0x4:
                self.shift[channel] = data & 0x7
            elif register == 0x8:
                self.weights[channel][0:4] = [signed(data >> 8 * k, 8) for k in range(4)]
            else:
                self.weights[channel][4:8] = [signed(data >> 8 * k, 8) for k in range(4)]
            return True
        return False

    def direction_weights(self, pmt):
        word = self.dir_weight[pmt]
        return tuple(signed(word >> 8 * d, 8) for d in range(3))


# CHANNEL

IDLE, PULSE, REARM = range(3)


@dataclass
class Hit:
    channel: int
    line: int                 # sample line of the crossing
    time: int                 # 48-bit time of the crossing
    tot: int
    saturated: bool
    charge: int
    ready: int                # line from which the record can be complete

    @property
    def stamp(self):
        return self.time & STAMP_MASK

    @property
    def partition(self):
        return self.channel // LANES

    @property
    def lane(self):
        return self.channel % LANES

    @property
    def low(self):
        return (self.channel << 27 | int(self.saturated) << 26
                | (self.charge & 0x3FFFF) << 8 | self.tot)

    @property
    def word(self):
        return self.stamp << 32 | self.low


@dataclass
class _Build:
    crossing: int
    tot: int = 1
    saturated: bool = False
    closed: int = -1
    taps: list = field(default_factory=list)


class Channel:
    """One channel: restorer, discriminator, integrator and hit builder.

    step() takes one sample and returns the records whose charge window and
    pulse are both done, delayed by the integrator depth in samples.
    """

    def __init__(self, number, taps=TAPS, depth=INTEGRATOR_DEPTH, options=Options()):
        self.number = number
        self.taps = taps
        self.depth = depth
        self.options = options
        self.acc = 0
        self.state = IDLE
        self.last_crossing = None
        self.enabled_samples = 0
        self.build = None
        self.pipeline = deque()

    @property
    def baseline(self):
        return self.acc >> BASE_FRAC

    def step(self, line, sample, enabled, threshold, shift, weights, offset=0, time=None):
        difference = sample - self.baseline
        over = difference > threshold + offset
        frozen = False
        finished = []

        if not enabled:
            self.state = IDLE
            self.build = None
            self.pipeline.clear()
            self.enabled_samples = 0
        else:
            # discriminator
            if self.state == IDLE:
                gap = self.taps + int(self.options.dead_time_exclusive)
                rested = self.last_crossing is None or line - self.last_crossing >= gap
                settled = self.enabled_samples >= self.taps + self.depth
                if over and rested and settled:
                    self.state = PULSE
                    self.last_crossing = line
                    self.build = _Build(crossing=line)
                    frozen = True
            elif self.state == PULSE:
                build = self.build
                if not over:
                    build.closed = line
                    self.state = IDLE
                    frozen = self.options.freeze_closing_sample
                elif build.tot == TOT_MAX:
                    build.closed = line
                    build.saturated = True
                    self.state = REARM
                    frozen = self.options.freeze_closing_sample
                else:
                    build.tot += 1
                    frozen = True
                    if build.tot == TOT_MAX and self.options.saturate_on_reach:
                        build.closed = line
                        build.saturated = True
                        self.state = REARM
            elif not over:
                self.state = IDLE
            self.enabled_samples += 1

            # integrator and hit builder
            build = self.build
            if build is not None:
                if len(build.taps) < self.taps:
                    build.taps.append(difference)
                if build.closed >= 0 and len(build.taps) == self.taps:
                    charge = sum(w * d for w, d in zip(weights, build.taps))
                    stamp = build.crossing if time is None else time(build.crossing)
                    ready = max(build.closed, build.crossing + self.taps - 1) + self.depth
                    self.pipeline.append(Hit(self.number, build.crossing, stamp, build.tot,
                                             build.saturated, saturate(charge, CHARGE_W), ready))
                    self.build = None

            while self.pipeline and self.pipeline[0].ready <= line:
                finished.append(self.pipeline.popleft())

        # restorer
        if not (enabled and frozen):
            self.acc += ((sample << BASE_FRAC) - self.acc) >> shift
        return finished


def run_channels(config, samples, time0=0, taps=TAPS, depth=INTEGRATOR_DEPTH, options=Options(),
                 enables=None, offsets=None):
    """Run every channel over the sample lines and return all records.

    samples and enables are indexed [line][channel], offsets [line][partition].
    When given, enables override CH_ENABLE and offsets the zero throttle offset.
    """
    hits = []
    lines = len(samples)

    def time(line):
        return (time0 + line) & TIME_MASK

    for number in range(NUM_PMT):
        channel = Channel(number, taps, depth, options)
        threshold = config.threshold[number]
        shift = config.shift[number]
        weights = config.weights[number][:taps]
        enabled = config.channel_enable[number]
        for line in range(lines):
            if enables is not None:
                enabled = bool(enables[line][number])
            offset = 0 if offsets is None else offsets[line][number // LANES]
            hits += channel.step(line, int(samples[line][number]), enabled, threshold, shift,
                                 weights, offset, time)
    return hits


# PARTITION AND FOUR-WAY MERGE

def partition_streams(hits):
    streams = [[] for _ in range(NUM_PART)]
    for hit in sorted(hits, key=lambda h: (h.time, h.lane)):
        streams[hit.partition].append(hit)
    return streams


@dataclass
class Item:
    kind: int
    hit: Hit = None
    time: int = 0             # slice time
    parts: int = 0            # GAP partition mask
    count: int = 0            # GAP dropped copies


def merge_items(streams, slice_times):
    """Merged stream at light load: records by time, lower partition on a tie.

    A SLICE goes after every record earlier than its time and ahead of every
    record at or after it. Within a partition the records keep their order.
    """
    heads = [0] * NUM_PART
    pending = deque(sorted(slice_times))
    items = []
    while True:
        best = None
        for part in range(NUM_PART):
            if heads[part] < len(streams[part]):
                hit = streams[part][heads[part]]
                if best is None or hit.time < best.time:
                    best = hit
        if pending and (best is None or pending[0] <= best.time):
            items.append(Item(ITEM_SLICE, time=pending.popleft()))
            continue
        if best is None:
            return items
        items.append(Item(ITEM_HIT, hit=best))
        heads[best.partition] += 1


# COINCIDENCE AND DIRECTION SUMS

@dataclass
class Coincidence:
    mask: int
    matched: bool
    sums: tuple


class CoincidenceUnit:
    def __init__(self, config):
        self.config = config
        self.valid = [False] * NUM_PMT
        self.time = [0] * NUM_PMT
        self.products = [(0, 0, 0)] * NUM_PMT

    def products_of(self, pmt, charge):
        return tuple((w * charge) >> PROD_SHIFT for w in self.config.direction_weights(pmt))

    def hit(self, pmt, stamp, charge):
        window = self.config.window
        row = self.config.neighbour[pmt] & ~(1 << pmt)
        matches = 0
        for other in range(NUM_PMT):
            if row >> other & 1 and self.valid[other]:
                if (stamp - self.time[other]) & STAMP_MASK <= window:
                    matches |= 1 << other

        self.valid[pmt] = True
        self.time[pmt] = stamp
        self.products[pmt] = self.products_of(pmt, charge)

        sums = [0, 0, 0]
        for other in range(NUM_PMT):
            if other == pmt or matches >> other & 1:
                for d in range(3):
                    sums[d] += self.products[other][d]
        sums = tuple(signed(s, SUM_W) for s in sums)
        return Coincidence(matches | 1 << pmt, matches != 0, sums)


# PACKER

def full_time_word(time):
    return PK_FULL_TIME << 60 | (time & TIME_MASK)


def slice_word(time):
    return PK_SLICE << 60 | (time & TIME_MASK)


def hit_word(delta, low):
    return PK_HIT << 60 | delta << 32 | low


def coinc_words(mask, sums):
    x, y, z = (s & ((1 << SUM_W) - 1) for s in sums)
    return [PK_COINC_A << 60 | mask << 26 | x, PK_COINC_B << 60 | y << 23 | z]


def gap_word(parts, count):
    return PK_GAP << 60 | (parts & 0xF) << 32 | min(count, COUNT_MAX)


class Packer:
    def __init__(self, options=Options()):
        self.limit = options.base_word_limit
        self.base = None
        self.since_base = 0
        self.words = []

    def _put(self, word, base=None):
        self.words.append(word)
        if base is None:
            self.since_base += 1
        else:
            self.base = base
            self.since_base = 0

    def hit(self, time, low, coincidence=None):
        stamp = time & STAMP_MASK
        delta = None if self.base is None else (stamp - self.base) & STAMP_MASK
        if delta is None or delta >> DELTA_W or self.since_base >= self.limit:
            self._put(full_time_word(time), base=time)
            delta = 0
        self._put(hit_word(delta, low))
        self.base = time
        if coincidence is not None and coincidence.matched:
            for word in coinc_words(coincidence.mask, coincidence.sums):
                self._put(word)

    def slice(self, time):
        self._put(slice_word(time), base=time)

    def gap(self, parts, count):
        self._put(gap_word(parts, count))


# WHOLE DATA PATH

@dataclass
class Result:
    hits: list
    streams: list
    items: list
    coincidences: list
    packed: list
    rings: dict

    def coinc_count(self, config):
        """COINC_COUNT after the run, with PERF_CTRL.run set before the first
        hit and never cleared, or None where the release has no such register."""
        if not config.has_coinc_count():
            return None
        matched = sum(1 for _, result in self.coincidences if result.matched)
        return min(matched, COINC_COUNT_MAX)


def simulate(config, samples, time0=0, slice_lines=(), taps=TAPS, depth=INTEGRATOR_DEPTH,
             options=Options(), enables=None):
    """Light-load outcome: no drops, no overwrites, readout always ready.

    With the merge disabled no record is copied, but slice strobes still
    reach the packer.
    """
    hits = run_channels(config, samples, time0, taps, depth, options, enables)
    streams = partition_streams(hits)
    slice_times = [(time0 + line) & TIME_MASK for line in slice_lines]
    copies = streams if config.merge_enable else [[] for _ in streams]
    items = merge_items(copies, slice_times)

    unit = CoincidenceUnit(config)
    packer = Packer(options)
    coincidences = []
    for item in items:
        if item.kind == ITEM_HIT:
            hit = item.hit
            result = unit.hit(hit.channel, hit.stamp, hit.charge)
            coincidences.append((hit, result))
            packer.hit(hit.time, hit.low, result)
        elif item.kind == ITEM_SLICE:
            packer.slice(item.time)
        else:
            packer.gap(item.parts, item.count)

    rings = {}
    for part in range(NUM_PART):
        rings[part] = [h.word for h in streams[part]] if config.ring_enable >> part & 1 else []
    rings[PACKED_RING] = list(packer.words) if config.ring_enable >> PACKED_RING & 1 else []
    return Result(hits, streams, items, coincidences, packer.words, rings)


# HIT STORE AND READOUT

def burst_header(ring, lost, count):
    return (BURST_TAG + ring) << 56 | min(lost, COUNT_MAX) << 40 | count


class Ring:
    """One ring as the readout sees it, with skipping under the margin."""

    def __init__(self, number):
        self.number = number
        self.size = PACKED_RING_WORDS if number == PACKED_RING else RAW_RING_WORDS
        self.words = deque()
        self.written = 0
        self.lost = 0                 # RING_LOST, saturating
        self.lost_since_header = 0
        self.resync = False

    def write(self, word):
        self.words.append(word)
        self.written += 1
        while len(self.words) > self.size - RING_MARGIN:
            self.words.popleft()
            self.lost = min(self.lost + 1, COUNT_MAX)
            self.lost_since_header += 1
            self.resync = self.number == PACKED_RING

    def burst(self, limit=BURST_MAX):
        count = min(limit, len(self.words))
        if count == 0:
            return []
        out = [burst_header(self.number, self.lost_since_header, count)]
        self.lost_since_header = 0
        for _ in range(count):
            word = self.words.popleft()
            if self.resync and word >> 60 in (PK_FULL_TIME, PK_SLICE):
                self.resync = False
            out.append(FILLER if self.resync else word)
        return out


def frame(rings, ring_enable=0x1F):
    """Readout stream when every word is in the store before the first visit."""
    store = {}
    for number in range(RINGS):
        store[number] = Ring(number)
        if ring_enable >> number & 1:
            for word in rings.get(number, []):
                store[number].write(word)
    stream = []
    while any(store[n].words for n in range(RINGS)):
        for number in range(RINGS):
            stream += store[number].burst()
    return stream


@dataclass
class Deframed:
    words: dict
    lost: dict
    bursts: list
    errors: list


def deframe(stream):
    words = {n: [] for n in range(RINGS)}
    lost = {n: 0 for n in range(RINGS)}
    bursts = []
    errors = []
    index = 0
    while index < len(stream):
        header = stream[index]
        tag = header >> 56
        count = header & 0xFFFF
        ring = tag - BURST_TAG
        if not 0 <= ring < RINGS:
            errors.append(f"word {index}: 0x{header:016x} is not a burst header")
            index += 1
            continue
        if header >> 16 & 0xFFFFFF:
            errors.append(f"word {index}: header bits 39:16 are not zero")
        if not 1 <= count <= BURST_MAX:
            errors.append(f"word {index}: burst of {count} words")
        if index + 1 + count > len(stream):
            errors.append(f"word {index}: burst of {count} words runs past the stream")
        body = stream[index + 1:index + 1 + count]
        burst_lost = header >> 40 & 0xFFFF
        lost[ring] = min(lost[ring] + burst_lost, COUNT_MAX)
        bursts.append((ring, count, burst_lost))
        words[ring] += body
        index += 1 + count
    return Deframed(words, lost, bursts, errors)


def compare_rings(expected, actual):
    problems = []
    for ring in range(RINGS):
        want = expected.get(ring, [])
        got = actual.get(ring, [])
        for index, (a, b) in enumerate(zip(want, got)):
            if a != b:
                problems.append(f"ring {ring} word {index}: expected 0x{a:016x}, got 0x{b:016x}")
                break
        if len(want) != len(got):
            problems.append(f"ring {ring}: expected {len(want)} words, got {len(got)}")
    return problems


# INVARIANTS FOR HEAVY LOAD

def check_raw_ring(ring, words):
    problems = []
    previous = None
    for index, word in enumerate(words):
        if word == FILLER:
            previous = None
            continue
        channel = word >> 27 & 0x1F
        tot = word & 0xFF
        if channel // LANES != ring or channel >= NUM_PMT:
            problems.append(f"ring {ring} word {index}: channel {channel}")
        if tot == 0:
            problems.append(f"ring {ring} word {index}: time over threshold 0")
        key = (word >> 32, channel % LANES)
        if previous is not None:
            if earlier(key[0], previous[0]) or (key[0] == previous[0] and key[1] <= previous[1]):
                problems.append(f"ring {ring} word {index}: out of order")
        previous = key
    return problems


def check_packed(words, limit=BASE_WORD_LIMIT):
    """Packed words: types, time order, time-base cadence and COINC pairs.

    Fillers are allowed after a loss, and the first word after them must then
    be a FULL_TIME or SLICE word.
    """
    problems = []
    base = None
    since = 0
    follow = None             # word type that must come next
    last_hit = None
    last_slice = None
    for index, word in enumerate(words):
        if word == FILLER:
            base = None
            follow = None
            continue
        kind = word >> 60
        if follow is not None and kind != follow:
            problems.append(f"word {index}: type {kind} where type {follow} must follow")
        after_full_time = follow == PK_HIT
        follow = None

        if kind == PK_FULL_TIME:
            if word >> 48 & 0xFFF:
                problems.append(f"word {index}: FULL_TIME bits 59:48 not zero")
            base = word & TIME_MASK
            since = 0
            follow = PK_HIT
        elif kind == PK_SLICE:
            time = word & TIME_MASK
            if last_slice is not None and time <= last_slice:
                problems.append(f"word {index}: slice time not increasing")
            if last_hit is not None and time <= last_hit:
                problems.append(f"word {index}: slice not later than the hit before it")
            last_slice = time
            base = time
            since = 0
        elif kind == PK_HIT:
            delta = word >> 32 & ((1 << DELTA_W) - 1)
            if base is None:
                problems.append(f"word {index}: HIT without a time base")
            else:
                time = base + delta
                if since >= limit:
                    problems.append(f"word {index}: HIT after {since} words without a FULL_TIME")
                if after_full_time and delta:
                    problems.append(f"word {index}: HIT after FULL_TIME with difference {delta}")
                if last_slice is not None and time < last_slice:
                    problems.append(f"word {index}: hit earlier than the slice before it")
                if last_hit is not None and time < last_hit:
                    problems.append(f"word {index}: hit earlier than the previous hit")
                last_hit = time
                base = time
            if word >> 27 & 0x1F >= NUM_PMT:
                problems.append(f"word {index}: channel 31")
            since += 1
            next_word = words[index + 1] if index + 1 < len(words) else None
            if next_word is not None and next_word >> 60 == PK_COINC_A:
                if not next_word >> (26 + (word >> 27 & 0x1F)) & 1:
                    problems.append(f"word {index + 1}: mask lacks the hit's own PMT")
        elif kind == PK_COINC_A:
            if index == 0 or words[index - 1] >> 60 != PK_HIT:
                problems.append(f"word {index}: COINC_A not after a HIT")
            since += 1
            follow = PK_COINC_B
        elif kind == PK_COINC_B:
            if index == 0 or words[index - 1] >> 60 != PK_COINC_A:
                problems.append(f"word {index}: COINC_B not after a COINC_A")
            since += 1
        elif kind == PK_GAP:
            since += 1
        else:
            problems.append(f"word {index}: unknown type {kind}")
    if follow is not None:
        problems.append("stream ends inside a group")
    return problems


def check_counts(produced, delivered, lost, ring_lost=None):
    """Per ring: words delivered plus words lost equal words written.

    produced, delivered and lost map ring numbers to counts; delivered counts
    fillers as lost, not delivered. ring_lost, when given, are the RING_LOST
    registers, which must equal the sum of the header counts.
    """
    problems = []
    for ring in range(RINGS):
        if produced.get(ring, 0) != delivered.get(ring, 0) + lost.get(ring, 0):
            problems.append(f"ring {ring}: {produced.get(ring, 0)} written, "
                            f"{delivered.get(ring, 0)} delivered, {lost.get(ring, 0)} lost")
        if ring_lost is not None and min(lost.get(ring, 0), COUNT_MAX) != ring_lost[ring]:
            problems.append(f"ring {ring}: headers report {lost.get(ring, 0)} lost, "
                            f"RING_LOST holds {ring_lost[ring]}")
    return problems


def light_load_hazards(result, slice_lines, latency=64, slack=1):
    """Places where a real run of the case could drop or overwrite.

    Records leave a partition in (time, lane) order, one a cycle, so a record
    waits in its channel's output register until every earlier record of the
    partition is complete and has left. A second record of that channel
    completing before then would be lost. A slice waits until every earlier
    record is complete. slack and latency cover the register stages that the
    model leaves out.
    """
    problems = []
    for part, stream in enumerate(result.streams):
        release = -1
        leave = -1
        previous = {}
        for hit in stream:
            release = max(release, hit.ready)
            leave = max(release, leave + 1)
            earlier_hit = previous.get(hit.lane)
            if earlier_hit is not None and hit.ready <= earlier_hit[1] + slack:
                problems.append(f"channel {hit.channel}: record at line {hit.line} completes "
                                f"while the one at line {earlier_hit[0]} may still wait")
            previous[hit.lane] = (hit.line, leave)
        if len(stream) > RAW_RING_WORDS - RING_MARGIN:
            problems.append(f"raw ring {part}: {len(stream)} records exceed the ring")

    if len(result.packed) > PACKED_RING_WORDS - RING_MARGIN:
        problems.append(f"packed ring: {len(result.packed)} words exceed the ring")

    releases = []
    for line in sorted(slice_lines):
        ready = [h.ready for h in result.hits if h.line < line]
        releases.append((line, max([line] + ready) + latency))
    for index, (line, _) in enumerate(releases):
        waiting = sum(1 for other, out in releases[:index] if out > line)
        if waiting >= 4:
            problems.append(f"slice at line {line}: {waiting} strobes still queued")
    return problems


# FILES

def read_expect(path):
    rings = {n: [] for n in range(RINGS)}
    for line in Path(path).read_text().split():
        rings[int(line[0], 16)].append(int(line[1:], 16))
    return rings


def read_stream(path):
    return [int(token, 16) for token in Path(path).read_text().split()]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Rangitoto-HAG reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="compare a captured readout stream with the expectation")
    check.add_argument("expect")
    check.add_argument("stream", help="ro_data_o words in delivery order, 16 hex digits a line")
    args = parser.parse_args(argv)

    expected = read_expect(args.expect)
    received = deframe(read_stream(args.stream))
    problems = received.errors + compare_rings(expected, received.words)
    problems += [f"ring {r}: {n} words reported lost" for r, n in received.lost.items() if n]
    for problem in problems:
        print(problem)
    counts = ", ".join(f"ring {r} {len(received.words[r])}/{len(expected[r])}" for r in range(RINGS))
    print(f"{'FAIL' if problems else 'PASS'}: {counts}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

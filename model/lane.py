"""Bit-exact lane model"""

import heapq
from collections import deque

TOKEN, PHOTON, REF, RESTART = 0, 1, 2, 3

FINE_BITS = 17
FINE_MASK = (1 << FINE_BITS) - 1
ENTRY_MAX = (1 << 18) - 1
DRIFT_MAX = (1 << 17) - 1
SLOT_MASK = (1 << 48) - 1
WORD_MASK = (1 << 128) - 1
RUN_MASK = (1 << 121) - 1

# Dead times count in 1/16 slot, the slot and the top 4 bits of the fine time. Those times wrap with S at 2^52.
DEAD_TIME_SHIFT = 13
DEAD_TIME_BITS = 52
DEAD_TIME_MASK = (1 << DEAD_TIME_BITS) - 1

# The dead-time state ages by the multiples of 2^13 slots that the lane's count passes, and two disarm it
AGE_SHIFT = 13
AGE_LIMIT = 2


def _runs(bits):
    """Bit i set where bits i..i+7 are all set, for i in 0..120."""
    run = bits
    for shift in range(1, 8):
        run &= bits >> shift
    return run & RUN_MASK


def _lowest_above(run, floor):
    """Lowest set bit of run at or above floor, or None."""
    run = (run >> floor) << floor
    if not run:
        return None
    return (run & -run).bit_length() - 1


def decode(word):
    """Edge decoder: return (pos0, pos1, pos2, pos3, good)."""
    word &= WORD_MASK
    ones = _runs(word)
    zeros = _runs(~word & WORD_MASK)
    a1 = _lowest_above(ones, 0)
    a2 = None if a1 is None else _lowest_above(zeros, a1 + 1)
    a3 = None if a2 is None else _lowest_above(ones, a2 + 1)
    if a3 is None:
        return 0, 0, 0, 0, False
    s1, s2, s3 = a1 + 4, a2 + 4, a3 + 4

    # count within each region
    pos3 = s1 - (word & ((1 << s1) - 1)).bit_count()
    pos2 = s1 + ((word >> s1) & ((1 << (s2 - s1)) - 1)).bit_count()
    pos1 = s2 + (s3 - s2) - ((word >> s2) & ((1 << (s3 - s2)) - 1)).bit_count()
    pos0 = s3 + (word >> s3).bit_count()
    good = pos0 <= 127
    return pos0, pos1, pos2, pos3, good


def rebuild(histogram, k):
    """Table entries from a 512-bin histogram, segment by segment."""
    table = [0] * 512
    for e in range(4):
        cum = 0
        for p in range(128):
            count = histogram[e * 128 + p]
            x = 2 * cum + count
            entry = x << (17 - k) if k <= 17 else x >> (k - 17)
            table[e * 128 + p] = min(entry, ENTRY_MAX)
            cum += count
    return table


def initial_table():
    return [(index & 127) << 11 for index in range(512)]


def phase_of(table, pos):
    """Sum of the four edge entries, shifted right by 3."""
    return (table[pos[0]] + table[128 + pos[1]] + table[256 + pos[2]] + table[384 + pos[3]]) >> 3


class ChannelCalibration:
    def __init__(self, k, guard):
        self.k = k
        self.guard = guard
        self.round_k = k
        self.round_guard = guard
        self.tables = [initial_table(), initial_table()]
        self.active = 0
        self.histogram = [0] * 512
        self.hits = 0
        self.swaps = 0
        self.rebuilds = 0

    def core_reset(self):
        self.histogram = [0] * 512
        self.hits = 0

    def copy(self):
        """Independent copy; the tables are replaced whole at a rebuild, so they are shared."""
        other = ChannelCalibration.__new__(ChannelCalibration)
        other.__dict__.update(self.__dict__)
        other.histogram = list(self.histogram)
        other.tables = list(self.tables)
        return other

    def state(self):
        """Everything that decides later phases, for comparing two copies."""
        return (self.k, self.guard, self.round_k, self.round_guard, self.active, self.hits,
                id(self.tables[0]), id(self.tables[1]), tuple(self.histogram))

    def lookup(self, pos):
        return phase_of(self.tables[self.active], pos)

    def peek(self, pos):
        """Phase that the next photon at pos would get, without changing any state."""
        swap = self.hits == (1 << self.round_k) + self.round_guard
        return phase_of(self.tables[self.active ^ swap], pos)

    def photon(self, pos):
        """Look up one good photon hit and advance the round; return its phase."""
        n = 1 << self.round_k

        # swap before hit N + G + 1
        if self.hits == n + self.round_guard:
            self.active ^= 1
            self.hits = 0
            self.swaps += 1

        # latch k and G with hit 1 of a round
        if self.hits == 0:
            self.round_k = self.k
            self.round_guard = self.guard
            n = 1 << self.round_k

        self.hits += 1
        phase = self.lookup(pos)
        if self.hits <= n:
            histogram = self.histogram
            histogram[pos[0]] += 1
            histogram[128 + pos[1]] += 1
            histogram[256 + pos[2]] += 1
            histogram[384 + pos[3]] += 1
        if self.hits == n:
            self.tables[self.active ^ 1] = rebuild(self.histogram, self.round_k)
            self.histogram = [0] * 512
            self.rebuilds += 1
        return phase


class DeadTime:
    """Dead-time state of one channel: the time L of its last accepted tag, valid while armed, and its age."""

    __slots__ = ("armed", "last", "age")

    def __init__(self, armed=False, last=0, age=0):
        self.armed = armed
        self.last = last
        self.age = age

    def copy(self):
        return DeadTime(self.armed, self.last, self.age)

    def state(self):
        """What decides later outcomes; L and the age do not matter while the channel is not armed."""
        return (self.last, self.age) if self.armed else None

    def since(self, t):
        """t - L in 1/16 slot for a photon of fine time t, taken modulo 2^52 as a signed number."""
        difference = ((t >> DEAD_TIME_SHIFT) - self.last) & DEAD_TIME_MASK
        return difference - (1 << DEAD_TIME_BITS) if difference >> (DEAD_TIME_BITS - 1) else difference

    def suppresses(self, t, dead_time):
        """Whether a photon of fine time t lies inside the dead time, without changing the state."""
        return dead_time != 0 and self.armed and self.since(t) < dead_time

    def judge(self, t, dead_time):
        """Suppress the photon of fine time t, or take it as the last accepted tag; return True when suppressed."""
        if self.suppresses(t, dead_time):
            return True
        self.armed = True
        self.last = (t >> DEAD_TIME_SHIFT) & DEAD_TIME_MASK
        self.age = 0
        return False

    def tick(self, multiples):
        """Age by the multiples of 2^13 slots that the lane's count passed; the age stops at 2 and disarms."""
        self.age = min(AGE_LIMIT, self.age + multiples)
        if self.age == AGE_LIMIT:
            self.armed = False

    def clear(self):
        self.armed = False


def passed_multiples(watermark, coarse):
    """Multiples of 2^13 slots that an item's count passes beyond the lane's watermark W, across the wrap of S."""
    return ((coarse >> AGE_SHIFT) - (watermark >> AGE_SHIFT)) & (SLOT_MASK >> AGE_SHIFT)


def extend(c20, slot_counter, offset=0):
    """Extended coarse count of a 20-bit chip count against the slot counter S."""
    rel = slot_counter - offset
    delta = (c20 - rel) & 0xFFFFF
    if delta >= 1 << 19:
        delta -= 1 << 20
    return offset + rel + delta


class Lane:
    """Decoder, calibration, drift stage and binner of one link."""

    def __init__(self, index=0, k=10, guard=64, drift_enable=False, drift_shift=4, expected_phase=1 << 16,
                 dead_time=0):
        self.index = index
        self.calibration = [ChannelCalibration(k, guard) for _ in range(8)]
        self.drift_enable = drift_enable
        self.drift_shift = drift_shift
        if isinstance(expected_phase, int):
            expected_phase = [expected_phase] * 8
        self.expected_phase = list(expected_phase)
        self.drift = [0] * 8
        if isinstance(dead_time, int):
            dead_time = [dead_time] * 8
        self.dead_time = list(dead_time)
        self.dead = [DeadTime() for _ in range(8)]
        self.suppressed = [0] * 8
        self.fifos = (deque(), deque(), deque())
        self.watermark = None
        self.output = []
        self.decode_errors = 0
        self.ref_errors = 0
        self.photons = 0
        self.refs = 0
        self.restart_drops = 0

    def core_reset(self):
        """Clear histograms, hit counts, drifts, dead times and held tags; keep the tables and active halves."""
        for calibration in self.calibration:
            calibration.core_reset()
        self.drift = [0] * 8
        self.dead_time = [0] * 8
        for dead in self.dead:
            dead.clear()
        self.suppressed = [0] * 8
        self.fifos = (deque(), deque(), deque())
        self.watermark = None
        self.output = []

    def held(self):
        """Tags still waiting in the binner, in slot order."""
        return sorted((tag for fifo in self.fifos for tag in fifo), key=lambda tag: tag[0])

    def push(self, kind, coarse, channel=0, word=0):
        """Take one item in lane order; return the tag (slot, channel, fine) of an accepted photon, else None."""
        tag = None
        if self.watermark is not None:
            multiples = passed_multiples(self.watermark, coarse)
            if multiples:
                for dead in self.dead:
                    dead.tick(multiples)
        if kind == PHOTON:
            pos0, pos1, pos2, pos3, good = decode(word)
            if good:
                phase = self.calibration[channel].photon((pos0, pos1, pos2, pos3))
                tag = self._bin(coarse, channel, phase)
                self.photons += 1
            else:
                self.decode_errors += 1
        elif kind == REF:
            pos0, pos1, pos2, pos3, good = decode(word)
            if good:
                phase = self.calibration[channel].lookup((pos0, pos1, pos2, pos3))
                self._track(channel, phase)
                self.refs += 1
            else:
                self.ref_errors += 1
        elif kind == RESTART:
            self.restart_drops += sum(len(fifo) for fifo in self.fifos)
            self.fifos = (deque(), deque(), deque())
            for dead in self.dead:
                dead.clear()
        self._mark(coarse)
        return tag

    def _track(self, channel, phase):
        if self.drift_enable:
            self.drift[channel] = self.drift_step(channel, self.drift[channel], phase)

    def drift_step(self, channel, d, phase):
        """Drift after one reference of the given phase."""
        error = phase - self.expected_phase[channel]
        d += (error - d) >> self.drift_shift
        return max(-DRIFT_MAX, min(DRIFT_MAX, d))

    def _bin(self, coarse, channel, phase):
        t = (coarse << FINE_BITS) - phase + self.drift[channel]
        if self.dead[channel].judge(t, self.dead_time[channel]):
            self.suppressed[channel] += 1
            return None
        slot = t >> FINE_BITS
        tag = (slot, channel, t & FINE_MASK)
        self.fifos[coarse - slot].append(tag)
        return tag

    def _mark(self, watermark):
        self.watermark = watermark
        self._release(watermark - 2)

    def _release(self, bound):
        fifos = self.fifos
        output = self.output
        while True:
            best = None
            for fifo in fifos:
                if fifo and fifo[0][0] <= bound and (best is None or fifo[0][0] < best[0][0]):
                    best = fifo
            if best is None:
                return
            output.append(best.popleft())

    def flush(self):
        """Release every tag still held, as a watermark far ahead would."""
        self._release(float("inf"))

    def drain(self):
        """Take the released tags."""
        tags, self.output = self.output, []
        return tags


def merge(lane_tags):
    """Four lanes in slot order, ties to the lower lane; channel becomes lane * 8 + channel."""
    streams = [[(slot & SLOT_MASK, lane * 8 + channel, fine) for slot, channel, fine in tags]
               for lane, tags in enumerate(lane_tags)]
    return list(heapq.merge(*streams, key=lambda tag: tag[0]))

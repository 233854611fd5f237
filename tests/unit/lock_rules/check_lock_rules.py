#!/usr/bin/env python3
"""Lock rules of the link hunt checked over every coarse[19:16] region."""

import argparse
import os
import random
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import frames  # noqa: E402

BITS = frames.FRAME_BITS
MASK = (1 << BITS) - 1
COUNTS = 1 << 20
HALF = 1 << 19
FRAME_NS = frames.FRAME_PS / 1000
IDLE_STEPS = (13, 14)
LOCK_RUN = 8
REPEAT_SLIP = 17
IDLE_HUNT_US = 68.0       # full hunt over 160 offsets
PEAK_HUNT_US = 88.0       # with the idle frames hidden by a 20 us peak


def pair_window(first, second, offset):
    """Window read offset bits after the start of frame first, running into second."""
    if offset == 0:
        return first
    return (((first << BITS) | second) >> (BITS - offset)) & MASK


def syndrome(window):
    return frames.crc8(window >> 8, BITS - 8) ^ (window & 0xFF)


class Hunter:
    """Hunt and lock rules of the specification (Front-end link, Hunting and lock)."""

    def __init__(self, rules=("order", "idle_step", "bound", "idle_pair", "repeat")):
        self.rules = set(rules)
        self.reset()

    def reset(self):
        self.run = 0
        self.last = None          # (count, idle) of the previous good frame
        self.last_idle = None     # [count, frame periods since]
        self.pair_end = None      # run position of the second frame of the latest idle pair
        self.same = 0

    def step(self, window):
        """Judge one window: 'slip', 'lock' or 'wait'."""
        word, count, _channel, ref, crc_ok = frames.parse_frame(window)
        idle = word == 0 and not ref
        restart = word == 0 and ref
        if self.last_idle is not None:
            self.last_idle[1] += 1

        # Count rules against the earlier good frames at this offset
        good = crc_ok
        step = None
        if good and self.last is not None and not restart:
            step = (count - self.last[0]) % COUNTS
            if "order" in self.rules and step >= HALF:
                good = False
            elif ("idle_step" in self.rules and idle and self.last[1]
                  and step not in IDLE_STEPS):
                good = False
        if good and not restart and self.last_idle is not None and "bound" in self.rules:
            ahead = (count - self.last_idle[0]) % COUNTS
            if ahead < HALF and ahead > 14 * self.last_idle[1]:
                good = False
        if not good:
            self.reset()
            return "slip"

        # Good frame
        self.run += 1
        if idle and self.last is not None and self.last[1] and step in IDLE_STEPS:
            self.pair_end = self.run
        self.same = self.same + 1 if self.last is not None and count == self.last[0] else 1
        if restart:
            self.last = (count, False)
            self.last_idle = None
        else:
            self.last = (count, idle)
            if idle:
                self.last_idle = [count, 0]
        if "repeat" in self.rules and self.same >= REPEAT_SLIP:
            self.reset()
            return "slip"
        paired = self.pair_end is not None and self.pair_end - 1 >= self.run - (LOCK_RUN - 1)
        if self.run >= LOCK_RUN and (paired or "idle_pair" not in self.rules):
            return "lock"
        return "wait"


def hunt(stream, start, limit, hunter=None):
    """Hunt from bit start of a frame list; return (offset, frames read) or (None, limit)."""
    hunter = hunter or Hunter()
    position = start
    for read in range(1, limit + 1):
        index, offset = divmod(position, BITS)
        if index + 1 >= len(stream):
            break
        verdict = hunter.step(pair_window(stream[index], stream[index + 1], offset))
        if verdict == "lock":
            return offset, read
        position += BITS + (1 if verdict == "slip" else 0)
    return None, limit


def idle_count(first, n):
    """Count of the n-th idle frame of a chip whose first idle frame carries first."""
    return first + int(n * frames.FRAME_PS / 4000)


def idle_frames(first, length):
    return [frames.idle_frame(idle_count(first, n)) for n in range(length)]


def chip_stream(first, length, load, rng, peak_frames=0, ref_at=None):
    """Frames of a chip that sends hits at the given share of frame periods.

    The chip's rules: a hit is sent once the count has passed it by 4, the
    oldest eligible hit goes first, an idle frame carries the count less 4.
    ref_at puts 8 references and 8 hits of one count at that frame."""
    pending = []
    result = []
    for n in range(length):
        now = idle_count(first, n) + 4
        if n < peak_frames or rng.random() < load:
            pending.append((now, rng.randrange(8), False))
        if ref_at is not None and n == ref_at:
            pending.extend((now, channel, True) for channel in range(8))
            pending.extend((now, channel, False) for channel in range(8))
        if pending and pending[0][0] <= now - 4:
            count, channel, ref = pending.pop(0)
            word = rng.getrandbits(128) | 1
            result.append(frames.build_frame(word, count, channel, ref))
        else:
            result.append(frames.idle_frame(now - 4))
    return result


def restart_stream(length):
    """A chip just after a clear: restart frame, then idle counts not below 0."""
    result = [frames.restart_frame(0)]
    for n in range(1, length):
        result.append(frames.idle_frame(max(0, int(n * frames.FRAME_PS / 4000) - 4)))
    return result


# Exhaustive CRC pass map over every count and idle step

class PassMap:
    """Syndromes of every window of an all-idle stream, as affine maps of the two counts."""

    def __init__(self, offset):
        self.offset = offset
        frame = frames.idle_frame
        base = syndrome(pair_window(frame(0), frame(0), offset))
        self.base = base
        first = [syndrome(pair_window(frame(1 << i), frame(0), offset)) ^ base for i in range(20)]
        second = [syndrome(pair_window(frame(0), frame(1 << i), offset)) ^ base for i in range(20)]
        self.tables = [self._table(first[:10]), self._table(first[10:]),
                       self._table(second[:10]), self._table(second[10:])]

    @staticmethod
    def _table(columns):
        table = np.zeros(1024, dtype=np.uint8)
        for value in range(1024):
            acc = 0
            for bit, column in enumerate(columns):
                if value >> bit & 1:
                    acc ^= column
            table[value] = acc
        return table

    def syndromes(self, first, second):
        low, high, next_low, next_high = self.tables
        return (self.base ^ low[first & 1023] ^ high[first >> 10]
                ^ next_low[second & 1023] ^ next_high[second >> 10])

    def passing(self, step):
        """Pass flags of the windows of every count followed by count + step."""
        low, high, next_low, next_high = self.tables
        first = (high[:, None] ^ low[None, :]).ravel() ^ self.base
        second = (next_high[:, None] ^ next_low[None, :]).ravel()
        return (first ^ np.roll(second, -step)) == 0


def longest_runs(passing, cap):
    """Longest run of passing windows from each (count, step), over every later step choice."""
    runs = [p.astype(np.int32) for p in passing]
    for _ in range(cap - 1):
        best = np.maximum(runs[0], runs[1])
        updated = [np.where(passing[i], 1 + np.minimum(np.roll(best, -step), cap - 1), 0)
                   for i, step in enumerate(IDLE_STEPS)]
        if all(np.array_equal(a, b) for a, b in zip(updated, runs)):
            break
        runs = updated
    return runs


def exhaustive(report, failures, rules):
    started = time.time()

    # Validate the affine maps against the frame model
    rng = random.Random(5)
    for offset in (1, 77, 132, 159):
        table = PassMap(offset)
        for _ in range(200):
            c = rng.randrange(COUNTS)
            d = rng.choice(IDLE_STEPS)
            direct = syndrome(pair_window(frames.idle_frame(c), frames.idle_frame(c + d), offset))
            mapped = int(table.syndromes(np.array([c]), np.array([(c + d) % COUNTS]))[0])
            if direct != mapped:
                failures.append(f"affine syndrome map wrong at offset {offset}, count {c}")
                return {}
    bits = frames.frames_to_bits(idle_frames(0xA1234, 3))
    for offset in (0, 5, 132, 159):
        stream = idle_frames(0xA1234, 3)
        if frames.window(bits, offset) != pair_window(stream[0], stream[1], offset):
            failures.append(f"pair window differs from the model's window at offset {offset}")
            return {}

    # Runs of 8 CRC passes at each offset
    true_runs = longest_runs([PassMap(0).passing(s) for s in IDLE_STEPS], LOCK_RUN)
    if not all(np.all(r >= LOCK_RUN) for r in true_runs):
        failures.append("the true offset does not pass 8 windows at every count")
    candidates = {}
    longest = {}
    for offset in range(1, BITS):
        table = PassMap(offset)
        passing = [table.passing(s) for s in IDLE_STEPS]
        runs = longest_runs(passing, LOCK_RUN)
        longest[offset] = int(max(r.max() for r in runs))
        if longest[offset] >= LOCK_RUN:
            starts = np.flatnonzero((runs[0] >= LOCK_RUN) | (runs[1] >= LOCK_RUN))
            candidates[offset] = (passing, starts)
    report.append(f"exhaustive: every count 0 to 2^20 - 1, idle steps 13 and 14 in any order, "
                  f"offsets 1 to 159, {time.time() - started:.1f} s")
    spread = sorted(set(longest.values()))
    report.append(f"longest run of CRC passes at a wrong offset, by offset: values {spread}")
    for offset, (passing, starts) in sorted(candidates.items()):
        regions = sorted({int(c) >> 16 for c in starts})
        report.append(f"offset {offset}: 8 CRC passes in a row from {len(starts)} counts, "
                      f"coarse[19:16] in {[hex(r) for r in regions]}, "
                      f"counts {int(starts.min()):#x} to {int(starts.max()):#x}")

    # The lock rules at every offset that 8 CRC passes allow
    for offset, (passing, starts) in sorted(candidates.items()):
        idle_windows = 0
        parsed_counts = set()
        for step_index, step in enumerate(IDLE_STEPS):
            for c in np.flatnonzero(passing[step_index]):
                c = int(c)
                window = pair_window(frames.idle_frame(c), frames.idle_frame(c + step), offset)
                word, count, _channel, ref, ok = frames.parse_frame(window)
                if not ok:
                    failures.append(f"offset {offset}: pass map and frame model disagree at {c}")
                    return {}
                parsed_counts.add(count)
                if word == 0 and not ref:
                    idle_windows += 1
        report.append(f"offset {offset}: {int(passing[0].sum() + passing[1].sum())} passing windows, "
                      f"{idle_windows} read as idle frames, counts read {sorted(parsed_counts)[:4]}")
        if idle_windows or "idle_pair" not in rules:
            failures.append(f"offset {offset}: 8 CRC passes not excluded by the idle-pair rule")
        if len(parsed_counts) == 1:
            report.append(f"offset {offset}: every passing window reads count "
                          f"{parsed_counts.pop()}, so the 17th repeat slips it")
    return {offset: starts for offset, (_passing, starts) in candidates.items()}


def simulated(report, failures, rules, quick, candidates):
    rng = random.Random(11)
    started = time.time()
    regions = range(0, 16, 5) if quick else range(16)
    places = {"start": 0, "middle": 1 << 15, "end": (1 << 16) - 120}
    offsets = range(0, BITS, 7) if quick else range(BITS)
    worst = {"idle": (0, None), "hits": (0, None)}
    hunts = 0

    def run(kind, stream, start, label, bound):
        nonlocal hunts
        hunts += 1
        offset, read = hunt(stream, start, len(stream) - 2, Hunter(rules))
        if offset is None:
            failures.append(f"{label} from offset {start}: no lock in {read} frames")
            return
        if offset != 0:
            failures.append(f"{label} from offset {start}: locked at wrong offset {offset}")
            return
        microseconds = read * FRAME_NS / 1000
        if microseconds > bound:
            failures.append(f"{label} from offset {start}: lock after {microseconds:.1f} us")
        if microseconds > worst[kind][0]:
            worst[kind] = (microseconds, f"{label} from offset {start}")

    # All-idle streams from every offset, three places in every region
    for region in regions:
        for place, inside in places.items():
            first = (region << 16) + inside
            stream = idle_frames(first, 1800)
            for start in offsets:
                run("idle", stream, start, f"idle, count {first:#07x} ({place} of {region:#x})",
                    IDLE_HUNT_US)

    # The worst places in region 0xA: reaching offset 132 as the region starts
    for ahead in (0, 1, 2, 40, 131, 140, 200, 300):
        first = 0xA0000 - ahead * 14
        stream = idle_frames(first, 1800)
        for start in offsets:
            run("idle", stream, start, f"idle, count {first:#07x} (0xA, {ahead} frames ahead)",
                IDLE_HUNT_US)

    # Hunts that start at a wrong offset where 8 CRC passes follow
    for offset, starts in sorted(candidates.items()):
        picks = sorted(set(int(c) for c in starts[::max(1, len(starts) // 200)])
                       | {int(starts[0]), int(starts[-1])})
        for first in picks:
            stream = idle_frames(first, 1800)
            run("idle", stream, offset, f"idle, count {first:#07x} at its 8-pass offset",
                IDLE_HUNT_US)

    # Restart after a clear
    stream = restart_stream(1800)
    for start in offsets:
        run("idle", stream, start, "restart frame and idle counts from 0", IDLE_HUNT_US)

    # Streams with hits, 8 references and 8 hits of one count, and a 20 us peak
    for region in regions:
        for load in (0.3, 0.7):
            first = (region << 16) + rng.randrange(1 << 16)
            stream = chip_stream(first, 2500, load, rng, ref_at=3)
            for start in offsets:
                run("hits", stream, start, f"{int(load * 100)} % hits, count {first:#07x}",
                    PEAK_HUNT_US)
        first = (region << 16) + 0x8000
        stream = chip_stream(first, 2500, 0.3, rng, peak_frames=375)
        for start in offsets[::2]:
            run("hits", stream, start, f"20 us peak, count {first:#07x}", PEAK_HUNT_US)
    first = 0xA0000 - 50 * 14
    stream = chip_stream(first, 2500, 0.5, rng, ref_at=60)
    for start in offsets:
        run("hits", stream, start, f"50 % hits into 0xA, count {first:#07x}", PEAK_HUNT_US)

    report.append(f"simulated hunts: {hunts}, {time.time() - started:.1f} s")
    report.append(f"longest all-idle hunt {worst['idle'][0]:.1f} us ({worst['idle'][1]}), "
                  f"bound {IDLE_HUNT_US} us")
    report.append(f"longest hunt with hits {worst['hits'][0]:.1f} us ({worst['hits'][1]}), "
                  f"bound {PEAK_HUNT_US} us")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true",
                        help="every seventh start offset and four regions in the simulated hunts")
    parser.add_argument("--drop-rule", choices=("idle_pair", "repeat", "order", "idle_step", "bound"),
                        help="check with one rule left out, which must fail")
    parser.add_argument("--hunts-only", action="store_true",
                        help="leave out the exhaustive CRC pass map")
    args = parser.parse_args()
    rules = {"order", "idle_step", "bound", "idle_pair", "repeat"}
    if args.drop_rule:
        rules.discard(args.drop_rule)
        print(f"[lock-rules] planted: rule {args.drop_rule} left out")

    report, failures = [], []
    candidates = {}
    if not args.hunts_only:
        print("[lock-rules] exhaustive CRC pass map of all-idle streams")
        candidates = exhaustive(report, failures, rules)
    for line in report:
        print(f"[lock-rules] {line}")
    print("[lock-rules] simulated hunts")
    report.clear()
    simulated(report, failures, rules, args.quick, candidates)
    for line in report:
        print(f"[lock-rules] {line}")

    if failures:
        for line in failures[:20]:
            print(f"FAIL: {line}")
        print(f"FAIL: {len(failures)} failures")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

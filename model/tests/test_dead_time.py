"""Dead-time suppression tests"""

import io
import json
import os
import random
import shutil
import tempfile
import unittest
from contextlib import redirect_stdout

from model import check, files, gen, lane, loopback, packets, registers, scenario as scenario_module
from model.lane import PHOTON, REF, RESTART, TOKEN


def word_for(p3, p2, p1, p0):
    """Sample word whose four edges decode to p3 < p2 < p1 < p0."""
    return ((1 << p2) - (1 << p3)) | ((1 << p0) - (1 << p1))


# With the initial tables the phase is the sum of the four positions times 256, so these words put a tag
# 3, 5 or 10 units of 1/16 slot before its coarse count
EARLY_3 = word_for(12, 20, 28, 36)
EARLY_5 = word_for(10, 30, 50, 70)
EARLY_10 = word_for(50, 70, 90, 110)


def units(tag):
    slot, _channel, fine = tag
    return (slot << lane.FINE_BITS | fine) >> lane.DEAD_TIME_SHIFT


class NarrowDeadTime:
    """The binner's reduced state: 16 slot bits of L, an age from bits 16:13 of the counts, a 20-bit compare.

    With single_tick the age gains one tick whenever bit 13 of the count
    changes, which misses a step that passes two multiples of 2^13 slots.
    With wrapping_age the age is a 2-bit counter that wraps and a channel is
    armed while its flag is set and its age is below 2, so four multiples
    arm it again.
    """

    def __init__(self, dead_time, single_tick=False, wrapping_age=False):
        self.dead_time = list(dead_time)
        self.single_tick = single_tick
        self.wrapping_age = wrapping_age
        self.armed = [False] * 8
        self.age = [0] * 8
        self.last = [0] * 8
        self.mark = None

    def item(self, coarse, channel=None, t=None, restart=False):
        """Take one item of the lane; return True when its photon is suppressed."""
        if restart or self.mark is None:
            self.armed = [False] * 8
        else:
            if self.single_tick:
                ticks = (coarse >> 13 ^ self.mark >> 13) & 1
            else:
                ticks = ((coarse >> 13) - (self.mark >> 13)) & 15
            for c in range(8):
                if self.wrapping_age:
                    self.age[c] = (self.age[c] + ticks) & 3
                    continue
                self.age[c] = min(2, self.age[c] + ticks)
                if self.age[c] >= 2:
                    self.armed[c] = False
        self.mark = coarse
        if channel is None:
            return False
        time = t >> lane.DEAD_TIME_SHIFT
        difference = (time - self.last[channel]) & 0xFFFFF
        if difference >= 1 << 19:
            difference -= 1 << 20
        dead_time = self.dead_time[channel]
        if dead_time and self.armed[channel] and self.age[channel] < 2 and difference < dead_time:
            return True
        self.armed[channel] = True
        self.age[channel] = 0
        self.last[channel] = time & 0xFFFFF
        return False


class PlainDeadTime(lane.DeadTime):
    """The rule with t - L taken as a plain integer, which goes wrong at the wrap of S."""

    __slots__ = ()

    def since(self, t):
        return (t >> lane.DEAD_TIME_SHIFT) - self.last

    def judge(self, t, dead_time):
        if self.suppresses(t, dead_time):
            return True
        self.armed, self.last, self.age = True, t >> lane.DEAD_TIME_SHIFT, 0
        return False


def full_width(dead_time, state_class=lane.DeadTime):
    """The model's rule: t - L modulo 2^52, aged by the multiples of 2^13 slots that the lane's count passes."""
    states = [state_class() for _ in range(8)]
    mark = [None]

    def item(coarse, channel=None, t=None, restart=False):
        if mark[0] is not None:
            for state in states:
                state.tick(lane.passed_multiples(mark[0], coarse))
        mark[0] = coarse
        if restart:
            for state in states:
                state.clear()
        if channel is None:
            return False
        return states[channel].judge(t, dead_time[channel])
    return item


class RuleTest(unittest.TestCase):
    def lane_with(self, dead_time, channel=3):
        times = [0] * 8
        times[channel] = dead_time
        return lane.Lane(0, k=10, guard=64, dead_time=times)

    def test_hit_exactly_at_the_dead_time_is_accepted(self):
        first = self.lane_with(0).push(PHOTON, 1000, 3, EARLY_5)
        second = self.lane_with(0).push(PHOTON, 1007, 3, EARLY_3)
        gap = units(second) - units(first)
        self.assertEqual(gap, 114)
        print(f"\nfirst tag at {units(first)}, second {gap} units later")

        unit = self.lane_with(gap)
        self.assertIsNotNone(unit.push(PHOTON, 1000, 3, EARLY_5))
        self.assertEqual(unit.push(PHOTON, 1007, 3, EARLY_3), second)
        self.assertEqual(unit.suppressed, [0] * 8)

    def test_one_unit_less_is_suppressed(self):
        unit = self.lane_with(115)
        self.assertIsNotNone(unit.push(PHOTON, 1000, 3, EARLY_5))
        self.assertIsNone(unit.push(PHOTON, 1007, 3, EARLY_3))
        self.assertEqual(unit.suppressed, [0, 0, 0, 1, 0, 0, 0, 0])

        # other channels and references are not held by channel 3's dead time
        self.assertIsNotNone(unit.push(PHOTON, 1007, 4, EARLY_3))
        unit.push(REF, 1007, 3, EARLY_3)
        self.assertEqual(unit.suppressed, [0, 0, 0, 1, 0, 0, 0, 0])

    def test_suppressed_hit_does_not_extend_the_dead_time(self):
        unit = self.lane_with(114)
        first = unit.push(PHOTON, 1000, 3, EARLY_5)
        self.assertIsNone(unit.push(PHOTON, 1004, 3, EARLY_5))
        self.assertIsNotNone(unit.push(PHOTON, 1007, 3, EARLY_3))
        self.assertEqual(unit.dead[3].last, units(first) + 114)

    def test_reordered_tag_is_suppressed(self):
        # same count, larger phase: the later tag lies 7 units before the accepted one
        for dead_time in (1, 48, 65535):
            unit = self.lane_with(dead_time)
            first = unit.push(PHOTON, 1000, 3, EARLY_3)
            self.assertIsNone(unit.push(PHOTON, 1000, 3, EARLY_10))
            self.assertEqual(unit.dead[3].last, units(first))

        # the dead time still counts from the accepted tag, so L did not move back
        unit = self.lane_with(20)
        first = unit.push(PHOTON, 1000, 3, EARLY_3)
        unit.push(PHOTON, 1000, 3, EARLY_10)
        self.assertIsNone(unit.push(PHOTON, 1001, 3, EARLY_3))
        self.assertIsNotNone(unit.push(PHOTON, 1002, 3, EARLY_10))
        self.assertEqual(unit.suppressed[3], 2)
        print(f"\nL stays at {units(first)} through the reordered tag")

    def test_lane_order_keeps_the_tag_that_arrives_first(self):
        # D = 400: A at 1,020 arrives before B at 1,000, so the dead time ends 20 units later than in time order
        def outcomes(times):
            state = lane.DeadTime()
            return [state.judge(units << lane.DEAD_TIME_SHIFT, 400) for units in times]

        self.assertEqual(outcomes([0, 1020, 1000, 1410]), [False, False, True, True])
        self.assertEqual(outcomes([0, 1000, 1020, 1410]), [False, False, True, False])
        print("\nlane order P A B X: accept, accept, suppress, suppress; time order P B A X: X is kept")

    def test_lane_count_ages_the_state(self):
        unit = self.lane_with(65535)
        self.assertIsNotNone(unit.push(PHOTON, 8000, 3, EARLY_5))
        unit.push(TOKEN, 8200)
        self.assertEqual((unit.dead[3].armed, unit.dead[3].age), (True, 1))
        unit.push(TOKEN, 16389)
        self.assertEqual((unit.dead[3].armed, unit.dead[3].age), (False, 2))

        # disarmed until the next accepted tag, also through further multiples; one step can pass two
        unit.push(TOKEN, 40000)
        self.assertEqual((unit.dead[3].armed, unit.dead[3].age), (False, 2))
        self.assertIsNotNone(unit.push(PHOTON, 40001, 3, EARLY_5))
        self.assertEqual((unit.dead[3].armed, unit.dead[3].age), (True, 0))
        unit.push(TOKEN, 40001 + 2 * 8192)
        self.assertEqual((unit.dead[3].armed, unit.dead[3].age), (False, 2))

    def test_zero_dead_time_changes_nothing(self):
        rng = random.Random(5)
        words = [EARLY_3, EARLY_5, EARLY_10]
        items = []
        coarse = 500
        for _ in range(2000):
            coarse += rng.choice([0, 0, 1, 2, 40])
            items.append((coarse, rng.randrange(8), rng.choice(words)))
        unit = lane.Lane(0, k=10, guard=64, dead_time=[0] * 8)
        for coarse, channel, word in items:
            tag = unit.push(PHOTON, coarse, channel, word)
            reference = lane.ChannelCalibration(10, 64)
            phase = reference.lookup(lane.decode(word)[:4])
            t = (coarse << lane.FINE_BITS) - phase
            self.assertEqual(tag, (t >> lane.FINE_BITS, channel, t & lane.FINE_MASK))
        self.assertEqual(unit.suppressed, [0] * 8)
        print(f"\n{len(items)} photons down to 2 slots apart, every one kept")

    def test_restart_and_core_reset_clear_the_state(self):
        unit = self.lane_with(65535)
        self.assertIsNotNone(unit.push(PHOTON, 1000, 3, EARLY_5))
        self.assertIsNone(unit.push(PHOTON, 1100, 3, EARLY_5))
        unit.push(TOKEN, 1200)
        self.assertIsNone(unit.push(PHOTON, 1300, 3, EARLY_5))
        unit.push(RESTART, 1300)
        self.assertIsNotNone(unit.push(PHOTON, 1301, 3, EARLY_5))
        self.assertIsNone(unit.push(PHOTON, 1302, 3, EARLY_5))
        self.assertEqual(unit.suppressed[3], 3)

        # a core reset also clears the dead times and the counts, as the registers are reset
        unit.core_reset()
        self.assertEqual((unit.dead_time, unit.suppressed), ([0] * 8, [0] * 8))
        unit.dead_time[3] = 65535
        self.assertIsNotNone(unit.push(PHOTON, 2000, 3, EARLY_5))
        self.assertIsNone(unit.push(PHOTON, 2001, 3, EARLY_5))

    def test_register_map(self):
        register = registers.decode(0x6110)
        self.assertEqual((register.name, register.reset, register.high), ("binner.DEAD_TIME_12", 0, 0xFFFF))
        self.assertEqual(register.store(0x12345678), (0xFFFF, True))

        # the whole written word is clamped, so 400,000 units give the largest dead time and not 0x1A80
        self.assertEqual(register.store(0x0006_1A80), (0xFFFF, True))
        self.assertEqual(register.store(0xFFFF), (0xFFFF, False))
        counter = registers.lookup("binner.SUPPRESSED_31")
        self.assertEqual((counter.address, counter.write_clears), (0x633C, True))
        self.assertEqual(registers.decode(0x6140), "unused")
        self.assertEqual(registers.decode(0x6400), "unmapped")
        self.assertEqual(registers.dead_times({"0x6004": 7, "binner.DEAD_TIME_31": "0x10000"})[1::30], [7, 0xFFFF])


class NarrowStateTest(unittest.TestCase):
    """The binner's reduced state against the model's full-width rule."""

    def compare(self, items, dead_time, **options):
        narrow = NarrowDeadTime(dead_time, **options)
        full = full_width(dead_time)
        outcomes = []
        for item in items:
            wide, short = full(**item), narrow.item(**item)
            outcomes.append(wide)
            if wide != short:
                return item, wide, short
        return None, outcomes

    def test_random_streams_agree(self):
        rng = random.Random(11)
        total = suppressed = missed = 0
        for stream in range(40):
            dead_time = [rng.choice([0, 1, 47, 48, 100, 4000, 65535]) for _ in range(8)]
            coarse = rng.randrange(1 << 40)
            items = []
            for _ in range(3000):
                step = rng.choices([0, rng.randrange(1, 113), rng.randrange(113, 16000)], [50, 45, 5])[0]
                coarse += step
                if rng.random() < 0.003:
                    # a global clear starts the counts again
                    coarse = rng.randrange(1 << 40)
                    items.append({"coarse": coarse, "restart": True})
                elif rng.random() < 0.2:
                    items.append({"coarse": coarse})
                else:
                    # quiet channels 6 and 7 hit rarely, so their state ages out
                    channel = rng.choice([0, 1, 2, 3, 4, 5] * 20 + [6, 7])
                    offset = rng.randrange(-(1 << 18) + 1, 1 << 17)
                    items.append({"coarse": coarse, "channel": channel, "t": (coarse << 17) + offset})
            result = self.compare(items, dead_time)
            self.assertIsNone(result[0], f"stream {stream}: {result}")
            total += len(items)
            suppressed += sum(result[1])
            missed += self.compare(items, dead_time, single_tick=True)[0] is not None
        print(f"\n{total} items in 40 streams, {suppressed} suppressed, narrow and full-width rules agree; "
              f"one tick per change of bit 13 goes wrong in {missed} streams")
        self.assertGreater(suppressed, 1000)
        self.assertGreater(missed, 0)

    def test_streams_across_the_wrap_of_s_agree(self):
        rng = random.Random(12)
        total = suppressed = plain_wrong = 0
        for stream in range(20):
            dead_time = [rng.choice([1, 16, 48, 400, 4000, 65535]) for _ in range(8)]
            coarse = (1 << 48) - rng.randrange(1, 1 << 17)
            items = []
            for _ in range(2000):
                coarse = (coarse + rng.choices([0, rng.randrange(1, 113), rng.randrange(113, 4000)], [50, 45, 5])[0]) \
                    & lane.SLOT_MASK
                if rng.random() < 0.2:
                    items.append({"coarse": coarse})
                else:
                    channel = rng.randrange(8)
                    items.append({"coarse": coarse, "channel": channel,
                                  "t": (coarse << 17) + rng.randrange(-(1 << 18) + 1, 1 << 17)})
            result = self.compare(items, dead_time)
            self.assertIsNone(result[0], f"stream {stream}: {result}")
            total += len(items)
            suppressed += sum(result[1])
            plain = full_width(dead_time, PlainDeadTime)
            plain_wrong += [plain(**item) for item in items] != result[1]
        print(f"\n{total} items across the wrap of S, {suppressed} suppressed, narrow and full-width rules agree; "
              f"t - L as a plain integer goes wrong in {plain_wrong} of 20 streams")
        self.assertGreater(suppressed, 500)
        self.assertGreater(plain_wrong, 0)

    def test_hit_just_after_the_wrap_of_s(self):
        # L at slot 2^48 - 1, the next hit one slot later at slot 0: t - L is 16 units, not about -2^52
        for dead_time, suppressed in ((10, False), (16, False), (17, True), (400, True)):
            items = [{"coarse": (1 << 48) - 1, "channel": 0, "t": ((1 << 48) - 1) << 17},
                     {"coarse": 0, "channel": 0, "t": 0}]
            result = self.compare(items, [dead_time] + [0] * 7)
            self.assertIsNone(result[0], result)
            self.assertEqual(result[1][-1], suppressed)
        plain = full_width([10] + [0] * 7, PlainDeadTime)
        plain(coarse=(1 << 48) - 1, channel=0, t=((1 << 48) - 1) << 17)
        self.assertTrue(plain(coarse=0, channel=0, t=0))

    def test_wrapping_age_arms_the_channel_again(self):
        # armed at count 100, quiet while the lane passes four multiples of 2^13, then a hit at count 33,000
        items = [{"coarse": 100, "channel": 0, "t": 100 << 17}]
        items += [{"coarse": 8192 * n + 8} for n in range(1, 5)]
        items.append({"coarse": 33000, "channel": 0, "t": 33000 << 17})
        result = self.compare(items, [4000] + [0] * 7)
        self.assertIsNone(result[0], result)
        self.assertEqual(result[1][-1], False)
        item, wide, short = self.compare(items, [4000] + [0] * 7, wrapping_age=True)
        self.assertEqual((item["coarse"], wide, short), (33000, False, True))

    def test_age_decides_only_past_half_the_wrap(self):
        # an armed channel is disarmed by two multiples; only a quiet time past 2^51 units then changes the outcome
        start = 1000 << lane.DEAD_TIME_SHIFT
        late = start + (((1 << 51) + 5) << lane.DEAD_TIME_SHIFT)
        for multiples, suppressed in ((0, True), (1, True), (2, False), (6, False)):
            state = lane.DeadTime()
            state.judge(start, 65535)
            state.tick(multiples)
            self.assertEqual(state.judge(late, 65535), suppressed)
        state = lane.DeadTime()
        state.judge(start, 65535)
        state.tick(1)
        state.tick(1)
        self.assertEqual((state.armed, state.age), (False, 2))
        state.tick(5)
        self.assertEqual(state.age, 2)
        state.judge(late, 65535)
        self.assertEqual((state.armed, state.age), (True, 0))

    def directed_items(self):
        """Armed at count 8,000, then steps that pass two multiples of 2^13 at once."""
        items = [{"coarse": 8000, "channel": 0, "t": 8000 << 17}]
        for coarse in (16400, 27000, 40970):
            items.append({"coarse": coarse})
        items.append({"coarse": 40970, "channel": 0, "t": 40969 << 17})
        return items

    def test_double_crossing_steps_agree(self):
        result = self.compare(self.directed_items(), [4000] + [0] * 7)
        self.assertIsNone(result[0], result)
        self.assertEqual(result[1][-1], False)

    def test_single_tick_misses_a_double_crossing(self):
        # one tick per change of bit 13 keeps the channel armed past the 2^15-slot wrap of the compare
        item, wide, short = self.compare(self.directed_items(), [4000] + [0] * 7, single_tick=True)
        self.assertEqual((item["coarse"], wide, short), (40970, False, True))


def quiet(function, *args, **options):
    output = io.StringIO()
    with redirect_stdout(output):
        result = function(*args, log=lambda text: print(text), **options)
    return result, output.getvalue()


class CheckerTest(unittest.TestCase):
    """The loopback suppresses with the scenario's dead times, and the checker follows it."""

    SCENARIO = {
        "seed": 21,
        "duration_us": 120,
        "links": [{"rate_mhz": 8.0, "bursts": [{"channel": 2, "start_us": 20, "count": 40, "spacing_ns": 20,
                                                  "repeat_us": 30}]},
                  {"rate_mhz": 6.0}, {"rate_mhz": 6.0}, {"rate_mhz": 6.0}],
        "calibration": {"k": 8, "G": 16},
        "registers": {"binner.DEAD_TIME_2": 100, "binner.DEAD_TIME_5": 4000, "0x6100": 65535},
    }

    @classmethod
    def setUpClass(cls):
        cls.root = tempfile.mkdtemp(prefix="model-dead-time-")

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.root)

    def run_case(self, name, events):
        folder = os.path.join(self.root, name)
        quiet(gen.write_outputs, scenario_module.normalize(json.loads(json.dumps(self.SCENARIO))), folder)
        quiet(loopback.run, folder, events=events, seed=3)
        status, output = quiet(check.check, folder)
        print(f"\n{name}: exit {status}, {output.strip().splitlines()[-2]}")
        return status, output, folder

    def recheck(self, folder, name, edit_registers):
        target = os.path.join(self.root, name)
        shutil.copytree(folder, target)
        path = os.path.join(target, "registers.json")
        with open(path) as handle:
            values = json.load(handle)
        edit_registers(values)
        with open(path, "w") as handle:
            json.dump(values, handle)
        status, output = quiet(check.check, target)
        print(f"{name}: exit {status}, {output.strip().splitlines()[-2]}")
        return status, output

    def test_suppressed_counts_match(self):
        status, output, folder = self.run_case("dead", [{"at_us": 70, "kind": "counter_clear"}])
        self.assertEqual(status, 0, output)
        with open(os.path.join(folder, "registers.json")) as handle:
            values = json.load(handle)
        counts = [values[f"binner.SUPPRESSED_{n}"] for n in range(32)]
        print(f"SUPPRESSED of channels 2, 5, 8: {counts[2]}, {counts[5]}, {counts[8]}")
        self.assertGreater(counts[2], 20)
        self.assertGreater(counts[5], 20)
        self.assertGreater(counts[8], 20)
        self.assertEqual(sum(counts), counts[2] + counts[5] + counts[8])

        # one suppression more or less than the model makes, or a count the file lacks
        for name, edit, text in (
                ("dead-extra", lambda v: v.__setitem__("binner.SUPPRESSED_5", counts[5] + 1), "SUPPRESSED_5 = "),
                ("dead-short", lambda v: v.__setitem__("binner.SUPPRESSED_2", counts[2] - 1), "SUPPRESSED_2 = "),
                ("dead-none", lambda v: v.__setitem__("binner.SUPPRESSED_1", 1), "SUPPRESSED_1 = 1"),
                ("dead-missing", lambda v: v.pop("binner.SUPPRESSED_8"), "lacks binner.SUPPRESSED_8")):
            status, output = self.recheck(folder, name, edit)
            self.assertEqual(status, 1)
            self.assertIn(text, output)

    def add_write(self, folder, name, at_us, address, value):
        """Copy of folder whose host.sent also writes value to address at_us after the traffic clear."""
        target = os.path.join(self.root, name)
        shutil.copytree(folder, target)
        origin = int(files.read_sent(os.path.join(target, "link0.sent"))[0][0])
        words = [(0x5443 << 16) | (1 << 8) | 1, 99, (1 << 31) | address, value]
        frame = packets.udp_frame(packets.words_to_bytes(words), loopback.HOST_MAC, loopback.UNIT_MAC,
                                  loopback.HOST_IP, loopback.UNIT_IP, 21589, 21589, 99)
        with open(os.path.join(target, "host.sent"), "a") as handle:
            handle.write(f"{origin + int(at_us * 1e6)} {frame.hex()}\n")
        status, output = quiet(check.check, target)
        print(f"{name}: exit {status}, {output.strip().splitlines()[-2]}")
        return status, output

    def test_writes_during_the_run(self):
        status, output, folder = self.run_case("dead-writes", [])
        self.assertEqual(status, 0, output)

        # a dead time changed while its channel has traffic cannot be followed
        status, output = self.add_write(folder, "dead-write-mid", 60, 0x6008, 0)
        self.assertEqual(status, 1)
        self.assertIn("DEAD_TIME_2 changes at", output)

        # writing the value it already has changes nothing
        status, output = self.add_write(folder, "dead-write-same", 60, 0x6008, 100)
        self.assertEqual(status, 0, output)

        # a write to SUPPRESSED_5 after the traffic clears the count the model expects
        status, output = self.add_write(folder, "dead-count-clear", 400, 0x6034, 1)
        self.assertEqual(status, 1)
        self.assertRegex(output, r"SUPPRESSED_5 = [1-9]\d*, the model suppresses 0..0")

    def test_core_reset_ends_the_dead_times(self):
        status, output, folder = self.run_case("dead-core", [{"at_us": 60, "kind": "core_reset"}])
        self.assertEqual(status, 0, output)
        with open(os.path.join(folder, "registers.json")) as handle:
            values = json.load(handle)
        self.assertEqual(sum(values[f"binner.SUPPRESSED_{n}"] for n in range(32)), 0)


if __name__ == "__main__":
    unittest.main()

"""Front-end model tests"""

import unittest

import numpy as np

from model import frontend, gen, lane, scenario as scenario_module
from model.frontend import SLOT_PS


class FrontendTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.chip = frontend.Chip(7, jitter_ps=2.0, drift_ps=300.0, drift_period_us=50.0)

    def test_layout_numbers(self):
        self.assertEqual(frontend.LINE_PS, 2 * SLOT_PS)
        self.assertGreater(frontend.MARGIN_PS, 5 * frontend.MEAN_TAP_PS)
        gaps = np.diff(frontend.EDGE_OFFSETS_PS)
        self.assertTrue(np.all(gaps / frontend.MEAN_TAP_PS >= frontend.MIN_PLATEAU_TAPS + 3))

    def test_every_channel_fits(self):
        print()
        for number, channel in enumerate(self.chip.channels):
            report = frontend.fit_report(channel.delays)
            print(f"channel {number}: plateau {report['plateau']} taps, ends {report['bottom']}/{report['top']} "
                  f"taps, edge ranges {report['range_taps']} taps, taps {report['narrowest_ps']:.0f} to "
                  f"{report['widest_ps']:.0f} ps")
            self.assertTrue(report["fits"])
            self.assertAlmostEqual(channel.delays.sum(), frontend.LINE_PS)

    def test_words_decode_to_their_edges(self):
        rng = np.random.default_rng(1)
        times = np.sort(rng.uniform(1e6, 5e6, 3000))
        coarse, elapsed, _arrival = self.chip.latch(times)
        self.assertTrue(np.all(elapsed >= frontend.LATENCY_PS))
        self.assertTrue(np.all(elapsed < frontend.LATENCY_PS + SLOT_PS))
        words, pos = self.chip.channels[3].words(elapsed, rng)
        errors = 0
        for word, expected in zip(words, pos):
            p0, p1, p2, p3, good = lane.decode(word)
            self.assertTrue(good)
            errors += sum(abs(a - int(b)) for a, b in zip((p0, p1, p2, p3), expected))
        # each bubble flip moves one edge by one tap
        self.assertLess(errors / len(words), 1.5)

    def test_path_drift_shifts_hits_and_refs(self):
        half = 12.5e6
        self.assertGreater(abs(float(self.chip.path_delay(half) - self.chip.path_delay(0.0))), 50)
        table = lane.initial_table()
        channel = self.chip.channels[0]
        rng = np.random.default_rng(2)
        phases = []
        for delay in (0.0, 400.0):
            elapsed = np.full(200, frontend.LATENCY_PS + frontend.REF_PS - delay)
            words, _ = channel.words(elapsed, rng)
            phases.append(np.mean([lane.phase_of(table, lane.decode(w)[:4]) for w in words]))
        # a longer path leaves less time for the edges, so the phase falls
        self.assertLess(phases[1], phases[0])

    def test_ramp_is_monotonic_and_holds(self):
        chip = frontend.Chip(7, ramp_ps=300.0, ramp_us=100.0)
        times = np.linspace(-1e6, 150e6, 400)
        delay = chip.path_delay(times)
        self.assertTrue(np.all(np.diff(delay) >= 0))
        self.assertAlmostEqual(float(delay[0]), 0.0)
        self.assertAlmostEqual(float(chip.path_delay(50e6)), 150.0)
        self.assertAlmostEqual(float(delay[-1]), 300.0)

    def test_dead_time(self):
        rng = np.random.default_rng(3)
        times = frontend.hit_times(rng, [(0.0, 1e7, 2e-5)], 20e3)
        self.assertGreater(times.size, 100)
        self.assertGreaterEqual(np.diff(times).min(), 20e3)

    def test_burst_hits_share_one_phase(self):
        burst = {"channel": 3, "start_us": 10.0017, "count": 16, "spacing_ns": 20, "repeat_us": 6}
        scenario = scenario_module.normalize({"seed": 5, "duration_us": 100,
                                              "links": [{"rate_mhz": 8.0, "bursts": [burst]}, {}, {}, {}]})
        times = gen.burst_times(scenario, 0, 3)
        self.assertEqual(times.size, 240)
        self.assertEqual(len({round(t % SLOT_PS, 3) for t in times}), 1)

        # check that the Poisson hits keep the dead time to every burst hit
        hits = gen.link_hits(scenario, 0)
        channel = np.array(sorted(hit[3] for hit in hits if hit[1] == 3))
        self.assertTrue(set(times.tolist()) <= set(channel.tolist()))
        self.assertGreaterEqual(np.diff(channel).min(), 20e3)

        # check that a burst spacing off the slot grid is refused
        with self.assertRaises(ValueError):
            scenario_module.normalize({"links": [{"bursts": [dict(burst, spacing_ns=22)]}, {}, {}, {}]})


if __name__ == "__main__":
    unittest.main()

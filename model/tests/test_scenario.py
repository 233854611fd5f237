"""Scenario file tests"""

import copy
import glob
import os
import unittest

from model import scenario as scenario_module

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")

BASE = {
    "links": [{"rate_mhz": 5.0, "bursts": [{"channel": 3, "start_us": 30.0017, "count": 10, "spacing_ns": 20}]},
              {"rate_mhz": 5.0}, {"rate_mhz": 5.0}, {"rate_mhz": 5.0}],
    "chips": [{"phase_offset_ps": 600, "wander_ps": 150, "wander_period_us": 37, "skew_ps": [0, 40, -60, 25, -30, 80]}
              for _ in range(4)],
    "faults": [{"link": 2, "kind": "crc_burst", "start_us": 55, "length_us": 1.5, "lossy": True}],
    "holds": [{"domain": "eth_tx", "start_us": 100, "length_us": 300}],
    "registers": {"system.SCRATCH": "0x5443a001", "packer.FLUSH_TIME": 900},
    "host": [{"at_us": 30, "write": {"drift.GAIN": 3}},
             {"at_us": 150, "reset": "core"},
             {"at_us": 151, "read": ["system.STREAM_SEQUENCE", "0x4060"]},
             {"at_us": 160, "read": {"link.STATUS_2": 3, "link.DOWNS_2": [1, 2]}},
             {"at_us": 250, "read": ["system.SCRATCH"], "dropped": "command"}],
    "first_cycle": [{"action": 2, "domain": "core"}],
}

REMOVE = object()


def edited(path, value):
    """A copy of BASE with the item at path set to value, or removed when value is REMOVE."""
    raw = copy.deepcopy(BASE)
    place = raw
    for key in path[:-1]:
        place = place[key]
    if value is REMOVE:
        del place[path[-1]]
    else:
        place[path[-1]] = value
    return raw


class ScenarioTest(unittest.TestCase):
    def test_every_case_loads(self):
        paths = sorted(glob.glob(os.path.join(CASES, "top", "*.json")) + glob.glob(os.path.join(CASES, "model", "*.json")))
        self.assertGreater(len(paths), 30)
        for path in paths:
            with self.subTest(path=os.path.basename(path)):
                scenario = scenario_module.load(path)
                self.assertEqual(scenario_module.normalize(scenario), scenario)
        print(f"\n{len(paths)} scenarios load")

    def test_typos_fail(self):
        scenario_module.normalize(copy.deepcopy(BASE))
        bad = [
            (("hold",), [], "unknown scenario keys ['hold']"),
            (("calibration",), {"K": 12}, "unknown keys ['K']"),
            (("links", 1, "rate"), 5.0, "unknown keys ['rate']"),
            (("links", 0, "bursts", 0, "chanel"), 3, "unknown keys ['chanel']"),
            (("links", 0, "bursts", 0, "count"), 0, "burst count = 0"),
            (("chips", 2, "phase_ps"), 100, "unknown keys ['phase_ps']"),
            (("chips", 2, "skew_ps"), [0, 0, 0], "six"),
            (("chips", 3, "link"), 2, "not its place"),
            (("faults", 0, "kind"), "crc-burst", "fault kind"),
            (("faults", 0, "lossy"), "yes", "true or false"),
            (("holds", 0, "domain"), "eth_rx", "only eth_tx"),
            (("holds", 0, "length_us"), 0, "above 0"),
            (("registers", "system.SCRACTH"), 1, "no register system.SCRACTH"),
            (("registers", "packer.FLUSH_TIME"), "nine hundred", "is not a number"),
            (("host", 0, "at"), 30, "unknown keys ['at']"),
            (("host", 0, "at_us"), REMOVE, "lacks ['at_us']"),
            (("host", 0, "at_us"), "30", "must be a number"),
            (("host", 1, "reset"), ["core"], "must be a name"),
            (("host", 2, "read"), "system.STATUS", "must be a list"),
            (("host", 3, "read", "link.STATUS_2"), "three", "is not a number"),
            (("host", 4, "dropped"), "commands", "dropped must be command or reply"),
            (("first_cycle", 0, "action"), 5, "first_cycle action = 5"),
            (("first_cycle", 0, "domain"), "eth-rx", "first_cycle domain"),
            (("first_cycle", 0, "step"), 1, "unknown keys ['step']"),
        ]
        for path, value, text in bad:
            with self.subTest(path=path):
                with self.assertRaises(ValueError) as caught:
                    scenario_module.normalize(edited(path, value))
                self.assertIn(text, str(caught.exception))
        print(f"\n{len(bad)} planted typos refused")


if __name__ == "__main__":
    unittest.main()

"""Generator and checker tests"""

import io
import json
import os
import shutil
import subprocess
import sys
import tempfile
import time
import unittest
from contextlib import redirect_stdout

from model import check, files, gen, loopback, packets, scenario as scenario_module

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "model")


def repack(folder):
    """Rewrite rx.packets of a one-stream run so that it fits an edited rx.tags."""
    tags = files.read_tags(os.path.join(folder, "rx.tags"))
    old = files.read_packets(os.path.join(folder, "rx.packets"))
    stream = old[0][2]
    with open(os.path.join(folder, "rx.packets"), "w") as handle:
        for number, words in enumerate(packets.packetize(tags, stream_sequence=stream)):
            time_ps = old[min(number, len(old) - 1)][0]
            handle.write(f"{time_ps} {number} {stream} {len(words)} 15\n")


def quiet(function, *args, **options):
    output = io.StringIO()
    with redirect_stdout(output):
        result = function(*args, log=lambda text: print(text), **options)
    return result, output.getvalue()


class CheckTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.root = tempfile.mkdtemp(prefix="model-check-")
        cls.steady = os.path.join(cls.root, "steady")
        scenario = scenario_module.load(os.path.join(CASES, "steady.json"))
        quiet(gen.write_outputs, scenario, cls.steady)
        quiet(loopback.run, cls.steady)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.root)

    def doctored(self, name, edit):
        """Copy the steady run, let edit change its rx.tags lines, and run the checker."""
        folder = os.path.join(self.root, name)
        shutil.copytree(self.steady, folder)
        path = os.path.join(folder, "rx.tags")
        with open(path) as handle:
            lines = handle.read().splitlines()
        lines = edit(lines)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        if name != "unreadable":
            repack(folder)
        status, output = quiet(check.check, folder)
        lines = output.strip().splitlines()
        print(f"\n{name}: exit {status}, {lines[-2] if len(lines) > 1 else lines[-1]}")
        return status, output

    def test_clean_run_passes(self):
        status, output = quiet(check.check, self.steady)
        self.assertEqual(status, 0, output)
        self.assertIn("0 mismatches", output)

    def test_command_lines(self):
        root = os.path.join(os.path.dirname(__file__), "..", "..")
        folder = os.path.join(self.root, "commands")
        for command in (["model.gen", os.path.join(CASES, "burst.json"), folder], ["model.loopback", folder],
                        ["model.check", folder]):
            result = subprocess.run([sys.executable, "-m"] + command, cwd=root, capture_output=True, text=True)
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("[check] PASS", result.stdout)
        with open(os.path.join(folder, "rx.tags"), "a") as handle:
            handle.write("5 40 7\n")
        result = subprocess.run([sys.executable, "-m", "model.check", folder], cwd=root, capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("out of range", result.stdout)

    def test_moved_tag_fails(self):
        def edit(lines):
            slot, channel, fine = lines[100].split()
            lines[100] = f"{slot} {channel} {(int(fine) + 1) % (1 << 17)}"
            return lines
        status, output = self.doctored("moved", edit)
        self.assertEqual(status, 1)
        self.assertIn("missing:", output)
        self.assertIn("unexpected:", output)

    def test_missing_tag_fails(self):
        status, output = self.doctored("missing", lambda lines: lines[:200] + lines[201:])
        self.assertEqual(status, 1)
        self.assertIn("missing:", output)

    def test_reordered_slot_fails(self):
        def edit(lines):
            n = next(i for i in range(300, len(lines)) if lines[i].split()[0] != lines[i + 1].split()[0])
            lines[n], lines[n + 1] = lines[n + 1], lines[n]
            return lines
        status, output = self.doctored("reordered", edit)
        self.assertEqual(status, 1)
        self.assertIn("order:", output)

    def test_swap_within_a_slot_passes(self):
        def edit(lines):
            n = next(i for i in range(len(lines) - 1) if lines[i].split()[0] == lines[i + 1].split()[0])
            lines[n], lines[n + 1] = lines[n + 1], lines[n]
            return lines
        status, _output = self.doctored("within-slot", edit)
        self.assertEqual(status, 0)

    def test_unreadable_line_fails(self):
        status, output = self.doctored("unreadable", lambda lines: lines[:5] + ["12 x 7"] + lines[5:])
        self.assertEqual(status, 2)
        self.assertIn("not an integer", output)

    def test_lossy_window_tags_are_optional(self):
        folder = os.path.join(self.root, "burst")
        scenario = scenario_module.load(os.path.join(CASES, "burst.json"))
        quiet(gen.write_outputs, scenario, folder)
        quiet(loopback.run, folder)
        status, output = quiet(check.check, folder)
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"link 2: .* [1-9]\d* corrupted, .* spans: crc_burst")
        self.assertRegex(output, r"optional of which [1-9]\d* missing")

        # a frame marked corrupted outside every window, whose tag still arrived, is a mismatch
        with open(os.path.join(folder, "link1.sent")) as handle:
            lines = handle.read().splitlines()
        lines[50] = lines[50][:-1] + "X"
        with open(os.path.join(folder, "link1.sent"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        status, output = quiet(check.check, folder)
        self.assertEqual(status, 1, output)
        self.assertIn("unexpected:", output)

    def test_drift_after_lossy_window_is_settled(self):
        raw = {
            "seed": 13,
            "duration_us": 400,
            "links": [{"rate_mhz": 3.0, "channel_weights": [4, 1, 1, 1, 1, 1, 1, 2]} for _ in range(4)],
            "calibration": {"k": 12, "G": 8},
            "drift": {"enable": True, "g": 1, "expected_phase": 65536, "path_ps": 300, "path_period_us": 300},
        }

        # a clock stop takes the link down until it relocks, and a short burst leaves it up
        faults = {False: {"link": 1, "kind": "clock_stop", "start_us": 100, "length_us": 5, "lossy": True,
                          "recovery_us": 120},
                  True: {"link": 1, "kind": "crc_burst", "start_us": 100, "length_us": 0.1, "lossy": True,
                         "recovery_us": 120}}
        for take in (False, True):
            folder = os.path.join(self.root, f"drift-{take}")
            raw["faults"] = [faults[take]]
            quiet(gen.write_outputs, scenario_module.normalize(json.loads(json.dumps(raw))), folder)
            quiet(loopback.run, folder, take_lossy=take)
            status, output = quiet(check.check, folder)
            self.assertEqual(status, 0, output)
            self.assertRegex(output, r"link 1: .* [1-9]\d* histories settled")

            # a wrong drift shows up as moved tags
            with open(os.path.join(folder, "link1.sent")) as handle:
                lines = handle.read().splitlines()
            windows = [n for n, line in enumerate(lines) if line.split()[3] == "1" and line.split()[4] != "0" * 32]
            del lines[windows[0]]
            with open(os.path.join(folder, "link1.sent"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
            status, output = quiet(check.check, folder)
            self.assertEqual(status, 1, output)

    def test_link_down_rule(self):
        cases = [("sampler_stop", 0.024, check.MUST), ("sampler_stop", 0.02, check.MAY),
                 ("clock_stop", 5, check.MUST), ("silent", 0.01, check.MAY),
                 ("crc_burst", 4 * 160 / 3 / 1000, check.MUST), ("crc_burst", 0.2, check.MAY),
                 ("crc_burst", 0.16, check.CANNOT), ("garbage", 0.27, check.MUST), ("garbage", 0.12, check.MAY),
                 ("garbage", 0.1, check.CANNOT)]
        for kind, length_us, rule in cases:
            self.assertEqual(check.link_down({"kind": kind, "length_us": length_us}), rule, (kind, length_us))

        # a stop of 24 ns or more needs a relock, a fault that cannot take the link down must not have one,
        # and one that must take it down has to be lossy
        raw = {"seed": 14, "duration_us": 120, "links": [{"rate_mhz": 3.0} for _ in range(4)],
               "calibration": {"k": 10, "G": 8}}
        runs = [("stop-kept", {"kind": "sampler_stop", "length_us": 0.05, "lossy": True}, True,
                 "no relock clear follows its sampler_stop"),
                ("short-stop-kept", {"kind": "sampler_stop", "length_us": 0.02, "lossy": True}, True, None),
                ("burst-relocked", {"kind": "crc_burst", "length_us": 0.1, "lossy": True}, False,
                 "without a reset, a missed clear or a fault that can take the link down"),
                ("burst-not-lossy", {"kind": "crc_burst", "length_us": 0.5}, True, "does not mark it lossy")]
        for name, fault, take, text in runs:
            folder = os.path.join(self.root, name)
            raw["faults"] = [dict(fault, link=2, start_us=60, recovery_us=30)]
            quiet(gen.write_outputs, scenario_module.normalize(json.loads(json.dumps(raw))), folder)
            quiet(loopback.run, folder, take_lossy=take)
            status, output = quiet(check.check, folder)
            print(f"\n{name}: exit {status}")
            if text is None:
                self.assertEqual(status, 0, output)
            else:
                self.assertEqual(status, 1, output)
                self.assertIn(text, output)

    def test_full_rate_scenario_is_fast(self):
        raw = {
            "seed": 5,
            "duration_us": 300,
            "links": [{"rate_mhz": 5.0} for _ in range(4)],
            "calibration": {"k": 6, "G": 8},
            "drift": {"enable": True, "g": 3, "path_ps": 100},
        }
        raw["links"][3]["peaks"] = [{"start_us": 150, "length_us": 20, "rate_mhz": 18.75}]
        folder = os.path.join(self.root, "rate")
        os.makedirs(folder)
        with open(os.path.join(folder, "in.json"), "w") as handle:
            json.dump(raw, handle)
        started = time.time()
        total, _ = quiet(gen.write_outputs, scenario_module.load(os.path.join(folder, "in.json")), folder)
        generated = time.time() - started
        quiet(loopback.run, folder)
        started = time.time()
        status, output = quiet(check.check, folder)
        checked = time.time() - started
        print(f"\n300 us at 20 M hits/s: {total} hits, generated in {generated:.1f} s, checked in {checked:.1f} s")
        self.assertEqual(status, 0, output)
        self.assertGreater(total, 5000)
        self.assertLess(generated + checked, 30)


if __name__ == "__main__":
    unittest.main()

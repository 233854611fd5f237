"""Clears, resets and loss accounting tests"""

import io
import json
import os
import random
import re
import shutil
import tempfile
import types
import unittest
from contextlib import redirect_stdout

from model import check, files, gen, loopback, losses, packets, scenario as scenario_module

BUSY = {
    "duration_us": 160,
    "links": [{"rate_mhz": 9.0}, {"rate_mhz": 8.0, "peaks": [{"start_us": 90, "length_us": 20, "rate_mhz": 18.75}]},
              {"rate_mhz": 9.0}, {"rate_mhz": 10.0}],
    "calibration": {"k": 8, "G": 16},
    "drift": {"enable": True, "g": 3, "expected_phase": 65536, "interval_us": 64, "path_ps": 150,
              "path_period_us": 200},
}


def quiet(function, *args, **options):
    output = io.StringIO()
    with redirect_stdout(output):
        result = function(*args, log=lambda text: print(text), **options)
    return result, output.getvalue()


def summary_line(output):
    lines = output.strip().splitlines()
    return lines[-2] if len(lines) > 1 else lines[-1]


def write_streams(folder, streams):
    """Write rx.tags and rx.packets for edited streams of (sequence, tags)."""
    old = files.read_packets(os.path.join(folder, "rx.packets"))
    times = {}
    for time_ps, _packet, sequence, _words, _live in old:
        times.setdefault(sequence, time_ps)
    tags_out, lines = [], []
    for sequence, tags in streams:
        for number, words in enumerate(packets.packetize(tags, stream_sequence=sequence)):
            lines.append(f"{times[sequence] + number} {number} {sequence} {len(words)} 15\n")
        tags_out += tags
    files.write_tags(os.path.join(folder, "rx.tags"), tags_out)
    with open(os.path.join(folder, "rx.packets"), "w") as handle:
        handle.writelines(lines)


def read_streams(folder):
    streams = check.split_streams(files.read_tags(os.path.join(folder, "rx.tags")),
                                  files.read_packets(os.path.join(folder, "rx.packets")))
    return [(stream["sequence"], list(stream["tags"])) for stream in streams]


class LossTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.root = tempfile.mkdtemp(prefix="model-losses-")
        cls.stimulus = {}

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.root)

    def run_case(self, name, raw, events, seed=0, **options):
        """Generate once per scenario, run the loopback with events and check; return (status, output, folder)."""
        key = json.dumps(raw, sort_keys=True)
        if key not in self.stimulus:
            folder = os.path.join(self.root, f"stimulus{len(self.stimulus)}")
            quiet(gen.write_outputs, scenario_module.normalize(json.loads(key)), folder)
            self.stimulus[key] = folder
        folder = os.path.join(self.root, name)
        shutil.copytree(self.stimulus[key], folder)
        quiet(loopback.run, folder, events=events, seed=seed, **options)
        status, output = quiet(check.check, folder)
        print(f"\n{name}: exit {status}, {summary_line(output)}")
        return status, output, folder

    def recheck(self, folder, name):
        status, output = quiet(check.check, folder)
        print(f"{name}: exit {status}, {summary_line(output)}")
        return status, output

    def copy(self, folder, name):
        target = os.path.join(self.root, name)
        shutil.copytree(folder, target)
        return target

    def edit_registers(self, folder, edit):
        path = os.path.join(folder, "registers.json")
        with open(path) as handle:
            values = json.load(handle)
        edit(values)
        with open(path, "w") as handle:
            json.dump(values, handle)

    def test_several_clears_at_random_points(self):
        rng = random.Random(4)
        for seed in range(2):
            times = [rng.uniform(35, 55), rng.uniform(80, 100), rng.uniform(120, 140)]
            events = [{"at_us": at, "kind": "counter_clear"} for at in times]
            status, output, folder = self.run_case(f"clears{seed}", dict(BUSY, seed=seed + 3), events, seed=seed)
            self.assertEqual(status, 0, output)
            self.assertIn("4 global clears", output)
            self.assertRegex(output, r"optional of which [1-9]\d* missing")
            self.assertRegex(output, r"queue FLUSHED [1-9]")

        # a tag missing inside the old stream is a gap, even though the counters add up
        target = self.copy(folder, "clears-gap")
        streams = read_streams(target)
        sequence, tags = streams[0]
        del tags[len(tags) // 2]
        write_streams(target, streams)
        status, output = self.recheck(target, "clears-gap")
        self.assertEqual(status, 1)
        self.assertIn("gap:", output)

        # a tag of the old stream sent again in the new one
        target = self.copy(folder, "clears-old-tag")
        streams = read_streams(target)
        streams[1][1].insert(0, streams[0][1][-1])
        write_streams(target, streams)
        status, output = self.recheck(target, "clears-old-tag")
        self.assertEqual(status, 1)
        self.assertIn("unexpected:", output)

        # one flushed tag more than link 0 lost, or many less than it lost
        lost = int(re.search(r"lost tags per link: 0: (\d+)", output).group(1))
        for name, value in (("flushed-extra", lost + 1), ("flushed-short", lost - 40)):
            target = self.copy(folder, f"clears-{name}")
            self.edit_registers(target, lambda values: values.__setitem__("queue.FLUSHED_0", value))
            status, output = self.recheck(target, f"clears-{name}")
            self.assertEqual(status, 1)
            self.assertRegex(output, "only .* are missing" if value > lost else "counters account for at most")

        # a counter the file lacks, or no file at all
        target = self.copy(folder, "clears-no-name")
        self.edit_registers(target, lambda values: values.pop("link.DROPS_2"))
        status, output = self.recheck(target, "clears-no-name")
        self.assertEqual(status, 1)
        self.assertIn("registers.json lacks link.DROPS_2", output)
        target = self.copy(folder, "clears-no-file")
        os.remove(os.path.join(target, "registers.json"))
        status, output = self.recheck(target, "clears-no-file")
        self.assertEqual(status, 1)
        self.assertIn("registers.json is missing", output)

    def test_counter_without_cause(self):
        events = [{"at_us": at, "kind": "counter_clear"} for at in (45, 90, 130)]
        status, output, folder = self.run_case("causes", dict(BUSY, seed=4), events, seed=1)
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"queue RESTART_DROPS [1-9]")

        # each counter moved by one without its cause
        edits = {"binner-full": ("queue.BINNER_FULL_0", 1, "BINNER_FULL_0 = 1, no scenario fills"),
                 "range": ("queue.RANGE_1", 1, "RANGE_1 = 1, but only 0 frames"),
                 "restart": ("queue.RESTART_DROPS_2", 52 * 3 + 1, "more than 52 tags for each of its 3"),
                 "packer-stale": ("packer.STALE", 1, "packer STALE = 1 without an eth_tx")}
        for name, (register, value, text) in edits.items():
            target = self.copy(folder, f"causes-{name}")
            self.edit_registers(target, lambda values: values.__setitem__(register, value))
            status, output = self.recheck(target, f"causes-{name}")
            self.assertEqual(status, 1)
            self.assertIn(text, output)

    def test_core_reset(self):
        events = [{"at_us": 90, "kind": "core_reset"}]
        status, output, folder = self.run_case("core", dict(BUSY, seed=9), events, seed=1)
        self.assertEqual(status, 0, output)
        self.assertIn("1 core resets", output)
        self.assertRegex(output, r"[1-9]\d* at a core reset")

        # without the command in host.sent the relocks have no reason
        target = self.copy(folder, "core-no-host")
        with open(os.path.join(target, "host.sent"), "w"):
            pass
        status, output = self.recheck(target, "core-no-host")
        self.assertEqual(status, 1)
        self.assertIn("relock clear at", output)

    def test_link_reset_and_eth_tx_reset(self):
        events = [{"at_us": 60, "kind": "link_reset", "link": 2}, {"at_us": 130, "kind": "eth_tx_reset"}]
        status, output, folder = self.run_case("link-eth", dict(BUSY, seed=10), events, seed=2)
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"link 2: .*spans: link reset")
        self.assertRegex(output, r"packer [1-9]\d* tags in lost packets")

        # a lost packet that TX_DROPS does not count
        target = self.copy(folder, "link-eth-tx-drops")
        self.edit_registers(target, lambda values: values.__setitem__("packer.TX_DROPS", 0))
        status, output = self.recheck(target, "link-eth-tx-drops")
        self.assertEqual(status, 1)
        self.assertIn("TX_DROPS = 0", output)

        # a tag dropped by the packer that is not missing, and lost packet tags that RECORDS does not count
        lost = int(re.search(r"packer (\d+) tags in lost packets", output).group(1))
        for name, edit, text in (("stale", lambda values: values.__setitem__("packer.STALE", 1), "count more than"),
                                 ("records", lambda values: values.__setitem__("packer.RECORDS",
                                                                               values["packer.RECORDS"] - 1),
                                  f"count only {lost - 1}")):
            target = self.copy(folder, f"link-eth-{name}")
            self.edit_registers(target, edit)
            status, output = self.recheck(target, f"link-eth-{name}")
            self.assertEqual(status, 1)
            self.assertIn(text, output)

    def test_send_delay_and_clear(self):
        raw = dict(BUSY, seed=12)
        raw["links"] = [dict(link) for link in BUSY["links"]]
        raw["links"][3]["send_delay_us"] = 20.0
        status, output, _folder = self.run_case("delay", raw, [{"at_us": 100, "kind": "counter_clear"}], seed=3)
        self.assertEqual(status, 0, output)
        with open(os.path.join(self.root, "delay", "chips.json")) as handle:
            self.assertEqual(json.load(handle)["chips"][3]["send_delay_us"], 20.0)

    def test_stall_behind_a_stall(self):
        # channel 1 requests while the lane waits for channel 0, so its rebuild starts when the lane resumes
        cycle = losses.CORE_PS
        lane = types.SimpleNamespace(requests=[(0.0, 0), (300 * cycle, 1)],
                                     swap_times=[(100 * cycle, 0), (700 * cycle, 1)])
        stall, slack = losses.stall_estimate(lane)
        self.assertEqual(stall, (519 - 100) + (2 * 519 - 700))
        self.assertEqual(round(slack), -(519 - 100))


if __name__ == "__main__":
    unittest.main()

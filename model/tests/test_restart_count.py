"""Restart count and take-down tests"""

import io
import json
import os
import shutil
import tempfile
import types
import unittest
from contextlib import redirect_stdout

from model import check, gen, loopback, scenario as scenario_module

US = 1_000_000

SCENARIO = {
    "seed": 31,
    "duration_us": 200,
    "links": [{"rate_mhz": 4.0}, {"rate_mhz": 4.0}, {"rate_mhz": 4.0}, {"rate_mhz": 4.0}],
}


def quiet(function, *args, **options):
    output = io.StringIO()
    with redirect_stdout(output):
        result = function(*args, log=lambda text: print(text), **options)
    return result, output.getvalue()


def lane(edges_us, locks, delay_us=0.0, core_resets_us=()):
    """Timeline of link 0 alone: its clear edges, lock changes (us, level) and core resets."""
    timeline = types.SimpleNamespace()
    timeline.restarts = [[(n, edge * US) for n, edge in enumerate(edges_us)], [], [], []]
    timeline.delays = [delay_us * US, 0.0, 0.0, 0.0]
    timeline.locks = [[(time_us * US, level) for time_us, level in locks], [], [], []]
    timeline.events = [(time_us * US, "core_reset", None) for time_us in core_resets_us]
    timeline.next_link_clear = lambda *args: None
    return timeline


def taken(timeline, after_us, limit_us=1000.0):
    found = check.Timeline.restart_taken(timeline, 0, after_us * US, limit_us * US)
    return None if found is None else found[0]


class RestartRuleTest(unittest.TestCase):
    def test_four_clears_outstanding_end_at_the_fourth(self):
        # locked throughout, so the wait after a reset at 1 us ends at the latest of four clears 3 us apart
        timeline = lane([0.0, 10.0, 13.0, 16.0, 19.0], [(0.5, 1), (1.2, 0), (2.0, 1)], delay_us=18.0)
        self.assertEqual(taken(timeline, 1.0), 4)

    def test_clear_while_down_ends_the_wait_after_the_lock(self):
        # the clear at 60 us finds the link down, and its restart frame arrives 20 us later after the lock
        timeline = lane([0.0, 60.0, 81.0], [(-1.0, 1), (59.9, 0), (71.0, 1)], delay_us=20.0)
        self.assertEqual(taken(timeline, 59.0), 1)

    def test_restart_frame_lost_in_the_hunt(self):
        # without a lag the frame is lost, so only the relock clear after the restart limit ends the wait
        timeline = lane([0.0, 60.0, 102.1], [(-1.0, 1), (59.9, 0), (65.0, 1)])
        self.assertEqual(taken(timeline, 59.0), 2)

    def test_core_reset_waits_for_the_restart_limit(self):
        # the global clear of the core reset and the earlier clear arrive after the lock and end nothing
        timeline = lane([0.0, 10.0, 12.5, 54.6], [(0.5, 1), (12.0, 0), (18.0, 1)], delay_us=20.0,
                        core_resets_us=[12.0])
        self.assertEqual(taken(timeline, 12.0), 3)

    def test_no_frame_after_a_lock(self):
        timeline = lane([0.0, 10.0], [(0.5, 1), (9.9, 0)])
        self.assertIsNone(taken(timeline, 9.0))


class CheckerTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.root = tempfile.mkdtemp(prefix="model-restart-")
        cls.stimulus = os.path.join(cls.root, "stimulus")
        quiet(gen.write_outputs, scenario_module.normalize(json.loads(json.dumps(SCENARIO))), cls.stimulus)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.root)

    def run_case(self, name, events):
        folder = os.path.join(self.root, name)
        shutil.copytree(self.stimulus, folder)
        quiet(loopback.run, folder, events=events, seed=5)
        status, output = quiet(check.check, folder)
        print(f"\n{name}: exit {status}, {output.strip().splitlines()[-2]}")
        return status, output, folder

    def recheck(self, folder, name, edit_file, edit):
        target = os.path.join(self.root, name)
        shutil.copytree(folder, target)
        path = os.path.join(target, edit_file)
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(edit(text))
        status, output = quiet(check.check, target)
        print(f"{name}: exit {status}, {output.strip().splitlines()[-2]}")
        return status, output

    def test_clear_while_a_link_is_down(self):
        events = [{"at_us": 60, "kind": "link_reset", "link": 2}, {"at_us": 62, "kind": "counter_clear"},
                  {"at_us": 140, "kind": "counter_clear"}]
        status, output, folder = self.run_case("down-clear", events)
        self.assertEqual(status, 0, output)
        self.assertIn("link 2 counters", output)

        # a take-down that no reset asked for
        def raise_downs(text):
            values = json.loads(text)
            values["link.DOWNS_2"] += 1
            return json.dumps(values)
        status, output = self.recheck(folder, "down-clear-downs", "registers.json", raise_downs)
        self.assertEqual(status, 1)
        self.assertIn("DOWNS_2 = 2, but only 1 take-downs were asked for", output)

        # the last request sent 50 us earlier than it was, so its clear comes later than the restart limit allows
        def move_request(text):
            lines = text.splitlines()
            time_ps, frame = lines[-1].split()
            lines[-1] = f"{int(time_ps) - 50 * US} {frame}"
            return "\n".join(lines) + "\n"
        status, output = self.recheck(folder, "down-clear-late", "host.sent", move_request)
        self.assertEqual(status, 1)
        self.assertIn("later than the restart limit allows", output)

    def test_core_reset_joins_after_the_restart_limit(self):
        status, output, folder = self.run_case("core", [{"at_us": 80, "kind": "core_reset"}])
        self.assertEqual(status, 0, output)
        self.assertIn("1 core resets", output)

        # relock clears before the restart limit of the core reset's global clear end no wait
        def early_relock(text):
            lines = []
            for line in text.splitlines():
                fields = line.split()
                if fields[-1] == "R" and int(fields[0]) > 100 * US:
                    fields[0] = str(int(fields[0]) - 25 * US)
                lines.append(" ".join(fields))
            return "\n".join(lines) + "\n"
        status, output = self.recheck(folder, "core-early", "link1.sent", early_relock)
        self.assertEqual(status, 1)
        self.assertIn("link 1: no restart frame ends the lane's wait within 1 ms of the core reset", output)


if __name__ == "__main__":
    unittest.main()

#!/usr/bin/env python3
"""Slot check on a chip whose trigger edge wanders across a sampler edge"""

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import files  # noqa: E402

COUNT_MASK = (1 << 20) - 1
GAP_MASK = 0xFF
REFERENCE_FRAMES = 8

# The slot check takes the link down 4 core cycles after the first reference item leaves the reader, and the
# frame reaches the reader well inside 2 us
DOWN_PS = 2_000_000

# A lock or link clear this close before a request's first frame leaves it open whether the lane took the frame
UNSURE_PS = 2_000_000

# A failed link realigns within 1 ms
RELOCK_PS = 1_000_000_000


class RunError(Exception):
    pass


def say(text):
    print(f"[wander] {text}", flush=True)


def read_requests(path):
    """(time_ps, count, gap, edge_ps, nominal_ps, window) of every request that the chip answered."""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            raise RunError(f"{path}:{number}: expected <time_ps> <count> <gap> <edge_ps> <nominal_ps> <window>")
        try:
            rows.append((int(fields[0]), int(fields[1]), int(fields[2]), float(fields[3]), float(fields[4]),
                         int(fields[5])))
        except ValueError:
            raise RunError(f"{path}:{number}: not a number") from None
    return rows


def lock_edges(changes, link, after):
    """(time_ps, level) of every change of lock bit k after a time."""
    edges = []
    level = None
    for time_ps, leds in changes:
        bit = leds >> link & 1
        if bit != level and time_ps > after and level is not None:
            edges.append((time_ps, bit))
        level = bit
    return edges


def level_at(changes, link, time_ps):
    level = 0
    for when, leds in changes:
        if when > time_ps:
            break
        level = leds >> link & 1
    return level


def reference_frames(sent, request):
    """Wire times of the reference frames that carry a request's count, in the order sent."""
    time_ps, count = request[0], request[1] & COUNT_MASK
    times = [frame[0] for frame in sent if frame[0] >= time_ps and frame[3] and frame[5] != "R" and frame[1] == count]
    return times[:REFERENCE_FRAMES]


class SlotCheck:
    """The slot check's rules, applied in the order the lane takes the reference items."""

    def __init__(self):
        self.gap = None
        self.recheck = False
        self.offset = 0

    def take(self, gap):
        if self.gap is None:
            self.gap = gap
            return "learned"
        offset = (gap - self.gap) & GAP_MASK
        if self.recheck:
            self.recheck = False
            if offset == self.offset:
                self.gap = gap
                return "learned again"
            if offset == 0:
                return "gap restored"
        if offset == 0:
            return "same gap"
        self.offset = offset
        self.recheck = True
        return "taken down"


def check_link(link, requests, sent, changes, origin, delay, registers, problems):
    """Walk one link's requests through the rules; return (take-downs, table rows)."""
    restarts = [frame[0] + delay for frame in sent if frame[5] == "R" and frame[0] > origin]
    edges = lock_edges(changes, link, origin)
    falls = [time_ps for time_ps, level in edges if level == 0]
    check = SlotCheck()
    matched = set()
    takedowns = 0
    rows = []
    for request in requests:
        frames = reference_frames(sent, request)
        if not frames:
            rows.append((request, None, "not sent", None))
            continue
        first = frames[0]

        # Find whether the lane took the first frame: locked, and past the link clear of the latest relock
        rises = [time_ps for time_ps, level in edges if level == 1 and time_ps <= first]
        last_rise = max(rises, default=None)
        cleared = last_rise is None or any(last_rise < time_ps <= first for time_ps in restarts)
        near = [time_ps for time_ps, _level in edges if first - UNSURE_PS <= time_ps < first]
        near += [time_ps for time_ps in restarts if first - UNSURE_PS <= time_ps < first]
        if near:
            problems.append(f"link {link}: request at {(request[0] - origin) / 1e6:.3f} us has its first frame "
                            f"within {UNSURE_PS / 1e6:.0f} us of a lock change or link clear, so it is not known "
                            f"whether the lane took it")
            rows.append((request, first, "undecided", None))
            continue
        if not level_at(changes, link, first) or not cleared:
            rows.append((request, first, "link down", None))
            continue

        outcome = check.take(request[2] & GAP_MASK)
        fall = next((time_ps for time_ps in falls if first < time_ps <= first + DOWN_PS), None)
        rows.append((request, first, outcome, fall))
        if outcome == "taken down":
            takedowns += 1
            if fall is None:
                problems.append(f"link {link}: request at {(request[0] - origin) / 1e6:.3f} us reads gap "
                                f"{request[2]} against the learned {check.gap}, but the link stayed up")
                continue
            matched.add(fall)
            relock = next((time_ps for time_ps in restarts if time_ps > fall), None)
            if relock is None or relock - fall > RELOCK_PS:
                problems.append(f"link {link}: no link clear within 1 ms of the take-down at "
                                f"{(fall - origin) / 1e6:.3f} us")
        elif fall is not None:
            problems.append(f"link {link}: request at {(request[0] - origin) / 1e6:.3f} us ({outcome}) is followed "
                            f"by a take-down at {(fall - origin) / 1e6:.3f} us")
            matched.add(fall)
    for fall in falls:
        if fall not in matched:
            problems.append(f"link {link}: lock lost at {(fall - origin) / 1e6:.3f} us without a reference request "
                            f"that the rules take down")

    # Compare with the counters of the end-of-run read
    values = {}
    for name in ("SLIPS", "DOWNS", "CLOCK_LOSSES"):
        key = f"link.{name}_{link}"
        if key not in registers:
            problems.append(f"registers.json lacks {key}")
            continue
        values[name] = registers[key]
    if values.get("SLIPS", takedowns) != takedowns:
        problems.append(f"link {link}: SLIPS_{link} = {values['SLIPS']}, the rules take the link down {takedowns} "
                        f"times")
    if values.get("DOWNS", takedowns) != takedowns:
        problems.append(f"link {link}: DOWNS_{link} = {values['DOWNS']}, expected {takedowns}")
    if values.get("CLOCK_LOSSES", 0):
        problems.append(f"link {link}: CLOCK_LOSSES_{link} = {values['CLOCK_LOSSES']}, no clock was lost")
    return takedowns, rows, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="run folder of tests/top/run_top.py")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    say(f"reading {folder}")
    problems = []
    try:
        summary = json.loads((folder / "rx.summary.json").read_text())
        scenario = json.loads((folder / "scenario.json").read_text())
        registers = json.loads((folder / "registers.json").read_text())
        changes = files.read_leds(folder / "sim.log")
        requests = [read_requests(folder / f"link{link}.requests") for link in range(4)]
        sent = [files.read_sent(folder / f"link{link}.sent") for link in range(4)]
        origin = [link["first_clear_ps"] for link in summary["links"]]
        windows = [window for window in summary["fault_windows"] if window["kind"] == "trigger_wander"]
    except (OSError, ValueError, KeyError, RunError, files.FileError) as error:
        say(f"FAIL: cannot read {folder}: {error}")
        return 1
    if not changes:
        say(f"FAIL: {folder / 'sim.log'} shows no LED change")
        return 1
    wandering = sorted({window["link"] for window in windows})
    if not wandering:
        say("FAIL: no request met a sampler edge within its wander, so the run does not test the case")
        return 1
    say(f"{len(windows)} requests read across a wandering sampler edge, on links {wandering}")

    for link in range(4):
        delay = scenario["links"][link]["send_delay_us"] * 1e6
        takedowns, rows, values = check_link(link, requests[link], sent[link], changes, origin[link], delay,
                                             registers, problems)
        gaps = sorted({request[2] for request, _first, outcome, _fall in rows
                       if outcome not in ("not sent", "link down", "undecided")})
        say(f"link {link}: {len(requests[link])} requests, gaps read {gaps}, {takedowns} take-downs by the rules; "
            + ", ".join(f"{name} {value}" for name, value in values.items()))
        if link not in wandering:
            if summary["links"][link]["lock_losses"]:
                problems.append(f"link {link}: lost lock {summary['links'][link]['lock_losses']} times, but its "
                                f"trigger keeps its timing")
            if len(gaps) > 1:
                problems.append(f"link {link}: reads gaps {gaps} without a wandering trigger")
            continue

        say("  request, us   count  gap  edge, ps  nominal, ps  first frame, us  rules           down, us")
        for request, first, outcome, fall in rows:
            say(f"  {(request[0] - origin[link]) / 1e6:11.3f} {request[1]:7} {request[2]:4} {request[3]:9.0f} "
                f"{request[4]:12.0f} {'-' if first is None else format((first - origin[link]) / 1e6, '.3f'):>16}  "
                f"{outcome:15} {'-' if fall is None else format((fall - origin[link]) / 1e6, '.3f'):>8}")
        taken = [row for row in rows if row[2] not in ("not sent", "link down", "undecided")]
        changed = sum(1 for before, after in zip(taken, taken[1:]) if before[0][2] != after[0][2])
        restored = sum(1 for row in taken if row[2] == "gap restored")
        learned = sum(1 for row in taken if row[2] == "learned again")
        say(f"link {link}: {len(taken)} requests taken by the lane, the gap read changed {changed} times, "
            f"{takedowns} take-downs, {learned} gaps learned again and {restored} gaps restored at the first "
            f"reference after a take-down")
        if len(gaps) < 2 or not takedowns:
            problems.append(f"link {link}: the gap read never changed on a locked link, so the run does not test "
                            f"the case")

    for problem in problems:
        say(f"problem: {problem}")
    say("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

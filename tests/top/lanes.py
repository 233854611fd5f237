#!/usr/bin/env python3
"""Calibration rounds, bursts and tag balance of a top-level run"""

import argparse
import json
import pathlib
import re
import sys
import types

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import files, lane as lane_model, losses  # noqa: E402

FRAME_PS = 160_000 / 3

# Counters of lost hits; link.DROPS is left out because every clear discards tokens
HIT_COUNTERS = ["calibration.DECODE_ERRORS", "link.CRC_ERRORS", "link.COARSE_ERRORS", "link.FIFO_DROPS",
                "link.FLUSHED", "queue.LATE", "queue.FULL", "queue.STALE", "queue.RANGE", "queue.FLUSHED"]

MODEL_LINE = re.compile(r"^\[check\] lane (\d) calibration: model rebuilds (\d+)\.\.(\d+), swaps (\d+)\.\.(\d+), "
                        r"decode errors \d+\.\.\d+, stall cycles about (\d+) ")


class RunError(Exception):
    pass


def say(text):
    print(f"[lanes] {text}", flush=True)


def model_figures(path):
    """Rebuilds, swaps and the stall estimate of each lane from the checker's log."""
    figures = {}
    for line in path.read_text().splitlines():
        match = MODEL_LINE.match(line)
        if match:
            lane = int(match.group(1))
            figures[lane] = {"rebuilds": (int(match.group(2)), int(match.group(3))),
                             "swaps": (int(match.group(4)), int(match.group(5))), "stall": int(match.group(6))}
    if sorted(figures) != [0, 1, 2, 3]:
        raise RunError(f"{path} lacks the calibration line of lanes {sorted(set(range(4)) - set(figures))}")
    return figures


def lane_items(folder, link):
    """Hit and reference frames that the lane took, in order: (time_ps, channel, ref, positions, good)."""
    frames = files.read_sent(folder / f"link{link}.sent")
    if any(flag == "X" for *_rest, flag in frames):
        raise RunError(f"link{link}.sent holds corrupted frames, which this report does not follow")
    items = []
    started = False
    for time_ps, _c20, channel, ref, word, flag in frames:
        if flag == "R":
            started = True
            continue
        if started:
            *positions, good = lane_model.decode(word)
            items.append((time_ps, channel, ref, tuple(positions), good))
    return items


def rounds(items, size, count):
    """Mark each item with (channel hit number, place in its round); return requests and swaps."""
    numbers = [0] * 8
    marks, requests, swaps = [], [], []
    for time_ps, channel, ref, _positions, good in items:
        if ref or not good:
            marks.append(None)
            continue
        numbers[channel] += 1
        place = (numbers[channel] - 1) % (size + count) + 1
        marks.append(place)
        if place == size:
            requests.append((time_ps, channel))
        if place == 1 and numbers[channel] > 1:
            swaps.append((time_ps, channel))
    return marks, requests, swaps, numbers


def rebuild_windows(requests):
    """(start_ps, end_ps, channel) of every rebuild, one engine serving the requests in order."""
    windows = []
    free = float("-inf")
    for time_ps, channel in sorted(requests):
        start = max(time_ps, free)
        free = start + losses.REBUILD_CYCLES * losses.CORE_PS
        windows.append((start, free, channel))
    return windows


def burst_events(items, marks, size, windows):
    """Back-to-back photons of one channel with an edge in the same bin, and the rebuilds and swaps among them."""
    same = [False] * len(items)
    for n in range(1, len(items)):
        before, here = items[n - 1], items[n]
        same[n] = (not before[2] and not here[2] and before[4] and here[4] and before[1] == here[1]
                   and any(a == b for a, b in zip(before[3], here[3])) and here[0] - before[0] < 1.5 * FRAME_PS)
    events = {"pairs": sum(same), "increments_in_rebuild": 0, "requests": 0, "swaps": 0}
    window = 0
    for n in range(len(items)):
        while window < len(windows) and windows[window][1] < items[n][0]:
            window += 1
        if not same[n]:
            continue
        histogrammed = marks[n - 1] is not None and marks[n - 1] <= size and marks[n] <= size
        rebuilding = window < len(windows) and windows[window][0] <= items[n][0] and windows[window][2] != items[n][1]
        if histogrammed and rebuilding:
            events["increments_in_rebuild"] += 1
        if marks[n] == size:
            events["requests"] += 1
        if marks[n] == 1 and n + 1 < len(items) and same[n + 1]:
            events["swaps"] += 1
    return events


def balance(folder, link, registers, summary, tags):
    """Hits generated against tags received, counted losses and hits the chip never sent."""
    generated = len(files.read_hits(folder / f"link{link}.hits"))
    received = sum(1 for _slot, channel, _fine in tags if channel >> 3 == link)
    counted = {}
    for name in HIT_COUNTERS:
        key = f"{name}_{link}"
        if key not in registers:
            raise RunError(f"registers.json lacks {key}")
        counted[name] = registers[key]
    entry = summary["links"][link]
    unsent = entry["hits_unsent"] + entry["dropped_at_clear"]
    return {"generated": generated, "received": received, "counted": counted, "unsent": unsent,
            "link_drops": registers[f"link.DROPS_{link}"],
            "missing": generated - received - sum(counted.values()) - unsent}


def analyse(folder):
    scenario = json.loads((folder / "scenario.json").read_text())
    summary = json.loads((folder / "rx.summary.json").read_text())
    registers = files.read_registers(folder / "registers.json")
    tags = files.read_tags(folder / "rx.tags")
    model = model_figures(folder / "check.log")
    size, count = 1 << scenario["calibration"]["k"], scenario["calibration"]["G"]
    say(f"rounds of N = {size} counted and G = {count} guard hits")

    lanes = []
    for link in range(4):
        items = lane_items(folder, link)
        marks, requests, swaps, numbers = rounds(items, size, count)
        windows = rebuild_windows(requests)
        per_channel = [max(0, (n - 1) // (size + count)) for n in numbers]
        stall, _slack = losses.stall_estimate(types.SimpleNamespace(requests=requests, swap_times=swaps))
        result = {
            "link": link, "photons": numbers, "swaps_by_channel": per_channel,
            "rebuilds": len(requests), "swaps": len(swaps), "stall_estimate": stall,
            "checker": model[link],
            "registers": {name: registers[f"calibration.{name}_{link}"]
                          for name in ("REBUILDS", "SWAPS", "STALL_CYCLES", "DECODE_ERRORS")},
            "bursts": burst_events(items, marks, size, windows),
            "balance": balance(folder, link, registers, summary, tags),
        }
        lanes.append(result)
        say(f"lane {link}: swaps per channel {per_channel}, rebuilds {result['rebuilds']}, swaps {result['swaps']}, "
            f"stall about {stall}; checker rebuilds {model[link]['rebuilds']}, swaps {model[link]['swaps']}, "
            f"stall about {model[link]['stall']}; registers " +
            ", ".join(f"{name} {value}" for name, value in result["registers"].items()))
        events = result["bursts"]
        say(f"lane {link}: {events['pairs']} back-to-back photon pairs with an edge in the same bin, {events['increments_in_rebuild']} "
            f"of them counted while another channel rebuilt, {events['requests']} rebuild requests and "
            f"{events['swaps']} swaps amid them")
        figures = result["balance"]
        say(f"lane {link}: {figures['generated']} hits made, {figures['received']} tags received, "
            f"{sum(figures['counted'].values())} counted losses, {figures['unsent']} unsent, "
            f"{figures['missing']} unaccounted; link.DROPS {figures['link_drops']}")
    return lanes


def judge(lanes, args):
    problems = []
    for lane in lanes:
        link = lane["link"]
        registers = lane["registers"]
        if min(lane["swaps_by_channel"]) < args.min_rounds:
            problems.append(f"lane {link}: a channel completed {min(lane['swaps_by_channel'])} rounds, "
                            f"fewer than {args.min_rounds}")
        if registers["REBUILDS"] != lane["rebuilds"] or registers["SWAPS"] != lane["swaps"]:
            problems.append(f"lane {link}: REBUILDS {registers['REBUILDS']} and SWAPS {registers['SWAPS']} against "
                            f"{lane['rebuilds']} and {lane['swaps']} counted from the frames")
        for name in ("rebuilds", "swaps"):
            low, high = lane["checker"][name]
            if not low <= lane[name] <= high:
                problems.append(f"lane {link}: {lane[name]} {name} counted from the frames, the checker has "
                                f"{low}..{high}")
        if args.max_stall is not None and registers["STALL_CYCLES"] > args.max_stall:
            problems.append(f"lane {link}: STALL_CYCLES {registers['STALL_CYCLES']} above {args.max_stall}")
        if link in args.stall_lanes and registers["STALL_CYCLES"] == 0:
            problems.append(f"lane {link}: no stall cycle, so the stall count is unchecked")
        if link in args.burst_lanes:
            events = lane["bursts"]
            for name in ("increments_in_rebuild", "requests", "swaps"):
                if events[name] == 0:
                    problems.append(f"lane {link}: no back-to-back hits in one bin for {name.replace('_', ' ')}")
        figures = lane["balance"]
        if figures["missing"]:
            problems.append(f"lane {link}: {figures['missing']} hits neither received nor counted")
        if args.no_losses and (sum(figures["counted"].values()) or figures["unsent"]):
            problems.append(f"lane {link}: losses {figures['counted']}, {figures['unsent']} unsent")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="run folder of tests/top/run_top.py")
    parser.add_argument("--min-rounds", type=int, default=0, help="fail on a channel with fewer swaps")
    parser.add_argument("--max-stall", type=int, help="fail on a lane with more stall cycles")
    parser.add_argument("--stall-lanes", type=int, nargs="*", default=[], help="lanes that must stall")
    parser.add_argument("--burst-lanes", type=int, nargs="*", default=[],
                        help="lanes that must show back-to-back hits in one bin at a request, a swap and a rebuild")
    parser.add_argument("--no-losses", action="store_true", help="fail on any counted or unsent hit")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    say(f"reading {folder}")
    try:
        lanes = analyse(folder)
    except (OSError, ValueError, KeyError, RunError) as error:
        say(f"FAIL: {error}")
        return 1
    (folder / "lanes.json").write_text(json.dumps(lanes, indent=1) + "\n")
    problems = judge(lanes, args)
    for problem in problems:
        say(f"FAIL: {problem}")
    if problems:
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

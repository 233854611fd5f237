"""Stimulus generator"""

import argparse
import json
import os
import sys
import time

import numpy as np

from . import frontend, loopback, scenario as scenario_module
from .frontend import SLOT_PS


def link_segments(scenario, link, channel=0):
    """(start_ps, end_ps, rate_per_ps) segments of one channel of a link."""
    settings = scenario["links"][link]
    weights = settings.get("channel_weights", [1.0] * frontend.CHANNELS)
    share = weights[channel] / sum(weights)
    start = scenario["hits_from_us"] * 1e6
    end = scenario["duration_us"] * 1e6
    edges = [(start, settings["rate_mhz"])]
    for peak in sorted(settings["peaks"], key=lambda p: p["start_us"]):
        edges.append((peak["start_us"] * 1e6, peak["rate_mhz"]))
        edges.append(((peak["start_us"] + peak["length_us"]) * 1e6, settings["rate_mhz"]))
    segments = []
    for (a, rate), (b, _next) in zip(edges, edges[1:] + [(end, 0.0)]):
        a, b = max(a, start), min(b, end)
        if b > a:
            segments.append((a, b, rate * 1e-6 * share))
    return segments


def quiet_spans(scenario, link):
    """Spans in ps where hits of a link are left out around lossy faults."""
    spans = []
    for fault in scenario["faults"]:
        if fault["link"] == link and fault["lossy"] and fault["suppress_hits"]:
            spans.append(((fault["start_us"] - fault["margin_us"]) * 1e6,
                          (fault["start_us"] + fault["length_us"] + fault["recovery_us"]) * 1e6))
    return spans


def burst_times(scenario, link, channel):
    """Hit times in ps of a channel's bursts, each hit at the same phase of the sampler clock."""
    end = scenario["duration_us"] * 1e6
    times = []
    for burst in scenario["links"][link].get("bursts", []):
        if burst["channel"] != channel:
            continue
        start = burst["start_us"] * 1e6
        train = start + burst["spacing_ns"] * 1e3 * np.arange(burst["count"])
        while start < end:
            times.append(train[train < end])
            if not burst.get("repeat_us"):
                break
            start += burst["repeat_us"] * 1e6
            train = train + burst["repeat_us"] * 1e6
    return np.sort(np.concatenate(times)) if times else np.zeros(0)


def merge_bursts(times, bursts, dead_ps):
    """Add burst hits to Poisson hits, dropping the Poisson hits within a dead time of a burst hit."""
    after = np.searchsorted(bursts, times)
    gap_after = np.abs(bursts[np.minimum(after, bursts.size - 1)] - times)
    gap_before = np.abs(times - bursts[np.maximum(after - 1, 0)])
    kept = times[np.minimum(gap_after, gap_before) >= dead_ps]
    return np.sort(np.concatenate([kept, bursts]))


def make_chip(scenario, link):
    seed = np.random.SeedSequence([scenario["seed"], link]).generate_state(1)[0]
    drift = scenario["drift"]
    return frontend.Chip(int(seed), jitter_ps=scenario["jitter_ps"], drift_ps=drift["path_ps"],
                         drift_period_us=drift["path_period_us"], ramp_ps=drift["ramp_ps"], ramp_us=drift["ramp_us"])


def link_hits(scenario, link, chip=None):
    """Hits of one link in send order: list of (coarse, channel, word, hit_ps, arrival_ps)."""
    chip = chip or make_chip(scenario, link)
    rng = np.random.default_rng([scenario["seed"], link, 1])
    quiet = quiet_spans(scenario, link)
    hits = []
    for channel in range(frontend.CHANNELS):
        times = frontend.hit_times(rng, link_segments(scenario, link, channel), scenario["dead_time_ns"] * 1e3)
        bursts = burst_times(scenario, link, channel)
        if bursts.size:
            times = merge_bursts(times, bursts, scenario["dead_time_ns"] * 1e3)
        for a, b in quiet:
            times = times[(times < a) | (times >= b)]
        if times.size == 0:
            continue
        coarse, words, arrival = chip.hit_words(channel, times)
        hits.extend(zip(coarse.tolist(), [channel] * times.size, words, times.tolist(), arrival.tolist()))
    hits.sort(key=lambda hit: (hit[0], hit[4]))
    return hits


def link_refs(scenario, chip):
    """Reference groups: list of (slot_from, [eight words])."""
    step = max(1, int(round(scenario["ref_group_us"] * 1e6 / SLOT_PS)))
    last = int(scenario["duration_us"] * 1e6 / SLOT_PS)
    return [(slot, chip.ref_words(slot)) for slot in range(0, last + 1, step)]


def longest_wait(scenario, hits):
    """Longest time in ps from a hit's eligibility (count = coarse + 4) to its frame."""
    end_slot = int(scenario["duration_us"] * 1e6 / SLOT_PS)
    sent = loopback.send_link([(c, ch, w) for c, ch, w, _t, _a in hits], [(0, [0] * 8)], [], end_slot)
    waits = [time_ps - loopback.CLEAR_PS - (coarse + 4) * SLOT_PS for time_ps, coarse, _c, ref, _w in sent[1:]]
    return max(waits, default=0.0)


def chip_timing(scenario, link):
    """Pin timing of one chip, from the scenario or drawn from the seed."""
    given = scenario.get("chips")
    if given:
        timing = dict(given[link])
    else:
        rng = np.random.default_rng([scenario["seed"], link, 2])
        timing = {
            "phase_offset_ps": round(float(rng.uniform(0, SLOT_PS)), 1),
            "wander_ps": 150.0,
            "wander_period_us": round(float(rng.uniform(20, 80)), 1),
            "skew_ps": [round(float(x), 1) for x in rng.uniform(-100, 100, 6)],
        }
    timing["link"] = link
    timing["send_delay_us"] = scenario["links"][link]["send_delay_us"]
    return timing


def write_outputs(scenario, outdir, log=print):
    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "scenario.json"), "w") as handle:
        json.dump(scenario, handle, indent=2)
    total = 0
    for link in range(4):
        chip = make_chip(scenario, link)
        hits = link_hits(scenario, link, chip)
        with open(os.path.join(outdir, f"link{link}.hits"), "w") as handle:
            handle.writelines(f"{c} {ch} {w:032x}\n" for c, ch, w, _t, _a in hits)
        refs = link_refs(scenario, chip)
        with open(os.path.join(outdir, f"link{link}.refs"), "w") as handle:
            for slot, words in refs:
                handle.writelines(f"{slot} {ch} {w:032x}\n" for ch, w in enumerate(words))
        total += len(hits)
        log(f"[gen] link {link}: {len(hits)} hits, {len(refs)} reference groups, "
            f"longest queue wait {longest_wait(scenario, hits) / 1e6:.2f} us without references")
    chips = {"chips": [chip_timing(scenario, link) for link in range(4)], "faults": scenario["faults"]}
    with open(os.path.join(outdir, "chips.json"), "w") as handle:
        json.dump(chips, handle, indent=2)
    return total


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen", description="Write the stimulus of a scenario.")
    parser.add_argument("scenario")
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    started = time.time()
    try:
        scenario = scenario_module.load(args.scenario)
    except (OSError, ValueError, KeyError) as error:
        print(f"[gen] {args.scenario}: {error}", file=sys.stderr)
        return 2
    total = write_outputs(scenario, args.outdir)
    print(f"[gen] {total} hits written to {args.outdir} in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Calibration figures"""

import argparse
import sys
import time

import numpy as np

from . import frontend, lane as lane_model
from .frontend import SLOT_PS

FINE_PS = SLOT_PS / (1 << 17)


def run_chip(seed, k, guard, rounds, rate_mhz, dead_ns, path_ps, path_period_us, track, g, interval_us, ramp_ps=0.0):
    """Run one chip through one lane; return per-hit records and the lane."""
    rng = np.random.default_rng(seed + 1)
    hits_per_channel = (rounds + 1) * ((1 << k) + guard) + (1 << k)
    span_ps = hits_per_channel / (rate_mhz * 1e-6) * 1.02
    start_ps = 1e6
    chip = frontend.Chip(seed, jitter_ps=2.0, drift_ps=path_ps, drift_period_us=path_period_us, ramp_ps=ramp_ps,
                         ramp_us=(start_ps + span_ps) / 1e6)

    # photons of every channel, then reference groups, in coarse order
    items = []
    for channel in range(frontend.CHANNELS):
        times = frontend.hit_times(rng, [(start_ps, start_ps + span_ps, rate_mhz * 1e-6)], dead_ns * 1e3)
        coarse, words, _arrival = chip.hit_words(channel, times)
        items.extend(zip(coarse.tolist(), [0] * times.size, [channel] * times.size, words, times.tolist()))
    step = interval_us * 1e6 / SLOT_PS
    for n in range(int(span_ps / SLOT_PS / step)):
        slot = int(start_ps / SLOT_PS + n * step)
        items.extend((slot, 1, channel, word, 0.0) for channel, word in enumerate(chip.ref_words(slot)))
    items.sort(key=lambda item: (item[0], item[1]))

    lane = lane_model.Lane(0, k, guard, track, g, 1 << 16)
    records = []
    for coarse, is_ref, channel, word, hit_ps in items:
        if is_ref:
            lane.push(lane_model.REF, coarse, channel, word)
            continue
        drift = lane.drift[channel]
        swaps = lane.calibration[channel].swaps
        tag = lane.push(lane_model.PHOTON, coarse, channel, word)
        if tag is None:
            continue
        t = (tag[0] << 17) | tag[2]
        pos = lane_model.decode(word)[:4]
        phase = (coarse << 17) + drift - t
        records.append((channel, swaps, lane.calibration[channel].swaps, t, hit_ps, phase) + tuple(pos) + (coarse,))
    lane.flush()
    return np.array(records, dtype=np.float64), chip


def ideal_table(channel):
    """Entries from the true tap delays: the midpoint of each bin's share of the slot."""
    table = []
    lower = np.concatenate(([0.0], channel.cumulative[:-1]))
    for offset in frontend.EDGE_OFFSETS_PS:
        start = frontend.LATENCY_PS - offset
        low = np.clip((lower - start) / SLOT_PS, 0.0, 1.0)
        high = np.clip((channel.cumulative - start) / SLOT_PS, 0.0, 1.0)
        entries = np.round((low + high) / 2 * (1 << 18)).astype(int)
        table.extend(min(int(entry), lane_model.ENTRY_MAX) for entry in entries)
    return table


def with_ideal_tables(records, chip):
    """Copy of the records with tags and phases from the ideal tables."""
    result = records.copy()
    tables = [ideal_table(channel) for channel in chip.channels]
    for row in result:
        pos = tuple(int(p) for p in row[6:10])
        phase = lane_model.phase_of(tables[int(row[0])], pos)
        row[5] = phase
        row[3] = (int(row[10]) << 17) - phase
    return result


def nonlinearity(counts):
    """DNL and INL in LSB of equal-width bins from a code-density histogram."""
    counts = np.asarray(counts, dtype=float)
    dnl = counts / counts.mean() - 1
    inl = np.cumsum(dnl) - dnl / 2
    return dnl, inl


def raw_edge_figures(records):
    """Worst DNL and INL of the raw tap bins over every edge of every channel."""
    worst_dnl = worst_inl = 0.0
    widths = []
    for channel in range(frontend.CHANNELS):
        pos = records[records[:, 0] == channel][:, 6:10].astype(int)
        for e in range(4):
            counts = np.bincount(pos[:, e], minlength=128)
            # leave out the stray bins that bubbles reach and the two end bins that the range boundary cuts
            filled = np.nonzero(counts > 0.2 * np.median(counts[counts > 0]))[0]
            used = counts[filled.min() + 1:filled.max()]
            dnl, inl = nonlinearity(used)
            worst_dnl = max(worst_dnl, float(np.abs(dnl).max()))
            worst_inl = max(worst_inl, float(np.abs(inl).max()))
            widths.extend((used / counts.sum() * SLOT_PS).tolist())
    return worst_dnl, worst_inl, float(np.mean(widths)), float(np.max(widths)), float(np.min(widths))


def output_figures(records, bins):
    """Worst DNL and INL of the 17-bit phase binned into equal bins, over the channels."""
    worst_dnl = worst_inl = 0.0
    per_bin = []
    for channel in range(frontend.CHANNELS):
        phases = records[records[:, 0] == channel][:, 5].astype(np.int64)
        counts = np.bincount(phases >> (17 - int(np.log2(bins))), minlength=bins)[:bins]
        dnl, inl = nonlinearity(counts)
        worst_dnl = max(worst_dnl, float(np.abs(dnl).max()))
        worst_inl = max(worst_inl, float(np.abs(inl).max()))
        per_bin.append(counts.mean())
    return worst_dnl, worst_inl, float(np.mean(per_bin))


def precision(records):
    """Mean, RMS and FWHM of calibrated time minus true time in ps, and the spread of channel means."""
    residual = records[:, 3] * FINE_PS - records[:, 4] - frontend.LATENCY_PS
    means = [residual[records[:, 0] == c].mean() for c in range(frontend.CHANNELS)]
    centred = residual - residual.mean()
    rms = float(np.sqrt(np.mean(centred ** 2)))
    reach = np.ceil(np.abs(centred).max()) + 10
    histogram, edges = np.histogram(centred, bins=np.arange(-reach, reach + 0.5, 1.0))
    smooth = np.convolve(histogram, np.ones(5) / 5, mode="same")
    half = smooth.max() / 2
    above = np.nonzero(smooth >= half)[0]
    left, right = above[0], above[-1]

    # interpolate the half-height crossings
    low = edges[left] + (half - smooth[left - 1]) / (smooth[left] - smooth[left - 1]) - 1
    high = edges[right] + (smooth[right] - half) / (smooth[right] - smooth[right + 1])
    return float(residual.mean()), rms, float(high - low), float(np.ptp(means))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.report",
                                     description="DNL, INL and tag precision before and after calibration.")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--k", type=int, default=14)
    parser.add_argument("--guard", type=int, default=64)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--rate-mhz", type=float, default=2.0, help="hit rate per channel")
    parser.add_argument("--bins", type=int, nargs=2, default=[16, 64], help="output bins per slot, powers of two")
    parser.add_argument("--path-ps", type=float, default=200.0)
    parser.add_argument("--path-period-us", type=float, default=20000.0)
    parser.add_argument("--g", type=int, default=3)
    parser.add_argument("--ramp-ps", type=float, default=300.0, help="path delay change over the whole run")
    parser.add_argument("--interval-us", type=float, default=64.0, help="reference interval, at least 64")
    parser.add_argument("--out")
    args = parser.parse_args(argv)
    started = time.time()
    if args.interval_us < 64:
        parser.error("the reference interval is held at 64 us or more")
    common = dict(k=args.k, guard=args.guard, rounds=args.rounds, rate_mhz=args.rate_mhz, dead_ns=20.0,
                  g=args.g, interval_us=args.interval_us)

    print("[report] run without path drift")
    still, chip = run_chip(args.seed, path_ps=0.0, path_period_us=1.0, track=False, **common)
    print("[report] run with path drift, tracker off")
    loose, _lane = run_chip(args.seed, path_ps=args.path_ps, path_period_us=args.path_period_us,
                            track=False, **common)
    print("[report] run with path drift, tracker on")
    tracked, _lane = run_chip(args.seed, path_ps=args.path_ps, path_period_us=args.path_period_us,
                              track=True, **common)
    print("[report] run with a path delay ramp, tracker off")
    ramp_loose, _lane = run_chip(args.seed, path_ps=0.0, path_period_us=1.0, track=False, ramp_ps=args.ramp_ps,
                                 **common)
    print("[report] run with a path delay ramp, tracker on")
    ramp_tracked, _lane = run_chip(args.seed, path_ps=0.0, path_period_us=1.0, track=True, ramp_ps=args.ramp_ps,
                                   **common)

    # before: hits of round 1 on the initial tables; after: hits from the second swap on
    before = still[still[:, 2] == 0]
    after = still[still[:, 1] >= 2]
    ideal = with_ideal_tables(after, chip)
    sets = (before, after, ideal)
    raw = raw_edge_figures(still)
    outputs = {bins: [output_figures(records, bins) for records in sets] for bins in args.bins}
    figures = [precision(records) for records in sets]
    loose_figures = precision(loose[loose[:, 1] >= 2])
    tracked_figures = precision(tracked[tracked[:, 1] >= 2])
    ramp_figures = [precision(records[records[:, 1] >= 2]) for records in (ramp_loose, ramp_tracked)]
    span_ms = float(still[:, 4].max()) / 1e9

    def row(name, values, form):
        return f"| {name} | " + " | ".join(format(value, form) for value in values) + " |"

    lines = [
        f"Chip seed {args.seed}, 8 channels at {args.rate_mhz} M hits/s each, k = {args.k}, G = {args.guard}, "
        f"{args.rounds + 2} rounds, {len(still)} hits per run. Before: round 1 on the initial tables. "
        f"After: hits from the second swap on. Ideal: the same hits through tables made from the true tap delays.",
        "",
        "| figure | before | after | ideal |",
        "| --- | --- | --- | --- |",
        f"| raw tap bins, mean / narrowest / widest (ps) | {raw[2]:.1f} / {raw[4]:.1f} / {raw[3]:.1f} | | |",
        f"| raw DNL, worst of 32 edge segments (LSB = one tap) | {raw[0]:.2f} | | |",
        f"| raw INL, worst of 32 edge segments (LSB = one tap) | {raw[1]:.2f} | | |",
    ]
    for bins in args.bins:
        width = SLOT_PS / bins
        lines.append(row(f"output DNL, worst channel, {bins} bins (LSB = {width:.1f} ps)",
                         [figure[0] for figure in outputs[bins]], ".3f"))
        lines.append(row(f"output INL, worst channel, {bins} bins (LSB = {width:.1f} ps)",
                         [figure[1] for figure in outputs[bins]], ".3f"))
        lines.append(row(f"counting noise of one bin, {bins} bins",
                         [1 / np.sqrt(figure[2]) for figure in outputs[bins]], ".3f"))
    lines += [
        row("tag error mean (ps)", [figure[0] for figure in figures], ".1f"),
        row("tag precision RMS (ps)", [figure[1] for figure in figures], ".1f"),
        row("tag precision FWHM (ps)", [figure[2] for figure in figures], ".1f"),
        row("spread of channel means (ps)", [figure[3] for figure in figures], ".1f"),
        "",
        f"Path drift of {args.path_ps:.0f} ps amplitude and {args.path_period_us / 1000:.0f} ms period, and a "
        f"monotonic ramp of {args.ramp_ps:.0f} ps ({args.ramp_ps / frontend.MEAN_TAP_PS:.1f} mean taps) over the "
        f"{span_ms:.1f} ms run, references every {args.interval_us:.0f} us, g = {args.g}, hits after the second "
        f"swap:",
        "",
        "| path delay | drift tracker | RMS (ps) | FWHM (ps) | spread of channel means (ps) |",
        "| --- | --- | --- | --- | --- |",
        f"| sine | off | {loose_figures[1]:.1f} | {loose_figures[2]:.1f} | {loose_figures[3]:.1f} |",
        f"| sine | on | {tracked_figures[1]:.1f} | {tracked_figures[2]:.1f} | {tracked_figures[3]:.1f} |",
        f"| ramp | off | {ramp_figures[0][1]:.1f} | {ramp_figures[0][2]:.1f} | {ramp_figures[0][3]:.1f} |",
        f"| ramp | on | {ramp_figures[1][1]:.1f} | {ramp_figures[1][2]:.1f} | {ramp_figures[1][3]:.1f} |",
    ]
    text = "\n".join(lines) + "\n"
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(f"[report] done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

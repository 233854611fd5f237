"""Front-end chip model"""

import math

import numpy as np

SLOT_PS = 4000.0
TAPS = 128
CHANNELS = 8

# Delay line and edge train
MEAN_TAP_PS = 62.5
LINE_PS = TAPS * MEAN_TAP_PS
EDGE_OFFSETS_PS = (0.0, 1100.0, 2200.0, 3300.0)
TRAIN_PS = EDGE_OFFSETS_PS[-1]
MARGIN_PS = (LINE_PS - TRAIN_PS - SLOT_PS) / 2

# Elapsed time of edge 0 at the latching clock edge runs over [LATENCY_PS, LATENCY_PS + SLOT_PS)
LATENCY_PS = TRAIN_PS + MARGIN_PS

# Reference pulse sits mid-slot, so its ideal phase is 2^16
REF_PS = SLOT_PS / 2

# Fit rules checked for every channel's taps
MIN_PLATEAU_TAPS = 14
MIN_END_TAPS = 3

# Tap spread: most taps near the mean, a few ultra-wide ones
TAP_SPREAD = 0.25
WIDE_TAP_CHANCE = 1 / 32
WIDE_TAP_RANGE = (2.0, 3.0)

# Bubble flip chance for taps at edge - 2, - 1, edge, edge + 1
BUBBLE_CHANCE = (0.02, 0.10, 0.10, 0.02)


def draw_taps(rng):
    """One channel's tap delays in ps, redrawn until every edge range and plateau fits."""
    while True:
        delays = MEAN_TAP_PS * np.clip(1 + TAP_SPREAD * rng.standard_normal(TAPS), 0.4, 1.7)
        wide = rng.random(TAPS) < WIDE_TAP_CHANCE
        delays[wide] *= rng.uniform(*WIDE_TAP_RANGE, size=int(wide.sum()))
        delays *= LINE_PS / delays.sum()
        if fit_report(delays)["fits"]:
            return delays


def positions(cumulative, elapsed):
    """Taps passed by an edge after elapsed ps: count of taps whose output delay is at most elapsed."""
    return np.searchsorted(cumulative, elapsed, side="right")


def fit_report(delays, step_ps=0.5):
    """Smallest end margins and plateaus over the whole slot range of one channel."""
    cumulative = np.cumsum(delays)
    elapsed = LATENCY_PS + np.arange(0.0, SLOT_PS, step_ps)
    pos = [positions(cumulative, elapsed - offset) for offset in EDGE_OFFSETS_PS]
    plateau = min(int((pos[e] - pos[e + 1]).min()) for e in range(3))
    bottom = int(pos[3].min())
    top = TAPS - int(pos[0].max())
    return {
        "plateau": plateau,
        "bottom": bottom,
        "top": top,
        "widest_ps": float(delays.max()),
        "narrowest_ps": float(delays.min()),
        "range_taps": [int(p.max() - p.min() + 1) for p in pos],
        "fits": plateau >= MIN_PLATEAU_TAPS and bottom >= MIN_END_TAPS and top >= MIN_END_TAPS,
    }


def ideal_word(pos):
    """Sample word of a clean edge train: ones on [pos1, pos0) and [pos3, pos2)."""
    p0, p1, p2, p3 = (int(p) for p in pos)
    return ((1 << p0) - (1 << p1)) | ((1 << p2) - (1 << p3))


class Channel:
    def __init__(self, rng, jitter_ps):
        self.delays = draw_taps(rng)
        self.cumulative = np.cumsum(self.delays)
        self.jitter_ps = jitter_ps

    def edge_positions(self, elapsed, rng):
        """Positions of the four edges for an array of edge-0 elapsed times."""
        elapsed = np.asarray(elapsed, dtype=float)
        result = np.empty((elapsed.size, 4), dtype=np.int64)
        for e, offset in enumerate(EDGE_OFFSETS_PS):
            jitter = rng.normal(0.0, self.jitter_ps, elapsed.size) if self.jitter_ps > 0 else 0.0
            result[:, e] = positions(self.cumulative, elapsed - offset + jitter)
        return result

    def words(self, elapsed, rng):
        """Sample words with bubbles for an array of edge-0 elapsed times."""
        pos = self.edge_positions(elapsed, rng)
        flips = rng.random((pos.shape[0], 4, 4)) < np.array(BUBBLE_CHANCE)
        result = []
        for n in range(pos.shape[0]):
            word = ideal_word(pos[n])
            for e in range(4):
                for j in range(4):
                    if flips[n, e, j]:
                        tap = int(pos[n, e]) - 2 + j
                        if 0 <= tap < TAPS:
                            word ^= 1 << tap
            result.append(word)
        return result, pos


class Chip:
    """Eight channels sharing one sampler clock and one drifting input path."""

    def __init__(self, seed, jitter_ps=2.0, drift_ps=0.0, drift_period_us=200.0, ramp_ps=0.0, ramp_us=1.0):
        self.rng = np.random.default_rng(seed)
        self.channels = [Channel(self.rng, jitter_ps) for _ in range(CHANNELS)]
        self.drift_ps = drift_ps
        self.drift_period_ps = drift_period_us * 1e6
        self.drift_start = float(self.rng.uniform(0, 2 * math.pi))
        self.ramp_ps = ramp_ps
        self.ramp_span_ps = ramp_us * 1e6

    def path_delay(self, time_ps):
        """Temperature-driven path delay in ps."""
        time_ps = np.asarray(time_ps, dtype=float)
        delay = np.zeros_like(time_ps)
        if self.drift_ps != 0:
            delay = delay + self.drift_ps * np.sin(2 * math.pi * time_ps / self.drift_period_ps + self.drift_start)

        # linear ramp from the clear, held at its end value afterwards
        if self.ramp_ps != 0:
            delay = delay + self.ramp_ps * np.clip(time_ps / self.ramp_span_ps, 0.0, 1.0)
        return delay

    def latch(self, hit_ps):
        """Coarse count and edge-0 elapsed time of hits at the sampler input."""
        arrival = np.asarray(hit_ps, dtype=float) + self.path_delay(hit_ps)
        coarse = np.ceil((arrival + LATENCY_PS) / SLOT_PS).astype(np.int64)
        elapsed = coarse * SLOT_PS - arrival
        return coarse, elapsed, arrival

    def hit_words(self, channel, hit_ps):
        """Return (coarse, words, arrival_ps) for hits of one channel."""
        coarse, elapsed, arrival = self.latch(hit_ps)
        words, _pos = self.channels[channel].words(elapsed, self.rng)
        return coarse, words, arrival

    def ref_words(self, slot):
        """Words of the eight channels for a reference pulse latched at the given count."""
        time_ps = slot * SLOT_PS
        elapsed = np.array([LATENCY_PS + REF_PS]) - self.path_delay(time_ps)
        return [self.channels[c].words(elapsed, self.rng)[0][0] for c in range(CHANNELS)]


def hit_times(rng, segments, dead_ps):
    """Poisson hit times over (start_ps, end_ps, rate_per_ps) segments with a dead time."""
    times = []
    for start, end, rate in segments:
        if end <= start or rate <= 0:
            continue
        count = rng.poisson(rate * (end - start))
        times.append(rng.uniform(start, end, count))
    if not times:
        return np.zeros(0)
    raw = np.sort(np.concatenate(times))
    kept = []
    last = -math.inf
    for t in raw:
        if t - last >= dead_ps:
            kept.append(t)
            last = t
    return np.array(kept)

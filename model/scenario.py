"""Scenario settings"""

import json
import math

LINK_RATE_MHZ = 18.75
MAX_PEAK_US = 20.0
MAX_SEND_DELAY_US = 100.0
SLOT_NS = 4

DEFAULTS = {
    "seed": 1,
    "duration_us": 100.0,
    "hits_from_us": 2.0,
    "dead_time_ns": 20.0,
    "jitter_ps": 2.0,
    "ref_group_us": 1.0,
    "calibration": {"k": 16, "G": 1040},
    "drift": {"enable": False, "g": 4, "expected_phase": 0, "interval_us": 64.0,
              "path_ps": 0.0, "path_period_us": 200.0, "ramp_ps": 0.0, "ramp_us": None},
    "faults": [],
}

FAULT_DEFAULTS = {"lossy": False, "recovery_us": 100.0, "suppress_hits": True, "margin_us": 25.0}


def load(path):
    with open(path) as handle:
        return normalize(json.load(handle))


def normalize(raw):
    """Fill defaults and check ranges; raise ValueError on a bad scenario."""
    scenario = json.loads(json.dumps(DEFAULTS))
    for key, value in raw.items():
        if isinstance(value, dict) and isinstance(scenario.get(key), dict):
            scenario[key].update(value)
        else:
            scenario[key] = value

    links = scenario.get("links")
    if not isinstance(links, list) or len(links) != 4:
        raise ValueError("links must list four links")
    for index, link in enumerate(links):
        link.setdefault("rate_mhz", 0.0)
        link.setdefault("peaks", [])
        chip_delay = (scenario.get("chips") or [{}] * 4)[index].get("send_delay_us")
        link.setdefault("send_delay_us", chip_delay or 0.0)
        if chip_delay is not None and chip_delay != link["send_delay_us"]:
            raise ValueError(f"link {index}: send_delay_us differs between its link and chip entries")
        if not 0 <= link["send_delay_us"] <= MAX_SEND_DELAY_US:
            raise ValueError(f"link {index}: send_delay_us must be 0 to {MAX_SEND_DELAY_US}")
        weights = link.get("channel_weights", [1.0] * 8)
        if len(weights) != 8 or min(weights) < 0 or sum(weights) <= 0:
            raise ValueError(f"link {index}: channel_weights must be eight weights, not all zero")
        if link["rate_mhz"] > LINK_RATE_MHZ:
            raise ValueError(f"link {index}: rate above the link's {LINK_RATE_MHZ} M frames/s")
        for peak in link["peaks"]:
            if peak["length_us"] > MAX_PEAK_US or peak["rate_mhz"] > LINK_RATE_MHZ:
                raise ValueError(f"link {index}: peak longer than 20 us or above the link rate")
        for burst in link.get("bursts", []):
            length_ns = burst["count"] * burst["spacing_ns"]
            if not 0 <= burst["channel"] < 8 or burst["count"] < 1:
                raise ValueError(f"link {index}: a burst needs a channel 0..7 and a count of at least 1")
            if burst["spacing_ns"] % SLOT_NS or burst["spacing_ns"] < scenario["dead_time_ns"]:
                raise ValueError(f"link {index}: burst spacing must be whole slots and at least the dead time")
            if length_ns > MAX_PEAK_US * 1e3 or burst.get("repeat_us", math.inf) * 1e3 < length_ns:
                raise ValueError(f"link {index}: a burst lasts at most 20 us and ends before it repeats")

    calibration = scenario["calibration"]
    if not 1 <= calibration["k"] <= 24 or calibration["G"] < 0:
        raise ValueError("calibration k must be 1..24 and G at least 0")
    drift = scenario["drift"]
    if not 1 <= drift["g"] <= 12 or not 0 <= drift["expected_phase"] < 1 << 17:
        raise ValueError("drift g must be 1..12 and expected_phase 0..2^17-1")
    if drift["interval_us"] < 64:
        raise ValueError("reference interval below the 64 us floor")
    if drift["ramp_us"] is None:
        drift["ramp_us"] = scenario["duration_us"]
    if drift["ramp_us"] <= 0:
        raise ValueError("drift ramp_us must be positive")
    if scenario["hits_from_us"] < 1:
        raise ValueError("hits_from_us below 1 us would give tags before slot 0")
    if scenario["dead_time_ns"] < 8:
        raise ValueError("dead time below the 8 ns that one sample word spans")

    faults = []
    for fault in scenario["faults"]:
        full = dict(FAULT_DEFAULTS)
        full.update(fault)
        if not 0 <= full["link"] <= 3:
            raise ValueError("fault link must be 0..3")
        faults.append(full)
    scenario["faults"] = faults
    return scenario


def uncertain_windows(scenario, link):
    """(start_us, end_us) spans in which the receiver of a link may or may not take frames."""
    return [(fault["start_us"], fault["start_us"] + fault["length_us"] + fault["recovery_us"])
            for fault in scenario["faults"] if fault["link"] == link and fault["lossy"]]

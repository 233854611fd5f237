"""Scenario settings"""

import json
import math
import numbers

from . import registers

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
OPTIONAL = {"links", "chips", "host", "registers", "holds", "first_cycle"}

LINK_KEYS = {"rate_mhz", "peaks", "channel_weights", "send_delay_us", "bursts"}
PEAK_KEYS = {"start_us", "length_us", "rate_mhz"}
BURST_KEYS = {"channel", "start_us", "count", "spacing_ns", "repeat_us"}
CHIP_KEYS = {"link", "phase_offset_ps", "wander_ps", "wander_period_us", "skew_ps", "start_count", "send_delay_us",
             "trigger_delay_ps"}
HOLD_KEYS = {"domain", "start_us", "length_us"}
FIRST_CYCLE_KEYS = {"action", "domain"}

FAULT_DEFAULTS = {"lossy": False, "recovery_us": 100.0, "suppress_hits": True, "margin_us": 25.0}
FAULT_KINDS = ("crc_burst", "clock_stop", "sampler_stop", "silent", "garbage")

# Host actions; model/host.py checks the reset and frame names when it plans them
ACTION_KEYS = {"at_us", "sweep", "write", "restore", "read", "arp", "frame", "reset", "board_reset_us", "dropped",
               "fill_ring"}
RESET_DOMAINS = ("core", "eth_tx", "eth_rx")
MAX_SKEW_PS = 999


def load(path):
    with open(path) as handle:
        return normalize(json.load(handle))


def need(condition, text):
    if not condition:
        raise ValueError(text)


def number(value, where, low=-math.inf, high=math.inf, above=None):
    """A number (not a bool) in low..high, and above a bound when one is given."""
    need(isinstance(value, numbers.Real) and not isinstance(value, bool), f"{where} must be a number, not {value!r}")
    need(low <= value <= high, f"{where} = {value} is outside {low}..{high}")
    need(above is None or value > above, f"{where} = {value} must be above {above}")
    return value


def integer(value, where, low=-math.inf, high=math.inf):
    need(isinstance(value, int) and not isinstance(value, bool), f"{where} must be a whole number, not {value!r}")
    return number(value, where, low, high)


def flag(value, where):
    need(isinstance(value, bool), f"{where} must be true or false, not {value!r}")


def entry(value, where, keys, required=()):
    """A JSON object with only the given keys and every required one."""
    need(isinstance(value, dict), f"{where} must be an object, not {value!r}")
    unknown = set(value) - keys
    need(not unknown, f"{where}: unknown keys {sorted(unknown)}, expected some of {sorted(keys)}")
    missing = [key for key in required if key not in value]
    need(not missing, f"{where}: lacks {missing}")
    return value


def entries(value, where):
    need(isinstance(value, list), f"{where} must be a list, not {value!r}")
    return value


def parse_number(value, where):
    """An int, or a string in any base that int() reads, such as "0x5000"."""
    if isinstance(value, int) and not isinstance(value, bool):
        return value
    if isinstance(value, str):
        try:
            return int(value, 0)
        except ValueError:
            pass
    raise ValueError(f"{where}: {value!r} is not a number")


def register_target(target, where):
    """A register name, or a byte address given as a string such as "0x6000"."""
    need(isinstance(target, str), f"{where}: register {target!r} must be a name or an address string")
    if target.lower().startswith("0x") or target.isdigit():
        parse_number(target, where)
    else:
        need(target in registers.BY_NAME, f"{where}: no register {target}")


def register_values(values, where):
    need(isinstance(values, dict), f"{where} must map registers to values")
    for target, value in values.items():
        register_target(target, where)
        parse_number(value, f"{where} {target}")


def normalize(raw):
    """Fill defaults and check keys, types and ranges; raise ValueError on a bad scenario."""
    need(isinstance(raw, dict), "a scenario must be a JSON object")
    unknown = set(raw) - set(DEFAULTS) - OPTIONAL
    need(not unknown, f"unknown scenario keys {sorted(unknown)}")
    scenario = json.loads(json.dumps(DEFAULTS))
    for key, value in raw.items():
        if isinstance(scenario.get(key), dict):
            entry(value, key, set(DEFAULTS[key]))
            scenario[key].update(value)
        else:
            scenario[key] = value

    integer(scenario["seed"], "seed", 0)
    number(scenario["duration_us"], "duration_us", above=0)
    number(scenario["hits_from_us"], "hits_from_us", 1)
    number(scenario["dead_time_ns"], "dead_time_ns", 8)
    number(scenario["jitter_ps"], "jitter_ps", 0)
    number(scenario["ref_group_us"], "ref_group_us", above=0)

    links = scenario.get("links")
    need(isinstance(links, list) and len(links) == 4, "links must list four links")
    chips = scenario.get("chips")
    if chips is not None:
        need(isinstance(chips, list) and len(chips) == 4, "chips must list four chips")
    for index, link in enumerate(links):
        where = f"link {index}"
        entry(link, where, LINK_KEYS)
        link.setdefault("rate_mhz", 0.0)
        link.setdefault("peaks", [])
        chip_delay = chip(chips[index], index) if chips else None
        link.setdefault("send_delay_us", chip_delay or 0.0)
        need(chip_delay is None or chip_delay == link["send_delay_us"],
             f"{where}: send_delay_us differs between its link and chip entries")
        number(link["send_delay_us"], f"{where} send_delay_us", 0, MAX_SEND_DELAY_US)
        weights = entries(link.get("channel_weights", [1.0] * 8), f"{where} channel_weights")
        need(len(weights) == 8, f"{where}: channel_weights must be eight weights")
        for weight in weights:
            number(weight, f"{where} channel weight", 0)
        need(sum(weights) > 0, f"{where}: channel_weights are all zero")
        number(link["rate_mhz"], f"{where} rate_mhz", 0, LINK_RATE_MHZ)
        for peak in entries(link["peaks"], f"{where} peaks"):
            entry(peak, f"{where} peak", PEAK_KEYS, PEAK_KEYS)
            number(peak["start_us"], f"{where} peak start_us", 0)
            number(peak["length_us"], f"{where} peak length_us", 0, MAX_PEAK_US)
            number(peak["rate_mhz"], f"{where} peak rate_mhz", 0, LINK_RATE_MHZ)
        for burst in entries(link.get("bursts", []), f"{where} bursts"):
            check_burst(burst, where, scenario["dead_time_ns"])

    calibration = scenario["calibration"]
    integer(calibration["k"], "calibration k", 1, 24)
    integer(calibration["G"], "calibration G", 0)
    drift = scenario["drift"]
    flag(drift["enable"], "drift enable")
    integer(drift["g"], "drift g", 1, 12)
    integer(drift["expected_phase"], "drift expected_phase", 0, (1 << 17) - 1)
    number(drift["interval_us"], "drift interval_us (the reference interval floor)", 64)
    number(drift["path_ps"], "drift path_ps")
    number(drift["path_period_us"], "drift path_period_us", above=0)
    number(drift["ramp_ps"], "drift ramp_ps")
    if drift["ramp_us"] is None:
        drift["ramp_us"] = scenario["duration_us"]
    number(drift["ramp_us"], "drift ramp_us", above=0)

    faults = []
    for fault in entries(scenario["faults"], "faults"):
        full = dict(FAULT_DEFAULTS)
        full.update(entry(fault, "fault", set(FAULT_DEFAULTS) | {"link", "kind", "start_us", "length_us"},
                          ("link", "kind", "start_us", "length_us")))
        integer(full["link"], "fault link", 0, 3)
        need(full["kind"] in FAULT_KINDS, f"fault kind {full['kind']!r} is not one of {list(FAULT_KINDS)}")
        number(full["start_us"], "fault start_us", 0)
        number(full["length_us"], "fault length_us", above=0)
        flag(full["lossy"], "fault lossy")
        flag(full["suppress_hits"], "fault suppress_hits")
        number(full["recovery_us"], "fault recovery_us", 0)
        number(full["margin_us"], "fault margin_us", 0)
        faults.append(full)
    scenario["faults"] = faults

    for hold in entries(scenario.get("holds", []), "holds"):
        entry(hold, "hold", HOLD_KEYS, HOLD_KEYS)
        need(hold["domain"] == "eth_tx", f"hold domain {hold['domain']!r}: only eth_tx can be held")
        number(hold["start_us"], "hold start_us", 0)
        number(hold["length_us"], "hold length_us", above=0)
    if "registers" in scenario:
        register_values(scenario["registers"], "registers")
    actions = entries(scenario.get("host", []), "host")
    for position, action in enumerate(actions):
        check_action(action, f"host[{position}]")
    for item in entries(scenario.get("first_cycle", []), "first_cycle"):
        entry(item, "first_cycle entry", FIRST_CYCLE_KEYS, FIRST_CYCLE_KEYS)
        integer(item["action"], "first_cycle action", 0, len(actions) - 1)
        need(item["domain"] in RESET_DOMAINS, f"first_cycle domain {item['domain']!r} is not one of "
                                              f"{list(RESET_DOMAINS)}")
    return scenario


def chip(timing, index):
    """Check one chip's pin timing; return its send delay or None."""
    where = f"chip {index}"
    entry(timing, where, CHIP_KEYS, ("phase_offset_ps", "skew_ps"))
    if "link" in timing:
        need(timing["link"] == index, f"{where}: link {timing['link']!r} is not its place in the list")
    number(timing["phase_offset_ps"], f"{where} phase_offset_ps", 0, SLOT_NS * 1000)
    number(timing.get("wander_ps", 0), f"{where} wander_ps", 0)
    if timing.get("wander_ps"):
        number(timing.get("wander_period_us"), f"{where} wander_period_us", above=0)
    skews = entries(timing["skew_ps"], f"{where} skew_ps")
    need(len(skews) == 6, f"{where}: skew_ps needs one value per data pair, six")
    for skew in skews:
        number(skew, f"{where} skew_ps", -MAX_SKEW_PS, MAX_SKEW_PS)
    if "start_count" in timing:
        integer(timing["start_count"], f"{where} start_count", 0)
    number(timing.get("trigger_delay_ps", 0), f"{where} trigger_delay_ps", 0, 19_999)
    return timing.get("send_delay_us")


def check_burst(burst, where, dead_time_ns):
    entry(burst, f"{where} burst", BURST_KEYS, BURST_KEYS - {"repeat_us"})
    integer(burst["channel"], f"{where} burst channel", 0, 7)
    integer(burst["count"], f"{where} burst count", 1)
    number(burst["start_us"], f"{where} burst start_us", 0)
    number(burst["spacing_ns"], f"{where} burst spacing_ns", dead_time_ns)
    need(burst["spacing_ns"] % SLOT_NS == 0, f"{where}: burst spacing must be whole slots")
    length_ns = burst["count"] * burst["spacing_ns"]
    repeat_us = number(burst.get("repeat_us", math.inf), f"{where} burst repeat_us", above=0)
    need(length_ns <= MAX_PEAK_US * 1e3 and repeat_us * 1e3 >= length_ns,
         f"{where}: a burst lasts at most 20 us and ends before it repeats")


def check_action(action, where):
    entry(action, where, ACTION_KEYS, ("at_us",))
    number(action["at_us"], f"{where} at_us", 0)
    for key in ("sweep", "restore", "fill_ring"):
        if key in action:
            flag(action[key], f"{where} {key}")
    for key in ("arp", "frame", "reset"):
        if key in action:
            need(isinstance(action[key], str), f"{where} {key} must be a name, not {action[key]!r}")
    if "board_reset_us" in action:
        number(action["board_reset_us"], f"{where} board_reset_us", above=0)
    if "write" in action:
        register_values(action["write"], f"{where} write")
    if "read" in action:
        wanted = action["read"]
        if isinstance(wanted, dict):
            for target, expected in wanted.items():
                register_target(target, f"{where} read")
                for value in expected if isinstance(expected, list) and len(expected) == 2 else [expected]:
                    parse_number(value, f"{where} read {target}")
        elif wanted != "all":
            for target in entries(wanted, f"{where} read"):
                register_target(target, f"{where} read")
    if "dropped" in action:
        need(action["dropped"] in ("command", "reply"), f"{where}: dropped must be command or reply")


def uncertain_windows(scenario, link):
    """(start_us, end_us) spans in which the receiver of a link may or may not take frames."""
    return [(fault["start_us"], fault["start_us"] + fault["length_us"] + fault["recovery_us"])
            for fault in scenario["faults"] if fault["link"] == link and fault["lossy"]]

"""Tag stream checker"""

import argparse
import math
import os
import sys
from collections import Counter, defaultdict

from . import files, losses, packets, registers, scenario as scenario_module
from . import lane as lane_model
from .frames import FRAME_PS
from .frontend import SLOT_PS

MAX_LISTED = 20

# Timing allowances around events, in ps
PIPE_PS = 1_000_000
LINK_DOWN_PS = 2_000_000
HELD_PS = 2_000_000
DRAIN_SLOTS = 25_000
CLUSTER_PS = 60_000
COMMAND_PS = 100_000_000
RELOCK_PS = 1_000_000_000
ETH_BEFORE_SLOTS = 31_000
ETH_AFTER_SLOTS = 2_500
CLOSE_SLOTS = 5_750

MAX_ALTERNATIVES = 32

# The packer ages its entries against S of the cycle before, so a tag within one 10-slot step of the stale
# limit can still be written after a hold while an older one was dropped
STALE_STEP_SLOTS = 10

# Link take-down rules: a clock check at 125 MHz that a slip of 3 cycles always trips, 4 bad frames
LINK_CYCLE_PS = 8_000
SLIP_CYCLES = 3
BAD_FRAMES = 4
MUST, MAY, CANNOT = "must", "may", "cannot"

# Where a receiver most likely stops taking frames: before a clear edge, or after a failure or reset
CLEAR_LATENCY_PS = 300_000
NOMINAL_PS = 250_000
COMMAND_LATENCY_PS = 3_000_000

# The lane's count of restart frames due is cleared this long after the latest clear of its chip, and a restart
# frame reaches the link reader this long after its clear edge plus the chip's send delay
RESTART_LIMIT_PS = 42_000_000
RESTART_READ_PS = 300_000

# System CONTROL and the control port at reset
CONTROL_ADDRESS = 0x0008
LINK_CONTROL = [0x1000 + 0x100 * link for link in range(4)]
CONTROL_PORT = 21589
COMMAND_MAGIC = 0x5443


class CheckError(ValueError):
    pass


class Run:
    """Every file of one run folder that the checker reads."""

    def __init__(self, outdir):
        self.outdir = outdir
        path = lambda name: os.path.join(outdir, name)
        self.scenario = scenario_module.load(path("scenario.json"))
        self.frames = [files.read_sent(path(f"link{k}.sent")) for k in range(4)]
        self.hits = [files.read_hits(path(f"link{k}.hits")) for k in range(4)]
        self.received = files.read_tags(path("rx.tags"))
        self.packets = files.read_packets(path("rx.packets"))
        self.summary = files.read_json(path("rx.summary.json"))
        self.registers = files.read_registers(path("registers.json")) if os.path.exists(path("registers.json")) else None
        self.host = files.read_host_sent(path("host.sent")) if os.path.exists(path("host.sent")) else None
        self.leds = files.read_leds(path("sim.log")) if os.path.exists(path("sim.log")) else None


def command_writes(frames):
    """(time_ps, address, value) of every register write in the host's command frames, in packet order."""
    for time_ps, frame in frames:
        try:
            _source, port, payload = packets.parse_udp_frame(frame)
            words = packets.bytes_to_words(payload)
        except packets.FormatError:
            continue
        if port != CONTROL_PORT or len(words) < 4 or words[0] >> 16 != COMMAND_MAGIC:
            continue
        count = words[0] & 0xFF
        if (words[0] >> 8) & 0xFF != 1 or not 1 <= count <= 32 or len(words) != 2 + 2 * count:
            continue
        for n in range(count):
            operation, value = words[2 + 2 * n], words[3 + 2 * n]
            if operation >> 31:
                yield time_ps, operation & 0xFFFF, value


def host_events(frames):
    """(time_ps, kind, link) of every request that a command frame wrote into system CONTROL."""
    names = {0: "counter_clear", 1: "eth_tx_reset", 2: "eth_rx_reset", 3: "core_reset"}
    events = []
    for time_ps, address, value in command_writes(frames):
        # a link disabled through its own CONTROL is held in reset like a requested link reset
        if address in LINK_CONTROL and not value & 1:
            events.append((time_ps, "link_reset", LINK_CONTROL.index(address)))
        if address != CONTROL_ADDRESS:
            continue
        for bit, name in names.items():
            if value >> bit & 1:
                events.append((time_ps, name, None))
        for link in range(4):
            if value >> (4 + link) & 1:
                events.append((time_ps, "link_reset", link))
    return events


class Span:
    """Frames of one link from start_ps up to the end frame of which the receiver took a prefix.

    Frames sent after cut_ps are never taken. A reset span clears the lane's
    histograms and drifts at its end, as a core reset does.
    """

    def __init__(self, number, link, cause, start_ps, end_index, end_ps, cut_ps, reset=False, event_ps=None,
                 nominal_ps=None):
        self.number = number
        self.link = link
        self.cause = cause
        self.start_ps = start_ps
        self.end_index = end_index
        self.end_ps = end_ps
        self.cut_ps = cut_ps
        self.reset = reset
        self.event_ps = start_ps if event_ps is None else event_ps
        self.nominal_ps = self.event_ps + NOMINAL_PS if nominal_ps is None else nominal_ps

    def contains(self, index, time_ps):
        if time_ps < self.start_ps:
            return False
        if self.end_index is not None:
            return index < self.end_index
        return time_ps < self.end_ps


class Timeline:
    """Global clears, link clears, resets and lossy spans, as the logs and the scenario show them."""

    def __init__(self, run, problems):
        self.problems = problems
        self.events = host_events(run.host) if run.host is not None else []
        for start, _end in run.summary.get("board_resets", []):
            self.events.append((start, "core_reset", None))
        self.events.sort(key=lambda event: event[0])
        self.clears = []
        self.spans = [[] for _ in range(4)]
        self.eth_zones = []
        self.eth_holds = {}
        self.core_resets = []
        self.restarts = [[(n, frame[0]) for n, frame in enumerate(frames) if frame[5] == "R"] for frames in run.frames]
        self.delays = [link["send_delay_us"] * 1e6 for link in run.scenario["links"]]
        self.locks = None
        if run.leds is not None:
            # the testbench reports no LED under a board reset, which drops every lock
            leds = sorted(run.leds + [(start, 0) for start, _end in run.summary.get("board_resets", [])])
            self.locks = [lock_levels(leds, link) for link in range(4)]
        self._global_clears(run)
        self._link_epochs()
        self._spans(run)

    def _global_clears(self, run):
        """Group restart frames of different links that lie within one reference period."""
        restarts = sorted((time_ps, link, n) for link in range(4) for n, time_ps in self.restarts[link])
        groups = []
        for time_ps, link, n in restarts:
            if groups and time_ps - groups[-1][0][0] < CLUSTER_PS and link not in {g[1] for g in groups[-1]}:
                groups[-1].append((time_ps, link, n))
            else:
                groups.append([(time_ps, link, n)])

        # The first restart frame of every link is the clear that starts the traffic
        firsts = {link: restarts_of[0] for link, restarts_of in enumerate(self.restarts) if restarts_of}
        requests = [(t, kind) for t, kind, _link in self.events if kind in ("counter_clear", "core_reset")]
        used = set()
        for group in groups:
            links = {link: (n, time_ps) for time_ps, link, n in group}
            first = any(firsts.get(link) == (n, time_ps) for time_ps, link, n in group)
            start = group[0][0]
            request = next((m for m, (t, _kind) in enumerate(requests)
                            if m not in used and t <= start <= t + COMMAND_PS), None)

            # a relock clear can go out just before a held clear, which reaches every chip
            if request is not None and len(links) == 1 and \
                    any(len(other) >= 2 and start < other[0][0] <= requests[request][0] + COMMAND_PS
                        for other in groups):
                request = None
            if len(links) >= 2 or first or request is not None:
                if request is not None:
                    used.add(request)

                    # a locked link that still waits can hold a counter clear back for up to the restart limit
                    request_ps, kind = requests[request]
                    if kind == "counter_clear" and start - request_ps > COMMAND_LATENCY_PS + RESTART_LIMIT_PS:
                        self.problems.append(f"the global clear at {start / 1e6:.3f} us comes "
                                             f"{(start - request_ps) / 1e6:.3f} us after its request at "
                                             f"{request_ps / 1e6:.3f} us, later than the restart limit allows")
                self.clears.append({"time": start, "links": links,
                                    "request": requests[request] if request is not None else None})
        if not self.clears:
            self.problems.append("no restart frame in any log")
            return
        for m, (t, kind) in enumerate(requests):
            if m not in used and t >= self.clears[0]["time"]:
                self.problems.append(f"no global clear follows the {kind.replace('_', ' ')} request at "
                                     f"{t / 1e6:.3f} us")
        for link, restarts_of in enumerate(self.restarts):
            if not restarts_of:
                self.problems.append(f"link {link}: no restart frame in the log")
            elif restarts_of[0][0] != 0:
                self.problems.append(f"link {link}: the log does not start with a restart frame")
            elif self.clears[0]["links"].get(link) != restarts_of[0]:
                self.problems.append(f"link {link}: the first restart frame is not at the traffic clear")

        # A core reset ends its epoch and is followed by the global clear it issues
        for clear in self.clears:
            request = clear["request"]
            if request and request[1] == "core_reset":
                self.core_resets.append((request[0], clear))

    def _link_epochs(self):
        """Clear edge of every global clear as each link's chip saw it."""
        self.global_index = [dict() for _ in range(4)]
        self.edges = [[] for _ in range(4)]
        for link in range(4):
            delta = 0.0
            for epoch, clear in enumerate(self.clears):
                if link in clear["links"]:
                    n, time_ps = clear["links"][link]
                    self.global_index[link][n] = epoch
                    delta = time_ps - clear["time"]
                    self.edges[link].append(time_ps)
                else:
                    self.edges[link].append(clear["time"] + delta)

    def epoch_at(self, time_ps):
        epoch = 0
        for number, clear in enumerate(self.clears):
            if clear["time"] <= time_ps:
                epoch = number
        return epoch

    def next_link_clear(self, link, after_ps, limit_ps):
        for n, time_ps in self.restarts[link]:
            if n not in self.global_index[link] and after_ps <= time_ps <= limit_ps:
                return n, time_ps
        return None

    def restart_taken(self, link, after_ps, limit_ps):
        """(n, time_ps) of the restart frame that ends the lane's wait once the link has locked again after after_ps.

        The lane counts every clear of its chip and takes one off for every
        restart frame that it reads while locked. A frame read with a count of
        0 or 1 ends the wait. The count is cleared at the restart limit after
        the latest clear, and a core reset sets it to its largest value.
        """
        if self.locks is None:
            return self.next_link_clear(link, after_ps, limit_ps)
        levels = self.locks[link]
        lock = next((time_ps for time_ps, level in levels if level and time_ps > after_ps), None)
        if lock is None:
            return None
        events = [(time_ps, 0, None) for time_ps, kind, _link in self.events if kind == "core_reset"]
        events += [(time_ps, 1, n) for n, time_ps in self.restarts[link]]
        events += [(time_ps + self.delays[link] + RESTART_READ_PS, 2, n) for n, time_ps in self.restarts[link]]
        edges = dict(self.restarts[link])
        count, latest = 0, None
        for time_ps, kind, n in sorted(events):
            if time_ps > limit_ps:
                break
            if latest is not None and time_ps >= latest + RESTART_LIMIT_PS:
                count, latest = 0, None
            if kind == 0:
                count = math.inf
            elif kind == 1:
                count += 1
                latest = time_ps
            elif level_at(levels, time_ps):
                if time_ps >= lock and count <= 1:
                    return n, edges[n]
                count = max(count - 1, 0)
        return None

    def _spans(self, run):
        number = 0

        def add(link, *args, **options):
            nonlocal number
            self.spans[link].append(Span(number, link, *args, **options))
            number += 1

        # Global clears after the traffic clear: frames still in the receiver, then discarded up to the restart
        for epoch, clear in enumerate(self.clears[1:], 1):
            request = clear["request"]
            if request and request[1] == "core_reset":
                continue
            for link in range(4):
                edge = self.edges[link][epoch]
                if link in clear["links"]:
                    n, _time = clear["links"][link]
                    add(link, "clear", edge - PIPE_PS, n, None, edge, event_ps=edge,
                        nominal_ps=edge - CLEAR_LATENCY_PS)
                else:
                    relock = self.next_link_clear(link, edge, edge + RELOCK_PS)
                    add(link, "missed clear", edge - PIPE_PS, relock[0] if relock else None, float("inf"),
                        edge, event_ps=edge, nominal_ps=edge - CLEAR_LATENCY_PS)

        # Core resets: everything in flight, then nothing until the restart frame that ends each lane's wait
        for request_ps, clear in self.core_resets:
            for link in range(4):
                relock = self.restart_taken(link, request_ps, clear["time"] + RELOCK_PS)
                if relock is None:
                    self.problems.append(f"link {link}: no restart frame ends the lane's wait within 1 ms of the "
                                         f"core reset at {request_ps / 1e6:.3f} us")
                add(link, "core reset", request_ps - PIPE_PS, relock[0] if relock else None, float("inf"),
                    clear["time"], reset=True, event_ps=request_ps, nominal_ps=request_ps + COMMAND_LATENCY_PS)

        # Link resets requested by the host
        for time_ps, kind, link in self.events:
            if kind == "link_reset":
                relock = self.restart_taken(link, time_ps, time_ps + RELOCK_PS)
                if relock is None:
                    self.problems.append(f"link {link}: no restart frame ends the lane's wait within 1 ms of its "
                                         f"reset at {time_ps / 1e6:.3f} us")
                add(link, "link reset", time_ps - LINK_DOWN_PS, relock[0] if relock else None, float("inf"),
                    float("inf"), event_ps=time_ps, nominal_ps=time_ps + COMMAND_LATENCY_PS)
            elif kind == "eth_tx_reset":
                self.eth_zones.append(time_ps)

        # Lossy fault windows of the scenario, in time after the traffic clear
        origin = self.clears[0]["time"] if self.clears else 0.0

        # eth_tx held in reset by the testbench: one zone as long as the hold
        for hold in run.scenario.get("holds", []):
            start = origin + hold["start_us"] * 1e6
            self.eth_zones.append(start)
            self.eth_holds[start] = hold["length_us"] * 1e6
        for fault in run.scenario["faults"]:
            link = fault["link"]
            rule = link_down(fault)
            if not fault["lossy"]:
                # a window from power-up ends before the traffic clear
                if rule == MUST and fault["start_us"] > 0:
                    self.problems.append(f"link {link}: its {fault['kind']} at {fault['start_us']} us takes the "
                                         f"link down, but the scenario does not mark it lossy")
                continue
            start = origin + fault["start_us"] * 1e6
            end = start + (fault["length_us"] + fault["recovery_us"]) * 1e6

            # a relock after the next lossy fault of the link belongs to that fault, as after a count slip that
            # only the next one takes down
            limit = min([end + RELOCK_PS] + [origin + other["start_us"] * 1e6 for other in run.scenario["faults"]
                                              if other["link"] == link and other["lossy"]
                                              and other["start_us"] > fault["start_us"]])
            relock = self.next_link_clear(link, start, limit) if rule != CANNOT else None
            if relock is None and rule == MUST:
                self.problems.append(f"link {link}: no relock clear follows its {fault['kind']} at "
                                     f"{fault['start_us']} us, which takes the link down")
            delay = run.scenario["links"][link]["send_delay_us"] * 1e6
            nominal = slip_cut(run, fault, start, min(limit, end + delay))
            if relock is not None:
                add(link, fault["kind"], start - LINK_DOWN_PS, relock[0], None, float("inf"), event_ps=start,
                    nominal_ps=nominal)
            else:
                add(link, fault["kind"], start, None, end + delay, float("inf"), nominal_ps=nominal)

        # A reference request read across a wandering sampler edge may take its link down at the slot check
        wander = [window for window in run.summary.get("fault_windows", []) if window["kind"] == "trigger_wander"]
        for window in wander:
            link, start = window["link"], window["start_ps"]
            limit = min([start + RELOCK_PS] + [other["start_ps"] for other in wander
                                                if other["link"] == link and other["start_ps"] > start])
            relock = self.next_link_clear(link, start, limit)
            if relock is not None:
                fall = next((time_ps for time_ps, value in run.leds or []
                             if start <= time_ps < limit and not value >> link & 1), None)
                add(link, "trigger wander", start, relock[0], None, float("inf"), nominal_ps=fall)

        # A link that was not locked at the traffic clear loses everything up to its first relock clear
        if run.leds is not None:
            for link in range(4):
                locked = 0
                for time_ps, value in run.leds:
                    if time_ps <= origin:
                        locked = value >> link & 1
                relock = self.next_link_clear(link, origin, origin + RELOCK_PS)
                if not locked and relock is not None:
                    add(link, "first lock", origin, relock[0], None, origin, event_ps=origin)

        # Every relock of a link needs a reason
        for link in range(4):
            for n, time_ps in self.restarts[link]:
                if n in self.global_index[link]:
                    continue
                if not any(span.end_index == n for span in self.spans[link]):
                    self.problems.append(f"link {link}: relock clear at {time_ps / 1e6:.3f} us without a reset, "
                                         f"a missed clear or a fault that can take the link down before it")


def lock_levels(leds, link):
    """(time_ps, level) of every change of LED bit link, which shows the link locked."""
    levels = []
    for time_ps, value in leds:
        level = value >> link & 1
        if not levels or levels[-1][1] != level:
            levels.append((time_ps, level))
    return levels


def level_at(levels, time_ps):
    level = 0
    for change_ps, value in levels:
        if change_ps > time_ps:
            break
        level = value
    return level


def slip_cut(run, fault, start_ps, end_ps):
    """Where a receiver most likely stops taking frames after a count slip, None for any other fault.

    A slip is taken down only when a reference item shows it, up to a
    reference interval later, so the likeliest cut is the fall of the link's
    lock LED, or the end of the window when the link stays locked.
    """
    if fault["kind"] != "sampler_stop" or fault["length_us"] * 1e6 >= SLIP_CYCLES * LINK_CYCLE_PS:
        return None
    for time_ps, value in run.leds or []:
        if start_ps <= time_ps < end_ps and not value >> fault["link"] & 1:
            return time_ps
    return end_ps


def link_down(fault):
    """MUST when the specification has the link go down for this fault window, MAY when it can, else CANNOT.

    A stop of the link clock (a clock stop, a sampler stop, a silent window)
    of 24 ns misses at least 3 link cycles, which the clock check always
    catches, and a shorter one is caught only sometimes. A CRC burst makes
    bad the frames that start in it and a noise window those that overlap it,
    and 4 bad frames take the link down.
    """
    length_ps = fault["length_us"] * 1e6
    if fault["kind"] in ("clock_stop", "sampler_stop", "silent"):
        return MUST if length_ps >= SLIP_CYCLES * LINK_CYCLE_PS else MAY
    if fault["kind"] == "crc_burst":
        fewest, most = math.floor(length_ps / FRAME_PS), math.ceil(length_ps / FRAME_PS)
    else:
        fewest, most = math.floor(length_ps / FRAME_PS) - 1, math.ceil(length_ps / FRAME_PS) + 1
    if fewest >= BAD_FRAMES:
        return MUST
    return MAY if most >= BAD_FRAMES else CANNOT


# A write to a binner register during traffic reaches the binner at a time that the logs do not show
DEAD_TIME_WINDOW_PS = COMMAND_PS


class DeadTimes:
    """Dead time of each of the 32 channels over the run, from the scenario's setup and the host's writes.

    A write sent before the traffic clear applies to every photon, because
    the clear follows it on the bus. A later write applies from its
    command's time, and a photon within DEAD_TIME_WINDOW_PS of a write that
    changes its channel's dead time cannot be judged, so the check fails. A
    core reset sets every dead time to 0 at the global clear that it issues,
    after which the lane takes no frame of the old time base.
    """

    def __init__(self, run, timeline):
        self.problems = timeline.problems
        self.reported = set()
        origin = timeline.clears[0]["time"] if timeline.clears else 0.0
        self.changes = [[(-math.inf, value)] for value in registers.dead_times(run.scenario.get("registers", {}))]
        self.windows = [[] for _ in range(32)]
        self.count_clears = [[] for _ in range(32)]

        # order every change by the time it reaches the binner; a write sent during a core reset lands after it
        spans = [(request_ps, clear["time"]) for request_ps, clear in timeline.core_resets]
        events = [(clear_ps, -1, None, 0, None) for _request_ps, clear_ps in spans]
        for order, (time_ps, address, value) in enumerate(command_writes(run.host or [])):
            register = registers.BY_ADDRESS.get(address)
            if register is None or register.block != "binner":
                continue
            n = registers.channel_of(register)
            window = (-math.inf, origin, time_ps) if time_ps < origin else \
                (time_ps - DEAD_TIME_WINDOW_PS, time_ps + DEAD_TIME_WINDOW_PS, time_ps)
            if register.name.startswith("binner.SUPPRESSED_"):
                self.count_clears[n].append(window)
                continue
            when = max([time_ps] + [clear_ps for request_ps, clear_ps in spans if request_ps <= time_ps < clear_ps])
            events.append((when, order, n, register.store(value)[0], window if time_ps >= origin else None))
        for when, _order, n, value, window in sorted(events, key=lambda event: event[:2]):
            for channel in range(32) if n is None else (n,):
                if value != self.changes[channel][-1][1] and window is not None:
                    self.windows[channel].append(window)
                self.changes[channel].append((when, value))

    def value(self, n, time_ps):
        """Dead time that a photon of channel n sent at time_ps meets in the binner."""
        for start, end, write_ps in self.windows[n]:
            if start <= time_ps <= end and (n, write_ps) not in self.reported:
                self.reported.add((n, write_ps))
                self.problems.append(f"channel {n}: DEAD_TIME_{n} changes at {write_ps / 1e6:.3f} us while its photons "
                                     f"reach the binner, so the checker cannot tell which value each one met")
        value = 0
        for change_ps, change in self.changes[n]:
            if change_ps > time_ps:
                break
            value = change
        return value

    def counted(self, n, times):
        """Smallest and largest SUPPRESSED_n after the last write that cleared it, from the suppression times."""
        if not self.count_clears[n]:
            return len(times), len(times)
        start, end, _write_ps = self.count_clears[n][-1]
        return sum(1 for time_ps in times if time_ps > end), sum(1 for time_ps in times if time_ps >= start)


class Alternative:
    """One possible history of a channel: its calibration, drift, dead-time state and the spans it stopped taking.

    The score adds up how far each of its cut points lies from where a
    receiver most likely cuts, so that the likeliest histories are kept.
    """

    __slots__ = ("calibration", "drift", "dead", "stopped", "score", "requests", "swaps", "suppressions")

    def __init__(self, calibration, drift=0, stopped=frozenset(), score=0.0, requests=(), swaps=(), dead=None,
                 suppressions=()):
        self.calibration = calibration
        self.drift = drift
        self.dead = lane_model.DeadTime() if dead is None else dead
        self.stopped = stopped
        self.score = score
        self.requests = list(requests)
        self.swaps = list(swaps)
        self.suppressions = list(suppressions)

    def copy(self, stopped, score):
        return Alternative(self.calibration.copy(), self.drift, stopped, score, self.requests, self.swaps,
                           self.dead.copy(), self.suppressions)

    def state(self):
        return self.calibration.state() + (self.drift, self.dead.state(), len(self.suppressions))


def unique(alternatives):
    kept, seen = [], set()
    for alternative in alternatives:
        key = alternative.state()
        if key not in seen:
            seen.add(key)
            kept.append(alternative)
    return kept


class LinkResult:
    def __init__(self, link):
        self.link = link
        self.records = []
        self.lost = []
        self.photons = self.refs = self.corrupted = 0
        self.decode_errors = [0, 0]
        self.rebuilds = [0, 0]
        self.swaps = [0, 0]
        self.binner_held = 0
        self.settled = 0
        self.overflow = False
        self.requests = []
        self.swap_times = []
        self.sent = []
        self.suppressed = []


def run_link(run, timeline, link, present):
    """Run one lane on the frames its chip sent; return a LinkResult.

    Each record is [epoch, tag, alternatives, cause, frame_ps]: cause None
    for a tag that must arrive, else the reason that it may be missing, with
    the tags it may arrive as.
    """
    scenario = run.scenario
    calibration, drift = scenario["calibration"], scenario["drift"]
    drift_unit = lane_model.Lane(link, drift_enable=drift["enable"], drift_shift=drift["g"],
                                 expected_phase=drift["expected_phase"])
    result = LinkResult(link)
    frames = run.frames[link]
    if not frames or frames[0][5] != "R":
        return result
    dead_times = DeadTimes(run, timeline)
    channels = [[Alternative(lane_model.ChannelCalibration(calibration["k"], calibration["G"]))] for _ in range(8)]
    spans = timeline.spans[link]
    epoch = 0
    edge = timeline.edges[link][0] if timeline.edges[link] else frames[0][0]
    origin = edge
    offset = 0
    segment = []
    watermark = None
    records = result.records

    for index, (time_ps, c20, channel, ref, word, flag) in enumerate(frames):
        if flag == "R":
            ending = [span for span in spans if span.end_index == index]

            # the binner drops what it holds; tags of older frames were released by tokens
            event_ps = min([span.event_ps for span in ending] + [time_ps])
            if index in timeline.global_index[link]:
                event_ps = min(event_ps, timeline.edges[link][timeline.global_index[link][index]])
            for record in segment:
                if watermark is not None and signed(record[1][0]) > watermark - 2 \
                        and record[4] >= event_ps - HELD_PS:
                    result.binner_held += 1
                    if record[3] is None:
                        record[2], record[3] = {record[1]}, "binner"
            segment = []

            # a reset span clears every history's histograms, drift and suppressed count
            for span in ending:
                if span.reset:
                    for alternatives in channels:
                        for alternative in alternatives:
                            alternative.calibration.core_reset()
                            alternative.drift = 0
                            alternative.suppressions = []

            # the restart item clears the dead-time state of every channel
            for alternatives in channels:
                for alternative in alternatives:
                    alternative.dead.clear()
            if ending:
                for c in range(8):
                    channels[c] = unique(channels[c])

            if index in timeline.global_index[link]:
                epoch = timeline.global_index[link][index]
                edge = timeline.edges[link][epoch]
                offset = 0
            else:
                offset = 10 * round((time_ps - edge) / SLOT_PS / 10)
            watermark = None
            continue

        kind = lane_model.REF if ref else lane_model.PHOTON
        pos0, pos1, pos2, pos3, good = lane_model.decode(word)
        pos = (pos0, pos1, pos2, pos3)
        coarse = lane_model.extend(c20, int((time_ps - edge) // SLOT_PS), offset)
        if kind == lane_model.PHOTON:
            result.sent.append((channel, word, coarse + round((edge - origin) / SLOT_PS)))
        if flag == "X":
            result.corrupted += 1
            if kind == lane_model.PHOTON and good:
                result.lost.append(("corrupted", time_ps))
            continue

        here = [span for span in spans if span.contains(index, time_ps)]
        alternatives = channels[channel]

        # frames that the receiver can no longer take are lost
        if here and time_ps >= min(span.cut_ps for span in here):
            if kind == lane_model.PHOTON and good:
                result.lost.append((here[0].cause, time_ps))
            continue

        # the lane's count ages the dead-time state of every channel; tokens between frames add up the same
        if watermark is not None:
            multiples = lane_model.passed_multiples(watermark, coarse)
            if multiples:
                for histories in channels:
                    for history in histories:
                        history.dead.tick(multiples)
        watermark = coarse

        if not good:
            result.decode_errors[1] += 1
            if not here:
                result.decode_errors[0] += 1
            continue
        dead_time = dead_times.value(link * 8 + channel, time_ps) if kind == lane_model.PHOTON else 0

        if here:
            # a taken prefix: every history may stop before this frame or take it
            numbers = frozenset(span.number for span in here)
            nominal = min(span.nominal_ps for span in here)
            branched = []
            tags = set()
            for alternative in alternatives:
                if alternative.stopped & numbers:
                    branched.append(alternative)
                    continue
                branched.append(alternative.copy(alternative.stopped | numbers,
                                                 alternative.score + max(0.0, nominal - time_ps)))
                alternative.score += max(0.0, time_ps - nominal)
                tag = apply(drift_unit, alternative, kind, coarse, channel, pos, time_ps, dead_time)
                if tag is not None:
                    tags.add(output_tag(link, tag))
                branched.append(alternative)
            branched = unique(sorted(branched, key=lambda alternative: alternative.score))
            if len(branched) > MAX_ALTERNATIVES:
                result.overflow = True
                branched = branched[:MAX_ALTERNATIVES]
            channels[channel] = branched
            if tags:
                record = [epoch, next(iter(tags)), tags, here[0].cause, time_ps]
                records.append(record)
                segment.append(record)
            continue

        # a certain frame: keep the histories whose tag arrived
        if kind == lane_model.PHOTON:
            result.photons += 1
            if len(alternatives) > 1:
                predicted = [peek(alternative, coarse, channel, pos, dead_time) for alternative in alternatives]
                predicted = [None if tag is None else output_tag(link, tag) for tag in predicted]
                if len(set(predicted)) > 1:
                    # a history that suppresses the photon stands when no other history's tag arrived
                    kept = [a for a, tag in zip(alternatives, predicted) if tag is not None and present[tag]]
                    kept = kept or [a for a, tag in zip(alternatives, predicted) if tag is None]
                    if kept:
                        alternatives = channels[channel] = kept
                        result.settled += 1
            tag = None
            for number, alternative in enumerate(alternatives):
                value = apply(drift_unit, alternative, kind, coarse, channel, pos, time_ps, dead_time)
                if number == 0:
                    tag = value
            if tag is not None:
                record = [epoch, output_tag(link, tag), None, None, time_ps]
                records.append(record)
                segment.append(record)
        else:
            result.refs += 1
            for alternative in alternatives:
                apply(drift_unit, alternative, kind, coarse, channel, pos, time_ps)

    # calibration counters over the histories still possible, timing from the likeliest
    for c in range(8):
        result.requests += [(time_ps, c) for time_ps in channels[c][0].requests]
        result.swap_times += [(time_ps, c) for time_ps in channels[c][0].swaps]
    for c in range(8):
        rebuilds = [a.calibration.rebuilds for a in channels[c]]
        swaps = [a.calibration.swaps for a in channels[c]]
        result.rebuilds[0] += min(rebuilds)
        result.rebuilds[1] += max(rebuilds)
        result.swaps[0] += min(swaps)
        result.swaps[1] += max(swaps)
        counts = [dead_times.counted(link * 8 + c, a.suppressions) for a in channels[c]]
        result.suppressed.append((min(low for low, _high in counts), max(high for _low, high in counts)))
    return result


def apply(drift_unit, alternative, kind, coarse, channel, pos, time_ps, dead_time=0):
    """Take one good photon or reference into a history; return the photon's tag, None when it is suppressed."""
    if kind == lane_model.PHOTON:
        calibration = alternative.calibration
        rebuilds, swaps = calibration.rebuilds, calibration.swaps
        phase = calibration.photon(pos)
        if calibration.rebuilds != rebuilds:
            alternative.requests.append(time_ps)
        if calibration.swaps != swaps:
            alternative.swaps.append(time_ps)
        t = (coarse << lane_model.FINE_BITS) - phase + alternative.drift
        if alternative.dead.judge(t, dead_time):
            alternative.suppressions.append(time_ps)
            return None
        return t >> lane_model.FINE_BITS, channel, t & lane_model.FINE_MASK
    phase = alternative.calibration.lookup(pos)
    if drift_unit.drift_enable:
        alternative.drift = drift_unit.drift_step(channel, alternative.drift, phase)
    return None


def peek(alternative, coarse, channel, pos, dead_time=0):
    t = (coarse << lane_model.FINE_BITS) - alternative.calibration.peek(pos) + alternative.drift
    if alternative.dead.suppresses(t, dead_time):
        return None
    return t >> lane_model.FINE_BITS, channel, t & lane_model.FINE_MASK


def suppressed_text(result):
    return " ".join(f"{low}" if low == high else f"{low}..{high}" for low, high in result.suppressed or [(0, 0)] * 8)


def suppressed_counts(run, results):
    """Compare every binner SUPPRESSED_n with the model's range; return problem lines."""
    problems = []
    for result in results:
        for c, (low, high) in enumerate(result.suppressed or [(0, 0)] * 8):
            key = f"binner.SUPPRESSED_{result.link * 8 + c}"
            if run.registers is None:
                if high:
                    problems.append(f"registers.json is missing, so {key} cannot be compared with {low}..{high}")
            elif key not in run.registers:
                problems.append(f"registers.json lacks {key}")
            elif not low <= run.registers[key] <= high:
                problems.append(f"{key} = {run.registers[key]}, the model suppresses {low}..{high}")
    return problems


def signed(slot):
    """A 48-bit slot as a signed number, so that slot 2^48 - 1 comes before slot 0."""
    return slot - (1 << 48) if slot >> 47 else slot


def output_tag(link, tag):
    slot, channel, fine = tag
    return slot & lane_model.SLOT_MASK, link * 8 + channel, fine


def split_streams(received, packet_lines):
    """Give every received tag its stream by replaying the marker rule over rx.packets."""
    streams = []
    index = 0
    for time_ps, packet_sequence, stream_sequence, words, _live in packet_lines:
        used, count, previous = 0, 0, None
        while used < words - 3:
            if index + count >= len(received):
                raise CheckError("rx.packets holds more records than rx.tags has tags")
            slot = received[index + count][0]
            used += 2 if previous is None or slot >> 9 != previous >> 9 else 1
            previous = slot
            count += 1
        if used != words - 3:
            raise CheckError(f"packet {packet_sequence} of stream {stream_sequence} at {time_ps} ps: "
                             f"its {words} words do not match the markers its tags need")
        if not streams or streams[-1]["sequence"] != stream_sequence:
            streams.append({"sequence": stream_sequence, "first_ps": time_ps, "tags": [], "packets": []})
        streams[-1]["tags"].extend(received[index:index + count])
        streams[-1]["packets"].append((time_ps, packet_sequence, count))
        index += count
    if index != len(received):
        raise CheckError(f"rx.tags has {len(received) - index} tags after the last packet of rx.packets")
    return streams


class Comparison:
    def __init__(self):
        self.mismatches = []
        self.missing = defaultdict(list)
        self.required = 0
        self.optional = 0
        self.notes = []


def compare_epoch(epoch, records, stream, result, end, holds=()):
    """Match one epoch's records with its stream; missing optional records go to result.missing."""
    tags = [(slot & lane_model.SLOT_MASK, channel, fine) for slot, channel, fine in (stream["tags"] if stream else [])]
    for n in range(1, len(tags)):
        if signed(tags[n][0]) < signed(tags[n - 1][0]):
            result.mismatches.append(f"order: stream {stream['sequence']} tag {n + 1} slot {tags[n][0]} "
                                     f"after slot {tags[n - 1][0]}")
    got = Counter(tags)
    required = [record for record in records if record[3] is None]
    optional = [record for record in records if record[3] is not None]
    result.required += len(required)
    result.optional += len(optional)
    for record in required:
        if got[record[1]] > 0:
            got[record[1]] -= 1
        else:
            result.mismatches.append(f"missing: slot {record[1][0]} channel {record[1][1]} fine {record[1][2]}")
    arrived = []
    for record in optional:
        match = next((tag for tag in record[2] if got[tag] > 0), None)
        if match is not None:
            got[match] -= 1
            record[1] = match
            arrived.append(record)
        else:
            result.missing[record[1][1] // 8].append(record)
    for tag in sorted((+got).elements()):
        result.mismatches.append(f"unexpected: slot {tag[0]} channel {tag[1]} fine {tag[2]} in epoch {epoch}")

    # the old stream ends in a slot-order prefix of the tags in flight at its end
    if end is not None:
        end_ps, close_slot = end
        tail = [record for record in optional if record[3] in ("clear", "binner", "tail", "core reset")]
        present = set(map(id, arrived))
        if any(id(record) in present for record in tail):
            highest = max(signed(record[1][0]) for record in tail if id(record) in present)
            for record in tail:
                if id(record) not in present and signed(record[1][0]) < highest:
                    result.mismatches.append(f"gap: slot {record[1][0]} channel {record[1][1]} is missing below "
                                             f"slot {highest}, which the stream sent before the clear at "
                                             f"{end_ps / 1e6:.3f} us")
        for tag in tags:
            if signed(tag[0]) > close_slot + 10:
                result.mismatches.append(f"late: slot {tag[0]} channel {tag[1]} left after the clear at "
                                         f"{end_ps / 1e6:.3f} us, above S - 5,750 = {close_slot}")
                break

    # tags lost to an eth_tx reset or hold form one run in slot order
    for zone in {record[5] for record in optional if len(record) > 5}:
        members = sorted((record for record in optional if len(record) > 5 and record[5] == zone),
                         key=lambda record: signed(record[1][0]))
        present = set(map(id, arrived))
        lost = [record for record in members if id(record) not in present]
        if lost:
            low, high = signed(lost[0][1][0]), signed(lost[-1][1][0])
            top = high - STALE_STEP_SLOTS if zone in holds else high
            inside = [record for record in members if low < signed(record[1][0]) < high and id(record) in present]
            edge = [record for record in inside if signed(record[1][0]) >= top]
            gaps = [record for record in inside if signed(record[1][0]) < top]
            if gaps:
                result.mismatches.append(f"gap: tags lost to the eth_tx reset at {zone / 1e6:.3f} us are not "
                                         f"one run, slot {gaps[0][1][0]} and {len(gaps) - 1} more arrived "
                                         f"between {low} and {high}")
            elif edge:
                result.notes.append(f"{len(edge)} tags within {STALE_STEP_SLOTS} slots below the last tag lost to "
                                    f"the eth_tx hold at {zone / 1e6:.3f} us arrived")


def mark_epoch_ends(results, timeline):
    """Make the tail of every epoch that a clear or core reset ends optional; return {epoch: (end_ps, close)}."""
    ends = {}
    resets = {clear["time"]: request_ps for request_ps, clear in timeline.core_resets}
    for epoch in range(len(timeline.clears) - 1):
        start = timeline.clears[epoch]["time"]
        following = timeline.clears[epoch + 1]["time"]
        end_ps = resets.get(following, following)
        now = int((following - start) // SLOT_PS)
        ends[epoch] = (end_ps, now - CLOSE_SLOTS)
        for result in results:
            for record in result.records:
                if record[0] == epoch and record[3] is None and signed(record[1][0]) >= now - DRAIN_SLOTS:
                    record[2], record[3] = {record[1]}, "tail"
    return ends


def mark_eth_zones(results, timeline):
    for time_ps in timeline.eth_zones:
        epoch = timeline.epoch_at(time_ps)
        now = int((time_ps - timeline.clears[epoch]["time"]) // SLOT_PS)
        after = now + ETH_AFTER_SLOTS + int(timeline.eth_holds.get(time_ps, 0) // SLOT_PS)
        for result in results:
            for record in result.records:
                if record[0] == epoch and record[3] is None and \
                        now - ETH_BEFORE_SLOTS <= signed(record[1][0]) <= after:
                    record[2], record[3] = {record[1]}, "eth_tx reset"
                    record.append(time_ps)


def assign_streams(streams, results, timeline, problems):
    """Stream of each epoch: streams keep the order of their epochs, and each goes to the one its tags fit best."""
    possible = [Counter() for _ in timeline.clears]
    for result in results:
        for record in result.records:
            possible[record[0]].update(record[2] if record[2] else (record[1],))
    by_epoch = {}
    last = -1
    for stream in streams:
        got = Counter(stream["tags"])
        fits = [(sum((got & possible[epoch]).values()), -epoch) for epoch in range(last + 1, len(possible))]
        if fits and max(fits)[0] > 0:
            epoch = -max(fits)[1]
        else:
            epoch = max(last + 1, timeline.epoch_at(stream["first_ps"]))
        if epoch >= len(possible):
            problems.append(f"stream {stream['sequence']} has no clear of its own")
            epoch = len(possible) - 1
        if epoch in by_epoch:
            by_epoch[epoch]["tags"] += stream["tags"]
        else:
            by_epoch[epoch] = stream
        last = epoch
        if stream["packets"][0][1] != 0 and not timeline.eth_zones:
            problems.append(f"stream {stream['sequence']} starts at packet {stream['packets'][0][1]}, not 0")
    return by_epoch


def check(outdir, log=print):
    """Return 0 when rx.tags matches the model and every loss is counted."""
    problems, notes = [], []
    try:
        run = Run(outdir)
        timeline = Timeline(run, problems)
        streams = split_streams(run.received, run.packets)
        present = Counter((slot & lane_model.SLOT_MASK, channel, fine) for slot, channel, fine in run.received)
        results = [run_link(run, timeline, link, present) for link in range(4)]
    except (OSError, ValueError, KeyError) as error:
        log(f"[check] cannot read {outdir}: {error}")
        return 2

    log(f"[check] {len(timeline.clears)} global clears at "
        + ", ".join(f"{clear['time'] / 1e6:.3f}" for clear in timeline.clears) + " us; "
        + f"{len(timeline.core_resets)} core resets, {len(timeline.eth_zones)} eth_tx resets, "
        + f"{sum(len(s) for s in timeline.spans)} lossy spans")
    ends = mark_epoch_ends(results, timeline)
    mark_eth_zones(results, timeline)
    by_epoch = assign_streams(streams, results, timeline, problems)
    comparison = Comparison()
    for epoch in range(len(timeline.clears)):
        records = [record for result in results for record in result.records if record[0] == epoch]
        compare_epoch(epoch, records, by_epoch.get(epoch), comparison, ends.get(epoch), timeline.eth_holds)

    for result in results:
        span_text = ", ".join(f"{span.cause} from {span.start_ps / 1e6:.3f} us" for span in timeline.spans[result.link])
        log(f"[check] link {result.link}: {len(run.frames[result.link])} frames, {result.corrupted} corrupted, "
            f"{result.photons} certain photons, {result.refs} refs, {result.decode_errors[1]} decode errors, "
            f"rebuilds {result.rebuilds[0]}, swaps {result.swaps[0]}, {result.settled} histories settled by "
            f"received tags, suppressed per channel {suppressed_text(result)}"
            + (f", spans: {span_text}" if span_text else ""))
        if result.overflow:
            notes.append(f"link {result.link}: more than {MAX_ALTERNATIVES} possible histories of a channel "
                         f"after its lossy spans; only the first are followed")
    for stream in streams:
        log(f"[check] stream {stream['sequence']}: {len(stream['packets'])} packets, {len(stream['tags'])} tags, "
            f"first at {stream['first_ps'] / 1e6:.3f} us")

    accounting = losses.account(run, timeline, results, comparison, by_epoch, log)
    accounting += suppressed_counts(run, results)
    for note in notes + comparison.notes:
        log(f"[check] note: {note}")
    mismatches = [f"problem: {text}" for text in problems + accounting] + comparison.mismatches
    for line in mismatches[:MAX_LISTED]:
        log(f"[check] {line}")
    if len(mismatches) > MAX_LISTED:
        log(f"[check] ... {len(mismatches) - MAX_LISTED} more")
    missing = sum(len(records) for records in comparison.missing.values())
    log(f"[check] {comparison.required} tags expected, {comparison.optional} optional of which {missing} missing, "
        f"{len(run.received)} received, {len(mismatches)} mismatches")
    log(f"[check] {'PASS' if not mismatches else 'FAIL'}")
    return 0 if not mismatches else 1


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.check",
                                     description="Compare rx.tags with the model run on the sent frames, and "
                                                 "every lost tag with the counters.")
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    return check(args.outdir)


if __name__ == "__main__":
    sys.exit(main())

"""Lost tags against the counters"""

import math
from collections import Counter

from .frames import FRAME_PS
from .frontend import SLOT_PS

# Entries of the queue's output stage that a flush empties without counting them
UNCOUNTED_AT_FLUSH = 5

# A restart item drops at most what the binner can hold: three FIFOs of 17 tags and the bank write register.
# Only 16 tags wait for W (two slots of 8), but due tags still draining at the item are dropped too.
BINNER_HELD = 3 * 17 + 1

# Core clock period and the time from one rebuild start to the next
CORE_PS = 40_000 / 3
REBUILD_CYCLES = 519

# A swap this many cycles after its rebuild ends cannot stall
STALL_MARGIN = 100
STALL_TOLERANCE = 16

LED_MARGIN_PS = 1_000_000
CHIP_QUEUE_PS = 25_000_000


def name(block, register, index=None):
    """registers.json name: block.NAME, or block.NAME_k for link, lane or bank k."""
    return f"{block}.{register}" if index is None else f"{block}.{register}_{index}"


# Causes of loss after the lane, which the queue and packer count whether or not the link is locked
QUEUE_CAUSES = ("tail", "binner", "eth_tx reset")

# Per-link counters: the queue block counts tags, the link block counts items and beats
QUEUE_DROPS = ("LATE", "FULL", "STALE", "RANGE", "FLUSHED", "BINNER_FULL", "RESTART_DROPS")
LINK_DROPS = ("DROPS", "FIFO_DROPS", "COARSE_ERRORS", "CRC_ERRORS", "FLUSHED", "DOWNS")

COUNTERS = ([name("link", register, k) for k in range(4) for register in LINK_DROPS]
            + [name("queue", register, k) for k in range(4) for register in QUEUE_DROPS]
            + [name("calibration", register, k) for k in range(4)
               for register in ("DECODE_ERRORS", "SWAPS", "STALL_CYCLES", "REBUILDS")]
            + [name("packer", register) for register in ("PACKETS", "RECORDS", "TX_DROPS", "STALE")])


def lock_gaps(leds, link):
    """(start_ps, end_ps) spans in which LED bit link (link locked) was low."""
    gaps = []
    low_since = 0
    for time_ps, value in leds:
        locked = value >> link & 1
        if locked and low_since is not None:
            gaps.append((low_since, time_ps))
            low_since = None
        elif not locked and low_since is None:
            low_since = time_ps
    if low_since is not None:
        gaps.append((low_since, float("inf")))
    return gaps


def unmatched(hits, sent):
    """Hit slots left over when every sent slot takes its nearest hit."""
    left = list(hits)
    for slot in sent:
        if not left:
            break
        nearest = min(range(len(left)), key=lambda n: abs(left[n] - slot))
        del left[nearest]
    return left


def chip_drops(run, timeline, results):
    """Hits that a chip never sent must lie just before one of its clears or inside a sampler stop."""
    problems = []
    origin = timeline.clears[0]["time"]
    links = run.summary.get("links")
    if not isinstance(links, list) or len(links) != 4:
        return ["rx.summary.json has no entry for every link"]
    for link in range(4):
        entry = links[link]
        for key in ("dropped_at_clear", "hits_unsent", "ref_requests"):
            if key not in entry:
                problems.append(f"rx.summary.json: link {link} lacks {key}")
        if problems:
            continue
        sent = {}
        for channel, word, slot in results[link].sent:
            sent.setdefault((channel, word), []).append(slot)
        hits = {}
        for coarse, channel, word in run.hits[link]:
            hits.setdefault((channel, word), []).append(coarse)
        strays = sum(max(0, len(slots) - len(hits.get(key, []))) for key, slots in sent.items())
        if strays:
            problems.append(f"link {link}: {strays} frames sent that link{link}.hits does not hold")
        delay = run.scenario["links"][link]["send_delay_us"] * 1e6
        clears = [(time_ps - origin) / SLOT_PS for n, time_ps in timeline.restarts[link][1:]]
        stops = [(fault["start_us"] * 1e6 / SLOT_PS - 2, (fault["start_us"] + fault["length_us"]) * 1e6 / SLOT_PS + 2)
                 for fault in run.scenario["faults"] if fault["link"] == link and fault["kind"] == "sampler_stop"]
        reach = (CHIP_QUEUE_PS + delay) / SLOT_PS
        unsent = stopped = stray = 0
        for key, coarses in hits.items():
            for coarse in unmatched(sorted(coarses), sorted(sent.get(key, []))):
                unsent += 1
                if any(a <= coarse <= b for a, b in stops):
                    stopped += 1
                elif not any(c - reach <= coarse <= c + 1 for c in clears):
                    stray += 1
        dropped = unsent - stopped - entry["hits_unsent"]
        if stray > entry["hits_unsent"]:
            problems.append(f"link {link}: {stray - entry['hits_unsent']} hits never sent, not near a clear "
                            f"or sampler stop of the chip")
        if dropped > entry["dropped_at_clear"]:
            problems.append(f"link {link}: {dropped} hits dropped by the chip, but it counts "
                            f"{entry['dropped_at_clear']} dropped at clears")
        if entry["dropped_at_clear"] > dropped + 8 * entry["ref_requests"]:
            problems.append(f"link {link}: the chip counts {entry['dropped_at_clear']} dropped at clears, more than "
                            f"its {dropped} unsent hits and the references it was asked for")
    return problems


def asked_downs(run, timeline, link):
    """Take-downs that DOWNS may count for a link without a fault, None when a fault or trigger window has one.

    A core reset clears DOWNS. After it, a link falls only at the locks lost
    before the traffic clear and at each link reset that the host asks for.
    """
    windows = [window for window in run.summary.get("fault_windows", []) if window["link"] == link]
    if run.leds is None or not timeline.clears or windows or \
            any(fault["link"] == link for fault in run.scenario["faults"]):
        return None
    since = max([time_ps for time_ps, kind, _link in timeline.events if kind == "core_reset"], default=0.0)
    origin = timeline.clears[0]["time"]
    early = sum(1 for start, _end in lock_gaps(run.leds, link) if since < start < origin)
    asked = sum(1 for time_ps, kind, reset in timeline.events if kind == "link_reset" and reset == link
                and time_ps > since)
    return early + asked


def stall_estimate(result):
    """Stall cycles of one lane from its rebuild requests and swaps; return (cycles, smallest slack)."""
    free = float("-inf")
    done = {}
    stall = 0.0
    slack = float("inf")
    swaps = sorted(result.swap_times)
    requests = sorted(result.requests)
    resume = float("-inf")
    events = sorted([(t, 0, c) for t, c in requests] + [(t, 1, c) for t, c in swaps])
    for time_ps, what, channel in events:
        # Take a hit sent during a stall when the lane resumes. Shifting every later hit by the stall
        # would be wrong, because the lane catches up with its link once the queued items have passed.
        time_ps = max(time_ps, resume)
        if what == 0:
            start = max(time_ps, free)
            free = start + REBUILD_CYCLES * CORE_PS
            done[channel] = free
        elif channel in done:
            wait = (done.pop(channel) - time_ps) / CORE_PS
            slack = min(slack, -wait)
            if wait > 0:
                stall += wait
                resume = time_ps + wait * CORE_PS
    return int(round(stall)), slack


class Counters:
    def __init__(self, values, problems):
        self.values = values
        self.problems = problems

    def __call__(self, block, register, index=None):
        key = name(block, register, index)
        if key not in self.values:
            self.problems.append(f"registers.json lacks {key}")
            return 0
        return self.values[key]


def account(run, timeline, results, comparison, by_epoch, log):
    """Compare every lost tag with the counters that count it; return problem lines."""
    problems = chip_drops(run, timeline, results)
    last_reset = timeline.core_resets[-1][0] if timeline.core_resets else None
    reset_epoch = timeline.clears.index(timeline.core_resets[-1][1]) if timeline.core_resets else 0
    flushes = len(timeline.clears) - 1

    # sort each loss by whether a counter can see it
    counted, uncounted, everything, item_losses = Counter(), Counter(), Counter(), Counter()
    eth_lost = eth_counted = 0
    for result in results:
        link = result.link
        gaps = lock_gaps(run.leds, link) if run.leds is not None else []
        losses = [(record[3], record[4]) for record in comparison.missing.get(link, [])] + result.lost
        for cause, time_ps in losses:
            everything[link] += 1
            eth_lost += cause == "eth_tx reset"
            if cause == "core reset" or (last_reset is not None and time_ps < last_reset):
                uncounted[link, "core reset"] += 1
            elif cause not in QUEUE_CAUSES and any(a - LED_MARGIN_PS <= time_ps <= b + LED_MARGIN_PS
                                                   for a, b in gaps):
                uncounted[link, "hunting"] += 1
            else:
                counted[link] += 1
                eth_counted += cause == "eth_tx reset"
                item_losses[link] += cause not in QUEUE_CAUSES
    total = sum(everything.values())
    log(f"[check] lost tags per link: " + ", ".join(
        f"{link}: {everything[link]} ({counted[link]} counted, {uncounted[link, 'hunting']} while hunting, "
        f"{uncounted[link, 'core reset']} at a core reset)" for link in range(4)))

    if run.registers is None:
        if total or flushes or run.host is not None:
            problems.append(f"registers.json is missing, so {total} lost tags and {flushes} clears after the "
                            f"first cannot be compared with the counters")
        else:
            log("[check] note: no tag lost and no host log; registers.json absent, so no counter was compared")
        return problems

    # packer: records written into packets that never arrived, and tags too old to write
    counter = Counters(run.registers, problems)
    received_after = sum(len(stream["tags"]) for epoch, stream in by_epoch.items() if epoch >= reset_epoch)
    packer = counter("packer", "RECORDS") - received_after
    stale = counter("packer", "STALE")
    packer_drops = max(packer, 0) + stale
    allowance = UNCOUNTED_AT_FLUSH * flushes

    # per link: queue counts are exact, link counts are items of any kind and beats
    exact_sum = bound_sum = counted_sum = queue_stale = 0
    for result in results:
        link = result.link
        queue = {register: counter("queue", register, link) for register in QUEUE_DROPS}
        items = {register: counter("link", register, link) for register in LINK_DROPS}
        exact = sum(queue.values())

        # the link block counts items of every kind, so it accounts at most for the losses ahead of the lane
        items_counted = items["DROPS"] + items["FIFO_DROPS"] + items["COARSE_ERRORS"] + items["CRC_ERRORS"] \
            + items["FLUSHED"] // 3
        bound = min(items_counted, item_losses[link])
        exact_sum += exact
        bound_sum += bound
        counted_sum += counted[link]
        queue_stale += queue["STALE"]
        log(f"[check] link {link} counters: " + ", ".join(f"queue {k} {v}" for k, v in queue.items()) + ", "
            + ", ".join(f"link {k} {v}" for k, v in items.items())
            + f"; {item_losses[link]} counted losses ahead of the lane, the model's binner held up to "
            f"{result.binner_held} at restarts")
        if exact > everything[link]:
            problems.append(f"link {link}: the queue counts {exact} dropped tags, but only {everything[link]} "
                            f"are missing")
        if counted[link] > exact + bound + packer_drops + allowance:
            problems.append(f"link {link}: {counted[link]} lost tags, but the counters account for at most "
                            f"{exact + bound + packer_drops + allowance}")
        problems += causes(timeline, result, queue, items, flushes, last_reset, run.scenario["faults"])
        relocks = sum(1 for n, time_ps in timeline.restarts[link]
                      if n not in timeline.global_index[link] and (last_reset is None or time_ps > last_reset))
        if items["DOWNS"] < relocks - (1 if last_reset is not None else 0):
            problems.append(f"link {link}: {relocks} relock clears in the log, but DOWNS_{link} = {items['DOWNS']}")
        asked = asked_downs(run, timeline, link)
        if asked is not None and items["DOWNS"] > asked:
            problems.append(f"link {link}: DOWNS_{link} = {items['DOWNS']}, but only {asked} take-downs were asked "
                            f"for or came before the traffic clear")

        # calibration counters against the model's own counts
        calibration(counter, result, link, last_reset, problems, log)

    # eth_tx: the banks' and the packer's stale drops and the lost packets are exactly the tags its zones lost
    if exact_sum + packer_drops > total:
        problems.append(f"the queue and the packer count {exact_sum + packer_drops} dropped tags, but only "
                        f"{total} are missing")
    if counted_sum > exact_sum + bound_sum + packer_drops + allowance:
        problems.append(f"{counted_sum} lost tags outside hunts and core resets, but the counters account for at most "
                        f"{exact_sum + bound_sum + packer_drops + allowance}")
    if queue_stale + packer_drops > eth_lost:
        problems.append(f"queue STALE {queue_stale}, packer STALE {stale} and {max(packer, 0)} tags in lost packets "
                        f"count more than the {eth_lost} tags missing around eth_tx resets and holds")
    if eth_counted > queue_stale + packer_drops:
        problems.append(f"{eth_counted} tags lost around eth_tx resets and holds, but queue STALE, packer STALE "
                        f"and the lost packets count only {queue_stale + packer_drops}")
    if packer < 0:
        problems.append(f"packer RECORDS = {counter('packer', 'RECORDS')} is below the {received_after} tags received")
    elif packer and not timeline.eth_zones:
        problems.append(f"{packer} tag records were written into packets that never arrived, without an eth_tx reset")
    if stale and not timeline.eth_zones:
        problems.append(f"packer STALE = {stale} without an eth_tx reset or hold")
    gaps = sum(later[1] - earlier[1] - 1 for epoch, stream in by_epoch.items() if epoch >= reset_epoch
               for earlier, later in zip(stream["packets"], stream["packets"][1:]))
    drops = counter("packer", "TX_DROPS")
    if last_reset is None and drops != gaps:
        problems.append(f"packer TX_DROPS = {drops}, but the streams skip {gaps} packet numbers")
    log(f"[check] accounting: {total} lost, {counted_sum} counted by rule, queue {exact_sum}, link bound "
        f"{bound_sum}, packer {packer} tags in lost packets and STALE {stale}, {allowance} uncounted at flushes "
        f"allowed, {eth_lost} lost around eth_tx, TX_DROPS {drops}, {gaps} packet numbers skipped")
    return problems


def causes(timeline, result, queue, items, flushes, last_reset, faults):
    """A counter that counts without a cause: return problem lines."""
    problems = []
    link = result.link
    spans = timeline.spans[link]
    corrupted = result.corrupted
    restarts = sum(1 for n, time_ps in timeline.restarts[link][1:] if last_reset is None or time_ps > last_reset)

    # a frame that passes the CRC by chance is the only source of a slot far ahead of S
    noise = sum(math.ceil(fault["length_us"] * 1e6 / FRAME_PS) + 1 for fault in faults
                if fault["link"] == link and fault["kind"] == "garbage")
    if queue["FULL"]:
        problems.append(f"link {link}: queue FULL_{link} = {queue['FULL']}, no scenario fills a bank")
    if queue["BINNER_FULL"]:
        problems.append(f"link {link}: queue BINNER_FULL_{link} = {queue['BINNER_FULL']}, no scenario fills a binner "
                        f"FIFO")
    if items["FIFO_DROPS"]:
        problems.append(f"link {link}: link FIFO_DROPS_{link} = {items['FIFO_DROPS']}, no scenario fills a FIFO")
    if queue["STALE"] and not timeline.eth_zones:
        problems.append(f"link {link}: queue STALE_{link} = {queue['STALE']} without an eth_tx reset or hold")
    if queue["LATE"] and not spans:
        problems.append(f"link {link}: queue LATE_{link} = {queue['LATE']} without a fault or reset of the link")
    if queue["FLUSHED"] and not flushes:
        problems.append(f"link {link}: queue FLUSHED_{link} = {queue['FLUSHED']} without a clear or core reset")
    if queue["RANGE"] > corrupted + noise:
        problems.append(f"link {link}: queue RANGE_{link} = {queue['RANGE']}, but only {corrupted + noise} frames "
                        f"of the link were corrupted and could have passed the CRC")
    if queue["RESTART_DROPS"] and not restarts:
        problems.append(f"link {link}: queue RESTART_DROPS_{link} = {queue['RESTART_DROPS']} without a restart "
                        f"frame after the traffic clear")
    elif queue["RESTART_DROPS"] > BINNER_HELD * restarts:
        problems.append(f"link {link}: queue RESTART_DROPS_{link} = {queue['RESTART_DROPS']}, more than "
                        f"{BINNER_HELD} tags for each of its {restarts} restart frames")
    if items["COARSE_ERRORS"] and not corrupted and not spans:
        problems.append(f"link {link}: link COARSE_ERRORS_{link} = {items['COARSE_ERRORS']} without a fault")
    if items["CRC_ERRORS"] and not corrupted and not spans:
        problems.append(f"link {link}: link CRC_ERRORS_{link} = {items['CRC_ERRORS']} without a fault")
    return problems


def calibration(counter, result, link, last_reset, problems, log):
    if last_reset is None:
        rebuilds, swaps = result.rebuilds, result.swaps
    else:
        after = sum(1 for time_ps, _c in result.requests if time_ps > last_reset)
        rebuilds = [after, after]
        after = sum(1 for time_ps, _c in result.swap_times if time_ps > last_reset)
        swaps = [after, after]
    registers = {register: counter("calibration", register, link)
                 for register in ("DECODE_ERRORS", "REBUILDS", "SWAPS", "STALL_CYCLES")}
    stall, slack = stall_estimate(result)
    log(f"[check] lane {link} calibration: model rebuilds {rebuilds[0]}..{rebuilds[1]}, swaps {swaps[0]}..{swaps[1]}, "
        f"decode errors {result.decode_errors[0]}..{result.decode_errors[1]}, stall cycles about {stall} "
        f"(smallest slack {slack:.0f} cycles); registers " + ", ".join(f"{k} {v}" for k, v in registers.items()))
    if not rebuilds[0] <= registers["REBUILDS"] <= rebuilds[1]:
        problems.append(f"lane {link}: REBUILDS_{link} = {registers['REBUILDS']}, the model makes "
                        f"{rebuilds[0]}..{rebuilds[1]}")
    if not swaps[0] <= registers["SWAPS"] <= swaps[1]:
        problems.append(f"lane {link}: SWAPS_{link} = {registers['SWAPS']}, the model makes {swaps[0]}..{swaps[1]}")
    if last_reset is None and not result.decode_errors[0] <= registers["DECODE_ERRORS"] <= result.decode_errors[1]:
        problems.append(f"lane {link}: DECODE_ERRORS_{link} = {registers['DECODE_ERRORS']}, the model sees "
                        f"{result.decode_errors[0]}..{result.decode_errors[1]}")
    if slack >= STALL_MARGIN:
        if registers["STALL_CYCLES"]:
            problems.append(f"lane {link}: STALL_CYCLES_{link} = {registers['STALL_CYCLES']}, but every swap comes "
                            f"{slack:.0f} cycles or more after its rebuild")
    elif abs(registers["STALL_CYCLES"] - stall) > STALL_TOLERANCE * max(1, len(result.swap_times)):
        problems.append(f"lane {link}: STALL_CYCLES_{link} = {registers['STALL_CYCLES']}, the model estimates {stall}")

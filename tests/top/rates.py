#!/usr/bin/env python3
"""Rates, backlog and latency of a top-level run"""

import argparse
import bisect
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import files, lane as lane_model  # noqa: E402

SLOT_PS = 4000
FRAME_PS = 160_000 / 3
BYTE_PS = 8000
HOLD_SLOTS = 5750
HEADER_WORDS = 3

# Preamble, Ethernet, IPv4 and UDP headers, FCS and the inter-frame gap
FRAME_OVERHEAD_BYTES = 8 + 14 + 20 + 8 + 4 + 12
ETHERNET_MIN_PAYLOAD = 46
RECORD_OFFSET_BYTES = 8 + 14 + 20 + 8

# A gap of more than two inter-frame gaps ends a busy period of the wire
WIRE_IDLE_PS = 2 * 12 * BYTE_PS

# Counters that a run without faults must leave at zero. link.DROPS is left out because every clear
# discards the items in flight until its restart frame.
DROP_COUNTERS = ["link.CRC_ERRORS", "link.COARSE_ERRORS", "link.FIFO_DROPS", "queue.LATE", "queue.FULL",
                 "queue.STALE", "queue.RANGE"]

LED_LINE = re.compile(r"^\[top\]\s+([0-9.]+) us: leds ([0-9a-f]{2})$")


class RunError(Exception):
    pass


def say(text):
    print(f"[rates] {text}", flush=True)


def read_packets(path):
    packets = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise RunError(f"{path}:{number}: expected 5 fields")
        start, sequence, stream, words, live = map(int, fields)
        packets.append({"start": start, "sequence": sequence, "stream": stream, "words": words, "live": live})
    return packets


def packet_end(words):
    """Time from the first preamble byte to the end of the FCS."""
    payload = max(ETHERNET_MIN_PAYLOAD, 20 + 8 + 4 * words)
    return (8 + 14 + payload + 4) * BYTE_PS


def split_packets(packets, tags):
    """Give every packet its tags by replaying the marker rule, and return the
    time at which each tag's record leaves. A marker opens each packet and
    precedes every tag whose slot[47:9] differs from the tag before it."""
    index = 0
    leaves = []
    for packet in packets:
        used = HEADER_WORDS
        first = index
        block = None
        markers = 0
        while index < len(tags):
            need = 1 if tags[index][0] >> 9 == block else 2
            if used + need > packet["words"]:
                break
            if need == 2:
                markers += 1
                block = tags[index][0] >> 9
            used += need
            leaves.append(packet["start"] + (RECORD_OFFSET_BYTES + 4 * used) * BYTE_PS)
            index += 1
        if used != packet["words"]:
            raise RunError(f"packet {packet['sequence']} at {packet['start']} ps: {packet['words']} words do not "
                           f"split into markers and tags (stopped at {used})")
        packet["first_tag"] = first
        packet["tags"] = index - first
        packet["markers"] = markers
        packet["end"] = packet["start"] + packet_end(packet["words"])
    if index != len(tags):
        raise RunError(f"{len(tags) - index} tags of rx.tags are in no packet of rx.packets")
    return leaves


def read_replies(path):
    """Start and end of every frame in host.replies, from the first preamble byte to the end of the FCS."""
    if not path.exists():
        return []
    frames = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or len(fields[1]) % 2:
            raise RunError(f"{path}:{number}: expected <time_ps> <frame in hex>")
        try:
            start = int(fields[0])
        except ValueError:
            raise RunError(f"{path}:{number}: not an integer") from None
        frames.append((start, start + (8 + len(fields[1]) // 2) * BYTE_PS))
    return frames


def read_link(folder, link):
    """Hit and reference frames of a link with their extended counts, as the checker extends them."""
    frames = files.read_sent(folder / f"link{link}.sent")
    clear_ps = next((time - count * SLOT_PS for time, count, _, _, _, flag in frames if flag == "R"), None)
    if clear_ps is None:
        raise RunError(f"link{link}.sent holds no restart frame")
    offset = 0
    hits = {channel: [] for channel in range(8)}
    refs = [0] * 8
    for time_ps, c20, channel, ref, _word, flag in frames:
        if flag == "R":
            offset = 10 * round((time_ps - clear_ps) / SLOT_PS / 10)
            continue
        if flag == "X":
            continue
        if ref:
            refs[channel] += 1
            continue
        coarse = lane_model.extend(c20, int((time_ps - clear_ps) // SLOT_PS), offset)
        hits[channel].append((coarse, time_ps))
    for channel in hits:
        hits[channel].sort()
    return hits, refs


def arrival_times(tags, links):
    """Arrival of each tag's frame at the pins (end of its last unit interval)."""
    arrivals = []
    unmatched = 0
    for slot, channel, _fine in tags:
        frames = links[channel >> 3][channel & 7]
        position = bisect.bisect_left(frames, (slot, -1.0))

        # the tag's slot lies between coarse - 2 and coarse
        if position < len(frames) and frames[position][0] <= slot + 2:
            arrivals.append(frames[position][1] + FRAME_PS)
        else:
            arrivals.append(None)
            unmatched += 1
    if unmatched:
        raise RunError(f"{unmatched} tags match no hit frame of link{{k}}.sent")
    return arrivals


def largest(values):
    best = max(range(len(values)), key=lambda n: values[n])
    return best, values[best]


def backlog_over_time(events):
    """Largest running sum of (time, +1 or -1) events, and its time."""
    events.sort()
    level = best = 0
    when = 0
    for time, change in events:
        level += change
        if level > best:
            best, when = level, time
    return best, when


def wire_rates(packets, start_ps, end_ps):
    """Records, tags and line bits per second over the packets that start inside the window."""
    chosen = [packet for packet in packets if start_ps <= packet["start"] <= end_ps]
    if len(chosen) < 3:
        raise RunError(f"only {len(chosen)} packets between {start_ps / 1e6:.1f} and {end_ps / 1e6:.1f} us")
    span = chosen[-1]["start"] - chosen[0]["start"]
    counted = chosen[:-1]
    records = sum(packet["words"] - HEADER_WORDS for packet in counted)
    tags = sum(packet["tags"] for packet in counted)
    bits = sum((4 * packet["words"] + FRAME_OVERHEAD_BYTES) * 8 for packet in counted)
    seconds = span / 1e12
    return {"packets": len(counted), "span_us": span / 1e6, "records_per_s": records / seconds,
            "tags_per_s": tags / seconds, "wire_bits_per_s": bits / seconds,
            "words_per_packet": sum(packet["words"] for packet in counted) / len(counted)}


def led_changes(path):
    """(time_ps, leds) of every LED change that the testbench printed."""
    changes = []
    for line in path.read_text().splitlines():
        match = LED_LINE.match(line.strip())
        if match:
            changes.append((round(float(match.group(1)) * 1e6), int(match.group(2), 16)))
    if not changes:
        raise RunError(f"{path} shows no LED change")
    return changes


def first_led(changes, bit, value, after):
    return next((time for time, leds in changes if time >= after and (leds >> bit & 1) == value), None)


def recovery(folder, summary, tags, arrivals, leaves):
    """Times from the start of each fault window to the link going down, locking,
    turning live, being cleared and sending its first tag again."""
    changes = led_changes(folder / "sim.log")
    replies = read_replies(folder / "host.replies")
    results = []
    for window in summary["fault_windows"]:
        link = window["link"]
        start = window["start_ps"]
        down = first_led(changes, link, 0, start)
        locked = first_led(changes, link, 1, down) if down is not None else None
        live = first_led(changes, 4 + link, 1, locked) if locked is not None else None
        restarts = [time for time, _, _, _, _, flag in files.read_sent(folder / f"link{link}.sent")
                    if flag == "R" and locked is not None and time >= locked]
        cleared = restarts[0] if restarts else None
        first = None
        if cleared is not None:
            first = next((leaves[n] for n in range(len(tags))
                          if tags[n][1] >> 3 == link and arrivals[n] > cleared), None)

        def since(time):
            return None if time is None else (time - start) / 1e6

        result = {"link": link, "kind": window["kind"], "start_us": (start - summary["links"][link]["first_clear_ps"]) / 1e6,
                  "down_us": since(down), "locked_us": since(locked), "live_us": since(live),
                  "cleared_us": since(cleared), "first_tag_us": since(first),
                  "reply_at_down": down is not None and any(start <= down <= end for start, end in replies)}
        results.append(result)
        say(f"link {link} {window['kind']} at {result['start_us']:.2f} us, then (us after it): " +
            ", ".join(f"{name} {'never' if result[name + '_us'] is None else format(result[name + '_us'], '.2f')}"
                      for name in ("down", "locked", "live", "cleared", "first_tag"))
            + (", a reply frame on the wire as it went down" if result["reply_at_down"] else ""))
    return results


def register_figures(path):
    """Bank occupancy maxima, drops and reference pulses from the end-of-run register read."""
    values = json.loads(path.read_text())

    def read(name):
        if name not in values:
            raise RunError(f"{path} lacks {name}")
        return values[name]

    figures = {"occupancy_max": [(read(f"queue.OCCUPANCY_{k}") >> 16) & 0x1FFF for k in range(4)]}
    for name in DROP_COUNTERS:
        figures[name] = [read(f"{name}_{k}") for k in range(4)]
    for name in ("link.DROPS", "drift.PULSES", "drift.WITHHELD", "calibration.SWAPS", "calibration.STALL_CYCLES"):
        figures[name] = [read(f"{name}_{k}") for k in range(4)]

    # Sum the dead-time suppressions of each link's eight channels
    if any(name.startswith("binner.SUPPRESSED_") for name in values):
        figures["binner.SUPPRESSED"] = [sum(read(f"binner.SUPPRESSED_{8 * k + c}") for c in range(8)) for k in range(4)]
    return figures


def analyse(folder, args):
    summary = json.loads((folder / "rx.summary.json").read_text())
    scenario = json.loads((folder / "scenario.json").read_text())
    clear_ps = min(link["first_clear_ps"] for link in summary["links"])
    if not clear_ps:
        raise RunError("a chip saw no counter clear")

    # Find the send delays that the testbench did not apply
    harness = (folder / "harness.cfg").read_text().split("\n")
    unapplied = []
    for link, entry in enumerate(scenario["links"]):
        delay_ps = int(round(entry.get("send_delay_us", 0) * 1e6))
        if delay_ps and f"send_delay {link} {delay_ps}" not in harness:
            unapplied.append(link)
            say(f"link {link}: the scenario delays it by {delay_ps / 1e6} us but harness.cfg does not")

    # Read the stream and split it into packets
    tags = files.read_tags(folder / "rx.tags")
    packets = read_packets(folder / "rx.packets")
    if not tags or not packets:
        raise RunError("no tags or no packets received")
    leaves = split_packets(packets, tags)
    say(f"{len(tags)} tags in {len(packets)} packets, {sum(p['markers'] for p in packets)} markers")

    # Find each tag's frame and packet
    links = []
    refs = []
    for link in range(4):
        hits, link_refs = read_link(folder, link)
        links.append(hits)
        refs.append(link_refs)
    arrivals = arrival_times(tags, links)
    ends = [0] * len(tags)
    owner = [0] * len(tags)
    for number, packet in enumerate(packets):
        for n in range(packet["first_tag"], packet["first_tag"] + packet["tags"]):
            ends[n] = packet["end"]
            owner[n] = number
    say("every tag matched to its frame in link{k}.sent")

    # Latency from frame arrival and from the hit slot
    def after_clear(time_ps):
        return (time_ps - clear_ps) / 1e6

    from_frame = [ends[n] - arrivals[n] for n in range(len(tags))]
    slot_times = [summary["links"][tags[n][1] >> 3]["first_clear_ps"] + tags[n][0] * SLOT_PS
                  for n in range(len(tags))]
    from_slot = [ends[n] - slot_times[n] for n in range(len(tags))]
    worst, worst_latency = largest(from_frame)

    # Lag of each link's frames behind their slots, which holds C back while the link is joined
    lags = [max((arrivals[n] - slot_times[n] for n in range(len(tags)) if tags[n][1] >> 3 == link), default=0)
            for link in range(4)]
    say("largest lag of a frame's arrival behind its tag's slot, by link: "
        + ", ".join(f"{lag / 1e6:.2f} us" for lag in lags))
    _, worst_slot_latency = largest(from_slot)
    if abs(worst_slot_latency - summary["max_latency_ps"]) > 100_000:
        raise RunError(f"largest latency from the hit slot {worst_slot_latency / 1e6:.2f} us differs from the "
                       f"receiver's {summary['max_latency_ps'] / 1e6:.2f} us")
    packet = packets[owner[worst]]
    slot, channel, fine = tags[worst]
    hold_end = clear_ps + (slot + HOLD_SLOTS) * SLOT_PS
    ahead = sum(1 for n in range(worst) if leaves[n] > hold_end)
    say(f"largest latency from frame arrival: {worst_latency / 1e6:.2f} us, from the hit slot: "
        f"{worst_slot_latency / 1e6:.2f} us (times below are after the first clear)")
    say(f"  tag {worst} (slot {slot}, channel {channel}): hit slot at {after_clear(slot_times[worst]):.2f} us, "
        f"frame in at {after_clear(arrivals[worst]):.2f} us, hold ends at {after_clear(hold_end):.2f} us")
    say(f"  {ahead} tag records ahead of it were still to leave when its hold ended, and its packet started "
        f"{(packet['start'] - hold_end) / 1e6:.2f} us after that")

    # List the wire's busy period up to the worst tag's packet, with the other frames the unit sent in it
    others = read_replies(folder / "host.replies")
    wire = sorted([(packet["start"], packet["end"], number) for number, packet in enumerate(packets)] +
                  [(start, end, None) for start, end in others])
    last = wire.index((packets[owner[worst]]["start"], packets[owner[worst]]["end"], owner[worst]))
    first = last
    while first and wire[first][0] - wire[first - 1][1] < WIRE_IDLE_PS:
        first -= 1
    say("  frames of its busy period on the wire:")
    busy = []
    for start, end, number in wire[first:last + 1]:
        if number is None:
            busy.append({"reply": True, "start_us": after_clear(start), "end_us": after_clear(end)})
            say("    other frame: {start_us:.2f} to {end_us:.2f} us".format(**busy[-1]))
            continue
        item = packets[number]
        low = item["first_tag"]
        high = low + item["tags"] - 1
        busy.append({"sequence": item["sequence"], "start_us": after_clear(item["start"]),
                     "end_us": after_clear(item["end"]), "words": item["words"], "tags": item["tags"],
                     "first_slot_us": tags[low][0] * SLOT_PS / 1e6, "last_slot_us": tags[high][0] * SLOT_PS / 1e6})
        say("    packet {sequence}: {start_us:.2f} to {end_us:.2f} us, {words} words, {tags} tags, slots "
            "{first_slot_us:.2f} to {last_slot_us:.2f} us".format(**busy[-1]))

    # Tags inside the unit, inside the banks and past the hold
    release = [clear_ps + (tags[n][0] + HOLD_SLOTS) * SLOT_PS for n in range(len(tags))]
    inside, inside_when = backlog_over_time([(arrivals[n], 1) for n in range(len(tags))] +
                                            [(leaves[n], -1) for n in range(len(tags))])
    waiting, waiting_when = backlog_over_time([(release[n], 1) for n in range(len(tags))] +
                                              [(leaves[n], -1) for n in range(len(tags))])
    banks = []
    for bank in range(4):
        mine = [n for n in range(len(tags)) if tags[n][1] >> 3 == bank]
        banks.append(backlog_over_time([(arrivals[n], 1) for n in mine] + [(release[n], -1) for n in mine]))
    say(f"largest number of tags inside the unit: {inside} at {after_clear(inside_when):.2f} us")
    say("largest number of tags waiting for their hold, by bank: " +
        ", ".join(f"{count} at {after_clear(when):.2f} us" for count, when in banks))
    say(f"largest number of tags past the hold and not yet on the wire: {waiting} at "
        f"{after_clear(waiting_when):.2f} us")

    # Links that the packets show live
    masks = []
    for item in packets:
        if not masks or masks[-1][1] != item["live"]:
            masks.append((after_clear(item["start"]), item["live"]))
    say("live links in the packet headers: " + ", ".join(f"{mask:x} from {when:.1f} us" for when, mask in masks))

    figures = {
        "unapplied_send_delays": unapplied,
        "live_masks": masks,
        "tags": len(tags), "packets": len(packets),
        "max_latency_from_frame_us": worst_latency / 1e6,
        "max_lag_us": [lag / 1e6 for lag in lags],
        "max_latency_from_slot_us": worst_slot_latency / 1e6,
        "worst_tag": {"index": worst, "slot": slot, "channel": channel, "frame_in_us": after_clear(arrivals[worst]),
                      "hold_end_us": after_clear(hold_end), "records_ahead_at_hold_end": ahead,
                      "busy_period": busy},
        "max_tags_inside": inside, "max_tags_inside_at_us": after_clear(inside_when),
        "max_tags_in_bank": [count for count, _ in banks],
        "max_tags_past_hold": waiting, "max_tags_past_hold_at_us": after_clear(waiting_when),
    }

    # Rates in the steady part of the run
    if args.rate_from_us is not None:
        window = wire_rates(packets, clear_ps + args.rate_from_us * 1e6, clear_ps + args.rate_to_us * 1e6)
        say(f"wire from {args.rate_from_us} to {args.rate_to_us} us after the clear: "
            f"{window['records_per_s'] / 1e6:.2f} M records/s, {window['tags_per_s'] / 1e6:.2f} M tags/s, "
            f"{window['wire_bits_per_s'] / 1e6:.0f} Mb/s with headers, {window['words_per_packet']:.1f} words "
            f"per packet over {window['packets']} packets")
        figures["window"] = window

    # Live time spent on reference frames
    run_ps = summary["end_ps"] - clear_ps
    shares = []
    for link in range(4):
        frames = sum(refs[link])
        shares.append(frames * FRAME_PS / run_ps)
        say(f"link {link}: {frames} reference frames ({min(refs[link])} to {max(refs[link])} per channel), "
            f"{100 * shares[-1]:.3f} % of {run_ps / 1e6:.1f} us")
    figures["reference_frames"] = [sum(counts) for counts in refs]
    figures["reference_share"] = shares

    # Recovery of the faulted links
    figures["faults"] = recovery(folder, summary, tags, arrivals, leaves)

    # Queue occupancy from the end-of-run register read
    registers = folder / "registers.json"
    if registers.exists():
        figures["registers"] = register_figures(registers)
        for name, values in figures["registers"].items():
            say(f"{name} by link or bank: {', '.join(map(str, values))}")
    else:
        say("no registers.json in the run folder, so bank occupancy is known only from the stream")

    figures["scenario_drift_enable"] = scenario["drift"]["enable"]
    return figures


def judge(figures, args):
    problems = [f"link {link}: send delay not applied by the testbench" for link in figures["unapplied_send_delays"]]
    if args.max_latency_us is not None:
        for key in ("max_latency_from_frame_us", "max_latency_from_slot_us"):
            if figures[key] > args.max_latency_us:
                problems.append(f"{key} {figures[key]:.2f} us above {args.max_latency_us} us")
    if args.max_reference_share is not None:
        for link, share in enumerate(figures["reference_share"]):
            if share >= args.max_reference_share / 100:
                problems.append(f"link {link}: reference share {100 * share:.3f} % not below "
                                f"{args.max_reference_share} %")
    if args.min_reference_frames is not None:
        for link, count in enumerate(figures["reference_frames"]):
            if count < args.min_reference_frames:
                problems.append(f"link {link}: {count} reference frames, fewer than {args.min_reference_frames}")
    for fault in figures["faults"]:
        name = f"link {fault['link']} {fault['kind']} at {fault['start_us']:.2f} us"
        if args.max_down_us is not None and (fault["down_us"] is None or fault["down_us"] > args.max_down_us):
            problems.append(f"{name}: link not down within {args.max_down_us} us")
        if args.max_recovery_us is not None:
            for step in ("locked", "live", "cleared", "first_tag"):
                took = fault[step + "_us"]
                if took is None or took > args.max_recovery_us:
                    problems.append(f"{name}: {step} {'never' if took is None else f'after {took:.1f} us'}, "
                                    f"limit {args.max_recovery_us} us")
    if args.frames_per_pulse is not None and "registers" in figures:
        for link, pulses in enumerate(figures["registers"]["drift.PULSES"]):
            frames = figures["reference_frames"][link]

            # one pulse may come after the end-of-run read
            if not args.frames_per_pulse * pulses <= frames <= args.frames_per_pulse * (pulses + 1):
                problems.append(f"link {link}: {frames} reference frames for {pulses} tracker pulses, not "
                                f"{args.frames_per_pulse} each")
    if args.need_reply_at_fault:
        for fault in figures["faults"]:
            if not fault["reply_at_down"]:
                problems.append(f"link {fault['link']} {fault['kind']} at {fault['start_us']:.2f} us: no frame other "
                                f"than a data packet was on the wire when the link went down")
        if not figures["faults"]:
            problems.append("no fault window, so no failure met a reply frame")
    if args.need_reply and not any(item.get("reply") for item in figures["worst_tag"]["busy_period"]):
        problems.append("no frame other than a data packet shares the wire with the worst tag's busy period")
    if args.need_registers and "registers" not in figures:
        problems.append("registers.json is missing, so the bank occupancy and the drop counters are unchecked")
    if args.no_drops and "registers" in figures:
        for name in DROP_COUNTERS:
            if any(figures["registers"][name]):
                problems.append(f"{name} is {figures['registers'][name]}, not zero")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="run folder of tests/top/run_top.py")
    parser.add_argument("--max-latency-us", type=float, help="fail on a tag later than this from its frame or slot")
    parser.add_argument("--rate-from-us", type=float, help="start of the rate window after the clear")
    parser.add_argument("--rate-to-us", type=float, help="end of the rate window after the clear")
    parser.add_argument("--max-reference-share", type=float, help="fail at or above this percentage per link")
    parser.add_argument("--min-reference-frames", type=int, help="fail on a link with fewer reference frames")
    parser.add_argument("--max-down-us", type=float, help="fail on a faulted link that stays up longer than this")
    parser.add_argument("--max-recovery-us", type=float,
                        help="fail on a faulted link that is not locked, live, cleared and sending tags within this")
    parser.add_argument("--frames-per-pulse", type=int, help="fail unless each tracker pulse sent this many frames")
    parser.add_argument("--no-drops", action="store_true", help="fail on a link or queue drop counter above zero")
    parser.add_argument("--need-registers", action="store_true", help="fail without registers.json")
    parser.add_argument("--need-reply", action="store_true",
                        help="fail unless a reply frame lies in the busy period of the worst tag")
    parser.add_argument("--need-reply-at-fault", action="store_true",
                        help="fail unless a reply frame is on the wire when each faulted link goes down")
    args = parser.parse_args()
    if (args.rate_from_us is None) != (args.rate_to_us is None):
        parser.error("--rate-from-us and --rate-to-us go together")

    folder = pathlib.Path(args.folder)
    say(f"reading {folder}")
    try:
        figures = analyse(folder, args)
    except (OSError, ValueError, KeyError, RunError) as error:
        say(f"FAIL: {error}")
        return 1
    (folder / "rates.json").write_text(json.dumps(figures, indent=1) + "\n")
    problems = judge(figures, args)
    for problem in problems:
        say(f"FAIL: {problem}")
    if problems:
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

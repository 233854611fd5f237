"""Frame-level stand-in for the top-level testbench"""

import argparse
import json
import math
import os
import random
import sys
from collections import Counter

from . import files, lane as lane_model, losses, packets, registers as register_map, scenario as scenario_module
from .frames import FRAME_PS
from .check import RESTART_LIMIT_PS
from .frontend import SLOT_PS

# Simulation time of the traffic clear edge
CLEAR_PS = 10e6
REFERENCE_PS = 10 * SLOT_PS

# Command frames leave this long before their request takes effect
COMMAND_LEAD_PS = 2e6

# A core reset issues its global clear after this time, and every link relocks within the next range
RESET_CLEAR_PS = 10e6
RELOCK_PS = (15e6, 30e6)

# Spacing of the link clears that wait for the same restart limit
LINK_CLEAR_PS = 0.2e6

# Where the receiver stops taking frames around a clear, from the clear edge
CUT_PS = (-0.45e6, -0.15e6)

UNIT_MAC = bytes.fromhex("025454000001")
HOST_MAC = bytes.fromhex("025454000002")
UNIT_IP = bytes([10, 0, 0, 2])
HOST_IP = bytes([10, 0, 0, 1])


def ref_requests(scenario, link, end_slot):
    """Counts at which the drift tracker asks chip link for a reference pulse."""
    drift = scenario["drift"]
    if not drift["enable"]:
        return []
    interval = drift["interval_us"] * 1e6 / SLOT_PS
    first = 1e6 / SLOT_PS + link * interval / 4
    return [int(first + n * interval) for n in range(int((end_slot - first) / interval) + 1)]


def signed(slot):
    return slot - (1 << 48) if slot >> 47 else slot


def on_reference(time_ps):
    """The reference edge at or after time_ps."""
    return CLEAR_PS + math.ceil((time_ps - CLEAR_PS) / REFERENCE_PS) * REFERENCE_PS


class ChipSender:
    """One chip after the traffic clear: its frames, with clears that drop what it still holds.

    Items carry their slot since the traffic clear. After a clear at slot c
    the chip counts from 0 again, so an item of slot p goes out with count
    p - c, once the chip's slot has passed p by 4.
    """

    def __init__(self, hits, refs, requests, end_slot, clears=(), delay_ps=0.0):
        items = [(coarse, 0, channel, 0, word) for coarse, channel, word in hits]
        for slot in requests:
            words = refs[0][1]
            for slot_from, group in refs:
                if slot_from <= slot:
                    words = group
            items.extend((slot, 1, channel, 1, words[channel]) for channel in range(8))
        items.sort(key=lambda item: (item[0], item[1]))
        self.items = items
        self.end_slot = end_slot
        self.clears = sorted(clears)
        self.delay_ps = delay_ps
        self.dropped = []
        self.frames = []

    def run(self):
        """Return (wire_ps, count, channel, ref, word, slot, flag) per frame; a restart is logged at its clear edge."""
        items, clears = self.items, self.clears
        head = 0
        base = 0
        next_clear = 0
        pending = [CLEAR_PS]
        frame = 0
        while True:
            time_ps = CLEAR_PS + SLOT_PS + frame * FRAME_PS
            now = int((time_ps - CLEAR_PS) // SLOT_PS)

            # clears up to this frame drop every item the chip has seen
            while next_clear < len(clears) and clears[next_clear] <= time_ps:
                edge_slot = int(round((clears[next_clear] - CLEAR_PS) / SLOT_PS))
                while head < len(items) and items[head][0] < edge_slot:
                    self.dropped.append(items[head])
                    head += 1
                pending.append(clears[next_clear])
                base = edge_slot
                next_clear += 1

            if pending:
                edge = pending.pop()
                pending.clear()
                self.frames.append((edge, 0, 0, 1, 0, int(round((edge - CLEAR_PS) / SLOT_PS)), "R"))
            elif head < len(items) and now >= items[head][0] + 4:
                slot, _order, channel, ref, word = items[head]
                head += 1
                self.frames.append((time_ps + self.delay_ps, slot - base, channel, ref, word, slot, "-"))
            else:
                # skip idle frames up to the next eligible item or clear
                target = [CLEAR_PS + (self.end_slot + 1) * SLOT_PS]
                if head < len(items):
                    target.append(CLEAR_PS + (items[head][0] + 4) * SLOT_PS)
                if next_clear < len(clears):
                    target.append(clears[next_clear])
                wait = min(target) - time_ps
                if head >= len(items) and next_clear >= len(clears) and now > self.end_slot:
                    return self.frames
                frame += max(1, math.ceil(wait / FRAME_PS))
                continue
            frame += 1


def send_link(hits, refs, requests, end_slot, clears=(), delay_ps=0.0):
    """Frames of one chip after the clear: list of (time_ps, count, channel, ref, word)."""
    sent = ChipSender(hits, refs, requests, end_slot, clears, delay_ps).run()
    return [frame[:5] for frame in sent]


def fault_flags(scenario, link, sent):
    """Flag the frames that a fault window corrupts; return (flags, accepted)."""
    flags, accepted = [], []
    for frame in sent:
        time_ps, ref, word = frame[0], frame[3], frame[4]
        at_us = (time_ps - CLEAR_PS) / 1e6
        flag = "R" if ref and word == 0 else "-"
        if flag != "R" and any(fault["link"] == link and fault["start_us"] <= at_us < fault["start_us"]
                               + fault["length_us"] for fault in scenario["faults"]):
            flag = "X"
        flags.append(flag)
        accepted.append(flag != "X")
    return flags, accepted


class Plan:
    """Clears and resets of one loopback run, in absolute time."""

    def __init__(self, scenario, events, rng, take_lossy=False):
        self.global_clears = [CLEAR_PS]
        self.core_resets = []
        self.link_clears = [[] for _ in range(4)]
        self.down = [[] for _ in range(4)]
        self.eth_resets = []
        self.commands = []
        for event in sorted(events, key=lambda event: event["at_us"]):
            at = CLEAR_PS + event["at_us"] * 1e6
            kind = event["kind"]
            if kind == "counter_clear":
                self.global_clears.append(on_reference(at))
                self.commands.append((at - COMMAND_LEAD_PS, 1))
            elif kind == "core_reset":
                edge = on_reference(at + RESET_CLEAR_PS)
                self.core_resets.append((at, edge))
                self.global_clears.append(edge)
                self.commands.append((at - COMMAND_LEAD_PS, 8))
                for link in range(4):
                    relock = on_reference(edge + rng.uniform(*RELOCK_PS))
                    self.link_clears[link].append(relock)
                    self.down[link].append((at, relock, True))
            elif kind == "link_reset":
                link = event["link"]
                relock = on_reference(at + rng.uniform(*RELOCK_PS))
                self.link_clears[link].append(relock)
                self.down[link].append((at, relock, True))
                self.commands.append((at - COMMAND_LEAD_PS, 1 << (4 + link)))
            elif kind == "eth_tx_reset":
                self.eth_resets.append(at)
                self.commands.append((at - COMMAND_LEAD_PS, 2))
            else:
                raise ValueError(f"loopback event kind {kind} is not modelled")
        # A lossy fault takes the link down until a relock inside its recovery time, unless it is kept
        for fault in scenario["faults"]:
            if fault["lossy"] and not take_lossy:
                start = CLEAR_PS + fault["start_us"] * 1e6
                end = start + fault["length_us"] * 1e6
                relock = on_reference(end + rng.uniform(0.2, 0.6) * fault["recovery_us"] * 1e6)
                self.link_clears[fault["link"]].append(relock)
                self.down[fault["link"]].append((start, relock, True))

        # A relock clear waits out the restart limit of every clear whose restart frame the link lost while down,
        # which after a core reset includes the global clear that it issues. Link clears run in chip order.
        for link in range(4):
            for number, (start, relock, reset) in enumerate(self.down[link]):
                lost = [edge for edge in self.global_clears if start <= edge < relock]
                if lost:
                    clear = max(relock, on_reference(max(lost) + RESTART_LIMIT_PS + link * LINK_CLEAR_PS))
                    self.link_clears[link][self.link_clears[link].index(relock)] = clear
                    self.down[link][number] = (start, clear, reset)

    def epoch_of(self, time_ps):
        return max(n for n, edge in enumerate(self.global_clears) if edge <= time_ps)


def command_frame(value, tag):
    words = [(0x5443 << 16) | (1 << 8) | 1, tag, (1 << 31) | 0x0008, value]
    return packets.udp_frame(packets.words_to_bytes(words), HOST_MAC, UNIT_MAC, HOST_IP, UNIT_IP, 21589, 21589, tag)


def run(outdir, log=print, take_lossy=False, events=(), seed=0):
    """Write the testbench's logs for the scenario in outdir from the model itself."""
    scenario = scenario_module.load(os.path.join(outdir, "scenario.json"))
    rng = random.Random(seed)
    plan = Plan(scenario, events, rng, take_lossy)
    end_slot = int(scenario["duration_us"] * 1e6 / SLOT_PS)
    calibration = scenario["calibration"]
    drift = scenario["drift"]
    registers = Counter()
    flushed = Counter()
    summary_links = []
    streams = [[] for _ in plan.global_clears]
    lock_changes = []

    for link in range(4):
        hits = files.read_hits(os.path.join(outdir, f"link{link}.hits"))
        refs = files.read_refs(os.path.join(outdir, f"link{link}.refs"))
        delay = scenario["links"][link]["send_delay_us"] * 1e6
        chip_clears = plan.global_clears[1:] + plan.link_clears[link]
        sender = ChipSender(hits, refs, ref_requests(scenario, link, end_slot), end_slot, chip_clears, delay)
        sent = sender.run()
        flags, accepted = fault_flags(scenario, link, sent)
        files.write_sent(os.path.join(outdir, f"link{link}.sent"),
                         [frame[:5] + (flag,) for frame, flag in zip(sent, flags)])
        for start, end, _reset in plan.down[link]:
            lock_changes.append((start, link, 0))
            lock_changes.append((end, link, 1))

        counts = run_receiver(scenario, plan, link, sent, flags, accepted, streams, flushed, rng)
        for register, value in counts.items():
            registers[register] += value
        summary_links.append({"link": link, "dropped_at_clear": len(sender.dropped), "hits_unsent": 0,
                              "ref_requests": len(ref_requests(scenario, link, end_slot)),
                              "corrupted_frames": flags.count("X"), "hits_in_file": len(hits)})
        log(f"[loopback] link {link}: {len(sent)} frames sent, {sum(accepted)} taken, "
            f"{len(sender.dropped)} dropped by the chip at clears")

    # pack every stream, dropping the packets that an eth_tx reset catches
    received = []
    packet_lines = []
    records = packets_total = tx_drops = 0
    for number, tags in enumerate(streams):
        tags.sort(key=lambda tag: signed(tag[0]))
        payloads = packets.packetize(tags, stream_sequence=number + 1)
        for words in payloads:
            live, stream, sequence, packet_tags = packets.unpack_payload(
                packets.bytes_to_words(packets.words_to_bytes(words)))
            time_ps = plan.global_clears[number] + (packet_tags[-1][0] & lane_model.SLOT_MASK) % (1 << 47) * SLOT_PS + 30e6
            records += len(packet_tags)
            packets_total += 1
            if any(time_ps <= reset < time_ps + 12e6 for reset in plan.eth_resets):
                tx_drops += 1
                continue
            received.extend(packet_tags)
            packet_lines.append(f"{int(time_ps)} {sequence} {stream} {len(words)} {live}\n")
    files.write_tags(os.path.join(outdir, "rx.tags"), received)
    with open(os.path.join(outdir, "rx.packets"), "w") as handle:
        handle.writelines(packet_lines)

    # counters as the host reads them after the run; a core reset cleared all but FLUSHED
    registers["packer.PACKETS"] = packets_total
    registers["packer.RECORDS"] = records
    registers["packer.TX_DROPS"] = tx_drops
    if plan.core_resets:
        after = plan.global_clears.index(plan.core_resets[-1][1])
        registers["packer.RECORDS"] = sum(len(tags) for tags in streams[after:])
        registers["packer.PACKETS"] = sum(len(packets.packetize(tags)) for tags in streams[after:])
    for link in range(4):
        registers[losses.name("queue", "FLUSHED", link)] = flushed[link]
    suppressed = [f"binner.SUPPRESSED_{n}" for n in range(32)]
    values = {register: int(registers.get(register, 0)) for register in losses.COUNTERS + suppressed}
    with open(os.path.join(outdir, "registers.json"), "w") as handle:
        json.dump(values, handle, indent=2, sort_keys=True)

    with open(os.path.join(outdir, "host.sent"), "w") as handle:
        for number, (time_ps, value) in enumerate(plan.commands):
            handle.write(f"{int(time_ps)} {command_frame(value, number).hex()}\n")
    with open(os.path.join(outdir, "sim.log"), "w") as handle:
        led = 0xF
        handle.write(f"[top] {CLEAR_PS / 2e6:9.3f} us: leds ff\n")
        for time_ps, link, locked in sorted(lock_changes):
            led = led | (1 << link) if locked else led & ~(1 << link)
            handle.write(f"[top] {time_ps / 1e6:9.3f} us: leds {led | led << 4:02x}\n")

    summary = {"frames": len(packet_lines), "fcs_errors": 0, "ip_checksum_errors": 0, "malformed": 0,
               "end_time_ps": int(CLEAR_PS + (end_slot + 50000) * SLOT_PS), "links": summary_links}
    with open(os.path.join(outdir, "rx.summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    log(f"[loopback] {len(received)} tags in {len(packet_lines)} packets, {len(streams)} streams")
    return received


def run_receiver(scenario, plan, link, sent, flags, accepted, streams, flushed, rng):
    """Lane, binner and bank of one link; fill the streams and return the link's counters."""
    calibration = scenario["calibration"]
    drift = scenario["drift"]
    dead_times = register_map.dead_times(scenario.get("registers", {}))
    lane = lane_model.Lane(link, calibration["k"], calibration["G"], drift["enable"], drift["g"],
                           drift["expected_phase"], dead_times[8 * link:8 * link + 8])
    counts = Counter()
    name = losses.name
    released = []
    cuts = {edge: edge + rng.uniform(*CUT_PS) for edge in plan.global_clears[1:]}
    resets = [(start, end) for start, end, reset in plan.down[link] if reset]
    epoch, edge, offset = 0, CLEAR_PS, 0
    stopped = None
    base = Counter()
    timing = Timing()

    for frame, flag, take in zip(sent, flags, accepted):
        time_ps, count, channel, ref, word, _slot, _sent_flag = frame

        # a restart frame opens a new epoch or gives the link its new offset
        if flag == "R":
            release_by_tokens(lane, edge, offset, min(time_ps, cuts.get(time_ps, time_ps),
                                                      stopped if stopped is not None else time_ps))
            global_clear = time_ps in plan.global_clears
            lane.push(lane_model.RESTART, 0 if global_clear else int(round((time_ps - edge) / SLOT_PS)))
            collect(lane, released, epoch, link)
            if global_clear:
                epoch, edge, offset = plan.global_clears.index(time_ps), time_ps, 0
                if any(clear == time_ps for _reset, clear in plan.core_resets):
                    lane.core_reset()
                    base = counts.copy()
                    base[name("calibration", "REBUILDS", link)] = sum(c.rebuilds for c in lane.calibration)
                    base[name("calibration", "SWAPS", link)] = sum(c.swaps for c in lane.calibration)
                    base[name("calibration", "DECODE_ERRORS", link)] = lane.decode_errors + lane.ref_errors
                    base[name("queue", "RESTART_DROPS", link)] = lane.restart_drops
                    timing = Timing()
            else:
                offset = int(round((time_ps - edge) / SLOT_PS))
                stopped = None
            continue
        if not take:
            continue

        # nothing arrives while the link is reset and hunting
        if any(start <= time_ps < end for start, end in resets):
            stopped = min(stopped, time_ps) if stopped is not None else time_ps
            continue

        # the receiver discards what arrives after the cut, up to the restart frame
        if any(clear > edge and cut <= time_ps for clear, cut in cuts.items()):
            counts[name("link", "DROPS", link)] += 1
            continue

        coarse = lane_model.extend(count, int((time_ps - edge) // SLOT_PS), offset)
        release_by_tokens(lane, edge, offset, time_ps)
        before = lane.calibration[channel].rebuilds, lane.calibration[channel].swaps
        lane.push(lane_model.REF if ref else lane_model.PHOTON, coarse, channel, word)
        collect(lane, released, epoch, link)
        if lane.calibration[channel].rebuilds != before[0]:
            timing.requests.append((time_ps, channel))
        if lane.calibration[channel].swaps != before[1]:
            timing.swap_times.append((time_ps, channel))

    lane.flush()
    collect(lane, released, epoch, link)

    # drained before the next clear, or emptied by it
    for tag_epoch, tag in released:
        if tag_epoch + 1 < len(plan.global_clears):
            following = plan.global_clears[tag_epoch + 1]
            reset = next((r for r, clear in plan.core_resets if clear == following), None)
            stop = reset if reset is not None else following
            if signed(tag[0]) > int((stop - plan.global_clears[tag_epoch]) // SLOT_PS) - 5750:
                flushed[link] += 1
                continue
        streams[tag_epoch].append(tag)

    counts[name("link", "CRC_ERRORS", link)] = flags.count("X")
    # a core reset clears DOWNS, and its own take-down is not counted
    last_reset = max((reset for reset, _clear in plan.core_resets), default=-math.inf)
    counts[name("link", "DOWNS", link)] = sum(1 for start, _end, _reset in plan.down[link] if start > last_reset)
    counts[name("calibration", "DECODE_ERRORS", link)] = lane.decode_errors + lane.ref_errors
    counts[name("queue", "RESTART_DROPS", link)] = lane.restart_drops
    counts[name("calibration", "REBUILDS", link)] = sum(c.rebuilds for c in lane.calibration)
    counts[name("calibration", "SWAPS", link)] = sum(c.swaps for c in lane.calibration)
    counts[name("calibration", "STALL_CYCLES", link)] = losses.stall_estimate(timing)[0]
    for c in range(8):
        counts[f"binner.SUPPRESSED_{8 * link + c}"] = lane.suppressed[c]
    for register in base:
        counts[register] -= base[register]
    return counts


class Timing:
    """Rebuild requests and swaps of a lane, as (frame time, channel)."""

    def __init__(self):
        self.requests = []
        self.swap_times = []


def release_by_tokens(lane, edge, offset, time_ps):
    """Move the watermark as the idle tokens of the link would, half a microsecond behind the chip."""
    if time_ps == float("inf"):
        return
    token = offset + int((time_ps - 0.5e6 - edge) // SLOT_PS) - 4
    if lane.watermark is not None and token > lane.watermark:
        lane._mark(token)


def collect(lane, released, epoch, link):
    released.extend((epoch, (slot & lane_model.SLOT_MASK, link * 8 + channel, fine))
                    for slot, channel, fine in lane.drain())


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.loopback",
                                     description="Write the testbench's logs from the model itself.")
    parser.add_argument("outdir")
    parser.add_argument("--take-lossy", action="store_true",
                        help="keep the link up through lossy windows and take every frame that is not corrupted")
    parser.add_argument("--clear-us", type=float, action="append", default=[],
                        help="a counter clear at this time after the traffic clear")
    parser.add_argument("--seed", type=int, default=0, help="seed of the receiver's cut points")
    args = parser.parse_args(argv)
    run(args.outdir, take_lossy=args.take_lossy, seed=args.seed,
        events=[{"at_us": at, "kind": "counter_clear"} for at in args.clear_us])
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check the packet streams around counter clears against the tags drained."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import frames as eth  # noqa: E402

DATA_PORT = 21588
LIVE_MASK = 0b1011


def read_log(path):
    tags = []
    sequences = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "T" and len(fields) == 6:
                serial, stream, slot, channel, fine = map(int, fields[1:])
                tags.append({"serial": serial, "stream": stream, "slot": slot,
                             "channel": channel, "fine": fine})
            elif fields and fields[0] == "C" and len(fields) == 3:
                if int(fields[1]) != len(sequences):
                    raise ValueError(f"{path}:{number}: clear out of order")
                sequences.append(int(fields[2]))
            else:
                raise ValueError(f"{path}:{number}: unreadable line")
    return tags, sequences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--plant", action="store_true",
                        help="move the last tag before the fifth clear into the next stream")
    args = parser.parse_args()

    tags, sequences = read_log(os.path.join(args.folder, "tags.txt"))
    clears = len(sequences) - 1
    captured = eth.read_frames(os.path.join(args.folder, "frames.txt"))
    print(f"[packer-clear] {len(tags)} tags drained, {clears} clears, {len(captured)} frames")
    if not tags or not captured or clears < 5:
        print("FAIL: nothing to check")
        return 1
    if len(tags) >= 1 << 17:
        print("FAIL: tag serial numbers no longer fit the fine field")
        return 1

    planted = None
    if args.plant:
        planted = [t for t in tags if t["stream"] == 4][-1]
        planted["stream"] = 5
        print(f"[packer-clear] planted: tag {planted['serial']} expected in stream 5")

    errors = defaultdict(list)

    # The stream sequence advances by one at every clear
    for index in range(1, len(sequences)):
        if sequences[index] != (sequences[index - 1] + 1) & 0xFFFF:
            errors["stream sequence not advanced by one at a clear"].append(
                f"clear {index}: {sequences[index - 1]} to {sequences[index]}")
    stream_of = {}
    for index, sequence in enumerate(sequences):
        stream_of.setdefault(sequence, index)

    # Decode every frame into packets
    packets = []
    for time_ps, frame in captured:
        if frame is None:
            errors["frame with TX_ER"].append(time_ps)
            continue
        try:
            fields = eth.decode(frame)
            if fields["dest_port"] != DATA_PORT:
                errors["frame that is not a data packet"].append(time_ps)
                continue
            sequence, number, mask, records, markers = eth.decode_packet(fields["payload"])
        except ValueError as problem:
            errors[f"undecodable frame ({problem})"].append(time_ps)
            continue
        if mask != LIVE_MASK:
            errors["live mask differs"].append(time_ps)
        if sequence not in stream_of:
            errors["packet with the stream sequence of no stream"].append(sequence)
            continue
        packets.append({"time": time_ps, "stream": stream_of[sequence], "number": number,
                        "tags": records})

    # Each stream's packets are numbered from 0 without a gap
    by_stream = defaultdict(list)
    for packet in packets:
        by_stream[packet["stream"]].append(packet)
    for index, stream in sorted(by_stream.items()):
        numbers = [p["number"] for p in stream]
        if numbers != list(range(len(numbers))):
            errors["packet sequence not 0, 1, 2, ... within a stream"].append(
                f"stream {index}: {numbers[:6]}")

    # Every drained tag appears once, in the stream of its own time base
    where = {}
    for index, stream in by_stream.items():
        for packet in stream:
            for position, (slot, channel, fine) in enumerate(packet["tags"]):
                if fine in where:
                    errors["tag sent twice"].append(fine)
                where[fine] = (index, packet["number"], position, slot, channel)
    expected = {t["fine"]: t for t in tags}
    for fine in where:
        if fine not in expected:
            errors["tag that was never drained"].append(fine)
    for tag in tags:
        found = where.get(tag["fine"])
        if found is None:
            errors["drained tag missing from every packet"].append(
                f"tag {tag['serial']} of stream {tag['stream']}")
            continue
        index, number, position, slot, channel = found
        if index > tag["stream"]:
            errors["tag drained before a clear sent in a later stream"].append(
                f"tag {tag['serial']} of stream {tag['stream']} in stream {index} "
                f"packet {number} position {position}")
        elif index < tag["stream"]:
            errors["tag drained after a clear sent in an earlier stream"].append(
                f"tag {tag['serial']} of stream {tag['stream']} in stream {index}")
        if slot != tag["slot"] or channel != tag["channel"]:
            errors["tag with a wrong slot or channel"].append(
                f"tag {tag['serial']}: slot {slot} channel {channel}, "
                f"drained slot {tag['slot']} channel {tag['channel']}")

    # The first packet of each new stream opens with that stream's first tag
    for index in range(1, clears + 1):
        own = [t for t in tags if t["stream"] == index]
        stream = by_stream.get(index, [])
        if not own:
            continue
        if not stream or stream[0]["number"] != 0 or not stream[0]["tags"]:
            errors["new stream without its first packet"].append(index)
            continue
        slot, channel, fine = stream[0]["tags"][0]
        if fine != own[0]["fine"]:
            errors["first packet of a new stream opens with another tag"].append(
                f"stream {index}: tag {fine} instead of {own[0]['fine']}")

    checked = sum(len(p["tags"]) for p in packets)
    print(f"[packer-clear] {len(packets)} data packets in {len(by_stream)} streams, "
          f"{checked} tags decoded")
    if planted is not None:
        name = f"tag {planted['serial']} of stream 5 in stream 4"
        if name in errors["tag drained after a clear sent in an earlier stream"]:
            print(f"[packer-clear] planted tag reported: {name}")
    if not errors:
        print("PASS")
        return 0
    for reason, cases in errors.items():
        print(f"FAIL: {reason}: {len(cases)} cases, first {cases[:3]}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

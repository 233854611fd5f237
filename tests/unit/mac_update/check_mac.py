#!/usr/bin/env python3
"""Check the MAC addresses of every data frame against the register writes."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "packer_clear"))
import frames as eth  # noqa: E402

SETTLE = 1_000_000        # a frame that starts this long after the low write uses the new address, ps
LONGEST_FRAME = 12_400_000  # 1,538 bytes at 8 ns, ps
ADDRESSES = {
    "source": {"high": 0, "low": 1, "reset": (0x0254, 0x54000001)},
    "destination": {"high": 3, "low": 4, "reset": (0xFFFF, 0xFFFFFFFF)},
}


def read_writes(path):
    writes, resets, end = [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["W"] and len(fields) == 4:
                writes.append(tuple(map(int, fields[1:])))
            elif fields[:1] == ["R"] and len(fields) == 2:
                resets.append(int(fields[1]))
            elif fields[:1] == ["E"] and len(fields) == 3:
                end = (int(fields[1]), int(fields[2]))
            else:
                raise ValueError(f"{path}:{number}: unreadable line")
    if end is None:
        raise ValueError(f"{path}: the simulation did not finish")
    return writes, resets, end


def timeline(writes, resets, words):
    """Return [(time, (high, low))] for the address in use, from the documented rule."""
    held, in_use = words["reset"][0], words["reset"]
    changes = [(0, in_use)]
    events = [(t, "W", word, data) for word, data, t in writes] + [(t, "R", 0, 0) for t in resets]
    for t, kind, word, data in sorted(events):
        if kind == "R":
            held, in_use = words["reset"][0], words["reset"]
            changes.append((t, in_use))
        elif word == words["high"]:
            held = data & 0xFFFF
        elif word == words["low"]:
            in_use = (held, data)
            changes.append((t, in_use))
    return changes


def allowed(changes, start):
    """Addresses in use at any time in the settle window before a frame start."""
    result = set()
    for i, (t, address) in enumerate(changes):
        end = changes[i + 1][0] if i + 1 < len(changes) else None
        if t <= start and (end is None or end > start - SETTLE):
            result.add(address)
    return result


def split(mac):
    value = int(mac, 16)
    return value >> 32, value & 0xFFFFFFFF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--plant", action="store_true",
                        help="log the tenth LOCAL_MAC_LOW write 2 us later than it was made")
    args = parser.parse_args()
    writes, resets, (tb_errors, end) = read_writes(os.path.join(args.folder, "writes.txt"))
    captured = eth.read_frames(os.path.join(args.folder, "frames.txt"))
    failures = defaultdict(list)

    planted = None
    if args.plant:
        lows = [i for i, w in enumerate(writes) if w[0] == 1]
        word, data, t = writes[lows[9]]
        writes[lows[9]] = (word, data, t + 2 * SETTLE)
        planted = f"{data:08x} at"
        print(f"[mac-update] planted: LOCAL_MAC_LOW write of 0x{data:08x} logged 2 us late")

    changes = {name: timeline(writes, resets, words) for name, words in ADDRESSES.items()}
    ever = {name: ({a[0] for _, a in c}, {a[1] for _, a in c}) for name, c in changes.items()}

    checked = 0
    seen = defaultdict(set)
    for start, frame in captured:
        if frame is None:
            if not any(r - LONGEST_FRAME <= start <= r for r in resets):
                failures["frame with TX_ER outside a core reset"].append(start)
            continue
        try:
            fields = eth.decode(frame)
        except ValueError as problem:
            failures[f"undecodable frame ({problem})"].append(start)
            continue
        checked += 1
        for name, key in (("source", "source_mac"), ("destination", "dest_mac")):
            address = split(fields[key])
            seen[name].add(address)
            if address in allowed(changes[name], start):
                continue
            highs, lows = ever[name]
            if address[0] in highs and address[1] in lows:
                failures[f"{name} MAC mixes halves of two addresses"].append(
                    f"{fields[key]} at {start} ps")
            else:
                failures[f"{name} MAC not in use at the frame start"].append(
                    f"{fields[key]} at {start} ps")

    # Every address put in use for a while must have been seen
    for name, change_list in changes.items():
        for i, (t, address) in enumerate(change_list[1:], 1):
            following = change_list[i + 1][0] if i + 1 < len(change_list) else end
            if following - t > 3 * SETTLE and address not in seen[name]:
                failures[f"{name} MAC never sent after it was put in use"].append(
                    f"{address[0]:04x}{address[1]:08x} at {t} ps")

    if tb_errors:
        failures["register read-back"].append(f"{tb_errors} errors reported by the testbench")
    changed = sum(len(c) - 1 for c in changes.values())
    print(f"[mac-update] {checked} data frames checked against {changed} address changes")
    if checked < 200:
        failures["too few frames to check"].append(checked)
    if planted and any(planted in case for kind, cases in failures.items()
                       if kind.startswith("source") for case in cases):
        print("[mac-update] planted write reported")
    if not failures:
        print("PASS")
        return 0
    for kind, cases in failures.items():
        print(f"FAIL: {kind}: {len(cases)} cases, first {cases[:3]}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

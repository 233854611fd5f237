#!/usr/bin/env python3
"""Check the reference-trigger pulses of the drift tracker testbench."""

import argparse
import os
import sys

PERIOD = 13332            # core clock period of the testbench, ps
US = 75                   # core cycles per microsecond
FLOOR = 64 * US           # interval floor, cycles
REFERENCE_LIMIT = 4       # a chip reads a pulse shorter than this as a reference request
CLEAR_CYCLES = 8
SLACK = 3                 # one reference period, for the phase-0 alignment
WINDOW = 4 * US           # length of a busy window


def read_events(path):
    pulses, marks, values, errors = [], [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["P"] and len(fields) == 5:
                chip, rise, width, offset = map(int, fields[1:])
                pulses.append({"chip": chip, "rise": rise, "width": width, "offset": offset})
            elif fields[:1] == ["M"] and len(fields) == 3:
                marks.append((fields[1], int(fields[2])))
            elif fields[:1] == ["V"] and len(fields) >= 4:
                values.append((" ".join(fields[1:-2]), int(fields[-2]), int(fields[-1])))
            elif fields[:1] == ["E"] and len(fields) == 2:
                errors = int(fields[1])
            else:
                raise ValueError(f"{path}:{number}: unreadable line")
    if errors is None:
        raise ValueError(f"{path}: the simulation did not finish")
    return pulses, marks, values, errors


def cycles(ps):
    return ps / PERIOD


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--plant", action="store_true",
                        help="drop chip 3's second reference pulse after the first enable")
    args = parser.parse_args()
    pulses, marks, values, tb_errors = read_events(os.path.join(args.folder, "events.txt"))
    failures = {}

    def fail(kind, text):
        failures.setdefault(kind, []).append(text)

    def span(name, index=0):
        found = [i for i, (mark, _) in enumerate(marks) if mark == name]
        if len(found) <= index:
            raise ValueError(f"mark {name} missing")
        i = found[index]
        end = marks[i + 1][1] if i + 1 < len(marks) else None
        return marks[i][1], end

    # Pulse shapes
    references = [p for p in pulses if cycles(p["width"]) < REFERENCE_LIMIT]
    clears = [p for p in pulses if cycles(p["width"]) >= REFERENCE_LIMIT]
    for pulse in references:
        if pulse["width"] != PERIOD:
            fail("reference pulse not one core cycle wide", f"chip {pulse['chip']} reference pulse at {pulse['rise']} ps is "
                 f"{pulse['width']} ps wide, not one core cycle")
        if not 0 <= pulse["offset"] < PERIOD:
            fail("reference pulse outside a phase-0 cycle", f"chip {pulse['chip']} reference pulse at {pulse['rise']} ps rises "
                 f"{pulse['offset']} ps after the reference edge, outside the phase-0 cycle")
    for pulse in clears:
        if pulse["width"] != CLEAR_CYCLES * PERIOD:
            fail("pulse of unknown width", f"chip {pulse['chip']} pulse at {pulse['rise']} ps is {pulse['width']} ps wide, "
                 f"neither a reference request nor a clear")

    if args.plant:
        enable, _ = span("enable64")
        target = [p for p in references if p["chip"] == 3 and p["rise"] > enable][0]["rise"]
        target += FLOOR * PERIOD
        references = [p for p in references
                      if not (p["chip"] == 3 and abs(cycles(p["rise"] - target)) < US)]
        print(f"[drift-smoke] planted: chip 3 trigger near {target} ps removed")

    by_chip = {chip: [p["rise"] for p in references if p["chip"] == chip] for chip in range(4)}

    # Interval floor between any two reference pulses of one chip
    for chip, rises in by_chip.items():
        for before, after in zip(rises, rises[1:]):
            if cycles(after - before) < FLOOR - SLACK:
                fail("two reference pulses of one chip closer than the 64 us floor", f"chip {chip} pulses {cycles(after - before):.0f} cycles apart at "
                     f"{before} ps, below the 64 us floor")

    # Trigger events: pulses of one chip within a microsecond count as one
    events = {}
    for chip, rises in by_chip.items():
        events[chip] = []
        for rise in rises:
            if not events[chip] or cycles(rise - events[chip][-1]) > US:
                events[chip].append(rise)

    def between(chip, start, end):
        return [t for t in events[chip] if t >= start and (end is None or t < end)]

    def near(gap, expected, tolerance=SLACK):
        return abs(cycles(gap) - expected) <= tolerance

    # No pulse while disabled
    for index in range(2):
        start, end = span("disabled", index)
        for chip in range(4):
            late = [t for t in between(chip, start + US * PERIOD, end)]
            if late:
                fail("pulse while disabled", f"chip {chip} pulses at {late[0]} ps while the tracker is disabled")

    # Staggered start and the floor interval, chips in turn
    start, end = span("enable64")
    firsts = []
    for chip in range(4):
        own = between(chip, start, end)
        if len(own) < 3:
            fail("schedule at the floor interval", f"chip {chip}: only {len(own)} triggers at the 64 us interval")
            continue
        firsts.append(own[0])
        for before, after in zip(own, own[1:]):
            if not near(after - before, FLOOR):
                fail("schedule at the floor interval", f"chip {chip}: triggers {cycles(after - before):.0f} cycles apart "
                     f"at {before} ps, interval 64 us is {FLOOR}")
    if len(firsts) == 4:
        if cycles(firsts[0] - start) > FLOOR + SLACK:
            fail("staggered start", "chip 0 starts later than one interval after the enable")
        for chip in range(1, 4):
            if not near(firsts[chip] - firsts[chip - 1], FLOOR // 4, US):
                fail("staggered start", f"chip {chip} starts {cycles(firsts[chip] - firsts[chip - 1]):.0f} cycles "
                     f"after chip {chip - 1}, not a quarter interval")
    order = sorted((t, chip) for chip in range(4) for t in between(chip, start, end))
    chips = [chip for _, chip in order]
    if chips != [i % 4 for i in range(len(chips))]:
        fail("chip order", f"triggers not in chip order after the enable: {chips[:12]}")

    # A new interval applies from each chip's next pulse
    for name, old, new in (("interval100", 64, 100), ("interval64", 100, 64)):
        start, end = span(name)
        for chip in range(4):
            before = [t for t in events[chip] if t < start]
            own = between(chip, start, end)
            if not before or len(own) < 2:
                fail("interval write while running", f"chip {chip}: too few triggers around the {name} write")
                continue
            if not near(own[0] - before[-1], old * US):
                fail("interval write while running", f"chip {chip}: first trigger after the {name} write "
                     f"{cycles(own[0] - before[-1]):.0f} cycles after the last, expected {old * US}")
            for a, b in zip(own, own[1:]):
                if not near(b - a, new * US):
                    fail("interval write while running", f"chip {chip}: triggers {cycles(b - a):.0f} cycles apart after "
                         f"the {name} write, expected {new * US}")

    # Busy link: withheld while busy, sent once it is quiet
    for name, withheld in (("busy100", True), ("busy93", True), ("busy88", False)):
        start, end = span(name)
        before = [t for t in events[2] if t < start]
        due = before[-1] + FLOOR * PERIOD
        if not start + 2 * WINDOW * PERIOD <= due < end:
            fail("busy link", f"{name}: chip 2 is not due inside its busy span, the test is not valid")
            continue
        inside = between(2, start, end)
        after = between(2, end, None)
        if withheld:
            if inside:
                fail("busy link", f"{name}: chip 2 pulses at {inside[0]} ps while its link is busy")
            if not after or cycles(after[0] - end) > 2 * WINDOW + SLACK:
                fail("busy link", f"{name}: chip 2 not sent within two 4 us windows of the link going quiet")
        elif not inside or not near(inside[0] - due, 0):
            fail("busy link", f"{name}: chip 2 withheld or late at 88 % photon frames")
        for chip in (0, 1, 3):
            own = [t for t in events[chip] if start - FLOOR * PERIOD <= t < end]
            for a, b in zip(own, own[1:]):
                if not near(b - a, FLOOR):
                    fail("busy link", f"{name}: chip {chip} off its schedule while link 2 is busy")

    # A request that meets a clear goes out one reference period after the clear edge
    start, end = span("clear")
    clear = [p for p in clears if p["chip"] == 0 and start <= p["rise"] < end]
    before = [t for t in events[0] if t < start]
    if not clear or not before:
        fail("request held by a clear", "no clear pulse on chip 0, or no earlier trigger")
    else:
        fall = clear[0]["rise"] + clear[0]["width"]
        due = before[-1] + FLOOR * PERIOD
        if not clear[0]["rise"] - SLACK * PERIOD <= due <= fall:
            fail("request held by a clear", "chip 0 is not due during the clear pulse, the test is not valid")
        edge = clear[0]["rise"] - clear[0]["offset"]
        while edge < fall:
            edge += 3 * PERIOD
        edge += 3 * PERIOD
        after = [p for p in references if p["chip"] == 0 and p["rise"] >= fall]
        if not after:
            fail("request held by a clear", "the held reference request of chip 0 never goes out")
        elif after[0]["rise"] != edge:
            fail("request held by a clear", f"held request of chip 0 rises {cycles(after[0]['rise'] - edge):.0f} "
                 f"cycles after the phase-0 cycle one period after the clear edge")
        for chip in range(4):
            if not [p for p in clears if p["chip"] == chip and start <= p["rise"] < end]:
                fail("request held by a clear", f"no clear pulse on chip {chip}")

    # Register values checked by the testbench
    for what, value, expected in values:
        if value != expected:
            fail("register value", f"{what} reads {value}, expected {expected}")
    if tb_errors:
        fail("testbench", f"{tb_errors} errors reported by the testbench")

    print(f"[drift-smoke] {len(references)} reference pulses, {len(clears)} clear pulses, "
          f"{len(values)} register values")
    if not failures:
        print("PASS")
        return 0
    for kind, cases in failures.items():
        print(f"FAIL: {kind}: {len(cases)} cases")
        for text in cases[:3]:
            print(f"    {text}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

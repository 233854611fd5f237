#!/usr/bin/env python3
"""Worst setup paths of a routed seed"""
import argparse
import json
import pathlib
import re
import sys

from placement_report import group_of

COUNT = 20
CROSS_CHECK_LIMIT = 0.3
ROUNDING = 0.003

PIN = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) ([\^v]) (\S+) \((\w+)\)$")
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)   (\S.*)$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d+)   (data arrival time|data required time)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)   slack \((MET|VIOLATED)\)$")
END_ROW = re.compile(r"^(\S+) \((\w+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \(.*\))?$")
TECHNOLOGY_SUFFIX = re.compile(r"_(?:TRELLIS_|LUT4|CCU2C|PFUMX|L6MUX|DP16KD|DPR16X4)|\$")


class PathError(Exception):
    pass


def say(text):
    print(f"[paths] {text}", flush=True)


def sta_commands(names, count=COUNT):
    """OpenSTA commands that list the worst setup endpoints of every clock and print each path in full."""
    lines = []
    for name in names:
        select = f"-path_delay max -path_group {{{name}}} -group_path_count {count} -endpoint_path_count 1"
        lines += [f"puts \"== setup endpoints {name}\"",
                  f"report_checks {select} -format end -digits 3 -no_line_splits",
                  f"puts \"== setup paths {name}\"",
                  f"report_checks {select} -format full_clock_expanded -fields {{input_pin}} -digits 3 "
                  "-no_line_splits"]
    return lines


def unit_of(instance):
    """Unit of a cell, or the prefix of its name with a star when no unit claims it."""
    unit = group_of(instance)
    if unit:
        return unit
    name = instance.lstrip("\\")
    if "." in name:
        return name.split(".")[0] + ".*"
    mark = "$" if name.startswith("$") else ""
    return mark + TECHNOLOGY_SUFFIX.split(name[len(mark):])[0] + "*"


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def close(first, second):
    return abs(first - second) <= ROUNDING


def parse_endpoints(block, clock):
    rows = []
    for line in block.splitlines():
        match = END_ROW.match(line)
        if match:
            rows.append({"endpoint": match.group(1), "slack": float(match.group(5))})
            continue
        heading = re.match(r"(max_delay/setup group|\s+Required|Endpoint|-+$|No paths found)", line)
        if line.strip() and not heading:
            raise PathError(f"cannot read this line of the setup endpoints of clock {clock}: {line}")
    return rows


def parse_path(lines, clock, period):
    """Read one full path report into its figures."""
    if len(lines) < 4:
        raise PathError(f"clock {clock}: a setup path stops inside its heading")
    header = {}
    for line in lines[:2]:
        match = HEADER.match(line)
        if not match:
            raise PathError(f"clock {clock}: expected a start or end point, found: {line}")
        header[match.group(1)] = match.group(2)
    if len(header) != 2 or lines[2] != f"Path Group: {clock}" or lines[3] != "Path Type: max":
        raise PathError(f"clock {clock}: path of {header.get('Startpoint')} has an unexpected heading")

    # Walk the launch clock, the data path, the capture clock and the slack
    phase = "launch"
    launch = []
    figures = {}
    for line in lines[4:]:
        if not line.strip() or re.match(r"-+$", line) or re.match(r"\s+Delay\s+Time\s+Description$", line):
            continue
        pin = PIN.match(line)
        step = STEP.match(line)
        total = TOTAL.match(line)
        slack = SLACK.match(line)
        if pin and phase in ("launch", "capture"):
            if phase == "launch":
                launch.append({"delay": float(pin.group(1)), "time": float(pin.group(2)), "pin": pin.group(4)})
        elif total and phase == "launch" and total.group(2) == "data arrival time":
            figures["arrival"] = float(total.group(1))
            phase = "capture"
        elif total and phase == "capture" and total.group(2) == "data required time":
            figures["required"] = float(total.group(1))
            phase = "summary"
        elif total and phase == "summary":
            continue
        elif slack and phase == "summary":
            figures["slack"] = float(slack.group(1))
            phase = "done"
        elif step and phase in ("launch", "capture"):
            delay, time, label = float(step.group(1)), float(step.group(2)), step.group(3)
            edge = re.match(r"clock (\S+) \((rise|fall) edge\)$", label)
            if edge:
                if edge.group(1) != clock or edge.group(2) != "rise":
                    raise PathError(f"clock {clock}: a path is timed on {label}, only rising edges of the "
                                    "clock itself are handled (an inverting arc in the clock network?)")
                expected = 0.0 if phase == "launch" else period
                if not close(time, expected):
                    raise PathError(f"clock {clock}: {phase} edge at {time:.3f} ns instead of {expected:.3f} ns")
            elif label == "library setup time" and phase == "capture":
                figures["setup"] = 0.0 - delay
            elif label not in ("clock source latency", "clock reconvergence pessimism"):
                raise PathError(f"clock {clock}: unexpected step in a setup path: {line.strip()}")
        else:
            raise PathError(f"clock {clock}: cannot read this line of a setup path: {line}")
    if phase != "done" or "setup" not in figures:
        raise PathError(f"clock {clock}: the path of {header['Startpoint']} stops before its slack")
    if not close(figures["slack"], figures["required"] - figures["arrival"]):
        raise PathError(f"clock {clock}: slack of the path to {header['Endpoint']} is not required minus arrival")

    # Start the data path at the clock pin of the start register
    start = header["Startpoint"]
    first = next((i for i, entry in enumerate(launch) if instance_of(entry["pin"]) == start), None)
    if first is None or first == len(launch) - 1:
        raise PathError(f"clock {clock}: the path of {start} has no data pins after its clock pin")
    data = launch[first:]
    if instance_of(data[-1]["pin"]) != header["Endpoint"] or not close(data[-1]["time"], figures["arrival"]):
        raise PathError(f"clock {clock}: the path of {start} does not end at {header['Endpoint']}")

    # Split cell arcs from interconnect arcs and name the units passed
    logic = routing = 0.0
    for before, after in zip(data, data[1:]):
        step = after["time"] - before["time"]
        if not close(step, after["delay"]):
            raise PathError(f"clock {clock}: the delay to {after['pin']} does not match its arrival")
        if instance_of(before["pin"]) == instance_of(after["pin"]):
            logic += step
        else:
            routing += step
    latency = data[0]["time"]
    units = []
    for index, entry in enumerate(data):
        instance = instance_of(entry["pin"])
        if instance.startswith("$") and 0 < index < len(data) - 1:
            continue
        unit = unit_of(instance)
        if not units or units[-1] != unit:
            units.append(unit)
    return {"slack": figures["slack"], "arrival": figures["arrival"], "launch_latency": latency,
            "data_delay": round(figures["arrival"] - latency, 3), "setup": figures["setup"],
            "logic": round(logic, 3), "routing": round(routing, 3), "start": start, "start_unit": units[0],
            "end": data[-1]["pin"], "end_unit": units[-1], "units": units, "crosses": len(set(units)) > 1}


def parse_setup(text, periods, count=COUNT):
    """Read the setup sections of an STA log, clock by clock."""
    if "== end" not in text:
        raise PathError("the STA log stops before its end")
    sections = dict(re.findall(r"^== (.+?)\n(.*?)(?=^== )", text, re.M | re.S))
    clocks = {}
    for name, period in periods.items():
        endpoints = sections.get(f"setup endpoints {name}")
        full = sections.get(f"setup paths {name}")
        if endpoints is None or full is None:
            raise PathError(f"the STA log has no setup report for clock {name}")
        rows = parse_endpoints(endpoints, name)
        if len(rows) > count:
            raise PathError(f"clock {name}: {len(rows)} setup endpoints listed, at most {count} asked for")
        blocks = re.split(r"^(?=Startpoint: )", full, flags=re.M)
        if blocks[0].strip() not in ("", "No paths found."):
            raise PathError(f"clock {name}: cannot read the start of the setup paths: {blocks[0].strip()[:80]}")
        paths = [parse_path(block.splitlines(), name, period) for block in blocks[1:]]
        if len(paths) != len(rows):
            raise PathError(f"clock {name}: {len(rows)} setup endpoints listed but {len(paths)} full paths")
        for rank, (path, row) in enumerate(zip(paths, rows), 1):
            if path["end"] != row["endpoint"] or not close(path["slack"], row["slack"]):
                raise PathError(f"clock {name}: path {rank} ends at {path['end']} with slack {path['slack']}, "
                                f"the endpoint list has {row['endpoint']} with {row['slack']}")
            path["rank"] = rank
        clocks[name] = {"period": period, "paths": paths}
    return clocks


def nextpnr_paths(report):
    """nextpnr's critical path of every clock, from its JSON report."""
    if not pathlib.Path(report).exists():
        raise PathError(f"no nextpnr report {report}")
    critical = {}
    try:
        for entry in json.loads(pathlib.Path(report).read_text()).get("critical_paths", []):
            if entry["from"] != entry["to"] or not entry["from"].startswith("posedge "):
                continue
            steps = entry["path"]
            if not steps:
                raise PathError(f"nextpnr's critical path of {entry['from']} has no steps")
            end = steps[-1]["to"]
            critical[entry["from"][len("posedge "):]] = {
                "delay": round(sum(step["delay"] for step in steps), 3),
                "end": f"{end['cell']}/{end['port']}"}
    except (ValueError, KeyError, TypeError) as error:
        raise PathError(f"cannot read the critical paths of {report}: {error!r}")
    return critical


def cross_check(clocks, critical, timed):
    """Compare the worst STA path of every clock that nextpnr timed with nextpnr's critical path.

    The STA figure is the data path from the clock pin of the start register
    plus the setup time, because nextpnr leaves the clock network out. The
    SDF gives the upper half of a CCU2C the FCI to F delay of the lower
    half, so a path that leaves a carry chain there comes out up to 36 ps
    longer than nextpnr's.
    """
    rows = []
    for net, name in sorted(timed.items(), key=lambda item: item[1]):
        if net not in critical:
            raise PathError(f"nextpnr's report has no critical path for clock {net}")
        if name not in clocks or not clocks[name]["paths"]:
            raise PathError(f"clock {name} has no setup path in the STA, though nextpnr timed {net}")
        worst = clocks[name]["paths"][0]
        sta = round(worst["data_delay"] + worst["setup"], 3)
        difference = round(sta - critical[net]["delay"], 3)
        listed = [path["rank"] for path in clocks[name]["paths"] if path["end"] == critical[net]["end"]]
        rows.append({"clock": name, "nextpnr_clock": net, "sta": sta, "nextpnr": critical[net]["delay"],
                     "difference": difference, "nextpnr_end": critical[net]["end"],
                     "nextpnr_end_rank": listed[0] if listed else None, "ok": abs(difference) <= CROSS_CHECK_LIMIT})
    return rows


def table(paths):
    lines = ["| rank | slack | arrival | start | start unit | end | end unit | logic | routing | crosses units |",
             "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    for path in paths:
        crosses = " to ".join(path["units"]) if path["crosses"] else "no"
        lines.append(f"| {path['rank']} | {path['slack']:.3f} | {path['arrival']:.3f} | `{path['start']}` "
                     f"| {path['start_unit']} | `{path['end']}` | {path['end_unit']} | {path['logic']:.2f} "
                     f"| {path['routing']:.2f} | {crosses} |")
    return lines


def write_report(clocks, rows, title, markdown, summary):
    """Write the tables as Markdown and the figures as JSON."""
    lines = [f"# Worst setup paths of {title}", "",
             "Times are in ns. Logic is the sum of the cell arcs from the clock pin of the start register, "
             "routing the sum of the interconnect arcs. A cell outside the known units is shown by the "
             "prefix of its name with a star.", "",
             "## Against nextpnr", "",
             "| clock | STA data path and setup | nextpnr critical path | difference | rank of nextpnr's endpoint |",
             "| --- | --- | --- | --- | --- |"]
    if not rows:
        lines.append("| nextpnr timed no clock on its own | | | | |")
    for row in rows:
        rank = "not listed" if row["nextpnr_end_rank"] is None else row["nextpnr_end_rank"]
        lines.append(f"| {row['clock']} | {row['sta']:.3f} | {row['nextpnr']:.3f} | {row['difference']:+.3f} "
                     f"| {rank} |")
    for name, clock in clocks.items():
        lines += ["", f"## {name}", "", f"Period {clock['period']:.3f} ns.", ""]
        lines += table(clock["paths"]) if clock["paths"] else ["No setup path."]
    markdown.write_text("\n".join(lines) + "\n")
    summary.write_text(json.dumps({"ok": all(row["ok"] for row in rows), "cross_check": rows, "clocks": clocks},
                                  indent=1) + "\n")


def report(text, periods, timed, nextpnr_report, markdown, summary, title, count=COUNT):
    """Read the setup paths, check them against nextpnr and write both files.

    The STA reads the same SDF as the hold check, whose timing checks all
    carry the largest value of their triple. For setup this is the largest
    setup time, the pessimistic value and the one nextpnr's own timer uses.
    Every delay arc takes the largest value of its triple at max delay.
    """
    summary.unlink(missing_ok=True)
    clocks = parse_setup(text, periods, count)
    rows = cross_check(clocks, nextpnr_paths(nextpnr_report), timed)
    write_report(clocks, rows, title, markdown, summary)
    if not rows:
        say("nextpnr timed no clock on its own, so no path is compared")
    for row in rows:
        say(f"{row['clock']}: STA {row['sta']:.3f} ns, nextpnr {row['nextpnr']:.3f} ns, "
            f"difference {row['difference']:+.3f} ns{'' if row['ok'] else ', OVER THE LIMIT'}")
    failed = [row["clock"] for row in rows if not row["ok"]]
    if failed:
        raise PathError(f"the worst setup path differs from nextpnr's by more than {CROSS_CHECK_LIMIT} ns "
                        f"on {', '.join(failed)}")
    return clocks, rows


def main():
    parser = argparse.ArgumentParser(description="Tabulate the worst setup paths from a saved STA log")
    parser.add_argument("log", help="STA log of scripts/hold.py")
    parser.add_argument("--clocks", help="clocks.json beside the log, if not in the log's folder")
    parser.add_argument("--report", required=True, help="nextpnr's JSON report of the seed")
    parser.add_argument("--out", required=True, help="folder for paths.md and paths.json")
    parser.add_argument("--count", type=int, default=COUNT, help="paths asked for per clock")
    args = parser.parse_args()
    log = pathlib.Path(args.log)
    clocks_file = pathlib.Path(args.clocks) if args.clocks else log.parent / "clocks.json"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if not log.exists() or not clocks_file.exists():
            raise PathError(f"no {log if not log.exists() else clocks_file}")
        clocks = json.loads(clocks_file.read_text())
        say(f"reading {log}")
        found, _ = report(log.read_text(errors="replace"), clocks["periods"], clocks["timed"], args.report,
                          out / "paths.md", out / "paths.json", str(log.parent), args.count)
    except PathError as error:
        say(f"FAILED: {error}")
        sys.exit(1)
    for name, clock in found.items():
        if clock["paths"]:
            worst = clock["paths"][0]
            say(f"{name}: {len(clock['paths'])} paths, worst slack {worst['slack']:.3f} ns "
                f"from {worst['start_unit']} to {worst['end_unit']}")
    say(f"wrote {out / 'paths.md'}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Table of top-level scenario runs"""

import argparse
import contextlib
import io
import json
import pathlib
import re
import shlex
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import run_top  # noqa: E402

MAX_LINE = 160
TOOLS = ("recovery", "rates", "lanes", "slips", "wander")
RUN_FLAGS = ("--raw", "--wave")

# Lines of make -n --trace
TRACE_LINE = re.compile(r"^\S+:\d+: update target '([^']+)' due to: .*$")

# Lines of make itself in the log
MAKE_FAILED = re.compile(r"^make(?:\[\d+\])?: \*\*\* \[[^\]]*?:\d+: ([^\]]+)\] (.+)$")
MAKE_OTHER = [re.compile(pattern) for pattern in (
    r"^make(?:\[\d+\])?: Target '[^']+' not remade because of errors\.$",
    r"^make(?:\[\d+\])?: \*\*\* Waiting for unfinished jobs\.\.\.\.$",
    r"^make(?:\[\d+\])?: (?:Entering|Leaving) directory '.*'$",
    r"^make(?:\[\d+\])?: Nothing to be done for '[^']+'\.$")]
STARTED = re.compile(r"^\[run_top\] scenario \S+, output (\S+)$")
VERDICTS = {"run_top": re.compile(r"^\[run_top\] (?:PASS|planted \w+ fault caught: .*)$"),
            "recovery": re.compile(r"^\[recovery\] PASS$"),
            "rates": re.compile(r"^\[rates\] PASS$"),
            "lanes": re.compile(r"^\[lanes\] PASS$"),
            "slips": re.compile(r"^\[slips\] PASS$"),
            "wander": re.compile(r"^\[wander\] PASS$")}

# Lines of check.log
CHECK_SUMMARY = re.compile(r"^\[check\] (\d+) tags expected, (\d+) optional of which (\d+) missing, (\d+) received, "
                           r"(\d+) mismatches$")
CHECK_LOST = re.compile(r"^\[check\] lost tags per link: " + ", ".join(
    rf"{k}: (\d+) \((\d+) counted, (\d+) while hunting, (\d+) at a core reset\)" for k in range(4)) + "$")
CHECK_COUNTERS = re.compile(r"^\[check\] link (\d) counters: (.*); (\d+) counted losses ahead of the lane, the "
                            r"model's binner held up to (\d+) at restarts$")
COUNTER_ITEM = re.compile(r"^(queue|link) ([A-Z_]+) (\d+)$")
CHECK_ACCOUNTING = re.compile(r"^\[check\] accounting: (\d+) lost, (\d+) counted by rule, queue (\d+), link bound "
                              r"(\d+), packer (-?\d+) tags in lost packets and STALE (\d+), (\d+) uncounted at "
                              r"flushes allowed, (\d+) lost around eth_tx, TX_DROPS (\d+), (\d+) packet numbers "
                              r"skipped$")
CHECK_FAILURE = re.compile(r"^\[check\] (?:(?:problem|missing|unexpected|gap|late|order): .*|\.\.\. \d+ more)$")
CHECK_INFO = [re.compile(pattern) for pattern in (
    r"^\[check\] \d+ global clears at [0-9., ]* us; \d+ core resets, \d+ eth_tx resets, \d+ lossy spans$",
    r"^\[check\] link \d: \d+ frames, \d+ corrupted, .*$",
    r"^\[check\] stream \d+: \d+ packets, \d+ tags, first at [0-9.]+ us$",
    r"^\[check\] lane \d calibration: .*$",
    r"^\[check\] note: .*$")]
CHECK_VERDICT = re.compile(r"^\[check\] (PASS|FAIL)$")

SIM_STOPPED = re.compile(r"^\[top\] stopped at ([0-9.]+) us \((\w+)\) after .*$")


class SweepError(Exception):
    pass


def say(text):
    print(f"[sweep] {text}", file=sys.stderr, flush=True)


def plan(repo, build, target):
    """Targets of the make goal, each with its runs (folder, planted kind) and the checks it runs after them."""
    command = ["make", "-n", "--trace", "-C", str(repo), target, f"BUILD={build}"]
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if process.returncode != 0:
        last = process.stdout.strip().splitlines()[-1:]
        raise SweepError(f"{' '.join(command)} exited with status {process.returncode}: {' '.join(last)}")
    targets = {}
    current = None
    for line in process.stdout.replace("\\\n", " ").splitlines():
        match = TRACE_LINE.match(line)
        if match:
            current = targets.setdefault(match.group(1), {"runs": [], "tools": []})
            continue
        if current is None:
            continue
        for segment in re.split(r"\|\||&&|;", line):
            words = shlex.split(segment)
            script = next((n for n, word in enumerate(words) if word.startswith("tests/top/")), None)
            if script is None or script + 1 >= len(words):
                continue
            tool = words[script][len("tests/top/"):-len(".py")]
            if tool == "run_top":
                options, rest = {}, words[script + 2:]
                while rest:
                    word = rest.pop(0)
                    options[word] = True if word in RUN_FLAGS or not rest else rest.pop(0)
                if "--out" not in options:
                    raise SweepError(f"run without --out in the plan: {segment.strip()}")
                current["runs"].append((pathlib.Path(options["--out"]).resolve(), options.get("--plant")))
            elif tool in TOOLS:
                current["tools"].append((tool, pathlib.Path(words[script + 1]).resolve()))
    targets = {name: entry for name, entry in targets.items() if entry["runs"]}
    if not targets:
        raise SweepError(f"make -n --trace {target} lists no run_top.py run")
    return targets


def read_make_log(path):
    """Failed targets, started folders, PASS counts per tool and the log lines of each tool."""
    failed, started, passes = {}, set(), dict.fromkeys(VERDICTS, 0)
    lines = path.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("make:") or line.startswith("make["):
            match = MAKE_FAILED.match(line)
            if match:
                failed.setdefault(match.group(1), match.group(2))
            elif not any(pattern.match(line) for pattern in MAKE_OTHER):
                raise SweepError(f"{path}:{number}: cannot parse make line: {line}")
            continue
        match = STARTED.match(line)
        if match:
            started.add(pathlib.Path(match.group(1)).resolve())
        for tool, pattern in VERDICTS.items():
            passes[tool] += bool(pattern.match(line))
    return failed, started, passes, lines


def read_check(folder):
    path = folder / "check.log"
    figures = {"failures": [], "queue": {}}
    summary = lost = accounting = verdict = None
    counters = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if match := CHECK_SUMMARY.match(line):
            summary = [int(value) for value in match.groups()]
        elif match := CHECK_LOST.match(line):
            values = [int(value) for value in match.groups()]
            lost = [sum(values[k * 4 + n] for k in range(4)) for n in range(4)]
        elif match := CHECK_COUNTERS.match(line):
            counters.add(int(match.group(1)))
            for item in match.group(2).split(", "):
                parts = COUNTER_ITEM.match(item)
                if not parts:
                    raise SweepError(f"{where}: cannot parse counter '{item}'")
                if parts.group(1) == "queue":
                    figures["queue"][parts.group(2)] = figures["queue"].get(parts.group(2), 0) + int(parts.group(3))
        elif match := CHECK_ACCOUNTING.match(line):
            accounting = [int(value) for value in match.groups()]
        elif CHECK_FAILURE.match(line):
            figures["failures"].append(line)
        elif match := CHECK_VERDICT.match(line):
            verdict = match.group(1)
        elif not any(pattern.match(line) for pattern in CHECK_INFO):
            raise SweepError(f"{where}: cannot parse: {line}")

    # Refuse a log without the lines that carry the figures
    for name, value in (("tag summary", summary), ("lost tags per link", lost), ("accounting", accounting),
                        ("PASS or FAIL", verdict)):
        if value is None:
            raise SweepError(f"{path}: no {name} line")
    if counters != set(range(4)):
        raise SweepError(f"{path}: counters of links {sorted(counters)} only")
    if (verdict == "PASS") != (summary[4] == 0) or (verdict == "PASS") != (not figures["failures"]):
        raise SweepError(f"{path}: verdict {verdict} disagrees with {summary[4]} mismatches")
    if lost[0] != accounting[0]:
        raise SweepError(f"{path}: {lost[0]} lost tags per link but {accounting[0]} in the accounting")
    figures.update(expected=summary[0], optional=summary[1], received=summary[3], mismatches=summary[4],
                   lost=lost[0], hunting=lost[2], core_reset=lost[3], link_bound=accounting[3],
                   packer_lost=accounting[4], packer_stale=accounting[5], verdict=verdict)
    return figures


def read_receiver(folder):
    """The receiver and first-cycle problems that run_top.py found, from the files it read."""
    summary_path = folder / "rx.summary.json"
    try:
        summary = json.loads(summary_path.read_text())
        scenario = json.loads((folder / "scenario.json").read_text())
        chips = json.loads((folder / "chips.json").read_text())
        entries = json.loads((folder / "host.plan.json").read_text())["entries"]
    except (OSError, ValueError, KeyError) as error:
        raise SweepError(f"{folder}: {error}") from None
    for key in ("end_ps", "max_latency_ps"):
        if not isinstance(summary.get(key), int):
            raise SweepError(f"{summary_path}: no integer {key}")

    # Check that the simulation ended where the summary says and that the final read was kept
    stops = [match for line in (folder / "sim.log").read_text().splitlines() if (match := SIM_STOPPED.match(line))]
    if len(stops) != 1 or abs(float(stops[0].group(1)) * 1e6 - summary["end_ps"]) > 50_000:
        raise SweepError(f"{folder / 'sim.log'}: no single stop line at {summary['end_ps'] / 1e6:.1f} us")
    try:
        registers = json.loads((folder / "registers.json").read_text())
    except (OSError, ValueError) as error:
        raise SweepError(f"{folder}: {error}") from None
    if not isinstance(registers, dict) or not registers:
        raise SweepError(f"{folder / 'registers.json'}: no register values")
    allowed = run_top.planned_resets(entries, scenario.get("holds", []))
    with contextlib.redirect_stdout(io.StringIO()):
        _summary, problems = run_top.check_summary(folder, {fault["link"] for fault in chips["faults"]}, allowed)
        problems += run_top.check_first_cycle(folder, scenario, entries, summary)
    return summary, [f"[run_top] receiver check: {problem}" for problem in problems]


def host_failures(folder):
    path = folder / "host.log"
    lines = path.read_text().splitlines()
    if not lines or lines[-1] not in ("[host] PASS", "[host] FAIL"):
        raise SweepError(f"{path}: no PASS or FAIL line at its end")
    return [line for line in lines if line.startswith("[host] FAIL ")]


def count_rows(path):
    return sum(1 for line in path.read_text().splitlines() if line.strip())


def tool_failure(lines, tool, folder):
    """First failing line of a check that ran after run_top.py, from the make log, or None when its lines
    cannot be told apart from another run's."""
    if tool == "recovery":
        opening = re.compile(rf"^\[recovery\] {count_rows(folder / 'rx.tags')} tags in "
                             rf"{count_rows(folder / 'rx.packets')} packets, \d+ LED changes in sim\.log$")
        unreadable = f"[recovery] FAIL: cannot read {folder}:"
        starts = re.compile(r"^\[recovery\] (?:\d+ tags in \d+ packets, .*|FAIL: cannot read .*)$")
    else:
        opening = re.compile(rf"^\[{tool}\] reading {re.escape(str(folder))}$")
        unreadable = None
        starts = re.compile(rf"^\[{tool}\] reading .*$")
    failing = re.compile(rf"^\[{tool}\] (?:problem|FAIL): ")
    ends = (f"[{tool}] PASS", f"[{tool}] FAIL")
    found = []
    for index, line in enumerate(lines):
        if unreadable and line.startswith(unreadable):
            found.append(line)
        elif opening.match(line):
            # Refuse to guess while the run of the tool before this one may still be printing
            before = next((lines[n:index] for n in range(index - 1, -1, -1) if starts.match(lines[n])), [])
            if before and not any(earlier in ends or failing.match(earlier) for earlier in before):
                found.append(None)
                continue

            # Take the first failing line before any other run of the tool starts or this one passes
            first = None
            for later in lines[index + 1:]:
                if starts.match(later) or later == f"[{tool}] PASS":
                    break
                if failing.match(later):
                    first = later
                    break
            found.append(first)
    return found[0] if len(found) == 1 else None


def shorten(text):
    text = text.replace("|", "\\|")
    return text if len(text) <= MAX_LINE else text[:MAX_LINE - 3] + "..."


def counted_by(figures):
    parts = [f"{name} {value:,}" for name, value in figures["queue"].items() if value]
    for label, key in (("link bound", "link_bound"), ("packer lost", "packer_lost"), ("packer STALE", "packer_stale")):
        if figures[key]:
            parts.append(f"{label} {figures[key]:,}")
    for label, key in (("while hunting", "hunting"), ("at a core reset", "core_reset")):
        if figures[key]:
            parts.append(f"{figures[key]:,} {label}")
    return ", ".join(parts) or "-"


def row(name, result, figures, summary, failing):
    if figures is None:
        cells = ["-"] * 8
    else:
        cells = [f"{summary['end_ps'] / 1e6:.1f} us"]
        cells += [f"{figures[key]:,}" for key in ("expected", "optional", "received", "mismatches", "lost")]
        cells += [counted_by(figures), f"{summary['max_latency_ps'] / 1e6:.1f} us"]
    return "| " + " | ".join([name, result] + cells + [shorten(failing) if failing else ""]) + " |"


def main():
    parser = argparse.ArgumentParser(description="Print one markdown row per top-level run of a make goal. Exit "
                                                 "status 0 when every target passed, 1 when a target failed and 2 "
                                                 "when a run folder or the log cannot be read.")
    parser.add_argument("build", help="build folder given to make as BUILD")
    parser.add_argument("log", help="output of make -k")
    parser.add_argument("--target", default="top-all", help="make goal that was run, default top-all")
    parser.add_argument("--repo", default=str(HERE.parents[1]), help="repository the goal was run in")
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()
    errors = []

    try:
        targets = plan(args.repo, build, args.target)
        failed, started, passes, lines = read_make_log(pathlib.Path(args.log))
    except (OSError, SweepError) as error:
        say(f"ERROR: {error}")
        return 2
    say(f"{len(targets)} targets with {sum(len(t['runs']) for t in targets.values())} runs in {args.target}, "
        f"{len(failed)} failed in the log")

    # Passing targets must account for every PASS line they need
    needed = dict.fromkeys(VERDICTS, 0)
    for name, entry in targets.items():
        if name not in failed:
            needed["run_top"] += len(entry["runs"])
            for tool, _folder in entry["tools"]:
                needed[tool] += 1
    for tool in VERDICTS:
        if passes[tool] < needed[tool]:
            errors.append(f"the log holds {passes[tool]} {tool} PASS lines, but the passing targets need "
                          f"{needed[tool]}, so the log is incomplete")

    print("| scenario | result | simulated | expected | optional | received | mismatches | lost | lost tags by counter "
          "| largest latency | first failing line |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    failures = 0
    for name, entry in targets.items():
        for folder, planted in entry["runs"]:
            label = folder.name
            say(f"reading {folder}")
            if folder not in started or not folder.is_dir():
                errors.append(f"{label}: target {name} did not run")
                print(row(label, "FAIL", None, None, "did not run"))
                failures += 1
                continue
            try:
                figures = read_check(folder)
                summary, receiver = read_receiver(folder)
                failing = receiver + host_failures(folder) + figures["failures"]
                if name in failed:
                    for tool, tool_folder in entry["tools"]:
                        line = tool_failure(lines, tool, folder) if tool_folder == folder else None
                        failing += [line] if line else []
            except (OSError, SweepError) as error:
                errors.append(f"{label}: {error}")
                print(row(label, "FAIL", None, None, f"not read: {error}"))
                failures += 1
                continue

            # A planted run passes when its fault is caught, so its first failing line is the catch
            if name in failed:
                failures += 1
                result = "FAIL"
                failing = failing or [f"not found in the run folder or the log, make says {failed[name]}"]
            elif planted:
                result = "caught"
                if not failing:
                    errors.append(f"{label}: target {name} passed, but its folder shows no planted {planted} fault")
            else:
                result = "pass"
                if failing:
                    errors.append(f"{label}: target {name} passed, but its folder shows: {failing[0]}")
            print(row(label, result, figures, summary, failing[0] if failing else ""))

    # Every run folder under the build belongs to the goal
    planned = {folder for entry in targets.values() for folder, _planted in entry["runs"]}
    runs = build / "top" / "runs"
    for folder in sorted(runs.iterdir()) if runs.is_dir() else []:
        if folder.is_dir() and folder not in planned:
            say(f"note: {folder.name} is not a run of {args.target} and is left out")
    for name in failed:
        if name not in targets:
            errors.append(f"the log names failed target {name}, which {args.target} does not make")

    for error in errors:
        say(f"ERROR: {error}")
    if errors:
        return 2
    say(f"{failures} failed runs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

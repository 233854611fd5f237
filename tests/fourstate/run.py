#!/usr/bin/env python3
"""Four-state run of tt_top in Icarus"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "fourstate"
CASES = ROOT / "tests" / "cases" / "fourstate"

# Planted faults: the file, the line and its replacement, and the failure
# line that must name the fault. "lock" removes the reset of a receiver's
# lock flag, which drives led. "dead-time" leaves the binner's dead times
# without their clear after reset, so a DEAD_TIME read returns X.
PLANTS = {
    "lock": ("rtl/link/tt_link_rx.v", "            locked_core       <= 1'b0;\n", "",
             r"\bled = ", "locked_core keeps no reset"),
    "dead-time": ("rtl/lane/tt_binner.v", "        if (clearing || (access && reg_write && dead_word))\n",
                  "        if (access && reg_write && dead_word)\n",
                  r"binner \d reg_rdata = ", "dead_time is not cleared after reset"),
}


def say(text):
    print(f"[fourstate] {text}", flush=True)


def planted_copy(work, plant):
    name, line, replacement, _, description = PLANTS[plant]
    original = (ROOT / name).read_text()
    if original.count(line) != 1:
        say(f"FAIL: {name} does not hold the planted line exactly once")
        sys.exit(1)
    target = work / "planted" / pathlib.Path(name).name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(original.replace(line, replacement))
    say(f"planted {target}: {description}")
    return target


def simulate(work, sources, case, end_us, repeat_us, limit):
    binary = work / "tb_fourstate.vvp"
    command = ["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-Wno-sensitivity-entire-array",
               "-s", "tb_fourstate", "-o", str(binary)] + [str(name) for name in sources]
    say(f"compiling {len(sources)} files")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        say("FAIL: iverilog did not compile the testbench")
        sys.exit(1)

    say(f"running {end_us} us of simulated time")
    started = time.time()
    lines = []
    try:
        process = subprocess.Popen(["vvp", "-n", str(binary), f"+command={CASES / (case + '.command.hex')}",
                                    f"+reply={CASES / (case + '.reply.hex')}", f"+end_us={end_us}",
                                    f"+repeat_us={repeat_us}",
                                    f"+snapshot={work / 'snapshot.vcd'}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            print(line, end="", flush=True)
            lines.append(line.rstrip("\n"))
            if time.time() - started > limit:
                process.kill()
                say(f"FAIL: no end within {limit} s")
                sys.exit(1)
        status = process.wait()
    except OSError as error:
        say(f"FAIL: vvp did not start: {error}")
        sys.exit(1)
    say(f"vvp exit status {status} after {time.time() - started:.0f} s")
    (work / "run.log").write_text("\n".join(lines) + "\n")
    return status, lines


def unknown_registers(snapshot):
    """Design registers with an X or Z bit in the end-of-run snapshot."""
    scope, names, kinds, values = [], {}, {}, {}
    dumping = False
    for line in snapshot.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var":
            names.setdefault(fields[3], []).append(".".join(scope[1:] + [fields[4]]))
            kinds[fields[3]] = fields[1]
        elif fields[0] == "$dumpvars":
            dumping = True
        elif fields[0] == "$end":
            dumping = False
        elif dumping and fields[0][0] in "bB":
            values[fields[1]] = fields[0][1:]
        elif dumping:
            values[fields[0][1:]] = fields[0][0]
    return sorted(name for code, value in values.items() if kinds.get(code) == "reg" and set(value) & set("xXzZ")
                  for name in names[code])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--end-us", type=int, default=60)
    parser.add_argument("--limit", type=int, default=600, help="wall-clock seconds for the simulation")
    parser.add_argument("--repeat-us", type=int, default=0, help="send the commands again at this time")
    parser.add_argument("--case", default="identity", help="command and reply files in tests/cases/fourstate")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="run on a planted fault, which must fail")
    args = parser.parse_args()
    work = pathlib.Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Collect the design, the primitive models and the testbench
    rtl = sorted((ROOT / "rtl").rglob("*.v"))
    if not rtl or not (ROOT / "rtl" / "tt_top.v").exists():
        say("FAIL: rtl/tt_top.v is missing")
        sys.exit(1)
    for name in (f"{args.case}.command.hex", f"{args.case}.reply.hex"):
        if not (CASES / name).exists():
            say(f"FAIL: {CASES / name} is missing, run tests/fourstate/make_command.py")
            sys.exit(1)
    if args.plant:
        replaced = planted_copy(work, args.plant)
        rtl = [replaced if name == ROOT / PLANTS[args.plant][0] else name for name in rtl]
    models = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    bench = [HERE / "tb_fourstate.v", HERE / "fourstate_chip.v"]

    status, lines = simulate(work, bench + rtl + models, args.case, args.end_us, args.repeat_us, args.limit)
    # List the registers still unknown at the end, for the record only
    snapshot = work / "snapshot.vcd"
    if snapshot.exists():
        unknown = unknown_registers(snapshot)
        (work / "unknown_registers.txt").write_text("".join(name + "\n" for name in unknown))
        say(f"{len(unknown)} design registers hold X or Z at the end, listed in {work / 'unknown_registers.txt'}")
    else:
        say("no end-of-run snapshot was written")

    passed = status == 0 and any(line.startswith("[fourstate] PASS at") for line in lines)
    failures = [line for line in lines if re.match(r"\[fourstate\] FAIL", line)]
    if passed and failures:
        say("FAIL: the run printed both PASS and FAIL lines")
        sys.exit(1)

    # Judge the planted run by the signal that it names
    if args.plant:
        pattern = PLANTS[args.plant][3]
        named = [line for line in failures if re.search(pattern, line)]
        if passed or not named:
            say(f"FAIL: the planted fault was not caught by a failure matching '{pattern}'")
            sys.exit(1)
        say(f"PASS: the planted fault fails the run: {named[0]}")
        return
    if not passed:
        say("FAIL: the four-state run failed")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Run one top-level scenario in Verilator and check it against the model."""

import argparse
import fcntl
import glob
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "top"
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build")) / "top"
CELLS = pathlib.Path("/usr/local/share/yosys/ecp5")
HARNESS = ["tb_main.cpp", "tb_chip.cpp", "tb_chip.h", "tb_rgmii.cpp", "tb_rgmii.h", "tb_host.cpp", "tb_host.h",
           "tb_top.vlt"]

KEEP_BUILDS = 6

RESET_PS = 2_000_000
DRAIN_PS = 60_000_000
START_ALLOWANCE_PS = 100_000_000
REPLY_TIMEOUT_PS = 300_000_000
# Time allowed for each host frame and its reply, on top of its planned start
HOST_ENTRY_PS = 15_000_000

# Receiver counts that must stay at zero
ZERO_COUNTS = ["preamble_errors", "runt_frames", "fcs_errors", "ip_checksum_errors", "transmit_errors",
               "malformed_packets", "marker_errors", "sequence_gaps", "order_errors", "late_tags"]

# A reset that reaches eth_tx may cut the frame on the wire, which then ends with TX_ER and a bad FCS or as a runt
CUT_COUNTS = ["transmit_errors", "fcs_errors", "runt_frames"]

# The host's first nibble starts this long before the RXC edge that samples it
NIBBLE_LEAD_PS = 2_000
RX_PERIOD_PS = 8_000

# A sampler stop shorter than 3 link cycles is a count slip, whose idle frames the chips then log
SLIP_LIMIT_US = 0.024

# System CONTROL and its request bits
CONTROL_ADDRESS = 0x0008
CLEAR_BIT, ETH_TX_BIT, CORE_BIT = 0x1, 0x2, 0x8


def say(text):
    print(f"[run_top] {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def design_sources(args):
    """Top module, Verilog files and library files of the device under test."""
    sim_models = sorted(glob.glob(str(ROOT / "sim" / "ecp5" / "*.v")))
    library = [str(CELLS / "cells_sim.v")]
    if args.standin:
        units = sorted(glob.glob(str(ROOT / "rtl" / "io" / "*.v")))
        if args.standin == "links":
            units += sorted(glob.glob(str(ROOT / "rtl" / "link" / "*.v")))
        return "tt_top_standin", [str(HERE / "tt_top_standin.v")] + units + sim_models, library
    if args.netlist:
        # A synthesized netlist needs the full cell library, not just the RAM models
        return "tt_top", [netlist_verilog(pathlib.Path(args.netlist).resolve())] + sim_models, library
    rtl = sorted(glob.glob(str(ROOT / "rtl" / "**" / "*.v"), recursive=True))
    if not any(pathlib.Path(name).name == "tt_top.v" for name in rtl):
        fail("rtl/tt_top.v does not exist yet; use --standin to run on the stand-in top")
    return "tt_top", rtl + sim_models, library


def netlist_verilog(path):
    """Verilog of a netlist, written by Yosys from the flow's JSON when needed."""
    if not path.exists():
        fail(f"netlist {path} does not exist")
    if path.suffix != ".json":
        return str(path)
    target = BUILD / "netlist" / (path.stem + ".v")
    target.parent.mkdir(parents=True, exist_ok=True)
    say(f"writing {target} from {path}")
    status = subprocess.call(["yosys", "-q", "-p", f"read_json {path}; write_verilog -noattr {target}"])
    if status != 0:
        fail("Yosys could not convert the netlist")
    return str(target)


def build(args):
    """Verilate once per content of the sources, harness and flags; return the executable."""
    top, sources, library = design_sources(args)
    flags = ["--cc", "--exe", "--build", "--timing", "-O3", "--x-assign", "unique", "--x-initial", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-SPECIFYIGN", "--timescale", "1ps/1ps", "--top-module", top, "--prefix", "Vdut",
             "-I" + str(CELLS), "-CFLAGS", "-O2 -std=c++17", "-j", str(args.jobs)]
    if args.standin == "links":
        flags += ["-GREAL_LINKS=1"]
    if args.threads > 1:
        flags += ["--threads", str(args.threads)]
    if args.wave:
        flags += ["--trace-fst", "-CFLAGS", "-DTB_WAVE"]
    # Make the domain resets of tt_top visible to the testbench; a stand-in or netlist has other names
    if not args.standin and not args.netlist:
        flags += [str(HERE / "tb_top.vlt"), "-CFLAGS", "-DTB_PROBES"]
    for name in library:
        flags += ["-v", name]

    hasher = hashlib.sha256()
    hasher.update("\0".join(flags).encode())
    for name in sources + library + [str(HERE / n) for n in HARNESS]:
        hasher.update(name.encode() + b"\0")
        hasher.update(hashlib.sha256(pathlib.Path(name).read_bytes()).digest())
    key = hasher.hexdigest()[:16]
    folder = BUILD / "obj" / key
    binary = folder / "Vdut"

    # Let one run build a model while the others with the same key wait for it
    (BUILD / "obj").mkdir(parents=True, exist_ok=True)
    with open(BUILD / "obj" / f"{key}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists():
            os.utime(folder)
            say(f"model {key} is up to date ({len(sources)} source files, top {top})")
            return binary
        return build_locked(key, folder, binary, flags, top, sources)


def build_locked(key, folder, binary, flags, top, sources):
    say(f"building model {key} from {len(sources)} source files, top {top}")
    started = time.time()
    scratch = BUILD / "obj" / f"{key}.tmp{os.getpid()}"
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)
    command = ["verilator"] + flags + ["-Mdir", str(scratch), "-o", "Vdut"] + sources
    command += [str(HERE / n) for n in HARNESS if n.endswith(".cpp")]
    with open(scratch / "build.log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        lines = (scratch / "build.log").read_text().splitlines()
        for line in lines[-30:]:
            print("    " + line)
        fail(f"Verilator build failed, log {scratch / 'build.log'}")
    if folder.exists():
        shutil.rmtree(scratch, ignore_errors=True)
    else:
        scratch.rename(folder)
    say(f"model built in {time.time() - started:.0f} s")

    # Keep only the newest builds
    builds = sorted((path for path in (BUILD / "obj").iterdir() if path.is_dir() and "." not in path.name),
                    key=lambda path: path.stat().st_mtime, reverse=True)
    for old in builds[KEEP_BUILDS:]:
        shutil.rmtree(old, ignore_errors=True)
        (BUILD / "obj" / f"{old.name}.lock").unlink(missing_ok=True)
    return binary


def write_config(outdir, scenario, chips, host_entries=None):
    """Turn the generator's chips.json into the harness's own settings file."""
    lines = [f"reset_ps {RESET_PS}", f"drain_ps {DRAIN_PS}", "progress_ps 20000000"]
    duration_ps = int(scenario["duration_us"] * 1e6)
    host_ps = 0
    if host_entries is not None:
        # Hold the hits until the host's traffic clear, and give the host time for every frame it sends
        lines += ["hold_hits 1", "host_schedule host.schedule", f"reply_timeout_ps {REPLY_TIMEOUT_PS}"]
        latest = max((entry["delay_ps"] for entry in host_entries if entry["anchor"] == "clear"), default=0)
        host_ps = latest + HOST_ENTRY_PS * len(host_entries)

        # Wait for the traffic clear behind every setup frame before giving up on the chips' clear
        setup = sum(1 for entry in host_entries if entry["phase"] == "setup")
        lines.append(f"clear_deadline_ps {START_ALLOWANCE_PS + HOST_ENTRY_PS * setup}")
    lines.append(f"max_ps {RESET_PS + START_ALLOWANCE_PS + duration_ps + 2 * DRAIN_PS + host_ps}")
    for timing in chips["chips"]:
        phase = float(timing["phase_offset_ps"])
        wander = float(timing.get("wander_ps", 0.0))
        if not -3000 <= phase - abs(wander) and phase + abs(wander) < 36000:
            fail(f"chip {timing['link']}: phase {phase} ps with wander {wander} ps is outside -3000..36000 ps")
        skew = [int(round(float(value))) for value in timing["skew_ps"]]
        if len(skew) != 6 or any(abs(value) >= 1000 for value in skew):
            fail(f"chip {timing['link']}: needs six pair skews below 1000 ps")
        period = float(timing.get("wander_period_us", 0.0)) * 1e6
        lines.append(f"chip {timing['link']} {phase} {wander} {period} " + " ".join(map(str, skew)))
        if "start_count" in timing:
            lines.append(f"start_count {timing['link']} {int(timing['start_count'])}")
        delay = float(timing.get("send_delay_us", 0.0))
        if delay < 0:
            fail(f"chip {timing['link']}: send delay {delay} us is negative")
        if delay:
            lines.append(f"send_delay {timing['link']} {int(round(delay * 1e6))}")
        trigger = int(round(float(timing.get("trigger_delay_ps", 0))))
        if trigger:
            lines.append(f"trigger_delay {timing['link']} {trigger}")
    if any(fault["kind"] == "sampler_stop" and fault["length_us"] < SLIP_LIMIT_US for fault in chips["faults"]):
        lines.append("idle_log 1")
    for fault in chips["faults"]:
        start = int(round(fault["start_us"] * 1e6))
        length = int(round(fault["length_us"] * 1e6))
        lines.append(f"fault {fault['link']} {fault['kind']} {start} {length}")
    for hold in scenario.get("holds", []):
        if hold.get("domain") != "eth_tx" or hold.get("start_us", -1) < 0 or hold.get("length_us", 0) <= 0:
            fail(f"hold {hold}: only eth_tx can be held, from start_us >= 0 for length_us > 0")
        lines.append(f"hold eth_tx {int(round(hold['start_us'] * 1e6))} {int(round(hold['length_us'] * 1e6))}")
    (outdir / "harness.cfg").write_text("\n".join(lines) + "\n")


def run_model(binary, outdir, seed, plusargs):
    command = [str(binary), str(outdir), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + plusargs
    say("simulating: " + " ".join(command))
    started = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(outdir / "sim.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            print("    " + line.rstrip(), flush=True)
    status = process.wait()
    if status != 0:
        fail(f"simulation exited with status {status}")
    return time.time() - started


def planned_resets(host_entries, holds=()):
    """What the host's timed resets and the held resets allow: links that may lose lock, links that may be cleared
    again, frames cut on the wire, packet numbers skipped and tags late after a hold."""
    allowed = {"down": set(), "cleared": set(), "cuts": len(holds), "gaps": len(holds), "late": bool(holds)}
    for entry in host_entries or []:
        if entry["phase"] != "timed":
            continue
        requests = [operation["data"] for operation in entry.get("operations", [])
                    if operation["write"] and operation["address"] == CONTROL_ADDRESS]
        if entry.get("type") == "board_reset":
            requests.append(CORE_BIT)
        for bits in requests:
            links = {k for k in range(4) if bits >> (4 + k) & 1}
            if bits & CORE_BIT:
                links = set(range(4))
                allowed["cuts"] += 1
            if bits & ETH_TX_BIT:
                allowed["cuts"] += 1
                allowed["gaps"] += 1
            allowed["down"] |= links
            allowed["cleared"] |= links | (set(range(4)) if bits & CLEAR_BIT else set())
    return allowed


def check_summary(outdir, faulty_links=(), allowed=None):
    path = outdir / "rx.summary.json"
    if not path.exists():
        fail("the simulation wrote no rx.summary.json")
    summary = json.loads(path.read_text())
    allowed = allowed or planned_resets(None)
    problems = []

    # A link whose trigger edge wanders across a sampler edge may be taken down at its references
    faulty_links = set(faulty_links) | {window["link"] for window in summary["fault_windows"]
                                        if window["kind"] == "trigger_wander"}
    for key in ZERO_COUNTS:
        limit = allowed["cuts"] if key in CUT_COUNTS else allowed["gaps"] if key == "sequence_gaps" else 0
        # A held eth_tx lets the tags that outlast it wait longer than the latency limit
        if key == "late_tags" and allowed["late"]:
            limit = summary[key]
        if summary[key] > limit:
            problems.append(f"{key} = {summary[key]}" + (f", more than the {limit} that the resets allow" if limit else ""))
        elif summary[key]:
            say(f"{key} = {summary[key]}, allowed by the planned resets")
    if summary["stop_reason"] != "drained":
        problems.append(f"run stopped by {summary['stop_reason']} before every hit had left")
    for link in summary["links"]:
        if not link["first_clear_ps"]:
            problems.append(f"link {link['link']}: chip never saw a counter clear")
        if link["hits_unsent"]:
            problems.append(f"link {link['link']}: {link['hits_unsent']} hits never sent")
        # Once hits flow, only a link with a fault or a planned reset may lose lock or be cleared again
        if link["link"] not in faulty_links:
            if link["lock_losses"] and link["link"] not in allowed["down"]:
                problems.append(f"link {link['link']}: lost lock {link['lock_losses']} times during traffic")
            if link["clears_after_hits"] and link["link"] not in allowed["cleared"]:
                problems.append(f"link {link['link']}: {link['clears_after_hits']} counter clears during traffic")
    say(f"largest latency from hit slot to packet end: {summary['max_latency_ps'] / 1e6:.1f} us")
    if summary["host_entries"]:
        say(f"host: {summary['host_sent']} of {summary['host_entries']} frames sent, {summary['reply_frames']} "
            f"replies captured, {summary['host_timeouts']} replies timed out")
    if summary["tags"] == 0:
        problems.append("no tag received")
    for note in summary["notes"]:
        say(f"receiver: {note}")
    for problem in problems:
        say(f"receiver check: {problem}")
    return summary, problems


def check_first_cycle(outdir, scenario, host_entries, summary):
    """Each action in the scenario's first_cycle list must send its first frame on the first RXC edge after the end
    of the named domain reset."""
    problems = []
    wanted = scenario.get("first_cycle", [])
    if not wanted:
        return problems
    sent = [int(line.split()[0]) for line in (outdir / "host.sent").read_text().splitlines()]
    frames = [entry for entry in host_entries if entry["kind"] != "reset"]
    spans = summary.get("domain_resets")
    if not spans:
        return ["rx.summary.json lists no domain reset, so no first-cycle access can be checked"]
    for item in wanted:
        action, domain = item["action"], item["domain"]
        index = next((n for n, entry in enumerate(frames) if entry["label"].startswith(f"host[{action}] ")), None)
        if index is None or index >= len(sent):
            problems.append(f"host[{action}] sent no frame")
            continue
        sampled = sent[index] + NIBBLE_LEAD_PS
        ends = [span["end_ps"] for span in spans if span["domain"] == domain and span["end_ps"] < sampled]
        if not ends:
            problems.append(f"host[{action}]: no {domain} reset ends before its frame")
            continue
        gap = sampled - max(ends)
        say(f"host[{action}]: first nibble sampled {gap / 1000:.1f} ns after the {domain} reset ends at "
            f"{max(ends) / 1e6:.3f} us")
        if gap > RX_PERIOD_PS:
            problems.append(f"host[{action}] starts {gap / 1000:.1f} ns after the {domain} reset ends, not on the "
                            f"first RXC edge")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario")
    parser.add_argument("--out", help="output folder, default build/top/runs/<scenario name>")
    parser.add_argument("--standin", choices=["behavioural", "links"],
                        help="run on the stand-in top, with behavioural link receivers or the link units")
    parser.add_argument("--netlist", help="simulate this synthesized netlist (Yosys write_verilog) as tt_top")
    parser.add_argument("--raw", action="store_true",
                        help="record the link pins and Ethernet frames and decode them with the model's code")
    parser.add_argument("--seed", type=int, default=1, help="seed of the randomized initial values")
    parser.add_argument("--wave", action="store_true", help="build with FST tracing")
    parser.add_argument("--plusarg", action="append", default=[], help="extra run argument, such as +tb_wave_from=PS")
    parser.add_argument("--jobs", type=int, default=8, help="compile jobs of the model build")
    parser.add_argument("--threads", type=int, default=1, help="simulation threads of the Verilator model")
    parser.add_argument("--plant", choices=["fine", "fcs", "reply"],
                        help="flip fine bit 0 of tag 100, one data bit of the second data packet before its FCS check, "
                             "or the last payload bit of the second command reply")
    args = parser.parse_args()

    scenario_path = pathlib.Path(args.scenario).resolve()
    name = scenario_path.stem
    outdir = pathlib.Path(args.out).resolve() if args.out else BUILD / "runs" / name
    shutil.rmtree(outdir, ignore_errors=True)
    outdir.mkdir(parents=True)
    started = time.time()

    # Generate the stimulus
    say(f"scenario {scenario_path}, output {outdir}")
    status = subprocess.call([sys.executable, "-m", "model.gen", str(scenario_path), str(outdir)], cwd=ROOT)
    if status != 0:
        fail(f"model.gen exited with status {status}")
    scenario = json.loads((outdir / "scenario.json").read_text())
    chips = json.loads((outdir / "chips.json").read_text())
    host_entries = None
    if args.standin:
        say("the stand-in top has no control path, so the host sequence is left out")
    else:
        status = subprocess.call([sys.executable, "-m", "model.host", "plan", str(scenario_path), str(outdir)],
                                 cwd=ROOT)
        if status != 0:
            fail(f"model.host plan exited with status {status}")
        host_entries = json.loads((outdir / "host.plan.json").read_text())["entries"]
    write_config(outdir, scenario, chips, host_entries)

    # Build and simulate
    binary = build(args)
    plusargs = {None: [], "fine": ["+tb_flip_fine=100"], "fcs": ["+tb_corrupt_fcs=2"],
                "reply": ["+tb_flip_reply=2"]}[args.plant]
    if args.raw:
        plusargs.append("+tb_dump_raw")
    plusargs += args.plusarg
    wall = run_model(binary, outdir, args.seed, plusargs)
    allowed = planned_resets(host_entries, scenario.get("holds", []))
    summary, problems = check_summary(outdir, {fault["link"] for fault in chips["faults"]}, allowed)
    if host_entries is not None:
        problems += check_first_cycle(outdir, scenario, host_entries, summary)
    simulated_us = summary["end_ps"] / 1e6
    say(f"simulated {simulated_us:.1f} us in {wall:.1f} s, {wall / max(simulated_us, 1e-9):.3f} s per us")

    # Decode the recorded pins and frames
    if args.raw:
        say("checking the link pins against the logs")
        if subprocess.call([sys.executable, str(HERE / "pin_check.py"), str(outdir)]) != 0:
            problems.append("link pins differ from the logs")
        say("checking the Ethernet frames against the received tags")
        if subprocess.call([sys.executable, str(HERE / "frame_check.py"), str(outdir)]) != 0:
            problems.append("Ethernet frames differ from the received tags")

    # Check every reply of the control path and keep the final register values, which the tag check reads
    if host_entries is not None:
        command = [sys.executable, "-m", "model.host", "check", str(outdir)]
        say("checking: " + " ".join(command[1:]))
        process = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(process.stdout, end="", flush=True)
        (outdir / "host.log").write_text(process.stdout)
        if process.returncode != 0:
            problems.append(f"host reply check exited with status {process.returncode}")

    # Compare with the model
    if args.standin:
        command = [sys.executable, str(HERE / "standin_check.py"), str(outdir)]
    else:
        command = [sys.executable, "-m", "model.check", str(outdir)]
    say("checking: " + " ".join(command[1:]))
    process = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(process.stdout, end="", flush=True)
    (outdir / "check.log").write_text(process.stdout)
    status = process.returncode
    if status != 0:
        problems.append(f"tag check exited with status {status}")

    # Time the drain's failover after each link failure, from the close slot that tb_top.vlt makes public
    if chips["faults"] and not args.standin and not args.netlist:
        say("checking the failover of the drain")
        if subprocess.call([sys.executable, str(HERE / "failover.py"), str(outdir)]) != 0:
            problems.append("the close slot did not advance within 2 us of a link failure")

    say(f"total wall time {time.time() - started:.0f} s")
    if args.plant:
        judge_plant(args.plant, summary, problems, outdir)
    if problems:
        fail("; ".join(problems))
    say("PASS")


def judge_plant(kind, summary, problems, outdir):
    """Pass only when the checks name the planted fault."""
    if kind == "fine":
        planted = summary["planted_tag"]
        caught = bool(planted) and f"unexpected: {planted}" in (outdir / "check.log").read_text()
    elif kind == "reply":
        # Only the reply check may fail, and only on the reply that was changed
        planted = summary["planted_reply"]
        failures = [line for line in (outdir / "host.log").read_text().splitlines() if line.startswith("[host] FAIL ")]
        caught = (bool(planted) and bool(failures) and all(f"tag {planted}" in line for line in failures)
                  and problems == ["host reply check exited with status 1"])
    else:
        caught = summary["fcs_errors"] == 1 and all(key == "fcs_errors" or not summary[key] for key in ZERO_COUNTS
                                                     if key != "sequence_gaps")
    if not caught:
        fail(f"planted {kind} fault was not caught as expected: " + "; ".join(problems))
    say(f"planted {kind} fault caught: " + "; ".join(problems))
    sys.exit(0)


if __name__ == "__main__":
    main()

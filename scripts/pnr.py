#!/usr/bin/env python3
"""Place and route the whole design on several seeds side by side."""
import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

DEVICE_ARGS = ["--85k", "--package", "CABGA554", "--speed", "7"]


def run_seed(json_in, lpf, floorplan, folder, seed):
    folder.mkdir(parents=True, exist_ok=True)
    for old in ("report.json", "routed.json", "tt_top.config", "nextpnr.log", "crossings.json", "crossings.sdf", "crossings.md"):
        (folder / old).unlink(missing_ok=True)
    command = ["nextpnr-ecp5", *DEVICE_ARGS, "--json", str(json_in), "--lpf", lpf,
               "--placer", "static", "--seed", str(seed),
               "--report", str(folder / "report.json"),
               "--write", str(folder / "routed.json"),
               "--textcfg", str(folder / "tt_top.config"),
               "-l", str(folder / "nextpnr.log")]
    if floorplan:
        command += ["--pre-place", floorplan]
    (folder / "command.txt").write_text(" ".join(command) + "\n")
    return subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def stage(folder):
    """Where a run stands, from the end of its log."""
    path = folder / "nextpnr.log"
    if not path.exists():
        return "no log"
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - 20000))
        lines = handle.read().decode(errors="replace").splitlines()
    for line in reversed(lines):
        if "Program finished normally" in line:
            return "finished"
        if line.startswith("ERROR"):
            return line
        match = re.match(r"Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|", line)
        if match:
            return f"routing, iteration {match.group(1)}, {match.group(2)} arcs left"
        match = re.match(r"Info:\s+at iteration #(\d+): .*wirelen = (\d+)", line)
        if match:
            return f"annealing, iteration {match.group(1)}, wirelength {match.group(2)}"
        match = re.match(r"Info: iter=(\d+) .*penalty=\[([\d.]+)", line)
        if match:
            overlap = [text[len("Info: overlap: "):] for text in lines if text.startswith("Info: overlap: ")]
            return (f"static placer, step {match.group(1)}, density penalty {match.group(2)}"
                    + (f", overlap {overlap[-1]}" if overlap else ""))
    return "starting"


def summarize(folder):
    report_path = folder / "report.json"
    log = (folder / "nextpnr.log").read_text() if (folder / "nextpnr.log").exists() else ""
    if not report_path.exists():
        errors = [line for line in log.splitlines() if "ERROR" in line]
        return {"ok": False, "error": errors[-1] if errors else "no report written"}
    report = json.loads(report_path.read_text())
    clocks = {}
    for name, entry in report.get("fmax", {}).items():
        clocks[name] = {"achieved": entry["achieved"], "target": entry["constraint"]}
    if not clocks:
        return {"ok": False, "error": "report has no fmax section"}
    met = all(c["achieved"] >= c["target"] for c in clocks.values())
    return {"ok": True, "met": met, "clocks": clocks,
            "utilization": report.get("utilization", {})}


def start_hold(folder, lpf):
    """Start the hold check of a finished seed."""
    (folder / "hold.json").unlink(missing_ok=True)
    with open(folder / "hold.md", "w") as log:
        return subprocess.Popen([sys.executable, "scripts/hold.py", str(folder), "--lpf", lpf],
                                stdout=log, stderr=subprocess.STDOUT)


def nextpnr_hold_violations(folder):
    """Count the violations of nextpnr's own hold check after routing, or None without a timing report."""
    path = folder / "nextpnr.log"
    if not path.exists():
        return None
    lines = path.read_text(errors="replace").splitlines()
    done = [i for i, line in enumerate(lines) if "Routing complete" in line]
    if not done:
        return None
    tail = lines[done[-1]:]
    if not any(re.search(r"Critical path report|Max frequency for|No Fmax available", line) for line in tail):
        return None
    counts = [re.match(r"Info: (\d+) Hold/min time violations", line) for line in tail]
    return sum(int(match.group(1)) for match in counts if match)


def collect_hold(folder, job, minutes):
    """Wait for a seed's hold check and read its figures."""
    try:
        job.wait(minutes * 60)
    except subprocess.TimeoutExpired:
        job.kill()
        job.wait()
        return {"ok": False, "error": f"hold check not finished after {minutes:g} min"}
    path = folder / "hold.json"
    if not path.exists():
        return {"ok": False,
                "error": f"hold check wrote no hold.json (exit {job.returncode}), see {folder / 'hold.md'}"}
    result = json.loads(path.read_text())
    own = nextpnr_hold_violations(folder)
    result["status"] = job.returncode
    result["nextpnr_log_violations"] = own
    if not result.get("ran"):
        result["ok"] = False
        result.setdefault("error", f"hold check did not run, see {folder / 'hold.md'}")
    elif own is None:
        result.update(ok=False, error="no timing report after routing in nextpnr.log")
    else:
        result["ok"] = job.returncode == 0 and result["violations"] == 0 and own == 0
    return result


def worst_core_paths(folder, seed):
    """Print the ten worst clk_core setup paths that the hold check wrote for a seed."""
    path = folder / "paths.json"
    if not path.exists():
        print(f"[pnr] seed {seed} setup paths: FAILED, no {path}")
        return False
    report = json.loads(path.read_text())
    print(f"[pnr] seed {seed} worst clk_core setup paths (ns), all in {folder / 'paths.md'}")
    print("| rank | slack | start unit | end unit | logic | routing |")
    print("| --- | --- | --- | --- | --- | --- |")
    for entry in report["clocks"].get("clk_core", {}).get("paths", [])[:10]:
        print(f"| {entry['rank']} | {entry['slack']:.3f} | {entry['start_unit']} | {entry['end_unit']} "
              f"| {entry['logic']:.2f} | {entry['routing']:.2f} |")
    differences = [abs(row["difference"]) for row in report["cross_check"]]
    print(f"[pnr] seed {seed} setup paths against nextpnr's critical paths: {len(differences)} clocks, "
          f"largest difference {max(differences, default=0):.3f} ns, {'ok' if report['ok'] else 'FAILED'}")
    return report["ok"] is True


def unit_sizes(folder, baseline):
    """Count the unit sizes of a routed seed and check their growth against the full-design baseline."""
    command = [sys.executable, "scripts/unit_size.py", "design", str(folder / "routed.json"),
               "--out", str(folder / "unit_size.json")]
    if pathlib.Path(baseline).exists():
        command += ["--baseline", baseline]
    with open(folder / "unit_size.md", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status == 2 or not (folder / "unit_size.json").exists():
        return {"ok": False, "error": f"count or check stopped with an error, see {folder / 'unit_size.md'}"}
    if not pathlib.Path(baseline).exists():
        return {"ok": False, "error": f"counted, growth NOT checked because {baseline} does not exist"}
    if status:
        return {"ok": False, "error": f"a unit grew by more than a tenth of {baseline}, see {folder / 'unit_size.md'}"}
    return {"ok": True}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--main", type=int, required=True)
    parser.add_argument("--floorplan", default="")
    parser.add_argument("--minutes", type=float, default=120)
    parser.add_argument("--progress", type=float, default=10, help="minutes between progress lines")
    parser.add_argument("--hold-minutes", type=float, default=60, help="limit for the hold check of one seed")
    parser.add_argument("--size-baseline", default="runs/size-baseline-design.csv",
                        help="full-design unit sizes that no unit may outgrow by more than a tenth")
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    # Start every seed
    start = time.time()
    jobs = {seed: run_seed(args.json, args.lpf, args.floorplan, out / f"seed{seed}", seed)
            for seed in args.seeds}
    print(f"[pnr] started seeds {' '.join(map(str, args.seeds))}, limit {args.minutes:g} min", flush=True)

    # Wait for them, stop any seed past the limit and say where it stood
    status = {}
    unfinished = {}
    hold_jobs = {}
    last_progress = start
    while len(status) < len(jobs):
        minutes = (time.time() - start) / 60
        for seed, job in jobs.items():
            if seed in status:
                continue
            if job.poll() is not None:
                status[seed] = job.returncode
                print(f"[pnr] seed {seed} finished with status {job.returncode} after {minutes:.1f} min", flush=True)
                hold_jobs[seed] = start_hold(out / f"seed{seed}", args.lpf)
            elif minutes > args.minutes:
                unfinished[seed] = stage(out / f"seed{seed}")
                job.terminate()
                try:
                    job.wait(60)
                except subprocess.TimeoutExpired:
                    job.kill()
                    job.wait()
                status[seed] = job.returncode
                print(f"[pnr] seed {seed} NOT FINISHED after {minutes:.1f} min, stopped at: {unfinished[seed]}",
                      flush=True)
        if time.time() - last_progress >= args.progress * 60 and len(status) < len(jobs):
            last_progress = time.time()
            for seed in args.seeds:
                if seed not in status:
                    print(f"[pnr] {minutes:.0f} min, seed {seed}: {stage(out / f'seed{seed}')}", flush=True)
        time.sleep(10)

    # Collect the figures
    summary = {"minutes": round((time.time() - start) / 60, 1), "main_seed": args.main,
               "floorplan": args.floorplan, "seeds": {}}
    for seed in args.seeds:
        entry = summarize(out / f"seed{seed}")
        entry["status"] = status[seed]
        if seed in unfinished:
            entry.update(ok=False, error=f"not finished after {args.minutes:g} min: {unfinished[seed]}")
        summary["seeds"][seed] = entry
        if entry["ok"]:
            for name, clock in sorted(entry["clocks"].items()):
                verdict = "met" if clock["achieved"] >= clock["target"] else "MISSED"
                print(f"[pnr] seed {seed} {name}: {clock['achieved']:.1f} MHz "
                      f"against {clock['target']:.1f} MHz, {verdict}")
        else:
            print(f"[pnr] seed {seed}: {entry['error']}")

    # Check every crossing by instance in the routed seeds
    finished = [str(out / f"seed{seed}") for seed in args.seeds if summary["seeds"][seed]["ok"]]
    if finished:
        with open(out / "crossings.log", "w") as log:
            subprocess.call([sys.executable, "scripts/crossings.py", "routed", args.json, "--lpf", args.lpf,
                             "--seeds", *finished, "--table", str(out / "crossings.md")],
                            stdout=log, stderr=subprocess.STDOUT)
    for seed in args.seeds:
        path = out / f"seed{seed}" / "crossings.json"
        ok = path.exists() and json.loads(path.read_text()).get("ok") is True
        summary["seeds"][seed]["crossings_ok"] = ok
        print(f"[pnr] seed {seed} crossings: {'within bounds' if ok else 'FAILED'}")

    # Check hold on every finished seed, in the STA and in nextpnr's own report
    for seed in args.seeds:
        folder = out / f"seed{seed}"
        if seed not in hold_jobs:
            hold = {"ok": False, "error": "seed not finished, hold not checked"}
        else:
            hold = collect_hold(folder, hold_jobs[seed], args.hold_minutes)
        summary["seeds"][seed]["hold"] = hold
        if "clocks" in hold:
            for name, clock in sorted(hold["clocks"].items()):
                worst = "no timed path" if clock["worst_slack"] is None else f"worst {clock['worst_slack']:.3f} ns"
                print(f"[pnr] seed {seed} hold {name}: {worst}, {clock['violations']} violations, "
                      f"{clock['endpoints']} endpoints")
        if hold.get("nextpnr_log_violations") is not None:
            print(f"[pnr] seed {seed} hold: nextpnr's own check found {hold['nextpnr_log_violations']} violations")
        print(f"[pnr] seed {seed} hold: {'met' if hold['ok'] else 'FAILED, ' + hold.get('error', 'violations')}")
        summary["seeds"][seed]["paths_ok"] = seed in hold_jobs and worst_core_paths(folder, seed)

    # Count the unit sizes of every finished seed against the full-design baseline
    for seed in args.seeds:
        if summary["seeds"][seed]["ok"]:
            sizes = unit_sizes(out / f"seed{seed}", args.size_baseline)
        else:
            sizes = {"ok": False, "error": "seed not finished, sizes not counted"}
        summary["seeds"][seed]["unit_size"] = sizes
        print(f"[pnr] seed {seed} unit sizes: "
              f"{'within a tenth of ' + args.size_baseline if sizes['ok'] else 'FAILED, ' + sizes['error']}")
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    # Draw the main seed's placement
    routed = out / f"seed{args.main}" / "routed.json"
    if summary["seeds"][args.main]["ok"] and routed.exists():
        result = subprocess.call([sys.executable, "scripts/placement_png.py", str(routed), str(out / "placement.png")])
        summary["placement_drawn"] = result == 0
        if result:
            print("[pnr] placement picture FAILED")

    # Pack the main seed's bitstream
    config = out / f"seed{args.main}" / "tt_top.config"
    if summary["seeds"][args.main]["ok"] and config.exists():
        result = subprocess.call(["ecppack", "--compress", str(config), str(out / "tt_top.bit")])
        summary["bitstream_packed"] = result == 0
        print(f"[pnr] bitstream of seed {args.main}: {'packed' if result == 0 else 'ecppack FAILED'}")
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    # Every seed must finish, meet every clock and keep its crossings in bounds
    failed = [seed for seed, entry in summary["seeds"].items()
              if not entry["ok"] or not entry["met"] or not entry.get("crossings_ok")]
    if not summary.get("bitstream_packed") or not summary.get("placement_drawn"):
        failed.append(args.main)
    failed += [seed for seed, entry in summary["seeds"].items() if not entry["hold"]["ok"] or not entry["paths_ok"]]
    failed += [seed for seed, entry in summary["seeds"].items() if not entry["unit_size"]["ok"]]
    if failed:
        sys.exit(f"[pnr] FAILED on seeds {' '.join(map(str, sorted(set(failed))))}")
    print(f"[pnr] every seed met every clock, hold included, in {summary['minutes']} min")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Release run: CI, place and route and the full-length checks from one checkout."""
import argparse
import pathlib
import subprocess
import sys
import time

# Steps after CI: the place and route runs beside the queue of the others
PNR_STEP = ("pnr", ["make", "--no-print-directory", "pnr"])
QUEUE = [
    ("top-all", ["make", "--no-print-directory", "-k", "-j4", "top-all"]),
    ("coverage", ["make", "--no-print-directory", "coverage"]),
    ("netlist-smoke", ["make", "--no-print-directory", "netlist-smoke"]),
    ("fourstate", ["make", "--no-print-directory", "fourstate"]),
    ("growth-check", ["make", "--no-print-directory", "growth-check"]),
    ("model", ["make", "--no-print-directory", "model"]),
    ("mutations", [sys.executable, "scripts/mutate.py", "check", "--jobs", "6", "--limit", "900", "--record", "tests/mutations/results.csv"]),
]


def start(name, command, logs):
    print(f"[release] {name}: {' '.join(command)}", flush=True)
    log = open(logs / f"{name}.log", "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), time.time()


def finish(name, job, began, results):
    status = job.wait()
    minutes = (time.time() - began) / 60
    results.append((name, status, minutes))
    print(f"[release] {name}: {'PASS' if status == 0 else f'FAIL (exit {status})'} after {minutes:.1f} min",
          flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip-ci", action="store_true", help="CI already ran on this checkout")
    parser.add_argument("--only", nargs="*", help="run only these steps of the queue")
    args = parser.parse_args()
    logs = pathlib.Path(args.out)
    logs.mkdir(parents=True, exist_ok=True)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    print(f"[release] commit {commit}{' with local changes' if dirty else ''}", flush=True)
    results = []

    # Run CI first, because it builds the stages that the others reuse
    if not args.skip_ci:
        job, began = start("ci", ["bash", ".ci/run"], logs)
        finish("ci", job, began, results)

    # Start the place and route, then work through the queue beside it
    queue = [step for step in QUEUE if not args.only or step[0] in args.only]
    pnr = None
    if not args.only or "pnr" in args.only:
        pnr = start(*PNR_STEP, logs)
    for name, command in queue:
        job, began = start(name, command, logs)
        finish(name, job, began, results)
    if pnr:
        finish("pnr", *pnr, results)

    # Write the summary
    lines = [f"commit {commit}{' (with local changes)' if dirty else ''}", "",
             "| step | result | minutes |", "| --- | --- | --- |"]
    lines += [f"| {name} | {'pass' if status == 0 else f'FAIL (exit {status})'} | {minutes:.1f} |"
              for name, status, minutes in results]
    (logs / "summary.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    failed = [name for name, status, _ in results if status]
    if dirty or failed:
        sys.exit(f"[release] FAILED: {' '.join(failed) if failed else 'local changes in the checkout'}")
    print("[release] every step passed")


if __name__ == "__main__":
    main()

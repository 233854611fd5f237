#!/usr/bin/env python3
"""Setup path report on a saved STA log"""
import json
import pathlib
import shutil
import subprocess
import sys

CASES = pathlib.Path(__file__).resolve().parent
SCRIPT = CASES.parents[2] / "scripts" / "paths.py"
out = pathlib.Path(sys.argv[1])
failures = 0


def check(label, good):
    global failures
    failures += not good
    print(f"[paths-selftest] {label}: {'as expected' if good else 'WRONG'}", flush=True)


def run(name, log_text=None, report=None, clocks=None, report_text=None):
    """Run paths.py on the saved case with one input replaced, and return its status, output and folder."""
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / "sta.log").write_text(log_text if log_text is not None else (CASES / "sta_output.txt").read_text())
    (folder / "report.json").write_text(report_text if report_text is not None else json.dumps(report) if report
                                        else (CASES / "report.json").read_text())
    (folder / "clocks.json").write_text(json.dumps(clocks) if clocks else (CASES / "clocks.json").read_text())
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "sta.log"), "--report",
                             str(folder / "report.json"), "--out", str(folder), "--count", "3"],
                            capture_output=True, text=True)
    (folder / "paths.out").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr, folder


def must_fail(name, expected, **inputs):
    status, output, folder = run(name, **inputs)
    written = folder / "paths.json"
    check(f"{name} fails with '{expected}'", status == 1 and expected in output
          and (not written.exists() or json.loads(written.read_text())["ok"] is False))


# Check the tables of the saved log against nextpnr's own figures of the same seed
print("[paths-selftest] saved log of three clocks, three paths each", flush=True)
status, output, folder = run("good")
check("good log passes", status == 0)
report = json.loads((folder / "paths.json").read_text()) if status == 0 else {"clocks": {}, "cross_check": []}
core = report["clocks"].get("clk_core", {}).get("paths", [])
rgmii = report["clocks"].get("rgmii_rxc", {}).get("paths", [])
check("three clk_core paths, three rgmii_rxc paths, none on clk_25m",
      len(core) == 3 and len(rgmii) == 3 and report["clocks"].get("clk_25m", {}).get("paths") == [])
check("clk_core worst: slack 0.720, 1.71 ns logic and 10.90 ns routing as nextpnr prints",
      bool(core) and core[0]["slack"] == 0.72 and abs(core[0]["logic"] - 1.71) <= 0.005
      and abs(core[0]["routing"] - 10.90) <= 0.005)
check("clk_core worst runs from core_reset* to queue and crosses units",
      bool(core) and core[0]["start_unit"] == "core_reset*" and core[0]["end_unit"] == "queue"
      and core[0]["crosses"] and core[0]["units"] == ["core_reset*", "queue"])
check("rgmii_rxc worst ends on an LSR with the largest setup value, 0.356 ns, inside Ethernet",
      bool(rgmii) and rgmii[0]["end"].endswith("/LSR") and rgmii[0]["setup"] == 0.356
      and rgmii[0]["end_unit"] == "Ethernet" and not rgmii[0]["crosses"])
rows = {row["clock"]: row for row in report["cross_check"]}
check("both timed clocks agree with nextpnr's critical paths (12.613 and 5.594 ns)",
      set(rows) == {"clk_core", "rgmii_rxc"} and rows["clk_core"]["sta"] == 12.613
      and rows["rgmii_rxc"]["sta"] == 5.594 and all(row["difference"] == 0 for row in rows.values()))
markdown = (folder / "paths.md").read_text() if status == 0 else ""
check("Markdown table row of the clk_core worst path",
      "| 1 | 0.720 | 12.763 | `core_reset_TRELLIS_FF_Q` | core_reset* "
      "| `queue.bank[1].lane_bank.read_pointer_TRELLIS_FF_Q_10/CE` | queue | 1.71 | 10.90 | core_reset* to queue |"
      in markdown)

# Break the inputs one at a time
text = (CASES / "sta_output.txt").read_text()
nextpnr = json.loads((CASES / "report.json").read_text())
clocks = json.loads((CASES / "clocks.json").read_text())
must_fail("truncated-log", "stops before its end", log_text=text[:len(text) // 2])

last_core = text.rindex("Startpoint:", 0, text.index("== setup endpoints rgmii_rxc"))
cut = text.rindex("\n", 0, text.index("data required time", last_core)) + 1
must_fail("truncated-path", "stops before its slack",
          log_text=text[:cut] + text[text.index("== setup endpoints rgmii_rxc"):])

line = text.index("\n", text.index("data arrival time")) + 1
must_fail("unread-line", "cannot read this line", log_text=text[:line] + "   0.100   garbled\n" + text[line:])

must_fail("inverted-capture", "only rising edges", log_text=text.replace(
    "  13.333   13.333   clock clk_core (rise edge)", "   6.667    6.667   clock clk_core' (rise edge)", 1))

slow = json.loads(json.dumps(nextpnr))
for entry in slow["critical_paths"]:
    if entry["from"] == "posedge $glbnet$clk_core":
        entry["path"][1]["delay"] += 0.4
must_fail("truncated-nextpnr-report", "cannot read the critical paths",
          report_text=(CASES / "report.json").read_text()[:2000])
must_fail("nextpnr-differs", "differs from nextpnr's by more than 0.3 ns on clk_core", report=slow)

extra = dict(clocks, timed=dict(clocks["timed"], **{"$glbnet$clk_25m": "clk_25m"}))
must_fail("clock-missing-in-nextpnr", "no critical path for clock $glbnet$clk_25m", clocks=extra)
both = json.loads(json.dumps(nextpnr))
both["critical_paths"].append(dict(both["critical_paths"][0], **{"from": "posedge $glbnet$clk_25m",
                                                                "to": "posedge $glbnet$clk_25m"}))
must_fail("clock-missing-in-sta", "clock clk_25m has no setup path in the STA", report=both, clocks=extra)

print(f"[paths-selftest] {failures} checks wrong", flush=True)
sys.exit(1 if failures else 0)

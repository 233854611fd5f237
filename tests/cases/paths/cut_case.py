#!/usr/bin/env python3
"""Cut the path selftest case from a seed"""
import json
import pathlib
import re
import sys

CLOCKS = {"clk_25m": None, "clk_core": "$glbnet$clk_core", "rgmii_rxc": "$glbnet$rgmii_rxc$TRELLIS_IO_IN"}
KEEP = 3

if len(sys.argv) != 3:
    sys.exit("usage: cut_case.py STA_LOG NEXTPNR_REPORT (the hold check's sta.log and report.json of one seed)")
cases = pathlib.Path(__file__).resolve().parent
log, report = map(pathlib.Path, sys.argv[1:])
sections = dict(re.findall(r"^== (.+?)\n(.*?)(?=^== )", log.read_text(), re.M | re.S))
periods = json.loads((log.parent / "clocks.json").read_text())["periods"]

# Keep the first paths of each clock, in the endpoint list and in full
text = [f"Setup sections of the STA log of {log.parent.parent.name}, cut by cut_case.py to the first {KEEP} paths of three clocks\n"]
for clock in CLOCKS:
    rows = 0
    lines = []
    for line in sections[f"setup endpoints {clock}"].splitlines(keepends=True):
        rows += bool(re.match(r"\S+ \(\w+\)\s+-?[\d.]+", line))
        if rows <= KEEP or not re.match(r"\S+ \(\w+\)\s+-?[\d.]+", line):
            lines.append(line)
    text.append(f"== setup endpoints {clock}\n" + "".join(lines))
    blocks = re.split(r"^(?=Startpoint: )", sections[f"setup paths {clock}"], flags=re.M)
    text.append(f"== setup paths {clock}\n" + "".join(blocks[:KEEP + 1]))
text.append("== end\n")
(cases / "sta_output.txt").write_text("".join(text))
print(f"[cut_case] wrote {cases / 'sta_output.txt'}")

# Keep nextpnr's critical paths of the timed clocks
nets = {net for net in CLOCKS.values() if net}
full = json.loads(report.read_text())
cut = {"critical_paths": [entry for entry in full["critical_paths"]
                          if entry["from"] == entry["to"] and entry["from"][len("posedge "):] in nets],
       "fmax": {net: figure for net, figure in full["fmax"].items() if net in nets}}
(cases / "report.json").write_text(json.dumps(cut, indent=1) + "\n")
clocks = {"periods": {clock: periods[clock] for clock in CLOCKS},
          "timed": {net: clock for clock, net in CLOCKS.items() if net}}
(cases / "clocks.json").write_text(json.dumps(clocks, indent=1) + "\n")
print(f"[cut_case] wrote {cases / 'report.json'} and {cases / 'clocks.json'}")

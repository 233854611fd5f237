#!/usr/bin/env python3
"""Hold check and setup path report of a routed seed"""
import argparse
import json
import math
import pathlib
import re
import shlex
import subprocess
import sys

import paths as setup_paths

# Cells that a clock passes through on its way from its source to the registers
CLOCK_BUFFERS = {"TRELLIS_COMB", "DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF"}
NON_INVERTING = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO")}
LUT_INPUTS = ("A", "B", "C", "D")
TIMINGCHECK = re.compile(r"\((SETUPHOLD|SETUP|HOLD)\s+(\([^()]*\)|\S+)\s+(\([^()]*\)|\S+)")
IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s")
UNESCAPED = re.compile(r"(?<!\\)([./])")
INSTANCE = re.compile(r"^(\s*\(INSTANCE )(.*)\)\s*$")
INTERCONNECT = re.compile(r"^(\s*\(INTERCONNECT )(\S+ \S+) \(")
TRIPLE = re.compile(r"\((-?\d+):(-?\d+):(-?\d+)\)")
CARRY_ARC = re.compile(r"\(IOPATH FCI FCO ")


# nextpnr falls back to an estimate for an arc without routing, so the restored
# design is checked for a routed wire at every sink before its SDF is trusted
ROUTING_CHECK = """
unrouted = []
sinks = 0
for item in ctx.nets:
    net = item.second
    if net.driver.cell is None:
        continue
    for user in net.users:
        sinks += 1
        if ctx.getBelPinWire(user.cell.bel, user.port) not in net.wires:
            unrouted.append(f"{net.name} -> {user.cell.name}.{user.port}")
print(f"[hold] restored routing: {sinks} sinks, {len(unrouted)} without routing", flush=True)
if unrouted:
    raise RuntimeError("sinks without routing, first " + ", ".join(unrouted[:5]))
"""


class CheckError(Exception):
    pass


def say(text):
    print(f"[hold] {text}", flush=True)


def run(command, log_path, limit):
    """Run a tool, keep its output and fail on a non-zero status."""
    say(f"running {command[0]}, log {log_path}")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} did not finish within {limit} s")
    if status != 0:
        raise CheckError(f"{command[0]} exited with status {status}, see {log_path}")


def read_nextpnr_log(path):
    """Return nextpnr's own hold violations, or fail if its final timing report is missing."""
    if not path.exists():
        raise CheckError(f"no nextpnr log {path}")
    lines = path.read_text(errors="replace").splitlines()
    done = [i for i, line in enumerate(lines) if "Routing complete" in line]
    if not done:
        raise CheckError(f"{path} has no finished routing")
    tail = lines[done[-1]:]
    if not any(re.search(r"Critical path report|Max frequency for|No Fmax available", line) for line in tail):
        raise CheckError(f"{path} has no timing report after routing")
    if not any("Program finished normally" in line for line in tail):
        raise CheckError(f"{path} does not end normally")

    # Count the violations and read the paths nextpnr shows
    count = 0
    paths = []
    for i, line in enumerate(tail):
        match = re.match(r"Info: (\d+) Hold/min time violations", line)
        if match:
            count = int(match.group(1))
            continue
        match = re.search(r"Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)')", line)
        if not match:
            continue
        launch = match.group(1) or match.group(2)
        capture = match.group(1) or match.group(3)
        slack = None
        for later in tail[i + 1:]:
            step = re.match(r"Info:\s+hold\s+(-?[\d.]+)\s+(-?[\d.]+) Source", later)
            if step:
                slack = float(step.group(2))
                break
        if slack is None:
            raise CheckError(f"{path}: no hold step under '{line.strip()}'")
        paths.append({"launch": launch, "capture": capture, "slack": slack})
    if count and not paths:
        raise CheckError(f"{path} counts {count} hold violations but shows no path")
    return {"violations": count, "paths": paths}


def device_and_constraints(folder, lpf_override):
    """Take the device arguments and the constraint file from the seed's own command."""
    command_file = folder / "command.txt"
    if not command_file.exists():
        raise CheckError(f"no {command_file}")
    words = shlex.split(command_file.read_text())
    device = []
    lpf = None
    for i, word in enumerate(words):
        if word in ("--25k", "--45k", "--85k", "--um-25k", "--um-45k", "--um-85k", "--um5g-25k", "--um5g-45k",
                    "--um5g-85k"):
            device.append(word)
        elif word in ("--package", "--speed"):
            device += [word, words[i + 1]]
        elif word == "--lpf":
            lpf = words[i + 1]
    lpf = lpf_override or lpf
    if len(device) != 5 or lpf is None:
        raise CheckError(f"{command_file} names no device, package, speed or constraint file")
    if not pathlib.Path(lpf).exists():
        raise CheckError(f"constraint file {lpf} not found (run from the folder make pnr ran in, or pass --lpf)")
    return device, lpf


def write_sdf(folder, output, suffix, device, lpf, limit):
    """Restore the routed design in nextpnr and write its delays."""
    routed = folder / "routed.json"
    sdf = output / f"routed{suffix}.sdf"
    if not routed.exists():
        raise CheckError(f"no {routed}")
    if sdf.exists() and sdf.stat().st_mtime >= routed.stat().st_mtime:
        say(f"keeping {sdf}")
        return sdf
    partial = output / f"routed{suffix}.sdf.part"
    log = output / f"sdf{suffix}.log"
    check = output / "routing_check.py"
    check.write_text(ROUTING_CHECK)
    run(["nextpnr-ecp5", *device, "--json", str(routed), "--lpf", lpf, "--no-pack", "--no-place", "--no-route",
         "--run", str(check), "--sdf", str(partial), "-l", str(log)], output / f"sdf{suffix}.out", limit)
    if "Program finished normally" not in log.read_text(errors="replace"):
        raise CheckError(f"{log} does not end normally")
    if not re.search(r"restored routing: \d+ sinks, 0 without routing", (output / f"sdf{suffix}.out").read_text()):
        raise CheckError(f"the routing check of the restored design did not pass, see {output / f'sdf{suffix}.out'}")
    if not partial.exists() or partial.stat().st_size == 0:
        raise CheckError(f"nextpnr wrote no SDF for {routed}")
    partial.rename(sdf)
    return sdf


def escape(name):
    return "\\" + name + " "


def write_netlist(design, path):
    """Write the routed cells as a flat structural Verilog netlist."""
    names = {}
    for name, net in design["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = escape(name if len(net["bits"]) == 1 else f"{name}[{index}]")
                if bit not in names or len(label) < len(names[bit]):
                    names[bit] = label
    ports = design["ports"]
    port_bits = set()
    for name, port in ports.items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                names[bit] = escape(name) + (f"[{index}]" if len(port["bits"]) > 1 else "")
                port_bits.add(bit)

    def signal(bits):
        if len(bits) != 1:
            raise CheckError("a cell port of more than one bit")
        bit = bits[0]
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if isinstance(bit, str):
            return "1'bx"
        return names.get(bit, escape(f"net{bit}"))

    with open(path, "w") as out:
        out.write("module top (" + ", ".join(escape(name) for name in ports) + ");\n")
        for name, port in ports.items():
            width = len(port["bits"])
            out.write(f"  {port['direction']} " + (f"[{width - 1}:0] " if width > 1 else "") + f"{escape(name)};\n")
        used = {bit for cell in design["cells"].values() for bits in cell["connections"].values() for bit in bits
                if isinstance(bit, int)}
        for bit in sorted(used - port_bits):
            out.write(f"  wire {names.get(bit, escape(f'net{bit}'))};\n")
        for name, cell in design["cells"].items():
            pins = ", ".join(f".{pin}({signal(bits)})" for pin, bits in cell["connections"].items() if bits)
            out.write(f"  {cell['type']} {escape(name)} ({pins});\n")
        out.write("endmodule\n")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sdf_arcs(sdf):
    """Collect per instance the delay arcs and timing checks that the SDF gives."""
    instances = {}
    cell_type = None
    arcs = None
    with open(sdf) as handle:
        for line in handle:
            match = re.search(r'\(CELLTYPE "(\w+)"\)', line)
            if match:
                cell_type = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match:
                arcs = {"type": cell_type, "paths": set(), "checks": set()}
                instances[unescape(match.group(2))] = arcs
                continue
            match = IOPATH.search(line)
            if match:
                arcs["paths"].add((match.group(1), match.group(2)))
                continue
            match = TIMINGCHECK.search(line)
            if match:
                data = match.group(2).strip("()").split()[-1]
                clock_edge, clock = match.group(3).strip("()").split()
                if clock_edge != "posedge":
                    raise CheckError(f"timing check on {clock_edge} {clock} of {cell_type}, "
                                     "only rising edges are modelled")
                arcs["checks"].add((match.group(1), data, clock))
    return instances


def arcs_by_type(instances):
    types = {}
    for arcs in instances.values():
        entry = types.setdefault(arcs["type"], {"paths": set(), "checks": set()})
        entry["paths"] |= arcs["paths"]
        entry["checks"] |= arcs["checks"]
    return types


def missing_arcs(design, instances, types):
    """Find the arcs between connected pins that the SDF leaves out for one instance but gives for others.

    The liberty cell carries the arcs of every instance of its type, so such an
    arc would be timed with zero delay. A missing delay arc is disabled, as
    nextpnr has no such arc for that instance (a DP16KD output read on the
    other port's clock), and a missing timing check stops the run.
    """
    disabled = []
    unchecked = []
    covered = {"paths": 0, "checks": 0}
    for name, cell in design["cells"].items():
        found = types.get(cell["type"])
        if found is None:
            continue
        own = instances.get(name, {"paths": set(), "checks": set()})
        connected = {pin for pin, bits in cell["connections"].items() if bits and isinstance(bits[0], int)}
        for source, sink in found["paths"]:
            if source in connected and sink in connected:
                if (source, sink) in own["paths"]:
                    covered["paths"] += 1
                else:
                    disabled.append((name, source, sink))
        for check in found["checks"]:
            if check[1] in connected and check[2] in connected:
                if check in own["checks"]:
                    covered["checks"] += 1
                else:
                    unchecked.append((name, check))
    if unchecked:
        name, (kind, data, clock) = unchecked[0]
        raise CheckError(f"{len(unchecked)} timing checks on connected pins have no SDF value, "
                         f"the first {kind} {data} to {clock} of {name}")
    return disabled, covered


def write_liberty(design, types, path):
    """Describe every cell type of the netlist with the arcs of the SDF and zero delays."""
    pins = {}
    for name, cell in design["cells"].items():
        # Stop on an inverted clock, because every edge arc here is a rising one
        for parameter in ("CLKMUX", "CLKAMUX", "CLKBMUX", "WCKMUX"):
            if cell["parameters"].get(parameter) == "INV":
                raise CheckError(f"{name} has an inverted clock ({parameter}), which is not modelled")
        for pin, direction in cell["port_directions"].items():
            pins.setdefault(cell["type"], {})[pin] = direction

    def table(name):
        return f"        {name}(scalar) {{ values(\"0\"); }}\n"

    with open(path, "w") as out:
        out.write('library (trellis_hold) {\n  delay_model : table_lookup;\n  time_unit : "1ns";\n'
                  '  voltage_unit : "1V";\n  current_unit : "1mA";\n  capacitive_load_unit (1, pf);\n'
                  '  pulling_resistance_unit : "1kohm";\n  nom_voltage : 1.1;\n  nom_temperature : 25;\n'
                  '  nom_process : 1;\n  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;\n'
                  '  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;\n'
                  '  slew_lower_threshold_pct_rise : 20;\n  slew_upper_threshold_pct_rise : 80;\n'
                  '  slew_lower_threshold_pct_fall : 20;\n  slew_upper_threshold_pct_fall : 80;\n'
                  '  default_max_transition : 10;\n')
        for cell_type, cell_pins in sorted(pins.items()):
            found = types.get(cell_type, {"paths": set(), "checks": set()})
            clocks = {clock for _, _, clock in found["checks"]}
            paths = set(found["paths"])
            # Keep clock buffers transparent even where the SDF gives them no delay
            if cell_type in NON_INVERTING:
                paths.add(NON_INVERTING[cell_type])
            out.write(f"  cell ({cell_type}) {{\n")
            for pin, direction in sorted(cell_pins.items()):
                out.write(f"    pin ({pin}) {{\n      direction : {direction};\n")
                if direction != "output":
                    out.write("      capacitance : 0;\n")
                if pin in clocks:
                    out.write("      clock : true;\n")
                for source, sink in sorted(paths):
                    if sink != pin:
                        continue
                    if source in clocks:
                        out.write(f"      timing () {{\n        related_pin : \"{source}\";\n"
                                  "        timing_type : rising_edge;\n")
                    else:
                        # Mark the clock buffers positive unate, because a non-unate arc also
                        # passes the falling edge on as a rising one and halves every setup check
                        sense = "positive_unate" if NON_INVERTING.get(cell_type) == (source, sink) else "non_unate"
                        out.write(f"      timing () {{\n        related_pin : \"{source}\";\n"
                                  f"        timing_sense : {sense};\n")
                    for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        out.write(table(name))
                    out.write("      }\n")
                for kind, data, clock in sorted(found["checks"]):
                    if data != pin:
                        continue
                    kinds = {"SETUPHOLD": ("setup_rising", "hold_rising"), "SETUP": ("setup_rising",),
                             "HOLD": ("hold_rising",)}[kind]
                    for timing_type in kinds:
                        out.write(f"      timing () {{\n        related_pin : \"{clock}\";\n"
                                  f"        timing_type : {timing_type};\n")
                        out.write(table("rise_constraint") + table("fall_constraint"))
                        out.write("      }\n")
                out.write("    }\n")
            out.write("  }\n")
        out.write("}\n")


def escape_path(name):
    return UNESCAPED.sub(r"\\\1", name)


def escape_pin(text):
    instance, pin = text.rsplit("/", 1)
    return escape_path(instance) + "/" + pin


def write_hold_sdf(sdf, path):
    """Copy the SDF with every timing check at its largest value.

    The largest value is the pessimistic one for hold and for setup, and it
    is the one nextpnr's own timer uses. nextpnr leaves the dots and slashes
    of flattened names unescaped, and the STA reads them as hierarchy, so
    they are escaped here. The SDF gives the carry delay of a CCU2C (FCI to
    FCO) on both of its halves, where nextpnr's timer counts it once on
    COMB0, so the COMB1 arc is set to zero to match.
    """
    inside_check = False
    carry_half = False
    with open(sdf) as source, open(path, "w") as out:
        for line in source:
            if "(TIMINGCHECK" in line:
                inside_check = True
            elif inside_check and line.strip() == ")":
                inside_check = False
            if "(INSTANCE" in line:
                carry_half = line.rstrip().endswith("$CCU2_COMB1)")
            if inside_check:
                line = TRIPLE.sub(lambda m: f"({m.group(3)}:{m.group(3)}:{m.group(3)})", line)
            elif carry_half and CARRY_ARC.search(line):
                line = TRIPLE.sub("(0:0:0)", line)
            elif "(INSTANCE" in line:
                line = INSTANCE.sub(lambda m: m.group(1) + escape_path(m.group(2)) + ")", line)
            elif "(INTERCONNECT" in line:
                line = INTERCONNECT.sub(lambda m: m.group(1) + " ".join(escape_pin(pin) for pin in m.group(2).split())
                                        + " (", line)
            out.write(line)


def clock_constraints(lpf, nextpnr_log):
    """Every clock net and its frequency, from the constraint file and nextpnr's derived constraints."""
    frequencies = {}
    for line in pathlib.Path(lpf).read_text().splitlines():
        match = re.match(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', line, re.I)
        if match:
            frequencies[match.group(2)] = float(match.group(3))
    for line in nextpnr_log.read_text(errors="replace").splitlines():
        match = re.match(r"Info:\s+Derived frequency constraint of ([\d.]+) MHz for net (\S+)", line)
        if match:
            frequencies[match.group(2)] = float(match.group(1))
    if not frequencies:
        raise CheckError("no clock constraint in the constraint file or the nextpnr log")
    return frequencies


def clock_sources(design, frequencies, timed):
    """Follow every constrained clock net back through clock buffers and LUTs to the pin that drives it.

    Also name the source of every clock net that nextpnr timed, so that a
    clock which reaches no register in the STA can be caught.
    """
    bit_of = {}
    for name, net in design["netnames"].items():
        if len(net["bits"]) == 1 and isinstance(net["bits"][0], int):
            bit_of[name] = net["bits"][0]
    for name, port in design["ports"].items():
        bit_of[name] = port["bits"][0]
    drivers = {}
    pads = {}
    for name, cell in design["cells"].items():
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin)
            if not bits or not isinstance(bits[0], int):
                continue
            if direction == "output":
                drivers[bits[0]] = (name, pin)
            elif direction == "inout" and cell["type"] == "TRELLIS_IO":
                pads[bits[0]] = name

    def root(bit):
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if bit in pads:
                return pads[bit], "O"
            if bit not in drivers:
                return None
            name, pin = drivers[bit]
            cell = design["cells"][name]
            if cell["type"] not in CLOCK_BUFFERS:
                return name, pin
            inputs = [bits[0] for other, bits in cell["connections"].items()
                      if cell["port_directions"].get(other) == "input" and bits and isinstance(bits[0], int)
                      and other in ("A", "B", "C", "D", "CLKI", "ECLKI")]
            if len(inputs) != 1:
                return name, pin
            bit = inputs[0]
        return None

    sources = {}
    for net, frequency in frequencies.items():
        if net not in bit_of:
            say(f"clock net {net} is not in the routed design, left out")
            continue
        found = root(bit_of[net])
        if found is None:
            say(f"clock net {net} has no driver, left out")
            continue
        entry = sources.setdefault(found, {"nets": [], "period": math.inf})
        entry["nets"].append(net)
        entry["period"] = min(entry["period"], 1000.0 / frequency)
    if not sources:
        raise CheckError("no clock net of the constraints is driven in the routed design")
    timed_sources = {}
    for net in timed:
        found = root(bit_of[net]) if net in bit_of else None
        if found not in sources:
            raise CheckError(f"nextpnr timed clock {net}, which has no constrained source in the routed design")
        timed_sources[net] = clock_name(sources[found]["nets"])
    return sources, timed_sources


def lut_sense(cell, pin):
    """Sense of a LUT output towards one input over every value of the other inputs, or None."""
    if cell["parameters"].get("MODE", "LOGIC") != "LOGIC" or pin not in LUT_INPUTS:
        return None
    table = int(cell["parameters"]["INITVAL"], 2)
    choices = []
    for other in LUT_INPUTS:
        bits = cell["connections"].get(other, [])
        choices.append([0] if other == pin else [int(bits[0])] if bits in (["0"], ["1"]) else [0, 1])
    rises = falls = False
    for a in choices[0]:
        for b in choices[1]:
            for c in choices[2]:
                for d in choices[3]:
                    low = a | b << 1 | c << 2 | d << 3
                    high = low | 1 << LUT_INPUTS.index(pin)
                    rises |= (table >> high & 1) > (table >> low & 1)
                    falls |= (table >> high & 1) < (table >> low & 1)
    if rises != falls:
        return "positive" if rises else "negative"
    return None


def clock_luts(design, sources):
    """Find the LUTs that a clock passes through after its source and the sense of each.

    Each LUT gets its sense in the STA, because the Liberty arcs of a LUT are
    non-unate and would pass every clock on inverted as well.
    """
    sinks = {}
    for name, cell in design["cells"].items():
        if cell["type"] not in CLOCK_BUFFERS:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and bits and isinstance(bits[0], int):
                sinks.setdefault(bits[0], []).append((name, pin))
    found = {}
    pending = [(design["cells"][cell]["connections"].get(pin) or [None])[0] for cell, pin in sources]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        for name, pin in sinks.get(bit, []):
            cell = design["cells"][name]
            if cell["type"] in NON_INVERTING and NON_INVERTING[cell["type"]][0] == pin:
                output = NON_INVERTING[cell["type"]][1]
            elif cell["type"] == "TRELLIS_COMB" and pin in LUT_INPUTS:
                sense = lut_sense(cell, pin)
                if sense is None:
                    raise CheckError(f"clock reaches LUT {name} on {pin}, whose output is not unate in it")
                if found.get(name, sense) != sense:
                    raise CheckError(f"LUT {name} passes two clocks with opposite senses")
                found[name] = sense
                output = "F"
            else:
                continue
            bits = cell["connections"].get(output, [])
            if bits and isinstance(bits[0], int):
                pending.append(bits[0])
    return found


def clock_name(nets):
    return min(nets, key=lambda net: (len(net), net)).replace("$TRELLIS_IO_IN", "")


def tcl_cell(name):
    return "{" + name.replace("/", "\\/") + "}"


def tcl_pin(name, pin):
    return "{" + name.replace("/", "\\/") + "/" + pin + "}"


def write_sta_script(folder, sources, disabled, luts, path):
    lines = [f"read_liberty {folder}/cells.lib", f"read_verilog {folder}/routed.v", "link_design top",
             f"read_sdf {folder}/hold.sdf"]
    names = []
    for (cell, pin), entry in sorted(sources.items(), key=lambda item: clock_name(item[1]["nets"])):
        name = clock_name(entry["nets"])
        names.append(name)
        lines.append(f"create_clock -name {{{name}}} -period {entry['period']:.4f} [get_pins {{{cell}/{pin}}}]")
    lines.append("set_propagated_clock [all_clocks]")
    for name, sense in sorted(luts.items()):
        lines.append(f"set_sense -type clock -{sense} [get_pins {tcl_pin(name, 'F')}]")
    for name, source, sink in disabled:
        lines.append(f"set_disable_timing -from {source} -to {sink} [get_cells {tcl_cell(name)}]")
    if len(names) > 1:
        lines.append("set_clock_groups -asynchronous " + " ".join(f"-group {{{name}}}" for name in names))
    for name in names:
        lines += [f"puts \"== endpoints {name}\"",
                  f"report_checks -path_delay min -path_group {{{name}}} -group_path_count 100000000 "
                  "-format end -digits 3 -no_line_splits",
                  f"puts \"== worst path {name}\"",
                  f"report_checks -path_delay min -path_group {{{name}}} -format full_clock -digits 3"]
    lines += setup_paths.sta_commands(names)
    lines += ["puts \"== end\"", "exit"]
    path.write_text("\n".join(lines) + "\n")
    return names


def parse_sta(text, names):
    """Read every hold endpoint of every clock from the STA log."""
    if "== end" not in text:
        raise CheckError("the STA log stops before its end")
    for line in text.splitlines():
        if re.match(r"(Error|ERROR|Warning)\b", line):
            raise CheckError(f"STA: {line.strip()}")
    sections = dict(re.findall(r"^== (.+?)\n(.*?)(?=^== )", text, re.M | re.S))
    row = re.compile(r"^(\S+) \((\w+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")
    results = {}
    for name in names:
        block = sections.get(f"endpoints {name}")
        if block is None:
            raise CheckError(f"the STA log has no report for clock {name}")
        clock = {"endpoints": 0, "violations": 0, "worst_slack": None, "worst_endpoint": None, "by_type": {}}
        for line in block.splitlines():
            match = row.match(line)
            if not match:
                heading = re.match(r"(min_delay/hold group|\s+Required|Endpoint|-+$|No paths found)", line)
                if line.strip() and not heading:
                    raise CheckError(f"cannot read this line of the hold report of clock {name}: {line}")
                continue
            endpoint, cell_type, slack = match.group(1), match.group(2), float(match.group(5))
            clock["endpoints"] += 1
            clock["violations"] += match.group(6) == "VIOLATED"
            if clock["worst_slack"] is None or slack < clock["worst_slack"]:
                clock["worst_slack"], clock["worst_endpoint"] = slack, endpoint
            entry = clock["by_type"].setdefault(cell_type, {"endpoints": 0, "worst_slack": slack})
            entry["endpoints"] += 1
            entry["worst_slack"] = min(entry["worst_slack"], slack)
        results[name] = clock
    return results


def main():
    parser = argparse.ArgumentParser(description="Hold check of a routed nextpnr-ecp5 seed folder")
    parser.add_argument("folder", help="seed folder with routed.json, nextpnr.log and command.txt")
    parser.add_argument("--lpf", help="constraint file, if not the one in command.txt")
    parser.add_argument("--out", help="folder for the SDF, the STA files and hold.json, if not the seed folder")
    parser.add_argument("--speed", help="time with the delays of another speed grade than the one placed")
    parser.add_argument("--minutes", type=float, default=30, help="limit for each tool run")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    output = pathlib.Path(args.out) if args.out else folder
    suffix = f"-speed{args.speed}" if args.speed else ""
    work = output / f"hold{suffix}"
    work.mkdir(parents=True, exist_ok=True)
    summary_path = output / f"hold{suffix}.json"
    summary_path.unlink(missing_ok=True)
    (output / f"paths{suffix}.json").unlink(missing_ok=True)
    limit = int(args.minutes * 60)

    try:
        # Read nextpnr's own hold check
        own = read_nextpnr_log(folder / "nextpnr.log")
        say(f"nextpnr's own check: {own['violations']} hold violations")

        # Write the routed delays and the netlist they belong to
        device, lpf = device_and_constraints(folder, args.lpf)
        if args.speed:
            device[device.index("--speed") + 1] = args.speed
        sdf = write_sdf(folder, output, suffix, device, lpf, limit)
        say(f"reading {folder / 'routed.json'}")
        design = json.load(open(folder / "routed.json"))["modules"]["top"]
        write_netlist(design, work / "routed.v")
        instances = read_sdf_arcs(sdf)
        types = arcs_by_type(instances)
        disabled, covered = missing_arcs(design, instances, types)
        write_liberty(design, types, work / "cells.lib")
        write_hold_sdf(sdf, work / "hold.sdf")

        # Time every clock at min delay
        report = folder / "report.json"
        timed = json.load(open(report)).get("fmax", {}) if report.exists() else {}
        sources, timed_sources = clock_sources(design, clock_constraints(lpf, folder / "nextpnr.log"), timed)
        luts = clock_luts(design, sources)
        del design
        names = write_sta_script(work, sources, disabled, luts, work / "hold.tcl")
        periods = {clock_name(entry["nets"]): entry["period"] for entry in sources.values()}
        periods = {name: periods[name] for name in names}
        (work / "clocks.json").write_text(json.dumps({"periods": periods, "timed": timed_sources}, indent=1) + "\n")
        run(["sta", "-no_init", "-no_splash", "-exit", str(work / "hold.tcl")], work / "sta.log", limit)
        log_text = (work / "sta.log").read_text(errors="replace")
        clocks = parse_sta(log_text, names)
        for net, name in sorted(timed_sources.items()):
            if clocks[name]["endpoints"] == 0:
                raise CheckError(f"clock {name} has no hold endpoint in the STA, though nextpnr timed {net}")
    except CheckError as error:
        say(f"CHECK DID NOT RUN: {error}")
        summary_path.write_text(json.dumps({"ran": False, "error": str(error)}, indent=1) + "\n")
        sys.exit(2)

    # Report the worst setup paths of every clock against nextpnr's critical paths
    try:
        setup_paths.report(log_text, periods, timed_sources, folder / "report.json", output / f"paths{suffix}.md",
                     output / f"paths{suffix}.json", str(folder))
        setup = {"ok": True}
        say(f"worst setup paths in {output / f'paths{suffix}.md'}")
    except setup_paths.PathError as error:
        setup = {"ok": False, "error": f"setup path report: {error}"}
        say(f"SETUP PATH REPORT FAILED: {error}")

    # Print one line per clock
    print("| clock | period | hold endpoints | worst hold slack | violations | worst by cell type |")
    print("| --- | --- | --- | --- | --- | --- |")
    for name in names:
        clock = clocks[name]
        slack = "no timed path" if clock["worst_slack"] is None else f"{clock['worst_slack']:.3f} ns"
        types = ", ".join(f"{cell_type} {entry['endpoints']} at {entry['worst_slack']:.3f}"
                          for cell_type, entry in sorted(clock["by_type"].items()))
        print(f"| {name} | {periods[name]:.3f} ns | {clock['endpoints']} | {slack} | {clock['violations']} "
              f"| {types} |")
    say(f"SDF values on {covered['paths']} delay arcs and {covered['checks']} timing checks, "
        f"{len(disabled)} arcs that the SDF gives only for other instances of a type disabled")

    # Fail on any violation, ours or nextpnr's, and on a run with nothing timed
    timed_clocks = [name for name in names if clocks[name]["worst_slack"] is not None]
    violations = sum(clocks[name]["violations"] for name in names)
    summary = {"ran": bool(timed_clocks),
               "clocks": {name: dict(clocks[name], period=round(periods[name], 4)) for name in names},
               "sdf_delay_arcs": covered["paths"], "sdf_checks": covered["checks"], "disabled_arcs": len(disabled),
               "nextpnr": own, "violations": violations, "paths": setup}
    if not setup["ok"]:
        summary["error"] = setup["error"]
    summary_path.write_text(json.dumps(summary, indent=1) + "\n")
    if not timed_clocks:
        say("CHECK DID NOT RUN: no clock has a timed hold path")
        sys.exit(2)
    if violations or own["violations"]:
        say(f"FAILED: {violations} hold violations in STA, {own['violations']} in nextpnr's own check")
        sys.exit(1)
    if not setup["ok"]:
        say("every clock meets hold, but the setup path report FAILED")
        sys.exit(2)
    say(f"every clock meets hold, worst {min(clocks[name]['worst_slack'] for name in timed_clocks):.3f} ns")


if __name__ == "__main__":
    main()

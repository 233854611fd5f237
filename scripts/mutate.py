#!/usr/bin/env python3
"""Planted-fault draws and runs"""
import argparse
import concurrent.futures
import csv
import difflib
import fnmatch
import json
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE_DIR = ROOT / "tests" / "mutations"
TABLE = TABLE_DIR / "table.csv"
EQUIVALENT = TABLE_DIR / "equivalent.csv"
RETIRED = TABLE_DIR / "retired.csv"
WORK = pathlib.Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "mutate"
IODB = pathlib.Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

COLUMNS = ["id", "draw", "file", "line", "before", "anchor", "after",
           "operator", "original", "mutated", "tests"]
EQUIVALENT_COLUMNS = ["id", "replacement", "reason"]
RETIRED_COLUMNS = ["id", "reason"]

DESIGN_GLOBS = ["rtl/**/*.v", "constraints/tt.lpf"]

# Unit and catching tests by file, first match wins
TEST_MAP = [
    ("constraints/*.lpf", "pinout", ["pinout-check"]),
    ("rtl/link/*.v", "link", ["link-smoke"]),
    ("rtl/lane/tt_edge_decoder.v", "decoder", ["decoder-smoke"]),
    ("rtl/lane/tt_decoder_prefix.v", "decoder", ["decoder-smoke"]),
    ("rtl/lane/tt_binner*.v", "binner", ["binner-smoke"]),
    ("rtl/lane/tt_cal_histogram.v", "calibration", ["unit-histogram", "calibration-smoke"]),
    ("rtl/lane/tt_cal*.v", "calibration", ["calibration-smoke", "unit-histogram"]),
    ("rtl/queue/*.v", "queue", ["queue-smoke"]),
    ("rtl/eth/tt_packer_regs.v", "eth", ["regbus-smoke", "eth-smoke"]),
    ("rtl/eth/*.v", "eth", ["eth-smoke"]),
    ("rtl/regs/*.v", "eth", ["regbus-smoke"]),
    ("rtl/io/tt_timebase.v", "io", ["io-timebase"]),
    ("rtl/io/tt_link_capture.v", "io", ["io-capture"]),
    ("rtl/io/tt_reset*.v", "io", ["io-resets"]),
    ("rtl/io/tt_clocks.v", "io", ["io-clocks"]),
    ("rtl/io/tt_rgmii_io.v", "io", ["top-standin"]),
    ("rtl/*.v", "top", ["top-smoke"]),
]


class MutateError(Exception):
    pass


def say(text):
    print(f"[mutate] {text}", flush=True)


# Tokens and normalized lines

VERILOG_TOKEN = re.compile(r"""
    "(?:[^"\\]|\\.)*"
  | \d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
  | '[01xXzZ]
  | \d[\d_]*(?:\.\d+)?
  | [A-Za-z_][A-Za-z0-9_$]*
  | \$[A-Za-z_][A-Za-z0-9_$]*
  | `[A-Za-z_][A-Za-z0-9_]*
  | \\\S+
  | <<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|\*\*|~&|~\||~\^|\^~|\+:|-:|->|\(\*|\*\)
  | \S
""", re.VERBOSE)

LPF_TOKEN = re.compile(r"\S+")


def kind_of(path):
    return "lpf" if str(path).endswith(".lpf") else "verilog"


def strip_comments(text, kind):
    """Blank out comments, keeping every line and column in place."""
    if kind == "lpf":
        return "\n".join(line.split("#", 1)[0] for line in text.split("\n"))
    out = []
    index, length = 0, len(text)
    while index < length:
        char = text[index]
        if char == '"':
            end = index + 1
            while end < length and text[end] not in '"\n':
                end += 2 if text[end] == "\\" else 1
            out.append(text[index:end + 1])
            index = end + 1
        elif text.startswith("//", index):
            end = text.find("\n", index)
            end = length if end < 0 else end
            out.append(" " * (end - index))
            index = end
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            end = length if end < 0 else end + 2
            out.append(re.sub(r"[^\n]", " ", text[index:end]))
            index = end
        else:
            out.append(char)
            index += 1
    return "".join(out)


def tokenize(code, kind):
    """Tokens of one comment-free line as (text, start, end)."""
    pattern = LPF_TOKEN if kind == "lpf" else VERILOG_TOKEN
    tokens = []
    for match in pattern.finditer(code):
        text = match.group(0)
        if kind == "verilog" and "'" in text:
            text = re.sub(r"\s+", "", text)
        tokens.append((text, match.start(), match.end()))
    return tokens


def normalize(code, kind):
    return " ".join(token[0] for token in tokenize(code, kind))


class Source:
    """One design file as raw lines and their normalized code."""

    def __init__(self, path, text=None):
        self.path = pathlib.Path(path)
        self.kind = kind_of(self.path)
        self.text = self.path.read_text() if text is None else text
        self.lines = self.text.split("\n")
        self.code = strip_comments(self.text, self.kind).split("\n")
        self.norm = [normalize(line, self.kind) for line in self.code]

    def neighbour(self, index, step):
        index += step
        while 0 <= index < len(self.norm):
            if self.norm[index]:
                return self.norm[index]
            index += step
        return ""


# Mutation operators

PRECEDENCE = {"**": 11, "*": 10, "/": 10, "%": 10, "+": 9, "-": 9,
              "<<": 8, ">>": 8, "<<<": 8, ">>>": 8, "<": 7, "<=": 7, ">": 7, ">=": 7,
              "==": 6, "!=": 6, "===": 6, "!==": 6, "&": 5, "^": 4, "~^": 4, "^~": 4,
              "|": 3, "&&": 2, "||": 1}
UNARY_CAPABLE = {"-", "+", "&", "|", "^", "~&", "~|", "~^", "^~"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "integer", "genvar", "parameter",
                "localparam", "module", "endmodule", "function", "endfunction", "task", "endtask",
                "real", "time", "defparam", "specify", "endspecify", "supply0", "supply1", "tri"}
SKIPPED_WORDS = {"for", "while", "repeat", "forever", "initial", "always", "$display", "$write",
                 "$error", "$fatal", "$finish", "$stop", "$monitor", "$readmemh", "$readmemb",
                 "assert", "assume", "cover", "generate", "endgenerate", "genvar"}
NUMBER = re.compile(r"^(?:\d[\d_]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_]+)$")

VERILOG_OPERATORS = ("invert-condition", "swap-eq-ne", "relax-compare", "constant-off-by-one",
                     "swap-operands", "bit-select", "drop-term", "swap-and-or")
LPF_OPERATORS = ("move-pin", "change-io-type", "change-frequency", "drop-attribute")
OPERATORS = VERILOG_OPERATORS + LPF_OPERATORS


def ends_primary(text):
    return bool(re.match(r"^(?:[A-Za-z_\\]|\d|'|\)|\]|\})", text))


def match_forward(texts, index):
    """Index of the bracket that closes the one at index, or None."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    opener, closer = texts[index], pairs[texts[index]]
    depth = 0
    for position in range(index, len(texts)):
        if texts[position] == opener:
            depth += 1
        elif texts[position] == closer:
            depth -= 1
            if depth == 0:
                return position
    return None


def match_backward(texts, index):
    pairs = {")": "(", "]": "[", "}": "{"}
    closer, opener = texts[index], pairs[texts[index]]
    depth = 0
    for position in range(index, -1, -1):
        if texts[position] == closer:
            depth += 1
        elif texts[position] == opener:
            depth -= 1
            if depth == 0:
                return position
    return None


def primary_after(texts, index):
    """End index (inclusive) of the primary starting at index, or None."""
    if index >= len(texts):
        return None
    text = texts[index]
    if text in ("(", "{"):
        return match_forward(texts, index)
    if NUMBER.match(text):
        return index
    if re.match(r"^[A-Za-z_\\]", text) and text not in DECLARATIONS:
        end = index
        while end + 1 < len(texts) and texts[end + 1] == "[":
            close = match_forward(texts, end + 1)
            if close is None:
                return None
            end = close
        return end
    return None


def primary_before(texts, index):
    """Start index of the primary ending at index, or None."""
    if index < 0:
        return None
    text = texts[index]
    if text == ")":
        start = match_backward(texts, index)
        if start is not None and start > 0 and re.match(r"^[A-Za-z_$]", texts[start - 1]):
            return None
        return start
    if text == "}":
        return match_backward(texts, index)
    start = index
    while texts[start] == "]":
        opener = match_backward(texts, start)
        if opener is None or opener == 0:
            return None
        start = opener - 1
    if NUMBER.match(texts[start]) and start == index:
        return start
    if re.match(r"^[A-Za-z_\\]", texts[start]) and texts[start] not in DECLARATIONS:
        return start
    return None


def assignment_index(texts):
    """Index of the assignment operator of a statement line, or None."""
    depth = 0
    for position, text in enumerate(texts):
        if text in ("(", "[", "{"):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
        elif depth == 0 and text in ("=", "<="):
            return position
        elif text == "?":
            return None
    return None


def binary_operators(texts, start):
    """Positions of binary operators at or after start, with the assignment excluded."""
    assign = assignment_index(texts)
    found = []
    for position in range(start, len(texts)):
        text = texts[position]
        if text not in PRECEDENCE or position == assign:
            continue
        if text in UNARY_CAPABLE and (position == 0 or not ends_primary(texts[position - 1])):
            continue
        found.append(position)
    return found


def operand_span(texts, position):
    """Operand spans of the binary operator at position, if both are primaries."""
    rank = PRECEDENCE[texts[position]]
    left = primary_before(texts, position - 1)
    right_end = primary_after(texts, position + 1)
    if left is None or right_end is None:
        return None
    before = texts[left - 1] if left > 0 else ""
    after = texts[right_end + 1] if right_end + 1 < len(texts) else ""
    if before in ("!", "~", "-", "+", "&", "|", "^") and (left < 2 or not ends_primary(texts[left - 2])):
        return None
    if before in PRECEDENCE and before != "<=" and PRECEDENCE[before] >= rank:
        return None
    if after in PRECEDENCE and PRECEDENCE[after] > rank:
        return None
    if after == "[":
        return None
    return left, right_end


def inside_ranges(texts):
    """Positions inside a bracket that holds a part-select or a range."""
    blocked = set()
    for position, text in enumerate(texts):
        if text == "[":
            close = match_forward(texts, position)
            if close is None:
                continue
            inner = texts[position + 1:close]
            if ":" in inner or "+:" in inner or "-:" in inner:
                blocked.update(range(position, close + 1))
    return blocked


def bump_number(text):
    """The constant one higher, or one lower where one higher would overflow."""
    match = re.fullmatch(r"(\d*)'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if match:
        width, signed, base, digits = match.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        limit = 1 << int(width) if width else None
        new = value + 1 if limit is None or value + 1 < limit else value - 1
        if new < 0:
            return None
        if radix == 10:
            body = str(new)
        else:
            body = {2: format(new, "b"), 8: format(new, "o"), 16: format(new, "X")}[radix]
            if width:
                digits_needed = len(digits.replace("_", ""))
                body = body.rjust(digits_needed, "0")
        return f"{width}'{signed}{base}{body}"
    if re.fullmatch(r"\d[\d_]*", text):
        return str(int(text.replace("_", "")) + 1)
    return None


def verilog_mutations(texts):
    """Every (operator, first, last, replacement) that applies to one line."""
    found = []
    if not texts or texts[0] in DECLARATIONS - {"wire", "localparam"} or texts[0].startswith("`"):
        return found
    if any(text in SKIPPED_WORDS for text in texts):
        return found
    start = 0
    if texts[0] in ("wire", "localparam"):
        if "=" not in texts:
            return found
        start = texts.index("=") + 1
    elif texts[0] in ("end", "begin", "case", "casez", "endcase", "else") and len(texts) == 1:
        return found
    blocked = inside_ranges(texts)
    assign = assignment_index(texts)

    # Conditions of if and ternary
    for position in range(start, len(texts)):
        if texts[position] == "if" and position + 1 < len(texts) and texts[position + 1] == "(":
            close = match_forward(texts, position + 1)
            if close is not None:
                inner = " ".join(texts[position + 2:close])
                found.append(("invert-condition", position, close, f"if ( ! ( {inner} ) )"))
        if texts[position] == "?":
            first = primary_before(texts, position - 1)
            if first is not None and first > 0 and (texts[first - 1] in ("=", "(", ",", "?", ":")
                                                    or first - 1 == assign):
                cond = " ".join(texts[first:position])
                found.append(("invert-condition", first, position, f"! {cond} ?"))

    for position in range(start, len(texts)):
        text = texts[position]
        if text in ("==", "!="):
            found.append(("swap-eq-ne", position, position, "!=" if text == "==" else "=="))
        if text in ("&&", "||"):
            found.append(("swap-and-or", position, position, "||" if text == "&&" else "&&"))

    for position in binary_operators(texts, start):
        if position in blocked:
            continue
        text = texts[position]
        span = operand_span(texts, position)
        if span is None:
            continue
        left, right_end = span
        left_text = " ".join(texts[left:position])
        right_text = " ".join(texts[position + 1:right_end + 1])
        if text in ("<", ">"):
            found.append(("relax-compare", position, position, text + "="))
        if text in ("-", "<", ">", "<=", ">=", "<<", ">>", "/", "%") and left_text != right_text:
            found.append(("swap-operands", left, right_end, f"{right_text} {text} {left_text}"))
        if text in ("+", "-", "|", "||", "&&", "&"):
            found.append(("drop-term", left, right_end, left_text))

    for position in range(start, len(texts)):
        text = texts[position]
        if position in blocked or not NUMBER.match(text):
            continue
        previous = texts[position - 1] if position > 0 else ""
        following = texts[position + 1] if position + 1 < len(texts) else ""
        if previous in ("#", "'") or following == "{":
            continue
        bumped = bump_number(text)
        if bumped is None:
            continue
        if previous == "[" and following == "]" and position > 1 and ends_primary(texts[position - 2]):
            value = int(text.replace("_", "")) if text.isdigit() else None
            if value is not None:
                index = value - 1 if value > 0 else value + 1
                found.append(("bit-select", position - 2, position + 1,
                              f"{texts[position - 2]} [ {index} ]"))
            continue
        found.append(("constant-off-by-one", position, position, bumped))
    return found


def read_pins():
    """Package pins by bank and PIO letter, from the Trellis database."""
    if not IODB.exists():
        raise MutateError(f"{IODB} is missing, so no pin can be moved")
    data = json.loads(IODB.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, location in data["packages"][PACKAGE].items():
        info = meta.get((location["row"], location["col"], location["pio"]))
        if info is not None:
            pins[pin] = (info["bank"], location["pio"])
    return pins


def lpf_mutations(texts, used_pins, pins, rng):
    found = []
    line = " ".join(texts)
    match = re.fullmatch(r'LOCATE COMP ("[^"]+") SITE "([^"]+)";', line)
    if match and pins:
        site = match.group(2)
        bank, pio = pins.get(site, (None, None))
        spare = sorted(pin for pin, (other_bank, other_pio) in pins.items()
                       if other_bank == bank and other_pio == pio and pin not in used_pins)
        if spare:
            position = texts.index(f'"{site}";')
            found.append(("move-pin", position, position, f'"{rng.choice(spare)}";'))
    if texts[:2] == ["IOBUF", "PORT"]:
        for position, text in enumerate(texts):
            key, _, value = text.rstrip(";").partition("=")
            tail = ";" if text.endswith(";") else ""
            if key == "IO_TYPE":
                swap = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}.get(value)
                if swap:
                    found.append(("change-io-type", position, position, f"IO_TYPE={swap}{tail}"))
            elif value and position > 2:
                if tail:
                    found.append(("drop-attribute", position - 1, position, texts[position - 1] + ";"))
                else:
                    found.append(("drop-attribute", position, position + 1, texts[position + 1]))
    match = re.fullmatch(r'FREQUENCY PORT "[^"]+" ([\d.]+) MHZ;', line)
    if match:
        value = float(match.group(1)) / 2
        position = texts.index(match.group(1))
        found.append(("change-frequency", position, position, f"{value:g}"))
    return found


def eligible_lines(source):
    """Indices of lines that lie outside initial blocks and simulation-only regions."""
    if source.kind == "lpf":
        return [index for index, norm in enumerate(source.norm) if norm]
    keep = []
    excluded_depth = 0
    conditions = []
    initial_depth = None
    for index, norm in enumerate(source.norm):
        texts = norm.split()
        if not texts:
            continue
        directive = texts[0]
        if directive in ("`ifdef", "`ifndef"):
            name = texts[1] if len(texts) > 1 else ""
            simulation = (directive == "`ifndef" and name == "SYNTHESIS") or \
                         (directive == "`ifdef" and name in ("FORMAL", "SIMULATION", "COCOTB_SIM"))
            conditions.append(simulation)
            excluded_depth += simulation
            continue
        if directive == "`else" and conditions:
            excluded_depth += -1 if conditions[-1] else 1
            conditions[-1] = not conditions[-1]
            continue
        if directive == "`endif" and conditions:
            excluded_depth -= conditions.pop()
            continue
        if initial_depth is not None:
            initial_depth += texts.count("begin") - texts.count("end")
            if initial_depth <= 0:
                initial_depth = None
            continue
        if texts[0] == "initial":
            depth = texts.count("begin") - texts.count("end")
            if depth > 0:
                initial_depth = depth
            continue
        if excluded_depth == 0:
            keep.append(index)
    return keep


def mutations_of(source, index, used_pins=None, pins=None, rng=None):
    tokens = tokenize(source.code[index], source.kind)
    texts = [token[0] for token in tokens]
    if source.kind == "lpf":
        return lpf_mutations(texts, used_pins or set(), pins or {}, rng or random.Random(0))
    return verilog_mutations(texts)


def fragment(texts, first, last):
    return " ".join(texts[first:last + 1])


def widen(texts, first, last):
    """Grow a token span until its text occurs once in the line."""
    while True:
        piece = fragment(texts, first, last)
        hits = sum(1 for position in range(len(texts) - (last - first))
                   if fragment(texts, position, position + last - first) == piece)
        if hits == 1:
            return first, last
        if first == 0 and last == len(texts) - 1:
            return None
        first = max(0, first - 1)
        last = min(len(texts) - 1, last + 1)


# Table files

def read_csv(path, columns, required=True):
    if not path.exists():
        if required:
            raise MutateError(f"{path.relative_to(ROOT)} does not exist")
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != columns:
            raise MutateError(f"{path.relative_to(ROOT)}: header {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if any(row[column] is None for column in columns) or None in row:
            raise MutateError(f"{path.relative_to(ROOT)}:{number}: wrong number of fields")
    return rows


def read_table():
    rows = read_csv(TABLE, COLUMNS, required=False)
    seen = set()
    for row in rows:
        if row["id"] in seen:
            raise MutateError(f"table.csv: id {row['id']} appears twice")
        seen.add(row["id"])
        if row["operator"] not in OPERATORS:
            raise MutateError(f"table.csv: {row['id']}: unknown operator {row['operator']}")
        if not row["tests"].split():
            raise MutateError(f"table.csv: {row['id']}: no catching test")
    return rows


def id_number(identifier):
    match = re.fullmatch(r"M(\d+)", identifier)
    if not match:
        raise MutateError(f"malformed id {identifier}")
    return int(match.group(1))


def registered_tests(root):
    names = set()
    for path in sorted((root / "mk").glob("*.mk")):
        for line in path.read_text().splitlines():
            match = re.match(r"\s*TESTS\s*\+=\s*(.*)", line)
            if match:
                names.update(match.group(1).split())
    return names


def unit_of(path):
    """Unit name and catching tests of a design file."""
    for pattern, unit, tests in TEST_MAP:
        if fnmatch.fnmatch(path, pattern):
            return unit, tests
    raise MutateError(f"no catching test is mapped for {path}")


def design_files(root):
    files = set()
    for pattern in DESIGN_GLOBS:
        files.update(path.relative_to(root).as_posix() for path in root.glob(pattern) if path.is_file())
    return sorted(files)


# Draw

def committed_design_files(commit):
    names = tracked_files(commit)
    return sorted(name for name in names
                  if any(fnmatch.fnmatch(name, pattern.replace("**/", "*")) for pattern in DESIGN_GLOBS))


def parses(path, text):
    """Whether Yosys reads the mutated Verilog file."""
    with tempfile.TemporaryDirectory() as folder:
        copy = pathlib.Path(folder) / path.name
        copy.write_text(text)
        result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -DSYNTHESIS {copy}"],
                                capture_output=True, text=True)
    return result.returncode == 0


def apply_to_line(raw, code, kind, original, mutated):
    """Replace the single token run equal to original; return the new line or None."""
    tokens = tokenize(code, kind)
    texts = [token[0] for token in tokens]
    count = len(original.split(" ")) if kind == "lpf" else len(tokenize(original, kind))
    hits = [position for position in range(len(texts) - count + 1)
            if fragment(texts, position, position + count - 1) == original]
    if len(hits) != 1:
        return None, len(hits)
    first, last = hits[0], hits[0] + count - 1
    return raw[:tokens[first][1]] + mutated + raw[tokens[last][2]:], 1


def line_ranges(specs):
    """Line ranges by file from PATH:FIRST-LAST arguments."""
    ranges = {}
    for spec in specs:
        match = re.fullmatch(r"(.+):(\d+)-(\d+)", spec)
        if not match or int(match.group(2)) > int(match.group(3)):
            raise MutateError(f"--lines {spec}: expected PATH:FIRST-LAST")
        ranges.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
    return ranges


def draw(args):
    rows = read_table()
    registered = registered_tests(ROOT)
    ranges = line_ranges(args.lines)
    override = " ".join(args.tests.split()) if args.tests else None
    rng = random.Random(args.seed)
    taken = {(row["file"], row["anchor"]) for row in rows}
    next_number = max([id_number(row["id"]) for row in rows] +
                      [id_number(row["id"]) for row in read_csv(RETIRED, RETIRED_COLUMNS, False)] + [0]) + 1
    pins = read_pins()

    # Group the candidate lines by unit, reading the committed files only
    groups = {}
    sources = {}
    names = committed_design_files(args.commit)
    missing = sorted(set(ranges) - set(names))
    if missing:
        raise MutateError(f"--lines names {', '.join(missing)}, not a design file of {args.commit}")
    for name in names:
        if ranges and name not in ranges:
            continue
        text = subprocess.run(["git", "-C", str(ROOT), "show", f"{args.commit}:{name}"],
                              capture_output=True, text=True, check=True).stdout
        source = Source(ROOT / name, text)
        sources[name] = source
        unit, tests = unit_of(name)
        for test in override.split() if override else tests:
            if test not in registered:
                raise MutateError(f"{name}: catching test {test} is not registered in mk/*.mk")
        for index in eligible_lines(source):
            if ranges and not any(first <= index + 1 <= last for first, last in ranges[name]):
                continue
            if (name, source.norm[index]) in taken:
                continue
            if source.norm.count(source.norm[index]) != 1:
                continue
            groups.setdefault(unit, []).append((name, index))

    # Take the constraint rows first, then one line per unit in shuffled order
    if args.constraint_rows and "pinout" not in groups:
        raise MutateError("no constraint line is left to draw from")
    design_units = sorted(unit for unit in groups if unit != "pinout")
    rng.shuffle(design_units)
    plan = ["pinout"] * args.constraint_rows
    while len(plan) < args.count and design_units:
        plan += design_units[:args.count - len(plan)]

    added = []
    for unit in plan:
        for _ in range(200):
            if not groups[unit]:
                raise MutateError(f"unit {unit} has no line left to draw from")
            name, index = rng.choice(groups[unit])
            key = override or " ".join(unit_of(name)[1])
            source = sources[name]
            used = {text for text in re.findall(r'SITE "([^"]+)"', source.text)} if source.kind == "lpf" else None
            choices = mutations_of(source, index, used, pins, rng)
            if not choices:
                continue
            # Pick the operator first, so that lines full of constants do not favour one
            operator = rng.choice(sorted({choice[0] for choice in choices}))
            _, first, last, replacement = rng.choice([choice for choice in choices if choice[0] == operator])
            texts = [token[0] for token in tokenize(source.code[index], source.kind)]
            span = widen(texts, max(0, first - 1), min(len(texts) - 1, last + 1))
            if span is None:
                continue
            grow_first, grow_last = span
            original = fragment(texts, grow_first, grow_last)
            mutated = " ".join(filter(None, [fragment(texts, grow_first, first - 1) if first > grow_first else "",
                                             replacement,
                                             fragment(texts, last + 1, grow_last) if last < grow_last else ""]))
            if normalize(mutated, source.kind) == normalize(original, source.kind):
                continue
            new_line, _ = apply_to_line(source.lines[index], source.code[index], source.kind, original, mutated)
            if new_line is None:
                continue
            if source.kind == "verilog":
                lines = list(source.lines)
                lines[index] = new_line
                if not parses(source.path, "\n".join(lines)):
                    say(f"{name}:{index + 1}: {operator} does not parse, drawing again")
                    continue
            row = {"id": f"M{next_number:02d}", "draw": str(args.seed), "file": name, "line": str(index + 1),
                   "before": source.neighbour(index, -1), "anchor": source.norm[index],
                   "after": source.neighbour(index, 1), "operator": operator,
                   "original": original, "mutated": mutated, "tests": key}
            next_number += 1
            added.append(row)
            groups[unit] = [item for item in groups[unit] if item != (name, index)]
            say(f"{row['id']} {name}:{index + 1} {operator}: {original} -> {mutated} ({key})")
            break
        else:
            raise MutateError(f"no mutable line found in unit {unit} after 200 tries")

    if args.dry_run:
        return 0
    new_file = not TABLE.exists()
    with open(TABLE, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if new_file:
            writer.writeheader()
        writer.writerows(added)
    say(f"appended {len(added)} rows to {TABLE.relative_to(ROOT)}")
    return 0


# Copies and location

def tracked_files(commit):
    listing = ["git", "-C", str(ROOT), "ls-files", "-z"] if commit is None else \
              ["git", "-C", str(ROOT), "ls-tree", "-r", "-z", "--name-only", commit]
    output = subprocess.run(listing, capture_output=True, check=True).stdout.decode()
    return [name for name in output.split("\0") if name and name != "build" and not name.startswith("build/")]


def make_copy(target, commit):
    """A copy of the tracked files, from the working tree or from one commit."""
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    if commit is not None:
        archive = subprocess.Popen(["git", "-C", str(ROOT), "archive", commit], stdout=subprocess.PIPE)
        subprocess.run(["tar", "-x", "-C", str(target), "--exclude=build"], stdin=archive.stdout, check=True)
        if archive.wait() != 0:
            raise MutateError(f"git archive {commit} failed")
    else:
        for name in tracked_files(None):
            source = ROOT / name
            if not source.exists() and not source.is_symlink():
                continue
            destination = target / name
            destination.parent.mkdir(parents=True, exist_ok=True)
            if source.is_symlink():
                os.symlink(os.readlink(source), destination)
            else:
                shutil.copy2(source, destination)
    (target / "build").mkdir(exist_ok=True)


def locate(row, tree):
    """File and line index of the row's anchor in a tree; raises when it is lost."""
    kind = kind_of(row["file"])
    own = tree / row["file"]
    candidates = []
    if own.exists():
        source = Source(own)
        candidates = [(row["file"], source, index) for index, norm in enumerate(source.norm)
                      if norm == row["anchor"]]
    moved = False
    if not candidates:
        for name in design_files(tree):
            if name == row["file"] or kind_of(name) != kind:
                continue
            source = Source(tree / name)
            candidates += [(name, source, index) for index, norm in enumerate(source.norm)
                           if norm == row["anchor"]]
        moved = True
    if not candidates:
        raise MutateError(f"{row['id']}: anchor '{row['anchor']}' is not in {row['file']} or any other "
                          f"design file; the line was rewritten or deleted, so re-anchor the row")

    def score(item):
        _, source, index = item
        return (source.neighbour(index, -1) == row["before"]) + (source.neighbour(index, 1) == row["after"])

    scored = sorted(candidates, key=score, reverse=True)
    best = score(scored[0])
    if len(scored) > 1 and score(scored[1]) == best:
        raise MutateError(f"{row['id']}: anchor '{row['anchor']}' matches {len(scored)} lines that its "
                          f"context does not tell apart; re-anchor the row")
    if moved and best == 0:
        raise MutateError(f"{row['id']}: anchor found only in another file without its context; re-anchor the row")
    return scored[0], moved


def plant(row, tree):
    """Apply the row's mutation in the copy; return a description of where it went."""
    (name, source, index), moved = locate(row, tree)
    new_line, hits = apply_to_line(source.lines[index], source.code[index], source.kind,
                                   row["original"], row["mutated"])
    if new_line is None:
        raise MutateError(f"{row['id']}: '{row['original']}' occurs {hits} times on {name}:{index + 1}")
    lines = list(source.lines)
    lines[index] = new_line
    text = "\n".join(lines)
    (tree / name).write_text(text)
    if normalize(strip_comments(text, source.kind), source.kind) == normalize(strip_comments(source.text, source.kind), source.kind):
        raise MutateError(f"{row['id']}: the mutation left the file unchanged")
    diff = "".join(difflib.unified_diff(source.text.splitlines(True), text.splitlines(True),
                                        f"a/{name}", f"b/{name}"))
    where = f"{name}:{index + 1}"
    notes = []
    if moved:
        notes.append(f"moved from {row['file']}")
    elif str(index + 1) != row["line"]:
        notes.append(f"drawn at line {row['line']}")
    return where, notes, diff, source.kind == "verilog" and not parses(tree / name, text)


# Runs

def resolve(commit):
    """The full hash of a commit, fixed once so that every copy sees the same tree."""
    if commit is None:
        return None
    result = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--verify", f"{commit}^{{commit}}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise MutateError(f"{commit} is not a commit")
    return result.stdout.strip()


def first_failure(log):
    """The first line of a test log that reports a failure."""
    if not log.exists():
        return ""
    for line in log.read_text(errors="replace").splitlines():
        text = line.strip()
        if re.search(r"FAIL|ERROR|[Ee]rror:|mismatch|problem", text) and not text.startswith("[test]"):
            return text[:160]
    return ""


class Runner:
    def __init__(self, args):
        self.commit = resolve(args.commit)
        self.limit = args.limit
        self.baseline_source = args.baseline
        self.processes = set()
        self.lock = threading.Lock()

    def run_tests(self, tree, tests, label):
        """Run registered tests in a copy with its own BUILD folder; return {test: (passed, detail)}."""
        build = tree / "build"
        command = ["make", "-C", str(tree), "--no-print-directory", "-k", f"-j{len(tests)}",
                   f"BUILD={build}"] + tests
        started = time.time()
        with open(tree.parent / f"{tree.name}.make.log", "w") as log:
            # Drop the outer make's job server flags, which a child of Python cannot reach
            environment = {key: value for key, value in os.environ.items()
                           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                       start_new_session=True)
            with self.lock:
                self.processes.add(process)
            try:
                process.wait(timeout=self.limit)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise MutateError(f"{label}: the tests ran past {self.limit} s, so the result is unknown; "
                                  f"run again with a larger --limit")
            finally:
                with self.lock:
                    self.processes.discard(process)
        results = {}
        for test in tests:
            path = build / "results" / f"{test}.result"
            if not path.exists():
                raise MutateError(f"{label}: {test} wrote no result (make exit status {process.returncode}, "
                                  f"log {tree.parent / (tree.name + '.make.log')})")
            text = path.read_text().strip()
            if text.startswith("PASS"):
                results[test] = (True, text)
            elif text.startswith("FAIL"):
                reason = first_failure(build / "logs" / f"{test}.log")
                results[test] = (False, text.split(",")[0] + (f" ({reason})" if reason else ""))
            else:
                raise MutateError(f"{label}: {test} result '{text}' is neither PASS nor FAIL")
        say(f"{label}: tests finished in {time.time() - started:.0f} s")
        return results

    def baseline(self, tests):
        if self.baseline_source == "results":
            return self.recorded(tests)
        tree = WORK / "baseline" / "tree"
        make_copy(tree, self.commit)
        say(f"baseline: running {' '.join(tests)} on the unmodified copy")
        return self.run_tests(tree, sorted(tests), "baseline")

    def recorded(self, tests):
        """Results of the same tests on the checkout itself, from this make run."""
        folder = pathlib.Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "results"
        results = {}
        for test in tests:
            path = folder / f"{test}.result"
            text = path.read_text().strip() if path.exists() else ""
            results[test] = (text.startswith("PASS"), text or f"no result in {folder}")
        say("baseline: " + ", ".join(f"{test} {detail.split()[0]}" for test, (_, detail) in sorted(results.items())))
        return results

    def mutant(self, row):
        tree = WORK / row["id"] / "tree"
        make_copy(tree, self.commit)
        where, notes, diff, broken = plant(row, tree)
        (WORK / row["id"] / "mutation.diff").write_text(diff)
        say(f"{row['id']}: {row['operator']} at {where}" + (f" ({', '.join(notes)})" if notes else "") +
            f": {row['original']} -> {row['mutated']}")
        results = self.run_tests(tree, row["tests"].split(), row["id"])
        return where, notes, broken, results

    def stop(self):
        with self.lock:
            for process in list(self.processes):
                try:
                    os.killpg(process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass


def judge(outcome, baseline):
    """Verdict of one row: caught, missed or error, and its detail."""
    if isinstance(outcome, Exception):
        return "error", str(outcome)
    where, notes, broken, results = outcome
    for test in results:
        passed, detail = baseline.get(test, (False, "no baseline run"))
        if not passed:
            return "error", f"{test} fails without the mutation ({detail}), so it cannot show a catch"
    failed = [test for test, (passed, _) in results.items() if not passed]
    location = f"at {where}" + (f", {', '.join(notes)}" if notes else "")
    if failed:
        detail = ", ".join(f"{test} {results[test][1]}" for test in failed)
        if broken:
            return "caught", f"{location}; the mutant does not build, and {detail} failed at its build step"
        return "caught", f"{location}; {detail}"
    if broken:
        return "error", f"{location}; the mutant does not build, yet every test passed, so the tests do not read the file"
    return "missed", f"{location}; " + ", ".join(f"{test} {detail}" for test, (_, detail) in results.items())


def run_rows(rows, args):
    WORK.mkdir(parents=True, exist_ok=True)
    runner = Runner(args)
    tests = sorted({test for row in rows for test in row["tests"].split()})
    verdicts = {}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            baseline_job = pool.submit(runner.baseline, tests)
            jobs = {row["id"]: pool.submit(runner.mutant, row) for row in rows}
            try:
                baseline = baseline_job.result()
            except Exception as error:
                say(f"baseline: {error}")
                baseline = {}
            for row in rows:
                try:
                    outcome = jobs[row["id"]].result()
                except Exception as error:
                    outcome = error if isinstance(error, MutateError) else \
                        MutateError(f"{row['id']}: script error {type(error).__name__}: {error}")
                verdicts[row["id"]] = judge(outcome, baseline)
                verdict, detail = verdicts[row["id"]]
                say(f"{row['id']}: {verdict.upper()} {detail}")
    except KeyboardInterrupt:
        runner.stop()
        raise
    return verdicts


def select(rows, identifiers):
    by_id = {row["id"]: row for row in rows}
    missing = [identifier for identifier in identifiers if identifier not in by_id]
    if missing:
        raise MutateError(f"no row {', '.join(missing)} in table.csv")
    return [by_id[identifier] for identifier in identifiers]


def run(args):
    rows = select(read_table(), args.ids)
    verdicts = run_rows(rows, args)
    return 0 if all(verdict == "caught" for verdict, _ in verdicts.values()) else 1


def check_bookkeeping(rows):
    """Equivalent and retired rows need a reason; ids must run without a gap."""
    problems = []
    by_id = {row["id"]: row for row in rows}
    equivalent = read_csv(EQUIVALENT, EQUIVALENT_COLUMNS, required=False)
    retired = read_csv(RETIRED, RETIRED_COLUMNS, required=False)
    for entry in equivalent:
        if entry["id"] not in by_id:
            problems.append(f"equivalent.csv: {entry['id']} is not in table.csv, and an equivalent row stays listed")
        if not entry["reason"].strip():
            problems.append(f"equivalent.csv: {entry['id']} has no written reason")
        replacement = by_id.get(entry["replacement"])
        if replacement is None:
            problems.append(f"equivalent.csv: {entry['id']} names no drawn replacement row")
        elif id_number(entry["replacement"]) <= id_number(entry["id"]):
            problems.append(f"equivalent.csv: replacement {entry['replacement']} was not drawn after {entry['id']}")
    for entry in retired:
        if entry["id"] in by_id:
            problems.append(f"retired.csv: {entry['id']} is still in table.csv")
        if not entry["reason"].strip():
            problems.append(f"retired.csv: {entry['id']} has no written reason")
    numbers = sorted(id_number(identifier) for identifier in list(by_id) + [entry["id"] for entry in retired])
    if numbers != list(range(1, len(numbers) + 1)):
        problems.append(f"ids {numbers} do not run from M01 without a gap, so a row left without a reason in retired.csv")
    replaced = {entry["replacement"] for entry in equivalent}
    equivalent_ids = {entry["id"] for entry in equivalent}
    for identifier in replaced & equivalent_ids:
        say(f"note: replacement {identifier} is itself listed as equivalent")
    return equivalent_ids, problems


def check(args):
    rows = read_table()
    equivalent_ids, problems = check_bookkeeping(rows)
    counted = [row for row in rows if row["id"] not in equivalent_ids]
    for row in rows:
        if row["id"] in equivalent_ids:
            say(f"{row['id']}: listed as equivalent, not run")
    if len(counted) < 3:
        problems.append(f"only {len(counted)} counted rows, at least 3 are needed")
    if not any(kind_of(row["file"]) == "lpf" or row["file"].startswith("mk/") for row in counted):
        problems.append("no counted row lies in the constraints or the flow settings")
    for problem in problems:
        say(f"FAIL {problem}")

    verdicts = run_rows(counted, args) if counted else {}
    if args.record:
        record(pathlib.Path(args.record), rows, verdicts, equivalent_ids, args.commit)
    tally = {}
    for verdict, _ in verdicts.values():
        tally[verdict] = tally.get(verdict, 0) + 1
    say("summary: " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(tally.items())) +
        f", {len(equivalent_ids)} equivalent")
    failed = problems or any(verdict != "caught" for verdict, _ in verdicts.values())
    say("FAIL" if failed else "PASS every counted row was caught")
    return 1 if failed else 0


def record(path, rows, verdicts, equivalent_ids, commit):
    if commit:
        source = f"commit {resolve(commit)[:10]}"
    else:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short=10", "HEAD"],
                              capture_output=True, text=True).stdout.strip()
        source = f"the working tree on {head}"
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/mutate.py check --record on {source}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["id", "file", "operator", "tests", "result", "detail"])
        for row in rows:
            if row["id"] in equivalent_ids:
                verdict, detail = "equivalent", "see equivalent.csv"
            else:
                verdict, detail = verdicts.get(row["id"], ("error", "not run"))
            detail = re.sub(re.escape(str(WORK)), "build/mutate", detail)
            writer.writerow([row["id"], row["file"], row["operator"], row["tests"], verdict, detail])
    say(f"results written to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("draw", help="append newly drawn rows to the table")
    drawing.add_argument("--seed", type=int, default=1)
    drawing.add_argument("--count", type=int, default=10)
    drawing.add_argument("--constraint-rows", type=int, default=2)
    drawing.add_argument("--commit", default="HEAD", help="draw from the files of this commit")
    drawing.add_argument("--lines", action="append", default=[], metavar="PATH:FIRST-LAST",
                         help="draw only from these lines of the commit, repeatable")
    drawing.add_argument("--tests", help="catching tests of every drawn row instead of those of its unit")
    drawing.add_argument("--dry-run", action="store_true")

    for name, text in (("run", "run the named rows"), ("check", "run every row and require a catch")):
        sub = commands.add_parser(name, help=text)
        sub.add_argument("--jobs", type=int, default=6)
        sub.add_argument("--limit", type=int, default=420, help="seconds allowed for one copy's tests")
        sub.add_argument("--commit", help="copy this commit instead of the working tree")
        sub.add_argument("--baseline", choices=["copy", "results"], default="copy",
                         help="run the tests on an unmodified copy, or read their results from $BUILD/results")
        if name == "run":
            sub.add_argument("ids", nargs="+")
        else:
            sub.add_argument("--record", help="write the verdicts to this CSV file")

    args = parser.parse_args()
    try:
        return {"draw": draw, "run": run, "check": check}[args.command](args)
    except MutateError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

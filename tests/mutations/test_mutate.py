#!/usr/bin/env python3
"""Mutation script tests"""
import csv
import pathlib
import random
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import mutate  # noqa: E402

COUNTER = """// Counter
module counter (
    input clk,
    input rst,
    output reg [3:0] count
);
    always @(posedge clk)
        if (rst)
            count <= 4'd0;
        else if (count != 4'd9) // wrap at nine
            count <= count + 4'd1;
endmodule
"""


def row_for(file, anchor, before, after, original, mutated, line="10", identifier="M01"):
    return {"id": identifier, "draw": "1", "file": file, "line": line, "before": before,
            "anchor": anchor, "after": after, "operator": "swap-eq-ne",
            "original": original, "mutated": mutated, "tests": "pinout-check"}


class Tree:
    """A scratch tree with the counter in rtl/counter.v."""

    def __init__(self, text=COUNTER, name="rtl/counter.v"):
        self.folder = tempfile.TemporaryDirectory()
        self.root = pathlib.Path(self.folder.name)
        self.add(name, text)

    def add(self, name, text):
        path = self.root / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)

    def read(self, name="rtl/counter.v"):
        return (self.root / name).read_text()


COUNTER_ROW = row_for("rtl/counter.v", "else if ( count != 4'd9 )", "count <= 4'd0 ;",
                      "count <= count + 4'd1 ;", "count != 4'd9", "count == 4'd9")


class Tokens(unittest.TestCase):
    def test_normalize_ignores_spacing_and_comments(self):
        code = mutate.strip_comments("  else if(count!=4'd9) // wrap /* x */", "verilog")
        self.assertEqual(mutate.normalize(code, "verilog"), "else if ( count != 4'd9 )")

    def test_block_comment_keeps_lines(self):
        text = "a = 1; /* one\ntwo */ b = 2;"
        self.assertEqual(mutate.strip_comments(text, "verilog").split("\n")[1].strip(), "b = 2;")

    def test_lpf_comment(self):
        code = mutate.strip_comments('LOCATE COMP "a" SITE "A1"; # pin', "lpf")
        self.assertEqual(mutate.normalize(code, "lpf"), 'LOCATE COMP "a" SITE "A1";')


class Operators(unittest.TestCase):
    def mutations(self, line):
        texts = mutate.normalize(line, "verilog").split()
        return {(operator, replacement) for operator, _, _, replacement in mutate.verilog_mutations(texts)}

    def test_comparison(self):
        found = self.mutations("x <= (a < b) && c;")
        self.assertIn(("relax-compare", "<="), found)
        self.assertIn(("swap-operands", "b < a"), found)
        self.assertIn(("swap-and-or", "||"), found)

    def test_no_swap_across_higher_precedence(self):
        found = self.mutations("x = a * b - c;")
        self.assertNotIn(("swap-operands", "c - b"), found)

    def test_constant_keeps_width(self):
        self.assertEqual(mutate.bump_number("4'hF"), "4'hE")
        self.assertEqual(mutate.bump_number("3'b011"), "3'b100")
        self.assertEqual(mutate.bump_number("1'b1"), "1'b0")

    def test_declarations_and_loops_are_skipped(self):
        self.assertEqual(self.mutations("reg [3:0] count;"), set())
        self.assertEqual(self.mutations("for (i = 0; i < 4; i = i + 1)"), set())

    def test_bit_select(self):
        self.assertIn(("bit-select", "flags [ 2 ]"), self.mutations("x = flags[3];"))

    def test_lpf_frequency(self):
        texts = mutate.normalize('FREQUENCY PORT "clk" 250 MHZ;', "lpf").split()
        found = mutate.lpf_mutations(texts, set(), {}, random.Random(1))
        self.assertEqual([item[0] for item in found], ["change-frequency"])
        self.assertEqual(found[0][3], "125")


class Location(unittest.TestCase):
    def test_plant_in_place(self):
        tree = Tree()
        where, notes, _, broken = mutate.plant(dict(COUNTER_ROW), tree.root)
        self.assertEqual(where, "rtl/counter.v:10")
        self.assertIn("else if (count == 4'd9) // wrap at nine", tree.read())
        self.assertFalse(broken)

    def test_moved_line_is_followed(self):
        tree = Tree(COUNTER.replace("module counter (", "// Moved\n\n\nmodule counter ("))
        where, notes, _, _ = mutate.plant(dict(COUNTER_ROW), tree.root)
        self.assertEqual(where, "rtl/counter.v:13")
        self.assertEqual(notes, ["drawn at line 10"])

    def test_line_moved_to_another_file(self):
        tree = Tree("// Empty\n")
        tree.add("rtl/other/counter_next.v", COUNTER)
        where, notes, _, _ = mutate.plant(dict(COUNTER_ROW), tree.root)
        self.assertEqual(where, "rtl/other/counter_next.v:10")
        self.assertEqual(notes, ["moved from rtl/counter.v"])

    def test_rewritten_line_fails(self):
        tree = Tree(COUNTER.replace("count != 4'd9", "count != LIMIT"))
        with self.assertRaisesRegex(mutate.MutateError, "re-anchor"):
            mutate.plant(dict(COUNTER_ROW), tree.root)

    def test_duplicate_without_context_fails(self):
        doubled = COUNTER.replace("endmodule\n", "    always @(posedge clk)\n        if (rst)\n"
                                  "            count <= 4'd0;\n        else if (count != 4'd9)\n"
                                  "            count <= count + 4'd1;\nendmodule\n")
        tree = Tree(doubled)
        with self.assertRaisesRegex(mutate.MutateError, "does not tell apart"):
            mutate.plant(dict(COUNTER_ROW), tree.root)

    def test_fragment_must_be_on_the_line(self):
        row = dict(COUNTER_ROW, original="count == 4'd3")
        with self.assertRaisesRegex(mutate.MutateError, "occurs 0 times"):
            tree = Tree()
            mutate.plant(row, tree.root)

    def test_broken_mutant_is_flagged(self):
        row = dict(COUNTER_ROW, mutated="count !=")
        tree = Tree()
        _, _, _, broken = mutate.plant(row, tree.root)
        self.assertTrue(broken)


class Verdicts(unittest.TestCase):
    def test_missed_caught_and_baseline(self):
        passing = {"t": (True, "PASS 1s")}
        failing = {"t": (False, "FAIL exit status 1")}
        self.assertEqual(mutate.judge(("f:1", [], False, failing), passing)[0], "caught")
        self.assertEqual(mutate.judge(("f:1", [], False, passing), passing)[0], "missed")
        self.assertEqual(mutate.judge(("f:1", [], False, failing), failing)[0], "error")
        self.assertEqual(mutate.judge(("f:1", [], False, failing), {})[0], "error")
        self.assertEqual(mutate.judge(("f:1", [], True, passing), passing)[0], "error")
        verdict, detail = mutate.judge(("f:1", [], True, failing), passing)
        self.assertEqual(verdict, "caught")
        self.assertIn("does not build", detail)
        self.assertEqual(mutate.judge(mutate.MutateError("x"), passing)[0], "error")


class Ranges(unittest.TestCase):
    def test_ranges_by_file(self):
        ranges = mutate.line_ranges(["rtl/a.v:10-20", "rtl/a.v:30-30", "rtl/b.v:1-5"])
        self.assertEqual(ranges, {"rtl/a.v": [(10, 20), (30, 30)], "rtl/b.v": [(1, 5)]})
        self.assertEqual(mutate.line_ranges([]), {})

    def test_bad_range(self):
        for spec in ("rtl/a.v", "rtl/a.v:20-10", "rtl/a.v:x-3"):
            with self.assertRaisesRegex(mutate.MutateError, "PATH:FIRST-LAST"):
                mutate.line_ranges([spec])


class Bookkeeping(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        root = pathlib.Path(self.folder.name)
        self.saved = (mutate.TABLE, mutate.EQUIVALENT, mutate.RETIRED, mutate.ROOT)
        mutate.ROOT = root
        mutate.TABLE, mutate.EQUIVALENT, mutate.RETIRED = (root / "table.csv", root / "equivalent.csv",
                                                           root / "retired.csv")
        self.write(mutate.TABLE, mutate.COLUMNS,
                   [dict(COUNTER_ROW, id=f"M0{number}") for number in (1, 2, 3)])

    def tearDown(self):
        mutate.TABLE, mutate.EQUIVALENT, mutate.RETIRED, mutate.ROOT = self.saved
        self.folder.cleanup()

    def write(self, path, columns, rows):
        with open(path, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)

    def problems(self):
        return mutate.check_bookkeeping(mutate.read_table())[1]

    def test_clean(self):
        self.assertEqual(self.problems(), [])

    def test_equivalent_needs_reason_and_later_replacement(self):
        self.write(mutate.EQUIVALENT, mutate.EQUIVALENT_COLUMNS,
                   [{"id": "M02", "replacement": "M01", "reason": " "}])
        problems = " ".join(self.problems())
        self.assertIn("no written reason", problems)
        self.assertIn("not drawn after", problems)

    def test_equivalent_without_replacement(self):
        self.write(mutate.EQUIVALENT, mutate.EQUIVALENT_COLUMNS,
                   [{"id": "M02", "replacement": "M09", "reason": "same logic"}])
        self.assertIn("names no drawn replacement", " ".join(self.problems()))

    def test_row_removed_without_reason(self):
        rows = mutate.read_table()
        self.write(mutate.TABLE, mutate.COLUMNS, [rows[0], rows[2]])
        self.assertIn("without a gap", " ".join(self.problems()))
        self.write(mutate.RETIRED, mutate.RETIRED_COLUMNS, [{"id": "M02", "reason": "its logic was deleted"}])
        self.assertEqual(self.problems(), [])

    def test_malformed_table(self):
        mutate.TABLE.write_text("id,file\nM01,x\n")
        with self.assertRaisesRegex(mutate.MutateError, "header"):
            mutate.read_table()


if __name__ == "__main__":
    unittest.main(verbosity=2)

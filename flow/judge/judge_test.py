#!/usr/bin/env python3
# ==========================================================================
# judge_test.py
# Unit tests of the judge's KLayout DRC split
# ==========================================================================

import tempfile
import unittest
from pathlib import Path

import judge

FLOP = "DFFHQNx1_ASAP7_75t_R"
IO_FLOP = "DFFHQx4_ASAP7_75t_R"


def cell(name, master, x0, y0, width=1.08):
    return {"name": name, "master": master, "kind": "cell", "x0": x0, "y0": y0, "x1": x0 + width, "y1": y0 + 0.27,
            "area_um2": width * 0.27}


def cells(*rows):
    return {row["name"]: row for row in rows}


class Split(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, relative, text):
        path = self.root / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        return path

    def figures(self, relative, rules, strides="1 1"):
        lines = ["grt_overflow_last 0", "router_drc_markers 0", f"klayout_drc_markers {sum(rules.values())}",
                 "klayout_drc_windows 10", f"klayout_drc_strides {strides}"]
        lines += [f"klayout_drc {rule} {count}" for rule, count in rules.items()]
        self.write(f"{relative}/figures.txt", "\n".join(lines) + "\n")
        return judge.routing(self.root / relative)

    # Figures files as the flows write them, read by the judge's own readers
    def test_flop_markers_within_added_flops(self):
        rerun = self.figures("rerun", {"V4.M5.AUX.2": 900, "LIG.S.4-5": 40, "V1.S.4": 40})
        run = self.figures("planned", {"V4.M5.AUX.2": 900, "LIG.S.4-5": 43, "V1.S.4": 43})
        floor = {"klayout_rules": rerun["klayout_rules"]}
        start = cells(*(cell(f"u_io_{n}", IO_FLOP, 10.0 * n, 0.0) for n in range(40)))
        final = dict(start, **cells(*(cell(f"gbp_wr0_s1_b{n}", FLOP, 5.0 * n, 50.0) for n in range(3))))
        new = judge.new_markers(run["klayout_rules"], floor)
        lattice = judge.checked_lattice(self.root / "planned", run["klayout_strides"])
        split = judge.explain_markers(new, judge.top_flops(start, lattice), judge.top_flops(final, lattice))
        self.assertEqual(new, {"LIG.S.4-5": 3, "V1.S.4": 3})
        self.assertEqual((split["new"], split["added_flops"], split["explained"], split["unexplained"]), (6, 3, 6, 0))

    def test_unexplained_markers_remain(self):
        new = {"LIG.S.4-5": 5, "V1.S.4": 2, "M2.S.1": 1}
        split = judge.explain_markers(new, {IO_FLOP: 8}, {IO_FLOP: 8, FLOP: 3})
        self.assertEqual(split["rules"]["LIG.S.4-5"], {"new": 5, "carried": 3, "explained": 3})
        self.assertEqual(split["rules"]["V1.S.4"], {"new": 2, "carried": 3, "explained": 2})
        self.assertEqual((split["new"], split["explained"], split["unexplained"]), (8, 5, 3))

    def test_no_added_flop_explains_nothing(self):
        split = judge.explain_markers({"LIG.S.4-5": 2, "V1.S.4": 2}, {FLOP: 5}, {FLOP: 5})
        self.assertEqual((split["explained"], split["unexplained"]), (0, 4))
        split = judge.explain_markers({"V1.S.4": 1}, {FLOP: 5}, {FLOP: 3})
        self.assertEqual((split["added_flops"], split["explained"], split["unexplained"]), (-2, 0, 1))

    def test_clean_run(self):
        split = judge.explain_markers({}, {}, {FLOP: 4})
        self.assertEqual((split["new"], split["added_flops"], split["explained"], split["unexplained"]), (0, 4, 0, 0))

    def test_bar_counts_every_new_marker(self):
        floor = {"klayout_rules": {"LIG.S.4-5": 10, "M2.S.1": 2}}
        self.assertEqual(judge.new_markers({"LIG.S.4-5": 12, "M2.S.1": 1, "V1.S.4": 4}, floor),
                         {"LIG.S.4-5": 2, "V1.S.4": 4})

    def test_only_kit_flops_count(self):
        found = judge.top_flops(cells(cell("a", FLOP, 0, 0), cell("b", "DFFLQNx1_ASAP7_75t_R", 2, 0),
                                      cell("c", "SDFHx1_ASAP7_75t_R", 4, 0), cell("d", "BUFx4_ASAP7_75t_R", 6, 0),
                                      cell("e", "DFFHQNx2_ASAP7_75t_SL", 8, 0)), None)
        self.assertEqual(found, {FLOP: 1, "DFFHQNx2_ASAP7_75t_SL": 1})

    # Lattice of 20 um windows from (0, 0), 10 x 10, every 4th column and
    # line checked from column and line 2
    def sampled(self):
        self.write("planned/drc/main/windows.txt",
                   "# lattice 0 0 80000 10 10 0.00025\n# stride 4\n/w/window_2_2.oas 2 2 0a\n")
        return judge.checked_lattice(self.root / "planned", "4 2")

    def test_sample_counts_flops_on_checked_windows(self):
        lattice = self.sampled()
        rows = cells(cell("inside", FLOP, 45.0, 45.0), cell("outside", FLOP, 65.0, 45.0),
                     cell("across", FLOP, 59.5, 45.0), cell("far", FLOP, 125.0, 125.0))
        self.assertEqual(judge.top_flops(rows, lattice), {FLOP: 3})
        self.assertEqual(sorted(name for name, row in rows.items() if judge.on_checked(row, lattice)),
                         ["across", "far", "inside"])

    def test_whole_die_needs_no_lattice(self):
        self.assertIsNone(judge.checked_lattice(self.root / "planned", "1 1"))

    # Inputs that cannot be read stop the judge
    def test_figures_without_strides(self):
        self.write("planned/figures.txt", "grt_overflow_last 0\nrouter_drc_markers 0\nklayout_drc_markers 0\n")
        routed = judge.routing(self.root / "planned")
        with self.assertRaises(judge.Unreadable):
            judge.checked_lattice(self.root / "planned", routed["klayout_strides"])

    def test_sample_without_lattice(self):
        with self.assertRaises(judge.Unreadable):
            judge.checked_lattice(self.root / "planned", "4 2")
        self.write("planned/drc/main/windows.txt", "# stride 4\n")
        with self.assertRaises(judge.Unreadable):
            judge.checked_lattice(self.root / "planned", "4 2")
        self.write("planned/drc/main/windows.txt", "# lattice 0 0 80000 10 10 0.00025\n# stride 3\n")
        with self.assertRaises(judge.Unreadable):
            judge.checked_lattice(self.root / "planned", "4 2")

    def test_cells_without_master(self):
        self.write("judge/planned/cells.tsv", "name\tkind\tstatus\tx0\ty0\tx1\ty1\tarea_um2\n"
                   "a\tcell\tPLACED\t0\t0\t1\t1\t1\n")
        with self.assertRaises(judge.Unreadable):
            judge.cells(self.root / "judge" / "planned")

    def test_rules_that_do_not_add_up(self):
        self.write("planned/figures.txt", "grt_overflow_last 0\nrouter_drc_markers 0\nklayout_drc_markers 5\n"
                   "klayout_drc LIG.S.4-5 4\n")
        with self.assertRaises(judge.Unreadable):
            judge.routing(self.root / "planned")


if __name__ == "__main__":
    unittest.main()

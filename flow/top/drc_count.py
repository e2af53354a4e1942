#!/usr/bin/env python3
# ==========================================================================
# drc_count.py
# KLayout DRC markers of the whole die, by rule
# ==========================================================================

import argparse
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class Unreadable(Exception):
    pass


def rule_name(category):
    rule = (category or "").strip().strip("'").strip()
    # The deck leaves M1.S.2 unnamed and runs some names into their text
    rule = (rule or "M1.S.2").split(" :")[0]
    half = len(rule) // 2
    if len(rule) % 2 == 0 and rule == rule[:half] * 2:
        rule = rule[:half]
    return "_".join(rule.split())


def markers(path, dbu):
    """Yield the rule and the bounding box (in database units) of each marker."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    for item in root.iter("item"):
        rule = rule_name(item.findtext("category"))
        values = [value.text or "" for value in item.iter("value")]
        points = [float(x) for text in values for x in NUMBER.findall(text)]
        if not values or len(points) < 2 or len(points) % 2:
            raise Unreadable(f"{path}: marker of {rule} without coordinates: {values!r}")
        xs = [round(x / dbu) for x in points[0::2]]
        ys = [round(y / dbu) for y in points[1::2]]
        yield rule, (min(xs), min(ys), max(xs), max(ys))


def read_windows(path):
    lattice, windows, stride = None, [], 1
    for number, line in enumerate(open(path), 1):
        parts = line.split()
        if parts[:2] == ["#", "lattice"] and len(parts) == 8:
            x0, y0, step, columns, lines = map(int, parts[2:7])
            lattice = (x0, y0, step, columns, lines, float(parts[7]))
        elif parts[:2] == ["#", "stride"] and len(parts) == 3 and parts[2].isdigit() and int(parts[2]) > 0:
            stride = int(parts[2])
        elif len(parts) == 4 and not parts[0].startswith("#"):
            windows.append((parts[0], int(parts[1]), int(parts[2])))
        else:
            raise Unreadable(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if lattice is None:
        raise Unreadable(f"{path}: no lattice line")
    # a sample keeps every stride-th column and line, half a stride in
    columns, lines = lattice[3], lattice[4]
    offsets = (min(stride // 2, columns - 1), min(stride // 2, lines - 1))
    expected = {(c, l) for c in range(columns) for l in range(lines)
                if c % stride == offsets[0] and l % stride == offsets[1]}
    found = [(c, l) for _, c, l in windows]
    if set(found) != expected or len(set(found)) != len(found):
        raise Unreadable(f"{path}: {len(windows)} windows do not cover a {columns} x {lines} lattice "
                         f"at a stride of {stride}")
    return lattice, windows, stride


def owner(box, lattice):
    """Window that holds the centre of a box; the edge windows take what lies beyond the die."""
    x0, y0, step, columns, lines, _ = lattice
    centre_x2, centre_y2 = box[0] + box[2], box[1] + box[3]
    column = math.floor((centre_x2 - 2 * x0) / (2 * step))
    line = math.floor((centre_y2 - 2 * y0) / (2 * step))
    return min(max(column, 0), columns - 1), min(max(line, 0), lines - 1)


def main():
    parser = argparse.ArgumentParser(description="Count the markers of a tiled KLayout DRC run by rule.")
    parser.add_argument("windows", nargs="+", help="windows.txt of each set of drc_windows.py")
    parser.add_argument("--markers", help="write every counted marker to this file")
    args = parser.parse_args()

    counts, kept, total, strides = Counter(), [], 0, []
    try:
        for listing in args.windows:
            lattice, windows, stride = read_windows(listing)
            total += len(windows)
            strides.append(stride)
            for path, column, line in windows:
                report = os.path.splitext(path)[0] + ".lyrdb"
                for rule, box in markers(report, lattice[5]):
                    if owner(box, lattice) == (column, line):
                        counts[rule] += 1
                        kept.append((rule, tuple(value * lattice[5] for value in box)))
    except Unreadable as error:
        sys.exit(f"drc_count.py: {error}")

    if args.markers:
        with open(args.markers, "w") as listing:
            listing.write("rule\tx0\ty0\tx1\ty1\n")
            for rule, box in sorted(kept):
                listing.write(rule + "\t" + "\t".join(f"{value:.3f}" for value in box) + "\n")

    print(f"{'klayout_drc_windows':<28} {total}")
    print(f"{'klayout_drc_strides':<28} {' '.join(str(stride) for stride in strides)}")
    print(f"{'klayout_drc_markers':<28} {sum(counts.values())}")
    for rule, count in sorted(counts.items()):
        print(f"{'klayout_drc ' + rule:<28} {count}")


if __name__ == "__main__":
    main()

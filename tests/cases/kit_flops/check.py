#!/usr/bin/env python3
# ==========================================================================
# check.py
# Markers of isolated kit cells against their table
# ==========================================================================

import argparse
import csv
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow" / "judge"))
import judge  # noqa: E402

# A marker belongs to the instance whose box, grown by this much, holds its
# centre. The well taps sit 1 um away.
REACH_UM = 0.1


class Unreadable(Exception):
    pass


def table(path):
    expected = {}
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "master":
            continue
        if len(words) < 2 or words[0] in expected:
            raise Unreadable(f"{path}:{number}: cannot read '{line.rstrip()}'")
        expected[words[0]] = Counter() if words[1:] == ["none"] else Counter(words[1:])
    if not expected:
        raise Unreadable(f"{path}: no master")
    return expected


def rows(path, columns):
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        found = list(reader)
    if reader.fieldnames != columns:
        raise Unreadable(f"{path}: header is {reader.fieldnames}, not {columns}")
    for row in found:
        for key in columns:
            if key not in ("name", "master", "rule"):
                row[key] = float(row[key])
    return found


def total(path):
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "klayout_drc_markers":
            return int(words[1])
    raise Unreadable(f"{path}: no klayout_drc_markers line")


def main():
    parser = argparse.ArgumentParser(description="Markers of isolated kit cells against their table")
    parser.add_argument("--table", required=True, help="expected markers of one instance, by master")
    parser.add_argument("--instances", required=True, help="instances.tsv of layout.py")
    parser.add_argument("--markers", required=True, help="markers.tsv of drc.sh")
    parser.add_argument("--counts", required=True, help="drc.txt of drc.sh")
    args = parser.parse_args()

    try:
        expected = table(args.table)
        instances = rows(args.instances, ["name", "master", "x0", "y0", "x1", "y1"])
        markers = rows(args.markers, ["rule", "x0", "y0", "x1", "y1"])
        counted = total(args.counts)
    except (OSError, ValueError, Unreadable) as error:
        print(f"check.py: cannot check: {error}")
        sys.exit(2)
    if not instances or counted != len(markers):
        print(f"check.py: cannot check: {len(instances)} instances, {len(markers)} markers listed "
              f"against {counted} counted")
        sys.exit(2)

    # Markers by instance
    found = {row["name"]: Counter() for row in instances}
    failed = []
    for marker in markers:
        x = (marker["x0"] + marker["x1"]) / 2
        y = (marker["y0"] + marker["y1"]) / 2
        owners = [row["name"] for row in instances
                  if row["x0"] - REACH_UM <= x <= row["x1"] + REACH_UM
                  and row["y0"] - REACH_UM <= y <= row["y1"] + REACH_UM]
        if len(owners) != 1:
            failed.append(f"{marker['rule']} at ({x:.3f}, {y:.3f}) belongs to no one instance")
            continue
        found[owners[0]][marker["rule"]] += 1

    # Every instance against its master's row
    for master, rules in expected.items():
        names = [row["name"] for row in instances if row["master"] == master]
        if not names:
            failed.append(f"{master} is not placed")
            continue
        wrong = [name for name in names if found[name] != rules]
        summed = sum((found[name] for name in names), Counter())
        figures = " ".join(f"{rule} {count}" for rule, count in sorted(summed.items())) or "no marker"
        print(f"{'FAIL' if wrong else 'pass':<5} {master:<24} {len(names)} instances  {figures}")
        for name in wrong:
            failed.append(f"{name}: {dict(found[name]) or 'no marker'}, expected {dict(rules) or 'none'}")

    # The judge explains new markers with its own copy of the flop rows
    for master, rules in judge.FLOP_MARKERS.items():
        if master not in expected:
            failed.append(f"{master} is explained by the judge but not measured here")
        elif any(expected[master][rule] != rules.get(rule, 0) for rule in judge.FLOP_RULES):
            failed.append(f"{master}: the judge counts {rules}, the table {dict(expected[master])}")

    for line in failed:
        print(f"FAIL  {line}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==========================================================================
# drc_compare.py
# New KLayout DRC markers of a run against a reference
# ==========================================================================

import argparse
import sys
from collections import Counter
from pathlib import Path


class Unreadable(Exception):
    pass


def counts(path):
    """Rule counts of a drc.txt or figures.txt; the total must match them."""
    rules, total = {}, None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for line in lines:
        parts = line.split()
        if not parts or not parts[0].startswith("klayout_drc"):
            continue
        if parts[0] == "klayout_drc":
            if len(parts) != 3 or not parts[2].isdigit() or parts[1] in rules:
                raise Unreadable(f"{path}: cannot read '{line}'")
            rules[parts[1]] = int(parts[2])
        elif parts[0] == "klayout_drc_markers":
            if len(parts) != 2 or not parts[1].isdigit():
                raise Unreadable(f"{path}: cannot read '{line}'")
            total = int(parts[1])
    if total is None:
        raise Unreadable(f"{path}: no klayout_drc_markers line")
    if sum(rules.values()) != total:
        raise Unreadable(f"{path}: rules add up to {sum(rules.values())}, not {total}")
    return rules


def marker_list(path):
    found = Counter()
    try:
        rows = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    if not rows or rows[0].split("\t") != ["rule", "x0", "y0", "x1", "y1"]:
        raise Unreadable(f"{path}: not a marker list")
    for row in rows[1:]:
        parts = row.split("\t")
        if len(parts) != 5:
            raise Unreadable(f"{path}: cannot read '{row}'")
        found[tuple(parts)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Compare the KLayout DRC counts of a run with a reference, rule by rule. "
                    "Exit 0 when no rule has more markers than the reference, 1 when one has, "
                    "2 when an input cannot be read.")
    parser.add_argument("reference", help="drc.txt or figures.txt of the reference (the rerun)")
    parser.add_argument("run", help="drc.txt or figures.txt of the run")
    parser.add_argument("--reference-markers", help="markers.tsv of the reference")
    parser.add_argument("--run-markers", help="markers.tsv of the run, to list where the new markers lie")
    parser.add_argument("--limit", type=int, default=10, help="new markers listed per rule")
    args = parser.parse_args()

    try:
        reference, run = counts(args.reference), counts(args.run)
        listed = bool(args.reference_markers and args.run_markers)
        if listed:
            before, after = marker_list(args.reference_markers), marker_list(args.run_markers)
            if sum(before.values()) != sum(reference.values()) or sum(after.values()) != sum(run.values()):
                raise Unreadable("the marker lists do not match the counts")
    except Unreadable as error:
        print(f"drc_compare.py: {error}", file=sys.stderr)
        return 2

    # Rule table
    print(f"{'rule':<24} {'reference':>10} {'run':>10} {'new':>8}")
    new = {}
    for rule in sorted(set(reference) | set(run)):
        extra = max(0, run.get(rule, 0) - reference.get(rule, 0))
        if extra:
            new[rule] = extra
        print(f"{rule:<24} {reference.get(rule, 0):>10} {run.get(rule, 0):>10} {extra:>8}")
    print(f"{'total':<24} {sum(reference.values()):>10} {sum(run.values()):>10} {sum(new.values()):>8}")

    # Places of the new markers
    if listed:
        unmatched = after - before
        for rule in sorted(new):
            places = sorted(key[1:] for key in unmatched.elements() if key[0] == rule)
            for place in places[:args.limit]:
                print(f"new {rule} at ({place[0]}, {place[1]}) ({place[2]}, {place[3]}) um")
            if len(places) > args.limit:
                print(f"new {rule}: {len(places) - args.limit} more")

    if new:
        print(f"FAIL {sum(new.values())} new markers in {len(new)} rules: "
              + ", ".join(f"{rule} +{count}" for rule, count in sorted(new.items())))
        return 1
    print("pass no rule above the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())

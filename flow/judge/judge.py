#!/usr/bin/env python3
# ==========================================================================
# judge.py
# Acceptance bars of the baseline and planned chips
# ==========================================================================

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

from stages import Refused, read_owner_record

MODES = ("func", "coresync")
CORNERS = ("slow", "fast")
SETUP_LIMIT_PCT = 1.0
AREA_LIMIT_PCT = 3.0
PLAN_LIMIT_S = 900.0
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Markers that the kit's own layout of each positive-edge flop carries on
# every instance, whatever its placement and routing. flow/top/drc_test.sh
# measures them on isolated instances (tests/cases/kit_flops).
FLOP_RULES = ("LIG.S.4-5", "V1.S.4")
FLOP_MARKERS = {f"{cell}_ASAP7_75t_{threshold}": {"LIG.S.4-5": 1, "V1.S.4": 1}
                for cell in ("DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "DFFHQx4") for threshold in ("R", "L", "SL")}


class Unreadable(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path}: missing or empty")
    return path


def figures(path):
    values = {}
    for line in need(path).read_text().splitlines():
        parts = line.split(None, 1)
        if len(parts) == 2:
            values[parts[0]] = parts[1].strip()
    return values


def number(values, key, path):
    if key not in values:
        raise Unreadable(f"{path}: no figure {key}")
    try:
        return float(values[key])
    except ValueError:
        raise Unreadable(f"{path}: figure {key} is '{values[key]}'")


# ==========================================================================
# Bus table
# ==========================================================================

ENDPOINT = re.compile(r"^(?:(?P<inst>[A-Za-z_]\w*)/)?(?P<port>[A-Za-z_]\w*)(?:\[(?P<msb>\d+):(?P<lsb>\d+)\])?$")


class Buses:
    def __init__(self, path):
        raw = need(path).read_bytes()
        self.sha256 = hashlib.sha256(raw).hexdigest()
        self.table = tomllib.loads(raw.decode())["bus"]
        self.names = sorted((bus["name"] for bus in self.table), key=len, reverse=True)
        self.port_buses = {bus["name"] for bus in self.table if "/" not in bus["from"] or "/" not in bus["to"]}
        self.pins = {}
        for bus in self.table:
            for side in ("from", "to"):
                match = ENDPOINT.match(bus[side])
                if not match:
                    raise Unreadable(f"{path}: bus {bus['name']}: cannot read '{bus[side]}'")
                lsb = int(match["lsb"] or 0)
                inst = match["inst"] or ""
                for bit in range(bus["width"]):
                    self.pins[(inst, match["port"], lsb + bit)] = (bus["name"], bit)

    # Stage cells carry the bus name after their prefix; pins and ports
    # are looked up in the table.
    def of(self, pin):
        cell = pin.split("/")[0]
        for prefix in ("gbp_", "stage_"):
            if cell.startswith(prefix):
                rest = cell[len(prefix):]
                for name in self.names:
                    if rest.startswith(name + "_"):
                        return name
        match = re.match(r"^(?:(\w+)/)?(\w+)(?:\[(\d+)\])?$", pin)
        if match:
            key = (match[1] or "", match[2], int(match[3] or 0))
            if key in self.pins:
                return self.pins[key][0]
        return None


# ==========================================================================
# Flow results
# ==========================================================================

def signed_off(folder):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = need(Path(folder) / f"{mode}_{corner}.tsv")
            with open(path) as file:
                reader = csv.DictReader(file, delimiter="\t")
                expected = ["mode", "corner", "check", "endpoint", "startpoint", "slack_ps"]
                if reader.fieldnames != expected:
                    raise Unreadable(f"{path}: header is {reader.fieldnames}")
                count = 0
                for number_, row in enumerate(reader, start=2):
                    try:
                        row["slack_ps"] = float(row["slack_ps"])
                    except (TypeError, ValueError):
                        raise Unreadable(f"{path}:{number_}: slack '{row['slack_ps']}'")
                    if row["mode"] != mode or row["corner"] != corner or row["check"] not in ("setup", "hold"):
                        raise Unreadable(f"{path}:{number_}: row is not {mode} {corner} setup or hold")
                    rows.append(row)
                    count += 1
                if count == 0:
                    raise Unreadable(f"{path}: no endpoint")
    return rows


def cells(folder):
    path = need(Path(folder) / "cells.tsv")
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        rows = list(reader)
    missing = {"name", "master", "kind", "x0", "y0", "x1", "y1", "area_um2"} - set(reader.fieldnames or [])
    if missing:
        raise Unreadable(f"{path}: no column {', '.join(sorted(missing))}")
    if not rows:
        raise Unreadable(f"{path}: no cell")
    for row in rows:
        for key in ("x0", "y0", "x1", "y1", "area_um2"):
            row[key] = float(row[key])
    return {row["name"]: row for row in rows}


def areas(folder):
    path = need(Path(folder) / "areas.tsv")
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    for row in rows:
        for key in ("x0", "y0", "x1", "y1"):
            row[key] = float(row[key])
    core = [row for row in rows if row["kind"] == "core"]
    if len(core) != 1:
        raise Unreadable(f"{path}: no core area")
    return core[0], [row for row in rows if row["kind"] == "island"]


def legal(folder):
    values = figures(Path(folder) / "placement.txt")
    return number(values, "legal", folder) == 1, values.get("message", "")


def routing(folder):
    path = Path(folder) / "figures.txt"
    values = figures(path)
    result = {key: int(number(values, key, path))
              for key in ("grt_overflow_last", "router_drc_markers", "klayout_drc_markers")}

    # KLayout DRC markers by rule
    rules = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if parts and parts[0] == "klayout_drc":
            if len(parts) != 3 or not parts[2].isdigit():
                raise Unreadable(f"{path}: cannot read '{line}'")
            rules[parts[1]] = int(parts[2])
    if sum(rules.values()) != result["klayout_drc_markers"]:
        raise Unreadable(f"{path}: rules add up to {sum(rules.values())} markers, "
                         f"not {result['klayout_drc_markers']}")
    result["klayout_rules"] = rules

    # a sampled run is compared only with one sampled alike
    result["klayout_windows"] = (values.get("klayout_drc_windows"), values.get("klayout_drc_strides", "1 1"))
    result["klayout_strides"] = values.get("klayout_drc_strides")
    return result


# ==========================================================================
# Kit flop markers
# ==========================================================================

# Lattice of the main windows of a sampled KLayout DRC, or None when the
# whole die was checked
def checked_lattice(folder, strides):
    if not strides or not strides.split():
        raise Unreadable(f"{Path(folder) / 'figures.txt'}: no figure klayout_drc_strides")
    stride = strides.split()[0]
    if stride == "1":
        return None
    path = need(Path(folder) / "drc" / "main" / "windows.txt")
    header = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if not parts or parts[0] != "#":
            break
        header[parts[1] if len(parts) > 1 else ""] = parts[2:]
    try:
        x0, y0, step, columns, lines = (int(value) for value in header["lattice"][:5])
        dbu = float(header["lattice"][5])
        listed = int(header["stride"][0])
    except (KeyError, IndexError, ValueError):
        raise Unreadable(f"{path}: no lattice or stride line") from None
    if str(listed) != stride:
        raise Unreadable(f"{path}: stride {listed}, figures give {stride}")
    return {"x0": x0 * dbu, "y0": y0 * dbu, "step": step * dbu, "columns": columns, "lines": lines,
            "stride": listed}


# A flop counts when its box reaches a checked window. A flop across the
# edge of a checked window may have its markers counted in the unchecked
# one, so on a sample the count is an upper bound.
def on_checked(row, lattice):
    def span(low, high, origin, count):
        first = int((low - origin) // lattice["step"])
        last = int((high - origin) // lattice["step"])
        return range(min(max(first, 0), count - 1), min(max(last, 0), count - 1) + 1)
    stride = lattice["stride"]
    offsets = (min(stride // 2, lattice["columns"] - 1), min(stride // 2, lattice["lines"] - 1))
    columns = span(row["x0"], row["x1"], lattice["x0"], lattice["columns"])
    lines = span(row["y0"], row["y1"], lattice["y0"], lattice["lines"])
    return any(column % stride == offsets[0] for column in columns) and \
        any(line % stride == offsets[1] for line in lines)


def top_flops(cells, lattice):
    return Counter(row["master"] for row in cells.values()
                   if row["master"] in FLOP_MARKERS and (lattice is None or on_checked(row, lattice)))


def new_markers(rules, floor):
    return {rule: count - floor["klayout_rules"].get(rule, 0) for rule, count in rules.items()
            if count > floor["klayout_rules"].get(rule, 0)}


# New markers of a flop rule are explained up to the count that the flops
# added over the rerun carry. Everything else is left unexplained.
def explain_markers(new, rerun_flops, run_flops):
    masters = set(rerun_flops) | set(run_flops)
    added = sum(run_flops.values()) - sum(rerun_flops.values())
    rules = {}
    for rule in FLOP_RULES:
        carried = sum((run_flops.get(master, 0) - rerun_flops.get(master, 0)) * FLOP_MARKERS[master].get(rule, 0)
                      for master in masters)
        rules[rule] = {"new": new.get(rule, 0), "carried": carried,
                       "explained": min(new.get(rule, 0), max(carried, 0))}
    explained = sum(entry["explained"] for entry in rules.values())
    return {"new": sum(new.values()), "added_flops": added, "explained": explained,
            "unexplained": sum(new.values()) - explained, "rules": rules}


# ==========================================================================
# Bars
# ==========================================================================

def overlap(box, other):
    return min(box["x1"], other["x1"]) - max(box["x0"], other["x0"]) > 1e-3 and \
        min(box["y1"], other["y1"]) - max(box["y0"], other["y0"]) > 1e-3


def inside(box, other):
    return box["x0"] >= other["x0"] - 1e-3 and box["x1"] <= other["x1"] + 1e-3 and \
        box["y0"] >= other["y0"] - 1e-3 and box["y1"] <= other["y1"] + 1e-3


# Chip-port endpoints are counted apart from the partition buses, because
# their budgets count from the top's mean clock arrival and not from the
# partitions' own clocks.
def endpoint_group(bus, endpoint, startpoint, buses):
    if bus:
        return "port" if bus in buses.port_buses else "bus"
    if "/" not in endpoint or "/" not in startpoint:
        return "port"
    return "other"


# Without a correlation, the cause is read from the endpoint's kind and
# from the corners at which it fails
def endpoint_cause(endpoint, startpoint, corners):
    cell = endpoint.split("/")[0]
    if "/" not in endpoint:
        kind = "chip output port"
    elif cell.startswith(("gbp_", "stage_")):
        kind = "stage flop"
    elif cell.startswith("u_") and not cell.startswith("u_port_"):
        kind = f"input of {cell}"
    else:
        kind = f"top cell {cell}"
    if "/" not in startpoint:
        kind += " from a chip input port"
    if "/" not in endpoint or "/" not in startpoint:
        budget = "port budget counted from the top's mean clock arrival"
        if "fast" in corners:
            return f"{kind}, fails at the fast corner too: {budget} against the partition's own clock"
        return f"{kind}, {budget}, path too slow at the slow corner"
    if "fast" in corners:
        return f"{kind}, fails at the fast corner too: clock arrival, not wire delay"
    return f"{kind}, path too slow at the slow corner"


def timing(rows, buses, causes):
    result = {}
    for mode in MODES:
        setup = {}
        hold = {}
        for row in rows:
            if row["mode"] != mode:
                continue
            table = setup if row["check"] == "setup" else hold
            worst = table.get(row["endpoint"])
            if worst is None or row["slack_ps"] < worst["slack_ps"]:
                table[row["endpoint"]] = row
        failing = []
        for endpoint, row in sorted(setup.items()):
            if row["slack_ps"] >= 0:
                continue
            bus = buses.of(endpoint) or buses.of(row["startpoint"])
            corners = sorted({r["corner"] for r in rows if r["mode"] == mode and r["check"] == "setup"
                              and r["endpoint"] == endpoint and r["slack_ps"] < 0})
            cause = causes.get((bus, mode)) if bus else None
            if cause is None:
                cause = endpoint_cause(endpoint, row["startpoint"], corners)
            failing.append({"endpoint": endpoint, "startpoint": row["startpoint"], "slack_ps": row["slack_ps"],
                            "corners": corners, "bus": bus, "cause": cause,
                            "group": endpoint_group(bus, endpoint, row["startpoint"], buses)})
        groups = {}
        for endpoint, row in setup.items():
            bus = buses.of(endpoint) or buses.of(row["startpoint"])
            entry = groups.setdefault(endpoint_group(bus, endpoint, row["startpoint"], buses),
                                      {"endpoints": 0, "setup_failing": 0, "setup_worst_ps": None})
            entry["endpoints"] += 1
            entry["setup_failing"] += row["slack_ps"] < 0
            if entry["setup_worst_ps"] is None or row["slack_ps"] < entry["setup_worst_ps"]:
                entry["setup_worst_ps"] = row["slack_ps"]
        hold_failing = [{"endpoint": e, "startpoint": r["startpoint"], "slack_ps": r["slack_ps"],
                         "bus": buses.of(e) or buses.of(r["startpoint"])}
                        for e, r in sorted(hold.items()) if r["slack_ps"] < 0]
        endpoints = len(setup)
        result[mode] = {
            "endpoints": endpoints,
            "setup_failing": len(failing),
            "setup_failing_pct": 100.0 * len(failing) / endpoints if endpoints else 100.0,
            "setup_worst_ps": min((r["slack_ps"] for r in setup.values()), default=None),
            "hold_failing": len(hold_failing),
            "hold_worst_ps": min((r["slack_ps"] for r in hold.values()), default=None),
            "groups": groups,
            "setup_list": failing,
            "hold_list": hold_failing,
        }
    return result


def added_cells(start, final, core, islands):
    partitions = [row for row in final.values() if row["kind"] == "partition"]
    added = []
    outside = []
    for name, row in sorted(final.items()):
        if name in start or row["kind"] == "partition":
            continue
        added.append(row)
        in_island = any(inside(row, island) for island in islands)
        blocked = [p["name"] for p in partitions if overlap(row, p)]
        if not inside(row, core) or (blocked and not in_island):
            outside.append({"cell": name, "master": row["master"], "box": [row["x0"], row["y0"], row["x1"], row["y1"]],
                            "partitions": blocked})
    counted = [row for row in added if not FILL.match(row["master"])]
    kinds = {}
    for row in counted:
        name = row["name"]
        kind = ("stage" if row["master"].startswith("DFF") else "repeater") if name.startswith(("gbp_", "stage_")) \
            else "clock" if name.startswith(("clkbuf", "clkload", "clkinv")) \
            else "repair"
        entry = kinds.setdefault(kind, {"cells": 0, "area_um2": 0.0})
        entry["cells"] += 1
        entry["area_um2"] += row["area_um2"]
    return {
        "cells": len(counted),
        "area_um2": sum(row["area_um2"] for row in counted),
        "kinds": kinds,
        "outside": outside,
        "checked": len(added),
    }


def grouper_check(folder):
    values = figures(Path(folder) / "check.rc")
    return number(values, "rc", folder) == 0, (Path(folder) / "check.txt").read_text().strip().splitlines()[-5:]


# Testbench and equivalence proof on the final netlist (flow/judge/logic.sh)
def logic(folder):
    path = Path(folder) / "logic" / "logic.txt"
    checks = {}
    notes = []
    for line in need(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] in ("arrangement", "flow"):
            continue
        if words[0] == "note":
            notes.append(" ".join(words[1:]))
            continue
        if len(words) < 2 or words[1] not in ("pass", "fail"):
            raise Unreadable(f"{path}: unreadable line '{line}'")
        checks[words[0]] = {"pass": words[1] == "pass", "figures": " ".join(words[2:])}
    for name in ("testbench", "equivalence", "stage_flops"):
        if name not in checks:
            raise Unreadable(f"{path}: no {name} line")
    return {"checks": checks, "notes": notes}


def electrical(folder, mode):
    path = Path(folder) / f"{mode}_figures.txt"
    values = figures(path)
    return {key: int(number(values, key, path))
            for key in ("max_slew_violations", "max_capacitance_violations", "max_fanout_violations")}


# grouper correlate gives each bus, mode, corner and check its predicted
# and signed-off slack, and a cause where the bus fails
def correlation(folder):
    path = need(Path(folder) / "correlation.json")
    report = json.loads(path.read_text())
    if not isinstance(report.get("buses"), list):
        raise Unreadable(f"{path}: no bus list")
    for entry in report["buses"]:
        for key in ("bus", "mode", "corner", "check", "predicted_ps", "signed_off_ps"):
            if key not in entry:
                raise Unreadable(f"{path}: entry without {key}")
    return report["buses"]


def correlate_causes(entries):
    causes = {}
    for entry in entries:
        if entry["check"] != "setup" or entry["signed_off_ps"] >= 0:
            continue
        key = (entry["bus"], entry["mode"])
        text = (f"{(entry.get('cause') or 'unknown').replace('_', ' ')}: predicted {entry['predicted_ps']:.1f} ps, "
                f"signed off {entry['signed_off_ps']:.1f} ps at {entry['corner']}")
        if key not in causes or entry["corner"] == "slow":
            causes[key] = text
    return causes


# signoff's verdict on each check that it ran
def signoff_checks(path):
    report = json.loads(need(path).read_text())
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        raise Unreadable(f"{path}: no checks")
    result = {}
    for name, check in checks.items():
        if not isinstance(check, dict) or "status" not in check:
            raise Unreadable(f"{path}: check {name} has no status")
        result[name] = str(check["status"]).lower()
    return result


# Stages of every bus: the owner's script's record, or the plan report
def bus_stages(name, root, buses):
    stages = {}
    if name == "baseline":
        path = need(root / "owner_stages.txt")
        try:
            rows = read_owner_record(path)
        except Refused as error:
            raise Unreadable(str(error)) from None
        stages = {bus: row["stages"] for bus, row in rows.items()}
    else:
        path = need(root / "plan" / "report.json")
        for entry in json.loads(path.read_text())["buses"]:
            stages[entry["name"]] = int(entry["stages"])
    missing = [bus["name"] for bus in buses.table if bus["name"] not in stages]
    if missing:
        raise Unreadable(f"{path}: no stage count for {', '.join(missing)}")
    return stages


def flow(name, build, buses, start_cells, signoff_report):
    root = build / name
    work = build / "judge" / name
    result = {"correlation": correlation(root / "correlate") if name == "planned" else []}
    causes = correlate_causes(result["correlation"])
    result["timing"] = timing(signed_off(work / "signed_off"), buses, causes)
    result["stages"] = bus_stages(name, root, buses)
    result["electrical"] = {mode: electrical(root, mode) for mode in MODES}
    result["stages_pass"], result["stages_log"] = grouper_check(work)
    result["logic"] = logic(work)
    final = cells(work)
    core, islands = areas(work)
    result["legal"], result["legal_message"] = legal(work)
    result["added"] = added_cells(start_cells, final, core, islands)
    result["routing"] = routing(root)
    result["signoff"] = signoff_checks(signoff_report) if signoff_report else {}

    # The rerun places fill on the start and nothing else, so its flops are
    # the start's
    lattice = checked_lattice(root, result["routing"]["klayout_strides"])
    result["flops"] = {"rerun": top_flops(start_cells, lattice), "run": top_flops(final, lattice),
                       "checked": "whole die" if lattice is None else f"sample, stride {lattice['stride']}"}
    return result


def bar(bars, name, flow_name, mode, value, limit, passed, unit="", detail=""):
    bars.append({"bar": name, "flow": flow_name, "mode": mode, "value": value, "limit": limit,
                 "unit": unit, "pass": bool(passed), "detail": detail})


def flow_bars(bars, name, result, floor):
    for mode in MODES:
        t = result["timing"][mode]
        bar(bars, "setup failing endpoints", name, mode, round(t["setup_failing_pct"], 3), SETUP_LIMIT_PCT,
            t["setup_failing_pct"] <= SETUP_LIMIT_PCT, "%",
            f"{t['setup_failing']} of {t['endpoints']}, worst {t['setup_worst_ps']} ps")
        bar(bars, "hold violations", name, mode, t["hold_failing"], 0, t["hold_failing"] == 0,
            detail=f"worst {t['hold_worst_ps']} ps")
        e = result["electrical"][mode]
        bar(bars, "max-slew violations", name, mode, e["max_slew_violations"], 0, e["max_slew_violations"] == 0)
        bar(bars, "max-capacitance violations", name, mode, e["max_capacitance_violations"], 0,
            e["max_capacitance_violations"] == 0)

    bar(bars, "stages equal and within maximum", name, "", "pass" if result["stages_pass"] else "fail", "pass",
        result["stages_pass"], detail="grouper check")
    for check, title in (("testbench", "chip testbench on the final netlist"),
                         ("equivalence", "equivalence with the reported stages"),
                         ("stage_flops", "stage flops against the reported stages")):
        item = result["logic"]["checks"][check]
        notes = [note for note in result["logic"]["notes"] if note.startswith(check)]
        bar(bars, title, name, "", "pass" if item["pass"] else "fail", "pass", item["pass"],
            detail="; ".join([item["figures"]] + notes))
    bar(bars, "placement legal", name, "", "yes" if result["legal"] else "no", "yes", result["legal"],
        detail=result["legal_message"])
    outside = result["added"]["outside"]
    bar(bars, "added cells outside channels and islands", name, "", len(outside), 0, not outside,
        detail=f"{result['added']['checked']} added cells checked")

    r = result["routing"]
    new = new_markers(r["klayout_rules"], floor)
    bar(bars, "new KLayout DRC markers", name, "", sum(new.values()), 0, not new,
        detail=", ".join(f"{k}: {v}" for k, v in sorted(new.items()))
        or f"{r['klayout_drc_markers']} markers, rerun {sum(floor['klayout_rules'].values())}")
    bar(bars, "router DRC markers", name, "", r["router_drc_markers"], floor["router_drc_markers"],
        r["router_drc_markers"] <= floor["router_drc_markers"], detail="limit is the rerun's")
    bar(bars, "global-route overflow", name, "", r["grt_overflow_last"], floor["grt_overflow_last"],
        r["grt_overflow_last"] <= floor["grt_overflow_last"], detail="limit is the rerun's")


def judge(args):
    build = Path(args.build)
    buses = Buses(args.bus_table)
    start_cells = cells(build / "judge" / "start")

    # Noise floor: the worst of the unedited routing runs
    reruns = [routing(build / "rerun" / copy) for copy in args.rerun_copies]
    rules = {rule for run in reruns for rule in run["klayout_rules"]}
    floor = {
        "grt_overflow_last": max(run["grt_overflow_last"] for run in reruns),
        "router_drc_markers": max(run["router_drc_markers"] for run in reruns),
        "klayout_rules": {rule: max(run["klayout_rules"].get(rule, 0) for run in reruns) for rule in rules},
    }

    reports = dict(item.split("=", 1) for item in args.signoff)
    flows = {name: flow(name, build, buses, start_cells, reports.get(name)) for name in ("baseline", "planned")}
    windows = {run["klayout_windows"] for run in reruns} | {f["routing"]["klayout_windows"] for f in flows.values()}
    if len(windows) != 1:
        raise Unreadable(f"the KLayout DRC runs were cut into different windows: {sorted(windows)}")
    bars = []
    for name, result in flows.items():
        flow_bars(bars, name, result, floor)
        result["klayout_new"] = explain_markers(new_markers(result["routing"]["klayout_rules"], floor),
                                                result["flops"]["rerun"], result["flops"]["run"])

    # Area and run time
    planned = build / "planned"
    plan_s = number(figures(planned / "plan" / "plan_time.txt"), "plan_s", "plan_time.txt")
    replay_s = number(figures(planned / "replay.txt"), "replay_s", "replay.txt")
    report = json.loads(need(planned / "plan" / "report.json").read_text())
    if report.get("bus_table_sha256") != buses.sha256:
        raise Unreadable(f"plan report names bus table {report.get('bus_table_sha256')}, not {buses.sha256}")

    baseline_area = flows["baseline"]["added"]["area_um2"]
    planned_area = flows["planned"]["added"]["area_um2"]
    area_limit = baseline_area * (1 + AREA_LIMIT_PCT / 100)
    bar(bars, "added top-level cell area", "baseline", "", round(baseline_area, 2), None, True, "um2",
        "reference")
    bar(bars, "added top-level cell area", "planned", "", round(planned_area, 2), round(area_limit, 2),
        planned_area <= area_limit, "um2",
        f"{100 * (planned_area / baseline_area - 1):+.1f}% against baseline" if baseline_area else "")
    bar(bars, "planning run time", "planned", "", round(plan_s + replay_s, 1), PLAN_LIMIT_S,
        plan_s + replay_s <= PLAN_LIMIT_S, "s", f"plan {plan_s:.1f} s, replay {replay_s:.1f} s")

    return {
        "version": 1,
        "arrangement": args.arrangement,
        "buses": [bus["name"] for bus in buses.table],
        "bus_table_sha256": buses.sha256,
        "pass": all(b["pass"] for b in bars if b["flow"] == "planned"),
        "bars": bars,
        "rerun": {"copies": args.rerun_copies, "runs": reruns, "floor": floor},
        "flows": flows,
        "plan": {"plan_s": plan_s, "replay_s": replay_s, "runtime_s": report.get("runtime_s"),
                 "summary": report.get("summary")},
    }


# ==========================================================================
# Tables
# ==========================================================================

def text(value, unit):
    if value is None:
        return ""
    if isinstance(value, float):
        value = f"{value:.2f}" if unit in ("%", "um2") else f"{value:.1f}"
    if unit == "%":
        return f"{value}%"
    return f"{value} {unit}".strip()


def markdown(result):
    lines = [f"Bars of arrangement {result['arrangement']} (bus table {result['bus_table_sha256'][:12]}) "
             "are given in the table below.", "",
             "| Bar | Mode | Baseline | Planned | Limit | Planned passes |",
             "|---|---|---|---|---|---|"]
    keys = []
    for b in result["bars"]:
        if (b["bar"], b["mode"]) not in keys:
            keys.append((b["bar"], b["mode"]))
    for name, mode in keys:
        row = {b["flow"]: b for b in result["bars"] if b["bar"] == name and b["mode"] == mode}
        planned = row.get("planned")
        baseline = row.get("baseline")
        first = planned or baseline
        lines.append("| {} | {} | {} | {} | {} | {} |".format(
            name, mode,
            text(baseline["value"], first["unit"]) if baseline else "",
            text(planned["value"], first["unit"]) if planned else "",
            text(first["limit"], first["unit"]),
            ("yes" if planned["pass"] else "**no**") if planned else ""))

    lines += ["", "The new KLayout DRC markers of each chip are split in the table below. A marker of "
              f"{' or '.join(FLOP_RULES)} is explained up to the count that the kit's layout gives the "
              "positive-edge flops that the chip adds over the rerun, one of each rule a flop. The bar above "
              "counts every new marker.", "",
              "| Chip | New markers | Added flops | Flops counted on | " +
              " | ".join(f"Explained {rule}" for rule in FLOP_RULES) + " | Unexplained |",
              "|---|---|---|---|" + "---|" * len(FLOP_RULES) + "---|"]
    for flow_name in ("baseline", "planned"):
        split = result["flows"][flow_name]["klayout_new"]
        lines.append(f"| {flow_name} | {split['new']} | {split['added_flops']} | "
                     f"{result['flows'][flow_name]['flops']['checked']} | " +
                     " | ".join(f"{split['rules'][rule]['explained']}" for rule in FLOP_RULES) +
                     f" | {split['unexplained']} |")

    checks = sorted({c for f in result["flows"].values() for c in f["signoff"]})
    if checks:
        lines += ["", "The verdicts of signoff on both chips are given in the table below. signoff allows no "
                  "failing endpoint at all, so its slack check is shown beside the bars and is not one of them.",
                  "", "| signoff check | Baseline | Planned |", "|---|---|---|"]
        for check in checks:
            lines.append(f"| {check} | {result['flows']['baseline']['signoff'].get(check, '')} | "
                         f"{result['flows']['planned']['signoff'].get(check, '')} |")

    lines += ["", "Setup endpoints by kind are given in the table below, failing over timed. Partition buses "
              "run between partitions, and chip ports include every endpoint of a bus to or from a chip pin.",
              "", "| Kind | Mode | Baseline | Planned | Baseline worst (ps) | Planned worst (ps) |",
              "|---|---|---|---|---|---|"]
    for group, title in (("bus", "partition buses"), ("port", "chip ports"), ("other", "other")):
        for mode in MODES:
            cells = []
            worst = []
            for flow_name in ("baseline", "planned"):
                entry = result["flows"][flow_name]["timing"][mode]["groups"].get(group)
                cells.append(f"{entry['setup_failing']} / {entry['endpoints']}" if entry else "0 / 0")
                worst.append(f"{entry['setup_worst_ps']:.1f}" if entry else "")
            lines.append(f"| {title} | {mode} | {cells[0]} | {cells[1]} | {worst[0]} | {worst[1]} |")

    lines += ["", "Stages and setup slack of every bus are given in the table below. Predicted is the plan's "
              "estimate and signed off the worst endpoint of the bus on the routed chip, both at the slow corner.",
              "", "| Bus | Baseline stages | Planned stages | Predicted func | Signed off func | "
              "Predicted coresync | Signed off coresync | Cause |", "|---|---|---|---|---|---|---|---|"]
    table = {(e["bus"], e["mode"]): e for e in result["flows"]["planned"]["correlation"]
             if e["check"] == "setup" and e["corner"] == "slow"}
    for bus in result["buses"]:
        cells = [bus, str(result["flows"]["baseline"]["stages"][bus]), str(result["flows"]["planned"]["stages"][bus])]
        causes = []
        for mode in MODES:
            entry = table.get((bus, mode))
            cells += [f"{entry['predicted_ps']:.1f}", f"{entry['signed_off_ps']:.1f}"] if entry else ["", ""]
            if entry and entry.get("cause") and entry["cause"].replace("_", " ") not in causes:
                causes.append(entry["cause"].replace("_", " "))
        lines.append("| " + " | ".join(cells + [", ".join(causes)]) + " |")

    # Failing setup endpoints, one row a bus; judge.json lists each endpoint
    for flow_name in ("baseline", "planned"):
        for mode in MODES:
            failing = result["flows"][flow_name]["timing"][mode]["setup_list"]
            if not failing:
                continue
            groups = {}
            for item in failing:
                groups.setdefault((item["group"], item["bus"] or "-"), []).append(item)
            lines += ["", f"The failing setup endpoints of the {flow_name} chip in mode {mode} are given in the "
                      "table below, by bus.", "",
                      "| Kind | Bus | Endpoints | Worst (ps) | Corners | Cause |", "|---|---|---|---|---|---|"]
            for (group, bus), items in sorted(groups.items(), key=lambda entry: min(i["slack_ps"] for i in entry[1])):
                worst = min(items, key=lambda i: i["slack_ps"])
                corners = sorted({c for i in items for c in i["corners"]})
                cause = worst["cause"] if bus != "-" else f"{worst['cause']}, worst from {worst['startpoint']}"
                lines.append(f"| {group} | {bus} | {len(items)} | {worst['slack_ps']:.1f} | {' '.join(corners)} | "
                             f"{cause} |")
    lines += ["", f"Verdict on the planned chip: {'pass' if result['pass'] else 'fail'}."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Acceptance bars of the baseline and planned chips")
    parser.add_argument("--arrangement", required=True)
    parser.add_argument("--bus-table", required=True)
    parser.add_argument("--build", required=True, help="build folder of the arrangement")
    parser.add_argument("--rerun-copies", nargs="+", default=[".", "second"], metavar="FOLDER",
                        help="rerun copies under BUILD/rerun that make the noise floor")
    parser.add_argument("--signoff", action="append", default=[], metavar="FLOW=REPORT",
                        help="signoff report.json of a chip, shown beside the bars")
    parser.add_argument("--out", help="folder for judge.json and judge.md (default BUILD/judge)")
    args = parser.parse_args()

    try:
        result = judge(args)
    except (Unreadable, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"judge: cannot judge: {error}", file=sys.stderr)
        sys.exit(2)

    out = Path(args.out or Path(args.build) / "judge")
    out.mkdir(parents=True, exist_ok=True)
    (out / "judge.json").write_text(json.dumps(result, indent=1) + "\n")
    (out / "judge.md").write_text(markdown(result))
    print(markdown(result))
    split = result["flows"]["planned"]["klayout_new"]
    print(f"judge: new KLayout DRC markers of the planned chip: {split['new']}, {split['explained']} explained by "
          f"{split['added_flops']} added flops, {split['unexplained']} unexplained")
    for b in result["bars"]:
        if b["flow"] == "planned" and not b["pass"]:
            print(f"judge: FAIL {b['bar']} {b['mode']}: {b['value']} against {b['limit']} {b['detail']}".rstrip())
    sys.exit(0 if result["pass"] else 1)


if __name__ == "__main__":
    main()

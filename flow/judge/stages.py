#!/usr/bin/env python3
# ==========================================================================
# stages.py
# Start netlist with the reported stages inserted
# ==========================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ENDPOINT = re.compile(r"^(?:(?P<inst>[A-Za-z_]\w*)/)?(?P<port>[A-Za-z_]\w*)(?:\[(?P<msb>\d+):(?P<lsb>\d+)\])?$")
# Columns of the owner's record as flow/top/owner.tcl writes it; the
# bus's I/O registers come from the table
OWNER_COLUMNS = ["bus", "width", "length_um", "stages", "max", "flops", "inverters"]


class Refused(Exception):
    pass


# ==========================================================================
# Bus table
# ==========================================================================

def endpoint(text, width, where):
    match = ENDPOINT.match(text)
    if not match:
        raise Refused(f"{where}: cannot read endpoint '{text}'")
    lsb = int(match["lsb"] or 0)
    if match["msb"] is not None and int(match["msb"]) - lsb + 1 != width:
        raise Refused(f"{where}: range of '{text}' is not {width} bits")
    return match["inst"], match["port"], lsb


def read_table(path, mode):
    table = tomllib.loads(Path(path).read_text())
    buses = {}
    for entry in table.get("bus", []):
        name = entry["name"]
        where = f"{path}: bus {name}"
        width = int(entry["width"])
        if mode not in entry["clock"]:
            raise Refused(f"{where}: no clock for mode {mode}")
        buses[name] = {
            "width": width,
            "from": endpoint(entry["from"], width, where),
            "to": endpoint(entry["to"], width, where),
            "clock": entry["clock"][mode],
            "max_stages": int(entry["max_stages"]),
        }
        # A chip-pin bus passes one I/O register of the start, its fixed stage
        ends = (buses[name]["from"][0], buses[name]["to"][0])
        buses[name]["io_registers"] = int(None in ends)
    if not buses:
        raise Refused(f"{path}: no bus")
    return buses


# ==========================================================================
# Stage flops of each flow
# ==========================================================================

# Planned flow: names from the change list, counts from the report, and
# the two must agree bit for bit
def planned_flops(buses, changes_path, report_path):
    report = json.loads(Path(report_path).read_text())
    counts = {}
    for entry in report.get("buses", []):
        counts[entry["name"]] = int(entry["stages"])
    missing = sorted(set(buses) - set(counts))
    if missing:
        raise Refused(f"{report_path}: no entry for {', '.join(missing)}")

    names = {}
    with open(changes_path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            try:
                edit = json.loads(line)
            except json.JSONDecodeError as error:
                raise Refused(f"{changes_path}:{number}: {error}")
            if edit.get("op") != "add_inst" or edit.get("role") != "stage":
                continue
            key = (edit["bus"], int(edit["stage"]), int(edit["bit"]))
            if edit["bus"] not in buses:
                raise Refused(f"{changes_path}:{number}: bus {edit['bus']} is not in the table")
            if key in names:
                raise Refused(f"{changes_path}:{number}: second flop for {key}")
            names[key] = edit["inst"]

    flops = {}
    for bus, entry in buses.items():
        stages = counts[bus]
        for bit in range(entry["width"]):
            for stage in range(1, stages + 1):
                key = (bus, stage, bit)
                if key not in names:
                    raise Refused(f"{changes_path}: no flop for bus {bus} stage {stage} bit {bit}, "
                                  f"which the report's {stages} stages need")
                flops[key] = names.pop(key)
    if names:
        key = sorted(names)[0]
        raise Refused(f"{changes_path}: {len(names)} stage flops beyond the report's counts, "
                      f"first {names[key]} (bus {key[0]} stage {key[1]})")
    return counts, flops


# Owner's record: one row a bus, then summary lines of a key and a value
def read_owner_record(record_path):
    lines = Path(record_path).read_text().splitlines()
    if not lines or lines[0].split() != OWNER_COLUMNS:
        raise Refused(f"{record_path}: header is not '{' '.join(OWNER_COLUMNS)}'")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) == 2 and re.fullmatch(r"[a-z][a-z0-9_]*", fields[0]):
            continue
        if len(fields) != len(OWNER_COLUMNS):
            raise Refused(f"{record_path}:{number}: cannot read '{line}'")
        try:
            row = {key: int(value) for key, value in zip(OWNER_COLUMNS[1:], fields[1:]) if key != "length_um"}
            row["length_um"] = float(fields[2])
        except ValueError:
            raise Refused(f"{record_path}:{number}: cannot read '{line}'") from None
        if fields[0] in rows:
            raise Refused(f"{record_path}:{number}: second row for {fields[0]}")
        rows[fields[0]] = row
    return rows


# Baseline: counts from the owner's record, names as the owner's script
# gives them
def owner_flops(buses, record_path):
    counts = {}
    for bus, row in read_owner_record(record_path).items():
        if bus not in buses:
            raise Refused(f"{record_path}: bus {bus} is not in the table")
        if row["width"] != buses[bus]["width"] or row["flops"] != row["stages"] * row["width"] \
                or row["max"] != buses[bus]["max_stages"]:
            raise Refused(f"{record_path}: row of {bus} does not match its bus")
        counts[bus] = row["stages"]
    missing = sorted(set(buses) - set(counts))
    if missing:
        raise Refused(f"{record_path}: no row for {', '.join(missing)}")
    flops = {}
    for bus, entry in buses.items():
        for bit in range(entry["width"]):
            for stage in range(1, counts[bus] + 1):
                flops[(bus, stage, bit)] = f"stage_{bus}_{stage}_{bit}"
    return counts, flops


# ==========================================================================
# Netlist
# ==========================================================================

def port_index(module, port, bit, where):
    info = module["ports"].get(port)
    if info is None:
        raise Refused(f"{where}: no port {port}")
    width = len(info["bits"])
    offset = info.get("offset", 0)
    index = offset + width - 1 - bit if info.get("upto") else bit - offset
    if not 0 <= index < width:
        raise Refused(f"{where}: port {port} has no bit {bit}")
    return index


class Netlist:
    def __init__(self, path, top):
        self.data = json.loads(Path(path).read_text())
        if top not in self.data["modules"]:
            raise Refused(f"{path}: no module {top}")
        self.top = self.data["modules"][top]
        used = [net["bits"] for net in self.top["netnames"].values()]
        used += [port["bits"] for port in self.top["ports"].values()]
        used += [bits for cell in self.top["cells"].values() for bits in cell["connections"].values()]
        self.next_bit = 1 + max((b for bits in used for b in bits if isinstance(b, int)), default=1)

    def new_bit(self, name):
        bit = self.next_bit
        self.next_bit += 1
        self.top["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return bit

    def net(self, name, where):
        net = self.top["netnames"].get(name)
        if net is None or len(net["bits"]) != 1:
            raise Refused(f"{where}: no one-bit net {name}")
        return net["bits"][0]

    # Where a terminal reads or drives a bit: a list and its index
    def slot(self, terminal, bit, where):
        instance, port, lsb = terminal
        if instance is None:
            info = self.top["ports"].get(port)
            if info is None:
                raise Refused(f"{where}: no chip port {port}")
            return info["bits"], port_index(self.top, port, lsb + bit, where)
        cell = self.top["cells"].get(instance)
        if cell is None:
            raise Refused(f"{where}: no instance {instance}")
        master = self.data["modules"].get(cell["type"])
        if master is None:
            raise Refused(f"{where}: no module {cell['type']} for {instance}")
        if port not in cell["connections"]:
            raise Refused(f"{where}: {instance} has no pin {port}")
        return cell["connections"][port], port_index(master, port, lsb + bit, where)

    def insert(self, bus, entry, bit, names):
        where = f"bus {bus} bit {bit}"
        bits, index = self.slot(entry["to"], bit, where)
        feed = bits[index]
        if not isinstance(feed, int):
            raise Refused(f"{where}: receiver is tied to {feed}")
        source_bits, source_index = self.slot(entry["from"], bit, where)
        if None not in (entry["from"][0], entry["to"][0]) and source_bits[source_index] != feed:
            raise Refused(f"{where}: driver and receiver are not on one net")

        clock = self.net(entry["clock"], where)
        for name in names:
            output = self.new_bit(f"{name}.Q")
            self.top["netnames"][f"{name}.CLK"] = {"hide_name": 0, "bits": [clock], "attributes": {}}
            self.top["cells"][name] = {
                "hide_name": 0,
                "type": "$_DFF_P_",
                "parameters": {},
                "attributes": {},
                "port_directions": {"C": "input", "D": "input", "Q": "output"},
                "connections": {"C": [clock], "D": [feed], "Q": [output]},
            }
            feed = output
        bits[index] = feed

        # A chip output's netname follows its port
        if entry["to"][0] is None:
            self.top["netnames"][entry["to"][1]]["bits"] = self.top["ports"][entry["to"][1]]["bits"]


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Insert the reported stages into the start netlist")
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True, help="start netlist as Yosys JSON")
    parser.add_argument("--top", default="swc")
    parser.add_argument("--mode", default="func", help="mode whose bus clocks the flops take")
    parser.add_argument("--changes", help="change list of the planned flow")
    parser.add_argument("--report", help="report of the planned flow")
    parser.add_argument("--owner", help="owner_stages.txt of the baseline")
    parser.add_argument("--out", required=True, help="reference netlist as Yosys JSON")
    parser.add_argument("--flops", required=True, help="list of stage flops written here")
    args = parser.parse_args()

    try:
        buses = read_table(args.table, args.mode)
        if args.owner and not (args.changes or args.report):
            counts, flops = owner_flops(buses, args.owner)
        elif args.changes and args.report and not args.owner:
            counts, flops = planned_flops(buses, args.changes, args.report)
        else:
            raise Refused("give either --owner, or --changes with --report")

        for bus, stages in counts.items():
            if bus in buses and stages + buses[bus]["io_registers"] > buses[bus]["max_stages"]:
                raise Refused(f"bus {bus}: {stages} stages and {buses[bus]['io_registers']} I/O registers "
                              f"over the table maximum {buses[bus]['max_stages']}")

        netlist = Netlist(args.netlist, args.top)
        for bus, entry in buses.items():
            for bit in range(entry["width"]):
                names = [flops[(bus, stage, bit)] for stage in range(1, counts[bus] + 1)]
                netlist.insert(bus, entry, bit, names)
    except (Refused, KeyError, ValueError, OSError) as error:
        sys.exit(f"stages.py: {error}")

    # Only the top goes out; cells and partitions are read again from Liberty
    data = {"creator": netlist.data.get("creator", ""), "modules": {args.top: netlist.top}}
    Path(args.out).write_text(json.dumps(data))
    with open(args.flops, "w") as handle:
        for (bus, stage, bit), name in sorted(flops.items()):
            handle.write(f"{name} {bus} {stage} {bit} {buses[bus]['clock']}\n")
    print(f"stages.py: {len(flops)} stage flops on {sum(1 for c in counts.values() if c)} buses")


if __name__ == "__main__":
    main()

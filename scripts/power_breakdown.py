#!/usr/bin/env python3
"""Break a level's sign-off power down by group and unit, from that run's own files."""
import argparse
import collections
import csv
import json
import pathlib
import re
import sys

ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
STATEMENT = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_activity(path):
    activity = {}
    for line in path.open():
        match = ACTIVITY.match(line)
        if match is None and line.startswith("set "):
            raise SystemExit(f"unparsed activity line: {line.strip()[:80]}")
        if match is None:
            continue
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_groups(path):
    groups = {}
    for line in path.open():
        words = line.split()
        if words and words[0] == "GROUP":
            groups[words[2]] = words[1]
    return groups


def read_outputs(liberty):
    outputs = collections.defaultdict(set)
    cell = None
    pin = None
    for line in liberty.open():
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if match:
            pin = match.group(1)
        if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
            outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    """Instance -> (cell, {pin: net}) of a flat netlist written by the flow."""
    cells = {}
    for statement in path.read_text().split(";"):
        match = STATEMENT.match(statement)
        if match is None or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells


def unit_of(name):
    """Unit of a named instance: its first level of hierarchy."""
    if name.startswith("scan_lockup"):
        return "scan lockup latches"
    if "." not in name:
        return "level's own registers" if "$_" in name else None
    first = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "[*]", first)


def attribute(cells, outputs, named):
    """Unit of every unnamed cell: the unit of most of the registers and macros that it drives."""
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()):
                sinks[net].append(name)
    units = dict(named)
    sys.setrecursionlimit(100000)

    def resolve(name, seen):
        if name in units:
            return units[name]
        if name in seen:
            return None
        seen.add(name)
        cell, pins = cells[name]
        votes = collections.Counter()
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                for sink in sinks.get(net, ()):
                    unit = resolve(sink, seen)
                    if unit:
                        votes[unit] += 1
        units[name] = votes.most_common(1)[0][0] if votes else "ports and ties"
        return units[name]

    for name in cells:
        resolve(name, set())
    return units


def tree_units(cells, outputs, tree, units):
    """Unit of each clock buffer: the unit of all the registers below it, else the trunk."""
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()):
                sinks[net].append(name)
    buffers = set(tree)
    found = {}

    def below(name):
        if name in found:
            return found[name]
        cell, pins = cells[name]
        reached = set()
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                for sink in sinks.get(net, ()):
                    reached |= below(sink) if sink in buffers else {units.get(sink, "ports and ties")}
        found[name] = reached
        return reached

    return {name: (next(iter(below(name))) if len(below(name)) == 1 else "trunk")
            for name in tree if name in cells}


def table(title, header, rows):
    print(title)
    print()
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))))
    print(rule)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the level's sign-off folder")
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="the routed netlist")
    parser.add_argument("--liberty", required=True, type=pathlib.Path, help="standard cells, typical corner")
    args = parser.parse_args()

    report = json.loads((args.signoff / "report.json").read_text())
    figures = report["figures"]
    activity = read_activity(args.signoff / "activity/activity.tcl")
    groups = read_groups(args.signoff / "power/clocks.log")
    outputs = read_outputs(args.liberty)
    cells = read_netlist(args.netlist)
    clock_rate = activity["clk"][0] / 2.0

    power = {}
    kinds = {}
    for row in csv.DictReader((args.signoff / "power/instances.tsv").open(), delimiter="\t"):
        values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        power[row["instance"]] = values
        cell = row["cell"]
        if cell.startswith("RM_") or cell == "dg_diffuse":
            kinds[row["instance"]] = "macro"
        elif row["instance"] in groups:
            kinds[row["instance"]] = groups[row["instance"]]
        else:
            kinds[row["instance"]] = "combinational"
    # Physical cells (antenna diodes, fill) are not in the netlist.
    physical = [name for name in power if name not in cells]
    if any(not name.startswith(("ANTENNA", "FILLER", "TAP", "DECAP", "partition_antenna")) for name in physical):
        raise SystemExit(f"powered instances missing from the netlist, such as {physical[0]}")

    named = {}
    for name in cells:
        unit = unit_of(name)
        if unit:
            named[name] = unit
    units = attribute(cells, outputs, named)
    for name, kind in kinds.items():
        if kind == "clock" and name.startswith("clk"):
            units[name] = "clock tree"
    for name in physical:
        units[name] = "antenna diodes"

    # GROUPS
    total = [0.0, 0.0, 0.0, 0.0]
    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, values in power.items():
        for i in range(4):
            by_group[kinds[name]][i] += values[i]
            total[i] += values[i]
    hardened = figures["power_mw"] - 1e3 * total[3]
    rows = []
    for kind in ("sequential", "combinational", "clock", "macro"):
        values = by_group[kind]
        rows.append([kind, *(f"{1e3 * value:.2f}" for value in values),
                     f"{figures[kind + '_power_mw']:.2f}"])
    if hardened > 0.01:
        rows.append(["hardened partitions (their own runs)", "", "", "", f"{hardened:.2f}", ""])
    rows.append(["level", *(f"{1e3 * value:.2f}" for value in total[:3]),
                 f"{figures['power_mw']:.2f}", f"{figures['power_mw']:.2f}"])
    table("Power by group (mW)", ["group", "internal", "switching", "leakage", "total", "sign-off figure"], rows)

    # UNITS
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, values in power.items():
        unit = units.get(name, "ports and ties")
        entry = by_unit[unit]
        entry["internal"] += values[0]
        entry["switching"] += values[1]
        entry["leakage"] += values[2]
        entry[kinds[name]] += values[3]
        entry["total"] += values[3]
    rows = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        if entry["total"] < 1e-6:
            continue
        rows.append([unit, *(f"{1e3 * entry[key]:.2f}" for key in
                             ("internal", "switching", "leakage", "sequential", "combinational", "clock", "macro", "total"))])
    table("Power by unit (mW); unnamed logic goes to the unit of most of the registers it drives, clock buffers to the clock tree",
          ["unit", "internal", "switching", "leakage", "sequential", "combinational", "clock gates and tree", "macro", "total"], rows)

    # HELD DATA
    flops = collections.defaultdict(lambda: collections.Counter())
    for name, kind in kinds.items():
        if kind != "sequential" or name + ".CLK" not in activity:
            continue
        edges = activity[name + ".CLK"][0] / 2.0
        toggles = activity[name + ".Q"][0]
        entry = flops[units.get(name, "ports and ties")]
        entry["flops"] += 1
        entry["edges"] += edges
        entry["held"] += max(edges - toggles, 0.0)
        entry["power"] += power[name][3]
        entry["held_power"] += power[name][3] * max(edges - toggles, 0.0) / edges if edges else power[name][3]
    rows = []
    sums = collections.Counter()
    for unit, entry in sorted(flops.items(), key=lambda item: -item[1]["held"]):
        sums.update(entry)
        rows.append([unit, entry["flops"], f"{entry['edges'] / clock_rate:.0f}", f"{entry['held'] / clock_rate:.0f}",
                     f"{1e3 * entry['power']:.2f}", f"{1e3 * entry['held_power']:.2f}"])
    rows.append(["level", sums["flops"], f"{sums['edges'] / clock_rate:.0f}", f"{sums['held'] / clock_rate:.0f}",
                 f"{1e3 * sums['power']:.2f}", f"{1e3 * sums['held_power']:.2f}"])
    table("Registers whose clock pin toggles while their data holds (the held share of each register's power)",
          ["unit", "flip-flops", "clock edges per cycle", "edges with data held per cycle", "register power (mW)",
           "share of held edges (mW)"], rows)

    # CLOCK GATES
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()):
                sinks[net].append(name)

    def registers_below(net):
        count = 0
        for sink in sinks.get(net, ()):
            if kinds.get(sink) == "sequential":
                count += 1
            elif sink.startswith("clk") and sink in cells:
                for pin, below in cells[sink][1].items():
                    if pin in outputs.get(cells[sink][0], ()):
                        count += registers_below(below)
        return count

    rows = []
    for name, kind in sorted(kinds.items()):
        if kind != "clock" or name + ".GATE" not in activity:
            continue
        rows.append([name.removesuffix(".u_cell"), f"{activity[name + '.GATE'][1]:.3f}",
                     f"{activity[name + '.GCLK'][0] / 2.0 / clock_rate:.3f}", registers_below(cells[name][1]["GCLK"])])
    table("Clock gates: enable duty and gated edges per clock cycle on the workload",
          ["gate", "enable duty", "edges passed per cycle", "registers behind it"], rows)

    # CLOCK TREE
    tree = [name for name, kind in kinds.items() if kind == "clock" and name.startswith("clk")]
    gates = [name for name, kind in kinds.items() if kind == "clock" and not name.startswith("clk")]
    tree_power = sum(power[name][3] for name in tree)
    gate_power = sum(power[name][3] for name in gates)
    cell_counts = collections.Counter(cells[name][0] for name in tree if name in cells)
    rows = [[cell, count] for cell, count in cell_counts.most_common()]
    feeds = collections.defaultdict(lambda: [0, 0.0])
    for name, unit in tree_units(cells, outputs, tree, units).items():
        feeds[unit][0] += 1
        feeds[unit][1] += power[name][3]
    table("Clock tree by the unit whose registers a buffer feeds (trunk: buffers that feed several units)",
          ["unit", "buffers", "mW"], [[unit, count, f"{1e3 * value:.2f}"]
                                      for unit, (count, value) in sorted(feeds.items(), key=lambda item: -item[1][1])])
    table(f"Clock tree: {len(tree)} buffers and inverters, {1e3 * tree_power:.2f} mW "
          f"({100 * tree_power / (figures['power_mw'] / 1e3):.1f}% of the level), and {len(gates)} clock gates, "
          f"{1e3 * gate_power:.2f} mW", ["cell", "count"], rows)


if __name__ == "__main__":
    main()

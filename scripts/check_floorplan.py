#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
KIT_SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# TARGETS
PARTITION_UTILIZATION = (0.52, 0.54)   # sized for, and highest; synthesized cells and macros over the core
STRIP_UTILIZATION = (0.55, 0.65)       # top cells and SRAMs over the strip, at synthesis
PLACED_LIMIT = 0.70                    # leaves room for the clock tree and repair
PORT_BUFFER_REACH = 40.0               # um from a pin to its port buffer, Manhattan
LINK_REGISTER_REACH = 100.0            # um from a link pin to its register, Manhattan
MAX_CHAIN = 1000
MAX_PLAIN_CHANNEL = 40.0              # um between partitions, for die cost
ORIENTATION = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# LEF AND DEF
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
                macro = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = lambda name: text[text.index(f"\n{name} "):text.index(f"\nEND {name}")]

    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section("COMPONENTS"), re.M):
        components[unescape(name)] = (master, float(x) / scale, float(y) / scale, orient)

    pins = {}
    for block in section("PINS").split("\n    - ")[1:]:
        name = unescape(block.split()[0])
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        use = re.search(r"\+ USE (\S+)", block)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "at": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
                      "use": use.group(1) if use else "SIGNAL"}

    nets = {}
    for block in section("NETS").split("\n    - ")[1:]:
        name = unescape(block.split()[0])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
    return die, components, pins, nets


def unescape(name):
    return name.replace("\\", "")


# CHECKS
def check_utilization(report, level, plan, components, sizes):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if level == "dg_diffuse":
        # The outline is held at its RTL-freeze size, so fewer cells only lower the figure.
        sized, high = PARTITION_UTILIZATION
        report.check("utilization at synthesis", plan["utilization"] <= high,
                     f"{plan['utilization']:.3f} of the core, sized at {sized:.2f}, at most {high:.2f}")
    else:
        low, high = STRIP_UTILIZATION
        report.check("strip utilization at synthesis", low <= plan["strip_utilization"] <= high,
                     f"{plan['strip_utilization']:.3f} of the strip, target {low:.2f} to {high:.2f}")
    # The partitions are not the top's to fill, so they leave the top's area and its count alike.
    used = free = 0.0
    for master, *_ in components.values():
        if master == "dg_diffuse":
            free += sizes[master][0] * sizes[master][1]
        elif master in sizes:
            used += sizes[master][0] * sizes[master][1]
    share = used / (core_area - free)
    report.check("placed utilization", share <= PLACED_LIMIT, f"{share:.3f} of the free core, at most {PLACED_LIMIT:.2f}")


def boxes_of(components, sizes, predicate):
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if predicate(name, master):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_keepouts(report, level, plan, components, sizes, macros, macro_boxes):
    inside = []
    for name, (master, x, y, orient) in components.items():
        if master in macros or master not in sizes:
            continue
        for macro, (x0, y0, x1, y1) in macro_boxes.items():
            if x0 < x + 0.01 < x1 and y0 < y + 0.01 < y1:
                inside.append(f"{name} in {macro}")
                break
    report.check("no cell under a macro", not inside, f"{len(inside)} found {inside[:3]}")

    if level == "dg_top":
        west = plan["partitions"]["u_part0"][2]
        east = plan["partitions"]["u_part1"][0]
        over = [name for name, (x0, y0, x1, y1) in macro_boxes.items() if x0 < east - 0.01 and x1 > west + 0.01]
        report.check("no macro over the bus channel", not over and east - west >= plan["chip"]["channel"] - 0.01,
                     f"{over}" if over else f"channel {west:.1f} to {east:.1f} clear, {east - west:.1f} um wide")
        gap = plan["partitions"]["u_part0"][1] - plan["partitions"]["u_part2"][3]
        report.check("channel between partition rows", 0 < gap <= MAX_PLAIN_CHANNEL,
                     f"{gap:.2f} um, at most {MAX_PLAIN_CHANNEL:.0f}")
        for unit, box in plan["regions"].items():
            cells = [(x, y) for name, (master, x, y, _) in components.items() if name.startswith(unit + ".")]
            near = sum(1 for x, y in cells if box[0] - 100 <= x <= box[2] + 100 and box[1] - 100 <= y <= box[3] + 100)
            report.check(f"{unit} by its pins", cells and near >= 0.9 * len(cells),
                         f"{near} of {len(cells)} cells within 100 um of its region")


def check_macros(report, level, plan, components):
    wanted = {}
    if level == "dg_diffuse":
        srams = sorted(name for name, value in components.items() if value[0] == "RM_IHPSG13_1P_512x64_c2_bm_bist")
        report.check("two tile buffers", len(srams) == 2, f"{srams}")
        if len(srams) == 2:
            wanted = {srams[0]: ("R0", "north"), srams[1]: ("MX", "south")}
    else:
        for name, (x, y, x1, y1, orient) in plan["partitions"].items():
            wanted[name] = (orient, None)
    for name, (orient, edge) in wanted.items():
        master, x, y, found = components.get(name, (None, 0, 0, None))
        report.check(f"{name} orientation", found == ORIENTATION[orient], f"{found}, wanted {ORIENTATION[orient]} ({orient})")
        if edge:
            core = plan["core"]
            height = lef_sizes([KIT_SRAM / f"{master}.lef"])[master][1]
            gap = (core[3] - (y + height)) if edge == "north" else (y - core[1])
            report.check(f"{name} on the {edge} edge", abs(gap) < 1.0, f"{gap:.2f} um from the core edge")
    if level == "dg_top":
        for name, (x, y, x1, y1, orient) in plan["partitions"].items():
            master, px, py, _ = components.get(name, (None, -1, -1, None))
            report.check(f"{name} place", abs(px - x) < 5 and abs(py - y) < 5, f"({px:.1f}, {py:.1f}), planned ({x:.1f}, {y:.1f})")


SIDES = {
    "dg_diffuse": [("*", "right")],
    "dg_top": [("vid_*", "left"), ("axi_*", "top"), ("pass_in*", "top"), ("clk", "top"), ("rst_n", "top"),
               ("pass_out*", "bottom"), ("ahb_*", "bottom"), ("hclk", "bottom"), ("hresetn", "bottom"),
               ("irq", "bottom"), ("scan_*", "bottom"), ("test_mode", "bottom")],
}


def check_pins(report, level, plan, die, pins):
    wrong = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next(edge for pattern, edge in SIDES[level]
                    if re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name)))
        x, y = pin["at"] if pin["at"] else (None, None)
        at = {"left": x is not None and x <= die[0] + 1, "right": x is not None and x >= die[2] - 1,
              "bottom": y is not None and y <= die[1] + 1, "top": y is not None and y >= die[3] - 1}[side]
        if not at:
            wrong.append(f"{name} at {pin['at']}, wanted {side}")
    report.check("pin sides", not wrong, f"{len(wrong)} off their edge {wrong[:3]}")
    if level == "dg_diffuse":
        low, high = plan["pins"]["east"]
        outside = [name for name, pin in pins.items() if pin["at"] and pin["use"] == "SIGNAL"
                   and not low - 1 <= pin["at"][1] <= high + 1]
        report.check("link pins at the north corner", not outside, f"{len(outside)} outside {low:.1f} to {high:.1f}")


def check_port_cells(report, pins, nets, components, sizes, config):
    pattern = re.search(r"^export LINK_PORTS = (\S+)", config, re.M).group(1)
    centre = {}
    for name, (master, x, y, orient) in components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        centre[name] = (x + width / 2, y + height / 2)
    by_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            by_net.setdefault(net, []).append((inst, pin))

    def reach(port, inst):
        return abs(centre[inst][0] - pins[port]["at"][0]) + abs(centre[inst][1] - pins[port]["at"][1])

    far_buffers, unbuffered, far_registers = [], [], []
    for port, pin in sorted(pins.items()):
        if pin["use"] != "SIGNAL" or not pin["at"]:
            continue
        net = next((net for net, terms in by_net.items() if ("PIN", port) in terms), None)
        cells = [(inst, term) for inst, term in by_net.get(net, []) if inst != "PIN"]
        link = re.search(pattern, port) is not None
        if len(cells) != 1:
            if link:
                unbuffered.append(port)
            continue
        buffer, term = cells[0]
        if reach(port, buffer) > PORT_BUFFER_REACH:
            far_buffers.append(f"{port} {reach(port, buffer):.0f} um")
        if not link:
            continue
        # The register is on the buffer's other net: a D load behind an input, the driver ahead of an output.
        other = "X" if term == "A" else "A"
        inner = next((net for net, terms in by_net.items() if (buffer, other) in terms), None)
        registers = [inst for inst, term in by_net.get(inner, [])
                     if inst != buffer and components[inst][0].startswith("sg13g2_sdf") and term in ("D", "Q")]
        if not registers or max(reach(port, inst) for inst in registers) > LINK_REGISTER_REACH:
            far_registers.append(f"{port} {max((reach(port, inst) for inst in registers), default=0):.0f} um")
    report.check("port buffers at their pins", not far_buffers,
                 f"{len(far_buffers)} farther than {PORT_BUFFER_REACH:.0f} um {sorted(far_buffers, key=lambda e: -float(e.split()[1]))[:3]}")
    report.check("link ports buffered", not unbuffered, f"{len(unbuffered)} without a single port buffer {unbuffered[:3]}")
    report.check("link registers by their pins", not far_registers,
                 f"{len(far_registers)} farther than {LINK_REGISTER_REACH:.0f} um {sorted(far_registers, key=lambda e: -float(e.split()[1]))[:3]}")


def check_layers(report, level, pins, config):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())["routing"]
    top = re.search(r"^export MAX_ROUTING_LAYER = (\S+)", config, re.M).group(1)
    report.check("top routing layer", top == limits["top_layer"], f"flow {top}, specification {limits['top_layer']}")
    supply = {pin["layer"] for pin in pins.values() if pin["use"] in ("POWER", "GROUND")}
    report.check("supply pin layer", supply == {limits["top_supply_layer"]},
                 f"{sorted(supply)}, specification {limits['top_supply_layer']}")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    high = [name for name, pin in pins.items() if pin["use"] == "SIGNAL" and pin["layer"]
            and order.index(pin["layer"]) > order.index(limits["top_layer"])]
    report.check("signal pins under the top layer", not high, f"{len(high)} above {limits['top_layer']}")


def check_chains(report, components, nets, pins, config):
    loads = {}
    outputs = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                loads.setdefault(("PIN", pin), net)
            elif pin in ("Q", "X", "Y"):
                outputs[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    scan_flops = {name for name, value in components.items() if value[0].startswith("sg13g2_sdf")}
    passes = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_and2_", "sg13g2_dllrq_")

    def next_stage(net):
        """The next scan flop or partition on a chain, through buffer trees, inverter pairs, gates and latches."""
        queue, seen = [net], set()
        while queue:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            terms = loads.get(net, [])
            for inst, pin in terms:
                if pin == "SCD" or pin.startswith("scan_in"):
                    return inst, pin
            for inst, pin in terms:
                if components[inst][0].startswith(passes) and pin in ("A", "D"):
                    queue.append(outputs.get((inst, "X"), outputs.get((inst, "Q"), outputs.get((inst, "Y")))))
        return None, None

    chained = set()
    flop_chains = {}
    partition_chains = []
    bad_ends = []
    ports = sorted((p for p in pins if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    for port in ports:
        index = int(port[8:-1])
        inst, pin = next_stage(loads.get(("PIN", port)))
        if inst and pin.startswith("scan_in"):
            partition_chains.append(index)
            continue
        length, last = 0, None
        while inst and inst not in chained:
            chained.add(inst)
            length += 1
            last = inst
            inst, pin = next_stage(outputs.get((inst, "Q")))
        flop_chains[index] = length
        if last and re.search(r"(^|\.)meta\$", last):
            bad_ends.append(f"chain {index} ends on {last}")

    specs = re.search(r"^export SCAN_CHAINS = (.*)$", config, re.M).group(1).split()
    planned = sum(int(spec.split(":")[2]) for spec in specs)
    partitions = re.search(r"^export SCAN_PARTITIONS = (.*)$", config, re.M)
    planned_partitions = 3 * len(partitions.group(1).split()) if partitions else 0
    report.check("flop chains", len(flop_chains) == planned, f"{len(flop_chains)}, {planned} planned")
    report.check("partition chains", len(partition_chains) == planned_partitions,
                 f"{len(partition_chains)}, {planned_partitions} planned")
    longest = max(flop_chains.values(), default=0)
    report.check("chain length", 0 < longest <= MAX_CHAIN,
                 f"longest {longest}, at most {MAX_CHAIN} ({sorted(flop_chains.values())})")
    loose = scan_flops - chained
    report.check("every scan flop in a chain", not loose, f"{len(loose)} left out {sorted(loose)[:3]}")
    report.check("no chain ends on a synchronizer", not bad_ends, f"{bad_ends}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["dg_diffuse", "dg_top"])
    parser.add_argument("--def", dest="def_file", type=Path)
    parser.add_argument("--plan", type=Path)
    args = parser.parse_args()
    build = ROOT / "build" / args.level
    def_file = args.def_file or build / "placed.def"
    plan_file = args.plan or build / "floorplan/floorplan.json"
    report = Report()
    for path in (def_file, plan_file):
        if not path.exists():
            print(f"FAIL inputs: {path} is missing")
            print("0 passed, 1 failed")
            return 1

    plan = json.loads(plan_file.read_text())
    config = (ROOT / "flow" / args.level / "config.mk").read_text()
    die, components, pins, nets = read_def(def_file)
    lefs = [PLATFORM / "lef/sg13g2_stdcell.lef", *KIT_SRAM.glob("RM_IHPSG13_1P_*.lef")]
    if args.level == "dg_top":
        lefs.append(ROOT / "build/dg_diffuse/views/dg_diffuse.lef")
    sizes = lef_sizes(lefs)
    macros = {name for name in sizes if name.startswith("RM_IHPSG13") or name == "dg_diffuse"}
    macro_boxes = boxes_of(components, sizes, lambda name, master: master in macros)

    check_utilization(report, args.level, plan, components, sizes)
    check_keepouts(report, args.level, plan, components, sizes, macros, macro_boxes)
    check_macros(report, args.level, plan, components)
    check_pins(report, args.level, plan, die, pins)
    check_layers(report, args.level, pins, config)
    if args.level == "dg_diffuse":
        check_port_cells(report, pins, nets, components, sizes, config)
    check_chains(report, components, nets, pins, config)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

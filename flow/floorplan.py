#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
KIT_SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
CELL_LIBERTY = PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# TARGETS
PARTITION_UTILIZATION = 0.52      # cells and macros over the partition core, at the RTL freeze
ROW_GAP = 37.80                   # between the partition rows, 10 rows, at most 40 um
CHANNEL_USE = 0.70                # share of the channel's vertical tracks that its wires take

# OUTLINES
# Both outlines are held as they were at the RTL freeze, where 52% partition utilization and a
# 1.30 : 1 die set them. They are stated here, so that a respin whose synthesis changes the
# area keeps them, and the utilization that follows is only reported.
PARTITION_OUTLINE = (1358.40, 801.36)    # um
DIE_OUTLINE = (3115.20, 2396.52)         # um

# GRID
SITE = 0.48
ROW = 3.78
PART_MARGIN_X = 20 * SITE
PART_MARGIN_Y = 2 * ROW
TOP_MARGIN_X = 42 * SITE
TOP_MARGIN_Y = 6 * ROW
MACRO_HALO = 30.0
PIN_PITCH = 4 * 0.42              # partition pins, on Metal3 tracks
NORTH_PITCH = 4 * SITE            # top AXI pins; neighbouring pins alternate layers
PASS_PITCH = 2 * SITE             # top pass_in pins, over the channel

# Vertical tracks per um in the channel, after the top's global-route adjustments.
CHANNEL_TRACKS = (1 - 0.3) / 0.48 + (1 - 0.1) / 0.48 + (1 - 0.1) / 2.28   # Metal2, Metal4, TopMetal1

Pin = namedtuple("Pin", "edge name port bit layer x y")


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def lef_size(name):
    text = (KIT_SRAM / "lef" / f"{name}.lef").read_text()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return float(width), float(height)


def liberty_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell:
            areas[cell] = float(found.group(1))
            cell = None
    return areas


def package_sizes():
    text = (ROOT / "rtl/dg_pkg.sv").read_text()
    return {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}


def netlist(path):
    """Instance counts by master, and port widths, of a flat gate netlist."""
    text = Path(path).read_text()
    masters = {}
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[master] = masters.get(master, 0) + 1
    ports = {}
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        ports[name] = (direction, int(high) + 1 if high else 1)
    return masters, ports


def synthesized_area(path, blocks):
    """Standard-cell area and macro area of a netlist; blocks gives the size of hardened blocks."""
    masters, _ = netlist(path)
    areas = liberty_areas(CELL_LIBERTY)
    cells = macros = 0.0
    for master, count in masters.items():
        if master in areas:
            cells += count * areas[master]
        elif master in blocks:
            macros += count * blocks[master][0] * blocks[master][1]
        elif master.startswith("RM_IHPSG13"):
            width, height = lef_size(master)
            macros += count * width * height
        else:
            raise SystemExit(f"floorplan: no size for {master}")
    return cells, macros


# OUTLINES
def channel_width():
    sizes = package_sizes()
    link = sizes["TIN_W"] + sizes["TOUT_W"] + 4                 # data, valid and ready both ways
    # At its north end the channel carries the links of all four partitions, whose pins face it.
    wires = (sizes["PASS_W"]                                    # pass-through, stage 1 to stage 2
             + 4 * (link + 2 * sizes["PART_CHAINS"] + 3)        # links, scan and reset of each partition
             + 12 + 32 + 32 + 8                                 # register crossing: address, data both ways, control
             + 2 * sizes["TOP_CHAINS"]                          # scan ports on the south edge
             + 8)                                               # clock trunk, resets, test pins
    return wires, snap(wires / (CHANNEL_TRACKS * CHANNEL_USE), 10 * SITE)


def top_strip_floor():
    luma = lef_size("RM_IHPSG13_1P_512x32_c2_bm_bist")
    line = lef_size("RM_IHPSG13_1P_256x32_c2_bm_bist")
    return luma[1] + line[1] + 2 * MACRO_HALO + 60.0           # a column of two, pins facing a 60 um lane


def plan(args):
    part_cells, part_macros = synthesized_area(args.partition_netlist, {})
    wires, channel = channel_width()
    result = {
        "partition": list(PARTITION_OUTLINE),
        "die": list(DIE_OUTLINE),
        "aspect": DIE_OUTLINE[0] / DIE_OUTLINE[1],
        "channel_wires": wires,
        "channel_needed": channel,
        "partition_cells_um2": part_cells,
        "partition_macros_um2": part_macros,
    }
    if args.level == "dg_top":
        top_cells, top_srams = synthesized_area(args.top_netlist, {"dg_diffuse": (0.0, 0.0)})
        result.update({"top_cells_um2": top_cells, "top_srams_um2": top_srams})
    return result


# PARTITION
def partition_files(chip, out, ports):
    width, height = chip["partition"]
    core = [PART_MARGIN_X, PART_MARGIN_Y, width - PART_MARGIN_X, height - PART_MARGIN_Y]
    _, sram_h = lef_size("RM_IHPSG13_1P_512x64_c2_bm_bist")
    used = chip["partition_cells_um2"] + chip["partition_macros_um2"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    write_mk(out, [0, 0, width, height], core)

    # Both tile buffers sit flush west, the north one upright and the south one flipped, so that
    # their pins (all on the macro's lower edge) face the lanes between them.
    macros = [
        "set srams {}",
        "foreach inst [$block getInsts] {",
        "  if {[[$inst getMaster] getName] eq \"RM_IHPSG13_1P_512x64_c2_bm_bist\"} { lappend srams [$inst getName] }",
        "}",
        "set srams [lsort $srams]",
        "if {[llength $srams] != 2} { error \"floorplan: expected two tile buffers, found [llength $srams]\" }",
        f"place_macro -macro_name [lindex $srams 0] -location {{{core[0]:.2f} {core[3] - sram_h:.2f}}} -orientation R0",
        f"place_macro -macro_name [lindex $srams 1] -location {{{core[0]:.2f} {core[1]:.2f}}} -orientation MX",
    ]
    write_macros(out, macros)

    # Link, clock and scan pins on the east edge, from the north corner southwards, on Metal3.
    # At the top every copy then faces the bus channel with them, and no link turns into the gap
    # between the partition rows. The tile-in link comes first, nearest the strip, since its
    # input budget is the tightest.
    order = ["tin_data", "tin_valid", "tin_ready", "tout_data", "tout_valid", "tout_ready", "clk", "rst_n",
             "scan_en", "test_mode", "scan_in", "scan_out"]
    names = [entry for port in order for entry in port_bits(port, ports)]
    missing = set(ports) - set(order)
    if missing:
        raise SystemExit(f"floorplan: no side for ports {sorted(missing)}")
    start = height - 40.0
    pins = []
    for index, (name, port, bit) in enumerate(names):
        y = round((start - index * PIN_PITCH) / 0.42) * 0.42
        pins.append(Pin("right", name, port, bit, "Metal3", width, y))
    write_pins(out, pins)

    summary = {"level": "dg_diffuse", "die": [0, 0, width, height], "core": core,
               "utilization": used / core_area, "srams": "north R0, south MX, flush west",
               "pins": {"east": [round(min(pin.y for pin in pins), 3), round(max(pin.y for pin in pins), 3)]}, "chip": chip}
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    return pins


# TOP
def top_files(chip, out, ports):
    # The partition's own outline counts, as its views give it. The channel takes the width that
    # the partitions leave, and the strip the height above them.
    part_w, part_h = partition_size()
    if abs(part_w - PARTITION_OUTLINE[0]) > 0.005 or abs(part_h - PARTITION_OUTLINE[1]) > 0.005:
        raise SystemExit(f"floorplan: the partition view is {part_w} x {part_h} um, not the frozen outline")
    die_w, die_h = DIE_OUTLINE
    channel = die_w - 2 * TOP_MARGIN_X - 2 * part_w
    stack = 2 * part_h + ROW_GAP + 2 * TOP_MARGIN_Y
    if channel < chip["channel_needed"]:
        raise SystemExit(f"floorplan: a channel of {channel:.2f} um is narrower than its wires need")
    if die_h - stack < top_strip_floor():
        raise SystemExit(f"floorplan: a strip of {die_h - stack:.2f} um cannot hold the SRAM columns")
    chip = dict(chip, strip=die_h - stack, channel=channel)
    core = [TOP_MARGIN_X, TOP_MARGIN_Y, die_w - TOP_MARGIN_X, die_h - TOP_MARGIN_Y]
    write_mk(out, [0, 0, die_w, die_h], core)

    # Partitions in a 2 x 2 block below the strip, the east column mirrored so that every
    # partition's link pins face the channel between the columns.
    west, east = core[0], core[0] + part_w + channel
    lower, upper = core[1], core[1] + part_h + ROW_GAP
    strip_bottom = upper + part_h
    places = {"u_part0": (west, upper, "R0"), "u_part1": (east, upper, "MY"),
              "u_part2": (west, lower, "R0"), "u_part3": (east, lower, "MY")}
    lines = [f"place_macro -macro_name {name} -location {{{x:.2f} {y:.2f}}} -orientation {orient}"
             for name, (x, y, orient) in places.items()]

    # SRAMs of the strip at the west end, by the video pins: upright ones along the north edge and
    # flipped ones along the strip's south edge, so that the pins of each column face one lane.
    luma = lef_size("RM_IHPSG13_1P_512x32_c2_bm_bist")
    line = lef_size("RM_IHPSG13_1P_256x32_c2_bm_bist")
    store = lef_size("RM_IHPSG13_1P_256x64_c2_bm_bist")
    video_lane = 40.0                                           # keeps the third column clear of the channel
    column = [core[0] + video_lane + index * (line[0] + MACRO_HALO) for index in range(3)]
    north = core[3]
    south = strip_bottom + MACRO_HALO
    lines += [
        "set lines [lsort [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]]",
        "if {[llength $lines] != 4} { error \"floorplan: expected four 256 x 32 SRAMs, found [llength $lines]\" }",
        f"place_macro -macro_name [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] -location {{{column[0]:.2f} {north - luma[1]:.2f}}} -orientation R0",
        f"place_macro -macro_name [lindex $lines 0] -location {{{column[0]:.2f} {south:.2f}}} -orientation MX",
        f"place_macro -macro_name [lindex $lines 1] -location {{{column[1]:.2f} {north - line[1]:.2f}}} -orientation R0",
        f"place_macro -macro_name [lindex $lines 2] -location {{{column[1]:.2f} {south:.2f}}} -orientation MX",
        f"place_macro -macro_name [lindex $lines 3] -location {{{column[2]:.2f} {north - line[1]:.2f}}} -orientation R0",
    ]

    # The template store sits by the centre on the strip's south edge, east of the channel, with
    # a lane beside the channel for the wires that turn into it.
    centre = west + part_w + channel / 2
    store_x = centre + channel / 2 + 100.0
    lines.append(f"place_macro -macro_name [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] "
                 f"-location {{{store_x:.2f} {south:.2f}}} -orientation MX")

    # Pass-through stage 1 under the pass_in pins, stage 2 and the AHB slave at the south end of
    # the channel by their pins. The rest of the channel is kept for wires and their repeaters.
    # The regions keep out other cells, so a band along each edge is left for the port buffers.
    # Without it the pass_out buffers sat above the regions and every pass_out net crossed the
    # AHB slave twice.
    stage_depth = 150.0
    slave_depth = 100.0
    port_band = 4 * ROW
    left, right = centre - channel / 2, centre + channel / 2
    regions = {
        "u_pass_north": [left, core[3] - port_band - stage_depth, right, core[3] - port_band],
        "u_pass_south": [left, core[1] + port_band, right, core[1] + port_band + stage_depth],
        "u_ahb_slave": [left, core[1] + port_band + stage_depth, right, core[1] + port_band + stage_depth + slave_depth],
    }
    for name, box in regions.items():
        lines.append(f"region_for {name} {{{' '.join(f'{v:.2f}' for v in box)}}}")
    channel_box = [left, core[1] + port_band + stage_depth + slave_depth, right, strip_bottom]
    lines.append(f"soft_blockage {{{' '.join(f'{v:.2f}' for v in channel_box)}}}")

    # The gap between the partition rows holds no logic. Left open, it took strip logic, whose
    # paths ran 800 um down to it and back.
    gap_boxes = [[core[0], lower + part_h, left, upper],
                 [right, lower + part_h, core[2], upper]]
    for box in gap_boxes:
        lines.append(f"soft_blockage {{{' '.join(f'{v:.2f}' for v in box)}}}")
    write_macros(out, lines, TOP_PROCS)

    # Pins: west video in the lane between the SRAM rows, north pass_in over the channel with the
    # clock and AXI east of it, south scan, pass_out and the AHB port over the channel.
    edges = {
        "left": ["vid_data", "vid_valid", "vid_sof", "vid_eol"],
        "top": ["axi_awid", "axi_awaddr", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awvalid", "axi_awready",
                "axi_wdata", "axi_wstrb", "axi_wlast", "axi_wvalid", "axi_wready",
                "axi_bid", "axi_bresp", "axi_bvalid", "axi_bready",
                "axi_arid", "axi_araddr", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arvalid", "axi_arready",
                "axi_rid", "axi_rdata", "axi_rresp", "axi_rlast", "axi_rvalid", "axi_rready",
                "clk", "rst_n", "pass_in"],
        "bottom": ["scan_en", "test_mode", "scan_in", "scan_out", "pass_out",
                   "hclk", "hresetn", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize",
                   "ahb_hburst", "ahb_hprot", "ahb_hwdata", "ahb_hready", "ahb_hreadyout", "ahb_hrdata",
                   "ahb_hresp", "irq"],
    }
    placed = {port for names in edges.values() for port in names}
    missing = set(ports) - placed
    if missing:
        raise SystemExit(f"floorplan: no side for ports {sorted(missing)}")
    pins = []
    lane_centre = (strip_bottom + MACRO_HALO + line[1] + north - luma[1]) / 2
    pins += edge_pins(edges["left"], ports, "left", lane_centre, 0.0, ("Metal3", "Metal5"), 2 * 0.42)
    # pass_in is centred over the channel. The clock, reset and AXI pins lie to its east, where no
    # SRAM stands on the north edge, twice as far apart, since at the pass-through's pitch the
    # router left markers along them.
    pass_in = bits("pass_in", ports)
    pass_first = centre - len(pass_in) * PASS_PITCH / 2
    pins += edge_pins(["pass_in"], ports, "top", pass_first, die_h, ("Metal2", "Metal4"), PASS_PITCH)
    east_of_channel = ["clk", "rst_n"] + [port for port in edges["top"] if port.startswith("axi_")]
    first = pass_first + len(pass_in) * PASS_PITCH + NORTH_PITCH
    pins += edge_pins(east_of_channel, ports, "top", first, die_h, ("Metal2", "Metal4"), NORTH_PITCH)
    south_names = [bit for port in edges["bottom"] for bit in bits(port, ports)]
    south_pitch = max(SITE, min(2 * SITE, math.floor(channel / len(south_names) / SITE) * SITE))
    first = centre - len(south_names) * south_pitch / 2
    pins += edge_pins(edges["bottom"], ports, "bottom", first, 0.0, ("Metal2", "Metal4"), south_pitch)
    write_pins(out, pins)

    used = chip["top_cells_um2"] + chip["top_srams_um2"]
    summary = {"level": "dg_top", "die": [0, 0, die_w, die_h], "core": core,
               "partitions": {name: [x, y, x + part_w, y + part_h, orient] for name, (x, y, orient) in places.items()},
               "strip": [core[0], strip_bottom, core[2], core[3]],
               "strip_utilization": used / ((core[2] - core[0]) * (core[3] - strip_bottom)),
               "regions": regions, "channel_blockage": channel_box, "gap_blockages": gap_boxes, "chip": chip}
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    return pins


TOP_PROCS = [
    "proc macros_of {master} {",
    "  set names {}",
    "  foreach inst [[ord::get_db_block] getInsts] {",
    "    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }",
    "  }",
    "  return $names",
    "}",
    "",
    "# A soft region draws a unit's cells to a box without fencing other cells out.",
    "proc region_for {unit box} {",
    "  set block [ord::get_db_block]",
    "  set region [odb::dbRegion_create $block $unit]",
    "  $region setRegionType SUGGESTED",
    "  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1",
    "  odb::dbBox_create $region $x0 $y0 $x1 $y1",
    "  set count 0",
    "  foreach inst [$block getInsts] {",
    "    if {[string match \"$unit.*\" [$inst getName]]} { $region addInst $inst; incr count }",
    "  }",
    "  if {!$count} { error \"floorplan: no cells of $unit\" }",
    "}",
    "",
    "# Global placement keeps out of a soft blockage, which repair buffers may still use.",
    "proc soft_blockage {box} {",
    "  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1",
    "  [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1] setSoft",
    "}",
    "",
]


def edge_pins(ports_in_order, ports, edge, first, fixed, layers, pitch):
    names = [entry for port in ports_in_order for entry in port_bits(port, ports)]
    pins = []
    for index, (name, port, bit) in enumerate(names):
        along = round((first + index * pitch) / (SITE if edge in ("top", "bottom") else 0.42)) * \
            (SITE if edge in ("top", "bottom") else 0.42)
        layer = layers[index % 2]
        x, y = (along, fixed) if edge in ("top", "bottom") else (fixed, along)
        pins.append(Pin(edge, name, port, bit, layer, x, y))
    return pins


def partition_size():
    view = BUILD / "dg_diffuse/views/dg_diffuse.lef"
    if not view.exists():
        raise SystemExit(f"floorplan: {view} is missing; write the partition's views first")
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", view.read_text()).groups()
    return float(width), float(height)


def bits(port, ports):
    direction, width = ports[port]
    return [port] if width == 1 else [f"{port}[{index}]" for index in range(width)]


def port_bits(port, ports):
    return [(name, port, None if name == port else index) for index, name in enumerate(bits(port, ports))]


def pin_line(name, layer, x, y):
    return f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary"


def write_pins(out, pins):
    lines = [pin_line(pin.name, pin.layer, pin.x, pin.y) for pin in pins]
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")


def write_mk(out, die, core):
    text = (f"export DIE_AREA = {' '.join(f'{v:.2f}' for v in die)}\n"
            f"export CORE_AREA = {' '.join(f'{v:.2f}' for v in core)}\n")
    (out / "floorplan.mk").write_text(text)


def write_macros(out, lines, procs=()):
    body = list(procs) + ["set block [ord::get_db_block]", ""] + lines + [
        "",
        "# Placed macros stay where they are for the macro placer that follows.",
        "foreach inst [$block getInsts] {",
        "  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }",
        "}",
    ]
    (out / "macros.tcl").write_text("\n".join(body) + "\n")


# PIN TABLES
EDGE_NAMES = {"left": ("West", "x", "south-west"), "right": ("East", "x", "south-east"),
              "top": ("North", "y", "north-west"), "bottom": ("South", "y", "south-west")}


def along_edge(pin):
    return pin.y if pin.edge in ("left", "right") else pin.x


def pin_tables(level, pins, ports):
    """Pin order of every edge of a level by port, as reStructuredText."""
    edges = {}
    for pin in pins:
        edges.setdefault(pin.edge, []).append(pin)
    lines = [f".. Written by flow/floorplan.py ({level} --pin-tables DIR) from the pin places of the",
             "   floorplan. Do not edit by hand: make check-pin-tables fails when this file differs from",
             "   what the script writes.",
             ""]

    summary = []
    for edge, group in edges.items():
        offsets = [along_edge(pin) for pin in group]
        summary.append([EDGE_NAMES[edge][0], str(len(group)), layer_names(group),
                        f"{min(offsets):.2f} to {max(offsets):.2f}"])
    lines += table(f"Pin edges of ``{level}``", ["Edge", "Pins", "Layers", "Offsets (um)"], summary)

    for edge, group in edges.items():
        name, axis, corner = EDGE_NAMES[edge]
        rows = []
        for port in dict.fromkeys(pin.port for pin in group):
            run = [pin for pin in group if pin.port == port]
            offsets = [along_edge(pin) for pin in run]
            direction = "in" if ports[port][0] == "input" else "out"
            if len(run) == 1:
                rows.append([f"``{port}``", direction, "", layer_names(run), "", f"{offsets[0]:.2f}", ""])
                continue
            steps = sorted({round(abs(b - a), 3) for a, b in zip(offsets, offsets[1:])})
            pitch = f"{steps[0]:.2f}" if len(steps) == 1 else f"{steps[0]:.2f} to {steps[-1]:.2f}"
            rows.append([f"``{port}``", direction, f"{run[0].bit} to {run[-1].bit}", layer_names(run), pitch,
                         f"{offsets[0]:.2f}", f"{offsets[-1]:.2f}"])
        fixed = group[0].x if axis == "x" else group[0].y
        title = f"{name} edge of ``{level}`` ({axis} = {fixed:.2f} um), offsets from the {corner} corner"
        lines += table(title, ["Port", "Dir", "Bits", "Layers", "Pitch (um)", "From (um)", "To (um)"], rows)
    return "\n".join(lines[:-1]) + "\n"


def layer_names(pins):
    return ", ".join(dict.fromkeys(pin.layer for pin in pins))


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   {'*' if index == 0 else ' '} -{' ' + cell if cell else ''}" for index, cell in enumerate(row)]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Outline, macro places and pin places of one level.")
    parser.add_argument("level", choices=["dg_diffuse", "dg_top"])
    parser.add_argument("--partition-netlist", default=BUILD / "dg_diffuse/synth/dg_diffuse.v")
    parser.add_argument("--top-netlist", default=BUILD / "dg_top/synth/dg_top.v")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--pin-tables", type=Path, metavar="DIR",
                        help="also write the pin order of each edge to DIR/pins_LEVEL.rst")
    args = parser.parse_args()
    out = args.out or BUILD / args.level / "floorplan"
    out.mkdir(parents=True, exist_ok=True)

    chip = plan(args)
    if args.level == "dg_diffuse":
        _, ports = netlist(args.partition_netlist)
        pins = partition_files(chip, out, ports)
    else:
        _, ports = netlist(args.top_netlist)
        pins = top_files(chip, out, ports)

    if args.pin_tables:
        args.pin_tables.mkdir(parents=True, exist_ok=True)
        (args.pin_tables / f"pins_{args.level}.rst").write_text(pin_tables(args.level, pins, ports))
    print(json.dumps(json.loads((out / "floorplan.json").read_text()), indent=2))


if __name__ == "__main__":
    main()

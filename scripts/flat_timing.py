#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")
TOP = "dg_top"
PARTITION = "dg_diffuse"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
LIBERTY_LISTS = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def finish(passed, faults):
    print("FLAT_TIMING PASS" if passed else "FLAT_TIMING FAIL: " + "; ".join(faults))
    sys.exit(0 if passed else 1)


def results(design):
    return os.path.join(ROOT, "build", design, "results", "ihp-sg13g2", design, "base")


# LIBERTY
# Each level's flow configuration lists its cells and SRAMs at each corner. The partition's own
# timing views are left out, because its netlist is linked in their place.

def liberty(corner):
    files = []
    for design in (PARTITION, TOP):
        listing = f"liberty:\n\t@echo $({LIBERTY_LISTS[corner]})\n"
        config = os.path.join(ROOT, "flow", design, "config.mk")
        output = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "-f", "-", "liberty"],
                                input=listing, capture_output=True, text=True, cwd=ROOT,
                                env=dict(os.environ, FLOW_HOME=FLOW_HOME))
        if output.returncode:
            raise RuntimeError(f"cannot list the Liberty files of {design}: {output.stderr.strip()}")
        for path in output.stdout.split():
            if not os.path.basename(path).startswith(PARTITION + "_") and path not in files:
                files.append(path)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise RuntimeError(f"missing Liberty file {missing[0]}")
    return files


# PARTITION BUDGETS
# The figures are read from the partition's SDC: its port groups, their input and output delays
# and the core clock's uncertainty. Ports bounded by set_max_delay from them (the reset) have a
# delay only to give their paths a start, so they carry no budget.

def port_pattern(words):
    return [re.compile("^" + re.escape(word).replace(r"\*", ".*").replace(r"\?", ".") + "$") for word in words]


# The partition's SDC of each mode is run in a plain Tcl interpreter in which the delay commands
# only print their figures, so that budgets set through variables are read as the timer reads them.
BUDGET_READER = r"""
rename source tcl_source
proc source {path} { if {![string match /opt/* $path]} { uplevel 1 [list tcl_source $path] } }
proc get_ports {patterns} { return [list ports $patterns] }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc unknown {args} { return {} }
proc report {direction arguments} {
  set side ""
  set value ""
  set ports ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-max -min}} { set side [string range $word 1 end]; continue }
    if {$word eq "-clock"} { incr index; continue }
    if {[string is double -strict $word]} { set value $word; continue }
    if {[lindex $word 0] eq "ports"} { set ports [lindex $word 1] }
  }
  if {$side ne "" && $value ne "" && $ports ne ""} { puts "budget $direction $side $value $ports" }
}
proc set_input_delay {args} { report input $args }
proc set_output_delay {args} { report output $args }
proc set_clock_uncertainty {args} { puts "uncertainty [lindex $args 0] [lindex $args 1]" }
source [lindex $argv 0]
"""


def read_budgets(path, build):
    reader = os.path.join(build, "budget_reader.tcl")
    with open(reader, "w") as file:
        file.write(BUDGET_READER)
    result = subprocess.run(["tclsh", reader, path], capture_output=True, text=True, cwd=ROOT)
    if result.returncode:
        raise RuntimeError(f"cannot read budgets from {path}: {result.stderr.strip()[-200:]}")
    budgets = {}
    uncertainty = {}
    for line in result.stdout.splitlines():
        words = line.split(None, 4)
        if words[0] == "budget":
            direction, side, value, ports = words[1:]
            key = (direction, ports)
            budgets.setdefault(key, {"ports": port_pattern(ports.split())})[side] = float(value)
        elif words[0] == "uncertainty":
            uncertainty[words[1].lstrip("-")] = float(words[2])
        else:
            raise RuntimeError(f"unread line from {path}: {line}")
    if not budgets or set(uncertainty) != {"setup", "hold"}:
        raise RuntimeError(f"{path} gives no port budgets or no setup and hold uncertainty")
    return budgets, uncertainty


# NETLISTS
# Each level's netlist is written again from its database, with the antenna diodes that the SPEF
# names. A top at an earlier stage gets its parasitics estimated from the global route there.

def run_tool(tool, environment, log, threads):
    command = shlex.split(tool) + ["-exit", "-threads", str(threads), SCRIPT]
    with open(log, "w") as output:
        done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                              env=dict(os.environ, PROJECT_ROOT=ROOT, FLOW_HOME=FLOW_HOME, **environment))
    return done.returncode


def write_netlist(tool, build, design, stage, libraries, estimate):
    database = os.path.join(results(design), stage + ".odb")
    if not os.path.isfile(database):
        raise RuntimeError(f"missing {database}")
    netlist = os.path.join(build, design + ".v")
    environment = {"FLAT_DATABASE": database, "FLAT_NETLIST": netlist, "FLAT_LIBERTY": " ".join(libraries)}
    spef = os.path.join(results(design), stage + ".spef")
    if estimate:
        spef = os.path.join(build, design + ".estimated.spef")
        environment.update(FLAT_ESTIMATE=spef, FLAT_STAGE_SDC=os.path.join(results(design), stage + ".sdc"))
    elif not os.path.isfile(spef):
        raise RuntimeError(f"missing {spef}")
    log = os.path.join(build, design + ".netlist.log")
    if run_tool(tool, environment, log, 4) or not os.path.isfile(netlist):
        raise RuntimeError(f"writing the netlist of {design} failed, see {log}")
    return netlist, spef


# SESSIONS

def read_session(folder, log):
    figures = {"slack": {}, "latency": {}, "registers": {}, "pins": []}
    path = os.path.join(folder, "figures.txt")
    lines = open(path).read().split("\n") if os.path.isfile(path) else []
    if "end" not in lines:
        raise RuntimeError(f"session ended early, see {log}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack":
            figures["slack"][fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
        elif fields[0] == "period":
            figures["period"] = float(fields[2])
        elif fields[0] == "latency":
            figures["latency"][fields[1]] = float(fields[3])
            figures["registers"][fields[1]] = int(fields[2])
        elif fields[0] == "pin":
            values = [None if value == "-" else float(value) for value in fields[4:8]]
            figures["pins"].append((fields[1], fields[2], fields[3], *values))

    # Unused top inputs have no wire, so only a driver that is a cell pin counts as unannotated.
    annotation = open(os.path.join(folder, "annotation.rpt")).read()
    listed = re.search(r"Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially", annotation, re.S)
    if not listed:
        raise RuntimeError(f"no annotation report in {folder}")
    figures["unannotated"] = [name for name in listed.group(2).split() if "/" in name]
    figures["partial"] = int(listed.group(3))
    figures["spef_warnings"] = len(re.findall(r"STA-16\d\d", open(log).read()))
    return figures


def session(tool, build, mode, corner, libraries, environment):
    folder = os.path.join(build, f"{mode}_{corner}")
    log = folder + ".log"
    environment = dict(environment, FLAT_SDC=f"constraints/{TOP}.{mode}.sdc", FLAT_REPORTS=folder,
                       FLAT_LIBERTY=" ".join(libraries))
    if run_tool(tool, environment, log, 1):
        raise RuntimeError(f"{mode} {corner} session failed, see {log}")
    return read_session(folder, log)


# BUDGET FIGURES
# Inputs: arrival at the pin against the copy's mean register clock arrival. Outputs: the delay
# that the outside needs, counted as the partition's own output delay is (period plus mean
# arrival, less uncertainty, less the requirement at the pin for setup; mean arrival plus hold
# uncertainty, less the requirement, for hold).

def budget_figures(figures, budgets, uncertainty):
    found = {}
    for copy, port, direction, arrival_max, arrival_min, required_max, required_min in figures["pins"]:
        mean = figures["latency"][copy]
        for (kind, name), budget in budgets.items():
            if kind != direction or not any(pattern.match(port) for pattern in budget["ports"]):
                continue
            if direction == "input":
                late = None if arrival_max is None else arrival_max - mean
                early = None if arrival_min is None else arrival_min - mean
            else:
                late = None if required_max is None else figures["period"] + mean - uncertainty["setup"] - required_max
                early = None if required_min is None else mean + uncertainty["hold"] - required_min
            for side, value, worst in (("max", late, max), ("min", early, min)):
                if value is None or side not in budget:
                    continue
                key = (kind, name, side, copy)
                found[key] = worst(found.get(key, value), value)
    return found


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its routed partitions.")
    parser.add_argument("--tool", default=os.environ.get("OPENROAD_EXE"), help="timer command")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "flat"))
    parser.add_argument("--budgets", default=os.path.join(ROOT, "constraints", PARTITION + ".{mode}.sdc"),
                        help="the partition's SDC of each mode, {mode} standing for its name")
    parser.add_argument("--top-stage", default="6_final",
                        help="the top's stage; one without a SPEF gets estimated parasitics")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    faults = []
    if not arguments.tool:
        finish(False, ["no timer: give --tool or OPENROAD_EXE"])
    os.makedirs(arguments.build, exist_ok=True)
    started = time.time()

    try:
        modes = {mode: read_budgets(arguments.budgets.format(mode=mode), arguments.build) for mode in MODES}
        libraries = {corner: liberty(corner) for corner in CORNERS}
        estimate = not os.path.isfile(os.path.join(results(TOP), arguments.top_stage + ".spef"))
        partition_netlist, partition_spef = write_netlist(arguments.tool, arguments.build, PARTITION, "6_final",
                                                          libraries["slow"], False)
        top_netlist, top_spef = write_netlist(arguments.tool, arguments.build, TOP, arguments.top_stage,
                                              libraries["slow"], estimate)
        environment = {"FLAT_TOP": TOP, "FLAT_PARTITION": PARTITION,
                       "FLAT_TOP_NETLIST": top_netlist, "FLAT_TOP_SPEF": top_spef,
                       "FLAT_PARTITION_NETLIST": partition_netlist, "FLAT_PARTITION_SPEF": partition_spef}
        runs = [(mode, corner) for mode in MODES for corner in CORNERS]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {run: pool.submit(session, arguments.tool, arguments.build, *run, libraries[run[1]], environment)
                       for run in runs}
            sessions = {run: future.result() for run, future in futures.items()}
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        finish(False, [str(error)])

    # INPUTS
    print(f"Flat timing of {TOP} at stage {arguments.top_stage} with its {PARTITION} copies at 6_final")
    top = "estimated from its global route" if estimate else "extracted once at nominal RC"
    print(f"Parasitics: the partition's extracted once at nominal RC, the top's {top}. Each is read at both corners.")
    print(f"Budgets: {os.path.relpath(arguments.budgets, ROOT)}, each mode its own\n")
    if estimate:
        faults.append(f"top parasitics estimated at {arguments.top_stage}, not extracted")
    for run, figures in sessions.items():
        name = " ".join(run)
        if figures["unannotated"] or figures["partial"]:
            faults.append(f"{name}: {len(figures['unannotated'])} drivers without parasitics, "
                          f"{figures['partial']} in part")
        if figures["spef_warnings"]:
            faults.append(f"{name}: {figures['spef_warnings']} SPEF names not in the netlist")

    # WHOLE DESIGN
    # Setup is judged at the slow corner, hold at both.
    columns = [f"{mode} {corner}" for mode, corner in runs]
    print(f"{'Whole design':28}" + "".join(f"{column:>13}" for column in columns))
    for side, label in (("max", "setup"), ("min", "hold")):
        slack_row, count_row = [], []
        for run in runs:
            if side == "max" and run[1] == "fast":
                slack_row.append("-")
                count_row.append("-")
                continue
            worst, total, count = sessions[run]["slack"][side]
            slack_row.append(f"{worst:.3f}")
            count_row.append(str(count))
            if worst < 0 or count:
                faults.append(f"{label} {' '.join(run)}: worst slack {worst:.3f} ns, {count} failing endpoints")
        print(f"{label + ' worst slack (ns)':28}" + "".join(f"{value:>13}" for value in slack_row))
        print(f"{label + ' failing endpoints':28}" + "".join(f"{value:>13}" for value in count_row))

    # MEAN CLOCK ARRIVAL
    scopes = sorted(sessions[runs[0]]["latency"], key=lambda scope: (scope != "top", scope))
    print(f"\n{'Mean clock arrival (ns)':28}" + "".join(f"{column:>13}" for column in columns))
    for scope in scopes:
        print(f"{scope:28}" + "".join(f"{sessions[run]['latency'].get(scope, float('nan')):13.3f}" for run in runs))
    overall = []
    for run in runs:
        counts = sessions[run]["registers"]
        overall.append(sum(sessions[run]["latency"][scope] * counts[scope] for scope in counts) / sum(counts.values()))
    print(f"{'all, as the top SDC counts':28}" + "".join(f"{value:13.3f}" for value in overall))

    # PARTITION BUDGETS
    # Late figures are judged at the slow corner and early ones at the fast corner, in both modes.
    # Every budget must be timed at some copy in some mode, or nothing was judged for it.
    copies = [scope for scope in scopes if scope != "top"]
    width = 23 + max(len(name) for budgets, _ in modes.values() for kind, name in budgets)
    print(f"\n{'Partition budgets (ns)':{width}}{'bound':>9}" + "".join(f"{copy:>10}" for copy in copies) + "   binds")
    timed = set()
    for mode in MODES:
        budgets, uncertainty = modes[mode]
        for side, corner in (("max", "slow"), ("min", "fast")):
            found = budget_figures(sessions[(mode, corner)], budgets, uncertainty)
            for (kind, name), budget in budgets.items():
                if side not in budget:
                    continue
                values = {copy: found[(kind, name, side, copy)] for copy in copies if (kind, name, side, copy) in found}
                bound = budget[side]
                cells = "".join(f"{values[copy]:10.3f}" if copy in values else f"{'untimed':>10}" for copy in copies)
                binding = (max if side == "max" else min)(values, key=values.get) if values else "-"
                print(f"{mode:6}{corner:5}{kind:7}{side:5}{name:{width - 23}}"
                      f"{('<= ' if side == 'max' else '>= ') + str(bound):>9}{cells}   {binding}")
                if values:
                    timed.add((kind, name, side))
                    if values[binding] > bound if side == "max" else values[binding] < bound:
                        faults.append(f"{mode} {corner} {kind} {side} {name}: {values[binding]:.3f} ns at {binding} "
                                      f"against {bound} ns")
    for budgets, _ in modes.values():
        for kind, name in budgets:
            for side in ("max", "min"):
                if side in budgets[(kind, name)] and (kind, name, side) not in timed:
                    faults.append(f"{kind} {side} {name}: no timed pin in any mode")

    print(f"\nReports in {arguments.build}, {time.time() - started:.0f} s")
    finish(not faults, faults)


if __name__ == "__main__":
    main()

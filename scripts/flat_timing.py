#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import itertools
import json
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
LEVELS = (PARTITION, TOP)
COPIES = 4
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
LIBERTY_LISTS = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}
EXTRACTIONS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}  # maximum and minimum RC
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
VIEW_BOUND_NS = 0.010
# rst_n is bounded at both levels by set_max_delay with clock latency ignored, which a view's
# check against its clock pin cannot carry, so its paths are judged flat alone.
VIEW_EXCEPTED_PINS = ("rst_n",)


def finish(passed, faults):
    print("FLAT_TIMING PASS" if passed else "FLAT_TIMING FAIL: " + "; ".join(faults))
    sys.exit(0 if passed else 1)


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


# SIGN-OFF EXTRACTION
# Each level's netlist and its parasitics at each corner come from that level's own sign-off run,
# whose netlist holds the antenna diodes that its SPEF names. That run must have read the layout
# that the build folder holds now, and both runs the same partition GDS, or the flat design is
# not the one that was signed off.

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_header(path, design):
    fields = {}
    with open(path) as file:
        for line in itertools.islice(file, 40):
            key, _, value = line.strip().partition(" ")
            fields[key] = value.strip()
    if fields.get("*DESIGN", "").strip('"') != design:
        raise RuntimeError(f"{path} describes {fields.get('*DESIGN') or 'no design'}, not {design}")
    if "*C_UNIT" not in fields or "*R_UNIT" not in fields:
        raise RuntimeError(f"{path} has no capacitance or resistance unit in its header")
    return f"C {fields['*C_UNIT']}, R {fields['*R_UNIT']}"


def signoff_inputs(folder, runs, layouts):
    inputs = {}
    for design in LEVELS:
        level = os.path.join(folder, runs[design])
        report = os.path.join(level, "report.json")
        netlist = os.path.join(level, "layout", "final.v")
        spefs = {corner: os.path.join(level, "parasitics", name + ".spef") for corner, name in EXTRACTIONS.items()}
        for path in (report, netlist, *spefs.values()):
            if not os.path.isfile(path):
                raise RuntimeError(f"missing {path}: run the sign-off of {design} first")
        with open(report) as file:
            read = json.load(file).get("inputs", {})
        units = {corner: spef_header(spef, design) for corner, spef in spefs.items()}
        inputs[design] = {"read": read, "netlist": netlist, "spef": spefs, "units": units}

    for design in LEVELS:
        layout = layouts[design]
        if layout not in inputs[design]["read"]:
            raise RuntimeError(f"the sign-off run of {design} names no {layout}")
        if not os.path.isfile(os.path.join(ROOT, layout)):
            raise RuntimeError(f"missing {layout}")
        if sha256(os.path.join(ROOT, layout)) != inputs[design]["read"][layout]:
            raise RuntimeError(f"{layout} has changed since the sign-off run of {design}")
    partition_gds = f"build/{PARTITION}/final.gds"
    seen = {inputs[design]["read"].get(partition_gds) for design in LEVELS}
    if None in seen or len(seen) != 1:
        raise RuntimeError(f"the sign-off runs of {PARTITION} and {TOP} did not read the same {partition_gds}")
    return inputs


# The partition's views at each corner, as the top's sign-off run read them
def partition_views(inputs):
    views = {}
    for corner in CORNERS:
        name = f"build/{PARTITION}/views/{PARTITION}_{corner}.lib"
        path = os.path.join(ROOT, name)
        if not os.path.isfile(path):
            raise RuntimeError(f"missing {name}")
        if inputs[TOP]["read"].get(name) != sha256(path):
            raise RuntimeError(f"{name} is not the view that the sign-off run of {TOP} read")
        views[corner] = path
    return views


def run_tool(tool, environment, log):
    command = shlex.split(tool) + ["-exit", "-threads", "1", SCRIPT]
    with open(log, "w") as output:
        done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                              env=dict(os.environ, PROJECT_ROOT=ROOT, FLOW_HOME=FLOW_HOME, **environment))
    return done.returncode


# SESSIONS

def read_session(folder, log):
    figures = {"copies": [], "slack": {}, "level_slack": {}, "latency": {}, "registers": {}, "pins": [],
               "counts": {}, "unannotated": [], "partial": [], "boundary": {}}
    path = os.path.join(folder, "figures.txt")
    lines = open(path).read().split("\n") if os.path.isfile(path) else []
    if "end" not in lines:
        raise RuntimeError(f"session ended early, see {log}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "copy":
            figures["copies"].append(fields[1])
        elif fields[0] in ("unannotated_count", "partial_count"):
            figures["counts"][fields[0].split("_")[0]] = int(fields[1])
        elif fields[0] in ("unannotated", "partial"):
            figures[fields[0]].append((fields[1], None if fields[2] == "-" else int(fields[2])))
        elif fields[0] == "slack":
            figures["slack"][fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
        elif fields[0] == "level_slack":
            figures["level_slack"][(fields[1], fields[2])] = (float(fields[3]), fields[4])
        elif fields[0] == "period":
            figures["period"] = float(fields[2])
        elif fields[0] == "latency":
            figures["latency"][fields[1]] = float(fields[3])
            figures["registers"][fields[1]] = int(fields[2])
        elif fields[0] == "pin":
            values = [None if value == "-" else float(value) for value in fields[4:8]]
            figures["pins"].append((fields[1], fields[2], fields[3], *values))
        elif fields[0] == "boundary":
            values = [None if value == "-" else float(value) for value in fields[5:7]]
            figures["boundary"][tuple(fields[1:5])] = values
        elif fields[0] not in ("", "end"):
            raise RuntimeError(f"unread line in {path}: {line}")
    if set(figures["counts"]) != {"unannotated", "partial"}:
        raise RuntimeError(f"no annotation report in {folder}")
    for kind in ("unannotated", "partial"):
        if figures["counts"][kind] != len(figures[kind]):
            raise RuntimeError(f"{folder}/annotation.rpt counts {figures['counts'][kind]} {kind} drivers "
                               f"but lists {len(figures[kind])}")

    # SPEF names that the netlist lacks
    figures["spef_warnings"] = re.findall(r"^\[(?:WARNING|ERROR) (?:STA-16\d\d\]|[^\]]*\] \S*\.spef:).*$",
                                          open(log).read(), re.M)
    return figures


# The 125 MHz grade differs from the 115 MHz grade only in the functional mode's SDC files.
def mode_sdc(design, mode, grade):
    suffix = "_125" if grade == "125" and mode == "func" else ""
    return f"constraints/{design}.{mode}{suffix}.sdc"


def session(tool, build, grade, mode, corner, libraries, inputs, view=None):
    folder = os.path.join(build, f"{mode}_{corner}" + ("_views" if view else ""))
    log = folder + ".log"
    environment = {"FLAT_TOP": TOP, "FLAT_PARTITION": PARTITION,
                   "FLAT_TOP_NETLIST": inputs[TOP]["netlist"], "FLAT_TOP_SPEF": inputs[TOP]["spef"][corner],
                   "FLAT_PARTITION_NETLIST": "" if view else inputs[PARTITION]["netlist"],
                   "FLAT_PARTITION_SPEF": "" if view else inputs[PARTITION]["spef"][corner],
                   "FLAT_SDC": mode_sdc(TOP, mode, grade), "FLAT_REPORTS": folder,
                   "FLAT_LIBERTY": " ".join(libraries + ([view] if view else []))}
    if run_tool(tool, environment, log):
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
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"),
                        help="folder of both levels' sign-off runs, each in a folder of its name")
    parser.add_argument("--grade", choices=("115", "125"), default="115",
                        help="speed grade, which picks the functional mode's SDC of both levels")
    parser.add_argument("--top-run", default=TOP, help="the top's sign-off run, a folder under --signoff")
    parser.add_argument("--partition-run", default=PARTITION,
                        help="the partition's sign-off run, a folder under --signoff")
    parser.add_argument("--top-layout", default=f"build/{TOP}/final.def",
                        help="the top's routed DEF that its sign-off run read, from the project's root")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    faults = []
    if not arguments.tool:
        finish(False, ["no timer: give --tool or OPENROAD_EXE"])
    os.makedirs(arguments.build, exist_ok=True)
    summary = os.path.join(arguments.build, "flat_timing.rpt")
    if os.path.exists(summary):
        os.remove(summary)
    started = time.time()

    try:
        budget_files = {mode: os.path.join(ROOT, mode_sdc(PARTITION, mode, arguments.grade)) for mode in MODES}
        modes = {mode: read_budgets(budget_files[mode], arguments.build) for mode in MODES}
        libraries = {corner: liberty(corner) for corner in CORNERS}
        inputs = signoff_inputs(arguments.signoff, {PARTITION: arguments.partition_run, TOP: arguments.top_run},
                                {PARTITION: f"build/{PARTITION}/final.def", TOP: arguments.top_layout})
        views = partition_views(inputs)
        runs = [(mode, corner) for mode in MODES for corner in CORNERS]
        view_runs = [("func", corner) for corner in CORNERS]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {run: pool.submit(session, arguments.tool, arguments.build, arguments.grade, *run, libraries[run[1]], inputs)
                       for run in runs}
            view_futures = {run: pool.submit(session, arguments.tool, arguments.build, arguments.grade, *run, libraries[run[1]], inputs,
                                             views[run[1]])
                            for run in view_runs}
            sessions = {run: future.result() for run, future in futures.items()}
            view_sessions = {run: future.result() for run, future in view_futures.items()}
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        finish(False, [str(error)])

    report = []
    columns = [f"{mode} {corner}" for mode, corner in runs]

    # INPUTS
    report.append(f"Flat timing of {TOP} with its {PARTITION} copies, from the sign-off runs in {arguments.signoff}")
    for design in LEVELS:
        report.append(f"  {design}: {os.path.relpath(inputs[design]['netlist'], arguments.signoff)}")
        for corner in CORNERS:
            spef = inputs[design]["spef"][corner]
            report.append(f"  {design} at {corner}: {os.path.relpath(spef, arguments.signoff)} "
                          f"({inputs[design]['units'][corner]})")
    report.append(f"Grade: {arguments.grade} MHz")
    report.append("Budgets: " + ", ".join(os.path.relpath(budget_files[mode], ROOT) for mode in MODES) + "\n")

    # ANNOTATION
    # A driver without parasitics fails unless its net has no load (an unused top input).
    report.append(f"{'Annotation':28}" + "".join(f"{column:>13}" for column in columns))
    rows = {"copies": [], "loaded, unannotated": [], "partly annotated": [], "unloaded, unannotated": [],
            "SPEF names not linked": []}
    for run in runs:
        figures = sessions[run]
        name = " ".join(run)
        loaded = [driver for driver, loads in figures["unannotated"] if loads != 0]
        unloaded = [driver for driver, loads in figures["unannotated"] if loads == 0]
        rows["copies"].append(len(figures["copies"]))
        rows["loaded, unannotated"].append(len(loaded))
        rows["partly annotated"].append(len(figures["partial"]))
        rows["unloaded, unannotated"].append(len(unloaded))
        rows["SPEF names not linked"].append(len(figures["spef_warnings"]))
        if len(figures["copies"]) != COPIES:
            faults.append(f"{name}: {len(figures['copies'])} copies of {PARTITION}, not {COPIES}")
        if loaded or figures["partial"]:
            first = (loaded or [driver for driver, _ in figures["partial"]])[0]
            faults.append(f"{name}: loaded drivers without parasitics {len(loaded)}, partly annotated "
                          f"{len(figures['partial'])} (first {first})")
        if figures["spef_warnings"]:
            faults.append(f"{name}: {len(figures['spef_warnings'])} SPEF names not in the netlist "
                          f"(first: {figures['spef_warnings'][0]})")
    for label, values in rows.items():
        report.append(f"{label:28}" + "".join(f"{value:>13}" for value in values))
    unloaded = sorted({driver for figures in sessions.values()
                       for driver, loads in figures["unannotated"] if loads == 0})
    if unloaded:
        report.append(f"Unloaded: {' '.join(unloaded)}")
    report.append("")

    # WHOLE DESIGN
    report.append(f"{'Whole design':28}" + "".join(f"{column:>13}" for column in columns))
    for side, label in (("max", "setup"), ("min", "hold")):
        slack_row, count_row = [], []
        for run in runs:
            worst, total, count = sessions[run]["slack"][side]
            slack_row.append(f"{worst:.3f}")
            count_row.append(str(count))
            if worst < 0 or count:
                faults.append(f"{label} {' '.join(run)}: worst slack {worst:.3f} ns, {count} failing endpoints")
        report.append(f"{label + ' worst slack (ns)':28}" + "".join(f"{value:>13}" for value in slack_row))
        report.append(f"{label + ' failing endpoints':28}" + "".join(f"{value:>13}" for value in count_row))

    # SLACK BY LEVEL
    # The partition's figure is the worst over its copies, and the copy is named.
    report.append(f"\n{'Worst slack by level (ns)':28}" + "".join(f"{column:>13}" for column in columns))
    for side, label in (("max", "setup"), ("min", "hold")):
        for level, scopes in ((TOP, ["top"]), (PARTITION, sessions[runs[0]]["copies"])):
            row, where = [], []
            for run in runs:
                found = [(*sessions[run]["level_slack"][(scope, side)], scope) for scope in scopes
                         if (scope, side) in sessions[run]["level_slack"]]
                if not found:
                    faults.append(f"{' '.join(run)}: no {label} slack inside {level}")
                    row.append("-")
                    where.append("-")
                    continue
                worst = min(found)
                row.append(f"{worst[0]:.3f}")
                where.append(worst[2])
            report.append(f"{label + ' ' + level:28}" + "".join(f"{value:>13}" for value in row))
            if level == PARTITION:
                report.append(f"{'  at':28}" + "".join(f"{value:>13}" for value in where))

    # MEAN CLOCK ARRIVAL
    scopes = sorted(sessions[runs[0]]["latency"], key=lambda scope: (scope != "top", scope))
    report.append(f"\n{'Mean clock arrival (ns)':28}" + "".join(f"{column:>13}" for column in columns))
    for scope in scopes:
        report.append(f"{scope:28}" + "".join(f"{sessions[run]['latency'].get(scope, float('nan')):13.3f}"
                                              for run in runs))
    overall = []
    for run in runs:
        counts = sessions[run]["registers"]
        overall.append(sum(sessions[run]["latency"][scope] * counts[scope] for scope in counts) / sum(counts.values()))
    report.append(f"{'all, as the top SDC counts':28}" + "".join(f"{value:13.3f}" for value in overall))

    # PARTITION BUDGETS
    # Every figure is judged at both corners in both modes, and every budget must be timed at some
    # copy, or nothing was judged for it. The margin is what the binding copy leaves of the bound.
    copies = sessions[runs[0]]["copies"]
    width = 23 + max(len(name) for budgets, _ in modes.values() for kind, name in budgets)
    report.append(f"\n{'Partition budgets (ns)':{width}}{'bound':>9}" + "".join(f"{copy:>10}" for copy in copies)
                  + f"{'margin':>10}   binds")
    timed = set()
    for mode in MODES:
        budgets, uncertainty = modes[mode]
        found = {corner: budget_figures(sessions[(mode, corner)], budgets, uncertainty) for corner in CORNERS}
        for (kind, name), budget in budgets.items():
            for side in ("max", "min"):
                if side not in budget:
                    continue
                for corner in CORNERS:
                    values = {copy: found[corner][(kind, name, side, copy)] for copy in copies
                              if (kind, name, side, copy) in found[corner]}
                    bound = budget[side]
                    cells = "".join(f"{values[copy]:10.3f}" if copy in values else f"{'untimed':>10}"
                                    for copy in copies)
                    binding = (max if side == "max" else min)(values, key=values.get) if values else "-"
                    margin = f"{'-':>10}"
                    if values:
                        margin = f"{(bound - values[binding]) * (1 if side == 'max' else -1):10.3f}"
                    report.append(f"{mode:6}{corner:5}{kind:7}{side:5}{name:{width - 23}}"
                                  f"{('<= ' if side == 'max' else '>= ') + str(bound):>9}{cells}{margin}   {binding}")
                    if values:
                        timed.add((kind, name, side))
                        if values[binding] > bound if side == "max" else values[binding] < bound:
                            faults.append(f"{mode} {corner} {kind} {side} {name}: {values[binding]:.3f} ns at "
                                          f"{binding} against {bound} ns")
    for budgets, _ in modes.values():
        for kind, name in budgets:
            for side in ("max", "min"):
                if side in budgets[(kind, name)] and (kind, name, side) not in timed:
                    faults.append(f"{kind} {side} {name}: no timed pin in any mode")

    # VIEWS AGAINST FLAT TIMING
    # At every boundary net, the top with the partition's views against the flat design, in the
    # functional mode for which the views are written. A figure is optimistic where the view lets
    # a path pass that the flat design does not: a later requirement or an earlier arrival for
    # setup, the reverse for hold.
    classes = (("output", 0, -1, "clock to output, late"), ("output", 1, 1, "clock to output, early"),
               ("input", 0, 1, "setup"), ("input", 1, -1, "hold"))
    report.append(f"\n{'Views against flat (ns)':28}{'corner':>8}{'nets':>7}{'optimistic':>12}"
                  f"{'pessimistic':>13}   worst optimistic at")
    report.append(f"{'  not compared':28}{' '.join(VIEW_EXCEPTED_PINS)}, judged flat alone")
    for mode, corner in view_runs:
        flat = sessions[(mode, corner)]["boundary"]
        viewed = view_sessions[(mode, corner)]["boundary"]
        if not flat or set(flat) != set(viewed):
            faults.append(f"{mode} {corner}: boundary nets differ between flat timing and the views "
                          f"({len(flat)} against {len(viewed)})")
        for direction, index, sign, label in classes:
            differences = []
            one_sided = []
            for key in sorted(set(flat) & set(viewed)):
                if key[2] != direction or key[1] in VIEW_EXCEPTED_PINS:
                    continue
                flat_value, view_value = flat[key][index], viewed[key][index]
                if flat_value is None and view_value is None:
                    continue
                if flat_value is None or view_value is None:
                    one_sided.append(key)
                    continue
                differences.append((sign * (view_value - flat_value), key))
            if not differences:
                faults.append(f"{mode} {corner} {label}: no boundary net is timed in both sessions")
                report.append(f"{label:28}{corner:>8}{0:7d}{'-':>12}{'-':>13}")
                continue
            optimistic = max(differences)
            pessimistic = min(differences)
            where = f"{optimistic[1][0]}/{optimistic[1][1]} at {optimistic[1][3]}"
            report.append(f"{label:28}{corner:>8}{len(differences):7d}{optimistic[0]:12.3f}{-pessimistic[0]:13.3f}"
                          f"   {where}")
            if optimistic[0] > VIEW_BOUND_NS:
                faults.append(f"{mode} {corner} {label}: the view is {optimistic[0]:.3f} ns optimistic at {where}")
            if one_sided:
                report.append(f"{'  timed in one session only':28}{corner:>8}{len(one_sided):7d}   first "
                              f"{one_sided[0][0]}/{one_sided[0][1]}")
                faults.append(f"{mode} {corner} {label}: {len(one_sided)} boundary nets timed in one session only")

    report.append(f"\nReports in {arguments.build}, {time.time() - started:.0f} s")
    with open(summary, "w") as file:
        file.write("\n".join(report) + "\n")
        file.write(("FLAT_TIMING PASS" if not faults else "FLAT_TIMING FAIL: " + "; ".join(faults)) + "\n")
    print("\n".join(report))
    finish(not faults, faults)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
READBACK = os.path.join(ROOT, "scripts", "handoff_readback.tcl")
CONSTRAINTS = os.path.join(ROOT, "scripts", "handoff_constraints.tcl")
MODES = ("func", "func_125", "shift")      # the functional mode of each grade, and scan shift
LEVELS = ("dg_diffuse", "dg_top")
CORNERS = ("slow", "typ", "fast")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")


def fail(message):
    print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


# SOURCES
# The SPEF of each corner is the sign-off run's own extraction of the level, so the hand-off
# parasitics are the ones that its slack was read with.

def sources(build, level, layout=None, run=None):
    layout = layout or os.path.join(build, level)
    views = os.path.join(layout, "views")
    files = {
        f"{level}.gds": os.path.join(layout, "final.gds"),
        f"{level}.lef": os.path.join(views, f"{level}.lef"),
        f"{level}.v": os.path.join(views, f"{level}.v"),
        "floorplan.json": os.path.join(build, level, "floorplan", "floorplan.json"),
        "pins.tcl": os.path.join(build, level, "floorplan", "pins.tcl"),
    }
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = os.path.join(views, f"{level}_{corner}.lib")
        extracted = glob.glob(os.path.join(build, "signoff", run or level, "parasitics", f"{corner}_*.spef"))
        if len(extracted) != 1:
            fail(f"{level}: expected one {corner} SPEF from the sign-off run, found {len(extracted)}")
        files[f"{level}_{corner}.spef"] = extracted[0]
    # The mode files source the common one by its path from the project's root, kept here.
    for mode in ("common",) + MODES:
        files[f"constraints/{level}.{mode}.sdc"] = os.path.join(ROOT, "constraints", f"{level}.{mode}.sdc")
    return files


# HAND-OFF CONSTRAINTS
# The project's SDC counts each port budget from the registers' mean clock arrival through a
# helper of the sign-off command, which an integrator's timer does not have. The hand-off copy
# names the register that the helper picks in this layout as each clock's reference pin instead.
# Each mode is read with both copies on the routed netlist and its slow extraction, and the two
# must give the same worst slacks.
SLACK_TOLERANCE_NS = 0.0005


def slow_liberty(level):
    listing = "liberty:\n\t@echo $(SLOW_LIB_FILES)\n"
    config = os.path.join(ROOT, "flow", level, "config.mk")
    output = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "-f", "-", "liberty"],
                            input=listing, capture_output=True, text=True, cwd=ROOT,
                            env=dict(os.environ, FLOW_HOME=FLOW_HOME))
    files = output.stdout.split()
    if output.returncode or not files:
        fail(f"{level}: cannot list its slow Liberty files ({output.stderr.strip()[-200:]})")
    return files


def constraint_session(tool, work, name, level, netlist, spef, sdc, root, references):
    report = os.path.join(work, f"{name}.txt")
    log = os.path.join(work, f"{name}.log")
    environment = dict(os.environ, HC_LIBERTY=" ".join(slow_liberty(level)), HC_NETLIST=netlist, HC_TOP=level,
                       HC_SPEF=spef, HC_SDC=sdc, HC_ROOT=root, HC_REPORT=report, HC_REFERENCES=" ".join(references))
    with open(log, "w") as output:
        done = subprocess.run(shlex.split(tool) + ["-exit", "-threads", "4", CONSTRAINTS], stdout=output,
                              stderr=subprocess.STDOUT, env=environment, cwd=work, timeout=1800)
    lines = open(report).read().splitlines() if os.path.isfile(report) else []
    if done.returncode or not lines or lines[-1] != "end":
        fail(f"{name}: the constraint session failed, see {log}")
    references, slacks = {}, {}
    for line in lines[:-1]:
        words = line.split("\t")
        if words[0] == "reference" and len(words) == 4:
            references[words[1]] = (words[2], words[3])
        elif words[0] == "slack" and len(words) == 3:
            slacks[words[1]] = float(words[2])
        else:
            fail(f"{name}: unread line in {report}: {line}")
    if set(slacks) != {"max", "min"}:
        fail(f"{name}: no worst slack in {report}")
    return references, slacks


def handoff_constraints(tool, folder, work, level):
    netlist = os.path.join(folder, f"{level}.v")
    spef = os.path.join(folder, f"{level}_slow.spef")
    path = os.path.join(folder, "constraints", f"{level}.common.sdc")
    text = open(path).read()
    names = re.findall(r"^set (\w+) \[at_mean_arrival \w+\]$", text, re.M)
    if not names:
        fail(f"{path} takes no reference from at_mean_arrival")
    own = {mode: constraint_session(tool, work, f"{level}_{mode}_project", level, netlist, spef,
                                    f"constraints/{level}.{mode}.sdc", ROOT, names) for mode in MODES}
    references = own[MODES[0]][0]
    if set(references) != set(names) or any(own[mode][0] != references for mode in MODES):
        fail(f"{level}: the modes give different port delay references ({[own[mode][0] for mode in MODES]})")

    helper = re.compile(r"^source /opt/signoff/sdc\.tcl\n", re.M)
    if len(helper.findall(text)) != 1:
        fail(f"{path} does not source the helper exactly once")
    lines = ["# Port budgets count from these registers' clock pins, whose arrival is nearest each clock's",
             "# mean arrival in this layout."]
    for name, (clock, pin) in sorted(references.items()):
        assignment = re.compile(r"^set " + re.escape(name) + r" \[at_mean_arrival " + re.escape(clock) + r"\]\n", re.M)
        if len(assignment.findall(text)) != 1:
            fail(f"{path} sets {name} other than by one at_mean_arrival {clock}")
        text = assignment.sub("", text)
        lines.append(f"set {name} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
    text = helper.sub("\n".join(lines) + "\n", text)
    if "signoff" in text or "at_mean_arrival" in text:
        fail(f"{path} still names the sign-off helper")
    open(path, "w").write(text)

    found = []
    for mode in MODES:
        copy = constraint_session(tool, work, f"{level}_{mode}_handoff", level, netlist, spef,
                                  f"constraints/{level}.{mode}.sdc", folder, names)
        if copy[0] != references:
            fail(f"{level} {mode}: the hand-off SDC references {copy[0]}, not {references}")
        for side in ("max", "min"):
            if abs(copy[1][side] - own[mode][1][side]) > SLACK_TOLERANCE_NS:
                fail(f"{level} {mode}: worst {side} slack {copy[1][side]} ns with the hand-off SDC, "
                     f"{own[mode][1][side]} ns with the project's")
        found.append(f"{level}\t{mode}\tSDC at slow\tsetup {copy[1]['max']:.3f} ns\thold {copy[1]['min']:.3f} ns\t"
                     + " ".join(f"{name}={pin}" for name, (clock, pin) in sorted(references.items())))
    return found


# NETLIST PORTS
# Bit names of every port of the level's module, from its ANSI or non-ANSI declarations.

def netlist_ports(path, level):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\\?" + re.escape(level) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module {level}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1)):
        for name in names.replace(")", " ").split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        fail(f"no port declarations of {level} found in {path}")
    return ports


# READ-BACK
# The timer reads the LEF and one Liberty view a session; its pins must be the netlist's ports.

def read_back(tool, folder, work, level, corner, ports):
    report = os.path.join(work, f"{level}_{corner}.txt")
    log = os.path.join(work, f"{level}_{corner}.log")
    environment = dict(os.environ, READBACK_TECH_LEF=TECH_LEF, READBACK_LEF=os.path.join(folder, f"{level}.lef"),
                       READBACK_LIBERTY=os.path.join(folder, f"{level}_{corner}.lib"), READBACK_CELL=level,
                       READBACK_REPORT=report)
    with open(log, "w") as output:
        done = subprocess.run(shlex.split(tool) + ["-exit", READBACK], stdout=output, stderr=subprocess.STDOUT,
                              env=environment, cwd=work, timeout=900)
    lines = open(report).read().splitlines() if os.path.isfile(report) else []
    if done.returncode or not lines or lines[-1] != "end":
        fail(f"{level} {corner}: the read-back session failed, see {log}")
    lef = {}
    liberty = {}
    arcs = None
    for line in lines[:-1]:
        words = line.split("\t")
        if words[0] == "lef" and len(words) == 4:
            if words[3] == "SIGNAL" or words[3] == "CLOCK":
                lef[words[1]] = words[2]
        elif words[0] == "liberty" and len(words) == 3:
            liberty[words[1]] = words[2]
        elif words[0] == "arcs" and len(words) == 2:
            arcs = int(words[1])
        else:
            fail(f"{level} {corner}: unread line in {report}: {line}")
    faults = []
    for name, pins in (("LEF", lef), ("Liberty", liberty)):
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        if missing or extra:
            faults.append(f"{name} pins differ from the netlist ports (missing {missing[:4]}, extra {extra[:4]})")
        turned = [pin for pin in set(ports) & set(pins) if pins[pin] != ports[pin]]
        if turned:
            faults.append(f"{name} gives another direction to {sorted(turned)[:4]}")
    if not arcs:
        faults.append("the Liberty view has no timing arc")
    if faults:
        fail(f"{level} {corner}: " + "; ".join(faults))
    return len(lef), len(liberty), arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True)
    parser.add_argument("--top-layout", help="folder of the top's final GDS and views, if not the level's own")
    parser.add_argument("--top-run", help="the top's sign-off run, if not named after the level")
    arguments = parser.parse_args()
    chosen = {"dg_top": (arguments.top_layout, arguments.top_run)}

    shutil.rmtree(arguments.out, ignore_errors=True)
    manifest = []
    readback = []
    work = os.path.join(arguments.out, "readback")
    os.makedirs(work)
    for level in LEVELS:
        folder = os.path.join(arguments.out, level)
        os.makedirs(os.path.join(folder, "constraints"))
        level_sources = sources(arguments.build, level, *chosen.get(level, (None, None)))
        for name, source in level_sources.items():
            if not os.path.isfile(source):
                fail(f"{level}: missing {source}")
            target = os.path.join(folder, name)
            shutil.copyfile(source, target)
        readback.extend(handoff_constraints(arguments.tool, folder, work, level))
        for name in level_sources:
            target = os.path.join(folder, name)
            digest = hashlib.sha256(open(target, "rb").read()).hexdigest()
            manifest.append(f"{level}/{name}\t{os.path.getsize(target)}\t{digest}")
        ports = netlist_ports(os.path.join(folder, f"{level}.v"), level)
        for corner in CORNERS:
            lef_pins, liberty_pins, arcs = read_back(arguments.tool, folder, work, level, corner, ports)
            readback.append(f"{level}\t{corner}\t{len(ports)} ports\t{lef_pins} LEF pins\t"
                            f"{liberty_pins} Liberty pins\t{arcs} arcs")

    with open(os.path.join(arguments.out, "MANIFEST.txt"), "w") as output:
        output.write("file\tbytes\tsha256\n" + "\n".join(manifest) + "\n")
    with open(os.path.join(arguments.out, "readback.txt"), "w") as output:
        output.write("\n".join(readback) + "\n")
    print("\n".join(manifest + readback))
    print(f"HANDOFF PASS: {len(manifest)} files in {arguments.out}")


if __name__ == "__main__":
    main()

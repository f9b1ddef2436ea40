#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
]
MONITOR = "tb/dg_link_monitor.sv"
PATCHES = sorted((ROOT / "tests/cases/link_monitor").glob("*.diff"))

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--test", action="append", default=[],
                    help="plusargs of one run, as in design.json (default: +test=workload)")
parser.add_argument("--errors", type=int, default=4, help="failures printed before a run stops")
parser.add_argument("--all-runs", action="store_true",
                    help="run the unpatched copy through every run of design.json")
args = parser.parse_args()

build = Path(args.build).resolve()
design = json.loads((ROOT / "design.json").read_text())
runs = args.test or ["+test=workload"]
clean_runs = design["bench"]["plusargs"] if args.all_runs else runs
period = design["clocks"][0]["period_ns"]


def prepare(name, patch):
    folder = build / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if patch:
        applied = subprocess.run(["patch", "-p1", "-d", str(folder), "-i", str(patch)],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            sys.exit(f"{patch.name} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
    return folder


def compile_bench(folder):
    sources = [folder / name if name.startswith("rtl/") else ROOT / name for name in design["files"]]
    bench = list(design["bench"]["files"])
    if MONITOR not in bench:
        bench.insert(bench.index("tb/dg_top_tb.sv"), MONITOR)
    sources += [ROOT / name for name in bench]
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-j", "4",
               "--top-module", design["bench"]["top"], "-Mdir", str(folder / "obj"), "-o", "bench",
               *map(str, MODELS), *map(str, sources)]
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        sys.exit(f"build failed, see {folder / 'build.log'}")
    return folder / "obj" / "bench"


def simulate(binary, folder, plusargs):
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}",
               f"+verilator+error+limit+{args.errors}"]
    ran = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    tag = plusargs.replace("+", "").replace(" ", "_")
    (folder / f"{tag}.log").write_text(ran.stdout + ran.stderr)
    lines = [line for line in (ran.stdout + ran.stderr).splitlines() if line.strip() and not line.startswith("-")]
    failures = [line[line.index("LINK FAIL"):] for line in lines if "LINK FAIL" in line]
    passed = ran.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
    return passed, failures, lines[-1] if lines else "no output"


# The unpatched copy must pass every run, and each patched copy must fail at least one.
verdict = True
for patch in [None] + PATCHES:
    name = patch.stem if patch else "unpatched"
    folder = prepare(name, patch)
    binary = compile_bench(folder)
    caught = False
    for plusargs in (clean_runs if patch is None else runs):
        passed, failures, last = simulate(binary, folder, plusargs)
        if patch is None:
            good = passed and not failures
            verdict = verdict and good
            print(f"{name} {plusargs}: {'passes' if good else 'FAILS'} ({last})")
        else:
            caught = caught or bool(failures)
            print(f"{name} {plusargs}: {'caught' if failures else 'not caught'}")
            for line in failures or [last]:
                print(f"  {line}")
        sys.stdout.flush()
    if patch is not None:
        print(f"{name}: {'CAUGHT' if caught else 'NOT CAUGHT'}")
        verdict = verdict and caught

print(f"LINK_MONITOR_PROBE {'PASS' if verdict else 'FAIL'}")
sys.exit(0 if verdict else 1)

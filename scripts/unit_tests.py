#!/usr/bin/env python3
"""Build and run every unit testbench in tests/units and tests/partition."""
import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
]

# Benches of random traffic that also run at these seeds after the default run
SEEDS = {"dg_axi_master_tb": [1, 3, 7, 13, 28]}


def run(bench, build, jobs):
    top = bench.stem
    folder = build / top
    folder.mkdir(parents=True, exist_ok=True)
    rtl = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-j", str(jobs), "--top-module", top, "-Mdir", str(folder),
               *map(str, rtl), *map(str, MODELS), str(bench)]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if built.returncode != 0:
        errors = [line for line in built.stderr.splitlines() if "%Error" in line]
        return False, "build failed: " + (errors[0] if errors else built.stderr.strip()[-200:])
    seeds = SEEDS.get(top, [])
    for seed in [None, *seeds]:
        plusargs = [] if seed is None else [f"+verilator+seed+{seed}"]
        ran = subprocess.run([str(folder / f"V{top}"), *plusargs], cwd=ROOT, capture_output=True, text=True,
                             timeout=600)
        lines = [line for line in ran.stdout.splitlines() if line.strip() and not line.startswith("-")]
        last = lines[-1] if lines else ""
        if ran.returncode != 0 or last.strip() != "BENCH PASS":
            return False, last if seed is None else f"seed {seed}: {last}"
    return True, last + (f" (and seeds {', '.join(map(str, seeds))})" if seeds else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/units"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    benches = sorted((ROOT / "tests/units").glob("*_tb.sv")) + sorted((ROOT / "tests/partition").glob("*_tb.sv"))
    if args.names:
        benches = [bench for bench in benches if bench.stem in args.names]
    failed = 0
    for bench in benches:
        passed, last = run(bench, pathlib.Path(args.build), args.jobs)
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {bench.stem}: {last}")
    print(f"{len(benches) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not benches else 0)


if __name__ == "__main__":
    main()

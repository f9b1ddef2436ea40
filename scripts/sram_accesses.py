#!/usr/bin/env python3
"""Count every SRAM's reads and writes in one top testbench run, and the partition accesses that the core needs."""
import argparse
import json
import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MODELS = [KIT / "sg13g2_sram/verilog" / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("512x64", "512x32", "256x32", "256x64")]
MODELS += [KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
           KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
MACROS = {"part": "512x64", "luma_line": "512x32", "edge_line0": "256x32", "edge_line1": "256x32",
          "edge_bins": "256x32", "color_bins": "256x32", "templates": "256x64"}


def energies(size):
    """Read and write energy (pJ) of a macro at the typical corner, from its Liberty view."""
    text = (KIT / "sg13g2_sram/lib" / f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib").read_text()
    clock = text[text.index("pin(A_CLK)") if "pin(A_CLK)" in text else text.index("pin (A_CLK)"):]
    found = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values\s*\(([\d.]+)\)', clock):
        found[when.replace(" ", "")] = float(value)
    return found["A_MEN&!A_WEN&A_REN"], found["A_MEN&A_WEN&!A_REN"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--test", default="+test=workload")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"] + design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", "4", "--top-module", "sram_access_top", "-Mdir", str(args.build),
               f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", *map(str, MODELS), *map(str, files),
               str(ROOT / "scripts/sram_access_probe.sv")]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if built.returncode != 0:
        raise SystemExit("build failed: " + built.stderr.strip()[-400:])
    ran = subprocess.run([str(args.build / "Vsram_access_top"), *args.test.split(), "+period_ns=8.7"],
                         cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = ran.stdout.splitlines()
    if ran.returncode != 0 or "BENCH PASS" not in lines:
        raise SystemExit("the testbench run did not pass")
    counts = {}
    cones = {}
    cycles = None
    for line in lines:
        words = line.split()
        if words[:2] == ["PROBE", "cycles"]:
            cycles = int(words[2])
        elif words[:2] == ["PROBE", "sram"]:
            counts[words[2]] = (int(words[3]), int(words[4]))
        elif words[:2] == ["PROBE", "cone"]:
            cones[words[2]] = tuple(int(word) for word in words[3:7])
    if cycles is None or len(counts) != 14 or len(cones) != 4:
        raise SystemExit("the probe's lines are incomplete")
    period_s = 8.7e-9 * cycles
    print(f"{cycles} cycles of {args.test}")
    print()
    print(f"{'SRAM':12s} {'reads':>8s} {'writes':>8s} {'per cycle':>9s} {'mW':>6s}")
    for name, (reads, writes) in counts.items():
        read_pj, write_pj = energies(MACROS["part" if name.startswith("part") else name])
        milliwatts = (reads * read_pj + writes * write_pj) * 1e-12 / period_s * 1e3
        print(f"{name:12s} {reads:8d} {writes:8d} {(reads + writes) / cycles:9.3f} {milliwatts:6.2f}")
    print()
    read_pj, write_pj = energies("512x64")
    print("Partition pass accesses inside the cone that the drained core depends on")
    print(f"{'partition':10s} {'reads':>7s} {'needed':>7s} {'writes':>7s} {'needed':>7s} {'unneeded mW':>11s}")
    for name, (reads, used_reads, writes, used_writes) in cones.items():
        spare = ((reads - used_reads) * read_pj + (writes - used_writes) * write_pj) * 1e-12 / period_s * 1e3
        print(f"{name:10s} {reads:7d} {used_reads:7d} {writes:7d} {used_writes:7d} {spare:11.2f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s|[^()\s])*)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--break-chain", action="store_true", help="tie the scan input of the first scan flop low")
parser.add_argument("--skip-flop", action="store_true", help="take one flop out of its chain")
parser.add_argument("--bypass-stage", type=int, metavar="BIT", help="turn pass-through stage 2 of BIT into a buffer")
args = parser.parse_args()

text = args.netlist.read_text()
instances = [(match, dict(PIN.findall(match.group(3)))) for match in INSTANCE.finditer(text)]
flops = [(match, pins) for match, pins in instances if "SCD" in pins and "Q" in pins]
edits = []

# BROKEN CHAIN
if args.break_chain:
    match, pins = flops[0]
    edits.append((match, match.group(0).replace(f".SCD({pins['SCD']})", ".SCD(1'b0)")))
    print(f"scan input of {match.group(2).strip()} tied low")

# FLOP LEFT OUT
# The next flop takes its scan input from this flop's scan input, so the chain is one shorter.
if args.skip_flop:
    by_scan_input = {pins["SCD"]: (match, pins) for match, pins in flops}
    for match, pins in flops:
        if pins["Q"] in by_scan_input:
            following, following_pins = by_scan_input[pins["Q"]]
            edits.append((following, following.group(0).replace(f".SCD({following_pins['SCD']})", f".SCD({pins['SCD']})")))
            print(f"{match.group(2).strip()} left out between {pins['SCD']} and {following.group(2).strip()}")
            break

# MISSING STAGE
if args.bypass_stage is not None:
    name = rf"\u_pass_south.data_out[{args.bypass_stage}]$_DFF_P_"
    match, pins = next((match, pins) for match, pins in flops if match.group(2).strip() == name)
    edits.append((match, f" sg13g2_buf_1 {name} (.A({pins['D']}), .X({pins['Q']}));"))
    print(f"{name} replaced by a buffer")

if not edits:
    parser.error("no fault chosen or found")
for match, replacement in sorted(edits, key=lambda edit: -edit[0].start()):
    text = text[:match.start()] + replacement + text[match.end():]
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text)

#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import dg_model as model
from make_cases import make_templates

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
         "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
FRAME_CYCLES = 1704 * 1125

# Planes of 540 rows, each on its own 4 KB-aligned base inside the bench's 8 MB memory
PLANES = {
    "LUMA_BASE0": 0x000000,
    "LUMA_BASE1": 0x090000,
    "WORK_BASE0": 0x120000,
    "WORK_BASE1": 0x240000,
    "DEPTH_BASE0": 0x360000,
    "DEPTH_BASE1": 0x480000,
}
DEPTH_PLANE_BYTES = 540 * 2048
DUMP_FIRST = PLANES["DEPTH_BASE0"] // 16
DUMP_LAST = (PLANES["DEPTH_BASE1"] + DEPTH_PLANE_BYTES) // 16 - 1


def finish(passed, text):
    print(f"FRAME_CYCLES {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser()
parser.add_argument("--frames", type=int, default=2)
parser.add_argument("--image", action="append", default=[],
                    help="KIND:SEED of the model's image generator, once per frame")
parser.add_argument("--threads", type=int, default=1, help="simulation threads")
parser.add_argument("--build", default=str(ROOT / "build" / "frame_cycles"))
parser.add_argument("--reuse", action="store_true", help="keep the simulator built before")
parser.add_argument("--seed", type=int, default=1, help="seed of the memory latencies")
parser.add_argument("--latency", type=int, nargs=2, default=(20, 64), metavar=("MIN", "MAX"),
                    help="memory read latency in core cycles")
parser.add_argument("--tile-limit", type=int, default=4000)
parser.add_argument("--phase-limit", type=int, default=1_540_000)
parser.add_argument("--design-writes", help="file of further 'address data' writes that the design "
                    "gets and the model does not, to see the comparison fail")
args = parser.parse_args()

build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)
images = args.image or ["outdoor:1", "outdoor:2", "outdoor:3"]
images = [images[index % len(images)] for index in range(args.frames)]

# INPUTS
offsets = {name: int(value, 16) for name, value in re.findall(
    r"localparam logic \[11:0\] REG_(\w+) = 12'h([0-9A-Fa-f]+);", (ROOT / "rtl" / "dg_pkg.sv").read_text())}
registers = dict(model.REGISTER_DEFAULTS)
registers.update(PLANES)
registers["CTRL"] = 1
registers["CUES"] = model.cues_word(-20, 24)
registers["IRQ_ENABLE"] = 0x1F
templates = make_templates(11)

setup = [(0x800 + 8 * point + 4 * half, (word >> (32 * half)) & 0xFFFFFFFF)
         for point, word in enumerate(model.template_words(templates)) for half in (0, 1)]
for name in model.FRAME_SETTINGS + ("IRQ_ENABLE", "CTRL"):
    setup.append((offsets[name], registers[name]))
if args.design_writes:
    for line in Path(args.design_writes).read_text().splitlines():
        if line.strip():
            setup.append(tuple(int(word, 16) for word in line.split()))
(build / "setup.hex").write_text("".join(f"{address:03x} {data:08x}\n" for address, data in setup))

pixels = []
for index, name in enumerate(images):
    kind, seed = name.split(":")
    image = model.make_image(kind, int(seed), 960, 1080)
    pixels.append(image)
    words = model.pair_words(image)
    (build / f"frame_{index}.hex").write_text("".join(f"{word:012x}\n" for word in words))
print(f"frames: {', '.join(images)}, read latency {args.latency[0]} to {args.latency[1]} cycles", flush=True)

# BUILD
binary = build / "obj" / "frame_cycles_tb"
if not (args.reuse and binary.is_file()):
    sources = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    sources += [KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in SRAMS]
    sources += [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
                KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
                ROOT / "scripts" / "frame_cycles_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-O3", "--threads", str(args.threads), "-j", "2",
               "--top-module", "frame_cycles_tb", "-Mdir", str(build / "obj"),
               f"-GLATENCY_MIN={args.latency[0]}", f"-GLATENCY_MAX={args.latency[1]}",
               "-o", "frame_cycles_tb"] + [str(path) for path in sources]
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            finish(False, f"build failed, see {build / 'build.log'}")

# SIMULATION
plusargs = [f"+dir={build}", f"+frames={args.frames}", f"+seed={args.seed}",
            f"+dump_first={DUMP_FIRST:x}", f"+dump_last={DUMP_LAST:x}"]
events = []
started = time.time()
with open(build / "sim.log", "w") as log:
    process = subprocess.Popen([str(binary)] + plusargs, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, cwd=build)
    for line in process.stdout:
        log.write(line)
        words = line.split()
        if not words:
            continue
        if words[0] in ("PROGRESS", "VIDEO_START"):
            print(f"{line.strip()} ({time.time() - started:.0f} s)", flush=True)
        elif words[0].isupper() and words[0].replace("_", "").isalpha():
            print(line.strip(), flush=True)
        events.append(words)
    process.wait()

# EVENTS
def field(words, name):
    return int(words[words.index(name) + 1], 0)

video_starts = [field(words, "cycle") for words in events if words[0] == "VIDEO_START"]
tile_starts = [field(words, "cycle") for words in events if words[0] == "TILE_START"]
done = [words for words in events if words[0] == "FRAME_DONE"]
problems = [" ".join(words) for words in events
            if words[0] in ("BUS_ERROR", "TIME_OUT", "MEMORY_ERROR", "AHB_ERROR")]
ended = [words for words in events if words[0] == "END"]
if process.returncode != 0 or not ended:
    finish(False, f"simulation exit code {process.returncode}, see {build / 'sim.log'}")

drops = {}
for words in events:
    if words[0] == "DROP":
        cycle = field(words, "cycle")
        frame = max(index for index, start in enumerate(video_starts) if start <= cycle)
        status = field(words, "STATUS")
        drops[frame] = "geometry" if status & 2 else "overrun" if status & 4 else "luma"
kept = [index for index in range(len(video_starts)) if index not in drops]

# MODEL
generator = model.DepthGenerator()
generator.write_templates(templates)
results = [generator.frame(pixels[index], registers, drops.get(index)) for index in range(args.frames)]

memory = np.zeros((DUMP_LAST - DUMP_FIRST + 1) * 8, np.uint16)
if (build / "memory.hex").is_file():
    words = [int(text, 16) for text in (build / "memory.hex").read_text().split() if not text.startswith("@")]
    for index, word in enumerate(words):
        memory[8 * index:8 * index + 8] = [(word >> (16 * sample)) & 0xFFFF for sample in range(8)]

def plane(base):
    start = (base - PLANES["DEPTH_BASE0"]) // 2
    return memory[start:start + 540 * 1024].reshape(540, 1024)[:, :960]

last_written = {}
for index in kept:
    last_written[results[index].depth_base] = index

# REPORT
failures = list(problems)
print(f"{'frame':>5} {'image':>10} {'tile phase':>11} {'of plan':>8} {'of frame':>8} "
      f"{'TILE_CYCLES':>11} {'depth':>12}")
for order, index in enumerate(kept):
    phase = field(done[order], "cycle") - tile_starts[order] if order < min(len(done), len(tile_starts)) else None
    tile = field(done[order], "TILE_CYCLES") if order < len(done) else None
    depth = "overwritten"
    if last_written.get(results[index].depth_base) == index:
        found = plane(results[index].depth_base)
        wrong = np.count_nonzero(found != results[index].depth)
        depth = "match" if wrong == 0 else f"{wrong} differ"
        if wrong:
            row, column = np.argwhere(found != results[index].depth)[0]
            failures.append(f"frame {index} depth ({column}, {row}) is {found[row, column]}, "
                            f"model {results[index].depth[row, column]}")
    if phase is None or tile is None:
        failures.append(f"frame {index} has no tile phase measured")
        print(f"{index:>5} {images[index]:>10} {'-':>11}")
        continue
    print(f"{index:>5} {images[index]:>10} {phase:>11,} {phase / args.phase_limit:>8.1%} "
          f"{phase / FRAME_CYCLES:>8.1%} {tile:>11} {depth:>12}")
    if phase > args.phase_limit:
        failures.append(f"frame {index} tile phase {phase:,} cycles over {args.phase_limit:,}")
    if tile > args.tile_limit:
        failures.append(f"frame {index} TILE_CYCLES {tile} over {args.tile_limit}")
for index, reason in drops.items():
    failures.append(f"frame {index} dropped ({reason})")
if len(kept) < 2:
    failures.append(f"{len(kept)} frames kept, two are needed for a sustained run")

for text in failures:
    print(f"failure: {text}")
finish(not failures, f"{len(kept)} of {args.frames} frames kept, "
       f"{field(ended[0], 'cycle'):,} cycles in {time.time() - started:.0f} s")

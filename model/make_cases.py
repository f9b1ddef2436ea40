import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import dg_model as model

MEMORY_BYTES = 8 << 20

PLANES = {
    "LUMA_BASE0": 0x00000,
    "LUMA_BASE1": 0x10000,
    "WORK_BASE0": 0x20000,
    "WORK_BASE1": 0x38000,
    "DEPTH_BASE0": 0x50000,
    "DEPTH_BASE1": 0x68000,
}

# Every plane of frame 1 of the settings case moves above the planes of frame 0
MOVED_PLANES = {
    "LUMA_BASE0": 0x80000,
    "LUMA_BASE1": 0x88000,
    "WORK_BASE0": 0x90000,
    "WORK_BASE1": 0xA8000,
    "DEPTH_BASE0": 0xC0000,
    "DEPTH_BASE1": 0xD8000,
}

# A 540-row work or depth plane takes 1,080 KB, so the full-height case has its own layout
TALL_PLANES = {
    "LUMA_BASE0": 0x000000,
    "LUMA_BASE1": 0x100000,
    "WORK_BASE0": 0x200000,
    "WORK_BASE1": 0x320000,
    "DEPTH_BASE0": 0x440000,
    "DEPTH_BASE1": 0x560000,
}

# Record of release 1.3, which every case keeps. DEPTH_LIMITS goes to limits.hex.
FRAME_WORDS = (
    "GEOMETRY", "LAMBDA", "RANGE_LO", "RANGE_HI", "ALPHA", "CUES", "SCENE_THRESHOLD",
    "LUMA_BASE0", "LUMA_BASE1", "WORK_BASE0", "WORK_BASE1", "DEPTH_BASE0", "DEPTH_BASE1", "CTRL",
)


# TEMPLATES

def make_templates(seed, flip=False):
    rng = np.random.default_rng(seed)
    j, i = np.divmod(np.arange(256), 16)
    ramp = 15 - j if flip else j
    sky = np.full(256, 80 << 6)
    ground = (200 + 45 * ramp) << 6
    wall = (450 + 10 * ((i + j) % 5)) << 6
    fields = np.stack([sky, ground, wall], axis=1) + rng.integers(0, 64, size=(256, 3))
    return fields


# CASES

def registers(pairs, lines, **changes):
    value = dict(model.REGISTER_DEFAULTS)
    value.update(PLANES)
    value["CTRL"] = 1
    value["GEOMETRY"] = model.geometry_word(pairs, lines)
    value.update(changes)
    return value


def frame(image, regs, scene, drop=None, templates=None):
    return {"image": image, "registers": regs, "scene": scene, "drop": drop, "templates": templates}


def workload():
    regs = registers(128, 96, CUES=model.cues_word(-20, 24))
    return {
        "summary": "Two similar outdoor frames of 128 pairs by 96 lines with nonzero cue gains. "
                   "The bottom tile row holds rows 32 to 47, so the writer drops rows 48 to 63.",
        "templates": make_templates(11),
        "frames": [
            frame(("outdoor", 1), regs, scene=True),
            frame(("outdoor", 2), regs, scene=False),
        ],
    }


def blend():
    first = registers(64, 64, ALPHA=16, SCENE_THRESHOLD=0xFFFFF)
    later = dict(first, CUES=model.cues_word(40, -16))
    return {
        "summary": "One static image in three frames at ALPHA 16. The cue gains change after frame 0, "
                   "so frames 1 and 2 step the u10.6 state towards a new target in small steps.",
        "templates": make_templates(12),
        "frames": [
            frame(("outdoor", 5), first, scene=True),
            frame(("outdoor", 5), later, scene=False),
            frame(("outdoor", 5), later, scene=False),
        ],
    }


def histogram():
    regs = registers(128, 64)
    return {
        "summary": "Frame 0 is one constant colour, so every colour update goes to one bin. "
                   "In frame 1 the counted pairs alternate between classes 6 and 10. "
                   "The histograms are given in expect_<f>_colour.hex and expect_<f>_edge.hex.",
        "templates": make_templates(13),
        "frames": [
            frame(("constant", 0), regs, scene=True),
            frame(("alternate", 0), regs, scene=False),
        ],
    }


def scene():
    regs = registers(64, 64, SCENE_THRESHOLD=300)
    locked = dict(regs, CTRL=3)
    return {
        "summary": "Frame 1 is a different scene and sets SCENE_CHANGE. A new template set "
                   "(templates_2.hex) is written before frame 2, which runs with TEMPLATE_LOCK "
                   "and keeps the prior of frame 1.",
        "templates": make_templates(14),
        "frames": [
            frame(("outdoor", 21), regs, scene=True),
            frame(("indoor", 22), regs, scene=True),
            frame(("indoor", 23), locked, scene=False, templates=make_templates(15, flip=True)),
        ],
    }


def settings():
    first = registers(64, 64, CUES=model.cues_word(16, 8))
    second = dict(first, LAMBDA=13, ALPHA=200, RANGE_LO=0x2468ACEF, RANGE_HI=0x11112233,
                  CUES=model.cues_word(-32, 40), **MOVED_PLANES)
    return {
        "summary": "The host writes LAMBDA, ALPHA, RANGE_LO, RANGE_HI, CUES and all six bases "
                   "while the tile phase of frame 0 runs. Frame 1 uses the new values and reads "
                   "D[prev] at the old DEPTH_BASE0, where frame 0 wrote its map.",
        "templates": make_templates(16),
        "frames": [
            frame(("outdoor", 31), first, scene=True),
            frame(("outdoor", 31), second, scene=False),
        ],
    }


# Outdoor images 44 and 52 have weights that one more edge count in band 0 changes.
def drops():
    regs = registers(64, 64, CUES=model.cues_word(24, 16))
    templates = make_templates(17)
    frames = [
        frame(("outdoor", 41), regs, scene=True),
        frame(("indoor", 42), regs, scene=False, drop="geometry"),
        frame(("outdoor", 44), regs, scene=False),
        frame(("outdoor", 43), regs, scene=False),
        frame(("indoor", 45), regs, scene=False, drop="geometry"),
        frame(("outdoor", 52), regs, scene=False),
    ]
    return {
        "summary": "Frames 1 and 4 are dropped for geometry (the testbench shortens one of their lines). "
                   "The other frames are kept, and their plane indices and D[prev] skip the dropped ones. "
                   "Frames 2 and 5 have SCENE_THRESHOLD at their own signature difference, and weights "
                   "that one more edge count in band 0 changes, so that a count left over from a drop "
                   "in colour or edge bin 3 (band 0, class 3) shows at the registers.",
        "templates": templates,
        "frames": threshold_at_difference(templates, frames),
    }


def reset():
    regs = registers(64, 64, CUES=model.cues_word(-8, 32))
    return {
        "summary": "The two frames sent after a core reset in the middle of an unchecked frame.",
        "templates": make_templates(18),
        "frames": [
            frame(("outdoor", 51), regs, scene=True),
            frame(("outdoor", 52), regs, scene=False),
        ],
    }


def tall():
    regs = registers(64, 1080, CUES=model.cues_word(12, 20), **TALL_PLANES)
    return {
        "summary": "Two outdoor frames at the full height of 1,080 lines and 64 pairs. Every template "
                   "grid row and every histogram band is used, and the bottom tile row holds rows "
                   "512 to 539, so the writer drops rows 540 to 543.",
        "templates": make_templates(19),
        "frames": [
            frame(("outdoor", 61), regs, scene=True),
            frame(("outdoor", 62), regs, scene=False),
        ],
    }


def limits():
    regs = registers(64, 64, SCENE_THRESHOLD=300, CUES=model.cues_word(36, 28))
    ranges = [(325, 350), (324, 335), (325, 325), (335, 320), (340, 400), (0, 1023)]
    images = [("outdoor", 71), ("outdoor", 72), ("outdoor", 73), ("outdoor", 73), ("indoor", 74), ("indoor", 75)]
    scenes = [True, False, False, False, True, False]
    words = [model.limits_word(low, high) for low, high in ranges]
    frames = []
    for index, (image, scene_change) in enumerate(zip(images, scenes)):
        frame_case = frame(image, dict(regs, DEPTH_LIMITS=words[index]), scene=scene_change)
        last = index + 1 == len(words)
        frame_case["limits_write"] = model.limits_word(1023, 0) if last else words[index + 1]
        frames.append(frame_case)
    return {
        "summary": "DEPTH_LIMITS changes at every frame: limits that raise and lower samples in the "
                   "scene-change frame 0 and in frames 1 and 4, MIN equal to MAX in frame 2, MIN above "
                   "MAX in frame 3 and the reset value in frame 5. Frame 4 is a new scene. limits.hex "
                   "holds two words per frame: DEPTH_LIMITS at its vid_sof, and a value that the host "
                   "writes while the frame is received, which must not reach that frame.",
        "templates": make_templates(20),
        "frames": frames,
        "limits": True,
    }


CASES = {
    "workload": workload,
    "blend": blend,
    "histogram": histogram,
    "scene": scene,
    "settings": settings,
    "drops": drops,
    "reset": reset,
    "tall": tall,
    "limits": limits,
}


# Each kept frame after a geometry drop gets SCENE_THRESHOLD equal to the difference of its colour
# signature from the last kept one, so that it shows no scene change with one colour count less.
def threshold_at_difference(templates, frames):
    results = model.run_case(templates, frames)
    tuned = []
    previous = None
    after_drop = False
    for frame_case, result in zip(frames, results):
        frame_case = dict(frame_case)
        if result.kept:
            signature = result.colour.sum(axis=0)
            if after_drop:
                difference = int(np.abs(signature - previous).sum())
                frame_case["registers"] = dict(frame_case["registers"], SCENE_THRESHOLD=difference)
            previous = signature
            after_drop = False
        elif frame_case["drop"] == "geometry":
            after_drop = True
        tuned.append(frame_case)
    return tuned


# CHECKS ON THE CASES

# In the first kept frame after a geometry drop, any count added to bin 3 (band 0, class 3) of either
# histogram must change its scene change or its weights.
def check_bin_three(name, frames, results):
    previous = None
    after_drop = False
    for index, (frame_case, result) in enumerate(zip(frames, results)):
        if not result.kept:
            after_drop = after_drop or frame_case["drop"] == "geometry"
            continue
        signature = result.colour.sum(axis=0)
        threshold = model.Settings.from_registers(frame_case["registers"]).threshold
        if after_drop:
            for extra in (1, 2, 16, 256, 4096):
                colour = result.colour.copy()
                colour[0, 3] += extra
                _, stray_signature = model.scene_analysis(colour, result.edge)
                if not model.scene_change(stray_signature, previous, threshold):
                    raise ValueError(f"{name} frame {index}: {extra} more in colour bin 3 sets no scene change")
                edge = result.edge.copy()
                edge[0, 3] += extra
                stray_weights, _ = model.scene_analysis(result.colour, edge)
                if stray_weights == result.weights:
                    raise ValueError(f"{name} frame {index}: {extra} more in edge bin 3 leaves the weights")
        previous = signature
        after_drop = False


# Each limited frame must have samples that the limit raises and samples that it lowers. With MIN
# above MAX, the samples up to 64 MAX + 63 count as raised.
def check_limits(name, frames, results):
    for index, (frame_case, result) in enumerate(zip(frames, results)):
        settings = model.Settings.from_registers(frame_case["registers"])
        low, high = settings.depth_min, settings.depth_max
        if (low, high) == (0, 1023):
            continue
        raised = int((result.blend < min(low, high + 1) << 6).sum())
        lowered = int((result.blend > (high << 6) + 63).sum())
        if raised == 0 or lowered == 0:
            raise ValueError(f"{name} frame {index}: limits [{low}, {high}] raise {raised} "
                             f"and lower {lowered} samples")


def check_planes(regs, lines):
    height = lines // 2
    sizes = {"LUMA": height * 1024, "WORK": height * 2048, "DEPTH": height * 2048}
    spans = []
    for name in PLANES:
        base = regs[name]
        size = sizes[name.split("_")[0]]
        if base % 4096 or base + size > MEMORY_BYTES:
            raise ValueError(f"{name} at {base:#x} is not aligned or leaves the memory")
        spans.append((base, base + size, name))
    spans.sort()
    for (_, end, name), (start, _, other) in zip(spans, spans[1:]):
        if end > start:
            raise ValueError(f"{name} overlaps {other}")


# OUTPUT

def write_hex(path, values, digits):
    path.write_text("".join(f"{int(v):0{digits}x}\n" for v in values))


def write_case(folder, name, case):
    folder.mkdir(parents=True, exist_ok=True)
    for old in list(folder.glob("*.hex")) + list(folder.glob("README.txt")):
        old.unlink()

    frames = case["frames"]
    results = model.run_case(case["templates"], frames)
    check_bin_three(name, frames, results)
    if case.get("limits"):
        check_limits(name, frames, results)
    video = []
    records = []
    pairs_max = 0
    lines_max = 0

    for index, (frame_case, result) in enumerate(zip(frames, results)):
        regs = frame_case["registers"]
        settings = model.Settings.from_registers(regs)
        check_planes(regs, settings.lines)
        pairs_max = max(pairs_max, settings.pairs)
        lines_max = max(lines_max, settings.lines)

        kind, seed = frame_case["image"]
        video.append(model.pair_words(model.make_image(kind, seed, settings.pairs, settings.lines)))

        if result.kept == (frame_case["drop"] is not None) or (
                result.kept and result.scene_change != frame_case["scene"]):
            raise ValueError(f"{name} frame {index} does not behave as the case intends")
        records += [regs[word] for word in FRAME_WORDS] + [result.flags, result.weights_word]

        if frame_case["templates"] is not None:
            write_hex(folder / f"templates_{index}.hex", model.template_words(frame_case["templates"]), 16)
        if not result.kept:
            continue
        write_hex(folder / f"expect_{index}_luma.hex", result.luma.ravel(), 2)
        write_hex(folder / f"expect_{index}_work0.hex", result.work0.ravel(), 4)
        write_hex(folder / f"expect_{index}_work1.hex", result.work1.ravel(), 4)
        write_hex(folder / f"expect_{index}_depth.hex", result.depth.ravel(), 4)
        write_hex(folder / f"expect_{index}_prior.hex", result.prior, 4)
        write_hex(folder / f"expect_{index}_colour.hex", result.colour.ravel(), 8)
        write_hex(folder / f"expect_{index}_edge.hex", result.edge.ravel(), 8)

    if case.get("limits"):
        words = []
        for frame_case in frames:
            words += [frame_case["registers"]["DEPTH_LIMITS"], frame_case["limits_write"]]
        write_hex(folder / "limits.hex", words, 8)
    write_hex(folder / "video.hex", np.concatenate(video), 12)
    write_hex(folder / "frames.hex", records, 8)
    write_hex(folder / "templates.hex", model.template_words(case["templates"]), 16)
    write_hex(folder / "case.hex", [len(frames), pairs_max, lines_max], 8)
    (folder / "README.txt").write_text(
        f"{case['summary']}\n\nGenerated by model/make_cases.py from model/dg_model.py. "
        "Edit the generator, not these files.\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()

    for name in arguments.case or CASES:
        write_case(arguments.out / name, name, CASES[name]())


if __name__ == "__main__":
    main()
